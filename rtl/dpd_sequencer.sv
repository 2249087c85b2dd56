module dpd_sequencer (
  input  logic        clk,
  input  logic        rst,

  // accepted commands, one cycle after their decode
  input  logic        command_arm,
  input  logic        command_abort,
  input  logic        command_p_init,
  input  logic        command_beam,

  input  logic        gain_written,
  input  logic [2:0]  irq_clear,
  input  logic        bypass,
  input  logic        page,
  input  logic [15:0] capture_timeout,

  output logic [3:0]  state,
  output logic        pass_running,
  output logic        beam_running,
  output logic        p_init_running,
  output logic        p_valid,
  output logic        beam_valid,
  output logic        g_valid,
  output logic        build_valid,
  output logic        capture_bypass,
  output logic [3:0]  error_code,
  output logic [2:0]  irq_status,

  // unit handshakes
  output logic        unit_abort,
  output logic        capture_arm,
  input  logic        capturing,
  input  logic        capture_done,
  input  logic        capture_slip,
  output logic        beam_start,
  output logic        beam_page,
  input  logic        beam_done,
  output logic        snap_start,
  input  logic        snap_done,
  output logic        p_init,
  input  logic        p_init_done,
  input  logic        p_writing,
  output logic        run_start,
  input  logic        run_done,
  input  logic        rls_error,
  input  logic [3:0]  rls_error_code,
  output logic        build_start,
  input  logic        builder_swap,
  output logic        swap
);

  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] ARMED     = 4'd1;
  localparam logic [3:0] CAPTURING = 4'd2;
  localparam logic [3:0] SNAPSHOTS = 4'd3;
  localparam logic [3:0] RLS       = 4'd4;
  localparam logic [3:0] BUILD     = 4'd6;
  localparam logic [3:0] BEAM      = 4'd8;
  localparam logic [3:0] P_INIT    = 4'd9;

  localparam logic [3:0] CODE_SLIP    = 4'd1;
  localparam logic [3:0] CODE_TIMEOUT = 4'd2;
  localparam logic [3:0] CODE_ABORT   = 4'd7;
  localparam logic [3:0] CODE_BYPASS  = 4'd8;

  logic [25:0] timeout_count;
  logic        timeout_enabled;
  logic        timed_out;
  logic        fail;
  logic [3:0]  fail_code;
  logic        rls_clears_p;
  logic [2:0]  irq_set;

  assign pass_running = (state != IDLE) & (state != BEAM) & (state != P_INIT);
  assign beam_running = state == BEAM;
  assign p_init_running = state == P_INIT;

  // the bank swap and the commit of a' go out in the builder's swap cycle
  assign swap = builder_swap & (state == BUILD) & ~command_abort;

  // capture time-out
  assign timed_out = timeout_enabled & (timeout_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_count <= '0;
      timeout_enabled <= 1'b0;
    end else if (command_arm) begin
      timeout_count <= {capture_timeout, 10'd0};
      timeout_enabled <= capture_timeout != '0;
    end else if ((state == ARMED || state == CAPTURING) && !timed_out) begin
      timeout_count <= timeout_count - 1'b1;
    end
  end

  // end conditions of a pass, in order of priority
  always_comb begin
    fail = 1'b0;
    fail_code = CODE_SLIP;
    case (state)
      ARMED: begin
        if (capture_slip) begin
          fail = 1'b1;
        end else if (timed_out) begin
          fail = 1'b1;
          fail_code = CODE_TIMEOUT;
        end
      end
      CAPTURING: begin
        if (capture_slip) begin
          fail = 1'b1;
        end else if (bypass != capture_bypass) begin
          fail = 1'b1;
          fail_code = CODE_BYPASS;
        end else if (timed_out) begin
          fail = 1'b1;
          fail_code = CODE_TIMEOUT;
        end
      end
      RLS: begin
        if (rls_error && !run_start) begin
          fail = 1'b1;
          fail_code = rls_error_code;
        end
      end
      default: begin
      end
    endcase
  end

  assign rls_clears_p = (rls_error_code >= 4'd3) & (rls_error_code <= 4'd5);

  always_comb begin
    irq_set = 3'd0;
    if (command_abort) begin
      irq_set[1] = state != IDLE;
    end else begin
      irq_set[0] = swap;
      irq_set[1] = fail;
      irq_set[2] = (state == BEAM && beam_done && !beam_start) || (state == P_INIT && p_init_done && !p_init);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // unit starts and aborts are one-cycle pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      error_code <= 4'd0;
      p_valid <= 1'b0;
      beam_valid <= 1'b0;
      g_valid <= 1'b0;
      build_valid <= 1'b0;
      capture_bypass <= 1'b0;
      beam_page <= 1'b0;
      unit_abort <= 1'b0;
      capture_arm <= 1'b0;
      beam_start <= 1'b0;
      snap_start <= 1'b0;
      p_init <= 1'b0;
      run_start <= 1'b0;
      build_start <= 1'b0;
    end else begin
      unit_abort <= 1'b0;
      capture_arm <= 1'b0;
      beam_start <= 1'b0;
      snap_start <= 1'b0;
      p_init <= 1'b0;
      run_start <= 1'b0;
      build_start <= 1'b0;

      if (gain_written && beam_valid) begin
        g_valid <= 1'b1;
      end

      if (command_abort) begin
        unit_abort <= 1'b1;
        if (state != IDLE) begin
          state <= IDLE;
          error_code <= CODE_ABORT;
        end
        if (state == RLS) begin
          p_valid <= 1'b0;
        end
      end else if (fail) begin
        unit_abort <= 1'b1;
        state <= IDLE;
        error_code <= fail_code;
        if (state == RLS && rls_clears_p) begin
          p_valid <= 1'b0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (command_arm) begin
              state <= ARMED;
              capture_arm <= 1'b1;
              error_code <= 4'd0;
            end else if (command_p_init) begin
              state <= P_INIT;
              p_init <= 1'b1;
              p_valid <= 1'b0;
              error_code <= 4'd0;
            end else if (command_beam) begin
              state <= BEAM;
              beam_start <= 1'b1;
              beam_page <= page;
              beam_valid <= 1'b0;
              g_valid <= 1'b0;
              error_code <= 4'd0;
            end
          end

          ARMED: begin
            if (capturing && !capture_arm) begin
              state <= CAPTURING;
              capture_bypass <= bypass;
            end
          end

          CAPTURING: begin
            if (capture_done) begin
              state <= SNAPSHOTS;
              snap_start <= 1'b1;
            end
          end

          SNAPSHOTS: begin
            if (snap_done && !snap_start) begin
              state <= RLS;
              run_start <= 1'b1;
            end
          end

          // the coefficient update ends inside the RLS run, so state 5 never shows
          RLS: begin
            if (run_done && !run_start) begin
              state <= BUILD;
              build_start <= 1'b1;
            end
          end

          // swap and commit go out with the builder's request, so state 7 never shows
          BUILD: begin
            if (swap) begin
              state <= IDLE;
              build_valid <= 1'b1;
            end
          end

          BEAM: begin
            if (beam_done && !beam_start) begin
              state <= IDLE;
              beam_valid <= 1'b1;
            end
          end

          P_INIT: begin
            if (p_init_done && !p_init) begin
              state <= IDLE;
              p_valid <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // the engine may still be writing P in the cycle of its abort pulse
      if (unit_abort && p_writing) begin
        p_valid <= 1'b0;
      end
    end
  end

endmodule
