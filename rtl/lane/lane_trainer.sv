// Shared trainer for the lanes of one side

module lane_trainer (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] enable,
  input  logic [15:0] retrain,
  input  logic [7:0]  frames_per_tap,
  input  logic [6:0]  scan_step,

  input  logic [15:0] found,
  input  logic [15:0] corrupt,
  input  logic [15:0] crc_error,
  input  logic [15:0] missed,
  output logic [15:0] flag_clear,

  output logic [15:0] lane_write,
  output logic [2:0]  lane_state,
  output logic [6:0]  lane_tap,
  output logic        lane_tracking,
  output logic        lane_writing,
  output logic        lane_load,
  output logic        lane_move,
  output logic        lane_down,

  input  logic        status_read,
  input  logic [3:0]  status_lane,
  output logic        status_fresh,
  output logic [2:0]  status_state,
  output logic [6:0]  status_tap,
  output logic [6:0]  status_first,
  output logic [6:0]  status_last,
  output logic [15:0] status_crc_errors,
  output logic [15:0] status_frames,
  output logic [15:0] status_losses,
  output logic [15:0] status_retrains,
  output logic [15:0] status_missed,
  output logic        status_windowed
);

  localparam logic [2:0] OFF = 3'd0, START = 3'd1, SETTLE = 3'd2, DWELL = 3'd3,
                         MOVE = 3'd4, ACQUIRE = 3'd5, LOCKED = 3'd6, PICK = 3'd7;

  // A lane is visited every 16 cycles, so 24 quiet visits are 128 crossings
  localparam logic [4:0] QUIET_VISITS = 5'd24;

  // Lane record, all zero after reset
  typedef struct packed {
    logic [15:0] retrains;
    logic [15:0] missed;
    logic [15:0] losses;
    logic [15:0] frames;
    logic [15:0] crc_errors;
    logic        to_acquire;
    logic [6:0]  window_last;
    logic [6:0]  window_first;
    logic [6:0]  best_length;
    logic [6:0]  run_length;
    logic [6:0]  run_first;
    logic        dwell_bad;
    logic [4:0]  dwell_quiet;
    logic [7:0]  dwell_frames;
    logic [6:0]  target;
    logic [6:0]  tap;
    logic [2:0]  state;
  } record_t;

  record_t records [16];
  record_t record_read;
  logic [15:0] fresh;
  logic [3:0]  sweep, read_address;
  logic        visit;

  // Read one lane a cycle, or the lane a status read asks for
  assign visit        = !status_read;
  assign read_address = status_read ? status_lane : sweep;
  assign record_read  = records[read_address];
  assign flag_clear   = visit ? 16'd1 << sweep : 16'd0;

  // A status read of a lane not yet visited must give the reset record
  assign status_fresh      = fresh[status_lane];
  assign status_state      = record_read.state;
  assign status_tap        = record_read.tap;
  assign status_first      = record_read.window_first;
  assign status_last       = record_read.window_last;
  assign status_crc_errors = record_read.crc_errors;
  assign status_frames     = record_read.frames;
  assign status_losses     = record_read.losses;
  assign status_retrains   = record_read.retrains;
  assign status_missed     = record_read.missed;
  assign status_windowed   = record_read.best_length != 7'd0;

  // Hold retrain requests until the lane is visited
  logic [15:0] retrain_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) retrain_held <= 16'd0;
    else     retrain_held <= (retrain_held & ~flag_clear) | retrain;
  end

  // Fetch the record and the events of the visited lane
  logic       a_valid, a_found, a_corrupt, a_crc, a_missed, a_enable, a_retrain;
  logic [3:0] a_lane;
  record_t    a_record;

  // Look up the fresh bit of the swept lane a cycle ahead, to keep the
  // lookup off the clear of the record. The bit of a lane is cleared three
  // cycles after its visit, long before the sweep returns to it.
  logic sweep_fresh;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep       <= 4'd0;
      sweep_fresh <= 1'b1;
      a_valid     <= 1'b0;
    end else begin
      a_valid <= visit;
      if (visit) begin
        sweep       <= sweep + 4'd1;
        sweep_fresh <= fresh[4'(sweep + 4'd1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    a_lane    <= sweep;
    a_record  <= sweep_fresh ? '0 : record_read;
    a_found   <= found[sweep];
    a_corrupt <= corrupt[sweep];
    a_crc     <= crc_error[sweep];
    a_missed  <= missed[sweep];
    a_enable  <= enable[sweep];
    a_retrain <= retrain_held[sweep];
  end

  // Work out the dwell figures and the counts
  logic [7:0] frames_needed;
  logic [6:0] step;
  logic       b_valid, b_found, b_corrupt, b_enable, b_retrain;
  logic [3:0] b_lane;
  record_t    b_record;
  logic       b_dwell_end, b_stable, b_beats_best, b_at_target, b_down;
  logic [7:0] b_next_tap;
  logic [6:0] b_middle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frames_needed <= 8'd2;
      step          <= 7'd1;
      b_valid       <= 1'b0;
    end else begin
      frames_needed <= (frames_per_tap < 8'd2) ? 8'd2 : frames_per_tap;
      step          <= (scan_step == 7'd0) ? 7'd1 : scan_step;
      b_valid       <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_lane    <= a_lane;
    b_found   <= a_found;
    b_corrupt <= a_corrupt;
    b_enable  <= a_enable;
    b_retrain <= a_retrain;

    b_record <= a_record;
    if (a_record.state == DWELL || a_record.state == ACQUIRE) begin
      b_record.dwell_frames <= a_record.dwell_frames + 8'(a_found);
      b_record.dwell_quiet  <= a_found ? 5'd0 : a_record.dwell_quiet + 5'(a_record.dwell_quiet != 5'd31);
      b_record.dwell_bad    <= a_record.dwell_bad || a_corrupt;
    end
    if ((a_record.state == LOCKED || a_record.state == ACQUIRE) && a_found)
      b_record.frames <= a_record.frames + 16'd1;
    if (a_record.state == LOCKED && a_crc)
      b_record.crc_errors <= a_record.crc_errors + 16'd1;
    if (a_record.state == LOCKED && a_corrupt)
      b_record.losses <= a_record.losses + 16'd1;
    if (a_missed)
      b_record.missed <= a_record.missed + 16'd1;

    b_dwell_end  <= a_record.dwell_bad || a_corrupt ||
                    (!a_found && a_record.dwell_quiet >= QUIET_VISITS - 5'd1) ||
                    a_record.dwell_frames + 8'(a_found) >= frames_needed;
    b_stable     <= !a_record.dwell_bad && !a_corrupt && a_record.dwell_frames + 8'(a_found) >= frames_needed;
    b_beats_best <= a_record.run_length >= a_record.best_length;
    b_at_target  <= a_record.tap == a_record.target;
    b_down       <= a_record.target < a_record.tap;
    b_next_tap   <= {1'b0, a_record.tap} + {1'b0, step};
    b_middle     <= 7'(({1'b0, a_record.window_first} + {1'b0, a_record.window_last}) >> 1);
  end

  // Decide the next state of the visited lane
  record_t next;
  logic    load, move, quiet_out;

  assign quiet_out = b_record.dwell_quiet >= QUIET_VISITS;

  always_comb begin
    next = b_record;
    load = 1'b0;
    move = 1'b0;

    case (b_record.state)
      OFF: begin
        load       = 1'b1;
        next.tap   = 7'd0;
        next.state = START;
      end

      START: begin
        load              = 1'b1;
        next.tap          = 7'd0;
        next.run_length   = 7'd0;
        next.best_length  = 7'd0;
        next.window_first = 7'd0;
        next.window_last  = 7'd0;
        next.to_acquire   = 1'b0;
        next.state        = SETTLE;
      end

      // One visit is the 16 cycles the tap needs to settle
      SETTLE: begin
        next.dwell_frames = 8'd0;
        next.dwell_quiet  = 5'd0;
        next.dwell_bad    = 1'b0;
        next.state        = b_record.to_acquire ? ACQUIRE : DWELL;
      end

      DWELL: begin
        if (b_dwell_end) begin
          next.run_length = b_stable ? b_record.run_length + 7'd1 : 7'd0;
          if (b_record.run_length == 7'd0) next.run_first = b_record.tap;
          if (b_stable && b_beats_best) begin
            next.best_length  = b_record.run_length + 7'd1;
            next.window_first = (b_record.run_length == 7'd0) ? b_record.tap : b_record.run_first;
            next.window_last  = b_record.tap;
          end
          if (b_next_tap <= 8'd127) begin
            next.target = b_next_tap[6:0];
            next.state  = MOVE;
          end else begin
            next.state = PICK;
          end
        end
      end

      // Go to the middle of the widest window, or scan again if there is none
      PICK: begin
        if (b_record.best_length == 7'd0) begin
          next.state = START;
        end else begin
          next.target     = b_middle;
          next.to_acquire = 1'b1;
          next.state      = MOVE;
        end
      end

      // One tap per visit
      MOVE: begin
        if (b_at_target) begin
          next.state = SETTLE;
        end else begin
          move     = 1'b1;
          next.tap = b_down ? b_record.tap - 7'd1 : b_record.tap + 7'd1;
        end
      end

      ACQUIRE: begin
        if (b_corrupt || quiet_out) next.state = START;
        else if (b_found)           next.state = LOCKED;
      end

      default: begin
        if (b_corrupt) next.state = START;
      end
    endcase

    if (b_retrain && b_record.state != OFF) next.state = START;
    if (!b_enable) next.state = OFF;
  end

  // Write the record back a cycle later, with the retrain count, to keep the
  // decision off the RAM write. The lane is read again 16 cycles after its
  // visit at the earliest.
  logic       c_valid, c_retrain;
  logic [3:0] c_lane;
  record_t    c_record, written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;
  end

  // Count every return to the start of a scan, but not the first training
  always_ff @(posedge clk) begin
    c_lane    <= b_lane;
    c_record  <= next;
    c_retrain <= next.state == START && b_record.state != OFF && b_record.state != START;
  end

  always_comb begin
    written          = c_record;
    written.retrains = c_record.retrains + 16'(c_retrain);
  end

  always_ff @(posedge clk)
    if (c_valid) records[c_lane] <= written;

  // Pass the lane its new state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fresh         <= 16'hFFFF;
      lane_write    <= 16'd0;
      lane_state    <= OFF;
      lane_tap      <= 7'd0;
      lane_tracking <= 1'b0;
      lane_writing  <= 1'b0;
      lane_load     <= 1'b1;
      lane_move     <= 1'b0;
      lane_down     <= 1'b0;
    end else begin
      lane_write <= b_valid ? 16'd1 << b_lane : 16'd0;
      if (c_valid) fresh[c_lane] <= 1'b0;
      if (b_valid) begin
        lane_state    <= next.state;
        lane_tap      <= next.tap;
        lane_tracking <= next.state == DWELL || next.state == ACQUIRE || next.state == LOCKED;
        lane_writing  <= next.state == ACQUIRE || next.state == LOCKED;
        lane_load     <= load;
        lane_move     <= move;
        lane_down     <= b_down;
      end
    end
  end

endmodule
