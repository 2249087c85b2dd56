module dpd_rls_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // operands at issue; x and preload must be zero while issue is low, and
  // every op of a group carries the shift of its result
  input  logic        issue,
  input  logic [29:0] x_re,
  input  logic [29:0] x_im,
  input  logic [29:0] y_re,
  input  logic [29:0] y_im,
  input  logic        conj_x,
  input  logic        conj_y,
  input  logic        negate,
  input  logic        first,
  input  logic        last,
  input  logic [29:0] preload_re,
  input  logic [29:0] preload_im,
  input  logic [4:0]  shift,
  input  logic [9:0]  tag,

  // tag of the result due in the next cycle
  output logic        pending_valid,
  output logic [9:0]  pending_tag,

  // rounded result, six cycles after issue
  output logic        result_valid,
  output logic [9:0]  result_tag,
  output logic [39:0] result_re,
  output logic [39:0] result_im,
  output logic        fits_re,
  output logic        fits_im,
  output logic        wide_fits_re,
  output logic        negative_re
);

  // sum of the sign-extension constants of two 15-row Booth products
  localparam logic [63:0] SIGN_CONSTANT = 64'hEAAAAAAB00000000;

  // Booth digits as {negative, two, one}; a digit of -0 gives all ones and a
  // carried +1, which is zero
  function automatic logic [44:0] booth_encode(input logic [29:0] y, input logic flip);
    logic [30:0] padded;
    logic [44:0] digits;
    padded = {y, 1'b0};
    for (int k = 0; k < 15; k++) begin
      digits[3 * k]     = padded[2 * k + 1] ^ padded[2 * k];
      digits[3 * k + 1] = (padded[2 * k + 2] & ~padded[2 * k + 1] & ~padded[2 * k])
                        | (~padded[2 * k + 2] & padded[2 * k + 1] & padded[2 * k]);
      digits[3 * k + 2] = padded[2 * k + 2] ^ flip;
    end
    return digits;
  endfunction

  // rows 0 to 14 with inverted sign bits, each carrying the +1 of the row below;
  // row 15 holds the +1 of row 14 at bit 28. Rows 8 to 14 take the multiplicand
  // from an inverted copy, which synthesis keeps apart, to halve its fanout.
  function automatic logic [1023:0] booth_rows(input logic [29:0] x, input logic [29:0] x_inverted,
                                               input logic [44:0] digits);
    logic [31:0]   single;
    logic [31:0]   double;
    logic [31:0]   pattern;
    logic [1023:0] rows;
    rows = '0;
    for (int k = 0; k < 15; k++) begin
      if (k < 8) begin
        single = {{2{x[29]}}, x};
      end else begin
        single = ~{{2{x_inverted[29]}}, x_inverted};
      end
      double = {single[30:0], 1'b0};
      pattern = ((single & {32{digits[3 * k]}}) | (double & {32{digits[3 * k + 1]}})) ^ {32{digits[3 * k + 2]}};
      rows[64 * k +: 64] = {32'd0, ~pattern[31], pattern[30:0]} << (2 * k);
      if (k > 0) begin
        rows[64 * k + 2 * k - 2] = digits[3 * k - 1];
      end
    end
    rows[64 * 15 + 28] = digits[44];
    return rows;
  endfunction

  function automatic logic [63:0] majority(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return {(a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]), 1'b0};
  endfunction

  // issue register; each product Booth-encodes a different operand, so that
  // every register bit feeds one product only
  logic             issue_valid;
  logic             issue_first;
  logic             issue_first_valid;
  logic             issue_after_last;
  logic             issue_last;
  logic [4:0]       issue_shift;
  logic [9:0]       issue_tag;
  logic [29:0]      issue_x_re;
  logic [29:0]      issue_x_im;
  logic [29:0]      issue_y_re;
  logic [29:0]      issue_y_im;
  logic [29:0]      issue_x_re_inverted;
  logic [29:0]      issue_x_im_inverted;
  logic [29:0]      issue_y_re_inverted;
  logic [29:0]      issue_y_im_inverted;
  logic [44:0]      issue_digits_rr;
  logic [44:0]      issue_digits_ii;
  logic [44:0]      issue_digits_ri;
  logic [44:0]      issue_digits_ir;
  logic [29:0]      issue_preload_re;
  logic [29:0]      issue_preload_im;
  logic [26:0]      issue_half;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_first_valid <= first & issue;
    issue_after_last  <= ~issue_valid | issue_last;
  end

  // x_re y_re, x_im y_im, x_re y_im and x_im y_re with their signs
  always_ff @(posedge clk) begin
    issue_first      <= first;
    issue_last       <= last;
    issue_shift      <= shift;
    issue_tag        <= tag;
    issue_x_re       <= x_re;
    issue_x_im       <= x_im;
    issue_y_re       <= y_re;
    issue_y_im       <= y_im;
    issue_x_re_inverted <= ~x_re;
    issue_x_im_inverted <= ~x_im;
    issue_y_re_inverted <= ~y_re;
    issue_y_im_inverted <= ~y_im;
    issue_digits_rr  <= booth_encode(y_re, negate);
    issue_digits_ii  <= booth_encode(y_im, ~(conj_x ^ conj_y) ^ negate);
    issue_digits_ri  <= booth_encode(x_re, conj_y ^ negate);
    issue_digits_ir  <= booth_encode(x_im, conj_x ^ negate);
    issue_preload_re <= preload_re;
    issue_preload_im <= preload_im;
    issue_half       <= first ? 27'd1 << shift : 27'd0;
  end

  // partial products, half an LSB of the result on the first op, six 3:2 levels
  logic [15:0][63:0] rows_rr;
  logic [15:0][63:0] rows_ii;
  logic [15:0][63:0] rows_ri;
  logic [15:0][63:0] rows_ir;
  logic [31:0][63:0] tree_in_re;
  logic [31:0][63:0] tree_in_im;
  logic [3:0][63:0]  tree_out_re;
  logic [3:0][63:0]  tree_out_im;

  always_comb begin
    rows_rr = booth_rows(issue_x_re, issue_x_re_inverted, issue_digits_rr);
    rows_ii = booth_rows(issue_x_im, issue_x_im_inverted, issue_digits_ii);
    rows_ri = booth_rows(issue_y_im, issue_y_im_inverted, issue_digits_ri);
    rows_ir = booth_rows(issue_y_re, issue_y_re_inverted, issue_digits_ir);

    tree_in_re[14:0]  = rows_rr[14:0];
    tree_in_re[29:15] = rows_ii[14:0];
    tree_in_im[14:0]  = rows_ri[14:0];
    tree_in_im[29:15] = rows_ir[14:0];
    tree_in_re[30] = SIGN_CONSTANT
                   | {34'd0, rows_rr[15][28] & rows_ii[15][28], rows_rr[15][28] ^ rows_ii[15][28], 28'd0};
    tree_in_im[30] = SIGN_CONSTANT
                   | {34'd0, rows_ri[15][28] & rows_ir[15][28], rows_ri[15][28] ^ rows_ir[15][28], 28'd0};
    tree_in_re[31] = {{9{issue_preload_re[29]}}, issue_preload_re, 25'd0} | {29'd0, issue_half, 8'd0};
    tree_in_im[31] = {{9{issue_preload_im[29]}}, issue_preload_im, 25'd0} | {29'd0, issue_half, 8'd0};
  end

  dpd_rls_tree u_tree_re (
    .rows (tree_in_re),
    .sums (tree_out_re)
  );

  dpd_rls_tree u_tree_im (
    .rows (tree_in_im),
    .sums (tree_out_im)
  );

  logic             tree_valid;
  logic             tree_last;
  logic [7:0]       tree_clear;
  logic [4:0]       tree_shift;
  logic [9:0]       tree_tag;
  logic [3:0][63:0] tree_re;
  logic [3:0][63:0] tree_im;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= issue_valid;
    end
  end

  // The accumulator clear is formed eight ways, each driving 32 bits, because
  // synthesis merges identical registers. All are equal for a valid op: it is
  // first when the descriptor says so, and exactly when the op ahead was last
  // or empty (the ops of a group are issued in consecutive cycles).
  always_ff @(posedge clk) begin
    tree_last     <= issue_last;
    tree_clear[0] <= issue_first;
    tree_clear[1] <= issue_first_valid;
    tree_clear[2] <= issue_after_last;
    tree_clear[3] <= ~tree_valid | tree_last;
    tree_clear[4] <= issue_first & issue_valid;
    tree_clear[5] <= issue_first | issue_after_last;
    tree_clear[6] <= issue_first & issue_after_last;
    tree_clear[7] <= issue_first_valid | ~tree_valid | tree_last;
    tree_shift          <= issue_shift;
    tree_tag            <= issue_tag;
    tree_re             <= tree_out_re;
    tree_im             <= tree_out_im;
  end

  // carry-save accumulator, a one-cycle loop
  logic [63:0] acc_sum_re;
  logic [63:0] acc_carry_re;
  logic [63:0] acc_sum_im;
  logic [63:0] acc_carry_im;
  logic [63:0] base_sum_re;
  logic [63:0] base_carry_re;
  logic [63:0] base_sum_im;
  logic [63:0] base_carry_im;
  logic [5:0][63:0] loop_re;
  logic [5:0][63:0] loop_im;

  always_comb begin
    base_sum_re   = acc_sum_re & ~{{32{tree_clear[1]}}, {32{tree_clear[0]}}};
    base_carry_re = acc_carry_re & ~{{32{tree_clear[3]}}, {32{tree_clear[2]}}};
    base_sum_im   = acc_sum_im & ~{{32{tree_clear[5]}}, {32{tree_clear[4]}}};
    base_carry_im = acc_carry_im & ~{{32{tree_clear[7]}}, {32{tree_clear[6]}}};

    loop_re[0] = tree_re[0] ^ tree_re[1] ^ tree_re[2];
    loop_re[1] = majority(tree_re[0], tree_re[1], tree_re[2]);
    loop_re[2] = loop_re[0] ^ loop_re[1] ^ tree_re[3];
    loop_re[3] = majority(loop_re[0], loop_re[1], tree_re[3]);
    loop_re[4] = loop_re[2] ^ loop_re[3] ^ base_sum_re;
    loop_re[5] = majority(loop_re[2], loop_re[3], base_sum_re);

    loop_im[0] = tree_im[0] ^ tree_im[1] ^ tree_im[2];
    loop_im[1] = majority(tree_im[0], tree_im[1], tree_im[2]);
    loop_im[2] = loop_im[0] ^ loop_im[1] ^ tree_im[3];
    loop_im[3] = majority(loop_im[0], loop_im[1], tree_im[3]);
    loop_im[4] = loop_im[2] ^ loop_im[3] ^ base_sum_im;
    loop_im[5] = majority(loop_im[2], loop_im[3], base_sum_im);
  end

  logic       acc_done;
  logic [4:0] acc_shift;
  logic [4:0] acc_shift_inverted;
  logic [9:0] acc_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tree_valid && tree_last;
    end
  end

  always_ff @(posedge clk) begin
    acc_sum_re   <= loop_re[4] ^ loop_re[5] ^ base_carry_re;
    acc_carry_re <= majority(loop_re[4], loop_re[5], base_carry_re);
    acc_sum_im   <= loop_im[4] ^ loop_im[5] ^ base_carry_im;
    acc_carry_im <= majority(loop_im[4], loop_im[5], base_carry_im);
    acc_shift    <= tree_shift;
    acc_shift_inverted <= ~tree_shift;
    acc_tag      <= tree_tag;
  end

  // carry-propagate add over two cycles: three independent chunks first, then
  // the chunk carries as increments
  logic        low_valid;
  logic [63:0] low_re;
  logic [63:0] low_im;
  logic [1:0]  low_carry_re;
  logic [1:0]  low_carry_im;
  logic        low_ones_re;
  logic        low_ones_im;
  logic [3:0][4:0] low_shift;
  logic [9:0]  low_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    {low_carry_re[0], low_re[21:0]} <= {1'b0, acc_sum_re[21:0]} + {1'b0, acc_carry_re[21:0]};
    {low_carry_re[1], low_re[42:22]} <= {1'b0, acc_sum_re[42:22]} + {1'b0, acc_carry_re[42:22]};
    low_re[63:43] <= acc_sum_re[63:43] + acc_carry_re[63:43];
    low_ones_re <= &(acc_sum_re[42:22] ^ acc_carry_re[42:22]);
    {low_carry_im[0], low_im[21:0]} <= {1'b0, acc_sum_im[21:0]} + {1'b0, acc_carry_im[21:0]};
    {low_carry_im[1], low_im[42:22]} <= {1'b0, acc_sum_im[42:22]} + {1'b0, acc_carry_im[42:22]};
    low_im[63:43] <= acc_sum_im[63:43] + acc_carry_im[63:43];
    low_ones_im <= &(acc_sum_im[42:22] ^ acc_carry_im[42:22]);
    low_shift[0] <= acc_shift;
    low_shift[1] <= ~acc_shift;
    low_shift[2] <= acc_shift_inverted;
    low_shift[3] <= ~acc_shift_inverted;
    low_tag <= acc_tag;
  end

  logic        total_valid;
  logic [63:0] total_re;
  logic [63:0] total_im;
  logic [7:0][4:0] total_shift;
  logic [26:0] total_mask;
  logic [9:0]  total_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= low_valid;
    end
  end

  // The shift is held eight times, from four sources in both polarities, so
  // that each copy steers one eighth of the shifters. Even copies hold the
  // shift and odd copies its complement.
  always_ff @(posedge clk) begin
    total_re[21:0]  <= low_re[21:0];
    total_re[42:22] <= low_re[42:22] + {20'd0, low_carry_re[0]};
    total_re[63:43] <= low_re[63:43] + {20'd0, low_carry_re[1] | (low_carry_re[0] & low_ones_re)};
    total_im[21:0]  <= low_im[21:0];
    total_im[42:22] <= low_im[42:22] + {20'd0, low_carry_im[0]};
    total_im[63:43] <= low_im[63:43] + {20'd0, low_carry_im[1] | (low_carry_im[0] & low_ones_im)};
    total_shift[0]  <= low_shift[0];
    total_shift[1]  <= ~low_shift[0];
    total_shift[2]  <= ~low_shift[1];
    total_shift[3]  <= low_shift[1];
    total_shift[4]  <= ~low_shift[2];
    total_shift[5]  <= low_shift[2];
    total_shift[6]  <= low_shift[3];
    total_shift[7]  <= ~low_shift[3];
    total_mask      <= ~({27{1'b1}} << low_shift[0]);
    total_tag       <= low_tag;
  end

  // shift right by 9 + shift; the sum already holds half an LSB, so a tie
  // shows as zeros below the LSB
  logic [54:0] shifted_re;
  logic [54:0] shifted_im;
  logic        tie_re;
  logic        tie_im;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_re[13:0]  <= 14'($signed(total_re[63:9]) >>> total_shift[0]);
    shifted_re[27:14] <= 14'(($signed(total_re[63:9]) >>> ~total_shift[1]) >>> 14);
    shifted_re[41:28] <= 14'(($signed(total_re[63:9]) >>> total_shift[2]) >>> 28);
    shifted_re[54:42] <= 13'(($signed(total_re[63:9]) >>> ~total_shift[3]) >>> 42);
    shifted_im[13:0]  <= 14'($signed(total_im[63:9]) >>> total_shift[4]);
    shifted_im[27:14] <= 14'(($signed(total_im[63:9]) >>> ~total_shift[5]) >>> 14);
    shifted_im[41:28] <= 14'(($signed(total_im[63:9]) >>> total_shift[6]) >>> 28);
    shifted_im[54:42] <= 13'(($signed(total_im[63:9]) >>> ~total_shift[7]) >>> 42);
    tie_re     <= ~(|total_re[8:0]) & ~(|(total_re[35:9] & total_mask));
    tie_im     <= ~(|total_im[8:0]) & ~(|(total_im[35:9] & total_mask));
    result_tag <= total_tag;
  end

  assign pending_valid = total_valid;
  assign pending_tag = total_tag;

  // round to nearest even by clearing the LSB of a tie
  assign result_re = {shifted_re[39:1], shifted_re[0] & ~tie_re};
  assign result_im = {shifted_im[39:1], shifted_im[0] & ~tie_im};
  assign fits_re = (&shifted_re[54:29]) | ~(|shifted_re[54:29]);
  assign fits_im = (&shifted_im[54:29]) | ~(|shifted_im[54:29]);
  assign wide_fits_re = (&shifted_re[54:39]) | ~(|shifted_re[54:39]);
  assign negative_re = shifted_re[54];

endmodule
