module dpd_rls_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        p_init,
  input  logic [2:0]  delta_exp,
  input  logic        run_start,
  input  logic [4:0]  count,
  input  logic [3:0]  s,
  input  logic [3:0]  mu,
  input  logic        abort,
  input  logic        failing,
  input  logic        stop,
  input  logic [3:0]  stop_code,
  input  logic [4:0]  exponent,

  output logic        busy,
  output logic        p_writing,
  output logic        p_init_done,
  output logic        run_done,
  output logic        error,
  output logic [3:0]  error_code,
  output logic [8:0]  update_cycles,
  output logic [3:0]  s_run,
  output logic        flush,
  output logic        recip_start,

  // memory requests, registered
  output logic        snap_rd_en,
  output logic [7:0]  snap_rd_addr,
  output logic        mat_rd_en,
  output logic [6:0]  mat_rd_addr,
  output logic        init_we,
  output logic [6:0]  init_addr,
  output logic [63:0] init_wdata,

  // register operands, one-hot, selected in the read cycle
  output logic [8:0]  read_x_u,
  output logic [8:0]  read_x_d,
  output logic        read_x_xi,
  output logic        read_x_xi_lambda,
  output logic        read_x_lambda,
  output logic        read_y_reciprocal,
  output logic        read_y_inverse_lambda,
  output logic        read_y_lambda,
  output logic [1:0]  read_y_gain,
  output logic [2:0]  read_y_beam,
  output logic        read_y_power_9,
  output logic        read_y_power_22,
  output logic [8:0]  read_preload,

  // descriptor of the op at issue, two cycles after it is formed
  output logic        issue,
  output logic        x_matrix,
  output logic        x_snapshot,
  output logic        x_register,
  output logic        diagonal,
  output logic        y_snapshot,
  output logic        y_register,
  output logic        conj_x,
  output logic        conj_y,
  output logic        negate,
  output logic        first,
  output logic        last,
  output logic [4:0]  shift,
  output logic [9:0]  tag
);

  // operand sources, one-hot
  localparam int X_MATRIX   = 0;
  localparam int X_U        = 1;
  localparam int X_D        = 2;
  localparam int X_XI       = 3;
  localparam int X_XI_LAMBDA = 4;
  localparam int X_SNAPSHOT = 5;
  localparam int X_LAMBDA   = 6;

  localparam int Y_SNAPSHOT = 0;
  localparam int Y_RECIPROCAL = 1;
  localparam int Y_INVERSE_LAMBDA = 2;
  localparam int Y_LAMBDA   = 3;
  localparam int Y_GAIN     = 4;
  localparam int Y_BEAM     = 5;
  localparam int Y_POWER_9  = 6;
  localparam int Y_POWER_22 = 7;

  // result kinds in tag[9:7]
  localparam logic [2:0] TAG_U       = 3'd0;
  localparam logic [2:0] TAG_S       = 3'd1;
  localparam logic [2:0] TAG_XI      = 3'd2;
  localparam logic [2:0] TAG_XI_LAMBDA = 3'd3;
  localparam logic [2:0] TAG_GAIN    = 3'd4;
  localparam logic [2:0] TAG_P       = 3'd5;
  localparam logic [2:0] TAG_D       = 3'd6;
  localparam logic [2:0] TAG_COEF    = 3'd7;

  // Schedule of one update, in cycles from the first op of phase A. An op formed
  // at cycle t reads the memories and its register operands at t + 1, issues at
  // t + 2 and is rounded at t + 8; an op that uses the result may be formed at
  // t + 8.
  localparam logic [7:0] TICK_Q      = 8'd81;
  localparam logic [7:0] TICK_LAMBDA = 8'd90;
  localparam logic [7:0] TICK_E      = 8'd91;
  localparam logic [7:0] TICK_XI     = 8'd92;
  localparam logic [7:0] TICK_START  = 8'd99;
  localparam logic [7:0] TICK_XI_LAMBDA = 8'd108;
  localparam logic [7:0] TICK_GAIN   = 8'd113;
  localparam logic [7:0] TICK_ROWS   = 8'd119;
  localparam logic [7:0] TICK_LAST   = 8'd234;

  // the coefficient update rounds its last op at 16, adds the base at 17 and
  // ends at 18, once a failure of the last coefficient has been seen
  localparam logic [4:0] COEF_LAST   = 5'd18;

  typedef enum logic [1:0] {
    IDLE,
    INIT,
    UPDATE,
    COEF
  } state_t;

  state_t     state;
  logic [7:0] tick;
  logic [4:0] snapshot;
  logic [7:0] snap_base;
  logic [4:0] count_run;
  logic [3:0] mu_run;
  logic [2:0] delta_run;
  logic [3:0] row;
  logic [3:0] col;
  logic [6:0] entry;
  logic [4:0] slot;
  logic       rows_active;
  logic       init_last;

  assign busy = state != IDLE;
  assign init_last = entry == 7'd45;

  // state and counters
  always_ff @(posedge clk) begin
    if (rst || abort || stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (p_init) begin
            state <= INIT;
          end else if (run_start && count == 5'd0) begin
            state <= COEF;
          end else if (run_start) begin
            state <= UPDATE;
          end
        end
        INIT: begin
          if (init_last) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          if (tick == TICK_LAST && snapshot == count_run - 5'd1) begin
            state <= COEF;
          end
        end
        COEF: begin
          if (tick[4:0] == COEF_LAST) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && (p_init || run_start)) begin
      count_run <= count;
      s_run     <= s;
      mu_run    <= mu;
      delta_run <= delta_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE || (state == UPDATE && tick == TICK_LAST)) begin
      tick <= 8'd0;
    end else begin
      tick <= tick + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      snapshot  <= 5'd0;
      snap_base <= 8'd0;
    end else if (state == UPDATE && tick == TICK_LAST) begin
      snapshot  <= snapshot + 5'd1;
      snap_base <= snap_base + 8'd10;
    end
  end

  // row, column and entry walk of phase A, phase D and P initialisation
  logic [4:0] row_slots;

  assign row_slots = 5'd18 - {row, 1'b0};
  assign rows_active = state == UPDATE && tick >= TICK_ROWS && tick <= TICK_ROWS + 8'd107;

  always_ff @(posedge clk) begin
    if (state == IDLE || tick == TICK_LAST || tick == TICK_ROWS - 8'd1) begin
      row   <= 4'd0;
      col   <= 4'd0;
      entry <= 7'd0;
      slot  <= 5'd0;
    end else if (state == INIT) begin
      entry <= entry + 7'd1;
      if (col == 4'd8) begin
        row <= row + 4'd1;
        col <= row + 4'd1;
      end else begin
        col <= col + 4'd1;
      end
    end else if (state == UPDATE && tick < TICK_Q) begin
      if (col == 4'd8) begin
        row   <= row + 4'd1;
        col   <= 4'd0;
        entry <= {3'd0, row + 4'd1};
      end else begin
        col   <= col + 4'd1;
        entry <= (col < row) ? entry + 7'd8 - {3'd0, col} : entry + 7'd1;
      end
    end else if (rows_active) begin
      if (slot == row_slots + 5'd1) begin
        row  <= row + 4'd1;
        col  <= row + 4'd1;
        slot <= 5'd0;
      end else begin
        slot <= slot + 5'd1;
        if (slot != 5'd0 && !slot[0]) begin
          col   <= col + 4'd1;
          entry <= entry + 7'd1;
        end
      end
    end else if (state == UPDATE && tick >= TICK_Q && tick < TICK_Q + 8'd8) begin
      col <= col + 4'd1;
    end else if (state == UPDATE && tick >= TICK_E && tick < TICK_E + 8'd9) begin
      col <= (tick == TICK_E) ? 4'd0 : col + 4'd1;
    end else if (state == COEF) begin
      col <= col + 4'd1;
    end else begin
      col <= 4'd0;
    end
  end

  // ops, formed at the current cycle
  logic       op_valid;
  logic [6:0] op_x;
  logic [3:0] op_x_index;
  logic       op_diagonal;
  logic [7:0] op_y;
  logic [1:0] op_y_index;
  logic       op_conj_x;
  logic       op_conj_y;
  logic       op_negate;
  logic       op_first;
  logic       op_last;
  logic       op_preload;
  logic [4:0] op_shift;
  logic [9:0] op_tag;
  logic       op_snap;
  logic [7:0] op_snap_addr;
  logic       op_mat;
  logic [3:0] gain_row;

  assign gain_row = row + 4'd1;

  always_comb begin
    op_valid     = 1'b0;
    op_x         = '0;
    op_x_index   = col;
    op_diagonal  = 1'b0;
    op_y         = '0;
    op_y_index   = 2'd0;
    op_conj_x    = 1'b0;
    op_conj_y    = 1'b0;
    op_negate    = 1'b0;
    op_first     = 1'b1;
    op_last      = 1'b1;
    op_preload   = 1'b0;
    op_shift     = 5'd6;
    op_tag       = '0;
    op_snap      = 1'b0;
    op_snap_addr = snap_base + {4'd0, col};
    op_mat       = 1'b0;

    if (state == UPDATE && tick < TICK_Q) begin
      // u = P conj(phi), reading the lower triangle as the conjugate
      op_valid    = 1'b1;
      op_mat      = 1'b1;
      op_snap     = 1'b1;
      op_x[X_MATRIX] = 1'b1;
      op_diagonal = col == row;
      op_conj_x   = col < row;
      op_y[Y_SNAPSHOT] = 1'b1;
      op_conj_y   = 1'b1;
      op_first    = col == 4'd0;
      op_last     = col == 4'd8;
      op_tag      = {TAG_U, 2'd0, row, 1'b0};
    end else if (state == UPDATE && tick >= TICK_Q && tick < TICK_LAMBDA) begin
      // phi^T u, real part only
      op_valid    = 1'b1;
      op_snap     = 1'b1;
      op_x[X_U]   = 1'b1;
      op_y[Y_SNAPSHOT] = 1'b1;
      op_first    = tick == TICK_Q;
      op_last     = 1'b0;
      op_shift    = 5'd0;
    end else if (state == UPDATE && tick == TICK_LAMBDA) begin
      op_valid    = 1'b1;
      op_x[X_LAMBDA] = 1'b1;
      op_y[Y_POWER_9] = 1'b1;
      op_first    = 1'b0;
      op_shift    = 5'd0;
      op_tag      = {TAG_S, 7'd0};
    end else if (state == UPDATE && tick == TICK_E) begin
      op_valid    = 1'b1;
      op_snap     = 1'b1;
      op_snap_addr = snap_base + 8'd9;
      op_x[X_SNAPSHOT] = 1'b1;
      op_y[Y_POWER_22] = 1'b1;
      op_last     = 1'b0;
    end else if (state == UPDATE && tick >= TICK_XI && tick < TICK_XI + 8'd9) begin
      // xi = e - phi^T d, with d taken as zero in the first update of a run
      op_valid    = 1'b1;
      op_snap     = 1'b1;
      op_x[X_D]   = snapshot != 5'd0;
      op_y[Y_SNAPSHOT] = 1'b1;
      op_negate   = 1'b1;
      op_first    = 1'b0;
      op_last     = col == 4'd8;
      op_tag      = {TAG_XI, 7'd0};
    end else if (state == UPDATE && tick == TICK_XI_LAMBDA) begin
      op_valid    = 1'b1;
      op_x[X_XI]  = 1'b1;
      op_y[Y_LAMBDA] = 1'b1;
      op_shift    = 5'd19;
      op_tag      = {TAG_XI_LAMBDA, 7'd0};
    end else if (state == UPDATE && tick == TICK_GAIN) begin
      op_valid    = 1'b1;
      op_x[X_U]   = 1'b1;
      op_x_index  = 4'd0;
      op_y[Y_RECIPROCAL] = 1'b1;
      op_shift    = 5'd15 + exponent;
      op_tag      = {TAG_GAIN, 6'd0, 1'b0};
    end else if (rows_active) begin
      if (slot == 5'd0) begin
        // gain of the next row, ahead of its first use
        op_valid    = row != 4'd8;
        op_x[X_U]   = 1'b1;
        op_x_index  = gain_row;
        op_y[Y_RECIPROCAL] = 1'b1;
        op_shift    = 5'd15 + exponent;
        op_tag      = {TAG_GAIN, 6'd0, gain_row[0]};
      end else if (slot == row_slots + 5'd1) begin
        // d = d + (k / lambda)(lambda xi)
        op_valid    = 1'b1;
        op_x[X_XI_LAMBDA] = 1'b1;
        op_x_index  = row;
        op_y[Y_GAIN] = 1'b1;
        op_y_index  = {1'b0, row[0]};
        op_preload  = snapshot != 5'd0;
        op_shift    = 5'd16;
        op_tag      = {TAG_D, 2'd0, row, 1'b0};
      end else if (slot[0]) begin
        // L P, first of the two products of a new entry
        op_valid    = 1'b1;
        op_mat      = 1'b1;
        op_x[X_MATRIX] = 1'b1;
        op_diagonal = col == row;
        op_y[Y_INVERSE_LAMBDA] = 1'b1;
        op_last     = 1'b0;
        op_shift    = 5'd16;
      end else begin
        // - (k / lambda) conj(u)
        op_valid    = 1'b1;
        op_x[X_U]   = 1'b1;
        op_conj_x   = 1'b1;
        op_y[Y_GAIN] = 1'b1;
        op_y_index  = {1'b0, row[0]};
        op_negate   = 1'b1;
        op_first    = 1'b0;
        op_shift    = 5'd16;
        op_tag      = {TAG_P, entry[5:0], col == row};
      end
    end else if (state == COEF && tick < 8'd9) begin
      // - b_k d
      op_valid    = 1'b1;
      op_x[X_D]   = count_run != 5'd0;
      op_y[Y_BEAM] = 1'b1;
      op_y_index  = (col > 4'd5) ? 2'd2 : (col > 4'd2) ? 2'd1 : 2'd0;
      op_negate   = 1'b1;
      op_shift    = 5'd11 + {1'b0, mu_run};
      op_tag      = {TAG_COEF, 2'd0, col, 1'b0};
    end
  end

  // read cycle and issue cycle; an empty slot selects no operand, so its
  // products are zero
  logic       read_valid;
  logic       read_x_matrix;
  logic       read_x_snapshot;
  logic       read_x_register;
  logic       read_diagonal;
  logic       read_y_snapshot;
  logic       read_y_register;
  logic       read_conj_x;
  logic       read_conj_y;
  logic       read_negate;
  logic       read_first;
  logic       read_last;
  logic [4:0] read_shift;
  logic [9:0] read_tag;
  logic [8:0] entry_onehot;

  assign flush = rst || abort || stop;
  assign entry_onehot = 9'd1 << op_x_index;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid <= 1'b0;
      issue      <= 1'b0;
      snap_rd_en <= 1'b0;
      mat_rd_en  <= 1'b0;
    end else begin
      read_valid <= op_valid;
      issue      <= read_valid;
      snap_rd_en <= op_snap;
      mat_rd_en  <= op_mat;
    end
  end

  always_ff @(posedge clk) begin
    snap_rd_addr          <= op_snap_addr;
    mat_rd_addr           <= entry;
    read_x_u              <= (op_valid && op_x[X_U]) ? entry_onehot : 9'd0;
    read_x_d              <= (op_valid && op_x[X_D]) ? entry_onehot : 9'd0;
    read_x_xi             <= op_valid && op_x[X_XI];
    read_x_xi_lambda      <= op_valid && op_x[X_XI_LAMBDA];
    read_x_lambda         <= op_valid && op_x[X_LAMBDA];
    read_preload          <= (op_valid && op_preload) ? entry_onehot : 9'd0;
    read_y_reciprocal     <= op_y[Y_RECIPROCAL];
    read_y_inverse_lambda <= op_y[Y_INVERSE_LAMBDA];
    read_y_lambda         <= op_y[Y_LAMBDA];
    read_y_gain           <= op_y[Y_GAIN] ? 2'd1 << op_y_index[0] : 2'd0;
    read_y_beam           <= op_y[Y_BEAM] ? 3'd1 << op_y_index : 3'd0;
    read_y_power_9        <= op_y[Y_POWER_9];
    read_y_power_22       <= op_y[Y_POWER_22];
    read_x_matrix         <= op_valid && op_x[X_MATRIX];
    read_x_snapshot       <= op_valid && op_x[X_SNAPSHOT];
    read_x_register       <= op_valid;
    read_diagonal         <= op_diagonal;
    read_y_snapshot       <= op_y[Y_SNAPSHOT];
    read_y_register       <= ~op_y[Y_SNAPSHOT];
    read_conj_x           <= op_conj_x;
    read_conj_y           <= op_conj_y;
    read_negate           <= op_negate;
    read_first            <= op_valid & op_first;
    read_last             <= op_last;
    read_shift            <= op_shift;
    read_tag              <= op_tag;
    x_matrix              <= read_x_matrix;
    x_snapshot            <= read_x_snapshot;
    x_register            <= read_x_register;
    diagonal              <= read_diagonal;
    y_snapshot            <= read_y_snapshot;
    y_register            <= read_y_register;
    conj_x                <= read_conj_x;
    conj_y                <= read_conj_y;
    negate                <= read_negate;
    first                 <= read_first;
    last                  <= read_last;
    shift                 <= read_shift;
    tag                   <= read_tag;
  end

  // P initialisation: 2^delta_exp I, one entry a cycle
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      init_we <= 1'b0;
    end else begin
      init_we <= state == INIT && !init_last;
    end
  end

  always_ff @(posedge clk) begin
    init_addr  <= entry;
    init_wdata <= (col == row) ? 64'd1 << (6'd54 + {3'd0, delta_run}) : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      recip_start <= 1'b0;
    end else begin
      recip_start <= state == UPDATE && tick == TICK_START - 8'd1;
    end
  end
  assign p_writing = state == INIT || init_we || (state == UPDATE && tick >= TICK_GAIN);

  // completion, errors and the longest update
  always_ff @(posedge clk) begin
    if (rst) begin
      run_done    <= 1'b0;
      p_init_done <= 1'b0;
      error       <= 1'b0;
      error_code  <= 4'd0;
    end else begin
      run_done    <= (stop && !abort && busy) || (state == COEF && tick[4:0] == COEF_LAST && !abort);
      p_init_done <= state == INIT && init_last && !abort;
      if (state == IDLE && (p_init || run_start)) begin
        error      <= 1'b0;
        error_code <= 4'd0;
      end else if (stop && busy && !abort) begin
        error      <= 1'b1;
        error_code <= stop_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_cycles <= 9'd0;
    end else if (state == IDLE && run_start) begin
      update_cycles <= 9'd0;
    end else if (state == UPDATE && tick == TICK_LAST && !failing && !stop && !abort) begin
      if ({1'b0, tick} + 9'd1 > update_cycles) begin
        update_cycles <= {1'b0, tick} + 9'd1;
      end
    end
  end

endmodule
