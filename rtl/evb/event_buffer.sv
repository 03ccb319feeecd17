// Event buffer

module event_buffer
  import jet_pkg::*;
(
  // core
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    col_valid,
  input  logic [PHI_W-1:0]        col_phi,
  input  logic [LANES*RAW_W-1:0]  col_raw,
  input  logic                    frame_start,
  input  logic [1:0]              frame_slot,
  input  logic [11:0]             frame_bunch,
  input  logic                    list_ready,
  input  logic [1:0]              list_ready_slot,
  input  logic [4*6-1:0]          list_length,
  output logic [1:0]              list_slot,
  output logic [5:0]              list_index,
  input  logic [ET_W+JET_W-1:0]   list_data,
  input  logic [11:0]             list_mult,
  input  logic [LANES-1:0]        list_lane_error,
  input  logic                    list_mismatch,
  input  logic [STAMP_W-1:0]      list_stamp,
  input  logic                    list_stamp_valid,
  input  logic                    list_overflow,
  input  logic                    decision_valid,
  input  logic                    decision_taken,
  output logic [4:0]              decision_tag,
  output logic                    decision_hold,
  output logic                    busy,

  // bx
  input  logic                    bx_clk,
  input  logic                    bx_rst,
  input  logic                    verdict_reset_request,
  input  logic                    accept,
  output logic                    accept_sample,
  input  logic [7:0]              accept_latency,
  input  logic                    driven_valid,
  input  logic [4:0]              driven_tag,
  input  logic [15:0]             driven_word,
  input  logic                    dropped_valid,
  input  logic [4:0]              dropped_tag,

  // sys, towards the readout
  input  logic                    sys_clk,
  input  logic                    sys_rst,
  output logic                    queue_valid,
  output logic [3:0]              queue_slot,
  input  logic                    queue_take,
  input  logic                    release_valid,
  input  logic [3:0]              release_slot,
  input  logic [9:0]              jet_addr,
  output logic [71:0]             jet_data,
  input  logic [13:0]             map_addr,
  output logic [35:0]             map_data,

  // sys register bus, 0x8100 to 0x81FF
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,
  output logic                    reg_err
);

  // handover resets of core and bx, which wait for each other
  logic core_hold, bx_hold;
  logic core_sees_bx, bx_sees_core;

  evb_reset_hold #(.PARTNERS(1)) core_reset (
    .clk          (core_clk),
    .rst          (core_rst),
    .partner_hold (bx_hold),
    .partner_sees (bx_sees_core),
    .hold         (core_hold),
    .sees_partner (core_sees_bx)
  );

  evb_reset_hold #(.PARTNERS(1)) bx_reset (
    .clk          (bx_clk),
    .rst          (bx_rst),
    .partner_hold (core_hold),
    .partner_sees (core_sees_bx),
    .hold         (bx_hold),
    .sees_partner (bx_sees_core)
  );

  // A sys reset leaves a mark in core until core has seen it. The mark is
  // set at once, so that a sys reset while core has no clock, as in a loss
  // of the bunch clock, is still seen when the clock returns. Sys need not
  // wait for the sight, and a core reset does not clear it.
  logic sys_reset_mark, core_sees_sys;

  always_ff @(posedge core_clk or posedge sys_rst) begin
    if (sys_rst)            sys_reset_mark <= 1'b1;
    else if (core_sees_sys) sys_reset_mark <= 1'b0;
  end

  sys_sync_bit mark_crossing (.clk(core_clk), .rst(1'b0), .d(sys_reset_mark), .q(core_sees_sys));

  // status of the handover as sys sees it
  logic sys_sees_core, sys_sees_mark;

  sys_sync_bit #(.WIDTH(2)) status_bits (
    .clk(sys_clk), .rst(sys_rst), .d({sys_reset_mark, core_hold}), .q({sys_sees_mark, sys_sees_core})
  );

  // FIFO resets, from both sides, released in each clock. The verdict request
  // is a sys register that is set while core or bx is requested to reset. The
  // queue and the releases carry slots that sys holds, so only a sys reset
  // clears them.
  logic verdict_write_rst, verdict_read_rst;
  logic handover_core_rst, handover_sys_rst;

  sys_reset_sync verdict_write_reset (.clk(bx_clk),   .reset_request(verdict_reset_request), .rst(verdict_write_rst));
  sys_reset_sync verdict_read_reset  (.clk(core_clk), .reset_request(verdict_reset_request), .rst(verdict_read_rst));
  sys_reset_sync handover_core_reset (.clk(core_clk), .reset_request(sys_rst),      .rst(handover_core_rst));
  sys_reset_sync handover_sys_reset  (.clk(sys_clk),  .reset_request(sys_rst),      .rst(handover_sys_rst));

  // verdicts, bx to core
  logic        verdict_push, verdict_full, verdict_empty, verdict_take;
  logic [20:0] verdict_write_data, verdict_read_data;

  sys_async_fifo #(.WIDTH(21), .DEPTH_LOG2(2)) verdicts (
    .write_clk (bx_clk),   .write_rst (verdict_write_rst),
    .write_enable (verdict_push), .write_data (verdict_write_data), .full (verdict_full),
    .read_clk  (core_clk), .read_rst  (verdict_read_rst),
    .read_enable (verdict_take), .read_data (verdict_read_data), .empty (verdict_empty)
  );

  // readout queue, core to sys
  logic       queue_push, queue_empty;
  logic [3:0] queue_write_data;

  sys_async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) queue (
    .write_clk (core_clk), .write_rst (handover_core_rst),
    .write_enable (queue_push), .write_data (queue_write_data), .full (),
    .read_clk  (sys_clk),  .read_rst  (handover_sys_rst),
    .read_enable (queue_take), .read_data (queue_slot), .empty (queue_empty)
  );

  assign queue_valid = !queue_empty;

  // releases, sys to core
  logic       release_empty, release_take;
  logic [3:0] release_read_data;

  sys_async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) releases (
    .write_clk (sys_clk),  .write_rst (handover_sys_rst),
    .write_enable (release_valid), .write_data (release_slot), .full (),
    .read_clk  (core_clk), .read_rst  (handover_core_rst),
    .read_enable (release_take), .read_data (release_read_data), .empty (release_empty)
  );

  // core side
  logic [4:0]        threshold_core, free_count;
  logic [31:0]       slot_states;
  logic              not_stored, queued, core_error;
  logic [11:0]       map_write;
  logic [9:0]        map_write_address;
  logic [12*36-1:0]  map_write_data;
  logic              jet_write;
  logic [9:0]        jet_write_address;
  logic [71:0]       jet_write_data;

  evb_core core (
    .clk               (core_clk),
    .hold              (core_hold),
    .sees_bx           (core_sees_bx),
    .sees_sys_reset    (core_sees_sys),
    .threshold         (threshold_core),
    .col_valid         (col_valid),
    .col_phi           (col_phi),
    .col_raw           (col_raw),
    .frame_start       (frame_start),
    .frame_slot        (frame_slot),
    .frame_bunch       (frame_bunch),
    .list_ready        (list_ready),
    .list_ready_slot   (list_ready_slot),
    .list_length       (list_length),
    .list_slot         (list_slot),
    .list_index        (list_index),
    .list_data         (list_data),
    .list_mult         (list_mult),
    .list_lane_error   (list_lane_error),
    .list_mismatch     (list_mismatch),
    .list_stamp        (list_stamp),
    .list_stamp_valid  (list_stamp_valid),
    .list_overflow     (list_overflow),
    .decision_valid    (decision_valid),
    .decision_taken    (decision_taken),
    .decision_tag      (decision_tag),
    .decision_hold     (decision_hold),
    .busy              (busy),
    .verdict_empty     (verdict_empty || verdict_read_rst),
    .verdict_data      (verdict_read_data),
    .verdict_take      (verdict_take),
    .queue_reset       (handover_core_rst),
    .queue_push        (queue_push),
    .queue_data        (queue_write_data),
    .release_empty     (release_empty || handover_core_rst),
    .release_data      (release_read_data),
    .release_take      (release_take),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .jet_write         (jet_write),
    .jet_write_address (jet_write_address),
    .jet_write_data    (jet_write_data),
    .free_count        (free_count),
    .slot_states       (slot_states),
    .not_stored        (not_stored),
    .queued            (queued),
    .error             (core_error)
  );

  // bx side
  logic lost, unmatched, bx_error;

  evb_bx bx (
    .clk            (bx_clk),
    .hold           (bx_hold),
    .sees_core      (bx_sees_core),
    .accept         (accept),
    .accept_sample  (accept_sample),
    .accept_latency (accept_latency),
    .driven_valid   (driven_valid),
    .driven_tag     (driven_tag),
    .driven_word    (driven_word),
    .dropped_valid  (dropped_valid),
    .dropped_tag    (dropped_tag),
    .verdict_push   (verdict_push),
    .verdict_data   (verdict_write_data),
    .verdict_full   (verdict_full || verdict_write_rst),
    .lost           (lost),
    .unmatched      (unmatched),
    .overflow       (bx_error)
  );

  // memories
  evb_memory memories (
    .write_clk         (core_clk),
    .map_write         (map_write),
    .map_write_address (map_write_address),
    .map_write_data    (map_write_data),
    .jet_write         (jet_write),
    .jet_write_address (jet_write_address),
    .jet_write_data    (jet_write_data),
    .read_clk          (sys_clk),
    .map_addr          (map_addr),
    .map_data          (map_data),
    .jet_addr          (jet_addr),
    .jet_data          (jet_data)
  );

  // status and counters into sys
  logic [37:0] status_sys;
  logic [31:0] not_stored_gray, lost_gray, unmatched_gray, queued_gray;
  logic [15:0] core_error_gray, bx_error_gray;
  logic [4:0]  threshold_sys;

  evb_publish #(.WIDTH(38), .RESET_VALUE({1'b1, 5'd16, 32'd0})) status_crossing (
    .source_clk (core_clk), .source_rst (core_rst), .source_value ({busy, free_count, slot_states}),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .target_value (status_sys)
  );

  evb_publish #(.WIDTH(5), .RESET_VALUE(5'd6)) threshold_crossing (
    .source_clk (sys_clk),  .source_rst (sys_rst),  .source_value (threshold_sys),
    .target_clk (core_clk), .target_rst (core_rst), .target_value (threshold_core)
  );

  evb_count_crossing not_stored_crossing (
    .source_clk (core_clk), .source_rst (core_rst), .increment (not_stored),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (not_stored_gray)
  );

  evb_count_crossing queued_crossing (
    .source_clk (core_clk), .source_rst (core_rst), .increment (queued),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (queued_gray)
  );

  evb_count_crossing #(.WIDTH(16)) core_error_crossing (
    .source_clk (core_clk), .source_rst (core_rst), .increment (core_error),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (core_error_gray)
  );

  evb_count_crossing lost_crossing (
    .source_clk (bx_clk),   .source_rst (bx_rst),   .increment (lost),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (lost_gray)
  );

  evb_count_crossing unmatched_crossing (
    .source_clk (bx_clk),   .source_rst (bx_rst),   .increment (unmatched),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (unmatched_gray)
  );

  evb_count_crossing #(.WIDTH(16)) bx_error_crossing (
    .source_clk (bx_clk),   .source_rst (bx_rst),   .increment (bx_error),
    .target_clk (sys_clk),  .target_rst (sys_rst),  .gray_count (bx_error_gray)
  );

  // sys side
  evb_sys sys (
    .clk              (sys_clk),
    .rst              (sys_rst),
    .sees_core        (sys_sees_core),
    .sees_mark        (sys_sees_mark),
    .free_count       (status_sys[36:32]),
    .busy             (status_sys[37]),
    .slot_states      (status_sys[31:0]),
    .not_stored_gray  (not_stored_gray),
    .lost_gray        (lost_gray),
    .unmatched_gray   (unmatched_gray),
    .queued_gray      (queued_gray),
    .core_error_gray  (core_error_gray),
    .bx_error_gray    (bx_error_gray),
    .threshold        (threshold_sys),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err)
  );

endmodule
