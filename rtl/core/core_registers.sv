// Core register decoder

module core_registers
  import jet_pkg::*;
  import regmap_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // register bus from the sys bridge
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic                       reg_err,

  // seed unit and cone engines answer their own ranges
  output logic                       seed_req,
  input  logic                       seed_ack,
  input  logic [31:0]                seed_rdata,
  input  logic                       seed_err,
  output logic                       cone_req,
  input  logic                       cone_ack,
  input  logic [31:0]                cone_rdata,
  input  logic                       cone_err,

  // calibration tables
  output logic                       table_req,
  input  logic                       table_ack,
  input  logic                       table_err,
  input  logic [CAL_W-1:0]           table_rdata,
  output logic                       switch_request,
  input  logic                       active_buffer,
  input  logic                       switch_pending,

  // merge configuration
  output logic                       jes_write,
  output logic [ETA_W-1:0]           jes_eta,
  output logic [JES_W-1:0]           jes_value,
  input  logic [JES_W-1:0]           jes_readback,
  output logic [7:0]                 cond_ht_mode,
  output logic [8*ET_W-1:0]          cond_threshold,
  output logic [8*6-1:0]             cond_count,
  output logic [8*HT_W-1:0]          cond_ht,
  output logic [ET_W-1:0]            count_threshold,
  output logic                       busy_control,

  // status
  input  logic                       frame_end,
  input  logic [11:0]                frame_bunch,
  input  logic [11:0]                frame_mult,
  input  logic [LANES-1:0]           frame_lane_error,
  input  logic                       decision_valid,
  input  logic [14:0]                decision_word,
  input  logic [STAMP_W-1:0]         decision_stamp,
  input  logic                       decision_stamp_valid,
  input  logic                       merge_overrun,
  input  logic [31:0]                lost_count
);

  // route the request
  logic for_seed, for_cone, for_table, for_own;

  assign for_seed  = reg_addr[15:4] == 12'h100;
  assign for_cone  = reg_addr[15:8] == 8'h11;
  assign for_table = reg_addr[15:12] == ADDR_CAL_TABLE[15:12];
  assign for_own   = !for_seed && !for_cone && !for_table;

  // address the energy scale by seed eta
  logic for_jes;

  assign for_jes   = reg_addr[15:5] == ADDR_JES[15:5];
  assign jes_write = reg_req && reg_we && for_jes;
  assign jes_eta   = reg_addr[4:0];
  assign jes_value = reg_wdata[JES_W-1:0];

  assign seed_req  = reg_req && for_seed;
  assign cone_req  = reg_req && for_cone;
  assign table_req = reg_req && for_table;

  // count frames and decisions
  logic [31:0] frame_count, decision_count, overflow_count, error_count;
  logic        overrun_sticky;
  logic [11:0] last_bunch, last_mult;
  logic [LANES-1:0] last_lane_error;
  logic [31:0] last_decision;
  logic        clear_counters, clear_overrun;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_count     <= '0;
      decision_count  <= '0;
      overflow_count  <= '0;
      error_count     <= '0;
      overrun_sticky  <= 1'b0;
      last_bunch      <= '0;
      last_mult       <= '0;
      last_lane_error <= '0;
      last_decision   <= '0;
    end else begin
      if (frame_end) begin
        frame_count     <= frame_count + 32'd1;
        last_bunch      <= frame_bunch;
        last_mult       <= frame_mult;
        last_lane_error <= frame_lane_error;
      end
      if (decision_valid) begin
        decision_count <= decision_count + 32'd1;
        if (decision_word[DEC_OVERFLOW]) overflow_count <= overflow_count + 32'd1;
        if (decision_word[DEC_ERROR])    error_count    <= error_count + 32'd1;
        last_decision <= {decision_stamp_valid, 3'd0, decision_stamp, 1'b0, decision_word};
      end
      if (merge_overrun)
        overrun_sticky <= 1'b1;
      if (clear_overrun)
        overrun_sticky <= 1'b0;
      if (clear_counters) begin
        frame_count    <= '0;
        decision_count <= '0;
        overflow_count <= '0;
        error_count    <= '0;
      end
    end
  end

  // Keep the trigger settings through a core reset
  // They take their reset values only at configuration, so that neither a core reset nor a
  // loss of the bunch clock changes them. The bridge gives no request while core is in reset.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]        ht_mode_setting = '0;
  logic [8*ET_W-1:0] threshold_setting = '0;
  logic [8*6-1:0]    count_setting = '0;
  logic [8*HT_W-1:0] ht_setting = '0;
  logic [ET_W-1:0]   count_threshold_setting = '0;
  logic              busy_setting = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic              setting_write;
  logic              for_trigger;

  // Decode the trigger conditions by their block and the low four address bits
  assign setting_write = reg_req && reg_we && for_own;
  assign for_trigger   = reg_addr[15:4] == ADDR_TRIG_COND0[15:4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (setting_write && for_trigger && reg_addr[3:0] == 4'(ADDR_TRIG_COND0 + 2 * c)) begin
        ht_mode_setting[c]                <= reg_wdata[31];
        count_setting[c*6 +: 6]           <= reg_wdata[21:16];
        threshold_setting[c*ET_W +: ET_W] <= reg_wdata[15:0];
      end
      if (setting_write && for_trigger && reg_addr[3:0] == 4'(ADDR_TRIG_HT0 + 2 * c))
        ht_setting[c*HT_W +: HT_W] <= reg_wdata[HT_W-1:0];
    end
    if (setting_write && reg_addr == ADDR_JET_COUNT_THRESHOLD) count_threshold_setting <= reg_wdata[15:0];
    if (setting_write && reg_addr == ADDR_BUSY_CONTROL)        busy_setting            <= reg_wdata[0];
  end

  assign cond_ht_mode    = ht_mode_setting;
  assign cond_threshold  = threshold_setting;
  assign cond_count      = count_setting;
  assign cond_ht         = ht_setting;
  assign count_threshold = count_threshold_setting;
  assign busy_control    = busy_setting;

  // Read the trigger conditions back from a copy in distributed RAM
  // The copy holds bit 31 and bits 21:0 of each word as it reads (ET_W of 16, HT_W of 22), in
  // place of a 16-word read mux of the settings. Like the settings it is set only at configuration.
  logic [22:0] trigger_copy [16];
  logic [22:0] trigger_word;

  initial begin
    for (int i = 0; i < 16; i++)
      trigger_copy[i] = '0;
  end

  always_ff @(posedge clk)
    if (setting_write && for_trigger)
      trigger_copy[reg_addr[3:0]] <= {reg_wdata[31] && reg_addr[0] == ADDR_TRIG_COND0[0], reg_wdata[21:0]};

  assign trigger_word = trigger_copy[reg_addr[3:0]];

  // answer own registers in the next cycle
  logic        own_ack, own_err;
  logic [31:0] own_rdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      own_ack         <= 1'b0;
      own_err         <= 1'b0;
      own_rdata       <= '0;
      switch_request  <= 1'b0;
      clear_counters  <= 1'b0;
      clear_overrun   <= 1'b0;
    end else begin
      own_ack        <= reg_req && for_own;
      own_err        <= 1'b0;
      own_rdata      <= '0;
      switch_request <= 1'b0;
      clear_counters <= 1'b0;
      clear_overrun  <= 1'b0;

      if (reg_req && for_own) begin
        // decode the trigger conditions, two words each
        if (for_trigger) begin
          own_rdata <= {trigger_word[22], 9'd0, trigger_word[21:0]};

        // return the energy scale, written through the merge's own port
        end else if (for_jes) begin
          own_rdata <= {16'd0, jes_readback};

        end else begin
          case (reg_addr)
            ADDR_CAL_SWITCH: if (reg_we) switch_request <= reg_wdata[0];
            ADDR_CAL_STATUS: begin
              own_err   <= reg_we;
              own_rdata <= {30'd0, switch_pending, active_buffer};
            end
            ADDR_CORE_FRAMES: begin
              own_err   <= reg_we;
              own_rdata <= frame_count;
            end
            ADDR_CORE_LAST_FRAME: begin
              own_err   <= reg_we;
              own_rdata <= {4'd0, last_mult, 4'd0, last_bunch};
            end
            ADDR_CORE_LAST_LANE_ERROR: begin
              own_err   <= reg_we;
              own_rdata <= last_lane_error;
            end
            ADDR_JET_COUNT_THRESHOLD: own_rdata <= {16'd0, count_threshold};
            ADDR_BUSY_CONTROL:        own_rdata <= {31'd0, busy_control};
            ADDR_DECISION_COUNT: begin
              own_err   <= reg_we;
              own_rdata <= decision_count;
            end
            ADDR_OVERFLOW_COUNT: begin
              own_err   <= reg_we;
              own_rdata <= overflow_count;
            end
            ADDR_ERROR_COUNT: begin
              own_err   <= reg_we;
              own_rdata <= error_count;
            end
            ADDR_DECISION_LOST: begin
              own_err   <= reg_we;
              own_rdata <= lost_count;
            end
            ADDR_MERGE_STATUS: begin
              own_err   <= reg_we;
              own_rdata <= {31'd0, overrun_sticky};
            end
            ADDR_CORE_CLEAR: begin
              if (reg_we) begin
                clear_overrun  <= reg_wdata[0];
                clear_counters <= reg_wdata[1];
              end
            end
            ADDR_LAST_DECISION: begin
              own_err   <= reg_we;
              own_rdata <= last_decision;
            end
            default: own_err <= 1'b1;
          endcase
        end
      end
    end
  end

  // merge the answers, only one of which can come at a time
  always_comb begin
    reg_ack   = own_ack | seed_ack | cone_ack | table_ack;
    reg_err   = (own_ack & own_err) | (seed_ack & seed_err) | (cone_ack & cone_err) | (table_ack & table_err);
    reg_rdata = '0;
    if (own_ack)   reg_rdata = own_rdata;
    if (seed_ack)  reg_rdata = seed_rdata;
    if (cone_ack)  reg_rdata = cone_rdata;
    if (table_ack) reg_rdata = 32'(table_rdata);
  end

endmodule
