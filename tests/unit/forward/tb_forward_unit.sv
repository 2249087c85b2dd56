module tb_forward_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  input  logic        bypass,

  input  logic        host_swap,
  input  logic        host_en,
  input  logic        host_we,
  input  logic [1:0]  host_tap,
  input  logic [5:0]  host_addr,
  input  logic [27:0] host_wdata,

  input  logic        build_start,
  input  logic        build_abort,
  input  logic        coef_load,
  input  logic [3:0]  coef_load_sel,
  input  logic [23:0] coef_load_re,
  input  logic [23:0] coef_load_im,

  output logic [15:0] pd_i,
  output logic [15:0] pd_q,
  output logic        pd_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_valid,
  output logic        bank,
  output logic [27:0] idle_rdata,

  output logic        build_busy,
  output logic        build_swap,
  output logic [3:0]  coef_sel,
  output logic        idle_en,
  output logic        idle_we,
  output logic [1:0]  idle_tap,
  output logic [5:0]  idle_addr,
  output logic [27:0] idle_wdata,
  output logic        swap
);

  logic [8:0][23:0] coef_re_file;
  logic [8:0][23:0] coef_im_file;
  logic [23:0]      coef_re;
  logic [23:0]      coef_im;
  logic             build_en;
  logic             build_we;
  logic [1:0]       build_tap;
  logic [5:0]       build_addr;
  logic [27:0]      build_wdata;

  always_ff @(posedge clk) begin
    if (coef_load) begin
      coef_re_file[coef_load_sel] <= coef_load_re;
      coef_im_file[coef_load_sel] <= coef_load_im;
    end
  end

  assign coef_re = coef_sel < 4'd9 ? coef_re_file[coef_sel] : '0;
  assign coef_im = coef_sel < 4'd9 ? coef_im_file[coef_sel] : '0;

  dpd_table_builder u_table_builder (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (build_start),
    .abort      (build_abort),
    .busy       (build_busy),
    .swap       (build_swap),
    .coef_sel   (coef_sel),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .idle_en    (build_en),
    .idle_we    (build_we),
    .idle_tap   (build_tap),
    .idle_addr  (build_addr),
    .idle_wdata (build_wdata)
  );

  assign idle_en = build_busy ? build_en : host_en;
  assign idle_we = build_busy ? build_we : host_we;
  assign idle_tap = build_busy ? build_tap : host_tap;
  assign idle_addr = build_busy ? build_addr : host_addr;
  assign idle_wdata = build_busy ? build_wdata : host_wdata;
  assign swap = build_swap | host_swap;

  dpd_forward u_forward (
    .clk          (clk),
    .rst          (rst),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_valid     (tx_valid),
    .pd_i         (pd_i),
    .pd_q         (pd_q),
    .pd_valid     (pd_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .bypass       (bypass),
    .swap         (swap),
    .bank         (bank),
    .idle_en      (idle_en),
    .idle_we      (idle_we),
    .idle_tap     (idle_tap),
    .idle_addr    (idle_addr),
    .idle_wdata   (idle_wdata),
    .idle_rdata   (idle_rdata)
  );

endmodule
