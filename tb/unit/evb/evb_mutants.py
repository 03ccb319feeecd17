#!/usr/bin/env python3
# Faulty copies of the event buffer for tb_event_buffer

import pathlib
import shutil
import sys

sources = [pathlib.Path(name) for name in sys.argv[2:]]
out = pathlib.Path(sys.argv[1])

# Each fault names the file it changes, the text it replaces and the
# replacement. The first eleven follow the planted faults of the slot
# ownership model, the others break the data path, the window and the
# counters.
faults = {
    # core frees a waiting slot on its own instead of waiting for the verdict
    "split_window": ("evb_core.sv",
                     "state[s] <= decided_taken ? WAITING : FREE;",
                     "state[s] <= FREE;"),
    # sys takes the second queued slot when two are queued
    "any_readout_order": ("sys_async_fifo.sv",
                          "assign read_data = memory[read_binary[DEPTH_LOG2-1:0]];",
                          "assign read_data = (write_gray_at_read != to_gray(read_binary + 1'b1)) && !empty\n"
                          "                   ? memory[read_binary[DEPTH_LOG2-1:0] + 1'b1]\n"
                          "                   : memory[read_binary[DEPTH_LOG2-1:0]];"),
    # a core reset frees the slots that sys holds
    "core_reset_frees_sys_slots": ("evb_core.sv",
                                   "  always_ff @(posedge clk) begin\n    if (sees_sys_reset) with_sys <= '0;",
                                   "  always_ff @(posedge clk or posedge hold) begin\n"
                                   "    if (hold || sees_sys_reset) with_sys <= '0;"),
    # a core reset flushes the core side of the readout queue
    "core_reset_flushes_queue": ("event_buffer.sv",
                                 ".reset_request(sys_rst),      .rst(handover_core_rst)",
                                 ".reset_request(sys_rst | core_hold), .rst(handover_core_rst)"),
    # core keeps what sys held when sys is reset
    "sys_reset_keeps_slots": ("evb_core.sv",
                              "if (sees_sys_reset) with_sys <= '0;",
                              "if (1'b0) with_sys <= '0;"),
    # core keeps the waiting slots when bx is reset
    "bx_reset_keeps_slots": ("evb_core.sv",
                             "if (sees_bx && state[s] == WAITING) state[s] <= FREE;",
                             ";"),
    # core sees the sys reset only while it lasts, so a short one during a
    # core reset without a clock is missed
    "sys_reset_not_held": ("event_buffer.sv",
                           ".d(sys_reset_mark), .q(core_sees_sys)",
                           ".d(sys_rst), .q(core_sees_sys)"),
    # a core reset in the cycle of a handover frees the slot but keeps the queue entry
    "handover_split_by_core_reset": ("evb_core.sv",
                                     "if (handover)    with_sys[handover_slot] <= 1'b1;",
                                     "if (handover && !hold) with_sys[handover_slot] <= 1'b1;"),
    # bx keeps its windows through a core reset
    "bx_keeps_windows": ("evb_bx.sv",
                         "      if (sees_core) begin",
                         "      if (1'b0) begin"),
    # a decision that the decision FIFO refuses leaves its slot waiting
    "decision_lost_in_bx_reset": ("evb_core.sv",
                                  "state[s] <= decided_taken ? WAITING : FREE;",
                                  "state[s] <= WAITING;"),
    # the map is written through the slot of the frame before
    "write_address_lags": ("evb_core.sv",
                           "map_slot <= free_slot;",
                           "map_slot <= tag_slot[frame_slot - 2'd1];"),
    # the window sample is taken one crossing late
    "window_late": ("evb_bx.sv",
                    "entry_due[tail]    <= tick + accept_latency + 8'd1;",
                    "entry_due[tail]    <= tick + accept_latency + 8'd2;"),
    # the window sample is taken one crossing early
    "window_early": ("evb_bx.sv",
                     "entry_due[tail]    <= tick + accept_latency + 8'd1;",
                     "entry_due[tail]    <= tick + accept_latency;"),
    # the newest of two windows ending together takes the accept
    "newest_window_wins": ("evb_bx.sv",
                           "        if (!matched) begin\n          matched       = 1'b1;",
                           "        begin\n          matched       = 1'b1;"),
    # unmatched accepts are not counted
    "unmatched_not_counted": ("evb_bx.sv",
                              "if (accept_sample && !matched)\n          unmatched <= 1'b1;",
                              ";"),
    # lost accepts are not counted
    "lost_not_counted": ("evb_bx.sv",
                         "if (accept_sample && matched && !entry_tag[matched_entry][4])\n          lost <= 1'b1;",
                         ";"),
    # the carried tower of a phase 1 column is lost
    "carry_lost": ("evb_core.sv",
                   "      carry_second <= tower(col_raw, 31);",
                   "      if (phase == 2'd0) carry_second <= tower(col_raw, 31);"),
    # the read side swaps two banks of phase 2
    "bank_swap": ("evb_memory.sv",
                  "else if (index < 5'd24) return 4'(index - 5'd12);",
                  "else if (index < 5'd24) return 4'(5'd32 - index);"),
    # the jet list is read back one cycle early
    "jet_one_cycle": ("evb_memory.sv",
                      "    jet_data <= jet_read;",
                      "    jet_data <= jet_memory[jet_addr];"),
    # the jet count field of word 57 is one short
    "jet_count_short": ("evb_core.sv",
                        "info_word   <= {4'd0, waiting_stamp[start_slot], list_length[start_slot*6 +: 6], waiting_flags",
                        "info_word   <= {4'd0, waiting_stamp[start_slot], list_length[start_slot*6 +: 6] - 6'd1, waiting_flags"),
    # busy one slot late
    "busy_late": ("evb_core.sv",
                  "busy       <= free_count < threshold;",
                  "busy       <= free_count + 5'd1 < threshold;"),
    # a busy threshold of 18 is taken
    "threshold_range": ("evb_sys.sv",
                        "assign threshold_in_range = reg_wdata <= 32'd17;",
                        "assign threshold_in_range = reg_wdata <= 32'd18;"),
    # the upper half of a 32-bit count does not carry into the lower half
    "decode_carry_lost": ("evb_sys.sv",
                          "decoded = prefix_sixteen ^ {16'd0, answer_split ? 16'd0 : {16{prefix_sixteen[16]}}};",
                          "decoded = prefix_sixteen;"),
    # a decision taken in the cycle in which a bx reset starts is not counted lost
    "lost_count_misses_write": ("decision_output.sv",
                                "occupancy_history[0] <= occupancy + 3'(push);",
                                "occupancy_history[0] <= occupancy;"),
    # a frame that finds no slot is written into slot 0
    "full_buffer_stores": ("evb_core.sv",
                           "map_stored <= free_found;",
                           "map_stored <= 1'b1;"),
    # a list that comes during a copy restarts it
    "copy_restarts": ("evb_core.sv",
                      "assign copy_start = !copy_busy && copy_waiting != '0;",
                      "assign copy_start = copy_waiting != '0;"),
    # a waiting copy takes its stamp from the newest list
    "waiting_stamp_lost": ("evb_core.sv",
                           "info_word   <= {4'd0, waiting_stamp[start_slot],",
                           "info_word   <= {4'd0, list_stamp,"),
    # a verdict acts between two copies, before a waiting list is copied
    "verdict_between_copies": ("evb_core.sv",
                               "verdict_held && !copy_busy && copy_waiting == '0 && !sees_bx;",
                               "verdict_held && !copy_busy && !sees_bx;"),
}

equivalent = set()
(out / "equivalent.txt").parent.mkdir(parents=True, exist_ok=True)
(out / "equivalent.txt").write_text("".join(f"{name}\n" for name in sorted(equivalent)))

for name, (target, old, new) in faults.items():
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    found = False
    for source in sources:
        text = source.read_text()
        if source.name == target:
            if old not in text:
                sys.exit(f"evb_mutants: {name}: text to replace not found in {target}")
            text = text.replace(old, new)
            found = True
        (folder / source.name).write_text(text)
    if not found:
        sys.exit(f"evb_mutants: {name}: {target} is not among the sources")
    print(name)
