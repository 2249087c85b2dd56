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

  // gain of exactly 1.0 in Q2.12, forced into tap 0 in bypass
  localparam logic [27:0] UNITY = {14'd4096, 14'd0};

  logic                        sample_bypass;

  logic [23:0]                 code_i;
  logic [23:0]                 code_q;
  logic [2:0][31:0]            power_rows;

  logic                        valid1;
  logic                        bypass1;
  logic [23:0]                 code1_i;
  logic [23:0]                 code1_q;
  logic [2:0][31:0]            power_rows1;

  logic [31:0]                 power_sum;
  logic [31:0]                 power_carry;
  logic [31:0]                 power;
  logic [5:0]                  index;
  logic [2:0][5:0]             read_addr;

  logic                        valid2;
  logic                        bypass2;
  logic                        bank_read;
  logic [5:0]                  index_tap1;
  logic [5:0]                  index_tap2;
  logic [23:0]                 code2_i;
  logic [23:0]                 code2_q;
  logic [1:0][23:0]            code_hold_i;
  logic [1:0][23:0]            code_hold_q;
  logic [2:0][23:0]            code_tap_i;
  logic [2:0][23:0]            code_tap_q;

  logic [2:0][1:0]             macro_ce;
  logic [2:0][1:0]             macro_we;
  logic [2:0][1:0][5:0]        macro_addr;
  logic [2:0][1:0][27:0]       macro_rdata;
  logic [1:0]                  idle_read_tap;
  logic                        idle_read_bank;

  logic [2:0][27:0]            gain;
  logic [2:0][1:0][11:0][31:0] partial;

  logic                        valid3;
  logic [2:0][1:0][11:0][31:0] partial3;

  logic [2:0][1:0][31:0]       term_sum;
  logic [2:0][1:0][31:0]       term_carry;

  logic                        valid4;
  logic [2:0][1:0][31:0]       term_sum4;
  logic [2:0][1:0][31:0]       term_carry4;

  logic                        valid5;
  logic [2:0][1:0][31:0]       term5;

  logic [1:0][31:0]            total_sum;
  logic [1:0][31:0]            total_carry;

  logic                        valid6;
  logic [1:0][31:0]            total6;

  logic [1:0]                  round_up;
  logic [1:0][31:0]            rounded;
  logic                        valid7;
  logic [1:0][15:0]            rounded7;

  // edge 0: input register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= tx_i;
    sample_q <= tx_q;
    sample_bypass <= bypass;
  end

  // edge 1: booth code and squares in carry-save
  dpd_forward_booth_encode u_encode_i (
    .value (sample_i),
    .code  (code_i)
  );

  dpd_forward_booth_encode u_encode_q (
    .value (sample_q),
    .code  (code_q)
  );

  dpd_forward_power u_power (
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .code_i     (code_i),
    .code_q     (code_q),
    .power_rows (power_rows)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    bypass1 <= sample_bypass;
    code1_i <= code_i;
    code1_q <= code_q;
    power_rows1 <= power_rows;
  end

  // edge 2: table index into the active macros
  dpd_forward_csa u_csa_power (
    .a     (power_rows1[0]),
    .b     (power_rows1[1]),
    .c     (power_rows1[2]),
    .sum   (power_sum),
    .carry (power_carry)
  );

  assign power = power_sum + power_carry;
  assign index = power[31] ? 6'd63 : power[30:25];

  assign read_addr[0] = index;
  assign read_addr[1] = index_tap1;
  assign read_addr[2] = index_tap2;

  // delay line: indices advance at edge 2 and booth codes at edge 3
  always_ff @(posedge clk) begin
    if (rst) begin
      index_tap1 <= '0;
      index_tap2 <= '0;
    end else if (valid1) begin
      index_tap1 <= index;
      index_tap2 <= index_tap1;
    end
  end

  always_ff @(posedge clk) begin
    code2_i <= code1_i;
    code2_q <= code1_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_hold_i <= '0;
      code_hold_q <= '0;
    end else if (valid2) begin
      code_hold_i <= {code_hold_i[0], code2_i};
      code_hold_q <= {code_hold_q[0], code2_q};
    end
  end

  assign code_tap_i = {code_hold_i, code2_i};
  assign code_tap_q = {code_hold_q, code2_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      bank <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      valid2 <= valid1;
      bank <= bank ^ swap;
      bank_read <= bank;
    end
  end

  always_ff @(posedge clk) begin
    bypass2 <= bypass1;
  end

  // macro ports: forward reads on the active bank, idle port on the other
  for (genvar t = 0; t < 3; t++) begin : g_port
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign macro_ce[t][b] = bank == b ? valid1 : idle_en && idle_tap == t;
      assign macro_we[t][b] = bank != b && idle_we;
      assign macro_addr[t][b] = bank == b ? read_addr[t] : idle_addr;
    end
  end

  dpd_sram_64x28 u_gain_t0_b0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[0][0])
  );

  dpd_sram_64x28 u_gain_t0_b1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[0][1])
  );

  dpd_sram_64x28 u_gain_t1_b0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[1][0])
  );

  dpd_sram_64x28 u_gain_t1_b1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[1][1])
  );

  dpd_sram_64x28 u_gain_t2_b0 (
    .clk   (clk),
    .ce    (macro_ce[2][0]),
    .we    (macro_we[2][0]),
    .addr  (macro_addr[2][0]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[2][0])
  );

  dpd_sram_64x28 u_gain_t2_b1 (
    .clk   (clk),
    .ce    (macro_ce[2][1]),
    .we    (macro_we[2][1]),
    .addr  (macro_addr[2][1]),
    .wdata (idle_wdata),
    .rdata (macro_rdata[2][1])
  );

  // idle read data, selected by the tap and bank of the last idle access
  always_ff @(posedge clk) begin
    if (idle_en) begin
      idle_read_tap <= idle_tap;
      idle_read_bank <= ~bank;
    end
  end

  always_comb begin
    case (idle_read_tap)
      2'd0: idle_rdata = idle_read_bank ? macro_rdata[0][1] : macro_rdata[0][0];
      2'd1: idle_rdata = idle_read_bank ? macro_rdata[1][1] : macro_rdata[1][0];
      2'd2: idle_rdata = idle_read_bank ? macro_rdata[2][1] : macro_rdata[2][0];
      default: idle_rdata = '0;
    endcase
  end

  for (genvar t = 0; t < 3; t++) begin : g_tap
    // edge 3: bank mux, booth selection and first 3:2 level
    if (t == 0) begin : g_unity
      assign gain[t] = bypass2 ? UNITY : bank_read ? macro_rdata[t][1] : macro_rdata[t][0];
    end else begin : g_zero
      assign gain[t] = bypass2 ? '0 : bank_read ? macro_rdata[t][1] : macro_rdata[t][0];
    end

    // real part: gi*xi - gq*xq
    dpd_forward_partial u_real_i (
      .gain   (gain[t][27:14]),
      .code   (code_tap_i[t]),
      .negate (1'b0),
      .rows   (partial[t][0][5:0])
    );

    dpd_forward_partial u_real_q (
      .gain   (gain[t][13:0]),
      .code   (code_tap_q[t]),
      .negate (1'b1),
      .rows   (partial[t][0][11:6])
    );

    // imaginary part: gi*xq + gq*xi
    dpd_forward_partial u_imag_q (
      .gain   (gain[t][27:14]),
      .code   (code_tap_q[t]),
      .negate (1'b0),
      .rows   (partial[t][1][5:0])
    );

    dpd_forward_partial u_imag_i (
      .gain   (gain[t][13:0]),
      .code   (code_tap_i[t]),
      .negate (1'b0),
      .rows   (partial[t][1][11:6])
    );

    for (genvar c = 0; c < 2; c++) begin : g_part
      // edge 4: two rows for each tap term
      dpd_forward_tree u_tree (
        .rows  (partial3[t][c]),
        .sum   (term_sum[t][c]),
        .carry (term_carry[t][c])
      );

      // edge 5: tap terms
      always_ff @(posedge clk) begin
        term5[t][c] <= term_sum4[t][c] + term_carry4[t][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    partial3 <= partial;
    term_sum4 <= term_sum;
    term_carry4 <= term_carry;
  end

  for (genvar c = 0; c < 2; c++) begin : g_total
    // edge 6: three-tap sum
    dpd_forward_csa u_csa (
      .a     (term5[0][c]),
      .b     (term5[1][c]),
      .c     (term5[2][c]),
      .sum   (total_sum[c]),
      .carry (total_carry[c])
    );

    always_ff @(posedge clk) begin
      total6[c] <= total_sum[c] + total_carry[c];
    end

    // edge 7: round to nearest even and saturate
    assign round_up[c] = total6[c][11] && (total6[c][12] || total6[c][10:0] != '0);
    assign rounded[c] = {{12{total6[c][31]}}, total6[c][31:12]} + {31'd0, round_up[c]};

    always_ff @(posedge clk) begin
      if (rounded[c][31:15] == '0 || rounded[c][31:15] == '1) begin
        rounded7[c] <= rounded[c][15:0];
      end else begin
        rounded7[c] <= {rounded[c][31], {15{~rounded[c][31]}}};
      end
    end
  end

  // edge 8: output register, zero between valid samples
  always_ff @(posedge clk) begin
    if (rst) begin
      pd_valid <= 1'b0;
      pd_i <= '0;
      pd_q <= '0;
    end else begin
      pd_valid <= valid7;
      pd_i <= valid7 ? rounded7[0] : '0;
      pd_q <= valid7 ? rounded7[1] : '0;
    end
  end

endmodule
