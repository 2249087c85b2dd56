module dpd_recip_tree (
  input  logic [13:0][59:0] rows,
  output logic [1:0][59:0]  sums
);

  logic [9:0][59:0] level1;
  logic [6:0][59:0] level2;
  logic [4:0][59:0] level3;
  logic [3:0][59:0] level4;
  logic [2:0][59:0] level5;

  function automatic logic [59:0] majority(input logic [59:0] a, input logic [59:0] b, input logic [59:0] c);
    return {(a[58:0] & b[58:0]) | (a[58:0] & c[58:0]) | (b[58:0] & c[58:0]), 1'b0};
  endfunction

  // 14 to 10
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g]     = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = majority(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];
  end

  // 10 to 7
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level2[2 * g]     = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[6] = level1[9];
  end

  // 7 to 5
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level3[2 * g]     = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
  end

  // 5 to 4
  always_comb begin
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
  end

  // 4 to 3
  always_comb begin
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // 3 to 2
  always_comb begin
    sums[0] = level5[0] ^ level5[1] ^ level5[2];
    sums[1] = majority(level5[0], level5[1], level5[2]);
  end

endmodule
