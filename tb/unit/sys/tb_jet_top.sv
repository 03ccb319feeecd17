// Top-level assembly testbench

`timescale 1ns/1ps

module tb_jet_top;

  // Board clocks
  logic bunch_clock = 1'b0, oscillator = 1'b0, rgmii_rxc = 1'b0, monitor_clk = 1'b0;
  always #12.475 bunch_clock = !bunch_clock;
  always #4.0    oscillator = !oscillator;
  always #4.0004 rgmii_rxc = !rgmii_rxc;
  always #4.0    monitor_clk = !monitor_clk;

  // Board pins, the image and the host's frames
  `include "tb_board.svh"

  int failures = 0;

  // Check every reset tree where it is built
  tb_tree_check #(.NAME("sys"), .BRANCHES(12)) sys_tree_check (
    .clk(dut.sys_clk), .root(dut.system.sys_root_rst), .branch_rst(dut.system.sys_branch_rst)
  );
  tb_tree_check #(.NAME("core"), .BRANCHES(12)) core_tree_check (
    .clk(dut.core_clk), .root(dut.rst_core), .branch_rst(dut.core_branch_rst)
  );
  tb_tree_check #(.NAME("core bridge"), .BRANCHES(1)) core_bridge_check (
    .clk(dut.core_clk), .root(dut.system.core_bridge_root), .branch_rst(dut.system.core_bridge_rst)
  );
  tb_tree_check #(.NAME("left side"), .BRANCHES(5)) left_tree_check (
    .clk(dut.sclk_l), .root(dut.rst_sclk_l), .branch_rst(dut.left_side.branch_rst)
  );
  tb_tree_check #(.NAME("left side bridge"), .BRANCHES(1)) left_bridge_check (
    .clk(dut.sclk_l), .root(dut.system.sclk_l_bridge_root), .branch_rst(dut.system.sclk_l_bridge_rst)
  );
  tb_tree_check #(.NAME("right side"), .BRANCHES(5)) right_tree_check (
    .clk(dut.sclk_r), .root(dut.rst_sclk_r), .branch_rst(dut.right_side.branch_rst)
  );
  tb_tree_check #(.NAME("right side bridge"), .BRANCHES(1)) right_bridge_check (
    .clk(dut.sclk_r), .root(dut.system.sclk_r_bridge_root), .branch_rst(dut.system.sclk_r_bridge_rst)
  );

  // Require at least the given assertions and releases of a tree, and no error
  task automatic judge_tree(input string name, input int least, input int assertions, input int releases,
                            input int errors);
    check($sformatf("%s reset tree: %0d assertions, %0d releases two edges after the root, %0d errors",
                    name, assertions, releases, errors),
          assertions >= least && releases >= least && errors == 0);
  endtask

  task automatic check(input string name, input logic condition);
    if (condition) $display("tb_jet_top: pass %s", name);
    else begin
      $display("tb_jet_top: FAIL %s", name);
      failures++;
    end
  endtask

  logic [15:0] host_session = 16'h0;
  logic [31:0] host_sequence = 32'h0;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
    logic got, valid;
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(write ? 8'h01 : 8'h00, address, data);
    send_frame(1'b0);
    wait_reply(got, valid);
    if (!(got && valid && reply_kind == 8'h02 && reply_sequence == host_sequence)) begin
      $display("tb_jet_top: FAIL no reply to access of %h", address);
      failures++;
      status    = 8'hFF;
      read_data = '0;
    end else begin
      status    = reply_status[0];
      read_data = reply_data[0];
    end
    host_sequence++;
  endtask

  logic [31:0] value;
  logic [7:0]  status;
  logic        got, valid;
  realtime     bx_edge, quarter_edge, sys_edge, sys90_edge;

  initial begin
    $display("tb_jet_top: start");
    #1000;
    wait (!dut.rst_core && !dut.rst_bx && !dut.rst_sclk_l && !dut.rst_sclk_r && !dut.rst_sys && !dut.rst_rx);
    $display("tb_jet_top: domains released at %0.1f us", $realtime / 1000.0);
    check("flash deselected, write protect and hold high, MDC low",
          flash_csn === 1'b1 && flash_wpn === 1'b1 && flash_holdn === 1'b1 && mdc === 1'b0);
    check("decision port idle and known", decision === 16'h0000);
    check("transmit pins known", rgmii_tx_ctl === 1'b0 && !$isunknown(rgmii_txd) && !$isunknown(rgmii_txc));

    // Measure the phase of the shifted clocks
    @(posedge dut.bx_clk) bx_edge = $realtime;
    @(posedge dut.bx_quarter_clk) quarter_edge = $realtime;
    check($sformatf("bx_quarter_clk %0.3f ns after bx_clk", quarter_edge - bx_edge),
          quarter_edge - bx_edge > 2.05 && quarter_edge - bx_edge < 2.11);
    @(posedge dut.sys_clk) sys_edge = $realtime;
    @(posedge dut.sys90_clk) sys90_edge = $realtime;
    check($sformatf("sys90_clk %0.3f ns after sys_clk", sys90_edge - sys_edge),
          sys90_edge - sys_edge > 1.97 && sys90_edge - sys_edge < 2.03);
    repeat (100) @(posedge monitor_clk);

    // Resolve the board's address through the pins
    make_arp(host_a, board_ip, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(2000, got);
    check("ARP reply through the RGMII pins", got && inspect_fcs_ok() && inspect48(8) == host_a &&
          inspect16(20) == 16'h0806 && inspect48(30) == 48'h0200_0000_0001 && inspect32(36) == 32'hC0A8_0164);

    // Learn the session through the pins
    begin_request(host_a, 16'h0, 32'h0, 0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("stale reply through the RGMII pins", got && valid && reply_kind == 8'h03);
    if (got && !valid) $display("tb_jet_top: reply fault: %s", frame_problem);
    host_session  = board_session;
    host_sequence = board_sequence;

    // Reach one register in each domain
    register_access(1'b0, 16'h0000, 32'h0, value, status);
    check("sys identifier", status == 0 && value == 32'h4A45_5431);
    register_access(1'b0, 16'h0020, 32'h0, value, status);
    check($sformatf("bunch clock pin count %0d", value), status == 0 && value >= 81 && value <= 83);
    register_access(1'b0, 16'h0021, 32'h0, value, status);
    check($sformatf("core clock count %0d", value), status == 0 && value >= 183 && value <= 186);
    register_access(1'b1, 16'h1018, 32'h0000_1234, value, status);
    register_access(1'b0, 16'h1018, 32'h0, value, status);
    check("core register through the bridge", status == 0 && value == 32'h0000_1234);
    register_access(1'b0, 16'h5008, 32'h0, value, status);
    check("deskew register through the core bus", status == 0);
    register_access(1'b0, 16'h3000, 32'h0, value, status);
    check("bx register through the bridge", status == 0);
    register_access(1'b1, 16'h4002, 32'h0000_0003, value, status);
    register_access(1'b0, 16'h4002, 32'h0, value, status);
    check("left lane register through the bridge", status == 0 && value == 32'h0000_0003);
    register_access(1'b1, 16'h4102, 32'h0000_0005, value, status);
    register_access(1'b0, 16'h4102, 32'h0, value, status);
    check("right lane register through the bridge", status == 0 && value == 32'h0000_0005);

    // Reset core and both sides together, then read the kept core and lane settings
    register_access(1'b1, 16'h0010, 32'h0000_000E, value, status);
    check("soft reset of core, sclk_l and sclk_r", status == 0);
    value = 32'hF;
    for (int poll = 0; poll < 20 && (status != 0 || value[3:1] != 3'd0); poll++)
      register_access(1'b0, 16'h0011, 32'h0, value, status);
    check("core, sclk_l and sclk_r released", status == 0 && value[3:1] == 3'd0);
    register_access(1'b0, 16'h1018, 32'h0, value, status);
    check("jet count threshold kept through the reset", status == 0 && value == 32'h0000_1234);
    register_access(1'b0, 16'h1000, 32'h0, value, status);
    check("seed threshold still at its power-up 20", status == 0 && value == 32'd20);
    register_access(1'b0, 16'h1100, 32'h0, value, status);
    check("cone status read", status == 0);
    register_access(1'b0, 16'h5008, 32'h0, value, status);
    check("deskew register read", status == 0);
    register_access(1'b0, 16'h4002, 32'h0, value, status);
    check("left frames per tap kept through the reset", status == 0 && value == 32'd3);
    register_access(1'b0, 16'h4102, 32'h0, value, status);
    check("right frames per tap kept through the reset", status == 0 && value == 32'd5);

    judge_tree("sys", 1, sys_tree_check.assertions, sys_tree_check.releases, sys_tree_check.failures);
    judge_tree("core", 2, core_tree_check.assertions, core_tree_check.releases, core_tree_check.failures);
    judge_tree("core bridge", 2, core_bridge_check.assertions, core_bridge_check.releases,
               core_bridge_check.failures);
    judge_tree("left side", 2, left_tree_check.assertions, left_tree_check.releases, left_tree_check.failures);
    judge_tree("left side bridge", 2, left_bridge_check.assertions, left_bridge_check.releases,
               left_bridge_check.failures);
    judge_tree("right side", 2, right_tree_check.assertions, right_tree_check.releases, right_tree_check.failures);
    judge_tree("right side bridge", 2, right_bridge_check.assertions, right_bridge_check.releases,
               right_bridge_check.failures);

    // Accept pulses reach the counter
    repeat (3) begin
      accept = 1'b1;
      #100;
      accept = 1'b0;
      #100;
    end
    register_access(1'b0, 16'h0030, 32'h0, value, status);
    check("three accepts counted", status == 0 && value == 3);

    // One register of each unit on the extension bus, and an address outside them
    register_access(1'b0, 16'h8000, 32'h0, value, status);
    check("readout enable reads 0", status == 0 && value == 0);
    register_access(1'b0, 16'h8101, 32'h0, value, status);
    check("busy threshold reads 6", status == 0 && value == 6);
    register_access(1'b0, 16'h8202, 32'h0, value, status);
    check("flash address reads 0", status == 0 && value == 0);
    register_access(1'b0, 16'h8300, 32'h0, value, status);
    check("extension address outside the units answers with an error", status == 8'h01);
    check("no readout datagram and no stray frame", readout_frames == 0 && other_frames == 0);

    if (failures == 0) $display("tb_jet_top: PASSED");
    else               $display("tb_jet_top: FAILED with %0d errors", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_jet_top: FAIL time-out");
    $finish;
  end

endmodule
