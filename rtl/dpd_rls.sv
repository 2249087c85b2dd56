module dpd_rls (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        p_init,
  input  logic [2:0]  delta_exp,
  input  logic        run_start,
  input  logic [4:0]  count,
  input  logic [3:0]  s,
  input  logic [3:0]  mu,
  input  logic        base_identity,
  input  logic        abort,
  output logic        busy,
  output logic        p_writing,
  output logic        p_init_done,
  output logic        run_done,
  output logic        error,
  output logic [3:0]  error_code,
  output logic [8:0]  update_cycles,

  input  logic [23:0] b1_re,
  input  logic [23:0] b1_im,
  input  logic [23:0] b3_re,
  input  logic [23:0] b3_im,
  input  logic [23:0] b5_re,
  input  logic [23:0] b5_im,

  // snapshot memory reads
  output logic        snap_rd_en,
  output logic [7:0]  snap_rd_addr,
  input  logic [63:0] snap_rd_data,

  // matrix memory access from the bridge
  input  logic        mat_en,
  input  logic        mat_we,
  input  logic [6:0]  mat_addr,
  input  logic [63:0] mat_wdata,
  output logic [63:0] mat_rdata,

  // coefficients: a takes a' on commit
  input  logic        commit,
  input  logic [3:0]  shadow_sel,
  output logic [23:0] shadow_re,
  output logic [23:0] shadow_im,
  input  logic [3:0]  coef_sel,
  output logic [23:0] coef_re,
  output logic [23:0] coef_im
);

endmodule
