module dpd_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  // s in Q12.28, held until the result is taken
  input  logic        start,
  input  logic [39:0] value,
  input  logic [26:0] inverse_lambda,

  // 1 / (lambda s) = mantissa 2^-(27 + exponent), fifteen cycles after start
  output logic [29:0] mantissa,
  output logic [4:0]  exponent
);

  // sum of the sign-extension constants of a 12-row Booth product
  localparam logic [59:0] SIGN_CONSTANT = 60'hFAAAAAB00000000;

  function automatic logic [47:0] booth_encode(input logic [23:0] y);
    logic [24:0] padded;
    logic [47:0] digits;
    logic        one;
    logic        two;
    padded = {y, 1'b0};
    for (int k = 0; k < 12; k++) begin
      one = padded[2 * k + 1] ^ padded[2 * k];
      two = (padded[2 * k + 2] & ~padded[2 * k + 1] & ~padded[2 * k])
          | (~padded[2 * k + 2] & padded[2 * k + 1] & padded[2 * k]);
      digits[4 * k +: 4] = {two & padded[2 * k + 2], one & padded[2 * k + 2],
                            two & ~padded[2 * k + 2], one & ~padded[2 * k + 2]};
    end
    return digits;
  endfunction

  function automatic logic [59:0] majority(input logic [59:0] a, input logic [59:0] b, input logic [59:0] c);
    return {(a[58:0] & b[58:0]) | (a[58:0] & c[58:0]) | (b[58:0] & c[58:0]), 1'b0};
  endfunction

  // one-hot step, step 0 being the start cycle
  logic [14:1] step;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      step <= '0;
    end else begin
      step <= {step[13:1], start};
    end
  end

  // step 0: normalise s, whose leading one lies between bits 27 and 38
  logic [3:0]  leading;
  logic [38:0] normalised;
  logic [3:0]  shift;
  logic [29:0] mantissa_t;
  logic [9:0]  seed;

  always_comb begin
    leading = 4'd11;
    for (int b = 28; b <= 38; b++) begin
      if (value[b]) begin
        leading = 4'(38 - b);
      end
    end
  end

  assign normalised = value[38:0] << leading;

  always_ff @(posedge clk) begin
    if (start) begin
      shift      <= leading;
      mantissa_t <= normalised[38:9];
    end
  end

  // step 1: seed
  dpd_recip_seed u_seed (
    .index (mantissa_t[28:22]),
    .seed  (seed)
  );

  // multiplier operands; rows 6 to 11 take the multiplicand from an inverted
  // copy, which synthesis keeps apart, to halve its fanout
  logic [29:0]      a_operand;
  logic [29:0]      a_inverted;
  logic [47:0]      b_digits;
  logic [29:0]      inc_f;
  logic [21:0]      inc_y;
  logic [29:0]      inc_scaled;
  logic [29:0]      inc_r;

  always_ff @(posedge clk) begin
    if (step[1] || step[8]) begin
      a_operand  <= mantissa_t;
      a_inverted <= ~mantissa_t;
    end else if (step[4]) begin
      a_operand  <= inc_f;
      a_inverted <= ~inc_f;
    end else if (step[7]) begin
      a_operand  <= 30'(inverse_lambda);
      a_inverted <= ~30'(inverse_lambda);
    end else if (step[10]) begin
      a_operand  <= inc_scaled;
      a_inverted <= ~inc_scaled;
    end
  end

  // the second step multiplies by F as 2^29 + delta, with delta below 2^15
  always_ff @(posedge clk) begin
    if (step[1]) begin
      b_digits <= booth_encode({3'd0, seed, 11'd0});
    end else if (step[7]) begin
      b_digits <= booth_encode({2'd0, inc_y});
    end else if (step[11]) begin
      b_digits <= booth_encode(inc_f[23:0]);
    end
  end

  // partial products: op 1 at step 2, op 2 at step 5, L Y at step 8,
  // op 3 at step 9 and op 4 at step 12
  logic [839:0]      rows;
  logic [1:0][59:0]  tree_out;
  logic [32:0]       single;
  logic [32:0]       double;
  logic [32:0]       pattern;

  always_comb begin
    rows = '0;
    for (int k = 0; k < 12; k++) begin
      if (k < 6) begin
        single = {3'd0, a_operand};
      end else begin
        single = {3'd0, ~a_inverted};
      end
      double = {single[31:0], 1'b0};
      pattern = (single & {33{b_digits[4 * k]}}) | (double & {33{b_digits[4 * k + 1]}})
              | (~single & {33{b_digits[4 * k + 2]}}) | (~double & {33{b_digits[4 * k + 3]}});
      rows[60 * k +: 60] = {27'd0, ~pattern[32], pattern[31:0]} << (2 * k);
      if (k > 0) begin
        rows[60 * k + 2 * k - 2] = b_digits[4 * k - 2] | b_digits[4 * k - 1];
      end
    end
    rows[720 +: 60] = SIGN_CONSTANT | {37'd0, b_digits[46] | b_digits[47], 22'd0}
                    | {30'd0, step[12], step[5], 10'd0, step[8], 17'd0};
    rows[780 +: 60] = step[12] ? {1'b0, a_operand, 29'd0} : 60'd0;
  end

  dpd_recip_tree u_tree (
    .rows (rows),
    .sums (tree_out)
  );

  logic [1:0][59:0] tree_sums;

  always_ff @(posedge clk) begin
    tree_sums <= tree_out;
  end

  // three independent chunks, then the chunk carries as increments
  logic [59:0] chunk;
  logic [1:0]  chunk_carry;
  logic        chunk_ones;

  always_ff @(posedge clk) begin
    {chunk_carry[0], chunk[21:0]}  <= {1'b0, tree_sums[0][21:0]} + {1'b0, tree_sums[1][21:0]};
    {chunk_carry[1], chunk[42:22]} <= {1'b0, tree_sums[0][42:22]} + {1'b0, tree_sums[1][42:22]};
    chunk[59:43] <= tree_sums[0][59:43] + tree_sums[1][59:43];
    chunk_ones <= &(tree_sums[0][42:22] ^ tree_sums[1][42:22]);
  end

  logic [59:0] product;

  assign product[21:0]  = chunk[21:0];
  assign product[42:22] = chunk[42:22] + {20'd0, chunk_carry[0]};
  assign product[59:43] = chunk[59:43] + {16'd0, chunk_carry[1] | (chunk_carry[0] & chunk_ones)};

  // results; a rounded one carries half an LSB, so a tie shows as zeros below it
  assign inc_f      = ~product[50:21];
  assign inc_y      = {product[50:30], product[29] & (|product[28:0])};
  assign inc_scaled = {product[47:19], product[18] & (|product[17:0])};
  assign inc_r      = {product[59:31], product[30] & (|product[29:0])};

  always_ff @(posedge clk) begin
    if (step[14]) begin
      mantissa <= inc_r;
    end
  end

  // the exponent is known from step 1 on
  assign exponent = 5'd10 - {1'b0, shift};

endmodule
