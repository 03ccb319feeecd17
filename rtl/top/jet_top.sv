// Jet processor top level

module jet_top
  import jet_pkg::*;
#(
  parameter int          MONITOR_WINDOW_LOG2  = 13,
  parameter logic [15:0] BUNCH_LOW_DEFAULT    = 16'd2600,
  parameter logic [15:0] BUNCH_HIGH_DEFAULT   = 16'd2653,
  parameter logic [19:0] SETTLE_DEFAULT       = 20'd4096,
  parameter int          SYS_RESET_DELAY_LOG2 = 14
) (
  input  logic        bunch_clock,
  input  logic [31:0] lane,
  input  logic        oscillator,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  input  logic        mdio,

  input  logic        accept,
  output logic [15:0] decision,

  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wpn,
  output logic        flash_holdn
);

  // Clocks
  logic bx_clk, bx_quarter_clk, core_clk, eclk_l, sclk_l, eclk_r, sclk_r, sys_clk, sys90_clk;
  logic left_locked, right_locked, sys_locked;
  logic pll_reset, eclk_stop_l, eclk_stop_r, divider_reset_l, divider_reset_r;

  jet_clocks clocks (
    .bunch_clock(bunch_clock),
    .oscillator(oscillator),
    .bunch_pll_reset(pll_reset),
    .eclk_stop_l(eclk_stop_l),
    .eclk_stop_r(eclk_stop_r),
    .divider_reset_l(divider_reset_l),
    .divider_reset_r(divider_reset_r),
    .bx_clk(bx_clk),
    .bx_quarter_clk(bx_quarter_clk),
    .core_clk(core_clk),
    .eclk_l(eclk_l),
    .sclk_l(sclk_l),
    .eclk_r(eclk_r),
    .sclk_r(sclk_r),
    .sys_clk(sys_clk),
    .sys90_clk(sys90_clk),
    .left_locked(left_locked),
    .right_locked(right_locked),
    .sys_locked(sys_locked)
  );

  // Sys domain, resets and register bridges
  logic        rst_sys, rst_rx, rst_bx, rst_core, rst_sclk_l, rst_sclk_r;
  logic [2:0]  rst_sys_unit;
  logic [2:0]  fifo_reset_request;
  logic [3:0]  rxd_rise, rxd_fall;
  logic        rx_ctl_rise, rx_ctl_fall;
  logic [7:0]  tx_data;
  logic        tx_en;
  logic [6:0]  rx_delay;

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
  logic        ext_req, ext_we, ext_ack, ext_err;
  logic [15:0] ext_addr;
  logic [31:0] ext_wdata, ext_rdata;
  logic        ro_valid, ro_last, ro_ready;
  logic        accept_sample;
  logic [7:0]  ro_data;
  logic [10:0] ro_length;
  logic [47:0] ro_host_mac;
  logic [31:0] ro_host_ip;
  logic [15:0] ro_host_port;

  // FIFOs reset from both sides, each from one sys register
  localparam int FIFO_CORE_BX     = 0;
  localparam int FIFO_CORE_SCLK_L = 1;
  localparam int FIFO_CORE_SCLK_R = 2;

  sys_top #(
    .MONITOR_WINDOW_LOG2(MONITOR_WINDOW_LOG2),
    .BUNCH_LOW_DEFAULT(BUNCH_LOW_DEFAULT),
    .BUNCH_HIGH_DEFAULT(BUNCH_HIGH_DEFAULT),
    .SETTLE_DEFAULT(SETTLE_DEFAULT),
    .SYS_RESET_DELAY_LOG2(SYS_RESET_DELAY_LOG2)
  ) system (
    .sys_clk(sys_clk), .sys_locked(sys_locked), .rx_clk(rgmii_rxc), .bx_clk(bx_clk),
    .core_clk(core_clk), .sclk_l(sclk_l), .sclk_r(sclk_r),
    .bunch_clock(bunch_clock), .left_locked(left_locked), .right_locked(right_locked),
    .pll_reset(pll_reset), .eclk_stop_l(eclk_stop_l), .eclk_stop_r(eclk_stop_r),
    .divider_reset_l(divider_reset_l), .divider_reset_r(divider_reset_r),
    .rst_sys(rst_sys), .rst_sys_unit(rst_sys_unit), .rst_rx(rst_rx), .rst_bx(rst_bx), .rst_core(rst_core),
    .rst_sclk_l(rst_sclk_l), .rst_sclk_r(rst_sclk_r), .fifo_reset_request(fifo_reset_request),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .tx_data(tx_data), .tx_en(tx_en), .rx_delay(rx_delay),
    .accept(accept_sample),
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
    .ro_valid(ro_valid), .ro_data(ro_data), .ro_last(ro_last), .ro_ready(ro_ready),
    .ro_length(ro_length), .ro_host_mac(ro_host_mac), .ro_host_ip(ro_host_ip), .ro_host_port(ro_host_port)
  );

  // Split the extension bus between readout, event buffer and flash
  logic        readout_select, buffer_select, flash_select;
  logic        readout_ack, buffer_ack, flash_ack, none_ack;
  logic        readout_err, buffer_err, flash_err;
  logic [31:0] readout_rdata, buffer_rdata, flash_rdata;

  assign readout_select = ext_addr[15:8] == 8'h80;
  assign buffer_select  = ext_addr[15:8] == 8'h81;
  assign flash_select   = ext_addr[15:8] == 8'h82;

  // answer an address outside the three ranges with an error
  always_ff @(posedge sys_clk or posedge rst_sys) begin
    if (rst_sys) none_ack <= 1'b0;
    else         none_ack <= ext_req && !readout_select && !buffer_select && !flash_select;
  end

  assign ext_ack   = readout_ack || buffer_ack || flash_ack || none_ack;
  assign ext_err   = readout_ack ? readout_err : buffer_ack ? buffer_err : flash_ack ? flash_err : 1'b1;
  assign ext_rdata = readout_ack ? readout_rdata : buffer_ack ? buffer_rdata : flash_ack ? flash_rdata : 32'd0;

  sys_rgmii_io rgmii (
    .rx_clk(rgmii_rxc), .rx_rst(rst_rx), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .rx_ctl_rise(rx_ctl_rise), .rx_ctl_fall(rx_ctl_fall),
    .sys_clk(sys_clk), .sys90_clk(sys90_clk), .sys_rst(rst_sys), .rx_delay(rx_delay),
    .tx_data(tx_data), .tx_en(tx_en),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc)
  );

  // Crossing counter and strobes in bx
  logic [11:0] bx_count;
  logic        strobe, strobe_quarter;

  bx_counter crossings (
    .bx_clk(bx_clk),
    .bx_rst(rst_bx),
    .bx_quarter_clk(bx_quarter_clk),
    .bx_count(bx_count),
    .strobe(strobe),
    .strobe_quarter(strobe_quarter)
  );

  // Replicate the core reset in registered branches, one per unit, because
  // one net to every core register spans the die. Every branch releases two
  // core cycles after rst_core, so the units leave reset together.
  localparam int CORE_LEFT_FIFOS  = 0;
  localparam int CORE_RIGHT_FIFOS = 1;
  localparam int CORE_DESKEW      = 2;
  localparam int CORE_CALIBRATION = 3;
  localparam int CORE_SEEDS       = 4;
  localparam int CORE_ENGINES     = 5;
  localparam int CORE_CONTROL     = 9;
  localparam int CORE_MERGE       = 10;
  localparam int CORE_BUFFER      = 11;
  localparam int CORE_BRANCHES    = 12;

  logic [CORE_BRANCHES-1:0] core_branch_rst;

  sys_reset_tree #(.BRANCHES(CORE_BRANCHES)) core_tree (
    .clk(core_clk), .rst(rst_core), .branch_rst(core_branch_rst)
  );

  // Lane receivers, one side per edge clock
  localparam int FIFO_W = LANE_ENTRY_W;

  logic [LANES-1:0]        fifo_read, fifo_valid, fifo_more, lane_up;
  logic [LANES*FIFO_W-1:0] fifo_data;

  lane_side #(
    .SIDE(0)
  ) left_side (
    .sclk(sclk_l), .sclk_rst(rst_sclk_l), .fifo_reset_request(fifo_reset_request[FIFO_CORE_SCLK_L]),
    .eclk(eclk_l), .lane_pad(lane[15:0]),
    .strobe(strobe), .strobe_quarter(strobe_quarter), .bx_count(bx_count),
    .transfer_done(),
    .reg_req(sclk_l_req), .reg_we(sclk_l_we), .reg_addr(sclk_l_addr), .reg_wdata(sclk_l_wdata),
    .reg_ack(sclk_l_ack), .reg_rdata(sclk_l_rdata), .reg_err(sclk_l_err),
    .core_clk(core_clk), .core_rst(core_branch_rst[CORE_LEFT_FIFOS]),
    .fifo_read(fifo_read[15:0]), .fifo_valid(fifo_valid[15:0]), .fifo_more(fifo_more[15:0]), .fifo_data(fifo_data[16*FIFO_W-1:0]),
    .lane_up(lane_up[15:0])
  );

  lane_side #(
    .SIDE(1)
  ) right_side (
    .sclk(sclk_r), .sclk_rst(rst_sclk_r), .fifo_reset_request(fifo_reset_request[FIFO_CORE_SCLK_R]),
    .eclk(eclk_r), .lane_pad(lane[31:16]),
    .strobe(strobe), .strobe_quarter(strobe_quarter), .bx_count(bx_count),
    .transfer_done(),
    .reg_req(sclk_r_req), .reg_we(sclk_r_we), .reg_addr(sclk_r_addr), .reg_wdata(sclk_r_wdata),
    .reg_ack(sclk_r_ack), .reg_rdata(sclk_r_rdata), .reg_err(sclk_r_err),
    .core_clk(core_clk), .core_rst(core_branch_rst[CORE_RIGHT_FIFOS]),
    .fifo_read(fifo_read[31:16]), .fifo_valid(fifo_valid[31:16]), .fifo_more(fifo_more[31:16]), .fifo_data(fifo_data[LANES*FIFO_W-1:16*FIFO_W]),
    .lane_up(lane_up[31:16])
  );

  // Split the core register bus between the deskew and core_top
  logic        deskew_select;
  logic        deskew_ack, deskew_err, calo_ack, calo_err;
  logic [31:0] deskew_rdata, calo_rdata;

  assign deskew_select = core_addr[15:8] == 8'h50;
  assign core_ack      = deskew_ack || calo_ack;
  assign core_rdata    = deskew_ack ? deskew_rdata : calo_rdata;
  assign core_err      = deskew_ack ? deskew_err : calo_err;

  // Clear the stored lane latencies while bx is held
  logic bx_held;
  sys_sync_bit #(.RESET_VALUE(1'b1)) bx_held_sync (
    .clk(core_clk), .rst(core_branch_rst[CORE_DESKEW]), .d(rst_bx), .q(bx_held)
  );

  logic                   slot_valid;
  logic [6:0]             slot;
  logic [LANES*RAW_W-1:0] slot_word;
  logic [LANES-1:0]       status_lane_error;
  logic                   status_mismatch;
  logic [STAMP_W-1:0]     status_stamp;
  logic                   status_stamp_valid;

  deskew aligner (
    .clk(core_clk), .rst(core_branch_rst[CORE_DESKEW]), .latency_clear(bx_held),
    .lane_up(lane_up), .fifo_valid(fifo_valid), .fifo_more(fifo_more), .fifo_data(fifo_data), .fifo_read(fifo_read),
    .slot_valid(slot_valid), .slot(slot), .slot_word(slot_word),
    .status_lane_error(status_lane_error), .status_mismatch(status_mismatch),
    .status_stamp(status_stamp), .status_stamp_valid(status_stamp_valid),
    .reg_req(core_req && deskew_select), .reg_we(core_we), .reg_addr(core_addr), .reg_wdata(core_wdata),
    .reg_ack(deskew_ack), .reg_rdata(deskew_rdata), .reg_err(deskew_err)
  );

  // Calibration, seeds, cone engines and merge
  logic                decision_valid;
  logic [14:0]         decision_word;
  logic [STAMP_W-1:0]  decision_stamp;
  logic                decision_stamp_valid;
  logic [31:0]         decision_lost;
  logic                busy_control;

  logic                   col_valid, frame_start, list_ready;
  logic [PHI_W-1:0]       col_phi;
  logic [LANES*RAW_W-1:0] col_raw;
  logic [1:0]             frame_slot, list_ready_slot, list_slot;
  logic [11:0]            frame_bunch, list_mult;
  logic [4*6-1:0]         list_length;
  logic [5:0]             list_index;
  logic [ET_W+JET_W-1:0]  list_data;
  logic [LANES-1:0]       list_lane_error;
  logic                   list_mismatch, list_stamp_valid, list_overflow;
  logic [STAMP_W-1:0]     list_stamp;

  core_top core (
    .clk(core_clk), .rst(core_branch_rst[CORE_MERGE]),
    .calibration_rst(core_branch_rst[CORE_CALIBRATION]), .seed_rst(core_branch_rst[CORE_SEEDS]),
    .control_rst(core_branch_rst[CORE_CONTROL]), .engine_rst(core_branch_rst[CORE_ENGINES +: SECTORS]),
    .slot_valid(slot_valid), .slot(slot), .slot_word(slot_word),
    .status_lane_error(status_lane_error), .status_mismatch(status_mismatch),
    .status_stamp(status_stamp), .status_stamp_valid(status_stamp_valid),
    .reg_req(core_req && !deskew_select), .reg_we(core_we), .reg_addr(core_addr), .reg_wdata(core_wdata),
    .reg_ack(calo_ack), .reg_rdata(calo_rdata), .reg_err(calo_err),
    .decision_valid(decision_valid), .decision_word(decision_word), .decision_stamp(decision_stamp),
    .decision_stamp_valid(decision_stamp_valid), .decision_lost_count(decision_lost),
    .busy_control(busy_control),
    .col_valid(col_valid), .col_phi(col_phi), .col_raw(col_raw), .frame_start(frame_start),
    .frame_slot(frame_slot), .frame_bunch(frame_bunch), .frame_end(),
    .list_ready(list_ready), .list_ready_slot(list_ready_slot), .list_length(list_length),
    .list_slot(list_slot), .list_index(list_index), .list_data(list_data),
    .list_mult(list_mult), .list_lane_error(list_lane_error), .list_mismatch(list_mismatch),
    .list_stamp(list_stamp), .list_stamp_valid(list_stamp_valid), .list_overflow(list_overflow)
  );

  // Event buffer across core, bx and sys
  logic        decision_taken, decision_hold, buffer_busy;
  logic [4:0]  decision_tag, driven_tag, dropped_tag;
  logic        driven_valid, dropped_valid;
  logic [15:0] driven_word;
  logic [7:0]  accept_latency;
  logic        queue_valid, queue_take, release_valid;
  logic [3:0]  queue_slot, release_slot;
  logic [9:0]  jet_addr;
  logic [71:0] jet_data;
  logic [13:0] map_addr;
  logic [35:0] map_data;

  event_buffer buffer (
    .core_clk(core_clk), .core_rst(core_branch_rst[CORE_BUFFER]),
    .col_valid(col_valid), .col_phi(col_phi), .col_raw(col_raw),
    .frame_start(frame_start), .frame_slot(frame_slot), .frame_bunch(frame_bunch),
    .list_ready(list_ready), .list_ready_slot(list_ready_slot), .list_length(list_length),
    .list_slot(list_slot), .list_index(list_index), .list_data(list_data),
    .list_mult(list_mult), .list_lane_error(list_lane_error), .list_mismatch(list_mismatch),
    .list_stamp(list_stamp), .list_stamp_valid(list_stamp_valid), .list_overflow(list_overflow),
    .decision_valid(decision_valid), .decision_taken(decision_taken), .decision_tag(decision_tag),
    .decision_hold(decision_hold), .busy(buffer_busy),
    .bx_clk(bx_clk), .bx_rst(rst_bx), .verdict_reset_request(fifo_reset_request[FIFO_CORE_BX]),
    .accept(accept), .accept_sample(accept_sample),
    .accept_latency(accept_latency),
    .driven_valid(driven_valid), .driven_tag(driven_tag), .driven_word(driven_word),
    .dropped_valid(dropped_valid), .dropped_tag(dropped_tag),
    .sys_clk(sys_clk), .sys_rst(rst_sys_unit[0]),
    .queue_valid(queue_valid), .queue_slot(queue_slot), .queue_take(queue_take),
    .release_valid(release_valid), .release_slot(release_slot),
    .jet_addr(jet_addr), .jet_data(jet_data), .map_addr(map_addr), .map_data(map_data),
    .reg_req(ext_req && buffer_select), .reg_we(ext_we), .reg_addr(ext_addr), .reg_wdata(ext_wdata),
    .reg_ack(buffer_ack), .reg_rdata(buffer_rdata), .reg_err(buffer_err)
  );

  // Readout of accepted events
  sys_readout readout (
    .clk(sys_clk), .rst(rst_sys_unit[1]),
    .reg_req(ext_req && readout_select), .reg_we(ext_we), .reg_addr(ext_addr), .reg_wdata(ext_wdata),
    .reg_ack(readout_ack), .reg_rdata(readout_rdata), .reg_err(readout_err),
    .queue_valid(queue_valid), .queue_slot(queue_slot), .queue_take(queue_take),
    .release_valid(release_valid), .release_slot(release_slot),
    .jet_addr(jet_addr), .jet_data(jet_data), .map_addr(map_addr), .map_data(map_data),
    .ro_valid(ro_valid), .ro_data(ro_data), .ro_last(ro_last), .ro_ready(ro_ready),
    .ro_length(ro_length), .ro_host_mac(ro_host_mac), .ro_host_ip(ro_host_ip), .ro_host_port(ro_host_port)
  );

  // Decision output in bx, registered in the I/O cells
  // Take both busy sources across on their own and merge them in bx.
  logic [1:0] busy_sources;
  logic       busy;

  sys_sync_bit #(.WIDTH(2)) busy_sync (.clk(bx_clk), .rst(rst_bx), .d({busy_control, buffer_busy}), .q(busy_sources));

  assign busy = |busy_sources;

  decision_output decisions (
    .core_clk(core_clk), .core_rst(core_branch_rst[CORE_MERGE]),
    .decision_valid(decision_valid), .decision_word(decision_word),
    .decision_stamp(decision_stamp), .decision_stamp_valid(decision_stamp_valid),
    .decision_tag(decision_tag), .decision_hold(decision_hold), .decision_taken(decision_taken),
    .lost_count(decision_lost),
    .bx_clk(bx_clk), .bx_rst(rst_bx), .fifo_reset_request(fifo_reset_request[FIFO_CORE_BX]),
    .bx_count(bx_count), .busy(busy), .decision_port(decision), .late(),
    .accept_latency(accept_latency), .driven_valid(driven_valid), .driven_tag(driven_tag),
    .driven_word(driven_word), .dropped_valid(dropped_valid), .dropped_tag(dropped_tag),
    .reg_req(bx_req), .reg_we(bx_we), .reg_addr(bx_addr), .reg_wdata(bx_wdata),
    .reg_ack(bx_ack), .reg_rdata(bx_rdata), .reg_err(bx_err)
  );

  // MDIO is an input, so it stays released, and MDC idles low
  assign mdc = 1'b0;

  // Flash controller
  sys_flash flash (
    .clk(sys_clk), .rst(rst_sys_unit[2]),
    .reg_req(ext_req && flash_select), .reg_we(ext_we), .reg_addr(ext_addr), .reg_wdata(ext_wdata),
    .reg_ack(flash_ack), .reg_rdata(flash_rdata), .reg_err(flash_err),
    .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wpn(flash_wpn), .flash_holdn(flash_holdn)
  );

endmodule
