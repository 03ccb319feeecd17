// Seed finder

module seed_finder
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     col_valid,
  input  logic [PHI_W-1:0]         col_phi,
  input  logic [ETA_ROWS*ET_W-1:0] col_et,
  input  logic [ET_W-1:0]          threshold,
  input  logic [1:0]               frame_slot,

  output logic                     out_valid,
  output logic [PHI_W-1:0]         out_phi,
  output logic [1:0]               out_slot,
  output logic [ETA_ROWS-1:0]      out_seed,
  output logic [16*ET_W-1:0]       out_cand_et,
  output logic [15:0]              out_cand_odd,
  output logic [16*16-1:0]         out_cand_beats
);

  localparam int ROWS   = ETA_ROWS;
  localparam int PAIRS  = ROWS / 2;
  localparam int GROUP  = 8;
  localparam int NEAR_W = 2*PAIRS;

  typedef logic [ROWS*ET_W-1:0]  column_t;
  typedef logic [PAIRS*ET_W-1:0] cands_t;

  function automatic logic [ET_W-1:0] tower(input column_t column, input int row);
    return column[row*ET_W +: ET_W];
  endfunction

  function automatic logic [ET_W-1:0] cand(input cands_t cands, input int pair);
    return cands[pair*ET_W +: ET_W];
  endfunction

  // a wins against b, ties go to a when tie_to_a is set
  function automatic logic beats(input logic [ET_W-1:0] a, input logic [ET_W-1:0] b,
                                 input logic tie_to_a);
    logic [ET_W+1:0] diff;
    diff = {1'b0, b, 1'b0} - {1'b0, a, tie_to_a};
    return diff[ET_W+1];
  endfunction

  // The same compare with one carry cell less. Its result leaves the carry
  // chain through an extra cell, so it is used only off the decision path.
  function automatic logic ahead_of(input logic [ET_W-1:0] a, input logic [ET_W-1:0] b,
                                    input logic tie_to_a);
    return {a, tie_to_a} >= {b, 1'b1};
  endfunction

  // a wins against b or ties with it
  function automatic logic wins(input logic [ET_W:0] a, input logic [ET_W:0] b);
    logic [ET_W+2:0] diff;
    diff = {1'b0, b, 1'b0} - {1'b0, a, 1'b1};
    return diff[ET_W+2];
  endfunction

  // the stronger tower of each row pair
  function automatic cands_t candidates(input column_t column, input logic [PAIRS-1:0] odd);
    cands_t result;
    for (int pair = 0; pair < PAIRS; pair++)
      result[pair*ET_W +: ET_W] = odd[pair] ? tower(column, 2*pair + 1) : tower(column, 2*pair);
    return result;
  endfunction

  // compare the arriving column with itself
  logic [ROWS-2:0]  arriving_down;
  logic [PAIRS-1:0] arriving_odd;

  always_comb begin
    for (int row = 0; row < ROWS - 1; row++)
      arriving_down[row] = ahead_of(tower(col_et, row), tower(col_et, row + 1), 1'b1);
    for (int pair = 0; pair < PAIRS; pair++)
      arriving_odd[pair] = !arriving_down[2*pair];
  end

  // newest column
  logic             new_fresh;
  logic             new_ok;
  logic [PHI_W-1:0] new_phi;
  logic             new_first;
  logic             new_second;
  logic             new_last;
  column_t          new_et;
  logic [ROWS-2:0]  new_down;
  logic [PAIRS-1:0] new_odd;
  cands_t           new_cand;
  logic             in_order;

  assign in_order = col_phi == '0 || (new_ok && {1'b0, col_phi} == {1'b0, new_phi} + 1'b1);

  // Keep the flags of column 0 when column 1 becomes the newest column. The
  // enable is registered with the column, because as a LUT it drove about a
  // hundred flip-flops across the finder.
  logic take_zero;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      new_fresh <= 1'b0;
      new_ok    <= 1'b0;
      take_zero <= 1'b0;
    end else begin
      new_fresh <= col_valid && in_order;
      take_zero <= col_valid && in_order && col_phi == PHI_W'(1);
      if (col_valid)
        new_ok <= in_order;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      new_phi    <= col_phi;
      new_first  <= col_phi == '0;
      new_second <= col_phi == PHI_W'(1);
      new_last   <= col_phi == PHI_W'(PHI_COLS - 1);
      new_et     <= col_et;
      new_down   <= arriving_down;
      new_odd    <= arriving_odd;
      new_cand   <= candidates(col_et, arriving_odd);
    end
  end

  // Every column is written to a block RAM. Column 0 stays at address 2 for
  // the wrap, the others alternate between addresses 0 and 1. The read
  // address is the last one written, except in the cycle of column 63, when
  // it turns to column 0, and its word reaches the older column two cycles
  // later. A read never meets a write on one address, so the collision logic
  // is dropped.
  (* ram_style = "block", no_rw_check *)
  column_t           store [0:3];
  logic [1:0]        write_address;
  logic [1:0]        last_address;
  logic [1:0]        read_address;
  column_t           read_word;

  assign write_address = col_phi == '0 ? 2'd2 : {1'b0, col_phi[0]};
  assign read_address  = col_valid && col_phi == PHI_W'(PHI_COLS - 1) ? 2'd2 : last_address;

  always_ff @(posedge clk)
    if (col_valid) begin
      store[write_address] <= col_et;
      last_address         <= write_address;
    end

  // Register the older column with its candidates already picked, because
  // the block RAM has a long clock-to-out. The odd bits that pick them come
  // from a small copy of the store in flip-flops, so that no RAM output
  // drives a wide select.
  logic [PAIRS-1:0] odd_store [0:2];
  logic [PAIRS-1:0] read_odd;
  column_t          old_et;
  logic [PAIRS-1:0] old_odd;
  cands_t           old_cand;

  always_ff @(posedge clk)
    if (col_valid)
      odd_store[write_address] <= arriving_odd;

  always_ff @(posedge clk) begin
    read_word <= store[read_address];
    read_odd  <= odd_store[read_address];
    old_et    <= read_word;
    old_odd   <= read_odd;
    old_cand  <= candidates(read_word, read_odd);
  end

  // Compare the two columns pair by pair. A tower beats both towers of a
  // row pair exactly when it beats the stronger one, so the candidates of the
  // two columns are compared with each other. A candidate must also beat the
  // diagonal neighbour above an even row or below an odd row, and these are
  // the diagonals across the boundaries between row pairs, compared tower by
  // tower. A tie goes to the lower row, and in the same row to the older
  // column, which is column 0 in the wrap.
  logic [PAIRS-1:0] old_wins;
  logic [PAIRS-1:0] old_up;
  logic [PAIRS-1:0] new_up;
  logic [PAIRS-1:0] new_side;
  logic [PAIRS-1:0] new_pass;
  (* keep *) logic [PAIRS-1:0] old_side;

  always_comb begin
    old_up = '0;
    new_up = '0;
    for (int pair = 1; pair < PAIRS; pair++) begin
      old_up[pair] = beats(tower(old_et, 2*pair), tower(new_et, 2*pair - 1), 1'b0);
      new_up[pair] = beats(tower(new_et, 2*pair), tower(old_et, 2*pair - 1), 1'b0);
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      // the row parity below the Et settles a tie
      old_wins[pair] = wins({cand(old_cand, pair), !old_odd[pair]},
                            {cand(new_cand, pair), !new_odd[pair]});
      if (pair == 0) begin
        old_side[pair] = old_wins[pair] && (!old_odd[pair] || !new_up[pair + 1]);
        new_side[pair] = !old_wins[pair] && (!new_odd[pair] || !old_up[pair + 1]);
      end else if (pair == PAIRS - 1) begin
        old_side[pair] = old_wins[pair] && (old_odd[pair] || old_up[pair]);
        new_side[pair] = !old_wins[pair] && (new_odd[pair] || new_up[pair]);
      end else begin
        old_side[pair] = old_wins[pair] && (old_odd[pair] ? !new_up[pair + 1] : old_up[pair]);
        new_side[pair] = !old_wins[pair] && (new_odd[pair] ? !old_up[pair + 1] : new_up[pair]);
      end

      // threshold and own column
      new_pass[pair] = !ahead_of(threshold, cand(new_cand, pair), 1'b0)
                       && (new_odd[pair] ? pair == PAIRS - 1 || new_down[2*pair + 1]
                                         : pair == 0 || !new_down[2*pair - 1]);
    end
  end

  // Order the candidates inside each group of eight pairs while the column
  // is the newest one, which lasts at least two cycles. In the first cycle
  // every candidate is compared with the next two of its group, counted
  // around the group, and in the second with the two after those. The pairs
  // four apart are compared twice.
  logic              second;
  cands_t            partner;
  logic [NEAR_W-1:0] near_wins;
  logic [NEAR_W-1:0] first_wins;
  logic [NEAR_W-1:0] second_wins;

  assign second = !new_fresh;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      int base;
      base = pair - pair % GROUP;
      partner[pair*ET_W +: ET_W] = second ? cand(new_cand, base + (pair % GROUP + 2) % GROUP)
                                          : cand(new_cand, pair);
    end
    for (int pair = 0; pair < PAIRS; pair++)
      for (int step = 1; step <= 2; step++) begin
        int base, other;
        base  = pair - pair % GROUP;
        other = base + (pair % GROUP + step) % GROUP;
        // the lower pair wins a tie
        near_wins[pair*2 + step - 1] = ahead_of(cand(new_cand, pair), cand(partner, other),
                                             second ? pair % GROUP + step + 2 < GROUP
                                                    : pair % GROUP + step < GROUP);
      end
  end

  always_ff @(posedge clk) begin
    if (new_fresh)
      first_wins <= near_wins;
    else
      second_wins <= near_wins;
  end

  // pair a beats pair b of the same group
  function automatic logic order(input logic [NEAR_W-1:0] first, input logic [NEAR_W-1:0] later,
                                 input int a, input int b);
    int ahead;
    ahead = (b - a + GROUP) % GROUP;
    if (ahead <= 2)
      return first[a*2 + ahead - 1];
    else if (ahead <= 4)
      return later[a*2 + ahead - 3];
    else if (GROUP - ahead <= 2)
      return !first[b*2 + GROUP - ahead - 1];
    else
      return !later[b*2 + GROUP - ahead - 3];
  endfunction

  // Column 0 is decided after column 63. Its flags against column 1 are
  // kept, and the wrap then compares column 0 with column 63, which stays in
  // the newest column. Column 63 leaves one cycle later, after the store has
  // brought it back, so that the three late columns leave in the order 62,
  // 0, 63. Column 63 is then compared with itself, which passes every
  // candidate that beats its own column, so its kept flags go through the
  // same logic. This needs column 63 in the newest column for three cycles.
  logic              wrap;
  logic              tail;
  logic              zero_ok;
  logic [PAIRS-1:0]  zero_pass;
  logic [PAIRS-1:0]  zero_side;
  logic [NEAR_W-1:0] zero_first;
  logic [NEAR_W-1:0] zero_second;
  logic [PAIRS-1:0]  pending;
  logic [PAIRS-1:0]  tail_seed;
  logic [1:0]        slot;
  logic              decide;
  logic              emit;
  logic [NEAR_W-1:0] emit_first;
  logic [NEAR_W-1:0] emit_second;
  logic [16*16-1:0]  stronger;
  // Kept, with old_side, so that each stronger bit is one logic level after
  // the compares. Synthesis would otherwise share the seed flags and add a
  // level on the longest path of the finder.
  (* keep *) logic [PAIRS-1:0] base_seed;
  (* keep *) logic [16*16-1:0] ahead;

  assign decide = new_fresh && !new_first;
  assign emit   = (decide && !new_second) || wrap || tail;

  always_comb begin
    if (tail)
      base_seed = tail_seed;
    else if (wrap)
      base_seed = zero_pass & zero_side;
    else
      base_seed = pending;
    emit_first  = wrap ? zero_first : first_wins;
    emit_second = wrap ? zero_second : second_wins;

    // Seed b beats candidate a. A candidate that is no seed counts every
    // other member as stronger, so that the cap gives it no place.
    ahead    = '0;
    stronger = '0;
    for (int a = 0; a < PAIRS; a++)
      for (int b = 0; b < PAIRS; b++)
        if (a != b && a / GROUP == b / GROUP) begin
          ahead[a*16 + b]    = base_seed[b] && order(emit_first, emit_second, b, a);
          stronger[a*16 + b] = !base_seed[a] || !old_side[a] || (ahead[a*16 + b] && old_side[b]);
        end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wrap      <= 1'b0;
      tail      <= 1'b0;
      zero_ok   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      wrap      <= decide && new_last && zero_ok;
      tail      <= wrap;
      if (new_fresh && new_first)
        zero_ok <= 1'b0;
      else if (take_zero)
        zero_ok <= 1'b1;
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (new_fresh)
      pending <= new_pass & (new_first ? {PAIRS{1'b1}} : new_side);
    if (new_fresh && new_first)
      slot <= frame_slot;
    if (take_zero) begin
      zero_pass   <= pending;
      zero_side   <= old_side;
      zero_first  <= first_wins;
      zero_second <= second_wins;
    end
    if (wrap)
      tail_seed <= pending & new_side;
  end

  // The outputs load in every cycle and count only with out_valid, which
  // keeps a wide clock enable off them.
  always_ff @(posedge clk) begin
    out_phi        <= tail ? PHI_W'(PHI_COLS - 1) : wrap ? '0 : new_phi - 1'b1;
    out_slot       <= slot;
    out_cand_et    <= old_cand;
    out_cand_odd   <= old_odd;
    out_cand_beats <= stronger;
    for (int pair = 0; pair < PAIRS; pair++) begin
      out_seed[2*pair]     <= base_seed[pair] && old_side[pair] && !old_odd[pair];
      out_seed[2*pair + 1] <= base_seed[pair] && old_side[pair] && old_odd[pair];
    end
  end

endmodule
