// Decision output testbench

`timescale 1ns/1ps

module tb_decision_output;
  import jet_pkg::*;

  // The core period is slightly off the exact ratio, so the phase between
  // the two clocks drifts through every value during the run.
  logic core_clk = 1'b0;
  logic bx_clk = 1'b0;
  always #5.5437 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #12.4750 bx_clk = ~bx_clk;
  end

  logic core_rst = 1'b1, bx_rst = 1'b1;
  logic fifo_reset_request;

  assign fifo_reset_request = core_rst || bx_rst;

  logic decision_valid = 1'b0;
  logic [14:0] decision_word = '0;
  logic [STAMP_W-1:0] decision_stamp = '0;
  logic decision_stamp_valid = 1'b0;
  logic [4:0] decision_tag = '0;
  logic decision_hold = 1'b0;
  logic decision_taken;
  logic [31:0] lost_count;
  logic [11:0] bx_count = 12'd3300;
  logic busy = 1'b0;
  logic [15:0] decision_port;
  logic late;
  logic [7:0] accept_latency;
  logic driven_valid, dropped_valid;
  logic [4:0] driven_tag, dropped_tag;
  logic [15:0] driven_word;
  logic reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack, reg_err;
  logic [31:0] reg_rdata;

  decision_output dut (.*);

  int errors = 0;
  int released = 0;
  int late_seen = 0;
  int dropped_seen = 0;
  int wrapped = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("tb_decision_output: FAIL at %0t: %s", $time, what);
    end
  endtask

  // count crossings
  always @(posedge bx_clk)
    bx_count <= (bx_count == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : bx_count + 12'd1;

  // expected port word per target crossing
  logic [14:0] expected [0:ORBIT_CROSSINGS-1];
  logic [4:0]  expected_tag [0:ORBIT_CROSSINGS-1];
  logic        due [0:ORBIT_CROSSINGS-1];
  int          pending = 0;

  task automatic expect_at(input int crossing, input logic [14:0] word, input logic [4:0] tag = 5'd0);
    expected[crossing] = word;
    expected_tag[crossing] = tag;
    due[crossing] = 1'b1;
    pending++;
  endtask

  initial for (int c = 0; c < ORBIT_CROSSINGS; c++) due[c] = 1'b0;
  logic        checking = 1'b0;
  logic        expect_busy_port = 1'b0;

  // busy crosses a synchronizer, so compare the pin with busy as it was
  // four crossings earlier, and only where busy was steady around then
  logic [6:0] busy_history = '0;

  always @(posedge bx_clk)
    busy_history <= {busy_history[5:0], busy};

  // The event buffer report comes one crossing ahead of the pins and must
  // name the word the pins then show, busy included.
  logic        reported = 1'b0;
  logic [4:0]  reported_tag;
  logic [15:0] reported_word;
  int          reports = 0;

  // sample the pins in the middle of each crossing
  always @(negedge bx_clk) begin
    if (checking) begin
      int crossing;
      crossing = int'(bx_count);
      if (reported)
        check(decision_port == reported_word,
              $sformatf("crossing %0d shows %04x, reported as driven %04x", crossing, decision_port, reported_word));
      check(reported == due[crossing], $sformatf("crossing %0d: driven report %0d, decision due %0d",
                                                 crossing, reported, due[crossing]));
      if (due[crossing]) begin
        check(reported_tag == expected_tag[crossing],
              $sformatf("crossing %0d reported tag %02x, expected %02x", crossing, reported_tag, expected_tag[crossing]));
        check(decision_port[14:0] == expected[crossing],
              $sformatf("crossing %0d shows %04x, expected %04x", crossing, decision_port[14:0], expected[crossing]));
        due[crossing] = 1'b0;
        pending--;
        released++;
      end else begin
        check(decision_port[14:0] == '0 || expect_busy_port,
              $sformatf("crossing %0d shows %04x with no decision due", crossing, decision_port[14:0]));
      end
      if (!expect_busy_port && (busy_history[5:2] == '0 || busy_history[5:2] == '1))
        check(decision_port[15] == busy_history[3],
              $sformatf("busy pin %0d, expected %0d", decision_port[15], busy_history[3]));
    end
    reported      = driven_valid;
    reported_tag  = driven_tag;
    reported_word = driven_word;
    if (driven_valid) reports++;
  end


  // record the tags of decisions not driven
  logic [4:0] dropped_tags [$];

  always @(posedge bx_clk) if (dropped_valid) dropped_tags.push_back(dropped_tag);

  always @(posedge bx_clk) if (late) late_seen++;
  always @(posedge core_clk) dropped_seen = int'(lost_count);

  // count the decisions the FIFO takes
  int taken = 0;
  logic [4:0] last_tag;

  always @(posedge core_clk) if (decision_valid && decision_taken) taken++;

  // push one decision whose frame ended `age` crossings ago
  task automatic push(input int age, input logic stamp_valid, input logic expect_release);
    int stamp, target;
    logic [14:0] word;
    logic [4:0]  tag;
    @(posedge core_clk);
    tag = 5'($urandom);
    last_tag = tag;
    stamp  = (int'(bx_count) - age + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
    target = (stamp + LATENCY_CROSSINGS) % ORBIT_CROSSINGS;
    word   = {14'($urandom), 1'b1};
    if (expect_release && target < stamp) wrapped++;
    decision_valid       <= 1'b1;
    decision_word        <= word;
    decision_stamp       <= 12'(stamp);
    decision_stamp_valid <= stamp_valid;
    decision_tag         <= tag;
    if (expect_release)
      expect_at(target, word, tag);
    @(posedge core_clk);
    decision_valid <= 1'b0;
  endtask

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge bx_clk);
  endtask

  task automatic bx_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                           output logic [31:0] rdata, output logic err);
    @(posedge bx_clk);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge bx_clk);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge bx_clk);
    rdata = reg_rdata;
    err   = reg_err;
  endtask

  logic [31:0] value;
  logic        err;
  logic [4:0]  tag_first, tag_second;
  int          taken_before;

  initial begin
    $display("tb_decision_output: start");
    repeat (5) @(posedge bx_clk);
    core_rst <= 1'b0;
    bx_rst   <= 1'b0;
    repeat (5) @(posedge bx_clk);
    checking = 1'b1;

    // Start with an unstamped decision, as the first frame after a bx reset is
    push(10, 1'b0, 1'b0);
    wait_crossings(10);

    // drive one decision at a time, ages spread over the window, through the wrap
    $display("tb_decision_output: exact crossing, ages 0 to 88, through the orbit wrap");
    for (int i = 0; i < 40; i++) begin
      push($urandom_range(0, 88), 1'b1, 1'b1);
      if (i % 4 == 0) busy <= !busy;
      wait (pending == 0);
      wait_crossings($urandom_range(0, 30));
    end
    wait_crossings(100);
    check(pending == 0, $sformatf("%0d decisions never driven", pending));
    check(wrapped > 0, "no target crossed the orbit wrap");

    // queue several at once, each for its own crossing
    $display("tb_decision_output: three decisions waiting together");
    push(40, 1'b1, 1'b1);
    push(20, 1'b1, 1'b1);
    push(0, 1'b1, 1'b1);
    wait_crossings(100);
    check(pending == 0, "queued decisions not driven");

    // drop and count a decision whose crossing has passed
    $display("tb_decision_output: late decisions");
    dropped_tags.delete();
    push(97, 1'b1, 1'b0);
    tag_first = last_tag;
    wait_crossings(10);
    push(200, 1'b1, 1'b0);
    tag_second = last_tag;
    wait_crossings(10);
    check(dropped_tags.size() == 2 && dropped_tags[0] == tag_first && dropped_tags[1] == tag_second,
          "late decisions not reported as dropped with their tags");
    push(30, 1'b1, 1'b1);
    wait_crossings(100);
    check(late_seen == 2, $sformatf("%0d late decisions flagged, expected 2", late_seen));
    bx_access(1'b0, 16'h3000, '0, value, err);
    check(!err && value[0], "late sticky bit");
    bx_access(1'b0, 16'h3002, '0, value, err);
    check(!err && value == 32'd2, $sformatf("late count %0d, expected 2", value));
    bx_access(1'b1, 16'h3001, 32'h1, value, err);
    bx_access(1'b0, 16'h3000, '0, value, err);
    check(!err && !value[0], "late sticky bit cleared");

    // drop and count a decision without a valid stamp
    $display("tb_decision_output: unstamped decision");
    dropped_tags.delete();
    push(10, 1'b0, 1'b0);
    wait_crossings(100);
    check(dropped_tags.size() == 1 && dropped_tags[0] == last_tag,
          "unstamped decision not reported as dropped with its tag");
    check(late_seen == 2, "unstamped decision counted as late");
    bx_access(1'b0, 16'h3004, '0, value, err);
    check(value == 32'd2, "unstamped count");

    // refuse unknown addresses and wrong directions
    bx_access(1'b0, 16'h3010, '0, value, err);
    check(err, "unknown address accepted");
    bx_access(1'b1, 16'h3002, 32'h0, value, err);
    check(err, "write to a read-only counter accepted");

    // fill the FIFO, so the fifth decision is lost
    $display("tb_decision_output: FIFO full");
    for (int i = 0; i < 5; i++) begin
      @(posedge core_clk);
      decision_valid       <= 1'b1;
      decision_stamp       <= 12'((int'(bx_count) + ORBIT_CROSSINGS - 10 + 2 * i) % ORBIT_CROSSINGS);
      decision_stamp_valid <= 1'b1;
      decision_word        <= 15'h0003;
      decision_tag         <= 5'd0;
      if (i < 4)
        expect_at((int'(bx_count) + ORBIT_CROSSINGS - 10 + 2 * i + LATENCY_CROSSINGS) % ORBIT_CROSSINGS, 15'h0003);
    end
    @(posedge core_clk);
    decision_valid <= 1'b0;
    wait_crossings(110);
    check(dropped_seen == 1, $sformatf("%0d decisions dropped, expected 1", dropped_seen));
    check(pending == 0, "decisions before the full FIFO not driven");

    // reset core in mid-traffic, which flushes the waiting decision while the
    // port goes on showing busy
    $display("tb_decision_output: core reset with a decision waiting");
    busy <= 1'b1;
    push(10, 1'b1, 1'b0);
    wait_crossings(20);
    @(posedge core_clk);
    core_rst <= 1'b1;
    wait_crossings(4);
    check(decision_port == 16'h8000, "busy shown while core is in reset");
    @(posedge core_clk);
    core_rst <= 1'b0;
    wait_crossings(100);
    busy <= 1'b0;
    push(50, 1'b1, 1'b1);
    wait_crossings(100);
    check(pending == 0, "decision after the core reset not driven");
    check(dropped_seen == 0, "lost count kept through a core reset");

    // reset bx, which loses and counts the waiting decision and clears the port
    $display("tb_decision_output: bx reset with a decision waiting");
    busy <= 1'b1;
    wait_crossings(8);
    push(10, 1'b1, 1'b0);
    wait_crossings(20);
    @(posedge bx_clk);
    bx_rst <= 1'b1;
    expect_busy_port = 1'b1;
    #1;
    check(decision_port == 16'h0000, "port cleared at once by the bx reset");
    wait_crossings(3);
    check(dropped_seen == 1, $sformatf("lost count %0d after the bx reset, expected 1", dropped_seen));
    bx_rst <= 1'b0;
    busy <= 1'b0;

    // Write a decision with a stamp of the old count in the first core cycle
    // after the write side leaves reset. It must be taken, and then counted
    // as unstamped rather than driven or flagged late.
    $display("tb_decision_output: stamped decision in the first cycle after the reset");
    @(negedge dut.write_rst);
    begin
      int stamp;
      stamp = (int'(bx_count) - 60 + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
      decision_valid       <= 1'b1;
      decision_word        <= 15'h1235;
      decision_stamp       <= 12'(stamp);
      decision_stamp_valid <= 1'b1;
      @(posedge core_clk);
      #1 decision_valid <= 1'b0;
    end
    wait_crossings(6);
    expect_busy_port = 1'b0;
    wait_crossings(100);
    check(dropped_seen == 1, "decision after the bx reset counted as lost");

    // Close the window with the first unstamped decision, then drive again
    $display("tb_decision_output: first unstamped decision after the bx reset");
    push(40, 1'b1, 1'b0);
    push(20, 1'b0, 1'b0);
    wait_crossings(10);
    push(50, 1'b1, 1'b1);
    wait_crossings(100);
    check(pending == 0, "stamped decision after the first unstamped one not driven");
    bx_access(1'b0, 16'h3004, '0, value, err);
    check(value == 32'd3, $sformatf("unstamped count %0d after the bx reset, expected 3", value));
    check(late_seen == 2, "decision stamped before the bx reset flagged late");
    check(dropped_seen == 1, "decisions after the bx reset counted as lost");

    // A held decision is refused and counted as lost, and the next one is taken
    $display("tb_decision_output: decision held by the event buffer");
    taken_before = taken;
    decision_hold <= 1'b1;
    push(50, 1'b1, 1'b0);
    decision_hold <= 1'b0;
    wait_crossings(100);
    check(taken == taken_before, "held decision taken");
    check(dropped_seen == 2, $sformatf("lost count %0d after a held decision, expected 2", dropped_seen));
    push(50, 1'b1, 1'b1);
    wait_crossings(100);
    check(taken == taken_before + 1, "decision after the hold not taken");
    check(pending == 0, "decision after the hold not driven");

    // accept latency: 46 after configuration, range 1 to 128
    $display("tb_decision_output: accept latency register");
    bx_access(1'b0, 16'h3005, '0, value, err);
    check(!err && value == 32'd46 && accept_latency == 8'd46, $sformatf("accept latency reads %0d after configuration", value));
    bx_access(1'b1, 16'h3005, 32'd0, value, err);
    check(err && accept_latency == 8'd46, "accept latency 0 accepted");
    bx_access(1'b1, 16'h3005, 32'd129, value, err);
    check(err && accept_latency == 8'd46, "accept latency 129 accepted");
    bx_access(1'b1, 16'h3005, 32'h100, value, err);
    check(err && accept_latency == 8'd46, "accept latency 256 accepted");
    bx_access(1'b1, 16'h3005, 32'd128, value, err);
    check(!err && accept_latency == 8'd128, "accept latency 128 refused");
    bx_access(1'b0, 16'h3005, '0, value, err);
    check(!err && value == 32'd128, "accept latency read back");
    bx_access(1'b1, 16'h3005, 32'd1, value, err);
    check(!err && accept_latency == 8'd1, "accept latency 1 refused");

    // Lose the first unstamped decision after a bx reset, and drive the stamped one after it
    $display("tb_decision_output: first unstamped decision after a bx reset lost");
    @(posedge bx_clk);
    bx_rst <= 1'b1;
    wait_crossings(3);
    bx_rst <= 1'b0;
    wait_crossings(10);
    decision_hold <= 1'b1;
    push(20, 1'b0, 1'b0);
    decision_hold <= 1'b0;
    wait_crossings(10);
    push(50, 1'b1, 1'b1);
    wait_crossings(100);
    check(pending == 0, "stamped decision after a lost unstamped one not driven");

    check(reports == released, $sformatf("%0d driven reports for %0d decisions driven", reports, released));
    $display("tb_decision_output: %0d decisions driven, %0d late", released, late_seen);
    if (errors == 0) $display("tb_decision_output: 1 passed, 0 failed");
    else             $display("tb_decision_output: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_decision_output: time-out");
    $display("tb_decision_output: 0 passed, 1 failed");
    $finish;
  end

endmodule
