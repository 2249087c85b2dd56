module dpd_regressor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beam_start,
  input  logic        page,
  input  logic        snap_start,
  input  logic        abort,
  input  logic [7:0]  first_word,
  input  logic [7:0]  stride,
  input  logic [4:0]  count,
  input  logic [15:0] g_re,
  input  logic [15:0] g_im,
  output logic        busy,
  output logic        beam_done,
  output logic        snap_done,
  output logic [15:0] saturated,

  output logic [23:0] b1_re,
  output logic [23:0] b1_im,
  output logic [23:0] b3_re,
  output logic [23:0] b3_im,
  output logic [23:0] b5_re,
  output logic [23:0] b5_im,

  // capture memory reads
  output logic        cap_rd_en,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_rd_data,

  // snapshot memory reads by the RLS engine
  input  logic        snap_rd_en,
  input  logic [7:0]  snap_rd_addr,
  output logic [63:0] snap_rd_data,

  // path memory access from the bridge
  input  logic        path_en,
  input  logic        path_we,
  input  logic [6:0]  path_addr,
  input  logic [63:0] path_wdata,
  output logic [63:0] path_rdata,

  // snapshot memory access from the bridge
  input  logic        snapmem_en,
  input  logic        snapmem_we,
  input  logic [7:0]  snapmem_addr,
  input  logic [63:0] snapmem_wdata,
  output logic [63:0] snapmem_rdata
);

endmodule
