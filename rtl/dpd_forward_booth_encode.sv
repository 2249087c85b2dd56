module dpd_forward_booth_encode (
  input  logic [15:0] value,
  output logic [23:0] code
);

  // code holds one digit per bit pair: [7:0] one, [15:8] two, [23:16] negative
  logic [16:0] bits;

  assign bits = {value, 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      code[k] = bits[2*k+1] ^ bits[2*k];
      code[8+k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      code[16+k] = bits[2*k+2];
    end
  end

endmodule
