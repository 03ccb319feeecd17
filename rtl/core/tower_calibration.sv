// Tower calibration

module tower_calibration
  import jet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // deskewed slots
  input  logic                       slot_valid,
  input  logic [6:0]                 slot,
  input  logic [LANES*RAW_W-1:0]     slot_word,
  input  logic [LANES-1:0]           status_lane_error,
  input  logic                       status_mismatch,
  input  logic [STAMP_W-1:0]         status_stamp,
  input  logic                       status_stamp_valid,

  // column stream, with copies of col_valid for the engines and the finder
  output logic                       col_valid,
  output logic [SECTORS-1:0]         engine_col_valid,
  output logic                       finder_col_valid,
  output logic [PHI_W-1:0]           col_phi,
  output logic [LANES*ET_W-1:0]      col_et,
  output logic [LANES*RAW_W-1:0]     col_raw,
  output logic                       frame_start,
  output logic [1:0]                 frame_slot,
  output logic [11:0]                frame_bunch,
  output logic                       frame_end,
  output logic [11:0]                frame_mult,
  output logic [LANES-1:0]           frame_lane_error,
  output logic [STAMP_W-1:0]         frame_stamp,
  output logic                       frame_stamp_valid,
  output logic                       frame_mismatch,

  // table access from the register bus
  input  logic                       table_req,
  input  logic                       table_we,
  input  logic [11:0]                table_addr,
  input  logic [CAL_W-1:0]           table_wdata,
  output logic                       table_ack,
  output logic                       table_err,
  output logic [CAL_W-1:0]           table_rdata,

  // buffer control
  input  logic                       switch_request,
  output logic                       active_buffer,
  output logic                       switch_pending
);

  localparam int PAIRS       = LANES / 2;
  localparam int LANE_GROUPS = 8;
  localparam int GROUP_LANES = LANES / LANE_GROUPS;

  // register a valid slot
  logic                   in_valid;
  logic [6:0]             in_slot;
  logic [LANES*RAW_W-1:0] in_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= slot_valid;
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      in_slot <= slot;
      in_word <= slot_word;
    end
  end

  // classify the slot
  logic frame_open;
  logic is_bunch, is_tower, is_mult, is_crc;
  logic [5:0] tower;

  assign is_bunch = in_valid && in_slot == 7'(SLOT_BUNCH);
  assign is_tower = in_valid && frame_open && in_slot >= 7'(SLOT_TOWER0) && in_slot < 7'(SLOT_MULT);
  assign is_mult  = in_valid && frame_open && in_slot == 7'(SLOT_MULT);
  assign is_crc   = in_valid && frame_open && in_slot == 7'(SLOT_CRC);
  assign tower    = 6'(in_slot - 7'(SLOT_TOWER0));

  // OR the lanes for the words that every lane repeats. A lane that is down
  // sends zeros.
  logic [RAW_W-1:0] word_or;

  always_comb begin
    word_or = '0;
    for (int lane = 0; lane < LANES; lane++)
      word_or = word_or | in_word[lane*RAW_W +: RAW_W];
  end

  // start the frame and switch the buffer
  logic [1:0] next_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_open     <= 1'b0;
      frame_start    <= 1'b0;
      frame_slot     <= 2'd0;
      next_slot      <= 2'd0;
      frame_bunch    <= '0;
      switch_pending <= 1'b0;
    end else begin
      frame_start <= is_bunch;

      if (is_bunch) begin
        frame_open  <= 1'b1;
        frame_slot  <= next_slot;
        next_slot   <= next_slot + 2'd1;
        frame_bunch <= word_or;
      end else if (is_crc) begin
        frame_open  <= 1'b0;
      end

      // A request in the frame_start cycle applies to that frame. The first
      // tower of the frame is read two cycles later at the earliest.
      if (frame_start)         switch_pending <= 1'b0;
      else if (switch_request) switch_pending <= 1'b1;
    end
  end

  // Keep the active buffer through a core reset
  // It is buffer 0 only after configuration, so that neither a core reset nor a loss of the
  // bunch clock switches the tables. A switch still pending at a reset is dropped.
  /* verilator lint_off PROCASSINIT */
  logic buffer_select = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (frame_start)
      buffer_select <= buffer_select ^ (switch_pending | switch_request);

  assign active_buffer = buffer_select;

  // hold a host access until a cycle without a tower read
  logic                host_pending, host_we;
  logic [11:0]         host_addr;
  logic [CAL_W-1:0]    host_wdata;
  logic                host_grant, host_write, host_reject;
  logic                host_read_done, host_read_group;

  assign host_grant  = host_pending && !is_tower;
  assign host_reject = host_we && (host_addr[11] == active_buffer || switch_pending);
  assign host_write  = host_grant && host_we && !host_reject;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      host_pending    <= 1'b0;
      host_we         <= 1'b0;
      host_read_done  <= 1'b0;
      host_read_group <= 1'b0;
      table_ack      <= 1'b0;
      table_err      <= 1'b0;
    end else begin
      table_ack      <= 1'b0;
      table_err      <= 1'b0;
      host_read_done <= 1'b0;

      if (table_req) begin
        host_pending <= 1'b1;
        host_we      <= table_we;
      end else if (host_grant) begin
        host_pending <= 1'b0;
      end

      // answer a write at once, a read when the data is through the mux
      if (host_grant && host_we) begin
        table_ack <= 1'b1;
        table_err <= host_reject;
      end
      host_read_done  <= host_grant && !host_we;
      host_read_group <= host_read_done;
      if (host_read_group)
        table_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_req) begin
      host_addr  <= table_addr;
      host_wdata <= table_wdata;
    end
  end

  // keep the tables, one RAM per lane pair with both buffers of both lanes
  logic [PAIRS*CAL_W-1:0] entry_even, entry_odd;
  logic [PAIRS*CAL_W-1:0] port_a_data;
  logic [3:0]             host_pair;

  assign host_pair = host_addr[10:7];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_table
    (* ram_style = "block" *) logic [CAL_W-1:0] table_ram [0:255];
    logic [7:0] addr_a, addr_b;
    logic       write_a;

    // match the device, whose block RAM is zero after configuration
    initial begin
      for (int i = 0; i < 256; i++)
        table_ram[i] = '0;
    end

    assign addr_a  = is_tower ? {1'b0, active_buffer, tower}
                              : {host_addr[6], host_addr[11], host_addr[5:0]};
    assign addr_b  = {1'b1, active_buffer, tower};
    assign write_a = host_write && host_pair == 4'(pair);

    always_ff @(posedge clk) begin
      if (write_a)
        table_ram[addr_a] <= host_wdata;
      port_a_data[pair*CAL_W +: CAL_W] <= table_ram[addr_a];
    end

    always_ff @(posedge clk)
      entry_odd[pair*CAL_W +: CAL_W] <= table_ram[addr_b];

    assign entry_even[pair*CAL_W +: CAL_W] = port_a_data[pair*CAL_W +: CAL_W];
  end

  // Return read data through two register stages. The RAM output has a long
  // clock-to-out, so a 16-way mux after it does not fit in one cycle.
  logic [3:0]         read_pair;
  logic [4*CAL_W-1:0] read_group;

  always_ff @(posedge clk) begin
    if (host_grant)
      read_pair <= host_pair;
    if (host_read_done)
      for (int group = 0; group < 4; group++)
        for (int pair = 0; pair < 4; pair++)
          if (read_pair[1:0] == 2'(pair))
            read_group[group*CAL_W +: CAL_W] <= port_a_data[(4*group + pair)*CAL_W +: CAL_W];
    if (host_read_group)
      for (int group = 0; group < 4; group++)
        if (read_pair[3:2] == 2'(group))
          table_rdata <= read_group[group*CAL_W +: CAL_W];
  end

  // Delay the valids. The first and third stages load the table entries and
  // the raw words of every lane, so each group of four lanes has its own
  // copy of them, and the engines and the finder have their own copies of
  // col_valid. The keep attribute stops synthesis from merging the copies.
  logic [2:0]             tower_pipe;
  logic [2:0]             end_pipe;
  logic [5:0]             phi_pipe [1:3];
  logic [LANE_GROUPS-1:0] entry_load;
  logic [LANE_GROUPS-1:0] raw_load;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tower_pipe <= '0;
      end_pipe   <= '0;
      frame_end  <= 1'b0;
    end else begin
      tower_pipe <= {tower_pipe[1:0], is_tower};
      end_pipe   <= {end_pipe[1:0], is_crc};
      frame_end  <= end_pipe[2];
    end
  end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) col_valid <= 1'b0;
    else     col_valid <= tower_pipe[2];

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group_valid
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) entry_load[group] <= 1'b0;
      else     entry_load[group] <= is_tower;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) raw_load[group] <= 1'b0;
      else     raw_load[group] <= tower_pipe[1];
  end

  for (genvar engine = 0; engine < SECTORS; engine++) begin : g_engine_valid
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) engine_col_valid[engine] <= 1'b0;
      else     engine_col_valid[engine] <= tower_pipe[2];
  end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) finder_col_valid <= 1'b0;
    else     finder_col_valid <= tower_pipe[2];

  always_ff @(posedge clk) begin
    phi_pipe[1] <= tower;
    phi_pipe[2] <= phi_pipe[1];
    phi_pipe[3] <= phi_pipe[2];
    col_phi     <= phi_pipe[3];
  end

  // register the table entries
  logic [LANES*CAL_W-1:0] entry;
  logic [LANES*RAW_W-1:0] raw_hold;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (entry_load[lane / GROUP_LANES]) begin
        entry[lane*CAL_W +: CAL_W] <= lane[0] ? entry_odd[(lane/2)*CAL_W +: CAL_W]
                                              : entry_even[(lane/2)*CAL_W +: CAL_W];
        raw_hold[lane*RAW_W +: RAW_W] <= in_word[lane*RAW_W +: RAW_W];
      end
  end

  // subtract the pedestal and apply the mask
  logic [LANES*RAW_W-1:0] above;
  logic [LANES*9-1:0]     gain;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [CAL_W-1:0] cal;
      logic [RAW_W-1:0] raw;
      cal = entry[lane*CAL_W +: CAL_W];
      raw = raw_hold[lane*RAW_W +: RAW_W];
      if (cal[17] || raw <= RAW_W'(cal[7:0]))
        above[lane*RAW_W +: RAW_W] <= '0;
      else
        above[lane*RAW_W +: RAW_W] <= raw - RAW_W'(cal[7:0]);
      gain[lane*9 +: 9] <= cal[16:8];
    end
  end

  // multiply by the gain, one multiplier per lane
  logic [LANES*21-1:0] product;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      product[lane*21 +: 21] <= above[lane*RAW_W +: RAW_W] * gain[lane*9 +: 9];
  end

  // drop the five fraction bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      col_et[lane*ET_W +: ET_W] = product[lane*21 + 5 +: ET_W];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (raw_load[lane / GROUP_LANES])
        col_raw[lane*RAW_W +: RAW_W] <= raw_hold[lane*RAW_W +: RAW_W];
  end

  // hold the frame end information
  always_ff @(posedge clk) begin
    if (is_mult)
      frame_mult <= word_or;
    if (is_crc) begin
      frame_lane_error  <= status_lane_error;
      frame_mismatch    <= status_mismatch;
      frame_stamp       <= status_stamp;
      frame_stamp_valid <= status_stamp_valid;
    end
  end

endmodule
