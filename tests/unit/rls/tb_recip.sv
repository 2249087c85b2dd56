module tb_recip;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [39:0] value = '0;
  logic [26:0] inverse_lambda = '0;
  logic [29:0] mantissa;
  logic [4:0]  exponent;

  dpd_recip u_recip (
    .clk            (clk),
    .rst            (rst),
    .flush          (1'b0),
    .start          (start),
    .value          (value),
    .inverse_lambda (inverse_lambda),
    .mantissa       (mantissa),
    .exponent       (exponent)
  );

  always #5 clk = ~clk;

  int    in_file;
  int    out_file;
  string name;

  // one reciprocal at a time, read fifteen cycles after its start
  initial begin
    if (!$value$plusargs("commands=%s", name)) begin
      name = "recip.txt";
    end
    in_file = $fopen(name, "r");
    if (!$value$plusargs("log=%s", name)) begin
      name = "recip_log.txt";
    end
    out_file = $fopen(name, "w");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while ($fscanf(in_file, "%h %h", value, inverse_lambda) == 2) begin
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (14) @(negedge clk);
      $fdisplay(out_file, "%08h %02h", mantissa, exponent);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
