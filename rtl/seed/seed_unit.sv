// Seed unit

module seed_unit
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // column stream
  input  logic                     col_valid,
  input  logic [PHI_W-1:0]         col_phi,
  input  logic [ETA_ROWS*ET_W-1:0] col_et,
  input  logic                     frame_start,
  input  logic [1:0]               frame_slot,

  // settled seed stream
  output logic                     stream_valid,
  output logic                     stream_first,
  output logic                     stream_last,
  output logic [1:0]               stream_slot,
  output logic                     stream_overflow,
  output logic [2:0]               member_valid,
  output logic [2:0]               member_survive,
  output logic [3*ETA_W-1:0]       member_eta,
  output logic [3*PHI_W-1:0]       member_phi,
  output logic [3*ET_W-1:0]        member_et,
  output logic [3*6-1:0]           member_rank,
  input  logic                     stream_ready,

  // register bus, 0x1000 to 0x100F
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_err
);

  localparam logic [15:0] ADDR_THRESHOLD = 16'h1000;
  localparam logic [15:0] ADDR_STATUS    = 16'h1001;
  localparam logic [15:0] ADDR_FRAMES    = 16'h1002;
  localparam logic [15:0] ADDR_OVERFLOWS = 16'h1003;
  localparam logic [15:0] ADDR_LOST      = 16'h1004;
  localparam logic [15:0] ADDR_CLEAR     = 16'h1005;
  localparam logic [ET_W-1:0] THRESHOLD_RESET = 16'd20;

  // Keep the threshold through a core reset
  // It takes its reset value only at configuration, so that neither a core reset nor a
  // loss of the bunch clock changes it. The bridge gives no request while core is in reset.
  /* verilator lint_off PROCASSINIT */
  logic [ET_W-1:0] threshold = THRESHOLD_RESET;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (reg_req && reg_we && reg_addr == ADDR_THRESHOLD)
      threshold <= reg_wdata[ET_W-1:0];

  logic [ET_W-1:0] frame_threshold;
  logic [1:0]      frame_slot_held;

  // the threshold and slot of a frame are taken at its start
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_threshold <= THRESHOLD_RESET;
      frame_slot_held <= '0;
    end else if (frame_start) begin
      frame_threshold <= threshold;
      frame_slot_held <= frame_slot;
    end
  end

  // seed flags and candidates per column
  logic                    found_valid;
  logic [PHI_W-1:0]        found_phi;
  logic [1:0]              found_slot;
  logic [ETA_ROWS-1:0]     found_seed;
  logic [16*ET_W-1:0]      found_cand_et;
  logic [15:0]             found_cand_odd;
  logic [16*16-1:0]        found_cand_beats;

  seed_finder finder (
    .clk            (clk),
    .rst            (rst),
    .col_valid      (col_valid),
    .col_phi        (col_phi),
    .col_et         (col_et),
    .threshold      (frame_threshold),
    .frame_slot     (frame_slot_held),
    .out_valid      (found_valid),
    .out_phi        (found_phi),
    .out_slot       (found_slot),
    .out_seed       (found_seed),
    .out_cand_et    (found_cand_et),
    .out_cand_odd   (found_cand_odd),
    .out_cand_beats (found_cand_beats)
  );

  // four highest seeds per column
  logic                    capped_valid;
  logic [PHI_W-1:0]        capped_phi;
  logic [1:0]              capped_slot;
  logic                    capped_drop;
  logic                    capped_middle;
  logic [5*2*ET_W-1:0]     capped_pair_et;
  logic [5*2*ETA_W-1:0]    capped_pair_eta;
  logic [3:0]              capped_seed;
  logic [4*ET_W-1:0]       capped_et;
  logic [4*ETA_W-1:0]      capped_eta;

  seed_column_cap column_cap (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (found_valid),
    .in_phi        (found_phi),
    .in_slot       (found_slot),
    .in_seed       (found_seed),
    .in_cand_et    (found_cand_et),
    .in_cand_odd   (found_cand_odd),
    .in_cand_beats (found_cand_beats),
    .out_valid     (capped_valid),
    .out_phi       (capped_phi),
    .out_slot      (capped_slot),
    .out_drop      (capped_drop),
    .out_middle    (capped_middle),
    .out_pair_et   (capped_pair_et),
    .out_pair_eta  (capped_pair_eta),
    .out_seed      (capped_seed),
    .out_et        (capped_et),
    .out_eta       (capped_eta)
  );

  // sector tables and column 0
  logic                    final_valid;
  logic                    final_coming;
  logic                    final_ready;
  logic [1:0]              final_slot;
  logic                    final_overflow;
  logic [14*9-1:0]         final_one_pos;
  logic [14*26-1:0]        final_three;
  logic [14*9-1:0]         final_zero_pos;
  logic [14*9-1:0]         final_two_pos;
  logic [4*22-1:0]         final_first;
  logic [1:0]              final_half_seed;
  logic [2*ET_W-1:0]       final_half_et;
  logic [2*ETA_W-1:0]      final_half_eta;
  logic                    frame_lost;
  logic                    sector_load;
  logic [1:0]              sector_index;
  logic [14*26-1:0]        sector_entries;

  seed_tables tables (
    .clk            (clk),
    .rst            (rst),
    .col_valid      (capped_valid),
    .col_phi        (capped_phi),
    .col_slot       (capped_slot),
    .col_drop       (capped_drop),
    .col_middle     (capped_middle),
    .pair_et        (capped_pair_et),
    .pair_eta       (capped_pair_eta),
    .new_seed       (capped_seed),
    .new_et         (capped_et),
    .new_eta        (capped_eta),
    .sector_load    (sector_load),
    .sector_index   (sector_index),
    .sector_entries (sector_entries),
    .final_valid    (final_valid),
    .final_coming   (final_coming),
    .final_ready    (final_ready),
    .final_slot     (final_slot),
    .final_overflow (final_overflow),
    .final_one_pos  (final_one_pos),
    .final_three    (final_three),
    .final_zero_pos (final_zero_pos),
    .final_two_pos  (final_two_pos),
    .final_first    (final_first),
    .final_half_seed(final_half_seed),
    .final_half_et  (final_half_et),
    .final_half_eta (final_half_eta),
    .frame_lost     (frame_lost)
  );

  // sectors 0 to 2 merged in key order while the frame streams in
  logic [3*4-1:0]  list_address;
  logic [3*31-1:0] list_data;
  logic [5:0]      list_count;
  logic            list_done;

  seed_premerge premerge (
    .clk            (clk),
    .rst            (rst),
    .sector_load    (sector_load),
    .sector_index   (sector_index),
    .sector_entries (sector_entries),
    .read_address   (list_address),
    .read_data      (list_data),
    .list_count     (list_count),
    .list_done      (list_done)
  );

  // survival and rank in key order
  logic result_waiting;

  seed_settle settle (
    .clk             (clk),
    .rst             (rst),
    .final_valid     (final_valid),
    .final_coming    (final_coming),
    .final_ready     (final_ready),
    .final_slot      (final_slot),
    .final_overflow  (final_overflow),
    .final_one_pos   (final_one_pos),
    .final_three     (final_three),
    .final_zero_pos  (final_zero_pos),
    .final_two_pos   (final_two_pos),
    .final_first     (final_first),
    .final_work      (sector_entries),
    .final_half_seed (final_half_seed),
    .final_half_et   (final_half_et),
    .final_half_eta  (final_half_eta),
    .list_address    (list_address),
    .list_data       (list_data),
    .list_count      (list_count),
    .list_done       (list_done),
    .stream_valid    (stream_valid),
    .stream_first    (stream_first),
    .stream_last     (stream_last),
    .stream_slot     (stream_slot),
    .stream_overflow (stream_overflow),
    .member_valid    (member_valid),
    .member_survive  (member_survive),
    .member_eta      (member_eta),
    .member_phi      (member_phi),
    .member_et       (member_et),
    .member_rank     (member_rank),
    .stream_ready    (stream_ready),
    .result_waiting  (result_waiting)
  );

  // status counters
  logic        last_overflow;
  logic        lost_sticky;
  logic [31:0] frames;
  logic [31:0] overflows;
  logic [31:0] lost;
  logic        clear;

  assign clear = reg_req && reg_we && reg_addr == ADDR_CLEAR && reg_wdata[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_overflow <= 1'b0;
      lost_sticky   <= 1'b0;
      frames        <= '0;
      overflows     <= '0;
      lost          <= '0;
    end else if (clear) begin
      lost_sticky   <= 1'b0;
      frames        <= '0;
      overflows     <= '0;
      lost          <= '0;
    end else begin
      if (stream_valid && stream_last) begin
        last_overflow <= stream_overflow;
        frames        <= frames + 1'b1;
        if (stream_overflow)
          overflows <= overflows + 1'b1;
      end
      if (frame_lost) begin
        lost_sticky <= 1'b1;
        lost        <= lost + 1'b1;
      end
    end
  end

  // register access, answered in the next cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        case (reg_addr)
          ADDR_THRESHOLD: reg_rdata <= {16'd0, threshold};
          ADDR_STATUS:    begin
            reg_err   <= reg_we;
            reg_rdata <= {29'd0, result_waiting, lost_sticky, last_overflow};
          end
          ADDR_FRAMES:    begin
            reg_err   <= reg_we;
            reg_rdata <= frames;
          end
          ADDR_OVERFLOWS: begin
            reg_err   <= reg_we;
            reg_rdata <= overflows;
          end
          ADDR_LOST:      begin
            reg_err   <= reg_we;
            reg_rdata <= lost;
          end
          ADDR_CLEAR:     reg_rdata <= '0;
          default:        reg_err <= 1'b1;
        endcase
      end
    end
  end

endmodule
