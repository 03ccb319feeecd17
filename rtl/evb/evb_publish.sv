// Slow value crossing

module evb_publish #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_value,

  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] target_value
);

  // Copy the value every 16 source cycles and flip the toggle. The copy
  // stays still for 16 source cycles, far longer than the three target
  // cycles the toggle takes to cross, so the target reads it as a stable
  // bus and the path from the copy to the target is a false path.
  logic [3:0]       count;
  logic             toggle;
  logic [WIDTH-1:0] copy;

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      count  <= '0;
      toggle <= 1'b0;
      copy   <= RESET_VALUE;
    end else begin
      count <= count + 4'd1;
      if (count == '0) begin
        copy   <= source_value;
        toggle <= !toggle;
      end
    end
  end

  // take the copy after each toggle edge
  logic toggle_sync, toggle_last;

  sys_sync_bit toggle_crossing (.clk(target_clk), .rst(target_rst), .d(toggle), .q(toggle_sync));

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) begin
      toggle_last  <= 1'b0;
      target_value <= RESET_VALUE;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last)
        target_value <= copy;
    end
  end

endmodule
