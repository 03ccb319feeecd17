// Event counters in distributed RAM

module sys_event_counters #(
  parameter int WIDTH   = 32,
  parameter int FIRST   = 0,
  parameter bit FORWARD = 1'b1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] events,

  input  logic        read_hold,
  input  logic [3:0]  read_index,
  output logic [WIDTH-1:0] read_value
);

  // Sixteen counts share one incrementer. An event marks its count pending, and the
  // pending counts are taken one per cycle, read in the next and written back in the third.
  logic [WIDTH-1:0] count [16];

  logic [15:0] arrived;
  logic [15:0] pending;
  logic        clearing;
  logic [3:0]  clear_index;
  logic        advance;
  logic [15:0] take;
  logic [3:0]  take_index;
  logic        read_valid;
  logic [3:0]  read_slot;
  logic        write_valid;
  logic [3:0]  write_slot;
  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] next_value;
  logic [WIDTH-1:0] port_value;

  // Take the lowest pending count, or FIRST ahead of every other
  // FIRST is meant for a source that can repeat every other cycle, which the others must not.
  always_comb begin
    take       = '0;
    take_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (pending[i]) begin
        take       = 16'd1 << i;
        take_index = 4'(i);
      end
    end
    if (pending[FIRST]) begin
      take       = 16'd1 << FIRST;
      take_index = 4'(FIRST);
    end
  end

  // Take, read and write back, holding every stage while the register read has the RAM
  // The events are registered first, because their sources lie across the sys logic.
  assign advance    = !clearing && !read_hold;
  assign next_value = value + 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrived     <= '0;
      pending     <= '0;
      clearing    <= 1'b1;
      clear_index <= '0;
      read_valid  <= 1'b0;
      read_slot   <= '0;
      write_valid <= 1'b0;
      write_slot  <= '0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (&clear_index) clearing <= 1'b0;
      end

      write_valid <= 1'b0;
      if (advance) begin
        read_valid  <= |pending;
        read_slot   <= take_index;
        write_valid <= read_valid;
        write_slot  <= read_slot;
      end

      // An event in the cycle its count is taken stays pending
      arrived <= events;
      pending <= (pending & ~(advance ? take : 16'd0)) | arrived;
    end
  end

  // Share the one read port, which the register read has in the cycles of read_hold
  assign port_value = count[read_hold ? read_index : read_slot];
  assign read_value = port_value;

  // Forward the count being written when the same count is read behind it
  // Without FORWARD the events of one count must come at least four cycles apart.
  always_ff @(posedge clk) begin
    if (clearing) value <= '1;
    else if (!read_hold && read_valid) value <= FORWARD && write_valid && write_slot == read_slot ? next_value : port_value;
  end

  // Write zeros after a reset, since value + 1 wraps to zero while clearing
  always_ff @(posedge clk) begin
    if (clearing) count[clear_index] <= next_value;
    else if (write_valid) count[write_slot] <= next_value;
  end

endmodule
