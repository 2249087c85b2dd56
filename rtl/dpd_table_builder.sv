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

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    SWAP
  } state_t;

  logic               gated_clk;

  state_t             state;
  logic [1:0]         tap;
  logic [1:0]         order;
  logic [5:0]         index;
  logic               part;

  logic [2:0][23:0]   coef_real;
  logic [2:0][23:0]   coef_imag;

  logic [23:0]        a5;
  logic [6:0]         centre;
  logic [32:0]        scaled_sum;
  logic [32:0]        scaled_carry;
  logic               valid1;
  logic               part1;
  logic [5:0]         index1;
  logic [32:0]        sum1;
  logic [32:0]        carry1;

  logic               valid2;
  logic               part2;
  logic [5:0]         index2;
  logic [32:0]        product2;
  logic [23:0]        a3;

  logic               round2;
  logic               valid3;
  logic               part3;
  logic [5:0]         index3;
  logic [25:0]        horner3;

  logic [6:0]         centre3;
  logic [32:0]        scaled_sum3;
  logic [32:0]        scaled_carry3;
  logic               valid4;
  logic               part4;
  logic [5:0]         index4;
  logic [32:0]        sum4;
  logic [32:0]        carry4;

  logic               valid5;
  logic               part5;
  logic [5:0]         index5;
  logic [32:0]        product5;
  logic [23:0]        a1;

  logic               round5;
  logic               valid6;
  logic               part6;
  logic [5:0]         index6;
  logic [26:0]        horner6;

  logic               round6;
  logic [19:0]        rounded6;
  logic [13:0]        gain6;
  logic [13:0]        gain_real;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = state != IDLE;
  assign swap = state == SWAP && !abort;

  // a(1, m), a(3, m) and a(5, m) are c = m, m + 3 and m + 6
  assign coef_sel = {2'b00, tap} + {1'b0, order, 1'b0} + {2'b00, order};

  // per tap: three loads, 128 evaluations, drain
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      state <= IDLE;
      tap <= '0;
      order <= '0;
      index <= '0;
      part <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            tap <= '0;
            order <= '0;
          end
        end
        LOAD: begin
          order <= order + 2'd1;
          if (order == 2'd2) begin
            state <= RUN;
            index <= '0;
            part <= 1'b0;
          end
        end
        RUN: begin
          part <= ~part;
          if (part) begin
            index <= index + 6'd1;
          end
          if (part && index == 6'd63) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!(valid1 || valid2 || valid3 || valid4 || valid5 || valid6)) begin
            if (tap == 2'd2) begin
              state <= SWAP;
            end else begin
              state <= LOAD;
              tap <= tap + 2'd1;
              order <= '0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == LOAD) begin
      coef_real[order] <= coef_re;
      coef_imag[order] <= coef_im;
    end
  end

  // valid bits of the horner pipeline
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= state == RUN;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  // step 1: a5 c in carry-save, real and imaginary parts on alternate cycles
  assign a5 = part ? coef_imag[2] : coef_real[2];
  assign centre = {index, 1'b1};

  dpd_table_builder_scale u_scale_a5 (
    .value  ({{2{a5[23]}}, a5}),
    .centre (centre),
    .sum    (scaled_sum),
    .carry  (scaled_carry)
  );

  always_ff @(posedge gated_clk) begin
    part1 <= part;
    index1 <= index;
    sum1 <= scaled_sum;
    carry1 <= scaled_carry;
  end

  // step 2: carry-propagate add, a3 selected for the next step
  always_ff @(posedge gated_clk) begin
    part2 <= part1;
    index2 <= index1;
    product2 <= sum1 + carry1;
    a3 <= part1 ? coef_imag[1] : coef_real[1];
  end

  // step 3: h1 = a3 + rne(a5 c, 6)
  assign round2 = product2[5] && (product2[6] || product2[4:0] != '0);

  always_ff @(posedge gated_clk) begin
    part3 <= part2;
    index3 <= index2;
    horner3 <= {{2{a3[23]}}, a3} + product2[31:6] + {25'd0, round2};
  end

  // step 4: h1 c in carry-save
  assign centre3 = {index3, 1'b1};

  dpd_table_builder_scale u_scale_h1 (
    .value  (horner3),
    .centre (centre3),
    .sum    (scaled_sum3),
    .carry  (scaled_carry3)
  );

  always_ff @(posedge gated_clk) begin
    part4 <= part3;
    index4 <= index3;
    sum4 <= scaled_sum3;
    carry4 <= scaled_carry3;
  end

  // step 5: carry-propagate add, a1 selected for the next step
  always_ff @(posedge gated_clk) begin
    part5 <= part4;
    index5 <= index4;
    product5 <= sum4 + carry4;
    a1 <= part4 ? coef_imag[0] : coef_real[0];
  end

  // step 6: h2 = a1 + rne(h1 c, 6)
  assign round5 = product5[5] && (product5[6] || product5[4:0] != '0);

  always_ff @(posedge gated_clk) begin
    part6 <= part5;
    index6 <= index5;
    horner6 <= {{3{a1[23]}}, a1} + product5[32:6] + {26'd0, round5};
  end

  // step 7: G = sat14(rne(h2, 8)), one write for each real and imaginary pair
  assign round6 = horner6[7] && (horner6[8] || horner6[6:0] != '0);
  assign rounded6 = {horner6[26], horner6[26:8]} + {19'd0, round6};

  always_comb begin
    if (rounded6[19:13] == '0 || rounded6[19:13] == '1) begin
      gain6 = rounded6[13:0];
    end else begin
      gain6 = {rounded6[19], {13{~rounded6[19]}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid6 && !part6) begin
      gain_real <= gain6;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      idle_en <= 1'b0;
    end else begin
      idle_en <= valid6 && part6;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idle_tap <= '0;
      idle_addr <= '0;
    end else begin
      idle_tap <= tap;
      idle_addr <= index6;
    end
  end

  always_ff @(posedge gated_clk) begin
    idle_wdata <= {gain_real, gain6};
  end

  assign idle_we = idle_en;

endmodule
