// Bridge resets in every cycle of an access

`timescale 1ns/1ps

module tb_bridge_resets;

  // Domains in the order bx, core, sclk_l, sclk_r, at their own frequencies.
  // The sys period is slightly off 8 ns, so the phases drift from run to run.
  localparam int DOMAINS = 4;
  localparam int HOLD_CYCLES = 63;

  logic sys_clk = 1'b0;
  always #4.0011 sys_clk = !sys_clk;

  logic [DOMAINS-1:0] target_clk = '0;
  always #12.4750 target_clk[0] = !target_clk[0];
  initial begin
    #1.3;
    forever #5.5445 target_clk[1] = !target_clk[1];
  end
  initial begin
    #0.7;
    forever #4.1584 target_clk[2] = !target_clk[2];
  end
  initial begin
    #3.9;
    forever #4.1583 target_clk[3] = !target_clk[3];
  end

  logic rst = 1'b1;
  logic [DOMAINS-1:0] reset_request = '1;
  logic [DOMAINS-1:0] target_rst, released, target_ready;

  logic [DOMAINS-1:0] req = '0, we = '0;
  logic [15:0]        addr  [DOMAINS];
  logic [31:0]        wdata [DOMAINS];
  logic [DOMAINS-1:0] ack, err;
  logic [31:0]        rdata [DOMAINS];

  logic [DOMAINS-1:0] target_req, target_we, target_ack, target_err;
  logic [15:0]        target_addr  [DOMAINS];
  logic [31:0]        target_wdata [DOMAINS];
  logic [31:0]        target_rdata [DOMAINS];

  int acks [DOMAINS];

  // Build each domain's reset, ready and bridge as sys_top does
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    sys_reset_sync target_reset (.clk(target_clk[d]), .reset_request(reset_request[d] || rst), .rst(target_rst[d]));
    sys_sync_bit   released_sync (.clk(sys_clk), .rst(rst), .d(!target_rst[d]), .q(released[d]));

    always_ff @(posedge sys_clk or posedge rst) begin
      if (rst) target_ready[d] <= 1'b0;
      else     target_ready[d] <= !reset_request[d] && released[d];
    end

    sys_reg_bridge bridge (
      .clk(sys_clk), .rst(rst), .target_ready(target_ready[d]),
      .req(req[d]), .we(we[d]), .addr(addr[d]), .wdata(wdata[d]),
      .ack(ack[d]), .rdata(rdata[d]), .err(err[d]),
      .target_clk(target_clk[d]), .target_rst(target_rst[d]),
      .target_req(target_req[d]), .target_we(target_we[d]), .target_addr(target_addr[d]),
      .target_wdata(target_wdata[d]), .target_ack(target_ack[d]), .target_rdata(target_rdata[d]),
      .target_err(target_err[d])
    );

    tb_reg_target #(.BASE(16'h1000)) target (
      .clk(target_clk[d]), .rst(target_rst[d]), .req(target_req[d]), .we(target_we[d]),
      .addr(target_addr[d]), .wdata(target_wdata[d]), .ack(target_ack[d]), .rdata(target_rdata[d]),
      .err(target_err[d])
    );

    // count answers, so that a second answer to one request is seen
    always @(posedge sys_clk) if (ack[d]) acks[d]++;
  end

  // Target model counters, by domain
  function automatic int target_requests(input int d);
    case (d)
      0:       return g_domain[0].target.requests;
      1:       return g_domain[1].target.requests;
      2:       return g_domain[2].target.requests;
      default: return g_domain[3].target.requests;
    endcase
  endfunction

  function automatic int target_requests_in_reset(input int d);
    case (d)
      0:       return g_domain[0].target.requests_in_reset;
      1:       return g_domain[1].target.requests_in_reset;
      2:       return g_domain[2].target.requests_in_reset;
      default: return g_domain[3].target.requests_in_reset;
    endcase
  endfunction

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 40) $display("tb_bridge_resets: FAIL %s", what);
  endtask

  // Present one request at the next sys edge. Stimulus changes 1 ns after
  // an edge, so the bridge samples it at the following edge.
  task automatic request(input int d, input logic write, input logic [15:0] address, input logic [31:0] data);
    req[d]   = 1'b1;
    we[d]    = write;
    addr[d]  = address;
    wdata[d] = data;
    @(posedge sys_clk) #1;
    req[d] = 1'b0;
  endtask

  // Wait for the answer of a request presented before, up to 1000 cycles
  task automatic answer(input int d, output logic [31:0] read_data, output logic error, output int cycles);
    cycles = 1;
    while (!ack[d] && cycles < 1000) begin
      @(posedge sys_clk) #1;
      cycles++;
    end
    read_data = rdata[d];
    error     = err[d];
    if (!ack[d]) fail($sformatf("domain %0d: no answer within 1000 sys cycles", d));
  endtask

  task automatic access(input int d, input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int cycles);
    int answers_before;
    answers_before = acks[d];
    request(d, write, address, data);
    answer(d, read_data, error, cycles);
    repeat (4) @(posedge sys_clk) #1;
    if (acks[d] != answers_before + 1) fail($sformatf("domain %0d: %0d answers to one request", d, acks[d] - answers_before));
  endtask

  // Wait for the domain to be ready, so that the next request reaches the
  // bridge in the first sys cycle in which it sees the target out of reset
  task automatic wait_ready(input int d);
    int guard;
    guard = 0;
    while (!target_ready[d] && guard < 2000) begin
      @(posedge sys_clk) #1;
      guard++;
    end
    if (!target_ready[d]) fail($sformatf("domain %0d never ready", d));
  endtask

  string names [DOMAINS] = '{"bx", "core", "sclk_l", "sclk_r"};

  // Reset domain d k sys cycles after the edge that takes the request, and
  // hold it as a soft reset does. Then access it in the first ready cycle.
  // The gap before the request moves the target clock's phase.
  task automatic reset_during_access(input int d, input int k, input int gap, input logic write,
                                     inout int real_answers, inout int error_answers, inout int late_answers);
    logic [31:0] value, expected, first_value, kept, answer_value;
    logic        error, answer_error;
    int          cycles, answers_before, requests_before, requests_between;
    logic [15:0] address;

    address  = write ? 16'h1002 : 16'h1001;
    expected = {8'(d), 8'(k), write ? 16'hA5A5 : 16'h5A5A};
    kept     = {8'(d), 8'(k), 16'h0C0C};

    // known contents: the word under test and a second word read after the reset
    access(d, 1'b1, address, write ? ~expected : expected, value, error, cycles);
    if (error) fail($sformatf("%s: preparing write refused", names[d]));
    access(d, 1'b1, 16'h1003, kept, value, error, cycles);
    if (error) fail($sformatf("%s: preparing write refused", names[d]));

    // the access, with the reset request raised k cycles after the edge that takes it
    repeat (gap) @(posedge sys_clk) #1;
    answers_before  = acks[d];
    requests_before = target_requests(d);
    fork
      begin
        request(d, write, address, expected);
        answer(d, answer_value, answer_error, cycles);
      end
      begin
        repeat (k) @(posedge sys_clk);
        #1 reset_request[d] = 1'b1;
        repeat (HOLD_CYCLES) @(posedge sys_clk);
        #1 reset_request[d] = 1'b0;
      end
    join
    requests_between = target_requests(d) - requests_before;

    // one answer, its own or an error, and never a value from elsewhere
    if (answer_error) begin
      error_answers++;
      if (answer_value != 0)
        fail($sformatf("%s, cycle %0d: error answer with data %08x", names[d], k, answer_value));
    end else begin
      real_answers++;
      if (cycles > k) late_answers++;
      if (!write && answer_value != expected)
        fail($sformatf("%s, cycle %0d: read answered %08x without an error, expected %08x",
                       names[d], k, answer_value, expected));
      if (requests_between != 1)
        fail($sformatf("%s, cycle %0d: answered without an error after %0d requests at the target",
                       names[d], k, requests_between));
    end
    if (requests_between > 1)
      fail($sformatf("%s, cycle %0d: the target saw %0d requests for one access", names[d], k, requests_between));

    // the first access after the release
    wait_ready(d);
    requests_before = target_requests(d);
    access(d, 1'b0, 16'h1003, 32'h0, first_value, error, cycles);
    if (error || first_value != kept)
      fail($sformatf("%s, cycle %0d: read in the first ready cycle answered %08x, error %0d, expected %08x",
                     names[d], k, first_value, error, kept));
    if (target_requests(d) != requests_before + 1)
      fail($sformatf("%s, cycle %0d: first access after the release reached the target %0d times",
                     names[d], k, target_requests(d) - requests_before));
    if (acks[d] != answers_before + 2)
      fail($sformatf("%s, cycle %0d: %0d answers to two requests", names[d], k, acks[d] - answers_before));

    // a write that answered without an error took effect
    if (write && !answer_error) begin
      access(d, 1'b0, address, 32'h0, value, error, cycles);
      if (error || value != expected)
        fail($sformatf("%s, cycle %0d: write answered without an error but reads back %08x",
                       names[d], k, value));
    end
  endtask

  int length [DOMAINS];

  initial begin
    logic [31:0] value;
    logic        error;
    int          cycles, real_answers, error_answers, late_answers;
    string       kind;

    $display("tb_bridge_resets: start");
    for (int d = 0; d < DOMAINS; d++) begin
      acks[d]  = 0;
      addr[d]  = '0;
      wdata[d] = '0;
    end
    repeat (4) @(posedge sys_clk) #1;
    rst = 1'b0;
    repeat (4) @(posedge sys_clk) #1;
    reset_request = '0;
    for (int d = 0; d < DOMAINS; d++) wait_ready(d);

    // measure a plain read of each domain
    for (int d = 0; d < DOMAINS; d++) begin
      access(d, 1'b1, 16'h1001, 32'h1234_0000 + d, value, error, cycles);
      access(d, 1'b0, 16'h1001, 32'h0, value, error, length[d]);
      if (error || value != 32'h1234_0000 + d) fail($sformatf("%s: plain read failed", names[d]));
      $display("tb_bridge_resets: %s read takes %0d sys cycles", names[d], length[d]);
    end

    // A reset of each domain in each cycle of a read and of a write, at
    // three phases. An answer that had crossed before the reset can still
    // be taken in the cycle after it, and the sweep must meet that case.
    for (int d = 0; d < DOMAINS; d++) begin
      late_answers = 0;
      for (int write = 0; write < 2; write++) begin
        real_answers  = 0;
        error_answers = 0;
        for (int gap = 0; gap < 3; gap++)
          for (int k = 0; k <= length[d] + 1; k++)
            reset_during_access(d, k, gap, write[0], real_answers, error_answers, late_answers);
        kind = write ? "write" : "read";
        $display("tb_bridge_resets: %s reset in cycles 0 to %0d of a %s at three phases: %0d answered, %0d errors",
                 names[d], length[d] + 1, kind, real_answers, error_answers);
        if (error_answers == 0 || real_answers == 0)
          fail($sformatf("%s: the sweep did not meet both outcomes", names[d]));
      end
      $display("tb_bridge_resets: %s answers taken after the reset started: %0d", names[d], late_answers);
      if (late_answers == 0)
        fail($sformatf("%s: no answer was taken after the reset started", names[d]));
      if (target_requests_in_reset(d) != 0)
        fail($sformatf("%s: %0d requests reached the target in reset", names[d], target_requests_in_reset(d)));
    end

    if (failures == 0) $display("tb_bridge_resets: PASSED");
    else               $display("tb_bridge_resets: FAILED with %0d errors", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_bridge_resets: FAIL time-out");
    $finish;
  end

endmodule
