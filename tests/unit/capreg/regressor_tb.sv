module regressor_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        beam_start;
  logic        page;
  logic        snap_start;
  logic        abort;
  logic [7:0]  first_word;
  logic [7:0]  stride;
  logic [4:0]  count;
  logic [15:0] g_re;
  logic [15:0] g_im;
  logic        busy;
  logic        beam_done;
  logic        snap_done;
  logic [15:0] saturated;
  logic [23:0] b1_re;
  logic [23:0] b1_im;
  logic [23:0] b3_re;
  logic [23:0] b3_im;
  logic [23:0] b5_re;
  logic [23:0] b5_im;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;
  logic        snap_rd_en;
  logic [7:0]  snap_rd_addr;
  logic [63:0] snap_rd_data;
  logic        path_en;
  logic        path_we;
  logic [6:0]  path_addr;
  logic [63:0] path_wdata;
  logic [63:0] path_rdata;
  logic        snapmem_en;
  logic        snapmem_we;
  logic [7:0]  snapmem_addr;
  logic [63:0] snapmem_wdata;
  logic [63:0] snapmem_rdata;

  always #1 clk = ~clk;

  // capture memory as the capture unit presents it
  logic [63:0] capture_image [256];

  always_ff @(posedge clk) begin
    if (cap_rd_en) begin
      cap_rd_data <= capture_image[cap_rd_addr];
    end
  end

  dpd_regressor dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .beam_start    (beam_start),
    .page          (page),
    .snap_start    (snap_start),
    .abort         (abort),
    .first_word    (first_word),
    .stride        (stride),
    .count         (count),
    .g_re          (g_re),
    .g_im          (g_im),
    .busy          (busy),
    .beam_done     (beam_done),
    .snap_done     (snap_done),
    .saturated     (saturated),
    .b1_re         (b1_re),
    .b1_im         (b1_im),
    .b3_re         (b3_re),
    .b3_im         (b3_im),
    .b5_re         (b5_re),
    .b5_im         (b5_im),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .snap_rd_data  (snap_rd_data),
    .path_en       (path_en),
    .path_we       (path_we),
    .path_addr     (path_addr),
    .path_wdata    (path_wdata),
    .path_rdata    (path_rdata),
    .snapmem_en    (snapmem_en),
    .snapmem_we    (snapmem_we),
    .snapmem_addr  (snapmem_addr),
    .snapmem_wdata (snapmem_wdata),
    .snapmem_rdata (snapmem_rdata)
  );

  int results;

  // any snapshot write while the unit is idle and the bridge is not writing is an error
  always @(posedge clk) begin
    if (!rst && !busy && dut.snapshot_ce && dut.snapshot_we && !(snapmem_en && snapmem_we)) begin
      $fdisplay(results, "error idle write %0h", dut.snapshot_addr);
    end
    if (!rst && (beam_done || snap_done) && !busy) begin
      $fdisplay(results, "error done while idle");
    end
  end

  int    commands;
  int    cycles;
  logic [7:0] command;
  string command_name;
  string result_name;
  int    a0;
  int    a1;
  int    a2;
  logic [63:0] data;

  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  task automatic wait_done(output int taken);
    taken = 0;
    while (!(beam_done || snap_done)) begin
      tick();
      taken++;
      if (taken > 5000) begin
        $fdisplay(results, "error timeout");
        break;
      end
    end
    tick();
    if (busy) begin
      $fdisplay(results, "error busy after done");
    end
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", command_name) || !$value$plusargs("result=%s", result_name)) begin
      $fatal(1, "need +commands= and +result=");
    end
    commands      = $fopen(command_name, "r");
    results       = $fopen(result_name, "w");
    beam_start    = 1'b0;
    snap_start    = 1'b0;
    abort         = 1'b0;
    page          = 1'b0;
    first_word    = 8'd2;
    stride        = 8'd1;
    count         = 5'd1;
    g_re          = '0;
    g_im          = '0;
    snap_rd_en    = 1'b0;
    snap_rd_addr  = '0;
    path_en       = 1'b0;
    path_we       = 1'b0;
    path_addr     = '0;
    path_wdata    = '0;
    snapmem_en    = 1'b0;
    snapmem_we    = 1'b0;
    snapmem_addr  = '0;
    snapmem_wdata = '0;
    repeat (4) @(posedge clk);
    #0.25;
    rst = 1'b0;
    if ((^{busy, beam_done, snap_done, saturated, cap_rd_en, b1_re, b1_im, b3_re, b3_im, b5_re, b5_im}) === 1'bx) begin
      $fdisplay(results, "error unknown output after reset");
    end

    while ($fscanf(commands, " %c", command) == 1) begin
      case (command)
        // path word through the bridge
        "P": begin
          void'($fscanf(commands, "%d %h", a0, data));
          path_en    = 1'b1;
          path_we    = 1'b1;
          path_addr  = 7'(a0);
          path_wdata = data;
          tick();
          path_en = 1'b0;
          path_we = 1'b0;
        end
        // path word read back through the bridge
        "Q": begin
          void'($fscanf(commands, "%d", a0));
          path_en   = 1'b1;
          path_addr = 7'(a0);
          tick();
          path_en = 1'b0;
          tick();
          $fdisplay(results, "Q %0d %016h", a0, path_rdata);
        end
        // capture word
        "C": begin
          void'($fscanf(commands, "%d %h", a0, data));
          capture_image[a0] = data;
        end
        // beam factors of one page
        "B": begin
          void'($fscanf(commands, "%d", a0));
          page       = a0[0];
          beam_start = 1'b1;
          tick();
          beam_start = 1'b0;
          page       = 1'b0;
          wait_done(cycles);
          $fdisplay(results, "B %0d %06h %06h %06h %06h %06h %06h", cycles, b1_re, b1_im, b3_re, b3_im, b5_re, b5_im);
        end
        // snapshots: first word, stride, count, then g
        "S": begin
          void'($fscanf(commands, "%d %d %d %h %h", a0, a1, a2, g_re, g_im));
          first_word = 8'(a0);
          stride     = 8'(a1);
          count      = 5'(a2);
          snap_start = 1'b1;
          tick();
          snap_start = 1'b0;
          first_word = 8'hFF;
          stride     = 8'hFF;
          count      = 5'h1F;
          g_re       = 16'h8000;
          g_im       = 16'h8000;
          wait_done(cycles);
          $fdisplay(results, "S %0d %0d", cycles, saturated);
        end
        // snapshot word read by the RLS port
        "W": begin
          void'($fscanf(commands, "%d", a0));
          snap_rd_en   = 1'b1;
          snap_rd_addr = 8'(a0);
          tick();
          snap_rd_en = 1'b0;
          tick();
          $fdisplay(results, "W %0d %016h", a0, snap_rd_data);
        end
        // snapshot word through the bridge
        "M": begin
          void'($fscanf(commands, "%d %h", a0, data));
          snapmem_en    = 1'b1;
          snapmem_we    = 1'b1;
          snapmem_addr  = 8'(a0);
          snapmem_wdata = data;
          tick();
          snapmem_en = 1'b0;
          snapmem_we = 1'b0;
        end
        "R": begin
          void'($fscanf(commands, "%d", a0));
          snapmem_en   = 1'b1;
          snapmem_addr = 8'(a0);
          tick();
          snapmem_en = 1'b0;
          tick();
          $fdisplay(results, "R %0d %016h", a0, snapmem_rdata);
        end
        // abort a beam (0) or snapshot (1) command after some cycles
        "A": begin
          void'($fscanf(commands, "%d %d", a0, a1));
          if (a0 == 0) begin
            beam_start = 1'b1;
          end else begin
            snap_start = 1'b1;
          end
          tick();
          beam_start = 1'b0;
          snap_start = 1'b0;
          repeat (a1) tick();
          abort = 1'b1;
          tick();
          abort = 1'b0;
          $fdisplay(results, "A %0d", busy);
          repeat (40) tick();
        end
        // beam factors as they stand
        "V": begin
          $fdisplay(results, "V %06h %06h %06h %06h %06h %06h", b1_re, b1_im, b3_re, b3_im, b5_re, b5_im);
        end
        // idle cycles
        "I": begin
          void'($fscanf(commands, "%d", a0));
          repeat (a0) tick();
        end
        default: begin
          $fatal(1, "unknown command %c", command);
        end
      endcase
    end
    $fclose(results);
    $finish;
  end

endmodule
