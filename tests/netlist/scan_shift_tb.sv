`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int DEPTH = 32768;
  localparam int EXTRA = 96;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic       scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire [15:0] pd_i;
  wire [15:0] pd_q;
  wire        pd_valid;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        irq;

  grado_dpd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .tx_i          (16'd0),
    .tx_q          (16'd0),
    .tx_valid      (1'b0),
    .pd_i          (pd_i),
    .pd_q          (pd_q),
    .pd_valid      (pd_valid),
    .obs_i         (16'd0),
    .obs_q         (16'd0),
    .obs_valid     (1'b0),
    .cap_trigger   (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  int   invert [CHAINS];
  int   domain [CHAINS];
  bit   pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];
  int   errors [CHAINS];
  bit   failed = 1'b0;

  // 0, 1, then a 32-bit Galois LFSR seeded by chain and phase
  task automatic make_patterns(input int phase);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5679 + 32'h0101_0101 * (phase * CHAINS + chain);
      pattern[chain][0] = 1'b0;
      pattern[chain][1] = 1'b1;
      for (int n = 2; n < DEPTH; n++) begin
        pattern[chain][n] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
      end
    end
  endtask

  // 10 ns cycles, scan_in driven with the clocks low and scan_out sampled late in the high phase
  task automatic shift(input string name, input int phase, input bit run_clk, input bit run_hclk);
    int cycles = 0;
    int delay;
    bit fits;
    bit checked [CHAINS];
    string inverted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = (domain[chain] == 0) ? run_clk : run_hclk;
      errors[chain] = 0;
      if (checked[chain] && length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end
    make_patterns(phase);

    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][n];
      end
      #5;
      clk = run_clk;
      hclk = run_hclk;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n + 1] = scan_out[chain];
      end
      #1;
      clk = 1'b0;
      hclk = 1'b0;
    end

    // the output after edge n is the input of edge n - length, inverted by the chain's parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!checked[chain]) continue;
      for (int n = length[chain]; n <= cycles; n++) begin
        if (observed[chain][n] !== (pattern[chain][n - length[chain]] ^ invert[chain][0])) begin
          errors[chain]++;
        end
      end
      // in the first phase every flop starts unknown, so nothing may arrive early
      if (phase == 0 && length[chain] > 0 && observed[chain][length[chain] - 1] !== 1'bx) begin
        errors[chain]++;
      end
      inverted = invert[chain] != 0 ? ", inverted" : "";
      if (errors[chain] == 0) begin
        $display("chain %0d %s: PASS, %0d cycles%s", chain, name, length[chain], inverted);
        continue;
      end
      failed = 1'b1;
      $display("chain %0d %s: FAIL, %0d of %0d samples differ from a shift of %0d cycles%s", chain, name,
               errors[chain], cycles - length[chain] + 1, length[chain], inverted);
      for (delay = 1; delay < cycles - EXTRA / 2; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          fits = 1'b1;
          for (int n = delay; n <= cycles && fits; n++) begin
            fits = observed[chain][n] === (pattern[chain][n - delay] ^ polarity[0]);
          end
          if (fits) begin
            inverted = polarity != 0 ? ", inverted" : "";
            $display("chain %0d %s: the output fits a shift of %0d cycles%s", chain, name, delay, inverted);
          end
        end
      end
    end
  endtask

  initial begin
    int chain_length;
    int chain_invert;
    int chain_domain;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), chain_invert) ||
          !$value$plusargs($sformatf("domain%0d=%%d", chain), chain_domain)) begin
        $display("SCAN FAIL: chain %0d has no traced length, inversion or clock", chain);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert;
      domain[chain] = chain_domain;
      if (length[chain] + EXTRA >= DEPTH) begin
        $display("SCAN FAIL: chain %0d is longer than the bench holds", chain);
        $finish;
      end
    end

    // each clock alone breaks a chain that crosses clocks
    if ($test$plusargs("alone")) begin
      shift("clk alone", 1, 1'b1, 1'b0);
      shift("hclk alone", 2, 1'b0, 1'b1);
    end else begin
      shift("both clocks", 0, 1'b1, 1'b1);
    end

    if (failed) begin
      $display("SCAN SIMULATION FAIL");
    end else begin
      $display("SCAN SIMULATION PASS");
    end
    $finish;
  end

endmodule
