// ARP and UDP frame transmitter

module sys_net_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  input  logic        arp_request,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  input  logic        reply_request,
  input  logic [7:0]  reply_kind,
  input  logic [15:0] reply_session,
  input  logic [31:0] reply_sequence,
  input  logic [6:0]  reply_count,
  input  logic [15:0] board_session,
  input  logic [31:0] board_sequence,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [23:0] reply_sum,
  output logic        reply_done,
  output logic [5:0]  reply_addr,
  input  logic [63:0] reply_data,

  input  logic        readout_ready,
  input  logic [10:0] readout_length,
  input  logic [25:0] readout_sum,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  output logic        readout_take,
  output logic        readout_done,
  output logic [10:0] readout_addr,
  input  logic [7:0]  readout_data,

  output logic        reply_loading,
  output logic        arp_sent,
  output logic        frame_sent,
  output logic        readout_sent,

  output logic [7:0]  tx_data,
  output logic        tx_en
);

  import sys_pkg::*;

  localparam logic [1:0] FRAME_ARP     = 2'd0;
  localparam logic [1:0] FRAME_REPLY   = 2'd1;
  localparam logic [1:0] FRAME_READOUT = 2'd2;

  localparam logic [2:0] CONTEXT_FREE    = 3'd0;
  localparam logic [2:0] CONTEXT_SIZE    = 3'd7;
  localparam logic [2:0] CONTEXT_LOAD    = 3'd6;
  localparam logic [2:0] CONTEXT_SUM     = 3'd1;
  localparam logic [2:0] CONTEXT_FOLD    = 3'd2;
  localparam logic [2:0] CONTEXT_PATCH   = 3'd3;
  localparam logic [2:0] CONTEXT_READY   = 3'd4;
  localparam logic [2:0] CONTEXT_SENDING = 3'd5;

  localparam int CONTEXT_BYTES = 64;
  localparam int REPLY_HEADER  = HEADER_BYTES + OPERATIONS_OFFSET;
  localparam int GAP_BYTES     = 12;

  logic        running;
  logic        preamble;
  logic [2:0]  preamble_count;
  logic [10:0] field;
  logic        start_frame;

  // Hold an ARP reply until the transmitter takes it, and drop requests that come meanwhile
  logic        arp_pending;
  logic [47:0] arp_pending_mac;
  logic [31:0] arp_pending_ip;
  logic        take_arp;
  logic [2:0]  context_state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arp_pending     <= 1'b0;
      arp_pending_mac <= '0;
      arp_pending_ip  <= '0;
    end else if (take_arp) begin
      arp_pending <= 1'b0;
    end else if (arp_request && !arp_pending) begin
      arp_pending     <= 1'b1;
      arp_pending_mac <= arp_mac;
      arp_pending_ip  <= arp_ip;
    end
  end

  // Choose the next frame
  // ARP and transport replies are one class, taken in arrival order. A class frame that goes ahead of
  // waiting readout leaves a debt of eight times its wire bytes, paid at one a cycle, so the class
  // takes at most an eighth of the line while readout waits. The sources hold their fields until the load.
  logic        reply_taken;
  logic        last_was_class;
  logic        reply_waiting;
  logic        class_waiting;
  logic        class_turn;
  logic        arp_turn;
  logic        arp_first;
  logic        overtaking;
  logic [12:0] debt;
  logic        paid;
  logic [12:0] charge;
  logic [1:0]  chosen;

  assign reply_waiting = reply_request && !reply_taken;
  assign class_waiting = arp_pending || reply_waiting;
  assign class_turn    = class_waiting && (!readout_ready || (!last_was_class && paid));
  assign arp_turn      = arp_pending && (!reply_waiting || arp_first);
  assign take_arp      = context_state == CONTEXT_LOAD && chosen == FRAME_ARP;
  assign readout_take  = context_state == CONTEXT_LOAD && chosen == FRAME_READOUT;
  assign reply_loading = context_state == CONTEXT_LOAD && chosen == FRAME_REPLY;

  // Note which of the two class members came first
  // A pending ARP reply is older than a transport reply that starts to wait after it, and the other way round.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 arp_first <= 1'b1;
    else if (!reply_waiting) arp_first <= 1'b1;
    else if (!arp_pending)   arp_first <= 1'b0;
  end

  // Prepare the frame in a header register, sum its header words as it rotates, and patch in the checksums
  logic [8*CONTEXT_BYTES-1:0] header;
  logic [1:0]  context_kind;
  logic [10:0] context_payload;
  logic [4:0]  rotation;
  logic [20:0] ip_sum;
  logic [27:0] udp_sum;
  logic [16:0] ip_fold, udp_fold;
  logic [15:0] ip_checksum, udp_checksum;
  logic [15:0] identification;
  logic [15:0] word;
  logic [15:0] total_length, udp_length;
  logic [10:0] payload_length;
  logic [1:0]  fold_step;
  logic [15:0] udp_value;
  logic        shifting;

  logic [47:0] chosen_mac;
  logic [31:0] chosen_ip;
  logic [15:0] chosen_port;
  logic [25:0] chosen_sum;
  logic [8*CONTEXT_BYTES-1:0] arp_header, udp_header;
  logic [8*OPERATIONS_OFFSET-1:0] transport_header;

  assign word = header[8*CONTEXT_BYTES-1 -: 16];

  // Lay out both kinds of header, with the transport header only in replies
  assign transport_header = chosen == FRAME_REPLY ?
                            {TRANSPORT_MAGIC, TRANSPORT_VERSION, reply_kind, reply_session, 9'd0, reply_count,
                             reply_sequence, board_session, 16'd0, board_sequence} : '0;
  assign arp_header = {chosen_mac, mac_address, ETHERTYPE_ARP, 16'h0001, ETHERTYPE_IPV4, 8'd6, 8'd4,
                       16'h0002, mac_address, ip_address, chosen_mac, chosen_ip, 176'd0};
  assign udp_header = {chosen_mac, mac_address, ETHERTYPE_IPV4, 16'h4500, total_length, identification,
                       16'h4000, IP_TTL, IP_PROTOCOL_UDP, 16'd0, ip_address, chosen_ip,
                       chosen == FRAME_REPLY ? PORT_TRANSPORT : PORT_READOUT, chosen_port, udp_length, 16'd0,
                       transport_header, 16'd0};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      context_state   <= CONTEXT_FREE;
      header          <= '0;
      context_kind    <= FRAME_ARP;
      context_payload <= '0;
      rotation        <= '0;
      ip_sum          <= '0;
      udp_sum         <= '0;
      ip_fold         <= '0;
      udp_fold        <= '0;
      ip_checksum     <= '0;
      udp_checksum    <= '0;
      identification  <= '0;
      fold_step       <= '0;
      udp_value       <= '0;
      shifting        <= 1'b0;
      total_length    <= '0;
      udp_length      <= '0;
      payload_length  <= '0;
      chosen          <= FRAME_ARP;
      chosen_mac      <= '0;
      chosen_ip       <= '0;
      chosen_port     <= '0;
      chosen_sum      <= '0;
      reply_taken     <= 1'b0;
      last_was_class  <= 1'b0;
      overtaking      <= 1'b0;
      debt            <= '0;
      paid            <= 1'b1;
      charge          <= '0;
    end else begin
      if (reply_done) reply_taken <= 1'b0;
      if (debt != '0) debt <= debt - 1'b1;
      paid <= (debt <= 13'd1) && !(context_state == CONTEXT_LOAD && overtaking);

      case (context_state)
        // Capture the destination and sum of the chosen source, so that the load sees registers only
        CONTEXT_FREE: begin
          rotation <= '0;
          ip_sum   <= '0;
          if (class_turn || readout_ready) begin
            chosen         <= !class_turn ? FRAME_READOUT : arp_turn ? FRAME_ARP : FRAME_REPLY;
            chosen_mac     <= !class_turn ? readout_mac : arp_turn ? arp_pending_mac : reply_mac;
            chosen_ip      <= !class_turn ? readout_ip : arp_turn ? arp_pending_ip : reply_ip;
            chosen_port    <= !class_turn ? readout_port : reply_port;
            chosen_sum     <= !class_turn ? readout_sum : 26'(reply_sum);
            payload_length <= !class_turn ? readout_length :
                              11'(OPERATIONS_OFFSET) + {1'b0, reply_count, 3'b000};
            overtaking     <= class_turn && readout_ready;
            context_state  <= CONTEXT_SIZE;
          end
        end

        // An ARP reply is 84 byte times on the wire, a UDP frame 66 more than its payload
        CONTEXT_SIZE: begin
          udp_length    <= 16'(payload_length) + 16'd8;
          total_length  <= 16'(payload_length) + 16'd28;
          charge        <= chosen == FRAME_ARP ? 13'd672 : 13'({payload_length + 11'd66, 3'b000});
          context_state <= CONTEXT_LOAD;
        end

        CONTEXT_LOAD: begin
          header          <= chosen == FRAME_ARP ? arp_header : udp_header;
          context_kind    <= chosen;
          context_payload <= payload_length;
          udp_sum         <= 28'(chosen_sum);
          last_was_class  <= chosen != FRAME_READOUT;
          if (overtaking) debt <= charge;
          context_state   <= chosen == FRAME_ARP ? CONTEXT_READY : CONTEXT_SUM;
          if (chosen != FRAME_ARP) identification <= identification + 1'b1;
          if (chosen == FRAME_REPLY) reply_taken <= 1'b1;
        end

        // Words 7 to 16 are the IPv4 header, words 13 to 30 the addresses, UDP header and transport header
        // The pseudo-header repeats the UDP length (word 19) and adds the protocol.
        CONTEXT_SUM: begin
          header  <= {header[8*CONTEXT_BYTES-17:0], word};
          rotation <= rotation + 1'b1;
          if (rotation >= 5'd7 && rotation <= 5'd16) ip_sum <= ip_sum + 21'(word);
          if (rotation == 5'd0) udp_sum <= udp_sum + 28'(IP_PROTOCOL_UDP);
          else if (rotation == 5'd19) udp_sum <= udp_sum + 28'({word, 1'b0});
          else if (rotation >= 5'd13 && rotation <= 5'd30) udp_sum <= udp_sum + 28'(word);
          if (&rotation) begin
            fold_step     <= '0;
            context_state <= CONTEXT_FOLD;
          end
        end

        CONTEXT_FOLD: begin
          fold_step <= fold_step + 1'b1;
          if (fold_step == 2'd0) begin
            ip_fold  <= 17'(ip_sum[15:0]) + 17'(ip_sum[20:16]);
            udp_fold <= 17'(udp_sum[15:0]) + 17'(udp_sum[27:16]);
          end else if (fold_step == 2'd1) begin
            ip_checksum <= ~(ip_fold[15:0] + 16'(ip_fold[16]));
            udp_value   <= ~(udp_fold[15:0] + 16'(udp_fold[16]));
          end else begin
            udp_checksum  <= udp_value == 16'd0 ? 16'hFFFF : udp_value;
            context_state <= CONTEXT_PATCH;
          end
        end

        // A computed UDP checksum of zero is sent as all ones, because zero means none
        CONTEXT_PATCH: begin
          header[8*(CONTEXT_BYTES-24)-1 -: 16] <= ip_checksum;
          header[8*(CONTEXT_BYTES-40)-1 -: 16] <= udp_checksum;
          context_state <= CONTEXT_READY;
        end

        CONTEXT_READY: ;

        default: ;
      endcase

      // Hand the header to the frame sequencer, which shifts it out from the first byte after the preamble
      if (context_state == CONTEXT_READY && start_frame) context_state <= CONTEXT_SENDING;
      if (shifting) header <= header << 8;
      if (preamble && preamble_count == 3'd7) shifting <= 1'b1;
      if (context_state == CONTEXT_SENDING && field == 11'(REPLY_HEADER)) begin
        shifting      <= 1'b0;
        context_state <= CONTEXT_FREE;
      end
    end
  end

  // Frame sequencer
  logic [1:0]  active_kind;
  logic [10:0] header_end;
  logic [10:0] body_end;
  logic [10:0] data_end;
  logic [10:0] fcs_end;
  logic [10:0] gap_end;

  assign start_frame = !running && context_state == CONTEXT_READY;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running        <= 1'b0;
      preamble       <= 1'b0;
      preamble_count <= '0;
      field          <= '0;
      active_kind    <= FRAME_ARP;
      header_end     <= '0;
      body_end       <= '0;
      data_end       <= '0;
      fcs_end        <= '0;
      gap_end        <= '0;
      reply_done     <= 1'b0;
      readout_done   <= 1'b0;
      arp_sent       <= 1'b0;
      frame_sent     <= 1'b0;
      readout_sent   <= 1'b0;
    end else begin
      reply_done   <= 1'b0;
      readout_done <= 1'b0;
      arp_sent     <= 1'b0;
      frame_sent   <= 1'b0;
      readout_sent <= 1'b0;

      // Work out the frame sizes during the preamble
      // The gap ends two fields early, because the last field and the start cycle are idle too.
      data_end <= body_end < 11'd60 ? 11'd60 : body_end;
      fcs_end  <= data_end + 11'd4;
      gap_end  <= data_end + 11'(4 + GAP_BYTES - 2);

      if (start_frame) begin
        running        <= 1'b1;
        preamble       <= 1'b1;
        preamble_count <= '0;
        field          <= '0;
        active_kind    <= context_kind;
        header_end     <= context_kind == FRAME_REPLY ? 11'(REPLY_HEADER) : 11'(HEADER_BYTES);
        body_end       <= context_kind == FRAME_ARP ? 11'(HEADER_BYTES) : 11'(HEADER_BYTES) + context_payload;
      end else if (running) begin
        if (preamble) begin
          preamble_count <= preamble_count + 1'b1;
          if (preamble_count == 3'd7) preamble <= 1'b0;
        end else begin
          field <= field + 1'b1;
          if (field == gap_end) running <= 1'b0;

          // Release the source once its last byte has been read
          if (field == fcs_end) begin
            frame_sent   <= 1'b1;
            arp_sent     <= active_kind == FRAME_ARP;
            reply_done   <= active_kind == FRAME_REPLY;
            readout_done <= active_kind == FRAME_READOUT;
            readout_sent <= active_kind == FRAME_READOUT;
          end
        end
      end
    end
  end

  // Stage 0: find the region of the frame
  localparam logic [2:0] REGION_IDLE     = 3'd0;
  localparam logic [2:0] REGION_PREAMBLE = 3'd1;
  localparam logic [2:0] REGION_HEADER   = 3'd2;
  localparam logic [2:0] REGION_BODY     = 3'd3;
  localparam logic [2:0] REGION_PAD      = 3'd4;
  localparam logic [2:0] REGION_FCS      = 3'd5;

  localparam logic [2:0] BYTE_IDLE  = 3'd0;
  localparam logic [2:0] BYTE_FIXED = 3'd1;
  localparam logic [2:0] BYTE_DATA  = 3'd2;
  localparam logic [2:0] BYTE_RAM   = 3'd3;
  localparam logic [2:0] BYTE_FCS   = 3'd4;

  logic [2:0]  region, region_0;
  logic [10:0] body_0;
  logic        start_of_frame_0;
  logic [7:0]  header_byte_0;
  logic        readout_0;

  always_comb begin
    if (!running)                 region = REGION_IDLE;
    else if (preamble)            region = REGION_PREAMBLE;
    else if (field < header_end)  region = REGION_HEADER;
    else if (field < body_end)    region = REGION_BODY;
    else if (field < data_end)    region = REGION_PAD;
    else if (field < fcs_end)     region = REGION_FCS;
    else                          region = REGION_IDLE;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region_0         <= REGION_IDLE;
      body_0           <= '0;
      start_of_frame_0 <= 1'b0;
      header_byte_0    <= '0;
      readout_0        <= 1'b0;
    end else begin
      region_0         <= region;
      body_0           <= field - header_end;
      start_of_frame_0 <= preamble_count == 3'd7;
      header_byte_0    <= header[8*CONTEXT_BYTES-1 -: 8];
      readout_0        <= active_kind == FRAME_READOUT;
    end
  end

  // Stage 1: choose among the prepared bytes and address the body RAMs
  logic [2:0] next_kind;
  logic [7:0] next_byte;

  always_comb begin
    next_kind = BYTE_DATA;
    next_byte = 8'h00;
    case (region_0)
      REGION_IDLE: next_kind = BYTE_IDLE;
      REGION_PREAMBLE: begin
        next_kind = BYTE_FIXED;
        next_byte = start_of_frame_0 ? 8'hD5 : 8'h55;
      end
      REGION_HEADER: next_byte = header_byte_0;
      REGION_BODY:   next_kind = BYTE_RAM;
      REGION_FCS:    next_kind = BYTE_FCS;
      default: ;
    endcase
  end

  assign reply_addr   = body_0[8:3];
  assign readout_addr = body_0;

  // Stages 2 and 3: register both RAM outputs, then pick the byte
  // The block RAM outputs are slow, so nothing but a register follows them.
  logic [2:0]  kind_1, kind_2, kind_3;
  logic [7:0]  byte_1, byte_2, byte_3;
  logic [2:0]  select_1, select_2;
  logic        readout_1, readout_2;
  logic [63:0] word_2;
  logic [7:0]  readout_byte_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kind_1         <= BYTE_IDLE;
      byte_1         <= '0;
      select_1       <= '0;
      readout_1      <= 1'b0;
      kind_2         <= BYTE_IDLE;
      byte_2         <= '0;
      select_2       <= '0;
      readout_2      <= 1'b0;
      word_2         <= '0;
      readout_byte_2 <= '0;
      kind_3         <= BYTE_IDLE;
      byte_3         <= '0;
    end else begin
      kind_1         <= next_kind;
      byte_1         <= next_byte;
      select_1       <= body_0[2:0];
      readout_1      <= readout_0;
      kind_2         <= kind_1;
      byte_2         <= byte_1;
      select_2       <= select_1;
      readout_2      <= readout_1;
      word_2         <= reply_data;
      readout_byte_2 <= readout_data;
      kind_3         <= kind_2;
      byte_3         <= kind_2 != BYTE_RAM ? byte_2 : readout_2 ? readout_byte_2 : word_2[63 - 8 * select_2 -: 8];
    end
  end

  // Stage 4: drive the byte and run the CRC
  logic [31:0] crc;
  logic [1:0]  fcs_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc       <= '1;
      fcs_index <= '0;
      tx_data   <= '0;
      tx_en     <= 1'b0;
    end else begin
      tx_en   <= kind_3 != BYTE_IDLE;
      tx_data <= 8'h00;
      case (kind_3)
        BYTE_FIXED: begin
          tx_data   <= byte_3;
          crc       <= '1;
          fcs_index <= '0;
        end
        BYTE_DATA, BYTE_RAM: begin
          tx_data <= byte_3;
          crc     <= crc32_byte(crc, byte_3);
        end
        BYTE_FCS: begin
          tx_data   <= ~crc[8 * fcs_index +: 8];
          fcs_index <= fcs_index + 1'b1;
        end
        default: ;
      endcase
    end
  end

endmodule
