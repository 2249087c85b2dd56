module dpd_forward_csa (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  assign sum = a ^ b ^ c;
  assign carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};

endmodule
