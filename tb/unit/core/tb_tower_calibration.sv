// Tower calibration testbench

`timescale 1ns/1ps

module tb_tower_calibration;
  import jet_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.545 clk = ~clk;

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

  tower_calibration dut (.*);

  // shadow of both table buffers
  logic [CAL_W-1:0] shadow [0:1][0:LANES-1][0:63];

  // frame contents as sent, four frames deep
  logic [RAW_W-1:0] sent_raw [0:3][0:LANES-1][0:63];
  logic [11:0]      sent_bunch [0:3];
  logic [11:0]      sent_mult [0:3];
  logic [LANES-1:0] sent_lane_error [0:3];
  logic [11:0]      sent_stamp [0:3];
  logic             sent_stamp_valid [0:3];
  logic             sent_mismatch [0:3];
  int               slot_gap = 2;
  int               send_index = 0;
  int               check_index = 0;

  int errors = 0;
  int columns_checked = 0;
  int frames_checked = 0;

  function automatic logic [ET_W-1:0] expected_et(logic [RAW_W-1:0] raw, logic [CAL_W-1:0] cal);
    logic [RAW_W-1:0] above;
    logic [20:0] product;
    if (cal[17] || raw <= RAW_W'(cal[7:0])) above = '0;
    else above = raw - RAW_W'(cal[7:0]);
    product = 21'(above) * 21'(cal[16:8]);
    return product[20:5];
  endfunction

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("tb_tower_calibration: FAIL at %0t: %s", $time, what);
    end
  endtask

  // model the buffer switch rule
  logic exp_active = 1'b0, exp_pending = 1'b0;
  logic frame_buffer;
  logic [1:0] exp_slot = 2'd0;

  always @(posedge clk) begin
    if (rst) begin
      exp_active  <= 1'b0;
      exp_pending <= 1'b0;
    end else if (frame_start) begin
      exp_active  <= exp_active ^ (exp_pending | switch_request);
      exp_pending <= 1'b0;
      frame_buffer = exp_active ^ (exp_pending | switch_request);
    end else if (switch_request) begin
      exp_pending <= 1'b1;
    end
  end

  // check the column stream
  int expected_phi = 0;
  logic seen_start = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      check(active_buffer == exp_active && switch_pending == exp_pending, "buffer status");
      check(engine_col_valid == {SECTORS{col_valid}} && finder_col_valid == col_valid, "col_valid copies");
      if (frame_start) begin
        check(frame_slot == exp_slot, $sformatf("frame slot %0d, expected %0d", frame_slot, exp_slot));
        check(frame_bunch == sent_bunch[check_index % 4], "bunch counter");
        check(!col_valid, "frame_start with a column");
        exp_slot <= exp_slot + 2'd1;
        expected_phi = 0;
        seen_start = 1'b1;
      end
      if (col_valid) begin
        check(seen_start, "column before frame_start");
        check(int'(col_phi) == expected_phi, $sformatf("column phi %0d, expected %0d", col_phi, expected_phi));
        for (int lane = 0; lane < LANES; lane++) begin
          logic [ET_W-1:0] want;
          want = expected_et(sent_raw[check_index % 4][lane][col_phi], shadow[frame_buffer][lane][col_phi]);
          // format the message only on a mismatch, which keeps Icarus fast
          if (col_et[lane*ET_W +: ET_W] != want)
            check(1'b0,
                $sformatf("lane %0d phi %0d et %0d, expected %0d (raw %0d, entry %05x, buffer %0d)",
                          lane, col_phi, col_et[lane*ET_W +: ET_W], want, sent_raw[check_index % 4][lane][col_phi],
                          shadow[frame_buffer][lane][col_phi], frame_buffer));
          if (col_raw[lane*RAW_W +: RAW_W] != sent_raw[check_index % 4][lane][col_phi])
            check(1'b0, "raw word");
        end
        expected_phi++;
        columns_checked++;
      end
      if (frame_end) begin
        check(expected_phi == 64, "frame_end before column 63");
        check(frame_mult == sent_mult[check_index % 4], "multiplicity");
        check(frame_lane_error == sent_lane_error[check_index % 4], "lane error mask");
        check(frame_stamp == sent_stamp[check_index % 4]
              && frame_stamp_valid == sent_stamp_valid[check_index % 4], "stamp");
        check(frame_mismatch == sent_mismatch[check_index % 4], "mismatch flag");
        check_index++;
        check(frame_slot == exp_slot - 2'd1, "frame slot at frame_end");
        seen_start = 1'b0;
        frames_checked++;
      end
    end
  end

  // send one frame of 68 slots
  task automatic send_frame(input int zero_lanes);
    int f;
    f = send_index % 4;
    send_index++;
    sent_bunch[f]       = 12'($urandom_range(0, 3563));
    sent_mult[f]        = 12'($urandom);
    // with every lane down both words read as zero
    if (zero_lanes == -1) begin
      sent_bunch[f] = '0;
      sent_mult[f]  = '0;
    end
    sent_lane_error[f]  = 32'($urandom) & 32'(zero_lanes);
    sent_stamp[f]       = 12'($urandom_range(0, 3563));
    sent_stamp_valid[f] = 1'($urandom);
    sent_mismatch[f]    = 1'($urandom);
    for (int lane = 0; lane < LANES; lane++)
      for (int phi = 0; phi < 64; phi++)
        sent_raw[f][lane][phi] = zero_lanes[lane] ? '0 : 12'($urandom);
    // put corner values on the first column
    sent_raw[f][0][0] = 12'hFFF;
    sent_raw[f][1][0] = 12'h000;
    sent_raw[f][2][0] = 12'h0FF;
    sent_raw[f][3][0] = 12'h100;

    for (int s = 0; s < 68; s++) begin
      slot_valid <= 1'b1;
      slot       <= 7'(s);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [11:0] word;
        case (s)
          0:       word = WORD_HEADER;
          1:       word = zero_lanes[lane] ? 12'h0 : sent_bunch[f];
          66:      word = zero_lanes[lane] ? 12'h0 : sent_mult[f];
          67:      word = 12'($urandom);
          default: word = sent_raw[f][lane][s-2];
        endcase
        slot_word[lane*RAW_W +: RAW_W] <= word;
      end
      status_lane_error  <= (s == 67) ? sent_lane_error[f] : 32'($urandom);
      status_mismatch    <= (s == 67) ? sent_mismatch[f] : 1'($urandom);
      status_stamp       <= (s == 67) ? sent_stamp[f] : 12'($urandom);
      status_stamp_valid <= (s == 67) ? sent_stamp_valid[f] : 1'($urandom);
      @(posedge clk);
      slot_valid <= 1'b0;
      slot_word  <= {LANES*RAW_W{1'b1}};
      repeat (slot_gap - 1 + ((slot_gap > 2) ? $urandom_range(0, 1) : 0)) @(posedge clk);
    end
  endtask

  // send frames from their own process while the host works
  int frames_queued = 0;
  int queued_zero_lanes = 0;

  initial begin
    forever begin
      wait (frames_queued > 0);
      send_frame(queued_zero_lanes);
      frames_queued--;
    end
  end

  task automatic start_frame(input int zero_lanes);
    queued_zero_lanes = zero_lanes;
    frames_queued++;
  endtask

  task automatic finish_frames();
    wait (frames_queued == 0);
  endtask

  // one register access to the tables
  task automatic table_access(input logic we, input logic [11:0] addr, input logic [CAL_W-1:0] data,
                              output logic err, output logic [CAL_W-1:0] rdata);
    int wait_cycles;
    table_req   <= 1'b1;
    table_we    <= we;
    table_addr  <= addr;
    table_wdata <= data;
    @(posedge clk);
    table_req <= 1'b0;
    wait_cycles = 0;
    while (!table_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 16) begin
        check(1'b0, "no table_ack within 16 cycles");
        break;
      end
    end
    err   = table_err;
    rdata = table_rdata;
    @(posedge clk);
  endtask

  task automatic write_entry(input int buffer, input int lane, input int tower, input logic [CAL_W-1:0] data,
                             input logic expect_err);
    logic err;
    logic [CAL_W-1:0] rdata;
    table_access(1'b1, {1'(buffer), 5'(lane), 6'(tower)}, data, err, rdata);
    if (err != expect_err)
      check(1'b0, $sformatf("write to buffer %0d err %0d, expected %0d", buffer, err, expect_err));
    if (!err) shadow[buffer][lane][tower] = data;
  endtask

  task automatic read_entry(input int buffer, input int lane, input int tower);
    logic err;
    logic [CAL_W-1:0] rdata;
    table_access(1'b0, {1'(buffer), 5'(lane), 6'(tower)}, '0, err, rdata);
    check(!err && rdata == shadow[buffer][lane][tower],
          $sformatf("read buffer %0d lane %0d tower %0d gave %05x, expected %05x",
                    buffer, lane, tower, rdata, shadow[buffer][lane][tower]));
  endtask

  // fill a buffer with random entries and the corner entries
  task automatic fill_buffer(input int buffer);
    for (int lane = 0; lane < LANES; lane++)
      for (int tower = 0; tower < 64; tower++) begin
        logic [CAL_W-1:0] data;
        data = 18'($urandom);
        if (tower == 0)
          case (lane)
            0: data = {1'b0, 9'd511, 8'd0};
            1: data = {1'b0, 9'd511, 8'd0};
            2: data = {1'b0, 9'd32, 8'd255};
            3: data = {1'b0, 9'd32, 8'd255};
            4: data = {1'b1, 9'd511, 8'd0};
            5: data = {1'b0, 9'd0, 8'd0};
            default: ;
          endcase
        write_entry(buffer, lane, tower, data, 1'b0);
      end
  endtask

  int frame_count = 0;

  initial begin
    $display("tb_tower_calibration: start");
    for (int b = 0; b < 2; b++)
      for (int lane = 0; lane < LANES; lane++)
        for (int tower = 0; tower < 64; tower++)
          shadow[b][lane][tower] = '0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // zero tables after configuration
    $display("tb_tower_calibration: zero tables, read back");
    read_entry(0, 0, 0);
    read_entry(1, 31, 63);
    send_frame(0);
    repeat (10) @(posedge clk);

    // fill the inactive buffer while a frame runs, then refuse the active one
    $display("tb_tower_calibration: fill buffer 1 during frames, refuse buffer 0");
    start_frame(32'h0000_8001);
    fill_buffer(1);
    finish_frames();
    write_entry(0, 7, 9, 18'h1ABCD, 1'b1);
    read_entry(1, 4, 0);
    read_entry(1, 17, 33);
    read_entry(0, 7, 9);
    repeat (10) @(posedge clk);

    // a switch mid-frame waits for the next frame_start
    $display("tb_tower_calibration: switch requested mid-frame");
    start_frame(0);
    repeat (40) @(posedge clk);
    switch_request <= 1'b1;
    @(posedge clk);
    switch_request <= 1'b0;
    @(posedge clk);
    check(switch_pending, "switch pending after the request");
    write_entry(1, 3, 3, 18'h00123, 1'b1);
    write_entry(0, 3, 3, 18'h00123, 1'b1);
    finish_frames();
    send_frame(0);
    check(active_buffer == 1'b1 && !switch_pending, "buffer 1 active after the switch");

    // buffer 0 is free again
    $display("tb_tower_calibration: fill buffer 0, switch in the frame_start cycle");
    fill_buffer(0);
    write_entry(1, 9, 9, 18'h00042, 1'b1);
    start_frame(32'hF000_0000);
    // drive the request inside the cycle in which frame_start is high
    do begin
      @(posedge clk);
      #1;
    end while (!frame_start);
    switch_request = 1'b1;
    @(posedge clk);
    #1 switch_request = 1'b0;
    finish_frames();
    check(active_buffer == 1'b0, "switch in the frame_start cycle applies to that frame");

    // back-to-back frames with slow and fast slot rates, slots wrap twice
    $display("tb_tower_calibration: back-to-back frames");
    for (int i = 0; i < 8; i++) begin
      slot_gap = (i % 3 == 0) ? 3 : 2;
      send_frame(i == 5 ? 32'hFFFF_FFFF : 32'($urandom) & 32'h0101_0101);
    end
    slot_gap = 2;
    repeat (20) @(posedge clk);

    // reset between frames starts again at slot 0 with buffer 0
    $display("tb_tower_calibration: reset, then a frame");
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    exp_slot = 2'd0;
    check_index = send_index;
    send_frame(0);
    repeat (20) @(posedge clk);

    check(frames_checked == 14, $sformatf("%0d frames checked, expected 14", frames_checked));
    $display("tb_tower_calibration: %0d frames, %0d columns checked", frames_checked, columns_checked);
    if (errors == 0) $display("tb_tower_calibration: 1 passed, 0 failed");
    else             $display("tb_tower_calibration: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_tower_calibration: time-out");
    $display("tb_tower_calibration: 0 passed, 1 failed");
    $finish;
  end

endmodule
