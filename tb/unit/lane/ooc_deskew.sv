// Deskew with its lane FIFOs, for out-of-context timing

module ooc_deskew
  import jet_pkg::*;
(
  input  logic                   sclk_l,
  input  logic                   sclk_r,
  input  logic                   sclk_l_rst,
  input  logic                   sclk_r_rst,
  input  logic [LANES-1:0]       write,
  input  logic [LANES*LANE_ENTRY_W-1:0] write_data,
  input  logic [LANES-1:0]       up,
  output logic [LANES-1:0]       overflow,

  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   latency_clear,
  output logic                   slot_valid,
  output logic [6:0]             slot,
  output logic [LANES*RAW_W-1:0] slot_word,
  output logic [LANES-1:0]       status_lane_error,
  output logic                   status_mismatch,
  output logic [STAMP_W-1:0]     status_stamp,
  output logic                   status_stamp_valid,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_err
);

  logic [LANES-1:0]    fifo_read, fifo_valid, fifo_more, lane_up;
  logic [LANES*LANE_ENTRY_W-1:0] fifo_data;

  // Lanes 0 to 15 on the left sclk, 16 to 31 on the right
  for (genvar i = 0; i < LANES; i++) begin : lane
    lane_fifo #(
      .WIDTH(LANE_ENTRY_W)
    ) fifo (
      .write_clk(i < 16 ? sclk_l : sclk_r),
      .write_rst(i < 16 ? sclk_l_rst : sclk_r_rst),
      .write(write[i]),
      .write_data(write_data[i*LANE_ENTRY_W +: LANE_ENTRY_W]),
      .overflow(overflow[i]),
      .read_clk(core_clk),
      .read_rst(core_rst),
      .read(fifo_read[i]),
      .valid(fifo_valid[i]),
      .more(fifo_more[i]),
      .read_data(fifo_data[i*LANE_ENTRY_W +: LANE_ENTRY_W])
    );

    sys_sync_bit up_sync (
      .clk(core_clk),
      .rst(core_rst),
      .d(up[i]),
      .q(lane_up[i])
    );
  end

  deskew deskew (
    .clk(core_clk),
    .rst(core_rst),
    .latency_clear(latency_clear),
    .lane_up(lane_up),
    .fifo_valid(fifo_valid),
    .fifo_more(fifo_more),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .slot_valid(slot_valid),
    .slot(slot),
    .slot_word(slot_word),
    .status_lane_error(status_lane_error),
    .status_mismatch(status_mismatch),
    .status_stamp(status_stamp),
    .status_stamp_valid(status_stamp_valid),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

endmodule
