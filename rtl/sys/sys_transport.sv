// Register transport

module sys_transport (
  input  logic        clk,
  input  logic        rst,
  input  logic        por,

  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        datagram_end,
  input  logic        datagram_good,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,

  output logic [15:0] session,
  output logic [31:0] sequence_expected,
  output logic [6:2]  events,
  output logic        idle,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  output logic        reply_request,
  output logic [7:0]  reply_kind,
  output logic [15:0] reply_session,
  output logic [31:0] reply_sequence,
  output logic [6:0]  reply_count,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [23:0] reply_sum,
  input  logic        reply_done,
  input  logic [5:0]  reply_addr,
  output logic [63:0] reply_data
);

  import sys_pkg::*;

  // Bits 0, 1 and 7 count frames and are driven by the network stack
  localparam int EVENT_RX_DROPPED = 2;
  localparam int EVENT_EXECUTED   = 3;
  localparam int EVENT_REPLAYED   = 4;
  localparam int EVENT_STALE      = 5;
  localparam int EVENT_MALFORMED  = 6;

  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] COMPARE  = 4'd9;
  localparam logic [3:0] CHECK    = 4'd10;
  localparam logic [3:0] DECIDE   = 4'd1;
  localparam logic [3:0] FETCH    = 4'd2;
  localparam logic [3:0] LATCH    = 4'd3;
  localparam logic [3:0] ISSUE    = 4'd4;
  localparam logic [3:0] WAIT_BUS = 4'd5;
  localparam logic [3:0] STORE    = 4'd6;
  localparam logic [3:0] SETTLE   = 4'd7;
  localparam logic [3:0] WAIT_TX  = 4'd8;

  logic [3:0] state;

  // Draw the session when the first request after a sys reset arrives
  // It comes from a free-running cycle counter and skips 0 and the previous session,
  // which is kept through a sys reset.
  logic [15:0] uptime;
  logic [15:0] previous_session;
  logic [15:0] candidate;
  logic [15:0] uptime_held;
  logic        uptime_taken;
  logic        next_taken;
  logic        session_fixed;
  logic        fix_session;

  // Form the candidate over two cycles, so it is a few cycles old when drawn, which does not matter
  always_ff @(posedge clk or posedge por) begin
    if (por) begin
      uptime           <= '0;
      uptime_held      <= '0;
      uptime_taken     <= 1'b1;
      next_taken       <= 1'b0;
      candidate        <= 16'd1;
      previous_session <= '0;
      session          <= '0;
    end else begin
      uptime       <= uptime + 1'b1;
      uptime_held  <= uptime;
      uptime_taken <= uptime == 16'd0 || uptime == previous_session;
      next_taken   <= uptime + 16'd1 == 16'd0 || uptime + 16'd1 == previous_session;
      candidate    <= !uptime_taken ? uptime_held :
                      !next_taken   ? uptime_held + 16'd1 : uptime_held + 16'd2;
      if (fix_session) begin
        session          <= candidate;
        previous_session <= candidate;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) session_fixed <= 1'b0;
    else if (fix_session) session_fixed <= 1'b1;
  end

  // Parse every datagram, keep it only when the engine is idle
  logic [10:0] offset;
  logic        keep;
  logic [15:0] frame_magic;
  logic [7:0]  frame_version;
  logic [7:0]  frame_kind;
  logic [15:0] frame_session;
  logic [31:0] frame_sequence;
  logic [15:0] frame_count;
  logic [63:0] operation_word;
  logic        frame_done;
  logic        frame_good;
  logic [10:0] frame_bytes;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_port;

  logic        request_write;
  logic [5:0]  request_write_addr;
  logic [63:0] request_ram [64];
  logic [5:0]  request_read_addr;
  logic [63:0] request_read_data;

  // Decode the position of each byte one byte ahead
  localparam logic [3:0] FIELD_NONE      = 4'd0;
  localparam logic [3:0] FIELD_MAGIC     = 4'd4;
  localparam logic [3:0] FIELD_VERSION   = 4'd5;
  localparam logic [3:0] FIELD_KIND      = 4'd6;
  localparam logic [3:0] FIELD_SESSION   = 4'd7;
  localparam logic [3:0] FIELD_COUNT     = 4'd8;
  localparam logic [3:0] FIELD_SEQUENCE  = 4'd9;
  localparam logic [3:0] FIELD_OPERATION = 4'd10;
  localparam logic [3:0] FIELD_LAST_BYTE = 4'd11;

  // Field of the byte after the one at position, compared without an adder
  function automatic logic [3:0] field_after(input logic [10:0] position);
    if (position == 11'd0)                                 return FIELD_MAGIC;
    else if (position == 11'd1)                            return FIELD_VERSION;
    else if (position == 11'd2)                            return FIELD_KIND;
    else if (!at_least(16'(position), 5))                  return FIELD_SESSION;
    else if (!at_least(16'(position), 7))                  return FIELD_COUNT;
    else if (!at_least(16'(position), 11))                 return FIELD_SEQUENCE;
    else if (!at_least(16'(position), 16'(OPERATIONS_OFFSET - 1))) return FIELD_NONE;
    else if (!at_least(16'(position), 16'(OPERATIONS_OFFSET - 1 + 8 * MAX_OPERATIONS)))
      return position[2:0] == 3'(OPERATIONS_OFFSET + 6) ? FIELD_LAST_BYTE : FIELD_OPERATION;
    else                                                   return FIELD_NONE;
  endfunction

  logic [3:0]  field;
  logic        first_byte;
  logic        keep_byte;
  logic [5:0]  operation_index;

  assign keep_byte = first_byte ? state == IDLE : keep;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset             <= '0;
      field              <= FIELD_MAGIC;
      first_byte         <= 1'b1;
      operation_index    <= '0;
      keep               <= 1'b0;
      frame_magic        <= '0;
      frame_version      <= '0;
      frame_kind         <= '0;
      frame_session      <= '0;
      frame_sequence     <= '0;
      frame_count        <= '0;
      operation_word     <= '0;
      frame_done         <= 1'b0;
      frame_good         <= 1'b0;
      frame_bytes        <= '0;
      frame_mac          <= '0;
      frame_ip           <= '0;
      frame_port         <= '0;
      request_write      <= 1'b0;
      request_write_addr <= '0;
    end else begin
      frame_done    <= 1'b0;
      request_write <= 1'b0;

      if (payload_valid) begin
        first_byte <= 1'b0;
        if (first_byte) keep <= state == IDLE;
        if (offset != 11'h7FF) begin
          offset <= offset + 1'b1;
          field  <= field_after(offset);
        end

        if (keep_byte) begin
          case (field)
            FIELD_MAGIC:    frame_magic <= {frame_magic[7:0], payload_data};
            FIELD_VERSION:  frame_version <= payload_data;
            FIELD_KIND:     frame_kind <= payload_data;
            FIELD_SESSION:  frame_session <= {frame_session[7:0], payload_data};
            FIELD_COUNT:    frame_count <= {frame_count[7:0], payload_data};
            FIELD_SEQUENCE: frame_sequence <= {frame_sequence[23:0], payload_data};
            default: ;
          endcase

          // Collect eight bytes per operation
          if (field == FIELD_OPERATION || field == FIELD_LAST_BYTE) begin
            operation_word <= {operation_word[55:0], payload_data};
          end
          if (field == FIELD_LAST_BYTE) begin
            request_write      <= 1'b1;
            request_write_addr <= operation_index;
            operation_index    <= operation_index + 1'b1;
          end
        end
      end

      // Every frame ends the datagram, whether or not it carried one
      if (datagram_end) begin
        offset          <= '0;
        field           <= FIELD_MAGIC;
        first_byte      <= 1'b1;
        operation_index <= '0;
        frame_done      <= 1'b1;
        frame_good      <= datagram_good;
        frame_bytes     <= offset;
        frame_mac       <= source_mac;
        frame_ip        <= source_ip;
        frame_port      <= source_port;
        if (first_byte) keep <= state == IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_write) request_ram[request_write_addr] <= operation_word;
    request_read_data <= request_ram[request_read_addr];
  end

  // Check the request
  logic        well_formed;
  logic [10:0] needed_bytes;

  assign needed_bytes = 11'(OPERATIONS_OFFSET) + {frame_count[7:0], 3'b000};
  assign well_formed  = frame_magic == TRANSPORT_MAGIC && frame_version == TRANSPORT_VERSION &&
                        frame_kind == KIND_REQUEST && !at_least(frame_count, 16'(MAX_OPERATIONS + 1)) &&
                        frame_bytes >= needed_bytes;

  // Register the checks one cycle after the datagram
  logic frame_checked;
  logic checked_kept;
  logic addressed_q;
  logic well_formed_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_checked <= 1'b0;
      checked_kept  <= 1'b0;
      addressed_q   <= 1'b0;
      well_formed_q <= 1'b0;
    end else begin
      frame_checked <= frame_done;
      checked_kept  <= keep;
      addressed_q   <= frame_good;
      well_formed_q <= well_formed;
    end
  end

  assign fix_session = state == IDLE && frame_checked && checked_kept && addressed_q &&
                       well_formed_q && !session_fixed;

  // Run the sequence rule and the operations
  logic [47:0] requester_mac;
  logic [31:0] requester_ip;
  logic [15:0] requester_port;
  logic [31:0] request_sequence;
  logic [6:0]  request_count;
  logic [31:0] stored_ip;
  logic [15:0] stored_port;
  logic [15:0] stored_session;
  logic [31:0] stored_sequence;
  logic [6:0]  stored_count;
  logic [23:0] stored_sum;
  logic        stored_valid;
  logic        session_match;
  logic        next_match;
  logic        last_match;
  logic [6:0]  index;
  logic [1:0]  settle;
  logic [63:0] reply_ram [64];
  logic        reply_write;
  logic [5:0]  reply_write_addr;
  logic [63:0] reply_word;

  logic [63:0] request_word;
  logic        operation_refused;
  logic        operation_last;
  logic [7:0]  operation_code;
  assign operation_code = request_word[63:56];

  // Sum the reply words for the UDP checksum, three stages behind each write
  logic        sum_clear;
  logic        sum_write, word_summed;
  logic [16:0] sum_high, sum_low;
  logic [17:0] word_sum;
  logic [23:0] operations_sum;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sum_write      <= 1'b0;
      word_summed    <= 1'b0;
      sum_high       <= '0;
      sum_low        <= '0;
      word_sum       <= '0;
      operations_sum <= '0;
    end else begin
      sum_write   <= reply_write;
      sum_high    <= 17'(reply_word[63:48]) + 17'(reply_word[47:32]);
      sum_low     <= 17'(reply_word[31:16]) + 17'(reply_word[15:0]);
      word_summed <= sum_write;
      word_sum    <= 18'(sum_high) + 18'(sum_low);
      if (sum_clear)        operations_sum <= '0;
      else if (word_summed) operations_sum <= operations_sum + 24'(word_sum);
    end
  end

  assign reply_request = state == WAIT_TX;
  assign idle          = state == IDLE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= IDLE;
      sequence_expected <= '0;
      events            <= '0;
      requester_mac     <= '0;
      requester_ip      <= '0;
      requester_port    <= '0;
      request_sequence  <= '0;
      request_count     <= '0;
      stored_ip         <= '0;
      stored_port       <= '0;
      stored_session    <= '0;
      stored_sequence   <= '0;
      stored_count      <= '0;
      stored_sum        <= '0;
      stored_valid      <= 1'b0;
      session_match     <= 1'b0;
      next_match        <= 1'b0;
      last_match        <= 1'b0;
      index             <= '0;
      settle            <= '0;
      sum_clear         <= 1'b0;
      reply_write       <= 1'b0;
      reply_write_addr  <= '0;
      reply_word        <= '0;
      request_read_addr <= '0;
      request_word      <= '0;
      operation_refused <= 1'b0;
      operation_last    <= 1'b0;
      bus_req           <= 1'b0;
      bus_we            <= 1'b0;
      bus_addr          <= '0;
      bus_wdata         <= '0;
      reply_kind        <= '0;
      reply_mac         <= '0;
      reply_ip          <= '0;
      reply_port        <= '0;
      reply_session     <= '0;
      reply_sequence    <= '0;
      reply_count       <= '0;
      reply_sum         <= '0;
    end else begin
      events      <= '0;
      bus_req     <= 1'b0;
      reply_write <= 1'b0;
      sum_clear   <= 1'b0;

      if (frame_checked) events[EVENT_RX_DROPPED] <= !checked_kept && addressed_q;

      case (state)
        IDLE: if (frame_checked && checked_kept && addressed_q) begin
          if (!well_formed_q) events[EVENT_MALFORMED] <= 1'b1;
          else begin
            requester_mac    <= frame_mac;
            requester_ip     <= frame_ip;
            requester_port   <= frame_port;
            request_sequence <= frame_sequence;
            request_count    <= frame_count[6:0];
            state            <= COMPARE;
          end
        end

        COMPARE: begin
          session_match <= frame_session == session;
          next_match    <= request_sequence == sequence_expected;
          last_match    <= stored_valid && request_sequence == stored_sequence &&
                           requester_ip == stored_ip && requester_port == stored_port;
          state         <= DECIDE;
        end

        DECIDE: begin
          // Execute only the next number, replay the last to its own requester, refuse the rest
          reply_mac  <= requester_mac;
          reply_ip   <= requester_ip;
          reply_port <= requester_port;
          if (session_match && next_match) begin
            index             <= '0;
            request_read_addr <= '0;
            sum_clear         <= 1'b1;
            settle            <= '0;
            state             <= request_count == 0 ? SETTLE : FETCH;
          end else if (session_match && last_match) begin
            events[EVENT_REPLAYED] <= 1'b1;
            reply_kind     <= KIND_REPLY;
            reply_session  <= stored_session;
            reply_sequence <= stored_sequence;
            reply_count    <= stored_count;
            reply_sum      <= stored_sum;
            state          <= WAIT_TX;
          end else begin
            events[EVENT_STALE] <= 1'b1;
            reply_kind     <= KIND_STALE;
            reply_session  <= frame_session;
            reply_sequence <= request_sequence;
            reply_count    <= '0;
            reply_sum      <= '0;
            state          <= WAIT_TX;
          end
        end

        FETCH: state <= LATCH;

        LATCH: begin
          // Register the slow block RAM output before it is decoded
          request_word <= request_read_data;
          state        <= CHECK;
        end

        CHECK: begin
          operation_refused <= at_least(16'(operation_code), 2) || request_word[55:48] != 8'd0;
          operation_last    <= index + 1'b1 == request_count;
          state             <= ISSUE;
        end

        ISSUE: begin
          // Refuse an unknown operation code or a non-zero reserved byte without a bus access
          if (operation_refused) begin
            reply_write       <= 1'b1;
            reply_write_addr  <= index[5:0];
            reply_word        <= {operation_code, 8'd2, request_word[47:0]};
            index             <= index + 1'b1;
            request_read_addr <= 6'(index + 1'b1);
            settle            <= '0;
            state             <= operation_last ? SETTLE : FETCH;
          end else begin
            bus_req   <= 1'b1;
            bus_we    <= operation_code[0];
            bus_addr  <= request_word[47:32];
            bus_wdata <= request_word[31:0];
            state     <= WAIT_BUS;
          end
        end

        WAIT_BUS: if (bus_ack) begin
          reply_write       <= 1'b1;
          reply_write_addr  <= index[5:0];
          reply_word        <= {operation_code, 7'd0, bus_err, request_word[47:32],
                                operation_code[0] ? request_word[31:0] : bus_rdata};
          index             <= index + 1'b1;
          request_read_addr <= 6'(index + 1'b1);
          settle            <= '0;
          state             <= operation_last ? SETTLE : FETCH;
        end

        // Wait for the last reply word to reach the sum
        SETTLE: begin
          settle <= settle + 1'b1;
          if (&settle) state <= STORE;
        end

        STORE: begin
          events[EVENT_EXECUTED] <= 1'b1;
          stored_ip         <= requester_ip;
          stored_port       <= requester_port;
          stored_session    <= session;
          stored_sequence   <= request_sequence;
          stored_count      <= request_count;
          stored_sum        <= operations_sum;
          stored_valid      <= 1'b1;
          sequence_expected <= request_sequence + 1'b1;
          reply_kind        <= KIND_REPLY;
          reply_session     <= session;
          reply_sequence    <= request_sequence;
          reply_count       <= request_count;
          reply_sum         <= operations_sum;
          state             <= WAIT_TX;
        end

        default: if (reply_done) state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reply_write) reply_ram[reply_write_addr] <= reply_word;
    reply_data <= reply_ram[reply_addr];
  end

endmodule
