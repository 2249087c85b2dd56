module dpd_regressor_multiplier (
  input  logic        clk,

  input  logic [23:0] a_re,
  input  logic [23:0] a_im,
  input  logic [23:0] b_re,
  input  logic [23:0] b_im,
  input  logic        conjugate,
  input  logic        subtract,
  input  logic [15:0] subtrahend_re,
  input  logic [15:0] subtrahend_im,
  input  logic [4:0]  shift,

  output logic [35:0] result_re,
  output logic [35:0] result_im
);

  localparam int WIDTH = 50;

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < 12; j++) begin
      total = total - (WIDTH'(2) << (24 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  typedef struct packed {
    logic [11:0] one;
    logic [11:0] two;
    logic [11:0] negative;
  } digits_t;

  function automatic digits_t encode(logic [23:0] value, logic invert);
    digits_t     digits;
    logic [24:0] window;
    logic [11:0] one;
    logic [11:0] two;
    logic [11:0] negative;
    window = {value, 1'b0};
    for (int j = 0; j < 12; j++) begin
      one[j]      = window[2*j+1] ^ window[2*j];
      two[j]      = (window[2*j+2] & ~window[2*j+1] & ~window[2*j])
                  | (~window[2*j+2] & window[2*j+1] & window[2*j]);
      negative[j] = window[2*j+2] ^ invert;
    end
    digits.one      = one;
    digits.two      = two;
    digits.negative = negative;
    return digits;
  endfunction

  // operand stage, recoded ahead of the register
  // each operand is the multiplicand of one product and the recoded factor of another,
  // so that no register drives more than one set of rows
  logic [23:0] op_a_re;
  logic [23:0] op_a_im;
  logic [23:0] op_b_re;
  logic [23:0] op_b_im;
  digits_t     digits_a_re;
  digits_t     digits_a_im;
  digits_t     digits_b_re;
  digits_t     digits_b_im;
  logic        op_subtract;
  logic [15:0] op_subtrahend_re;
  logic [15:0] op_subtrahend_im;
  logic [4:0]  op_shift;

  always_ff @(posedge clk) begin
    op_a_re          <= a_re;
    op_a_im          <= a_im;
    op_b_re          <= b_re;
    op_b_im          <= b_im;
    digits_a_re      <= encode(a_re, conjugate);
    digits_a_im      <= encode(a_im, 1'b0);
    digits_b_re      <= encode(b_re, 1'b0);
    digits_b_im      <= encode(b_im, ~conjugate);
    op_subtract      <= subtract;
    op_subtrahend_re <= subtrahend_re;
    op_subtrahend_im <= subtrahend_im;
    op_shift         <= shift;
  end

  // re = a_re b_re - a_im b_im, im = b_im a_re + b_re a_im, with b_im negated for a conjugate
  logic [11:0][24:0] rows_re_re;
  logic [11:0][24:0] rows_im_im;
  logic [11:0][24:0] rows_re_im;
  logic [11:0][24:0] rows_im_re;

  dpd_regressor_booth u_booth_re_re (
    .multiplicand (op_a_re),
    .one          (digits_b_re.one),
    .two          (digits_b_re.two),
    .negative     (digits_b_re.negative),
    .rows         (rows_re_re)
  );

  dpd_regressor_booth u_booth_im_im (
    .multiplicand (op_a_im),
    .one          (digits_b_im.one),
    .two          (digits_b_im.two),
    .negative     (digits_b_im.negative),
    .rows         (rows_im_im)
  );

  dpd_regressor_booth u_booth_re_im (
    .multiplicand (op_b_im),
    .one          (digits_a_re.one),
    .two          (digits_a_re.two),
    .negative     (digits_a_re.negative),
    .rows         (rows_re_im)
  );

  dpd_regressor_booth u_booth_im_re (
    .multiplicand (op_b_re),
    .one          (digits_a_im.one),
    .two          (digits_a_im.two),
    .negative     (digits_a_im.negative),
    .rows         (rows_im_re)
  );

  // constant row: sign correction, rounding half and the subtrahend offset
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] constant_row;
  logic [WIDTH-1:0] subtrahend_row_re;
  logic [WIDTH-1:0] subtrahend_row_im;

  always_comb begin
    case (op_shift)
      5'd9:    half = WIDTH'(1) << 8;
      5'd11:   half = WIDTH'(1) << 10;
      5'd12:   half = WIDTH'(1) << 11;
      5'd15:   half = WIDTH'(1) << 14;
      5'd18:   half = WIDTH'(1) << 17;
      5'd22:   half = WIDTH'(1) << 21;
      5'd23:   half = WIDTH'(1) << 22;
      5'd24:   half = WIDTH'(1) << 23;
      default: half = '0;
    endcase
  end

  assign constant_row = SIGN_CONSTANT + half
                      + (op_subtract ? (WIDTH'(1) << 12) - (WIDTH'(1) << 27) : '0);
  assign subtrahend_row_re = op_subtract ? WIDTH'({op_subtrahend_re[15], ~op_subtrahend_re[14:0]}) << 12 : '0;
  assign subtrahend_row_im = op_subtract ? WIDTH'({op_subtrahend_im[15], ~op_subtrahend_im[14:0]}) << 12 : '0;

  logic [27:0][WIDTH-1:0] tree_re;
  logic [27:0][WIDTH-1:0] tree_im;

  for (genvar j = 0; j < 12; j++) begin : g_rows
    assign tree_re[j]      = WIDTH'(rows_re_re[j]) << (2 * j);
    assign tree_re[12 + j] = WIDTH'(rows_im_im[j]) << (2 * j);
    assign tree_im[j]      = WIDTH'(rows_re_im[j]) << (2 * j);
    assign tree_im[12 + j] = WIDTH'(rows_im_re[j]) << (2 * j);
  end

  function automatic logic [WIDTH-1:0] spread(logic [11:0] bits);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < 12; j++) begin
      row = row | (WIDTH'(bits[j]) << (2 * j));
    end
    return row;
  endfunction

  assign tree_re[24] = spread(digits_b_re.negative);
  assign tree_re[25] = spread(digits_b_im.negative);
  assign tree_im[24] = spread(digits_a_re.negative);
  assign tree_im[25] = spread(digits_a_im.negative);
  assign tree_re[26] = constant_row;
  assign tree_im[26] = constant_row;
  assign tree_re[27] = subtrahend_row_re;
  assign tree_im[27] = subtrahend_row_im;

  logic [3:0][WIDTH-1:0] reduced_re;
  logic [3:0][WIDTH-1:0] reduced_im;

  dpd_regressor_tree u_tree_re (
    .rows    (tree_re),
    .reduced (reduced_re)
  );

  dpd_regressor_tree u_tree_im (
    .rows    (tree_im),
    .reduced (reduced_im)
  );

  // carry-save stage
  logic [3:0][WIDTH-1:0] saved_re;
  logic [3:0][WIDTH-1:0] saved_im;
  logic [4:0]            saved_shift;

  always_ff @(posedge clk) begin
    saved_re    <= reduced_re;
    saved_im    <= reduced_im;
    saved_shift <= op_shift;
  end

  // last two levels and the low half of the final add
  function automatic logic [1:0][WIDTH-1:0] compress(logic [3:0][WIDTH-1:0] rows);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum        = rows[0] ^ rows[1] ^ rows[2];
    carry      = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    compress[0] = sum ^ carry ^ rows[3];
    compress[1] = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
  endfunction

  logic [1:0][WIDTH-1:0] pair_re;
  logic [1:0][WIDTH-1:0] pair_im;
  logic [25:0]           low_re;
  logic [25:0]           low_im;

  assign pair_re = compress(saved_re);
  assign pair_im = compress(saved_im);
  assign low_re  = pair_re[0][24:0] + pair_re[1][24:0];
  assign low_im  = pair_im[0][24:0] + pair_im[1][24:0];

  logic [25:0]       half_re;
  logic [25:0]       half_im;
  logic [1:0][24:0]  high_re;
  logic [1:0][24:0]  high_im;
  logic [4:0]        half_shift;

  always_ff @(posedge clk) begin
    half_re    <= low_re;
    half_im    <= low_im;
    high_re[0] <= pair_re[0][49:25];
    high_re[1] <= pair_re[1][49:25];
    high_im[0] <= pair_im[0][49:25];
    high_im[1] <= pair_im[1][49:25];
    half_shift <= saved_shift;
  end

  // high half, shift and tie correction
  function automatic logic [35:0] rounded(logic [WIDTH-1:0] value, logic [4:0] amount);
    logic [35:0] result;
    logic        tie;
    case (amount)
      5'd9:    result = value[44:9];
      5'd11:   result = value[46:11];
      5'd12:   result = value[47:12];
      5'd15:   result = {value[49], value[49:15]};
      5'd18:   result = {{4{value[49]}}, value[49:18]};
      5'd22:   result = {{8{value[49]}}, value[49:22]};
      5'd23:   result = {{9{value[49]}}, value[49:23]};
      5'd24:   result = {{10{value[49]}}, value[49:24]};
      default: result = value[35:0];
    endcase
    case (amount)
      5'd9:    tie = (value[8:0] == '0);
      5'd11:   tie = (value[10:0] == '0);
      5'd12:   tie = (value[11:0] == '0);
      5'd15:   tie = (value[14:0] == '0);
      5'd18:   tie = (value[17:0] == '0);
      5'd22:   tie = (value[21:0] == '0);
      5'd23:   tie = (value[22:0] == '0);
      5'd24:   tie = (value[23:0] == '0);
      default: tie = 1'b0;
    endcase
    if (tie) begin
      result[0] = 1'b0;
    end
    return result;
  endfunction

  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;

  assign total_re[24:0]  = half_re[24:0];
  assign total_im[24:0]  = half_im[24:0];
  assign total_re[49:25] = high_re[0] + high_re[1] + 25'(half_re[25]);
  assign total_im[49:25] = high_im[0] + high_im[1] + 25'(half_im[25]);

  always_ff @(posedge clk) begin
    result_re <= rounded(total_re, half_shift);
    result_im <= rounded(total_im, half_shift);
  end

endmodule
