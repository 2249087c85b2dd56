`timescale 1ns/1ps

module grado_dpd_tb;

  localparam logic [13:0] REG_ID = 14'h000;
  localparam logic [13:0] REG_CTRL = 14'h004;
  localparam logic [13:0] REG_CMD = 14'h008;
  localparam logic [13:0] REG_STATUS = 14'h00C;
  localparam logic [13:0] REG_IRQ_STATUS = 14'h010;
  localparam logic [13:0] REG_IRQ_ENABLE = 14'h014;
  localparam logic [13:0] REG_CAPTURE_CFG = 14'h018;
  localparam logic [13:0] REG_SNAPSHOT_CFG = 14'h01C;
  localparam logic [13:0] REG_RLS_CFG = 14'h020;
  localparam logic [13:0] REG_ERROR_GAIN = 14'h024;
  localparam logic [13:0] REG_TRIGGER_IGNORED = 14'h028;
  localparam logic [13:0] REG_UPDATE_CYCLES = 14'h02C;
  localparam logic [13:0] REG_SATURATED = 14'h030;
  localparam logic [13:0] REG_BEAM = 14'h040;
  localparam logic [13:0] REG_COEF = 14'h080;

  localparam logic [13:0] WIN_CAPTURE = 14'h0800;
  localparam logic [13:0] WIN_SNAPSHOT = 14'h1000;
  localparam logic [13:0] WIN_PATH = 14'h1800;
  localparam logic [13:0] WIN_MATRIX = 14'h1C00;
  localparam logic [13:0] WIN_GAIN = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h47445044;
  localparam logic [31:0] CMD_ARM = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] CMD_INIT_P = 32'h4;
  localparam logic [31:0] CMD_BEAM = 32'h8;

  localparam int STATE_ARMED = 1;
  localparam int STATE_CAPTURING = 2;
  localparam int STATE_SNAPSHOTS = 3;
  localparam int STATE_RLS = 4;
  localparam int STATE_BUILD = 6;
  localparam int STATE_SWAP = 7;
  localparam int STATE_BEAM = 8;

  localparam int ST_BUSY = 4;
  localparam int ST_P_VALID = 5;
  localparam int ST_BEAM_VALID = 6;
  localparam int ST_G_VALID = 7;

  // vector file layout, in 64-bit words
  localparam int V_HEADER = 32'h0000;
  localparam int V_PATH = 32'h0040;
  localparam int V_TX = 32'h1000;
  localparam int V_OBS = 32'h2000;
  localparam int V_PD = 32'h4000;
  localparam int V_PASS = 32'h8000;
  localparam int V_REGION = 32'h0800;
  localparam int V_PASS_SIZE = 32'h0400;

  localparam int P_TRIGGER = 1;
  localparam int P_OBS = 2;
  localparam int P_CAPTURE_CFG = 3;
  localparam int P_SNAPSHOT_CFG = 4;
  localparam int P_RLS_CFG = 5;
  localparam int P_ERROR = 6;
  localparam int P_SATURATED = 7;
  localparam int P_CHECKS = 8;
  localparam int P_TABLES = 9;
  localparam int P_STATUS = 10;
  localparam int P_IRQ = 11;
  localparam int P_UPDATE = 12;
  localparam int P_WORDS = 13;
  localparam int P_MASK = 14;
  localparam int P_GAIN_WORD = 15;
  localparam int P_TX_GAP = 16;
  localparam int P_OBS_GAP = 18;
  localparam int P_BEAM = 32'h20;
  localparam int P_COEF = 32'h30;
  localparam int P_MATRIX = 32'h60;
  localparam int P_MATRIX_IN = 32'h90;
  localparam int P_CAPTURE = 32'h100;
  localparam int P_SNAPSHOT = 32'h200;
  localparam int P_GAIN = 32'h300;

  localparam int CHECK_CAPTURE = 1;
  localparam int CHECK_SNAPSHOT = 2;
  localparam int CHECK_MATRIX = 4;
  localparam int CHECK_GAIN = 8;
  localparam int CHECK_COUNTERS = 16;
  localparam int SET_GAIN = 32;
  localparam int SET_MATRIX = 64;

  localparam int STREAM_START = 40;
  localparam real WATCHDOG_US = 200.0;
  localparam int LATENCY = 8;

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  string test;
  int errors = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        obs_valid = 1'b0;
  logic        cap_trigger = 1'b0;
  logic [15:0] pd_i;
  logic [15:0] pd_q;
  logic        pd_valid;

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

  logic [63:0] vec [0:65535];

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

  // failures

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test, message, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endtask

  function automatic int v32(input int address);
    return int'(vec[address][31:0]);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // compute domain: streams, reset tracking and the output check

  int unsigned clk_edge = 0;
  bit          stream_on = 1'b0;
  int          stream_period = 1;
  int          tx_stream = 0;
  int          tx_stream_next = 0;
  int          obs_regime = 0;
  int          trigger_cycle = -1;
  int          trigger_length = 1;
  int          extra_triggers[$];
  int          triggers_counted = 0;
  logic        trigger_previous = 1'b0;
  int          tx_gap_from = 0;
  int          tx_gap_to = 0;
  int          obs_gap_from = 0;
  int          obs_gap_to = 0;

  int          low_run = 0;
  int          since_release = 1000;
  int unsigned release_edge = 0;
  bit          hist_taken [0:15];
  logic [31:0] hist_sample [0:15];
  int          hist_phase [0:15];
  int          hist_stream [0:15];

  int          regime = 0;
  int          regime_next = 0;
  int          active_tables = 0;
  bit          transition_open = 1'b0;
  bit          transition_seen = 1'b0;
  int          boundaries = 0;
  int          late_reset_outputs = 0;
  int unsigned outputs_valid = 0;
  int unsigned idle_edges = 0;
  int unsigned first_taken_edge = 0;
  int unsigned first_output_edge = 0;
  bit          check_outputs = 1'b0;

  function automatic int stream_cycle();
    return int'(clk_edge) - STREAM_START;
  endfunction

  function automatic logic [31:0] expected_sample(input int table_set, input int stream, input int phase,
                                                  input logic [31:0] sample);
    if (table_set == 0) begin
      return sample;
    end
    return vec[V_PD + V_REGION * (table_set - 1 + 4 * stream) + phase][31:0];
  endfunction

  function automatic bit in_gap(input int cycle, input int from, input int to);
    return trigger_cycle >= 0 && cycle >= trigger_cycle + from && cycle < trigger_cycle + to;
  endfunction

  always @(posedge clk) begin
    int e;
    int cycle;
    int phase;
    logic [63:0] word;
    bit dead;
    bit level;
    bit send;

    clk_edge = clk_edge + 1;
    e = int'(clk_edge);

    if (rst_n !== 1'b1) begin
      low_run = low_run + 1;
      since_release = -1;
    end else if (low_run > 0) begin
      low_run = 0;
      since_release = 0;
      release_edge = clk_edge;
    end else if (since_release < 1000) begin
      since_release = since_release + 1;
    end
    if (low_run == 4) begin
      regime = 0;
      active_tables = 0;
      transition_open = 1'b0;
      triggers_counted = 0;
    end

    // what the ports carry at this edge
    dead = rst_n !== 1'b1 || since_release <= 2;
    hist_taken[e % 16] = tx_valid === 1'b1 && !dead;
    hist_sample[e % 16] = {tx_i, tx_q};
    hist_phase[e % 16] = e >= STREAM_START ? (e - STREAM_START) % stream_period : 0;
    hist_stream[e % 16] = tx_stream;
    if (hist_taken[e % 16] && first_taken_edge == 0) begin
      first_taken_edge = clk_edge;
    end
    if (cap_trigger === 1'b1 && trigger_previous !== 1'b1 && !dead) begin
      triggers_counted++;
    end
    trigger_previous = dead ? 1'b0 : cap_trigger;

    // what they carry at the next edge
    cycle = e + 1 - STREAM_START;
    phase = cycle >= 0 ? cycle % stream_period : 0;
    if (phase == 0) begin
      tx_stream = tx_stream_next;
    end
    word = vec[V_TX + V_REGION * tx_stream + phase];
    send = stream_on && cycle >= 0 && word[32] && !in_gap(cycle, tx_gap_from, tx_gap_to);
    if (send) begin
      tx_valid <= 1'b1;
      tx_i <= word[31:16];
      tx_q <= word[15:0];
    end else begin
      tx_valid <= 1'b0;
      tx_i <= 16'($urandom);
      tx_q <= 16'($urandom);
    end
    if (stream_on && cycle >= 0 && !send) begin
      idle_edges++;
    end

    word = vec[V_OBS + V_REGION * obs_regime + phase];
    if (stream_on && cycle >= 0 && word[32] && !in_gap(cycle, obs_gap_from, obs_gap_to)) begin
      obs_valid <= 1'b1;
      obs_i <= word[31:16];
      obs_q <= word[15:0];
    end else begin
      obs_valid <= 1'b0;
      obs_i <= 16'($urandom);
      obs_q <= 16'($urandom);
    end

    level = trigger_cycle >= 0 && cycle >= trigger_cycle && cycle < trigger_cycle + trigger_length;
    foreach (extra_triggers[i]) begin
      if (cycle == extra_triggers[i]) begin
        level = 1'b1;
      end
    end
    cap_trigger <= level;
  end

  always @(negedge clk) begin
    int e;
    int slot;
    bit expect_valid;
    logic [31:0] seen;
    logic [31:0] old_value;
    logic [31:0] new_value;

    e = int'(clk_edge);
    if (check_outputs && e > LATENCY) begin
      slot = (e - LATENCY) % 16;
      expect_valid = hist_taken[slot] && low_run < 4;
      seen = {pd_i, pd_q};
      if (pd_valid === 1'b1 && !expect_valid && low_run == 4 && hist_taken[slot]) begin
        late_reset_outputs++;
      end else if (pd_valid !== expect_valid) begin
        fail($sformatf("pd_valid after edge %0d: expected %0d, seen %b (reset low for %0d edges, released %0d edges ago)",
                       e, expect_valid, pd_valid, low_run, since_release));
      end else if (!expect_valid) begin
        if (seen !== 32'h0) begin
          fail($sformatf("pd after edge %0d is %h while pd_valid is low", e, seen));
        end
      end else begin
        outputs_valid++;
        if (first_output_edge == 0) begin
          first_output_edge = clk_edge;
        end
        old_value = expected_sample(regime, hist_stream[slot], hist_phase[slot], hist_sample[slot]);
        new_value = expected_sample(regime_next, hist_stream[slot], hist_phase[slot], hist_sample[slot]);
        if (!transition_open || !transition_seen) begin
          if (seen !== old_value) begin
            if (transition_open && seen === new_value) begin
              transition_seen = 1'b1;
              boundaries++;
            end else begin
              fail($sformatf("pd after edge %0d (stream %0d phase %0d, tables %0d): expected %h, seen %h",
                             e, hist_stream[slot], hist_phase[slot], regime, old_value, seen));
            end
          end
        end else if (seen !== new_value) begin
          fail($sformatf("pd after edge %0d (stream %0d phase %0d) past the boundary to tables %0d: expected %h, seen %h",
                         e, hist_stream[slot], hist_phase[slot], regime_next, new_value, seen));
        end
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic open_transition(input int table_set);
    @(negedge clk);
    regime_next = table_set;
    transition_seen = 1'b0;
    transition_open = 1'b1;
  endtask

  // a boundary is due within the pipeline latency of the change being seen
  task automatic close_transition();
    wait_clk(LATENCY + 4);
    if (transition_open) begin
      regime = regime_next;
      transition_open = 1'b0;
    end
  endtask

  task automatic cancel_transition(input string what);
    @(negedge clk);
    if (transition_open && transition_seen) begin
      fail($sformatf("%s: the output changed tables although nothing was committed", what));
    end
    transition_open = 1'b0;
  endtask

  task automatic switch_stream(input int stream);
    tx_stream_next = stream;
    wait_clk(stream_period + 2);
  endtask

  function automatic int next_trigger(input int phase, input int margin);
    int cycle = stream_cycle() + margin;
    return cycle + (phase - cycle % stream_period + stream_period) % stream_period;
  endfunction

  // fabric domain: ahb-lite master, a second slave with wait states, and the protocol check

  localparam int ANSWER_OKAY = 0;
  localparam int ANSWER_ERROR = 1;
  localparam int ANSWER_ANY = 2;
  localparam int RESULTS = 4096;

  typedef struct {
    int          id;
    bit          sel;
    bit          write;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [13:0] addr;
    logic [31:0] wdata;
    int          wait_states;
    int          answer;
    bit          compare;
    logic [31:0] expected;
    bit          status;
    string       what;
  } transfer_t;

  transfer_t   pending[$];
  transfer_t   aphase;
  transfer_t   dphase;
  bit          aphase_on = 1'b0;
  bit          dphase_on = 1'b0;
  bit          error_first = 1'b0;
  int          dphase_cycles = 0;
  int          other_left = 0;
  int          issued = 0;
  int          completed = 0;
  int          accepted = 0;
  int unsigned hclk_edge = 0;

  bit          result_error [RESULTS];
  bit          result_killed [RESULTS];
  logic [31:0] result_data [RESULTS];
  int unsigned result_accept [RESULTS];
  int          wait_max = 0;

  logic        hreadyout_s = 1'b1;
  logic        hresp_s = 1'b0;
  logic [31:0] hrdata_s = '0;
  logic        irq_s = 1'b0;

  logic        bus_dphase_dut = 1'b0;
  logic        bus_ready_other = 1'b1;

  int          fabric_left = 0;
  int unsigned fabric_at = 0;
  int          fabric_length = 6;
  int          fabric_id = -1;
  int          fabric_after = 0;
  int unsigned fabric_release = 0;

  assign ahb_hready = bus_dphase_dut ? ahb_hreadyout : bus_ready_other;

  always @(negedge hclk) begin
    hreadyout_s = ahb_hreadyout;
    hresp_s = ahb_hresp;
    hrdata_s = ahb_hrdata;
    irq_s = irq;
  end

  // answers are judged here, once, to keep each call of a transfer small
  task automatic complete(input transfer_t t, input bit error, input logic [31:0] data, input bit killed);
    int slot = t.id % RESULTS;
    result_error[slot] = error;
    result_data[slot] = data;
    result_killed[slot] = killed;
    completed++;
    if (killed || !t.sel || !t.trans[1]) begin
      return;
    end
    if (t.answer == ANSWER_OKAY && error) begin
      fail($sformatf("%s: %s of %h answered ERROR", t.what, t.write ? "write" : "read", t.addr));
    end else if (t.answer == ANSWER_ERROR && !error) begin
      fail($sformatf("%s: %s of %h answered OKAY", t.what, t.write ? "write" : "read", t.addr));
    end else if (!error && t.compare && data !== t.expected) begin
      fail($sformatf("%s: read %h, expected %h", t.what, data, t.expected));
    end
    if (!error && t.status) begin
      if (data[ST_BUSY] !== (data[3:0] != 4'd0) || data[3:0] > 4'd9 || data[11] !== 1'b0 || data[31:16] !== 16'h0) begin
        fail($sformatf("STATUS %h is not consistent", data));
      end
    end
  endtask

  always @(posedge hclk) begin
    bit ready;
    bit in_reset;
    bit low_next;

    hclk_edge = hclk_edge + 1;
    in_reset = hresetn !== 1'b1;

    if (in_reset) begin
      if (dphase_on) begin
        complete(dphase, 1'b1, 32'h0, 1'b1);
        dphase_on = 1'b0;
      end
      if (aphase_on) begin
        complete(aphase, 1'b1, 32'h0, 1'b1);
        aphase_on = 1'b0;
        accepted++;
      end
      other_left = 0;
    end else begin
      if (dphase_on && dphase.sel) begin
        ready = hreadyout_s;
      end else if (dphase_on) begin
        ready = other_left == 0;
      end else begin
        ready = 1'b1;
      end

      // the slave's answer at this edge
      if (dphase_on && dphase.sel && dphase.trans[1]) begin
        dphase_cycles++;
        if (hresp_s === 1'b1 && hreadyout_s === 1'b0) begin
          if (error_first) begin
            fail($sformatf("ERROR response to %h longer than two cycles", dphase.addr));
          end
          error_first = 1'b1;
        end else if (hresp_s === 1'b1 && hreadyout_s === 1'b1) begin
          if (!error_first) begin
            fail($sformatf("ERROR response to %h without its first cycle", dphase.addr));
          end
        end else if (hresp_s === 1'b0 && hreadyout_s === 1'b0) begin
          if (error_first) begin
            fail($sformatf("ERROR response to %h without its second cycle", dphase.addr));
          end
          if (dphase_cycles == 64) begin
            fail($sformatf("transfer to %h not answered in 64 cycles", dphase.addr));
          end
        end else if (hresp_s !== 1'b0 || hreadyout_s !== 1'b1) begin
          fail($sformatf("unknown response %b %b to %h", hreadyout_s, hresp_s, dphase.addr));
        end
      end else if (hreadyout_s !== 1'b1 || hresp_s !== 1'b0) begin
        fail($sformatf("hreadyout %b, hresp %b outside a data phase of the slave", hreadyout_s, hresp_s));
      end

      if (dphase_on && ready) begin
        if (dphase.sel && dphase.trans[1] && dphase_cycles > wait_max) begin
          wait_max = dphase_cycles;
        end
        complete(dphase, dphase.sel && dphase.trans[1] && hresp_s === 1'b1, hrdata_s, 1'b0);
        dphase_on = 1'b0;
      end else if (dphase_on && !dphase.sel) begin
        other_left--;
      end

      if (aphase_on && ready) begin
        dphase = aphase;
        dphase_on = 1'b1;
        dphase_cycles = 0;
        error_first = 1'b0;
        aphase_on = 1'b0;
        result_accept[dphase.id % RESULTS] = hclk_edge;
        accepted++;
        other_left = dphase.sel ? 0 : dphase.wait_states;
        if (dphase.id == fabric_id && fabric_after > 0) begin
          fabric_at = hclk_edge + fabric_after;
          fabric_id = -1;
        end
      end
    end

    // fabric reset for the next edge, asserted ahead of the next address phase
    if (fabric_at != 0 && fabric_at == hclk_edge + 1) begin
      fabric_left = fabric_length;
      fabric_at = 0;
    end
    low_next = fabric_left > 0;

    if (!aphase_on && !low_next && pending.size() > 0) begin
      aphase = pending.pop_front();
      aphase_on = 1'b1;
      if (aphase.id == fabric_id && fabric_after == 0) begin
        fabric_left = fabric_length;
        fabric_id = -1;
        low_next = 1'b1;
      end
    end

    if (low_next) begin
      hresetn <= 1'b0;
      fabric_left--;
      if (fabric_left == 0) begin
        fabric_release = hclk_edge + 2;
      end
    end else begin
      hresetn <= 1'b1;
    end

    if (aphase_on) begin
      ahb_hsel <= aphase.sel;
      ahb_haddr <= aphase.addr;
      ahb_htrans <= aphase.trans;
      ahb_hwrite <= aphase.write;
      ahb_hsize <= aphase.size;
    end else begin
      ahb_hsel <= 1'($urandom);
      ahb_haddr <= 14'($urandom);
      ahb_htrans <= {1'b0, 1'($urandom)};
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'($urandom);
    end

    if (dphase_on && dphase.write) begin
      ahb_hwdata <= dphase.wdata;
    end else begin
      ahb_hwdata <= $urandom;
    end

    bus_dphase_dut <= dphase_on && dphase.sel && !low_next;
    bus_ready_other <= !(dphase_on && !dphase.sel && other_left > 0) || low_next;
  end

  task automatic ahb_issue(input bit write, input logic [13:0] addr, input logic [31:0] wdata, output int id,
                           input int answer = ANSWER_OKAY, input string what = "",
                           input bit compare = 1'b0, input logic [31:0] expected = 32'h0,
                           input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                           input bit sel = 1'b1, input int wait_states = 0, input bit status = 1'b0);
    transfer_t t;
    t.id = issued;
    t.sel = sel;
    t.write = write;
    t.trans = trans;
    t.size = size;
    t.addr = addr;
    t.wdata = wdata;
    t.wait_states = wait_states;
    t.answer = answer;
    t.compare = compare;
    t.expected = expected;
    t.status = status;
    t.what = what;
    issued++;
    pending.push_back(t);
    id = t.id;
  endtask

  task automatic ahb_wait_accept(input int id);
    wait (accepted > id);
  endtask

  task automatic ahb_wait(input int id, output logic [31:0] data, output bit error);
    wait (completed > id);
    data = result_data[id % RESULTS];
    error = result_error[id % RESULTS];
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    int id;
    bit error;
    ahb_issue(1'b0, addr, 32'h0, id, ANSWER_OKAY, "register read", 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0,
              addr == REG_STATUS);
    ahb_wait(id, data, error);
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    int id;
    logic [31:0] unused;
    bit error;
    ahb_issue(1'b1, addr, data, id, ANSWER_OKAY, "register write");
    ahb_wait(id, unused, error);
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] expected, input string what);
    int id;
    logic [31:0] data;
    bit error;
    ahb_issue(1'b0, addr, 32'h0, id, ANSWER_OKAY, what, 1'b1, expected);
    ahb_wait(id, data, error);
  endtask

  task automatic expect_error(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                              input string what, input logic [2:0] size = 3'd2);
    int id;
    logic [31:0] data;
    bit error;
    ahb_issue(write, addr, wdata, id, ANSWER_ERROR, what, 1'b0, 32'h0, size);
    ahb_wait(id, data, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic mem_write(input logic [13:0] base, input int index, input logic [63:0] data);
    int low;
    int high;
    logic [31:0] unused;
    bit error;
    ahb_issue(1'b1, base + 14'(8 * index), data[31:0], low, ANSWER_OKAY, "window write");
    ahb_issue(1'b1, base + 14'(8 * index + 4), data[63:32], high, ANSWER_OKAY, "window write");
    ahb_wait(high, unused, error);
  endtask

  task automatic mem_read(input logic [13:0] base, input int index, output logic [63:0] data);
    int low;
    int high;
    bit error;
    ahb_issue(1'b0, base + 14'(8 * index), 32'h0, low, ANSWER_OKAY, "window read");
    ahb_issue(1'b0, base + 14'(8 * index + 4), 32'h0, high, ANSWER_OKAY, "window read");
    ahb_wait(low, data[31:0], error);
    ahb_wait(high, data[63:32], error);
  endtask

  // long sequences run in one process and are requested by code, because every task call is inlined
  // and the generated model grows with each call site

  localparam int R_WAIT_IDLE = 1;
  localparam int R_WAIT_STATE = 2;
  localparam int R_CHECK_IRQ = 3;
  localparam int R_WRITE_BLOCK = 4;
  localparam int R_CHECK_BLOCK = 5;
  localparam int R_CHECK_WORDS = 6;
  localparam int R_CHECK_GAIN = 7;
  localparam int R_CHECK_CONFIG = 8;
  localparam int R_CHECK_RESET = 9;
  localparam int R_CHECK_PASS = 10;
  localparam int R_ARM_PASS = 11;
  localparam int R_FINISH_PASS = 12;
  localparam int R_SETUP_BEAM = 13;
  localparam int R_INIT_P = 14;
  localparam int R_BEAM = 15;
  localparam int R_SET_BYPASS = 16;
  localparam int R_ABORT_PASS = 17;
  localparam int R_WAIT_COMMAND = 18;

  typedef struct {
    int    code;
    int    a;
    int    b;
    int    c;
    string what;
  } request_t;

  request_t    requests[$];
  int          requests_issued = 0;
  int          requests_done = 0;
  logic [31:0] request_result;

  task automatic request(input int code, input int a, input int b, input int c, input string what,
                         output logic [31:0] result);
    request_t r;
    int id = requests_issued;
    r.code = code;
    r.a = a;
    r.b = b;
    r.c = c;
    r.what = what;
    requests.push_back(r);
    requests_issued++;
    wait (requests_done > id);
    result = request_result;
  endtask

  task automatic wait_idle(input int limit_cycles, output logic [31:0] status);
    request(R_WAIT_IDLE, limit_cycles, 0, 0, "", status);
  endtask

  task automatic wait_state(input int state, input int limit_cycles, output logic [31:0] status);
    request(R_WAIT_STATE, state, limit_cycles, 0, "", status);
  endtask

  task automatic check_irq(input logic expected, input string what);
    logic [31:0] unused;
    request(R_CHECK_IRQ, int'(expected), 0, 0, what, unused);
  endtask

  task automatic write_block(input logic [13:0] base, input int vector, input int count);
    logic [31:0] unused;
    request(R_WRITE_BLOCK, int'(base), vector, count, "", unused);
  endtask

  task automatic check_block(input logic [13:0] base, input int vector, input int count, input string what);
    logic [31:0] unused;
    request(R_CHECK_BLOCK, int'(base), vector, count, what, unused);
  endtask

  task automatic check_words(input logic [13:0] addr, input int vector, input int count, input string what);
    logic [31:0] unused;
    request(R_CHECK_WORDS, int'(addr), vector, count, what, unused);
  endtask

  task automatic check_gain_tables(input int vector, input string what);
    logic [31:0] unused;
    request(R_CHECK_GAIN, vector, 0, 0, what, unused);
  endtask

  task automatic check_config(input string what);
    logic [31:0] unused;
    request(R_CHECK_CONFIG, 0, 0, 0, what, unused);
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] unused;
    request(R_CHECK_RESET, 0, 0, 0, what, unused);
  endtask

  task automatic check_pass(input int pass, input logic [31:0] status);
    logic [31:0] unused;
    request(R_CHECK_PASS, pass, int'(status), 0, "", unused);
  endtask

  task automatic arm_pass(input int pass, input int margin = 24);
    logic [31:0] unused;
    request(R_ARM_PASS, pass, margin, 0, "", unused);
  endtask

  task automatic finish_pass(input int pass);
    logic [31:0] unused;
    request(R_FINISH_PASS, pass, 0, 0, "", unused);
  endtask

  task automatic run_pass(input int pass);
    arm_pass(pass);
    finish_pass(pass);
  endtask

  task automatic abort_pass(input int pass, input int state);
    logic [31:0] unused;
    request(R_ABORT_PASS, pass, state, 0, "", unused);
  endtask

  task automatic setup_beam(input int vector, input logic [31:0] error_gain);
    logic [31:0] unused;
    request(R_SETUP_BEAM, vector, int'(error_gain), 0, "", unused);
  endtask

  task automatic init_p(input logic [31:0] rls_cfg);
    logic [31:0] unused;
    request(R_INIT_P, int'(rls_cfg), 0, 0, "", unused);
  endtask

  task automatic beam_command(input int vector);
    logic [31:0] unused;
    request(R_BEAM, vector, 0, 0, "", unused);
  endtask

  task automatic set_bypass(input bit bypass);
    logic [31:0] unused;
    request(R_SET_BYPASS, int'(bypass), 0, 0, "", unused);
  endtask

  task automatic wait_command(input string what);
    logic [31:0] unused;
    request(R_WAIT_COMMAND, 0, 0, 0, what, unused);
  endtask

  task automatic setup_adaptation();
    setup_beam(V_HEADER + 8, vec[V_HEADER + 2][31:0]);
    init_p(vec[V_HEADER + 3][31:0]);
  endtask

  // status

  logic [31:0] status_first;
  int          states_seen[$];

  task automatic do_wait_idle(input int limit_cycles, output logic [31:0] status);
    int start = int'(clk_edge);
    bit first = 1'b1;
    states_seen.delete();
    forever begin
      read_status(status);
      if (status[3:0] == 4'd0) begin
        break;
      end
      if (first) begin
        status_first = status;
        first = 1'b0;
      end else if (status[7:5] !== status_first[7:5]) begin
        fail($sformatf("STATUS %h: valid flags changed from %h during a pass", status, status_first));
      end
      if (status[15:12] != 4'd0) begin
        fail($sformatf("STATUS %h: error code set while busy", status));
      end
      if (states_seen.size() == 0 || states_seen[$] != int'(status[3:0])) begin
        states_seen.push_back(int'(status[3:0]));
      end
      if (int'(clk_edge) - start > limit_cycles) begin
        fail($sformatf("sequencer still in state %0d after %0d cycles", status[3:0], limit_cycles));
        $finish;
      end
    end
  endtask

  task automatic do_wait_state(input int state, input int limit_cycles, output logic [31:0] status);
    int start = int'(clk_edge);
    forever begin
      read_status(status);
      if (int'(status[3:0]) == state) begin
        break;
      end
      if (status[3:0] == 4'd0) begin
        fail($sformatf("state %0d not seen before the sequencer went idle with code %0d", state, status[15:12]));
        break;
      end
      if (int'(clk_edge) - start > limit_cycles) begin
        fail($sformatf("state %0d not seen in %0d cycles, state is %0d", state, limit_cycles, status[3:0]));
        break;
      end
    end
  endtask

  task automatic do_check_irq(input logic expected, input string what);
    repeat (8) @(negedge hclk);
    repeat (4) begin
      @(negedge hclk);
      if (irq_s !== expected) begin
        fail($sformatf("%s: irq is %b, expected %b", what, irq_s, expected));
        break;
      end
    end
  endtask

  task automatic do_write_block(input logic [13:0] base, input int vector, input int count);
    int id;
    logic [31:0] unused;
    bit error;
    for (int i = 0; i < count; i++) begin
      ahb_issue(1'b1, base + 14'(8 * i), vec[vector + i][31:0], id, ANSWER_OKAY, "block write");
      ahb_issue(1'b1, base + 14'(8 * i + 4), vec[vector + i][63:32], id, ANSWER_OKAY, "block write");
    end
    ahb_wait(id, unused, error);
  endtask

  task automatic do_check_block(input logic [13:0] base, input int vector, input int count, input string what);
    int id;
    logic [31:0] unused;
    bit error;
    for (int i = 0; i < count; i++) begin
      ahb_issue(1'b0, base + 14'(8 * i), 32'h0, id, ANSWER_OKAY, $sformatf("%s word %0d low half", what, i),
                1'b1, vec[vector + i][31:0]);
      ahb_issue(1'b0, base + 14'(8 * i + 4), 32'h0, id, ANSWER_OKAY, $sformatf("%s word %0d high half", what, i),
                1'b1, vec[vector + i][63:32]);
    end
    ahb_wait(id, unused, error);
  endtask

  task automatic do_check_words(input logic [13:0] addr, input int vector, input int count, input string what);
    int id;
    logic [31:0] unused;
    bit error;
    for (int i = 0; i < count; i++) begin
      ahb_issue(1'b0, addr + 14'(4 * i), 32'h0, id, ANSWER_OKAY, $sformatf("%s word %0d", what, i),
                1'b1, vec[vector + i][31:0]);
    end
    ahb_wait(id, unused, error);
  endtask

  // register shadow for the reset checks

  logic [31:0] shadow_ctrl = 32'h1;
  logic [31:0] shadow_irq_enable = 32'h0;
  logic [31:0] shadow_capture_cfg = 32'h0;
  logic [31:0] shadow_snapshot_cfg = 32'h00190102;
  logic [31:0] shadow_rls_cfg = 32'h406;
  logic [31:0] shadow_error_gain = 32'h0;

  function automatic logic [31:0] register_mask(input logic [13:0] addr);
    case (addr)
      REG_CTRL: return 32'h3;
      REG_IRQ_ENABLE: return 32'h7;
      REG_CAPTURE_CFG: return 32'hFFFF003F;
      REG_SNAPSHOT_CFG: return 32'h001FFFFF;
      REG_RLS_CFG: return 32'h7FF;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic set_reg(input logic [13:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    case (addr)
      REG_CTRL: shadow_ctrl = data & 32'h3;
      REG_IRQ_ENABLE: shadow_irq_enable = data & 32'h7;
      REG_CAPTURE_CFG: shadow_capture_cfg = data & 32'hFFFF003F;
      REG_SNAPSHOT_CFG: shadow_snapshot_cfg = data & 32'h001FFFFF;
      REG_RLS_CFG: shadow_rls_cfg = data & 32'h7FF;
      REG_ERROR_GAIN: shadow_error_gain = data;
      default: ;
    endcase
  endtask

  task automatic reset_shadow();
    shadow_ctrl = 32'h1;
    shadow_irq_enable = 32'h0;
    shadow_capture_cfg = 32'h0;
    shadow_snapshot_cfg = 32'h00190102;
    shadow_rls_cfg = 32'h406;
    shadow_error_gain = 32'h0;
  endtask

  task automatic do_check_config(input string what);
    expect_read(REG_CTRL, shadow_ctrl, {what, ": CTRL"});
    expect_read(REG_IRQ_ENABLE, shadow_irq_enable, {what, ": IRQ_ENABLE"});
    expect_read(REG_CAPTURE_CFG, shadow_capture_cfg, {what, ": CAPTURE_CFG"});
    expect_read(REG_SNAPSHOT_CFG, shadow_snapshot_cfg, {what, ": SNAPSHOT_CFG"});
    expect_read(REG_RLS_CFG, shadow_rls_cfg, {what, ": RLS_CFG"});
    expect_read(REG_ERROR_GAIN, shadow_error_gain, {what, ": ERROR_GAIN"});
  endtask

  task automatic do_check_reset(input string what);
    int id;
    logic [31:0] unused;
    bit error;
    reset_shadow();
    do_check_config(what);
    expect_read(REG_ID, ID_VALUE, {what, ": ID"});
    expect_read(REG_STATUS, 32'h0, {what, ": STATUS"});
    expect_read(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    expect_read(REG_TRIGGER_IGNORED, 32'(triggers_counted), {what, ": TRIGGER_IGNORED"});
    expect_read(REG_UPDATE_CYCLES, 32'h0, {what, ": UPDATE_CYCLES"});
    expect_read(REG_SATURATED, 32'h0, {what, ": SATURATED"});
    for (int i = 0; i < 24; i++) begin
      ahb_issue(1'b0, (i < 6 ? REG_BEAM : REG_COEF - 14'd24) + 14'(4 * i), 32'h0, id, ANSWER_OKAY,
                $sformatf("%s: %s word %0d", what, i < 6 ? "BEAM" : "COEF", i < 6 ? i : i - 6),
                1'b1, i == 6 ? 32'h00100000 : 32'h0);
    end
    ahb_wait(id, unused, error);
    do_check_irq(1'b0, what);
  endtask

  // resets

  int triggers_accepted = 0;

  task automatic compute_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    triggers_accepted = 0;
    reset_shadow();
  endtask

  task automatic start_fabric_reset(input int cycles);
    @(negedge hclk);
    fabric_length = cycles;
    fabric_left = cycles;
  endtask

  task automatic wait_fabric_release();
    while (fabric_at != 0 || fabric_left != 0 || hresetn !== 1'b1) begin
      @(negedge hclk);
    end
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    fabric_length = 8;
    fabric_left = 8;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_fabric_release();
    wait_clk(4);
  endtask

  // adaptation

  int update_cycles_max = 0;

  task automatic do_wait_command(input string what);
    logic [31:0] status;
    do_wait_idle(4000, status);
    check({what, ": error code"}, status[15:12], 4'd0);
    expect_read(REG_IRQ_STATUS, 32'h4, {what, ": IRQ_STATUS"});
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_read(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
  endtask

  task automatic do_beam(input int vector);
    logic [31:0] status;
    reg_write(REG_CMD, CMD_BEAM);
    read_status(status);
    check("state while the beam command runs", status[3:0], STATE_BEAM);
    check("beam-valid while the beam command runs", status[ST_BEAM_VALID], 1'b0);
    check("g-valid while the beam command runs", status[ST_G_VALID], 1'b0);
    do_wait_command("beam factors");
    read_status(status);
    check("beam-valid after the beam command", status[ST_BEAM_VALID], 1'b1);
    check("g-valid after the beam command", status[ST_G_VALID], 1'b0);
    do_check_words(REG_BEAM, vector, 6, "BEAM after the beam command");
  endtask

  task automatic do_setup_beam(input int vector, input logic [31:0] error_gain);
    logic [31:0] status;
    do_write_block(WIN_PATH, V_PATH, 64);
    set_reg(REG_CTRL, shadow_ctrl ^ 32'h2);
    do_beam(vector);
    set_reg(REG_ERROR_GAIN, error_gain);
    read_status(status);
    check("g-valid after ERROR_GAIN", status[ST_G_VALID], 1'b1);
  endtask

  task automatic do_init_p(input logic [31:0] rls_cfg);
    logic [31:0] status;
    if (rls_cfg != shadow_rls_cfg) begin
      set_reg(REG_RLS_CFG, rls_cfg);
    end
    reg_write(REG_CMD, CMD_INIT_P);
    do_wait_command("P initialisation");
    read_status(status);
    check("P-valid after initialisation", status[ST_P_VALID], 1'b1);
  endtask

  function automatic int pass_base(input int pass);
    return V_PASS + V_PASS_SIZE * pass;
  endfunction

  task automatic do_arm_pass(input int pass, input int margin);
    int base = pass_base(pass);
    int checks = v32(base + P_CHECKS);
    int phase = v32(base + P_TRIGGER);
    logic [31:0] status;

    if (vec[base + P_CAPTURE_CFG][31:0] != shadow_capture_cfg) begin
      set_reg(REG_CAPTURE_CFG, vec[base + P_CAPTURE_CFG][31:0]);
    end
    if (vec[base + P_SNAPSHOT_CFG][31:0] != shadow_snapshot_cfg) begin
      set_reg(REG_SNAPSHOT_CFG, vec[base + P_SNAPSHOT_CFG][31:0]);
    end
    if (vec[base + P_RLS_CFG][31:0] != shadow_rls_cfg) begin
      set_reg(REG_RLS_CFG, vec[base + P_RLS_CFG][31:0]);
    end
    if ((checks & SET_GAIN) != 0) begin
      set_reg(REG_ERROR_GAIN, vec[base + P_GAIN_WORD][31:0]);
    end
    if ((checks & SET_MATRIX) != 0) begin
      do_write_block(WIN_MATRIX, base + P_MATRIX_IN, 45);
    end
    obs_regime = v32(base + P_OBS);

    reg_write(REG_CMD, CMD_ARM);
    if (margin > 8) begin
      read_status(status);
      check($sformatf("pass %0d: state after the arm command", pass), status[3:0], 4'(STATE_ARMED));
      check($sformatf("pass %0d: error code while armed", pass), status[15:12], 4'd0);
    end
    tx_gap_from = v32(base + P_TX_GAP);
    tx_gap_to = v32(base + P_TX_GAP + 1);
    obs_gap_from = v32(base + P_OBS_GAP);
    obs_gap_to = v32(base + P_OBS_GAP + 1);
    if (phase >= 0) begin
      if (tx_gap_from < 0 || obs_gap_from < 0) begin
        margin = margin - (tx_gap_from < obs_gap_from ? tx_gap_from : obs_gap_from);
      end
      @(negedge clk);
      trigger_cycle = next_trigger(phase, margin);
      triggers_accepted++;
    end
  endtask

  task automatic do_check_gain(input int vector, input string what);
    int id;
    logic [31:0] unused;
    bit error;
    for (int i = 0; i < 192; i++) begin
      ahb_issue(1'b0, WIN_GAIN + 14'(4 * i), 32'h0, id, ANSWER_OKAY,
                $sformatf("%s tap %0d entry %0d", what, i / 64, i % 64), 1'b1, vec[vector + i][31:0]);
    end
    ahb_wait(id, unused, error);
  endtask

  // a pairing fault spoils every word, so the wrong words are counted and reported in one line
  // to leave the error limit for the other checks
  task automatic do_check_capture(input int vector, input int count, input string what);
    int first_id;
    int id;
    int wrong = 0;
    int first_wrong = -1;
    logic [63:0] seen;
    logic [63:0] first_seen;
    logic [31:0] unused;
    bit error;

    first_id = issued;
    for (int i = 0; i < count; i++) begin
      ahb_issue(1'b0, WIN_CAPTURE + 14'(8 * i), 32'h0, id, ANSWER_OKAY, $sformatf("%s word %0d low half", what, i));
      ahb_issue(1'b0, WIN_CAPTURE + 14'(8 * i + 4), 32'h0, id, ANSWER_OKAY, $sformatf("%s word %0d high half", what, i));
    end
    ahb_wait(id, unused, error);

    for (int i = 0; i < count; i++) begin
      id = first_id + 2 * i;
      if (result_error[id % RESULTS] || result_error[(id + 1) % RESULTS]
          || result_killed[id % RESULTS] || result_killed[(id + 1) % RESULTS]) begin
        continue;
      end
      seen = {result_data[(id + 1) % RESULTS], result_data[id % RESULTS]};
      if (seen !== vec[vector + i]) begin
        if (first_wrong < 0) begin
          first_wrong = i;
          first_seen = seen;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d words wrong, first word %0d: expected %h, seen %h",
                     what, wrong, count, first_wrong, vec[vector + first_wrong], first_seen));
    end
  endtask

  task automatic do_check_pass(input int pass, input logic [31:0] status);
    int base = pass_base(pass);
    int checks = v32(base + P_CHECKS);
    string what = $sformatf("pass %0d", pass);
    logic [31:0] data;
    logic [31:0] mask = vec[base + P_MASK][31:0];

    check({what, ": STATUS"}, status & mask, vec[base + P_STATUS][31:0] & mask);
    expect_read(REG_IRQ_STATUS, vec[base + P_IRQ][31:0], {what, ": IRQ_STATUS"});
    if ((shadow_irq_enable & vec[base + P_IRQ][31:0]) != 0) begin
      do_check_irq(1'b1, what);
    end
    expect_read(REG_TRIGGER_IGNORED, 32'(triggers_counted - triggers_accepted), {what, ": TRIGGER_IGNORED"});
    if ((checks & CHECK_COUNTERS) != 0) begin
      expect_read(REG_SATURATED, vec[base + P_SATURATED][31:0], {what, ": SATURATED"});
      expect_read(REG_UPDATE_CYCLES, vec[base + P_UPDATE][31:0], {what, ": UPDATE_CYCLES"});
    end
    reg_read(REG_UPDATE_CYCLES, data);
    if (int'(data) > update_cycles_max) begin
      update_cycles_max = int'(data);
    end
    if (data > 256) begin
      fail($sformatf("%s: UPDATE_CYCLES %0d is over 256", what, data));
    end
    if ((checks & CHECK_CAPTURE) != 0) begin
      do_check_capture(base + P_CAPTURE, v32(base + P_WORDS), {what, ": capture"});
    end
    do_check_words(REG_BEAM, base + P_BEAM, 6, {what, ": BEAM"});
    do_check_words(REG_COEF, base + P_COEF, 18, {what, ": COEF"});
    if ((checks & CHECK_MATRIX) != 0) begin
      do_check_block(WIN_MATRIX, base + P_MATRIX, 45, {what, ": matrix"});
    end
    if ((checks & CHECK_SNAPSHOT) != 0) begin
      do_check_block(WIN_SNAPSHOT, base + P_SNAPSHOT, 10 * int'(vec[base + P_SNAPSHOT_CFG][20:16]), {what, ": snapshot"});
    end
    if ((checks & CHECK_GAIN) != 0) begin
      do_check_gain(base + P_GAIN, {what, ": idle gain tables"});
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
    expect_read(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
    if ((shadow_irq_enable & vec[base + P_IRQ][31:0]) != 0) begin
      do_check_irq(1'b0, {what, ": after the clear"});
    end
  endtask

  task automatic wait_trigger();
    while (trigger_cycle >= 0 && stream_cycle() <= trigger_cycle + trigger_length) begin
      @(negedge clk);
    end
  endtask

  task automatic end_pass();
    trigger_cycle = -1;
    tx_gap_from = 0;
    tx_gap_to = 0;
    obs_gap_from = 0;
    obs_gap_to = 0;
  endtask

  task automatic do_finish_pass(input int pass);
    int base = pass_base(pass);
    bit swaps = v32(base + P_ERROR) == 0;
    bit visible = swaps && !shadow_ctrl[0];
    logic [31:0] status;

    if (visible) begin
      open_transition(v32(base + P_TABLES));
    end
    do_wait_idle(60000, status);
    if (visible) begin
      close_transition();
    end
    if (swaps) begin
      active_tables = v32(base + P_TABLES);
    end
    for (int i = 1; i < states_seen.size(); i++) begin
      if (states_seen[i] <= states_seen[i - 1] || states_seen[i] > STATE_SWAP) begin
        fail($sformatf("pass %0d: state %0d followed state %0d", pass, states_seen[i], states_seen[i - 1]));
      end
    end
    do_check_pass(pass, status);
    end_pass();
  endtask

  task automatic do_abort_pass(input int pass, input int state);
    logic [31:0] status;
    do_arm_pass(pass, 24);
    if (state > STATE_ARMED) begin
      do_wait_state(state, 40000, status);
    end
    reg_write(REG_CMD, CMD_ABORT);
    do_wait_idle(100, status);
    do_check_pass(pass, status);
    end_pass();
  endtask

  task automatic do_set_bypass(input bit bypass);
    open_transition(bypass ? 0 : active_tables);
    set_reg(REG_CTRL, {shadow_ctrl[31:1], bypass});
    close_transition();
  endtask

  initial begin
    request_t r;
    logic [31:0] result;
    forever begin
      wait (requests_issued > requests_done);
      r = requests.pop_front();
      result = 32'h0;
      case (r.code)
        R_WAIT_IDLE: do_wait_idle(r.a, result);
        R_WAIT_STATE: do_wait_state(r.a, r.b, result);
        R_CHECK_IRQ: do_check_irq(r.a[0], r.what);
        R_WRITE_BLOCK: do_write_block(14'(r.a), r.b, r.c);
        R_CHECK_BLOCK: do_check_block(14'(r.a), r.b, r.c, r.what);
        R_CHECK_WORDS: do_check_words(14'(r.a), r.b, r.c, r.what);
        R_CHECK_GAIN: do_check_gain(r.a, r.what);
        R_CHECK_CONFIG: do_check_config(r.what);
        R_CHECK_RESET: do_check_reset(r.what);
        R_CHECK_PASS: do_check_pass(r.a, r.b);
        R_ARM_PASS: do_arm_pass(r.a, r.b);
        R_FINISH_PASS: do_finish_pass(r.a);
        R_SETUP_BEAM: do_setup_beam(r.a, r.b);
        R_INIT_P: do_init_p(r.a);
        R_BEAM: do_beam(r.a);
        R_SET_BYPASS: do_set_bypass(r.a[0]);
        R_ABORT_PASS: do_abort_pass(r.a, r.b);
        R_WAIT_COMMAND: do_wait_command(r.what);
        default: fail($sformatf("unknown request %0d", r.code));
      endcase
      request_result = result;
      requests_done++;
    end
  end

  // start and end of every run

  realtime run_started = 0.0;

  task automatic start_run();
    string file;

    // a run that follows another in the same simulation starts from a quiet port
    if (stream_on) begin
      stream_on = 1'b0;
      wait_clk(20);
      tx_stream = 0;
      tx_stream_next = 0;
      obs_regime = 0;
      trigger_length = 1;
      extra_triggers.delete();
      triggers_accepted = 0;
      reset_shadow();
      update_cycles_max = 0;
      first_taken_edge = 0;
      first_output_edge = 0;
      wait_max = 0;
      boundaries = 0;
      for (int i = 0; i < 65536; i++) begin
        vec[i] = '0;
      end
    end
    run_started = $realtime;

    for (int i = 0; i < 16; i++) begin
      hist_taken[i] = 1'b0;
      hist_sample[i] = '0;
      hist_phase[i] = 0;
      hist_stream[i] = 0;
    end
    file = $sformatf("tests/cases/%s.hex", test);
    $readmemh(file, vec);
    stream_period = v32(V_HEADER);
    if (stream_period <= 0 || stream_period > V_REGION) begin
      $display("BENCH FAIL %s: no vectors in %s", test, file);
      $finish;
    end
    power_on_reset();
    check_outputs = 1'b1;
    stream_on = 1'b1;
  endtask

  task automatic end_run();
    wait_clk(20);
    $display("%s: longest transfer %0d hclk cycles, %0d output boundaries", test, wait_max, boundaries);
    if (late_reset_outputs > 0) begin
      fail($sformatf("pd_valid was high after the fourth edge with rst_n low, in %0d resets", late_reset_outputs));
      late_reset_outputs = 0;
    end
  endtask

  // workload

  // stream 1 is stream 0 without the sample two edges after the trigger, so that the capture can mark
  // the next one. It starts at the phase 0 before the arm and stops at the one after the trigger, so
  // that its gap is seen once.
  task automatic workload_pass(input int pass);
    while (stream_cycle() % stream_period != 0) begin
      @(negedge clk);
    end
    switch_stream(1);
    arm_pass(pass);
    wait_trigger();
    tx_stream_next = 0;
    finish_pass(pass);
  endtask

  task automatic test_workload();
    int unsigned window_edge;
    int unsigned window_outputs;
    int unsigned window_idle;
    real samples_per_cycle;
    start_run();
    setup_adaptation();

    // both ends of the window are taken just after a falling edge, where the edge and output counts agree
    @(negedge clk);
    window_edge = clk_edge;
    window_outputs = outputs_valid;
    window_idle = idle_edges;
    workload_pass(0);
    set_bypass(1'b0);
    workload_pass(1);
    @(negedge clk);

    // the idle edge of each capture is not continuous traffic
    samples_per_cycle = real'(outputs_valid - window_outputs)
                        / real'(clk_edge - window_edge - (idle_edges - window_idle));
    $display("FIGURE forward_samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE forward_latency_cycles %0d", first_output_edge - first_taken_edge);
    $display("FIGURE update_cycles %0d", update_cycles_max);
    if (samples_per_cycle < 1.0) begin
      fail($sformatf("%0.4f samples per cycle under continuous traffic", samples_per_cycle));
    end
    end_run();
  endtask

  // registers, windows and the bus

  function automatic logic [63:0] pattern(input logic [13:0] base, input int index);
    logic [31:0] seed = {base, 2'b00, 16'(index)} ^ 32'h9E3779B9;
    return {seed * 32'h85EBCA6B, ~seed ^ 32'h3C6EF372};
  endfunction

  task automatic check_rw(input logic [13:0] addr, input logic [31:0] reset_value, input string name);
    logic [31:0] values[4] = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h0};
    foreach (values[i]) begin
      set_reg(addr, values[i]);
      expect_read(addr, values[i] & register_mask(addr), $sformatf("%s after writing %h", name, values[i]));
    end
    set_reg(addr, reset_value);
  endtask

  task automatic check_ro(input logic [13:0] addr, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    expect_error(1'b1, addr, ~value, {name, " is read-only"});
    expect_read(addr, value, {name, " after a refused write"});
  endtask

  task automatic check_window(input logic [13:0] base, input int words, input string name);
    int index[$] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, words - 1};
    logic [63:0] data;
    foreach (index[i]) begin
      if (index[i] < words) begin
        mem_write(base, index[i], pattern(base, index[i]));
      end
    end
    foreach (index[i]) begin
      if (index[i] < words) begin
        mem_read(base, index[i], data);
        check($sformatf("%s word %0d", name, index[i]), data, pattern(base, index[i]));
      end
    end
  endtask

  task automatic check_halves(input logic [13:0] base, input string name);
    logic [63:0] data;
    int id;
    logic [31:0] unused;
    bit error;
    mem_write(base, 3, 64'h0123456789ABCDEF);
    mem_write(base, 5, 64'h0);
    reg_write(base + 14'(8 * 3), 32'hDEADBEEF);
    reg_write(base + 14'(8 * 5), 32'h11111111);
    reg_write(base + 14'(8 * 5), 32'h22222222);
    reg_write(base + 14'(8 * 5 + 4), 32'h33333333);
    mem_read(base, 3, data);
    check({name, ": a low half alone writes nothing"}, data, 64'h0123456789ABCDEF);
    mem_read(base, 5, data);
    check({name, ": the high half writes the last low half with it"}, data, 64'h3333333322222222);
    expect_read(base + 14'(8 * 5 + 4), 32'h33333333, {name, ": high half read alone"});
  endtask

  task automatic check_gain_window();
    int index[$] = '{0, 1, 2, 4, 8, 16, 32, 63};
    logic [63:0] value;
    for (int tap = 0; tap < 3; tap++) begin
      foreach (index[i]) begin
        value = pattern(WIN_GAIN, 64 * tap + index[i]);
        reg_write(WIN_GAIN + 14'(256 * tap + 4 * index[i]), value[31:0]);
      end
    end
    for (int tap = 0; tap < 3; tap++) begin
      foreach (index[i]) begin
        value = pattern(WIN_GAIN, 64 * tap + index[i]);
        expect_read(WIN_GAIN + 14'(256 * tap + 4 * index[i]), value[31:0] & 32'h0FFFFFFF,
                    $sformatf("gain window tap %0d entry %0d", tap, index[i]));
      end
    end
  endtask

  task automatic check_bus();
    int id;
    logic [31:0] unused;
    bit error;

    // back to back, with idle, busy and sequential transfers between
    ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_OKAY, "back-to-back read of ID", 1'b1, ID_VALUE);
    ahb_issue(1'b0, REG_SNAPSHOT_CFG, 32'h0, id, ANSWER_OKAY, "back-to-back read", 1'b1, shadow_snapshot_cfg);
    ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_OKAY, "idle transfer", 1'b0, 32'h0, 3'd2, 2'b00);
    ahb_issue(1'b1, REG_IRQ_ENABLE, 32'h5, id, ANSWER_OKAY, "sequential write", 1'b0, 32'h0, 3'd2, 2'b11);
    ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_OKAY, "busy transfer", 1'b0, 32'h0, 3'd2, 2'b01);
    ahb_issue(1'b0, REG_IRQ_ENABLE, 32'h0, id, ANSWER_OKAY, "sequential read", 1'b1, 32'h5, 3'd2, 2'b11);
    ahb_issue(1'b1, REG_ID, 32'h0, id, ANSWER_ERROR, "back-to-back write of ID");
    ahb_issue(1'b0, REG_RLS_CFG, 32'h0, id, ANSWER_OKAY, "read right after an ERROR", 1'b1, shadow_rls_cfg);
    ahb_issue(1'b0, 14'h034, 32'h0, id, ANSWER_ERROR, "back-to-back read outside the map");
    ahb_issue(1'b0, REG_CMD, 32'h0, id, ANSWER_ERROR, "back-to-back read of CMD");
    ahb_issue(1'b0, REG_CTRL, 32'h0, id, ANSWER_OKAY, "read right after two ERRORs", 1'b1, shadow_ctrl);

    // transfers to another slave, with wait states, around transfers of this one
    ahb_issue(1'b1, REG_IRQ_ENABLE, 32'h2, id, ANSWER_ANY, "", 1'b0, 32'h0, 3'd2, 2'b10, 1'b0, 3);
    ahb_issue(1'b0, REG_IRQ_ENABLE, 32'h0, id, ANSWER_OKAY, "read behind another slave's wait states", 1'b1, 32'h5);
    ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_ANY, "", 1'b0, 32'h0, 3'd2, 2'b10, 1'b0, 5);
    ahb_issue(1'b1, REG_IRQ_ENABLE, 32'h3, id, ANSWER_OKAY, "write behind another slave's wait states");
    ahb_issue(1'b1, REG_CTRL, 32'h0, id, ANSWER_ANY, "", 1'b0, 32'h0, 3'd2, 2'b10, 1'b0, 0);
    ahb_issue(1'b0, REG_IRQ_ENABLE, 32'h0, id, ANSWER_OKAY, "IRQ_ENABLE after transfers to another slave", 1'b1, 32'h3);
    ahb_issue(1'b0, REG_CTRL, 32'h0, id, ANSWER_OKAY, "CTRL after a write to another slave", 1'b1, shadow_ctrl);
    ahb_wait(id, unused, error);
    shadow_irq_enable = 32'h3;
    set_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    logic [63:0] data;
    logic [13:0] holes[$] = '{14'h034, 14'h038, 14'h03C, 14'h058, 14'h07C, 14'h0C8, 14'h0FC, 14'h100, 14'h7FC,
                              14'h1A00, 14'h1BFC, 14'h2300, 14'h2FFC, 14'h3000, 14'h3FFC};
    start_run();
    check_reset_values("after reset");

    // read-write registers
    check_rw(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    check_rw(REG_CAPTURE_CFG, 32'h0, "CAPTURE_CFG");
    check_rw(REG_SNAPSHOT_CFG, 32'h00190102, "SNAPSHOT_CFG");
    check_rw(REG_RLS_CFG, 32'h406, "RLS_CFG");
    check_rw(REG_ERROR_GAIN, 32'h0, "ERROR_GAIN");
    read_status(status);
    check("g-valid after ERROR_GAIN without beam-valid", status[ST_G_VALID], 1'b0);
    expect_error(1'b1, REG_CTRL, 32'h0, "bypass cleared with no complete build");
    expect_error(1'b1, REG_CTRL, 32'h2, "bypass cleared with no complete build");
    expect_read(REG_CTRL, 32'h1, "CTRL after refused writes");
    set_reg(REG_CTRL, 32'hFFFFFFFF);
    expect_read(REG_CTRL, 32'h3, "CTRL with page 1");
    set_reg(REG_CTRL, 32'h1);

    // read-only registers
    check_ro(REG_ID, "ID");
    check_ro(REG_STATUS, "STATUS");
    check_ro(REG_TRIGGER_IGNORED, "TRIGGER_IGNORED");
    check_ro(REG_UPDATE_CYCLES, "UPDATE_CYCLES");
    check_ro(REG_SATURATED, "SATURATED");
    for (int i = 0; i < 6; i++) begin
      check_ro(REG_BEAM + 14'(4 * i), $sformatf("BEAM word %0d", i));
    end
    for (int i = 0; i < 18; i++) begin
      check_ro(REG_COEF + 14'(4 * i), $sformatf("COEF word %0d", i));
    end

    // commands that are refused
    expect_error(1'b0, REG_CMD, 32'h0, "CMD is write-only");
    expect_error(1'b1, REG_CMD, 32'h0, "command with no bit");
    expect_error(1'b1, REG_CMD, 32'h3, "command with two bits");
    expect_error(1'b1, REG_CMD, 32'hC, "command with two bits");
    expect_error(1'b1, REG_CMD, 32'hF, "command with four bits");
    expect_error(1'b1, REG_CMD, 32'h10, "command with only an unused bit");
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm without P-valid, beam-valid or g-valid");
    set_reg(REG_RLS_CFG, 32'h706);
    expect_error(1'b1, REG_CMD, CMD_INIT_P, "P initialisation with e = 7");
    set_reg(REG_RLS_CFG, 32'h406);
    read_status(status);
    check("STATUS after refused commands", status, 32'h0);

    // size, alignment and map
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, REG_ID, 32'h0, $sformatf("read of size %0d", size), 3'(size));
        expect_error(1'b1, REG_IRQ_ENABLE, 32'h7, $sformatf("write of size %0d", size), 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, REG_ID + 14'(offset), 32'h0, "unaligned read");
      expect_error(1'b1, REG_IRQ_ENABLE + 14'(offset), 32'h7, "unaligned write");
      expect_error(1'b1, WIN_CAPTURE + 14'(offset), 32'h7, "unaligned window write");
    end
    foreach (holes[i]) begin
      expect_error(1'b0, holes[i], 32'h0, "read outside the map");
      expect_error(1'b1, holes[i], 32'h0, "write outside the map");
    end
    check_config("after refused writes");

    // memory windows
    check_window(WIN_CAPTURE, 256, "capture window");
    check_window(WIN_SNAPSHOT, 256, "snapshot window");
    check_window(WIN_PATH, 64, "path window");
    check_window(WIN_MATRIX, 128, "matrix window");
    check_gain_window();
    check_halves(WIN_CAPTURE, "capture window");
    check_halves(WIN_MATRIX, "matrix window");
    mem_write(WIN_PATH, 7, 64'h1111222233334444);
    set_reg(REG_CTRL, 32'h3);
    mem_write(WIN_PATH, 7, 64'h5555666677778888);
    mem_read(WIN_PATH, 7, data);
    check("path window on page 0", data, 64'h5555666677778888);
    set_reg(REG_CTRL, 32'h1);
    mem_read(WIN_PATH, 7, data);
    check("path window on page 1", data, 64'h1111222233334444);
    check_window(WIN_CAPTURE, 256, "capture window again");
    check_window(WIN_SNAPSHOT, 256, "snapshot window again");
    check_window(WIN_MATRIX, 128, "matrix window again");

    check_bus();

    // interrupt
    set_reg(REG_IRQ_ENABLE, 32'h4);
    reg_write(REG_CMD, CMD_INIT_P);
    wait_idle(1000, status);
    check("STATUS after P initialisation", status, 32'h20);
    expect_read(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after P initialisation");
    check_irq(1'b1, "command done enabled");
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_read(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing other bits");
    set_reg(REG_IRQ_ENABLE, 32'h3);
    check_irq(1'b0, "command done disabled");
    set_reg(REG_IRQ_ENABLE, 32'h4);
    check_irq(1'b1, "command done enabled again");
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the clear");
    check_irq(1'b0, "command done cleared");

    // windows and commands while a command runs
    begin
      int id;
      logic [31:0] unused;
      bit error;
      write_block(WIN_PATH, V_PATH, 64);
      set_reg(REG_CTRL, 32'h3);
      ahb_issue(1'b1, REG_CMD, CMD_BEAM, id, ANSWER_OKAY, "beam command");
      ahb_issue(1'b0, WIN_PATH, 32'h0, id, ANSWER_ERROR, "path window while the beam command runs");
      ahb_issue(1'b1, REG_CMD, CMD_INIT_P, id, ANSWER_ERROR, "P initialisation while the beam command runs");
      ahb_wait(id, unused, error);
      wait_command("beam factors");
      check_words(REG_BEAM, V_HEADER + 8, 6, "saturated BEAM");
      ahb_issue(1'b1, REG_CMD, CMD_INIT_P, id, ANSWER_OKAY, "P initialisation");
      ahb_issue(1'b1, WIN_MATRIX + 14'h4, 32'h0, id, ANSWER_ERROR, "matrix window while P is initialised");
      ahb_issue(1'b1, REG_CMD, CMD_BEAM, id, ANSWER_ERROR, "beam command while P is initialised");
      ahb_wait(id, unused, error);
      wait_command("P initialisation");
    end

    // quintic products on ties, which rne must round to even
    write_block(WIN_PATH, V_PATH + 64, 64);
    set_reg(REG_CTRL, 32'h1);
    beam_command(V_HEADER + 16);

    read_status(status);
    check("STATUS with P-valid and beam-valid", status, 32'h60);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm without g-valid");
    set_reg(REG_ERROR_GAIN, 32'h12345678);
    read_status(status);
    check("STATUS with every valid flag", status, 32'hE0);

    // arm refusals for the snapshot layout and s
    begin
      logic [31:0] refused[$] = '{snapshot(1, 1, 25), snapshot(0, 1, 25), snapshot(2, 0, 25), snapshot(2, 1, 0),
                                  snapshot(2, 1, 26), snapshot(16, 10, 25), snapshot(2, 254, 2), snapshot(255, 1, 2)};
      foreach (refused[i]) begin
        set_reg(REG_SNAPSHOT_CFG, refused[i]);
        expect_error(1'b1, REG_CMD, CMD_ARM, $sformatf("arm with SNAPSHOT_CFG %h", refused[i]));
      end
      set_reg(REG_SNAPSHOT_CFG, snapshot(2, 1, 25));
      set_reg(REG_RLS_CFG, 32'h400);
      expect_error(1'b1, REG_CMD, CMD_ARM, "arm with s = 0");
      set_reg(REG_RLS_CFG, 32'h406);
      read_status(status);
      check("STATUS after refused arm commands", status, 32'hE0);
    end

    // windows and commands while a pass is armed
    set_reg(REG_SNAPSHOT_CFG, snapshot(15, 10, 25));
    reg_write(REG_CMD, CMD_ARM);
    read_status(status);
    check("STATUS when armed", status, 32'hF1);
    expect_error(1'b0, WIN_CAPTURE, 32'h0, "capture window while armed");
    expect_error(1'b1, WIN_SNAPSHOT + 14'h8, 32'h0, "snapshot window while armed");
    expect_error(1'b0, WIN_PATH + 14'h4, 32'h0, "path window while armed");
    expect_error(1'b1, WIN_MATRIX, 32'h0, "matrix window while armed");
    expect_error(1'b0, WIN_GAIN + 14'h104, 32'h0, "gain window while armed");
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm while armed");
    expect_error(1'b1, REG_CMD, CMD_INIT_P, "P initialisation while armed");
    expect_error(1'b1, REG_CMD, CMD_BEAM, "beam command while armed");
    expect_read(REG_SNAPSHOT_CFG, snapshot(15, 10, 25), "registers stay readable while armed");
    reg_write(REG_CMD, CMD_ABORT);
    read_status(status);
    check("STATUS after the abort", status, 32'h70E0);
    expect_read(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after the abort");
    reg_write(REG_IRQ_STATUS, 32'h2);
    set_reg(REG_SNAPSHOT_CFG, snapshot(2, 1, 25));
    reg_write(REG_CMD, CMD_ARM);
    read_status(status);
    check("STATUS when armed again", status, 32'hF1);
    reg_write(REG_CMD, CMD_ABORT);
    expect_read(REG_STATUS, 32'h70E0, "STATUS after the second abort");
    reg_write(REG_IRQ_STATUS, 32'h7);
    check_window(WIN_PATH, 64, "path window after the abort");
    end_run();
  endtask

  function automatic logic [31:0] snapshot(input int first, input int stride, input int count);
    return 32'(first) | 32'(stride) << 8 | 32'(count) << 16;
  endfunction

  // capture alignment

  task automatic test_capture();
    start_run();
    setup_adaptation();
    run_pass(0);
    run_pass(1);
    run_pass(2);
    end_run();
  endtask

  // pairing at a delay of L + 1 and of L and L + 1 mixed

  task automatic test_pairing();
    logic [31:0] status;
    int unsigned armed_edge;
    int elapsed;
    start_run();
    setup_adaptation();

    // full rate, every observation L + 1 edges late
    run_pass(0);
    abort_pass(1, STATE_SNAPSHOTS);

    // bursts of 24, the second half of each observed one edge later
    switch_stream(1);
    for (int pass = 2; pass < 8; pass++) begin
      abort_pass(pass, STATE_SNAPSHOTS);
    end

    // no transmit gap, so the capture waits in state 2 for its time-out
    switch_stream(0);
    arm_pass(8);
    armed_edge = clk_edge;
    wait_idle(3000, status);
    elapsed = int'(clk_edge - armed_edge);
    if (elapsed < 1000 || elapsed > 1100) begin
      fail($sformatf("capture time-out of 1024 cycles with no transmit gap seen after %0d cycles", elapsed));
    end
    if (states_seen.size() == 0 || states_seen[$] != STATE_CAPTURING) begin
      fail("capture with no transmit gap did not end from state 2");
    end
    check_pass(8, status);
    end_pass();
    end_run();
  endtask

  // triggers at awkward times

  task automatic test_triggers();
    logic [31:0] status;
    start_run();
    setup_adaptation();
    extra_triggers = '{stream_cycle() + 10, stream_cycle() + 30};
    wait_clk(40);
    expect_read(REG_TRIGGER_IGNORED, 32'h2, "TRIGGER_IGNORED after triggers while idle");

    trigger_length = 4;
    arm_pass(0, 2);
    extra_triggers = '{trigger_cycle + 6, trigger_cycle + 60, trigger_cycle + 1500};
    wait_trigger();
    read_status(status);
    check("state right after the trigger", status[3:0], 4'(STATE_CAPTURING));
    finish_pass(0);
    trigger_length = 1;

    extra_triggers = '{stream_cycle() + 10};
    wait_clk(20);
    expect_read(REG_TRIGGER_IGNORED, 32'(triggers_counted - triggers_accepted), "TRIGGER_IGNORED after a trigger while idle");
    run_pass(1);
    end_run();
  endtask

  // bank swap under traffic

  task automatic test_swap();
    start_run();
    setup_adaptation();
    run_pass(0);
    set_bypass(1'b0);
    run_pass(1);
    set_bypass(1'b1);
    wait_clk(50);
    set_bypass(1'b0);
    run_pass(2);
    end_run();
  endtask

  // errors of a pass

  task automatic test_rls_errors();
    logic [31:0] status;
    int unsigned armed_edge;
    int elapsed;
    start_run();
    set_reg(REG_IRQ_ENABLE, 32'h3);
    setup_beam(V_HEADER + 8, vec[V_HEADER + 2][31:0]);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm without P-valid");
    init_p(vec[V_HEADER + 3][31:0]);
    run_pass(0);
    set_bypass(1'b0);
    run_pass(1);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm after an RLS error cleared P-valid");
    init_p(vec[V_HEADER + 3][31:0]);
    run_pass(2);
    init_p(vec[V_HEADER + 3][31:0]);
    run_pass(3);
    init_p(vec[V_HEADER + 3][31:0]);
    run_pass(4);
    run_pass(5);
    set_bypass(1'b1);
    run_pass(6);

    arm_pass(7);
    armed_edge = clk_edge;
    wait_idle(3000, status);
    elapsed = int'(clk_edge - armed_edge);
    if (elapsed < 1000 || elapsed > 1100) begin
      fail($sformatf("capture time-out of 1024 cycles seen after %0d cycles", elapsed));
    end
    check_pass(7, status);
    end_pass();

    run_pass(8);

    // a time-out after the trigger, with no transmit sample to mark
    arm_pass(9);
    armed_edge = clk_edge;
    wait_idle(3000, status);
    elapsed = int'(clk_edge - armed_edge);
    if (elapsed < 1000 || elapsed > 1100) begin
      fail($sformatf("capture time-out of 1024 cycles after a trigger seen after %0d cycles", elapsed));
    end
    check_pass(9, status);
    end_pass();
    end_run();
  endtask

  // aborts

  task automatic abort_command(input logic [31:0] command, input logic [31:0] status_expected, input string what);
    int id;
    logic [31:0] unused;
    bit error;
    logic [31:0] status;
    ahb_issue(1'b1, REG_CMD, command, id, ANSWER_OKAY, {what, ": command"});
    ahb_issue(1'b1, REG_CMD, CMD_ABORT, id, ANSWER_OKAY, {what, ": abort"});
    ahb_wait(id, unused, error);
    read_status(status);
    check({what, ": STATUS"}, status, status_expected);
    expect_read(REG_IRQ_STATUS, 32'h2, {what, ": IRQ_STATUS"});
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_abort();
    logic [31:0] status;
    int state;
    start_run();
    abort_command(CMD_INIT_P, 32'h7000, "abort of P initialisation");
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm with no valid flag");
    init_p(vec[V_HEADER + 3][31:0]);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm without beam-valid");
    write_block(WIN_PATH, V_PATH, 64);
    set_reg(REG_CTRL, 32'h3);
    abort_command(CMD_BEAM, 32'h7020, "abort of the beam command");
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm after an aborted beam command");
    beam_command(V_HEADER + 8);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm without g-valid after the beam command");
    set_reg(REG_ERROR_GAIN, vec[V_HEADER + 2][31:0]);

    // an aborted beam command leaves beam-valid clear, so a gain written after it is not valid
    abort_command(CMD_BEAM, 32'h7020, "abort of a beam command with beam-valid set");
    set_reg(REG_ERROR_GAIN, vec[V_HEADER + 2][31:0]);
    expect_read(REG_STATUS, 32'h7020, "STATUS after ERROR_GAIN without beam-valid");
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm after a beam command was aborted with beam-valid set");
    beam_command(V_HEADER + 8);
    set_reg(REG_ERROR_GAIN, vec[V_HEADER + 2][31:0]);

    abort_pass(0, STATE_ARMED);
    abort_pass(1, STATE_CAPTURING);
    abort_pass(2, STATE_SNAPSHOTS);
    abort_pass(3, STATE_RLS);
    expect_error(1'b1, REG_CMD, CMD_ARM, "arm after an abort during an update");
    init_p(vec[V_HEADER + 3][31:0]);

    // the pass keeps its beam when the page flips after the trigger
    arm_pass(4);
    wait_trigger();
    set_reg(REG_CTRL, shadow_ctrl ^ 32'h2);
    finish_pass(4);
    set_bypass(1'b0);

    abort_pass(5, STATE_BUILD);
    run_pass(6);

    // states 5 and 7 last one cycle each, so this abort lands in state 6 or after the swap
    arm_pass(7);
    open_transition(v32(pass_base(8) + P_TABLES));
    wait_state(STATE_RLS, 20000, status);
    do begin
      read_status(status);
    end while (status[3:0] == 4'(STATE_RLS));
    state = int'(status[3:0]);
    reg_write(REG_CMD, CMD_ABORT);
    wait_idle(100, status);
    if (status[15:12] == 4'd7) begin
      $display("abort after state %0d seen: the pass was aborted", state);
      cancel_transition("abort after the update");
      check_pass(7, status);
    end else begin
      $display("abort after state %0d seen: the pass had ended", state);
      close_transition();
      active_tables = v32(pass_base(8) + P_TABLES);
      check_pass(8, status);
    end
    end_pass();
    end_run();
  endtask

  // bypass

  task automatic test_bypass();
    logic [31:0] status;
    start_run();
    setup_adaptation();
    run_pass(0);
    set_bypass(1'b0);
    run_pass(1);
    set_bypass(1'b1);
    run_pass(2);
    arm_pass(3);
    wait_state(STATE_CAPTURING, 2000, status);
    set_bypass(1'b0);
    finish_pass(3);
    run_pass(4);
    end_run();
  endtask

  // forward path at full scale, on ties and with bypass changes

  task automatic test_forward();
    start_run();
    setup_adaptation();
    run_pass(0);
    switch_stream(1);
    wait_clk(stream_period);
    set_bypass(1'b0);
    wait_clk(2 * stream_period);
    set_bypass(1'b1);
    wait_clk(100);
    set_bypass(1'b0);
    wait_clk(stream_period);
    set_bypass(1'b1);
    set_bypass(1'b0);
    wait_clk(stream_period);

    // saturated gains
    set_bypass(1'b1);
    switch_stream(0);
    run_pass(1);
    set_bypass(1'b0);
    wait_clk(2 * stream_period);
    end_run();
  endtask

  // compute reset

  task automatic reset_in_transfer(input int offset, input int kind, input int length);
    int id;
    int after_id;
    logic [31:0] data;
    logic [31:0] after_data;
    bit error;
    bit after_error;
    logic [63:0] word = vec[pass_base(0) + P_CAPTURE + 3];
    logic [31:0] value = 32'h00070000 | 32'(offset);
    string what = $sformatf("compute reset %0d cycles into a transfer", offset);

    case (kind)
      0: ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_ANY);
      1: ahb_issue(1'b0, WIN_CAPTURE + 14'(8 * 3 + 4), 32'h0, id, ANSWER_ANY);
      default: ahb_issue(1'b1, REG_CAPTURE_CFG, value, id, ANSWER_ANY);
    endcase
    ahb_wait_accept(id);
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ahb_issue(1'b0, REG_ID, 32'h0, after_id, ANSWER_ANY);
    triggers_accepted = 0;
    reset_shadow();

    ahb_wait(id, data, error);
    if (!error && kind == 0) begin
      check({what, ": ID"}, data, ID_VALUE);
    end
    if (!error && kind == 1) begin
      check({what, ": capture word"}, data, word[63:32]);
    end
    ahb_wait(after_id, after_data, after_error);
    if (!after_error) begin
      check({what, ": ID read right after the reset"}, after_data, ID_VALUE);
    end
    if (kind == 2) begin
      reg_read(REG_CAPTURE_CFG, data);
      if (data != 0 && (error || data != value)) begin
        fail($sformatf("%s: CAPTURE_CFG is %h after a write of %h answered %s", what, data, value, error ? "ERROR" : "OKAY"));
      end
      shadow_capture_cfg = data;
    end
  endtask

  task automatic test_reset_compute();
    logic [31:0] status;
    int id;
    logic [31:0] data;
    bit error;
    start_run();
    setup_adaptation();
    run_pass(0);
    set_bypass(1'b0);
    set_reg(REG_IRQ_ENABLE, 32'h7);
    set_reg(REG_CAPTURE_CFG, 32'h00050015);
    set_reg(REG_SNAPSHOT_CFG, 32'h00040A05);
    set_reg(REG_RLS_CFG, 32'h00000525);
    extra_triggers = '{stream_cycle() + 10, stream_cycle() + 30};
    reg_write(REG_CMD, CMD_INIT_P);
    wait_idle(1000, status);
    check_irq(1'b1, "before the compute reset");

    // in each cycle of a transfer
    for (int offset = 0; offset < 18; offset++) begin
      reset_in_transfer(offset, offset % 3, 8);
    end

    // a transfer inside a long reset
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(12);
    expect_error(1'b0, REG_ID, 32'h0, "read while the compute domain is in reset");
    expect_error(1'b1, REG_CTRL, 32'h3, "write while the compute domain is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    extra_triggers = '{stream_cycle() + 2, stream_cycle() + 4};
    wait_clk(10);
    check_reset_values("after the compute resets");

    // a pass from reset, with every unit idle through the reset
    setup_adaptation();
    run_pass(1);

    // a reset during an update
    arm_pass(2);
    wait_state(STATE_RLS, 20000, status);
    compute_reset(8);
    end_pass();
    wait_clk(10);
    check_reset_values("after a reset during an update");
    setup_adaptation();
    run_pass(3);
    end_run();
  endtask

  // fabric reset

  task automatic fabric_in_transfer(input int offset, input int kind);
    int id;
    int after_id;
    logic [31:0] data;
    bit error;
    logic [31:0] value = 32'(offset % 8);
    logic [31:0] previous_value = shadow_irq_enable;
    string what = $sformatf("fabric reset %0d cycles into a transfer", offset);

    fabric_length = 6;
    fabric_after = offset;
    fabric_id = issued;
    case (kind)
      0: ahb_issue(1'b1, REG_IRQ_ENABLE, value, id, ANSWER_ANY);
      1: ahb_issue(1'b0, REG_STATUS, 32'h0, id, ANSWER_ANY);
      default: ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_ANY);
    endcase
    while (hresetn !== 1'b0) begin
      @(negedge hclk);
    end
    ahb_issue(1'b0, REG_IRQ_ENABLE, 32'h0, after_id, ANSWER_OKAY, {what, ": first transfer after the reset"});
    ahb_wait(id, data, error);
    if (!error && kind == 2) begin
      check({what, ": ID"}, data, ID_VALUE);
    end
    ahb_wait(after_id, data, error);
    if (data != previous_value && !(kind == 0 && data == value)) begin
      fail($sformatf("%s: IRQ_ENABLE is %h, was %h", what, data, previous_value));
    end
    if (result_accept[after_id % RESULTS] != fabric_release) begin
      fail($sformatf("%s: first transfer taken at hclk edge %0d, reset released at %0d", what,
                     result_accept[after_id % RESULTS], fabric_release));
    end
    shadow_irq_enable = data;
  endtask

  task automatic test_reset_fabric();
    logic [63:0] data;
    logic [63:0] word;
    logic [63:0] written;
    int low;
    int high;
    logic [31:0] unused;
    bit error;
    start_run();
    setup_adaptation();
    run_pass(0);
    set_bypass(1'b0);
    set_reg(REG_CAPTURE_CFG, 32'h00000014);
    set_reg(REG_IRQ_ENABLE, 32'h5);

    // during a pass, with the output corrected
    arm_pass(1);
    wait_trigger();
    for (int offset = 0; offset < 12; offset++) begin
      fabric_in_transfer(offset, offset % 3);
    end
    finish_pass(1);
    check_config("after fabric resets during a pass");

    // while idle, during the high half of a memory write
    for (int offset = 1; offset < 10; offset++) begin
      word = vec[pass_base(1) + P_CAPTURE + 10 + offset];
      written = pattern(WIN_CAPTURE, offset);
      ahb_issue(1'b1, WIN_CAPTURE + 14'(8 * (10 + offset)), written[31:0], low, ANSWER_OKAY, "low half");
      ahb_wait(low, unused, error);
      fabric_length = 6;
      fabric_after = offset;
      fabric_id = issued;
      ahb_issue(1'b1, WIN_CAPTURE + 14'(8 * (10 + offset) + 4), written[63:32], high, ANSWER_ANY);
      ahb_wait(high, unused, error);
      wait_fabric_release();
      mem_read(WIN_CAPTURE, 10 + offset, data);
      if (data !== word && data !== written) begin
        fail($sformatf("capture word %0d after a fabric reset in its write: %h, neither %h nor %h",
                       10 + offset, data, word, written));
      end
    end
    mem_read(WIN_CAPTURE, 0, data);
    check("capture word 0 after fabric resets", data, vec[pass_base(1) + P_CAPTURE]);
    check_config("after fabric resets while idle");
    end_run();
  endtask

  // both resets

  task automatic both_resets(input int order, input string what);
    int id;
    int after_id;
    logic [31:0] data;
    bit error;
    ahb_issue(1'b0, REG_ID, 32'h0, id, ANSWER_ANY);
    ahb_wait_accept(id);
    case (order)
      0: begin
        @(negedge clk);
        rst_n = 1'b0;
        start_fabric_reset(6);
        while (hresetn !== 1'b0) @(negedge hclk);
        ahb_issue(1'b0, REG_ID, 32'h0, after_id, ANSWER_ERROR, {what, ": transfer while the compute domain is in reset"});
        wait_fabric_release();
        ahb_wait(after_id, data, error);
        wait_clk(8);
        @(negedge clk);
        rst_n = 1'b1;
      end
      1: begin
        start_fabric_reset(6);
        while (hresetn !== 1'b0) @(negedge hclk);
        #2.0;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        ahb_issue(1'b0, REG_ID, 32'h0, after_id, ANSWER_OKAY, {what, ": first transfer after the fabric reset"},
                  1'b1, ID_VALUE);
        wait_fabric_release();
        ahb_wait(after_id, data, error);
      end
      default: begin
        @(posedge hclk);
        fabric_length = 6;
        fabric_left = 6;
        #0.6;
        rst_n = 1'b0;
        ahb_issue(1'b0, REG_ID, 32'h0, after_id, ANSWER_ANY);
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait_fabric_release();
        ahb_wait(after_id, data, error);
        if (!error && data !== ID_VALUE) begin
          fail($sformatf("%s: first transfer after both resets read %h", what, data));
        end
      end
    endcase
    ahb_wait(id, data, error);
    if (!error && data !== ID_VALUE) begin
      fail($sformatf("%s: read in flight gave %h", what, data));
    end
    triggers_accepted = 0;
    reset_shadow();
    wait_clk(10);
    check_reset_values(what);
  endtask

  task automatic test_reset_both();
    start_run();
    setup_adaptation();
    run_pass(0);
    set_bypass(1'b0);
    set_reg(REG_IRQ_ENABLE, 32'h7);
    set_reg(REG_SNAPSHOT_CFG, 32'h00040A05);
    both_resets(0, "compute reset first");
    setup_adaptation();
    run_pass(0);
    set_reg(REG_RLS_CFG, 32'h00000525);
    both_resets(1, "fabric reset first");
    setup_adaptation();
    set_reg(REG_CAPTURE_CFG, 32'h00030011);
    both_resets(2, "both resets together");
    setup_adaptation();
    run_pass(1);
    end_run();
  endtask

  // runs given as a comma-separated list follow each other in one simulation
  initial begin
    string list;
    int start = 0;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end

    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",") begin
        continue;
      end
      test = list.substr(start, i - 1);
      start = i + 1;
      case (test)
        "workload": test_workload();
        "ahb": test_ahb();
        "reset_compute": test_reset_compute();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "capture": test_capture();
        "pairing": test_pairing();
        "triggers": test_triggers();
        "swap": test_swap();
        "rls_errors": test_rls_errors();
        "abort": test_abort();
        "bypass": test_bypass();
        "forward": test_forward();
        default: begin
          $display("BENCH FAIL unknown test %s", test);
          $finish;
        end
      endcase
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", list, errors);
    end
    $finish;
  end

  // watchdog, restarted by every run
  initial begin
    forever begin
      #1000.0;
      if ($realtime - run_started > WATCHDOG_US * 1000.0) begin
        $display("BENCH FAIL %s: watchdog after %0.0f us", test, WATCHDOG_US);
        $finish;
      end
    end
  end

endmodule
