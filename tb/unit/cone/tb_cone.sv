// Cone engine testbench

`timescale 1ns / 1ps

module tb_cone;
  import jet_pkg::*;

  localparam int MAX_FRAMES   = 64;
  localparam int FRAME_CYCLES = 162;
  localparam int SETTLE_DELAY = 20;
  localparam int FIRST_JET    = 17;
  localparam int DONE_BASE    = 9;
  localparam int ROUND_LENGTH = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [SECTORS-1:0] engine_rst;

  assign engine_rst = {SECTORS{rst}};

  always #5.545 clk = ~clk;

  logic                  col_valid = 1'b0;
  logic [PHI_W-1:0]      col_phi = '0;
  logic [32*ET_W-1:0]    col_et = '0;
  logic                  frame_start = 1'b0;
  logic                  frame_end = 1'b0;
  logic [1:0]            frame_slot = '0;
  logic [LANES-1:0]      frame_lane_error = '0;
  logic                  settle_done = 1'b0;
  logic [1:0]            settle_slot = '0;
  logic [55:0]           seed_valid = '0;
  logic [55:0]           seed_survive = '0;
  logic [56*ETA_W-1:0]   seed_eta = '0;
  logic [56*PHI_W-1:0]   seed_phi = '0;
  logic [56*ET_W-1:0]    seed_et = '0;
  logic [56*6-1:0]       seed_rank = '0;
  logic                  engines_done;
  logic [3:0]            jet_valid;
  logic [4*JET_W-1:0]    jet_record;
  logic                  frame_done;
  logic [1:0]            frame_done_slot;
  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_err;

  cone_engines dut (.*, .col_valid({SECTORS{col_valid}}));

  // frames under test
  logic [ET_W-1:0]   tower [MAX_FRAMES][ETA_ROWS][64];
  int                slot_of [MAX_FRAMES];
  logic [LANES-1:0]  lane_error_of [MAX_FRAMES];
  logic              expect_valid [MAX_FRAMES][ROUNDS][SECTORS];
  logic [JET_W-1:0]  expect_record [MAX_FRAMES][ROUNDS][SECTORS];
  logic [55:0]       settle_valid [MAX_FRAMES];
  logic [55:0]       settle_survive [MAX_FRAMES];
  logic [56*ETA_W-1:0] settle_eta [MAX_FRAMES];
  logic [56*PHI_W-1:0] settle_phi [MAX_FRAMES];
  logic [56*ET_W-1:0]  settle_et [MAX_FRAMES];
  logic [56*6-1:0]     settle_rank [MAX_FRAMES];
  int                frames;
  int                errors = 0;
  int                checked_jets = 0;

  // progress of the two stimulus processes
  int                streamed = 0;
  int                columns_streamed = 0;
  int                cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("tb_cone: ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) $fatal(1, "tb_cone: too many errors");
  endtask

  // read a model vector file
  task automatic read_vectors(input string path);
    int fd;
    int count;
    int frame;
    string tag;
    string rest;
    int index, slot, bunch, multiplicity, mismatch, threshold;
    logic [31:0] error_mask, down_mask;
    int phi, value, entry, valid, survive, eta, et, rank, round, sector;
    logic [63:0] record;
    int columns, settles, jets;
    logic open_frame;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_cone: cannot open %s", path);
    frame = -1;
    open_frame = 1'b0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s", tag);
      if (count != 1) break;
      if (tag == "frame") begin
        count = $fscanf(fd, "%d %d %d %d %h %h %d %d", index, slot, bunch, multiplicity,
                        error_mask, down_mask, mismatch, threshold);
        if (count != 8) $fatal(1, "tb_cone: bad frame line in %s", path);
        if (open_frame) $fatal(1, "tb_cone: frame %0d of %s has no end line", frame, path);
        open_frame = 1'b1;
        columns    = 0;
        settles    = 0;
        jets       = 0;
        frame++;
        if (frame >= MAX_FRAMES) $fatal(1, "tb_cone: more than %0d frames in %s", MAX_FRAMES, path);
        slot_of[frame]       = slot;
        lane_error_of[frame] = error_mask | down_mask;
        for (int r = 0; r < ROUNDS; r++)
          for (int s = 0; s < SECTORS; s++) expect_valid[frame][r][s] = 1'b0;
      end else if (tag == "col") begin
        count = $fscanf(fd, "%d", phi);
        if (count != 1 || frame < 0) $fatal(1, "tb_cone: bad col line in %s", path);
        for (int lane = 0; lane < 32; lane++) begin
          count = $fscanf(fd, "%h", value);
          if (count != 1) $fatal(1, "tb_cone: short col line in %s", path);
          tower[frame][lane][phi] = ET_W'(value);
        end
        columns++;
      end else if (tag == "settle") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d", entry, valid, survive, eta, phi, et, rank);
        if (count != 7 || frame < 0) $fatal(1, "tb_cone: bad settle line in %s", path);
        settle_valid[frame][entry]            = 1'(valid);
        settle_survive[frame][entry]          = 1'(survive);
        settle_eta[frame][entry*ETA_W +: ETA_W] = ETA_W'(eta);
        settle_phi[frame][entry*PHI_W +: PHI_W] = PHI_W'(phi);
        settle_et[frame][entry*ET_W +: ET_W]    = ET_W'(et);
        settle_rank[frame][entry*6 +: 6]        = 6'(rank);
        settles++;
      end else if (tag == "jet") begin
        count = $fscanf(fd, "%d %d %d %h", round, sector, valid, record);
        if (count != 4 || frame < 0) $fatal(1, "tb_cone: bad jet line in %s", path);
        expect_valid[frame][round][sector]  = 1'(valid);
        expect_record[frame][round][sector] = record;
        jets++;
      end else if (tag == "end") begin
        if (!open_frame || columns != 64 || settles != 56 || jets != 56)
          $fatal(1, "tb_cone: frame %0d of %s is incomplete (%0d col, %0d settle, %0d jet lines)",
                 frame, path, columns, settles, jets);
        open_frame = 1'b0;
      end else begin
        count = $fgets(rest, fd);
      end
    end
    $fclose(fd);
    if (open_frame) $fatal(1, "tb_cone: frame %0d of %s has no end line", frame, path);
    frames = frame + 1;
    if (frames == 0) $fatal(1, "tb_cone: no frames in %s", path);
    $display("tb_cone: read %0d frames from %s", frames, path);
  endtask

  // Set the lane flag of a frame's expected jets from its mask, since no
  // other field depends on the mask. Returns the number of flagged jets.
  function automatic int set_lane_flags(input int frame);
    int   eta;
    int   flagged;
    logic near;
    flagged = 0;
    for (int r = 0; r < ROUNDS; r++)
      for (int s = 0; s < SECTORS; s++)
        if (expect_valid[frame][r][s]) begin
          eta  = int'(expect_record[frame][r][s][JET_ETA_LSB +: ETA_W]);
          near = 1'b0;
          for (int offset = -4; offset <= 4; offset++)
            if (eta + offset >= 0 && eta + offset < ETA_ROWS && lane_error_of[frame][eta+offset]) near = 1'b1;
          expect_record[frame][r][s][JET_LANE_BIT] = near;
          if (near) flagged++;
        end
    return flagged;
  endfunction

  // give each frame one or two lanes in error
  task automatic add_lane_errors(input int seed);
    int unsigned state;
    int          flagged;
    state   = seed;
    flagged = 0;
    for (int frame = 0; frame < frames; frame++) begin
      state = state * 1103515245 + 12345;
      lane_error_of[frame] = 32'd1 << state[20:16];
      if (state[8]) lane_error_of[frame] |= 32'd1 << state[28:24];
      flagged += set_lane_flags(frame);
    end
    $display("tb_cone: lane error masks drawn with seed %0d, %0d jets flagged", seed, flagged);
  endtask

  // stream one frame of columns, two or three cycles apart, and hold back
  // frame_end by end_delay cycles as a stall after column 63 does
  task automatic stream_frame(input int frame, input int gap_seed, input int end_delay);
    int start_cycle;
    start_cycle = cycle;
    @(posedge clk);
    frame_start <= 1'b1;
    frame_slot  <= 2'(slot_of[frame]);
    @(posedge clk);
    frame_start <= 1'b0;
    for (int phi = 0; phi < 64; phi++) begin
      logic [32*ET_W-1:0] column_bits;
      for (int eta = 0; eta < ETA_ROWS; eta++) column_bits[eta*ET_W +: ET_W] = tower[frame][eta][phi];
      @(posedge clk);
      col_valid <= 1'b1;
      col_phi   <= PHI_W'(phi);
      col_et    <= column_bits;
      @(posedge clk);
      col_valid <= 1'b0;
      col_et    <= 'x;
      if (((phi + gap_seed) % 7) == 3) @(posedge clk);
    end
    columns_streamed = frame + 1;
    repeat (end_delay) @(posedge clk);
    @(posedge clk);
    frame_end        <= 1'b1;
    frame_slot       <= 2'(slot_of[frame]);
    frame_lane_error <= lane_error_of[frame];
    @(posedge clk);
    frame_end <= 1'b0;
    streamed  = frame + 1;
    while (cycle < start_cycle + FRAME_CYCLES) @(posedge clk);
  endtask

  // collect jets and handshakes as they leave
  logic [JET_W-1:0] got_record [SECTORS][ROUNDS];
  int               got_cycle [SECTORS][ROUNDS];
  int               got_count [SECTORS];
  int               settle_cycle;
  int               done_cycle;
  int               end_cycle [4] = '{-1, -1, -1, -1};
  logic             settle_first = 1'b0;

  always @(posedge clk)
    if (!rst) begin
      if (settle_done && settle_first) begin
        settle_cycle = cycle;
        settle_first = 1'b0;
      end
      if (frame_done)  done_cycle = cycle;
      if (frame_end)   end_cycle[frame_slot] = cycle;
      if (frame_done != engines_done) fail("engines_done differs from frame_done");
      for (int s = 0; s < SECTORS; s++)
        if (jet_valid[s]) begin
          if (got_count[s] < ROUNDS) begin
            got_record[s][got_count[s]] = jet_record[s*JET_W +: JET_W];
            got_cycle[s][got_count[s]]  = cycle;
          end
          got_count[s]++;
        end
    end

  // Settle a frame, then check its jets and cycle counts. An early settle
  // comes settle_delay cycles after column 63, before a late frame_end, and
  // the engines must then start in the cycle after that frame_end.
  int early_settles = 0;

  task automatic cluster_frame(input int frame, input logic second_settle, input int settle_delay);
    int rounds;
    int expected;
    int start_cycle;
    if (settle_delay < 0) begin
      while (streamed <= frame) @(posedge clk);
      repeat (SETTLE_DELAY) @(posedge clk);
    end else begin
      while (columns_streamed <= frame) @(posedge clk);
      repeat (settle_delay) @(posedge clk);
    end
    for (int s = 0; s < SECTORS; s++) got_count[s] = 0;
    seed_valid   <= settle_valid[frame];
    seed_survive <= settle_survive[frame];
    seed_eta     <= settle_eta[frame];
    seed_phi     <= settle_phi[frame];
    seed_et      <= settle_et[frame];
    seed_rank    <= settle_rank[frame];
    settle_slot  <= 2'(slot_of[frame]);
    settle_done  <= 1'b1;
    settle_first = 1'b1;
    @(posedge clk);
    settle_done  <= 1'b0;
    if (second_settle) begin
      repeat (30) @(posedge clk);
      settle_done <= 1'b1;
      @(posedge clk);
      settle_done <= 1'b0;
    end
    @(posedge clk);
    while (!frame_done) @(posedge clk);
    @(negedge clk);
    start_cycle = settle_cycle;
    if (end_cycle[slot_of[frame]] >= settle_cycle) begin
      start_cycle = end_cycle[slot_of[frame]] + 1;
      early_settles++;
    end
    if (frame_done_slot != 2'(slot_of[frame]))
      fail($sformatf("frame %0d: frame_done_slot %0d, expected %0d", frame, frame_done_slot, slot_of[frame]));

    // compare every record in emission order
    rounds = 0;
    for (int s = 0; s < SECTORS; s++) begin
      expected = 0;
      for (int r = 0; r < ROUNDS; r++) if (expect_valid[frame][r][s]) expected = r + 1;
      if (expected > rounds) rounds = expected;
      if (got_count[s] != expected)
        fail($sformatf("frame %0d engine %0d: %0d jets, expected %0d", frame, s, got_count[s], expected));
      for (int r = 0; r < expected && r < got_count[s]; r++) begin
        if (got_record[s][r] !== expect_record[frame][r][s])
          fail($sformatf("frame %0d engine %0d round %0d: jet %016h, expected %016h",
                         frame, s, r, got_record[s][r], expect_record[frame][r][s]));
        if (got_cycle[s][r] != start_cycle + FIRST_JET + ROUND_LENGTH * r)
          fail($sformatf("frame %0d engine %0d round %0d: jet at cycle +%0d, expected +%0d",
                         frame, s, r, got_cycle[s][r] - start_cycle, FIRST_JET + ROUND_LENGTH * r));
        checked_jets++;
      end
    end
    if (done_cycle != start_cycle + DONE_BASE + ROUND_LENGTH * rounds)
      fail($sformatf("frame %0d: frame_done at +%0d, expected +%0d for %0d rounds",
                     frame, done_cycle - start_cycle, DONE_BASE + ROUND_LENGTH * rounds, rounds));
    $display("tb_cone: frame %0d slot %0d: %0d rounds, frame_done at start + %0d cycles, start at settle_done + %0d",
             frame, slot_of[frame], rounds, done_cycle - start_cycle, start_cycle - settle_cycle);
  endtask

  // settle a frame without survivors
  task automatic empty_frame();
    for (int s = 0; s < SECTORS; s++) got_count[s] = 0;
    @(posedge clk);
    seed_valid   <= '0;
    seed_survive <= '0;
    settle_slot  <= 2'd1;
    settle_done  <= 1'b1;
    settle_first = 1'b1;
    @(posedge clk);
    settle_done  <= 1'b0;
    @(posedge clk);
    while (!frame_done) @(posedge clk);
    @(negedge clk);
    for (int s = 0; s < SECTORS; s++)
      if (got_count[s] != 0) fail($sformatf("empty frame: engine %0d gave %0d jets", s, got_count[s]));
    if (done_cycle != settle_cycle + DONE_BASE)
      fail($sformatf("empty frame: frame_done at +%0d, expected +%0d", done_cycle - settle_cycle, DONE_BASE));
    $display("tb_cone: empty frame: frame_done at settle_done + %0d cycles", done_cycle - settle_cycle);
  endtask

  // reads and writes must never meet on one bank address
  for (genvar s = 0; s < SECTORS; s++) begin : g_hazard
    always @(posedge clk)
      if (!rst && dut.g_engine[s].u_engine.s2_valid
          && dut.g_engine[s].u_engine.u_store.write_enable
          && dut.g_engine[s].u_engine.s2_read_slot == dut.g_engine[s].u_engine.u_store.write_address[7:6])
        fail($sformatf("engine %0d reads frame slot %0d while it is written", s,
                       dut.g_engine[s].u_engine.s2_read_slot));
  end

  // register access
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result, output logic error);
    int waited;
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 0;
    while (!reg_ack) begin
      @(posedge clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("no reg_ack for address %04h", address));
        break;
      end
    end
    result = reg_rdata;
    error  = reg_err;
  endtask

  task automatic check_registers(input int frames_expected, input int jets_expected);
    logic [31:0] value;
    logic        error;
    register_access(1'b0, 16'h1101, '0, value, error);
    if (error || value != 32'(frames_expected))
      fail($sformatf("frame counter %0d, expected %0d", value, frames_expected));
    register_access(1'b0, 16'h1102, '0, value, error);
    if (error || value != 32'(jets_expected))
      fail($sformatf("jet counter %0d, expected %0d", value, jets_expected));
    register_access(1'b0, 16'h1104, '0, value, error);
    $display("tb_cone: longest frame %0d cycles from settle_done to frame_done", value);
    if (error || value > 32'(DONE_BASE + ROUND_LENGTH * ROUNDS)) fail("longest frame exceeds the 14-round budget");
    register_access(1'b0, 16'h1105, '0, value, error);
    if (error || value != 0) fail("settle overrun counted");
    register_access(1'b0, 16'h1106, '0, value, error);
    if (error || value != 0) fail("column overrun counted");
    register_access(1'b1, 16'h1101, 32'd1, value, error);
    if (!error) fail("write to a read-only register was accepted");
    register_access(1'b0, 16'h11FF, '0, value, error);
    if (!error) fail("unknown address was accepted");
    register_access(1'b0, 16'h1107, '0, value, error);
    if (error || value != 0) fail("counter clear register does not read as zero");
    register_access(1'b1, 16'h1107, 32'd1, value, error);
    if (error) fail("counter clear refused");
    register_access(1'b0, 16'h1101, '0, value, error);
    if (error || value != 0) fail("counters not cleared");
  endtask

  // reset in mid-frame, then a register access in the first cycle after it
  task automatic reset_in_traffic(input int frame);
    logic [31:0] value;
    logic        error;
    fork
      stream_frame(frame, 0, 0);
      begin
        while (streamed <= frame) @(posedge clk);
        repeat (SETTLE_DELAY) @(posedge clk);
        seed_valid   <= settle_valid[frame];
        seed_survive <= settle_survive[frame];
        seed_eta     <= settle_eta[frame];
        seed_phi     <= settle_phi[frame];
        seed_et      <= settle_et[frame];
        seed_rank    <= settle_rank[frame];
        settle_slot  <= 2'(slot_of[frame]);
        settle_done  <= 1'b1;
        @(posedge clk);
        settle_done <= 1'b0;
        repeat (40) @(posedge clk);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst     <= 1'b0;
        reg_req <= 1'b1;
        reg_we  <= 1'b0;
        reg_addr <= 16'h1101;
        @(posedge clk);
        reg_req <= 1'b0;
        repeat (16) begin
          if (reg_ack) break;
          @(posedge clk);
        end
        if (!reg_ack || reg_err || reg_rdata != 0) fail("register access after reset failed");
        repeat (FRAME_CYCLES) begin
          if (frame_done || jet_valid != 0) fail("output from a frame cut by reset");
          @(posedge clk);
        end
      end
    join
    $display("tb_cone: reset in mid-frame recovered");
  endtask

  // settle 12 cycles after column 63 and frame_end 8 cycles later
  localparam int LATE_END     = 20;
  localparam int EARLY_SETTLE = 12;

  // Settle every frame before its frame_end, with lanes 8 and 22 in error in
  // frames 0 to 3, 8 to 11 and so on and no lane in error in the others, so
  // that a mask left in the slot by the frame four before would flag clean
  // jets or miss flagged ones.
  function automatic void set_late_masks();
    int flagged;
    int clean;
    flagged = 0;
    clean   = 0;
    for (int frame = 0; frame < frames; frame++) begin
      lane_error_of[frame] = ((frame / 4) % 2 == 0) ? 32'h0040_0100 : 32'd0;
      flagged += set_lane_flags(frame);
      for (int r = 0; r < ROUNDS; r++)
        for (int s = 0; s < SECTORS; s++)
          if (expect_valid[frame][r][s] && !expect_record[frame][r][s][JET_LANE_BIT]) clean++;
    end
    $display("tb_cone: late frame ends, %0d jets flagged and %0d clean expected", flagged, clean);
    if (flagged == 0 || clean == 0) begin
      errors++;
      $display("tb_cone: ERROR: late frame ends: the masks flag no jet or every jet");
    end
  endfunction

  // Run the frames from a process of their own. With the forks inside the
  // main process, Verilator 5.046 split it into C++ functions that do not
  // compile.
  int   run_count;
  int   run_gap;
  int   run_end_delay;
  int   run_settle_delay;
  logic run_second_settle;
  logic run_request = 1'b0;
  logic run_finished = 1'b0;

  initial
    forever begin
      wait (run_request);
      run_request = 1'b0;
      fork
        for (int frame = 0; frame < run_count; frame++) stream_frame(frame, run_gap + frame, run_end_delay);
        for (int frame = 0; frame < run_count; frame++) cluster_frame(frame, run_second_settle, run_settle_delay);
      join
      run_finished = 1'b1;
    end

  // stream and cluster frames 0 to count - 1 back to back
  task automatic run_frames(input int count, input int gap, input int end_delay, input int settle_delay,
                            input logic second_settle);
    streamed          = 0;
    columns_streamed  = 0;
    run_count         = count;
    run_gap           = gap;
    run_end_delay     = end_delay;
    run_settle_delay  = settle_delay;
    run_second_settle = second_settle;
    run_finished      = 1'b0;
    run_request       = 1'b1;
    wait (run_finished);
  endtask

  string       vectors;
  int          passes;
  int          lane_seed;
  logic [31:0] value;
  logic        error;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "tb_cone: give +vectors=FILE");
    if (!$value$plusargs("passes=%d", passes)) passes = 1;
    read_vectors(vectors);
    if ($value$plusargs("lane_errors=%d", lane_seed)) add_lane_errors(lane_seed);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    // Reduce with XOR because Icarus gives a wrong $isunknown on a concatenation.
    if ((^{jet_valid, frame_done, frame_done_slot, engines_done, reg_ack, reg_err, reg_rdata}) === 1'bx)
      fail($sformatf("unknown control output after reset: %b %b %b %b %b %b %h", jet_valid, frame_done, frame_done_slot, engines_done, reg_ack, reg_err, reg_rdata));

    // stream and cluster back to back
    for (int pass = 0; pass < passes; pass++) run_frames(frames, pass * 3, 0, -1, 1'b0);
    check_registers(frames * passes, checked_jets);

    // two columns in consecutive cycles are counted
    @(posedge clk);
    col_valid <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    col_valid <= 1'b0;
    register_access(1'b0, 16'h1106, '0, value, error);
    if (error || value != 1) fail($sformatf("column overrun counter %0d, expected 1", value));

    set_late_masks();
    early_settles = 0;
    run_frames(frames, 0, LATE_END, EARLY_SETTLE, 1'b0);
    if (early_settles != frames)
      fail($sformatf("late frame ends: %0d of %0d settles came before their frame_end", early_settles, frames));

    // cut a frame with a reset, then run the first frame again with a stray settle_done
    streamed         = 0;
    columns_streamed = 0;
    reset_in_traffic(0);
    run_frames(1, 1, 0, -1, 1'b1);
    empty_frame();
    register_access(1'b0, 16'h1105, '0, value, error);
    if (error || value != 1) fail($sformatf("settle overrun counter %0d, expected 1", value));
    register_access(1'b0, 16'h1103, '0, value, error);
    if (error || value != 32'(done_cycle - settle_cycle))
      fail($sformatf("last frame took %0d cycles by register, %0d by testbench", value, done_cycle - settle_cycle));
    register_access(1'b0, 16'h1100, '0, value, error);
    if (error || value[1:0] != 2'b00 || value[11:8] != 4'((done_cycle - settle_cycle - DONE_BASE) / ROUND_LENGTH))
      fail($sformatf("status %08h after the last frame", value));

    if (errors != 0) $fatal(1, "tb_cone: FAIL, %0d errors", errors);
    $display("tb_cone: PASS, %0d frames, %0d jets checked", frames * (passes + 1) + 2, checked_jets);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_cone: time-out");
  end

endmodule
