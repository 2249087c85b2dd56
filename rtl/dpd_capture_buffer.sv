module dpd_capture_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] write_select,
  input  logic [31:0] write_data,

  input  logic [63:0] read_select,
  output logic [31:0] read_data
);

  logic [31:0] entry [64];

  // one gate per entry, so that the entries need no hold multiplexers
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored;

    dpd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write & write_select[e]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < 64; e++) begin
      read_data |= entry[e] & {32{read_select[e]}};
    end
  end

endmodule
