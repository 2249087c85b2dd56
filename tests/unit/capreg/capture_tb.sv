module capture_tb;

  timeunit 1ns;
  timeprecision 10ps;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic        tx_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        obs_valid;
  logic        cap_trigger;
  logic        arm;
  logic        abort;
  logic [5:0]  loop_delay;
  logic        armed;
  logic        capturing;
  logic        done;
  logic        slip;
  logic [15:0] trigger_ignored;
  logic        mem_en;
  logic [7:0]  mem_addr;
  logic [63:0] mem_rdata;

  always #1 clk = ~clk;

  // stand-in for the forward path's edge-0 register
  always_ff @(posedge clk) begin
    sample_i     <= tx_i;
    sample_q     <= tx_q;
    sample_valid <= rst ? 1'b0 : tx_valid;
  end

  dpd_capture dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .obs_valid       (obs_valid),
    .cap_trigger     (cap_trigger),
    .arm             (arm),
    .abort           (abort),
    .loop_delay      (loop_delay),
    .armed           (armed),
    .capturing       (capturing),
    .done            (done),
    .slip            (slip),
    .trigger_ignored (trigger_ignored),
    .rd_en           (1'b0),
    .rd_addr         (8'd0),
    .mem_en          (mem_en),
    .mem_we          (1'b0),
    .mem_addr        (mem_addr),
    .mem_wdata       (64'd0),
    .mem_rdata       (mem_rdata)
  );

  int stimulus;
  int results;
  int edge_count;
  int fields;
  int v_tx;
  int v_obs;
  int v_trigger;
  int v_arm;
  int v_abort;
  int v_delay;
  logic [15:0] v_tx_i;
  logic [15:0] v_tx_q;
  logic [15:0] v_obs_i;
  logic [15:0] v_obs_q;
  string stimulus_name;
  string result_name;

  task automatic drive_idle();
    tx_valid    = 1'b0;
    tx_i        = '0;
    tx_q        = '0;
    obs_valid   = 1'b0;
    obs_i       = '0;
    obs_q       = '0;
    cap_trigger = 1'b0;
    arm         = 1'b0;
    abort       = 1'b0;
  endtask

  // pulses are reported as the edge count after which they are high
  always @(posedge clk) begin
    #0.5;
    if (!rst && results != 0) begin
      if (done) begin
        $fdisplay(results, "done %0d", edge_count);
      end
      if (slip) begin
        $fdisplay(results, "slip %0d", edge_count);
      end
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("result=%s", result_name)) begin
      $fatal(1, "need +stimulus= and +result=");
    end
    stimulus = $fopen(stimulus_name, "r");
    results  = $fopen(result_name, "w");
    drive_idle();
    mem_en     = 1'b0;
    mem_addr   = '0;
    loop_delay = '0;
    edge_count = -1;
    repeat (4) @(posedge clk);
    #0.25;
    rst = 1'b0;
    if ((^{armed, capturing, done, slip, trigger_ignored}) === 1'bx) begin
      $fdisplay(results, "error unknown output after reset");
    end

    // one line a port edge: tx, obs, trigger, arm, abort, loop delay
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %h %h %d %h %h %d %d %d %d\n",
                       v_tx, v_tx_i, v_tx_q, v_obs, v_obs_i, v_obs_q, v_trigger, v_arm, v_abort, v_delay);
      if (fields != 10) begin
        break;
      end
      tx_valid    = v_tx[0];
      tx_i        = v_tx_i;
      tx_q        = v_tx_q;
      obs_valid   = v_obs[0];
      obs_i       = v_obs_i;
      obs_q       = v_obs_q;
      cap_trigger = v_trigger[0];
      arm         = v_arm[0];
      abort       = v_abort[0];
      loop_delay  = 6'(v_delay);
      @(posedge clk);
      edge_count++;
      #0.25;
    end

    drive_idle();
    repeat (8) begin
      @(posedge clk);
      edge_count++;
    end
    #0.25;
    $fdisplay(results, "ignored %0d", trigger_ignored);
    $fdisplay(results, "state %0d %0d", armed, capturing);

    for (int n = 0; n < 256; n++) begin
      mem_en   = 1'b1;
      mem_addr = 8'(n);
      @(posedge clk);
      #0.25;
      mem_en = 1'b0;
      @(posedge clk);
      #0.25;
      $fdisplay(results, "word %0d %016h", n, mem_rdata);
    end
    $fclose(results);
    $finish;
  end

endmodule
