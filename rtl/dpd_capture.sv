module dpd_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // transmit samples from the forward path's edge-0 register
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_valid,

  // observation and trigger ports, registered here
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,
  input  logic        cap_trigger,

  input  logic        arm,
  input  logic        abort,
  input  logic [5:0]  loop_delay,
  output logic        armed,
  output logic        capturing,
  output logic        done,
  output logic        slip,
  output logic [15:0] trigger_ignored,

  // capture memory read by the regressor unit
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,

  // capture memory access from the bridge
  input  logic        mem_en,
  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,

  // read data for either reader, valid after the edge that follows the read
  output logic [63:0] mem_rdata
);

endmodule
