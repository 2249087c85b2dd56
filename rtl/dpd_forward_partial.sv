module dpd_forward_partial (
  input  logic [13:0]       gain,
  input  logic [23:0]       code,
  input  logic              negate,
  output logic [5:0][31:0]  rows
);

  logic [14:0]       multiplicand;
  logic [7:0]        negative;
  logic [31:0]       signs;
  logic [8:0][31:0]  products;

  assign multiplicand = {gain[13], gain};
  assign negative = code[23:16] ^ {8{negate}};

  // booth selection, rows offset by 2^14 to drop their sign extension
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [14:0] selected;
    logic [14:0] row;

    assign selected = ({15{code[k]}} & multiplicand) | ({15{code[8+k]}} & {multiplicand[13:0], 1'b0});
    assign row = selected ^ {15{negative[k]}};
    assign products[k] = 32'({~row[14], row[13:0]}) << (2 * k);
    assign signs[2*k+1:2*k] = {1'b0, negative[k]};
  end

  assign signs[31:16] = '0;
  assign products[8] = signs;

  // first 3:2 level
  dpd_forward_csa u_csa_low (
    .a     (products[8]),
    .b     (products[0]),
    .c     (products[1]),
    .sum   (rows[0]),
    .carry (rows[1])
  );

  dpd_forward_csa u_csa_middle (
    .a     (products[2]),
    .b     (products[3]),
    .c     (products[4]),
    .sum   (rows[2]),
    .carry (rows[3])
  );

  dpd_forward_csa u_csa_high (
    .a     (products[5]),
    .b     (products[6]),
    .c     (products[7]),
    .sum   (rows[4]),
    .carry (rows[5])
  );

endmodule
