// Sixteen lane receivers of one side

module lane_side
  import jet_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic              sclk,
  input  logic              sclk_rst,
  input  logic              fifo_reset_request,
  input  logic              eclk,
  input  logic [15:0]       lane_pad,

  input  logic              strobe,
  input  logic              strobe_quarter,
  input  logic [11:0]       bx_count,
  output logic              transfer_done,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic              reg_err,

  input  logic              core_clk,
  input  logic              core_rst,
  input  logic [15:0]       fifo_read,
  output logic [15:0]       fifo_valid,
  output logic [15:0]       fifo_more,
  output logic [16*LANE_ENTRY_W-1:0] fifo_data,
  output logic [15:0]       lane_up
);

  localparam logic [7:0] PAGE = 8'h40 + 8'(SIDE);

  // Replicate the side's reset in registered branches, one per four lanes
  // and one for the transfer, trainer and registers, because one net to
  // every register of the side took longer than an sclk period. Every branch
  // releases two sclk cycles after sclk_rst.
  logic [4:0] branch_rst;
  logic       control_rst;

  sys_reset_tree #(.BRANCHES(5)) side_tree (.clk(sclk), .rst(sclk_rst), .branch_rst(branch_rst));

  assign control_rst = branch_rst[4];

  // Reset both sides of the lane FIFOs at once, one pair of synchronizers
  // per four lanes. The request is a sys register that is set while this side
  // or core is requested to reset.
  logic [3:0] fifo_write_rst, fifo_read_rst;

  for (genvar g = 0; g < 4; g++) begin : fifo_reset
    sys_reset_sync #(.STAGES(2)) write_side (.clk(sclk),     .reset_request(fifo_reset_request), .rst(fifo_write_rst[g]));
    sys_reset_sync #(.STAGES(2)) read_side  (.clk(core_clk), .reset_request(fifo_reset_request), .rst(fifo_read_rst[g]));
  end

  // Configuration registers
  /* verilator lint_off PROCASSINIT */
  logic [15:0] enable_mask = 16'hFFFF;
  logic [7:0]  frames_per_tap = 8'd16;
  logic [6:0]  scan_step = 7'd1;
  /* verilator lint_on PROCASSINIT */
  logic [15:0] retrain_pulse;

  // Transfer the crossing count into this side
  logic [1:0]  word_phase;
  logic [15:0] bit_time;
  logic [3:0]  edge_position;
  logic [7:0]  reruns;

  crossing_transfer transfer (
    .clk(sclk),
    .rst(control_rst),
    .strobe(strobe),
    .strobe_quarter(strobe_quarter),
    .bx_count(bx_count),
    .word_phase(word_phase),
    .bit_time(bit_time),
    .done(transfer_done),
    .edge_position(edge_position),
    .reruns(reruns)
  );

  // Train the lanes of the side one visit at a time
  logic [15:0] found, corrupt, crc_error, missed, flag_clear, lane_write;
  logic [2:0]  train_state;
  logic [6:0]  train_tap;
  logic        train_tracking, train_writing, train_load, train_move, train_down;
  logic        status_read, status_fresh;
  logic [3:0]  status_lane;
  logic [2:0]  status_state;
  logic [6:0]  status_tap, status_first, status_last;
  logic [15:0] status_crc_errors, status_frames, status_losses, status_retrains, status_missed;
  logic        status_windowed;

  lane_trainer trainer (
    .clk(sclk),
    .rst(control_rst),
    .enable(enable_mask),
    .retrain(retrain_pulse),
    .frames_per_tap(frames_per_tap),
    .scan_step(scan_step),
    .found(found),
    .corrupt(corrupt),
    .crc_error(crc_error),
    .missed(missed),
    .flag_clear(flag_clear),
    .lane_write(lane_write),
    .lane_state(train_state),
    .lane_tap(train_tap),
    .lane_tracking(train_tracking),
    .lane_writing(train_writing),
    .lane_load(train_load),
    .lane_move(train_move),
    .lane_down(train_down),
    .status_read(status_read),
    .status_lane(status_lane),
    .status_fresh(status_fresh),
    .status_state(status_state),
    .status_tap(status_tap),
    .status_first(status_first),
    .status_last(status_last),
    .status_crc_errors(status_crc_errors),
    .status_frames(status_frames),
    .status_losses(status_losses),
    .status_retrains(status_retrains),
    .status_missed(status_missed),
    .status_windowed(status_windowed)
  );

  // Receive each lane into its FIFO
  logic [15:0] up, overflow;
  logic [3:0]  slip [16];

  for (genvar i = 0; i < 16; i++) begin : lane
    logic        write;
    logic [LANE_ENTRY_W-1:0] write_data;

    lane_rx receiver (
      .clk(sclk),
      .rst(branch_rst[i / 4]),
      .eclk(eclk),
      .pad(lane_pad[i]),
      .word_phase(word_phase),
      .bit_time(bit_time),
      .transfer_done(transfer_done),
      .enable(enable_mask[i]),
      .retrain(retrain_pulse[i]),
      .train_write(lane_write[i]),
      .train_state(train_state),
      .train_tap(train_tap),
      .train_tracking(train_tracking),
      .train_writing(train_writing),
      .train_load(train_load),
      .train_move(train_move),
      .train_down(train_down),
      .flag_clear(flag_clear[i]),
      .found_flag(found[i]),
      .corrupt_flag(corrupt[i]),
      .crc_flag(crc_error[i]),
      .missed_flag(missed[i]),
      .fifo_write(write),
      .fifo_data(write_data),
      .up(up[i]),
      .slip(slip[i])
    );

    lane_fifo #(
      .WIDTH(LANE_ENTRY_W)
    ) fifo (
      .write_clk(sclk),
      .write_rst(fifo_write_rst[i / 4]),
      .write(write),
      .write_data(write_data),
      .overflow(overflow[i]),
      .read_clk(core_clk),
      .read_rst(fifo_read_rst[i / 4]),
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

  // Answer register accesses in three cycles: lane, word, answer
  logic        request_1, request_2, write_1, write_2;
  logic [15:0] address_1, address_2;
  logic [31:0] value_1, value_2;
  logic [2:0]  held_state;
  logic [3:0]  held_slip;
  logic [6:0]  held_tap, held_first, held_last;
  logic        held_windowed;
  logic [15:0] held_crc_errors, held_frames, held_losses, held_retrains, held_missed;
  logic [31:0] lane_status [4], lane_monitor [4];
  logic [31:0] read_value;
  logic        known;
  logic [7:0]  offset;
  logic [7:0]  window_width;

  assign offset = address_2[7:0];

  // Form the window width from the held record, one cycle after the RAM read
  assign window_width = held_windowed ? 8'(held_last - held_first) + 8'd1 : 8'd0;

  assign lane_status[0]  = {1'b0, held_state, held_slip, 1'b0, held_last, 1'b0, held_first, 1'b0, held_tap};
  assign lane_status[1]  = {16'd0, held_crc_errors};
  assign lane_status[2]  = {16'd0, held_frames};
  assign lane_status[3]  = {16'd0, held_losses};
  assign lane_monitor[0] = {16'd0, held_retrains};
  assign lane_monitor[1] = {16'd0, held_missed};
  assign lane_monitor[2] = {12'd0, held_slip, 1'b0, held_tap, window_width};
  assign lane_monitor[3] = 32'd0;

  assign status_read = request_1;

  always_comb begin
    known      = address_2[15:8] == PAGE;
    read_value = 32'd0;
    case (offset)
      8'h00: read_value = {16'd0, enable_mask};
      8'h01: read_value = 32'd0;
      8'h02: read_value = {24'd0, frames_per_tap};
      8'h03: read_value = {25'd0, scan_step};
      8'h04: read_value = {16'd0, reruns, edge_position, 3'd0, transfer_done};
      8'h05: read_value = {16'd0, up};
      8'h06: read_value = {16'd0, overflow};
      default: begin
        if (offset >= 8'h10 && offset < 8'h50)                          read_value = lane_status[offset[1:0]];
        else if (offset >= 8'h50 && offset < 8'h90 && offset[1:0] != 2'd3) read_value = lane_monitor[offset[1:0]];
        else                                                            known = 1'b0;
      end
    endcase
  end

  // Lane n has its four status words at 0x10 + 4n and its three monitor
  // words at 0x50 + 4n, so the lane is the word address less 4, modulo 16.
  // Take it from the request, to keep the subtract off the trainer RAM read.
  always_ff @(posedge sclk or posedge control_rst) begin
    if (control_rst) begin
      request_1   <= 1'b0;
      request_2   <= 1'b0;
      write_1     <= 1'b0;
      write_2     <= 1'b0;
      address_1   <= 16'd0;
      address_2   <= 16'd0;
      status_lane <= 4'd0;
      value_1     <= 32'd0;
      value_2     <= 32'd0;
    end else begin
      request_1 <= reg_req;
      request_2 <= request_1;
      if (reg_req) begin
        write_1     <= reg_we;
        address_1   <= reg_addr;
        value_1     <= reg_wdata;
        status_lane <= 4'(reg_addr[7:2] - 6'd4);
      end
      if (request_1) begin
        write_2      <= write_1;
        address_2    <= address_1;
        value_2      <= value_1;
      end
    end
  end

  // Decode setting writes a cycle early to keep the address compare off the
  // enables of the setting registers
  logic [3:0] setting_write;

  always_ff @(posedge sclk or posedge control_rst) begin
    if (control_rst) setting_write <= 4'd0;
    else
      for (int k = 0; k < 4; k++)
        setting_write[k] <= request_1 && write_1 && address_1[15:8] == PAGE && address_1[7:0] == 8'(k);
  end

  // Hold the record of the addressed lane as it leaves the RAM, and pick
  // the word in the answer cycle, to keep the RAM read short. A lane the
  // trainer has not visited since reset reads as zero.
  always_ff @(posedge sclk) begin
    if (request_1) begin
      if (status_fresh) begin
        {held_state, held_slip, held_tap, held_first, held_last, held_windowed} <= '0;
        {held_crc_errors, held_frames, held_losses, held_retrains, held_missed} <= '0;
      end else begin
        held_state      <= status_state;
        held_slip       <= slip[status_lane];
        held_tap        <= status_tap;
        held_first      <= status_first;
        held_last       <= status_last;
        held_windowed   <= status_windowed;
        held_crc_errors <= status_crc_errors;
        held_frames     <= status_frames;
        held_losses     <= status_losses;
        held_retrains   <= status_retrains;
        held_missed     <= status_missed;
      end
    end
  end

  // Keep the lane settings through a reset of the side
  // They take their reset values only at configuration, so that neither a side reset nor a
  // loss of the bunch clock changes them. The write decode is cleared by the reset.
  always_ff @(posedge sclk) begin
    if (setting_write[0]) enable_mask    <= value_2[15:0];
    if (setting_write[2]) frames_per_tap <= value_2[7:0];
    if (setting_write[3]) scan_step      <= value_2[6:0];
  end

  always_ff @(posedge sclk or posedge control_rst) begin
    if (control_rst) begin
      retrain_pulse  <= 16'd0;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      reg_rdata      <= 32'd0;
    end else begin
      retrain_pulse <= 16'd0;
      reg_ack       <= request_2;
      reg_err       <= 1'b0;
      reg_rdata     <= 32'd0;
      if (request_2) begin
        if (!known || (write_2 && offset > 8'h03)) reg_err   <= 1'b1;
        else if (!write_2)                         reg_rdata <= read_value;
      end
      if (setting_write[1]) retrain_pulse <= value_2[15:0];
    end
  end

endmodule
