module dpd_table_builder_scale (
  input  logic [25:0] value,
  input  logic [6:0]  centre,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  logic [6:0][32:0] level0;
  logic [4:0][32:0] level1;
  logic [3:0][32:0] level2;
  logic [2:0][32:0] level3;

  function automatic logic [32:0] csa_sum(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [32:0] csa_carry(logic [32:0] a, logic [32:0] b, logic [32:0] c);
    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  // one shifted copy of value for every set bit of centre
  for (genvar k = 0; k < 7; k++) begin : g_row
    assign level0[k] = centre[k] ? 33'({{7{value[25]}}, value}) << k : '0;
  end

  // carry-save reduction, 7 rows to 2
  for (genvar g = 0; g < 2; g++) begin : g_level1
    assign level1[2*g] = csa_sum(level0[3*g], level0[3*g+1], level0[3*g+2]);
    assign level1[2*g+1] = csa_carry(level0[3*g], level0[3*g+1], level0[3*g+2]);
  end

  assign level1[4] = level0[6];

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];
  assign level2[3] = level1[4];

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign sum = csa_sum(level3[0], level3[1], level3[2]);
  assign carry = csa_carry(level3[0], level3[1], level3[2]);

endmodule
