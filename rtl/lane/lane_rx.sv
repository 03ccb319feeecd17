// Lane receiver

module lane_rx
  import jet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        eclk,
  input  logic        pad,
  input  logic [1:0]  word_phase,
  input  logic [15:0] bit_time,
  input  logic        transfer_done,

  input  logic        enable,
  input  logic        retrain,

  input  logic        train_write,
  input  logic [2:0]  train_state,
  input  logic [6:0]  train_tap,
  input  logic        train_tracking,
  input  logic        train_writing,
  input  logic        train_load,
  input  logic        train_move,
  input  logic        train_down,

  input  logic        flag_clear,
  output logic        found_flag,
  output logic        corrupt_flag,
  output logic        crc_flag,
  output logic        missed_flag,

  output logic        fifo_write,
  output logic [LANE_ENTRY_W-1:0] fifo_data,

  output logic        up,
  output logic [3:0]  slip
);

  // Hold the state the trainer gave this lane
  // The lane is up in state 6. The flag is a register of its own, because core
  // takes it through a synchronizer. The state itself is kept for the testbench.
  logic [2:0] state_code;
  logic [6:0] tap;
  logic       tracking, writing, delay_keep, delay_move, delay_down;
  logic       stop, stop_wait, restarted;

  // Stop a lane in the cycle its retrain bit is written or its enable bit is
  // cleared, and keep it stopped until the trainer gives it a state that does
  // not track. The trainer visits each lane only once in 16 cycles, and lanes
  // that stop one after the other stall the deskew once each.
  assign stop      = retrain || !enable;
  assign restarted = train_write && !train_tracking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_code <= 3'd0;
      up         <= 1'b0;
      tap        <= 7'd0;
      tracking   <= 1'b0;
      writing    <= 1'b0;
      delay_keep <= 1'b0;
      delay_move <= 1'b0;
      delay_down <= 1'b0;
      stop_wait  <= 1'b0;
    end else begin
      delay_move <= train_write && train_move;
      if (train_write) begin
        state_code <= train_state;
        up         <= train_state == 3'd6;
        tap        <= train_tap;
        tracking   <= train_tracking;
        writing    <= train_writing;
        delay_keep <= !train_load;
        if (train_move) delay_down <= train_down;
      end

      if (stop)           stop_wait <= 1'b1;
      else if (restarted) stop_wait <= 1'b0;

      if (stop || (stop_wait && !restarted)) begin
        state_code <= 3'd1;
        up         <= 1'b0;
        tracking   <= 1'b0;
        writing    <= 1'b0;
      end
    end
  end

  // Delay the pad and gear it down 4:1
  logic       pad_delayed;
  logic [3:0] gear;

  // The defaults (user-defined mode, tap 0 after LOADN) are the ones wanted
  DELAYF delay (
    .A(pad),
    .LOADN(delay_keep),
    .MOVE(delay_move),
    .DIRECTION(delay_down),
    .Z(pad_delayed),
    .CFLAG()
  );

  IDDRX2F gearbox (
    .D(pad_delayed),
    .SCLK(clk),
    .ECLK(eclk),
    .RST(rst),
    .ALIGNWD(1'b0),
    .Q3(gear[3]),
    .Q2(gear[2]),
    .Q1(gear[1]),
    .Q0(gear[0])
  );

  // Shift the bits into a history, newest at index 0
  logic [14:0] history;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) history <= '0;
    else     history <= {history[10:0], gear[0], gear[1], gear[2], gear[3]};
  end

  // Compare the four words whose last bit came in this cycle. The offset of
  // such a word is 4 x word phase + age of its last bit, so each of the
  // twelve offsets is compared once per crossing.
  logic [3:0]  idle_seen, header_seen, run_full;
  logic [1:0]  seen_phase;
  logic        at_slip;
  logic        track_clear;
  logic        track_valid, found;
  logic [11:0] word;
  logic [15:0] word_time;
  logic [3:0]  track_slip;

  assign track_clear = !tracking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle_seen   <= '0;
      header_seen <= '0;
      at_slip     <= 1'b0;
      seen_phase  <= 2'd0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        idle_seen[a]   <= history[a +: 12] == WORD_IDLE;
        header_seen[a] <= history[a +: 12] == WORD_HEADER;
      end
      // A first boundary moves the slip, whose offset comes up three cycles later
      at_slip    <= word_phase == track_slip[3:2] && !(found && !track_valid);
      seen_phase <= word_phase;
    end
  end

  // Keep the last four idle compares of every offset. The three phases
  // rotate every cycle, so the group of the coming phase is always in
  // idle_coming and the group of the phase just compared in idle_seen_group.
  // This holds because the word phase steps every cycle. The groups are
  // cleared by track_clear, which holds from reset until the lane trains.
  logic [3:0] idle_seen_group [4], idle_coming [4], idle_later [4];
  logic [3:0] boundary;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (track_clear) begin
        idle_seen_group[a] <= 4'd0;
        idle_coming[a]     <= 4'd0;
        idle_later[a]      <= 4'd0;
        run_full[a]        <= 1'b0;
      end else begin
        idle_seen_group[a] <= idle_coming[a];
        idle_coming[a]     <= idle_later[a];
        idle_later[a]      <= {idle_seen_group[a][2:0], idle_seen[a]};
        run_full[a]        <= &idle_coming[a];
      end
    end
  end

  assign boundary = header_seen & run_full;

  // Track frames at the chosen offset, which comes up every third cycle.
  // The slot runs on a 7-bit LFSR and four flags, so no slot compare is
  // wider than the LFSR state. The LFSR stops at slot 71, where the flags
  // no longer change.
  localparam logic [6:0] LFSR_SEED = 7'd1;

  function automatic logic [6:0] lfsr_step(input logic [6:0] state);
    return {state[5:0], state[6] ^ state[5]};
  endfunction

  function automatic logic [6:0] lfsr_at(input int steps);
    logic [6:0] state;
    state = LFSR_SEED;
    for (int k = 0; k < steps; k++) state = lfsr_step(state);
    return state;
  endfunction

  localparam logic [6:0] LFSR_LAST_DATA = lfsr_at(SLOT_CRC - 2);
  localparam logic [6:0] LFSR_LAST_IDLE = lfsr_at(70);

  logic [6:0] track_slot;
  logic       in_data, at_last_data, in_idles, after_crc;
  logic [3:0] first_boundary;
  logic       other_boundary, corrupt, data_word, slot_step;

  always_comb begin
    first_boundary = {seen_phase, 2'd3};
    for (int a = 3; a >= 0; a--)
      if (boundary[a]) first_boundary = {seen_phase, 2'(a)};
    other_boundary = |(boundary & ~(at_slip ? 4'b0001 << track_slip[1:0] : 4'b0000));

    found     = 1'b0;
    corrupt   = 1'b0;
    data_word = 1'b0;
    if (tracking) begin
      if (!track_valid) begin
        found = |boundary;
      end else begin
        if (at_slip) begin
          if (in_data)                        data_word = 1'b1;
          else if (in_idles)                  corrupt = !idle_seen[track_slip[1:0]];
          else if (boundary[track_slip[1:0]]) found = 1'b1;
          else                                corrupt = !idle_seen[track_slip[1:0]];
        end
        if (after_crc && other_boundary) corrupt = 1'b1;
      end
    end
  end

  assign slot_step = tracking && !found && track_valid && at_slip;

  // Build the word at the slip offset from the newest nibble and the two
  // before it, because the history moves by one nibble a cycle. A first
  // boundary selects with its own age at once, so the first data word three
  // cycles later is whole.
  logic [1:0] word_age;
  logic [3:0] nibble [3];

  assign word_age = (found && !track_valid) ? first_boundary[1:0] : track_slip[1:0];
  assign word     = {nibble[2], nibble[1], nibble[0]};

  always_ff @(posedge clk) begin
    nibble[0] <= history[{2'b00, word_age} +: 4];
    nibble[1] <= nibble[0];
    nibble[2] <= nibble[1];
    word_time <= bit_time;
  end

  always_ff @(posedge clk) begin
    if (found)                                      track_slot <= LFSR_SEED;
    else if (slot_step && (in_data || in_idles))    track_slot <= lfsr_step(track_slot);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      track_valid <= 1'b0;
      track_slip  <= 4'd0;
      {in_data, at_last_data, in_idles, after_crc} <= 4'b0001;
    end else if (track_clear) begin
      track_valid <= 1'b0;
      {in_data, at_last_data, in_idles, after_crc} <= 4'b0001;
    end else if (found) begin
      track_valid <= 1'b1;
      {in_data, at_last_data, in_idles, after_crc} <= 4'b1000;
      if (!track_valid) track_slip <= first_boundary;
    end else if (slot_step) begin
      in_data      <= in_data && !at_last_data;
      at_last_data <= in_data && track_slot == LFSR_LAST_DATA;
      in_idles     <= at_last_data || (in_idles && track_slot != LFSR_LAST_IDLE);
      after_crc    <= after_crc || at_last_data;
    end
  end

  // Check the CRC over slots 0 to 66. The CRC word runs through the register
  // as well, which leaves zero when it matches. The register takes the
  // newest nibble in every cycle from the header to the CRC word, because
  // the data words follow each other every third cycle. It needs no reset,
  // since every header loads it.
  function automatic logic [11:0] crc12_nibble(input logic [11:0] crc_in, input logic [3:0] bits);
    logic [11:0] value;
    value = crc_in;
    for (int i = 3; i >= 0; i--) begin
      if (value[11] ^ bits[i]) value = {value[10:0], 1'b0} ^ CRC_POLY;
      else                     value = {value[10:0], 1'b0};
    end
    return value;
  endfunction

  logic [11:0] crc, crc_next;
  logic        crc_bad;

  assign crc_next = crc12_nibble(crc, nibble[0]);

  always_ff @(posedge clk) begin
    if (found)        crc <= crc12_word(CRC_INIT, WORD_HEADER);
    else if (in_data) crc <= crc_next;
  end

  assign crc_bad = data_word && at_last_data && crc_next != 12'd0;

  // Note a frame whose header went to the FIFO but whose CRC word never will
  logic cut;

  assign cut = writing && in_data && (stop || (train_write && !train_writing));

  // Hold each training event until the trainer visits this lane
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found_flag   <= 1'b0;
      corrupt_flag <= 1'b0;
      crc_flag     <= 1'b0;
      missed_flag  <= 1'b0;
    end else begin
      found_flag   <= (found_flag && !flag_clear) || found;
      corrupt_flag <= (corrupt_flag && !flag_clear) || corrupt;
      crc_flag     <= (crc_flag && !flag_clear) || crc_bad;
      missed_flag  <= (missed_flag && !flag_clear) || cut;
    end
  end

  // Register the entry. The header entry carries the bit time of the
  // extraction and the age of the header for the arrival time, and the
  // first data word carries the tap, so that the entry needs 20 bits.
  logic        write_pending, pending_header, pending_first, first_data;
  logic [11:0] pending_word;
  logic        pending_crc_bad, pending_done;
  logic [15:0] pending_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pending <= 1'b0;
      fifo_write    <= 1'b0;
    end else begin
      write_pending <= writing && (found || data_word);
      fifo_write    <= write_pending;
    end
  end

  // Mark the word after the header until the tracker steps past it
  always_ff @(posedge clk) begin
    if (found)          first_data <= 1'b1;
    else if (slot_step) first_data <= 1'b0;
  end

  always_ff @(posedge clk) begin
    pending_header  <= found;
    pending_first   <= first_data;
    pending_word    <= word;
    pending_crc_bad <= crc_bad;
    pending_done    <= transfer_done;
    pending_time    <= word_time;
  end

  always_ff @(posedge clk) begin
    fifo_data[19]    <= pending_header;
    fifo_data[18]    <= pending_header ? pending_done :
                        pending_first  ? tap[6]       : pending_crc_bad;
    fifo_data[17:16] <= pending_header ? track_slip[1:0] :
                        pending_first  ? tap[5:4]        : 2'd0;
    fifo_data[15:12] <= pending_header ? pending_time[15:12] :
                        pending_first  ? tap[3:0]            : 4'd0;
    fifo_data[11:0]  <= pending_header ? pending_time[11:0] : pending_word;
  end

  assign slip = track_slip;

endmodule
