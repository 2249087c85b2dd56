module dpd_rls (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        p_init,
  input  logic [2:0]  delta_exp,
  input  logic        run_start,
  input  logic [4:0]  count,
  input  logic [3:0]  s,
  input  logic [3:0]  mu,
  input  logic        base_identity,
  input  logic        abort,
  output logic        busy,
  output logic        p_writing,
  output logic        p_init_done,
  output logic        run_done,
  output logic        error,
  output logic [3:0]  error_code,
  output logic [8:0]  update_cycles,

  input  logic [23:0] b1_re,
  input  logic [23:0] b1_im,
  input  logic [23:0] b3_re,
  input  logic [23:0] b3_im,
  input  logic [23:0] b5_re,
  input  logic [23:0] b5_im,

  // snapshot memory reads
  output logic        snap_rd_en,
  output logic [7:0]  snap_rd_addr,
  input  logic [63:0] snap_rd_data,

  // matrix memory access from the bridge
  input  logic        mat_en,
  input  logic        mat_we,
  input  logic [6:0]  mat_addr,
  input  logic [63:0] mat_wdata,
  output logic [63:0] mat_rdata,

  // coefficients: a takes a' on commit
  input  logic        commit,
  input  logic [3:0]  shadow_sel,
  output logic [23:0] shadow_re,
  output logic [23:0] shadow_im,
  input  logic [3:0]  coef_sel,
  output logic [23:0] coef_re,
  output logic [23:0] coef_im
);

  // clocks: the engine runs while busy, the committed set only on commit
  logic engine_clk;
  logic commit_clk;
  logic engine_enable;
  logic busy_engine;
  logic run_done_engine;
  logic p_init_done_engine;

  assign engine_enable = rst | run_start | p_init | busy_engine | run_done_engine | p_init_done_engine;

  dpd_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  dpd_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // sequencing
  logic        overflow;
  logic        failing;
  logic        stop;
  logic [3:0]  stop_code;
  logic [3:0]  s_run;
  logic        flush;
  logic        recip_start;
  logic        mat_rd_en;
  logic [6:0]  mat_rd_addr;
  logic        init_we;
  logic [6:0]  init_addr;
  logic [63:0] init_wdata;
  logic [8:0]  read_x_u;
  logic [8:0]  read_x_d;
  logic        read_x_xi;
  logic        read_x_xi_lambda;
  logic        read_x_lambda;
  logic        read_y_reciprocal;
  logic        read_y_inverse_lambda;
  logic        read_y_lambda;
  logic [1:0]  read_y_gain;
  logic [2:0]  read_y_beam;
  logic        read_y_power_9;
  logic        read_y_power_22;
  logic [8:0]  read_preload;
  logic        issue;
  logic        x_matrix;
  logic        x_snapshot;
  logic        x_register;
  logic        diagonal;
  logic        y_snapshot;
  logic        y_register;
  logic        conj_x;
  logic        conj_y;
  logic        negate;
  logic        first;
  logic        last;
  logic [4:0]  shift;
  logic [9:0]  tag;
  logic [4:0]  exponent;

  dpd_rls_control u_control (
    .clk           (engine_clk),
    .rst           (rst),
    .p_init        (p_init),
    .delta_exp     (delta_exp),
    .run_start     (run_start),
    .count         (count),
    .s             (s),
    .mu            (mu),
    .abort         (abort),
    .failing       (overflow),
    .stop          (stop),
    .stop_code     (stop_code),
    .exponent      (exponent),
    .busy          (busy_engine),
    .p_writing     (p_writing),
    .p_init_done   (p_init_done_engine),
    .run_done      (run_done_engine),
    .error         (error),
    .error_code    (error_code),
    .update_cycles (update_cycles),
    .s_run         (s_run),
    .flush         (flush),
    .recip_start   (recip_start),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .mat_rd_en     (mat_rd_en),
    .mat_rd_addr   (mat_rd_addr),
    .init_we       (init_we),
    .init_addr     (init_addr),
    .init_wdata    (init_wdata),
    .read_x_u              (read_x_u),
    .read_x_d              (read_x_d),
    .read_x_xi             (read_x_xi),
    .read_x_xi_lambda      (read_x_xi_lambda),
    .read_x_lambda         (read_x_lambda),
    .read_y_reciprocal     (read_y_reciprocal),
    .read_y_inverse_lambda (read_y_inverse_lambda),
    .read_y_lambda         (read_y_lambda),
    .read_y_gain           (read_y_gain),
    .read_y_beam           (read_y_beam),
    .read_y_power_9        (read_y_power_9),
    .read_y_power_22       (read_y_power_22),
    .read_preload          (read_preload),
    .issue         (issue),
    .x_matrix      (x_matrix),
    .x_snapshot    (x_snapshot),
    .x_register    (x_register),
    .diagonal      (diagonal),
    .y_snapshot    (y_snapshot),
    .y_register    (y_register),
    .conj_x        (conj_x),
    .conj_y        (conj_y),
    .negate        (negate),
    .first         (first),
    .last          (last),
    .shift         (shift),
    .tag           (tag)
  );

  assign busy = busy_engine;
  assign run_done = run_done_engine;
  assign p_init_done = p_init_done_engine;

  // lambda = 1 - 2^-s in Q2.28 and 1 / lambda in Q5.25
  logic [29:0] lambda;
  logic [26:0] inverse_lambda;

  assign lambda = (30'd1 << 28) - (30'd1 << (5'd28 - {1'b0, s_run}));

  // s = 15 first; a flat constant, so that synthesis builds logic rather than
  // a ROM that absorbs the s register
  localparam logic [431:0] INVERSE_LAMBDA = {
    27'd33555456, 27'd33556480, 27'd33558529, 27'd33562626,
    27'd33570824, 27'd33587232, 27'd33620096, 27'd33686018,
    27'd33818640, 27'd34087042, 27'd34636833, 27'd35791394,
    27'd38347922, 27'd44739243, 27'd67108864, 27'd67108864
  };

  assign inverse_lambda = INVERSE_LAMBDA[s_run * 27 +: 27];

  // matrix memory, shared with the bridge while the engine is idle
  logic        mat_wr_en;
  logic [6:0]  mat_wr_addr;
  logic [63:0] mat_wr_data;
  logic        matrix_ce;
  logic        matrix_we;
  logic [6:0]  matrix_addr;
  logic [63:0] matrix_wdata;
  logic [63:0] matrix_rdata;

  always_comb begin
    if (busy_engine) begin
      matrix_ce    = mat_rd_en | mat_wr_en | init_we;
      matrix_we    = mat_wr_en | init_we;
      matrix_addr  = init_we ? init_addr : mat_wr_en ? mat_wr_addr : mat_rd_addr;
      matrix_wdata = init_we ? init_wdata : mat_wr_data;
    end else begin
      matrix_ce    = mat_en;
      matrix_we    = mat_we;
      matrix_addr  = mat_addr;
      matrix_wdata = mat_wdata;
    end
  end

  dpd_sram_128x64 u_matrix_mem (
    .clk   (clk),
    .ce    (matrix_ce),
    .we    (matrix_we),
    .addr  (matrix_addr),
    .wdata (matrix_wdata),
    .rdata (matrix_rdata)
  );

  assign mat_rdata = matrix_rdata;

  // engine state: u, d, the gains of two rows, xi, lambda xi and s; d is read
  // as zero in the first update of a run
  logic [8:0][29:0] u_re;
  logic [8:0][29:0] u_im;
  logic [8:0][29:0] d_re;
  logic [8:0][29:0] d_im;
  logic [1:0][29:0] gain_re;
  logic [1:0][29:0] gain_im;
  logic [29:0]      xi_re;
  logic [29:0]      xi_im;
  logic [29:0]      xi_lambda_re;
  logic [29:0]      xi_lambda_im;
  logic [39:0]      s_value;
  logic             s_fits;
  logic             s_negative;
  logic             s_check;

  // register operands, selected in the read cycle
  logic [29:0] x_held_re;
  logic [29:0] x_held_im;
  logic [29:0] y_held_re;
  logic [29:0] y_held_im;
  logic [29:0] preload_re;
  logic [29:0] preload_im;
  logic [29:0] mantissa;
  logic [29:0] x_next_re;
  logic [29:0] x_next_im;
  logic [29:0] y_next_re;
  logic [29:0] y_next_im;
  logic [29:0] preload_next_re;
  logic [29:0] preload_next_im;

  always_comb begin
    x_next_re = ({30{read_x_xi}} & xi_re)
              | ({30{read_x_xi_lambda}} & xi_lambda_re)
              | ({30{read_x_lambda}} & lambda);
    x_next_im = ({30{read_x_xi}} & xi_im)
              | ({30{read_x_xi_lambda}} & xi_lambda_im);
    preload_next_re = '0;
    preload_next_im = '0;
    for (int i = 0; i < 9; i++) begin
      x_next_re = x_next_re | ({30{read_x_u[i]}} & u_re[i]) | ({30{read_x_d[i]}} & d_re[i]);
      x_next_im = x_next_im | ({30{read_x_u[i]}} & u_im[i]) | ({30{read_x_d[i]}} & d_im[i]);
      preload_next_re = preload_next_re | ({30{read_preload[i]}} & d_re[i]);
      preload_next_im = preload_next_im | ({30{read_preload[i]}} & d_im[i]);
    end

    y_next_re = ({30{read_y_reciprocal}} & mantissa)
              | ({30{read_y_inverse_lambda}} & 30'(inverse_lambda))
              | ({30{read_y_lambda}} & lambda)
              | ({30{read_y_gain[0]}} & gain_re[0])
              | ({30{read_y_gain[1]}} & gain_re[1])
              | ({30{read_y_beam[0]}} & {{6{b1_re[23]}}, b1_re})
              | ({30{read_y_beam[1]}} & {{6{b3_re[23]}}, b3_re})
              | ({30{read_y_beam[2]}} & {{6{b5_re[23]}}, b5_re})
              | ({30{read_y_power_9}} & 30'd512)
              | ({30{read_y_power_22}} & 30'd4194304);
    y_next_im = ({30{read_y_gain[0]}} & gain_im[0])
              | ({30{read_y_gain[1]}} & gain_im[1])
              | ({30{read_y_beam[0]}} & {{6{b1_im[23]}}, b1_im})
              | ({30{read_y_beam[1]}} & {{6{b3_im[23]}}, b3_im})
              | ({30{read_y_beam[2]}} & {{6{b5_im[23]}}, b5_im});
  end

  always_ff @(posedge engine_clk) begin
    x_held_re  <= x_next_re;
    x_held_im  <= x_next_im;
    y_held_re  <= y_next_re;
    y_held_im  <= y_next_im;
    preload_re <= preload_next_re;
    preload_im <= preload_next_im;
  end

  // operands at issue, from the memories or the held registers
  logic [29:0] x_re;
  logic [29:0] x_im;
  logic [29:0] y_re;
  logic [29:0] y_im;

  always_comb begin
    x_re = ({30{x_matrix}} & matrix_rdata[61:32])
         | ({30{x_snapshot}} & {{12{snap_rd_data[49]}}, snap_rd_data[49:32]})
         | ({30{x_register}} & x_held_re);
    x_im = ({30{x_matrix & ~diagonal}} & matrix_rdata[29:0])
         | ({30{x_snapshot}} & {{12{snap_rd_data[17]}}, snap_rd_data[17:0]})
         | ({30{x_register}} & x_held_im);
    y_re = ({30{y_snapshot}} & {{12{snap_rd_data[49]}}, snap_rd_data[49:32]})
         | ({30{y_register}} & y_held_re);
    y_im = ({30{y_snapshot}} & {{12{snap_rd_data[17]}}, snap_rd_data[17:0]})
         | ({30{y_register}} & y_held_im);
  end

  // lane and reciprocal
  logic        pending_valid;
  logic [9:0]  pending_tag;
  logic        result_valid;
  logic [9:0]  result_tag;
  logic [39:0] result_re;
  logic [39:0] result_im;
  logic        fits_re;
  logic        fits_im;
  logic        wide_fits_re;
  logic        negative_re;

  dpd_rls_lane u_lane (
    .clk          (engine_clk),
    .rst          (rst),
    .flush        (flush),
    .issue        (issue),
    .x_re         (x_re),
    .x_im         (x_im),
    .y_re         (y_re),
    .y_im         (y_im),
    .conj_x       (conj_x),
    .conj_y       (conj_y),
    .negate       (negate),
    .first        (first),
    .last         (last),
    .preload_re   (preload_re),
    .preload_im   (preload_im),
    .shift        (shift),
    .tag          (tag),
    .pending_valid (pending_valid),
    .pending_tag  (pending_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_re    (result_re),
    .result_im    (result_im),
    .fits_re      (fits_re),
    .fits_im      (fits_im),
    .wide_fits_re (wide_fits_re),
    .negative_re  (negative_re)
  );

  dpd_recip u_recip (
    .clk            (engine_clk),
    .rst            (rst),
    .flush          (flush),
    .start          (recip_start),
    .value          (s_value),
    .inverse_lambda (inverse_lambda),
    .mantissa       (mantissa),
    .exponent       (exponent)
  );

  // results and their checks
  localparam logic [2:0] TAG_U         = 3'd0;
  localparam logic [2:0] TAG_S         = 3'd1;
  localparam logic [2:0] TAG_XI        = 3'd2;
  localparam logic [2:0] TAG_XI_LAMBDA = 3'd3;
  localparam logic [2:0] TAG_GAIN      = 3'd4;
  localparam logic [2:0] TAG_P         = 3'd5;
  localparam logic [2:0] TAG_D         = 3'd6;
  localparam logic [2:0] TAG_COEF      = 3'd7;

  logic [2:0] kind;
  logic [5:0] index;
  logic       diagonal_result;
  logic       not_positive;
  logic       s_below;
  logic       coef_overflow;
  logic       accept;
  logic       term_fits;

  assign kind = result_tag[9:7];
  assign index = result_tag[6:1];
  assign diagonal_result = result_tag[0];

  assign overflow = result_valid && kind != TAG_S && kind != TAG_COEF
                 && !(fits_re && (fits_im || (kind == TAG_P && diagonal_result)));
  assign not_positive = result_valid && kind == TAG_P && diagonal_result && fits_re
                     && (result_re[29] || result_re[29:0] == 30'd0);

  // s is below lambda exactly when the bits that lambda sets are not all set
  assign s_below = s_fits ? s_value[39] || (s_value[38:28] == 11'd0 && (s_value[27:0] & lambda[27:0]) != lambda[27:0])
                          : s_negative;

  assign failing = !stop && ((s_check && (s_below || !s_fits)) || overflow || not_positive || coef_overflow);
  assign accept = result_valid && !stop && !overflow && !not_positive;

  always_ff @(posedge engine_clk) begin
    if (rst || abort) begin
      stop      <= 1'b0;
      stop_code <= 4'd0;
    end else begin
      stop <= failing;
      if (s_check && s_below) begin
        stop_code <= 4'd3;
      end else if (s_check || overflow) begin
        stop_code <= 4'd4;
      end else if (not_positive) begin
        stop_code <= 4'd5;
      end else begin
        stop_code <= 4'd6;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst || flush) begin
      s_check <= 1'b0;
    end else begin
      s_check <= result_valid && kind == TAG_S;
    end
  end

  // Write enables are decoded a cycle ahead from the pending tag. Results are
  // kept even when they fail their check, because a failure ends the run; only
  // the matrix memory must not take a failing entry.
  logic [2:0] pending_kind;
  logic [8:0] pending_entry;
  logic [8:0] write_u;
  logic [8:0] write_d;
  logic [1:0] write_gain;
  logic       write_s;
  logic       write_xi;
  logic       write_xi_lambda;
  logic [8:0] write_coef;

  assign pending_kind = pending_tag[9:7];
  assign pending_entry = 9'd1 << pending_tag[4:1];

  always_ff @(posedge engine_clk) begin
    if (flush || !pending_valid) begin
      write_u         <= 9'd0;
      write_d         <= 9'd0;
      write_gain      <= 2'd0;
      write_s         <= 1'b0;
      write_xi        <= 1'b0;
      write_xi_lambda <= 1'b0;
      write_coef      <= 9'd0;
    end else begin
      write_u         <= (pending_kind == TAG_U) ? pending_entry : 9'd0;
      write_d         <= (pending_kind == TAG_D) ? pending_entry : 9'd0;
      write_gain      <= (pending_kind == TAG_GAIN) ? 2'd1 << pending_tag[0] : 2'd0;
      write_s         <= pending_kind == TAG_S;
      write_xi        <= pending_kind == TAG_XI;
      write_xi_lambda <= pending_kind == TAG_XI_LAMBDA;
      write_coef      <= (pending_kind == TAG_COEF) ? pending_entry : 9'd0;
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 9; i++) begin
      if (write_u[i]) begin
        u_re[i] <= result_re[29:0];
        u_im[i] <= result_im[29:0];
      end
      if (write_d[i]) begin
        d_re[i] <= result_re[29:0];
        d_im[i] <= result_im[29:0];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (write_gain[i]) begin
        gain_re[i] <= result_re[29:0];
        gain_im[i] <= result_im[29:0];
      end
    end
    if (write_s) begin
      s_value    <= result_re;
      s_fits     <= wide_fits_re;
      s_negative <= negative_re;
    end
    if (write_xi) begin
      xi_re <= result_re[29:0];
      xi_im <= result_im[29:0];
    end
    if (write_xi_lambda) begin
      xi_lambda_re <= result_re[29:0];
      xi_lambda_im <= result_im[29:0];
    end
  end

  // a diagonal entry is written with a zero imaginary part
  always_ff @(posedge engine_clk) begin
    if (rst || flush) begin
      mat_wr_en <= 1'b0;
    end else begin
      mat_wr_en <= accept && kind == TAG_P;
    end
  end

  always_ff @(posedge engine_clk) begin
    mat_wr_addr <= {1'b0, index};
    mat_wr_data <= {{2{result_re[29]}}, result_re[29:0],
                    diagonal_result ? 32'd0 : {{2{result_im[29]}}, result_im[29:0]}};
  end

  // coefficient update and the two coefficient sets
  logic base_identity_run;

  always_ff @(posedge engine_clk) begin
    if (run_start && !busy_engine) begin
      base_identity_run <= base_identity;
    end
  end

  assign term_fits = (&result_re[39:25] || ~|result_re[39:25]) && (&result_im[39:25] || ~|result_im[39:25]);

  dpd_rls_coef u_coef (
    .clk           (engine_clk),
    .commit_clk    (commit_clk),
    .rst           (rst),
    .term_valid    (result_valid && kind == TAG_COEF && !stop),
    .term_select   (write_coef),
    .term_re       (result_re[25:0]),
    .term_im       (result_im[25:0]),
    .term_fits     (term_fits),
    .base_identity (base_identity_run),
    .overflow      (coef_overflow),
    .shadow_sel    (shadow_sel),
    .shadow_re     (shadow_re),
    .shadow_im     (shadow_im),
    .coef_sel      (coef_sel),
    .coef_re       (coef_re),
    .coef_im       (coef_im)
  );

endmodule
