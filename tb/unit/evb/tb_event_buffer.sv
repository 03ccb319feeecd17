// Event buffer testbench

`timescale 1ns/1ps

module tb_event_buffer;
  import jet_pkg::*;
  import regmap_pkg::*;

  // Clock periods are slightly off the exact ratios, so the phases drift.
  // The core clock can be stopped low, as a loss of the bunch clock does.
  logic core_clk = 1'b0;
  logic bx_clk   = 1'b0;
  logic sys_clk  = 1'b0;
  logic core_clock_stopped = 1'b0;

  initial begin
    forever begin
      #5.5437;
      if (!core_clock_stopped || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever #12.4750 bx_clk = ~bx_clk;
  end
  // The sys clock can be stopped low to hold back its sight of a reset
  logic sys_clock_stopped = 1'b0;

  initial begin
    #1.7;
    forever begin
      #4.0013;
      if (!sys_clock_stopped || sys_clk) sys_clk = ~sys_clk;
    end
  end

  logic core_rst = 1'b1, bx_rst = 1'b1, sys_rst = 1'b1;

  // core stream
  logic                      col_valid = 1'b0;
  logic [PHI_W-1:0]          col_phi = '0;
  logic [LANES*RAW_W-1:0]    col_raw = '0;
  logic                      frame_start = 1'b0;
  logic [1:0]                frame_slot = '0;
  logic [11:0]               frame_bunch = '0;
  logic                      list_ready = 1'b0;
  logic [1:0]                list_ready_slot = '0;
  logic [4*6-1:0]            list_length = '0;
  logic [1:0]                list_slot;
  logic [5:0]                list_index;
  logic [ET_W+JET_W-1:0]     list_data;
  logic [11:0]               list_mult = '0;
  logic [LANES-1:0]          list_lane_error = '0;
  logic                      list_mismatch = 1'b0;
  logic [STAMP_W-1:0]        list_stamp = '0;
  logic                      list_stamp_valid = 1'b0;
  logic                      list_overflow = 1'b0;
  logic                      decision_valid = 1'b0;
  logic [14:0]               decision_word = '0;
  logic [4:0]                decision_tag;
  logic                      decision_hold, decision_taken, busy;
  logic [31:0]               decision_lost;

  // bx
  logic [11:0]  bx_count = '0;
  logic         accept = 1'b0;
  logic [15:0]  decision_port;
  logic [7:0]   accept_latency;
  logic         driven_valid, dropped_valid;
  logic [4:0]   driven_tag, dropped_tag;
  logic [15:0]  driven_word;
  logic         busy_bx;
  logic         bx_req = 1'b0, bx_we = 1'b0;
  logic [15:0]  bx_addr = '0;
  logic [31:0]  bx_wdata = '0;
  logic         bx_ack, bx_err;
  logic [31:0]  bx_rdata;

  // sys
  logic         queue_valid, queue_take = 1'b0;
  logic [3:0]   queue_slot;
  logic         release_valid = 1'b0;
  logic [3:0]   release_slot = '0;
  logic [9:0]   jet_addr = '0;
  logic [71:0]  jet_data;
  logic [13:0]  map_addr = '0;
  logic [35:0]  map_data;
  logic         reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack, reg_err;
  logic [31:0]  reg_rdata;

  event_buffer dut (
    .core_clk, .core_rst, .col_valid, .col_phi, .col_raw, .frame_start, .frame_slot, .frame_bunch,
    .list_ready, .list_ready_slot, .list_length, .list_slot, .list_index, .list_data,
    .list_mult, .list_lane_error, .list_mismatch, .list_stamp, .list_stamp_valid, .list_overflow,
    .decision_valid, .decision_taken, .decision_tag, .decision_hold, .busy,
    .bx_clk, .bx_rst, .verdict_reset_request(core_rst || bx_rst), .accept, .accept_sample(), .accept_latency,
    .driven_valid, .driven_tag, .driven_word, .dropped_valid, .dropped_tag,
    .sys_clk, .sys_rst, .queue_valid, .queue_slot, .queue_take, .release_valid, .release_slot,
    .jet_addr, .jet_data, .map_addr, .map_data,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_err
  );

  // busy crosses into bx as the top level does, then the output's own synchronizer
  sys_sync_bit busy_crossing (.clk(bx_clk), .rst(bx_rst), .d(busy), .q(busy_bx));

  decision_output decisions (
    .core_clk (core_clk), .core_rst (core_rst),
    .decision_valid (decision_valid), .decision_word (decision_word),
    .decision_stamp (list_stamp), .decision_stamp_valid (list_stamp_valid),
    .decision_tag (decision_tag), .decision_hold (decision_hold), .decision_taken (decision_taken),
    .lost_count (decision_lost),
    .bx_clk (bx_clk), .bx_rst (bx_rst), .fifo_reset_request (core_rst || bx_rst),
    .bx_count (bx_count), .busy (busy_bx),
    .decision_port (decision_port), .late (),
    .accept_latency (accept_latency), .driven_valid (driven_valid), .driven_tag (driven_tag),
    .driven_word (driven_word), .dropped_valid (dropped_valid), .dropped_tag (dropped_tag),
    .reg_req (bx_req), .reg_we (bx_we), .reg_addr (bx_addr), .reg_wdata (bx_wdata),
    .reg_ack (bx_ack), .reg_rdata (bx_rdata), .reg_err (bx_err)
  );

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 30) $display("tb_event_buffer: FAIL at %0t: %s", $time, what);
      if (errors == 200) begin
        $display("tb_event_buffer: stopped after %0d errors", errors);
        $display("tb_event_buffer: 0 passed, 1 failed");
        $finish;
      end
    end
  endtask

  // Frame contents from a hash of the frame number
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [11:0] tower_of(input int frame, input int tower);
    return 12'(mix(frame, tower, 1));
  endfunction

  function automatic logic [63:0] record_of(input int frame, input int index);
    return {mix(frame, index, 2), mix(frame, index, 3)};
  endfunction

  // what the testbench knows of each frame
  localparam int FRAMES = 256;
  localparam int ACCEPT_NONE  = 0;
  localparam int ACCEPT_IN    = 1;
  localparam int ACCEPT_EARLY = 2;
  localparam int ACCEPT_LATE  = 3;

  int          frame_jets      [0:FRAMES-1];
  logic [11:0] frame_bunches   [0:FRAMES-1];
  logic [11:0] frame_mults     [0:FRAMES-1];
  logic [31:0] frame_masks     [0:FRAMES-1];
  logic [2:0]  frame_flags     [0:FRAMES-1];
  logic [11:0] frame_stamps    [0:FRAMES-1];
  logic [15:0] frame_driven    [0:FRAMES-1];
  int          frame_crossing  [0:FRAMES-1];
  int          frame_mode      [0:FRAMES-1];
  int          frame_of_slot   [0:3];
  int          next_frame = 1;
  int          next_frame_slot = 0;

  int driven_expect [$];
  int accept_expect [$];
  int latency_now = 1;

  // count crossings
  logic accept_at [0:ORBIT_CROSSINGS-1];

  initial for (int c = 0; c < ORBIT_CROSSINGS; c++) accept_at[c] = 1'b0;

  function automatic int crossing_after(input int crossing, input int count);
    return (crossing + count + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
  endfunction

  always @(posedge bx_clk) begin
    int next;
    next = crossing_after(int'(bx_count), 1);
    bx_count <= 12'(next);
    accept   <= accept_at[next];
    accept_at[next] = 1'b0;
  end

  // Watch the decision pins in the middle of each crossing and play the
  // central trigger's part for each frame.
  int accepts_scheduled = 0;

  always @(negedge bx_clk) begin
    if (!bx_rst && decision_port[DEC_VALID]) begin
      if (driven_expect.size() == 0) begin
        check(1'b0, $sformatf("decision %04x at crossing %0d with none expected", decision_port, bx_count));
      end else begin
        int frame, window;
        frame  = driven_expect.pop_front();
        window = crossing_after(int'(bx_count), latency_now);
        frame_driven[frame % FRAMES]   = decision_port;
        frame_crossing[frame % FRAMES] = int'(bx_count);
        case (frame_mode[frame % FRAMES])
          ACCEPT_IN:    accept_at[window] = 1'b1;
          ACCEPT_EARLY: accept_at[crossing_after(window, -1)] = 1'b1;
          ACCEPT_LATE:  accept_at[crossing_after(window, 1)] = 1'b1;
          default: ;
        endcase
        if (frame_mode[frame % FRAMES] != ACCEPT_NONE) accepts_scheduled++;
      end
    end
  end

  // sorted list port, data two cycles after the index
  logic [ET_W+JET_W-1:0] list_stage;

  always @(posedge core_clk) begin
    list_stage <= {16'(mix(frame_of_slot[list_slot], int'(list_index), 4)),
                   record_of(frame_of_slot[list_slot], int'(list_index))};
    list_data  <= list_stage;
  end

  // Stimulus changes 1 ns after the clock edge, so that every simulator
  // samples it at the next edge.

  // Send a frame: the start, its 64 columns, then its list and decision.
  // The decision reaches the pins 10 crossings after the list, unless the
  // stamp is late, missing or given.
  localparam int STAMP_NORMAL = 0;
  localparam int STAMP_LATE   = 1;
  localparam int STAMP_NONE   = 2;
  localparam int STAMP_TARGET = 3;

  int stamp_target = 0;

  task automatic start_frame(input int jets, input int mode, output int frame);
    frame = next_frame;
    next_frame++;
    frame_jets[frame % FRAMES]    = jets;
    frame_mode[frame % FRAMES]    = mode;
    frame_bunches[frame % FRAMES] = 12'((frame * 37) % ORBIT_CROSSINGS);
    frame_mults[frame % FRAMES]   = 12'(mix(frame, 0, 5));
    frame_masks[frame % FRAMES]   = mix(frame, 0, 6);
    frame_flags[frame % FRAMES]   = 3'(mix(frame, 0, 7));
    @(posedge core_clk) #1;
    frame_start <= 1'b1;
    frame_slot  <= 2'(next_frame_slot);
    frame_bunch <= frame_bunches[frame % FRAMES];
    frame_of_slot[next_frame_slot] = frame;
    next_frame_slot = (next_frame_slot + 1) % 4;
    @(posedge core_clk) #1;
    frame_start <= 1'b0;
  endtask

  task automatic send_columns(input int frame, input int first, input int last);
    for (int phi = first; phi <= last; phi++) begin
      repeat (1 + (mix(frame, phi, 8) % 2)) @(posedge core_clk) #1;
      col_valid <= 1'b1;
      col_phi   <= 6'(phi);
      for (int eta = 0; eta < 32; eta++)
        col_raw[eta*RAW_W +: RAW_W] <= tower_of(frame, phi * 32 + eta);
      @(posedge core_clk) #1;
      col_valid <= 1'b0;
      col_raw   <= '0;
    end
  endtask

  task automatic finish_frame(input int frame, input int stamp_mode);
    int fs, stamp;
    fs = (frame_of_slot[0] == frame) ? 0 : (frame_of_slot[1] == frame) ? 1 : (frame_of_slot[2] == frame) ? 2 : 3;
    repeat (12) @(posedge core_clk) #1;
    case (stamp_mode)
      STAMP_LATE:   stamp = crossing_after(int'(bx_count), -110);
      STAMP_TARGET: stamp = crossing_after(stamp_target, -LATENCY_CROSSINGS);
      default:      stamp = crossing_after(int'(bx_count), 10 - LATENCY_CROSSINGS);
    endcase
    frame_stamps[frame % FRAMES] = 12'(stamp);
    list_ready       <= 1'b1;
    decision_valid   <= 1'b1;
    list_ready_slot  <= 2'(fs);
    list_length[fs*6 +: 6] <= 6'(frame_jets[frame % FRAMES]);
    list_mult        <= frame_mults[frame % FRAMES];
    list_lane_error  <= frame_masks[frame % FRAMES];
    list_overflow    <= frame_flags[frame % FRAMES][0];
    list_mismatch    <= frame_flags[frame % FRAMES][1];
    list_stamp       <= 12'(stamp);
    list_stamp_valid <= stamp_mode != STAMP_NONE;
    decision_word    <= {14'(mix(frame, 0, 9)), 1'b1};
    if (stamp_mode != STAMP_NONE && stamp_mode != STAMP_LATE)
      driven_expect.push_back(frame);
    @(posedge core_clk) #1;
    list_ready     <= 1'b0;
    decision_valid <= 1'b0;
  endtask

  task automatic send_frame(input int jets, input int mode, input int stamp_mode, output int frame);
    start_frame(jets, mode, frame);
    send_columns(frame, 0, 63);
    finish_frame(frame, stamp_mode);
  endtask

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge bx_clk) #1;
  endtask

  task automatic wait_driven();
    while (driven_expect.size() != 0) @(posedge bx_clk) #1;
    @(posedge bx_clk) #1;
  endtask

  function automatic int frame_slot_of(input int frame);
    for (int f = 0; f < 4; f++)
      if (frame_of_slot[f] == frame) return f;
    return 0;
  endfunction

  function automatic int buffer_slot_of(input int frame);
    return int'(dut.core.tag_slot[frame_slot_of(frame)]);
  endfunction

  // slot state as EVB_SLOTS shows it, 3 while sys holds the slot
  function automatic logic [1:0] state_of(input int slot);
    return dut.core.slot_states[2*slot +: 2];
  endfunction

  function automatic int slots_with_sys(input logic [31:0] states);
    int count = 0;
    for (int s = 0; s < 16; s++)
      if (states[2*s +: 2] == 2'd3) count++;
    return count;
  endfunction

  // Readout: take the head of the queue, compare every word with the frame
  // the testbench accepted, release the slot. A pause holds it in the middle
  // of a slot so that a reset can meet it there.
  logic readout_enable = 1'b0;
  logic readout_pause  = 1'b0;
  logic readout_busy   = 1'b0;
  int   readout_done   = 0;
  int   readout_aborts = 0;
  int   readout_slot   = -1;

  function automatic logic [71:0] jet_word(input int frame, input int word);
    int f;
    f = frame % FRAMES;
    if (word == 56)
      return {frame_bunches[f], frame_driven[f], frame_mults[f], frame_masks[f]};
    else if (word == 57)
      return {4'd0, frame_stamps[f], 6'(frame_jets[f]), frame_flags[f][0], frame_flags[f][1], 1'b1, 47'd0};
    else
      return {8'd0, record_of(frame, word)};
  endfunction

  function automatic logic [35:0] map_word(input int frame, input int word);
    return {tower_of(frame, 3 * word), tower_of(frame, 3 * word + 1),
            (word == 682) ? 12'd0 : tower_of(frame, 3 * word + 2)};
  endfunction

  task automatic read_slot(input int slot, input int frame, output logic aborted);
    int jets, words;
    jets    = frame_jets[frame % FRAMES];
    aborted = 1'b0;

    // jet list, records then the two information words
    words = jets + 2;
    for (int i = 0; i < words + 2 && !aborted; i++) begin
      @(posedge sys_clk) #1;
      if (i < words) jet_addr <= 10'({slot[3:0], 6'((i < jets) ? i : 56 + i - jets)});
      @(negedge sys_clk);
      if (sys_rst) aborted = 1'b1;
      else if (i >= 2) begin
        int word;
        word = (i - 2 < jets) ? i - 2 : 56 + i - 2 - jets;
        check(jet_data == jet_word(frame, word),
              $sformatf("slot %0d frame %0d jet word %0d is %018x, expected %018x",
                        slot, frame, word, jet_data, jet_word(frame, word)));
      end
      while (readout_pause && !sys_rst) @(posedge sys_clk) #1;
    end

    // map, three cycles behind the address
    for (int i = 0; i < 683 + 3 && !aborted; i++) begin
      @(posedge sys_clk) #1;
      if (i < 683) map_addr <= 14'({slot[3:0], 10'(i)});
      @(negedge sys_clk);
      if (sys_rst) aborted = 1'b1;
      else if (i >= 3)
        check(map_data == map_word(frame, i - 3),
              $sformatf("slot %0d frame %0d map word %0d is %09x, expected %09x",
                        slot, frame, i - 3, map_data, map_word(frame, i - 3)));
    end
  endtask

  initial begin
    forever begin
      @(posedge sys_clk) #1;
      if (readout_enable && queue_valid && !sys_rst) begin
        int slot, frame;
        logic aborted;
        slot = int'(queue_slot);
        readout_busy = 1'b1;
        readout_slot = slot;
        queue_take <= 1'b1;
        check(state_of(slot) == 2'd3, $sformatf("slot %0d taken by the readout in state %0d", slot, state_of(slot)));
        @(posedge sys_clk) #1;
        queue_take <= 1'b0;
        if (accept_expect.size() == 0) begin
          check(1'b0, $sformatf("slot %0d queued with no accepted frame expected", slot));
          frame = 0;
        end else begin
          frame = accept_expect.pop_front();
        end
        read_slot(slot, frame, aborted);
        if (aborted) begin
          readout_aborts++;
        end else begin
          @(posedge sys_clk) #1;
          release_valid <= 1'b1;
          release_slot  <= 4'(slot);
          @(posedge sys_clk) #1;
          release_valid <= 1'b0;
          readout_done++;
        end
        readout_busy = 1'b0;
        readout_slot = -1;
      end
    end
  end

  logic [31:0] bx_result;

  // register access on the sys bus
  task automatic sys_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    @(posedge sys_clk) #1;
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge sys_clk) #1;
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge sys_clk) #1;
    rdata = reg_rdata;
    err   = reg_err;
  endtask

  task automatic bx_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                           output logic err);
    @(posedge bx_clk) #1;
    bx_req   <= 1'b1;
    bx_we    <= we;
    bx_addr  <= addr;
    bx_wdata <= data;
    @(posedge bx_clk) #1;
    bx_req <= 1'b0;
    while (!bx_ack) @(posedge bx_clk) #1;
    err       = bx_err;
    bx_result = bx_rdata;
  endtask

  logic [31:0] value;
  logic        err;

  task automatic read_register(input logic [15:0] addr, output int result);
    logic [31:0] data;
    logic        failed;
    // counters and status cross from core and bx, so let them settle
    repeat (60) @(posedge sys_clk) #1;
    sys_access(1'b0, addr, '0, data, failed);
    check(!failed, $sformatf("read of %04x refused", addr));
    result = int'(data);
  endtask

  task automatic set_latency(input int latency);
    logic failed;
    bx_access(1'b1, ADDR_DEC_ACCEPT_LATENCY, 32'(latency), failed);
    check(!failed, $sformatf("accept latency %0d refused", latency));
    latency_now = latency;
  endtask

  // wait for the readout to drain the queue and check that every slot is free
  task automatic drain(input string where);
    int slots, status, guard;
    guard = 0;
    while ((queue_valid || readout_busy || accept_expect.size() != 0) && guard < 50000) begin
      @(posedge sys_clk) #1;
      guard++;
    end
    check(accept_expect.size() == 0, $sformatf("%s: %0d accepted frames never read out", where, accept_expect.size()));
    accept_expect.delete();
    read_register(ADDR_EVB_SLOTS, slots);
    check(slots == 0, $sformatf("%s: slot states %08x, expected all free", where, slots));
    read_register(ADDR_EVB_STATUS, status);
    check(status[4:0] == 5'd16, $sformatf("%s: %0d slots free, expected 16", where, status[4:0]));
    read_register(ADDR_EVB_ERRORS, status);
    check(status == 0, $sformatf("%s: protocol error count %08x", where, status));
  endtask

  // Rule 3: core and bx leave their handover resets only after the partner
  // has seen them or is itself in reset
  always @(negedge dut.core_hold)
    check(dut.bx_sees_core || dut.bx_hold, "core left reset before bx saw it");

  always @(negedge dut.bx_hold)
    check(dut.bx_reset.partner_sees || dut.core_hold, "bx left reset before core saw it");

  // a released slot must be one that sys holds
  always @(posedge sys_clk)
    if (release_valid)
      check(state_of(int'(release_slot)) == 2'd3, $sformatf("release of slot %0d in state %0d",
                                                           release_slot, state_of(int'(release_slot))));

  // Core never writes a slot that sys holds, except word 56 as it hands the
  // slot over. A core reset must not turn a write towards such a slot.
  always @(posedge core_clk) begin
    if (|dut.map_write)
      check(state_of(int'(dut.map_write_address[9:6])) != 2'd3,
            $sformatf("map write to slot %0d, which sys holds", dut.map_write_address[9:6]));
    if (dut.jet_write && dut.jet_write_address[5:0] != 6'd56)
      check(state_of(int'(dut.jet_write_address[9:6])) != 2'd3,
            $sformatf("jet word %0d written to slot %0d, which sys holds", dut.jet_write_address[5:0],
                      dut.jet_write_address[9:6]));
  end

  // count the handovers, to tell whether a reset met a slot before or after its own
  int handovers = 0;

  always @(posedge core_clk)
    if (dut.queue_push) handovers++;

  // Record at each decision write whether the decision FIFO took it
  logic taken_at_write = 1'b0;

  always @(posedge core_clk)
    if (decision_valid) taken_at_write <= decision_taken;

  // Each domain reset alone, long enough for every partner to see it
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_BX   = 1;
  localparam int DOMAIN_SYS  = 2;

  task automatic pulse_reset(input int domain, input int length);
    case (domain)
      DOMAIN_CORE: begin @(posedge core_clk) #1; core_rst <= 1'b1; end
      DOMAIN_BX:   begin @(posedge bx_clk) #1;   bx_rst   <= 1'b1; end
      default:     begin @(posedge sys_clk) #1;  sys_rst  <= 1'b1; end
    endcase
    if (domain == DOMAIN_BX) begin
      driven_expect.delete();
      for (int c = 0; c < ORBIT_CROSSINGS; c++) accept_at[c] = 1'b0;
    end
    repeat (length) @(posedge sys_clk) #1;
    case (domain)
      DOMAIN_CORE: begin @(posedge core_clk) #1; core_rst <= 1'b0; end
      DOMAIN_BX:   begin @(posedge bx_clk) #1;   bx_rst   <= 1'b0; end
      default:     begin @(posedge sys_clk) #1;  sys_rst  <= 1'b0; end
    endcase
  endtask

  int frame, other, count, earlier, expected_unmatched, result;
  int slot_of_frame;
  string name;

  initial begin
    $display("tb_event_buffer: start");
    for (int f = 0; f < 4; f++) frame_of_slot[f] = 0;
    repeat (10) @(posedge sys_clk) #1;
    core_rst <= 1'b0;
    bx_rst   <= 1'b0;
    sys_rst  <= 1'b0;
    repeat (40) @(posedge sys_clk) #1;

    // Accept at the latency of configuration, which is read and not written
    bx_access(1'b0, ADDR_DEC_ACCEPT_LATENCY, '0, err);
    check(!err && bx_result == 32'd46, $sformatf("accept latency reads %0d after configuration", bx_result));
    latency_now = int'(bx_result);

    // The decision output treats stamps as stale after its reset until the
    // first unstamped frame, as it does after power-up.
    send_frame(2, ACCEPT_NONE, STAMP_NONE, frame);

    // Fill all 16 slots with 56-jet events and read them back
    $display("tb_event_buffer: 16 frames of 56 jets accepted with the readout stopped");
    for (int i = 0; i < 16; i++) begin
      send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
      accept_expect.push_back(frame);
    end
    wait_crossings(20 + latency_now);
    read_register(ADDR_EVB_SLOTS, result);
    check(result == 32'hFFFFFFFF, $sformatf("slot states %08x, expected all queued", result));
    read_register(ADDR_EVB_STATUS, result);
    check(result[4:0] == 5'd0 && result[8], $sformatf("status %08x, expected no free slot and busy", result));

    // Busy on the pins once fewer than 6 slots are free. The next frame has
    // taken its slot by the time a decision is driven, so the tenth frame
    // is the first driven with busy.
    for (int i = 0; i < 16; i++)
      check(frame_driven[(frame - 15 + i) % FRAMES][DEC_BUSY] == (i >= 9),
            $sformatf("frame %0d of 16 driven with busy %0d", i + 1, frame_driven[(frame - 15 + i) % FRAMES][DEC_BUSY]));

    $display("tb_event_buffer: frame with the buffer full, accepted and counted lost");
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    wait_crossings(20 + latency_now);
    check(frame_driven[frame % FRAMES][DEC_BUSY], "frame with the buffer full driven without busy");
    read_register(ADDR_EVB_NOT_STORED, result);
    check(result == 1, $sformatf("%0d frames not stored, expected 1", result));
    read_register(ADDR_EVB_LOST, result);
    check(result == 1, $sformatf("%0d accepts lost, expected 1", result));
    read_register(ADDR_EVB_QUEUED, result);
    check(result == 16, $sformatf("%0d slots queued, expected 16", result));

    $display("tb_event_buffer: reading the 16 slots back through the sys ports");
    readout_enable = 1'b1;
    drain("full buffer");
    check(readout_done == 16, $sformatf("%0d slots read out, expected 16", readout_done));
    read_register(ADDR_EVB_STATUS, result);
    check(!result[8], "busy still set with every slot free");

    // busy threshold register
    $display("tb_event_buffer: busy threshold");
    sys_access(1'b0, ADDR_EVB_BUSY_THRESHOLD, '0, value, err);
    check(!err && value == 32'd6, $sformatf("busy threshold reads %0d, expected 6", value));
    sys_access(1'b1, ADDR_EVB_BUSY_THRESHOLD, 32'd18, value, err);
    check(err, "busy threshold 18 accepted");
    sys_access(1'b1, ADDR_EVB_BUSY_THRESHOLD, 32'd17, value, err);
    check(!err, "busy threshold 17 refused");
    read_register(ADDR_EVB_STATUS, result);
    check(result[8], "busy not set with a threshold of 17");
    wait_crossings(10);
    check(decision_port[DEC_BUSY], "busy pin not set with a threshold of 17");
    sys_access(1'b1, ADDR_EVB_BUSY_THRESHOLD, 32'd16, value, err);
    read_register(ADDR_EVB_STATUS, result);
    check(!result[8], "busy set with 16 free slots and a threshold of 16");
    sys_access(1'b1, ADDR_EVB_BUSY_THRESHOLD, 32'd6, value, err);
    sys_access(1'b1, ADDR_EVB_STATUS, 32'd0, value, err);
    check(err, "write to the status register accepted");
    sys_access(1'b0, 16'h81FF, '0, value, err);
    check(err, "unknown address accepted");

    // accepts in, before and after the window, at A = 5
    $display("tb_event_buffer: accepts in the window, one crossing early and late, none, at A = 5");
    set_latency(5);
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    send_frame(10, ACCEPT_EARLY, STAMP_NORMAL, frame);
    send_frame(0, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    send_frame(3, ACCEPT_LATE, STAMP_NORMAL, frame);
    send_frame(20, ACCEPT_NONE, STAMP_NORMAL, frame);
    wait_crossings(20);
    drain("windows at A = 5");
    read_register(ADDR_EVB_UNMATCHED, result);
    check(result == 2, $sformatf("%0d unmatched accepts, expected 2", result));

    $display("tb_event_buffer: accept in the window at A = 128, and an unmatched accept in a free crossing");
    set_latency(128);
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(5);
    accept_at[crossing_after(int'(bx_count), 3)] = 1'b1;
    wait_crossings(140);
    drain("window at A = 128");
    read_register(ADDR_EVB_UNMATCHED, result);
    check(result == 3, $sformatf("%0d unmatched accepts, expected 3", result));

    // EB-write-address: the next frame is written while the slot waits
    $display("tb_event_buffer: EB-write-address, frames written while an older slot waits at A = 128");
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    send_frame(56, ACCEPT_NONE, STAMP_NORMAL, frame);
    wait_crossings(140);
    drain("EB-write-address");

    // A newer window ends before an older one, then two end in one crossing
    $display("tb_event_buffer: latency cut from 100 to 1 with a window open");
    set_latency(100);
    send_frame(30, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_driven();
    set_latency(1);
    send_frame(31, ACCEPT_IN, STAMP_NORMAL, other);
    accept_expect.push_back(other);
    wait_crossings(120);
    drain("newer window first");

    $display("tb_event_buffer: two windows end in one crossing, the accept goes to the older frame");
    set_latency(120);
    send_frame(30, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_driven();
    set_latency(8);
    stamp_target = crossing_after(frame_crossing[frame % FRAMES], 120 - 8);
    send_frame(31, ACCEPT_NONE, STAMP_TARGET, other);
    wait_driven();
    check(frame_crossing[other % FRAMES] == stamp_target,
          $sformatf("newer frame driven at %0d, expected %0d", frame_crossing[other % FRAMES], stamp_target));
    read_register(ADDR_EVB_UNMATCHED, earlier);
    wait_crossings(130);
    drain("two windows in one crossing");
    read_register(ADDR_EVB_UNMATCHED, result);
    check(result == earlier, "accept for two windows in one crossing counted as unmatched");
    set_latency(1);

    // Lists closer than one copy. At A = 1 the verdicts come while copies
    // run or wait, and every list must still be read back in full.
    $display("tb_event_buffer: a 1-jet list 3 to 64 core cycles after a 56-jet list, at A = 1");
    for (int gap = 3; gap <= 64; gap += (gap < 52) ? 7 : 1) begin
      start_frame(56, ACCEPT_IN, frame);
      send_columns(frame, 0, 63);
      start_frame(1, ACCEPT_IN, other);
      send_columns(other, 0, 63);
      accept_expect.push_back(frame);
      accept_expect.push_back(other);
      fork
        finish_frame(frame, STAMP_NORMAL);
        begin
          repeat (gap) @(posedge core_clk);
          finish_frame(other, STAMP_NORMAL);
        end
      join
      drain($sformatf("1-jet list %0d cycles after a 56-jet list", gap));
    end

    // Three lists within one copy, the first from each frame slot in turn
    $display("tb_event_buffer: lists of 56, 1 and 20 jets 3 core cycles apart, from each frame slot");
    for (int turn = 0; turn < 4; turn++) begin
      int third;
      start_frame(56, ACCEPT_IN, frame);
      send_columns(frame, 0, 63);
      start_frame(1, ACCEPT_IN, other);
      send_columns(other, 0, 63);
      start_frame(20, ACCEPT_IN, third);
      send_columns(third, 0, 63);
      accept_expect.push_back(frame);
      accept_expect.push_back(other);
      accept_expect.push_back(third);
      fork
        finish_frame(frame, STAMP_NORMAL);
        begin
          repeat (3) @(posedge core_clk);
          finish_frame(other, STAMP_NORMAL);
        end
        begin
          repeat (6) @(posedge core_clk);
          finish_frame(third, STAMP_NORMAL);
        end
      join
      drain($sformatf("three lists from frame slot %0d", frame_slot_of(frame)));
    end

    // decisions not driven
    $display("tb_event_buffer: late and unstamped decisions free their slots, accepts at their crossings unmatched");
    send_frame(5, ACCEPT_NONE, STAMP_LATE, frame);
    send_frame(5, ACCEPT_NONE, STAMP_NONE, frame);
    wait_crossings(10);
    accept_at[crossing_after(int'(bx_count), 2)] = 1'b1;
    wait_crossings(10);
    drain("not driven");
    read_register(ADDR_EVB_UNMATCHED, result);
    check(result == 4, $sformatf("%0d unmatched accepts, expected 4", result));

    // EB-split-window: the slot is reused after a reject and the old accept comes late
    $display("tb_event_buffer: EB-split-window, late accept for a rejected frame whose slot waits again");
    set_latency(20);
    send_frame(12, ACCEPT_NONE, STAMP_NORMAL, frame);
    slot_of_frame = buffer_slot_of(frame);
    wait_driven();
    wait_crossings(25);
    accept_at[crossing_after(frame_crossing[frame % FRAMES], 60)] = 1'b1;
    send_frame(12, ACCEPT_IN, STAMP_NORMAL, other);
    accept_expect.push_back(other);
    check(buffer_slot_of(other) == slot_of_frame, "the next frame did not reuse the freed slot");
    wait_crossings(40);
    drain("EB-split-window");
    read_register(ADDR_EVB_UNMATCHED, result);
    check(result == 5, $sformatf("%0d unmatched accepts, expected 5", result));
    set_latency(1);

    // EB-readout-order: the later accept holds the lower slot number
    $display("tb_event_buffer: EB-readout-order, accepted slots 1 then 0 read in accept order");
    readout_enable = 1'b0;
    set_latency(60);
    send_frame(4, ACCEPT_NONE, STAMP_NORMAL, frame);
    send_frame(5, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(70);
    send_frame(6, ACCEPT_IN, STAMP_NORMAL, other);
    accept_expect.push_back(other);
    wait_crossings(80);
    read_register(ADDR_EVB_SLOTS, result);
    check(result == 32'h0000000F, $sformatf("slot states %08x, expected slots 0 and 1 queued", result));
    readout_enable = 1'b1;
    drain("EB-readout-order");
    set_latency(1);

    // each reset alone in each slot state
    for (int domain = 0; domain < 3; domain++) begin
      for (int state = 0; state < 5; state++) begin
        string domain_name, state_name, case_name;
        int unmatched_before, queued_before;
        domain_name = (domain == DOMAIN_CORE) ? "core" : (domain == DOMAIN_BX) ? "bx" : "sys";
        state_name  = (state == 0) ? "free" : (state == 1) ? "core writing" : (state == 2) ? "waiting for accept"
                    : (state == 3) ? "queued" : "sys reading";
        case_name = (domain == DOMAIN_CORE && state == 4) ? ", EB-core-reset-readout"
                  : (domain == DOMAIN_CORE && state == 3) ? ", EB-core-reset-queued"
                  : (domain == DOMAIN_CORE && state == 2) ? ", EB-bx-keeps-window"
                  : (domain == DOMAIN_BX && state == 2)   ? ", EB-bx-reset" : "";
        $display("tb_event_buffer: %s reset with a slot %s%s", domain_name, state_name, case_name);
        readout_enable = 1'b0;
        readout_pause  = 1'b0;
        set_latency(100);
        read_register(ADDR_EVB_UNMATCHED, unmatched_before);
        read_register(ADDR_EVB_QUEUED, queued_before);
        case (state)
          1: begin
            start_frame(56, ACCEPT_IN, frame);
            send_columns(frame, 0, 20);
          end
          2: begin
            send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
            wait_driven();
            wait_crossings(20);
          end
          3: begin
            send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
            accept_expect.push_back(frame);
            wait_crossings(120);
          end
          4: begin
            send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
            accept_expect.push_back(frame);
            readout_pause  = 1'b1;
            readout_enable = 1'b1;
            wait_crossings(120);
            check(readout_busy, "readout not in progress before the reset");
          end
          default: ;
        endcase
        read_register(ADDR_EVB_SLOTS, result);
        check(result == ((state == 0) ? 0 : state == 4 ? 3 : state), $sformatf("slot states %08x before the reset", result));
        earlier = readout_aborts;

        pulse_reset(domain, 40);

        // an access in the first cycle after the reset ends
        if (domain == DOMAIN_SYS) begin
          sys_access(1'b0, ADDR_EVB_BUSY_THRESHOLD, '0, value, err);
          check(!err && value == 32'd6, $sformatf("threshold read in the first cycle after the sys reset: %0d, error %0d",
                                                  value, err));
        end else if (domain == DOMAIN_BX) begin
          bx_access(1'b0, ADDR_DEC_ACCEPT_LATENCY, '0, err);
          check(!err && bx_result == 32'(latency_now), "accept latency read in the first cycle after the bx reset");
        end

        // What each reset does to the slot, by the slot ownership table. A
        // slot queued or being read stays with sys through a core reset and
        // is read out in full afterwards.
        if (domain == DOMAIN_CORE) begin
          read_register(ADDR_EVB_SLOTS, result);
          check(result == ((state >= 3) ? 3 : 0), $sformatf("slot states %08x after the core reset", result));
          wait_crossings(110);
          if (state == 2) begin
            read_register(ADDR_EVB_UNMATCHED, result);
            check(result == unmatched_before + 1, "accept for the dropped window not counted as unmatched");
          end
        end else if (domain == DOMAIN_BX) begin
          if (state == 1) begin
            // the first decision after a bx reset counts as unstamped
            send_columns(frame, 21, 63);
            finish_frame(frame, STAMP_NORMAL);
            driven_expect.delete();
          end
          wait_crossings(110);
          if (state == 4) readout_pause = 1'b0;
          if (state >= 3) readout_enable = 1'b1;
          drain({domain_name, " reset, ", state_name});
          if (state == 2) begin
            read_register(ADDR_EVB_QUEUED, result);
            check(result == queued_before, "accept for a frame waiting at the bx reset queued");
          end
          send_frame(2, ACCEPT_NONE, STAMP_NONE, frame);
        end else begin
          if (state == 1) begin
            send_columns(frame, 21, 63);
            finish_frame(frame, STAMP_NORMAL);
            accept_expect.push_back(frame);
          end
          if (state == 2) accept_expect.push_back(frame);
          if (state == 3) accept_expect.delete();
          if (state == 4) begin
            check(readout_aborts == earlier + 1, "readout not aborted by the sys reset");
            accept_expect.delete();
          end
          wait_crossings(110);
        end
        readout_pause  = 1'b0;
        readout_enable = 1'b1;
        drain({domain_name, " reset, ", state_name});
        if (domain != DOMAIN_SYS)
          check(readout_aborts == earlier, $sformatf("readout stopped by the %s reset", domain_name));

        // frames after the reset go through as usual
        set_latency(3);
        send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
        accept_expect.push_back(frame);
        send_frame(7, ACCEPT_IN, STAMP_NORMAL, frame);
        accept_expect.push_back(frame);
        wait_crossings(20);
        drain({domain_name, " reset, ", state_name, ", frames after"});
      end
    end

    // EB-sys-reset: one slot queued and one being read
    $display("tb_event_buffer: EB-sys-reset, one slot queued and one being read");
    readout_pause  = 1'b1;
    readout_enable = 1'b1;
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, other);
    accept_expect.push_back(other);
    wait_crossings(20);
    read_register(ADDR_EVB_SLOTS, result);
    check(result == 32'h0000000F && readout_busy, $sformatf("slot states %08x, expected one read and one queued", result));
    earlier = readout_aborts;
    pulse_reset(DOMAIN_SYS, 40);
    check(readout_aborts == earlier + 1, "readout not aborted by the sys reset");
    accept_expect.delete();
    readout_pause = 1'b0;
    drain("EB-sys-reset");

    // A frame starts 5 core cycles after a core reset, the earliest that a
    // header and a bunch-counter slot allow, and is stored
    $display("tb_event_buffer: frame starting 5 core cycles after a core reset");
    set_latency(3);
    pulse_reset(DOMAIN_CORE, 40);
    repeat (4) @(posedge core_clk) #1;
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(60);
    drain("frame after a core reset");

    // A full decision FIFO refuses the fifth decision. Its frame gets no
    // window, and its slot must be free in the next core cycle.
    $display("tb_event_buffer: five decisions waiting, the fifth refused by the full decision FIFO");
    set_latency(3);
    begin
      int lost_before, slot, target;
      lost_before = int'(decision_lost);
      target = crossing_after(int'(bx_count), 600);
      for (int i = 0; i < 5; i++) begin
        stamp_target = crossing_after(target, 2 * i);
        start_frame(4 + i, (i < 4) ? ACCEPT_IN : ACCEPT_NONE, frame);
        send_columns(frame, 0, 63);
        slot = buffer_slot_of(frame);
        finish_frame(frame, STAMP_TARGET);
        @(posedge core_clk) #1;
        if (i < 4) begin
          accept_expect.push_back(frame);
          check(taken_at_write, $sformatf("decision %0d of 5 refused with room in the FIFO", i + 1));
          check(dut.core.state[slot] == 2'd2, $sformatf("slot %0d of decision %0d not waiting", slot, i + 1));
        end else begin
          void'(driven_expect.pop_back());
          check(!taken_at_write, "fifth decision taken by a full FIFO");
          check(dut.core.state[slot] == 2'd0,
                $sformatf("slot %0d of the refused decision in state %0d a core cycle after the write",
                          slot, dut.core.state[slot]));
        end
      end
      check(int'(decision_lost) == lost_before + 1,
            $sformatf("DECISION_LOST moved by %0d for one refused decision", int'(decision_lost) - lost_before));
      wait_driven();
      wait_crossings(10);
      drain("full decision FIFO");
    end

    // A bx reset that starts from 4 core cycles before a decision write to
    // 4 after it. The write is refused when the reset starts before it, and
    // its slot must then be free in the next core cycle. A decision taken is
    // removed by the reset. Either way DECISION_LOST counts it once.
    $display("tb_event_buffer: bx reset starting 4 core cycles before to 4 after a decision write");
    count = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      int lost_before, slot;
      logic [1:0] state_after;
      lost_before = int'(decision_lost);
      start_frame(3, ACCEPT_IN, frame);
      send_columns(frame, 0, 63);
      slot = buffer_slot_of(frame);

      // finish_frame writes the decision at its thirteenth core edge
      fork
        begin
          finish_frame(frame, STAMP_NORMAL);
          @(posedge core_clk) #1;
          state_after = dut.core.state[slot];
        end
        begin
          repeat (13 + offset) @(posedge core_clk);
          #1 bx_rst <= 1'b1;
        end
      join
      driven_expect.delete();
      for (int c = 0; c < ORBIT_CROSSINGS; c++) accept_at[c] = 1'b0;

      if (!taken_at_write) count++;
      check(taken_at_write == (offset >= 0),
            $sformatf("bx reset %0d cycles from the write: decision %s", offset, taken_at_write ? "taken" : "refused"));
      if (!taken_at_write)
        check(state_after == 2'd0, $sformatf("bx reset %0d cycles from the write: refused slot %0d in state %0d a core cycle after it",
                                             offset, slot, state_after));
      repeat (40) @(posedge sys_clk) #1;
      check(dut.core.state[slot] == 2'd0, $sformatf("bx reset %0d cycles from the write: slot %0d in state %0d during the reset",
                                                    offset, slot, dut.core.state[slot]));
      @(posedge bx_clk) #1;
      bx_rst <= 1'b0;
      repeat (20) @(posedge core_clk) #1;
      check(int'(decision_lost) == lost_before + 1,
            $sformatf("bx reset %0d cycles from the write: DECISION_LOST moved by %0d", offset,
                      int'(decision_lost) - lost_before));
      send_frame(2, ACCEPT_NONE, STAMP_NONE, frame);
      wait_crossings(10);
      drain($sformatf("bx reset %0d cycles from a decision write", offset));
    end
    $display("tb_event_buffer: %0d of 9 decisions refused, every slot free after each reset", count);

    // EB-decision-during-bx-reset: the decision comes while core sees bx in reset
    $display("tb_event_buffer: EB-decision-during-bx-reset, slot freed at the decision");
    start_frame(9, ACCEPT_IN, frame);
    send_columns(frame, 0, 63);
    @(posedge bx_clk) #1;
    bx_rst <= 1'b1;
    driven_expect.delete();
    repeat (20) @(posedge core_clk) #1;
    finish_frame(frame, STAMP_NORMAL);
    driven_expect.delete();
    repeat (20) @(posedge core_clk) #1;
    check(dut.core.state[buffer_slot_of(frame)] == 2'd0, "slot not freed at a decision during the bx reset");
    @(posedge bx_clk) #1;
    bx_rst <= 1'b0;
    send_frame(2, ACCEPT_NONE, STAMP_NONE, frame);
    drain("EB-decision-during-bx-reset");

    // A one-cycle core reset during a readout while the sys clock is
    // stopped. Core no longer waits for sys, and the readout goes on.
    $display("tb_event_buffer: one-cycle core reset during a readout with the sys clock stopped");
    readout_pause = 1'b1;
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(60);
    check(readout_busy, "readout not in progress before the core reset");
    earlier = readout_aborts;
    sys_clock_stopped = 1'b1;
    #20;
    @(posedge core_clk) #1;
    core_rst <= 1'b1;
    @(posedge core_clk) #1;
    core_rst <= 1'b0;
    repeat (40) @(posedge core_clk) #1;
    check(!dut.core_hold, "core waited for sys to leave its reset");
    sys_clock_stopped = 1'b0;
    readout_pause = 1'b0;
    drain("one-cycle core reset");
    check(readout_aborts == earlier, "readout stopped by a one-cycle core reset");
    set_latency(3);
    send_frame(56, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(20);
    drain("after the one-cycle core reset");

    // Core reset with the core clock stopped, as a loss of the bunch clock
    // holds it: 14 slots with sys, one of them being read. The readout goes
    // on through the reset, the releases wait for core, and after the reset
    // the slots still held count against the free slots and busy.
    $display("tb_event_buffer: core reset with the core clock stopped, 14 slots with sys and one being read");
    begin
      int done_before, held;
      readout_enable = 1'b0;
      readout_pause  = 1'b1;
      set_latency(3);
      for (int i = 0; i < 14; i++) begin
        send_frame((i * 11) % 57, ACCEPT_IN, STAMP_NORMAL, frame);
        accept_expect.push_back(frame);
      end
      wait_crossings(20);
      read_register(ADDR_EVB_SLOTS, result);
      check(slots_with_sys(result) == 14, $sformatf("slot states %08x, expected 14 with sys", result));
      readout_enable = 1'b1;
      wait_crossings(20);
      check(readout_busy, "readout not in progress before the core reset");
      done_before = readout_done;
      earlier = readout_aborts;

      @(posedge core_clk) #1;
      core_rst <= 1'b1;
      core_clock_stopped = 1'b1;
      repeat (40) @(posedge sys_clk) #1;
      read_register(ADDR_EVB_STATUS, result);
      check(result[9], $sformatf("status %08x, sys does not see core in reset", result));

      // read three slots in full while core has no clock
      readout_pause = 1'b0;
      while (readout_done < done_before + 3) @(posedge sys_clk) #1;
      readout_pause = 1'b1;
      wait_crossings(20);
      check(readout_busy, "readout not in progress at the end of the core reset");

      core_clock_stopped = 1'b0;
      repeat (10) @(posedge core_clk) #1;
      core_rst <= 1'b0;
      wait_crossings(20);
      held = 14 - 3;
      read_register(ADDR_EVB_SLOTS, result);
      check(slots_with_sys(result) == held && slots_with_sys(result) * 2 == $countones(result),
            $sformatf("slot states %08x after the core reset, expected %0d with sys and the rest free", result, held));
      read_register(ADDR_EVB_STATUS, result);
      check(result[4:0] == 5'(16 - held) && result[8] && !result[9],
            $sformatf("status %08x after the core reset, expected %0d free and busy", result, 16 - held));
      read_register(ADDR_EVB_ERRORS, result);
      check(result == 0, $sformatf("protocol error count %08x after the core reset", result));

      readout_pause = 1'b0;
      drain("core reset with the core clock stopped");
      check(readout_done == done_before + 14, $sformatf("%0d of 14 slots read out", readout_done - done_before));
      check(readout_aborts == earlier, "readout stopped by the core reset");
      read_register(ADDR_EVB_STATUS, result);
      check(!result[8], "busy still set with every slot free");
      send_frame(40, ACCEPT_IN, STAMP_NORMAL, frame);
      accept_expect.push_back(frame);
      wait_crossings(20);
      drain("after the core reset with the core clock stopped");
    end

    // EB-sys-reset-in-core-reset: a one-cycle sys reset while core is in
    // reset with its clock stopped and sys holds three slots. The slots are
    // free once the clock is back and core has seen the reset.
    $display("tb_event_buffer: EB-sys-reset-in-core-reset, one-cycle sys reset while core has no clock");
    readout_enable = 1'b0;
    readout_pause  = 1'b0;
    for (int i = 0; i < 3; i++) begin
      send_frame(9, ACCEPT_IN, STAMP_NORMAL, frame);
      accept_expect.push_back(frame);
    end
    wait_crossings(20);
    read_register(ADDR_EVB_SLOTS, result);
    check(slots_with_sys(result) == 3, $sformatf("slot states %08x, expected 3 with sys", result));
    @(posedge core_clk) #1;
    core_rst <= 1'b1;
    core_clock_stopped = 1'b1;
    repeat (10) @(posedge sys_clk) #1;
    pulse_reset(DOMAIN_SYS, 0);
    accept_expect.delete();
    readout_enable = 1'b1;
    repeat (20) @(posedge sys_clk) #1;
    check(!queue_valid, "queue entries left after the sys reset");
    read_register(ADDR_EVB_STATUS, result);
    check(result[10] && result[9], $sformatf("status %08x, expected core in reset and the sys reset unseen", result));
    core_clock_stopped = 1'b0;
    repeat (10) @(posedge core_clk) #1;
    core_rst <= 1'b0;
    wait_crossings(20);
    read_register(ADDR_EVB_STATUS, result);
    check(!result[10], $sformatf("status %08x, sys reset still unseen with the core clock back", result));
    drain("EB-sys-reset-in-core-reset");
    send_frame(33, ACCEPT_IN, STAMP_NORMAL, frame);
    accept_expect.push_back(frame);
    wait_crossings(20);
    drain("after EB-sys-reset-in-core-reset");

    // EB-handover-in-core-reset: a core reset that starts 0 to 12 core
    // cycles after bx sends an accept verdict, one run per cycle. Early
    // resets free the slot, later ones find it with sys, and in between the
    // reset meets the handover. Either way the slot is read out in full or
    // is free, and never both.
    $display("tb_event_buffer: EB-handover-in-core-reset, core reset 0 to 12 cycles after an accept verdict");
    begin
      int kept, handovers_before;
      kept = 0;
      set_latency(3);
      for (int offset = 0; offset <= 12; offset++) begin
        readout_enable = 1'b0;
        send_frame(20 + offset, ACCEPT_IN, STAMP_NORMAL, frame);
        slot_of_frame = buffer_slot_of(frame);
        handovers_before = handovers;
        while (!dut.verdict_push) @(posedge bx_clk) #1;
        repeat (offset) @(posedge core_clk);
        #1 core_rst <= 1'b1;
        repeat (40) @(posedge sys_clk) #1;
        @(posedge core_clk) #1;
        core_rst <= 1'b0;
        wait_crossings(20);
        if (handovers != handovers_before) begin
          accept_expect.push_back(frame);
          kept++;
        end
        read_register(ADDR_EVB_SLOTS, result);
        check(result == ((handovers != handovers_before) ? 32'(3) << (2 * slot_of_frame) : 0),
              $sformatf("core reset %0d cycles after the verdict: slot states %08x", offset, result));
        readout_enable = 1'b1;
        drain($sformatf("core reset %0d cycles after the verdict", offset));
      end
      $display("tb_event_buffer: %0d of 13 accepted slots kept by sys", kept);
      check(kept > 0 && kept < 13, "the core resets did not span the handover");
    end

    // A one-cycle sys reset that starts 0 to 12 core cycles after bx sends an
    // accept verdict. A reset that is over before the verdict reaches core
    // leaves the slot to be queued, a later one drops it, and the slot is
    // either queued and read out in full or free.
    $display("tb_event_buffer: one-cycle sys reset 0 to 12 core cycles after an accept verdict");
    begin
      int kept;
      logic held;
      kept = 0;
      for (int offset = 0; offset <= 12; offset++) begin
        readout_enable = 1'b0;
        send_frame(20 + offset, ACCEPT_IN, STAMP_NORMAL, frame);
        slot_of_frame = buffer_slot_of(frame);
        while (!dut.verdict_push) @(posedge bx_clk) #1;
        repeat (offset) @(posedge core_clk);
        #1 sys_rst <= 1'b1;
        @(posedge sys_clk) #1;
        sys_rst <= 1'b0;
        wait_crossings(20);
        read_register(ADDR_EVB_SLOTS, result);
        held = result != 0;
        check(result == (held ? 32'(3) << (2 * slot_of_frame) : 0),
              $sformatf("sys reset %0d cycles after the verdict: slot states %08x", offset, result));
        check(queue_valid == held, $sformatf("sys reset %0d cycles after the verdict: slot %s but %s", offset,
                                             held ? "with sys" : "free", queue_valid ? "queued" : "not queued"));
        if (held) begin
          accept_expect.push_back(frame);
          kept++;
        end
        readout_enable = 1'b1;
        drain($sformatf("sys reset %0d cycles after the verdict", offset));
      end
      $display("tb_event_buffer: %0d of 13 accepted slots queued after the sys reset", kept);
      check(kept > 0 && kept < 13, "the sys resets did not span the handover");
    end

    // decode of large counts, forced at the gray values that reach sys
    $display("tb_event_buffer: counter registers with every bit in use");
    force dut.lost_gray = 32'h89ABCDEF ^ (32'h89ABCDEF >> 1);
    force dut.core_error_gray = 16'h1234 ^ (16'h1234 >> 1);
    force dut.bx_error_gray = 16'hBEEF ^ (16'hBEEF >> 1);
    read_register(ADDR_EVB_LOST, result);
    check(result == 32'h89ABCDEF, $sformatf("lost count reads %08x, expected 89abcdef", result));
    read_register(ADDR_EVB_ERRORS, result);
    check(result == 32'hBEEF1234, $sformatf("error counts read %08x, expected beef1234", result));
    release dut.lost_gray;
    release dut.core_error_gray;
    release dut.bx_error_gray;

    read_register(ADDR_EVB_ERRORS, result);
    check(result == 0, $sformatf("protocol error count %08x at the end", result));
    check(driven_expect.size() == 0, $sformatf("%0d decisions never driven", driven_expect.size()));

    $display("tb_event_buffer: %0d slots read out, %0d readouts aborted, %0d frames sent",
             readout_done, readout_aborts, next_frame - 1);
    if (errors == 0) $display("tb_event_buffer: 1 passed, 0 failed");
    else             $display("tb_event_buffer: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("tb_event_buffer: time-out");
    $display("tb_event_buffer: 0 passed, 1 failed");
    $finish;
  end

endmodule
