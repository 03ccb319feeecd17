// Cone engine

module cone_engine
  import jet_pkg::*;
#(
  parameter int SECTOR = 0
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        stream_valid,
  input  logic [PHI_W-1:0]            stream_phi,
  input  logic [1:0]                  stream_slot,
  input  logic [16*ET_W-1:0]          half_rows,

  input  logic [55:0]                 seed_valid,
  input  logic [55:0]                 seed_survive,
  input  logic [56*ETA_W-1:0]         seed_eta,
  input  logic [56*PHI_W-1:0]         seed_phi,
  input  logic [56*ET_W-1:0]          seed_et,
  input  logic [56*6-1:0]             seed_rank,

  input  logic                        start,
  input  logic                        select,
  input  logic                        load,
  input  logic                        finish,
  input  logic [3:0]                  round,
  input  logic [1:0]                  read_slot,
  input  logic [LANES-1:0]            lane_spread,
  input  logic                        column_valid,
  input  logic [3:0]                  column,

  output logic                        candidate_valid,
  output logic                        candidate_next,
  output logic                        jet_valid,
  output logic [JET_W-1:0]            jet_record
);

  localparam int ENTRIES   = SECTOR_SEED_CAP;
  localparam int NEIGHBORS = 3 * ENTRIES;
  localparam int GROUPS    = 7;
  localparam int GROUP     = NEIGHBORS / GROUPS;

  // round context, carried down the pipeline with each column
  typedef struct packed {
    logic              valid;
    logic [ETA_W-1:0]  eta;
    logic [PHI_W-1:0]  phi;
    logic [ET_W-1:0]   et;
    logic [3:0]        round;
    logic              clipped;
    logic [4:0]        first_column;
    logic [3:0]        window;
    logic [15:0]       half;
    logic [8:0]        exists;
    logic              lane_bad;
  } context_t;

  // half height code of a neighbour's cone in a column, from the column
  // index less the neighbour's phi offset (3 for 4 rows, 2 for 3, 1 for 2)
  function automatic logic [1:0] height_code(input logic [5:0] distance);
    case (distance)
      6'd2, 6'd3, 6'd4, 6'd5, 6'd6: return 2'd3;
      6'd1, 6'd7:                   return 2'd2;
      6'd0, 6'd8:                   return 2'd1;
      default:                      return 2'd0;
    endcase
  endfunction

  // Build the row test as a constant table so that synthesis maps it to
  // LUTs. Written as arithmetic it became three carry chains per row.
  function automatic logic [9*128-1:0] rows_table();
    logic [9*128-1:0] table_bits;
    int distance;
    for (int deta = -16; deta < 16; deta++)
      for (int code = 0; code < 4; code++)
        for (int row = 0; row < 9; row++) begin
          distance = row - 4 - deta;
          if (distance < 0) distance = -distance;
          table_bits[((deta & 31) * 4 + code) * 9 + row] = (code != 0) && (distance <= code + 1);
        end
    return table_bits;
  endfunction

  localparam logic [9*128-1:0] ROWS_TABLE = rows_table();

  // offset inside -8 to 8
  function automatic logic in_box(input logic [5:0] offset);
    return (offset[5:3] == 3'b000) || (offset[5:3] == 3'b111) || (offset == 6'd8);
  endfunction

  // candidate's own cone rows in a column
  function automatic logic [8:0] cone_rows(input logic [3:0] col);
    case (col)
      4'd0, 4'd8: return 9'b001111100;
      4'd1, 4'd7: return 9'b011111110;
      default:    return 9'b111111111;
    endcase
  endfunction

  // bank of row t is (window + t) mod 16
  function automatic logic [15:0] rotate_rows(input logic [8:0] rows, input logic [3:0] window);
    return 16'(({7'd0, rows, 7'd0, rows} << window) >> 16);
  endfunction

  // seeds of this sector and its two neighbours
  localparam int SECTOR_BEFORE = (SECTOR + SECTORS - 1) % SECTORS;
  localparam int SECTOR_AFTER  = (SECTOR + 1) % SECTORS;

  function automatic int neighbor_index(input int j);
    int group_sector;
    case (j / ENTRIES)
      0:       group_sector = SECTOR_BEFORE;
      1:       group_sector = SECTOR;
      default: group_sector = SECTOR_AFTER;
    endcase
    return group_sector * ENTRIES + j % ENTRIES;
  endfunction

  logic [ENTRIES-1:0]     own_survivors;
  logic [ENTRIES-1:0]     taken;
  logic [ENTRIES-1:0]     remaining;
  logic [ENTRIES-1:0]     pick;

  logic                   cand_valid;
  logic [ETA_W-1:0]       cand_eta;
  logic [PHI_W-1:0]       cand_phi;
  logic [ET_W-1:0]        cand_et;
  logic [5:0]             cand_rank;

  logic [ETA_W-1:0]       pick_eta;
  logic [PHI_W-1:0]       pick_phi;
  logic [ET_W-1:0]        pick_et;
  logic [5:0]             pick_rank;

  context_t               next_context;
  context_t               round_context;

  logic [NEIGHBORS-1:0]   relevant;
  logic [4:0]             offset_eta [NEIGHBORS];
  logic [4:0]             offset_phi [NEIGHBORS];

  // select survivors in entry order
  for (genvar e = 0; e < ENTRIES; e++) begin : g_own
    assign own_survivors[e] = seed_valid[SECTOR*ENTRIES+e] && seed_survive[SECTOR*ENTRIES+e];
  end

  // Keep a mask of the entries taken, so that the start cycle picks from the
  // fresh survivors without a mux. The mask is cleared when the rounds finish.
  assign remaining = own_survivors & ~taken;
  assign pick      = remaining & (~remaining + 1'b1);

  always_comb begin
    pick_eta  = '0;
    pick_phi  = '0;
    pick_et   = '0;
    pick_rank = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (pick[e]) begin
        pick_eta  = pick_eta  | seed_eta [(SECTOR*ENTRIES+e)*ETA_W +: ETA_W];
        pick_phi  = pick_phi  | seed_phi [(SECTOR*ENTRIES+e)*PHI_W +: PHI_W];
        pick_et   = pick_et   | seed_et  [(SECTOR*ENTRIES+e)*ET_W  +: ET_W];
        pick_rank = pick_rank | seed_rank[(SECTOR*ENTRIES+e)*6     +: 6];
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken      <= '0;
      cand_valid <= 1'b0;
    end else if (finish) begin
      taken      <= '0;
    end else if (start || select) begin
      taken      <= taken | pick;
      cand_valid <= |remaining;
    end

  always_ff @(posedge clk)
    if (start || select) begin
      cand_eta  <= pick_eta;
      cand_phi  <= pick_phi;
      cand_et   <= pick_et;
      cand_rank <= pick_rank;
    end

  assign candidate_valid = cand_valid;
  assign candidate_next  = (start || select) ? |remaining : cand_valid;

  // Read the window constants from a table indexed by the candidate eta.
  // Arithmetic here put carry chains between the candidate and the context
  // register, and that was the critical path of the four engines.
  function automatic logic [29:0] window_entry(input int eta);
    logic [29:0] entry;
    int row_eta;
    entry[29] = (eta < 4) || (eta > ETA_ROWS - 5);
    entry[28:25] = 4'((eta - 4) & 15);
    for (int row = 0; row < 9; row++)
      entry[16+row] = (eta - 4 + row >= 0) && (eta - 4 + row < ETA_ROWS);
    for (int bank = 0; bank < 16; bank++) begin
      row_eta     = eta - 4 + ((bank - (eta - 4)) & 15);
      entry[bank] = row_eta >= 16;
    end
    return entry;
  endfunction

  function automatic logic [30*ETA_ROWS-1:0] window_table();
    logic [30*ETA_ROWS-1:0] table_bits;
    for (int eta = 0; eta < ETA_ROWS; eta++)
      table_bits[eta*30 +: 30] = window_entry(eta);
    return table_bits;
  endfunction

  localparam logic [30*ETA_ROWS-1:0] WINDOW_TABLE = window_table();

  // derive the round context
  logic [29:0] window;

  assign window                    = WINDOW_TABLE[cand_eta*30 +: 30];
  assign next_context.valid        = cand_valid;
  assign next_context.eta          = cand_eta;
  assign next_context.phi          = cand_phi;
  assign next_context.et           = cand_et;
  assign next_context.round        = round;
  assign next_context.clipped      = window[29];
  assign next_context.first_column = {1'b0, cand_phi[3:0]};
  assign next_context.window       = window[28:25];
  assign next_context.exists       = window[24:16];
  assign next_context.half         = window[15:0];
  assign next_context.lane_bad     = lane_spread[cand_eta];

  // load the round
  always_ff @(posedge clk)
    if (load) round_context <= next_context;

  // Load the eta offsets one cycle after the round context, because stage s1
  // still reads them for the last column of the round before. The candidate
  // holds until phase 7, so both loads see the same one. The register is
  // kept, because synthesis otherwise merges the four engines' copies into
  // one that drives all of them.
  logic load_rows;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) load_rows <= 1'b0;
    else     load_rows <= load;

  // measure the other survivors from the candidate
  for (genvar j = 0; j < NEIGHBORS; j++) begin : g_neighbor
    localparam int INDEX = neighbor_index(j);

    logic [5:0] deta;
    logic [5:0] dphi;

    assign deta = 6'(seed_eta[INDEX*ETA_W +: ETA_W]) - 6'(cand_eta);
    assign dphi = seed_phi[INDEX*PHI_W +: PHI_W] - cand_phi;

    always_ff @(posedge clk) begin
      if (load) begin
        relevant[j]   <= cand_valid && seed_valid[INDEX] && seed_survive[INDEX]
                         && (seed_rank[INDEX*6 +: 6] < cand_rank)
                         && in_box(deta) && in_box(dphi);
        offset_phi[j] <= 5'(dphi);
      end
      if (load_rows)
        offset_eta[j] <= 5'(deta);
    end
  end

  // pipeline registers
  logic                   s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
  logic [3:0]             s1_column, s2_column, s3_column, s4_column, s5_column, s6_column;
  context_t               s1_context, s2_context, s3_context, s4_context, s5_context;

  // Carry the whole context to the last stage and let synthesis drop the
  // fields that the record does not use.
  /* verilator lint_off UNUSEDSIGNAL */
  context_t               s6_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             s1_height [NEIGHBORS];
  logic [8:0]             s2_excluded [GROUPS];
  logic [1:0]             s2_read_slot;
  logic [4:0]             s2_read_column;
  logic [15:0]            s2_read_half;
  logic [8:0]             s3_owned;
  logic [15:0]            s4_owned;
  logic [16*ET_W-1:0]     s3_et;
  logic [16*ET_W-1:0]     s4_et;
  logic [ET_W+1:0]        s5_sum [4];
  logic [3:0]             s5_count [2];
  logic [ET_W+3:0]        s6_sum;
  logic [4:0]             s6_count;
  logic [CONE_ET_W-1:0]   cone_et;
  logic [COUNT_W-1:0]     cone_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= column_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end

  always_ff @(posedge clk) begin
    s1_column  <= column;
    s2_column  <= s1_column;
    s3_column  <= s2_column;
    s4_column  <= s3_column;
    s5_column  <= s4_column;
    s6_column  <= s5_column;
    s1_context <= round_context;
    s2_context <= s1_context;
    s3_context <= s2_context;
    s4_context <= s3_context;
    s5_context <= s4_context;
    s6_context <= s5_context;
  end

  // s0: find each neighbour's cone height in this column
  always_ff @(posedge clk)
    for (int j = 0; j < NEIGHBORS; j++)
      s1_height[j] <= relevant[j] ? height_code({2'b00, column} - {offset_phi[j][4], offset_phi[j]}) : 2'd0;

  // s1: mark the rows that each group covers, and address the banks
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [8:0] rows;
      rows = '0;
      for (int k = 0; k < GROUP; k++)
        rows = rows | ROWS_TABLE[{offset_eta[g*GROUP+k], s1_height[g*GROUP+k]} * 9 +: 9];
      s2_excluded[g] <= rows;
    end
    s2_read_column <= s1_context.first_column + 5'(s1_column);
    s2_read_half   <= s1_context.half;
  end

  // keep the slot register in every engine, next to its banks
  (* keep *) always_ff @(posedge clk)
    s2_read_slot <= read_slot;

  cone_store #(.SECTOR(SECTOR)) u_store (
    .clk            (clk),
    .rst            (rst),
    .stream_valid   (stream_valid),
    .stream_phi     (stream_phi),
    .stream_slot    (stream_slot),
    .half_rows      (half_rows),
    .read_slot      (s2_read_slot),
    .read_half      (s2_read_half),
    .read_column    (s2_read_column),
    .read_et        (s3_et)
  );

  // s2: keep the candidate's rows that no neighbour covers
  always_ff @(posedge clk) begin
    logic [8:0] excluded;
    logic [8:0] owned;
    excluded = '0;
    for (int g = 0; g < GROUPS; g++)
      excluded = excluded | s2_excluded[g];
    owned    = cone_rows(s2_column) & s2_context.exists & ~excluded & {9{s2_context.valid}};
    s3_owned <= owned;
  end

  // s3: rotate the owned rows onto the banks
  always_ff @(posedge clk) begin
    s4_owned <= rotate_rows(s3_owned, s3_context.window);
    s4_et    <= s3_et;
  end

  // s4: add the owned towers in groups of four banks
  always_ff @(posedge clk) begin
    logic [ET_W-1:0] masked [16];
    logic [15:0]     nonzero;
    for (int bank = 0; bank < 16; bank++) begin
      masked[bank]  = s4_owned[bank] ? s4_et[bank*ET_W +: ET_W] : '0;
      nonzero[bank] = s4_owned[bank] && (s4_et[bank*ET_W +: ET_W] != '0);
    end
    for (int q = 0; q < 4; q++)
      s5_sum[q] <= (ET_W+2)'(masked[4*q]) + (ET_W+2)'(masked[4*q+1])
                 + (ET_W+2)'(masked[4*q+2]) + (ET_W+2)'(masked[4*q+3]);
    s5_count[0] <= 4'($countones(nonzero[7:0]));
    s5_count[1] <= 4'($countones(nonzero[15:8]));
  end

  // s5: add the column
  always_ff @(posedge clk) begin
    s6_sum   <= (ET_W+4)'(s5_sum[0]) + (ET_W+4)'(s5_sum[1]) + (ET_W+4)'(s5_sum[2]) + (ET_W+4)'(s5_sum[3]);
    s6_count <= 5'(s5_count[0]) + 5'(s5_count[1]);
  end

  // s6: accumulate the cone over its columns
  always_ff @(posedge clk)
    if (s6_valid) begin
      if (s6_column == 4'd0) begin
        cone_et    <= CONE_ET_W'(s6_sum);
        cone_count <= COUNT_W'(s6_count);
      end else begin
        cone_et    <= cone_et + CONE_ET_W'(s6_sum);
        cone_count <= cone_count + COUNT_W'(s6_count);
      end
    end

  // emit the jet after the last column
  always_ff @(posedge clk or posedge rst)
    if (rst)
      jet_valid <= 1'b0;
    else
      jet_valid <= s6_valid && (s6_column == 4'd8) && s6_context.valid;

  always_ff @(posedge clk)
    if (s6_valid && s6_column == 4'd8) begin
      jet_record <= '0;
      jet_record[JET_ETA_LSB  +: ETA_W]     <= s6_context.eta;
      jet_record[JET_PHI_LSB  +: PHI_W]     <= s6_context.phi;
      jet_record[JET_SEED_LSB +: ET_W]      <= s6_context.et;
      jet_record[JET_CONE_LSB +: CONE_ET_W] <= cone_et + CONE_ET_W'(s6_sum);
      jet_record[JET_COUNT_LSB +: COUNT_W]  <= cone_count + COUNT_W'(s6_count);
      jet_record[JET_SLOT_LSB +: 4]         <= s6_context.round;
      jet_record[JET_EDGE_BIT]              <= s6_context.clipped;
      jet_record[JET_LANE_BIT]              <= s6_context.lane_bad;
    end

endmodule
