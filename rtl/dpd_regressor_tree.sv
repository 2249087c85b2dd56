module dpd_regressor_tree (
  input  logic [27:0][49:0] rows,
  output logic [3:0][49:0]  reduced
);

  logic [18:0][49:0] level1;
  logic [12:0][49:0] level2;
  logic [8:0][49:0]  level3;
  logic [5:0][49:0]  level4;

  function automatic logic [49:0] majority(logic [49:0] a, logic [49:0] b, logic [49:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  for (genvar i = 0; i < 9; i++) begin : g_level1
    assign level1[2*i]   = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
    assign level1[2*i+1] = majority(rows[3*i], rows[3*i+1], rows[3*i+2]) << 1;
  end
  assign level1[18] = rows[27];

  for (genvar i = 0; i < 6; i++) begin : g_level2
    assign level2[2*i]   = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
    assign level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]) << 1;
  end
  assign level2[12] = level1[18];

  for (genvar i = 0; i < 4; i++) begin : g_level3
    assign level3[2*i]   = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
    assign level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]) << 1;
  end
  assign level3[8] = level2[12];

  for (genvar i = 0; i < 3; i++) begin : g_level4
    assign level4[2*i]   = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
    assign level4[2*i+1] = majority(level3[3*i], level3[3*i+1], level3[3*i+2]) << 1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_level5
    assign reduced[2*i]   = level4[3*i] ^ level4[3*i+1] ^ level4[3*i+2];
    assign reduced[2*i+1] = majority(level4[3*i], level4[3*i+1], level4[3*i+2]) << 1;
  end

endmodule
