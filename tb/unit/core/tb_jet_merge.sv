// Merge, sort and trigger testbench

`timescale 1ns/1ps

module tb_jet_merge;
  import jet_pkg::*;

  localparam int CAP = 56;
  localparam int GROUP_SPACING = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.545 clk = ~clk;

  logic [SECTORS-1:0]        jet_valid = '0;
  logic [SECTORS*JET_W-1:0]  jet_data = '0;
  logic                      frame_done = 1'b0;
  logic [1:0]                done_slot = '0;
  logic                      done_overflow = 1'b0, done_error = 1'b0, done_stamp_valid = 1'b0;
  logic [STAMP_W-1:0]        done_stamp = '0;
  logic [ETA_ROWS*JES_W-1:0] jes;
  logic                      jes_write = 1'b0;
  logic [ETA_W-1:0]          jes_eta = '0;
  logic [JES_W-1:0]          jes_value = '0;
  logic [JES_W-1:0]          jes_readback;
  logic [7:0]                cond_ht_mode;
  logic [8*ET_W-1:0]         cond_threshold;
  logic [8*6-1:0]            cond_count;
  logic [8*HT_W-1:0]         cond_ht;
  logic [ET_W-1:0]           count_threshold;
  logic                      decision_valid;
  logic [14:0]               decision_word;
  logic [STAMP_W-1:0]        decision_stamp;
  logic                      decision_stamp_valid;
  logic                      list_ready;
  logic [1:0]                list_ready_slot;
  logic [4*6-1:0]            list_length;
  logic [1:0]                list_slot = '0;
  logic [5:0]                list_index = '0;
  logic [ET_W+JET_W-1:0]     list_data;
  logic                      overrun;

  jet_merge dut (.*);

  int errors = 0;
  int frames_checked = 0;
  int overruns = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("tb_jet_merge: FAIL at %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk)
    if (overrun) overruns++;

  // time the decision entry from the last record of its frame
  int cycle = 0;
  int last_record_cycle = 0;
  int latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (jet_valid != '0) last_record_cycle = cycle;
    if (decision_valid) latency = cycle - last_record_cycle;
  end

  // compute the reference scale
  function automatic logic [ET_W-1:0] scale(logic [CONE_ET_W-1:0] cone, logic [JES_W-1:0] factor);
    logic [33:0] product;
    logic [17:0] clamped;
    clamped = (cone > 23'd262143) ? 18'd262143 : cone[17:0];
    product = 34'(clamped) * 34'(factor);
    return (product[33:12] > 22'd65535) ? 16'hFFFF : product[27:12];
  endfunction

  // jets of the current frame and the expected results
  logic [JET_W-1:0] jets [0:CAP-1];
  logic [ET_W-1:0]  scaled [0:CAP-1];
  int               jet_total;
  logic [ET_W+JET_W-1:0] expected_list [0:3][0:CAP-1];
  int               expected_length [0:3];
  logic [14:0]      expected_word;
  logic [STAMP_W-1:0] expected_stamp;
  logic             expected_stamp_valid;
  logic             expected_overflow, expected_error;
  logic [30:0]      expected_queue [$];

  function automatic logic [KEY_W-1:0] key_of(int j);
    return priority_key(scaled[j], jets[j][JET_ETA_LSB +: ETA_W], jets[j][JET_PHI_LSB +: PHI_W]);
  endfunction

  task automatic expect_frame(input int slot, input logic overflow, input logic error);
    int order [0:CAP-1];
    logic [7:0] fired;
    int counted;
    for (int j = 0; j < jet_total; j++)
      scaled[j] = scale(jets[j][JET_CONE_LSB +: CONE_ET_W], jes[jets[j][JET_ETA_LSB +: ETA_W]*JES_W +: JES_W]);

    // sort by key, highest first
    for (int j = 0; j < jet_total; j++) order[j] = j;
    for (int a = 1; a < jet_total; a++)
      for (int b = a; b > 0 && key_of(order[b]) > key_of(order[b-1]); b--) begin
        int t;
        t = order[b]; order[b] = order[b-1]; order[b-1] = t;
      end
    for (int j = 0; j < jet_total; j++)
      expected_list[slot][j] = {scaled[order[j]], jets[order[j]]};
    expected_length[slot] = jet_total;

    // evaluate the trigger conditions and the jet count
    for (int c = 0; c < 8; c++) begin
      int hits;
      longint sum;
      hits = 0;
      sum = 0;
      for (int j = 0; j < jet_total; j++)
        if (scaled[j] >= cond_threshold[c*ET_W +: ET_W]) begin
          hits++;
          sum += scaled[j];
        end
      if (cond_ht_mode[c]) fired[c] = sum >= cond_ht[c*HT_W +: HT_W] && sum != 0;
      else                 fired[c] = cond_count[c*6 +: 6] != 0 && hits >= cond_count[c*6 +: 6];
    end
    counted = 0;
    for (int j = 0; j < jet_total; j++)
      if (scaled[j] >= count_threshold) counted++;
    if (counted > 15) counted = 15;
    expected_word = {error, overflow, 4'(counted), fired, 1'b1};
    expected_stamp = 12'($urandom_range(0, 3563));
    expected_stamp_valid = 1'($urandom);
    expected_overflow = overflow;
    expected_error = error;
    expected_queue.push_back({1'b0, 2'(slot), expected_stamp_valid, expected_stamp, expected_word});
  endtask

  // compare every decision with the queue
  always @(posedge clk) begin
    if (!rst && decision_valid) begin
      logic [30:0] want;
      if (expected_queue.size() == 0) begin
        check(1'b0, "unexpected decision");
      end else begin
        want = expected_queue.pop_front();
        if (!want[30]) begin
          check(decision_word == want[14:0],
                $sformatf("decision %04x, expected %04x", decision_word, want[14:0]));
          check(decision_stamp == want[26:15] && decision_stamp_valid == want[27], "stamp");
          check(list_ready && list_ready_slot == want[29:28], "list_ready with the frame slot");
        end
        frames_checked++;
      end
    end
  end

  // make random jets at distinct positions
  task automatic make_jets(input int count, input int style);
    logic [CAP*0+2047:0] used;
    used = '0;
    jet_total = count;
    for (int j = 0; j < count; j++) begin
      int eta, phi;
      logic [CONE_ET_W-1:0] cone;
      do begin
        eta = $urandom_range(0, 31);
        phi = $urandom_range(0, 63);
      end while (used[eta*64 + phi]);
      used[eta*64 + phi] = 1'b1;
      case (style)
        0: cone = 23'($urandom_range(0, 4000));
        1: cone = 23'($urandom);
        2: cone = 23'(1000);                    // every jet ties on Et
        default: cone = 23'($urandom_range(0, 300000));
      endcase
      jets[j] = {5'(eta), 6'(phi), 16'($urandom), cone, 7'($urandom_range(0, 69)),
                 4'($urandom_range(0, 13)), 2'($urandom), 1'b0};
    end
  endtask

  // drive frame_done with the expected frame fields, released by the caller
  task automatic present_done(input int slot);
    frame_done       <= 1'b1;
    done_slot        <= 2'(slot);
    done_overflow    <= expected_overflow;
    done_error       <= expected_error;
    done_stamp       <= expected_stamp;
    done_stamp_valid <= expected_stamp_valid;
  endtask

  // send the jets in groups of up to four, one group per round
  task automatic send_frame(input int slot, input int round_cycles, input logic done_with_last);
    int next;
    next = 0;
    while (next < jet_total) begin
      logic [SECTORS-1:0] mask;
      logic [SECTORS*JET_W-1:0] group;
      mask = '0;
      group = {SECTORS*JET_W{1'b1}};
      for (int k = 0; k < SECTORS && next < jet_total; k++)
        if ($urandom_range(0, 3) != 0 || k == SECTORS - 1) begin
          mask[k] = 1'b1;
          group[k*JET_W +: JET_W] = jets[next];
          next++;
        end
      jet_valid <= mask;
      jet_data  <= group;
      if (next == jet_total && done_with_last) begin
        present_done(slot);
      end
      @(posedge clk);
      jet_valid  <= '0;
      jet_data   <= {SECTORS*JET_W{1'b1}};
      frame_done <= 1'b0;
      repeat (round_cycles - 1) @(posedge clk);
    end
    if (jet_total == 0 || !done_with_last) begin
      present_done(slot);
      @(posedge clk);
      frame_done <= 1'b0;
    end
  endtask

  // send 14 full groups exactly one spacing apart, as the engines do, and
  // leave the same spacing to the first group of the next frame
  task automatic send_full_groups(input int slot, input int spacing, input logic done_with_last);
    for (int g = 0; g < CAP / SECTORS; g++) begin
      jet_valid <= '1;
      jet_data  <= {jets[4*g+3], jets[4*g+2], jets[4*g+1], jets[4*g]};
      if (g == CAP / SECTORS - 1 && done_with_last) begin
        present_done(slot);
      end
      @(posedge clk);
      jet_valid  <= '0;
      jet_data   <= {SECTORS*JET_W{1'b1}};
      frame_done <= 1'b0;
      if (g == CAP / SECTORS - 1 && !done_with_last) begin
        present_done(slot);
        @(posedge clk);
        frame_done <= 1'b0;
        repeat (spacing - 2) @(posedge clk);
      end else begin
        repeat (spacing - 1) @(posedge clk);
      end
    end
  endtask

  // wait for the decision of the last frame sent, then read its list
  task automatic finish_frame(input int slot);
    int waited;
    waited = 0;
    while (expected_queue.size() != 0 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    check(expected_queue.size() == 0, "no decision");
    @(posedge clk);
    check_list(slot);
  endtask

  task automatic check_list(input int slot);
    check(int'(list_length[slot*6 +: 6]) == expected_length[slot],
          $sformatf("slot %0d list length %0d, expected %0d", slot, list_length[slot*6 +: 6], expected_length[slot]));
    for (int i = 0; i < expected_length[slot]; i++) begin
      list_slot  <= 2'(slot);
      list_index <= 6'(i);
      @(posedge clk);
      @(posedge clk);
      #1;
      check(list_data == expected_list[slot][i],
            $sformatf("slot %0d entry %0d is %05x_%016x, expected %05x_%016x", slot, i,
                      list_data[79:64], list_data[63:0], expected_list[slot][i][79:64], expected_list[slot][i][63:0]));
    end
    // return on a clock edge, where the callers drive their inputs
    @(posedge clk);
  endtask

  // Send each engine's records at least 9 cycles apart, the engines
  // starting at random offsets, and frame_done in the cycle after the last
  // record, as the engines do. Jet j goes to engine j mod 4.
  task automatic send_engines(input int slot, input int engines, input int spread);
    int due [SECTORS];
    int next [SECTORS];
    int left;
    for (int k = 0; k < SECTORS; k++) begin
      due[k]  = $urandom_range(0, spread);
      next[k] = k;
    end
    left = jet_total;
    while (left > 0) begin
      logic [SECTORS-1:0] mask;
      mask = '0;
      for (int k = 0; k < engines; k++)
        if (next[k] < jet_total && due[k] == 0) begin
          mask[k] = 1'b1;
          jet_data[k*JET_W +: JET_W] <= jets[next[k]];
          next[k] += engines;
          due[k]   = GROUP_SPACING + $urandom_range(0, spread);
          left--;
        end
      jet_valid <= mask;
      @(posedge clk);
      jet_valid <= '0;
      for (int k = 0; k < SECTORS; k++) if (due[k] > 0) due[k]--;
    end
    present_done(slot);
    @(posedge clk);
    frame_done <= 1'b0;
  endtask

  // wait for the decision and return its latency from the last record
  task automatic decision_latency(output int cycles);
    int waited;
    waited = 0;
    while (expected_queue.size() != 0 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    check(expected_queue.size() == 0, "no decision");
    cycles = latency;
  endtask

  task automatic random_config(input int style);
    for (int e = 0; e < ETA_ROWS; e++)
      jes[e*JES_W +: JES_W] = (style == 0) ? 16'd4096 : 16'($urandom_range(2048, 8192));
    if (style == 2) begin
      jes[0 +: JES_W] = 16'hFFFF;
      jes[31*JES_W +: JES_W] = 16'd0;
    end
    for (int c = 0; c < 8; c++) begin
      cond_ht_mode[c]              = c[0];
      cond_threshold[c*ET_W +: ET_W] = 16'($urandom_range(0, 3000));
      cond_count[c*6 +: 6]         = 6'($urandom_range(0, 8));
      cond_ht[c*HT_W +: HT_W]      = 22'($urandom_range(0, 40000));
    end
    // add a count of zero, and an HT of zero with nothing above threshold
    cond_count[0 +: 6] = 6'd0;
    cond_threshold[0 +: ET_W] = 16'd0;
    cond_ht[1*HT_W +: HT_W] = 22'd0;
    cond_threshold[1*ET_W +: ET_W] = 16'hFFFF;
    count_threshold = 16'($urandom_range(0, 2000));

    // load the scale through the write port and read two entries back
    @(posedge clk);
    for (int e = 0; e < ETA_ROWS; e++) begin
      jes_write <= 1'b1;
      jes_eta   <= 5'(e);
      jes_value <= jes[e*JES_W +: JES_W];
      @(posedge clk);
    end
    jes_write <= 1'b0;
    for (int e = 0; e < ETA_ROWS; e += 31) begin
      jes_eta <= 5'(e);
      @(posedge clk);
      #1;
      check(jes_readback == jes[e*JES_W +: JES_W], $sformatf("energy scale %0d read back", e));
      @(posedge clk);
    end
  endtask

  int slot = 0;

  initial begin
    $display("tb_jet_merge: start");
    random_config(0);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    $display("tb_jet_merge: empty frame and a single jet");
    jet_total = 0;
    expect_frame(slot, 1'b0, 1'b0);
    send_frame(slot, 10, 1'b0);
    finish_frame(slot);
    slot = (slot + 1) % 4;
    make_jets(1, 0);
    expect_frame(slot, 1'b1, 1'b0);
    send_frame(slot, 10, 1'b1);
    finish_frame(slot);
    slot = (slot + 1) % 4;

    $display("tb_jet_merge: random frames, unity scale");
    for (int f = 0; f < 6; f++) begin
      make_jets($urandom_range(0, CAP), 0);
      expect_frame(slot, 1'($urandom), 1'($urandom));
      send_frame(slot, 10, 1'($urandom));
      finish_frame(slot);
      slot = (slot + 1) % 4;
    end

    $display("tb_jet_merge: random scale, saturation and ties, frames back to back");
    for (int f = 0; f < 12; f++) begin
      // change the configuration only between bursts, when no jet is in flight
      if (f % 4 == 0) begin
        while (expected_queue.size() != 0) @(posedge clk);
        random_config((f == 4) ? 2 : 1);
      end
      make_jets((f % 4 == 0) ? CAP : $urandom_range(1, CAP), f % 4);
      expect_frame(slot, 1'($urandom), 1'($urandom));
      send_frame(slot, 9 + $urandom_range(0, 5), 1'($urandom));
      slot = (slot + 1) % 4;
    end

    repeat (30) @(posedge clk);
    check(expected_queue.size() == 0, "decisions missing");
    $display("tb_jet_merge: lists of the last four frames still readable");
    for (int s = 0; s < 4; s++) check_list(s);

    $display("tb_jet_merge: full groups exactly %0d cycles apart, frames back to back", GROUP_SPACING);
    for (int f = 0; f < 4; f++) begin
      make_jets(CAP, 0);
      expect_frame(slot, 1'($urandom), 1'($urandom));
      send_full_groups(slot, GROUP_SPACING, f[0]);
      slot = (slot + 1) % 4;
    end
    repeat (30) @(posedge clk);
    check(expected_queue.size() == 0, "decisions missing");
    for (int s = 0; s < 4; s++) check_list(s);

    $display("tb_jet_merge: records of each engine in any cycle");
    begin
      int cycles, worst_one, worst_four;
      worst_one  = 0;
      worst_four = 0;
      for (int f = 0; f < 8; f++) begin
        make_jets($urandom_range(1, ROUNDS), 0);
        expect_frame(slot, 1'($urandom), 1'($urandom));
        send_engines(slot, 1, 0);
        decision_latency(cycles);
        if (cycles > worst_one) worst_one = cycles;
        check_list(slot);
        slot = (slot + 1) % 4;
      end
      for (int f = 0; f < 8; f++) begin
        make_jets(4 * $urandom_range(1, ROUNDS), 0);
        expect_frame(slot, 1'($urandom), 1'($urandom));
        send_engines(slot, 4, (f < 4) ? 0 : 3);
        decision_latency(cycles);
        if (cycles > worst_four) worst_four = cycles;
        check_list(slot);
        slot = (slot + 1) % 4;
      end
      $display("tb_jet_merge: decision entry at most %0d cycles after the last record of one engine, %0d of four engines",
               worst_one, worst_four);
      check(worst_one <= 14 && worst_four <= 14, "decision entry later than 14 cycles after the last record");
      check(overruns == 0, $sformatf("%0d overruns in legal traffic", overruns));
    end

    $display("tb_jet_merge: records of different engines in consecutive cycles are not flagged");
    make_jets(4, 0);
    expect_frame(slot, 1'b0, 1'b0);
    for (int k = 0; k < SECTORS; k++) begin
      jet_valid <= SECTORS'(1) << k;
      jet_data[k*JET_W +: JET_W] <= jets[k];
      @(posedge clk);
    end
    jet_valid <= '0;
    present_done(slot);
    @(posedge clk);
    frame_done <= 1'b0;
    finish_frame(slot);
    slot = (slot + 1) % 4;
    check(overruns == 0, $sformatf("%0d overruns for records of different engines", overruns));

    // A frame without records can finish in the engines before the frame
    // ahead of it, so its frame_done can come while that frame is closed.
    $display("tb_jet_merge: a frame without records done 2 to 12 cycles after a frame with four records pending");
    for (int gap = 2; gap <= 12; gap++) begin
      int second;
      second = (slot + 1) % 4;
      make_jets(4, 0);
      expect_frame(slot, 1'b1, 1'b0);
      jet_valid <= 4'hF;
      jet_data  <= {jets[3], jets[2], jets[1], jets[0]};
      @(posedge clk);
      jet_valid <= '0;
      present_done(slot);
      @(posedge clk);
      frame_done <= 1'b0;
      repeat (gap - 1) @(posedge clk);
      jet_total = 0;
      expect_frame(second, 1'b0, 1'b1);
      present_done(second);
      @(posedge clk);
      frame_done <= 1'b0;
      repeat (30) @(posedge clk);
      check(expected_queue.size() == 0, $sformatf("gap %0d: %0d decisions missing", gap, expected_queue.size()));
      expected_queue.delete();
      check_list(slot);
      check_list(second);
      slot = (slot + 2) % 4;
    end
    check(overruns == 0, $sformatf("%0d overruns for a frame done while the one before is closed", overruns));

    $display("tb_jet_merge: groups too close are flagged");
    check(overruns == 0, $sformatf("%0d overruns in legal traffic", overruns));
    make_jets(8, 0);
    expected_queue.push_back({1'b1, 30'(0)});
    jet_valid <= 4'hF;
    jet_data  <= {jets[0], jets[1], jets[2], jets[3]};
    @(posedge clk);
    jet_valid <= 4'hF;
    jet_data  <= {jets[4], jets[5], jets[6], jets[7]};
    @(posedge clk);
    jet_valid <= '0;
    frame_done <= 1'b1;
    @(posedge clk);
    frame_done <= 1'b0;
    repeat (20) @(posedge clk);
    check(overruns == 1, $sformatf("%0d overruns flagged, expected 1", overruns));

    $display("tb_jet_merge: %0d decisions checked", frames_checked);
    check(frames_checked == 64, $sformatf("%0d decisions, expected 64", frames_checked));
    if (errors == 0) $display("tb_jet_merge: 1 passed, 0 failed");
    else             $display("tb_jet_merge: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("tb_jet_merge: time-out");
    $display("tb_jet_merge: 0 passed, 1 failed");
    $finish;
  end

endmodule
