// Event buffer, core side

module evb_core
  import jet_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,
  input  logic                    sees_bx,
  input  logic                    sees_sys_reset,
  input  logic [4:0]              threshold,

  // column stream
  input  logic                    col_valid,
  input  logic [PHI_W-1:0]        col_phi,
  input  logic [LANES*RAW_W-1:0]  col_raw,
  input  logic                    frame_start,
  input  logic [1:0]              frame_slot,
  input  logic [11:0]             frame_bunch,

  // sorted list and frame information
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

  // decisions
  input  logic                    decision_valid,
  input  logic                    decision_taken,
  output logic [4:0]              decision_tag,
  output logic                    decision_hold,
  output logic                    busy,

  // handover queues
  input  logic                    verdict_empty,
  input  logic [20:0]             verdict_data,
  output logic                    verdict_take,
  input  logic                    queue_reset,
  output logic                    queue_push,
  output logic [3:0]              queue_data,
  input  logic                    release_empty,
  input  logic [3:0]              release_data,
  output logic                    release_take,

  // memory write ports
  output logic [11:0]             map_write,
  output logic [9:0]              map_write_address,
  output logic [12*36-1:0]        map_write_data,
  output logic                    jet_write,
  output logic [9:0]              jet_write_address,
  output logic [71:0]             jet_write_data,

  // status
  output logic [4:0]              free_count,
  output logic [31:0]             slot_states,
  output logic                    not_stored,
  output logic                    queued,
  output logic                    error
);

  // slot states of core, and the slots that sys holds
  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] WRITING  = 2'd1;
  localparam logic [1:0] WAITING  = 2'd2;
  localparam logic [1:0] WITH_SYS = 2'd3;

  logic [1:0]  state [0:15];
  logic [15:0] with_sys;
  logic        handover;
  logic [3:0]  handover_slot;
  logic [15:0] handover_mask;
  logic [15:0] sys_held;
  logic [15:0] free_mask;

  // frame slot to buffer slot
  logic       tag_pending [0:3];
  logic       tag_stored  [0:3];
  logic [3:0] tag_slot    [0:3];

  assign decision_tag  = {tag_stored[list_ready_slot], tag_slot[list_ready_slot]};
  assign decision_hold = sees_bx;

  // Pick the lowest free slot one cycle ahead. Only a frame start takes a
  // free slot, and frame starts are many cycles apart, so the slot picked
  // in the cycle before is still free when it is used.
  logic       free_found, lowest_found;
  logic [3:0] free_slot, lowest_slot;

  // slots that sys holds, or takes over in this cycle
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      sys_held[s]  = with_sys[s] || handover_mask[s];
      free_mask[s] = state[s] == FREE && !sys_held[s];
    end
  end

  always_comb begin
    lowest_found = 1'b0;
    lowest_slot  = '0;
    for (int s = 15; s >= 0; s--)
      if (free_mask[s]) begin
        lowest_found = 1'b1;
        lowest_slot  = 4'(s);
      end
  end

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      free_found <= 1'b0;
      free_slot  <= '0;
    end else begin
      free_found <= lowest_found && !frame_start;
      free_slot  <= lowest_slot;
    end
  end

  // copy the sorted list, then the frame information word
  logic       copy_busy, copy_issuing;
  logic [3:0] copy_slot;
  logic [5:0] copy_length, copy_next;
  logic [2:0] copy_pipe;
  logic [5:0] copy_index [0:2];
  logic [71:0] info_word;
  logic       copy_request, copy_start;

  assign copy_request = list_ready && !hold && decision_taken && tag_stored[list_ready_slot];

  // A list can come while the copy of the one before runs, so each frame
  // slot keeps its request and its word 57 fields until the copy is idle.
  // Copies may run in any order, because each writes its own slot and the
  // merge keeps a list readable for three frames.
  logic [3:0]         copy_waiting;
  logic [1:0]         start_slot;
  logic [STAMP_W-1:0] waiting_stamp [0:3];
  logic [2:0]         waiting_flags [0:3];

  always_ff @(posedge clk or posedge hold) begin
    if (hold) copy_waiting <= '0;
    else
      for (int f = 0; f < 4; f++)
        if (copy_request && list_ready_slot == 2'(f)) copy_waiting[f] <= 1'b1;
        else if (copy_start && start_slot == 2'(f))   copy_waiting[f] <= 1'b0;
  end

  always_ff @(posedge clk)
    if (copy_request) begin
      waiting_stamp[list_ready_slot] <= list_stamp;
      waiting_flags[list_ready_slot] <= {list_overflow, list_mismatch, list_stamp_valid};
    end

  always_comb begin
    start_slot = '0;
    for (int f = 3; f >= 0; f--)
      if (copy_waiting[f]) start_slot = 2'(f);
  end

  assign copy_start = !copy_busy && copy_waiting != '0;

  // Hold the head of each queue in a register first, then act on it while
  // the jet RAM port is free. This keeps the FIFO read out of the slot
  // state logic.
  logic        verdict_held, release_held, verdict_act, release_act;
  logic [3:0]  verdict_slot, release_slot;
  logic [15:0] verdict_mask;
  logic        verdict_accept;
  logic [15:0] verdict_word;

  assign verdict_take = !verdict_empty && (!verdict_held || verdict_act);
  assign release_take = !release_empty && !sees_sys_reset && (!release_held || release_act);
  assign verdict_act  = verdict_held && !copy_busy && copy_waiting == '0 && !sees_bx;
  assign release_act  = release_held && !sees_sys_reset;

  // drop a verdict that the bx reset has flushed
  always_ff @(posedge clk or posedge hold) begin
    if (hold)              verdict_held <= 1'b0;
    else if (verdict_take) verdict_held <= 1'b1;
    else if (verdict_act)  verdict_held <= 1'b0;
    else if (sees_bx)      verdict_held <= 1'b0;
  end

  // The held release belongs to sys, so a core reset leaves it in place and
  // only a sys reset drops it
  always_ff @(posedge clk) begin
    if (sees_sys_reset)    release_held <= 1'b0;
    else if (release_take) release_held <= 1'b1;
    else if (release_act)  release_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (verdict_take) {verdict_slot, verdict_accept, verdict_word} <= verdict_data;
    if (verdict_take) verdict_mask <= 16'(1) << verdict_data[20:17];
    if (release_take) release_slot <= release_data;
  end

  // per-slot frame information for the decision word
  logic [11:0] bunch_memory [0:15];
  logic [43:0] info_memory  [0:15];

  always_ff @(posedge clk) begin
    if (frame_start && free_found)
      bunch_memory[free_slot] <= frame_bunch;
    if (copy_request)
      info_memory[tag_slot[list_ready_slot]] <= {list_mult, list_lane_error};
  end

  // Act on a decision in the cycle after it, to keep the decision output's
  // FIFO logic out of the slot state update
  logic        decided_taken;
  logic [15:0] decided_mask;

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      decided_taken <= 1'b0;
      decided_mask  <= '0;
    end else begin
      decided_taken <= decision_taken;
      decided_mask  <= decision_valid && tag_stored[list_ready_slot] ? 16'(1) << tag_slot[list_ready_slot] : '0;
    end
  end

  // slot states
  // The decision and the verdict name their slot by a one-hot mask, so that
  // no slot's next state waits for a multiplexer over all sixteen states.
  logic [15:0] verdict_waiting, queue_mask;
  logic        queue_now;

  always_comb
    for (int s = 0; s < 16; s++) begin
      verdict_waiting[s] = verdict_mask[s] && state[s] == WAITING;
      queue_mask[s]      = verdict_act && verdict_waiting[s] && verdict_accept && !sees_sys_reset && !queue_reset;
    end

  assign queue_now = |queue_mask;

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      for (int s = 0; s < 16; s++)
        state[s] <= FREE;
      for (int f = 0; f < 4; f++) begin
        tag_pending[f] <= 1'b0;
        tag_stored[f]  <= 1'b0;
        tag_slot[f]    <= '0;
      end
      not_stored <= 1'b0;
      queued     <= 1'b0;
      error      <= 1'b0;
    end else begin
      not_stored <= 1'b0;
      queued     <= queue_push;
      error      <= 1'b0;

      // take a slot at the frame start, and give back one whose frame never
      // came to a decision
      if (frame_start) begin
        if (tag_pending[frame_slot] && tag_stored[frame_slot]
            && !(decision_valid && list_ready_slot == frame_slot)) begin
          state[tag_slot[frame_slot]] <= FREE;
          error <= 1'b1;
        end
        tag_pending[frame_slot] <= 1'b1;
        tag_stored[frame_slot]  <= free_found;
        tag_slot[frame_slot]    <= free_slot;
        if (free_found) state[free_slot] <= WRITING;
        else            not_stored <= 1'b1;
      end

      // hand the slot to bx with its decision, or free it when bx cannot take it
      if (decision_valid && !(frame_start && frame_slot == list_ready_slot))
        tag_pending[list_ready_slot] <= 1'b0;
      for (int s = 0; s < 16; s++)
        if (decided_mask[s] && state[s] == WRITING)
          state[s] <= decided_taken ? WAITING : FREE;

      // act on the verdict, an accepted slot leaves core through the handover
      if (verdict_act && verdict_waiting == '0) error <= 1'b1;
      for (int s = 0; s < 16; s++)
        if (verdict_act && verdict_waiting[s]) state[s] <= FREE;

      if (release_act && !with_sys[release_slot]) error <= 1'b1;

      // take back what bx held in its reset
      for (int s = 0; s < 16; s++)
        if (sees_bx && state[s] == WAITING) state[s] <= FREE;
    end
  end

  // The handover register belongs to sys and has no core reset. Once it is
  // set, the queue entry, word 56 and the ownership of the slot all follow
  // from it, so a core reset that starts in the same cycle either keeps the
  // whole handover or none of it. Slot and word come from registers that no
  // reset clears.
  logic [71:0] handover_word;

  always_ff @(posedge clk) begin
    handover      <= queue_now;
    handover_slot <= verdict_slot;
    handover_mask <= queue_mask;
    handover_word <= {bunch_memory[verdict_slot], verdict_word, info_memory[verdict_slot]};
  end

  // Word 56 is written at the same edge as the queue entry, before sys can
  // see the entry. Core's sight of a sys reset cancels the handover.
  assign queue_push = handover && !sees_sys_reset;
  assign queue_data = handover_slot;

  always_ff @(posedge clk) begin
    if (sees_sys_reset) with_sys <= '0;
    else begin
      if (handover)    with_sys[handover_slot] <= 1'b1;
      if (release_act) with_sys[release_slot]  <= 1'b0;
    end
  end

  // count free slots and drive busy
  logic [4:0] free_total;

  always_comb begin
    free_total = '0;
    for (int s = 0; s < 16; s++)
      free_total = free_total + 5'(free_mask[s]);
    for (int s = 0; s < 16; s++)
      slot_states[2*s +: 2] = sys_held[s] ? WITH_SYS : state[s];
  end

  // Busy is set during the reset, so the port shows busy while core is down.
  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      free_count <= 5'd16;
      busy       <= 1'b1;
    end else begin
      free_count <= free_total;
      busy       <= free_count < threshold;
    end
  end

  // run the copy
  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      copy_busy    <= 1'b0;
      copy_issuing <= 1'b0;
      copy_pipe    <= '0;
      copy_next    <= '0;
      list_slot    <= '0;
      list_index   <= '0;
    end else begin
      copy_pipe <= {copy_pipe[1:0], copy_issuing};
      if (copy_start) begin
        copy_busy    <= 1'b1;
        copy_issuing <= list_length[start_slot*6 +: 6] != '0;
        copy_next    <= 6'd1;
        list_slot    <= start_slot;
        list_index   <= '0;
      end else if (copy_issuing) begin
        copy_issuing <= copy_next != copy_length;
        copy_next    <= copy_next + 6'd1;
        list_index   <= copy_next;
      end else if (copy_busy && copy_pipe == '0) begin
        copy_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_slot   <= tag_slot[start_slot];
      copy_length <= list_length[start_slot*6 +: 6];
      info_word   <= {4'd0, waiting_stamp[start_slot], list_length[start_slot*6 +: 6], waiting_flags[start_slot],
                      47'd0};
    end
    copy_index[0] <= list_index;
    copy_index[1] <= copy_index[0];
    copy_index[2] <= copy_index[1];
  end

  // write the jet RAM: records, then word 57
  logic        jet_next, copy_write;
  logic [9:0]  jet_next_address, copy_write_address;
  logic [71:0] jet_next_data, copy_write_data;

  always_comb begin
    jet_next         = 1'b0;
    jet_next_address = {copy_slot, copy_index[1]};
    jet_next_data    = {8'd0, list_data[JET_W-1:0]};
    if (copy_pipe[1]) begin
      jet_next = 1'b1;
    end else if (copy_busy && !copy_issuing && copy_pipe == '0) begin
      jet_next         = 1'b1;
      jet_next_address = {copy_slot, 6'd57};
      jet_next_data    = info_word;
    end
  end

  always_ff @(posedge clk or posedge hold) begin
    if (hold) copy_write <= 1'b0;
    else      copy_write <= jet_next;
  end

  always_ff @(posedge clk) begin
    copy_write_address <= jet_next_address;
    copy_write_data    <= jet_next_data;
  end

  // A verdict acts only while no copy runs or waits, so word 56 of the
  // handover never meets a copy write and no slot passes to sys before its
  // list is in place
  assign jet_write         = copy_write || handover;
  assign jet_write_address = handover ? {handover_slot, 6'd56} : copy_write_address;
  assign jet_write_data    = handover ? handover_word : copy_write_data;

  // Write the map, three raw towers per word, twelve banks per column. The
  // slot has no reset, so that a core reset cannot turn the write address
  // towards a slot that sys holds.
  logic       map_stored;
  logic [3:0] map_slot;
  logic [RAW_W-1:0] carry_first, carry_second;

  always_ff @(posedge clk or posedge hold) begin
    if (hold)             map_stored <= 1'b0;
    else if (frame_start) map_stored <= free_found;
  end

  always_ff @(posedge clk)
    if (frame_start) map_slot <= free_slot;

  function automatic logic [1:0] mod3(input logic [5:0] value);
    logic [2:0] rest;
    rest = '0;
    for (int b = 5; b >= 0; b--) begin
      rest = {rest[1:0], value[b]};
      if (rest >= 3'd3) rest = rest - 3'd3;
    end
    return rest[1:0];
  endfunction

  function automatic logic [RAW_W-1:0] tower(input logic [LANES*RAW_W-1:0] column, input int eta);
    return column[eta*RAW_W +: RAW_W];
  endfunction

  // A column of 32 towers fills words that start at tower 32 * phi, so the
  // word pattern repeats every three columns. Each phase writes fixed banks:
  // phase 0 banks 0 to 9, phase 1 banks 10, 11 and 0 to 8, phase 2 banks 9
  // to 11 and 0 to 7, all at address phi. Towers that do not fill a word
  // wait for the next column.
  logic [1:0] phase;

  assign phase = mod3(col_phi);

  always_comb begin
    map_write         = '0;
    map_write_address = {map_slot, col_phi};
    map_write_data    = '0;
    case (phase)
      2'd0: begin
        for (int j = 0; j < 10; j++) begin
          map_write[j] = 1'b1;
          map_write_data[j*36 +: 36] = {tower(col_raw, 3*j), tower(col_raw, 3*j+1), tower(col_raw, 3*j+2)};
        end
        if (col_phi == 6'd63) begin
          map_write[10] = 1'b1;
          map_write_data[10*36 +: 36] = {tower(col_raw, 30), tower(col_raw, 31), 12'd0};
        end
      end
      2'd1: begin
        map_write[10] = 1'b1;
        map_write_data[10*36 +: 36] = {carry_first, carry_second, tower(col_raw, 0)};
        map_write[11] = 1'b1;
        map_write_data[11*36 +: 36] = {tower(col_raw, 1), tower(col_raw, 2), tower(col_raw, 3)};
        for (int k = 2; k <= 10; k++) begin
          map_write[k-2] = 1'b1;
          map_write_data[(k-2)*36 +: 36] = {tower(col_raw, 3*k-2), tower(col_raw, 3*k-1), tower(col_raw, 3*k)};
        end
      end
      default: begin
        map_write[9] = 1'b1;
        map_write_data[9*36 +: 36] = {carry_second, tower(col_raw, 0), tower(col_raw, 1)};
        for (int k = 1; k <= 10; k++) begin
          map_write[(k+9) % 12] = 1'b1;
          map_write_data[((k+9) % 12)*36 +: 36] = {tower(col_raw, 3*k-1), tower(col_raw, 3*k), tower(col_raw, 3*k+1)};
        end
      end
    endcase
    if (!col_valid || !map_stored || hold)
      map_write = '0;
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      if (phase == 2'd0) carry_first <= tower(col_raw, 30);
      carry_second <= tower(col_raw, 31);
    end
  end

endmodule
