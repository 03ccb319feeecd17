// Seed unit testbench

`timescale 1ns/1ps

module tb_seed_unit;
  import jet_pkg::*;

  localparam int MAX_FRAMES   = 48;
  localparam int SEEDS        = 56;
  localparam int FRAME_CYCLES = 162;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // core clock, 90.18 MHz
  always #5.5445 clk = ~clk;

  logic                     col_valid = 1'b0;
  logic [PHI_W-1:0]         col_phi = '0;
  logic [ETA_ROWS*ET_W-1:0] col_et = '0;
  logic                     frame_start = 1'b0;
  logic [1:0]               frame_slot = '0;
  logic                     stream_valid;
  logic                     stream_first;
  logic                     stream_last;
  logic [1:0]               stream_slot;
  logic                     stream_overflow;
  logic [2:0]               member_valid;
  logic [2:0]               member_survive;
  logic [3*ETA_W-1:0]       member_eta;
  logic [3*PHI_W-1:0]       member_phi;
  logic [3*ET_W-1:0]        member_et;
  logic [3*6-1:0]           member_rank;
  logic                     stream_ready = 1'b1;
  logic                     reg_req = 1'b0;
  logic                     reg_we = 1'b0;
  logic [15:0]              reg_addr = '0;
  logic [31:0]              reg_wdata = '0;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     reg_err;

  seed_unit dut (.*);

  // frames and their expected results, read from a vector file
  int          frames;
  int          frame_slot_of [MAX_FRAMES];
  int          frame_threshold [MAX_FRAMES];
  int          frame_overflow [MAX_FRAMES];
  logic [15:0] tower [MAX_FRAMES][64][32];
  int          expect_valid [MAX_FRAMES][SEEDS];
  int          expect_survive [MAX_FRAMES][SEEDS];
  int          expect_eta [MAX_FRAMES][SEEDS];
  int          expect_phi [MAX_FRAMES][SEEDS];
  int          expect_et [MAX_FRAMES][SEEDS];
  int          expect_rank [MAX_FRAMES][SEEDS];

  task load_vectors(input string path);
    int    fd;
    int    code;
    int    index;
    int    value;
    int    bunch;
    int    multiplicity;
    int    lane_error;
    int    lane_down;
    int    mismatch;
    int    slot;
    int    threshold;
    int    valid;
    int    survive;
    int    eta;
    int    phi;
    int    et;
    int    rank;
    string token;
    string rest;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    frames = 0;
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token.substr(0, 0) == "#") begin
        code = $fgets(rest, fd);
      end else if (token == "frame") begin
        if (frames == MAX_FRAMES) begin
          $display("FAIL: more than %0d frames in %s", MAX_FRAMES, path);
          $finish;
        end
        code = $fscanf(fd, "%d %d %d %d %h %h %d %d", index, slot, bunch, multiplicity,
                       lane_error, lane_down, mismatch, threshold);
        frame_slot_of[frames]   = slot;
        frame_threshold[frames] = threshold;
        if (code != 8) begin
          $display("FAIL: bad frame line in %s", path);
          $finish;
        end
      end else if (token == "col") begin
        code = $fscanf(fd, "%d", index);
        for (int row = 0; row < 32; row++) begin
          code = $fscanf(fd, "%h", value);
          tower[frames][index][row] = 16'(value);
        end
      end else if (token == "overflow") begin
        code = $fscanf(fd, "%d", value);
        frame_overflow[frames] = value;
      end else if (token == "settle") begin
        code = $fscanf(fd, "%d", index);
        code = $fscanf(fd, "%d %d %d %d %d %d", valid, survive, eta, phi, et, rank);
        if (code != 6) begin
          $display("FAIL: bad settle line in %s", path);
          $finish;
        end
        expect_valid[frames][index]   = valid;
        expect_survive[frames][index] = survive;
        expect_eta[frames][index]     = eta;
        expect_phi[frames][index]     = phi;
        expect_et[frames][index]      = et;
        expect_rank[frames][index]    = rank;
      end else if (token == "end") begin
        frames++;
      end else begin
        code = $fgets(rest, fd);
      end
    end
    $fclose(fd);
    $display("loaded %0d frames from %s", frames, path);
  endtask

  // cycle count and failures
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20)
      $finish;
  endtask

  // register bus, shared by the frame driver and the status probe
  bit bus_busy = 1'b0;

  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge clk);
    while (bus_busy)
      @(negedge clk);
    bus_busy  = 1'b1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 16) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    error     = reg_err;
    bus_busy  = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic error);
    logic [31:0] data;
    logic        got_error;
    bus(1'b0, address, '0, data, got_error);
    if (got_error !== error || (!error && data !== value))
      fail($sformatf("read %h gave %h error %b, expected %h error %b", address, data, got_error,
                     value, error));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic error);
    logic [31:0] data;
    logic        got_error;
    bus(1'b1, address, value, data, got_error);
    if (got_error !== error)
      fail($sformatf("write %h gave error %b, expected %b", address, got_error, error));
  endtask

  // run options
  string  vectors;
  int     spacing;
  int     engine_cycles;
  int     hold_first;
  int     limit;
  int     group15_limit;
  int     reset_frame;
  int     lost_frame;
  int     follow_gap;
  int     stores;
  int     wait_expected;

  // schedule of the frames
  longint c63_cycle [MAX_FRAMES];
  int     expected_queue [MAX_FRAMES];
  int     expected_count;
  int     expected_next;
  int     settled;
  int     overflowed;
  int     latency_max;
  int     group15_max;
  int     three_first_max;
  int     wait_max;
  int     threshold_now;

  longint last_c63 = -1;

  task automatic drive_frame(input int index, input longint start);
    int gap;
    // wait for the frame slot in the schedule
    while (cycle < start - 30)
      @(negedge clk);
    if (frame_threshold[index] != threshold_now) begin
      expect_write(16'h1000, 32'(frame_threshold[index]), 1'b0);
      threshold_now = frame_threshold[index];
    end
    while (cycle < start)
      @(negedge clk);
    frame_start = 1'b1;
    frame_slot  = 2'(frame_slot_of[index]);
    @(negedge clk);
    frame_start = 1'b0;
    for (int phi = 0; phi < 64; phi++) begin
      if (reset_frame == index && phi == 30) begin
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        threshold_now = 20;
        // access in the first cycle after the reset
        expect_read(16'h1000, 32'd20, 1'b0);
      end
      // the stream rule for column 0 after column 63 of the frame before
      if (phi == 0 && last_c63 >= 0 && cycle - last_c63 < 3)
        fail($sformatf("column 0 comes %0d cycles after column 63 of the frame before, the stream needs 3",
                       cycle - last_c63));
      col_valid = 1'b1;
      col_phi   = 6'(phi);
      for (int row = 0; row < 32; row++)
        col_et[row*ET_W +: ET_W] = tower[index][phi][row];
      if (phi == 63) begin
        c63_cycle[index] = cycle;
        last_c63         = cycle;
      end
      @(negedge clk);
      col_valid = 1'b0;
      col_et    = '0;
      // 2, 2, 2, 3 cycles per column gives the 2.25 of the column stream
      gap = (spacing == 2 || phi % 4 != 3) ? 2 : 3;
      if (!(follow_gap > 0 && phi == 63))
        repeat (gap - 1) @(negedge clk);
    end
  endtask

  // frame as collected from the stream, entry 14 s + e holding the e-th
  // kept seed of sector s in stream order
  logic got_valid [SEEDS];
  logic got_survive [SEEDS];
  int   got_eta [SEEDS];
  int   got_phi [SEEDS];
  int   got_et [SEEDS];
  int   got_rank [SEEDS];
  int   got_groups;
  int   got_kept;
  int   got_three_first;
  logic got_overflow;

  // check each streamed frame against the model
  task automatic check_settled(input int index, input int latency);
    int kept;
    if (latency > latency_max)
      latency_max = latency;
    if (got_overflow !== 1'(frame_overflow[index]))
      fail($sformatf("frame %0d: overflow %b, expected %0d", index, got_overflow, frame_overflow[index]));
    kept = 0;
    for (int seed = 0; seed < SEEDS; seed++) begin
      logic match;
      kept += expect_valid[index][seed];
      match = got_valid[seed] === 1'(expect_valid[index][seed])
              && got_survive[seed] === 1'(expect_survive[index][seed] && expect_valid[index][seed])
              && got_eta[seed] == (expect_valid[index][seed] ? expect_eta[index][seed] : 0)
              && got_phi[seed] == (expect_valid[index][seed] ? expect_phi[index][seed] : 0)
              && got_et[seed] == (expect_valid[index][seed] ? expect_et[index][seed] : 0)
              && got_rank[seed] == (expect_valid[index][seed] ? expect_rank[index][seed] : 0);
      if (!match)
        fail($sformatf("frame %0d entry %0d: got valid %b survive %b eta %0d phi %0d et %0d rank %0d, expected %0d %0d %0d %0d %0d %0d",
                       index, seed, got_valid[seed], got_survive[seed], got_eta[seed], got_phi[seed],
                       got_et[seed], got_rank[seed], expect_valid[index][seed], expect_survive[index][seed],
                       expect_eta[index][seed], expect_phi[index][seed], expect_et[index][seed],
                       expect_rank[index][seed]));
    end
    // Column 0 can push at most four seeds of sector 0 out, and they still
    // take their places in the groups.
    if (kept == 0 && got_groups != 1)
      fail($sformatf("frame %0d: %0d groups without a seed, expected 1", index, got_groups));
    if (kept > 0 && (got_groups < (kept + 2) / 3 || got_groups > (kept + 6) / 3))
      fail($sformatf("frame %0d: %0d groups for %0d kept seeds", index, got_groups, kept));
    if (got_three_first > three_first_max)
      three_first_max = got_three_first;
    $display("frame %0d streamed, %0d groups, last group %0d cycles after column 63, overflow %b",
             index, got_groups, latency, got_overflow);
    if (got_three_first >= 0)
      $display("frame %0d: first survivor of sector 3 %0d cycles after column 63", index, got_three_first);
  endtask

  // A column of the work table must not arrive while the lower half of the
  // column before is still waiting for the compare stage.
  always @(negedge clk)
    if (!rst && dut.tables.column_now && dut.tables.hold_valid)
      fail("a column reaches the work table while the half before waits");

  // The held half of a column must lie below the upper half of the same
  // column, because the tables place it without comparing the two.
  always @(negedge clk)
    if (!rst && dut.tables.hold_valid && !dut.tables.column_now)
      for (int seed = 0; seed < 2; seed++)
        for (int old = 0; old < 2; old++)
          if (dut.tables.c_seed[seed] && dut.tables.m_live[old]
              && seed_beats(dut.tables.c_et[seed*ET_W +: ET_W], dut.tables.c_eta[seed*ETA_W +: ETA_W],
                            dut.tables.m_et[old*ET_W +: ET_W], dut.tables.m_eta[old*ETA_W +: ETA_W], 1'b0))
            fail("a held seed beats the upper half of its own column");

  // The pre-merge of one sector must end before the next sector is loaded.
  always @(negedge clk)
    if (!rst && dut.premerge.sector_load && dut.premerge.running)
      fail("a sector is loaded while the pre-merge still runs");

  // The settle of a frame must end before the next frame loads sector 0,
  // which overwrites the merged list and the positions of sector 0, and it
  // must not need the read ports while sector 1 is merged.
  always @(negedge clk)
    if (!rst && dut.settle.busy && dut.premerge.sector_load && dut.premerge.sector_index == 2'd0)
      fail("sector 0 of the next frame is loaded while a frame settles");
  always @(negedge clk)
    if (!rst && dut.settle.busy && dut.premerge.running && dut.premerge.phase == 2'd1)
      fail("the settle runs while sector 1 is merged");

  // The pre-merge must stay ahead of the settle, which otherwise stalls and
  // misses the cycle limit.
  int     stalls = 0;
  int     lead_min = 99;
  longint written_at [64];
  int     written = 0;
  always @(negedge clk) begin
    if (!rst && dut.settle.picking && dut.settle.stall)
      stalls++;
    // Cycles from the write of a list entry by the pre-merge to its read by
    // the settle. An entry read before it is written counts as -1.
    if (!rst && dut.premerge.sector_load && dut.premerge.sector_index == 2'd2)
      written = 0;
    if (!rst && dut.settle.picking)
      for (int bank = 0; bank < 3; bank++)
        if (dut.settle.list_step[bank] || !dut.settle.list_held[bank]) begin
          int index;
          int lead;
          index = int'(dut.settle.list_index[bank*7 +: 7]);
          lead  = 99;
          if (index < written)
            lead = int'(cycle - written_at[index]) - 1;
          else if (!dut.premerge.list_done)
            lead = -1;
          if (lead < lead_min)
            lead_min = lead;
        end
    if (!rst && dut.premerge.running && dut.premerge.phase == 2'd2
        && (dut.premerge.take_list || dut.premerge.take_source)) begin
      written_at[written] = cycle;
      written++;
    end
  end

  // Engines: each frame takes a seed store at its first group and frees it
  // a fixed time after its last group. stream_ready is high while a store is
  // free.
  longint release_at [4];
  int     stores_used = 0;
  logic   last_overflow = 1'b0;

  // the stream and its rules
  logic             in_frame = 1'b0;
  int               frame_index;
  int               group_index;
  int               rank_next;
  int               sector_count [4];
  logic [KEY_W-1:0] last_key;
  logic             members_closed;
  longint           take_cycle = -1;

  always @(negedge clk) begin
    if (rst) begin
      stores_used  = 0;
      in_frame     = 1'b0;
      take_cycle   = -1;
      settled      = 0;
      overflowed   = 0;
      stream_ready = 1'b1;
    end else begin
      for (int store = stores_used - 1; store >= 0; store--)
        if (release_at[store] >= 0 && cycle >= release_at[store]) begin
          for (int later = store; later < stores_used - 1; later++)
            release_at[later] = release_at[later + 1];
          stores_used--;
        end

      if (dut.settle.load) begin
        if (in_frame)
          fail("a frame is taken while the stream of the frame before is open");
        take_cycle = cycle;
      end

      if (stream_valid) begin
        if (stream_first) begin
          if (in_frame)
            fail("stream_first inside a frame");
          if (stores_used >= stores)
            fail("a frame streams while no seed store is free");
          in_frame    = 1'b1;
          group_index = 0;
          rank_next   = 0;
          members_closed = 1'b0;
          for (int sector = 0; sector < 4; sector++)
            sector_count[sector] = 0;
          got_groups  = 0;
          got_kept    = 0;
          got_three_first = -1;
          for (int seed = 0; seed < SEEDS; seed++) begin
            got_valid[seed]   = 1'b0;
            got_survive[seed] = 1'b0;
            got_eta[seed]     = 0;
            got_phi[seed]     = 0;
            got_et[seed]      = 0;
            got_rank[seed]    = 0;
          end
          if (stores_used < 4)
            release_at[stores_used++] = -1;
          if (expected_next >= expected_count) begin
            fail("a stream of a frame that was not expected");
            frame_index = -1;
          end else
            frame_index = expected_queue[expected_next];
          if (frame_index >= 0 && take_cycle - c63_cycle[frame_index] - 8 > wait_max)
            wait_max = int'(take_cycle - c63_cycle[frame_index] - 8);
        end else if (!in_frame)
          fail("a group outside a frame");

        if (in_frame && frame_index >= 0) begin
          if (stream_slot !== 2'(frame_slot_of[frame_index]))
            fail($sformatf("frame %0d group %0d: slot %0d, expected %0d", frame_index, group_index,
                           stream_slot, frame_slot_of[frame_index]));
          if (cycle != take_cycle + 7 + group_index)
            fail($sformatf("frame %0d group %0d comes %0d cycles after the take, expected %0d", frame_index,
                           group_index, cycle - take_cycle, 7 + group_index));
          if (group_index == 15 && int'(cycle - c63_cycle[frame_index]) > group15_max)
            group15_max = int'(cycle - c63_cycle[frame_index]);
          for (int slot = 0; slot < 3; slot++) begin
            logic [ETA_W-1:0] eta;
            logic [PHI_W-1:0] phi;
            logic [ET_W-1:0]  et;
            logic [5:0]       rank;
            eta  = member_eta[slot*ETA_W +: ETA_W];
            phi  = member_phi[slot*PHI_W +: PHI_W];
            et   = member_et[slot*ET_W +: ET_W];
            rank = member_rank[slot*6 +: 6];
            if (member_valid[slot] !== 1'b1) begin
              if (member_valid[slot] !== 1'b0 || member_survive[slot] !== 1'b0 || eta !== '0 || phi !== '0
                  || et !== '0 || rank !== '0)
                fail($sformatf("frame %0d group %0d member %0d: empty member with fields %b %b %h %h %h %h",
                               frame_index, group_index, slot, member_valid[slot], member_survive[slot],
                               eta, phi, et, rank));
              // Only a seed that the sector 0 cap drops leaves a gap, so
              // the members end here unless sector 0 is full.
              if (sector_count[0] < 14)
                members_closed = 1'b1;
            end else begin
              int sector;
              int entry;
              if (members_closed)
                fail($sformatf("frame %0d group %0d member %0d: a seed follows an empty member", frame_index,
                               group_index, slot));
              if (rank_next > 0 && priority_key(et, eta, phi) >= last_key)
                fail($sformatf("frame %0d group %0d member %0d: seed at eta %0d phi %0d is out of key order",
                               frame_index, group_index, slot, eta, phi));
              last_key = priority_key(et, eta, phi);
              if (int'(rank) != rank_next)
                fail($sformatf("frame %0d group %0d member %0d: rank %0d, expected %0d", frame_index,
                               group_index, slot, rank, rank_next));
              rank_next++;
              sector = int'(phi[5:4]);
              if (sector_count[sector] == 14) begin
                fail($sformatf("frame %0d: more than 14 kept seeds in sector %0d", frame_index, sector));
              end else begin
                entry = 14*sector + sector_count[sector];
                sector_count[sector]++;
                got_valid[entry]   = 1'b1;
                got_survive[entry] = member_survive[slot];
                got_eta[entry]     = int'(eta);
                got_phi[entry]     = int'(phi);
                got_et[entry]      = int'(et);
                got_rank[entry]    = int'(rank);
                if (sector == 3 && member_survive[slot] && got_three_first < 0)
                  got_three_first = int'(cycle - c63_cycle[frame_index]);
              end
              got_kept++;
            end
          end
          got_groups++;
          group_index++;
        end

        if (stream_last && in_frame) begin
          in_frame     = 1'b0;
          got_overflow = stream_overflow;
          release_at[stores_used - 1] = cycle + ((expected_next == 0 && hold_first > 0) ? hold_first
                                                                                        : engine_cycles);
          if (frame_index >= 0) begin
            check_settled(frame_index, int'(cycle - c63_cycle[frame_index]));
            settled++;
            if (stream_overflow)
              overflowed++;
            last_overflow = stream_overflow;
            expected_next++;
          end
        end
      end else if (in_frame && stream_last)
        fail("stream_last without stream_valid");

      stream_ready = stores_used < stores;
    end
  end

  // A frame that is closed while no store is free waits in the tables, and
  // SEED_STATUS bit 2 shows it. The read is made only when the wait lasts
  // past it.
  int probes = 0;

  initial
    forever begin
      @(negedge clk);
      if (!rst && !stream_ready && last_c63 >= 0 && cycle == last_c63 + 12 && take_cycle < last_c63) begin
        logic [31:0] data;
        logic        error;
        longint      free_at;
        free_at = release_at[0];
        for (int store = 1; store < stores_used; store++)
          if (release_at[store] < free_at)
            free_at = release_at[store];
        if (free_at < 0 || free_at > cycle + 4) begin
          bus(1'b0, 16'h1001, '0, data, error);
          probes++;
          if (error || !data[2])
            fail($sformatf("a closed frame waits for a seed store, SEED_STATUS is %h", data));
        end
      end
    end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tests/cases/model/directed.vec";
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 0;
    if (!$value$plusargs("engines=%d", engine_cycles))
      engine_cycles = 135;
    if (!$value$plusargs("hold_first=%d", hold_first))
      hold_first = 0;
    if (!$value$plusargs("limit=%d", limit))
      limit = 20;
    if (!$value$plusargs("group15_limit=%d", group15_limit))
      group15_limit = 1000;
    if (!$value$plusargs("reset_frame=%d", reset_frame))
      reset_frame = -1;
    if (!$value$plusargs("lost_frame=%d", lost_frame))
      lost_frame = -1;
    // Column 0 of each frame follows column 63 of the frame before by this
    // many cycles, instead of one frame every 162 cycles.
    if (!$value$plusargs("follow=%d", follow_gap))
      follow_gap = 0;
    // seed stores per engine, and whether a closed frame must wait for one
    if (!$value$plusargs("stores=%d", stores))
      stores = 2;
    if (!$value$plusargs("wait=%d", wait_expected))
      wait_expected = 0;

    load_vectors(vectors);
    expected_count = 0;
    expected_next  = 0;
    settled        = 0;
    overflowed     = 0;
    latency_max    = 0;
    group15_max    = -1;
    three_first_max = -1;
    wait_max       = 0;
    for (int index = 0; index < MAX_FRAMES; index++)
      c63_cycle[index] = -1;
    for (int index = 0; index < frames; index++)
      if (index != reset_frame && index != lost_frame)
        expected_queue[expected_count++] = index;

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // registers, starting in the first cycle after reset
    $display("registers");
    expect_read(16'h1000, 32'd20, 1'b0);
    expect_write(16'h1000, 32'h0000_1234, 1'b0);
    expect_read(16'h1000, 32'h0000_1234, 1'b0);
    expect_write(16'h1001, 32'h1, 1'b1);
    expect_read(16'h1001, 32'h0, 1'b0);
    expect_read(16'h1005, 32'h0, 1'b0);
    expect_write(16'h1005, 32'h1, 1'b0);
    expect_read(16'h1006, 32'h0, 1'b1);
    expect_read(16'h100F, 32'h0, 1'b1);
    expect_write(16'h1000, 32'd20, 1'b0);
    threshold_now = 20;

    $display("frames from %s, spacing %0s, engines %0d cycles, %0d seed stores", vectors,
             spacing == 2 ? "2" : "2.25", engine_cycles, stores);
    for (int index = 0; index < frames; index++)
      if (follow_gap > 0 && index > 0)
        drive_frame(index, c63_cycle[index - 1] + follow_gap - 1);
      else
        drive_frame(index, 100 + longint'(index) * FRAME_CYCLES);

    // let the last frames settle and leave the engines
    repeat (FRAME_CYCLES + engine_cycles + 40) @(negedge clk);
    if (expected_next != expected_count)
      fail($sformatf("%0d frames settled, expected %0d", expected_next, expected_count));

    expect_read(16'h1002, 32'(settled), 1'b0);
    expect_read(16'h1003, 32'(overflowed), 1'b0);
    expect_read(16'h1004, 32'(lost_frame >= 0 ? 1 : 0), 1'b0);
    expect_read(16'h1001, {29'd0, 1'b0, lost_frame >= 0, last_overflow}, 1'b0);
    expect_write(16'h1005, 32'h1, 1'b0);
    expect_read(16'h1002, 32'd0, 1'b0);

    $display("worst latency from column 63 to the last group: %0d cycles (limit %0d), %0d stalls",
             latency_max, limit, stalls);
    if (group15_max >= 0)
      $display("worst group 15: %0d cycles after column 63", group15_max);
    if (three_first_max >= 0)
      $display("worst first survivor of sector 3: %0d cycles after column 63", three_first_max);
    $display("worst wait of a closed frame for a seed store: %0d cycles, %0d status reads during a wait",
             wait_max, probes);
    if (wait_expected != 0 && (probes == 0 || (lost_frame < 0 && wait_max == 0)))
      fail("no closed frame waited for a seed store");
    if (wait_expected == 0 && wait_max != 0)
      fail($sformatf("a closed frame waited %0d cycles for a seed store", wait_max));
    if (lead_min < 99)
      $display("smallest lead of the pre-merge over the settle: %0d cycles", lead_min);
    if (stalls != 0)
      fail($sformatf("the settle waited %0d cycles for the pre-merge", stalls));
    if (latency_max > limit)
      fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, limit));
    if (group15_max > group15_limit)
      fail($sformatf("group 15 comes %0d cycles after column 63, over the limit of %0d", group15_max,
                     group15_limit));
    if (errors == 0)
      $display("PASS: %0d frames settled", settled);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
