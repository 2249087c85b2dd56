module dpd_regressor_booth (
  input  logic [23:0]       multiplicand,
  input  logic [11:0]       one,
  input  logic [11:0]       two,
  input  logic [11:0]       negative,
  output logic [11:0][24:0] rows
);

  logic [24:0] single;
  logic [24:0] double;

  assign single = {multiplicand[23], multiplicand};
  assign double = {multiplicand, 1'b0};

  // sign bit inverted, the tree adds the matching constant
  for (genvar j = 0; j < 12; j++) begin : g_row
    for (genvar i = 0; i < 24; i++) begin : g_bit
      assign rows[j][i] = ((one[j] & single[i]) | (two[j] & double[i])) ^ negative[j];
    end
    assign rows[j][24] = ~(((one[j] & single[24]) | (two[j] & double[24])) ^ negative[j]);
  end

endmodule
