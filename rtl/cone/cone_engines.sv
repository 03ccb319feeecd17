// Cone engines and round controller

module cone_engines
  import jet_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SECTORS-1:0]    engine_rst,

  input  logic [SECTORS-1:0]    col_valid,
  input  logic [PHI_W-1:0]      col_phi,
  input  logic [32*ET_W-1:0]    col_et,
  input  logic                  frame_start,
  input  logic                  frame_end,
  input  logic [1:0]            frame_slot,
  input  logic [LANES-1:0]      frame_lane_error,

  input  logic                  settle_done,
  input  logic [1:0]            settle_slot,
  input  logic [55:0]           seed_valid,
  input  logic [55:0]           seed_survive,
  input  logic [56*ETA_W-1:0]   seed_eta,
  input  logic [56*PHI_W-1:0]   seed_phi,
  input  logic [56*ET_W-1:0]    seed_et,
  input  logic [56*6-1:0]       seed_rank,
  output logic                  engines_done,

  output logic [3:0]            jet_valid,
  output logic [4*JET_W-1:0]    jet_record,
  output logic                  frame_done,
  output logic [1:0]            frame_done_slot,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_err
);

  // Give frame_done 8 cycles after the last phase 8, which is one cycle after
  // the last record leaves the gather pipeline.
  localparam int DRAIN_CYCLES = 8;

  logic [LANES-1:0]  lane_error_slot [4];
  logic [LANES-1:0]  lane_error;
  logic [LANES-1:0]  lane_spread;
  logic [1:0]        read_slot;
  logic              busy;
  logic              running;
  logic              gathering;
  logic [3:0]        phase;
  logic [3:0]        round;
  logic [2:0]        drain;
  logic              start;
  logic              pick_first;
  logic              select;
  logic              load;
  logic              finish;
  logic [3:0]        candidate_valid;
  logic [3:0]        candidate_next;
  logic              column_overrun;
  logic              column_last;
  logic [3:0]        rounds_used;
  logic [7:0]        cycles;

  // keep each frame's lane error mask by slot
  always_ff @(posedge clk)
    if (frame_end) lane_error_slot[frame_slot] <= frame_lane_error;

  // Mark a slot from its frame_start until its frame_end. A stall after
  // column 63 can bring frame_end after settle_done, and the engines then
  // wait for it, so that the lane flag, and the frame information that the
  // merge takes at frame_done, never come from the slot's previous frame.
  logic [3:0] end_pending;
  logic       settle_held;
  logic [1:0] held_slot;
  logic       mask_missing;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      end_pending <= '0;
    else
      for (int slot = 0; slot < 4; slot++)
        if (frame_start && frame_slot == 2'(slot))
          end_pending[slot] <= 1'b1;
        else if (frame_end && frame_slot == 2'(slot))
          end_pending[slot] <= 1'b0;

  // hold a settled frame until its mask is in
  assign mask_missing = settle_held ? end_pending[held_slot] : end_pending[settle_slot];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      settle_held <= 1'b0;
      held_slot   <= '0;
    end else if (settle_done && !busy && !settle_held && mask_missing) begin
      settle_held <= 1'b1;
      held_slot   <= settle_slot;
    end else if (start) begin
      settle_held <= 1'b0;
    end

  // Sequence rounds of 9 cycles. The engines select the first candidate
  // in the settle_done cycle, and every later one in phase 7. Only the
  // controller waits for a missing mask, because gating the pick as well
  // put the slot lookup in front of the candidate registers of all four
  // engines, which was then the slowest path of the unit.
  logic       load_next;
  logic [3:0] phase_next;

  assign start      = (settle_held || (settle_done && !busy)) && !mask_missing;
  assign pick_first = settle_done && !busy && !settle_held;
  assign select = running && phase == 4'd7;
  assign finish = running && phase == 4'd8 && !(|candidate_valid);
  assign phase_next = start ? 4'd8 : !running ? phase : (phase == 4'd8) ? 4'd0 : phase + 4'd1;

  // Decide the load of phase 8 a cycle ahead, from the candidates that the
  // engines are about to hold, so that it leaves a register. Each engine
  // gets its own copy of it and of the phase, because one net to all four
  // engines had over a thousand users across the die. The keep attribute
  // stops synthesis from merging the copies.
  assign load_next = (start || select) && (|candidate_next);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) load <= 1'b0;
    else     load <= load_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      running    <= 1'b0;
      gathering  <= 1'b0;
      phase      <= '0;
      round      <= '0;
      drain      <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      phase      <= phase_next;
      if (start) begin
        busy    <= 1'b1;
        running <= 1'b1;
        round   <= '0;
      end

      if (load) begin
        gathering <= 1'b1;
        round     <= round + 4'd1;
      end else if (finish) begin
        gathering <= 1'b0;
        running   <= 1'b0;
        drain     <= 3'(DRAIN_CYCLES - 1);
      end

      if (drain != '0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          frame_done <= 1'b1;
          busy       <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_slot <= '0;
    else if (start)
      read_slot <= settle_held ? held_slot : settle_slot;

  // mark every eta whose cone rows touch a lane in error
  assign lane_error = lane_error_slot[settle_held ? held_slot : settle_slot];

  always_ff @(posedge clk)
    if (start)
      for (int eta = 0; eta < ETA_ROWS; eta++) begin
        logic near;
        near = 1'b0;
        for (int offset = -4; offset <= 4; offset++)
          if (eta + offset >= 0 && eta + offset < ETA_ROWS && lane_error[eta+offset]) near = 1'b1;
        lane_spread[eta] <= near;
      end

  assign frame_done_slot = read_slot;
  assign engines_done    = frame_done;

  // Send each column to the stores as two halves in the two cycles after
  // col_valid, lower rows first. The stores then need half the wires of a
  // whole column, and each registers the halves next to its own banks.
  // Copy q of col_valid loads quarter q of the half register and tells
  // store q when a column comes. Each quarter keeps its own flag that the
  // lower rows are on the bus, so that the enable of its 64 rows depends on
  // two registers of its own. Synthesis shares that flag with store q, which
  // forms the same one.
  logic [SECTORS-1:0]   lower_sent;
  logic [1:0]           current_slot;
  logic [16*ET_W-1:0]   half_rows;
  logic [16*ET_W-1:0]   upper_rows;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      current_slot <= '0;
    else if (frame_start)
      current_slot <= frame_slot;

  localparam int QUARTER = 4 * ET_W;

  for (genvar q = 0; q < SECTORS; q++) begin : g_half
    always_ff @(posedge clk or posedge rst)
      if (rst) lower_sent[q] <= 1'b0;
      else     lower_sent[q] <= col_valid[q] && !lower_sent[q];

    always_ff @(posedge clk)
      if (col_valid[q]) begin
        half_rows[q*QUARTER +: QUARTER]  <= col_et[q*QUARTER +: QUARTER];
        upper_rows[q*QUARTER +: QUARTER] <= col_et[16*ET_W + q*QUARTER +: QUARTER];
      end else if (lower_sent[q]) begin
        half_rows[q*QUARTER +: QUARTER]  <= upper_rows[q*QUARTER +: QUARTER];
      end
  end

  // give each engine its own load and phase
  logic [SECTORS-1:0] engine_load;
  logic [3:0]         engine_phase [SECTORS];

  for (genvar s = 0; s < SECTORS; s++) begin : g_copy
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) begin
        engine_load[s]  <= 1'b0;
        engine_phase[s] <= '0;
      end else begin
        engine_load[s]  <= load_next;
        engine_phase[s] <= phase_next;
      end
  end

  // four engines in lock step
  for (genvar s = 0; s < SECTORS; s++) begin : g_engine
    cone_engine #(.SECTOR(s)) u_engine (
      .clk             (clk),
      .rst             (engine_rst[s]),
      .stream_valid    (col_valid[s]),
      .stream_phi      (col_phi),
      .stream_slot     (current_slot),
      .half_rows       (half_rows),
      .seed_valid      (seed_valid),
      .seed_survive    (seed_survive),
      .seed_eta        (seed_eta),
      .seed_phi        (seed_phi),
      .seed_et         (seed_et),
      .seed_rank       (seed_rank),
      .start           (pick_first),
      .select          (select),
      .load            (engine_load[s]),
      .finish          (finish),
      .round           (round),
      .read_slot       (read_slot),
      .lane_spread     (lane_spread),
      .column_valid    (gathering),
      .column          (engine_phase[s]),
      .candidate_valid (candidate_valid[s]),
      .candidate_next  (candidate_next[s]),
      .jet_valid       (jet_valid[s]),
      .jet_record      (jet_record[s*JET_W +: JET_W])
    );
  end

  // catch columns closer than two cycles
  always_ff @(posedge clk or posedge rst)
    if (rst) column_last <= 1'b0;
    else     column_last <= col_valid[0];

  assign column_overrun = col_valid[0] && column_last;

  // status counters
  logic [31:0] frames_count;
  logic [31:0] jets_count;
  logic [31:0] settle_overrun_count;
  logic [31:0] column_overrun_count;
  logic [7:0]  last_cycles;
  logic [7:0]  max_cycles;
  logic [3:0]  last_rounds;
  logic        clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycles      <= '0;
      rounds_used <= '0;
    end else begin
      if (start)
        cycles <= 8'd1;
      else if (busy && cycles != 8'hFF)
        cycles <= cycles + 8'd1;
      if (start)
        rounds_used <= '0;
      else if (load)
        rounds_used <= rounds_used + 4'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_count         <= '0;
      jets_count           <= '0;
      settle_overrun_count <= '0;
      column_overrun_count <= '0;
      last_cycles          <= '0;
      max_cycles           <= '0;
      last_rounds          <= '0;
    end else if (clear) begin
      frames_count         <= '0;
      jets_count           <= '0;
      settle_overrun_count <= '0;
      column_overrun_count <= '0;
      last_cycles          <= '0;
      max_cycles           <= '0;
      last_rounds          <= '0;
    end else begin
      if (frame_done) begin
        frames_count <= frames_count + 32'd1;
        last_cycles  <= cycles;
        last_rounds  <= rounds_used;
        if (cycles > max_cycles) max_cycles <= cycles;
      end
      jets_count <= jets_count + 32'($countones(jet_valid));
      if (settle_done && (busy || settle_held))
        settle_overrun_count <= settle_overrun_count + 32'd1;
      if (column_overrun)
        column_overrun_count <= column_overrun_count + 32'd1;
    end

  // register decoder
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      clear     <= 1'b0;
    end else begin
      reg_ack   <= reg_req;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      clear     <= 1'b0;
      if (reg_req) begin
        case ({reg_we, reg_addr})
          {1'b0, 16'h1100}: reg_rdata <= {20'd0, last_rounds, 6'd0, running, busy};
          {1'b0, 16'h1101}: reg_rdata <= frames_count;
          {1'b0, 16'h1102}: reg_rdata <= jets_count;
          {1'b0, 16'h1103}: reg_rdata <= {24'd0, last_cycles};
          {1'b0, 16'h1104}: reg_rdata <= {24'd0, max_cycles};
          {1'b0, 16'h1105}: reg_rdata <= settle_overrun_count;
          {1'b0, 16'h1106}: reg_rdata <= column_overrun_count;
          {1'b1, 16'h1107}: clear     <= reg_wdata[0];
          {1'b0, 16'h1107}: reg_rdata <= '0;
          default:          reg_err   <= 1'b1;
        endcase
      end
    end

endmodule
