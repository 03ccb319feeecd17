// Event counter testbench

`timescale 1ns/1ps

module tb_event_counters;

  localparam int FIRST = 14;

  logic clk = 1'b0;
  always #4.0 clk = !clk;

  logic        rst = 1'b1;
  logic [15:0] events = '0;
  logic        read_hold = 1'b0;
  logic [3:0]  read_index = '0;
  logic [31:0] read_value;

  int failures = 0;

  sys_event_counters #(.FIRST(FIRST)) dut (
    .clk(clk), .rst(rst), .events(events),
    .read_hold(read_hold), .read_index(read_index), .read_value(read_value)
  );

  // The same without forwarding, given every event but those of FIRST, which come too close
  logic [15:0] slow_value;

  sys_event_counters #(.WIDTH(16), .FORWARD(1'b0)) slow_dut (
    .clk(clk), .rst(rst), .events(events & ~(16'd1 << FIRST)),
    .read_hold(read_hold), .read_index(read_index), .read_value(slow_value)
  );

  task automatic check(input string name, input logic condition);
    if (condition) $display("tb_event_counters: pass %s", name);
    else begin
      $display("tb_event_counters: FAIL %s", name);
      failures++;
    end
  endtask

  // Count every event given, and check each register read against it
  // A read may lag the events by the three stages and the counts taken ahead of it.
  int expected [16];
  int read_errors = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (rst) for (int i = 0; i < 16; i++) expected[i] = 0;
    else for (int i = 0; i < 16; i++) if (events[i]) expected[i]++;
    if (!rst && read_hold) begin
      reads++;
      if (read_value > 32'(expected[read_index]) || read_value + 32'd4 < 32'(expected[read_index])) begin
        if (read_errors < 5)
          $display("tb_event_counters: read of %0d gave %0d with %0d events", read_index, read_value,
                   expected[read_index]);
        read_errors++;
      end
    end
  end

  // Drive events by the sources' rules, each at least gap cycles after its last, and
  // a register read at most every eight cycles
  int last_event [16];
  int last_read;
  int cycle = 0;

  task automatic run(input int cycles, input int first_gap, input int first_chance, input int other_gap,
                     input int other_chance, input int read_chance);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      cycle++;
      events    = '0;
      read_hold = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (i == FIRST) begin
          if (cycle - last_event[i] >= first_gap && $urandom_range(99) < first_chance) events[i] = 1'b1;
        end else if (cycle - last_event[i] >= other_gap && $urandom_range(999) < other_chance) begin
          events[i] = 1'b1;
        end
        if (events[i]) last_event[i] = cycle;
      end
      if (cycle - last_read >= 8 && $urandom_range(99) < read_chance) begin
        read_hold  = 1'b1;
        read_index = 4'($urandom_range(15));
        last_read  = cycle;
      end
    end
    @(negedge clk);
    events    = '0;
    read_hold = 1'b0;
  endtask

  // Read every count once the pipeline has drained
  task automatic compare_all(input string name);
    int wrong;
    wrong = 0;
    repeat (40) @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      read_hold  = 1'b1;
      read_index = 4'(i);
      @(negedge clk);
      read_hold = 1'b0;
      if (read_value !== 32'(expected[i])) begin
        $display("tb_event_counters: count %0d is %0d, expected %0d", i, read_value, expected[i]);
        wrong++;
      end
      if (i != FIRST && slow_value !== 16'(expected[i])) begin
        $display("tb_event_counters: count %0d without forwarding is %0d, expected %0d", i, slow_value,
                 16'(expected[i]));
        wrong++;
      end
      repeat (2) @(negedge clk);
    end
    check(name, wrong == 0);
  endtask

  initial begin
    $display("tb_event_counters: start");
    for (int i = 0; i < 16; i++) last_event[i] = -100;
    last_read = -100;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Counts start at zero once the RAM is cleared
    repeat (20) @(negedge clk);
    compare_all("counts zero after the reset");

    // Sparse events on every counter with register reads among them
    $display("tb_event_counters: sparse events");
    run(20000, 2, 20, 48, 30, 30);
    compare_all("sparse events counted exactly");

    // The first counter every other cycle, the others as fast as their rule allows, and reads
    // as often as the bus can make them
    $display("tb_event_counters: dense events");
    run(20000, 2, 100, 48, 200, 100);
    compare_all("dense events counted exactly");
    check($sformatf("%0d reads during events within 4 of the count", reads), reads > 1000 && read_errors == 0);

    // Events that land while the RAM is cleared after a reset are counted after it
    $display("tb_event_counters: reset");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    events = 16'h4001;
    @(negedge clk);
    events = '0;
    check("RAM still being cleared when the events came", dut.clearing);
    compare_all("events during the clearing counted once");

    if (failures == 0) $display("tb_event_counters: PASSED");
    else               $display("tb_event_counters: FAILED with %0d errors", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_event_counters: FAILED, time-out");
    $finish;
  end

endmodule
