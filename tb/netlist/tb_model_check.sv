// Block RAM and multiplier models against the RTL
`timescale 1ps/1ps

module tb_model_check;

  localparam int CYCLES = 40000;

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic reset = 1'b1;

  // The read clock runs 7 % slower, so that its edges walk across the write clock
  always #5000 write_clock = ~write_clock;

  initial begin
    #1700;
    forever #5350 read_clock = ~read_clock;
  end

  logic [9:0]  narrow_write_address, narrow_read_address;
  logic [1:0]  narrow_enable;
  logic [17:0] narrow_data;
  logic [8:0]  wide_write_address, wide_read_address;
  logic [3:0]  wide_enable;
  logic [35:0] wide_data;
  logic [11:0] nibble_write_address, nibble_read_address;
  logic        nibble_enable;
  logic [3:0]  nibble_data;
  logic [17:0] factor_a, factor_b;

  typedef struct packed {
    logic [17:0] narrow_sync_q;
    logic [17:0] narrow_async_q;
    logic [17:0] narrow_same_clock_q;
    logic [35:0] wide_q;
    logic [3:0]  nibble_q;
    logic [35:0] unsigned_product;
    logic [35:0] signed_product;
    logic [18:0] small_product;
  } outputs_t;

  outputs_t rtl, gates;

  model_check rtl_design (
    .write_clock, .read_clock, .reset,
    .narrow_write_address, .narrow_read_address, .narrow_enable, .narrow_data,
    .narrow_sync_q(rtl.narrow_sync_q), .narrow_async_q(rtl.narrow_async_q),
    .narrow_same_clock_q(rtl.narrow_same_clock_q),
    .wide_write_address, .wide_read_address, .wide_enable, .wide_data, .wide_q(rtl.wide_q),
    .nibble_write_address, .nibble_read_address, .nibble_enable, .nibble_data, .nibble_q(rtl.nibble_q),
    .factor_a, .factor_b, .unsigned_product(rtl.unsigned_product), .signed_product(rtl.signed_product),
    .small_product(rtl.small_product)
  );

  model_check_netlist netlist (
    .write_clock, .read_clock, .reset,
    .narrow_write_address, .narrow_read_address, .narrow_enable, .narrow_data,
    .narrow_sync_q(gates.narrow_sync_q), .narrow_async_q(gates.narrow_async_q),
    .narrow_same_clock_q(gates.narrow_same_clock_q),
    .wide_write_address, .wide_read_address, .wide_enable, .wide_data, .wide_q(gates.wide_q),
    .nibble_write_address, .nibble_read_address, .nibble_enable, .nibble_data, .nibble_q(gates.nibble_q),
    .factor_a, .factor_b, .unsigned_product(gates.unsigned_product), .signed_product(gates.signed_product),
    .small_product(gates.small_product)
  );

  // Draw addresses from a small window most of the time, so that reads find written words
  function automatic logic [11:0] address(input int bits);
    int value;
    value = ($urandom % 4 == 0) ? int'($urandom) : int'($urandom % 24);
    return 12'(value & ((1 << bits) - 1));
  endfunction

  // Drive new stimulus 1 ns after each write clock edge
  always @(posedge write_clock) begin
    #1000;
    narrow_write_address = 10'(address(10));
    narrow_read_address  = 10'(address(10));
    narrow_enable        = 2'($urandom);
    narrow_data          = 18'($urandom);
    wide_write_address   = 9'(address(9));
    wide_read_address    = 9'(address(9));
    wide_enable          = 4'($urandom);
    wide_data            = {4'($urandom), 32'($urandom)};
    nibble_write_address = address(12);
    nibble_read_address  = address(12);
    nibble_enable        = 1'($urandom);
    nibble_data          = 4'($urandom);
    factor_a             = 18'($urandom);
    factor_b             = ($urandom % 8 == 0) ? 18'h20000 : 18'($urandom);
  end

  // Compare every output just before each edge of either clock
  int compares = 0;
  int mismatches = 0;

  task automatic compare(input string where);
    compares++;
    if (rtl !== gates) begin
      mismatches++;
      if (mismatches <= 10)
        $display("tb_model_check: FAIL at %0t ps before a %s edge: rtl %h, netlist %h", $time, where, rtl, gates);
    end
  endtask

  always @(negedge write_clock) compare("write clock");
  always @(negedge read_clock) compare("read clock");

  // Change the reset 2 ns after a write clock edge, where no edge of either clock falls
  initial begin
    repeat (5) @(posedge write_clock);
    #2000 reset = 1'b0;
    repeat (CYCLES / 2) @(posedge write_clock);

    // A reset in mid-run clears every read register
    #2000 reset = 1'b1;
    repeat (3) @(posedge write_clock);
    #2000 reset = 1'b0;
    repeat (CYCLES / 2) @(posedge write_clock);

    $display("tb_model_check: %0d write clock cycles, %0d compares, %0d mismatches", CYCLES, compares, mismatches);
    if (mismatches == 0 && compares > CYCLES)
      $display("tb_model_check: PASSED");
    else
      $display("tb_model_check: FAILED");
    $finish;
  end

endmodule
