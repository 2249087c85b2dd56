  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // outputs are sampled at the falling edge of hclk
  task automatic transfer(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error,
                          output int waits);
    bit two_cycle;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hready) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    waits = 0;
    two_cycle = 1'b0;
    while (!ahb_hreadyout) begin
      two_cycle = ahb_hresp;
      if (ahb_hresp == 1'b0 && waits > 40) begin
        check(1'b0, $sformatf("transfer at %h never ends", addr));
        break;
      end
      waits++;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error) begin
      check(two_cycle, $sformatf("ERROR at %h is the two-cycle response", addr));
    end else begin
      check(!two_cycle, $sformatf("OKAY at %h without a leading hresp", addr));
    end
  endtask

  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(1'b0, addr, 32'd0, 3'd2, data, error, waits);
    check(!error, $sformatf("read %h answers OKAY", addr));
    check((data & mask) == (expected & mask), $sformatf("read %h gives %h, expected %h", addr, data & mask, expected & mask));
    if (!error) begin
      if (waits > longest_wait) longest_wait = waits;
      if (waits < shortest_wait) shortest_wait = waits;
    end
  endtask

  task automatic read_error(input logic [13:0] addr, input logic [2:0] size);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(1'b0, addr, 32'd0, size, data, error, waits);
    check(error, $sformatf("read %h size %0d answers ERROR", addr, size));
    check(data == 32'd0, $sformatf("read %h with ERROR returns 0", addr));
  endtask

  task automatic write_okay(input logic [13:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(1'b1, addr, wdata, 3'd2, data, error, waits);
    check(!error, $sformatf("write %h = %h answers OKAY", addr, wdata));
    if (!error) begin
      if (waits > longest_wait) longest_wait = waits;
      if (waits < shortest_wait) shortest_wait = waits;
    end
  endtask

  task automatic write_error(input logic [13:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    logic [31:0] data;
    bit          error;
    int          waits;
    transfer(1'b1, addr, wdata, size, data, error, waits);
    check(error, $sformatf("write %h = %h size %0d answers ERROR", addr, wdata, size));
  endtask

  task automatic hclk_cycles(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic read_value(input logic [13:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    transfer(1'b0, addr, 32'd0, 3'd2, data, error, waits);
    check(!error, $sformatf("read %h answers OKAY", addr));
  endtask
