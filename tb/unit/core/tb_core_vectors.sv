// Calibration and merge against the model vectors

`timescale 1ns/1ps

module tb_core_vectors;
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
  always #5.545 clk = ~clk;

  // calibration
  logic                   slot_valid = 1'b0;
  logic [6:0]             slot = '0;
  logic [LANES*RAW_W-1:0] slot_word = '0;
  logic [LANES-1:0]       status_lane_error = '0;
  logic                   status_mismatch = 1'b0;
  logic [STAMP_W-1:0]     status_stamp = '0;
  logic                   status_stamp_valid = 1'b0;
  logic                   col_valid;
  logic [SECTORS-1:0]     engine_col_valid;
  logic                   finder_col_valid;
  logic [PHI_W-1:0]       col_phi;
  logic [LANES*ET_W-1:0]  col_et;
  logic [LANES*RAW_W-1:0] col_raw;
  logic                   frame_start, frame_end;
  logic [1:0]             frame_slot;
  logic [11:0]            frame_bunch, frame_mult;
  logic [LANES-1:0]       frame_lane_error;
  logic [STAMP_W-1:0]     frame_stamp;
  logic                   frame_stamp_valid, frame_mismatch;
  logic                   table_req = 1'b0, table_we = 1'b0;
  logic [11:0]            table_addr = '0;
  logic [CAL_W-1:0]       table_wdata = '0;
  logic                   table_ack, table_err;
  logic [CAL_W-1:0]       table_rdata;
  logic                   switch_request = 1'b0;
  logic                   active_buffer, switch_pending;

  tower_calibration calibration (.*);

  // merge
  logic [SECTORS-1:0]       jet_valid = '0;
  logic [SECTORS*JET_W-1:0] jet_data = '0;
  logic                     frame_done = 1'b0;
  logic [1:0]               done_slot = '0;
  logic                     done_overflow = 1'b0, done_error = 1'b0, done_stamp_valid = 1'b1;
  logic [STAMP_W-1:0]       done_stamp = '0;
  logic                     jes_write = 1'b0;
  logic [ETA_W-1:0]         jes_eta = '0;
  logic [JES_W-1:0]         jes_value = '0;
  logic [JES_W-1:0]         jes_readback;
  logic [7:0]               cond_ht_mode = '0;
  logic [8*ET_W-1:0]        cond_threshold = '0;
  logic [8*6-1:0]           cond_count = '0;
  logic [8*HT_W-1:0]        cond_ht = '0;
  logic [ET_W-1:0]          count_threshold = '0;
  logic                     decision_valid;
  logic [14:0]              decision_word;
  logic [STAMP_W-1:0]       decision_stamp;
  logic                     decision_stamp_valid;
  logic                     list_ready;
  logic [1:0]               list_ready_slot;
  logic [4*6-1:0]           list_length;
  logic [1:0]               list_slot = '0;
  logic [5:0]               list_index = '0;
  logic [ET_W+JET_W-1:0]    list_data;
  logic                     overrun;

  jet_merge merge (.*);

  int errors = 0;
  int frames = 0;
  int columns = 0;
  int jets_checked = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("tb_core_vectors: FAIL at %0t: %s", $time, what);
    end
  endtask

  // one frame as read from a vector file
  logic [RAW_W-1:0]  raw [0:63][0:LANES-1];
  logic [ET_W-1:0]   et  [0:63][0:LANES-1];
  logic [JET_W-1:0]  round_jet [0:13][0:SECTORS-1];
  logic              round_valid [0:13][0:SECTORS-1];
  logic [JET_W-1:0]  sorted_jet [0:55];
  logic [ET_W-1:0]   sorted_scaled [0:55];
  int                sorted_count;
  logic [14:0]       expected_decision;
  int                frame_index, frame_slot_file, bunch, multiplicity;
  logic [31:0]       lane_error, lane_down;
  int                mismatch, overflow;

  int fd;

  // skip a comment line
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

  task automatic expect_word(input string want);
    string word;
    word = next_word();
    if (word != want) begin
      check(1'b0, $sformatf("vector file has '%s' where '%s' belongs", word, want));
      $display("tb_core_vectors: 0 passed, 1 failed");
      $finish;
    end
  endtask

  // register access to the tables
  task automatic write_table(input logic [11:0] addr, input logic [CAL_W-1:0] data, input logic expect_err);
    table_req   <= 1'b1;
    table_we    <= 1'b1;
    table_addr  <= addr;
    table_wdata <= data;
    @(posedge clk);
    table_req <= 1'b0;
    while (!table_ack) @(posedge clk);
    if (table_err != expect_err)
      check(1'b0, $sformatf("table write at %03x err %0d", addr, table_err));
    @(posedge clk);
  endtask

  // read the settings at the top of a file and load them
  task automatic load_settings();
    int value, mode, threshold, count, ht;
    string word;
    logic target;

    expect_word("jes");
    @(posedge clk);
    for (int eta = 0; eta < ETA_ROWS; eta++) begin
      void'($fscanf(fd, "%h", value));
      jes_write <= 1'b1;
      jes_eta   <= 5'(eta);
      jes_value <= 16'(value);
      @(posedge clk);
    end
    jes_write <= 1'b0;

    for (int c = 0; c < 8; c++) begin
      expect_word("cond");
      void'($fscanf(fd, "%d %d %d %d %d", value, mode, threshold, count, ht));
      cond_ht_mode[c]                = mode[0];
      cond_threshold[c*ET_W +: ET_W] = 16'(threshold);
      cond_count[c*6 +: 6]           = 6'(count);
      cond_ht[c*HT_W +: HT_W]        = 22'(ht);
    end
    expect_word("count_threshold");
    void'($fscanf(fd, "%d", value));
    count_threshold = 16'(value);

    // load the inactive buffer, then switch at the next frame start
    target = !active_buffer;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_word("cal");
      void'($fscanf(fd, "%d", value));
      for (int phi = 0; phi < 64; phi++) begin
        void'($fscanf(fd, "%h", value));
        write_table({target, 5'(lane), 6'(phi)}, 18'(value), 1'b0);
      end
    end
    write_table({!target, 5'd0, 6'd0}, '0, 1'b1);
    switch_request <= 1'b1;
    @(posedge clk);
    switch_request <= 1'b0;
  endtask

  // read one frame, ok clear at the end of the file
  task automatic read_frame(output logic ok);
    string word;
    int value, valid, round, sector;
    logic [63:0] record;
    ok = 1'b0;
    word = next_word();
    if (word == "") return;
    if (word != "frame") begin
      check(1'b0, $sformatf("vector file has '%s' where 'frame' belongs", word));
      return;
    end
    void'($fscanf(fd, "%d %d %d %d %h %h %d %d", frame_index, frame_slot_file, bunch, multiplicity,
                  lane_error, lane_down, mismatch, value));
    for (int phi = 0; phi < 64; phi++) begin
      void'(next_word());
      void'($fscanf(fd, "%d", value));
      for (int lane = 0; lane < LANES; lane++) begin
        void'($fscanf(fd, "%h", value));
        raw[phi][lane] = 12'(value);
      end
    end
    for (int phi = 0; phi < 64; phi++) begin
      void'(next_word());
      void'($fscanf(fd, "%d", value));
      for (int lane = 0; lane < LANES; lane++) begin
        void'($fscanf(fd, "%h", value));
        et[phi][lane] = 16'(value);
      end
    end
    for (int i = 0; i < 56; i++) begin
      int a, b, c, d, e;
      void'(next_word());
      void'($fscanf(fd, "%d %d %d %d %d", a, b, c, d, e));
    end
    void'(next_word());
    void'($fscanf(fd, "%d", overflow));
    for (int i = 0; i < 56; i++) begin
      int a, b, c, d, e, f, g;
      void'(next_word());
      void'($fscanf(fd, "%d %d %d %d %d %d %d", a, b, c, d, e, f, g));
    end
    for (int i = 0; i < 56; i++) begin
      void'(next_word());
      void'($fscanf(fd, "%d %d %d %h", round, sector, valid, record));
      round_jet[round][sector]   = record;
      round_valid[round][sector] = valid[0];
    end
    void'(next_word());
    void'($fscanf(fd, "%d", sorted_count));
    for (int i = 0; i < sorted_count; i++) begin
      void'(next_word());
      void'($fscanf(fd, "%d %h %h", value, record, valid));
      sorted_jet[i]    = record;
      sorted_scaled[i] = 16'(valid);
    end
    void'(next_word());
    void'($fscanf(fd, "%h", value));
    expected_decision = 15'(value);
    word = next_word();
    if (word != "end") check(1'b0, $sformatf("frame %0d ends with '%s'", frame_index, word));
    ok = 1'b1;
  endtask

  // send the frame through the calibration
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

  always @(posedge clk) begin
    if (col_valid) begin
      // format the message only on a mismatch, which keeps Icarus fast
      for (int lane = 0; lane < LANES; lane++)
        if (col_et[lane*ET_W +: ET_W] != et[col_phi][lane])
          check(1'b0, $sformatf("frame %0d phi %0d lane %0d: et %04x, model %04x", frame_index, col_phi, lane,
                                col_et[lane*ET_W +: ET_W], et[col_phi][lane]));
      columns++;
    end
  end

  // send the jets round by round, then check the decision and the sorted list
  task automatic send_jets();
    int last_round;
    int waited;
    last_round = -1;
    for (int r = 0; r < 14; r++)
      for (int k = 0; k < SECTORS; k++)
        if (round_valid[r][k]) last_round = r;
    for (int r = 0; r <= last_round; r++) begin
      for (int k = 0; k < SECTORS; k++) begin
        jet_valid[k] <= round_valid[r][k];
        jet_data[k*JET_W +: JET_W] <= round_jet[r][k];
      end
      @(posedge clk);
      jet_valid <= '0;
      if (r != last_round) repeat (8) @(posedge clk);
    end
    frame_done       <= 1'b1;
    done_slot        <= 2'(frame_slot_file);
    done_overflow    <= overflow[0];
    done_error       <= (lane_error | lane_down) != 0 || mismatch != 0;
    done_stamp       <= 12'(frame_index);
    done_stamp_valid <= 1'b1;
    @(posedge clk);
    frame_done <= 1'b0;
    waited = 0;
    while (!decision_valid && waited < 40) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check(decision_valid && decision_word == expected_decision,
          $sformatf("frame %0d: decision %04x, model %04x", frame_index, decision_word, expected_decision));
    @(posedge clk);
    check(int'(list_length[frame_slot_file*6 +: 6]) == sorted_count, $sformatf("frame %0d: list length", frame_index));
    for (int i = 0; i < sorted_count; i++) begin
      list_slot  <= 2'(frame_slot_file);
      list_index <= 6'(i);
      @(posedge clk);
      @(posedge clk);
      #1;
      check(list_data == {sorted_scaled[i], sorted_jet[i]},
            $sformatf("frame %0d: sorted %0d is %04x_%016x, model %04x_%016x", frame_index, i,
                      list_data[79:64], list_data[63:0], sorted_scaled[i], sorted_jet[i]));
      jets_checked++;
    end
    @(posedge clk);
  endtask

  logic more;

  initial begin
    $display("tb_core_vectors: start");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int f = 0; f < FILES; f++) begin
      fd = $fopen(vector_files[f], "r");
      if (fd == 0) begin
        check(1'b0, $sformatf("cannot open %s", vector_files[f]));
        break;
      end
      $display("tb_core_vectors: %s", vector_files[f]);
      load_settings();
      read_frame(more);
      while (more) begin
        $display("tb_core_vectors: frame %0d, %0d jets", frame_index, sorted_count);
        send_slots();
        repeat (10) @(posedge clk);
        send_jets();
        frames++;
        read_frame(more);
      end
      $fclose(fd);
    end

    check(frames >= 20, $sformatf("only %0d frames read", frames));
    check(columns == frames * 64, $sformatf("%0d columns for %0d frames", columns, frames));
    $display("tb_core_vectors: %0d frames, %0d columns, %0d sorted jets checked", frames, columns, jets_checked);
    if (errors == 0) $display("tb_core_vectors: 1 passed, 0 failed");
    else             $display("tb_core_vectors: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_core_vectors: time-out");
    $display("tb_core_vectors: 0 passed, 1 failed");
    $finish;
  end

endmodule
