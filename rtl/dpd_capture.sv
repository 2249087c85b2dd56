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

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ARMED,
    STATE_TRIGGERED,
    STATE_RUNNING
  } state_t;

  // port registers
  logic        obs_port_valid;
  logic [15:0] obs_port_i;
  logic [15:0] obs_port_q;
  logic        trigger_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_port_valid <= 1'b0;
      trigger_port   <= 1'b0;
    end else begin
      obs_port_valid <= obs_valid;
      trigger_port   <= cap_trigger;
    end
    obs_port_i <= obs_i;
    obs_port_q <= obs_q;
  end

  // alignment stage, one register after the forward path's for the transmit sample
  logic        tx_valid;
  logic        tx_after_gap;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic        rx_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        trigger_level;
  logic        rise;
  logic        arm_pending;
  logic        abort_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid      <= 1'b0;
      tx_after_gap  <= 1'b0;
      rx_valid      <= 1'b0;
      trigger_level <= 1'b0;
      rise          <= 1'b0;
      arm_pending   <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      tx_valid      <= sample_valid;
      tx_after_gap  <= sample_valid & ~tx_valid;
      rx_valid      <= obs_port_valid;
      trigger_level <= trigger_port;
      rise          <= trigger_port & ~trigger_level;
      arm_pending   <= arm;
      abort_pending <= abort;
    end
    tx_i <= sample_i;
    tx_q <= sample_q;
    rx_i <= obs_port_i;
    rx_q <= obs_port_q;
  end

  // pairing
  state_t      state;
  logic        delay_zero;
  logic [5:0]  remaining_start;
  logic [5:0]  remaining;
  logic        aligned;
  logic [6:0]  entered;
  logic [6:0]  taken;
  logic        pending_empty;
  logic        pending_full;
  logic [63:0] write_pointer;
  logic [63:0] read_pointer;
  logic [7:0]  word;
  logic        word_last;
  logic        running;
  logic        buffer_write;
  logic [31:0] buffer_data;
  logic        accept;
  logic        ignore;
  logic        mark;
  logic        counting;
  logic        pair;
  logic        slip_empty;
  logic        slip_full;
  logic [5:0]  remaining_next;
  logic [63:0] write_pointer_next;
  logic [31:0] paired_sample;

  assign armed     = (state == STATE_ARMED);
  assign capturing = (state == STATE_TRIGGERED) | (state == STATE_RUNNING);
  assign running   = (state == STATE_RUNNING);

  assign buffer_write = tx_valid & (state != STATE_IDLE);
  assign accept       = rise & armed;
  assign ignore       = rise & ~armed;
  // only a sample that follows a gap fixes the pairing, so a capture without one waits for the time-out
  assign mark         = (accept | (state == STATE_TRIGGERED)) & tx_after_gap;
  assign counting     = mark | running;

  // the transmit sample of this edge enters first, then the observation is paired
  assign pair         = rx_valid & (running ? aligned & (tx_valid | ~pending_empty) : mark & delay_zero);
  assign slip_empty   = rx_valid & running & aligned & pending_empty & ~tx_valid;
  assign slip_full    = running & pending_full & tx_valid & ~(rx_valid & aligned);

  assign paired_sample = pending_empty ? {tx_i, tx_q} : buffer_data;

  // unpaired samples are counted as the difference of two counters, so that the flags need no adder
  assign pending_empty = (entered == taken);
  assign pending_full  = (entered[5:0] == taken[5:0]) & (entered[6] != taken[6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else if (abort_pending) begin
      state <= STATE_IDLE;
    end else if (arm_pending) begin
      state <= STATE_ARMED;
    end else begin
      case (state)
        STATE_ARMED: begin
          if (accept & mark) begin
            state <= STATE_RUNNING;
          end else if (accept) begin
            state <= STATE_TRIGGERED;
          end
        end
        STATE_TRIGGERED: begin
          if (mark) begin
            state <= STATE_RUNNING;
          end
        end
        STATE_RUNNING: begin
          if (slip_empty | slip_full | (pair & word_last)) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the read pointer follows the write pointer until the marked sample is written
  assign write_pointer_next = buffer_write ? {write_pointer[62:0], write_pointer[63]} : write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 64'd1;
      read_pointer  <= 64'd1;
    end else begin
      write_pointer <= write_pointer_next;
      if (~counting) begin
        read_pointer <= write_pointer_next;
      end else if (pair) begin
        read_pointer <= {read_pointer[62:0], read_pointer[63]};
      end
    end
  end

  assign remaining_next = mark ? remaining_start : remaining - 6'(remaining != 6'd0);

  always_ff @(posedge clk) begin
    if (arm_pending) begin
      remaining_start <= (loop_delay == 6'd0) ? 6'd0 : loop_delay - 6'd1;
      delay_zero      <= (loop_delay == 6'd0);
      entered         <= '0;
      taken           <= '0;
      word            <= '0;
      word_last       <= 1'b0;
    end else begin
      if (tx_valid & counting) begin
        entered <= entered + 7'd1;
      end
      if (pair) begin
        taken     <= taken + 7'd1;
        word      <= word + 8'd1;
        word_last <= (word == 8'd254);
      end
    end
    remaining <= remaining_next;
    aligned   <= (remaining_next == 6'd0);
  end

  dpd_capture_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write        (buffer_write),
    .write_select (write_pointer),
    .write_data   ({tx_i, tx_q}),
    .read_select  (read_pointer),
    .read_data    (buffer_data)
  );

  // capture words and status pulses
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable    <= 1'b0;
      done            <= 1'b0;
      slip            <= 1'b0;
      trigger_ignored <= '0;
    end else begin
      write_enable <= pair;
      done         <= write_enable & (write_addr == 8'd255);
      slip         <= slip_empty | slip_full;
      if (ignore & (trigger_ignored != 16'hFFFF)) begin
        trigger_ignored <= trigger_ignored + 16'd1;
      end
    end
    write_addr <= word;
    write_data <= {paired_sample, rx_i, rx_q};
  end

  // capture memory, capture writes first
  // write data are steered by the bridge's write strobe to keep the load on write_enable small,
  // which is safe because the capture and the bridge never write together
  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_wdata;

  assign memory_ce    = write_enable | rd_en | mem_en;
  assign memory_we    = write_enable | (~rd_en & mem_en & mem_we);
  assign memory_addr  = write_enable ? write_addr : (rd_en ? rd_addr : mem_addr);
  assign memory_wdata = (mem_en & mem_we) ? mem_wdata : write_data;

  dpd_sram_256x64 u_capture_mem (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (mem_rdata)
  );

endmodule
