module dpd_rls_tree (
  input  logic [31:0][63:0] rows,
  output logic [3:0][63:0]  sums
);

  logic [21:0][63:0] level1;
  logic [14:0][63:0] level2;
  logic [9:0][63:0]  level3;
  logic [6:0][63:0]  level4;
  logic [4:0][63:0]  level5;

  function automatic logic [63:0] majority(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return {(a[62:0] & b[62:0]) | (a[62:0] & c[62:0]) | (b[62:0] & c[62:0]), 1'b0};
  endfunction

  // 32 to 22
  always_comb begin
    for (int g = 0; g < 10; g++) begin
      level1[2 * g]     = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[20] = rows[30];
    level1[21] = rows[31];
  end

  // 22 to 15
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      level2[2 * g]     = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[14] = level1[21];
  end

  // 15 to 10
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level3[2 * g]     = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
  end

  // 10 to 7
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level4[2 * g]     = level3[3 * g] ^ level3[3 * g + 1] ^ level3[3 * g + 2];
      level4[2 * g + 1] = majority(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    level4[6] = level3[9];
  end

  // 7 to 5
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level5[2 * g]     = level4[3 * g] ^ level4[3 * g + 1] ^ level4[3 * g + 2];
      level5[2 * g + 1] = majority(level4[3 * g], level4[3 * g + 1], level4[3 * g + 2]);
    end
    level5[4] = level4[6];
  end

  // 5 to 4
  always_comb begin
    sums[0] = level5[0] ^ level5[1] ^ level5[2];
    sums[1] = majority(level5[0], level5[1], level5[2]);
    sums[2] = level5[3];
    sums[3] = level5[4];
  end

endmodule
