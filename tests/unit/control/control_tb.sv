`timescale 1ns / 1ps

module control_tb;

  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] CMD = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] IRQ_STATUS = 14'h010;
  localparam logic [13:0] IRQ_ENABLE = 14'h014;
  localparam logic [13:0] CAPTURE_CFG = 14'h018;
  localparam logic [13:0] SNAPSHOT_CFG = 14'h01C;
  localparam logic [13:0] RLS_CFG = 14'h020;
  localparam logic [13:0] ERROR_GAIN = 14'h024;
  localparam logic [13:0] CAPTURE_WINDOW = 14'h800;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] pd_i;
  logic [15:0] pd_q;
  logic        pd_valid;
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
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        other_slave_busy = 1'b0;
  int          failures = 0;
  int          checks = 0;
  int          longest_wait = 0;
  int          shortest_wait = 1000;
  int          reads_cut = 0;
  int          early_requests = 0;
  logic        req_seen = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  assign ahb_hready = ahb_hreadyout & ~other_slave_busy;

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

  `include "ahb_master.svh"

  // a request must not reach the clk half while bridge_rst is high
  always @(posedge clk) begin
    if (dut.u_control.req_sync === 1'b1 && req_seen === 1'b0 && dut.bridge_rst === 1'b1) begin
      early_requests++;
    end
    req_seen <= dut.u_control.req_sync;
  end

  task automatic wait_irq(input bit level);
    int timeout;
    timeout = 0;
    while (irq !== level && timeout < 20) begin
      @(negedge hclk);
      timeout++;
    end
    check(irq === level, $sformatf("irq reaches %0d", level));
  endtask

  // resets at their minimum lengths
  // rst rises after the third edge that samples rst_n low and falls after the third that samples it high
  task automatic compute_reset(input int clk_cycles);
    @(negedge clk);
    #0.13;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= clk_cycles; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (edge_count <= 3) begin
        check(dut.rst === (edge_count == 3), $sformatf("rst after low edge %0d", edge_count));
      end
    end
    #0.11;
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #0.1;
      check(dut.rst === (edge_count < 3), $sformatf("rst after high edge %0d", edge_count));
    end
  endtask

  task automatic fabric_reset(input int hclk_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (hclk_cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    bit          error;
    int          waits;

    // power-up, both resets together
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    // identity and reset values
    read_expect(ID, 32'h47445044, '1);
    read_expect(CTRL, 32'h00000001, '1);
    read_expect(STATUS, 32'h00000000, 32'hFFFF_FEFF);
    read_expect(IRQ_STATUS, 32'd0, '1);
    read_expect(IRQ_ENABLE, 32'd0, '1);
    read_expect(CAPTURE_CFG, 32'd0, '1);
    read_expect(SNAPSHOT_CFG, 32'h00190102, '1);
    read_expect(RLS_CFG, 32'h00000406, '1);
    read_expect(ERROR_GAIN, 32'd0, '1);
    check(!irq, "irq low after reset");

    // read-write registers keep only their fields
    write_okay(CTRL, 32'hFFFF_FFFF);
    read_expect(CTRL, 32'h00000003, '1);
    write_okay(CTRL, 32'h0000_0001);
    read_expect(CTRL, 32'h00000001, '1);
    write_okay(CAPTURE_CFG, 32'hFFFF_FFFF);
    read_expect(CAPTURE_CFG, 32'hFFFF_003F, '1);
    write_okay(CAPTURE_CFG, 32'h0000_0000);
    write_okay(SNAPSHOT_CFG, 32'hFFFF_FFFF);
    read_expect(SNAPSHOT_CFG, 32'h001F_FFFF, '1);
    write_okay(SNAPSHOT_CFG, 32'h0019_0102);
    write_okay(RLS_CFG, 32'hFFFF_FFFF);
    read_expect(RLS_CFG, 32'h0000_07FF, '1);
    write_okay(RLS_CFG, 32'h0000_0406);
    write_okay(ERROR_GAIN, 32'h1234_ABCD);
    read_expect(ERROR_GAIN, 32'h1234_ABCD, '1);
    write_okay(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'h0000_0007, '1);
    write_okay(IRQ_ENABLE, 32'h0000_0000);
    read_expect(STATUS, 32'h00000000, 32'hFFFF_FEFF);

    // bypass cannot be cleared without a complete build, and the page stays as it was
    write_error(CTRL, 32'h0000_0002, 3'd2);
    read_expect(CTRL, 32'h00000001, '1);
    write_okay(CTRL, 32'h0000_0003);
    write_error(CTRL, 32'h0000_0000, 3'd2);
    read_expect(CTRL, 32'h00000003, '1);
    write_okay(CTRL, 32'h0000_0001);

    // read-only registers, and reads of CMD
    write_error(ID, 32'd0, 3'd2);
    write_error(STATUS, 32'd0, 3'd2);
    write_error(14'h028, 32'd0, 3'd2);
    write_error(14'h02C, 32'd0, 3'd2);
    write_error(14'h030, 32'd0, 3'd2);
    write_error(14'h040, 32'd0, 3'd2);
    write_error(14'h054, 32'd0, 3'd2);
    write_error(14'h080, 32'd0, 3'd2);
    write_error(14'h0C4, 32'd0, 3'd2);
    read_error(CMD, 3'd2);
    read_expect(ID, 32'h47445044, '1);

    // unmapped addresses
    read_error(14'h034, 3'd2);
    read_error(14'h03C, 3'd2);
    read_error(14'h058, 3'd2);
    read_error(14'h07C, 3'd2);
    read_error(14'h0C8, 3'd2);
    read_error(14'h0FC, 3'd2);
    read_error(14'h0100, 3'd2);
    read_error(14'h07FC, 3'd2);
    read_error(14'h1A00, 3'd2);
    read_error(14'h1BFC, 3'd2);
    read_error(14'h2300, 3'd2);
    read_error(14'h3FFC, 3'd2);
    write_error(14'h034, 32'd0, 3'd2);
    write_error(14'h2300, 32'd0, 3'd2);
    read_expect(14'h040, 32'd0, 32'd0);
    read_expect(14'h0C4, 32'd0, 32'd0);
    read_expect(14'h0800, 32'd0, 32'd0);
    read_expect(14'h22FC, 32'd0, 32'd0);

    // misaligned and narrow transfers
    read_error(14'h001, 3'd2);
    read_error(14'h002, 3'd2);
    read_error(14'h003, 3'd2);
    read_error(ID, 3'd0);
    read_error(ID, 3'd1);
    read_error(ID, 3'd3);
    write_error(CTRL, 32'h3, 3'd0);
    write_error(14'h006, 32'h3, 3'd2);
    read_expect(CTRL, 32'h00000001, '1);

    // commands refused in the reset state
    write_error(CMD, 32'h0000_0000, 3'd2);
    write_error(CMD, 32'h0000_0003, 3'd2);
    write_error(CMD, 32'h0000_000C, 3'd2);
    write_error(CMD, 32'h0000_000F, 3'd2);
    write_error(CMD, 32'h0000_0001, 3'd2);
    write_okay(RLS_CFG, 32'h0000_0706);
    write_error(CMD, 32'h0000_0004, 3'd2);
    write_okay(RLS_CFG, 32'h0000_0406);
    read_expect(STATUS, 32'h00000000, 32'hFFFF_FEFF);

    // abort while idle changes nothing
    write_okay(CMD, 32'h0000_0002);
    read_expect(STATUS, 32'h00000000, 32'hFFFF_FEFF);
    read_expect(IRQ_STATUS, 32'd0, '1);

    // a command either ends by itself or is aborted, and either way raises irq
    write_okay(IRQ_ENABLE, 32'h0000_0006);
    for (int command = 0; command < 2; command++) begin
      write_okay(CMD, command == 0 ? 32'h0000_0008 : 32'h0000_0004);
      read_value(STATUS, data);
      check(data[3:0] == (command == 0 ? 4'd8 : 4'd9) || data[3:0] == 4'd0, "command state or idle");
      if (data[3:0] != 4'd0) begin
        write_okay(CMD, 32'h0000_0002);
      end
      read_value(STATUS, data);
      check(data[3:0] == 4'd0 && (data[15:12] == 4'd7 || data[15:12] == 4'd0), "command ended or aborted");
      read_expect(IRQ_STATUS, data[15:12] == 4'd7 ? 32'h2 : 32'h4, '1);
      wait_irq(1'b1);
      write_okay(IRQ_ENABLE, 32'h0000_0001);
      wait_irq(1'b0);
      write_okay(IRQ_ENABLE, 32'h0000_0006);
      wait_irq(1'b1);

      // W1C clears only the bits written
      write_okay(IRQ_STATUS, 32'h0000_0001);
      check(irq, "irq stays high");
      write_okay(IRQ_STATUS, 32'h0000_0006);
      read_expect(IRQ_STATUS, 32'h0000_0000, '1);
      wait_irq(1'b0);
    end
    write_okay(IRQ_ENABLE, 32'h0000_0000);

    // wait states
    $display("data phase of an accepted transfer: %0d to %0d hclk cycles of hreadyout low", shortest_wait, longest_wait);

    // an address phase held off by another slave's data phase
    @(negedge hclk);
    other_slave_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    hclk_cycles(3);
    check(ahb_hreadyout, "no transfer taken while hready is low");
    other_slave_busy = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0003;
    while (!ahb_hreadyout) @(negedge hclk);
    check(!ahb_hresp, "held address phase then taken");
    read_expect(CTRL, 32'h00000003, '1);

    // IDLE and BUSY get a zero-wait OKAY
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = CMD;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "IDLE answered at once");
    ahb_htrans = 2'b01;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "BUSY answered at once");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "nothing taken from IDLE or BUSY");

    // back-to-back transfers
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0001;
    ahb_haddr = 14'h001;
    ahb_hwrite = 1'b0;
    while (!ahb_hreadyout) @(negedge hclk);
    check(!ahb_hresp, "first of a pair answers OKAY");
    @(negedge hclk);
    ahb_haddr = CTRL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    check(!ahb_hreadyout && ahb_hresp, "misaligned second of a pair starts ERROR");
    @(negedge hclk);
    check(ahb_hreadyout && ahb_hresp, "ERROR ends, and the third address phase is taken");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) @(negedge hclk);
    check(!ahb_hresp && ahb_hrdata == 32'h0000_0001, "third of a run reads CTRL");

    // back-to-back bridge transfers, each address phase in the last cycle of the one before, at drifting clock phases
    for (int run = 0; run < 16; run++) begin
      logic [13:0] addresses [5];
      bit          writes [5];
      logic [31:0] values [5];
      addresses = '{CAPTURE_CFG, ID, CAPTURE_CFG, CAPTURE_CFG, CAPTURE_CFG};
      writes = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
      values = '{32'h0012_0005, 32'h47445044, 32'h0012_0005, 32'h0034_0006, 32'h0034_0006};
      @(negedge hclk);
      for (int index = 0; index < 5; index++) begin
        ahb_hsel = 1'b1;
        ahb_haddr = addresses[index];
        ahb_htrans = 2'b10;
        ahb_hwrite = writes[index];
        @(negedge hclk);
        ahb_hwdata = values[index];
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        while (!ahb_hreadyout) @(negedge hclk);
        check(!ahb_hresp, $sformatf("transfer %0d of a run answers OKAY", index));
        if (!writes[index]) begin
          check(ahb_hrdata == values[index], $sformatf("transfer %0d of a run reads %h, expected %h", index, ahb_hrdata, values[index]));
        end
      end
      ahb_hwrite = 1'b0;
      repeat (run) @(posedge clk);
    end

    // ERROR during a compute reset, then the reset values
    write_okay(CAPTURE_CFG, 32'h0005_0021);
    fork
      compute_reset(60);
      begin
        hclk_cycles(8);
        read_error(ID, 3'd2);
        write_error(CTRL, 32'h0000_0003, 3'd2);
      end
    join
    repeat (4) @(posedge clk);
    read_expect(ID, 32'h47445044, '1);
    read_expect(CTRL, 32'h00000001, '1);
    read_expect(CAPTURE_CFG, 32'h0000_0000, '1);

    // compute reset at its minimum length
    compute_reset(8);
    repeat (4) @(posedge clk);
    read_expect(CTRL, 32'h00000001, '1);

    // compute reset in mid-transfer
    for (int offset = 0; offset < 20; offset++) begin
      fork
        begin
          transfer(1'b0, ID, 32'd0, 3'd2, data, error, waits);
          check(error || data == 32'h47445044, "read in a compute reset gives the ID or ERROR");
        end
        begin
          repeat (offset) @(posedge clk);
          compute_reset(8);
        end
      join
      repeat (4) @(posedge clk);
      read_expect(ID, 32'h47445044, '1);
    end

    // fabric reset, and an access in the first cycle after it
    write_okay(CAPTURE_CFG, 32'h0005_0021);
    fabric_reset(6);
    ahb_hsel = 1'b1;
    ahb_haddr = CAPTURE_CFG;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check(!ahb_hreadyout, "address phase taken in the first cycle after hresetn");
    while (!ahb_hreadyout) @(negedge hclk);
    check(!ahb_hresp && ahb_hrdata == 32'h0005_0021, "fabric reset leaves the compute registers");

    // fabric reset in each cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = CAPTURE_CFG;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'h0007_0000 | offset;
      hclk_cycles(offset);
      hresetn = 1'b0;
      hclk_cycles(6);
      hresetn = 1'b1;
      read_expect(ID, 32'h47445044, '1);
      transfer(1'b0, CAPTURE_CFG, 32'd0, 3'd2, data, error, waits);
      check(!error && (data == 32'h0005_0021 || data == (32'h0007_0000 | offset)),
            $sformatf("write in flight at a fabric reset lands whole or not at all (%h)", data));
      write_okay(CAPTURE_CFG, 32'h0005_0021);
    end

    // fabric reset around the high half of a window write, with the next read taken just before it
    for (int offset = 0; offset < 12; offset++) begin
      logic [13:0] address;
      logic [63:0] old_word;
      logic [63:0] new_word;
      logic [63:0] word;
      bit          read_started;

      address = CAPTURE_WINDOW + 14'(8 * offset);
      old_word = {32'h0A00_0000 | offset, 32'h0B00_0000 | offset};
      new_word = {32'h0C00_0000 | offset, 32'h0D00_0000 | offset};
      write_okay(address, old_word[31:0]);
      write_okay(address + 14'd4, old_word[63:32]);
      write_okay(address, new_word[31:0]);

      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = address + 14'd4;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = new_word[63:32];

      read_started = 1'b0;
      for (int cycle = 0; cycle < offset; cycle++) begin
        if (ahb_hreadyout && !read_started) begin
          ahb_hsel = 1'b1;
          ahb_haddr = address;
          ahb_htrans = 2'b10;
          read_started = 1'b1;
        end
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (read_started && !ahb_hreadyout) begin
        reads_cut++;
      end
      hresetn = 1'b0;
      hclk_cycles(6);
      hresetn = 1'b1;

      read_value(address, word[31:0]);
      read_value(address + 14'd4, word[63:32]);
      check(word == old_word || word == new_word,
            $sformatf("window word after a fabric reset %0d cycles into its high half is %h", offset, word));
    end
    check(reads_cut > 0, "a fabric reset cut a read in its data phase");

    // both resets together at their minimum lengths
    fork
      compute_reset(8);
      fabric_reset(6);
    join
    repeat (4) @(posedge clk);
    read_expect(CTRL, 32'h00000001, '1);
    read_expect(CAPTURE_CFG, 32'h0000_0000, '1);

    check(early_requests == 0, "no request reaches the clk half while bridge_rst is high");
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("CONTROL TEST PASS");
    end else begin
      $display("CONTROL TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("CONTROL TEST FAIL: watchdog");
    $finish;
  end

endmodule
