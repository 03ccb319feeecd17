// Core assembly against the model vectors

`timescale 1ns/1ps

module tb_core_top;
  import jet_pkg::*;

  localparam int FILES = 4;
  string vector_files [FILES] = '{
    "tests/cases/model/directed.vec",
    "tests/cases/model/random_low.vec",
    "tests/cases/model/random_max.vec",
    "tests/cases/model/random_cal.vec"
  };

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic calibration_rst, seed_rst, control_rst;
  logic [SECTORS-1:0] engine_rst;

  // drive every unit reset from rst
  assign calibration_rst = rst;
  assign seed_rst        = rst;
  assign control_rst     = rst;
  assign engine_rst      = {SECTORS{rst}};
  always #5.545 clk = ~clk;

  logic                   slot_valid = 1'b0;
  logic [6:0]             slot = '0;
  logic [LANES*RAW_W-1:0] slot_word = '0;
  logic [LANES-1:0]       status_lane_error = '0;
  logic                   status_mismatch = 1'b0;
  logic [STAMP_W-1:0]     status_stamp = '0;
  logic                   status_stamp_valid = 1'b0;
  logic                   reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack, reg_err;
  logic [31:0]            reg_rdata;
  logic                   decision_valid;
  logic [14:0]            decision_word;
  logic [STAMP_W-1:0]     decision_stamp;
  logic                   decision_stamp_valid;
  logic [31:0]            decision_lost_count = 32'd7;
  logic                   busy_control;
  logic                   col_valid;
  logic [PHI_W-1:0]       col_phi;
  logic [LANES*RAW_W-1:0] col_raw;
  logic                   frame_start, frame_end;
  logic [1:0]             frame_slot;
  logic [11:0]            frame_bunch;
  logic                   list_ready;
  logic [1:0]             list_ready_slot;
  logic [4*6-1:0]         list_length;
  logic [1:0]             list_slot = '0;
  logic [5:0]             list_index = '0;
  logic [ET_W+JET_W-1:0]  list_data;
  logic [11:0]            list_mult;
  logic [LANES-1:0]       list_lane_error;
  logic                   list_mismatch;
  logic [STAMP_W-1:0]     list_stamp;
  logic                   list_stamp_valid;
  logic                   list_overflow;

  core_top dut (.*);

  int errors = 0;
  int frames = 0;
  int jets_checked = 0;

  // measure the merge from the last jet or frame_done to the decision
  int since_jet = 0, since_done = 0, worst_jet = 0, worst_done = 0;

  always @(posedge clk) begin
    since_jet  <= (dut.jet_valid != '0) ? 0 : since_jet + 1;
    since_done <= dut.frame_done ? 0 : since_done + 1;
    if (decision_valid) begin
      if (since_jet + 1 > worst_jet)   worst_jet  <= since_jet + 1;
      if (since_done + 1 > worst_done) worst_done <= since_done + 1;
    end
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("tb_core_top: FAIL at %0t: %s", $time, what);
    end
  endtask

  // the frame information for the event buffer comes from the same store as the decision
  always @(posedge clk)
    if (list_ready)
      check(list_stamp == decision_stamp && list_stamp_valid == decision_stamp_valid
            && list_overflow == decision_word[DEC_OVERFLOW]
            && (list_lane_error != '0 || list_mismatch) == decision_word[DEC_ERROR],
            "frame information of the list slot differs from its decision");

  // one register access, answered within 16 cycles
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    int waited;
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 0;
    while (!reg_ack && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    if (!reg_ack) check(1'b0, $sformatf("no answer at %04x", addr));
    rdata = reg_rdata;
    err   = reg_err;
    @(posedge clk);
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    access(1'b1, addr, data, rdata, err);
    if (err) check(1'b0, $sformatf("write to %04x refused", addr));
  endtask

  // frame contents as read from the vector file
  logic [RAW_W-1:0]  raw [0:63][0:LANES-1];
  logic [JET_W-1:0]  sorted_jet [0:55];
  logic [ET_W-1:0]   sorted_scaled [0:55];
  int                sorted_count;
  logic [14:0]       expected_decision;
  int                frame_index, bunch, multiplicity, threshold;
  logic [31:0]       lane_error, lane_down;
  int                mismatch;
  int                fd;

  function automatic string next_word();
    string word;
    string rest;
    int code;
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) return "";
      if (word.substr(0, 0) != "#") return word;
      code = $fgets(rest, fd);
    end
  endfunction

  task automatic skip_line();
    string rest;
    void'($fgets(rest, fd));
  endtask

  // settings at the top of a file, loaded over the register bus
  task automatic load_settings();
    int value, mode, threshold_et, count, ht;
    logic [31:0] rdata;
    logic err;
    logic target;

    void'(next_word());
    for (int eta = 0; eta < ETA_ROWS; eta++) begin
      void'($fscanf(fd, "%h", value));
      write_ok(16'h1040 + 16'(eta), 32'(value));
    end
    for (int c = 0; c < 8; c++) begin
      void'(next_word());
      void'($fscanf(fd, "%d %d %d %d %d", value, mode, threshold_et, count, ht));
      write_ok(16'h1020 + 16'(2 * c), {mode[0], 9'd0, 6'(count), 16'(threshold_et)});
      write_ok(16'h1021 + 16'(2 * c), 32'(ht));
      access(1'b0, 16'h1020 + 16'(2 * c), '0, rdata, err);
      check(!err && rdata == {mode[0], 9'd0, 6'(count), 16'(threshold_et)},
            $sformatf("condition %0d read back as %08x", c, rdata));
      access(1'b0, 16'h1021 + 16'(2 * c), '0, rdata, err);
      check(!err && rdata == {10'd0, 22'(ht)}, $sformatf("condition %0d HT read back as %08x", c, rdata));
    end
    void'(next_word());
    void'($fscanf(fd, "%d", value));
    write_ok(16'h1018, 32'(value));

    // load the inactive buffer, then switch at the next frame start
    access(1'b0, 16'h1011, '0, rdata, err);
    target = !rdata[0];
    for (int lane = 0; lane < LANES; lane++) begin
      void'(next_word());
      void'($fscanf(fd, "%d", value));
      for (int phi = 0; phi < 64; phi++) begin
        void'($fscanf(fd, "%h", value));
        write_ok({4'h2, target, 5'(lane), 6'(phi)}, 32'(value));
      end
    end
    write_ok(16'h1010, 32'd1);
  endtask

  task automatic read_frame(output logic ok);
    string word;
    int value;
    logic [63:0] record;
    ok = 1'b0;
    word = next_word();
    if (word != "frame") return;
    void'($fscanf(fd, "%d %d %d %d %h %h %d %d", frame_index, value, bunch, multiplicity,
                  lane_error, lane_down, mismatch, threshold));
    for (int phi = 0; phi < 64; phi++) begin
      void'(next_word());
      void'($fscanf(fd, "%d", value));
      for (int lane = 0; lane < LANES; lane++) begin
        void'($fscanf(fd, "%h", value));
        raw[phi][lane] = 12'(value);
      end
    end
    // skip the col, table, overflow, settle and jet lines, which the unit testbenches check
    for (int i = 0; i < 64 + 56 + 1 + 56 + 56; i++) begin
      void'(next_word());
      skip_line();
    end
    void'(next_word());
    void'($fscanf(fd, "%d", sorted_count));
    for (int i = 0; i < sorted_count; i++) begin
      int scaled;
      void'(next_word());
      void'($fscanf(fd, "%d %h %h", value, record, scaled));
      sorted_jet[i]    = record;
      sorted_scaled[i] = 16'(scaled);
    end
    void'(next_word());
    void'($fscanf(fd, "%h", value));
    expected_decision = 15'(value);
    word = next_word();
    if (word != "end") check(1'b0, $sformatf("frame %0d ends with '%s'", frame_index, word));
    ok = 1'b1;
  endtask

  // send the 68 slots of the frame, one every second cycle
  task automatic send_slots();
    for (int s = 0; s < 68; s++) begin
      slot_valid <= 1'b1;
      slot       <= 7'(s);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [11:0] word;
        case (s)
          0:       word = WORD_HEADER;
          1:       word = lane_down[lane] ? 12'd0 : 12'(bunch);
          66:      word = lane_down[lane] ? 12'd0 : 12'(multiplicity);
          67:      word = 12'h000;
          default: word = raw[s-2][lane];
        endcase
        slot_word[lane*RAW_W +: RAW_W] <= word;
      end
      status_lane_error  <= lane_error | lane_down;
      status_mismatch    <= mismatch[0];
      status_stamp       <= 12'(frame_index);
      status_stamp_valid <= 1'b1;
      @(posedge clk);
      slot_valid <= 1'b0;
      @(posedge clk);
    end
  endtask

  // wait for the decision, then read the sorted list of its frame slot
  task automatic check_frame();
    int waited;
    logic [1:0] list;
    waited = 0;
    while (!decision_valid && waited < 400) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check(decision_valid, $sformatf("frame %0d: no decision", frame_index));
    if (decision_valid && decision_word != expected_decision)
      check(1'b0, $sformatf("frame %0d: decision %04x, model %04x", frame_index, decision_word, expected_decision));
    check(decision_stamp == 12'(frame_index) && decision_stamp_valid, "stamp");
    list = list_ready_slot;
    @(posedge clk);
    if (int'(list_length[list*6 +: 6]) != sorted_count)
      check(1'b0, $sformatf("frame %0d: %0d jets, model %0d", frame_index, list_length[list*6 +: 6], sorted_count));
    for (int i = 0; i < sorted_count; i++) begin
      list_slot  <= list;
      list_index <= 6'(i);
      @(posedge clk);
      @(posedge clk);
      #1;
      if (list_data != {sorted_scaled[i], sorted_jet[i]})
        check(1'b0, $sformatf("frame %0d: sorted %0d is %04x_%016x, model %04x_%016x", frame_index, i,
                              list_data[79:64], list_data[63:0], sorted_scaled[i], sorted_jet[i]));
      jets_checked++;
    end
    @(posedge clk);
  endtask

  // frames kept for the back-to-back phase
  localparam int STREAM_MAX = 8;
  logic [RAW_W-1:0]  stream_raw [0:STREAM_MAX-1][0:63][0:LANES-1];
  int                stream_bunch [0:STREAM_MAX-1];
  int                stream_mult [0:STREAM_MAX-1];
  logic [31:0]       stream_error [0:STREAM_MAX-1];
  logic [31:0]       stream_down [0:STREAM_MAX-1];
  logic              stream_mismatch [0:STREAM_MAX-1];
  logic [14:0]       stream_decision [0:STREAM_MAX-1];
  logic [JET_W-1:0]  stream_jet [0:STREAM_MAX-1][0:55];
  logic [ET_W-1:0]   stream_scaled [0:STREAM_MAX-1][0:55];
  int                stream_count [0:STREAM_MAX-1];
  int                stream_frames = 0;
  int                stream_checked = 0;
  logic              streaming = 1'b0;

  // keep the frame just read for the back-to-back phase
  task automatic keep_frame();
    int k;
    k = stream_frames;
    for (int phi = 0; phi < 64; phi++)
      for (int lane = 0; lane < LANES; lane++)
        stream_raw[k][phi][lane] = raw[phi][lane];
    stream_bunch[k]    = bunch;
    stream_mult[k]     = multiplicity;
    stream_error[k]    = lane_error | lane_down;
    stream_down[k]     = lane_down;
    stream_mismatch[k] = mismatch[0];
    stream_decision[k] = expected_decision;
    stream_count[k]    = sorted_count;
    for (int i = 0; i < sorted_count; i++) begin
      stream_jet[k][i]    = sorted_jet[i];
      stream_scaled[k][i] = sorted_scaled[i];
    end
    stream_frames++;
  endtask

  // Send the kept frames back to back at the link rate. Slot s of a frame
  // starts 9s/4 cycles after slot 0, and frames start 162 cycles apart.
  task automatic stream_frames_out();
    for (int k = 0; k < stream_frames; k++) begin
      int cycle;
      cycle = 0;
      for (int s = 0; s < 68; s++) begin
        while (cycle < (9 * s) / 4) begin
          @(posedge clk);
          slot_valid <= 1'b0;
          cycle++;
        end
        slot_valid <= 1'b1;
        slot       <= 7'(s);
        for (int lane = 0; lane < LANES; lane++) begin
          logic [11:0] word;
          case (s)
            0:       word = WORD_HEADER;
            1:       word = stream_down[k][lane] ? 12'd0 : 12'(stream_bunch[k]);
            66:      word = stream_down[k][lane] ? 12'd0 : 12'(stream_mult[k]);
            67:      word = 12'h000;
            default: word = stream_raw[k][s-2][lane];
          endcase
          slot_word[lane*RAW_W +: RAW_W] <= word;
        end
        status_lane_error  <= stream_error[k];
        status_mismatch    <= stream_mismatch[k];
        status_stamp       <= 12'(k);
        status_stamp_valid <= 1'b1;
        @(posedge clk);
        slot_valid <= 1'b0;
        cycle++;
      end
      while (cycle < 162) begin
        @(posedge clk);
        cycle++;
      end
    end
  endtask

  // collect the decisions of the back-to-back phase as they come
  logic [28:0] decision_queue [$];

  always @(posedge clk)
    if (streaming && decision_valid)
      decision_queue.push_back({list_ready_slot, decision_stamp, decision_word});

  // check each decision and read its list at one entry per cycle
  initial begin
    forever begin
      logic [28:0] entry;
      logic [1:0]  list;
      int          k, n;
      wait (decision_queue.size() > 0);
      @(posedge clk);
      #1;
      entry = decision_queue.pop_front();
      k = stream_checked;
      list = entry[28:27];
      n = stream_count[k];
      if (entry[14:0] != stream_decision[k] || entry[26:15] != 12'(k))
        check(1'b0, $sformatf("back-to-back frame %0d: decision %04x stamp %0d, model %04x",
                              k, entry[14:0], entry[26:15], stream_decision[k]));
      if (int'(list_length[list*6 +: 6]) != n)
        check(1'b0, $sformatf("back-to-back frame %0d: %0d jets, model %0d", k, list_length[list*6 +: 6], n));
      for (int i = 0; i <= n; i++) begin
        if (i < n) begin
          list_slot  = list;
          list_index = 6'(i);
        end
        @(posedge clk);
        #1;
        if (i >= 1 && list_data != {stream_scaled[k][i-1], stream_jet[k][i-1]})
          check(1'b0, $sformatf("back-to-back frame %0d: sorted %0d is %04x_%016x, model %04x_%016x", k, i - 1,
                                list_data[79:64], list_data[63:0], stream_scaled[k][i-1], stream_jet[k][i-1]));
        if (i >= 1) jets_checked++;
      end
      stream_checked++;
    end
  end

  logic more;
  logic [31:0] value;
  logic err;

  initial begin
    $display("tb_core_top: start");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // access in the first cycle after reset, try unknown addresses, check the routing
    $display("tb_core_top: register routing");
    access(1'b0, 16'h1000, '0, value, err);
    check(!err && value == 32'd20, $sformatf("seed threshold reads %0d after reset", value));
    access(1'b0, 16'h1040, '0, value, err);
    check(!err && value == 32'd4096, "energy scale after configuration");
    access(1'b0, 16'h1063, '0, value, err);
    check(!err && value == 32'd7, "lost count from the decision output");
    access(1'b0, 16'h10F0, '0, value, err);
    check(err, "unknown core address accepted");
    access(1'b0, 16'h1100, '0, value, err);
    check(!err, "cone status refused");
    access(1'b1, 16'h1019, 32'd1, value, err);
    check(!err && busy_control, "busy control");
    access(1'b1, 16'h2000, 32'h0ABCD, value, err);
    check(err, "write to the active calibration buffer accepted");

    for (int f = 0; f < FILES; f++) begin
      fd = $fopen(vector_files[f], "r");
      if (fd == 0) begin
        check(1'b0, $sformatf("cannot open %s", vector_files[f]));
        break;
      end
      $display("tb_core_top: %s", vector_files[f]);
      load_settings();
      read_frame(more);
      while (more) begin
        $display("tb_core_top: frame %0d, %0d jets", frame_index, sorted_count);
        write_ok(16'h1000, 32'(threshold));
        send_slots();
        check_frame();
        frames++;
        read_frame(more);
      end
      $fclose(fd);
    end

    // run the random files again with frames back to back at the link rate
    for (int f = 1; f < FILES; f++) begin
      fd = $fopen(vector_files[f], "r");
      $display("tb_core_top: %s back to back", vector_files[f]);
      load_settings();
      write_ok(16'h1000, 32'd20);
      stream_frames = 0;
      stream_checked = 0;
      read_frame(more);
      while (more && stream_frames < STREAM_MAX) begin
        keep_frame();
        read_frame(more);
      end
      $fclose(fd);
      streaming = 1'b1;
      stream_frames_out();
      repeat (400) @(posedge clk);
      check(stream_checked == stream_frames && decision_queue.size() == 0,
            $sformatf("%0d of %0d back-to-back frames decided", stream_checked, stream_frames));
      frames += stream_frames;
      streaming = 1'b0;
    end

    access(1'b0, 16'h1012, '0, value, err);
    check(value == 32'(frames), $sformatf("frame counter %0d, expected %0d", value, frames));
    check(frames >= 20, $sformatf("only %0d frames read", frames));
    $display("tb_core_top: %0d frames, %0d sorted jets checked", frames, jets_checked);
    $display("tb_core_top: at most %0d cycles from frame_done and %0d from the last jet to the decision",
             worst_done, worst_jet);
    if (errors == 0) $display("tb_core_top: 1 passed, 0 failed");
    else             $display("tb_core_top: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_core_top: time-out");
    $display("tb_core_top: 0 passed, 1 failed");
    $finish;
  end

endmodule
