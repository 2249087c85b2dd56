module dpd_regressor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beam_start,
  input  logic        page,
  input  logic        snap_start,
  input  logic        abort,
  input  logic [7:0]  first_word,
  input  logic [7:0]  stride,
  input  logic [4:0]  count,
  input  logic [15:0] g_re,
  input  logic [15:0] g_im,
  output logic        busy,
  output logic        beam_done,
  output logic        snap_done,
  output logic [15:0] saturated,

  output logic [23:0] b1_re,
  output logic [23:0] b1_im,
  output logic [23:0] b3_re,
  output logic [23:0] b3_im,
  output logic [23:0] b5_re,
  output logic [23:0] b5_im,

  // capture memory reads
  output logic        cap_rd_en,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_rd_data,

  // snapshot memory reads by the RLS engine
  input  logic        snap_rd_en,
  input  logic [7:0]  snap_rd_addr,
  output logic [63:0] snap_rd_data,

  // path memory access from the bridge
  input  logic        path_en,
  input  logic        path_we,
  input  logic [6:0]  path_addr,
  input  logic [63:0] path_wdata,
  output logic [63:0] path_rdata,

  // snapshot memory access from the bridge
  input  logic        snapmem_en,
  input  logic        snapmem_we,
  input  logic [7:0]  snapmem_addr,
  input  logic [63:0] snapmem_wdata,
  output logic [63:0] snapmem_rdata
);

  localparam logic [4:0] LAST_GROUP = 5'd21;
  localparam logic [4:0] DRAIN_STEP = 5'd6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_BEAM,
    STATE_SNAPSHOT,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_POWER,
    OP_COUPLING,
    OP_SUM1,
    OP_QUINTIC,
    OP_SUM3,
    OP_SUM5,
    OP_FLUSH,
    OP_CUBIC,
    OP_PHI1,
    OP_PHI3,
    OP_PHI5,
    OP_ERROR
  } op_t;

  typedef struct packed {
    logic       read;
    op_t        op;
    logic [1:0] slot;
    logic [3:0] coefficient;
  } step_t;

  // a operand sources
  localparam int A_HI    = 0;
  localparam int A_LO    = 3;
  localparam int A_POWER = 6;
  localparam int A_B1    = 9;
  localparam int A_B3    = 10;
  localparam int A_B5    = 11;
  localparam int A_GAIN  = 12;

  // b operand sources
  localparam int B_HI      = 0;
  localparam int B_CUBIC   = 3;
  localparam int B_QUINTIC = 6;
  localparam int B_LO      = 9;

  function automatic step_t step_entry(logic read, op_t op, logic [1:0] slot, logic [3:0] coefficient);
    step_t entry;
    entry.read        = read;
    entry.op          = op;
    entry.slot        = slot;
    entry.coefficient = coefficient;
    return entry;
  endfunction

  // one pass over the page for each beam factor, so that one accumulator serves all three
  function automatic step_t beam_step(logic [1:0] pass, logic [4:0] step);
    step_t entry;
    entry = step_entry(1'b0, OP_NONE, 2'd0, 4'd0);
    if (step <= 5'd2) begin
      entry.read = 1'b1;
      entry.slot = step[1:0];
    end
    case (pass)
      2'd0: begin
        case (step)
          5'd3:    entry = step_entry(1'b0, OP_SUM1, 2'd0, 4'd0);
          5'd4:    entry = step_entry(1'b0, OP_SUM1, 2'd1, 4'd0);
          5'd5:    entry = step_entry(1'b0, OP_SUM1, 2'd2, 4'd0);
          default: begin
          end
        endcase
      end
      2'd1: begin
        case (step)
          5'd3:    entry = step_entry(1'b0, OP_POWER, 2'd0, 4'd0);
          5'd4:    entry = step_entry(1'b0, OP_POWER, 2'd1, 4'd0);
          5'd5:    entry = step_entry(1'b0, OP_POWER, 2'd2, 4'd0);
          5'd6:    entry = step_entry(1'b0, OP_COUPLING, 2'd0, 4'd0);
          5'd7:    entry = step_entry(1'b0, OP_COUPLING, 2'd1, 4'd0);
          5'd8:    entry = step_entry(1'b0, OP_COUPLING, 2'd2, 4'd0);
          5'd11:   entry = step_entry(1'b0, OP_SUM3, 2'd0, 4'd0);
          5'd12:   entry = step_entry(1'b0, OP_SUM3, 2'd1, 4'd0);
          5'd13:   entry = step_entry(1'b0, OP_SUM3, 2'd2, 4'd0);
          default: begin
          end
        endcase
      end
      default: begin
        case (step)
          5'd3:    entry = step_entry(1'b0, OP_POWER, 2'd0, 4'd0);
          5'd4:    entry = step_entry(1'b0, OP_POWER, 2'd1, 4'd0);
          5'd5:    entry = step_entry(1'b0, OP_POWER, 2'd2, 4'd0);
          5'd6:    entry = step_entry(1'b0, OP_COUPLING, 2'd0, 4'd0);
          5'd7:    entry = step_entry(1'b0, OP_COUPLING, 2'd1, 4'd0);
          5'd8:    entry = step_entry(1'b0, OP_COUPLING, 2'd2, 4'd0);
          5'd11:   entry = step_entry(1'b0, OP_QUINTIC, 2'd0, 4'd0);
          5'd12:   entry = step_entry(1'b0, OP_QUINTIC, 2'd1, 4'd0);
          5'd13:   entry = step_entry(1'b0, OP_QUINTIC, 2'd2, 4'd0);
          5'd16:   entry = step_entry(1'b0, OP_SUM5, 2'd0, 4'd0);
          5'd17:   entry = step_entry(1'b0, OP_SUM5, 2'd1, 4'd0);
          5'd18:   entry = step_entry(1'b0, OP_SUM5, 2'd2, 4'd0);
          default: begin
          end
        endcase
      end
    endcase
    return entry;
  endfunction

  function automatic step_t snapshot_step(logic [4:0] step);
    step_t entry;
    case (step)
      5'd0:    entry = step_entry(1'b1, OP_NONE, 2'd0, 4'd0);
      5'd1:    entry = step_entry(1'b1, OP_NONE, 2'd1, 4'd0);
      5'd2:    entry = step_entry(1'b1, OP_NONE, 2'd2, 4'd0);
      5'd3:    entry = step_entry(1'b0, OP_POWER, 2'd0, 4'd0);
      5'd4:    entry = step_entry(1'b0, OP_POWER, 2'd1, 4'd0);
      5'd5:    entry = step_entry(1'b0, OP_POWER, 2'd2, 4'd0);
      5'd6:    entry = step_entry(1'b0, OP_PHI1, 2'd0, 4'd0);
      5'd7:    entry = step_entry(1'b0, OP_PHI1, 2'd1, 4'd1);
      5'd8:    entry = step_entry(1'b0, OP_CUBIC, 2'd0, 4'd0);
      5'd9:    entry = step_entry(1'b0, OP_CUBIC, 2'd1, 4'd0);
      5'd10:   entry = step_entry(1'b0, OP_CUBIC, 2'd2, 4'd0);
      5'd11:   entry = step_entry(1'b0, OP_PHI1, 2'd2, 4'd2);
      5'd12:   entry = step_entry(1'b0, OP_ERROR, 2'd0, 4'd9);
      5'd13:   entry = step_entry(1'b0, OP_QUINTIC, 2'd0, 4'd0);
      5'd14:   entry = step_entry(1'b0, OP_QUINTIC, 2'd1, 4'd0);
      5'd15:   entry = step_entry(1'b0, OP_QUINTIC, 2'd2, 4'd0);
      5'd16:   entry = step_entry(1'b0, OP_PHI3, 2'd0, 4'd3);
      5'd17:   entry = step_entry(1'b0, OP_PHI3, 2'd1, 4'd4);
      5'd18:   entry = step_entry(1'b0, OP_PHI3, 2'd2, 4'd5);
      5'd19:   entry = step_entry(1'b0, OP_PHI5, 2'd0, 4'd6);
      5'd20:   entry = step_entry(1'b0, OP_PHI5, 2'd1, 4'd7);
      5'd21:   entry = step_entry(1'b0, OP_PHI5, 2'd2, 4'd8);
      default: entry = step_entry(1'b0, OP_NONE, 2'd0, 4'd0);
    endcase
    return entry;
  endfunction

  // unit clock, enabled by a copy of busy that drives nothing else
  logic gated_clk;
  logic gate_busy;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_busy | beam_start | snap_start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // command state
  state_t      state;
  logic        beam_command;
  logic [1:0]  pass;
  logic [4:0]  step;
  logic [4:0]  last_step;
  logic [4:0]  frame;
  logic        page_latched;
  logic [6:0]  element;
  logic [7:0]  word;
  logic [7:0]  base;
  logic [7:0]  stride_latched;
  logic [4:0]  count_latched;
  logic [15:0] gain_re;
  logic [15:0] gain_im;
  logic        issuing;
  logic        last_frame;
  logic        drained;
  step_t       schedule;

  assign busy      = (state != STATE_IDLE);
  assign beam_done = (state == STATE_FINISH) & beam_command;
  assign snap_done = (state == STATE_FINISH) & ~beam_command;

  assign issuing    = (state == STATE_BEAM) | (state == STATE_SNAPSHOT);
  assign last_frame = beam_command ? (frame == LAST_GROUP) : (frame == count_latched - 5'd1);
  assign drained    = (state == STATE_DRAIN) & (step == DRAIN_STEP);
  assign schedule   = beam_command ? beam_step(pass, step) : snapshot_step(step);

  always_comb begin
    case ({beam_command, pass})
      3'b100:  last_step = 5'd5;
      3'b101:  last_step = 5'd13;
      3'b110:  last_step = 5'd18;
      default: last_step = 5'd21;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      gate_busy <= 1'b0;
    end else begin
      gate_busy <= busy ? (state != STATE_FINISH) : (beam_start | snap_start);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state        <= STATE_IDLE;
      beam_command <= 1'b0;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (beam_start) begin
            state        <= STATE_BEAM;
            beam_command <= 1'b1;
          end else if (snap_start) begin
            state        <= STATE_SNAPSHOT;
            beam_command <= 1'b0;
          end
        end
        STATE_BEAM, STATE_SNAPSHOT: begin
          if (step == last_step && last_frame) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained && beam_command && pass != 2'd2) begin
            state <= STATE_BEAM;
          end else if (drained) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // steps, frames and latched settings
  always_ff @(posedge gated_clk) begin
    if (state == STATE_IDLE) begin
      pass    <= '0;
      step    <= '0;
      frame   <= '0;
      element <= '0;
      base    <= '0;
      if (beam_start) begin
        page_latched <= page;
      end else if (snap_start) begin
        word <= first_word;
      end
    end else if (issuing) begin
      if (schedule.read) begin
        element <= element + 7'd1;
      end
      if (step == last_step) begin
        step  <= '0;
        frame <= frame + 5'd1;
        word  <= word + stride_latched;
        base  <= base + 8'd10;
      end else begin
        step <= step + 5'd1;
      end
    end else if (drained) begin
      pass    <= pass + 2'd1;
      step    <= '0;
      frame   <= '0;
      element <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // snapshot settings, held for the command
  logic settings_clk;

  dpd_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      ((snap_start & ~gate_busy) | rst),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    stride_latched <= stride;
    count_latched  <= count;
    gain_re        <= g_re;
    gain_im        <= g_im;
  end

  // memory reads
  logic       path_read;
  logic [6:0] path_read_addr;
  logic [1:0] read_valid;
  logic [1:0] read_zero;
  logic [1:0] read_path;
  logic [1:0][1:0] read_slot;

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      path_read  <= 1'b0;
      cap_rd_en  <= 1'b0;
      read_valid <= '0;
    end else begin
      path_read  <= issuing & schedule.read & beam_command & ~element[6];
      cap_rd_en  <= issuing & schedule.read & ~beam_command;
      read_valid <= {read_valid[0], issuing & schedule.read};
    end
    path_read_addr <= {page_latched, element[5:0]};
    cap_rd_addr    <= (step == 5'd0) ? word : cap_rd_addr - 8'd1;
    read_zero      <= {read_zero[0], beam_command & element[6]};
    read_path      <= {read_path[0], beam_command};
    read_slot[0]   <= schedule.slot;
    read_slot[1]   <= read_slot[0];
  end

  // operand slots: transmit or weight in [63:32], observation or coupling in [31:0]
  logic [2:0][63:0] slot_word;
  logic [63:0] read_word;
  logic [63:0] path_read_data;

  assign read_word = read_path[1] ? path_read_data : cap_rd_data;

  always_ff @(posedge gated_clk) begin
    if (read_valid[1]) begin
      slot_word[read_slot[1]] <= read_zero[1] ? '0 : read_word;
    end
  end

  // issue stage
  op_t         issue_op;
  logic [1:0]  issue_slot;
  logic [7:0]  issue_addr;
  logic [12:0] select_a;
  logic [9:0]  select_b;
  logic        issue_conjugate;
  logic        issue_subtract;
  logic [4:0]  issue_shift;
  logic [12:0] next_select_a;
  logic [9:0]  next_select_b;
  logic [4:0]  next_shift;

  op_t schedule_op;
  int  slot;

  assign schedule_op = schedule.op;
  assign slot        = int'(schedule.slot);

  always_comb begin
    next_select_a = '0;
    next_select_b = '0;
    next_shift    = 5'd0;
    case (schedule_op)
      OP_POWER: begin
        next_select_a[A_HI + slot] = 1'b1;
        next_select_b[B_HI + slot] = 1'b1;
        next_shift = 5'd9;
      end
      OP_COUPLING: begin
        next_select_a[A_LO + slot] = 1'b1;
        next_select_b[B_HI + slot] = 1'b1;
        next_shift = 5'd9;
      end
      OP_SUM1: begin
        next_select_a[A_LO + slot] = 1'b1;
        next_select_b[B_HI + slot] = 1'b1;
        next_shift = 5'd0;
      end
      OP_QUINTIC: begin
        next_select_a[A_POWER + slot] = 1'b1;
        next_select_b[B_CUBIC + slot] = 1'b1;
        next_shift = 5'd22;
      end
      OP_SUM3: begin
        next_select_a[A_POWER + slot] = 1'b1;
        next_select_b[B_CUBIC + slot] = 1'b1;
        next_shift = 5'd12;
      end
      OP_SUM5: begin
        next_select_a[A_POWER + slot]   = 1'b1;
        next_select_b[B_QUINTIC + slot] = 1'b1;
        next_shift = 5'd11;
      end
      OP_CUBIC: begin
        next_select_a[A_POWER + slot] = 1'b1;
        next_select_b[B_HI + slot]    = 1'b1;
        next_shift = 5'd15;
      end
      OP_PHI1: begin
        next_select_a[A_B1] = 1'b1;
        next_select_b[B_HI + slot] = 1'b1;
        next_shift = 5'd18;
      end
      OP_PHI3: begin
        next_select_a[A_B3] = 1'b1;
        next_select_b[B_CUBIC + slot] = 1'b1;
        next_shift = 5'd24;
      end
      OP_PHI5: begin
        next_select_a[A_B5] = 1'b1;
        next_select_b[B_QUINTIC + slot] = 1'b1;
        next_shift = 5'd23;
      end
      OP_ERROR: begin
        next_select_a[A_GAIN] = 1'b1;
        next_select_b[B_LO]   = 1'b1;
        next_shift = 5'd12;
      end
      default: begin
      end
    endcase
  end

  // a zero term after the last one of a pass moves the pending carries into the high halves
  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      issue_op <= OP_NONE;
    end else if (issuing) begin
      issue_op <= schedule.op;
    end else if (state == STATE_DRAIN && step == 5'd0 && beam_command) begin
      issue_op <= OP_FLUSH;
    end else begin
      issue_op <= OP_NONE;
    end
    issue_slot      <= schedule.slot;
    issue_addr      <= base + 8'(schedule.coefficient);
    select_a        <= next_select_a;
    select_b        <= next_select_b;
    issue_conjugate <= (schedule.op == OP_POWER);
    issue_subtract  <= (schedule.op == OP_ERROR);
    issue_shift     <= next_shift;
  end

  // operand sources
  logic [2:0][23:0] power_term;
  logic [2:0][23:0] cubic_re;
  logic [2:0][23:0] cubic_im;
  logic [2:0][23:0] quintic_re;
  logic [2:0][23:0] quintic_im;
  logic [23:0] source_a_re  [13];
  logic [23:0] source_a_im  [13];
  logic [23:0] source_b_re  [10];
  logic [23:0] source_b_im  [10];
  logic [23:0] operand_a_re;
  logic [23:0] operand_a_im;
  logic [23:0] operand_b_re;
  logic [23:0] operand_b_im;

  for (genvar m = 0; m < 3; m++) begin : g_sources
    assign source_a_re[A_HI + m]      = 24'(signed'(slot_word[m][63:48]));
    assign source_a_im[A_HI + m]      = 24'(signed'(slot_word[m][47:32]));
    assign source_a_re[A_LO + m]      = 24'(signed'(slot_word[m][31:16]));
    assign source_a_im[A_LO + m]      = 24'(signed'(slot_word[m][15:0]));
    assign source_a_re[A_POWER + m]   = power_term[m];
    assign source_a_im[A_POWER + m]   = '0;
    assign source_b_re[B_HI + m]      = 24'(signed'(slot_word[m][63:48]));
    assign source_b_im[B_HI + m]      = 24'(signed'(slot_word[m][47:32]));
    assign source_b_re[B_CUBIC + m]   = cubic_re[m];
    assign source_b_im[B_CUBIC + m]   = cubic_im[m];
    assign source_b_re[B_QUINTIC + m] = quintic_re[m];
    assign source_b_im[B_QUINTIC + m] = quintic_im[m];
  end

  assign source_a_re[A_B1]   = b1_re;
  assign source_a_im[A_B1]   = b1_im;
  assign source_a_re[A_B3]   = b3_re;
  assign source_a_im[A_B3]   = b3_im;
  assign source_a_re[A_B5]   = b5_re;
  assign source_a_im[A_B5]   = b5_im;
  assign source_a_re[A_GAIN] = 24'(signed'(gain_re));
  assign source_a_im[A_GAIN] = 24'(signed'(gain_im));
  assign source_b_re[B_LO]   = 24'(signed'(slot_word[0][31:16]));
  assign source_b_im[B_LO]   = 24'(signed'(slot_word[0][15:0]));

  always_comb begin
    operand_a_re = '0;
    operand_a_im = '0;
    operand_b_re = '0;
    operand_b_im = '0;
    for (int i = 0; i < 13; i++) begin
      operand_a_re |= source_a_re[i] & {24{select_a[i]}};
      operand_a_im |= source_a_im[i] & {24{select_a[i]}};
    end
    for (int i = 0; i < 10; i++) begin
      operand_b_re |= source_b_re[i] & {24{select_b[i]}};
      operand_b_im |= source_b_im[i] & {24{select_b[i]}};
    end
  end

  // shared complex multiplier
  logic [35:0] result_re;
  logic [35:0] result_im;

  dpd_regressor_multiplier u_multiplier (
    .clk           (gated_clk),
    .a_re          (operand_a_re),
    .a_im          (operand_a_im),
    .b_re          (operand_b_re),
    .b_im          (operand_b_im),
    .conjugate     (issue_conjugate),
    .subtract      (issue_subtract),
    .subtrahend_re (slot_word[0][63:48]),
    .subtrahend_im (slot_word[0][47:32]),
    .shift         (issue_shift),
    .result_re     (result_re),
    .result_im     (result_im)
  );

  // destination tags, aligned with the multiplier stages
  op_t [2:0]       tag_op;
  logic [2:0][1:0] tag_slot;
  logic [3:0][7:0] tag_addr;

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      for (int i = 0; i < 3; i++) begin
        tag_op[i] <= OP_NONE;
      end
    end else begin
      tag_op[0] <= issue_op;
      tag_op[1] <= tag_op[0];
      tag_op[2] <= tag_op[1];
    end
    tag_slot[0] <= issue_slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
    tag_addr[0] <= issue_addr;
    for (int i = 1; i < 4; i++) begin
      tag_addr[i] <= tag_addr[i-1];
    end
  end

  // destination enables, decoded one stage ahead
  logic [2:0] write_power;
  logic [2:0] write_cubic;
  logic [2:0] write_quintic;
  logic       accumulate;
  logic       snapshot_write;

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      write_power    <= '0;
      write_cubic    <= '0;
      write_quintic  <= '0;
      accumulate     <= 1'b0;
      snapshot_write <= 1'b0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        write_power[m]   <= (tag_slot[2] == 2'(m)) & (tag_op[2] == OP_POWER);
        write_cubic[m]   <= (tag_slot[2] == 2'(m)) & ((tag_op[2] == OP_COUPLING) | (tag_op[2] == OP_CUBIC));
        write_quintic[m] <= (tag_slot[2] == 2'(m)) & (tag_op[2] == OP_QUINTIC);
      end
      accumulate     <= (tag_op[2] == OP_SUM1) | (tag_op[2] == OP_SUM3) | (tag_op[2] == OP_SUM5)
                    | (tag_op[2] == OP_FLUSH);
      snapshot_write <= (tag_op[2] == OP_PHI1) | (tag_op[2] == OP_PHI3)
                      | (tag_op[2] == OP_PHI5) | (tag_op[2] == OP_ERROR);
    end
  end

  // temporaries
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 3; m++) begin
      if (write_power[m]) begin
        power_term[m] <= result_re[23:0];
      end
      if (write_cubic[m]) begin
        cubic_re[m] <= result_re[23:0];
        cubic_im[m] <= result_im[23:0];
      end
      if (write_quintic[m]) begin
        quintic_re[m] <= result_re[23:0];
        quintic_im[m] <= result_im[23:0];
      end
    end
  end

  // beam-factor accumulator
  // the sum is kept as two halves and a pending carry into the high half,
  // so that a term can be added every cycle with short adders
  logic [20:0] sum_low_re;
  logic [20:0] sum_low_im;
  logic [20:0] sum_high_re;
  logic [20:0] sum_high_im;
  logic        sum_carry_re;
  logic        sum_carry_im;
  logic [41:0] term_re;
  logic [41:0] term_im;
  logic [21:0] next_low_re;
  logic [21:0] next_low_im;

  assign term_re     = 42'(signed'(result_re));
  assign term_im     = 42'(signed'(result_im));
  assign next_low_re = 22'(sum_low_re) + 22'(term_re[20:0]);
  assign next_low_im = 22'(sum_low_im) + 22'(term_im[20:0]);

  // own gate for the accumulator, which is cleared early in every pass
  logic sum_clk;
  logic sum_clear;

  always_ff @(posedge gated_clk) begin
    sum_clear <= issuing & (frame == 5'd0) & (step == 5'd0);
  end

  dpd_clock_gate u_sum_clock_gate (
    .clk         (clk),
    .enable      (accumulate | sum_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // the sum starts at one half of its final step, so that rounding needs no adder
  always_ff @(posedge sum_clk) begin
    if (sum_clear) begin
      sum_low_re   <= 21'h800;
      sum_low_im   <= 21'h800;
      sum_high_re  <= '0;
      sum_high_im  <= '0;
      sum_carry_re <= 1'b0;
      sum_carry_im <= 1'b0;
    end else begin
      sum_low_re   <= next_low_re[20:0];
      sum_low_im   <= next_low_im[20:0];
      sum_high_re  <= sum_high_re + term_re[41:21] + 21'(sum_carry_re);
      sum_high_im  <= sum_high_im + term_im[41:21] + 21'(sum_carry_im);
      sum_carry_re <= next_low_re[21];
      sum_carry_im <= next_low_im[21];
    end
  end

  // beam factors
  function automatic logic [23:0] beam_factor(logic [20:0] high, logic [20:0] low);
    logic [29:0] value;
    value = {high, low[20:12]};
    if (low[11:0] == '0) begin
      value[0] = 1'b0;
    end
    if (value[29:23] != {7{value[23]}}) begin
      return value[29] ? 24'h800000 : 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  logic [23:0] factor_re;
  logic [23:0] factor_im;
  logic [23:0] staged_b1_re;
  logic [23:0] staged_b1_im;
  logic [23:0] staged_b3_re;
  logic [23:0] staged_b3_im;

  assign factor_re = beam_factor(sum_high_re, sum_low_re);
  assign factor_im = beam_factor(sum_high_im, sum_low_im);

  // b1 and b3 wait for the last pass, so that an aborted command leaves all three factors unchanged
  logic load_b1;
  logic load_b3;
  logic load_b5;
  logic ending_pass;

  assign ending_pass = (state == STATE_DRAIN) & (step == DRAIN_STEP - 5'd1) & beam_command;

  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      load_b1 <= 1'b0;
      load_b3 <= 1'b0;
      load_b5 <= 1'b0;
    end else begin
      load_b1 <= ending_pass & (pass == 2'd0);
      load_b3 <= ending_pass & (pass == 2'd1);
      load_b5 <= ending_pass & (pass == 2'd2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_b1) begin
      staged_b1_re <= factor_re;
      staged_b1_im <= factor_im;
    end
    if (load_b3) begin
      staged_b3_re <= factor_re;
      staged_b3_im <= factor_im;
    end
  end

  logic beam_clk;

  dpd_clock_gate u_beam_clock_gate (
    .clk         (clk),
    .enable      (load_b5 | rst),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    if (rst) begin
      b1_re <= '0;
      b1_im <= '0;
      b3_re <= '0;
      b3_im <= '0;
      b5_re <= '0;
      b5_im <= '0;
    end else begin
      b1_re <= staged_b1_re;
      b1_im <= staged_b1_im;
      b3_re <= staged_b3_re;
      b3_im <= staged_b3_im;
      b5_re <= factor_re;
      b5_im <= factor_im;
    end
  end

  // snapshot words and saturation count
  logic        overflow_re;
  logic        overflow_im;
  logic [17:0] clamped_re;
  logic [17:0] clamped_im;
  logic [63:0] snapshot_data;

  assign overflow_re    = (result_re[35:17] != {19{result_re[17]}});
  assign overflow_im    = (result_im[35:17] != {19{result_im[17]}});
  assign clamped_re     = overflow_re ? {result_re[35], {17{~result_re[35]}}} : result_re[17:0];
  assign clamped_im     = overflow_im ? {result_im[35], {17{~result_im[35]}}} : result_im[17:0];
  assign snapshot_data  = {32'(signed'(clamped_re)), 32'(signed'(clamped_im))};

  always_ff @(posedge gated_clk) begin
    if (rst | (state == STATE_IDLE && snap_start)) begin
      saturated <= '0;
    end else if (snapshot_write) begin
      saturated <= saturated + 16'(overflow_re) + 16'(overflow_im);
    end
  end

  // path memory, bridge while idle
  dpd_sram_128x64 u_path_mem (
    .clk   (clk),
    .ce    (busy ? path_read : path_en),
    .we    (~busy & path_we),
    .addr  (busy ? path_read_addr : path_addr),
    .wdata (path_wdata),
    .rdata (path_read_data)
  );

  assign path_rdata = path_read_data;

  // snapshot memory, bridge or RLS engine while idle
  // write data are steered by the bridge's write strobe, as in the capture memory, to keep the load on busy small
  logic [63:0] snapshot_read_data;
  logic        snapshot_ce;
  logic        snapshot_we;
  logic [7:0]  snapshot_addr;
  logic [63:0] snapshot_wdata;

  assign snapshot_ce    = busy ? snapshot_write : (snapmem_en | snap_rd_en);
  assign snapshot_we    = busy | (snapmem_en & snapmem_we);
  assign snapshot_addr  = busy ? tag_addr[3] : (snapmem_en ? snapmem_addr : snap_rd_addr);
  assign snapshot_wdata = (snapmem_en & snapmem_we) ? snapmem_wdata : snapshot_data;

  dpd_sram_256x64 u_snapshot_mem (
    .clk   (clk),
    .ce    (snapshot_ce),
    .we    (snapshot_we),
    .addr  (snapshot_addr),
    .wdata (snapshot_wdata),
    .rdata (snapshot_read_data)
  );

  assign snap_rd_data  = snapshot_read_data;
  assign snapmem_rdata = snapshot_read_data;

endmodule
