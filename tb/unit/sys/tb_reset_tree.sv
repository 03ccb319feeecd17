// Reset tree testbench

`timescale 1ns/1ps

module tb_reset_tree;

  // Build every tree of the image in its own clock: sys, core with the
  // bridge branch of sys_top, and one lane side with its bridge branch
  logic sys_clk = 1'b0, core_clk = 1'b0, sclk = 1'b0;
  always #4.0   sys_clk  = !sys_clk;
  always #5.545 core_clk = !core_clk;
  always #4.158 sclk     = !sclk;

  // Take each root from a reset synchronizer, as sys_top does
  logic        sys_request = 1'b0, core_request = 1'b0, sclk_request = 1'b0;
  logic        sys_root, core_root, sclk_root;
  logic [11:0] sys_branches;
  logic [11:0] core_branches;
  logic [0:0]  core_bridge;
  logic [4:0]  side_branches;
  logic [0:0]  side_bridge;

  sys_reset_sync sys_sync  (.clk(sys_clk),  .reset_request(sys_request),  .rst(sys_root));
  sys_reset_sync core_sync (.clk(core_clk), .reset_request(core_request), .rst(core_root));
  sys_reset_sync sclk_sync (.clk(sclk),     .reset_request(sclk_request), .rst(sclk_root));

  sys_reset_tree #(.BRANCHES(12)) sys_tree         (.clk(sys_clk),  .rst(sys_root),  .branch_rst(sys_branches));
  sys_reset_tree #(.BRANCHES(12)) core_tree        (.clk(core_clk), .rst(core_root), .branch_rst(core_branches));
  sys_reset_tree #(.BRANCHES(1))  core_bridge_tree (.clk(core_clk), .rst(core_root), .branch_rst(core_bridge));
  sys_reset_tree #(.BRANCHES(5))  side_tree        (.clk(sclk),     .rst(sclk_root), .branch_rst(side_branches));
  sys_reset_tree #(.BRANCHES(1))  side_bridge_tree (.clk(sclk),     .rst(sclk_root), .branch_rst(side_bridge));

  tb_tree_check #(.NAME("sys"), .BRANCHES(12)) sys_check (
    .clk(sys_clk), .root(sys_root), .branch_rst(sys_branches)
  );
  tb_tree_check #(.NAME("core"), .BRANCHES(12)) core_check (
    .clk(core_clk), .root(core_root), .branch_rst(core_branches)
  );
  tb_tree_check #(.NAME("core bridge"), .BRANCHES(1)) core_bridge_check (
    .clk(core_clk), .root(core_root), .branch_rst(core_bridge)
  );
  tb_tree_check #(.NAME("lane side"), .BRANCHES(5)) side_check (
    .clk(sclk), .root(sclk_root), .branch_rst(side_branches)
  );
  tb_tree_check #(.NAME("lane side bridge"), .BRANCHES(1)) side_bridge_check (
    .clk(sclk), .root(sclk_root), .branch_rst(side_bridge)
  );

  // Drive a reset request between clock edges
  task automatic request(input int tree, input logic value);
    case (tree)
      0: sys_request = value;
      1: core_request = value;
      default: sclk_request = value;
    endcase
  endtask

  task automatic wait_release(input int tree);
    case (tree)
      0: wait (sys_root === 1'b0);
      1: wait (core_root === 1'b0);
      default: wait (sclk_root === 1'b0);
    endcase
  endtask

  task automatic wait_edges(input int tree, input int count);
    repeat (count)
      case (tree)
        0: @(posedge sys_clk);
        1: @(posedge core_clk);
        default: @(posedge sclk);
      endcase
  endtask

  // Exercise one root: power-up, an assertion between edges, and an
  // assertion in the cycle in which only the first register of each branch
  // has released
  task automatic exercise(input int tree);
    #0.5 request(tree, 1'b1);
    wait_edges(tree, 4);
    #1.0 request(tree, 1'b0);
    wait_release(tree);
    wait_edges(tree, 6);
    #1.3 request(tree, 1'b1);
    wait_edges(tree, 3);
    #1.0 request(tree, 1'b0);
    wait_release(tree);
    wait_edges(tree, 1);
    #1.7 request(tree, 1'b1);
    wait_edges(tree, 2);
    #1.0 request(tree, 1'b0);
    wait_release(tree);
    wait_edges(tree, 6);
  endtask

  int failures = 0;

  // Expect three assertions and two complete releases, since the third
  // assertion comes before the second release completes
  task automatic judge(input string name, input int branches, input int assertions, input int releases,
                       input int errors);
    $display("tb_reset_tree: %s tree (branches: %0d), %0d assertions, %0d releases two edges after the root, %0d errors",
             name, branches, assertions, releases, errors);
    if (assertions != 3 || releases != 2 || errors != 0) begin
      failures++;
      $display("tb_reset_tree: FAIL %s tree, expected 3 assertions and 2 releases without error", name);
    end
  endtask

  initial begin
    $display("tb_reset_tree: start");
    fork
      exercise(0);
      exercise(1);
      exercise(2);
    join

    judge("sys", 12, sys_check.assertions, sys_check.releases, sys_check.failures);
    judge("core", 12, core_check.assertions, core_check.releases, core_check.failures);
    judge("core bridge", 1, core_bridge_check.assertions, core_bridge_check.releases, core_bridge_check.failures);
    judge("lane side", 5, side_check.assertions, side_check.releases, side_check.failures);
    judge("lane side bridge", 1, side_bridge_check.assertions, side_bridge_check.releases,
          side_bridge_check.failures);

    if (failures == 0) $display("tb_reset_tree: PASSED");
    else               $display("tb_reset_tree: FAILED with %0d errors", failures);
    $finish;
  end

endmodule
