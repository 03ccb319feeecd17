// Memory and multiplier check design

module model_check (
  input  logic               write_clock,
  input  logic               read_clock,
  input  logic               reset,

  input  logic [9:0]         narrow_write_address,
  input  logic [9:0]         narrow_read_address,
  input  logic [1:0]         narrow_enable,
  input  logic [17:0]        narrow_data,
  output logic [17:0]        narrow_sync_q,
  output logic [17:0]        narrow_async_q,
  output logic [17:0]        narrow_same_clock_q,

  input  logic [8:0]         wide_write_address,
  input  logic [8:0]         wide_read_address,
  input  logic [3:0]         wide_enable,
  input  logic [35:0]        wide_data,
  output logic [35:0]        wide_q,

  input  logic [11:0]        nibble_write_address,
  input  logic [11:0]        nibble_read_address,
  input  logic               nibble_enable,
  input  logic [3:0]         nibble_data,
  output logic [3:0]         nibble_q,

  input  logic [17:0]        factor_a,
  input  logic [17:0]        factor_b,
  output logic [35:0]        unsigned_product,
  output logic signed [35:0] signed_product,
  output logic [18:0]        small_product
);

  // 1K x 18 with two byte enables, read on the other clock with a synchronous reset
  logic [17:0] narrow_sync [0:1023];

  always_ff @(posedge write_clock) begin
    if (narrow_enable[0]) narrow_sync[narrow_write_address][8:0]  <= narrow_data[8:0];
    if (narrow_enable[1]) narrow_sync[narrow_write_address][17:9] <= narrow_data[17:9];
  end

  always_ff @(posedge read_clock) begin
    if (reset) narrow_sync_q <= '0;
    else       narrow_sync_q <= narrow_sync[narrow_read_address];
  end

  // the same with an asynchronous reset
  logic [17:0] narrow_async [0:1023];

  always_ff @(posedge write_clock) begin
    if (narrow_enable[0]) narrow_async[narrow_write_address][8:0]  <= narrow_data[8:0];
    if (narrow_enable[1]) narrow_async[narrow_write_address][17:9] <= narrow_data[17:9];
  end

  always_ff @(posedge read_clock or posedge reset) begin
    if (reset) narrow_async_q <= '0;
    else       narrow_async_q <= narrow_async[narrow_read_address];
  end

  // read and write on one clock, where a read of the address being written gives the old word
  logic [17:0] narrow_same_clock [0:1023];

  always_ff @(posedge write_clock) begin
    if (&narrow_enable) narrow_same_clock[narrow_write_address] <= narrow_data;
    narrow_same_clock_q <= narrow_same_clock[narrow_read_address];
  end

  // 512 x 36 with four byte enables
  logic [35:0] wide [0:511];

  always_ff @(posedge write_clock)
    for (int lane = 0; lane < 4; lane++)
      if (wide_enable[lane]) wide[wide_write_address][9*lane +: 9] <= wide_data[9*lane +: 9];

  always_ff @(posedge read_clock or posedge reset) begin
    if (reset) wide_q <= '0;
    else       wide_q <= wide[wide_read_address];
  end

  // 4K x 4
  logic [3:0] nibble [0:4095];

  always_ff @(posedge write_clock)
    if (nibble_enable) nibble[nibble_write_address] <= nibble_data;

  always_ff @(posedge read_clock or posedge reset) begin
    if (reset) nibble_q <= '0;
    else       nibble_q <= nibble[nibble_read_address];
  end

  // products, unsigned, signed and narrow
  always_ff @(posedge write_clock) begin
    unsigned_product <= factor_a * factor_b;
    signed_product   <= $signed(factor_a) * $signed(factor_b);
    small_product    <= factor_a[11:0] * factor_b[6:0];
  end

endmodule
