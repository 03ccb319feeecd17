// Readout packetizer testbench

`timescale 1ns/1ps

module tb_readout;

  logic clk = 1'b0;
  always #4.0 clk = !clk;

  logic rst = 1'b1;

  // Register bus
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err;
  logic [31:0] reg_rdata;

  // Event buffer side
  logic        queue_valid = 1'b0;
  logic [3:0]  queue_slot = '0;
  logic        queue_take, release_valid;
  logic [3:0]  release_slot;
  logic [9:0]  jet_addr;
  logic [71:0] jet_data;
  logic [13:0] map_addr;
  logic [35:0] map_data;

  // Network side
  logic        ro_valid, ro_last;
  logic [7:0]  ro_data;
  logic        ro_ready = 1'b1;
  logic [10:0] ro_length;
  logic [47:0] ro_host_mac;
  logic [31:0] ro_host_ip;
  logic [15:0] ro_host_port;

  sys_readout dut (.*);

  int failures = 0;
  int passes = 0;

  task automatic check(input string name, input logic condition);
    if (condition) passes++;
    else begin
      $display("tb_readout: FAIL %s at %0t", name, $time);
      failures++;
    end
  endtask

  // Planted faults on what the checks see, one per check, selected by +fault=name
  localparam int HEADER = 1, JET = 2, MAP = 3, LENGTH = 4, GAP = 5, HOLD = 6, SKIP = 7, RELEASE = 8,
                 TAKE = 9, COUNTER = 10;
  string fault_name;
  int    fault = 0;

  initial begin
    if ($value$plusargs("fault=%s", fault_name)) begin
      if (fault_name == "header")  fault = HEADER;
      if (fault_name == "jet")     fault = JET;
      if (fault_name == "map")     fault = MAP;
      if (fault_name == "length")  fault = LENGTH;
      if (fault_name == "gap")     fault = GAP;
      if (fault_name == "hold")    fault = HOLD;
      if (fault_name == "skip")    fault = SKIP;
      if (fault_name == "release") fault = RELEASE;
      if (fault_name == "take")    fault = TAKE;
      if (fault_name == "counter") fault = COUNTER;
      if (fault == 0) begin
        $display("tb_readout: FAIL unknown fault %s", fault_name);
        $finish;
      end
      $display("tb_readout: planted fault %s", fault_name);
    end
  end

  // Event buffer model: slot memories, jet words two cycles and map words three cycles after the address
  logic [71:0] jet_ram [16*64];
  logic [35:0] map_ram [16*1024];
  logic [71:0] jet_stage;
  logic [35:0] map_stage [2];

  always @(posedge clk) begin
    jet_stage    <= jet_ram[jet_addr];
    jet_data     <= jet_stage;
    map_stage[0] <= map_ram[map_addr];
    map_stage[1] <= map_stage[0];
    map_data     <= map_stage[1];
  end

  // Fill a slot with random towers, jets and frame information
  task automatic fill_slot(input int slot, input int jets);
    logic [71:0] word;
    for (int w = 0; w < 1024; w++) begin
      word = {$urandom, $urandom, $urandom};
      if (w == 682)      map_ram[slot*1024 + w] = {word[35:12], 12'd0};
      else if (w > 682)  map_ram[slot*1024 + w] = 36'hBAD_BAD_BAD;
      else               map_ram[slot*1024 + w] = word[35:0];
    end
    for (int w = 0; w < 56; w++) jet_ram[slot*64 + w] = {8'd0, $urandom, $urandom};
    word = {$urandom, $urandom, $urandom};
    jet_ram[slot*64 + 56] = word;
    word = {$urandom, $urandom, $urandom};
    jet_ram[slot*64 + 57] = {word[71:56], 6'(jets), word[49:47], 47'd0};
    for (int w = 58; w < 64; w++) jet_ram[slot*64 + w] = {$urandom, $urandom, $urandom};
  endtask

  // Expected packets, described by event and part
  int          expected_slot [1024];
  int          expected_part [1024];
  logic [31:0] expected_number [1024];
  logic        expected_maps [1024];
  int          expected_head = 0, expected_tail = 0;

  function automatic logic [11:0] tower(input int slot, input int index);
    logic [35:0] word;
    word = map_ram[slot*1024 + index/3];
    return word[35 - 12*(index % 3) -: 12];
  endfunction

  function automatic int expected_length(input int entry);
    logic [71:0] stamp_word;
    stamp_word = jet_ram[expected_slot[entry]*64 + 57];
    return expected_part[entry] == 0 ? 24 + 8*stamp_word[55:50] : 24 + 768;
  endfunction

  function automatic logic [7:0] expected_byte(input int entry, input int index);
    int          slot, part, k, first;
    logic [71:0] bus, stamp_word;
    logic [63:0] record;
    logic [11:0] a, b;
    logic [191:0] header;
    slot       = expected_slot[entry];
    part       = expected_part[entry];
    bus        = jet_ram[slot*64 + 56];
    stamp_word = jet_ram[slot*64 + 57];
    if (index < 24) begin
      header = {part == 0 ? 8'd1 : 8'd2, 8'(part == 0 ? 0 : part - 1),
                16'(expected_length(entry) - 24), expected_number[entry],
                4'd0, bus[71:60], bus[59:44], 4'd0, bus[43:32], stamp_word[71:56], bus[31:0],
                2'd0, stamp_word[55:50],
                4'd0, stamp_word[47], expected_maps[entry], stamp_word[48], stamp_word[49], 16'd0};
      return header[191 - 8*index -: 8];
    end
    k = index - 24;
    if (part == 0) begin
      record = jet_ram[slot*64 + k/8][63:0];
      return record[63 - 8*(k % 8) -: 8];
    end
    first = 512*(part - 1) + 2*(k/3);
    a = tower(slot, first);
    b = tower(slot, first + 1);
    case (k % 3)
      0:       return a[11:4];
      1:       return {a[3:0], b[11:8]};
      default: return b[7:0];
    endcase
  endfunction

  // Settings as written, mirrored for the expectations
  logic        enabled = 1'b0;
  logic [15:0] divider = 16'd10;
  logic [31:0] event_number = 0;
  int          events_sent = 0, events_unsent = 0, packets_sent = 0;

  // Readout queue and the slot being read
  int          queue [$];
  int          reading = -1;

  // Observed outputs, with the planted fault applied
  logic        seen_valid, seen_last, seen_take, seen_release;
  logic [7:0]  seen_data;
  logic [10:0] seen_length;
  logic [3:0]  seen_release_slot;
  int          packet_bytes = 0, packets_seen = 0, stall_cycles = 0, raw_packets = 0;
  logic [7:0]  packet [1024];
  logic        gap_planted = 1'b0;

  always_comb begin
    seen_valid        = ro_valid;
    seen_data         = ro_data;
    seen_last         = ro_last;
    seen_length       = ro_length;
    seen_take         = queue_take;
    seen_release      = release_valid;
    seen_release_slot = release_slot;
    case (fault)
      HEADER:  if (packets_seen == 2 && packet_bytes == 5) seen_data = ro_data ^ 8'h01;
      JET:     if (packet_bytes == 30 && packet[0] == 8'd1) seen_data = ro_data ^ 8'h10;
      MAP:     if (packet_bytes == 24 && packet[0] == 8'd2 && packet[1] == 8'd1) seen_data = ro_data ^ 8'h08;
      LENGTH:  if (packet_bytes == 10) seen_length = ro_length ^ 11'd1;
      GAP:     if (packets_seen == 3 && packet_bytes == 30 && !gap_planted) seen_valid = 1'b0;
      HOLD:    if (stall_cycles == 2) seen_data = ro_data ^ 8'h80;
      SKIP:    if (raw_packets == 1) seen_valid = 1'b0;
      RELEASE: if (packets_seen == 1 && packet_bytes == 10) begin
                 seen_release      = 1'b1;
                 seen_release_slot = 4'(reading + 1);
               end
      TAKE:    if (packets_seen == 1 && queue_valid) seen_take = 1'b1;
      default: ;
    endcase
  end

  // Queue and slot ownership of the model
  int   take_cycle = 0, cycle = 0;
  logic [31:0] reading_number;
  logic reading_maps;
  logic reading_sent;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (seen_take) begin
        check("take only with the queue valid", queue_valid && queue.size() != 0);
        check("take only one event at a time", reading < 0);
        if (queue.size() != 0 && queue_valid) begin
          check("take the queue head", queue_slot == 4'(queue[0]));
          reading        = queue.pop_front();
          reading_number = event_number;
          reading_maps   = divider != 0 && event_number % divider == 0;
          reading_sent   = enabled;
          take_cycle     = cycle;
          event_number   = event_number + 1;
          if (enabled) begin
            expected_slot[expected_tail % 1024]   = reading;
            expected_part[expected_tail % 1024]   = 0;
            expected_number[expected_tail % 1024] = reading_number;
            expected_maps[expected_tail % 1024]   = reading_maps;
            expected_tail++;
            if (reading_maps)
              for (int s = 1; s <= 4; s++) begin
                expected_slot[expected_tail % 1024]   = reading;
                expected_part[expected_tail % 1024]   = s;
                expected_number[expected_tail % 1024] = reading_number;
                expected_maps[expected_tail % 1024]   = 1'b1;
                expected_tail++;
              end
          end
        end
      end

      if (seen_release) begin
        check("release only the slot being read", reading >= 0 && seen_release_slot == 4'(reading));
        if (reading >= 0 && !reading_sent) begin
          check("free a disabled event within 8 cycles", cycle - take_cycle <= 8);
          events_unsent++;
        end else if (reading >= 0) begin
          check("release after every packet of the event", expected_head == expected_tail);
          events_sent++;
        end
        reading = -1;
      end
    end
    queue_valid <= queue.size() != 0;
    queue_slot  <= queue.size() != 0 ? 4'(queue[0]) : 4'd0;
  end

  // Collect the packets byte by byte and compare each with its description
  logic [10:0] packet_length;
  logic [47:0] packet_mac;
  logic [31:0] packet_ip;
  logic [15:0] packet_port;
  logic        stalled = 1'b0;
  logic [7:0]  stalled_data;
  logic        stalled_last;

  task automatic finish_packet;
    int   entry;
    logic same;
    entry = expected_head % 1024;
    if (expected_head == expected_tail) begin
      check("packet expected", 1'b0);
    end else begin
      same = 1'b1;
      for (int i = 0; i < packet_bytes && i < 1024; i++) same &= packet[i] == expected_byte(entry, i);
      check("packet length", packet_bytes == expected_length(entry));
      check("packet bytes", same);
      if (!same)
        for (int i = 0; i < packet_bytes; i++)
          if (packet[i] !== expected_byte(entry, i)) begin
            $display("tb_readout: packet %0d part %0d byte %0d is %02h, expected %02h", packets_seen,
                     expected_part[entry], i, packet[i], expected_byte(entry, i));
            break;
          end
      check("destination of the packet", packet_mac == ro_host_mac && packet_ip == ro_host_ip &&
            packet_port == ro_host_port);
      packets_sent++;
      expected_head++;
    end
    packets_seen++;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (ro_valid && ro_ready && ro_last) raw_packets++;

      // Check that a stalled byte stays until taken
      if (stalled) check("byte held while stalled", seen_valid && seen_data == stalled_data && seen_last == stalled_last);
      stalled      = seen_valid && !ro_ready;
      stalled_data = seen_data;
      stalled_last = seen_last;
      stall_cycles = stalled ? stall_cycles + 1 : 0;

      if (packet_bytes != 0 && !seen_valid) check("no gap inside a packet", 1'b0);
      if (fault == GAP && packets_seen == 3 && packet_bytes == 30) gap_planted = 1'b1;

      if (seen_valid && ro_ready) begin
        if (packet_bytes == 0) begin
          packet_length = seen_length;
          packet_mac    = ro_host_mac;
          packet_ip     = ro_host_ip;
          packet_port   = ro_host_port;
        end
        check("length stable through the packet", seen_length == packet_length);
        if (packet_bytes < 1024) packet[packet_bytes] = seen_data;
        packet_bytes++;
        if (seen_last) begin
          check("length port matches the bytes", packet_bytes == packet_length);
          finish_packet();
          packet_bytes = 0;
        end
      end
    end
  end

  // Register access, answered within 16 cycles
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    int waited;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    waited = 1;
    while (!reg_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    check("register answer within 16 cycles", reg_ack && waited <= 16);
    value = reg_rdata;
    error = reg_err;
    if (fault == COUNTER && address == 16'h8012) value = value + 1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic        error;
    access(1'b1, address, data, value, error);
    check("register write accepted", !error);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] value;
    logic        error;
    access(1'b0, address, 32'd0, value, error);
    if (error || value != want)
      $display("tb_readout: %s reads %0d (error %0b), expected %0d", name, value, error, want);
    check(name, !error && value == want);
  endtask

  // check the settings registers at their reset values
  task automatic expect_settings_reset(input string when);
    expect_register({"enable ", when}, 16'h8000, 32'd0);
    expect_register({"host MAC high ", when}, 16'h8001, 32'd0);
    expect_register({"host MAC low ", when}, 16'h8002, 32'd0);
    expect_register({"host IP ", when}, 16'h8003, 32'd0);
    expect_register({"host port ", when}, 16'h8004, 32'd0);
    expect_register({"map divider ", when}, 16'h8005, 32'd10);
  endtask

  // Back-pressure from the network stack: 0 always ready, 1 random, 2 long stalls
  int ready_mode = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: ro_ready = 1'b1;
      1: ro_ready = $urandom_range(0, 1) == 1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          ro_ready = 1'b0;
        end else begin
          ro_ready = 1'b1;
          if ($urandom_range(0, 15) == 0) stall_left = $urandom_range(1, 24);
        end
      end
    endcase
  end

  // Queue events and wait for every one to be taken and finished
  task automatic push(input int slot, input int jets);
    fill_slot(slot, jets);
    @(negedge clk);
    queue.push_back(slot);
  endtask

  task automatic drain(input string phase);
    int waited = 0;
    while ((queue.size() != 0 || reading >= 0 || expected_head != expected_tail || packet_bytes != 0) &&
           waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    check({phase, ": every event finished"}, waited < 200000);
    repeat (8) @(negedge clk);
    $display("tb_readout: %s done, %0d packets, %0d events sent, %0d unsent",
             phase, packets_sent, events_sent, events_unsent);
  endtask

  // Wait until a packet of the given type and part has shown a number of bytes
  task automatic wait_bytes(input int packet_type, input int part, input int bytes);
    int waited = 0;
    while (!(packet_bytes >= bytes && packet[0] == 8'(packet_type) && packet[1] == 8'(part)) &&
           waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check("packet seen before the reset", waited < 100000);
  endtask

  // Reset sys, which also empties the event buffer's queue, and read the
  // event number in the first cycle after the reset
  task automatic reset_sys(input int cycles);
    @(negedge clk);
    rst           = 1'b1;
    queue.delete();
    reading       = -1;
    packet_bytes  = 0;
    stalled       = 1'b0;
    stall_left    = 0;
    expected_head = expected_tail;
    enabled       = 1'b0;
    divider       = 16'd10;
    event_number  = 0;
    events_sent   = 0;
    events_unsent = 0;
    packets_sent  = 0;
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst = 1'b0;
      end
      begin
        repeat (cycles - 1) @(negedge clk);
        expect_register("event number in the first cycle after the reset", 16'h8014, 32'd0);
      end
    join
  endtask

  logic [31:0] value;
  logic        error;

  initial begin
    $display("tb_readout: start");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Reset values and bus errors
    $display("tb_readout: registers after reset");
    expect_settings_reset("after reset");
    expect_register("event number resets to 0", 16'h8014, 32'd0);
    access(1'b0, 16'h8006, 32'd0, value, error);
    check("unknown address in the range answers with an error", error);
    access(1'b0, 16'h8013, 32'd0, value, error);
    check("unused counter address answers with an error", error);
    access(1'b0, 16'h80FF, 32'd0, value, error);
    check("last address of the range answers with an error", error);
    access(1'b1, 16'h8010, 32'd5, value, error);
    check("write to a counter answers with an error", error);
    expect_register("refused write leaves the counter", 16'h8010, 32'd0);

    write_register(16'h8001, 32'h0000_02AB);
    write_register(16'h8002, 32'hCDEF_1234);
    write_register(16'h8003, 32'hC0A8_0A02);
    write_register(16'h8004, 32'd50010);
    expect_register("host MAC low reads back", 16'h8002, 32'hCDEF_1234);

    // Events queued back to back, divider 10, random back-pressure
    $display("tb_readout: twelve events, divider 10, random back-pressure");
    write_register(16'h8000, 32'd1);
    enabled = 1'b1;
    ready_mode = 1;
    push(0, 0);
    push(1, 56);
    for (int e = 2; e < 12; e++) push(e, $urandom_range(0, 56));
    drain("divider 10");

    // Every event with maps, no back-pressure
    $display("tb_readout: divider 1, stack always ready");
    write_register(16'h8005, 32'd1);
    divider = 16'd1;
    ready_mode = 0;
    for (int e = 0; e < 3; e++) push(12 + e, $urandom_range(0, 56));
    drain("divider 1");

    $display("tb_readout: divider 0");
    write_register(16'h8005, 32'd0);
    divider = 16'd0;
    for (int e = 0; e < 3; e++) push(e, $urandom_range(0, 56));
    drain("divider 0");

    $display("tb_readout: divider 3, long stalls");
    write_register(16'h8005, 32'd3);
    divider = 16'd3;
    ready_mode = 2;
    for (int e = 0; e < 7; e++) push(3 + e, $urandom_range(0, 56));
    drain("divider 3");

    // Disabled: taken, freed at once and counted
    $display("tb_readout: readout disabled");
    write_register(16'h8000, 32'd0);
    enabled = 1'b0;
    for (int e = 0; e < 5; e++) push(e, 10);
    drain("disabled");
    check("no packet while disabled", expected_head == expected_tail);
    write_register(16'h8000, 32'd1);
    enabled = 1'b1;

    // Counters before the reset
    $display("tb_readout: counters");
    expect_register("events sent", 16'h8010, events_sent);
    expect_register("events freed unsent", 16'h8011, events_unsent);
    expect_register("packets sent", 16'h8012, packets_sent);
    expect_register("next event number", 16'h8014, event_number);

    // Reset sys in the sector 2 map packet, with another event queued behind it
    $display("tb_readout: sys reset in a map packet");
    write_register(16'h8005, 32'd1);
    divider = 16'd1;
    ready_mode = 1;
    push(5, 30);
    push(6, 20);
    wait_bytes(2, 2, 60);
    reset_sys(6);
    repeat (40) @(negedge clk);
    check("no byte after the sys reset", !ro_valid);
    expect_settings_reset("after the sys reset");
    expect_register("events sent after the sys reset", 16'h8010, 32'd0);
    expect_register("events unsent after the sys reset", 16'h8011, 32'd0);
    expect_register("packets sent after the sys reset", 16'h8012, 32'd0);

    // Events after the reset are numbered from 0 again, event 0 with maps
    $display("tb_readout: events after the sys reset");
    write_register(16'h8001, 32'h0000_02AB);
    write_register(16'h8002, 32'hCDEF_1234);
    write_register(16'h8003, 32'hC0A8_0A02);
    write_register(16'h8004, 32'd50010);
    write_register(16'h8000, 32'd1);
    enabled = 1'b1;
    for (int e = 0; e < 3; e++) push(11 + e, $urandom_range(0, 56));
    drain("after the sys reset");

    // Counters since the reset
    $display("tb_readout: counters after the sys reset");
    expect_register("events sent", 16'h8010, events_sent);
    expect_register("events freed unsent", 16'h8011, events_unsent);
    expect_register("packets sent", 16'h8012, packets_sent);
    expect_register("next event number", 16'h8014, event_number);
    check("three events sent after the reset, the first with maps", events_sent == 3 && packets_sent == 7);

    $display("tb_readout: %0d packets checked byte by byte", packets_seen);
    if (failures == 0) begin
      $display("tb_readout: %0d checks passed", passes);
      $display("tb_readout: PASSED");
    end else begin
      $display("tb_readout: %0d checks failed", failures);
      $display("tb_readout: FAILED");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_readout: FAIL time-out");
    $display("tb_readout: FAILED");
    $finish;
  end

endmodule
