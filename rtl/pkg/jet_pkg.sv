// Jet processor constants

package jet_pkg;

  // map and frame
  localparam int ETA_ROWS       = 32;
  localparam int PHI_COLS       = 64;
  localparam int LANES          = 32;
  localparam int SECTORS        = 4;
  localparam int SECTOR_COLS    = 16;
  localparam int HALO_COLS      = 4;
  localparam int FRAME_SLOTS    = 72;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int LATENCY_CROSSINGS = 96;

  // link words
  localparam logic [11:0] WORD_IDLE   = 12'hFC0;
  localparam logic [11:0] WORD_HEADER = 12'hA5C;
  localparam logic [11:0] CRC_POLY    = 12'h80F;
  localparam logic [11:0] CRC_INIT    = 12'hFFF;
  localparam int SLOT_HEADER  = 0;
  localparam int SLOT_BUNCH   = 1;
  localparam int SLOT_TOWER0  = 2;
  localparam int SLOT_MULT    = 66;
  localparam int SLOT_CRC     = 67;
  localparam int LANE_ENTRY_W = 20;

  // caps and rounds
  localparam int COLUMN_SEED_CAP = 4;
  localparam int SECTOR_SEED_CAP = 14;
  localparam int ROUNDS          = 14;
  localparam int ROUND_CYCLES    = 9;
  localparam int CONE_RADIUS_SQ  = 20;

  // widths
  localparam int RAW_W       = 12;
  localparam int ET_W        = 16;
  localparam int ETA_W       = 5;
  localparam int PHI_W       = 6;
  localparam int KEY_W       = ET_W + ETA_W + PHI_W;
  localparam int CONE_ET_W   = 23;
  localparam int COUNT_W     = 7;
  localparam int JET_W       = 64;
  localparam int STAMP_W     = 12;
  localparam int CAL_W       = 18;
  localparam int JES_W       = 16;
  localparam int HT_W        = 22;

  // jet record fields
  localparam int JET_ETA_LSB   = 59;
  localparam int JET_PHI_LSB   = 53;
  localparam int JET_SEED_LSB  = 37;
  localparam int JET_CONE_LSB  = 14;
  localparam int JET_COUNT_LSB = 7;
  localparam int JET_SLOT_LSB  = 3;
  localparam int JET_EDGE_BIT  = 2;
  localparam int JET_LANE_BIT  = 1;

  // decision port bits
  localparam int DEC_VALID    = 0;
  localparam int DEC_TRIG_LSB = 1;
  localparam int DEC_COUNT_LSB = 9;
  localparam int DEC_OVERFLOW = 13;
  localparam int DEC_ERROR    = 14;
  localparam int DEC_BUSY     = 15;

  // priority key, higher wins
  function automatic logic [KEY_W-1:0] priority_key(input logic [ET_W-1:0] et,
                                                    input logic [ETA_W-1:0] eta,
                                                    input logic [PHI_W-1:0] phi);
    return {et, ~eta, ~phi};
  endfunction

  // Seed a beats seed b: higher Et, or equal Et and lower eta, or equal and
  // the tie goes to a. The eta fields swap operands instead of being
  // inverted, so the compare needs no LUT in front of its carry chain.
  function automatic logic seed_beats(input logic [ET_W-1:0] et_a, input logic [ETA_W-1:0] eta_a,
                                      input logic [ET_W-1:0] et_b, input logic [ETA_W-1:0] eta_b,
                                      input logic tie_to_a);
    logic [ET_W+ETA_W+1:0] diff;
    diff = {1'b0, et_b, eta_a, 1'b0} - {1'b0, et_a, eta_b, tie_to_a};
    return diff[ET_W+ETA_W+1];
  endfunction

  // next CRC after one 12-bit word, MSB first
  function automatic logic [11:0] crc12_word(input logic [11:0] crc, input logic [11:0] word);
    logic [11:0] c;
    c = crc;
    for (int i = 11; i >= 0; i--) begin
      if (c[11] ^ word[i]) c = {c[10:0], 1'b0} ^ CRC_POLY;
      else                 c = {c[10:0], 1'b0};
    end
    return c;
  endfunction

  // half height of the cone at a phi offset of 0 to 4
  function automatic int cone_half_height(input int dphi_abs);
    case (dphi_abs)
      0, 1, 2: return 4;
      3:       return 3;
      4:       return 2;
      default: return -1;
    endcase
  endfunction

  // cone membership for signed offsets
  function automatic logic in_cone(input int deta, input int dphi);
    return (deta * deta + dphi * dphi) <= CONE_RADIUS_SQ;
  endfunction

endpackage
