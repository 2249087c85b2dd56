module dpd_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        bridge_rst,

  // bridge request from the hclk half, held while req is high
  input  logic        req,
  input  logic [13:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,

  // bridge acknowledge, held while ack is high
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        irq_level,

  // forward path
  output logic        bypass,
  output logic        swap,
  input  logic        bank,
  output logic        idle_en,
  output logic        idle_we,
  output logic [1:0]  idle_tap,
  output logic [5:0]  idle_addr,
  output logic [27:0] idle_wdata,
  input  logic [27:0] idle_rdata,

  // capture
  output logic        capture_arm,
  output logic [5:0]  loop_delay,
  input  logic        capture_armed,
  input  logic        capturing,
  input  logic        capture_done,
  input  logic        capture_slip,
  input  logic [15:0] trigger_ignored,
  output logic        capture_mem_en,
  input  logic [63:0] capture_mem_rdata,

  // regressor unit
  output logic        beam_start,
  output logic        beam_page,
  output logic        snap_start,
  output logic [7:0]  first_word,
  output logic [7:0]  stride,
  output logic [4:0]  count,
  output logic [15:0] g_re,
  output logic [15:0] g_im,
  input  logic        regressor_busy,
  input  logic        beam_done,
  input  logic        snap_done,
  input  logic [15:0] saturated,
  input  logic [23:0] b1_re,
  input  logic [23:0] b1_im,
  input  logic [23:0] b3_re,
  input  logic [23:0] b3_im,
  input  logic [23:0] b5_re,
  input  logic [23:0] b5_im,
  output logic        path_en,
  output logic [6:0]  path_addr,
  input  logic [63:0] path_rdata,
  output logic        snapshot_mem_en,
  input  logic [63:0] snapshot_mem_rdata,

  // RLS engine
  output logic        p_init,
  output logic [2:0]  delta_exp,
  output logic        run_start,
  output logic [3:0]  s,
  output logic [3:0]  mu,
  output logic        base_identity,
  input  logic        rls_busy,
  input  logic        p_writing,
  input  logic        p_init_done,
  input  logic        run_done,
  input  logic        rls_error,
  input  logic [3:0]  rls_error_code,
  input  logic [8:0]  update_cycles,
  output logic        matrix_en,
  input  logic [63:0] matrix_rdata,
  output logic        commit,
  output logic [3:0]  coef_sel,
  input  logic [23:0] coef_re,
  input  logic [23:0] coef_im,

  // table builder
  output logic        build_start,
  input  logic        builder_busy,
  input  logic        builder_swap,
  input  logic        builder_idle_en,
  input  logic        builder_idle_we,
  input  logic [1:0]  builder_idle_tap,
  input  logic [5:0]  builder_idle_addr,
  input  logic [27:0] builder_idle_wdata,

  // window port shared by the memories
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,

  output logic        unit_abort
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_ACCESS,
    BRIDGE_DATA,
    BRIDGE_HOLD
  } bridge_state_t;

  localparam logic [31:0] ID_VALUE = 32'h47445044;

  bridge_state_t bridge_state;
  logic          req_sync;
  logic [13:2]   access_addr;
  logic          access_write;
  logic [31:0]   access_wdata;
  logic [31:0]   low_half;
  logic          access_failed;

  // registers
  logic        ctrl_page;
  logic [2:0]  irq_enable;
  logic [5:0]  capture_delay;
  logic [15:0] capture_timeout;
  logic [7:0]  snapshot_first;
  logic [7:0]  snapshot_stride;
  logic [4:0]  snapshot_count;
  logic        snapshot_valid;
  logic [3:0]  rls_s;
  logic [3:0]  rls_mu;
  logic [2:0]  rls_delta;
  logic [15:0] gain_re;
  logic [15:0] gain_im;

  // sequencer status
  logic [3:0]  state;
  logic        pass_running;
  logic        beam_running;
  logic        p_init_running;
  logic        p_valid;
  logic        beam_valid;
  logic        g_valid;
  logic        build_valid;
  logic        capture_bypass;
  logic [3:0]  error_code;
  logic [2:0]  irq_status;
  logic [31:0] status;

  // address decode
  logic [5:0]  register_index;
  logic        in_registers;
  logic        hit_ctrl;
  logic        hit_cmd;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_capture_cfg;
  logic        hit_snapshot_cfg;
  logic        hit_rls_cfg;
  logic        hit_error_gain;
  logic        hit_beam;
  logic        hit_coef;
  logic        read_only;
  logic        hit_register;
  logic        capture_window;
  logic        snapshot_window;
  logic        path_window;
  logic        matrix_window;
  logic        gain_window;
  logic        wide_window;
  logic        any_window;
  logic [4:0]  window_hit;
  logic [13:0] read_hit;

  // refusal
  logic        window_busy;
  logic        command_ok;
  logic        arm_ok;
  logic        refuse;
  logic        accept;
  logic        write_accept;
  logic [13:0] snapshot_last;

  // operations decided in the decode cycle and carried out in the access cycle
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_capture_cfg;
  logic        write_snapshot_cfg;
  logic        write_rls_cfg;
  logic        write_error_gain;
  logic        write_low_half;
  logic        command_arm;
  logic        command_abort;
  logic        command_p_init;
  logic        command_beam;
  logic [4:0]  window_strobe;
  logic [4:0]  window_kind;
  logic        window_read;
  logic        read_high;
  logic [13:0] read_select;
  logic [4:0]  window_live;
  logic        settings_follow;

  // read data
  logic [31:0] register_rdata;
  logic [31:0] window_rdata;
  logic [63:0] wide_rdata;
  logic [31:0] beam_rdata;
  logic [31:0] coef_rdata;
  logic        respond;
  logic        respond_error;

  dpd_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // request payload, taken once the synchronised request is seen
  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_IDLE && req_sync) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // address decode
  assign register_index = access_addr[7:2];
  assign in_registers = access_addr[13:8] == 6'd0;
  assign hit_ctrl = in_registers & (register_index == 6'd1);
  assign hit_cmd = in_registers & (register_index == 6'd2);
  assign hit_irq_status = in_registers & (register_index == 6'd4);
  assign hit_irq_enable = in_registers & (register_index == 6'd5);
  assign hit_capture_cfg = in_registers & (register_index == 6'd6);
  assign hit_snapshot_cfg = in_registers & (register_index == 6'd7);
  assign hit_rls_cfg = in_registers & (register_index == 6'd8);
  assign hit_error_gain = in_registers & (register_index == 6'd9);
  assign hit_beam = in_registers & (register_index[5:3] == 3'b010) & (register_index[2:0] <= 3'd5);
  assign hit_coef = in_registers & register_index[5] & (register_index[4:1] <= 4'd8);

  // one-hot read selects
  assign read_hit[0] = in_registers & (register_index == 6'd0);
  assign read_hit[1] = hit_ctrl;
  assign read_hit[2] = in_registers & (register_index == 6'd3);
  assign read_hit[3] = hit_irq_status;
  assign read_hit[4] = hit_irq_enable;
  assign read_hit[5] = hit_capture_cfg;
  assign read_hit[6] = hit_snapshot_cfg;
  assign read_hit[7] = hit_rls_cfg;
  assign read_hit[8] = hit_error_gain;
  assign read_hit[9] = in_registers & (register_index == 6'd10);
  assign read_hit[10] = in_registers & (register_index == 6'd11);
  assign read_hit[11] = in_registers & (register_index == 6'd12);
  assign read_hit[12] = hit_beam;
  assign read_hit[13] = hit_coef;

  assign read_only = read_hit[0] | read_hit[2] | read_hit[9] | read_hit[10] | read_hit[11] | hit_beam | hit_coef;
  assign hit_register = read_only | hit_ctrl | hit_cmd | hit_irq_status | hit_irq_enable | hit_capture_cfg | hit_snapshot_cfg | hit_rls_cfg | hit_error_gain;

  assign capture_window = access_addr[13:11] == 3'b001;
  assign snapshot_window = access_addr[13:11] == 3'b010;
  assign path_window = access_addr[13:9] == 5'b01100;
  assign matrix_window = access_addr[13:10] == 4'b0111;
  assign gain_window = (access_addr[13:10] == 4'b1000) & (access_addr[9:8] != 2'b11);
  assign wide_window = capture_window | snapshot_window | path_window | matrix_window;
  assign any_window = wide_window | gain_window;
  assign window_hit = {gain_window, matrix_window, path_window, snapshot_window, capture_window};

  // a window is refused while the unit behind it may use its memory
  assign window_busy = (capture_window & (pass_running | capture_armed | capturing))
                     | (snapshot_window & (pass_running | regressor_busy | rls_busy))
                     | (path_window & (pass_running | beam_running | regressor_busy))
                     | (matrix_window & (pass_running | p_init_running | rls_busy))
                     | (gain_window & (pass_running | builder_busy));

  // command refusal
  assign arm_ok = (state == 4'd0) & p_valid & beam_valid & g_valid & (rls_s != 4'd0) & snapshot_valid;

  always_comb begin
    case (access_wdata[3:0])
      4'b0001: command_ok = arm_ok;
      4'b0010: command_ok = 1'b1;
      4'b0100: command_ok = (state == 4'd0) & (rls_delta != 3'd7);
      4'b1000: command_ok = state == 4'd0;
      default: command_ok = 1'b0;
    endcase
  end

  assign refuse = ~(hit_register | any_window)
                | (access_write & read_only)
                | (~access_write & hit_cmd)
                | window_busy
                | (access_write & hit_ctrl & ~access_wdata[0] & ~build_valid)
                | (access_write & hit_cmd & ~command_ok);

  assign accept = (bridge_state == BRIDGE_DECODE) & ~refuse;
  assign write_accept = accept & access_write;

  // bridge, clk half
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      bridge_state <= BRIDGE_IDLE;
      ack <= 1'b0;
      window_strobe <= 5'd0;
      write_ctrl <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_capture_cfg <= 1'b0;
      write_snapshot_cfg <= 1'b0;
      write_rls_cfg <= 1'b0;
      write_error_gain <= 1'b0;
      write_low_half <= 1'b0;
      command_arm <= 1'b0;
      command_abort <= 1'b0;
      command_p_init <= 1'b0;
      command_beam <= 1'b0;
    end else begin
      window_strobe <= (accept & ~(access_write & wide_window & ~access_addr[2])) ? window_hit : 5'd0;
      write_ctrl <= write_accept & hit_ctrl;
      write_irq_status <= write_accept & hit_irq_status;
      write_irq_enable <= write_accept & hit_irq_enable;
      write_capture_cfg <= write_accept & hit_capture_cfg;
      write_snapshot_cfg <= write_accept & hit_snapshot_cfg;
      write_rls_cfg <= write_accept & hit_rls_cfg;
      write_error_gain <= write_accept & hit_error_gain;
      write_low_half <= write_accept & wide_window & ~access_addr[2];
      command_arm <= write_accept & hit_cmd & access_wdata[0];
      command_abort <= write_accept & hit_cmd & access_wdata[1];
      command_p_init <= write_accept & hit_cmd & access_wdata[2];
      command_beam <= write_accept & hit_cmd & access_wdata[3];

      case (bridge_state)
        BRIDGE_IDLE: begin
          if (req_sync) begin
            bridge_state <= BRIDGE_DECODE;
          end
        end

        BRIDGE_DECODE: begin
          if (refuse) begin
            bridge_state <= BRIDGE_HOLD;
            ack <= 1'b1;
          end else begin
            bridge_state <= BRIDGE_ACCESS;
          end
        end

        BRIDGE_ACCESS: begin
          if (window_read) begin
            bridge_state <= BRIDGE_DATA;
          end else begin
            bridge_state <= BRIDGE_HOLD;
            ack <= 1'b1;
          end
        end

        BRIDGE_DATA: begin
          bridge_state <= BRIDGE_HOLD;
          ack <= 1'b1;
        end

        default: begin
          if (!req_sync) begin
            bridge_state <= BRIDGE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // selects for the access and data cycles
  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_DECODE) begin
      read_select <= read_hit;
      window_kind <= window_hit;
      window_read <= any_window & ~access_write;
      read_high <= access_addr[2];
    end
    if (bridge_state == BRIDGE_ACCESS) begin
      access_failed <= rst;
    end
  end

  // the decode cycle loads an ERROR answer, which the access or data cycle replaces
  assign respond = (bridge_state == BRIDGE_DECODE)
                 | ((bridge_state == BRIDGE_ACCESS) & ~window_read)
                 | (bridge_state == BRIDGE_DATA);
  assign respond_error = (bridge_state == BRIDGE_DECODE) | rst | ((bridge_state == BRIDGE_DATA) & access_failed);

  always_ff @(posedge clk) begin
    if (respond) begin
      ack_error <= respond_error;
      if (bridge_state == BRIDGE_DATA) begin
        ack_rdata <= window_rdata;
      end else begin
        ack_rdata <= register_rdata;
      end
    end
  end

  // memory windows
  assign window_live = window_strobe & {5{~rst}};
  assign capture_mem_en = window_live[0];
  assign snapshot_mem_en = window_live[1];
  assign path_en = window_live[2];
  assign matrix_en = window_live[3];
  assign mem_we = access_write;
  assign mem_addr = access_addr[10:3];
  assign mem_wdata = {access_wdata, low_half};
  assign path_addr = {~ctrl_page, access_addr[8:3]};

  always_ff @(posedge clk) begin
    if (write_low_half && !rst) begin
      low_half <= access_wdata;
    end
  end

  // the builder owns the idle gain bank while it is busy
  assign idle_en = builder_busy ? builder_idle_en : window_live[4];
  assign idle_we = builder_busy ? builder_idle_we : access_write;
  assign idle_tap = builder_busy ? builder_idle_tap : access_addr[9:8];
  assign idle_addr = builder_busy ? builder_idle_addr : access_addr[7:2];
  assign idle_wdata = builder_busy ? builder_idle_wdata : access_wdata[27:0];

  assign wide_rdata = ({64{window_kind[0]}} & capture_mem_rdata)
                    | ({64{window_kind[1]}} & snapshot_mem_rdata)
                    | ({64{window_kind[2]}} & path_rdata)
                    | ({64{window_kind[3]}} & matrix_rdata);

  always_comb begin
    if (window_kind[4]) begin
      window_rdata = {4'd0, idle_rdata};
    end else if (read_high) begin
      window_rdata = wide_rdata[63:32];
    end else begin
      window_rdata = wide_rdata[31:0];
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass <= 1'b1;
      ctrl_page <= 1'b0;
      irq_enable <= 3'd0;
      capture_delay <= 6'd0;
      capture_timeout <= 16'd0;
      snapshot_first <= 8'd2;
      snapshot_stride <= 8'd1;
      snapshot_count <= 5'd25;
      rls_s <= 4'd6;
      rls_mu <= 4'd0;
      rls_delta <= 3'd4;
      gain_re <= 16'd0;
      gain_im <= 16'd0;
    end else begin
      if (write_ctrl) begin
        bypass <= access_wdata[0];
        ctrl_page <= access_wdata[1];
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[2:0];
      end
      if (write_capture_cfg) begin
        capture_delay <= access_wdata[5:0];
        capture_timeout <= access_wdata[31:16];
      end
      if (write_snapshot_cfg) begin
        snapshot_first <= access_wdata[7:0];
        snapshot_stride <= access_wdata[15:8];
        snapshot_count <= access_wdata[20:16];
      end
      if (write_rls_cfg) begin
        rls_s <= access_wdata[3:0];
        rls_mu <= access_wdata[7:4];
        rls_delta <= access_wdata[10:8];
      end
      if (write_error_gain) begin
        gain_re <= access_wdata[31:16];
        gain_im <= access_wdata[15:0];
      end
    end
  end

  // snapshot settings checked ahead of the arm command
  assign snapshot_last = {6'd0, snapshot_first} + ({9'd0, snapshot_count} - 14'd1) * {6'd0, snapshot_stride};

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_valid <= 1'b1;
    end else begin
      snapshot_valid <= (snapshot_first >= 8'd2)
                      & (snapshot_stride != 8'd0)
                      & (snapshot_count != 5'd0)
                      & (snapshot_count <= 5'd25)
                      & (snapshot_last <= 14'd255);
    end
  end

  // settings held while a pass or command runs
  always_ff @(posedge clk) begin
    if (rst) begin
      settings_follow <= 1'b1;
    end else begin
      settings_follow <= state == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (settings_follow) begin
      loop_delay <= capture_delay;
      first_word <= snapshot_first;
      stride <= snapshot_stride;
      count <= snapshot_count;
      s <= rls_s;
      mu <= rls_mu;
      g_re <= gain_re;
      g_im <= gain_im;
      delta_exp <= rls_delta;
    end
  end

  dpd_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .command_arm     (command_arm),
    .command_abort   (command_abort),
    .command_p_init  (command_p_init),
    .command_beam    (command_beam),
    .gain_written    (write_error_gain),
    .irq_clear       (write_irq_status ? access_wdata[2:0] : 3'd0),
    .bypass          (bypass),
    .page            (ctrl_page),
    .capture_timeout (capture_timeout),
    .state           (state),
    .pass_running    (pass_running),
    .beam_running    (beam_running),
    .p_init_running  (p_init_running),
    .p_valid         (p_valid),
    .beam_valid      (beam_valid),
    .g_valid         (g_valid),
    .build_valid     (build_valid),
    .capture_bypass  (capture_bypass),
    .error_code      (error_code),
    .irq_status      (irq_status),
    .unit_abort      (unit_abort),
    .capture_arm     (capture_arm),
    .capturing       (capturing),
    .capture_done    (capture_done),
    .capture_slip    (capture_slip),
    .beam_start      (beam_start),
    .beam_page       (beam_page),
    .beam_done       (beam_done),
    .snap_start      (snap_start),
    .snap_done       (snap_done),
    .p_init          (p_init),
    .p_init_done     (p_init_done),
    .p_writing       (p_writing),
    .run_start       (run_start),
    .run_done        (run_done),
    .rls_error       (rls_error),
    .rls_error_code  (rls_error_code),
    .build_start     (build_start),
    .builder_swap    (builder_swap),
    .swap            (swap)
  );

  assign commit = swap;
  assign base_identity = capture_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // register reads
  assign coef_sel = access_addr[6:3];
  assign status = {16'd0, error_code, 1'b0, capture_bypass, build_valid, bank, g_valid, beam_valid, p_valid, state != 4'd0, state};
  assign coef_rdata = read_high ? {{8{coef_im[23]}}, coef_im} : {{8{coef_re[23]}}, coef_re};

  always_comb begin
    case (register_index[2:0])
      3'd0: beam_rdata = {{8{b1_re[23]}}, b1_re};
      3'd1: beam_rdata = {{8{b1_im[23]}}, b1_im};
      3'd2: beam_rdata = {{8{b3_re[23]}}, b3_re};
      3'd3: beam_rdata = {{8{b3_im[23]}}, b3_im};
      3'd4: beam_rdata = {{8{b5_re[23]}}, b5_re};
      default: beam_rdata = {{8{b5_im[23]}}, b5_im};
    endcase
  end

  assign register_rdata = ({32{read_select[0]}} & ID_VALUE)
                        | ({32{read_select[1]}} & {30'd0, ctrl_page, bypass})
                        | ({32{read_select[2]}} & status)
                        | ({32{read_select[3]}} & {29'd0, irq_status})
                        | ({32{read_select[4]}} & {29'd0, irq_enable})
                        | ({32{read_select[5]}} & {capture_timeout, 10'd0, capture_delay})
                        | ({32{read_select[6]}} & {11'd0, snapshot_count, snapshot_stride, snapshot_first})
                        | ({32{read_select[7]}} & {21'd0, rls_delta, rls_mu, rls_s})
                        | ({32{read_select[8]}} & {gain_re, gain_im})
                        | ({32{read_select[9]}} & {16'd0, trigger_ignored})
                        | ({32{read_select[10]}} & {23'd0, update_cycles})
                        | ({32{read_select[11]}} & {16'd0, saturated})
                        | ({32{read_select[12]}} & beam_rdata)
                        | ({32{read_select[13]}} & coef_rdata);

endmodule
