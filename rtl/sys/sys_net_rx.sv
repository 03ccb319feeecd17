// ARP, IPv4 and UDP receive

module sys_net_rx (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_empty,
  input  logic [9:0]  fifo_data,
  output logic        fifo_read,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic        datagram_end,
  output logic        datagram_good,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,

  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        frame_good,
  output logic        frame_bad,
  output logic        ip_dropped,
  output logic        udp_dropped,
  output logic        port_dropped
);

  import sys_pkg::*;

  // Register each byte from the FIFO, which is read in every cycle
  logic       byte_valid;
  logic [7:0] byte_in;
  logic       byte_last;
  logic       byte_bad;

  assign fifo_read = !fifo_empty;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_in    <= '0;
      byte_last  <= 1'b0;
      byte_bad   <= 1'b0;
    end else begin
      byte_valid <= !fifo_empty;
      byte_in    <= fifo_data[7:0];
      byte_last  <= fifo_data[9];
      byte_bad   <= fifo_data[8];
    end
  end

  // Place each byte: count its offset and decode the fields it belongs to into registered flags
  // Decoding a stage ahead keeps the wide offset compares off the field registers' enables. Each
  // byte is also compared here with every byte of the board's addresses, and the match flags pick
  // the result by position, because selecting the address byte by offset ahead of the compare did
  // not meet 166 MHz.
  logic [10:0] offset;
  logic [11:0] udp_end;
  logic        carries_udp;
  logic        placed_valid, placed_last, placed_bad;
  logic [7:0]  placed_byte;
  logic [10:0] placed_offset;
  logic [15:0] term;
  logic [5:0]  mac_byte_equal, mac_position;
  logic [3:0]  ip_byte_equal, ip_position;
  logic        byte_all_ones;
  logic [7:0]  arp_expected;
  logic        at_start, in_mac, in_source, in_type;
  logic        at_ip, in_ip, in_total, at_fragment_high, at_fragment_low, at_protocol;
  logic        in_source_ip, at_destination_ip, in_destination_ip;
  logic        in_source_port, in_destination_port, in_udp_length, in_udp_checksum;
  logic        at_pseudo, in_udp_header, in_payload;
  logic        in_arp_fixed, in_arp_mac, in_arp_ip, at_arp_target, in_arp_target;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offset              <= '0;
      placed_valid        <= 1'b0;
      placed_last         <= 1'b0;
      placed_bad          <= 1'b0;
      placed_byte         <= '0;
      placed_offset       <= '0;
      term                <= '0;
      mac_byte_equal      <= '0;
      mac_position        <= '0;
      ip_byte_equal       <= '0;
      ip_position         <= '0;
      byte_all_ones       <= 1'b0;
      arp_expected        <= '0;
      at_start            <= 1'b0;
      in_mac              <= 1'b0;
      in_source           <= 1'b0;
      in_type             <= 1'b0;
      at_ip               <= 1'b0;
      in_ip               <= 1'b0;
      in_total            <= 1'b0;
      at_fragment_high    <= 1'b0;
      at_fragment_low     <= 1'b0;
      at_protocol         <= 1'b0;
      in_source_ip        <= 1'b0;
      at_destination_ip   <= 1'b0;
      in_destination_ip   <= 1'b0;
      in_source_port      <= 1'b0;
      in_destination_port <= 1'b0;
      in_udp_length       <= 1'b0;
      in_udp_checksum     <= 1'b0;
      at_pseudo           <= 1'b0;
      in_udp_header       <= 1'b0;
      in_payload          <= 1'b0;
      in_arp_fixed        <= 1'b0;
      in_arp_mac          <= 1'b0;
      in_arp_ip           <= 1'b0;
      at_arp_target       <= 1'b0;
      in_arp_target       <= 1'b0;
    end else begin
      placed_valid <= byte_valid;
      if (byte_valid) begin
        if (byte_last)               offset <= '0;
        else if (offset != 11'h7FF)  offset <= offset + 1'b1;
      end

      placed_last         <= byte_last;
      placed_bad          <= byte_bad;
      placed_byte         <= byte_in;
      placed_offset       <= offset;
      term                <= offset[0] ? {8'd0, byte_in} : {byte_in, 8'd0};
      byte_all_ones       <= &byte_in;
      at_start            <= offset == 11'd0;
      in_mac              <= !at_least(16'(offset), 6);
      in_source           <= at_least(16'(offset), 6) && !at_least(16'(offset), 12);
      in_type             <= offset == 11'd12 || offset == 11'd13;
      at_ip               <= offset == 11'd14;
      in_ip               <= at_least(16'(offset), 14) && !at_least(16'(offset), 34);
      in_total            <= offset == 11'd16 || offset == 11'd17;
      at_fragment_high    <= offset == 11'd20;
      at_fragment_low     <= offset == 11'd21;
      at_protocol         <= offset == 11'd23;
      in_source_ip        <= at_least(16'(offset), 26) && !at_least(16'(offset), 30);
      at_destination_ip   <= offset == 11'd30;
      in_destination_ip   <= at_least(16'(offset), 30) && !at_least(16'(offset), 34);
      in_source_port      <= offset == 11'd34 || offset == 11'd35;
      in_destination_port <= offset == 11'd36 || offset == 11'd37;
      in_udp_length       <= offset == 11'd38 || offset == 11'd39;
      in_udp_checksum     <= offset == 11'd40 || offset == 11'd41;
      at_pseudo           <= offset == 11'd26;
      in_udp_header       <= at_least(16'(offset), 26) && !at_least(16'(offset), 42);
      in_payload          <= at_least(16'(offset), 42) && {1'b0, offset} < udp_end;
      in_arp_fixed        <= at_least(16'(offset), 14) && !at_least(16'(offset), 22);
      in_arp_mac          <= at_least(16'(offset), 22) && !at_least(16'(offset), 28);
      in_arp_ip           <= at_least(16'(offset), 28) && !at_least(16'(offset), 32);
      at_arp_target       <= offset == 11'd38;
      in_arp_target       <= at_least(16'(offset), 38) && !at_least(16'(offset), 42);

      // Compare with the address bytes, most significant first on the wire
      for (int k = 0; k < 6; k++) begin
        mac_byte_equal[k] <= byte_in == mac_address[8 * k +: 8];
        mac_position[k]   <= offset[2:0] == 3'(5 - k);
      end
      for (int k = 0; k < 4; k++) begin
        ip_byte_equal[k] <= byte_in == ip_address[8 * k +: 8];
        ip_position[k]   <= offset[1:0] == 2'(1 - k);
      end

      // ARP request for IPv4 over Ethernet, offsets 14 to 21
      case (offset[2:0])
        3'd6:    arp_expected <= 8'h00;
        3'd7:    arp_expected <= 8'h01;
        3'd0:    arp_expected <= 8'h08;
        3'd1:    arp_expected <= 8'h00;
        3'd2:    arp_expected <= 8'h06;
        3'd3:    arp_expected <= 8'h04;
        3'd4:    arp_expected <= 8'h00;
        default: arp_expected <= 8'h01;
      endcase
    end
  end

  // Fields of the frame, ARP and IPv4 alike
  logic        mac_match, broadcast;
  logic [47:0] frame_source;
  logic [15:0] frame_type;
  logic [7:0]  version_length;
  logic [15:0] total_length, total_length_next;
  logic [16:0] length_needed;
  logic        fragment;
  logic [7:0]  protocol;
  logic [31:0] frame_ip;
  logic        ip_match;
  logic [15:0] frame_port;
  logic [15:0] destination_port;
  logic [11:0] udp_length;
  logic [15:0] udp_length_next;
  logic [15:0] udp_length_sum;
  logic        udp_header_fits;
  logic [15:0] udp_checksum;
  logic        arp_fixed;
  logic        arp_target;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic [20:0] ip_sum;
  logic [27:0] udp_sum;

  assign total_length_next = {total_length[7:0], placed_byte};
  assign udp_length_next   = {udp_length[7:0], placed_byte};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mac_match        <= 1'b0;
      broadcast        <= 1'b0;
      frame_source     <= '0;
      frame_type       <= '0;
      version_length   <= '0;
      total_length     <= '0;
      length_needed    <= 17'd18;
      fragment         <= 1'b0;
      protocol         <= '0;
      frame_ip         <= '0;
      ip_match         <= 1'b0;
      frame_port       <= '0;
      destination_port <= '0;
      udp_length       <= '0;
      udp_length_sum   <= 16'd20;
      udp_header_fits  <= 1'b0;
      udp_checksum     <= '0;
      udp_end          <= '0;
      carries_udp      <= 1'b0;
      arp_fixed        <= 1'b0;
      arp_target       <= 1'b0;
      arp_sender_mac   <= '0;
      arp_sender_ip    <= '0;
      ip_sum           <= '0;
      udp_sum          <= '0;
      payload_valid    <= 1'b0;
      payload_data     <= '0;
    end else begin
      payload_valid <= 1'b0;
      udp_end       <= 12'(udp_length) + 12'd34;
      carries_udp   <= frame_type == ETHERTYPE_IPV4 && protocol == IP_PROTOCOL_UDP;

      if (placed_valid) begin
        // Ethernet header
        if (in_mac) begin
          mac_match <= (at_start || mac_match) && |(mac_byte_equal & mac_position);
          broadcast <= (at_start || broadcast) && byte_all_ones;
        end
        if (in_source) frame_source <= {frame_source[39:0], placed_byte};
        if (in_type)   frame_type <= {frame_type[7:0], placed_byte};

        // IPv4 header and its checksum
        if (in_ip)            ip_sum <= (at_ip ? '0 : ip_sum) + 21'(term);
        if (at_ip)            version_length <= placed_byte;
        // Check the lengths as they arrive, so that the verdict at the end of the frame has no
        // adder or wide compare in front of it
        if (in_total) begin
          total_length  <= total_length_next;
          length_needed <= 17'(total_length_next) + 17'd18;
        end
        if (at_fragment_high) fragment <= placed_byte[5:0] != 0;
        if (at_fragment_low && placed_byte != 0) fragment <= 1'b1;
        if (at_protocol)      protocol <= placed_byte;
        if (in_source_ip)     frame_ip <= {frame_ip[23:0], placed_byte};
        if (in_destination_ip)
          ip_match <= (at_destination_ip || ip_match) && |(ip_byte_equal & ip_position);

        // UDP header
        if (in_source_port)      frame_port <= {frame_port[7:0], placed_byte};
        if (in_destination_port) destination_port <= {destination_port[7:0], placed_byte};
        if (in_udp_length) begin
          udp_length      <= 12'(udp_length_next);
          udp_length_sum  <= udp_length_next + 16'd20;
          udp_header_fits <= at_least(udp_length_next, 8);
        end
        if (in_udp_checksum)     udp_checksum <= {udp_checksum[7:0], placed_byte};

        // Sum the pseudo-header, which holds the UDP length a second time, the header and the payload
        if (in_udp_header || in_payload)
          udp_sum <= (at_pseudo ? 28'(IP_PROTOCOL_UDP) : udp_sum) + (in_udp_length ? 28'({term, 1'b0}) : 28'(term));
        if (in_payload) begin
          payload_valid <= carries_udp;
          payload_data  <= placed_byte;
        end

        // ARP request fields
        if (in_arp_fixed) arp_fixed <= (at_ip || arp_fixed) && placed_byte == arp_expected;
        if (in_arp_mac)   arp_sender_mac <= {arp_sender_mac[39:0], placed_byte};
        if (in_arp_ip)    arp_sender_ip <= {arp_sender_ip[23:0], placed_byte};
        if (in_arp_target)
          arp_target <= (at_arp_target || arp_target) && |(ip_byte_equal & ip_position);
      end
    end
  end

  // Judge the frame over three cycles after its last byte
  logic        end_0, end_1;
  logic        bad_0;
  logic [11:0] frame_bytes;
  logic [16:0] ip_fold, udp_fold;
  logic        to_board_ip, to_board_arp;
  logic        header_ok, length_ok, udp_length_ok, udp_to_port, checksum_absent;
  logic        ip_checksum_ok, udp_checksum_ok;
  logic        bad_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      end_0           <= 1'b0;
      bad_0           <= 1'b0;
      frame_bytes     <= '0;
      end_1           <= 1'b0;
      bad_1           <= 1'b0;
      ip_fold         <= '0;
      udp_fold        <= '0;
      to_board_ip     <= 1'b0;
      to_board_arp    <= 1'b0;
      header_ok       <= 1'b0;
      length_ok       <= 1'b0;
      udp_length_ok   <= 1'b0;
      udp_to_port     <= 1'b0;
      checksum_absent <= 1'b0;
      ip_checksum_ok  <= 1'b0;
      udp_checksum_ok <= 1'b0;
      datagram_end    <= 1'b0;
      datagram_good   <= 1'b0;
      source_mac      <= '0;
      source_ip       <= '0;
      source_port     <= '0;
      arp_request     <= 1'b0;
      arp_mac         <= '0;
      arp_ip          <= '0;
      frame_good      <= 1'b0;
      frame_bad       <= 1'b0;
      ip_dropped      <= 1'b0;
      udp_dropped     <= 1'b0;
      port_dropped    <= 1'b0;
    end else begin
      end_0       <= placed_valid && placed_last;
      bad_0       <= placed_bad;
      frame_bytes <= {1'b0, placed_offset} + 12'd1;

      // Fold the sums and compare the fields
      end_1           <= end_0;
      bad_1           <= bad_0;
      ip_fold         <= 17'(ip_sum[15:0]) + 17'(ip_sum[20:16]);
      udp_fold        <= 17'(udp_sum[15:0]) + 17'(udp_sum[27:16]);
      to_board_ip     <= mac_match && frame_type == ETHERTYPE_IPV4;
      to_board_arp    <= (mac_match || broadcast) && frame_type == ETHERTYPE_ARP && arp_fixed && arp_target &&
                         at_least(16'(frame_bytes), 46);
      header_ok       <= version_length == 8'h45 && !fragment && ip_match && at_least(total_length, 20);
      length_ok       <= length_needed <= 17'(frame_bytes);
      udp_length_ok   <= udp_header_fits && udp_length_sum == total_length;
      udp_to_port     <= protocol == IP_PROTOCOL_UDP && destination_port == PORT_TRANSPORT;
      checksum_absent <= udp_checksum == 16'd0;

      // Finish the fold by comparing both cases of its end-around carry, then give the verdict
      ip_checksum_ok  <= ip_fold[16] ? ip_fold[15:0] == 16'hFFFE : ip_fold[15:0] == 16'hFFFF;
      udp_checksum_ok <= udp_fold[16] ? udp_fold[15:0] == 16'hFFFE : udp_fold[15:0] == 16'hFFFF;

      datagram_end  <= 1'b0;
      datagram_good <= 1'b0;
      arp_request   <= 1'b0;
      frame_good    <= 1'b0;
      frame_bad     <= 1'b0;
      ip_dropped    <= 1'b0;
      udp_dropped   <= 1'b0;
      port_dropped  <= 1'b0;
      if (end_1) begin
        datagram_end  <= 1'b1;
        frame_good    <= !bad_1;
        frame_bad     <= bad_1;
        if (!bad_1 && to_board_ip) begin
          if (!(header_ok && length_ok && ip_checksum_ok)) ip_dropped <= 1'b1;
          else if (!udp_to_port) port_dropped <= 1'b1;
          else if (!(udp_length_ok && (checksum_absent || udp_checksum_ok))) udp_dropped <= 1'b1;
          else datagram_good <= 1'b1;
        end
        arp_request <= !bad_1 && to_board_arp;
        source_mac  <= frame_source;
        source_ip   <= frame_ip;
        source_port <= frame_port;
        arp_mac     <= arp_sender_mac;
        arp_ip      <= arp_sender_ip;
      end
    end
  end

endmodule
