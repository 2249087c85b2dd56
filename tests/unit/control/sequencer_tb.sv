`timescale 1ns / 1ps

module sequencer_tb;

  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] CMD = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] IRQ_STATUS = 14'h010;
  localparam logic [13:0] IRQ_ENABLE = 14'h014;
  localparam logic [13:0] CAPTURE_CFG = 14'h018;
  localparam logic [13:0] SNAPSHOT_CFG = 14'h01C;
  localparam logic [13:0] RLS_CFG = 14'h020;
  localparam logic [13:0] ERROR_GAIN = 14'h024;
  localparam logic [13:0] TRIGGER_IGNORED = 14'h028;
  localparam logic [13:0] UPDATE_CYCLES = 14'h02C;
  localparam logic [13:0] SATURATED = 14'h030;
  localparam logic [13:0] BEAM = 14'h040;
  localparam logic [13:0] COEF = 14'h080;
  localparam logic [13:0] CAPTURE_MEM = 14'h0800;
  localparam logic [13:0] SNAPSHOT_MEM = 14'h1000;
  localparam logic [13:0] PATH_MEM = 14'h1800;
  localparam logic [13:0] MATRIX_MEM = 14'h1C00;
  localparam logic [13:0] GAIN_MEM = 14'h2000;

  localparam int CAPTURE_CYCLES = 300;
  localparam int SNAPSHOT_CYCLES = 300;
  localparam int RLS_CYCLES = 400;
  localparam int BUILD_CYCLES = 300;
  localparam int BEAM_CYCLES = 200;
  localparam int P_INIT_CYCLES = 200;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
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

  int          failures = 0;
  int          checks = 0;
  int          longest_wait = 0;
  int          shortest_wait = 1000;

  logic        rst;
  logic        bridge_rst;
  logic        req;
  logic [13:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_level;

  logic        bypass;
  logic        swap;
  logic        bank;
  logic        idle_en;
  logic        idle_we;
  logic [1:0]  idle_tap;
  logic [5:0]  idle_addr;
  logic [27:0] idle_wdata;
  logic [27:0] idle_rdata;
  logic        capture_arm;
  logic [5:0]  loop_delay;
  logic        capture_armed;
  logic        capturing;
  logic        capture_done;
  logic        capture_slip;
  logic [15:0] trigger_ignored;
  logic        capture_mem_en;
  logic [63:0] capture_mem_rdata;
  logic        beam_start;
  logic        beam_page;
  logic        snap_start;
  logic [7:0]  first_word;
  logic [7:0]  stride;
  logic [4:0]  count;
  logic [15:0] g_re;
  logic [15:0] g_im;
  logic        regressor_busy;
  logic        beam_done;
  logic        snap_done;
  logic [15:0] saturated;
  logic [23:0] b1_re;
  logic [23:0] b1_im;
  logic [23:0] b3_re;
  logic [23:0] b3_im;
  logic [23:0] b5_re;
  logic [23:0] b5_im;
  logic        path_en;
  logic [6:0]  path_addr;
  logic [63:0] path_rdata;
  logic        snapshot_mem_en;
  logic [63:0] snapshot_mem_rdata;
  logic        p_init;
  logic [2:0]  delta_exp;
  logic        run_start;
  logic [3:0]  s;
  logic [3:0]  mu;
  logic        base_identity;
  logic        rls_busy;
  logic        p_writing;
  logic        p_init_done;
  logic        run_done;
  logic        rls_error;
  logic [3:0]  rls_error_code;
  logic [8:0]  update_cycles;
  logic        matrix_en;
  logic [63:0] matrix_rdata;
  logic        commit;
  logic [3:0]  coef_sel;
  logic [23:0] coef_re;
  logic [23:0] coef_im;
  logic        build_start;
  logic        builder_busy;
  logic        builder_swap;
  logic        builder_idle_en;
  logic        builder_idle_we;
  logic [1:0]  builder_idle_tap;
  logic [5:0]  builder_idle_addr;
  logic [27:0] builder_idle_wdata;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        unit_abort;

  always #0.4705 clk = ~clk;

  initial begin
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  assign ahb_hready = ahb_hreadyout;

  dpd_reset u_reset (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .rst        (rst),
    .bridge_rst (bridge_rst)
  );

  dpd_ahb_slave u_ahb (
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
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .irq_level     (irq_level),
    .irq           (irq)
  );

  dpd_control u_control (.*);

  // memories behind the windows, read data after the edge that follows the read
  logic [63:0] capture_memory [256];
  logic [63:0] snapshot_memory [256];
  logic [63:0] path_memory [128];
  logic [63:0] matrix_memory [128];
  logic [27:0] gain_memory [2][3][64];

  always_ff @(posedge clk) begin
    if (capture_mem_en) begin
      if (mem_we) capture_memory[mem_addr] <= mem_wdata;
      capture_mem_rdata <= capture_memory[mem_addr];
    end
    if (snapshot_mem_en) begin
      if (mem_we) snapshot_memory[mem_addr] <= mem_wdata;
      snapshot_mem_rdata <= snapshot_memory[mem_addr];
    end
    if (path_en) begin
      if (mem_we) path_memory[path_addr] <= mem_wdata;
      path_rdata <= path_memory[path_addr];
    end
    if (matrix_en) begin
      if (mem_we) matrix_memory[mem_addr[6:0]] <= mem_wdata;
      matrix_rdata <= matrix_memory[mem_addr[6:0]];
    end
    if (idle_en) begin
      if (idle_we) gain_memory[~bank][idle_tap][idle_addr] <= idle_wdata;
      idle_rdata <= gain_memory[~bank][idle_tap][idle_addr];
    end
  end

  // bank select
  int swaps = 0;
  int commits = 0;
  always_ff @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
    end else if (swap) begin
      bank <= ~bank;
    end
    if (swap) swaps++;
    if (commit) commits++;
  end

  // capture
  bit trigger = 1'b0;
  bit inject_slip = 1'b0;
  int capture_timer = 0;
  assign trigger_ignored = 16'h0123;

  always_ff @(posedge clk) begin
    capture_done <= 1'b0;
    capture_slip <= 1'b0;
    if (rst || unit_abort) begin
      capture_armed <= 1'b0;
      capturing <= 1'b0;
    end else if (capture_arm) begin
      capture_armed <= 1'b1;
    end else if (capture_armed && trigger) begin
      capture_armed <= 1'b0;
      capturing <= 1'b1;
      capture_timer <= 0;
    end else if (capturing) begin
      capture_timer <= capture_timer + 1;
      if (inject_slip && capture_timer == 100) begin
        capturing <= 1'b0;
        capture_slip <= 1'b1;
      end else if (capture_timer == CAPTURE_CYCLES) begin
        capturing <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // regressor unit
  int regressor_timer = 0;
  bit beam_running = 1'b0;
  logic [7:0] seen_first;
  logic [7:0] seen_stride;
  logic [4:0] seen_count;
  logic [31:0] seen_gain;
  logic seen_page;
  assign saturated = 16'h0042;

  always_ff @(posedge clk) begin
    beam_done <= 1'b0;
    snap_done <= 1'b0;
    if (rst || unit_abort) begin
      regressor_busy <= 1'b0;
    end else if (beam_start) begin
      regressor_busy <= 1'b1;
      beam_running <= 1'b1;
      regressor_timer <= 0;
      seen_page <= beam_page;
    end else if (snap_start) begin
      regressor_busy <= 1'b1;
      beam_running <= 1'b0;
      regressor_timer <= 0;
      seen_first <= first_word;
      seen_stride <= stride;
      seen_count <= count;
      seen_gain <= {g_re, g_im};
    end else if (regressor_busy) begin
      regressor_timer <= regressor_timer + 1;
      if (beam_running && regressor_timer == BEAM_CYCLES) begin
        regressor_busy <= 1'b0;
        beam_done <= 1'b1;
        b1_re <= 24'h800001;
        b1_im <= 24'h7FFFFE;
        b3_re <= 24'h000003;
        b3_im <= 24'hFFFFFC;
        b5_re <= 24'h123456;
        b5_im <= 24'hABCDEF;
      end else if (!beam_running && regressor_timer == SNAPSHOT_CYCLES) begin
        regressor_busy <= 1'b0;
        snap_done <= 1'b1;
      end
    end
  end

  // RLS engine with P writes and injected errors
  int rls_timer = 0;
  bit rls_running_pass = 1'b0;
  logic [3:0] inject_code = 4'd0;
  logic [4:0] seen_rls_count;
  logic [3:0] seen_s;
  logic [3:0] seen_mu;
  logic seen_base;
  logic [2:0] seen_delta;
  logic [7:0] generation = 8'd0;
  assign update_cycles = 9'd217;
  assign coef_re = {generation, 12'd0, coef_sel};
  assign coef_im = {~generation, 12'd0, coef_sel};

  always_ff @(posedge clk) begin
    p_init_done <= 1'b0;
    run_done <= 1'b0;
    if (commit) generation <= generation + 1'b1;
    if (rst || unit_abort) begin
      rls_busy <= 1'b0;
      p_writing <= 1'b0;
      rls_error <= 1'b0;
    end else if (p_init) begin
      rls_busy <= 1'b1;
      p_writing <= 1'b1;
      rls_running_pass <= 1'b0;
      rls_timer <= 0;
      seen_delta <= delta_exp;
    end else if (run_start) begin
      rls_busy <= 1'b1;
      rls_running_pass <= 1'b1;
      rls_error <= 1'b0;
      rls_timer <= 0;
      seen_rls_count <= count;
      seen_s <= s;
      seen_mu <= mu;
      seen_base <= base_identity;
    end else if (rls_busy) begin
      rls_timer <= rls_timer + 1;
      if (!rls_running_pass && rls_timer == P_INIT_CYCLES) begin
        rls_busy <= 1'b0;
        p_writing <= 1'b0;
        p_init_done <= 1'b1;
      end else if (rls_running_pass) begin
        p_writing <= rls_timer >= 100 && rls_timer < 300;
        if (rls_timer == RLS_CYCLES) begin
          rls_busy <= 1'b0;
          p_writing <= 1'b0;
          if (inject_code != 4'd0) begin
            rls_error <= 1'b1;
            rls_error_code <= inject_code;
          end else begin
            run_done <= 1'b1;
          end
        end
      end
    end
  end

  // table builder writing one idle entry before its swap, or holding its swap for the cycle of an abort
  int build_timer = 0;
  bit swap_on_abort = 1'b0;
  logic builder_swap_timer;
  assign builder_swap = builder_swap_timer | (swap_on_abort & builder_busy & u_control.command_abort);

  always_ff @(posedge clk) begin
    builder_swap_timer <= 1'b0;
    builder_idle_en <= 1'b0;
    if (rst || unit_abort) begin
      builder_busy <= 1'b0;
    end else if (build_start) begin
      builder_busy <= 1'b1;
      build_timer <= 0;
    end else if (builder_busy) begin
      build_timer <= build_timer + 1;
      builder_idle_en <= build_timer == 10;
      if (build_timer == BUILD_CYCLES && !swap_on_abort) begin
        builder_busy <= 1'b0;
        builder_swap_timer <= 1'b1;
      end
    end
  end
  assign builder_idle_we = 1'b1;
  assign builder_idle_tap = 2'd1;
  assign builder_idle_addr = 6'd5;
  assign builder_idle_wdata = 28'h0B0_1D05;

  `include "ahb_master.svh"

  task automatic compute_reset(input int clk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #0.21;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // follow STATUS until the sequencer is idle, and list the state codes in the order seen
  task automatic follow_states(output string seen, input bit pull_trigger);
    logic [31:0] data;
    logic [3:0]  last;
    int          polls;
    seen = "";
    last = 4'hF;
    polls = 0;
    do begin
      read_value(STATUS, data);
      if (data[3:0] != last) begin
        seen = {seen, $sformatf("%0d ", data[3:0])};
        last = data[3:0];
      end
      check(data[4] == (data[3:0] != 4'd0), "STATUS busy follows the state");
      if (pull_trigger && data[3:0] == 4'd1) begin
        trigger = 1'b1;
      end
      polls++;
    end while (data[3:0] != 4'd0 && polls < 2000);
    trigger = 1'b0;
  endtask

  task automatic wait_state(input logic [3:0] code);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_value(STATUS, data);
      polls++;
    end while (data[3:0] != code && polls < 500);
    check(data[3:0] == code, $sformatf("state %0d reached", code));
  endtask

  task automatic expect_error(input logic [3:0] code);
    logic [31:0] data;
    read_value(STATUS, data);
    check(data[3:0] == 4'd0, "idle after the error");
    check(data[15:12] == code, $sformatf("error code %0d, expected %0d", data[15:12], code));
    read_expect(IRQ_STATUS, 32'h2, 32'h3);
    write_okay(IRQ_STATUS, 32'h7);
  endtask

  task automatic prepare_pass;
    write_okay(CMD, 32'h8);
    wait_state(4'd0);
    write_okay(ERROR_GAIN, 32'h1000_0000);
    write_okay(CMD, 32'h4);
    wait_state(4'd0);
    write_okay(IRQ_STATUS, 32'h7);
  endtask

  initial begin
    logic [31:0] data;
    string       seen;
    int          swaps_before;
    int          commits_before;
    bit          bank_before;

    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // capture window, low half then high half
    write_okay(CAPTURE_MEM + 14'h010, 32'h1111_2222);
    write_okay(CAPTURE_MEM + 14'h014, 32'h3333_4444);
    check(capture_memory[2] == 64'h3333_4444_1111_2222, "capture word 2 written whole");
    read_expect(CAPTURE_MEM + 14'h010, 32'h1111_2222, '1);
    read_expect(CAPTURE_MEM + 14'h014, 32'h3333_4444, '1);
    write_okay(CAPTURE_MEM + 14'h7FC, 32'h5555_6666);
    check(capture_memory[255] == 64'h5555_6666_1111_2222, "high half alone takes the held low half");
    write_okay(CAPTURE_MEM + 14'h7F8, 32'h7777_8888);
    check(capture_memory[255] == 64'h5555_6666_1111_2222, "a low half alone writes nothing");
    read_expect(CAPTURE_MEM + 14'h7F8, 32'h1111_2222, '1);

    // snapshot and matrix windows
    write_okay(SNAPSHOT_MEM + 14'h7F8, 32'hAAAA_0001);
    write_okay(SNAPSHOT_MEM + 14'h7FC, 32'hBBBB_0002);
    check(snapshot_memory[255] == 64'hBBBB_0002_AAAA_0001, "snapshot word 255");
    read_expect(SNAPSHOT_MEM + 14'h7FC, 32'hBBBB_0002, '1);
    write_okay(MATRIX_MEM + 14'h160, 32'hCCCC_0003);
    write_okay(MATRIX_MEM + 14'h164, 32'hDDDD_0004);
    check(matrix_memory[44] == 64'hDDDD_0004_CCCC_0003, "matrix word 44");
    write_okay(MATRIX_MEM + 14'h3F8, 32'h0000_0005);
    write_okay(MATRIX_MEM + 14'h3FC, 32'h0000_0006);
    check(matrix_memory[127] == 64'h0000_0006_0000_0005, "matrix word 127");
    read_expect(MATRIX_MEM + 14'h160, 32'hCCCC_0003, '1);

    // path window reaches the idle page
    write_okay(PATH_MEM + 14'h018, 32'h0101_0101);
    write_okay(PATH_MEM + 14'h01C, 32'h0202_0202);
    check(path_memory[64 + 3] == 64'h0202_0202_0101_0101, "page 0 active, entry 3 written on page 1");
    write_okay(CTRL, 32'h3);
    write_okay(PATH_MEM + 14'h1F8, 32'h0303_0303);
    write_okay(PATH_MEM + 14'h1FC, 32'h0404_0404);
    check(path_memory[63] == 64'h0404_0404_0303_0303, "page 1 active, entry 63 written on page 0");
    read_expect(PATH_MEM + 14'h1F8, 32'h0303_0303, '1);
    write_okay(CTRL, 32'h1);
    read_expect(PATH_MEM + 14'h01C, 32'h0202_0202, '1);

    // gain window, idle bank only
    write_okay(GAIN_MEM + 14'h008, 32'hF123_4567);
    write_okay(GAIN_MEM + 14'h1FC, 32'h0ABC_DEF0);
    write_okay(GAIN_MEM + 14'h2FC, 32'h0000_0001);
    check(gain_memory[1][0][2] == 28'h123_4567, "gain tap 0 entry 2 on bank 1");
    check(gain_memory[1][1][63] == 28'hABC_DEF0, "gain tap 1 entry 63 on bank 1");
    check(gain_memory[1][2][63] == 28'h000_0001, "gain tap 2 entry 63 on bank 1");
    read_expect(GAIN_MEM + 14'h008, 32'h0123_4567, '1);
    read_expect(GAIN_MEM + 14'h1FC, 32'h0ABC_DEF0, '1);

    // beam factors, then g, then P
    read_expect(STATUS, 32'h0, '1);
    write_okay(CTRL, 32'h3);
    write_okay(CMD, 32'h8);
    read_expect(STATUS, 32'h18, '1);
    read_error(PATH_MEM, 3'd2);
    write_okay(CTRL, 32'h1);
    wait_state(4'd0);
    check(seen_page == 1'b1, "beam command takes the page of its start");
    read_expect(STATUS, 32'h40, '1);
    read_expect(IRQ_STATUS, 32'h4, '1);
    read_expect(BEAM + 14'h00, 32'hFF80_0001, '1);
    read_expect(BEAM + 14'h04, 32'h007F_FFFE, '1);
    read_expect(BEAM + 14'h08, 32'h0000_0003, '1);
    read_expect(BEAM + 14'h0C, 32'hFFFF_FFFC, '1);
    read_expect(BEAM + 14'h10, 32'h0012_3456, '1);
    read_expect(BEAM + 14'h14, 32'hFFAB_CDEF, '1);
    write_okay(IRQ_STATUS, 32'h4);
    write_okay(ERROR_GAIN, 32'h1000_0000);
    read_expect(STATUS, 32'hC0, '1);
    write_okay(RLS_CFG, 32'h0000_0536);
    write_okay(CMD, 32'h4);
    read_expect(STATUS, 32'hD9, '1);
    wait_state(4'd0);
    check(seen_delta == 3'd5, "P initialisation takes e");
    read_expect(STATUS, 32'hE0, '1);
    read_expect(IRQ_STATUS, 32'h4, '1);
    write_okay(IRQ_STATUS, 32'h4);
    read_expect(TRIGGER_IGNORED, 32'h0123, '1);
    read_expect(UPDATE_CYCLES, 32'd217, '1);
    read_expect(SATURATED, 32'h0042, '1);

    // arm refused for each condition of SNAPSHOT_CFG and s
    write_okay(SNAPSHOT_CFG, 32'h0019_0101);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(SNAPSHOT_CFG, 32'h0019_0002);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(SNAPSHOT_CFG, 32'h0000_0102);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(SNAPSHOT_CFG, 32'h001A_0102);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(SNAPSHOT_CFG, 32'h0007_0AC4);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(SNAPSHOT_CFG, 32'h0007_0AC3);
    write_okay(RLS_CFG, 32'h0000_0530);
    write_error(CMD, 32'h1, 3'd2);
    write_okay(RLS_CFG, 32'h0000_0a35);
    read_expect(STATUS, 32'hE0, '1);

    // a pass from arm to swap, with refusals while it runs
    write_okay(IRQ_ENABLE, 32'h1);
    write_okay(CAPTURE_CFG, 32'h0000_0011);
    swaps_before = swaps;
    commits_before = commits;
    write_okay(CMD, 32'h1);
    read_expect(STATUS, 32'hF1, '1);
    write_okay(SNAPSHOT_CFG, 32'h0019_0102);
    write_okay(RLS_CFG, 32'h0000_0406);
    write_okay(ERROR_GAIN, 32'h2000_0000);
    write_okay(CAPTURE_CFG, 32'h0000_0000);
    check(loop_delay == 6'h11, "loop delay held from the arm command");
    read_error(CAPTURE_MEM, 3'd2);
    read_error(SNAPSHOT_MEM, 3'd2);
    read_error(PATH_MEM, 3'd2);
    read_error(MATRIX_MEM, 3'd2);
    read_error(GAIN_MEM, 3'd2);
    write_error(GAIN_MEM, 32'd0, 3'd2);
    write_error(CAPTURE_MEM, 32'd0, 3'd2);
    write_error(CMD, 32'h1, 3'd2);
    write_error(CMD, 32'h4, 3'd2);
    write_error(CMD, 32'h8, 3'd2);
    follow_states(seen, 1'b1);
    check(seen == "1 2 3 4 6 0 ", {"pass states: ", seen});
    check(swaps == swaps_before + 1 && commits == commits_before + 1, "one swap with one commit");
    check(seen_first == 8'hC3 && seen_stride == 8'h0A && seen_count == 5'd7, "snapshots run on the settings at arm");
    check(seen_gain == 32'h1000_0000, "error gain taken at arm");
    check(seen_rls_count == 5'd7 && seen_s == 4'd5 && seen_mu == 4'd3, "RLS settings taken at arm");
    check(seen_base == 1'b1, "bypass pass builds on the identity");
    check(gain_memory[1][1][5] == 28'h0B0_1D05, "builder wrote the idle bank through the shared port");
    read_expect(STATUS, 32'h7E0 | 32'h100, '1);
    read_expect(IRQ_STATUS, 32'h1, '1);
    check(irq, "irq for a finished pass");
    write_okay(IRQ_STATUS, 32'h1);

    // bypass cleared after the build, and the committed coefficients
    write_okay(CTRL, 32'h0);
    read_expect(CTRL, 32'h0, '1);
    read_expect(COEF + 14'h00, 32'h0001_0000, '1);
    read_expect(COEF + 14'h44, 32'hFFFE_0008, '1);
    read_expect(COEF + 14'h40, 32'h0001_0008, '1);
    write_okay(GAIN_MEM + 14'h008, 32'h0FED_CBA9);
    check(gain_memory[0][0][2] == 28'hFED_CBA9 && gain_memory[1][0][2] == 28'h123_4567, "gain window follows the swap to bank 0");
    read_expect(GAIN_MEM + 14'h008, 32'h0FED_CBA9, '1);

    // slip, time-out and bypass change
    write_okay(IRQ_ENABLE, 32'h0);
    write_okay(SNAPSHOT_CFG, 32'h0019_0102);
    write_okay(RLS_CFG, 32'h0000_0406);
    inject_slip = 1'b1;
    write_okay(CMD, 32'h1);
    trigger = 1'b1;
    wait_state(4'd0);
    trigger = 1'b0;
    inject_slip = 1'b0;
    expect_error(4'd1);

    write_okay(CAPTURE_CFG, 32'h0001_0000);
    write_okay(CMD, 32'h1);
    wait_state(4'd1);
    repeat (900) @(posedge clk);
    read_expect(STATUS, 32'h1, 32'hF00F);
    repeat (200) @(posedge clk);
    expect_error(4'd2);
    write_okay(CAPTURE_CFG, 32'h0);

    write_okay(CMD, 32'h1);
    trigger = 1'b1;
    wait_state(4'd2);
    trigger = 1'b0;
    write_okay(CTRL, 32'h1);
    wait_state(4'd0);
    expect_error(4'd8);
    read_expect(STATUS, 32'h000, 32'h400);

    // RLS errors, of which 3 to 5 clear P-valid
    for (int code = 3; code <= 6; code++) begin
      write_okay(CMD, 32'h4);
      wait_state(4'd0);
      write_okay(IRQ_STATUS, 32'h7);
      swaps_before = swaps;
      bank_before = bank;
      inject_code = 4'(code);
      write_okay(CMD, 32'h1);
      trigger = 1'b1;
      wait_state(4'd4);
      trigger = 1'b0;
      wait_state(4'd0);
      inject_code = 4'd0;
      expect_error(4'(code));
      read_value(STATUS, data);
      check(data[5] == (code == 6), $sformatf("P-valid after RLS error %0d", code));
      check(swaps == swaps_before && bank == bank_before, "no swap after an error");
    end

    // abort in every state of a pass
    for (int state = 1; state <= 6; state++) begin
      if (state == 5) continue;
      write_okay(CMD, 32'h4);
      wait_state(4'd0);
      write_okay(IRQ_STATUS, 32'h7);
      swaps_before = swaps;
      write_okay(CMD, 32'h1);
      trigger = state != 1;
      wait_state(4'(state));
      trigger = 1'b0;
      if (state == 4) begin
        wait (p_writing);
      end
      write_okay(CMD, 32'h2);
      expect_error(4'd7);
      read_value(STATUS, data);
      check(data[5] == (state != 4), $sformatf("P-valid after an abort in state %0d", state));
      check(swaps == swaps_before, "no swap after an abort");
      check(!capture_armed && !capturing && !regressor_busy && !rls_busy && !builder_busy, "units idle after an abort");
      write_okay(CAPTURE_MEM, 32'd0);
    end

    // an abort in the cycle of the builder's swap holds the swap back
    write_okay(CMD, 32'h4);
    wait_state(4'd0);
    write_okay(IRQ_STATUS, 32'h7);
    swaps_before = swaps;
    commits_before = commits;
    bank_before = bank;
    swap_on_abort = 1'b1;
    write_okay(CMD, 32'h1);
    trigger = 1'b1;
    wait_state(4'd6);
    trigger = 1'b0;
    write_okay(CMD, 32'h2);
    swap_on_abort = 1'b0;
    expect_error(4'd7);
    check(swaps == swaps_before && commits == commits_before && bank == bank_before, "no swap or commit in the cycle of an abort");

    // abort in state 4 before the engine writes P
    write_okay(CMD, 32'h4);
    wait_state(4'd0);
    write_okay(IRQ_STATUS, 32'h7);
    write_okay(CMD, 32'h1);
    trigger = 1'b1;
    wait_state(4'd4);
    trigger = 1'b0;
    check(!p_writing, "engine not yet writing P");
    write_okay(CMD, 32'h2);
    expect_error(4'd7);
    read_expect(STATUS, 32'h0, 32'h20);

    // abort of a P initialisation
    write_okay(CMD, 32'h4);
    write_okay(CMD, 32'h2);
    expect_error(4'd7);
    read_expect(STATUS, 32'h0, 32'h20);

    // compute reset during window transfers: ERROR, or the whole access
    write_okay(CAPTURE_MEM + 14'h040, 32'h0A0A_0A0A);
    write_okay(CAPTURE_MEM + 14'h044, 32'h0B0B_0B0B);
    for (int offset = 0; offset < 32; offset++) begin
      bit          error;
      int          waits;
      fork
        transfer(1'b0, CAPTURE_MEM + 14'h044, 32'd0, 3'd2, data, error, waits);
        begin
          repeat (offset) @(posedge clk);
          compute_reset(8);
        end
      join
      check(error || data == 32'h0B0B_0B0B, $sformatf("window read across a compute reset gives %h", data));
      fork
        transfer(1'b1, CAPTURE_MEM + 14'h044, 32'h0C0C_0C0C, 3'd2, data, error, waits);
        begin
          repeat (offset) @(posedge clk);
          compute_reset(8);
        end
      join
      check(capture_memory[8] == (error ? 64'h0B0B_0B0B_0A0A_0A0A : 64'h0C0C_0C0C_0A0A_0A0A), "window write lands only with OKAY");
      write_okay(CAPTURE_MEM + 14'h044, 32'h0B0B_0B0B);
    end

    // a low half refused during a compute reset leaves the held one
    write_okay(CAPTURE_MEM + 14'h048, 32'h1234_5678);
    fork
      compute_reset(40);
      begin
        repeat (12) @(posedge clk);
        write_error(CAPTURE_MEM + 14'h048, 32'h8765_4321, 3'd2);
      end
    join
    write_okay(CAPTURE_MEM + 14'h04C, 32'h9ABC_DEF0);
    check(capture_memory[9] == 64'h9ABC_DEF0_1234_5678, "held low half kept through the reset");

    // compute reset clears the flags and returns bypass
    compute_reset(8);
    read_expect(STATUS, 32'h0, '1);
    read_expect(CTRL, 32'h1, '1);
    write_error(CTRL, 32'h0, 3'd2);

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("SEQUENCER TEST PASS");
    end else begin
      $display("SEQUENCER TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SEQUENCER TEST FAIL: watchdog");
    $finish;
  end

endmodule
