// Lane deskew and frame stamp

module deskew
  import jet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   latency_clear,

  input  logic [LANES-1:0]       lane_up,
  input  logic [LANES-1:0]       fifo_valid,
  input  logic [LANES-1:0]       fifo_more,
  input  logic [LANES*LANE_ENTRY_W-1:0] fifo_data,
  output logic [LANES-1:0]       fifo_read,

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

  // Latencies are in sixteenths of a bit, modulo one orbit
  localparam int ORBIT_SIXTEENTHS = ORBIT_CROSSINGS * 12 * 16;
  localparam int HALF_ORBIT = ORBIT_SIXTEENTHS / 2;
  localparam int KEEP_RANGE = 2 * 16;
  localparam int CROSSING_SIXTEENTHS = 12 * 16;
  localparam int ORBIT_BITS = ORBIT_CROSSINGS * 12;
  // End of the CRC word relative to the newest history bit at header
  // extraction: 67 words later, less four bits through the input gearbox
  localparam int CRC_OFFSET = SLOT_CRC * 12 - 4;
  // A lane outside the frame drops a header it shows before this slot, because
  // that header belongs to the frame being read. The next frame's first header
  // comes 72 crossings after this one's, when the read is past slot 63 even at
  // the largest skew that the window takes.
  localparam int LATE_HEADER_SLOT = 56;

  // Registers
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  window_cycles = 8'd12;
  logic [7:0]  tap_step_ps = 8'd25;
  logic [7:0]  timeout_cycles = 8'd6;
  /* verilator lint_on PROCASSINIT */
  logic        clear_pulse;
  logic [31:0] frame_count, error_frames;
  logic [15:0] mismatch_frames, abandoned_windows;

  // Mask the heads whose read is in flight. The FIFO takes the registered
  // read one cycle later, so such a head is stale for that cycle.
  logic [LANES-1:0] present;

  assign present = fifo_valid & ~fifo_read;

  // Split the heads of the lane FIFOs into fields. The done flag and the
  // age are in the header entry, the tap in slot 1 and the CRC flag in slot 67.
  localparam int ENTRY_W = LANE_ENTRY_W;

  logic [LANES-1:0] head_start, head_done, head_crc;
  logic [11:0]      head_word [LANES];
  logic [15:0]      head_time [LANES];
  logic [1:0]       head_age [LANES];
  logic [6:0]       head_tap [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_start[i] = present[i] && fifo_data[i*ENTRY_W + 19];
      head_done[i]  = fifo_data[i*ENTRY_W + 18];
      head_crc[i]   = fifo_data[i*ENTRY_W + 18];
      head_age[i]   = fifo_data[i*ENTRY_W + 16 +: 2];
      head_tap[i]   = fifo_data[i*ENTRY_W + 12 +: 7];
      head_time[i]  = fifo_data[i*ENTRY_W +: 16];
      head_word[i]  = fifo_data[i*ENTRY_W +: 12];
    end
  end

  typedef enum logic [1:0] {WAIT, WINDOW, READ} state_t;
  state_t           state;
  logic [7:0]       timer;
  logic [LANES-1:0] in_frame;
  logic [6:0]       next_slot;
  // Decode next_slot when it is stored, to keep compares off the read path
  logic             at_header, at_bunch, at_tower0, at_crc, towers_on, early;

  function automatic logic [5:0] decode_slot(input logic [6:0] value);
    return {value == 7'd0, value == 7'(SLOT_BUNCH), value == 7'(SLOT_TOWER0), value == 7'(SLOT_CRC),
            value >= 7'(SLOT_TOWER0), value < 7'(LATE_HEADER_SLOT)};
  endfunction
  logic             issued_last;
  logic             stamp_ready;
  logic             mismatch_ready;
  logic             clear_seen;

  // Count set bits as a tree of small adders, in groups of four and then
  // over the groups
  function automatic logic [23:0] count_quads(input logic [31:0] x);
    logic [23:0] quads;
    for (int q = 0; q < 8; q++) quads[3*q +: 3] = 3'(x[4*q]) + 3'(x[4*q+1]) + 3'(x[4*q+2]) + 3'(x[4*q+3]);
    return quads;
  endfunction

  function automatic logic [5:0] add_quads(input logic [23:0] quads);
    return ((6'(quads[0 +: 3]) + 6'(quads[3 +: 3])) + (6'(quads[6 +: 3]) + 6'(quads[9 +: 3]))) +
           ((6'(quads[12 +: 3]) + 6'(quads[15 +: 3])) + (6'(quads[18 +: 3]) + 6'(quads[21 +: 3])));
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] x);
    return add_quads(count_quads(x));
  endfunction

  // Close the window two cycles after its end, with the majority rule
  // against a lane that runs early. The lanes are registered at the end and
  // counted in the next cycle, to keep the FIFO heads off the adders. A header
  // stays at its head until it is read, so the registered lanes still show it.
  // The two cycles are made up within a few slots, because reads are faster
  // than the writes of the latest lane.
  logic [LANES-1:0] candidates, window_lanes;
  logic [5:0]       window_in, window_up;
  logic [7:0]       last_header, last_kept;
  logic             window_ends, closing, deciding, abandon;

  always_comb begin
    candidates  = head_start & lane_up;
    window_ends = (lane_up & ~head_start) == '0 || timer >= window_cycles;
    abandon     = deciding && (window_lanes == '0 || {window_in, 1'b0} < {1'b0, window_up});
  end

  // Read the lanes of the frame in lock step, at most every second cycle. A
  // lane waits while its FIFO holds no entry for the slot. The head of a lane
  // read in the previous cycle is not judged until it has been replaced.
  logic [LANES-1:0]   restart, active, waiting, delivered, read_next;
  logic [LANES-1:0]   frame_next, lane_ready;
  logic               ready, issue, leave;
  // Quarter cycles by which the read is behind the pace of the frame, one slot
  // per 9 quarters from the last header of the frame
  logic signed [11:0] behind, behind_next, behind_idle, carried, pace_start;
  logic [7:0]         timer_next;
  // Compare the timer and the pace with the time-out a cycle ahead, to keep
  // both compares off the readiness of the lanes. The pace is compared
  // before the issue is known, for each of the ways that it can step.
  logic               timed_out, overdue, timed_out_next;
  logic signed [11:0] overdue_limit;
  logic               overdue_issue, overdue_wait, overdue_start;

  logic [LANES-1:0] in_frame_next;

  // Start the pace from the last header of the frame, with two exceptions
  // that keep the stalls of one frame from moving the pace of the next.
  // A lane that left the frame before can show its next header late, and
  // such a header moves the pace no later than 72 slots after slot 0 of the
  // frame before. A frame whose headers all show together when the frame
  // before ends was held back behind it, which says nothing of when they
  // arrived, so its slot 0 is due no later than 72 slots after slot 0 of
  // that frame. It counts as held when every lane in it showed its header in
  // the first cycle in which the heads after the last slot could show,
  // except the lanes that left. Without these rules the stalls of two frames
  // in a row added up to more than one time-out, and a lane that stalled at
  // the end of every frame moved each frame a cycle later than the one before.
  logic [LANES-1:0] first_shown, left_frame;
  logic [1:0]       since_end;
  logic             after_frame, held;

  // Count the pace in quarter cycles behind the last header and behind the
  // last header of a lane that stayed in the frame before. When every lane
  // shows its header, that header came one cycle before the window closes,
  // and the pace starts at zero in the first read cycle.
  logic signed [11:0] measured_start, kept_start;

  always_comb begin
    overdue_limit  = 12'(signed'({2'b00, timeout_cycles, 2'b00}));
    overdue_issue  = behind - 12'sd5 >= overdue_limit;
    overdue_wait   = behind + 12'sd4 >= overdue_limit;
    overdue_start  = pace_start >= overdue_limit;
    measured_start = 12'(signed'({2'b00, last_header == 8'hFF ? 8'hFE : last_header, 2'b00}));
    kept_start     = 12'(signed'({2'b00, last_kept == 8'hFF ? 8'hFE : last_kept, 2'b00}));
    held = after_frame && first_shown != '0 && (window_lanes & ~first_shown & ~left_frame) == '0;

    restart   = !at_header ? (in_frame & head_start) : '0;
    active    = in_frame & ~restart;
    // A lane that restarts shows a head, so it never waits
    waiting   = in_frame & ~fifo_valid;
    delivered = active & present;
    leave = timed_out || overdue;

    // Readiness for the next cycle is registered to keep the FIFO heads off
    // the wide issue. A lane is ready when its head stays, when its FIFO
    // replaces the head, or when it leaves the frame in this cycle.
    frame_next = deciding ? window_lanes : active;
    lane_ready = present | fifo_more | (~fifo_valid & (~lane_up | {LANES{leave}}));

    issue = state == READ && ready && !issued_last && (!at_crc || stamp_ready) &&
            (!at_tower0 || mismatch_ready);

    if (state == READ) read_next = (issue ? active : '0) |
                                   (present & ~in_frame & ~(early ? '0 : head_start));
    else               read_next = present & ~head_start;
    if (abandon) read_next = read_next | (window_lanes & head_start);

    // Drop the lanes that restart, that run dry while down, or that wait
    // past the time-out or the pace. A lane that runs dry after it went down
    // leaves at once. Waiting out the time-out for each such lane would add
    // one stall for every slot at which lanes of different skew ran dry.
    // Once the read is one time-out behind the pace of the frame, a lane that
    // waits leaves at once too, so the stalls of a frame add up to one
    // time-out at most.
    in_frame_next = in_frame;
    if (state == WINDOW && deciding && !abandon) in_frame_next = window_lanes;
    if (state == READ) begin
      in_frame_next = in_frame & ~restart & ~(waiting & ~lane_up);
      if (!issue && waiting != '0 && leave) in_frame_next = in_frame_next & ~waiting;
    end

    // Count the window, and in a frame the cycles that a lane waits. Each
    // step of the timer is compared with the time-out before the step is
    // chosen, to keep the issue off the compare.
    timer_next     = timer;
    timed_out_next = timer >= timeout_cycles;
    behind_idle    = behind < 12'sd2040 ? behind + 12'sd4 : behind;
    behind_next    = behind_idle;
    case (state)
      WAIT: begin
        timer_next     = 8'd0;
        timed_out_next = timeout_cycles == 8'd0;
      end
      WINDOW: begin
        timer_next     = timer + 8'd1;
        timed_out_next = timer + 8'd1 >= timeout_cycles;
        if (deciding && !abandon) begin
          timer_next     = 8'd0;
          timed_out_next = timeout_cycles == 8'd0;
          behind_next    = pace_start;
        end
      end
      default: begin
        if (issue) behind_next = behind - 12'sd5;
        if (issue || (waiting != '0 && leave)) begin
          timer_next     = 8'd0;
          timed_out_next = timeout_cycles == 8'd0;
        end else if (waiting != '0) begin
          timer_next     = timer + 8'd1;
          timed_out_next = timer + 8'd1 >= timeout_cycles;
        end
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= WAIT;
      timer             <= 8'd0;
      behind            <= 12'sd0;
      timed_out         <= 1'b0;
      overdue           <= 1'b0;
      in_frame          <= '0;
      window_lanes      <= '0;
      window_up         <= 6'd0;
      closing           <= 1'b0;
      deciding          <= 1'b0;
      window_in         <= 6'd0;
      last_header       <= 8'd0;
      last_kept         <= 8'd0;
      ready             <= 1'b0;
      fifo_read         <= '0;
      next_slot         <= 7'd0;
      {at_header, at_bunch, at_tower0, at_crc, towers_on, early} <= decode_slot(7'd0);
      issued_last       <= 1'b0;
      abandoned_windows <= 16'd0;
      carried           <= 12'sd0;
      pace_start        <= 12'sd0;
      since_end         <= 2'd3;
      after_frame       <= 1'b0;
      first_shown       <= '0;
      left_frame        <= '0;
    end else begin
      fifo_read   <= read_next;
      issued_last <= issue;
      timer       <= timer_next;
      behind      <= behind_next;
      // Work out the pace of the first read cycle while the window closes,
      // two cycles ahead, so that no compare sits before the pace register.
      // The carried pace has moved on by slots 68 to 71 by then. It is
      // taken from the step without an issue, which is the step of every
      // window cycle before closing, to keep the issue off the subtraction.
      carried     <= behind_idle - 12'sd28;
      // The kept start is never below the measured one, so the two compares
      // run side by side
      if (closing) pace_start <= carried <= measured_start ? measured_start :
                                 (!held && carried > kept_start) ? kept_start : carried;
      timed_out   <= timed_out_next;
      overdue     <= (state == WINDOW && deciding && !abandon) ? overdue_start :
                     (state == READ && issue)                  ? overdue_issue : overdue_wait;
      ready       <= (frame_next & ~lane_ready) == '0;
      in_frame    <= in_frame_next;
      closing     <= 1'b0;
      deciding    <= 1'b0;

      // Note the lanes that show a header once the last slot has been read
      if (issue && at_crc)      since_end <= 2'd1;
      else if (since_end != 2'd3) since_end <= since_end + 2'd1;
      if (since_end == 2'd2) first_shown <= candidates;
      if (state == READ) left_frame <= left_frame | (in_frame & ~in_frame_next);
      if (issue && at_crc)          after_frame <= 1'b1;
      else if (deciding || abandon) after_frame <= 1'b0;
      if (deciding) left_frame <= '0;

      case (state)
        WAIT: begin
          window_lanes <= candidates;
          last_header  <= 8'd0;
          last_kept    <= 8'd0;
          if (head_start != '0) state <= WINDOW;
        end

        WINDOW: begin
          if (!closing && !deciding) window_lanes <= candidates;
          if (!closing && !deciding && (candidates & ~window_lanes) != '0) last_header <= 8'd0;
          else if (last_header != 8'hFF)                                  last_header <= last_header + 8'd1;
          if (!closing && !deciding && (candidates & ~window_lanes & ~left_frame) != '0) last_kept <= 8'd0;
          else if (last_kept != 8'hFF)                                                 last_kept <= last_kept + 8'd1;
          window_in <= count_ones(window_lanes);
          window_up <= count_ones(lane_up);
          closing   <= !closing && !deciding && window_ends;
          deciding  <= closing;
          if (abandon) begin
            abandoned_windows <= abandoned_windows + 16'd1;
            state <= WAIT;
          end else if (deciding) begin
            next_slot <= 7'd0;
            {at_header, at_bunch, at_tower0, at_crc, towers_on, early} <= decode_slot(7'd0);
            state     <= READ;
          end
        end

        // Step to the next slot
        default: begin
          if (issue) begin
            next_slot <= next_slot + 7'd1;
            {at_header, at_bunch, at_tower0, at_crc, towers_on, early} <= decode_slot(next_slot + 7'd1);
            if (at_crc) state <= WAIT;
          end
        end
      endcase
    end
  end

  // Form the frame's bunch counter and work out the stamp after slot 1
  typedef enum logic [2:0] {IDLE, TALLY, MAJORITY, COMPARE, SWEEP, DRAIN, DIVIDE, DONE} work_t;
  work_t       work;

  // Keep frame data for the stamp
  logic [15:0]      header_time [LANES];
  logic [1:0]       header_age [LANES];
  logic [6:0]       header_tap [LANES];
  logic [LANES-1:0] done_flag, in_bunch, mismatch, pending_good;
  logic [11:0]      bunch_word [LANES];
  logic             any_mismatch;
  logic [11:0]      bunch_ref, majority;
  logic             bunch_in_orbit;
  logic [5:0]       frame_lanes, agree_count;
  logic [23:0]      agree_quads;
  logic             agreed;
  logic [11:0]      stamp;
  logic             stamp_valid;
  logic             frame_end;

  // Give the slots
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_valid         <= 1'b0;
      slot               <= 7'd0;
      status_lane_error  <= '0;
      status_mismatch    <= 1'b0;
      status_stamp       <= '0;
      status_stamp_valid <= 1'b0;
      done_flag          <= '0;
      in_bunch           <= '0;
      pending_good       <= '0;
      frame_end          <= 1'b0;
      frame_count        <= 32'd0;
      error_frames       <= 32'd0;
      mismatch_frames    <= 16'd0;
      for (int i = 0; i < LANES; i++) begin
        header_time[i] <= 16'd0;
        header_age[i]  <= 2'd0;
        header_tap[i]  <= 7'd0;
      end
    end else begin
      // Give slot 1 once the frame's bunch counter is formed
      slot_valid <= (issue && !at_bunch) || work == MAJORITY;
      if (issue) begin
        slot <= next_slot;

        if (at_header) begin
          for (int i = 0; i < LANES; i++) begin
            header_time[i] <= head_time[i];
            header_age[i]  <= head_age[i];
          end
          done_flag <= head_done & delivered;
        end

        if (at_bunch) begin
          for (int i = 0; i < LANES; i++) header_tap[i] <= head_tap[i];
          in_bunch <= delivered;
        end

        if (at_crc) begin
          pending_good       <= delivered & ~head_crc & ~mismatch;
          status_lane_error  <= ~delivered | (delivered & head_crc) | mismatch;
          status_mismatch    <= any_mismatch;
          status_stamp       <= stamp;
          status_stamp_valid <= stamp_valid && !clear_seen;
        end
      end

      // Count the frame from its registered status
      frame_end <= issue && at_crc;
      if (frame_end) begin
        frame_count <= frame_count + 32'd1;
        if (status_lane_error != '0) error_frames <= error_frames + 32'd1;
        if (status_mismatch) mismatch_frames <= mismatch_frames + 16'd1;
      end
    end
  end

  // Give the frame's bunch counter in the word of lane 0 of slot 1 and zeros
  // in the others, so that the OR over the lanes in the calibration is the
  // frame's bunch counter. Slot 1 leaves two cycles after its read, when the
  // counter is formed, and slot 2 two cycles after it at the earliest. The
  // words have no reset, because the core takes them only with slot_valid,
  // and without one the zeroing of a lane goes into the flip-flops' reset.
  always_ff @(posedge clk) begin
    if (issue)
      for (int i = 0; i < LANES; i++)
        slot_word[i*RAW_W +: RAW_W] <= (!delivered[i] || (towers_on && mismatch[i]) || at_bunch) ? 12'd0 :
                                       (at_header ? WORD_HEADER : head_word[i]);
    if (work == MAJORITY) slot_word[0 +: RAW_W] <= majority;
  end

  // Keep the bunch words of the lanes read at slot 1, and zeros for the
  // others, so that the bits can be counted straight from the flip-flops.
  // They have no reset, because they are used only after slot 1 is read.
  always_ff @(posedge clk)
    if (issue && at_bunch)
      for (int i = 0; i < LANES; i++) bunch_word[i] <= delivered[i] ? head_word[i] : 12'd0;

  // Store the lane latencies. A frame's measurement waits as pending until its
  // CRC word has been checked, and the next frame's sweep commits it.
  logic [19:0]      latency [LANES];
  logic [19:0]      pending [LANES];
  logic [LANES-1:0] latency_has, pending_replace;

  // Work out the stamp after the bunch counter slot
  logic [19:0] bunch_sixteenths;
  logic [5:0]  sweep_count;
  logic [4:0]  sweep_index;

  assign sweep_index = sweep_count[5:1];

  // Select the swept lane one-hot, and carry the selection down the pipeline,
  // so that every per-lane pick is an AND-OR rather than a 32-way multiplexer
  logic [LANES-1:0] sweep_select, s0_select, s1_select, s2_select, s3_select, s4_select, s5_select, s6_select;
  logic [LANES-1:0] s7_select;
  logic [15:0]      fetch_time;
  logic [1:0]       fetch_age;
  logic [6:0]       fetch_tap;
  logic             fetch_ok;

  always_comb begin
    fetch_time = 16'd0;
    fetch_age  = 2'd0;
    fetch_tap  = 7'd0;
    for (int i = 0; i < LANES; i++) begin
      fetch_time = fetch_time | (header_time[i] & {16{sweep_select[i]}});
      fetch_age  = fetch_age | (header_age[i] & {2{sweep_select[i]}});
      fetch_tap  = fetch_tap | (header_tap[i] & {7{sweep_select[i]}});
    end
    fetch_ok = |(sweep_select & in_bunch & done_flag & ~mismatch);
  end
  logic [3:0]  drain;
  logic [3:0]  divide_bit;
  logic [19:0] remainder;
  logic [11:0] quotient;
  logic [19:0] max_latency;
  logic        max_valid, stored_seen, unmeasured;
  // The frame's counter is confirmed when a lane that carries it measures a
  // latency within half a crossing of its stored one. The stored latencies
  // are established by the first confirmed frame after a clear. Frames with
  // a majority and no confirmation are counted in a run, and the fourth of
  // a run is taken as a lasting change that replaces the stored latencies.
  localparam int CONFIRM_RANGE  = CROSSING_SIXTEENTHS / 2;
  localparam int RELEARN_FRAMES = 4;
  logic        confirmed, established;
  logic [1:0]  unconfirmed_run;

  // Form the frame's bunch counter bit by bit: a bit is set when more than
  // half of the lanes read at slot 1 have it set. When more than half of the
  // lanes carry one counter, that counter is the result, whichever lanes
  // carry it. The bits are counted in one cycle and compared in the next.
  logic [LANES-1:0] bit_lanes [12];
  logic [5:0]       bit_count [12];

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      for (int i = 0; i < LANES; i++) bit_lanes[b][i] = bunch_word[i][b];
      majority[b] = {bit_count[b], 1'b0} > {1'b0, frame_lanes};
    end
  end

  // Sweep the lanes: arrival of the CRC word end less the tap delay, latency
  // against the bunch counter, keep rule, running maximum
  logic               s0_valid, s0_ok;
  logic [4:0]         s0_index;
  logic [15:0]        s0_time;
  logic [1:0]         s0_age;
  logic [6:0]         s0_tap;
  logic               s1_valid, s1_ok;
  logic [4:0]         s1_index;
  logic [16:0]        s1_bits;
  logic [14:0]        s1_tap_ps;
  logic               s2_valid, s2_ok;
  logic [4:0]         s2_index;
  logic [16:0]        s2_bits;
  logic [7:0]         s2_fraction;
  logic               s3_valid, s3_ok;
  logic [4:0]         s3_index;
  logic [19:0]        s3_arrival;
  logic               s4_valid, s4_ok;
  logic [4:0]         s4_index;
  logic [19:0]        s4_latency;
  logic               s5_valid, s5_ok, s5_has;
  logic [4:0]         s5_index;
  logic [19:0]        s5_latency, s5_stored;
  logic               s6_valid, s6_ok, s6_has;
  logic [4:0]         s6_index;
  logic [19:0]        s6_latency, s6_stored;
  logic signed [21:0] s6_difference;
  logic               s7_valid, s7_has, s7_ok, s7_replace;
  logic [4:0]         s7_index;
  logic [19:0]        s7_value, s7_latency;
  logic               s8_valid, s8_stored;
  logic signed [21:0] s8_difference;
  logic [19:0]        s8_value;

  logic [16:0]        bits_raw;
  logic [23:0]        tap_scaled;
  logic signed [21:0] arrival_raw, latency_raw, stored_difference, s7_difference;
  logic               s6_near, s6_close, s6_replace, commit;

  always_comb begin
    bits_raw = {1'b0, s0_time} + 17'(CRC_OFFSET) - 17'(s0_age);
    if (bits_raw >= 17'(ORBIT_BITS)) bits_raw = bits_raw - 17'(ORBIT_BITS);
    // Scale ps to sixteenths of a bit: x 16 / 2079.175 ps is close to x 504 / 2^16
    tap_scaled = {s1_tap_ps, 9'd0} - {6'd0, s1_tap_ps, 3'd0};
    arrival_raw = 22'(signed'({1'b0, s2_bits, 4'd0})) - 22'(signed'({14'd0, s2_fraction}));
    latency_raw = 22'(signed'({2'b00, s3_arrival})) - 22'(signed'({2'b00, bunch_sixteenths}));
    commit = |(s4_select & pending_replace & pending_good);
    stored_difference = 22'(signed'({2'b00, s5_latency})) - 22'(signed'({2'b00, s5_stored}));
    s6_near = (s6_difference <= 22'sd32 && s6_difference >= -22'sd32) ||
              s6_difference >= 22'(ORBIT_SIXTEENTHS - KEEP_RANGE) ||
              s6_difference <= -22'(ORBIT_SIXTEENTHS - KEEP_RANGE);
    s6_close = (s6_difference < 22'(CONFIRM_RANGE) && s6_difference > -22'(CONFIRM_RANGE)) ||
               s6_difference > 22'(ORBIT_SIXTEENTHS - CONFIRM_RANGE) ||
               s6_difference < -22'(ORBIT_SIXTEENTHS - CONFIRM_RANGE);
    s6_replace = s6_ok && !(s6_has && s6_near);
    s7_difference = 22'(signed'({2'b00, s7_value})) - 22'(signed'({2'b00, max_latency}));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      work             <= IDLE;
      for (int b = 0; b < 12; b++) bit_count[b] <= 6'd0;
      frame_lanes      <= 6'd0;
      agree_quads      <= 24'd0;
      agree_count      <= 6'd0;
      agreed           <= 1'b0;
      bunch_ref        <= 12'd0;
      mismatch         <= '0;
      any_mismatch     <= 1'b0;
      bunch_sixteenths <= 20'd0;
      bunch_in_orbit   <= 1'b0;
      sweep_count      <= 6'd0;
      sweep_select     <= '0;
      s0_select <= '0; s1_select <= '0; s2_select <= '0; s3_select <= '0;
      s4_select <= '0; s5_select <= '0; s6_select <= '0; s7_select <= '0;
      drain            <= 4'd0;
      divide_bit       <= 4'd0;
      remainder        <= 20'd0;
      quotient         <= 12'd0;
      max_latency      <= 20'd0;
      max_valid        <= 1'b0;
      stored_seen      <= 1'b0;
      unmeasured       <= 1'b0;
      confirmed        <= 1'b0;
      established      <= 1'b0;
      unconfirmed_run  <= 2'd0;
      stamp            <= 12'd0;
      stamp_valid      <= 1'b0;
      stamp_ready      <= 1'b0;
      s0_valid <= 1'b0; s0_ok <= 1'b0; s0_index <= 5'd0; s0_time <= 16'd0; s0_age <= 2'd0; s0_tap <= 7'd0;
      s1_valid <= 1'b0; s1_ok <= 1'b0; s1_index <= 5'd0; s1_bits <= 17'd0; s1_tap_ps <= 15'd0;
      s2_valid <= 1'b0; s2_ok <= 1'b0; s2_index <= 5'd0; s2_bits <= 17'd0; s2_fraction <= 8'd0;
      s3_valid <= 1'b0; s3_ok <= 1'b0; s3_index <= 5'd0; s3_arrival <= 20'd0;
      s4_valid <= 1'b0; s4_ok <= 1'b0; s4_index <= 5'd0; s4_latency <= 20'd0;
      s5_valid <= 1'b0; s5_ok <= 1'b0; s5_has <= 1'b0; s5_index <= 5'd0;
      s5_latency <= 20'd0; s5_stored <= 20'd0;
      s6_valid <= 1'b0; s6_ok <= 1'b0; s6_has <= 1'b0; s6_index <= 5'd0;
      s6_latency <= 20'd0; s6_stored <= 20'd0; s6_difference <= 22'sd0;
      s7_valid <= 1'b0; s7_has <= 1'b0; s7_ok <= 1'b0; s7_value <= 20'd0;
      s7_replace <= 1'b0; s7_index <= 5'd0; s7_latency <= 20'd0;
      s8_valid <= 1'b0; s8_stored <= 1'b0; s8_difference <= 22'sd0; s8_value <= 20'd0;
      latency_has <= '0;
      pending_replace <= '0;
      mismatch_ready <= 1'b0;
      clear_seen     <= 1'b0;
    end else begin
      if (issue && at_header) begin
        stamp_ready    <= 1'b0;
        mismatch_ready <= 1'b0;
        work        <= IDLE;
      end

      // Note a bx reset during the frame, whose arrival times and stamp then
      // belong to the crossing count before the reset, and a latency clear,
      // which the frame's sweep and pending measurements would straddle
      if (issue && at_header)                clear_seen <= latency_clear || clear_pulse;
      else if (latency_clear || clear_pulse) clear_seen <= 1'b1;
      if (issue && at_bunch) work <= TALLY;

      // Fetch the fields of one lane, a new one every second cycle so that the
      // running maximum has two cycles per lane
      s0_valid <= work == SWEEP && !sweep_count[0];
      s0_index <= sweep_index;
      s0_ok    <= fetch_ok;
      s0_time  <= fetch_time;
      s0_age   <= fetch_age;
      s0_tap   <= fetch_tap;
      s0_select <= sweep_select;
      s1_select <= s0_select;
      s2_select <= s1_select;
      s3_select <= s2_select;
      s4_select <= s3_select;
      s5_select <= s4_select;
      s6_select <= s5_select;
      s7_select <= s6_select;

      // Compute the arrival in bits and the tap delay in ps
      s1_valid  <= s0_valid;
      s1_index  <= s0_index;
      s1_ok     <= s0_ok;
      s1_bits   <= bits_raw;
      s1_tap_ps <= 15'(s0_tap) * 15'(tap_step_ps);

      // Scale the tap delay to sixteenths of a bit
      s2_valid    <= s1_valid;
      s2_index    <= s1_index;
      s2_ok       <= s1_ok;
      s2_bits     <= s1_bits;
      s2_fraction <= tap_scaled[23:16];

      // Subtract the tap delay
      s3_valid   <= s2_valid;
      s3_index   <= s2_index;
      s3_ok      <= s2_ok;
      s3_arrival <= arrival_raw[21] ? 20'(arrival_raw + 22'(ORBIT_SIXTEENTHS)) : arrival_raw[19:0];

      // Subtract the frame's bunch counter
      s4_valid   <= s3_valid;
      s4_index   <= s3_index;
      s4_ok      <= s3_ok;
      s4_latency <= latency_raw[21] ? 20'(latency_raw + 22'(ORBIT_SIXTEENTHS)) : latency_raw[19:0];

      // Read the stored value, after committing the previous frame's pending one
      s5_valid   <= s4_valid;
      s5_index   <= s4_index;
      s5_ok      <= s4_ok;
      s5_latency <= s4_latency;
      s5_stored  <= commit ? pending[s4_index] : latency[s4_index];
      s5_has     <= commit || |(s4_select & latency_has);
      if (s4_valid && commit) latency_has <= latency_has | s4_select;

      // Compare with the stored value
      s6_valid      <= s5_valid;
      s6_index      <= s5_index;
      s6_ok         <= s5_ok;
      s6_has        <= s5_has;
      s6_latency    <= s5_latency;
      s6_stored     <= s5_stored;
      s6_difference <= stored_difference;

      // Keep a stored value within two bits, else hold the new one as pending.
      // The pending write waits a cycle to keep the keep rule off the RAM
      // write enable, which is safe because the next read of the same lane
      // is in the next frame. A measured lane without a stored value, or with
      // one that it replaces, enters the maximum with this frame's value,
      // because its commit waits for the next frame.
      s7_valid   <= s6_valid;
      s7_has     <= s6_has;
      s7_ok      <= s6_ok;
      s7_value   <= s6_replace ? s6_latency : s6_stored;
      s7_replace <= s6_valid && s6_replace;
      s7_index   <= s6_index;
      s7_latency <= s6_latency;
      // A frame without a majority for its bunch counter keeps no
      // measurement. Its agreement is known from the fourth sweep cycle, and
      // the first lane reaches this stage eight cycles after the sweep starts.
      if (s7_valid) pending_replace <= (pending_replace & ~s7_select) |
                                       ((s7_replace && !clear_seen && agreed) ? s7_select : '0);
      if (s6_valid && s6_ok && s6_has && s6_close) confirmed <= 1'b1;

      // Keep the latest latency, modulo the orbit
      s8_valid      <= s7_valid && (s7_has || s7_ok);
      s8_stored     <= s7_valid && s7_has;
      s8_difference <= s7_difference;
      s8_value      <= s7_value;
      if (s8_valid && (!max_valid || (s8_difference > 22'sd0 && s8_difference < 22'(HALF_ORBIT)) ||
                       s8_difference < -22'(HALF_ORBIT))) begin
        max_latency <= s8_value;
        max_valid   <= 1'b1;
      end
      if (s8_stored) stored_seen <= 1'b1;

      case (work)
        TALLY: begin
          for (int b = 0; b < 12; b++) bit_count[b] <= count_ones(bit_lanes[b]);
          frame_lanes <= count_ones(in_bunch);
          work        <= MAJORITY;
        end

        MAJORITY: begin
          bunch_ref <= majority;
          work      <= COMPARE;
        end

        COMPARE: begin
          for (int i = 0; i < LANES; i++) mismatch[i] <= in_bunch[i] && bunch_word[i] != bunch_ref;
          bunch_sixteenths <= {bunch_ref, 7'd0} + {1'b0, bunch_ref, 6'd0};
          bunch_in_orbit   <= bunch_ref < 12'(ORBIT_CROSSINGS);
          mismatch_ready   <= 1'b1;
          sweep_count      <= 6'd0;
          sweep_select     <= LANES'(1);
          max_valid        <= 1'b0;
          stored_seen      <= 1'b0;
          confirmed        <= 1'b0;
          drain            <= 4'd0;
          work             <= SWEEP;
        end

        // Count the lanes that carry the frame's bunch counter over three
        // cycles, and note whether more than half of the lanes of the frame do.
        // A counter beyond the orbit gives latencies outside it, which the
        // circular compares cannot judge, so it counts as no majority.
        SWEEP: begin
          any_mismatch <= mismatch != '0;
          agree_quads  <= count_quads(in_bunch & ~mismatch);
          agree_count  <= add_quads(agree_quads);
          agreed       <= {agree_count, 1'b0} > {1'b0, frame_lanes} && bunch_in_orbit;
          sweep_count  <= sweep_count + 6'd1;
          if (sweep_count[0]) sweep_select <= {sweep_select[LANES-2:0], sweep_select[LANES-1]};
          if (sweep_count == 6'd63) work <= DRAIN;
        end

        // Let the last lane through the pipeline. Leave the frame unstamped
        // when a lane in it has neither a stored latency nor a transfer done
        // at its header, because its last word can come after any stamp.
        DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'd11) begin
            unmeasured <= |(in_bunch & ~mismatch & ~done_flag & ~latency_has);
            remainder  <= max_latency;
            quotient   <= 12'd0;
            divide_bit <= 4'd11;
            work       <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (remainder >= 20'(CROSSING_SIXTEENTHS << divide_bit)) begin
            remainder <= remainder - 20'(CROSSING_SIXTEENTHS << divide_bit);
            quotient[divide_bit] <= 1'b1;
          end
          if (divide_bit == 4'd0) work <= DONE;
          else                    divide_bit <= divide_bit - 4'd1;
        end

        DONE: begin
          if (!stamp_ready) begin
            stamp       <= ({1'b0, bunch_ref} + {1'b0, quotient} >= 13'(ORBIT_CROSSINGS)) ?
                           bunch_ref + quotient - 12'(ORBIT_CROSSINGS) : bunch_ref + quotient;
            stamp_valid <= stored_seen && !unmeasured && agreed && confirmed;
            stamp_ready <= 1'b1;
            // A confirmed frame keeps its measurements and establishes the
            // stored latencies. Once they are established, the first three
            // unconfirmed frames of a run keep nothing, so that a wrong
            // counter leaves them as they are. The fourth, and any
            // unconfirmed frame before they are established, replaces them
            // with its own, so that a lasting change of the latencies or of
            // the counters, or a wrong counter in the first frame after a
            // clear, does not block the frames after it.
            if (agreed && !clear_seen) begin
              if (confirmed) begin
                established     <= 1'b1;
                unconfirmed_run <= 2'd0;
              end else if (established && unconfirmed_run != 2'(RELEARN_FRAMES - 1)) begin
                pending_replace <= '0;
                unconfirmed_run <= unconfirmed_run + 2'd1;
              end else begin
                latency_has     <= '0;
                established     <= 1'b0;
                unconfirmed_run <= 2'd0;
              end
            end
          end
        end

        default: ;
      endcase

      if (latency_clear || clear_pulse) begin
        latency_has     <= '0;
        pending_replace <= '0;
        established     <= 1'b0;
        unconfirmed_run <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk)
    if (s4_valid && commit) latency[s4_index] <= pending[s4_index];

  always_ff @(posedge clk)
    if (s7_replace) pending[s7_index] <= s7_latency;

  // Answer register accesses
  logic [7:0]  offset;
  logic        known;
  logic [31:0] read_value;

  always_comb begin
    offset     = reg_addr[7:0];
    known      = reg_addr[15:8] == 8'h50;
    read_value = 32'd0;
    case (offset)
      8'h00: read_value = {24'd0, window_cycles};
      8'h01: read_value = {24'd0, timeout_cycles};
      8'h02: read_value = {24'd0, tap_step_ps};
      8'h03: read_value = 32'd0;
      8'h04: read_value = frame_count;
      8'h05: read_value = error_frames;
      8'h06: read_value = {16'd0, mismatch_frames};
      8'h07: read_value = {16'd0, abandoned_windows};
      8'h08: read_value = status_lane_error;
      8'h09: read_value = {19'd0, status_stamp_valid, status_stamp};
      default: begin
        if (offset >= 8'h20 && offset < 8'h40) read_value = {11'd0, latency_has[offset[4:0]], latency[offset[4:0]]};
        else                                   known = 1'b0;
      end
    endcase
  end

  // Refuse a time-out outside 1 to 12 cycles. A time-out of 0 drops a lane
  // whenever it is waited for. The budget and the lane FIFOs hold up to 6;
  // 7 to 12 are kept for the tests of the stall rules.
  localparam int TIMEOUT_MAX = 12;
  logic timeout_refused;

  assign timeout_refused = offset == 8'h01 && (reg_wdata == 32'd0 || reg_wdata > 32'(TIMEOUT_MAX));

  // Keep the settings through a core reset
  // They take their reset values only at configuration, so that neither a core reset nor a
  // loss of the bunch clock changes them. The bridge gives no request while core is in reset.
  always_ff @(posedge clk)
    if (reg_req && known && reg_we && !timeout_refused)
      case (offset)
        8'h00:   window_cycles  <= reg_wdata[7:0];
        8'h01:   timeout_cycles <= reg_wdata[7:0];
        8'h02:   tap_step_ps    <= reg_wdata[7:0];
        default: ;
      endcase

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_pulse    <= 1'b0;
      reg_ack        <= 1'b0;
      reg_err        <= 1'b0;
      reg_rdata      <= 32'd0;
    end else begin
      clear_pulse <= 1'b0;
      reg_ack     <= reg_req;
      reg_err     <= 1'b0;
      reg_rdata   <= 32'd0;
      if (reg_req) begin
        if (!known || (reg_we && (offset > 8'h03 || timeout_refused))) begin
          reg_err <= 1'b1;
        end else if (reg_we) begin
          if (offset == 8'h03) clear_pulse <= reg_wdata[0];
        end else begin
          reg_rdata <= read_value;
        end
      end
    end
  end

endmodule
