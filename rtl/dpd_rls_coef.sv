module dpd_rls_coef (
  input  logic        clk,
  input  logic        commit_clk,
  input  logic        rst,

  // rounded - 2^-mu b_k d(c), one coefficient at a time
  input  logic        term_valid,
  input  logic [8:0]  term_select,
  input  logic [25:0] term_re,
  input  logic [25:0] term_im,
  input  logic        term_fits,
  input  logic        base_identity,
  output logic        overflow,

  input  logic [3:0]  shadow_sel,
  output logic [23:0] shadow_re,
  output logic [23:0] shadow_im,
  input  logic [3:0]  coef_sel,
  output logic [23:0] coef_re,
  output logic [23:0] coef_im
);

  localparam logic [23:0] ONE = 24'h100000;

  logic [8:0][23:0] committed_re;
  logic [8:0][23:0] committed_im;
  logic             committed_valid;
  logic [8:0][23:0] shadow_set_re;
  logic [8:0][23:0] shadow_set_im;

  // base of the update, registered with the term
  logic        add_valid;
  logic [8:0]  add_select;
  logic [25:0] add_term_re;
  logic [25:0] add_term_im;
  logic        add_term_fits;
  logic [23:0] add_base_re;
  logic [23:0] add_base_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= term_valid;
    end
  end

  logic [23:0] base_re;
  logic [23:0] base_im;

  always_comb begin
    base_re = '0;
    base_im = '0;
    if (base_identity || !committed_valid) begin
      base_re = term_select[0] ? ONE : 24'd0;
    end else begin
      for (int c = 0; c < 9; c++) begin
        base_re = base_re | ({24{term_select[c]}} & committed_re[c]);
        base_im = base_im | ({24{term_select[c]}} & committed_im[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    add_select    <= term_select;
    add_term_re   <= term_re;
    add_term_im   <= term_im;
    add_term_fits <= term_fits;
    add_base_re   <= base_re;
    add_base_im   <= base_im;
  end

  // a term beyond 26 bits cannot give a coefficient within 24 bits
  logic [25:0] sum_re;
  logic [25:0] sum_im;

  assign sum_re = {{2{add_base_re[23]}}, add_base_re} + add_term_re;
  assign sum_im = {{2{add_base_im[23]}}, add_base_im} + add_term_im;
  assign overflow = add_valid
                  && !(add_term_fits
                       && (sum_re[25:23] == 3'b000 || sum_re[25:23] == 3'b111)
                       && (sum_im[25:23] == 3'b000 || sum_im[25:23] == 3'b111));

  // a coefficient that overflows is written too; the shadow set is not used
  // after an error
  always_ff @(posedge clk) begin
    for (int c = 0; c < 9; c++) begin
      if (add_valid && add_select[c]) begin
        shadow_set_re[c] <= sum_re[23:0];
        shadow_set_im[c] <= sum_im[23:0];
      end
    end
  end

  // The committed set is clocked only on commit and has no reset; it reads as
  // the identity until the first commit.
  always_ff @(posedge commit_clk) begin
    committed_re <= shadow_set_re;
    committed_im <= shadow_set_im;
  end

  always_ff @(posedge commit_clk) begin
    if (rst) begin
      committed_valid <= 1'b0;
    end else begin
      committed_valid <= 1'b1;
    end
  end

  assign shadow_re = (shadow_sel < 4'd9) ? shadow_set_re[shadow_sel] : 24'd0;
  assign shadow_im = (shadow_sel < 4'd9) ? shadow_set_im[shadow_sel] : 24'd0;

  always_comb begin
    if (coef_sel > 4'd8) begin
      coef_re = 24'd0;
      coef_im = 24'd0;
    end else if (!committed_valid) begin
      coef_re = (coef_sel == 4'd0) ? ONE : 24'd0;
      coef_im = 24'd0;
    end else begin
      coef_re = committed_re[coef_sel];
      coef_im = committed_im[coef_sel];
    end
  end

endmodule
