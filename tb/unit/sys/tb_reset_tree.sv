// Sys reset tree testbench

`timescale 1ns/1ps

module tb_reset_tree;

  localparam int BRANCHES = 9;

  logic clk = 1'b0;
  always #4.0 clk = !clk;

  logic                rst = 1'b1;
  logic [BRANCHES-1:0] branch_rst;
  int                  failures = 0;

  sys_reset_tree #(.BRANCHES(BRANCHES)) tree (.clk(clk), .rst(rst), .branch_rst(branch_rst));

  task automatic check(input string name, input logic condition);
    if (!condition) begin
      failures++;
      $display("tb_reset_tree: FAIL %s (branches %b)", name, branch_rst);
    end
  endtask

  // Release the root and count the clocks until every branch is released
  task automatic release_and_count(input int expected);
    int cycles = 0;
    @(negedge clk) rst = 1'b0;
    while (branch_rst != '0 && cycles < 10) begin
      @(posedge clk);
      #1;
      cycles++;
      check("branches release together", branch_rst == '0 || branch_rst == '1);
    end
    $display("tb_reset_tree: released %0d clocks after the root", cycles);
    check("release two clocks after the root", cycles == expected);
  endtask

  initial begin
    $display("tb_reset_tree: start");
    repeat (4) @(posedge clk);
    #1 check("asserted while the root is", branch_rst == '1);
    release_and_count(2);

    // Assert between clock edges
    repeat (3) @(posedge clk);
    #2 rst = 1'b1;
    #1 check("asserted without a clock edge", branch_rst == '1);
    release_and_count(2);

    if (failures == 0) $display("tb_reset_tree: PASSED");
    else               $display("tb_reset_tree: FAILED with %0d errors", failures);
    $finish;
  end

endmodule
