module dpd_forward_tree (
  input  logic [11:0][31:0] rows,
  output logic [31:0]       sum,
  output logic [31:0]       carry
);

  // takes back the row offsets of the term's two products mod 2^32
  localparam logic [31:0] OFFSETS = 32'hD555_8000;

  logic [12:0][31:0] level0;
  logic [8:0][31:0]  level1;
  logic [5:0][31:0]  level2;
  logic [3:0][31:0]  level3;
  logic [2:0][31:0]  level4;

  assign level0[11:0] = rows;
  assign level0[12] = OFFSETS;

  for (genvar g = 0; g < 4; g++) begin : g_level1
    dpd_forward_csa u_csa (
      .a     (level0[3*g]),
      .b     (level0[3*g+1]),
      .c     (level0[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  assign level1[8] = level0[12];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    dpd_forward_csa u_csa (
      .a     (level1[3*g]),
      .b     (level1[3*g+1]),
      .c     (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    dpd_forward_csa u_csa (
      .a     (level2[3*g]),
      .b     (level2[3*g+1]),
      .c     (level2[3*g+2]),
      .sum   (level3[2*g]),
      .carry (level3[2*g+1])
    );
  end

  dpd_forward_csa u_csa_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  assign level4[2] = level3[3];

  dpd_forward_csa u_csa_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
