// Lane side and deskew testbench
`timescale 1ps/1ps

module tb_lane;

  import jet_pkg::*;

  localparam real BX_PERIOD = 1.0e6 / 40.08;
  localparam real UI = BX_PERIOD / 12.0;
  localparam int  BC_OFFSET = 1234;
  localparam int  FIRST_FRAME = 8;

  // Run settings
  real    right_delay = 0.0;
  integer phase_l = 0, phase_r = 0;
  integer seed = 1;
  integer frames_wanted = 40;
  real    guard_bits = 1.0;
  bit     verbose = 0;
  bit     join_run = 0;

  integer passed = 0;
  integer failed = 0;

  // Tolerances and disturbance bookkeeping
  real latency_tolerance = 0.75;
  real last_disturbed [LANES];
  real disturb_hold = 2.0 * 72.0 * BX_PERIOD + 8.0 * BX_PERIOD;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      if (verbose) $display("  ok    %s", what);
    end else begin
      failed++;
      $display("  FAIL  %s (at %0.3f us)", what, $realtime / 1.0e6);
    end
  endtask

  // Bunch clock at the pin
  reg  bunch = 1'b0;
  real bunch_next = 0.0;
  initial forever begin
    bunch_next = bunch_next + BX_PERIOD / 2.0;
    #(bunch_next - $realtime);
    bunch = ~bunch;
  end

  // Clocking as on the board
  wire eclk_l_pll, eclk_r_pll, bx_clk, core_clk, bx_quarter_clk, lock_l, lock_r;
  wire eclk_l, eclk_r, sclk_l, sclk_r;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(18), .CLKOS_CPHASE(17), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(18), .CLKOS3_CPHASE(18), .CLKOS3_FPHASE(4)
  ) left_pll (
    .CLKI(bunch), .CLKFB(eclk_l_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_l_pll), .CLKOS(bx_clk), .CLKOS2(core_clk), .CLKOS3(bx_quarter_clk), .LOCK(lock_l),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) right_pll (
    .CLKI(bunch), .CLKFB(eclk_r_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_r_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_r),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB left_sync (.ECLKI(eclk_l_pll), .STOP(1'b0), .ECLKO(eclk_l));
  ECLKSYNCB right_sync (.ECLKI(eclk_r_pll), .STOP(1'b0), .ECLKO(eclk_r));
  CLKDIVF #(.DIV("2.0")) left_divider (.CLKI(eclk_l), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_l));
  CLKDIVF #(.DIV("2.0")) right_divider (.CLKI(eclk_r), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_r));

  // Domain resets, asserted at once and released on the domain's clock
  reg bx_rst = 1'b1, core_rst = 1'b1, sclk_l_rst = 1'b1, sclk_r_rst = 1'b1;
  reg latency_clear = 1'b0;

  // Design under test
  reg  [LANES-1:0] pad = '0;
  wire [11:0]      bx_count;
  wire             strobe, strobe_quarter;
  wire             done_l, done_r;
  wire [31:0]      lane_up, fifo_valid, fifo_more, fifo_read;
  wire [32*LANE_ENTRY_W-1:0] fifo_data;

  bx_counter counter (
    .bx_clk(bx_clk), .bx_rst(bx_rst), .bx_quarter_clk(bx_quarter_clk),
    .bx_count(bx_count), .strobe(strobe), .strobe_quarter(strobe_quarter)
  );

  reg         req_l = 0, we_l = 0, req_r = 0, we_r = 0, req_d = 0, we_d = 0;
  reg  [15:0] addr_l = 0, addr_r = 0, addr_d = 0;
  reg  [31:0] wdata_l = 0, wdata_r = 0, wdata_d = 0;
  wire        ack_l, ack_r, ack_d, err_l, err_r, err_d;
  wire [31:0] rdata_l, rdata_r, rdata_d;

  lane_side #(.SIDE(0)) left (
    .sclk(sclk_l), .sclk_rst(sclk_l_rst), .fifo_reset_request(sclk_l_rst || core_rst), .eclk(eclk_l), .lane_pad(pad[15:0]),
    .strobe(strobe), .strobe_quarter(strobe_quarter), .bx_count(bx_count), .transfer_done(done_l),
    .reg_req(req_l), .reg_we(we_l), .reg_addr(addr_l), .reg_wdata(wdata_l),
    .reg_ack(ack_l), .reg_rdata(rdata_l), .reg_err(err_l),
    .core_clk(core_clk), .core_rst(core_rst), .fifo_read(fifo_read[15:0]),
    .fifo_valid(fifo_valid[15:0]), .fifo_more(fifo_more[15:0]), .fifo_data(fifo_data[16*LANE_ENTRY_W-1:0]), .lane_up(lane_up[15:0])
  );

  // Hold the strobes of the right side still, so that its transfer finishes
  // later than the left one after a bx reset
  bit  right_strobes_held = 0;
  wire strobe_r = right_strobes_held ? 1'b0 : strobe;
  wire strobe_quarter_r = right_strobes_held ? 1'b0 : strobe_quarter;

  lane_side #(.SIDE(1)) right (
    .sclk(sclk_r), .sclk_rst(sclk_r_rst), .fifo_reset_request(sclk_r_rst || core_rst), .eclk(eclk_r), .lane_pad(pad[31:16]),
    .strobe(strobe_r), .strobe_quarter(strobe_quarter_r), .bx_count(bx_count), .transfer_done(done_r),
    .reg_req(req_r), .reg_we(we_r), .reg_addr(addr_r), .reg_wdata(wdata_r),
    .reg_ack(ack_r), .reg_rdata(rdata_r), .reg_err(err_r),
    .core_clk(core_clk), .core_rst(core_rst), .fifo_read(fifo_read[31:16]),
    .fifo_valid(fifo_valid[31:16]), .fifo_more(fifo_more[31:16]), .fifo_data(fifo_data[32*LANE_ENTRY_W-1:16*LANE_ENTRY_W]), .lane_up(lane_up[31:16])
  );

  wire                   slot_valid;
  wire [6:0]             slot;
  wire [LANES*RAW_W-1:0] slot_word;
  wire [LANES-1:0]       status_lane_error;
  wire                   status_mismatch;
  wire [STAMP_W-1:0]     status_stamp;
  wire                   status_stamp_valid;

  deskew deskew (
    .clk(core_clk), .rst(core_rst), .latency_clear(latency_clear),
    .lane_up(lane_up), .fifo_valid(fifo_valid), .fifo_more(fifo_more), .fifo_data(fifo_data), .fifo_read(fifo_read),
    .slot_valid(slot_valid), .slot(slot), .slot_word(slot_word),
    .status_lane_error(status_lane_error), .status_mismatch(status_mismatch),
    .status_stamp(status_stamp), .status_stamp_valid(status_stamp_valid),
    .reg_req(req_d), .reg_we(we_d), .reg_addr(addr_d), .reg_wdata(wdata_d),
    .reg_ack(ack_d), .reg_rdata(rdata_d), .reg_err(err_d)
  );

  // Receiver state seen through the hierarchy, to check the status registers
  logic [6:0] receiver_tap [LANES];
  logic [3:0] receiver_slip [LANES];
  logic [2:0] receiver_state [LANES];
  for (genvar g = 0; g < 16; g++) begin : probe
    assign receiver_tap[g]        = left.lane[g].receiver.tap;
    assign receiver_slip[g]       = left.lane[g].receiver.slip;
    assign receiver_state[g]      = left.lane[g].receiver.state_code;
    assign receiver_tap[g + 16]   = right.lane[g].receiver.tap;
    assign receiver_slip[g + 16]  = right.lane[g].receiver.slip;
    assign receiver_state[g + 16] = right.lane[g].receiver.state_code;
  end

  // Largest FIFO fill seen from the write side, in entries of the RAM
  function automatic int gray_to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int b = 3; b >= 0; b--) value[b] = value[b + 1] ^ gray[b];
    return int'(value);
  endfunction

  function automatic int fill_of(input logic [4:0] write_gray, input logic [4:0] read_gray);
    return (gray_to_binary(write_gray) - gray_to_binary(read_gray) + 32) % 32;
  endfunction

  int  fill_worst = 0, fill_lane = 0, fill_step = 0;
  real fill_time = 0.0;

  task automatic note_fill(input int fill, input int lane);
    if (fill > 12 && fill > fill_worst)
      $display("  lane %0d FIFO fill %0d at %0.3f us, deskew state %0d slot %0d, lane in frame %0d up %0d",
               lane, fill, $realtime / 1.0e6, deskew.state, deskew.next_slot, deskew.in_frame[lane], lane_up[lane]);
    if (fill > fill_step) fill_step = fill;
    if (fill > fill_worst) begin
      fill_worst = fill;
      fill_lane = lane;
      fill_time = $realtime;
    end
  endtask

  for (genvar g = 0; g < 16; g++) begin : fill
    always @(posedge sclk_l) note_fill(fill_of(left.lane[g].fifo.write_gray, left.lane[g].fifo.read_gray_2), g);
    always @(posedge sclk_r) note_fill(fill_of(right.lane[g].fifo.write_gray, right.lane[g].fifo.read_gray_2), g + 16);
  end

  // A slot is issued only when every lane of the frame holds it, unless a
  // reset of a side has just emptied its FIFOs
  real side_reset_time = -1.0e9;
  always @(posedge core_clk) begin
    if (sclk_l_rst || sclk_r_rst) side_reset_time = $realtime;
    if (deskew.issue && (deskew.active & ~deskew.present) != '0 && $realtime - side_reset_time > 200000.0)
      check(0, $sformatf("slot %0d issued without lanes %h", deskew.next_slot, deskew.active & ~deskew.present));
  end

  // Hold off the FIFO writes of a lane that stays up, so that it stalls the deskew
  bit stop [LANES];
  for (genvar g = 0; g < 16; g++) begin : stopper
    always @(stop[g])
      if (stop[g]) force left.lane[g].write = 1'b0;
      else         release left.lane[g].write;
    always @(stop[g + 16])
      if (stop[g + 16]) force right.lane[g].write = 1'b0;
      else              release right.lane[g].write;
  end

  // Hide the FIFO of a lane that stops delivering but keeps its words
  bit hidden [LANES];
  for (genvar g = 0; g < 16; g++) begin : hider
    always @(hidden[g])
      if (hidden[g]) begin
        force left.lane[g].fifo.valid = 1'b0;
        force left.lane[g].fifo.more  = 1'b0;
      end else begin
        release left.lane[g].fifo.valid;
        release left.lane[g].fifo.more;
      end
    always @(hidden[g + 16])
      if (hidden[g + 16]) begin
        force right.lane[g].fifo.valid = 1'b0;
        force right.lane[g].fifo.more  = 1'b0;
      end else begin
        release right.lane[g].fifo.valid;
        release right.lane[g].fifo.more;
      end
  end

  // Register access on one of the three buses
  task automatic reg_access(input int bus, input bit write, input [15:0] address, input [31:0] value,
                            output [31:0] data, output bit error);
    integer waited;
    waited = 0;
    case (bus)
      0: begin req_l = 1; we_l = write; addr_l = address; wdata_l = value; @(posedge sclk_l); #1 req_l = 0;
               while (!ack_l && waited < 16) begin @(posedge sclk_l); #1 waited++; end
               data = rdata_l; error = err_l; end
      1: begin req_r = 1; we_r = write; addr_r = address; wdata_r = value; @(posedge sclk_r); #1 req_r = 0;
               while (!ack_r && waited < 16) begin @(posedge sclk_r); #1 waited++; end
               data = rdata_r; error = err_r; end
      default: begin req_d = 1; we_d = write; addr_d = address; wdata_d = value; @(posedge core_clk); #1 req_d = 0;
               while (!ack_d && waited < 16) begin @(posedge core_clk); #1 waited++; end
               data = rdata_d; error = err_d; end
    endcase
    if (waited >= 16) begin
      failed++;
      $display("  FAIL  no acknowledge on bus %0d for address %h", bus, address);
    end
  endtask

  // Frame schedule of the front end: frame k starts at front-end crossing start_of(k)
  function automatic int gap_after(input int k);
    return (k % 5 == 2) ? 3 : 0;
  endfunction

  int frame_start [0:4095];
  initial begin
    frame_start[0] = FIRST_FRAME;
    for (int k = 1; k < 4096; k++) frame_start[k] = frame_start[k-1] + 72 + gap_after(k - 1);
  end

  function automatic int bunch_of(input int k);
    return (frame_start[k] + BC_OFFSET) % ORBIT_CROSSINGS;
  endfunction

  // Deterministic frame content
  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D ^ 32'(seed) * 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  // Every third frame is full of idle rotations and towers of 63
  function automatic logic [11:0] tower_of(input int k, input int lane, input int phi);
    logic [31:0] h;
    logic [11:0] idle_rotation;
    h = mix(k, lane, phi);
    if (k % 3 == 1) begin
      idle_rotation = (WORD_IDLE >> (h % 12)) | (WORD_IDLE << (12 - h % 12));
      return (phi % 4 == 0) ? 12'h03F : idle_rotation;
    end
    return (h[4:0] < 5'd20) ? 12'd0 : h[27:16];
  endfunction

  function automatic logic [11:0] crc_step(input logic [11:0] crc, input logic [11:0] word);
    logic [11:0] c;
    logic        feedback;
    c = crc;
    for (int b = 11; b >= 0; b--) begin
      feedback = c[11] ^ word[b];
      c = {c[10:0], 1'b0};
      if (feedback) c = c ^ 12'h80F;
    end
    return c;
  endfunction

  // Injected faults
  bit crc_faults_on = 0;
  int crc_lane = -1, crc_first = 0, crc_last = -1;
  function automatic bit crc_fault(input int k, input int lane);
    return (crc_faults_on && mix(k, lane, 999) % 23 == 0) || (lane == crc_lane && k >= crc_first && k <= crc_last);
  endfunction

  // Bunch counter errors with a CRC that matches them. A lane sends the
  // counter of its frame XORed with its entry, which is set before the
  // frame's header leaves the front end.
  logic [11:0] bunch_error [4096][LANES];
  initial for (int k = 0; k < 4096; k++) for (int i = 0; i < LANES; i++) bunch_error[k][i] = 12'd0;

  // Bit errors in slot 1 that the CRC word does not follow, so that the lane
  // also has a CRC error
  logic [11:0] bunch_flip [4096][LANES];
  initial for (int k = 0; k < 4096; k++) for (int i = 0; i < LANES; i++) bunch_flip[k][i] = 12'd0;

  function automatic logic [11:0] lane_bunch(input int k, input int lane);
    return 12'(bunch_of(k)) ^ bunch_error[k][lane] ^ bunch_flip[k][lane];
  endfunction

  // Error that puts a lane's counter the given number of crossings off
  function automatic logic [11:0] shifted_error(input int k, input int crossings);
    return 12'(bunch_of(k)) ^ 12'((bunch_of(k) + crossings + ORBIT_CROSSINGS) % ORBIT_CROSSINGS);
  endfunction

  // Bunch counter of frame k formed bit by bit from the lanes read at slot 1,
  // and how many of these lanes carry it
  function automatic logic [11:0] formed_bunch(input int k, input logic [LANES-1:0] lanes_read, output int carried,
                                               output int count);
    int          ones [12];
    logic [11:0] value, word;
    count = 0;
    for (int b = 0; b < 12; b++) ones[b] = 0;
    for (int i = 0; i < LANES; i++)
      if (lanes_read[i]) begin
        count++;
        word = lane_bunch(k, i);
        for (int b = 0; b < 12; b++) if (word[b]) ones[b]++;
      end
    for (int b = 0; b < 12; b++) value[b] = 2 * ones[b] > count;
    carried = 0;
    for (int i = 0; i < LANES; i++) if (lanes_read[i] && lane_bunch(k, i) == value) carried++;
    return value;
  endfunction

  function automatic logic [11:0] slot_of(input int k, input int lane, input int s);
    case (s)
      0:  return WORD_HEADER;
      1:  return lane_bunch(k, lane);
      66: return 12'(k * 7 % 4096);
      default: return tower_of(k, lane, s - 2);
    endcase
  endfunction

  function automatic logic [11:0] crc_of(input int k, input int lane);
    logic [11:0] c;
    c = 12'hFFF;
    for (int s = 0; s < 67; s++) c = crc_step(c, s == SLOT_BUNCH ? slot_of(k, lane, s) ^ bunch_flip[k][lane] : slot_of(k, lane, s));
    return crc_fault(k, lane) ? c ^ 12'h001 : c;
  endfunction

  // Lane delays: cable plus a slow triangular drift
  real cable [LANES];
  real drift_amplitude [LANES];
  real drift_period = 150.0e6;
  bit  lost [LANES];

  function automatic real lane_delay(input int lane, input real t);
    real x;
    x = t / drift_period;
    x = x - $floor(x);
    x = (x < 0.5) ? 4.0 * x - 1.0 : 3.0 - 4.0 * x;
    return cable[lane] + drift_amplitude[lane] * x;
  endfunction

  real fe_origin = 7300.0;

  // One driver per lane, one event per bit
  for (genvar lane = 0; lane < LANES; lane++) begin : driver
    initial begin
      int          bit_index, crossing, position, k, s;
      logic [11:0] word, crc_word;
      int          crc_frame;
      real         t;
      bit_index = 0;
      k = 0;
      crc_frame = -1;
      crc_word = 12'd0;
      #1;
      forever begin
        t = fe_origin + bit_index * UI + lane_delay(lane, $realtime);
        if (t > $realtime) #(t - $realtime);
        crossing = bit_index / 12;
        position = bit_index % 12;
        while (crossing >= frame_start[k + 1]) k++;
        s = crossing - frame_start[k];
        if (crossing < frame_start[0] || s >= 68) begin
          word = WORD_IDLE;
        end else if (s == 67) begin
          if (crc_frame != k) begin
            crc_word = crc_of(k, lane);
            crc_frame = k;
          end
          word = crc_word;
        end else begin
          word = slot_of(k, lane, s);
        end
        pad[lane] = lost[lane] ? 1'($urandom % 2) : word[11 - position];
        bit_index++;
      end
    end
  end

  // Crossing reference from the bx counter
  real    bx_reference_time = -1.0;
  integer bx_reference_count = 0;
  always @(posedge bx_clk) begin
    #1;
    if (!bx_rst && bx_reference_time < 0.0) begin
      bx_reference_time = $realtime - 1.0;
      bx_reference_count = bx_count;
    end
  end

  // Crossing and position in bits of an absolute time
  task automatic crossing_at(input real t, output int crossing, output real bits_in);
    real x;
    x = (t - bx_reference_time) / BX_PERIOD;
    crossing = (bx_reference_count + int'($floor(x))) % ORBIT_CROSSINGS;
    bits_in = (x - $floor(x)) * 12.0;
  endtask

  // Time at the pins of the end of a frame's CRC word on one lane
  function automatic real crc_end(input int k, input int lane);
    real t;
    t = fe_origin + ((frame_start[k] + SLOT_CRC) * 12 + 12) * UI;
    return t + lane_delay(lane, t);
  endfunction

  // Delay of a lane at the end of a frame's CRC word, and the end of its header
  function automatic real crc_delay(input int k, input int lane);
    return crc_end(k, lane) - (fe_origin + ((frame_start[k] + SLOT_CRC) * 12 + 12) * UI);
  endfunction

  function automatic real header_end(input int k, input int lane);
    real t;
    t = fe_origin + (frame_start[k] * 12 + 12) * UI;
    return t + lane_delay(lane, t);
  endfunction

  // Scoreboard. A lane with a stored latency is kept as the delay of its last
  // word in the frame that set it, under the keep rule of 2 bits.
  logic [11:0] received [LANES][68];
  bit          seen_lane [LANES];
  real         stored_delay [LANES];
  bit          frame_cleared = 0;
  int          joined_frames = 0, replaced_frames = 0, unmeasured_frames = 0, unconfirmed_frames = 0;
  bit          checking = 0;
  int          frames_checked = 0;
  int          frames_delivered = 0;
  int          stamps_exact = 0, stamps_guarded = 0;
  int          last_frame = -1;
  real         worst_delay = 0.0;
  real         worst_tower_delay = 0.0, worst_stalled_delay = 0.0, worst_bound_delay = 0.0;
  bit          stalling = 0, after_stall = 0;
  // Frames with lanes disabled, which leave the figures of clean frames alone
  bit          lanes_disabled = 0;

  // Allow the pace bound of slot 67, one time-out and a cycle after its due
  // time, which a clean frame meets about 4 cycles early: 11 cycles or 4.9
  // crossings above the clean frames
  localparam real DELAY_LIMIT = 9.0;
  int          guard_offset = 99, guard_lane = -1;

  // Frame whose slot 67 leaves now. Its CRC words ended a few crossings ago,
  // and those of the next frame end about 72 crossings later.
  function automatic int frame_now();
    int k;
    k = 0;
    while (k < 4094 && crc_end(k + 1, 0) < $realtime + 36.0 * BX_PERIOD) k++;
    return k;
  endfunction

  // Bunch counter of the frame being delivered, as the deskew must form it
  // from the lanes that it read at slot 1. A counter beyond the orbit gives
  // the frame no majority.
  logic [11:0]      frame_bunch = 12'd0;
  logic [LANES-1:0] bunch_read = '0, bunch_wrong = '0;
  bit               majority = 0;
  int               minority_frames = 0, no_majority_frames = 0, same_stamps = 0, stamped_frames = 0;
  int               clean_offset = -1;
  logic [LANES-1:0] flagged_seen = '0;
  logic [LANES-1:0] lane_error_of [4096], read_of [4096];
  bit               stamp_valid_of [4096];
  logic [11:0]      stamp_of [4096];
  int               frame_shift = 0;

  task automatic form_bunch(input int k);
    int carried, count;
    bunch_read = deskew.in_bunch;
    frame_bunch = formed_bunch(k, bunch_read, carried, count);
    majority = count > 0 && 2 * carried > count && frame_bunch < 12'(ORBIT_CROSSINGS);
    for (int i = 0; i < LANES; i++) bunch_wrong[i] = bunch_read[i] && lane_bunch(k, i) != frame_bunch;
    frame_shift = (int'(frame_bunch) - bunch_of(k) + 2 * ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
    if (frame_shift > ORBIT_CROSSINGS / 2) frame_shift = frame_shift - ORBIT_CROSSINGS;
  endtask

  // Read of slot 2 after the read of slot 1, over the run (scope 0) and over
  // one step (scope 1), in frames without (class 0) and with (class 1) a lane
  // on another bunch counter
  int wait_least [2][2], wait_most [2][2], wait_frames [2][2];

  task automatic clear_waits(input int scope);
    for (int c = 0; c < 2; c++) begin
      wait_least[scope][c] = 99;
      wait_most[scope][c] = -99;
      wait_frames[scope][c] = 0;
    end
  endtask

  initial begin
    clear_waits(0);
    clear_waits(1);
  end

  task automatic note_wait(input int cycles, input bit wrong);
    for (int scope = 0; scope < 2; scope++) begin
      if (cycles < wait_least[scope][wrong]) wait_least[scope][wrong] = cycles;
      if (cycles > wait_most[scope][wrong]) wait_most[scope][wrong] = cycles;
      wait_frames[scope][wrong]++;
    end
  endtask

  // Every slot of a frame must leave by its pace (one slot per 2.25 cycles
  // from slot 0) plus one time-out and the cycle in which the lanes leave.
  // A slot leaves in the cycle in which the FIFOs take its read, one cycle
  // after the deskew issues it, except slot 1, which leaves two cycles later
  // with the bunch counter of the frame. The pace takes the read of slot 1.
  localparam int TIMEOUT = 6;
  int  core_cycle = 0, frames_started = 0;
  int  slot0_cycle = 0, last_slot_cycle = 0, last_output = -99, slot_cycle = 0, slot2_wait = 0;
  int  read_cycle [128];
  int  frame_lateness = 0, frame_gap = 0;
  int  worst_lateness = -99, worst_gap = 0, clean_lateness65 = -99, lateness65 = 0, pace_offset = 0;
  real slot65_time = 0.0;
  int  frame_number = 0;
  // Lanes whose commit stage the sweep of the next frame has passed
  logic [LANES-1:0] swept = '0;

  always @(posedge core_clk) begin
    #1;
    core_cycle++;
    if (deskew.s4_valid) swept[deskew.s4_index] = 1'b1;
    if (slot_valid) begin
      check(core_cycle - last_output >= 2, $sformatf("slot %0d leaves %0d cycles after the slot before", slot,
                                                     core_cycle - last_output));
      last_output = core_cycle;
      slot_cycle = core_cycle;
      if (slot == 7'(SLOT_BUNCH)) begin
        check(core_cycle - read_cycle[SLOT_BUNCH] == 2, $sformatf("slot 1 leaves %0d cycles after its read",
                                                                   core_cycle - read_cycle[SLOT_BUNCH]));
        slot_cycle = read_cycle[SLOT_BUNCH];
      end
      if (slot == 7'(SLOT_TOWER0)) begin
        slot2_wait = read_cycle[SLOT_TOWER0] - read_cycle[SLOT_BUNCH];
        check(slot2_wait >= 4, $sformatf("slot 2 read %0d cycles after the read of slot 1", slot2_wait));
      end
      if (slot == 7'd0) begin
        frames_started++;
        slot0_cycle = core_cycle;
        // The deskew starts its pace from the last header, which can be
        // earlier than slot 0. Take the start from its pace register, which
        // has seen the read of slot 0, for the figures below.
        pace_offset = (int'(deskew.behind) + 5) / 4;
        frame_lateness = 0;
        frame_gap = 0;
      end else begin
        if (slot_cycle - slot0_cycle - (9 * int'(slot) + 3) / 4 > frame_lateness)
          frame_lateness = slot_cycle - slot0_cycle - (9 * int'(slot) + 3) / 4;
        if (slot_cycle - last_slot_cycle > frame_gap) frame_gap = slot_cycle - last_slot_cycle;
      end
      last_slot_cycle = slot_cycle;
      if (slot == 7'd65) begin
        slot65_time = $realtime;
        lateness65 = core_cycle - slot0_cycle - 147 + pace_offset;
        if (!stalling && !after_stall && !lanes_disabled && lateness65 > clean_lateness65) clean_lateness65 = lateness65;
      end
      if (slot == 7'(SLOT_CRC)) begin
        check(frame_lateness <= TIMEOUT + 1, $sformatf("frame read %0d cycles behind its pace", frame_lateness));
        check(frame_gap <= TIMEOUT + 3, $sformatf("frame waited %0d cycles for one slot", frame_gap));
        if (frame_lateness > worst_lateness) worst_lateness = frame_lateness;
        if (frame_gap > worst_gap) worst_gap = frame_gap;
      end
      for (int i = 0; i < LANES; i++) received[i][slot] = slot_word[i*12 +: 12];
      if (slot == 7'(SLOT_CRC)) begin
        swept = '0;
        frames_delivered++;
        frame_number = frame_now();
        form_bunch(frame_number);
        confirm_bunch(frame_number);
        if (checking) check_frame(frame_number);
        store_latencies(frame_number);
      end
    end
    if (slot_valid && slot == 7'd0) frame_cleared = latency_clear;
    else if (latency_clear)         frame_cleared = 1;
    if (deskew.issue) read_cycle[deskew.next_slot] = core_cycle + 1;
  end

  // A lane is measured when it was read at slot 1 with its transfer done at
  // its header and the frame's bunch counter
  function automatic bit measured_lane(input int lane);
    return bunch_read[lane] && deskew.done_flag[lane] && !bunch_wrong[lane];
  endfunction

  function automatic bit beyond_keep(input real delay, input int lane);
    return delay - stored_delay[lane] > 2.0 * UI || stored_delay[lane] - delay > 2.0 * UI;
  endfunction

  // Delay of a lane's last word as the deskew measures it against the
  // frame's counter, which moves it by a crossing for each crossing that the
  // counter is off
  function automatic real counted_delay(input int k, input int lane);
    return crc_delay(k, lane) - frame_shift * BX_PERIOD;
  endfunction

  // Confirm the frame's counter by a measured lane whose delay lies within
  // half a crossing of its stored one
  bit established = 0, confirmed = 0;
  int unconfirmed_run = 0, relearned_frames = 0;

  task automatic confirm_bunch(input int k);
    real difference;
    confirmed = 0;
    for (int i = 0; i < LANES; i++) begin
      difference = counted_delay(k, i) - stored_delay[i];
      if (measured_lane(i) && seen_lane[i] && difference < 6.0 * UI && difference > -6.0 * UI) confirmed = 1;
    end
  endtask

  // Store the latency of every lane measured in a good frame for the frames
  // after it, unless the frame met a latency clear or has no majority for its
  // bunch counter. Such a frame neither adds to a run of unconfirmed frames
  // nor ends it. A confirmed frame ends the run. Once the latencies are
  // established, the first three unconfirmed frames of a run keep nothing.
  // The fourth, and every unconfirmed frame before they are established,
  // replaces every stored latency with its own measurements and drops the
  // establishment.
  task automatic store_latencies(input int k);
    real delay;
    if (frame_cleared || !majority) return;
    if (confirmed) begin
      established = 1;
      unconfirmed_run = 0;
    end else begin
      unconfirmed_run++;
      if (established && unconfirmed_run < 4) return;
      if (established) relearned_frames++;
      established = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      delay = counted_delay(k, i);
      if (measured_lane(i) && !status_lane_error[i] && (!confirmed || !seen_lane[i] || beyond_keep(delay, i))) begin
        seen_lane[i] = 1;
        stored_delay[i] = delay;
      end else if (!confirmed) begin
        seen_lane[i] = 0;
      end
    end
  endtask

  task automatic check_frame(input int k);
    int  crossing, expected, stamp_lane, offset;
    real latest, t, bits_in, delay, tower_delay, nominal;
    bit  lane_ok, data_ok, expect_error, any_seen, unmeasured, own, stamp_own;
    logic [LANES-1:0] others;
    check(last_frame < 0 || k == last_frame + 1, $sformatf("frame %0d follows frame %0d", k, last_frame));
    last_frame = k;
    frames_checked++;

    // Take the bunch counter from lane 0 of slot 1, the only lane that carries it
    others = '0;
    for (int i = 1; i < LANES; i++) others[i] = received[i][SLOT_BUNCH] != 12'd0;
    check(received[0][SLOT_BUNCH] == frame_bunch, $sformatf("frame %0d slot 1 gives %0d in lane 0, the lanes read form %0d",
                                                            k, received[0][SLOT_BUNCH], frame_bunch));
    check(others == '0, $sformatf("frame %0d slot 1 gives words in lanes %h besides lane 0", k, others));
    check((~bunch_read & ~status_lane_error) == '0, $sformatf("frame %0d lanes %h delivered without being read at slot 1",
                                                            k, ~bunch_read & ~status_lane_error));
    if (bunch_wrong != '0 && majority) minority_frames++;
    if (!majority) no_majority_frames++;
    flagged_seen = flagged_seen | status_lane_error;
    lane_error_of[k] = status_lane_error;
    read_of[k] = bunch_read;
    stamp_valid_of[k] = status_stamp_valid;
    stamp_of[k] = status_stamp;

    // Measure slot 67 against the CRC word of the latest lane at the pins
    latest = 0.0;
    for (int i = 0; i < LANES; i++) if (crc_end(k, i) > latest) latest = crc_end(k, i);
    delay = ($realtime - latest) / BX_PERIOD;
    if (delay > worst_delay) worst_delay = delay;

    // Measure slot 65 (column 63) against the last tower word of the latest lane
    tower_delay = (slot65_time - latest + 2.0 * BX_PERIOD) / BX_PERIOD;
    if (stalling) begin
      $display("stalled frame %0d: slot 65 after %0.2f crossings, slot 67 after %0.2f, %0d cycles behind its pace, longest wait %0d cycles",
               k, tower_delay, delay, frame_lateness, frame_gap);
      if (tower_delay > worst_stalled_delay) worst_stalled_delay = tower_delay;
    end else if (after_stall) begin
      $display("frame %0d after the stall: slot 65 after %0.2f crossings", k, tower_delay);
      if (tower_delay > worst_stalled_delay) worst_stalled_delay = tower_delay;
    end else if (!lanes_disabled) begin
      if (tower_delay > worst_tower_delay) worst_tower_delay = tower_delay;
      // The latest slot 65 that the pace allows, one time-out and a cycle late
      if (tower_delay + (TIMEOUT + 1 - lateness65) / 2.25 > worst_bound_delay)
        worst_bound_delay = tower_delay + (TIMEOUT + 1 - lateness65) / 2.25;
    end
    after_stall = stalling;

    // A stalled frame, and a frame held back behind one, keeps to the pace bound of the clean frames
    if (stalling || after_stall)
      check(tower_delay <= worst_bound_delay + 0.1,
            $sformatf("frame %0d slot 65 after %0.2f crossings, beyond the %0.2f that the pace allows", k, tower_delay,
                      worst_bound_delay));
    check(delay < DELAY_LIMIT, $sformatf("frame %0d slot 67 comes %0.1f crossings after the last CRC bit", k, delay));

    // Data of every lane without an error bit, and the error bits. Slot 1 is
    // checked above.
    for (int i = 0; i < LANES; i++) begin
      expect_error = crc_fault(k, i) || bunch_wrong[i] || bunch_flip[k][i] != 12'd0;
      if (!status_lane_error[i]) begin
        data_ok = 1;
        for (int s = 0; s < 67; s++)
          if (s != SLOT_BUNCH && received[i][s] != slot_of(k, i, s)) data_ok = 0;
        if (received[i][SLOT_CRC] != crc_of(k, i)) data_ok = 0;
        check(data_ok, $sformatf("frame %0d lane %0d data", k, i));
        check(!expect_error, $sformatf("frame %0d lane %0d flags its CRC or bunch counter error", k, i));
      end else if (bunch_wrong[i]) begin
        lane_ok = 1;
        for (int s = SLOT_TOWER0; s < 68; s++) if (received[i][s] != 12'd0) lane_ok = 0;
        check(lane_ok, $sformatf("frame %0d lane %0d with another bunch counter gives zeros from slot 2", k, i));
      end else begin
        lane_ok = 1;
        for (int s = 0; s < 68; s++)
          if (s != SLOT_BUNCH && received[i][s] != 12'd0 && received[i][s] != (s == 67 ? crc_of(k, i) : slot_of(k, i, s)))
            lane_ok = 0;
        check(lane_ok, $sformatf("frame %0d lane %0d in error gives zeros or its own words", k, i));
        check(expect_error || disturbed(i), $sformatf("frame %0d lane %0d error without a cause", k, i));
      end
    end
    check(status_mismatch == (bunch_wrong != '0), $sformatf("frame %0d bunch counter mismatch flag %0d, lanes %h on another counter",
                                                           k, status_mismatch, bunch_wrong));
    note_wait(slot2_wait, bunch_wrong != '0);

    // Stamp against the latest lane with a stored latency, or measured in this
    // frame without one or more than 2 bits from it, which then counts with
    // its own last word. A lane read without a measurement and without a
    // stored latency leaves the frame unstamped.
    latest = -1.0;
    any_seen = 0;
    unmeasured = 0;
    stamp_lane = -1;
    stamp_own = 0;
    nominal = crc_end(k, 0) - crc_delay(k, 0);
    for (int i = 0; i < LANES; i++) begin
      own = measured_lane(i) && (!seen_lane[i] || beyond_keep(counted_delay(k, i), i));
      t = own ? nominal + counted_delay(k, i) : nominal + stored_delay[i];
      if (seen_lane[i]) any_seen = 1;
      if (bunch_read[i] && !deskew.done_flag[i] && !bunch_wrong[i] && !seen_lane[i]) unmeasured = 1;
      if ((seen_lane[i] || own) && t > latest) begin
        latest = t;
        stamp_lane = i;
        stamp_own = own;
      end
    end
    check(status_stamp_valid == (majority && confirmed && any_seen && !unmeasured && !frame_cleared),
          $sformatf("frame %0d stamp valid %0d, majority %0d, confirmed %0d, a lane stored %0d, a lane unmeasured %0d, cleared %0d",
                    k, status_stamp_valid, majority, confirmed, any_seen, unmeasured, frame_cleared));
    if (majority && !confirmed && !frame_cleared) unconfirmed_frames++;
    if (majority && confirmed && any_seen && unmeasured && !frame_cleared) unmeasured_frames++;
    if (!majority || !confirmed || !any_seen || unmeasured || frame_cleared) return;
    stamped_frames++;

    // Lanes on another bunch counter leave the stamp where the frame before
    // without them put it, because no stored latency changes in between
    offset = (int'(status_stamp) - bunch_of(k) + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
    if (bunch_wrong == '0) begin
      clean_offset = offset;
    end else if (clean_offset >= 0) begin
      check(offset == clean_offset, $sformatf("frame %0d with lanes %h on another bunch counter stamped %0d after its counter, the frame before without them %0d",
                                              k, bunch_wrong, offset, clean_offset));
      same_stamps++;
    end
    if (stamp_own && seen_lane[stamp_lane]) replaced_frames++;
    else if (stamp_own)                     joined_frames++;
    // A new latest lane or a replaced latency may take the other side of a crossing edge
    if (stamp_lane != guard_lane || stamp_own) guard_offset = 99;
    guard_lane = stamp_own ? -1 : stamp_lane;
    crossing_at(latest, expected, bits_in);
    expected = (expected + frame_shift + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
    if (bits_in > guard_bits && bits_in < 12.0 - guard_bits) begin
      check(status_stamp == 12'(expected), $sformatf("frame %0d stamp %0d, arrival of lane %0d in crossing %0d (%0.2f bits in)",
                                                     k, status_stamp, stamp_lane, expected, bits_in));
      stamps_exact++;
    end else begin
      offset = (int'(status_stamp) - expected + ORBIT_CROSSINGS + 1) % ORBIT_CROSSINGS - 1;
      check(offset >= -1 && offset <= 1, $sformatf("frame %0d stamp %0d near crossing %0d (%0.2f bits in)", k, status_stamp, expected, bits_in));
      check(guard_offset == 99 || offset == guard_offset, $sformatf("frame %0d stamp stays on the same side of the crossing edge", k));
      guard_offset = offset;
      stamps_guarded++;
    end
    if (verbose) $display("  frame %0d stamp %0d expected %0d (%0.2f bits in)", k, status_stamp, expected, bits_in);
  endtask

  // Lanes lost, down or retraining lately may be in error
  initial for (int i = 0; i < LANES; i++) last_disturbed[i] = 0.0;

  always @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++)
      if (lost[i] || stop[i] || hidden[i] || !lane_up[i] || core_rst) last_disturbed[i] = $realtime;
  end

  function automatic bit disturbed(input int lane);
    return $realtime - last_disturbed[lane] < disturb_hold;
  endfunction

  // Wait for every lane and both transfers, with a time limit
  task automatic wait_for_links(input real limit_us, input string what);
    real t0;
    t0 = $realtime;
    while (!(lane_up == '1 && done_l && done_r) && $realtime - t0 < limit_us * 1.0e6) @(posedge core_clk);
    check(lane_up == '1 && done_l && done_r, $sformatf("%s: every lane up and both transfers done", what));
    $display("%s after %0.1f us (lanes up %h)", what, ($realtime - t0) / 1.0e6, lane_up);
  endtask

  // Read every lane's status word, check it against the receiver and print it
  task automatic show_lanes();
    logic [31:0] data, window;
    bit          error;
    for (int i = 0; i < LANES; i++) begin
      reg_access(i / 16, 0, 16'h4010 + 16'((i / 16) * 256 + (i % 16) * 4), 32'd0, data, error);
      check(!error && data[6:0] == receiver_tap[i] && data[27:24] == receiver_slip[i] && data[30:28] == receiver_state[i],
            $sformatf("lane %0d status register matches the receiver", i));
      reg_access(i / 16, 0, 16'h4052 + 16'((i / 16) * 256 + (i % 16) * 4), 32'd0, window, error);
      check(!error && window[7:0] == 8'(data[22:16] - data[14:8]) + 8'd1 && window[14:8] == receiver_tap[i] &&
            window[19:16] == receiver_slip[i], $sformatf("lane %0d window register matches the status", i));
      if (verbose)
        $display("  lane %0d: state %0d slip %0d window %0d to %0d tap %0d, cable %0.0f ps (%0.2f UI)", i, data[30:28],
                 data[27:24], data[14:8], data[22:16], data[6:0], cable[i],
                 (cable[i] + fe_origin) / UI - $floor((cable[i] + fe_origin) / UI));
    end
  endtask

  // Read the monitor words of every lane
  int retrains [LANES];
  int missed [LANES];

  task automatic read_monitors();
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < LANES; i++) begin
      reg_access(i / 16, 0, 16'h4050 + 16'((i / 16) * 256 + (i % 16) * 4), 32'd0, data, error);
      check(!error, $sformatf("lane %0d retrain count reads", i));
      retrains[i] = data;
      reg_access(i / 16, 0, 16'h4051 + 16'((i / 16) * 256 + (i % 16) * 4), 32'd0, data, error);
      check(!error, $sformatf("lane %0d missed frame count reads", i));
      missed[i] = data;
    end
  endtask

  // Whether a lane is surely inside (1) or outside (0) a frame at time t, or too close to tell (-1)
  function automatic int frame_at(input int lane, input real t);
    real header_end, frame_end, margin;
    margin = 150000.0;
    for (int k = 0; k < 4095; k++) begin
      header_end = fe_origin + (frame_start[k] * 12 + 12) * UI;
      header_end = header_end + lane_delay(lane, header_end);
      frame_end  = crc_end(k, lane);
      if (t < header_end - margin) return 0;
      if (t < header_end + margin) return -1;
      if (t < frame_end - margin) return 1;
      if (t < frame_end + margin) return -1;
    end
    return -1;
  endfunction

  // Wait until the side's reset tree has released its registers, two sclk
  // edges after sclk_rst, so that the next access falls in their first cycle
  task automatic wait_side_tree(input int side);
    if (side == 0) repeat (2) @(posedge sclk_l);
    else           repeat (2) @(posedge sclk_r);
    #1;
  endtask

  task automatic configure_side(input int bus);
    logic [31:0] data;
    bit          error;
    reg_access(bus, 1, 16'h4002 + 16'(bus * 256), 32'd2, data, error);
    reg_access(bus, 1, 16'h4003 + 16'(bus * 256), 32'd8, data, error);
  endtask

  // Read the stored latency of every lane, with its valid bit, and note the
  // lanes read after the sweep of a new frame could commit theirs
  task automatic read_latencies(output logic [20:0] latencies [LANES], output logic [LANES-1:0] late);
    logic [31:0] data;
    bit          error;
    late = '0;
    for (int i = 0; i < LANES; i++) begin
      reg_access(2, 0, 16'h5020 + 16'(i), 32'd0, data, error);
      check(!error, $sformatf("lane %0d latency reads", i));
      latencies[i] = data[20:0];
      late[i] = swept[i];
    end
  endtask

  typedef logic [20:0] latency_list_t [LANES];

  // Compare the stored latencies of the given lanes with the true arrival of
  // the last frame, measured against a counter the given crossings off
  task automatic check_values(input latency_list_t latencies, input logic [LANES-1:0] lanes, input int shift,
                              input string what);
    int          crossing, k;
    real         bits_in, truth, measured, difference, worst;
    worst = 0.0;
    k = last_frame;
    for (int i = 0; i < LANES; i++) begin
      if (!lanes[i]) continue;
      crossing_at(crc_end(k, i), crossing, bits_in);
      truth = ((crossing - bunch_of(k) - shift + 2 * ORBIT_CROSSINGS) % ORBIT_CROSSINGS) * 12.0 + bits_in;
      measured = latencies[i][19:0] / 16.0;
      difference = measured - truth;
      if (difference > ORBIT_CROSSINGS * 6.0) difference = difference - ORBIT_CROSSINGS * 12.0;
      if (difference < -ORBIT_CROSSINGS * 6.0) difference = difference + ORBIT_CROSSINGS * 12.0;
      if (verbose) $display("  lane %0d latency %0.2f bits, true %0.2f, error %0.2f", i, measured, truth, difference);
      check(latencies[i][20] && difference < latency_tolerance && difference > -latency_tolerance,
            $sformatf("%s: lane %0d latency %0.2f bits against %0.2f", what, i, measured, truth));
      if (difference > worst) worst = difference;
      if (-difference > worst) worst = -difference;
    end
    $display("%s: worst latency error %0.2f bits", what, worst);
  endtask

  // Compare every stored lane latency with the true arrival of the last frame
  task automatic check_latencies(input string what);
    latency_list_t    latencies;
    logic [LANES-1:0] late;
    read_latencies(latencies, late);
    check_values(latencies, '1, 0, what);
  endtask


  task automatic run_frames(input int count);
    int target;
    target = frames_delivered + count;
    while (frames_delivered < target) @(posedge core_clk);
  endtask

  // Reset one domain in mid-traffic and access it in its first cycle
  task automatic sclk_reset_alone();
    logic [31:0] data;
    bit          error;
    @(posedge core_clk);
    repeat (1000) @(posedge core_clk);
    #(1234);
    sclk_r_rst = 1;
    last_frame = -1;
    #(2.0e6);
    @(posedge sclk_r) #1 sclk_r_rst = 0;
    wait_side_tree(1);
    reg_access(1, 0, 16'h4102, 32'd0, data, error);
    check(!error && data == 32'd2, $sformatf("first right access after reset reads %0d frames per tap", data));

    // Expect the scan settings as written before the reset, and write nothing
    reg_access(1, 0, 16'h4103, 32'd0, data, error);
    check(!error && data == 32'd8, $sformatf("scan step after the right reset reads %0d", data));
    reg_access(1, 0, 16'h4100, 32'd0, data, error);
    check(!error && data == 32'hFFFF, $sformatf("lane enable after the right reset reads %04h", data));
  endtask

  logic [31:0] window_setting = 32'd12;

  // Forget the stored latencies of the model, their run and the stamp offset
  task automatic forget_latencies();
    for (int i = 0; i < LANES; i++) seen_lane[i] = 0;
    established = 0;
    unconfirmed_run = 0;
    guard_offset = 99;
    clean_offset = -1;
  endtask

  task automatic core_reset_alone();
    logic [31:0] data;
    bit          error;
    repeat (700) @(posedge core_clk);
    #(777);
    core_rst = 1;
    last_frame = -1;
    forget_latencies();
    #(500000);
    @(posedge core_clk) #1 core_rst = 0;
    reg_access(2, 0, 16'h5000, 32'd0, data, error);
    check(!error && data == window_setting, $sformatf("first deskew access after reset reads %0d", data));
  endtask

  task automatic bx_reset_alone();
    repeat (900) @(posedge core_clk);
    #(321);
    bx_rst = 1;
    latency_clear = 1;
    last_frame = -1;
    forget_latencies();
    #(1.0e6);
    @(posedge bx_clk) #1 bx_rst = 0;
    bx_reference_time = -1.0;
    repeat (3) @(posedge core_clk);
    #1 latency_clear = 0;
  endtask

  task automatic wait_slot(input int number);
    do begin
      @(posedge core_clk);
      #2;
    end while (!(slot_valid && slot == 7'(number)));
  endtask

  // Stop the FIFO writes of one or two lanes at the given slots of one frame,
  // and let them write again after its slot 67
  task automatic stall_lanes(input int lane_a, input int slot_a, input int lane_b, input int slot_b);
    logic [LANES-1:0] stopped;
    wait_slot(0);
    stalling = 1;
    stopped = '0;
    wait_slot(slot_a);
    stop[lane_a] = 1;
    stopped[lane_a] = 1'b1;
    if (lane_b >= 0) begin
      wait_slot(slot_b);
      stop[lane_b] = 1;
      stopped[lane_b] = 1'b1;
    end
    wait_slot(SLOT_CRC);
    check(status_lane_error == stopped, $sformatf("stopped lanes %h leave the frame, lanes in error %h", stopped, status_lane_error));
    stalling = 0;
    stop[lane_a] = 0;
    if (lane_b >= 0) stop[lane_b] = 0;
  endtask

  // Hide one FIFO from the deskew from the read of the slot before the given
  // one, as a lane that stops delivering but keeps its words
  task automatic hide_lane(input int lane, input int slot_number, input int cycles);
    do begin
      @(posedge core_clk);
      #2;
    end while (!(deskew.issue && int'(deskew.next_slot) == slot_number - 1));
    @(posedge core_clk);
    #2 hidden[lane] = 1;
    repeat (cycles) @(posedge core_clk);
    #2 hidden[lane] = 0;
  endtask

  // Hold up to three lanes in the frame that starts as the given one, each
  // from its own slot for its own number of cycles, whether or not the one
  // before has ended. A lane number below 0 holds no lane.
  typedef int hold_list_t [3];

  task automatic hold_lanes(input int frame, input hold_list_t lanes, input hold_list_t slots, input hold_list_t cycles);
    logic [LANES-1:0] held_lanes;
    int               target;
    while (frames_started < frame) @(posedge core_clk);
    target = frames_delivered + 1;
    stalling = 1;
    held_lanes = '0;
    for (int i = 0; i < 3; i++) if (lanes[i] >= 0) held_lanes[lanes[i]] = 1'b1;
    fork
      if (lanes[0] >= 0) hide_lane(lanes[0], slots[0], cycles[0]);
      if (lanes[1] >= 0) hide_lane(lanes[1], slots[1], cycles[1]);
      if (lanes[2] >= 0) hide_lane(lanes[2], slots[2], cycles[2]);
    join
    while (frames_delivered < target) @(posedge core_clk);
    check((status_lane_error & ~bunch_wrong) == held_lanes,
          $sformatf("held lanes %h leave the frame, lanes in error %h", held_lanes, status_lane_error));
    stalling = 0;
  endtask

  // First frame whose header has not yet left the front end
  function automatic int next_frame();
    int k;
    k = 0;
    while (fe_origin + frame_start[k] * 12.0 * UI < $realtime + 2.0 * BX_PERIOD) k++;
    return k;
  endfunction

  typedef logic [11:0] error_list_t [LANES];

  function automatic error_list_t no_errors();
    error_list_t errors;
    for (int i = 0; i < LANES; i++) errors[i] = 12'd0;
    return errors;
  endfunction

  task automatic wait_checked(input int k);
    while (last_frame < k) @(posedge core_clk);
  endtask

  // Send the bunch counter errors of the list in the given number of frames
  // from the next one. Every frame must keep its majority and the stamp that
  // it would have without the errors, and flag exactly the given lanes.
  task automatic send_minority(input error_list_t errors, input int count, input logic [LANES-1:0] flagged,
                               input string what);
    int first, minority_before, same_before;
    first = next_frame();
    for (int k = first; k < first + count; k++)
      for (int i = 0; i < LANES; i++) bunch_error[k][i] = errors[i];
    wait_checked(first - 1);
    minority_before = minority_frames;
    same_before = same_stamps;
    wait_checked(first + count - 1);
    for (int k = first; k < first + count; k++)
      check(lane_error_of[k] == flagged && stamp_valid_of[k],
            $sformatf("%s: frame %0d flags lanes %h, expected %h, stamp valid %0d", what, k, lane_error_of[k], flagged,
                      stamp_valid_of[k]));
    check(minority_frames - minority_before == count && same_stamps - same_before == count,
          $sformatf("%s: %0d of %0d frames with a majority and a lane on another counter, %0d stamped as without it",
                    what, minority_frames - minority_before, count, same_stamps - same_before));
  endtask

  // Only the lane that was lost may have lost alignment on the left side
  task automatic check_losses();
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < 16; i++) begin
      reg_access(0, 0, 16'h4013 + 16'(i * 4), 32'd0, data, error);
      if (data != 0) $display("  lane %0d lost alignment %0d times", i, data);
      check(data == 0 || i == 5, $sformatf("lane %0d lost alignment %0d times without a cause", i, data));
    end
  endtask

  real t_start;
  real earliest;

  // Lane 31 joins the given number of crossings after the others without a
  // stored latency, by the three routes: it trains last, its first frame
  // after a core reset has a CRC error, or its side's transfer finishes
  // later after a bx reset. Each route must give a frame stamped by lane 31
  // in the frame that measured it.
  // Lose a lane in the idle words after one of its frames, so that it never
  // delivers a frame of random words
  task automatic lose_lane(input int lane);
    int k;
    k = 0;
    while (crc_end(k, lane) + 20000.0 < $realtime) k++;
    #(crc_end(k, lane) + 20000.0 - $realtime);
    lost[lane] = 1;
  endtask

  task automatic join_routes(input real crossings);
    int joined_before, unmeasured_before, first;

    $display("lane 31 trains last, %0.0f crossings after the others", crossings);
    joined_before = joined_frames;
    lose_lane(31);
    run_frames(2);
    core_reset_alone();
    cable[31] = earliest + crossings * BX_PERIOD - 200.0;
    run_frames(3);
    lost[31] = 0;
    wait_for_links(200.0, "lane 31 trained");
    run_frames(3);
    check(joined_frames > joined_before, $sformatf("lane 31 %0.0f crossings late sets the stamp of its first frame after training", crossings));

    // Give lane 31 a CRC error in every frame up to the first whose header
    // reaches it after the core reset
    $display("lane 31 has a CRC error in the first frame after a core reset");
    joined_before = joined_frames;
    first = 0;
    while (header_end(first, 31) < $realtime) first++;
    crc_lane = 31;
    crc_first = first;
    crc_last = 4095;
    core_reset_alone();
    while (header_end(first, 31) < $realtime) first++;
    crc_last = first;
    run_frames(4);
    check(joined_frames > joined_before, $sformatf("lane 31 %0.0f crossings late after its CRC error sets the stamp", crossings));

    $display("the right transfer finishes two frames after the left one after a bx reset");
    joined_before = joined_frames;
    unmeasured_before = unmeasured_frames;
    right_strobes_held = 1;
    bx_reset_alone();
    #(2.5 * 72.0 * BX_PERIOD);
    right_strobes_held = 0;
    wait_for_links(50.0, "right transfer done");
    run_frames(4);
    check(unmeasured_frames > unmeasured_before, "a frame with the right lanes read before their transfer is done is unstamped");
    check(joined_frames > joined_before, $sformatf("lane 31 %0.0f crossings late sets the stamp once its transfer is done", crossings));
  endtask

  // Lowest bit that is set, or clear, in a bunch counter
  function automatic logic [11:0] lowest_one(input logic [11:0] value);
    return value & (~value + 12'd1);
  endfunction

  function automatic logic [11:0] lowest_zero(input logic [11:0] value);
    return lowest_one(~value);
  endfunction

  // Lanes on other bunch counters: minorities, which leave the frame its
  // counter and its stamp, and splits without a majority, which leave the
  // frame unstamped and the stored latencies as they were
  task automatic bunch_steps();
    error_list_t      errors;
    logic [20:0]      stored_before [LANES], stored_after [LANES];
    logic [LANES-1:0] changed, late;
    logic [11:0]      value;
    int               first, no_majority_before;
    logic [31:0]      data;
    bit               error;

    $display("lane 0 on another bunch counter for three frames");
    errors = no_errors();
    errors[0] = 12'h002;
    send_minority(errors, 3, 32'h0000_0001, "lane 0 on another counter");

    $display("lanes 0 to 2 on one other bunch counter, lanes 5, 20 and 31 on three more");
    errors = no_errors();
    for (int i = 0; i < 3; i++) errors[i] = 12'h004;
    errors[5] = 12'h008;
    errors[20] = 12'h001;
    errors[31] = 12'h800;
    send_minority(errors, 1, 32'h8010_0027, "six lanes on four other counters");

    $display("lanes 0 to 14 on one other bunch counter");
    errors = no_errors();
    for (int i = 0; i < 15; i++) errors[i] = 12'h004;
    send_minority(errors, 1, 32'h0000_7FFF, "fifteen lanes on one other counter");

    $display("lanes 0 to 7 and lanes 8 to 14 on two other bunch counters");
    errors = no_errors();
    for (int i = 0; i < 15; i++) errors[i] = (i < 8) ? 12'h004 : 12'h006;
    send_minority(errors, 1, 32'h0000_7FFF, "fifteen lanes on two other counters");

    // Compare the read of slot 2 in frames with and without a lane on another
    // counter, alternately
    $display("lane 0 on another bunch counter in every second frame");
    first = next_frame();
    for (int k = first; k < first + 6; k += 2) bunch_error[k][0] = 12'h002;
    wait_checked(first - 1);
    clear_waits(1);
    wait_checked(first + 5);
    $display("slot 2 read %0d to %0d cycles after slot 1 in %0d frames without a lane on another counter, %0d to %0d in %0d with one",
             wait_least[1][0], wait_most[1][0], wait_frames[1][0], wait_least[1][1], wait_most[1][1], wait_frames[1][1]);
    check(wait_frames[1][0] == 3 && wait_frames[1][1] == 3 && wait_least[1][0] == wait_least[1][1] &&
          wait_most[1][0] == wait_most[1][1], "slot 2 is read as early whatever the lanes carry");

    // Split the lanes without a majority in four frames: 16 to 16 with the
    // bits forming the wrong half's counter, 16 to 16 with the bits forming
    // the right counter, 10, 12 and 10 with the bits forming the counter of
    // the 12, and 11, 11 and 10 with the bits forming a counter that no lane
    // carries
    $display("frames without a majority for their bunch counter");
    read_latencies(stored_before, late);
    first = next_frame();
    while (bunch_of(first) == 0) first++;
    value = 12'(bunch_of(first));
    for (int i = 0; i < 16; i++) bunch_error[first][i] = lowest_one(value);
    value = 12'(bunch_of(first + 1));
    for (int i = 16; i < 32; i++) bunch_error[first + 1][i] = lowest_zero(value);
    for (int i = 0; i < 32; i++) bunch_error[first + 2][i] = (i < 10) ? 12'h014 : (i < 22) ? 12'h004 : 12'h000;
    for (int i = 0; i < 32; i++) bunch_error[first + 3][i] = (i < 11) ? 12'h003 : (i < 22) ? 12'h005 : 12'h006;
    wait_checked(first - 1);
    no_majority_before = no_majority_frames;
    wait_checked(first + 4);
    check(no_majority_frames - no_majority_before == 4, $sformatf("%0d of 4 frames without a majority",
                                                                 no_majority_frames - no_majority_before));
    check(lane_error_of[first] == 32'hFFFF_0000 && lane_error_of[first + 1] == 32'hFFFF_0000 &&
          lane_error_of[first + 2] == 32'hFFC0_03FF && lane_error_of[first + 3] == 32'hFFFF_FFFF,
          $sformatf("lanes flagged without a majority %h %h %h %h", lane_error_of[first], lane_error_of[first + 1],
                    lane_error_of[first + 2], lane_error_of[first + 3]));
    check(!stamp_valid_of[first] && !stamp_valid_of[first + 1] && !stamp_valid_of[first + 2] && !stamp_valid_of[first + 3],
          "no frame without a majority is stamped");
    check(stamp_valid_of[first + 4], "the frame after them is stamped");
    read_latencies(stored_after, late);
    changed = '0;
    for (int i = 0; i < LANES; i++) changed[i] = stored_after[i] != stored_before[i];
    check(changed == '0, $sformatf("lanes %h changed their stored latency in frames without a majority", changed));
    check_latencies("after the frames without a majority");

    $display("lane 0 disabled and lane 1 on another bunch counter");
    reg_access(0, 1, 16'h4000, 32'hFFFE, data, error);
    check(!error, "lane 0 disabled");
    while (lane_up[0]) @(posedge core_clk);
    run_frames(2);
    errors = no_errors();
    errors[1] = 12'h006;
    send_minority(errors, 3, 32'h0000_0003, "lane 1 on another counter without lane 0");
    reg_access(0, 1, 16'h4000, 32'hFFFF, data, error);
    check(!error, "lane 0 enabled");
    wait_for_links(200.0, "lane 0 retrained");
    run_frames(3);
    check_latencies("after lane 0 retrained");
  endtask

  // Read the stored latencies once frame k has left the deskew. The sweep of
  // the next frame commits the measurements of frame k lane by lane, so each
  // lane must be read before the sweep reaches it.
  task automatic read_after(input int k, output latency_list_t latencies);
    logic [LANES-1:0] late;
    wait_checked(k);
    check(last_frame == k, $sformatf("the latencies after frame %0d are read before frame %0d", k, last_frame));
    read_latencies(latencies, late);
    check(late == '0, $sformatf("the latencies after frame %0d of lanes %h are read before the next sweep commits them", k,
                                late));
  endtask

  function automatic logic [LANES-1:0] lanes_changed(input latency_list_t previous, input latency_list_t current);
    logic [LANES-1:0] changed;
    for (int i = 0; i < LANES; i++) changed[i] = current[i] != previous[i];
    return changed;
  endfunction

  function automatic logic [LANES-1:0] lanes_stored(input latency_list_t latencies);
    logic [LANES-1:0] stored;
    for (int i = 0; i < LANES; i++) stored[i] = latencies[i][20];
    return stored;
  endfunction

  function automatic int stamp_offset(input int k);
    return (int'(stamp_of[k]) - bunch_of(k) + ORBIT_CROSSINGS) % ORBIT_CROSSINGS;
  endfunction

  // Expect a frame unstamped, or stamped the given number of crossings after
  // its own bunch counter
  task automatic expect_stamp(input int k, input bit stamped, input int offset, input string what);
    if (stamped)
      check(stamp_valid_of[k] && stamp_offset(k) == offset,
            $sformatf("%s: frame %0d stamp valid %0d, %0d crossings after its counter, expected %0d", what, k,
                      stamp_valid_of[k], stamp_offset(k), offset));
    else
      check(!stamp_valid_of[k], $sformatf("%s: frame %0d must be unstamped", what, k));
  endtask

  // Expect the stored latencies after frame k unchanged from an earlier read
  task automatic expect_kept(input int k, input latency_list_t previous, input string what);
    latency_list_t    current;
    logic [LANES-1:0] changed;
    read_after(k, current);
    changed = lanes_changed(previous, current);
    check(changed == '0, $sformatf("%s: lanes %h changed their stored latency after frame %0d", what, changed, k));
  endtask

  // Expect exactly the given lanes to have a stored latency after frame k
  task automatic expect_stored(input int k, input logic [LANES-1:0] lanes, output latency_list_t current, input string what);
    read_after(k, current);
    check(lanes_stored(current) == lanes, $sformatf("%s: lanes %h have a stored latency after frame %0d, expected %h", what,
                                                  lanes_stored(current), k, lanes));
  endtask

  task automatic clear_latencies();
    logic [31:0] data;
    bit          error;
    reg_access(2, 1, 16'h5003, 32'd1, data, error);
    check(!error, "the latency clear is written");
    // Flag the frame being read, which the write leaves unstamped. Between
    // frames the next slot 0 takes the flag back.
    frame_cleared = 1;
    forget_latencies();
  endtask

  task automatic enable_lanes(input logic [LANES-1:0] lanes);
    logic [31:0] data;
    bit          error;
    reg_access(0, 1, 16'h4000, 32'(lanes[15:0]), data, error);
    check(!error, $sformatf("left lane enable %04h written", lanes[15:0]));
    reg_access(1, 1, 16'h4100, 32'(lanes[31:16]), data, error);
    check(!error, $sformatf("right lane enable %04h written", lanes[31:16]));
  endtask

  // Wait until exactly the given lanes are up. With none up, no frame is
  // delivered, so the frame order starts again.
  task automatic wait_lanes(input logic [LANES-1:0] lanes, input string what);
    real t0;
    t0 = $realtime;
    while (lane_up != lanes && $realtime - t0 < 200.0e6) @(posedge core_clk);
    check(lane_up == lanes, $sformatf("%s: lanes up %h, expected %h", what, lane_up, lanes));
    $display("%s after %0.1f us (lanes up %h)", what, ($realtime - t0) / 1.0e6, lane_up);
    if (lanes == '0) begin
      repeat (300) @(posedge core_clk);
      last_frame = -1;
    end
  endtask

  // First frame delivered from now on, once it has been checked
  task automatic next_delivered(output int k);
    int target;
    target = frames_delivered + 1;
    while (frames_delivered < target) @(posedge core_clk);
    k = last_frame;
  endtask

  // Confirmation of the bunch counter by the stored latencies: frames whose
  // counter no stored latency confirms are unstamped, keep nothing in the
  // first three frames of a run once the latencies are established, and
  // replace them all at the fourth and before that. Lane 5 is the latest
  // lane and sets the stamp.
  localparam int ALONE = 5, NEWCOMER = 21;

  // First frame of the next orbit, whose counter and that of the frames
  // just after it can be sent as the same counter plus 3564
  function automatic int orbit_start();
    int k;
    k = next_frame() + 1;
    while (bunch_of(k) > bunch_of(k - 1)) k++;
    return k;
  endfunction

  // Send counters beyond the orbit on the given lanes from the next orbit:
  // 4095, the frame's own counter plus 3564, and 3564, each followed by a
  // clean frame. Each such frame has no majority and must be unstamped, keep
  // the latency registers and flag only the lanes not given.
  task automatic send_beyond_orbit(input logic [LANES-1:0] lanes, input int right, input string what);
    latency_list_t previous;
    logic [11:0]   beyond [3];
    int            first, k, no_majority_before;
    first = orbit_start();
    beyond[0] = 12'd4095;
    beyond[1] = 12'(bunch_of(first + 2) + ORBIT_CROSSINGS);
    beyond[2] = 12'(ORBIT_CROSSINGS);
    check(bunch_of(first + 2) + ORBIT_CROSSINGS < 4096, $sformatf("%s: counter %0d of frame %0d fits 12 bits beyond the orbit",
                                                                  what, bunch_of(first + 2), first + 2));
    for (int n = 0; n < 3; n++)
      for (int i = 0; i < LANES; i++) if (lanes[i]) bunch_error[first + 2 * n][i] = 12'(bunch_of(first + 2 * n)) ^ beyond[n];
    read_after(first - 1, previous);
    no_majority_before = no_majority_frames;
    for (int n = 0; n < 3; n++) begin
      k = first + 2 * n;
      expect_kept(k, previous, $sformatf("%s on counter %0d beyond the orbit", what, beyond[n]));
      expect_stamp(k, 0, right, $sformatf("%s on counter %0d beyond the orbit", what, beyond[n]));
      check(lane_error_of[k] == ~lanes, $sformatf("%s on counter %0d beyond the orbit: frame %0d flags lanes %h, expected %h",
                                                  what, beyond[n], k, lane_error_of[k], ~lanes));
      expect_kept(k + 1, previous, $sformatf("%s, the clean frame after counter %0d", what, beyond[n]));
      expect_stamp(k + 1, 1, right, $sformatf("%s, the clean frame after counter %0d", what, beyond[n]));
    end
    check(no_majority_frames - no_majority_before == 3, $sformatf("%s: %0d of 3 frames beyond the orbit without a majority",
                                                                  what, no_majority_frames - no_majority_before));
  endtask

  task automatic confirm_steps();
    latency_list_t    previous, current, established_read;
    logic [LANES-1:0] others, late;
    int               first, right, delivered_before, crossing;
    real              bits_in;

    $display("every lane on one wrong bunch counter, 1 crossing ahead and then 32 behind");
    right = clean_offset;
    check(right >= 0, "a clean frame is stamped before the wrong counters");
    first = next_frame();
    for (int i = 0; i < LANES; i++) begin
      bunch_error[first][i] = shifted_error(first, 1);
      bunch_error[first + 2][i] = shifted_error(first + 2, -32);
    end
    read_after(first - 1, previous);
    for (int k = first; k < first + 4; k++) begin
      expect_kept(k, previous, "every lane on one wrong counter");
      expect_stamp(k, (k - first) % 2 == 1, right, "every lane on one wrong counter");
    end

    $display("every lane on one counter beyond the orbit: 4095, its own plus 3564, and 3564");
    send_beyond_orbit('1, right, "every lane");

    // Lane 21 stays disabled until it is to come up alone without a stored
    // latency
    $display("lane %0d disabled", NEWCOMER);
    lanes_disabled = 1;
    others = '1;
    others[NEWCOMER] = 1'b0;
    enable_lanes(others);
    wait_lanes(others, "lane 21 down");
    run_frames(2);

    $display("a latency clear, then every counter 5 crossings ahead in the first frame");
    first = next_frame() + 1;
    for (int i = 0; i < LANES; i++) bunch_error[first][i] = shifted_error(first, 5);
    wait_checked(first - 1);
    clear_latencies();
    expect_stored(first, '0, current, "a wrong first frame after a clear");
    expect_stamp(first, 0, right, "a wrong first frame after a clear");
    expect_stored(first + 1, '0, current, "a clean frame against the wrong latencies");
    expect_stamp(first + 1, 0, right, "a clean frame against the wrong latencies");
    expect_stored(first + 2, others, established_read, "a clean frame that confirms the latencies of the one before");
    check_values(established_read, others, 0, "after a wrong first frame after a clear");
    expect_stamp(first + 2, 1, right, "a clean frame that confirms the latencies of the one before");
    expect_kept(first + 3, established_read, "the frame after the confirmed one");
    expect_stamp(first + 3, 1, right, "the frame after the confirmed one");

    // Two wrong frames establish latencies 5 crossings short, which confirm
    // the second of them. The clean frames after them are a run of
    // unconfirmed frames whose fourth replaces the latencies.
    $display("a latency clear, then every counter 5 crossings ahead in the first two frames");
    first = next_frame() + 1;
    for (int i = 0; i < LANES; i++) begin
      bunch_error[first][i] = shifted_error(first, 5);
      bunch_error[first + 1][i] = shifted_error(first + 1, 5);
    end
    wait_checked(first - 1);
    clear_latencies();
    expect_stored(first, '0, current, "the first of two wrong frames");
    expect_stamp(first, 0, right, "the first of two wrong frames");
    expect_stored(first + 1, others, established_read, "the second of two wrong frames");
    check_values(established_read, others, 5, "after two wrong frames");
    expect_stamp(first + 1, 1, right, "the second of two wrong frames");
    for (int k = first + 2; k < first + 5; k++) begin
      expect_kept(k, established_read, "a clean frame after two wrong frames");
      expect_stamp(k, 0, right, "a clean frame after two wrong frames");
    end
    expect_stored(first + 5, '0, current, "the fourth clean frame after two wrong frames");
    expect_stamp(first + 5, 0, right, "the fourth clean frame after two wrong frames");
    expect_stored(first + 6, others, established_read, "the fifth clean frame after two wrong frames");
    check_values(established_read, others, 0, "after the fourth clean frame");
    expect_stamp(first + 6, 1, right, "the fifth clean frame after two wrong frames");
    expect_kept(first + 7, established_read, "the sixth clean frame after two wrong frames");
    expect_stamp(first + 7, 1, right, "the sixth clean frame after two wrong frames");

    $display("lane %0d alone, its counter 5 crossings ahead and behind, with a bit error, and with a CRC error", ALONE);
    enable_lanes(LANES'(1) << ALONE);
    wait_lanes(LANES'(1) << ALONE, "lane 5 alone");
    run_frames(2);
    first = next_frame();
    while (bunch_of(first + 4) == 0) first++;
    bunch_error[first][ALONE] = shifted_error(first, 5);
    bunch_error[first + 2][ALONE] = shifted_error(first + 2, -5);
    bunch_flip[first + 4][ALONE] = lowest_one(12'(bunch_of(first + 4)));
    crc_lane = ALONE;
    crc_first = first + 6;
    crc_last = first + 6;
    read_after(first - 1, previous);
    check(lanes_stored(previous) == others, $sformatf("lanes %h have a stored latency before lane 5 is alone",
                                                    lanes_stored(previous)));
    for (int k = first; k < first + 8; k++) begin
      expect_kept(k, previous, "lane 5 alone");
      expect_stamp(k, k - first > 4 || (k - first) % 2 == 1, right, "lane 5 alone");
    end
    crc_lane = -1;
    check(lane_error_of[first + 4] == '1 && lane_error_of[first + 6] == '1,
          $sformatf("lane 5 with a bit error in its counter flags lanes %h, with a CRC error %h", lane_error_of[first + 4],
                    lane_error_of[first + 6]));

    $display("lane %0d alone on a counter beyond the orbit: 4095, its own plus 3564, and 3564", ALONE);
    send_beyond_orbit(LANES'(1) << ALONE, right, "lane 5 alone");

    // Move lane 5 4 bits earlier, which puts its last word into the crossing
    // before, and retrain it alone. Its counter is 1 crossing behind until
    // the first frame after it is up, which moves its latency by 8 bits in
    // all, more than half a crossing and less than a whole one.
    $display("lane %0d alone after a retrain 4 bits earlier, its counter 1 crossing behind in its first frames", ALONE);
    enable_lanes('0);
    wait_lanes('0, "lane 5 down");
    read_latencies(previous, late);
    cable[ALONE] = cable[ALONE] - 4.0 * UI;
    first = next_frame();
    for (int k = first; k < first + 80; k++) bunch_error[k][ALONE] = shifted_error(k, -1);
    enable_lanes(LANES'(1) << ALONE);
    wait_lanes(LANES'(1) << ALONE, "lane 5 trained alone");
    check(next_frame() < first + 79, "lane 5 comes up within the frames with its counter behind");
    first = next_frame();
    for (int k = first + 1; k < first + 80; k++) bunch_error[k][ALONE] = 12'd0;
    expect_kept(first, previous, "lane 5 alone 4 bits earlier, its counter 1 crossing behind");
    expect_stamp(first, 0, right, "lane 5 alone 4 bits earlier, its counter 1 crossing behind");
    expect_kept(first + 1, previous, "lane 5 alone 4 bits earlier");
    expect_stamp(first + 1, 1, right - 1, "lane 5 alone 4 bits earlier");
    expect_stored(first + 2, others, current, "lane 5 alone 4 bits earlier");
    check(lanes_changed(previous, current) == LANES'(1) << ALONE,
          $sformatf("lanes %h changed their stored latency after the first clean frame of lane 5",
                    lanes_changed(previous, current)));
    check_values(current, LANES'(1) << ALONE, 0, "lane 5 alone 4 bits earlier");
    expect_stamp(first + 2, 1, right - 1, "lane 5 alone 4 bits earlier");
    expect_kept(first + 3, current, "lane 5 alone 4 bits earlier");
    expect_stamp(first + 3, 1, right - 1, "lane 5 alone 4 bits earlier");

    // Lane 21 alone confirms nothing, so its frames are a run whose fourth
    // replaces the stored latencies with its own alone
    $display("lane %0d alone without a stored latency", NEWCOMER);
    enable_lanes(LANES'(1) << NEWCOMER);
    wait_lanes('0, "lane 5 down");
    read_latencies(previous, late);
    delivered_before = frames_delivered;
    wait_lanes(LANES'(1) << NEWCOMER, "lane 21 trained alone");
    next_delivered(first);
    check(frames_delivered == delivered_before + 1, $sformatf("frame %0d is the first frame of lane 21 alone, %0d were delivered",
                                                              first, frames_delivered - delivered_before));
    read_after(first, current);
    check(lanes_changed(previous, current) == '0, $sformatf("lanes %h changed their stored latency in the first frame of lane 21",
                                                         lanes_changed(previous, current)));
    expect_stamp(first, 0, right, "lane 21 alone");
    for (int k = first + 1; k < first + 3; k++) begin
      expect_kept(k, previous, "lane 21 alone");
      expect_stamp(k, 0, right, "lane 21 alone");
    end
    expect_stored(first + 3, '0, current, "lane 21 alone, its fourth frame");
    expect_stamp(first + 3, 0, right, "lane 21 alone, its fourth frame");
    expect_stored(first + 4, LANES'(1) << NEWCOMER, current, "lane 21 alone, its fifth frame");
    check_values(current, LANES'(1) << NEWCOMER, 0, "lane 21 alone, its fifth frame");
    for (int k = first + 4; k < first + 6; k++) begin
      if (k > first + 4) expect_kept(k, current, "lane 21 alone after its fourth frame");
      crossing_at(crc_end(k, NEWCOMER), crossing, bits_in);
      check(bits_in > guard_bits && bits_in < 12.0 - guard_bits,
            $sformatf("lane 21 ends frame %0d %0.2f bits into its crossing, outside the guard band", k, bits_in));
      expect_stamp(k, 1, (crossing - bunch_of(k) + ORBIT_CROSSINGS) % ORBIT_CROSSINGS, "lane 21 alone after its fourth frame");
    end

    $display("every lane enabled again");
    enable_lanes('1);
    wait_for_links(200.0, "every lane trained again");
    run_frames(3);
    lanes_disabled = 0;
    check_latencies("after every lane trained again");
  endtask

  // Split the lanes 16 to 16 in frame k on a counter the given crossings off,
  // which leaves the frame without a majority
  task automatic split_counters(input int k, input int crossings);
    logic [11:0] sent;
    sent = 12'((bunch_of(k) + crossings + ORBIT_CROSSINGS) % ORBIT_CROSSINGS);
    check(sent != 12'd0, $sformatf("frame %0d has a counter bit to split on", k));
    for (int i = 0; i < LANES; i++) bunch_error[k][i] = shifted_error(k, crossings) ^ (i < 16 ? lowest_one(sent) : 12'd0);
  endtask

  // Send a run of counters with every lane up and check each frame. The
  // spec has one word per frame: the crossings by which every counter is
  // off, then a letter for what the frame must give.
  //   K  unstamped, the latencies kept
  //   N  as K, with the lanes split 16 to 16 so that it has no majority
  //   S  stamped right, the latencies kept
  //   D  unstamped, every latency dropped
  //   R  stamped right by the latencies of the frame before, measured
  //      against its counters
  //   F  unstamped, no latency, after a clear written just before it
  //   C  unstamped, no latency, after a clear written during its read
  // Each run calls this task once, because every call is inlined in the
  // simulator and the cases would otherwise take minutes to compile.
  task automatic send_counters(input string what, input string spec, input int right);
    latency_list_t    reference, current;
    logic [LANES-1:0] changed, expected;
    int               shift [$];
    byte              outcome [$];
    int               first, k, start, value, splits, no_majority_before;
    string            word, letter;

    // Take the words apart
    start = 0;
    for (int i = 0; i <= spec.len(); i++)
      if (i == spec.len() || spec[i] == " ") begin
        if (i > start) begin
          word = spec.substr(start, i - 1);
          void'($sscanf(word, "%d%s", value, letter));
          shift.push_back(value);
          outcome.push_back(letter[0]);
        end
        start = i + 1;
      end
    $display("%s: %s", what, spec);

    first = next_frame() + 1;
    splits = 0;
    for (int n = 0; n < shift.size(); n++)
      if (outcome[n] == "N") begin
        split_counters(first + n, shift[n]);
        splits++;
      end else if (shift[n] != 0) begin
        for (int i = 0; i < LANES; i++) bunch_error[first + n][i] = shifted_error(first + n, shift[n]);
      end
    no_majority_before = no_majority_frames;
    if (outcome[0] == "F") begin
      wait_checked(first - 1);
      clear_latencies();
    end else begin
      read_after(first - 1, reference);
    end

    for (int n = 0; n < shift.size(); n++) begin
      k = first + n;
      if (outcome[n] == "C") begin
        wait_slot(30);
        check(last_frame == k - 1, $sformatf("%s: the clear is written during frame %0d, after frame %0d", what, k, last_frame));
        clear_latencies();
      end

      // Leave out the register read before a clear in the next frame, so
      // that the clear comes early in its read
      if (n + 1 < shift.size() && outcome[n + 1] == "C") begin
        wait_checked(k);
      end else begin
        read_after(k, current);
        changed = lanes_changed(reference, current);
        expected = (outcome[n] == "R") ? '1 : '0;
        if (outcome[n] inside {"K", "N", "S"})
          check(changed == '0, $sformatf("%s, frame %0d: lanes %h changed their stored latency after frame %0d", what, n + 1,
                                         changed, k));
        else
          check(lanes_stored(current) == expected, $sformatf("%s, frame %0d: lanes %h have a stored latency after frame %0d, expected %h",
                                                             what, n + 1, lanes_stored(current), k, expected));
        if (outcome[n] == "R") begin
          check_values(current, '1, shift[n - 1], $sformatf("%s, frame %0d", what, n + 1));
          reference = current;
        end
      end
      expect_stamp(k, outcome[n] inside {"S", "R"}, right, $sformatf("%s, frame %0d", what, n + 1));
    end
    check(no_majority_frames - no_majority_before == splits, $sformatf("%s: %0d of %0d frames without a majority", what,
                                                                       no_majority_frames - no_majority_before, splits));
  endtask

  // Lasting changes of the counters, each started from latencies that a
  // clear and a clean frame set: a counter offset that comes and goes, three
  // wrong counters and no more, runs broken by frames without a majority,
  // by a right counter and by a clear, and a wrong counter in the frame that
  // replaces the latencies
  task automatic relearn_steps();
    string what [7], spec [7];
    int    right;
    right = clean_offset;
    check(right >= 0, "a clean frame is stamped before the runs of wrong counters");
    what[0] = "a counter offset of 3 crossings for six frames";
    spec[0] = "0F 0R 3K 3K 3K 3D 3R 3S 0K 0K 0K 0D 0R 0S";
    what[1] = "three counters 2 crossings behind";
    spec[1] = "0F 0R -2K -2K -2K 0S 0S";
    what[2] = "three counters 3 crossings behind around a frame without a majority";
    spec[2] = "0F 0R -3K -3K -3N -3K 0S 0S";
    what[3] = "a counter offset of 2 crossings for eight frames, two without a majority";
    spec[3] = "0F 0R 2K 2N 2K 2N 2K 2D 2R 2S 0K 0K 0K 0D 0R 0S";
    what[4] = "a right counter between two and three counters 2 crossings ahead";
    spec[4] = "0F 0R 2K 2K 0S 2K 2K 2K 0S 0S";
    what[5] = "a counter offset of 4 crossings for six frames, a clear during the third";
    spec[5] = "0F 0R 4K 4K 4C 4D 4R 4S 0K 0K 0K 0D 0R 0S";
    what[6] = "a counter offset of 3 crossings for seven frames, 7 in the fourth";
    spec[6] = "0F 0R 3K 3K 3K 7D 3D 3R 3S 0K 0K 0K 0D 0R 0S";
    for (int c = 0; c < 7; c++) send_counters(what[c], spec[c], right);
  endtask

  real latest_bits;
  logic [31:0] value;
  bit          error;

  initial begin
    void'($value$plusargs("right_delay=%f", right_delay));
    void'($value$plusargs("phase_l=%d", phase_l));
    void'($value$plusargs("phase_r=%d", phase_r));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames_wanted));
    void'($value$plusargs("fe_origin=%f", fe_origin));
    verbose = $test$plusargs("verbose");
    join_run = $test$plusargs("join");
    right_pll.input_delay = right_delay;
    left_divider.start_phase = phase_l;
    right_divider.start_phase = phase_r;
    // Spread the lanes over 0.8 crossings, or over 2 ns when one lane is to
    // join far behind the others
    for (int i = 0; i < LANES; i++) begin
      cable[i] = 3000.0 + (mix(i, 1, 2) % 1000) * (join_run ? 2.0 : 20.0);
      drift_amplitude[i] = (i % 4 == 1) ? 300.0 : 0.0;
      lost[i] = 0;
    end
    earliest = cable[0];
    for (int i = 0; i < LANES; i++) if (i != 5 && cable[i] < earliest) earliest = cable[i];
    if (!join_run) begin
      // Lane 21 is 2.5 crossings late and lane 5 sits at the skew limit
      cable[21] = cable[21] + 2.5 * BX_PERIOD;
      cable[5] = earliest + 4.0 * BX_PERIOD - 400.0;
    end
    // Place the end of the CRC word of lane 5, or of the earliest lane in the
    // join run, a set number of bits into its crossing
    if ($value$plusargs("latest_bits=%f", latest_bits)) begin
      fe_origin = BX_PERIOD / 2.0 + latest_bits * UI - (join_run ? earliest : cable[5]);
      while (fe_origin < 1000.0) fe_origin = fe_origin + BX_PERIOD;
    end
    $display("lane test: seed %0d, right pll delay %0.0f ps, divider phases %0d %0d", seed, right_delay, phase_l, phase_r);

    // Release resets once the plls lock
    wait (lock_l === 1'b1 && lock_r === 1'b1);
    @(posedge bx_clk) #1 bx_rst = 0;
    @(posedge core_clk) #1 core_rst = 0;
    fork
      begin @(posedge sclk_l) #1 sclk_l_rst = 0; wait_side_tree(0); configure_side(0); end
      begin @(posedge sclk_r) #1 sclk_r_rst = 0; wait_side_tree(1); configure_side(1); end
    join

    $display("training");
    wait_for_links(400.0, "training");
    if ($test$plusargs("debug")) begin
      repeat (400) begin
        @(posedge core_clk);
        $display("%0t st %0d slot %0d valid %h in %h read %h sv %b ws %0d", $time, deskew.state, deskew.next_slot, fifo_valid, deskew.in_frame, fifo_read, slot_valid, deskew.work);
      end
    end
    show_lanes();
    run_frames(2);
    checking = 1;
    $display("clean frames");
    run_frames(4);
    check_latencies("after training");
    run_frames(frames_wanted);

    if (join_run) begin
      join_routes(4.0);

      // Widen the window to take a lane 7 crossings late
      window_setting = 32'd20;
      reg_access(2, 1, 16'h5000, window_setting, value, error);
      check(!error, "the window takes 20 cycles");
      $display("lane 31 retrains 3 crossings later, which replaces its stored latency");
      begin
        int               replaced_before, before_frame, offset;
        latency_list_t    previous, current;
        logic [LANES-1:0] changed;
        real              moved;
        replaced_before = replaced_frames;
        lose_lane(31);
        run_frames(2);
        before_frame = last_frame + 1;
        read_after(before_frame, previous);
        offset = stamp_offset(before_frame);
        cable[31] = earliest + 7.0 * BX_PERIOD - 200.0;
        lost[31] = 0;
        wait_for_links(200.0, "lane 31 retrained");
        run_frames(3);
        check(replaced_frames > replaced_before, "a frame is stamped by the replaced latency of lane 31 in the frame that measured it");

        // The other lanes confirm every frame, and lane 31 sets the stamp
        // with its own latency from the first frame that reads it
        read_after(last_frame + 1, current);
        for (int k = before_frame; k <= last_frame; k++)
          expect_stamp(k, 1, read_of[k][31] ? offset + 3 : offset, "lane 31 3 crossings later");
        changed = lanes_changed(previous, current);
        moved = (real'(current[31][19:0]) - real'(previous[31][19:0])) / 16.0;
        check(changed == 32'h8000_0000 && current[31][20] && moved > 36.0 - 2.0 * latency_tolerance &&
              moved < 36.0 + 2.0 * latency_tolerance,
              $sformatf("lanes %h changed their stored latency, lane 31 by %0.2f bits", changed, moved));
      end
      check_latencies("lane 31 7 crossings late");
      join_routes(7.0);
    end else if ($test$plusargs("short")) begin
      $display("every lane but lane 0 retrained at once");
      run_frames(1);
      repeat (120) @(posedge core_clk);
      read_monitors();
      begin
        logic [31:0] data_l, data_r;
        bit          error_l, error_r;
        int          retrains_before [LANES], missed_before [LANES];
        int          where, cut_frames;
        real         written_l, written_r;
        retrains_before = retrains;
        missed_before   = missed;
        fork
          begin reg_access(0, 1, 16'h4001, 32'hFFFE, data_l, error_l); written_l = $realtime; end
          begin reg_access(1, 1, 16'h4101, 32'hFFFF, data_r, error_r); written_r = $realtime; end
        join
        while (lane_up[31:1] != '0) @(posedge core_clk);
        wait_for_links(200.0, "lanes 1 to 31 retrained");
        run_frames(3);
        read_monitors();
        cut_frames = 0;
        for (int i = 0; i < LANES; i++) begin
          where = (i == 0) ? 0 : frame_at(i, i < 16 ? written_l : written_r);
          check(i == 0 ? retrains[i] == retrains_before[i] : retrains[i] > retrains_before[i],
                $sformatf("lane %0d retrain count %0d after %0d", i, retrains[i], retrains_before[i]));
          check(where < 0 || missed[i] - missed_before[i] == where,
                $sformatf("lane %0d missed %0d frames at the retrain, expected %0d", i, missed[i] - missed_before[i], where));
          if (where > 0) cut_frames++;
        end
        $display("retrain cut %0d lanes inside a frame", cut_frames);
      end

      $display("a lane stops writing late in a frame, the latest lane in the guard band");
      stall_lanes(21, 58, -1, 0);
      run_frames(2);
      $display("two lanes stop writing at different slots of one frame");
      stall_lanes(10, 20, 21, 45);
      run_frames(2);

      $display("the time-out refuses 0 and values above 12 cycles");
      reg_access(2, 1, 16'h5001, 32'd13, value, error);
      check(error, "a time-out of 13 cycles is refused");
      reg_access(2, 1, 16'h5001, 32'd0, value, error);
      check(error, "a time-out of 0 cycles is refused");
      reg_access(2, 0, 16'h5001, 32'd0, value, error);
      check(!error && value == 32'd6, $sformatf("the time-out reads %0d cycles", value));

      // The latest lane shows its next header late, so the second frame
      // starts held back behind the first, and three stalls of its own
      // before slot 65 must keep to the pace of the first
      $display("two lanes held at the end of a frame and three before slot 65 of the next");
      begin
        int first;
        first = frames_started + 1;
        hold_lanes(first, '{21, 5, -1}, '{66, 67, 0}, '{10, 16, 0});
        hold_lanes(first + 1, '{21, 5, 9}, '{61, 63, 64}, '{10, 10, 10});
      end
      run_frames(1);

      // The latest lane shows its next header after the window has closed,
      // so the next frame starts the whole window late and must still fit
      // the lane FIFOs
      $display("the latest lane held at the end of a frame until the next window has closed");
      fill_step = 0;
      hold_lanes(frames_started + 1, '{21, 5, -1}, '{66, 67, 0}, '{10, 24, 0});
      run_frames(2);

      // Repeat the hold with lane 0 on another bunch counter in the frame that
      // starts late behind it, where the lane FIFOs fill most
      $display("the same with lane 0 on another bunch counter");
      begin
        int fill_clean, first;
        fill_clean = fill_step;
        fill_step = 0;
        first = next_frame();
        for (int k = first; k < first + 4; k++) bunch_error[k][0] = 12'h002;
        hold_lanes(frames_started + 1, '{21, 5, -1}, '{66, 67, 0}, '{10, 24, 0});
        check(bunch_error[last_frame + 1][0] != 12'd0, "the frame after the hold has lane 0 on another counter");
        run_frames(2);
        check(fill_step <= fill_clean && fill_step <= 15,
              $sformatf("lane FIFO fill %0d with lane 0 on another counter, %0d without", fill_step, fill_clean));
        $display("lane FIFO fill after the hold %0d with lane 0 on another bunch counter, %0d without", fill_step, fill_clean);
        run_frames(2);
      end
      send_counters("three counters 2 crossings behind", "-2K -2K -2K 0S 0S", clean_offset);
    end else begin
      $display("CRC errors, and lane 7 on another bunch counter in every second frame");
      begin
        int first;
        first = next_frame();
        for (int k = first; k < first + 12; k++) if (k % 2 == 0) bunch_error[k][7] = 12'h001;
      end
      crc_faults_on = 1;
      run_frames(12);
      crc_faults_on = 0;
      run_frames(1);

      bunch_steps();
      read_monitors();

      $display("two lanes stop writing at different slots of one frame");
      stall_lanes(10, 20, 21, 45);
      run_frames(2);

      $display("latest lane lost and retrained");
      lost[5] = 1;
      run_frames(3);
      lost[5] = 0;
      wait_for_links(200.0, "lane 5 retrained");
      run_frames(3);
      check_latencies("after the retrain");
      begin
        int retrains_before [LANES];
        retrains_before = retrains;
        read_monitors();
        for (int i = 0; i < 16; i++)
          check(i == 5 ? retrains[i] > retrains_before[i] : retrains[i] == retrains_before[i],
                $sformatf("lane %0d retrain count %0d after %0d", i, retrains[i], retrains_before[i]));
      end

      $display("right sclk reset alone");
      sclk_reset_alone();
      wait_for_links(200.0, "right side retrained");
      run_frames(3);
      check_latencies("after the right sclk reset");

      // Split the lanes 16 to 16 in the frames around a core reset, which
      // clears the stored latencies, so that no lane may store one until the
      // split ends
      $display("core reset alone, with the lanes split 16 to 16 in the frames around it");
      begin
        int               first, no_majority_before;
        logic [20:0]      stored [LANES];
        logic [LANES-1:0] kept, late;
        first = next_frame();
        for (int k = first; k < first + 10; k++)
          for (int i = 0; i < 16; i++) bunch_error[k][i] = lowest_one(12'(bunch_of(k)));
        core_reset_alone();
        no_majority_before = no_majority_frames;
        wait_checked(first + 9);
        read_latencies(stored, late);
        for (int i = 0; i < LANES; i++) kept[i] = stored[i][20];
        $display("%0d frames without a majority after the core reset, lanes %h with a stored latency",
                 no_majority_frames - no_majority_before, kept);
        check(no_majority_frames - no_majority_before >= 4 && kept == '0,
              $sformatf("lanes %h store a latency after %0d frames without a majority since the core reset", kept,
                        no_majority_frames - no_majority_before));
      end
      run_frames(6);
      check_latencies("after the core reset");

      $display("bx reset alone");
      bx_reset_alone();
      wait_for_links(50.0, "transfers rerun");
      run_frames(6);
      check_latencies("after the bx reset");
      check_losses();
      confirm_steps();
      relearn_steps();
    end

    $display("%0d frames checked, %0d stamps exact, %0d in the guard band", frames_checked, stamps_exact, stamps_guarded);
    $display("%0d frames stamped by a lane without a stored latency, %0d by a replaced latency, %0d unstamped for a lane without either",
             joined_frames, replaced_frames, unmeasured_frames);
    $display("%0d frames with a majority for a counter that no stored latency confirms, %0d of them fourth in a run that replaced the established latencies",
             unconfirmed_frames, relearned_frames);
    $display("worst slot 67 delay %0.1f crossings after the last CRC bit", worst_delay);
    $display("worst slot 65 delay %0.2f crossings after the last tower word, %0.2f in or after a frame with a lane stalled, %0.2f allowed by the pace",
             worst_tower_delay, worst_stalled_delay, worst_bound_delay);
    check(fill_worst <= 15, $sformatf("lane FIFO fill %0d of 16", fill_worst));
    $display("largest lane FIFO fill %0d of 16 entries after the head, lane %0d at %0.3f us", fill_worst, fill_lane,
             fill_time / 1.0e6);
    $display("worst frame %0d cycles behind its pace, longest wait %0d cycles for one slot, slot 65 of a clean frame at most %0d cycles behind",
             worst_lateness, worst_gap, clean_lateness65);
    $display("slot 2 read %0d to %0d cycles after slot 1 in %0d frames without a lane on another bunch counter",
             wait_least[0][0], wait_most[0][0], wait_frames[0][0]);
    if (wait_frames[0][1] > 0) begin
      $display("slot 2 read %0d to %0d cycles after slot 1 in %0d frames with one", wait_least[0][1], wait_most[0][1],
               wait_frames[0][1]);
      check(wait_least[0][0] == wait_least[0][1] && wait_most[0][0] == wait_most[0][1],
            "slot 2 is read as early in frames with a lane on another bunch counter as in frames without");
    end
    $display("%0d frames with lanes on another bunch counter and a majority, %0d without a majority",
             minority_frames, no_majority_frames);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane test failed");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #((join_run ? 800.0 : 1400.0) * 1.0e6);
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane test timed out");
  end

endmodule
