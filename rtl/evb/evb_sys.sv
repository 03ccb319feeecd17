// Event buffer, sys side

module evb_sys
  import regmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        sees_core,
  input  logic        sees_mark,

  // status from the other domains
  input  logic [4:0]  free_count,
  input  logic        busy,
  input  logic [31:0] slot_states,
  input  logic [31:0] not_stored_gray,
  input  logic [31:0] lost_gray,
  input  logic [31:0] unmatched_gray,
  input  logic [31:0] queued_gray,
  input  logic [15:0] core_error_gray,
  input  logic [15:0] bx_error_gray,
  output logic [4:0]  threshold,

  // register bus, 0x8100 to 0x81FF
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  // refuse a threshold above 17
  logic threshold_in_range;

  assign threshold_in_range = reg_wdata <= 32'd17;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      threshold <= 5'(RESET_EVB_BUSY_THRESHOLD);
    else if (reg_req && reg_we && reg_addr == ADDR_EVB_BUSY_THRESHOLD && threshold_in_range)
      threshold <= reg_wdata[4:0];
  end

  // Take the register in the cycle after the request, and decode a gray
  // count in the cycle after that
  logic        answer, answer_err, answer_gray, answer_split;
  logic [31:0] answer_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      answer       <= 1'b0;
      answer_err   <= 1'b0;
      answer_gray  <= 1'b0;
      answer_split <= 1'b0;
      answer_value <= '0;
    end else begin
      answer       <= reg_req;
      answer_err   <= 1'b0;
      answer_gray  <= 1'b0;
      answer_split <= 1'b0;
      answer_value <= '0;
      if (reg_req) begin
        case (reg_addr)
          ADDR_EVB_BUSY_THRESHOLD: answer_err <= reg_we && !threshold_in_range;
          ADDR_EVB_STATUS, ADDR_EVB_SLOTS, ADDR_EVB_NOT_STORED, ADDR_EVB_LOST,
          ADDR_EVB_UNMATCHED, ADDR_EVB_QUEUED, ADDR_EVB_ERRORS:
                                   answer_err <= reg_we;
          default:                 answer_err <= 1'b1;
        endcase
        case (reg_addr)
          ADDR_EVB_NOT_STORED, ADDR_EVB_LOST, ADDR_EVB_UNMATCHED, ADDR_EVB_QUEUED, ADDR_EVB_ERRORS:
            answer_gray <= 1'b1;
          default: ;
        endcase
        answer_split <= reg_addr == ADDR_EVB_ERRORS;
        case (reg_addr)
          ADDR_EVB_STATUS:         answer_value <= {21'd0, sees_mark, sees_core, busy, 3'd0, free_count};
          ADDR_EVB_BUSY_THRESHOLD: answer_value <= {27'd0, threshold};
          ADDR_EVB_SLOTS:          answer_value <= slot_states;
          ADDR_EVB_NOT_STORED:     answer_value <= not_stored_gray;
          ADDR_EVB_LOST:           answer_value <= lost_gray;
          ADDR_EVB_UNMATCHED:      answer_value <= unmatched_gray;
          ADDR_EVB_QUEUED:         answer_value <= queued_gray;
          ADDR_EVB_ERRORS:         answer_value <= {bx_error_gray, core_error_gray};
          default:                 answer_value <= '0;
        endcase
      end
    end
  end

  // Decode each half with a prefix XOR in two kept steps of four inputs,
  // because synthesis otherwise folds the XORs into one long chain. The
  // upper half's parity then carries into the lower half unless the
  // register holds two 16-bit counts.
  (* keep *) logic [31:0] prefix_four, prefix_sixteen;
  logic [31:0] decoded;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      prefix_four[i] = answer_value[i];
      for (int k = 1; k < 4; k++)
        if (i + k < 32 && (i + k) / 16 == i / 16) prefix_four[i] = prefix_four[i] ^ answer_value[i+k];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      prefix_sixteen[i] = prefix_four[i];
      for (int k = 4; k < 16; k += 4)
        if (i + k < 32 && (i + k) / 16 == i / 16) prefix_sixteen[i] = prefix_sixteen[i] ^ prefix_four[i+k];
    end
    decoded = prefix_sixteen ^ {16'd0, answer_split ? 16'd0 : {16{prefix_sixteen[16]}}};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= answer;
      reg_err   <= answer_err;
      reg_rdata <= answer_gray ? decoded : answer_value;
    end
  end

endmodule
