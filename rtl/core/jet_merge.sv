// Jet merge, scale, sort and trigger

module jet_merge
  import jet_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // jets from the engines
  input  logic [SECTORS-1:0]         jet_valid,
  input  logic [SECTORS*JET_W-1:0]   jet_data,
  input  logic                       frame_done,
  input  logic [1:0]                 done_slot,
  input  logic                       done_overflow,
  input  logic                       done_error,
  input  logic [STAMP_W-1:0]         done_stamp,
  input  logic                       done_stamp_valid,

  // configuration
  input  logic                       jes_write,
  input  logic [ETA_W-1:0]           jes_eta,
  input  logic [JES_W-1:0]           jes_value,
  output logic [JES_W-1:0]           jes_readback,
  input  logic [7:0]                 cond_ht_mode,
  input  logic [8*ET_W-1:0]          cond_threshold,
  input  logic [8*6-1:0]             cond_count,
  input  logic [8*HT_W-1:0]          cond_ht,
  input  logic [ET_W-1:0]            count_threshold,

  // decision entry
  output logic                       decision_valid,
  output logic [14:0]                decision_word,
  output logic [STAMP_W-1:0]         decision_stamp,
  output logic                       decision_stamp_valid,

  // sorted jet list, two cycles from index to data
  output logic                       list_ready,
  output logic [1:0]                 list_ready_slot,
  output logic [4*6-1:0]             list_length,
  input  logic [1:0]                 list_slot,
  input  logic [5:0]                 list_index,
  output logic [ET_W+JET_W-1:0]      list_data,

  // status
  output logic                       overrun
);

  localparam int CAP   = SECTORS * SECTOR_SEED_CAP;
  localparam int ENTRY = ET_W + JET_W;

  // capture a jet group or a frame_done
  localparam int INFO_W = 2 + 1 + 1 + STAMP_W + 1;

  logic                     group_valid, group_done;
  logic [SECTORS-1:0]       group_mask;
  logic [SECTORS*JET_W-1:0] group_data;
  logic [INFO_W-1:0]        group_info, scale_info, product_info, batch_info, insert_info;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_done  <= 1'b0;
      group_mask  <= '0;
    end else begin
      group_valid <= |jet_valid || frame_done;
      group_done  <= frame_done;
      group_mask  <= jet_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|jet_valid)
      group_data <= jet_data;
    if (frame_done)
      group_info <= {done_slot, done_overflow, done_error, done_stamp, done_stamp_valid};
  end

  // Keep the energy scale in distributed RAM, one copy per engine and one
  // for the register bus. A core reset keeps the contents.
  logic [SECTORS*JES_W-1:0] jes_lookup;
  logic [ETA_W-1:0]         lookup_eta [0:SECTORS];

  for (genvar copy = 0; copy <= SECTORS; copy++) begin : g_jes
    logic [JES_W-1:0] jes_ram [0:ETA_ROWS-1];

    initial begin
      for (int eta = 0; eta < ETA_ROWS; eta++)
        jes_ram[eta] = 16'd4096;
    end

    always_ff @(posedge clk)
      if (jes_write)
        jes_ram[jes_eta] <= jes_value;

    if (copy < SECTORS) begin : g_engine
      assign lookup_eta[copy] = group_data[copy*JET_W + JET_ETA_LSB +: ETA_W];
      assign jes_lookup[copy*JES_W +: JES_W] = jes_ram[lookup_eta[copy]];
    end else begin : g_bus
      assign lookup_eta[copy] = jes_eta;
      assign jes_readback = jes_ram[lookup_eta[copy]];
    end
  end

  // look up the scale factor and clamp the cone Et
  logic [SECTORS*JES_W-1:0] factor;
  logic [SECTORS*18-1:0]    clamped;
  logic [SECTORS*JET_W-1:0] scale_data;
  logic [SECTORS-1:0]       scale_mask;
  logic                     scale_valid, scale_done;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++) begin
      logic [CONE_ET_W-1:0] cone;
      cone = group_data[k*JET_W + JET_CONE_LSB +: CONE_ET_W];
      factor[k*JES_W +: JES_W] <= jes_lookup[k*JES_W +: JES_W];
      clamped[k*18 +: 18]      <= (cone > 23'd262143) ? 18'd262143 : cone[17:0];
    end
    scale_data <= group_data;
  end

  // multiply, one multiplier per engine
  logic [SECTORS*34-1:0]    product;
  logic [SECTORS*JET_W-1:0] product_data;
  logic [SECTORS-1:0]       product_mask;
  logic                     product_valid, product_done;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SECTORS; k++)
      product[k*34 +: 34] <= clamped[k*18 +: 18] * factor[k*JES_W +: JES_W];
    product_data <= scale_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scale_valid   <= 1'b0;
      scale_done    <= 1'b0;
      scale_mask    <= '0;
      product_valid <= 1'b0;
      product_done  <= 1'b0;
      product_mask  <= '0;
    end else begin
      scale_valid   <= group_valid;
      scale_done    <= group_done;
      scale_mask    <= group_mask;
      product_valid <= scale_valid;
      product_done  <= scale_done;
      product_mask  <= scale_mask;
    end
  end

  // saturate into the batch, which releases one jet per cycle
  logic [SECTORS*ET_W-1:0]  batch_scaled;
  logic [SECTORS*JET_W-1:0] batch_data;
  logic [SECTORS-1:0]       batch_pending;
  logic                     batch_done;
  logic [SECTORS-1:0]       pick;
  logic                     pick_done;

  // Pick at most every second cycle, because each jet takes the comparators
  // for two cycles and the kept list allows for one jet still on its way to
  // the shift when a frame finishes.
  logic insert_valid, insert_done;

  always_comb begin
    pick = '0;
    for (int k = SECTORS - 1; k >= 0; k--)
      if (batch_pending[k] && !insert_valid) pick = SECTORS'(1) << k;
    pick_done = batch_done && batch_pending == '0 && !insert_valid;
  end

  logic [SECTORS-1:0] remaining;
  logic               done_left;

  assign remaining = batch_pending & ~pick;
  assign done_left = batch_done && !pick_done;

  // Keep one pending record per engine. The engines give their records in
  // any cycle, at most one each every 9 cycles, so a new record joins those
  // still waiting, and it overruns only when its own engine's record is
  // still pending. A frame without records can be done in the engines two
  // cycles after the frame before, while records of that frame still wait
  // here, so its frame_done waits in a register of its own until the frame
  // before is closed. No record can mix in, because it has none.
  logic done_now, done_waiting, done_queued;

  assign done_now    = product_valid && product_done;
  assign done_queued = done_now && (done_left || (pick_done && done_waiting));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      batch_pending <= '0;
      batch_done    <= 1'b0;
      done_waiting  <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      batch_pending <= remaining | (product_valid ? product_mask : '0);
      overrun       <= product_valid && ((product_mask & remaining) != '0 || (done_left && done_waiting && product_done));
      if (done_queued)
        done_waiting <= 1'b1;
      else if (pick_done)
        done_waiting <= 1'b0;
      if (done_now || (pick_done && done_waiting))
        batch_done <= 1'b1;
      else if (pick_done)
        batch_done <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    for (int k = 0; k < SECTORS; k++) begin
      logic [21:0] shifted;
      shifted = product[k*34 + 12 +: 22];
      if (product_valid && product_mask[k]) begin
        batch_scaled[k*ET_W +: ET_W] <= (shifted[21:16] != '0) ? 16'hFFFF : shifted[15:0];
        batch_data[k*JET_W +: JET_W] <= product_data[k*JET_W +: JET_W];
      end
    end

  // carry the frame information with its done marker
  logic [INFO_W-1:0] waiting_info;

  always_ff @(posedge clk) begin
    scale_info   <= group_info;
    product_info <= scale_info;
    if (done_queued)
      waiting_info <= product_info;
    if (pick_done && done_waiting)
      batch_info <= waiting_info;
    else if (done_now && !done_left)
      batch_info <= product_info;
    if (pick_done)
      insert_info <= batch_info;
  end

  logic [1:0]         held_slot;
  logic               held_overflow, held_error, held_stamp_valid;
  logic [STAMP_W-1:0] held_stamp;

  assign {held_slot, held_overflow, held_error, held_stamp, held_stamp_valid} = insert_info;

  // form the key of the picked jet
  logic [KEY_W-1:0]    insert_key, insert_key_inverse;
  logic [ET_W-1:0]     insert_scaled;
  logic [5:0]          insert_index;
  logic [5:0]          arrivals, frame_jets;
  logic [1:0]          fill_buffer, done_buffer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_done  <= 1'b0;
      arrivals     <= '0;
      fill_buffer  <= '0;
    end else begin
      insert_valid <= pick != '0;
      insert_done  <= pick_done;
      if (pick_done) begin
        arrivals    <= '0;
        fill_buffer <= fill_buffer + 2'd1;
      end else if (pick != '0 && arrivals != 6'(CAP)) begin
        arrivals <= arrivals + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_done) begin
      frame_jets  <= arrivals;
      done_buffer <= fill_buffer;
    end
  end

  logic [ET_W-1:0]  picked_scaled;
  logic [JET_W-1:0] picked_data;

  always_comb begin
    picked_scaled = '0;
    picked_data   = '0;
    for (int k = 0; k < SECTORS; k++)
      if (pick[k]) begin
        picked_scaled = batch_scaled[k*ET_W +: ET_W];
        picked_data   = batch_data[k*JET_W +: JET_W];
      end
  end

  // hold the key through both compare cycles
  always_ff @(posedge clk) begin
    insert_scaled <= picked_scaled;
    insert_index  <= arrivals;
    if (pick != '0) begin
      insert_key         <= priority_key(picked_scaled, picked_data[JET_ETA_LSB +: ETA_W],
                                         picked_data[JET_PHI_LSB +: PHI_W]);
      insert_key_inverse <= ~priority_key(picked_scaled, picked_data[JET_ETA_LSB +: ETA_W],
                                          picked_data[JET_PHI_LSB +: PHI_W]);
    end
  end

  // store the records, one 64-entry area per list buffer
  (* ram_style = "block" *) logic [ENTRY-1:0] record_ram [0:255];
  logic [7:0]       read_address;
  logic [ENTRY-1:0] read_word;

  always_ff @(posedge clk) begin
    if (pick != '0 && arrivals != 6'(CAP))
      record_ram[{fill_buffer, arrivals}] <= {picked_scaled, picked_data};
    read_word <= record_ram[read_address];
    list_data <= read_word;
  end

  // Keep the keys in a ring that turns by one entry with each jet, the
  // newest key entering at entry 0, so that an insertion moves only the
  // arrival indices of the list. The comparators sit on the even entries
  // and see the odd ones after the turn, so each jet is compared in two
  // cycles with half the comparators. The rank of a jet is the number of
  // higher keys.
  localparam int PAIRS = CAP / 2;

  logic [CAP-1:0]   ring_valid;
  logic [KEY_W-1:0] ring_key [0:CAP-1];
  logic             second_half, skip_newest;

  always_ff @(posedge clk)
    if (insert_valid) begin
      for (int i = 1; i < CAP; i++)
        ring_key[i] <= ring_key[i-1];
      ring_key[0] <= (insert_index != 6'(CAP)) ? insert_key : ring_key[CAP-1];
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ring_valid  <= '0;
      second_half <= 1'b0;
      skip_newest <= 1'b0;
    end else begin
      second_half <= insert_valid;
      skip_newest <= insert_valid && insert_index != 6'(CAP);
      if (insert_done)
        ring_valid <= '0;
      else if (insert_valid)
        ring_valid <= {ring_valid[CAP-2:0], (insert_index != 6'(CAP)) || ring_valid[CAP-1]};
    end
  end

  // Compare as the carry of key + ~insert_key, which is set when the entry
  // is higher. The inverse is registered once, so the carry chains need no
  // inverter per bit. In the second cycle entry 0 holds the new key itself.
  logic [PAIRS-1:0] above;

  always_ff @(posedge clk)
    for (int c = 0; c < PAIRS; c++) begin
      logic [KEY_W:0] total;
      total = {1'b0, ring_key[2*c]} + {1'b0, insert_key_inverse};
      above[c] <= ring_valid[2*c] && total[KEY_W] && !(c == 0 && skip_newest);
    end

  // Count the first half, then the second half on top of it. Each group of
  // four is counted in one LUT level and the seven counts are added as a
  // tree, because a chain of adds was too slow for one cycle.
  logic [4:0] first_count;
  logic [5:0] rank_count, slot_rank;
  logic       count_valid, shift_valid;
  logic [5:0] second_index, count_index, shift_index;
  (* keep *) logic [2:0] quad_count [0:PAIRS/4-1];
  (* keep *) logic [5:0] pair_sum [0:3];
  (* keep *) logic [5:0] four_sum [0:1];

  always_comb begin
    for (int q = 0; q < PAIRS / 4; q++) begin
      logic a, b, c, d;
      {d, c, b, a} = above[4*q +: 4];
      quad_count[q] = {a & b & c & d, (a & b) ^ (c & d) ^ ((a ^ b) & (c ^ d)), a ^ b ^ c ^ d};
    end
    pair_sum[0] = 6'(quad_count[0]) + 6'(quad_count[1]);
    pair_sum[1] = 6'(quad_count[2]) + 6'(quad_count[3]);
    pair_sum[2] = 6'(quad_count[4]) + 6'(quad_count[5]);
    pair_sum[3] = 6'(quad_count[6]) + (count_valid ? 6'(first_count) : 6'd0);
    four_sum[0] = pair_sum[0] + pair_sum[1];
    four_sum[1] = pair_sum[2] + pair_sum[3];
    rank_count  = four_sum[0] + four_sum[1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      count_valid <= second_half;
      shift_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_count  <= 5'(rank_count);
    slot_rank    <= rank_count;
    second_index <= insert_index;
    count_index  <= second_index;
    shift_index  <= count_index;
  end

  // Open the slot at the rank and shift the entries below it, highest key in
  // entry 0. The rank is decoded in two halves of three bits, kept apart so
  // that synthesis does not chain the 56 compares.
  logic [5:0] sort_index [0:CAP-1];
  (* keep *) logic [7:0] high_below, high_equal, low_within, low_equal;
  (* keep *) logic [CAP-1:0] opens, takes;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      high_below[k] = slot_rank[5:3] < 3'(k);
      high_equal[k] = slot_rank[5:3] == 3'(k);
      low_within[k] = slot_rank[2:0] <= 3'(k);
      low_equal[k]  = slot_rank[2:0] == 3'(k);
    end
    for (int i = 0; i < CAP; i++) begin
      opens[i] = high_below[i/8] || (high_equal[i/8] && low_within[i%8]);
      takes[i] = high_equal[i/8] && low_equal[i%8];
    end
  end

  always_ff @(posedge clk)
    if (shift_valid)
      for (int i = 0; i < CAP; i++)
        if (opens[i]) begin
          if (takes[i])
            sort_index[i] <= shift_index;
          else
            sort_index[i] <= sort_index[(i == 0) ? 0 : i-1];
        end

  // update the trigger sums once per jet
  logic [5:0]      cond_hits [0:7];
  logic [HT_W-1:0] cond_sum  [0:7];
  logic [5:0]      counted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        cond_hits[c] <= '0;
        cond_sum[c]  <= '0;
      end
      counted <= '0;
    end else if (insert_done) begin
      for (int c = 0; c < 8; c++) begin
        cond_hits[c] <= '0;
        cond_sum[c]  <= '0;
      end
      counted <= '0;
    end else if (insert_valid) begin
      for (int c = 0; c < 8; c++)
        if (insert_scaled >= cond_threshold[c*ET_W +: ET_W]) begin
          cond_hits[c] <= cond_hits[c] + 6'd1;
          cond_sum[c]  <= cond_sum[c] + HT_W'(insert_scaled);
        end
      if (insert_scaled >= count_threshold)
        counted <= counted + 6'd1;
    end
  end

  // decide the frame once its last jet is sorted
  logic [7:0] fired;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (cond_ht_mode[c])
        fired[c] = cond_sum[c] >= cond_ht[c*HT_W +: HT_W] && cond_sum[c] != '0;
      else
        fired[c] = cond_count[c*6 +: 6] != '0 && cond_hits[c] >= cond_count[c*6 +: 6];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decision_valid <= 1'b0;
      list_ready     <= 1'b0;
    end else begin
      decision_valid <= insert_done;
      list_ready     <= insert_done;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_done) begin
      decision_word[DEC_VALID]                <= 1'b1;
      decision_word[DEC_TRIG_LSB +: 8]        <= fired;
      decision_word[DEC_COUNT_LSB +: 4]       <= (counted > 6'd15) ? 4'd15 : counted[3:0];
      decision_word[DEC_OVERFLOW]             <= held_overflow;
      decision_word[DEC_ERROR]                <= held_error;
      decision_stamp                          <= held_stamp;
      decision_stamp_valid                    <= held_stamp_valid;
      list_ready_slot                         <= held_slot;
    end
  end

  // Keep each finished order until its buffer comes round again. The last
  // jet of a frame can still be on its way to the shift when the order is
  // kept, so its rank and index are kept beside it and applied on the read.
  // The late rank and index are flip-flops, because the rank count into the
  // write port of distributed RAM was the slowest path of the unit.
  logic [5:0] list_order [0:3][0:CAP-1];
  logic [1:0] slot_buffer [0:3];
  logic [3:0] late_valid;
  (* ram_style = "logic" *) logic [5:0] late_rank  [0:3];
  (* ram_style = "logic" *) logic [5:0] late_index [0:3];

  always_ff @(posedge clk) begin
    if (insert_done) begin
      for (int i = 0; i < CAP; i++)
        list_order[done_buffer][i] <= sort_index[i];
      for (int f = 0; f < 4; f++)
        if (held_slot == 2'(f))
          list_length[f*6 +: 6] <= frame_jets;
      slot_buffer[held_slot]  <= done_buffer;
      late_valid[done_buffer] <= count_valid || shift_valid;
      late_rank[done_buffer]  <= count_valid ? rank_count : slot_rank;
      late_index[done_buffer] <= count_valid ? count_index : shift_index;
    end
  end

  // Read the list of one frame slot in sorted order. Entries above the late
  // rank come from one entry further up, taken from a third mux on the odd
  // entries, so the rank compare runs beside the muxes and not ahead of them.
  logic [1:0] read_buffer;
  logic [5:0] read_rank, read_order;
  logic [4:0] read_pair;
  logic [5:0] read_even, read_odd, read_before;
  logic       read_late, read_below;

  always_comb begin
    read_buffer = slot_buffer[list_slot];
    read_rank   = (list_index < 6'(CAP)) ? list_index : 6'd0;
    read_pair   = read_rank[5:1];
    read_late   = late_valid[read_buffer] && read_rank == late_rank[read_buffer];
    read_below  = late_valid[read_buffer] && read_rank > late_rank[read_buffer];
    read_even   = '0;
    read_odd    = '0;
    read_before = '0;
    for (int k = 0; k < CAP / 2; k++)
      if (read_pair == 5'(k)) begin
        read_even   = list_order[read_buffer][2*k];
        read_odd    = list_order[read_buffer][2*k + 1];
        read_before = list_order[read_buffer][(k == 0) ? 0 : 2*k - 1];
      end
    if (read_late)
      read_order = late_index[read_buffer];
    else if (read_below)
      read_order = read_rank[0] ? read_even : read_before;
    else
      read_order = read_rank[0] ? read_odd : read_even;
  end

  assign read_address = {read_buffer, read_order};

endmodule
