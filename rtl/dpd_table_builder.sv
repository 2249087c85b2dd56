module dpd_table_builder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  output logic        busy,
  output logic        swap,

  // shadow coefficients a', read combinationally
  output logic [3:0]  coef_sel,
  input  logic [23:0] coef_re,
  input  logic [23:0] coef_im,

  // idle bank writes
  output logic        idle_en,
  output logic        idle_we,
  output logic [1:0]  idle_tap,
  output logic [5:0]  idle_addr,
  output logic [27:0] idle_wdata
);

endmodule
