// Gray-coded event counter crossing

module evb_count_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             increment,

  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] gray_count
);

  // count and keep a gray copy
  logic [WIDTH-1:0] binary, gray, gray_at_target;

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      binary <= '0;
      gray   <= '0;
    end else if (increment) begin
      binary <= binary + 1'b1;
      gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
    end
  end

  sys_sync_bit #(.WIDTH(WIDTH)) gray_crossing (
    .clk(target_clk), .rst(target_rst), .d(gray), .q(gray_at_target)
  );

  // The target decodes on a register read, one decoder for all counters
  assign gray_count = gray_at_target;

endmodule
