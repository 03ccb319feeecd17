// Reset tree checker

`timescale 1ns/1ps

module tb_tree_check #(
  parameter string NAME     = "tree",
  parameter int    BRANCHES = 1,
  parameter int    DELAY    = 2
) (
  input logic                clk,
  input logic                root,
  input logic [BRANCHES-1:0] branch_rst
);

  int assertions = 0;
  int releases   = 0;
  int failures   = 0;
  int edges      = 0;

  task automatic compare(input string when, input logic expected);
    for (int b = 0; b < BRANCHES; b++)
      if (branch_rst[b] !== expected) begin
        failures++;
        if (failures <= 10)
          $display("tb_tree_check: FAIL %s branch %0d is %b %s, expected %b at %0t",
                   NAME, b, branch_rst[b], when, expected, $time);
      end
  endtask

  // Every branch follows the root at once, without a clock edge
  always @(posedge root) begin
    #0.1;
    assertions++;
    compare("just after the root was asserted", 1'b1);
  end

  // Count the clock edges since the root released, and expect every branch
  // to release exactly DELAY edges after it
  always @(posedge clk) begin
    #0.1;
    if (root === 1'b1) begin
      edges = -1;
      compare("while the root is asserted", 1'b1);
    end else if (root === 1'b0 && assertions > 0) begin
      if (edges < DELAY) begin
        edges++;
        if (edges == DELAY) releases++;
      end
      compare($sformatf("%0d edges after the root released", edges), edges < DELAY);
    end
  end

endmodule
