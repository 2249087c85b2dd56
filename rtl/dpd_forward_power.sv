module dpd_forward_power (
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [23:0] code_i,
  input  logic [23:0] code_q,
  output logic [2:0][31:0] power_rows
);

  // every row is offset by 2^16 to drop its sign extension, and the
  // constant row takes back both squares' offsets mod 2^32
  localparam logic [31:0] OFFSETS = 32'h5556_0000;

  logic [16:0]      multiplicand_i;
  logic [16:0]      multiplicand_q;
  logic [31:0]      signs_i;
  logic [31:0]      signs_q;
  logic [17:0][31:0] level0;
  logic [11:0][31:0] level1;
  logic [7:0][31:0]  level2;
  logic [5:0][31:0]  level3;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;

  assign multiplicand_i = {sample_i[15], sample_i};
  assign multiplicand_q = {sample_q[15], sample_q};

  // booth rows of i*i and q*q
  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [16:0] selected_i;
    logic [16:0] selected_q;
    logic [16:0] row_i;
    logic [16:0] row_q;

    assign selected_i = ({17{code_i[k]}} & multiplicand_i) | ({17{code_i[8+k]}} & {multiplicand_i[15:0], 1'b0});
    assign selected_q = ({17{code_q[k]}} & multiplicand_q) | ({17{code_q[8+k]}} & {multiplicand_q[15:0], 1'b0});
    assign row_i = selected_i ^ {17{code_i[16+k]}};
    assign row_q = selected_q ^ {17{code_q[16+k]}};
    assign level0[k] = 32'({~row_i[16], row_i[15:0]}) << (2 * k);
    assign level0[8+k] = 32'({~row_q[16], row_q[15:0]}) << (2 * k);
    assign signs_i[2*k+1:2*k] = {1'b0, code_i[16+k]};
    assign signs_q[2*k+1:2*k] = {1'b0, code_q[16+k]};
  end

  assign signs_i[31:16] = '0;
  assign signs_q[31:16] = '0;
  assign level0[16] = signs_i | OFFSETS;
  assign level0[17] = signs_q;

  // carry-save reduction, 18 rows to 3
  for (genvar g = 0; g < 6; g++) begin : g_level1
    dpd_forward_csa u_csa (
      .a     (level0[3*g]),
      .b     (level0[3*g+1]),
      .c     (level0[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_level2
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

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    dpd_forward_csa u_csa (
      .a     (level3[3*g]),
      .b     (level3[3*g+1]),
      .c     (level3[3*g+2]),
      .sum   (level4[2*g]),
      .carry (level4[2*g+1])
    );
  end

  dpd_forward_csa u_csa_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  assign level5[2] = level4[3];

  assign power_rows = level5;

endmodule
