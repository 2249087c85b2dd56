`timescale 1ns/1ps

module four_state_tb;

  localparam int RST_CYCLES = 8;
  localparam int HRESET_CYCLES = 6;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        obs_valid = 1'b0;
  logic        cap_trigger = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  wire [15:0] pd_i;
  wire [15:0] pd_q;
  wire        pd_valid;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        irq;
  wire [8:0]  scan_out;

  grado_dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .tx_valid      (tx_valid),
    .pd_i          (pd_i),
    .pd_q          (pd_q),
    .pd_valid      (pd_valid),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .obs_valid     (obs_valid),
    .cap_trigger   (cap_trigger),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  int  checks = 0;
  int  failures = 0;
  bit  compute_checked = 1'b0;
  bit  fabric_checked = 1'b0;
  bit  irq_checked = 1'b0;
  bit  finished = 1'b0;
  int  rst_low_edges = 0;
  int  hreset_low_edges = 0;
  int  reads = 0;

  // $isunknown of a concatenation of nets is wrong in Icarus 13, so a reduction is used instead
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("FAIL at %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  // resets at their minimum lengths; pd_valid is low from the fourth edge that samples rst_n low
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      if (rst_low_edges == 4) begin
        compute_checked = 1'b1;
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      hreset_low_edges++;
      fabric_checked = 1'b1;
    end
    if (hresetn === 1'b1) begin
      irq_checked = 1'b1;
    end
  end

  initial begin
    wait (rst_low_edges == RST_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (hreset_low_edges == HRESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // compute outputs, sampled away from the edge
  always @(negedge clk) begin
    if (compute_checked && !finished) begin
      check(!unknown(pd_valid), $sformatf("pd_valid is %b", pd_valid));
      if (pd_valid === 1'b1) begin
        check(!unknown({pd_i, pd_q}), $sformatf("pd_i %h pd_q %h with pd_valid high", pd_i, pd_q));
      end else begin
        check(pd_i === 16'd0 && pd_q === 16'd0, $sformatf("pd_i %h pd_q %h with pd_valid low", pd_i, pd_q));
      end
    end
  end

  // fabric outputs
  always @(negedge hclk) begin
    if (fabric_checked && !finished) begin
      check(!unknown({ahb_hreadyout, ahb_hresp}),
            $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (irq_checked && !finished) begin
      check(!unknown(irq), $sformatf("irq is %b", irq));
    end
  end

  // one AHB-Lite read, driven at the falling edge of hclk
  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected, input string name);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      waits++;
      @(negedge hclk);
    end
    check(ahb_hreadyout === 1'b1, $sformatf("read of %s never completes", name));
    check(ahb_hresp === 1'b0, $sformatf("read of %s answers ERROR", name));
    check(ahb_hrdata === expected, $sformatf("read of %s gives %h, expected %h", name, ahb_hrdata, expected));
    reads++;
  endtask

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (20) @(negedge hclk);
    read_expect(14'h000, 32'h47445044, "ID");
    read_expect(14'h004, 32'h00000001, "CTRL");
    read_expect(14'h00C, 32'h00000000, "STATUS");
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    finished = 1'b1;
    check(reads == 3, $sformatf("%0d of 3 register reads completed", reads));
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d checks, no control output unknown after reset", checks);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
