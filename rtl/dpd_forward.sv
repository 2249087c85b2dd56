module dpd_forward (
  input  logic        clk,
  input  logic        rst,

  // transmit port, registered at edge 0
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,

  // predistorted port, registered at edge 8
  output logic [15:0] pd_i,
  output logic [15:0] pd_q,
  output logic        pd_valid,

  // edge-0 register, shared with capture
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_valid,

  input  logic        bypass,

  // bank swap: toggles the active bank at the next edge
  input  logic        swap,
  output logic        bank,

  // idle bank access from the table builder or the bridge
  input  logic        idle_en,
  input  logic        idle_we,
  input  logic [1:0]  idle_tap,
  input  logic [5:0]  idle_addr,
  input  logic [27:0] idle_wdata,
  output logic [27:0] idle_rdata
);

endmodule
