// Sys domain

module sys_top #(
  parameter int          MONITOR_WINDOW_LOG2  = 13,
  parameter logic [15:0] BUNCH_LOW_DEFAULT    = 16'd2600,
  parameter logic [15:0] BUNCH_HIGH_DEFAULT   = 16'd2653,
  parameter logic [19:0] SETTLE_DEFAULT       = 20'd4096,
  parameter int          SYS_RESET_DELAY_LOG2 = 14,
  parameter int          RX_TRIAL_LOG2        = 27
) (
  input  logic        sys_clk,
  input  logic        sys_locked,
  input  logic        rx_clk,
  input  logic        bx_clk,
  input  logic        core_clk,
  input  logic        sclk_l,
  input  logic        sclk_r,

  input  logic        bunch_clock,
  input  logic        left_locked,
  input  logic        right_locked,
  output logic        pll_reset,
  output logic        eclk_stop_l,
  output logic        eclk_stop_r,
  output logic        divider_reset_l,
  output logic        divider_reset_r,

  output logic        rst_sys,
  output logic [2:0]  rst_sys_unit,
  output logic        rst_rx,
  output logic        rst_bx,
  output logic        rst_core,
  output logic        rst_sclk_l,
  output logic        rst_sclk_r,
  output logic [2:0]  fifo_reset_request,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic [6:0]  rx_delay,

  input  logic        accept,

  output logic        core_reg_req,
  output logic        core_reg_we,
  output logic [15:0] core_reg_addr,
  output logic [31:0] core_reg_wdata,
  input  logic        core_reg_ack,
  input  logic [31:0] core_reg_rdata,
  input  logic        core_reg_err,

  output logic        bx_reg_req,
  output logic        bx_reg_we,
  output logic [15:0] bx_reg_addr,
  output logic [31:0] bx_reg_wdata,
  input  logic        bx_reg_ack,
  input  logic [31:0] bx_reg_rdata,
  input  logic        bx_reg_err,

  output logic        sclk_l_reg_req,
  output logic        sclk_l_reg_we,
  output logic [15:0] sclk_l_reg_addr,
  output logic [31:0] sclk_l_reg_wdata,
  input  logic        sclk_l_reg_ack,
  input  logic [31:0] sclk_l_reg_rdata,
  input  logic        sclk_l_reg_err,

  output logic        sclk_r_reg_req,
  output logic        sclk_r_reg_we,
  output logic [15:0] sclk_r_reg_addr,
  output logic [31:0] sclk_r_reg_wdata,
  input  logic        sclk_r_reg_ack,
  input  logic [31:0] sclk_r_reg_rdata,
  input  logic        sclk_r_reg_err,

  output logic        ext_reg_req,
  output logic        ext_reg_we,
  output logic [15:0] ext_reg_addr,
  output logic [31:0] ext_reg_wdata,
  input  logic        ext_reg_ack,
  input  logic [31:0] ext_reg_rdata,
  input  logic        ext_reg_err,

  input  logic        ro_valid,
  input  logic [7:0]  ro_data,
  input  logic        ro_last,
  output logic        ro_ready,
  input  logic [10:0] ro_length,
  input  logic [47:0] ro_host_mac,
  input  logic [31:0] ro_host_ip,
  input  logic [15:0] ro_host_port
);

  localparam int BX     = 0;
  localparam int CORE   = 1;
  localparam int SCLK_L = 2;
  localparam int SCLK_R = 3;
  localparam int RX     = 4;
  localparam int SYS    = 5;

  // Power-on reset from the sys PLL
  logic por;
  sys_reset_sync por_sync (.clk(sys_clk), .reset_request(!sys_locked), .rst(por));

  // Delay a soft sys reset, so that the reply to the write still leaves
  logic [5:0]                  reset_pulse;
  logic [SYS_RESET_DELAY_LOG2-1:0] sys_reset_delay;
  logic                        sys_reset_armed;
  logic [5:0]                  sys_reset_hold;
  logic                        sys_reset_request;

  always_ff @(posedge sys_clk or posedge por) begin
    if (por) begin
      sys_reset_delay   <= '0;
      sys_reset_armed   <= 1'b0;
      sys_reset_hold    <= '0;
      sys_reset_request <= 1'b1;
    end else begin
      if (reset_pulse[SYS] && !sys_reset_armed) begin
        sys_reset_armed <= 1'b1;
        sys_reset_delay <= '0;
      end else if (sys_reset_armed) begin
        sys_reset_delay <= sys_reset_delay + 1'b1;
        if (&sys_reset_delay) begin
          sys_reset_armed <= 1'b0;
          sys_reset_hold  <= '1;
        end
      end else if (sys_reset_hold != 0) begin
        sys_reset_hold <= sys_reset_hold - 1'b1;
      end
      sys_reset_request <= sys_reset_hold != 0;
    end
  end

  // Replicate the sys reset in registered branches, one per group of its
  // logic, because one net to every sys register spans the die
  logic       sys_root_rst;
  logic [11:0] sys_branch_rst;

  sys_reset_sync sys_sync (.clk(sys_clk), .reset_request(sys_reset_request), .rst(sys_root_rst));
  sys_reset_tree #(.BRANCHES(12)) sys_tree (.clk(sys_clk), .rst(sys_root_rst), .branch_rst(sys_branch_rst));

  logic local_rst;

  assign rst_sys      = sys_branch_rst[0];
  assign rst_sys_unit = sys_branch_rst[11:9];
  assign local_rst = sys_branch_rst[3];

  // Monitor the clocks and sequence the domain resets
  logic        bunch_present;
  logic [15:0] bunch_count, core_count, rx_count;
  logic [15:0] bunch_low, bunch_high;
  logic [19:0] settle_cycles;
  logic [4:0]  reset_request;
  logic [3:0]  bridge_request;
  logic [4:0]  domain_reset;
  logic [4:0]  domain_ready;
  logic [1:0]  sequencer_state;
  logic [1:0]  locked;
  logic        bunch_loss, lock_loss;
  logic [1:0]  lock_loss_events;
  logic [5:0]  reset_events;

  sys_clock_monitor #(
    .WINDOW_LOG2(MONITOR_WINDOW_LOG2)
  ) monitor (
    .clk(sys_clk),
    .rst(por),
    .bunch_clock(bunch_clock),
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .bunch_low(bunch_low),
    .bunch_high(bunch_high),
    .bunch_present(bunch_present),
    .bunch_count(bunch_count),
    .core_count(core_count),
    .rx_count(rx_count)
  );

  sys_reset_control sequencer (
    .clk(sys_clk),
    .rst(por),
    .bunch_present(bunch_present),
    .left_locked(left_locked),
    .right_locked(right_locked),
    .settle_cycles(settle_cycles),
    .soft_reset(reset_pulse[4:0]),
    .sys_reset_request(sys_reset_request),
    .domain_reset(domain_reset),
    .pll_reset(pll_reset),
    .eclk_stop_l(eclk_stop_l),
    .eclk_stop_r(eclk_stop_r),
    .divider_reset_l(divider_reset_l),
    .divider_reset_r(divider_reset_r),
    .reset_request(reset_request),
    .bridge_request(bridge_request),
    .fifo_request(fifo_reset_request),
    .domain_ready(domain_ready),
    .state(sequencer_state),
    .locked(locked),
    .bunch_loss(bunch_loss),
    .lock_loss(lock_loss),
    .lock_loss_events(lock_loss_events),
    .reset_events(reset_events)
  );

  // Synchronize the domain resets
  // The bridge half in each domain also follows a sys reset, and the domain counts as
  // released only when its bridge half is out of reset.
  logic bx_bridge_rst, core_bridge_rst, sclk_l_bridge_rst, sclk_r_bridge_rst;

  sys_reset_sync bx_reset     (.clk(bx_clk),   .reset_request(reset_request[BX]),     .rst(rst_bx));
  sys_reset_sync core_reset   (.clk(core_clk), .reset_request(reset_request[CORE]),   .rst(rst_core));
  sys_reset_sync sclk_l_reset (.clk(sclk_l),   .reset_request(reset_request[SCLK_L]), .rst(rst_sclk_l));
  sys_reset_sync sclk_r_reset (.clk(sclk_r),   .reset_request(reset_request[SCLK_R]), .rst(rst_sclk_r));
  sys_reset_sync rx_reset     (.clk(rx_clk),   .reset_request(reset_request[RX]),     .rst(rst_rx));

  // Give the bridge halves of core, sclk_l and sclk_r a root and one branch
  // like the domain's own tree, so that they leave reset together with the
  // last branch of the domain and sys sees the domain released only then
  logic core_bridge_root, sclk_l_bridge_root, sclk_r_bridge_root;

  sys_reset_sync bx_bridge_reset     (.clk(bx_clk),   .reset_request(bridge_request[BX]),     .rst(bx_bridge_rst));
  sys_reset_sync core_bridge_reset   (.clk(core_clk), .reset_request(bridge_request[CORE]),   .rst(core_bridge_root));
  sys_reset_sync sclk_l_bridge_reset (.clk(sclk_l),   .reset_request(bridge_request[SCLK_L]), .rst(sclk_l_bridge_root));
  sys_reset_sync sclk_r_bridge_reset (.clk(sclk_r),   .reset_request(bridge_request[SCLK_R]), .rst(sclk_r_bridge_root));

  sys_reset_tree #(.BRANCHES(1)) core_bridge_tree   (.clk(core_clk), .rst(core_bridge_root),   .branch_rst(core_bridge_rst));
  sys_reset_tree #(.BRANCHES(1)) sclk_l_bridge_tree (.clk(sclk_l),   .rst(sclk_l_bridge_root), .branch_rst(sclk_l_bridge_rst));
  sys_reset_tree #(.BRANCHES(1)) sclk_r_bridge_tree (.clk(sclk_r),   .rst(sclk_r_bridge_root), .branch_rst(sclk_r_bridge_rst));

  assign domain_reset = {rst_rx, sclk_r_bridge_rst, sclk_l_bridge_rst, core_bridge_rst, bx_bridge_rst};

  // Receive front end and its crossing into sys
  logic       fifo_write, fifo_full;
  logic [9:0] fifo_write_data;
  logic       fifo_read, fifo_empty;
  logic [9:0] fifo_read_data;
  logic       fifo_read_rst;

  sys_rgmii_rx receiver (
    .clk(rx_clk),
    .rst(rst_rx),
    .rxd_rise(rxd_rise),
    .rxd_fall(rxd_fall),
    .rx_ctl_rise(rx_ctl_rise),
    .rx_ctl_fall(rx_ctl_fall),
    .fifo_write(fifo_write),
    .fifo_data(fifo_write_data),
    .fifo_full(fifo_full)
  );

  // Reset the read side whenever sys is in reset or the write side is not ready
  logic receive_held;

  always_ff @(posedge sys_clk or posedge sys_branch_rst[1]) begin
    if (sys_branch_rst[1]) receive_held <= 1'b1;
    else                   receive_held <= !domain_ready[RX];
  end

  sys_reset_sync fifo_read_reset (.clk(sys_clk), .reset_request(receive_held), .rst(fifo_read_rst));

  sys_async_fifo #(
    .WIDTH(10),
    .DEPTH_LOG2(4)
  ) receive_fifo (
    .write_clk(rx_clk),
    .write_rst(rst_rx),
    .write_enable(fifo_write),
    .write_data(fifo_write_data),
    .full(fifo_full),
    .read_clk(sys_clk),
    .read_rst(fifo_read_rst),
    .read_enable(fifo_read),
    .read_data(fifo_read_data),
    .empty(fifo_empty)
  );

  // Network stack and transport engine
  logic        bus_req, bus_we, bus_ack, bus_err;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [5:0]  network_events;
  logic [15:0] session;
  logic [31:0] sequence_expected;
  logic [6:2]  transport_events;
  logic        transport_idle;
  logic [7:0]  frame_events;

  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        payload_valid, datagram_end, datagram_good;
  logic [7:0]  payload_data;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        frame_good, frame_bad, frame_sent;
  logic        reply_request, reply_done;
  logic [7:0]  reply_kind;
  logic [15:0] reply_session;
  logic [31:0] reply_sequence;
  logic [6:0]  reply_count;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [23:0] reply_sum;
  logic [5:0]  reply_addr;
  logic [63:0] reply_data;

  sys_net network (
    .clk(sys_clk),
    .rst(rst_sys),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_read_data),
    .fifo_read(fifo_read),
    .mac_address(mac_address),
    .transport_idle(transport_idle),
    .ip_written(ip_address),
    .events(network_events),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .datagram_end(datagram_end),
    .datagram_good(datagram_good),
    .source_mac(source_mac),
    .source_ip(source_ip),
    .source_port(source_port),
    .frame_good(frame_good),
    .frame_bad(frame_bad),
    .frame_sent(frame_sent),
    .reply_request(reply_request),
    .reply_kind(reply_kind),
    .reply_session(reply_session),
    .reply_sequence(reply_sequence),
    .reply_count(reply_count),
    .board_session(session),
    .board_sequence(sequence_expected),
    .reply_mac(reply_mac),
    .reply_ip(reply_ip),
    .reply_port(reply_port),
    .reply_sum(reply_sum),
    .reply_done(reply_done),
    .reply_addr(reply_addr),
    .reply_data(reply_data),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .ro_length(ro_length),
    .ro_host_mac(ro_host_mac),
    .ro_host_ip(ro_host_ip),
    .ro_host_port(ro_host_port),
    .tx_data(tx_data),
    .tx_en(tx_en)
  );

  sys_transport transport (
    .clk(sys_clk),
    .rst(sys_branch_rst[2]),
    .por(por),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .datagram_end(datagram_end),
    .datagram_good(datagram_good),
    .source_mac(source_mac),
    .source_ip(source_ip),
    .source_port(source_port),
    .session(session),
    .sequence_expected(sequence_expected),
    .events(transport_events),
    .idle(transport_idle),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .reply_request(reply_request),
    .reply_kind(reply_kind),
    .reply_session(reply_session),
    .reply_sequence(reply_sequence),
    .reply_count(reply_count),
    .reply_mac(reply_mac),
    .reply_ip(reply_ip),
    .reply_port(reply_port),
    .reply_sum(reply_sum),
    .reply_done(reply_done),
    .reply_addr(reply_addr),
    .reply_data(reply_data)
  );

  // Count received and sent frames with the transport's own events
  assign frame_events = {frame_sent, transport_events, frame_bad, frame_good};

  // Decode the target into a registered one-hot request
  // The address compares in front of the bridges' capture enables did not meet 166 MHz.
  logic        request_local, request_core, request_bx, request_sclk_l, request_sclk_r, request_ext, request_none;

  always_ff @(posedge sys_clk or posedge local_rst) begin
    if (local_rst) begin
      request_local  <= 1'b0;
      request_core   <= 1'b0;
      request_bx     <= 1'b0;
      request_sclk_l <= 1'b0;
      request_sclk_r <= 1'b0;
      request_ext    <= 1'b0;
      request_none   <= 1'b0;
      request_we     <= 1'b0;
      request_addr   <= '0;
      request_wdata  <= '0;
    end else begin
      request_local  <= bus_req && bus_addr[15:12] == 4'h0;
      request_ext    <= bus_req && bus_addr[15];
      request_core   <= bus_req && (bus_addr[15:12] == 4'h1 || bus_addr[15:12] == 4'h2 ||
                                    bus_addr[15:8] == 8'h50);
      request_bx     <= bus_req && bus_addr[15:8] == 8'h30;
      request_sclk_l <= bus_req && bus_addr[15:8] == 8'h40;
      request_sclk_r <= bus_req && bus_addr[15:8] == 8'h41;
      request_none   <= bus_req && !(bus_addr[15:12] <= 4'h2 || bus_addr[15:8] == 8'h50 ||
                                     bus_addr[15:8] == 8'h30 || bus_addr[15:9] == 7'h20 || bus_addr[15]);
      request_we     <= bus_we;
      request_addr   <= bus_addr;
      request_wdata  <= bus_wdata;
    end
  end

  logic        local_ack, core_ack, bx_ack, sclk_l_ack, sclk_r_ack;
  logic        local_err, core_err, bx_err, sclk_l_err, sclk_r_err;
  logic [31:0] local_rdata, core_rdata, bx_rdata, sclk_l_rdata, sclk_r_rdata;
  logic        none_ack;

  always_ff @(posedge sys_clk or posedge local_rst) begin
    if (local_rst) none_ack <= 1'b0;
    else           none_ack <= request_none;
  end

  // Extension bus for the units at 0x8000 and up
  // An answer missing after 31 cycles is given as an error, and a late one is ignored, so the
  // transport cannot hang on a unit that breaks the bus rule.
  logic        ext_pending, ext_ack, ext_err;
  logic [4:0]  ext_wait;
  logic [31:0] ext_rdata;

  assign ext_reg_req   = request_ext;
  assign ext_reg_we    = request_we;
  assign ext_reg_addr  = request_addr;
  assign ext_reg_wdata = request_wdata;

  always_ff @(posedge sys_clk or posedge rst_sys) begin
    if (rst_sys) begin
      ext_pending <= 1'b0;
      ext_wait    <= '0;
      ext_ack     <= 1'b0;
      ext_err     <= 1'b0;
    end else begin
      ext_ack   <= 1'b0;
      ext_err   <= 1'b0;
      if (request_ext) begin
        ext_pending <= 1'b1;
        ext_wait    <= '0;
      end else if (ext_pending) begin
        ext_wait <= ext_wait + 1'b1;
        if (ext_reg_ack || &ext_wait) begin
          ext_pending <= 1'b0;
          ext_ack     <= 1'b1;
          ext_err     <= !ext_reg_ack || ext_reg_err;
        end
      end
    end
  end

  // Zero the read data outside its acknowledge, with no reset, as the bridges do
  always_ff @(posedge sys_clk) begin
    ext_rdata <= !request_ext && ext_pending && ext_reg_ack ? ext_reg_rdata : '0;
  end

  // Return the one answer, registered to keep the wide gate off the transport's paths
  // Every answerer holds its data and error at zero outside its acknowledge, and only one
  // request is open at a time, so the answers are merged with an OR.
  always_ff @(posedge sys_clk or posedge local_rst) begin
    if (local_rst) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
      bus_err   <= 1'b0;
    end else begin
      bus_ack   <= local_ack || core_ack || bx_ack || sclk_l_ack || sclk_r_ack || ext_ack || none_ack;
      bus_rdata <= local_rdata | ext_rdata | core_rdata | bx_rdata | sclk_l_rdata | sclk_r_rdata;
      bus_err   <= local_err || ext_err || core_err || bx_err || sclk_l_err || sclk_r_err || none_ack;
    end
  end

  // Count accepts in bx
  logic        accept_sync, accept_last;
  logic [31:0] accept_binary, accept_gray, accept_gray_sys, accept_count;

  sys_sync_bit accept_input (.clk(bx_clk), .rst(rst_bx), .d(accept), .q(accept_sync));

  always_ff @(posedge bx_clk or posedge rst_bx) begin
    if (rst_bx) begin
      accept_last   <= 1'b0;
      accept_binary <= '0;
      accept_gray   <= '0;
    end else begin
      accept_last <= accept_sync;
      if (accept_sync && !accept_last) begin
        accept_binary <= accept_binary + 1'b1;
        accept_gray   <= (accept_binary + 1'b1) ^ ((accept_binary + 1'b1) >> 1);
      end
    end
  end

  sys_sync_bit #(.WIDTH(32)) accept_crossing (
    .clk(sys_clk), .rst(local_rst), .d(accept_gray), .q(accept_gray_sys)
  );

  // Convert in two registered steps, the parities within each byte and then across the bytes above
  // One reduction of up to 32 bits per bit was mapped as a shared chain too deep for 166 MHz.
  logic [31:0] byte_suffix;
  logic [3:0]  byte_parity;

  always_ff @(posedge sys_clk or posedge local_rst) begin
    if (local_rst) begin
      byte_suffix  <= '0;
      byte_parity  <= '0;
      accept_count <= '0;
    end else begin
      for (int i = 0; i < 32; i++) byte_suffix[i] <= ^(accept_gray_sys[8 * (i / 8) +: 8] >> (i % 8));
      for (int b = 0; b < 4; b++) byte_parity[b] <= ^accept_gray_sys[8 * b +: 8];
      for (int i = 0; i < 32; i++) accept_count[i] <= byte_suffix[i] ^ ^(byte_parity >> (i / 8 + 1));
    end
  end

  // Register file
  sys_regfile #(
    .SETTLE_DEFAULT(SETTLE_DEFAULT),
    .BUNCH_LOW_DEFAULT(BUNCH_LOW_DEFAULT),
    .BUNCH_HIGH_DEFAULT(BUNCH_HIGH_DEFAULT),
    .RX_TRIAL_LOG2(RX_TRIAL_LOG2)
  ) registers (
    .clk(sys_clk),
    .rst(sys_branch_rst[4]),
    .por(por),
    .req(request_local),
    .we(request_we),
    .addr(request_addr),
    .wdata(request_wdata),
    .ack(local_ack),
    .rdata(local_rdata),
    .err(local_err),
    .mac_address(mac_address),
    .rx_delay(rx_delay),
    .ip_address(ip_address),
    .reset_pulse(reset_pulse),
    .bunch_low(bunch_low),
    .bunch_high(bunch_high),
    .settle_cycles(settle_cycles),
    .session({16'd0, session}),
    .sequence_expected(sequence_expected),
    .reset_status({1'b0, ~domain_ready}),
    .bunch_present(bunch_present),
    .locked(locked),
    .sequencer_state(sequencer_state),
    .bunch_loss(bunch_loss),
    .lock_loss(lock_loss),
    .bunch_count(bunch_count),
    .core_count(core_count),
    .rx_count(rx_count),
    .accept_count(accept_count),
    .transport_events(frame_events),
    .network_events(network_events),
    .lock_loss_events(lock_loss_events),
    .reset_events(reset_events)
  );

  // Bridges to the other domains
  sys_reg_bridge core_bridge (
    .clk(sys_clk), .rst(sys_branch_rst[5]), .target_ready(domain_ready[CORE]),
    .req(request_core), .we(request_we), .addr(request_addr), .wdata(request_wdata),
    .ack(core_ack), .rdata(core_rdata), .err(core_err),
    .target_clk(core_clk), .target_rst(core_bridge_rst),
    .target_req(core_reg_req), .target_we(core_reg_we), .target_addr(core_reg_addr),
    .target_wdata(core_reg_wdata), .target_ack(core_reg_ack), .target_rdata(core_reg_rdata),
    .target_err(core_reg_err)
  );

  sys_reg_bridge bx_bridge (
    .clk(sys_clk), .rst(sys_branch_rst[6]), .target_ready(domain_ready[BX]),
    .req(request_bx), .we(request_we), .addr(request_addr), .wdata(request_wdata),
    .ack(bx_ack), .rdata(bx_rdata), .err(bx_err),
    .target_clk(bx_clk), .target_rst(bx_bridge_rst),
    .target_req(bx_reg_req), .target_we(bx_reg_we), .target_addr(bx_reg_addr),
    .target_wdata(bx_reg_wdata), .target_ack(bx_reg_ack), .target_rdata(bx_reg_rdata),
    .target_err(bx_reg_err)
  );

  sys_reg_bridge sclk_l_bridge (
    .clk(sys_clk), .rst(sys_branch_rst[7]), .target_ready(domain_ready[SCLK_L]),
    .req(request_sclk_l), .we(request_we), .addr(request_addr), .wdata(request_wdata),
    .ack(sclk_l_ack), .rdata(sclk_l_rdata), .err(sclk_l_err),
    .target_clk(sclk_l), .target_rst(sclk_l_bridge_rst),
    .target_req(sclk_l_reg_req), .target_we(sclk_l_reg_we), .target_addr(sclk_l_reg_addr),
    .target_wdata(sclk_l_reg_wdata), .target_ack(sclk_l_reg_ack), .target_rdata(sclk_l_reg_rdata),
    .target_err(sclk_l_reg_err)
  );

  sys_reg_bridge sclk_r_bridge (
    .clk(sys_clk), .rst(sys_branch_rst[8]), .target_ready(domain_ready[SCLK_R]),
    .req(request_sclk_r), .we(request_we), .addr(request_addr), .wdata(request_wdata),
    .ack(sclk_r_ack), .rdata(sclk_r_rdata), .err(sclk_r_err),
    .target_clk(sclk_r), .target_rst(sclk_r_bridge_rst),
    .target_req(sclk_r_reg_req), .target_we(sclk_r_reg_we), .target_addr(sclk_r_reg_addr),
    .target_wdata(sclk_r_reg_wdata), .target_ack(sclk_r_reg_ack), .target_rdata(sclk_r_reg_rdata),
    .target_err(sclk_r_reg_err)
  );

endmodule
