// Sys domain testbench

`timescale 1ns/1ps

module tb_sys_top;

  // Clocks, with the bunch-derived ones stopping when the bunch clock is lost
  logic sys_clk = 1'b0, rx_clk = 1'b0, bunch_clock = 1'b0;
  logic bx_clk = 1'b0, core_clk = 1'b0, sclk_l = 1'b0, sclk_r = 1'b0;
  logic bunch_running = 1'b1;
  logic sys_locked = 1'b0;
  // Drop the lock of one PLL on its own
  logic drop_left = 1'b0, drop_right = 1'b0;
  logic left_locked = 1'b0, right_locked = 1'b0;

  always #4.0     sys_clk = !sys_clk;
  always #4.0004  rx_clk = !rx_clk;
  always #12.475  if (bunch_running) bunch_clock = !bunch_clock;
  always #12.475  if (left_locked) bx_clk = !bx_clk;
  always #5.5445  if (left_locked) core_clk = !core_clk;
  always #4.1583  if (left_locked) sclk_l = !sclk_l;
  always #4.1583  if (right_locked) sclk_r = !sclk_r;

  // Model the PLL lock, 2 us after the input runs and 1 us after it stops
  logic    pll_reset;
  realtime last_input_edge = 0;
  realtime running_since = 0;
  always @(posedge bunch_clock) begin
    if (running_since == 0) running_since = $realtime;
    last_input_edge = $realtime;
  end

  initial begin
    forever begin
      #10;
      if (pll_reset || $realtime - last_input_edge > 100) running_since = 0;
      if (pll_reset || $realtime - last_input_edge > 1000) begin
        left_locked  = 1'b0;
        right_locked = 1'b0;
      end else if (running_since != 0 && $realtime - running_since > 2000) begin
        left_locked  = !drop_left;
        right_locked = !drop_right;
      end
    end
  end

  initial #100 sys_locked = 1'b1;

  always @(posedge drop_left)  left_locked  = 1'b0;
  always @(posedge drop_right) right_locked = 1'b0;

  // Device under test
  logic        eclk_stop_l, eclk_stop_r, divider_reset_l, divider_reset_r;
  logic        rst_sys, rst_rx, rst_bx, rst_core, rst_sclk_l, rst_sclk_r;
  logic [3:0]  rxd_rise = '0, rxd_fall = '0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_en;
  logic        accept = 1'b0;

  logic        core_req, core_we, core_ack, core_err;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic        bx_req, bx_we, bx_ack, bx_err;
  logic [15:0] bx_addr;
  logic [31:0] bx_wdata, bx_rdata;
  logic        sclk_l_req, sclk_l_we, sclk_l_ack, sclk_l_err;
  logic [15:0] sclk_l_addr;
  logic [31:0] sclk_l_wdata, sclk_l_rdata;
  logic        sclk_r_req, sclk_r_we, sclk_r_ack, sclk_r_err;
  logic [15:0] sclk_r_addr;
  logic [31:0] sclk_r_wdata, sclk_r_rdata;
  logic        ext_req, ext_we, ext_ack = 1'b0, ext_err = 1'b0;
  logic [15:0] ext_addr;
  logic [31:0] ext_wdata, ext_rdata = '0;
  logic        ro_valid = 1'b0, ro_last = 1'b0, ro_ready;
  logic [7:0]  ro_data = '0;
  logic [10:0] ro_length = '0;
  logic [47:0] ro_host_mac = 48'h0200_0000_00CC;
  logic [31:0] ro_host_ip = 32'hC0A8_01CC;
  logic [15:0] ro_host_port = 16'd51000;

  sys_top #(
    .MONITOR_WINDOW_LOG2(8),
    .BUNCH_LOW_DEFAULT(16'd80),
    .BUNCH_HIGH_DEFAULT(16'd84),
    .SETTLE_DEFAULT(20'd64),
    .SYS_RESET_DELAY_LOG2(10),
    .RX_TRIAL_LOG2(13)
  ) dut (
    .sys_clk(sys_clk), .sys_locked(sys_locked), .rx_clk(rx_clk), .bx_clk(bx_clk),
    .core_clk(core_clk), .sclk_l(sclk_l), .sclk_r(sclk_r),
    .bunch_clock(bunch_clock), .left_locked(left_locked), .right_locked(right_locked),
    .pll_reset(pll_reset), .eclk_stop_l(eclk_stop_l), .eclk_stop_r(eclk_stop_r),
    .divider_reset_l(divider_reset_l), .divider_reset_r(divider_reset_r),
    .rst_sys(rst_sys), .rst_sys_unit(), .rst_rx(rst_rx), .rst_bx(rst_bx), .rst_core(rst_core),
    .rst_sclk_l(rst_sclk_l), .rst_sclk_r(rst_sclk_r), .fifo_reset_request(),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .tx_data(tx_data), .tx_en(tx_en), .accept(accept),
    .core_reg_req(core_req), .core_reg_we(core_we), .core_reg_addr(core_addr),
    .core_reg_wdata(core_wdata), .core_reg_ack(core_ack), .core_reg_rdata(core_rdata),
    .core_reg_err(core_err),
    .bx_reg_req(bx_req), .bx_reg_we(bx_we), .bx_reg_addr(bx_addr),
    .bx_reg_wdata(bx_wdata), .bx_reg_ack(bx_ack), .bx_reg_rdata(bx_rdata), .bx_reg_err(bx_err),
    .sclk_l_reg_req(sclk_l_req), .sclk_l_reg_we(sclk_l_we), .sclk_l_reg_addr(sclk_l_addr),
    .sclk_l_reg_wdata(sclk_l_wdata), .sclk_l_reg_ack(sclk_l_ack), .sclk_l_reg_rdata(sclk_l_rdata),
    .sclk_l_reg_err(sclk_l_err),
    .sclk_r_reg_req(sclk_r_req), .sclk_r_reg_we(sclk_r_we), .sclk_r_reg_addr(sclk_r_addr),
    .sclk_r_reg_wdata(sclk_r_wdata), .sclk_r_reg_ack(sclk_r_ack), .sclk_r_reg_rdata(sclk_r_rdata),
    .sclk_r_reg_err(sclk_r_err),
    .ext_reg_req(ext_req), .ext_reg_we(ext_we), .ext_reg_addr(ext_addr), .ext_reg_wdata(ext_wdata),
    .ext_reg_ack(ext_ack), .ext_reg_rdata(ext_rdata), .ext_reg_err(ext_err),
    .ro_valid(ro_valid), .ro_data(ro_data), .ro_last(ro_last), .ro_ready(ro_ready), .ro_length(ro_length),
    .ro_host_mac(ro_host_mac), .ro_host_ip(ro_host_ip), .ro_host_port(ro_host_port)
  );

  // Extension bus: 0x8000 to 0x80FF answer after two cycles, 0x8100 to 0x82FF with an error, the rest never
  logic [1:0]  ext_delay = '0;
  logic [15:0] ext_held;
  int          ext_writes = 0;
  always @(posedge sys_clk) begin
    ext_ack <= 1'b0;
    if (ext_req) begin
      ext_held  <= ext_addr;
      ext_delay <= ext_addr < 16'h8300 ? 2'd2 : 2'd0;
      if (ext_we) ext_writes++;
    end else if (ext_delay != 0) begin
      ext_delay <= ext_delay - 1'b1;
      if (ext_delay == 2'd1) begin
        ext_ack   <= 1'b1;
        ext_err   <= ext_held >= 16'h8100;
        ext_rdata <= ext_held >= 16'h8100 ? 32'h0 : {16'h8E8E, ext_held};
      end
    end
  end

  tb_reg_target #(.BASE(16'h1000)) core_target (
    .clk(core_clk), .rst(rst_core), .req(core_req), .we(core_we), .addr(core_addr),
    .wdata(core_wdata), .ack(core_ack), .rdata(core_rdata), .err(core_err));
  tb_reg_target #(.BASE(16'h3000)) bx_target (
    .clk(bx_clk), .rst(rst_bx), .req(bx_req), .we(bx_we), .addr(bx_addr),
    .wdata(bx_wdata), .ack(bx_ack), .rdata(bx_rdata), .err(bx_err));
  tb_reg_target #(.BASE(16'h4000)) sclk_l_target (
    .clk(sclk_l), .rst(rst_sclk_l), .req(sclk_l_req), .we(sclk_l_we), .addr(sclk_l_addr),
    .wdata(sclk_l_wdata), .ack(sclk_l_ack), .rdata(sclk_l_rdata), .err(sclk_l_err));
  tb_reg_target #(.BASE(16'h4100)) sclk_r_target (
    .clk(sclk_r), .rst(rst_sclk_r), .req(sclk_r_req), .we(sclk_r_we), .addr(sclk_r_addr),
    .wdata(sclk_r_wdata), .ack(sclk_r_ack), .rdata(sclk_r_rdata), .err(sclk_r_err));

  int failures = 0;

  task automatic check(input string name, input logic condition);
    if (condition) $display("tb_sys_top: pass %s", name);
    else begin
      $display("tb_sys_top: FAIL %s", name);
      failures++;
    end
  endtask

  // Count resets of each domain
  int bx_resets = 0, core_resets = 0, sclk_l_resets = 0, sclk_r_resets = 0, rx_resets = 0, sys_resets = 0;
  always @(posedge rst_bx)     bx_resets++;
  always @(posedge rst_core)   core_resets++;
  always @(posedge rst_sclk_l) sclk_l_resets++;
  always @(posedge rst_sclk_r) sclk_r_resets++;
  always @(posedge rst_rx)     rx_resets++;
  always @(posedge rst_sys)    sys_resets++;

  // Record the edge-clock start order
  realtime divider_release = 0, stop_release = 0, sclk_release = 0;
  logic    divider_released_while_stopped = 1'b0;
  always @(negedge divider_reset_l) begin
    divider_release = $realtime;
    divider_released_while_stopped = eclk_stop_l;
  end
  always @(negedge eclk_stop_l) stop_release = $realtime;
  always @(negedge rst_sclk_l)  sclk_release = $realtime;

  // Ethernet frames
  logic monitor_clk;
  assign monitor_clk = sys_clk;

  `include "tb_frames.svh"

  // Drive a finished request on the receive side of the MAC
  task automatic send_frame(input logic corrupt);
    logic [7:0] value;
    finish_request(corrupt);
    for (int i = 0; i < 8 + request_length; i++) begin
      @(posedge rx_clk);
      value = i < 7 ? 8'h55 : (i == 7 ? 8'hD5 : request[i - 8]);
      rxd_rise    <= value[3:0];
      rxd_fall    <= value[7:4];
      rx_ctl_rise <= 1'b1;
      rx_ctl_fall <= 1'b1;
    end
    @(posedge rx_clk);
    rx_ctl_rise <= 1'b0;
    rx_ctl_fall <= 1'b0;
    repeat (12) @(posedge rx_clk);
  endtask

  // Collect transmitted frames and check each readout datagram against the one sent
  int          capture_length = 0;
  int          expected_seed [0:63];
  int          expected_length [0:63];
  int          readout_expected = 0;
  int          readout_checked = 0;
  int          readout_wrong = 0;
  int          gap_cycles = 100;
  int          shortest_gap = 100;

  // Note the gap in front of each readout frame that follows a readout frame of 40 bytes
  int          previous_length = 0;
  int          frame_gap = 0;
  int          short_gaps = 0;
  int          shortest_short_gap = 100;

  // Time each transport reply from its request to the transmitter until its first byte
  int          cycle = 0;
  int          frame_start = 0;
  int          reply_ready = 0;
  logic        reply_requested = 1'b0;
  int          replies_timed = 0;
  int          longest_reply_start = 0;

  // Count the wire bytes of the reply class while a share is measured, up to the last readout frame
  logic        share_on = 1'b0;
  int          share_until = 0;
  int          share_first = -1;
  int          share_last = 0;
  int          class_bytes = 0;
  int          class_frames = 0;
  int          arps_before, replies_before, readout_before;

  // Expect readout frames from this address, switched to the new one by the reply to an address write
  logic [31:0] readout_source = 32'hC0A8_0164;
  logic [31:0] address_next;
  logic        address_switch = 1'b0;
  int          readout_from_new = 0;
  int          readout_before_switch = 0;
  logic        address_written = 1'b0;
  logic [2:0]  owned_at_write = '0;

  always @(posedge sys_clk) begin
    cycle++;
    if (dut.transport.reply_request && !reply_requested) reply_ready = cycle;
    reply_requested = dut.transport.reply_request;
    if (dut.registers.req && dut.registers.we && dut.registers.addr == 16'h0050) begin
      owned_at_write  = dut.network.readout.owned;
      address_written = 1'b1;
    end
    if (tx_en) begin
      if (capture_length == 0) begin
        if (gap_cycles < shortest_gap) shortest_gap = gap_cycles;
        frame_gap   = gap_cycles;
        frame_start = cycle;
      end
      capture[capture_length] = tx_data;
      capture_length++;
      gap_cycles = 0;
    end else begin
      gap_cycles++;
      if (capture_length > 0) begin
        arps_before    = arp_replies;
        replies_before = replies;
        readout_before = readout_frames;
        take_frame(capture_length);
        if (share_on && (arp_replies > arps_before || replies > replies_before)) begin
          class_bytes += capture_length + 12;
          class_frames++;
        end
        if (share_on && readout_frames > readout_before) begin
          if (share_first < 0) share_first = frame_start;
          share_last = cycle;
          if (readout_frames >= share_until) share_on = 1'b0;
        end
        if (replies > replies_timed) begin
          replies_timed = replies;
          if (frame_start - reply_ready > longest_reply_start) longest_reply_start = frame_start - reply_ready;
          if (address_switch) begin
            readout_source = address_next;
            address_switch = 1'b0;
          end
        end
        if (readout_frames > readout_checked) begin
          if (previous_length == 8 + 42 + 40 + 4) begin
            short_gaps++;
            if (frame_gap < shortest_short_gap) shortest_short_gap = frame_gap;
          end
          check_readout();
        end
        previous_length = capture_length;
        capture_length  = 0;
      end
    end
  end

  task automatic check_readout();
    logic ok;
    int   index;
    logic [31:0] board_address;
    index = readout_checked % 64;
    for (int i = 0; i < readout_length; i++) inspect[i] = readout_frame[i];
    inspect_length = readout_length;
    board_address = board_ip;
    board_ip      = readout_source;
    ok            = inspect_frame(ro_host_mac, ro_host_ip, ro_host_port, 16'd50002);
    board_ip      = board_address;
    if (readout_source != 32'hC0A8_0164) readout_from_new++;
    else if (address_switch && address_written) readout_before_switch++;
    if (ok && inspect16(46) != 16'(8 + expected_length[index])) begin
      ok = 1'b0;
      frame_problem = "readout length";
    end
    for (int i = 0; ok && i < expected_length[index]; i++) begin
      if (inspect[50 + i] != readout_byte(expected_seed[index], i)) begin
        ok = 1'b0;
        frame_problem = $sformatf("readout payload byte %0d", i);
      end
    end
    if (!ok) begin
      $display("tb_sys_top: readout datagram %0d wrong: %s", readout_checked, frame_problem);
      readout_wrong++;
    end
    readout_checked++;
  endtask

  function automatic logic [7:0] readout_byte(input int seed, input int position);
    return 8'(seed * 31 + position * 7 + (position >> 8));
  endfunction

  // Offer one payload on the readout port, a byte per cycle whenever it is ready
  task automatic send_readout(input int length, input int seed, input int declared_length, input logic expect_sent);
    int position;
    if (expect_sent) begin
      expected_seed[readout_expected % 64]   = seed;
      expected_length[readout_expected % 64] = length;
      readout_expected++;
    end
    position = 0;
    while (position < length) begin
      @(negedge sys_clk);
      ro_valid  = 1'b1;
      ro_data   = readout_byte(seed, position);
      ro_last   = position == length - 1;
      ro_length = 11'(declared_length);
      if (ro_ready) position++;
    end
    @(negedge sys_clk);
    ro_valid = 1'b0;
    ro_last  = 1'b0;
  endtask

  // Host state
  logic [15:0] host_session = 16'h0;
  logic [31:0] host_sequence = 32'h0;

  // Register writes and an ARP request while readout datagrams wait
  task automatic register_traffic();
    logic [31:0] read_value;
    logic [7:0]  read_status;
    logic        answered;
    repeat (500) @(posedge sys_clk);
    for (int k = 0; k < 4; k++) begin
      register_access(1'b1, 16'h0001, 32'h5A5A_0000 + 32'(k), read_value, read_status);
      check($sformatf("register write %0d answered during readout", k), read_status == 0);
    end
    make_arp(host_a, board_ip, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(3000, answered);
    check("ARP answered during readout", answered);
  endtask

  task automatic send_short_burst(input int count, input int length, input int first_seed);
    for (int k = 0; k < count; k++) send_readout(length, first_seed + k, length, 1'b1);
  endtask

  // Back-to-back ARP requests, each a minimum frame, noting the readout packets sent meanwhile
  int readout_during_flood;

  task automatic arp_flood(input int count);
    repeat (200) @(posedge sys_clk);
    for (int k = 0; k < count; k++) begin
      make_arp(host_a, board_ip, 16'h0001, 1'b0);
      send_frame(1'b0);
    end
    readout_during_flood = readout_checked;
  endtask

  // Write a new board address once every readout buffer holds a packet
  logic address_answered;

  task automatic address_traffic();
    logic got, valid;
    wait (dut.network.readout.owned == 3'b111);
    address_next   = 32'hC0A8_01C8;
    address_switch = 1'b1;
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0050, 32'hC0A8_01C8);
    send_frame(1'b0);
    wait_reply(got, valid);
    address_answered = got && valid && reply_status[0] == 0;
    host_sequence++;
    board_ip = 32'hC0A8_01C8;
  endtask

  // Read 64 registers per request, back to back, until the readout burst has been offered
  logic traffic_stop = 1'b0;
  int   polls_answered = 0;
  int   polls_wrong = 0;

  task automatic poll_traffic();
    logic got, valid;
    repeat (200) @(posedge sys_clk);
    while (!traffic_stop) begin
      begin_request(host_a, host_session, host_sequence, 64);
      for (int i = 0; i < 64; i++) add_operation(8'h00, 16'h0000, 32'h0);
      send_frame(1'b0);
      wait_reply(got, valid);
      if (got && valid && reply_kind == 8'h02 && reply_count == 64 && reply_data[63] == 32'h4A45_5431)
        polls_answered++;
      else polls_wrong++;
      host_sequence++;
    end
  endtask

  // Send an ARP request every 4 us (500 cycles), and one register read between two of them
  int arp_sent_periodic = 0;
  int arp_answered_periodic = 0;
  logic periodic_reply_got, periodic_reply_valid;

  task automatic arp_periodic(input int count);
    int start_replies, start_arps;
    repeat (200) @(posedge sys_clk);
    start_arps = arp_replies;
    for (int k = 0; k < count; k++) begin
      make_arp(host_b, board_ip, 16'h0001, 1'b0);
      send_frame(1'b0);
      arp_sent_periodic++;
      if (k == count / 4) begin
        begin_request(host_a, host_session, host_sequence, 1);
        add_operation(8'h00, 16'h0000, 32'h0);
        start_replies = replies;
        send_frame(1'b0);
        repeat (300) @(posedge rx_clk);
      end else begin
        repeat (406) @(posedge rx_clk);
      end
    end
    arp_answered_periodic = arp_replies - start_arps;
    for (int waited = 0; replies == start_replies && waited < 20000; waited++) @(posedge sys_clk);
    periodic_reply_got = replies != start_replies;
    request_source     = host_a;
    decode_reply(periodic_reply_valid);
    periodic_reply_valid = periodic_reply_valid && reply_kind == 8'h02 && reply_data[0] == 32'h4A45_5431;
    host_sequence++;
  endtask

  // Host traffic beside a readout burst runs in a process of its own, started by a flag
  // A fork inside the long test sequence is lost when Verilator splits the sequence into functions.
  localparam int TRAFFIC_REGISTERS = 0;
  localparam int TRAFFIC_FLOOD     = 1;
  localparam int TRAFFIC_ADDRESS   = 2;
  localparam int TRAFFIC_POLL      = 3;
  localparam int TRAFFIC_ARP       = 4;

  logic traffic_go = 1'b0, traffic_done = 1'b0;
  int   traffic_mode = TRAFFIC_REGISTERS;

  initial forever begin
    wait (traffic_go);
    traffic_go = 1'b0;
    case (traffic_mode)
      TRAFFIC_FLOOD:   arp_flood(30);
      TRAFFIC_ADDRESS: address_traffic();
      TRAFFIC_POLL:    poll_traffic();
      TRAFFIC_ARP:     arp_periodic(40);
      default:         register_traffic();
    endcase
    traffic_done = 1'b1;
  end

  // Start measuring the reply class's share over the next readout frames
  task automatic open_share_window(input int frames);
    longest_reply_start = 0;
    class_bytes         = 0;
    class_frames        = 0;
    share_first         = -1;
    share_until         = readout_frames + frames;
    share_on            = 1'b1;
  endtask

  task automatic burst_with_traffic(input int count, input int length, input int first_seed, input int mode);
    traffic_mode = mode;
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    traffic_go   = 1'b1;
    send_short_burst(count, length, first_seed);
    traffic_stop = 1'b1;
    wait (traffic_done);
  endtask

  task automatic wait_readout(input int count);
    int waited;
    waited = 0;
    while (readout_checked < count && waited < 20000) begin
      @(posedge sys_clk);
      waited++;
    end
  endtask

  // Register access through the transport
  task automatic discover(input logic [47:0] host);
    logic got, valid;
    int   executed;
    executed = events(3);
    begin_request(host, 16'h0, 32'h0, 0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("discovery answered with a stale reply", got && valid && reply_kind == 8'h03 &&
          reply_session == 0 && reply_sequence == 0 && events(3) == executed);
    host_session  = board_session;
    host_sequence = board_sequence;
  endtask

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic [7:0] status);
    logic got, valid;
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(write ? 8'h01 : 8'h00, address, data);
    send_frame(1'b0);
    wait_reply(got, valid);
    if (!(got && valid && reply_kind == 8'h02 && reply_sequence == host_sequence)) begin
      $display("tb_sys_top: FAIL no reply to access of %h (got %0d valid %0d kind %h) %s", address, got, valid,
               reply_kind, frame_problem);
      failures++;
      status = 8'hFF;
      read_data = '0;
    end else begin
      status    = reply_status[0];
      read_data = reply_data[0];
    end
    host_sequence++;
  endtask

  // Good frames that arrive while a receive tap is on trial, before and after the taps have settled
  localparam int RX_TRIAL = 1 << 13;
  int early_frames = 0, confirming_frames = 0;

  always @(posedge sys_clk) begin
    if (dut.registers.rx_trial && dut.registers.frame_good && !dut.registers.write_select[9]) begin
      if (dut.registers.trial_cycles < 2048) early_frames++;
      else                                   confirming_frames++;
    end
  end

  // A new receive tap stays only if a good frame arrives after the taps have settled
  task automatic receive_delay_tests();
    logic [31:0] value;
    logic [7:0]  status;
    logic        got, valid;
    int          early_before;
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("receive delay at its reset value", status == 0 && value == 32'd62 && dut.rx_delay == 7'd62);

    early_before = early_frames;
    register_access(1'b1, 16'h0006, 32'd70, value, status);
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("new receive delay in force and read back during its trial",
          status == 0 && value == 32'd70 && dut.rx_delay == 7'd70);
    check("a frame before the taps settle does not confirm the tap",
          early_frames == early_before + 1 && dut.registers.rx_trial);
    wait (!dut.registers.rx_trial);
    check("without a later good frame the tap returns to the one before", dut.rx_delay == 7'd62);
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("returned tap read back", status == 0 && value == 32'd62);

    register_access(1'b1, 16'h0006, 32'd70, value, status);
    repeat (2100) @(posedge sys_clk);
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("a good frame after the taps settle confirms the tap", !dut.registers.rx_trial && confirming_frames == 1);
    repeat (RX_TRIAL + 100) @(posedge sys_clk);
    check("a confirmed tap stays", dut.rx_delay == 7'd70);

    register_access(1'b1, 16'h0006, 32'd80, value, status);
    repeat (2100) @(posedge sys_clk);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h00, 16'h0006, 32'h0);
    send_frame(1'b1);
    wait_reply(got, valid);
    check("a frame with a bad FCS gets no reply and does not confirm the tap", !got && dut.registers.rx_trial);
    wait (!dut.registers.rx_trial);
    check("the tap returns after a bad frame", dut.rx_delay == 7'd70);

    early_before = early_frames;
    register_access(1'b1, 16'h0006, 32'd90, value, status);
    register_access(1'b1, 16'h0006, 32'd100, value, status);
    check("a second write during a trial is in force", dut.rx_delay == 7'd100 && early_frames == early_before + 1);
    wait (!dut.registers.rx_trial);
    check("the tap confirmed before both writes returns", dut.rx_delay == 7'd70);
    check("no good frame confirmed a tap by mistake", confirming_frames == 1);
  endtask

  // Peek at the counters' RAM, frame and transport events at 0 to 7, network events from 9
  function automatic logic [31:0] events(input int index);
    return dut.registers.counters.count[index];
  endfunction

  function automatic logic [31:0] net_events(input int index);
    return dut.registers.counters.count[9 + index];
  endfunction

  // Count cycles in which the readout port held a byte back
  int readout_stalls = 0;
  always @(posedge sys_clk) if (ro_valid && !ro_ready) readout_stalls++;

  // Compare the registered ready flag with the decode of the buffer state in every cycle
  logic readout_reset_seen = 1'b0, readout_running = 1'b0;
  int   ready_cycles = 0, ready_low_cycles = 0, ready_mismatches = 0;

  always @(posedge sys_clk or posedge dut.network.readout.rst)
    if (dut.network.readout.rst) begin
      readout_reset_seen <= 1'b1;
      readout_running    <= 1'b0;
    end else if (readout_reset_seen) begin
      readout_running <= 1'b1;
      ready_cycles++;
      if (!ro_ready) ready_low_cycles++;
      if (ro_ready !== (readout_running && !dut.network.readout.finishing &&
                        !dut.network.readout.owned[dut.network.readout.write_pointer])) begin
        if (ready_mismatches == 0) $display("tb_sys_top: ready flag differs from the buffer state at %0t", $time);
        ready_mismatches++;
      end
    end

  // ARP, IPv4 and UDP checks, the extension bus and the readout port
  task automatic network_tests();
    logic [31:0] value;
    logic [7:0]  status;
    logic        got, valid;
    int          count_before;
    int          executed_before;

    // ARP request for the board's address, answered field by field
    make_arp(host_a, board_ip, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(2000, got);
    check("ARP request answered", got);
    check("ARP reply is a minimum frame with a good FCS", inspect_length == 72 && inspect_fcs_ok());
    check("ARP reply from the board to the requester", inspect48(8) == host_a && inspect48(14) == board_mac &&
          inspect16(20) == 16'h0806);
    check("ARP reply hardware and protocol fields", inspect16(22) == 16'h0001 && inspect16(24) == 16'h0800 &&
          inspect[26] == 8'd6 && inspect[27] == 8'd4 && inspect16(28) == 16'h0002);
    check("ARP reply sender is the board", inspect48(30) == board_mac && inspect32(36) == board_ip);
    check("ARP reply target is the requester", inspect48(40) == host_a && inspect32(46) == host_ip(host_a));
    make_arp(host_b, board_ip, 16'h0001, 1'b1);
    send_frame(1'b0);
    wait_arp(2000, got);
    check("unicast ARP request answered", got && inspect48(8) == host_b && inspect32(46) == host_ip(host_b));
    make_arp(host_a, board_ip + 1, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(1000, got);
    check("ARP request for another address dropped", !got);
    make_arp(host_a, board_ip, 16'h0002, 1'b0);
    send_frame(1'b0);
    wait_arp(1000, got);
    check("ARP reply from a host dropped", !got);
    check("two ARP replies counted", net_events(0) == 2);

    // Datagrams that the board drops, each counted where it belongs
    executed_before = events(3);
    count_before    = net_events(1);
    for (int fault = FAULT_IP_CHECKSUM; fault <= FAULT_UDP_LENGTH; fault++) begin
      int counts [3];
      for (int i = 0; i < 3; i++) counts[i] = net_events(1 + i);
      begin_request(host_a, host_session, host_sequence, 1);
      add_operation(8'h01, 16'h0001, 32'hDEAD_0000 + 32'(fault));
      request_fault = fault;
      send_frame(1'b0);
      wait_reply(got, valid);
      if (fault == FAULT_NO_CHECKSUM) begin
        check("datagram without a UDP checksum executed", got && valid && reply_kind == 8'h02 &&
              reply_sequence == host_sequence);
        host_sequence++;
        executed_before++;
      end else begin
        check($sformatf("datagram with fault %0d gets no reply", fault), !got);
        check($sformatf("datagram with fault %0d counted", fault),
              (fault == FAULT_UDP_CHECKSUM || fault == FAULT_UDP_LENGTH) ? net_events(2) == counts[1] + 1 :
              fault == FAULT_PORT ? net_events(3) == counts[2] + 1 :
              fault == FAULT_MAC ? net_events(1) == counts[0] && net_events(2) == counts[1] &&
                                   net_events(3) == counts[2] :
              net_events(1) == counts[0] + 1);
      end
    end
    check("no dropped datagram executed", events(3) == executed_before);
    register_access(1'b0, 16'h0001, 32'h0, value, status);
    check("scratch holds the write of the datagram without a checksum", status == 0 && value == 32'hDEAD_0005);

    // Board address register: the reply to a write leaves from the old address
    register_access(1'b0, 16'h0050, 32'h0, value, status);
    check("board address at its reset value", status == 0 && value == 32'hC0A8_0164);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0050, 32'hC0A8_01C8);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("address write answered from the old address", got && valid && reply_status[0] == 0);
    if (!valid) $display("tb_sys_top: reply fault: %s", frame_problem);
    host_sequence++;
    board_ip = 32'hC0A8_01C8;
    register_access(1'b0, 16'h0050, 32'h0, value, status);
    check("new address in force and read back", status == 0 && value == 32'hC0A8_01C8);
    make_arp(host_a, 32'hC0A8_0164, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(1000, got);
    check("ARP for the old address dropped", !got);
    make_arp(host_a, board_ip, 16'h0001, 1'b0);
    send_frame(1'b0);
    wait_arp(2000, got);
    check("ARP for the new address answered", got && inspect32(36) == 32'hC0A8_01C8);

    // Restore the address, take the reply as lost, and retry at the address written
    count_before    = net_events(1);
    executed_before = events(3);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0050, 32'hC0A8_0164);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("address restored, answered from the address the request went to", got && valid && reply_status[0] == 0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("retry to the address replaced dropped and counted", !got && net_events(1) == count_before + 1);
    board_ip         = 32'hC0A8_0164;
    request_finished = 1'b0;
    count_before     = events(4);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("retry to the address written answered from the stored reply", got && valid && reply_kind == 8'h02 &&
          reply_sequence == host_sequence && reply_status[0] == 0);
    check("retry not executed again", events(3) == executed_before + 1 && events(4) == count_before + 1);
    host_sequence++;
    register_access(1'b1, 16'h0051, 32'h0, value, status);
    check("write to a network counter refused", status == 8'h01);
    register_access(1'b0, 16'h0057, 32'h0, value, status);
    check("unknown network address refused", status == 8'h01);

    // Read every event counter over the bus and compare it with the RAM once the reply is in.
    // The request was received before its reads and is counted, while its execution and its
    // reply come after them.
    begin
      logic [31:0] counts_after [14];
      logic [15:0] counter_address;
      begin_request(host_a, host_session, host_sequence, 14);
      for (int i = 0; i < 14; i++) add_operation(8'h00, i < 8 ? 16'h0040 + 16'(i) : 16'h0049 + 16'(i), 32'h0);
      send_frame(1'b0);
      wait_reply(got, valid);
      host_sequence++;
      for (int i = 0; i < 14; i++) counts_after[i] = i < 8 ? events(i) : net_events(i - 8);
      for (int i = 0; i < 14; i++) begin
        counter_address = i < 8 ? 16'h0040 + 16'(i) : 16'h0049 + 16'(i);
        check($sformatf("counter %h read over the bus as %0d, %0d after the reply", counter_address,
                        reply_data[i], counts_after[i]),
              got && valid && reply_status[i] == 0 &&
              reply_data[i] + 32'(counter_address == 16'h0043 || counter_address == 16'h0047) == counts_after[i]);
      end
      check("counters read over the bus are not all zero", counts_after[0] != 0 && counts_after[8] != 0);
    end

    // Extension bus
    register_access(1'b0, 16'h8010, 32'h0, value, status);
    check("extension bus read", status == 0 && value == 32'h8E8E_8010);
    count_before = ext_writes;
    register_access(1'b1, 16'h8020, 32'h1234_5678, value, status);
    check("extension bus write", status == 0 && ext_writes == count_before + 1);
    register_access(1'b0, 16'h8100, 32'h0, value, status);
    check("extension bus error passed on", status == 8'h01);
    register_access(1'b0, 16'h8300, 32'h0, value, status);
    check("silent extension address answers with an error", status == 8'h01);
    register_access(1'b0, 16'h8010, 32'h0, value, status);
    check("extension bus works after a silent address", status == 0 && value == 32'h8E8E_8010);

    // Readout datagrams of map size, odd size, minimum and maximum
    send_readout(792, 1, 792, 1'b1);
    wait_readout(1);
    check("map-sized readout datagram sent with its fields and checksums", readout_checked == 1 && readout_wrong == 0);
    send_readout(473, 2, 473, 1'b1);
    wait_readout(2);
    check("odd-sized readout datagram", readout_checked == 2 && readout_wrong == 0);
    send_readout(5, 3, 5, 1'b1);
    wait_readout(3);
    check("five-byte readout datagram padded", readout_checked == 3 && readout_wrong == 0 && readout_length == 72);
    send_readout(1472, 4, 1472, 1'b1);
    wait_readout(4);
    check("1472-byte readout datagram", readout_checked == 4 && readout_wrong == 0);
    count_before = readout_frames;
    send_readout(100, 5, 101, 1'b0);
    send_readout(1473, 6, 1473, 1'b0);
    send_readout(61, 7, 60, 1'b0);
    repeat (3000) @(posedge sys_clk);
    check("readout datagrams with a short, long or excessive length discarded",
          readout_frames == count_before && net_events(5) == 3);
    check("four readout datagrams counted", net_events(4) == 4);

    // Readout back to back with register traffic, so that both buffers fill and replies cut in
    readout_stalls     = 0;
    shortest_gap       = 100;
    longest_reply_wait = 0;
    burst_with_traffic(8, 792, 10, TRAFFIC_REGISTERS);
    wait_readout(12);
    check("eight back-to-back readout datagrams sent in order", readout_checked == 12 && readout_wrong == 0);
    check("readout port held back while both buffers were full", readout_stalls > 0);
    check($sformatf("inter-frame gap of 12 cycles between back-to-back frames (shortest %0d)", shortest_gap),
          shortest_gap == 12);
    check($sformatf("replies waited at most %0d cycles behind map-sized packets", longest_reply_wait),
          longest_reply_wait < 2500);

    // Readout packets of 40 bytes are refilled before the transmitter chooses again, so one always
    // waits, and replies must still cut in
    longest_reply_wait = 0;
    burst_with_traffic(40, 40, 30, TRAFFIC_REGISTERS);
    wait_readout(52);
    check("40 short readout packets sent in order", readout_checked == 52 && readout_wrong == 0);
    check($sformatf("replies waited at most %0d cycles behind short packets", longest_reply_wait),
          longest_reply_wait < 800);
    check($sformatf("gap of 17 cycles between 40-byte readout frames, %0d of them at least %0d cycles",
                    short_gaps, shortest_short_gap), short_gaps >= 30 && shortest_short_gap == 17);

    // A flood of ARP requests must not hold readout packets back
    count_before = readout_checked;
    burst_with_traffic(8, 100, 80, TRAFFIC_FLOOD);
    check($sformatf("%0d of 8 readout packets sent during an ARP flood", readout_during_flood - count_before),
          readout_during_flood - count_before >= 6);
    wait_readout(60);
    check("readout packets after the ARP flood complete and in order", readout_checked == 60 && readout_wrong == 0);

    // A map-sized packet behind a jet-sized one fills while the two before it leave
    send_readout(792, 90, 792, 1'b1);
    send_readout(472, 91, 472, 1'b1);
    send_readout(792, 92, 792, 1'b1);
    wait_readout(63);
    check($sformatf("map-sized packet %0d cycles after the jet-sized packet before it", frame_gap),
          readout_checked == 63 && readout_wrong == 0 && frame_gap == 12);

    // Address write while the readout buffers hold packets: packets leave from the old address up to the
    // reply and from the new one after it, each with checksums over the address it carries
    readout_before_switch = 0;
    readout_from_new      = 0;
    address_written       = 1'b0;
    burst_with_traffic(20, 792, 100, TRAFFIC_ADDRESS);
    wait_readout(83);
    check("address write during readout answered from the old address", address_answered);
    check($sformatf("%0d readout buffers held packets when the address was written", $countones(owned_at_write)),
          $countones(owned_at_write) >= 2);
    check($sformatf("readout in order with matching headers, %0d from the old address after the write, %0d from the new",
                    readout_before_switch, readout_from_new),
          readout_checked == 83 && readout_wrong == 0 && readout_before_switch > 0 && readout_from_new > 0);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0050, 32'hC0A8_0164);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("address restored after the readout", got && valid && reply_status[0] == 0);
    host_sequence++;
    board_ip       = 32'hC0A8_0164;
    readout_source = 32'hC0A8_0164;

    // A host polling 64 registers back to back beside readout that always waits
    reply_limit         = 12000;
    open_share_window(24);
    burst_with_traffic(24, 792, 120, TRAFFIC_POLL);
    wait_readout(107);
    check("readout beside the polling host complete and in order", readout_checked == 107 && readout_wrong == 0);
    check($sformatf("%0d polls answered during the burst, %0d wrong", polls_answered, polls_wrong),
          polls_answered >= 2 && polls_wrong == 0);
    check($sformatf("replies took %0d of %0d byte times while readout waited, at most an eighth and one reply",
                    class_bytes, share_last - share_first),
          8 * class_bytes <= share_last - share_first + 8 * 598);
    check($sformatf("%0d replies during the burst, the longest started %0d cycles after it was ready",
                    class_frames, longest_reply_start), longest_reply_start <= 6174);

    // An ARP request every 4 us beside the same readout, and one register read among them
    open_share_window(24);
    burst_with_traffic(24, 792, 150, TRAFFIC_ARP);
    wait_readout(131);
    check("readout beside the ARP requests complete and in order", readout_checked == 131 && readout_wrong == 0);
    check("register read among the ARP requests answered", periodic_reply_got && periodic_reply_valid);
    check($sformatf("reply started %0d cycles after it was ready, among %0d ARP requests", longest_reply_start,
                    arp_sent_periodic), longest_reply_start <= 4776);
    check($sformatf("%0d ARP requests answered, %0d byte times of %0d for ARP and the reply", arp_answered_periodic,
                    class_bytes, share_last - share_first),
          arp_answered_periodic > 0 && 8 * class_bytes <= share_last - share_first + 8 * 598);
    reply_limit = 4000;
  endtask

  logic [31:0] value;
  logic [7:0]  status;
  logic        got, valid;
  int          count_before;
  int          executed_before;
  logic [15:0] old_session;
  int          resets_before [6];
  realtime     loss_time;
  int          counters_base [8], counters_now [8], lock_base [8], seen_base [6];

  // Read the lock-loss and reset counters, left PLL, right PLL, then bx, core, sclk_l, sclk_r, rx, sys
  task automatic read_domain_counters();
    logic [31:0] count;
    logic [7:0]  answer;
    for (int i = 0; i < 8; i++) begin
      register_access(1'b0, 16'h0060 + 16'(i), 32'h0, count, answer);
      if (answer != 0) $display("tb_sys_top: FAIL counter %0d read answered %0d", i, answer);
      counters_now[i] = answer == 0 ? int'(count) : -1;
    end
  endtask

  // Compare the reset counters with the resets the testbench saw since the base
  task automatic check_reset_counts(input string when);
    int seen [6];
    seen[0] = bx_resets;
    seen[1] = core_resets;
    seen[2] = sclk_l_resets;
    seen[3] = sclk_r_resets;
    seen[4] = rx_resets;
    seen[5] = sys_resets;
    read_domain_counters();
    for (int d = 0; d < 6; d++)
      check($sformatf("%s: domain %0d reset count %0d, resets seen %0d", when, d,
                      counters_now[d + 2] - counters_base[d + 2], seen[d] - seen_base[d]),
            counters_now[d + 2] - counters_base[d + 2] == seen[d] - seen_base[d]);
  endtask

  initial begin
    $display("tb_sys_top: start");

    // Power-up sequence
    #1000;
    wait (!rst_sclk_l && !rst_sclk_r && !rst_core && !rst_bx && !rst_rx && !rst_sys);
    $display("tb_sys_top: all domains released at %0t", $realtime);
    check("divider released while the edge clock is stopped", divider_released_while_stopped);
    check("edge clock restarted after the divider", stop_release > divider_release);
    check("sclk domain released after the edge clock", sclk_release > stop_release);
    repeat (600) @(posedge sys_clk);

    // Discovery, execution and replay
    discover(host_a);
    check("session is not zero", host_session != 0);
    check("expected sequence starts at zero", host_sequence == 0);
    begin_request(host_a, host_session, 32'd0, 3);
    add_operation(8'h01, 16'h0001, 32'h1111_1111);
    add_operation(8'h00, 16'h0000, 32'h0);
    add_operation(8'h00, 16'h0001, 32'h0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("request 0 executed", got && valid && reply_kind == 8'h02 && reply_sequence == 0 && reply_count == 3);
    check("identifier read", reply_status[1] == 0 && reply_data[1] == 32'h4A45_5431);
    check("scratch read back", reply_status[2] == 0 && reply_data[2] == 32'h1111_1111);
    executed_before = events(3);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("repeat of request 0 replayed", got && valid && reply_kind == 8'h02 && reply_sequence == 0 &&
          reply_data[2] == 32'h1111_1111);
    check("replay did not execute", events(3) == executed_before && events(4) == 1);
    host_sequence = 1;

    // Delayed duplicate: 41 resent, 42 to 57 executed, then the stale copy of 41
    while (host_sequence < 41) register_access(1'b1, 16'h0001, host_sequence, value, status);
    begin_request(host_a, host_session, 32'd41, 1);
    add_operation(8'h01, 16'h0001, 32'h0000_0041);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("request 41 executed", got && reply_kind == 8'h02 && reply_sequence == 41);
    executed_before = events(3);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("resent request 41 replayed, not executed", got && reply_kind == 8'h02 && reply_sequence == 41 &&
          events(3) == executed_before);
    host_sequence = 42;
    while (host_sequence <= 57) register_access(1'b1, 16'h0001, 32'h5700_0000 + host_sequence, value, status);
    executed_before = events(3);
    begin_request(host_a, host_session, 32'd41, 1);
    add_operation(8'h01, 16'h0001, 32'h0000_0041);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("stale copy of 41 refused", got && valid && reply_kind == 8'h03 && reply_sequence == 41 &&
          board_sequence == 58 && board_session == host_session);
    check("stale copy of 41 did not execute", events(3) == executed_before);
    register_access(1'b0, 16'h0001, 32'h0, value, status);
    check("scratch still holds the write of 57", status == 0 && value == 32'h5700_0039);

    // A second host neither gets the first host's reply nor executes an old number
    begin_request(host_b, host_session, host_sequence - 1, 1);
    add_operation(8'h01, 16'h0001, 32'hBBBB_0000);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("other host repeating the last number is refused", got && reply_kind == 8'h03 &&
          board_sequence == host_sequence);
    begin_request(host_b, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0001, 32'hBBBB_0001);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("other host executes the next number", got && reply_kind == 8'h02 && reply_sequence == host_sequence);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0001, 32'hAAAA_0001);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("first host retrying that number is refused", got && reply_kind == 8'h03 &&
          board_sequence == host_sequence + 1);
    host_sequence = board_sequence;

    // Bad frames
    count_before = events(1);
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h00, 16'h0000, 32'h0);
    send_frame(1'b1);
    wait_reply(got, valid);
    check("frame with a bad FCS gets no reply", !got && events(1) == count_before + 1);
    count_before = events(6);
    begin_request(host_a, host_session, host_sequence, 65);
    for (int i = 0; i < 65; i++) add_operation(8'h00, 16'h0000, 32'h0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("request with 65 operations is refused", !got && events(6) == count_before + 1);
    begin_request(host_a, host_session, host_sequence, 2);
    add_operation(8'h07, 16'h0000, 32'h0);
    add_operation(8'h00, 16'h0FFF, 32'h0);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("unknown operation and unknown address", got && reply_kind == 8'h02 && reply_status[0] == 8'h02 &&
          reply_status[1] == 8'h01);
    host_sequence++;
    register_access(1'b1, 16'h0000, 32'h0, value, status);
    check("write to a read-only register is refused", status == 8'h01);
    register_access(1'b0, 16'h6000, 32'h0, value, status);
    check("unmapped range answers with an error", status == 8'h01);

    // Full request of 64 operations, timed from its last byte until its reply is ready
    begin_request(host_a, host_session, host_sequence, 64);
    for (int i = 0; i < 64; i++) add_operation(8'h00, 16'h0000, 32'h0);
    send_frame(1'b0);
    count_before = cycle - 13;
    wait_reply(got, valid);
    check("64 operations answered", got && valid && reply_count == 64 && reply_data[63] == 32'h4A45_5431);
    $display("tb_sys_top: 64 reads executed in %0d cycles from the last byte of the request", reply_ready - count_before);
    host_sequence++;

    network_tests();
    receive_delay_tests();
    // Start counting domain resets from here
    read_domain_counters();
    for (int i = 0; i < 8; i++) counters_base[i] = counters_now[i];
    seen_base[0] = bx_resets;
    seen_base[1] = core_resets;
    seen_base[2] = sclk_l_resets;
    seen_base[3] = sclk_r_resets;
    seen_base[4] = rx_resets;
    seen_base[5] = sys_resets;
    check("lock-loss and reset counters read", counters_base[0] == 0 && counters_base[1] == 0 &&
          counters_base[7] == 0);

    // Targets in the other domains
    register_access(1'b1, 16'h1002, 32'hC0DE_0002, value, status);
    register_access(1'b0, 16'h1002, 32'h0, value, status);
    check("core register read back", status == 0 && value == 32'hC0DE_0002);
    register_access(1'b1, 16'h3001, 32'hB0B0_0001, value, status);
    register_access(1'b0, 16'h3001, 32'h0, value, status);
    check("bx register read back", status == 0 && value == 32'hB0B0_0001);
    register_access(1'b0, 16'h4001, 32'h0, value, status);
    check("sclk_l register answers", status == 0);
    register_access(1'b0, 16'h4101, 32'h0, value, status);
    check("sclk_r register answers", status == 0);
    register_access(1'b0, 16'h5001, 32'h0, value, status);
    check("deskew range reaches the core bus", status == 1);

    // Soft reset of each bunch domain alone, with an access to it in the same request
    for (int d = 0; d < 4; d++) begin
      logic [15:0] target_address;
      target_address = d == 0 ? 16'h3001 : d == 1 ? 16'h1002 : d == 2 ? 16'h4001 : 16'h4101;
      resets_before[0] = bx_resets;
      resets_before[1] = core_resets;
      resets_before[2] = sclk_l_resets;
      resets_before[3] = sclk_r_resets;
      resets_before[4] = rx_resets;
      resets_before[5] = sys_resets;
      begin_request(host_a, host_session, host_sequence, 3);
      add_operation(8'h01, 16'h0010, 32'(1 << d));
      add_operation(8'h00, target_address, 32'h0);
      add_operation(8'h00, 16'h0011, 32'h0);
      send_frame(1'b0);
      wait_reply(got, valid);
      host_sequence++;
      check($sformatf("domain %0d held target refused at once", d), got && reply_status[0] == 0 &&
            reply_status[1] == 8'h01 && reply_data[2][d]);
      value = 32'hFFFF_FFFF;
      while (value != 0) register_access(1'b0, 16'h0011, 32'h0, value, status);
      register_access(1'b0, target_address, 32'h0, value, status);
      check($sformatf("domain %0d answers after its reset", d), status == 0);
      check($sformatf("domain %0d reset alone", d),
            bx_resets == resets_before[0] + (d == 0) && core_resets == resets_before[1] + (d == 1) &&
            sclk_l_resets == resets_before[2] + (d == 2) && sclk_r_resets == resets_before[3] + (d == 3) &&
            rx_resets == resets_before[4] && sys_resets == resets_before[5]);
    end
    check("no target saw a request while in reset",
          core_target.requests_in_reset == 0 && bx_target.requests_in_reset == 0 &&
          sclk_l_target.requests_in_reset == 0 && sclk_r_target.requests_in_reset == 0);

    // Receive reset alone while a frame is arriving
    resets_before[1] = core_resets;
    resets_before[5] = sys_resets;
    begin_request(host_a, host_session, host_sequence, 1);
    add_operation(8'h01, 16'h0010, 32'h10);
    send_frame(1'b0);
    begin_request(host_a, host_session, host_sequence + 1, 1);
    add_operation(8'h00, 16'h0000, 32'h0);
    send_frame(1'b0);
    repeat (400) @(posedge sys_clk);
    host_sequence++;
    check("rx reset alone", rx_resets > 0 && core_resets == resets_before[1] && sys_resets == resets_before[5]);
    register_access(1'b0, 16'h0000, 32'h0, value, status);
    if (status == 8'hFF) begin
      host_sequence++;
      register_access(1'b0, 16'h0000, 32'h0, value, status);
    end
    check("transport works after an rx reset", status == 0 && value == 32'h4A45_5431);
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("receive delay kept through the resets of the other domains", status == 0 && value == 32'd70);

    // Frequency monitors over a 256-cycle window
    register_access(1'b0, 16'h0020, 32'h0, value, status);
    check($sformatf("bunch pin count %0d in 81 to 83", value), value >= 81 && value <= 83);
    register_access(1'b0, 16'h0021, 32'h0, value, status);
    check($sformatf("core count %0d in 183 to 186", value), value >= 183 && value <= 186);
    register_access(1'b0, 16'h0022, 32'h0, value, status);
    check($sformatf("rx count %0d in 255 to 257", value), value >= 255 && value <= 257);

    // Accept pulses are counted in bx
    repeat (5) begin
      @(posedge bx_clk) accept <= 1'b1;
      repeat (2) @(posedge bx_clk);
      accept <= 1'b0;
      repeat (2) @(posedge bx_clk);
    end
    repeat (20) @(posedge sys_clk);
    register_access(1'b0, 16'h0030, 32'h0, value, status);
    check("five accepts counted", status == 0 && value == 5);

    // Bunch clock lost in mid-traffic, registers stay up, then the clock returns
    resets_before[4] = rx_resets;
    resets_before[5] = sys_resets;
    bunch_running = 1'b0;
    loss_time = $realtime;
    wait (rst_core && rst_bx && rst_sclk_l && rst_sclk_r);
    $display("tb_sys_top: domains held %0.1f ns after the clock stopped", $realtime - loss_time);
    check("domains held within 300 ns of the loss", $realtime - loss_time < 300);
    register_access(1'b0, 16'h0012, 32'h0, value, status);
    check("loss flagged while registers run", status == 0 && value[0] == 1'b0 && value[4] == 1'b1);
    register_access(1'b0, 16'h1002, 32'h0, value, status);
    check("core access refused while the clock is lost", status == 8'h01);
    register_access(1'b0, 16'h0014, 32'h0, value, status);
    check("one loss counted", value == 1);
    check("Ethernet and sys kept running", rx_resets == resets_before[4] && sys_resets == resets_before[5]);
    bunch_running = 1'b1;
    wait (!rst_core && !rst_bx && !rst_sclk_l && !rst_sclk_r);
    $display("tb_sys_top: domains released %0.1f us after the clock returned",
             ($realtime - loss_time) / 1000.0);
    repeat (10) @(posedge sys_clk);
    register_access(1'b0, 16'h1002, 32'h0, value, status);
    check("core access works after the clock returned", status == 0);

    // Lose the lock of each PLL alone, and count it against that PLL only
    for (int p = 0; p < 2; p++) begin
      read_domain_counters();
      for (int i = 0; i < 8; i++) lock_base[i] = counters_now[i];
      if (p == 0) drop_left = 1'b1;
      else        drop_right = 1'b1;
      wait (rst_core && rst_bx && rst_sclk_l && rst_sclk_r);
      #500;
      drop_left  = 1'b0;
      drop_right = 1'b0;
      wait (!rst_core && !rst_bx && !rst_sclk_l && !rst_sclk_r);
      repeat (10) @(posedge sys_clk);
      read_domain_counters();
      check($sformatf("lock loss of PLL %0d counted against it alone", p),
            counters_now[0] - lock_base[0] == (p == 0) && counters_now[1] - lock_base[1] == (p == 1));
    end
    check_reset_counts("after the lock losses");

    // Sys reset: the session changes and a retry of the last request does not execute again
    resets_before[1] = core_resets;
    resets_before[0] = bx_resets;
    old_session = host_session;
    register_access(1'b1, 16'h0010, 32'h20, value, status);
    check("sys reset write answered before the reset", status == 0);
    wait (rst_sys);
    #1;
    check("readout port refuses bytes during the sys reset", !ro_ready);
    wait (!rst_sys);
    executed_before = 0;
    begin_request(host_a, old_session, host_sequence - 1, 1);
    add_operation(8'h01, 16'h0010, 32'h20);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("retry after the sys reset refused as stale", got && reply_kind == 8'h03 &&
          reply_session == old_session && board_session != old_session && board_session != 0 &&
          board_sequence == 0);
    check("retry did not execute", events(3) == 0);
    host_session  = board_session;
    host_sequence = board_sequence;
    // Request 0 writes scratch and resets sys, and its retry arrives after the reset
    begin_request(host_a, host_session, 32'd0, 2);
    add_operation(8'h01, 16'h0001, 32'hAAAA_0000);
    add_operation(8'h01, 16'h0010, 32'h20);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("request 0 with a sys reset executed", got && reply_kind == 8'h02 && reply_sequence == 0);
    old_session = host_session;
    wait (rst_sys);
    wait (!rst_sys);
    send_frame(1'b0);
    wait_reply(got, valid);
    check("retry of request 0 after the reset refused", got && reply_kind == 8'h03 &&
          reply_session == old_session && board_session != old_session && board_sequence == 0);
    host_session  = board_session;
    host_sequence = board_sequence;
    register_access(1'b0, 16'h0001, 32'h0, value, status);
    check("retry of request 0 did not write scratch again", status == 0 && value == 32'h0);
    register_access(1'b0, 16'h0006, 32'h0, value, status);
    check("receive delay back at its reset value after the sys reset", status == 0 && value == 32'd62);

    register_access(1'b0, 16'h1002, 32'h0, value, status);
    check("core access after the sys reset", status == 0);
    check("sys reset left bx and core running", core_resets == resets_before[1] && bx_resets == resets_before[0]);
    check_reset_counts("after the sys resets");
    check("counters kept through the sys resets", counters_now[0] == 1 && counters_now[1] == 1 &&
          counters_now[7] - counters_base[7] == 2);

    check($sformatf("readout ready flag equal to the buffer state in %0d cycles, %0d of them low",
                    ready_cycles, ready_low_cycles), ready_mismatches == 0 && ready_low_cycles > 0);

    if (failures == 0) $display("tb_sys_top: PASSED");
    else               $display("tb_sys_top: FAILED with %0d errors", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_sys_top: FAIL time-out");
    $finish;
  end

endmodule
