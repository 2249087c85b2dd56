module dpd_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // bridge request, held while req is high
  output logic        req,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // bridge acknowledge, held by the clk half while ack is high
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_level,
  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    WAIT_ACK,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   take;
  logic   word_access;

  dpd_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  dpd_sync u_irq_sync (
    .clk      (hclk),
    .async_in (irq_level),
    .sync_out (irq)
  );

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  // request payload
  always_ff @(posedge hclk) begin
    if (take) begin
      req_addr <= ahb_haddr[13:2];
      req_write <= ahb_hwrite;
    end
    if (state == TAKE_DATA) begin
      req_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        // the previous acknowledge must have fallen before a new request rises
        TAKE_DATA, WAIT_ACK: begin
          state <= WAIT_ACK;
          if (!req && !ack_sync) begin
            req <= 1'b1;
          end
          if (req && ack_sync) begin
            req <= 1'b0;
            ahb_hrdata <= ack_error ? 32'd0 : ack_rdata;
            ahb_hresp <= ack_error;
            ahb_hreadyout <= ~ack_error;
            if (ack_error) begin
              state <= ERROR_FIRST;
            end else begin
              state <= DONE;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          if (take && word_access) begin
            state <= TAKE_DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (take) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= 32'd0;
          end else begin
            state <= IDLE;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
