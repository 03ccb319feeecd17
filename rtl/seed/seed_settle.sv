// Seed survival settle

module seed_settle
  import jet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // closed frame in the tables
  input  logic                  final_valid,
  input  logic                  final_coming,
  output logic                  final_ready,
  input  logic [1:0]            final_slot,
  input  logic                  final_overflow,
  input  logic [14*9-1:0]       final_one_pos,
  input  logic [14*26-1:0]      final_three,
  input  logic [14*9-1:0]       final_zero_pos,
  input  logic [14*9-1:0]       final_two_pos,
  input  logic [4*22-1:0]       final_first,

  // merged list of sectors 0 to 2
  output logic [3*4-1:0]        list_address,
  input  logic [3*31-1:0]       list_data,
  input  logic [5:0]            list_count,
  input  logic                  list_done,

  // settled seed interface
  output logic                  settle_done,
  output logic [1:0]            settle_slot,
  output logic                  settle_overflow,
  output logic [55:0]           seed_valid,
  output logic [55:0]           seed_survive,
  output logic [56*ETA_W-1:0]   seed_eta,
  output logic [56*PHI_W-1:0]   seed_phi,
  output logic [56*ET_W-1:0]    seed_et,
  output logic [56*6-1:0]       seed_rank,
  input  logic                  engines_done,

  output logic                  result_waiting
);

  localparam int SEEDS   = 56;
  localparam int DEPTH   = SECTOR_SEED_CAP;
  localparam int ENTRY_W = 26;
  localparam int LIST_W  = 31;
  localparam int ORDER_W   = 1 + ET_W + ETA_W;

  // The member's position is moved down by 4 in eta and phi, which puts the
  // cone's 9 x 9 box at 0 to 8 of both differences. The eta difference lies
  // within -27 to 35, so it is exact modulo 64 like the phi difference.
  function automatic logic near_cone(input logic [ETA_W-1:0] eta, input logic [PHI_W-1:0] phi,
                                     input logic [5:0] eta_low, input logic [PHI_W-1:0] phi_low);
    logic [5:0]  row;
    logic [5:0]  col;
    logic        row_near, col_near;
    logic [15:0] rows;
    row = {1'b0, eta} - eta_low;
    col = phi - phi_low;
    row_near = row[5:4] == '0 && (!row[3] || row[2:0] == '0);
    col_near = col[5:4] == '0 && (!col[3] || col[2:0] == '0);
    // rows of the cone at phi offsets of 4 and 3
    case (col[3:0])
      4'd0, 4'd8: rows = 16'h007C;
      4'd1, 4'd7: rows = 16'h00FE;
      default:    rows = 16'h01FF;
    endcase
    return row_near && col_near && rows[row[3:0]];
  endfunction

  // one-hot bank (entry mod 3) and row (entry / 3) of a table entry
  function automatic logic [7:0] bank_row(input logic [3:0] entry);
    logic [2:0] bank;
    logic [4:0] row;
    bank = '0;
    row  = '0;
    for (int value = 0; value < 16; value++)
      if (entry == 4'(value)) begin
        bank = 3'(1 << (value % 3));
        row  = value < 15 ? 5'(1 << (value / 3)) : 5'd0;
      end
    return {row, bank};
  endfunction

  // a beats b: a above b, or equal and the tie goes to a
  // The eta fields swap operands instead of being inverted, so the compare
  // needs no LUT in front of its carry chain.
  function automatic logic beats(input logic valid_a, input logic [ET_W-1:0] et_a, input logic [ETA_W-1:0] eta_a,
                                 input logic valid_b, input logic [ET_W-1:0] et_b, input logic [ETA_W-1:0] eta_b,
                                 input logic tie_to_a);
    logic [ORDER_W+1:0] diff;
    diff = {1'b0, valid_b, et_b, eta_a, 1'b0} - {1'b0, valid_a, et_a, eta_b, tie_to_a};
    return diff[ORDER_W+1];
  endfunction

  // settled seed interface registers, also the work registers of the settle
  logic [SEEDS-1:0]       if_valid;
  logic [SEEDS*ET_W-1:0]  if_et;
  logic [SEEDS*ETA_W-1:0] if_eta;
  logic [SEEDS*4-1:0]     if_col;
  logic [SEEDS*6-1:0]     if_rank;
  logic [SEEDS-1:0]       if_survive;

  assign seed_valid   = if_valid;
  assign seed_survive = if_survive;
  assign seed_eta     = if_eta;
  assign seed_et      = if_et;
  assign seed_rank    = if_rank;

  always_comb
    for (int seed = 0; seed < SEEDS; seed++)
      seed_phi[seed*PHI_W +: PHI_W] = {if_valid[seed] ? 2'(seed / DEPTH) : 2'd0, if_col[seed*4 +: 4]};

  // seeds of column 0
  logic [3:0]       first_valid;
  logic [4*ET_W-1:0]  first_et;
  logic [4*ETA_W-1:0] first_eta;

  always_comb
    for (int seed = 0; seed < 4; seed++) begin
      first_valid[seed]               = final_first[seed*22 + 21];
      first_et[seed*ET_W +: ET_W]     = final_first[seed*22 + ETA_W +: ET_W];
      first_eta[seed*ETA_W +: ETA_W]  = final_first[seed*22 +: ETA_W];
    end

  // members of the group in the resolve stage
  logic                 r_valid;
  logic                 r_last;
  logic [3*6-1:0]       r_rank;
  logic [3*ET_W-1:0]    r_et;
  logic [3*4-1:0]       r_col;
  logic [3*ETA_W-1:0]   r_eta;
  logic [3*PHI_W-1:0]   r_phi;
  logic [2:0]           r_alive;
  logic [2:0]           r_upper_even;
  logic [2:0]           r_upper_odd;
  logic [3*DEPTH-1:0]   r_hit_even;
  logic [3*DEPTH-1:0]   r_hit_odd;
  logic [3*4-1:0]       r_hit_first;
  logic [8:0]           r_pair;
  logic [8:0]           r_previous;
  logic [2:0]           previous_survive;
  logic [12*3-1:0]      r_select;
  logic [SEEDS-1:0]     r_write;

  // resolve results
  logic [2:0] survive;

  // frame control
  logic busy;
  logic picking;
  logic shown;
  logic load;
  logic drop_zero;

  // The frame is taken when it is in the tables and the settle and the
  // interface are free. The decision is made a cycle ahead from the state
  // that the tables and the settle will have, so that the load is a
  // register. Each copy of it drives a share of the interface registers,
  // and the keep attribute stops synthesis from merging the copies.
  localparam int LOADS = 8;

  logic             busy_next;
  logic             shown_next;
  logic             load_next;
  logic [LOADS-1:0] load_copy;

  assign busy_next  = !settle_done && (load || busy);
  assign shown_next = (r_valid && r_last) || (shown && !engines_done);
  assign load_next  = final_coming && !busy_next && !shown_next;

  for (genvar copy = 0; copy < LOADS; copy++) begin : load_register
    logic taken;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)
        taken <= 1'b0;
      else
        taken <= load_next;

    assign load_copy[copy] = taken;
  end

  assign load           = load_copy[LOADS-1];
  assign final_ready    = load;
  assign result_waiting = final_valid && !final_ready;

  // heads of the merged list, one per bank (bank b holds entries b, b + 3, ...)
  logic [3*LIST_W-1:0] list_head;
  logic [2:0]          list_valid;
  logic [3*4-1:0]      list_row;
  logic [3*6-1:0]      list_index;
  // one-hot bank that holds the highest remaining entry
  logic [2:0]          list_turn;

  // heads of sector 3, one per bank
  logic [3*ENTRY_W-1:0] three_head;
  logic [3*5-1:0]       three_depth;
  logic [2:0]           three_turn;

  // Read the next list entry of a bank whose head is valid, and the head
  // itself while it waits for the pre-merge to write it.
  always_comb
    for (int bank = 0; bank < 3; bank++)
      list_address[bank*4 +: 4] = list_row[bank*4 +: 4] + {3'd0, list_valid[bank]};

  // head fields
  logic [2:0]         list_key_valid;
  logic [3*ET_W-1:0]  list_et;
  logic [3*ETA_W-1:0] list_eta;
  logic [2:0]         three_key_valid;
  logic [3*ET_W-1:0]  three_et;
  logic [3*ETA_W-1:0] three_eta;

  always_comb
    for (int bank = 0; bank < 3; bank++) begin
      list_key_valid[bank]          = list_valid[bank];
      list_et[bank*ET_W +: ET_W]    = list_head[bank*LIST_W + 15 +: ET_W];
      list_eta[bank*ETA_W +: ETA_W] = list_head[bank*LIST_W + 10 +: ETA_W];
      three_key_valid[bank]          = three_head[bank*ENTRY_W + 25];
      three_et[bank*ET_W +: ET_W]    = three_head[bank*ENTRY_W + 9 +: ET_W];
      three_eta[bank*ETA_W +: ETA_W] = three_head[bank*ENTRY_W + 4 +: ETA_W];
    end

  // The seeds of column 0 that are left move down to the front of a window
  // of four, so only the first three are compared and their places are
  // fixed. The fourth can never be taken before the first three are.
  logic [3:0]         window_open;
  logic [4*ET_W-1:0]  window_et;
  logic [4*ETA_W-1:0] window_eta;
  logic [1:0]         window_base;

  // Compare the heads of different lists. On equal Et and eta the lower
  // phi wins: column 0 against everything, sectors 0 to 2 against sector 3.
  logic [8:0] list_over_three;
  logic [8:0] first_over_list;
  logic [8:0] first_over_three;

  always_comb begin
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++)
        list_over_three[a*3 + b] = beats(list_key_valid[a], list_et[a*ET_W +: ET_W], list_eta[a*ETA_W +: ETA_W],
                                         three_key_valid[b], three_et[b*ET_W +: ET_W], three_eta[b*ETA_W +: ETA_W], 1'b1);
    for (int place = 0; place < 3; place++)
      for (int b = 0; b < 3; b++) begin
        first_over_list[place*3 + b]  = beats(window_open[place], window_et[place*ET_W +: ET_W],
                                              window_eta[place*ETA_W +: ETA_W], list_key_valid[b],
                                              list_et[b*ET_W +: ET_W], list_eta[b*ETA_W +: ETA_W], 1'b1);
        first_over_three[place*3 + b] = beats(window_open[place], window_et[place*ET_W +: ET_W],
                                              window_eta[place*ETA_W +: ETA_W], three_key_valid[b],
                                              three_et[b*ET_W +: ET_W], three_eta[b*ETA_W +: ETA_W], 1'b1);
      end
  end

  // Pick the three highest heads. A head is taken when its place in its
  // own list plus the heads of the other two lists above it is below
  // three. The place of a list head is one-hot by bank: bank b comes first
  // when the turn is at b and third when it is at the bank after b. The
  // place is added into the two counts, which keeps the take at two LUT
  // levels after the compares. An empty head loses every compare, and the
  // members are masked with the valid bits later.
  logic stall;
  logic advance;

  // set bits plus an extra one, saturated at 3
  function automatic logic [1:0] count_of_three(input logic [2:0] bits, input logic extra);
    logic [2:0] count;
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(extra);
    return count[2] ? 2'd3 : count[1:0];
  endfunction

  (* keep *) logic [3*2-1:0] list_by_three, list_by_first, three_by_list, three_by_first;
  (* keep *) logic [3*2-1:0] first_by_list, first_by_three;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      logic [2:0] other;
      logic [2:0] first;
      logic       second_or_third;
      logic       third;
      for (int index = 0; index < 3; index++) begin
        other[index] = !list_over_three[bank*3 + index];
        first[index] = first_over_list[index*3 + bank];
      end
      second_or_third = !list_turn[bank];
      third           = list_turn[(bank + 1) % 3];
      list_by_three[bank*2 +: 2] = count_of_three(other, third);
      list_by_first[bank*2 +: 2] = count_of_three(first, second_or_third);
      for (int index = 0; index < 3; index++) begin
        other[index] = list_over_three[index*3 + bank];
        first[index] = first_over_three[index*3 + bank];
      end
      second_or_third = !three_turn[bank];
      third           = three_turn[(bank + 1) % 3];
      three_by_list[bank*2 +: 2]  = count_of_three(other, third);
      three_by_first[bank*2 +: 2] = count_of_three(first, second_or_third);
    end
    for (int place = 0; place < 3; place++) begin
      logic [2:0] lists;
      logic [2:0] threes;
      for (int index = 0; index < 3; index++) begin
        lists[index]  = !first_over_list[place*3 + index];
        threes[index] = !first_over_three[place*3 + index];
      end
      first_by_list[place*2 +: 2]  = count_of_three(lists, place == 2);
      first_by_three[place*2 +: 2] = count_of_three(threes, place >= 1);
    end
  end

  // a head is taken when both counts add up to at most two
  function automatic logic fits(input logic [1:0] a, input logic [1:0] b);
    return 3'(a) + 3'(b) <= 3'd2;
  endfunction

  (* keep *) logic [2:0] list_fits, three_fits, first_fits;
  logic [2:0] take_list;
  logic [2:0] take_three;
  logic [2:0] take_first;
  (* keep *) logic [2:0] list_load;
  (* keep *) logic [2:0] three_load;
  logic [5:0] slot_list;
  logic [5:0] slot_three;
  logic [5:0] slot_first;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      list_fits[bank]  = fits(list_by_three[bank*2 +: 2], list_by_first[bank*2 +: 2]);
      three_fits[bank] = fits(three_by_list[bank*2 +: 2], three_by_first[bank*2 +: 2]);
      first_fits[bank] = fits(first_by_list[bank*2 +: 2], first_by_three[bank*2 +: 2]);
      // A head that waits for the pre-merge reloads itself. The takes are
      // formed from the loads, so that each load stays one LUT after the fit.
      list_load[bank]  = (advance && list_fits[bank]) || !list_valid[bank];
      three_load[bank] = (advance && three_fits[bank]) || load;
      take_list[bank]  = list_load[bank] && list_valid[bank];
      take_three[bank] = three_load[bank] && !load;
      take_first[bank] = advance && first_fits[bank];
      // the member slot is the sum of both counts
      slot_list[bank*2 +: 2]  = list_by_three[bank*2 +: 2] + list_by_first[bank*2 +: 2];
      slot_three[bank*2 +: 2] = three_by_list[bank*2 +: 2] + three_by_first[bank*2 +: 2];
      slot_first[bank*2 +: 2] = first_by_list[bank*2 +: 2] + first_by_three[bank*2 +: 2];
    end
  end

  // Shift the seeds taken out of the window. An empty place can also fit,
  // so the shift counts only the places up to the first one that does not.
  (* keep *) logic window_load;

  assign window_load = load || (advance && first_fits[0]);

  always_ff @(posedge clk)
    if (window_load) begin
      if (load) begin
        window_open <= first_valid;
        window_et   <= first_et;
        window_eta  <= first_eta;
        window_base <= '0;
      end else if (first_fits[1] && first_fits[2]) begin
        window_open <= {3'b0, window_open[3]};
        window_et   <= {(3*ET_W)'(0), window_et[4*ET_W-1:3*ET_W]};
        window_eta  <= {(3*ETA_W)'(0), window_eta[4*ETA_W-1:3*ETA_W]};
        window_base <= window_base + 2'd3;
      end else if (first_fits[1]) begin
        window_open <= {2'b0, window_open[3:2]};
        window_et   <= {(2*ET_W)'(0), window_et[4*ET_W-1:2*ET_W]};
        window_eta  <= {(2*ETA_W)'(0), window_eta[4*ETA_W-1:2*ETA_W]};
        window_base <= window_base + 2'd2;
      end else begin
        window_open <= {1'b0, window_open[3:1]};
        window_et   <= {ET_W'(0), window_et[4*ET_W-1:ET_W]};
        window_eta  <= {ETA_W'(0), window_eta[4*ETA_W-1:ETA_W]};
        window_base <= window_base + 2'd1;
      end
    end

  // seeds of column 0 taken in this pick, by their entry in the table
  logic [3:0] pick_first;
  logic [7:0] pick_first_slot;

  always_comb begin
    pick_first      = '0;
    pick_first_slot = '0;
    for (int place = 0; place < 3; place++)
      for (int seed = 0; seed < 4; seed++)
        if (window_base + 2'(place) == 2'(seed) && take_first[place] && window_open[place]) begin
          pick_first[seed]              = 1'b1;
          pick_first_slot[seed*2 +: 2]  = slot_first[place*2 +: 2];
        end
  end

  // the bank after the last one taken comes first in the next group
  function automatic logic [2:0] next_turn(input logic [2:0] turn, input logic [2:0] take);
    logic [2:0] turn_next;
    for (int bank = 0; bank < 3; bank++)
      turn_next[bank] = (!take[bank] && (turn[bank] || take[(bank + 2) % 3])) || (&take && turn[bank]);
    return turn_next;
  endfunction

  // the group in the place stage is the last when no head is left
  logic any_pick;
  logic first_pick;
  logic none_left;

  logic [2:0] three_valid;

  always_comb
    for (int bank = 0; bank < 3; bank++)
      three_valid[bank] = three_head[bank*ENTRY_W + 25];

  // wait for a list head that the pre-merge has not written yet
  always_comb begin
    stall = 1'b0;
    for (int bank = 0; bank < 3; bank++)
      if (!list_valid[bank] && !list_done)
        stall = 1'b1;
  end

  assign advance   = picking && !stall;
  assign any_pick  = |{list_valid, three_valid, window_open};
  assign none_left = list_done && !(|list_valid) && !(|three_valid) && !(|window_open);

  // pick stage registers and the merge state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      picking    <= 1'b0;
      first_pick <= 1'b0;
    end else begin
      first_pick <= load;
      if (load) begin
        busy    <= 1'b1;
        picking <= 1'b1;
      end else if (picking && !first_pick && none_left) begin
        picking <= 1'b0;
      end
      if (settle_done)
        busy <= 1'b0;
    end
  end

  // next entry of each sector 3 bank, read before the pick
  logic [3*ENTRY_W-1:0] three_next;

  function automatic logic [ENTRY_W-1:0] three_entry(input int seed);
    return {if_valid[seed], if_et[seed*ET_W +: ET_W], if_eta[seed*ETA_W +: ETA_W], if_col[seed*4 +: 4]};
  endfunction

  always_comb
    for (int bank = 0; bank < 3; bank++) begin
      three_next[bank*ENTRY_W +: ENTRY_W] = '0;
      for (int depth = 0; depth < 4; depth++)
        if (3*(depth + 1) + bank < DEPTH && three_depth[bank*5 + depth])
          three_next[bank*ENTRY_W +: ENTRY_W] = three_entry(3*DEPTH + 3*(depth + 1) + bank);
    end

  always_ff @(posedge clk) begin
    if (load) begin
      list_turn   <= 3'b001;
      three_turn  <= 3'b001;
      for (int bank = 0; bank < 3; bank++) begin
        list_row[bank*4 +: 4]    <= '0;
        list_index[bank*6 +: 6]  <= 6'(bank);
        three_depth[bank*5 +: 5] <= 5'b00001;
      end
    end else if (advance) begin
      list_turn   <= next_turn(list_turn, list_fits);
      three_turn  <= next_turn(three_turn, three_fits);
      for (int bank = 0; bank < 3; bank++) begin
        if (take_list[bank]) begin
          list_row[bank*4 +: 4]   <= list_row[bank*4 +: 4] + 4'd1;
          list_index[bank*6 +: 6] <= list_index[bank*6 +: 6] + 6'd3;
        end
        if (take_three[bank])
          three_depth[bank*5 +: 5] <= {three_depth[bank*5 +: 4], 1'b0};
      end
    end
    for (int bank = 0; bank < 3; bank++)
      if (three_load[bank])
        three_head[bank*ENTRY_W +: ENTRY_W] <= load ? final_three[bank*ENTRY_W +: ENTRY_W]
                                                    : three_next[bank*ENTRY_W +: ENTRY_W];
    if (!busy)
      list_row <= '0;
  end

  // The list heads follow the read port. A taken head loads the next entry
  // of its bank, and a head that waits for the pre-merge reloads itself.
  // Both outcomes of the valid bit are formed before the pick.
  logic [2:0] valid_if_taken;
  logic [2:0] valid_if_kept;

  always_comb
    for (int bank = 0; bank < 3; bank++) begin
      valid_if_taken[bank] = list_index[bank*6 +: 6] + 6'd3 < list_count;
      valid_if_kept[bank]  = list_index[bank*6 +: 6] < list_count;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      list_valid <= '0;
    else
      for (int bank = 0; bank < 3; bank++)
        if (load)
          list_valid[bank] <= 6'(bank) < list_count;
        else if (!busy)
          list_valid[bank] <= 1'b0;
        else if (take_list[bank])
          list_valid[bank] <= valid_if_taken[bank];
        else if (!list_valid[bank])
          list_valid[bank] <= valid_if_kept[bank];
  end

  // Without a frame the heads wait, so the read port points at entry 0 when
  // the frame is loaded.
  always_ff @(posedge clk)
    for (int bank = 0; bank < 3; bank++)
      if (list_load[bank])
        list_head[bank*LIST_W +: LIST_W] <= list_data[bank*LIST_W +: LIST_W];

  // place stage: the heads of the pick, in their member slots
  logic                 p_valid;
  logic [2:0]           p_take_list;
  logic [2:0]           p_take_three;
  logic [3:0]           p_take_first;
  logic [5:0]           p_slot_list;
  logic [5:0]           p_slot_three;
  logic [7:0]           p_slot_first;
  logic [3*LIST_W-1:0]  p_list_head;
  logic [3*9-1:0]       p_three_pos;
  logic [3*4-1:0]       p_three_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p_valid <= 1'b0;
    else
      // A group is passed on when it has members, or when it has to carry
      // the end of the frame because no group is on its way.
      p_valid <= advance && (any_pick || first_pick || (none_left && !p_valid));
  end

  always_ff @(posedge clk) begin
    p_take_list  <= take_list;
    p_take_three <= take_three & three_valid;
    p_take_first <= pick_first;
    p_slot_list  <= slot_list;
    p_slot_three <= slot_three;
    p_slot_first <= pick_first_slot;
    p_list_head  <= list_head;
    for (int bank = 0; bank < 3; bank++)
      p_three_pos[bank*9 +: 9] <= three_head[bank*ENTRY_W +: 9];
    for (int bank = 0; bank < 3; bank++) begin
      p_three_entry[bank*4 +: 4] <= 4'(bank);
      for (int depth = 0; depth < 5; depth++)
        if (three_depth[bank*5 + depth])
          p_three_entry[bank*4 +: 4] <= 4'(3*depth + bank);
    end
  end

  // members of the group in key order
  logic [2:0]         m_present;
  logic [3*2-1:0]     m_sector;
  logic [3*4-1:0]     m_entry;
  logic [3*ETA_W-1:0] m_eta;
  logic [3*4-1:0]     m_col;
  logic [3*ET_W-1:0]  m_et;
  logic [2:0]         m_first;

  always_comb begin
    m_present = '0;
    m_sector  = '0;
    m_entry   = '0;
    m_eta     = '0;
    m_col     = '0;
    m_et      = '0;
    m_first   = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int bank = 0; bank < 3; bank++) begin
        if (p_take_list[bank] && p_slot_list[bank*2 +: 2] == 2'(slot)) begin
          m_present[slot]            = 1'b1;
          m_sector[slot*2 +: 2]      |= p_list_head[bank*LIST_W + 4 +: 2];
          m_entry[slot*4 +: 4]       |= p_list_head[bank*LIST_W +: 4];
          m_eta[slot*ETA_W +: ETA_W] |= p_list_head[bank*LIST_W + 10 +: ETA_W];
          m_col[slot*4 +: 4]         |= p_list_head[bank*LIST_W + 6 +: 4];
          m_et[slot*ET_W +: ET_W]    |= p_list_head[bank*LIST_W + 15 +: ET_W];
        end
        if (p_take_three[bank] && p_slot_three[bank*2 +: 2] == 2'(slot)) begin
          m_present[slot]            = 1'b1;
          m_sector[slot*2 +: 2]      |= 2'd3;
          m_entry[slot*4 +: 4]       |= p_three_entry[bank*4 +: 4];
          m_eta[slot*ETA_W +: ETA_W] |= p_three_pos[bank*9 + 4 +: ETA_W];
          m_col[slot*4 +: 4]         |= p_three_pos[bank*9 +: 4];
        end
      end
      for (int seed = 0; seed < 4; seed++)
        if (p_take_first[seed] && p_slot_first[seed*2 +: 2] == 2'(slot)) begin
          m_present[slot]            = 1'b1;
          m_first[slot]              = 1'b1;
          m_entry[slot*4 +: 4]       |= 4'(seed);
          m_eta[slot*ETA_W +: ETA_W] |= first_eta[seed*ETA_W +: ETA_W];
          m_et[slot*ET_W +: ET_W]    |= first_et[seed*ET_W +: ET_W];
        end
    end
  end

  // test stage
  logic                 t_valid;
  logic                 t_last;
  logic [2:0]           t_present;
  logic [3*2-1:0]       t_sector;
  logic [3*4-1:0]       t_entry;
  logic [2:0]           t_first;
  logic [3*ETA_W-1:0]   t_eta;
  logic [3*4-1:0]       t_col;
  logic [3*ET_W-1:0]    t_et;
  logic [3*PHI_W-1:0]   t_phi;
  logic [3*6-1:0]       t_eta_low;
  logic [3*PHI_W-1:0]   t_phi_low;
  logic [2:0]           upper_even;
  logic [2:0]           upper_odd;
  logic [2:0]           t_zero;
  logic [3*2-1:0]       t_zero_before;
  logic [3*8-1:0]       t_entry_place;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= p_valid;
  end

  always_ff @(posedge clk) begin
    t_last    <= none_left;
    t_present <= m_present;
    t_sector  <= m_sector;
    t_entry   <= m_entry;
    t_first   <= m_first;
    t_eta     <= m_eta;
    t_col     <= m_col;
    t_et      <= m_et;
    for (int slot = 0; slot < 3; slot++) begin
      t_phi[slot*PHI_W +: PHI_W]     <= {m_sector[slot*2 +: 2], m_col[slot*4 +: 4]};
      t_eta_low[slot*6 +: 6]         <= {1'b0, m_eta[slot*ETA_W +: ETA_W]} - 6'd4;
      t_phi_low[slot*PHI_W +: PHI_W] <= {m_sector[slot*2 +: 2], m_col[slot*4 +: 4]} - 6'd4;
    end
    // members of sector 0, and how many come before each
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int first = 0; first < 2; first++)
        if (first < slot)
          ahead = ahead + 2'(m_present[first] && m_sector[first*2 +: 2] == 2'd0);
      t_zero[slot]                 <= m_present[slot] && m_sector[slot*2 +: 2] == 2'd0;
      t_zero_before[slot*2 +: 2]   <= ahead;
      t_entry_place[slot*8 +: 8]   <= bank_row(m_entry[slot*4 +: 4]);
    end
    // take sector 2 or 3 of a pair
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0] sector;
      logic       right;
      sector = m_sector[slot*2 +: 2];
      right  = m_col[slot*4 + 3];
      upper_even[slot] <= sector == 2'd2 || (sector == 2'd1 && right) || (sector == 2'd3 && !right);
      upper_odd[slot]  <= sector == 2'd3 || (sector == 2'd2 && right) || (sector == 2'd0 && !right);
    end
  end

  // Sector 0 keeps its 14 highest seeds of columns 1 to 15 and column 0
  // together, so the members of sector 0 past the 14th are dropped here.
  // The rank counts the members that are kept.
  logic [3:0]     zero_count;
  logic [5:0]     rank_base;
  logic [2:0]     t_live;
  logic [3*3-1:0] t_bank;
  logic [3*5-1:0] t_row;
  logic [3*6-1:0] t_rank;
  logic [3:0]     zero_next;
  logic [5:0]     rank_next;
  logic           drop_now;

  // The place of a member of sector 0 is the count so far plus the members
  // of sector 0 before it in the group. A member placed at 14 or later is
  // dropped, so its bank and row are never used.
  always_comb begin
    logic [5:0] rank;
    logic [4:0] total;
    rank     = rank_base;
    drop_now = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      logic [4:0] place;
      place = 5'(zero_count) + 5'(t_zero_before[slot*2 +: 2]);
      t_live[slot] = t_present[slot] && !(t_zero[slot] && place >= 5'(DEPTH));
      if (t_zero[slot] && place >= 5'(DEPTH))
        drop_now = 1'b1;
      {t_row[slot*5 +: 5], t_bank[slot*3 +: 3]} = t_zero[slot] ? bank_row(place[3:0]) : t_entry_place[slot*8 +: 8];
      t_rank[slot*6 +: 6] = rank;
      if (t_live[slot])
        rank = rank + 6'd1;
    end
    total     = 5'(zero_count) + 5'(t_zero_before[4 +: 2]) + 5'(t_zero[2]);
    zero_next = total >= 5'(DEPTH) ? 4'(DEPTH) : total[3:0];
    rank_next = rank;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      zero_count <= '0;
      rank_base  <= '0;
      drop_zero  <= 1'b0;
    end else if (t_valid) begin
      zero_count <= zero_next;
      rank_base  <= rank_next;
      drop_zero  <= drop_zero || drop_now;
    end
  end

  // killed seeds of sectors 0 (without column 0), 1, 2 and 3 and of column 0
  logic [DEPTH-1:0] killed_zero;
  logic [DEPTH-1:0] killed_one;
  logic [DEPTH-1:0] killed_two;
  logic [DEPTH-1:0] killed_three;
  logic [3:0]       killed_first;

  // A member can reach only one sector of each pair (0, 2) and (1, 3):
  // its own and, next to a sector edge, the neighbour on that side. Each
  // member therefore tests one table of each pair.
  logic [2:0]        t_alive;
  logic [3*DEPTH-1:0] hit_even;
  logic [3*DEPTH-1:0] hit_odd;
  logic [3*4-1:0]     hit_first;
  logic [8:0]         pair_hit;
  logic [8:0]         previous_hit;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [1:0] sector;
      logic       dead;
      sector = t_sector[slot*2 +: 2];
      // killed bit of the member itself
      if (t_first[slot])
        dead = killed_first[t_entry[slot*4 +: 2]];
      else
        case (sector)
          2'd0:    dead = killed_zero[t_entry[slot*4 +: 4]];
          2'd1:    dead = killed_one[t_entry[slot*4 +: 4]];
          2'd2:    dead = killed_two[t_entry[slot*4 +: 4]];
          default: dead = killed_three[t_entry[slot*4 +: 4]];
        endcase
      t_alive[slot] = t_live[slot] && !dead;
      for (int seed = 0; seed < DEPTH; seed++) begin
        logic [8:0] even_pos;
        logic [ETA_W-1:0] odd_eta;
        logic [3:0]       odd_col;
        even_pos = upper_even[slot] ? final_two_pos[seed*9 +: 9] : final_zero_pos[seed*9 +: 9];
        odd_eta  = upper_odd[slot] ? if_eta[(3*DEPTH + seed)*ETA_W +: ETA_W] : final_one_pos[seed*9 + 4 +: ETA_W];
        odd_col  = upper_odd[slot] ? if_col[(3*DEPTH + seed)*4 +: 4] : final_one_pos[seed*9 +: 4];
        hit_even[slot*DEPTH + seed] = near_cone(even_pos[8:4], {upper_even[slot], 1'b0, even_pos[3:0]},
                                                t_eta_low[slot*6 +: 6], t_phi_low[slot*PHI_W +: PHI_W]);
        hit_odd[slot*DEPTH + seed]  = near_cone(odd_eta, {upper_odd[slot], 1'b1, odd_col},
                                                t_eta_low[slot*6 +: 6], t_phi_low[slot*PHI_W +: PHI_W]);
      end
      for (int seed = 0; seed < 4; seed++)
        hit_first[slot*4 + seed] = !upper_even[slot]
            && near_cone(first_eta[seed*ETA_W +: ETA_W], 6'd0, t_eta_low[slot*6 +: 6], t_phi_low[slot*PHI_W +: PHI_W]);
      // members against each other and against the group before
      for (int first = 0; first < 3; first++) begin
        pair_hit[first*3 + slot] = first < slot
            && near_cone(t_eta[first*ETA_W +: ETA_W], t_phi[first*PHI_W +: PHI_W],
                         t_eta_low[slot*6 +: 6], t_phi_low[slot*PHI_W +: PHI_W]);
        previous_hit[first*3 + slot] =
            near_cone(r_eta[first*ETA_W +: ETA_W], r_phi[first*PHI_W +: PHI_W],
                      t_eta_low[slot*6 +: 6], t_phi_low[slot*PHI_W +: PHI_W]);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= t_valid;
  end

  always_ff @(posedge clk) begin
    r_last       <= t_last;
    r_rank       <= t_rank;
    r_et         <= t_et;
    r_col        <= t_col;
    r_eta        <= t_eta;
    r_phi        <= t_phi;
    r_alive      <= t_alive;
    r_upper_even <= upper_even;
    r_upper_odd  <= upper_odd;
    r_hit_even   <= hit_even;
    r_hit_odd    <= hit_odd;
    r_hit_first  <= hit_first;
    r_pair       <= pair_hit;
    r_previous   <= previous_hit;
    // member slot that writes each bank of each sector, and the entries
    // written
    r_write <= '0;
    for (int sector = 0; sector < 4; sector++)
      for (int bank = 0; bank < 3; bank++)
        for (int slot = 0; slot < 3; slot++) begin
          logic chosen;
          chosen = t_live[slot] && t_sector[slot*2 +: 2] == 2'(sector) && t_bank[slot*3 + bank];
          r_select[(sector*3 + bank)*3 + slot] <= chosen;
          for (int depth = 0; depth < 5; depth++)
            if (3*depth + bank < DEPTH && t_valid && chosen && t_row[slot*5 + depth])
              r_write[sector*DEPTH + 3*depth + bank] <= 1'b1;
        end
  end

  // resolve the group in key order

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      survive[slot] = r_alive[slot];
      for (int first = 0; first < 3; first++) begin
        if (previous_survive[first] && r_previous[first*3 + slot])
          survive[slot] = 1'b0;
        if (first < slot && survive[first] && r_pair[first*3 + slot])
          survive[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      killed_zero      <= '0;
      killed_one       <= '0;
      killed_two       <= '0;
      killed_three     <= '0;
      killed_first     <= '0;
      previous_survive <= '0;
    end else if (r_valid) begin
      previous_survive <= survive;
      for (int slot = 0; slot < 3; slot++)
        if (survive[slot]) begin
          for (int seed = 0; seed < DEPTH; seed++) begin
            if (r_hit_even[slot*DEPTH + seed]) begin
              if (r_upper_even[slot])
                killed_two[seed] <= 1'b1;
              else
                killed_zero[seed] <= 1'b1;
            end
            if (r_hit_odd[slot*DEPTH + seed]) begin
              if (r_upper_odd[slot])
                killed_three[seed] <= 1'b1;
              else
                killed_one[seed] <= 1'b1;
            end
          end
          for (int seed = 0; seed < 4; seed++)
            if (r_hit_first[slot*4 + seed])
              killed_first[seed] <= 1'b1;
        end
    end
  end

  // fields of the member that writes each bank of each sector
  logic [12-1:0]      write_alive;
  logic [12*6-1:0]    write_rank;
  logic [12*ET_W-1:0] write_et;
  logic [12*ETA_W-1:0] write_eta;
  logic [12*4-1:0]    write_col;

  always_comb
    for (int group = 0; group < 12; group++) begin
      write_alive[group]                 = 1'b0;
      write_rank[group*6 +: 6]           = '0;
      write_et[group*ET_W +: ET_W]       = '0;
      write_eta[group*ETA_W +: ETA_W]    = '0;
      write_col[group*4 +: 4]            = '0;
      for (int slot = 0; slot < 3; slot++)
        if (r_select[group*3 + slot]) begin
          write_alive[group]              |= survive[slot];
          write_rank[group*6 +: 6]        |= r_rank[slot*6 +: 6];
          write_et[group*ET_W +: ET_W]    |= r_et[slot*ET_W +: ET_W];
          write_eta[group*ETA_W +: ETA_W] |= r_eta[slot*ETA_W +: ETA_W];
          write_col[group*4 +: 4]         |= r_col[slot*4 +: 4];
        end
    end

  // Load sector 3, then write the rank and survival of each member and, for
  // sectors 0 to 2, whose tables are kept only as positions, its fields.
  // Each bank of a sector takes at most one member per group, because the
  // members of one sector in a group are consecutive entries.
  always_ff @(posedge clk)
    for (int seed = 0; seed < SEEDS; seed++) begin
      int group;
      group = (seed / DEPTH)*3 + (seed % DEPTH) % 3;
      if (load_copy[seed % (LOADS - 1)]) begin
        if_rank[seed*6 +: 6] <= '0;
        if_survive[seed]     <= 1'b0;
        if (seed / DEPTH == 3) begin
          if_valid[seed]              <= final_three[(seed % DEPTH)*ENTRY_W + 25];
          if_et[seed*ET_W +: ET_W]    <= final_three[(seed % DEPTH)*ENTRY_W + 9 +: ET_W];
          if_eta[seed*ETA_W +: ETA_W] <= final_three[(seed % DEPTH)*ENTRY_W + 4 +: ETA_W];
          if_col[seed*4 +: 4]         <= final_three[(seed % DEPTH)*ENTRY_W +: 4];
        end else begin
          if_valid[seed]              <= 1'b0;
          if_et[seed*ET_W +: ET_W]    <= '0;
          if_eta[seed*ETA_W +: ETA_W] <= '0;
          if_col[seed*4 +: 4]         <= '0;
        end
      end else if (r_write[seed]) begin
        if_rank[seed*6 +: 6] <= write_rank[group*6 +: 6];
        if_survive[seed]     <= write_alive[group];
        if (seed / DEPTH != 3) begin
          if_valid[seed]              <= 1'b1;
          if_et[seed*ET_W +: ET_W]    <= write_et[group*ET_W +: ET_W];
          if_eta[seed*ETA_W +: ETA_W] <= write_eta[group*ETA_W +: ETA_W];
          if_col[seed*4 +: 4]         <= write_col[group*4 +: 4];
        end
      end
    end

  // hand the frame to the engines after the last group
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle_done <= 1'b0;
      shown       <= 1'b0;
    end else begin
      settle_done <= r_valid && r_last;
      if (r_valid && r_last)
        shown <= 1'b1;
      else if (engines_done)
        shown <= 1'b0;
    end
  end

  logic [1:0] frame_slot;
  logic       frame_overflow;

  always_ff @(posedge clk) begin
    if (load) begin
      frame_slot     <= final_slot;
      frame_overflow <= final_overflow;
    end
    if (r_valid && r_last) begin
      settle_slot     <= frame_slot;
      settle_overflow <= frame_overflow || drop_zero;
    end
  end

endmodule
