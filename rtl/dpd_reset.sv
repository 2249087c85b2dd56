module dpd_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  output logic rst,
  output logic bridge_rst
);

  logic rst_n_sync;
  logic hresetn_held;
  logic hresetn_sync;

  // compute reset
  dpd_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  // distribution stage
  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  // fabric reset for the clk half of the bridge
  // hresetn is an hclk input, so a register of its own domain launches the crossing
  always_ff @(posedge hclk) begin
    hresetn_held <= hresetn;
  end

  dpd_sync u_bridge_sync (
    .clk      (clk),
    .async_in (hresetn_held),
    .sync_out (hresetn_sync)
  );

  assign bridge_rst = ~hresetn_sync;

endmodule
