module tb_rls;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        p_init = 1'b0;
  logic [2:0]  delta_exp = 3'd0;
  logic        run_start = 1'b0;
  logic [4:0]  count = 5'd0;
  logic [3:0]  s = 4'd6;
  logic [3:0]  mu = 4'd0;
  logic        base_identity = 1'b0;
  logic        abort = 1'b0;
  logic        busy;
  logic        p_writing;
  logic        p_init_done;
  logic        run_done;
  logic        error;
  logic [3:0]  error_code;
  logic [8:0]  update_cycles;
  logic [23:0] b1_re = '0;
  logic [23:0] b1_im = '0;
  logic [23:0] b3_re = '0;
  logic [23:0] b3_im = '0;
  logic [23:0] b5_re = '0;
  logic [23:0] b5_im = '0;
  logic        snap_rd_en;
  logic [7:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;
  logic        mat_en = 1'b0;
  logic        mat_we = 1'b0;
  logic [6:0]  mat_addr = '0;
  logic [63:0] mat_wdata = '0;
  logic [63:0] mat_rdata;
  logic        commit = 1'b0;
  logic [3:0]  shadow_sel = '0;
  logic [23:0] shadow_re;
  logic [23:0] shadow_im;
  logic [3:0]  coef_sel = '0;
  logic [23:0] coef_re;
  logic [23:0] coef_im;

  dpd_rls u_rls (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .p_init        (p_init),
    .delta_exp     (delta_exp),
    .run_start     (run_start),
    .count         (count),
    .s             (s),
    .mu            (mu),
    .base_identity (base_identity),
    .abort         (abort),
    .busy          (busy),
    .p_writing     (p_writing),
    .p_init_done   (p_init_done),
    .run_done      (run_done),
    .error         (error),
    .error_code    (error_code),
    .update_cycles (update_cycles),
    .b1_re         (b1_re),
    .b1_im         (b1_im),
    .b3_re         (b3_re),
    .b3_im         (b3_im),
    .b5_re         (b5_re),
    .b5_im         (b5_im),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .snap_rd_data  (snap_rd_data),
    .mat_en        (mat_en),
    .mat_we        (mat_we),
    .mat_addr      (mat_addr),
    .mat_wdata     (mat_wdata),
    .mat_rdata     (mat_rdata),
    .commit        (commit),
    .shadow_sel    (shadow_sel),
    .shadow_re     (shadow_re),
    .shadow_im     (shadow_im),
    .coef_sel      (coef_sel),
    .coef_re       (coef_re),
    .coef_im       (coef_im)
  );

  // snapshot memory, written by the testbench while the engine is idle
  logic        snap_we = 1'b0;
  logic [7:0]  snap_waddr = '0;
  logic [63:0] snap_wdata = '0;

  dpd_sram_256x64 u_snapshot_mem (
    .clk   (clk),
    .ce    (snap_we | snap_rd_en),
    .we    (snap_we),
    .addr  (snap_we ? snap_waddr : snap_rd_addr),
    .wdata (snap_wdata),
    .rdata (snap_rd_data)
  );

  always #5 clk = ~clk;

  // engine outputs must stay quiet while idle
  int cycle = 0;
  int violations = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !busy && (snap_rd_en || p_writing)) begin
      violations <= violations + 1;
    end
    if (!rst && run_done && p_init_done) begin
      violations <= violations + 1;
    end
  end

  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  int          in_file;
  int          out_file;
  string       command;
  int          items;
  logic [63:0] a0;
  logic [63:0] a1;
  logic [63:0] a2;
  logic [63:0] a3;
  logic [63:0] a4;
  logic [63:0] a5;
  int          start_cycle;
  int          abort_at;
  int          p_writing_seen;
  int          done_seen;
  int          busy_after;

  initial begin
    if (!$value$plusargs("commands=%s", command)) begin
      command = "commands.txt";
    end
    in_file = $fopen(command, "r");
    if (!$value$plusargs("log=%s", command)) begin
      command = "log.txt";
    end
    out_file = $fopen(command, "w");
    step(4);
    rst = 1'b0;
    step(2);

    while ($fscanf(in_file, "%s", command) == 1) begin
      case (command)
        "reset": begin
          items = $fscanf(in_file, "%d", a0);
          rst = 1'b1;
          step(int'(a0));
          rst = 1'b0;
          step(1);
        end
        "snap": begin
          items = $fscanf(in_file, "%h %h", a0, a1);
          snap_we = 1'b1;
          snap_waddr = a0[7:0];
          snap_wdata = a1;
          step(1);
          snap_we = 1'b0;
        end
        "matw": begin
          items = $fscanf(in_file, "%h %h", a0, a1);
          mat_en = 1'b1;
          mat_we = 1'b1;
          mat_addr = a0[6:0];
          mat_wdata = a1;
          step(1);
          mat_en = 1'b0;
          mat_we = 1'b0;
        end
        "matr": begin
          items = $fscanf(in_file, "%h", a0);
          mat_en = 1'b1;
          mat_addr = a0[6:0];
          step(1);
          mat_en = 1'b0;
          step(1);
          $fdisplay(out_file, "matr %0h %016h", a0, mat_rdata);
        end
        "beam": begin
          items = $fscanf(in_file, "%h %h %h %h %h %h", a0, a1, a2, a3, a4, a5);
          {b1_re, b1_im, b3_re, b3_im, b5_re, b5_im} = {a0[23:0], a1[23:0], a2[23:0], a3[23:0], a4[23:0], a5[23:0]};
        end
        "pinit", "run": begin
          if (command == "pinit") begin
            items = $fscanf(in_file, "%d %d", a0, a1);
            delta_exp = a0[2:0];
            abort_at = int'(a1);
            p_init = 1'b1;
          end else begin
            items = $fscanf(in_file, "%d %d %d %d %d", a0, a1, a2, a3, a4);
            count = a0[4:0];
            s = a1[3:0];
            mu = a2[3:0];
            base_identity = a3[0];
            abort_at = int'(a4);
            run_start = 1'b1;
          end
          start_cycle = cycle;
          step(1);
          p_init = 1'b0;
          run_start = 1'b0;
          // garble the inputs, which the engine must have taken at the start
          delta_exp = ~delta_exp;
          count = ~count;
          s = 4'd1;
          mu = ~mu;
          base_identity = ~base_identity;
          p_writing_seen = -1;
          done_seen = 0;
          busy_after = 0;
          while (busy || run_done || p_init_done) begin
            if (p_writing && p_writing_seen < 0) begin
              p_writing_seen = cycle - start_cycle;
            end
            if (run_done || p_init_done) begin
              done_seen = cycle - start_cycle;
            end
            if (abort_at > 0 && cycle - start_cycle == abort_at) begin
              $fdisplay(out_file, "abort %0d p_writing %0d", abort_at, p_writing);
              abort = 1'b1;
              step(1);
              abort = 1'b0;
              busy_after = busy;
              $fdisplay(out_file, "after_abort busy %0d done %0d", busy, run_done | p_init_done);
              break;
            end
            step(1);
          end
          if (abort_at == 0 && command == "pinit") begin
            $fdisplay(out_file, "pinit done_at %0d p_writing_from %0d", done_seen, p_writing_seen);
          end else if (abort_at == 0) begin
            $fdisplay(out_file, "run error %0d code %0d update_cycles %0d done_at %0d p_writing_from %0d",
                      error, error_code, update_cycles, done_seen, p_writing_seen);
          end
          step(2);
        end
        "commit": begin
          commit = 1'b1;
          step(1);
          commit = 1'b0;
          step(1);
        end
        "shadow", "coef": begin
          for (int c = 0; c < 9; c++) begin
            shadow_sel = 4'(c);
            coef_sel = 4'(c);
            step(1);
            if (command == "shadow") begin
              $fdisplay(out_file, "shadow %0d %06h %06h", c, shadow_re, shadow_im);
            end else begin
              $fdisplay(out_file, "coef %0d %06h %06h", c, coef_re, coef_im);
            end
          end
        end
        default: begin
          $fdisplay(out_file, "unknown %s", command);
        end
      endcase
    end

    $fdisplay(out_file, "violations %0d", violations);
    $fclose(out_file);
    $finish;
  end

endmodule
