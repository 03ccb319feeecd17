// Host frames for the testbenches
// The including module provides monitor_clk and passes every transmitted frame to take_frame.

function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
  logic [31:0] c;
  c = crc;
  for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
  return c;
endfunction

logic [47:0] board_mac = 48'h0200_0000_0001;
logic [31:0] board_ip = 32'hC0A8_0164;
logic [47:0] host_a = 48'h0200_0000_00AA;
logic [47:0] host_b = 48'h0200_0000_00BB;

// Each host has the IPv4 address 192.168.1.x and the UDP port 40000 + x, x being its last MAC byte
function automatic logic [31:0] host_ip(input logic [47:0] mac);
  return {24'hC0A801, mac[7:0]};
endfunction

function automatic logic [15:0] host_port(input logic [47:0] mac);
  return 16'd40000 + 16'(mac[7:0]);
endfunction

// Faults that finish_request can plant
localparam int FAULT_NONE         = 0;
localparam int FAULT_IP_CHECKSUM  = 1;
localparam int FAULT_UDP_CHECKSUM = 2;
localparam int FAULT_PORT         = 3;
localparam int FAULT_ADDRESS      = 4;
localparam int FAULT_NO_CHECKSUM  = 5;
localparam int FAULT_FRAGMENT     = 6;
localparam int FAULT_OPTIONS      = 7;
localparam int FAULT_MAC          = 8;
localparam int FAULT_UDP_LENGTH   = 9;

logic [7:0]  payload [0:1599];
int          payload_length;
logic [7:0]  request [0:1599];
int          request_length;
logic [47:0] request_source;
logic        request_finished;
int          request_fault = FAULT_NONE;

task automatic put(input logic [7:0] value);
  payload[payload_length] = value;
  payload_length++;
endtask

task automatic put32(input logic [31:0] value);
  for (int i = 3; i >= 0; i--) put(value[8*i +: 8]);
endtask

task automatic frame_put(input logic [7:0] value);
  request[request_length] = value;
  request_length++;
endtask

task automatic frame_put16(input logic [15:0] value);
  frame_put(value[15:8]);
  frame_put(value[7:0]);
endtask

task automatic frame_put32(input logic [31:0] value);
  frame_put16(value[31:16]);
  frame_put16(value[15:0]);
endtask

// Ones' complement sum of the request bytes from start, count bytes, folded to 16 bits
function automatic logic [15:0] request_sum(input int start, input int count, input logic [31:0] initial_sum);
  logic [31:0] sum;
  sum = initial_sum;
  for (int i = 0; i < count; i += 2)
    sum += {16'd0, request[start + i], i + 1 < count ? request[start + i + 1] : 8'h00};
  while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
  return sum[15:0];
endfunction

// Start the transport payload of a request
task automatic begin_request(input logic [47:0] source, input logic [15:0] session,
                             input logic [31:0] sequence_number, input int count);
  payload_length   = 0;
  request_source   = source;
  request_finished = 1'b0;
  put(8'h4A); put(8'h54); put(8'h01); put(8'h01);
  put(session[15:8]); put(session[7:0]);
  put(8'(count >> 8)); put(8'(count));
  put32(sequence_number);
  put32(32'h0);
  put32(32'h0);
endtask

task automatic add_operation(input logic [7:0] code, input logic [15:0] address, input logic [31:0] data);
  put(code); put(8'h00); put(address[15:8]); put(address[7:0]);
  put32(data);
endtask

// Wrap the payload in UDP, IPv4 and Ethernet, pad, and append the FCS, once per request
task automatic finish_request(input logic corrupt);
  logic [31:0] crc;
  logic [15:0] checksum;
  int          udp_start;
  int          ip_header;
  logic [31:0] destination;
  if (request_finished) return;
  destination      = request_fault == FAULT_ADDRESS ? board_ip + 1 : board_ip;
  request_finished = 1'b1;
  request_length   = 0;
  ip_header        = request_fault == FAULT_OPTIONS ? 24 : 20;

  // Ethernet header
  for (int i = 5; i >= 0; i--) frame_put(request_fault == FAULT_MAC ? 8'h02 + 8'(i) : board_mac[8*i +: 8]);
  for (int i = 5; i >= 0; i--) frame_put(request_source[8*i +: 8]);
  frame_put16(16'h0800);

  // IPv4 header
  frame_put(request_fault == FAULT_OPTIONS ? 8'h46 : 8'h45);
  frame_put(8'h00);
  frame_put16(16'(ip_header + 8 + payload_length));
  frame_put16(16'h1234);
  frame_put16(request_fault == FAULT_FRAGMENT ? 16'h2000 : 16'h4000);
  frame_put(8'd64);
  frame_put(8'd17);
  frame_put16(16'h0000);
  frame_put32(host_ip(request_source));
  frame_put32(destination);
  if (request_fault == FAULT_OPTIONS) frame_put32(32'h0100_0000);
  checksum = ~request_sum(14, ip_header, 32'd0);
  if (request_fault == FAULT_IP_CHECKSUM) checksum = checksum ^ 16'h0100;
  request[24] = checksum[15:8];
  request[25] = checksum[7:0];

  // UDP header and payload
  udp_start = request_length;
  frame_put16(host_port(request_source));
  frame_put16(request_fault == FAULT_PORT ? 16'd50003 : 16'd50001);
  frame_put16(16'(8 + payload_length + (request_fault == FAULT_UDP_LENGTH ? 2 : 0)));
  frame_put16(16'h0000);
  for (int i = 0; i < payload_length; i++) frame_put(payload[i]);
  checksum = ~request_sum(udp_start, 8 + payload_length,
                          32'(host_ip(request_source) >> 16) + 32'(host_ip(request_source) & 32'hFFFF) +
                          32'(destination >> 16) + 32'(destination & 32'hFFFF) + 32'd17 + 32'(8 + payload_length));
  if (checksum == 16'h0000) checksum = 16'hFFFF;
  if (request_fault == FAULT_NO_CHECKSUM) checksum = 16'h0000;
  if (request_fault == FAULT_UDP_CHECKSUM) checksum = checksum ^ 16'h0001;
  request[udp_start + 6] = checksum[15:8];
  request[udp_start + 7] = checksum[7:0];

  // Pad and append the FCS
  while (request_length < 60) frame_put(8'h00);
  crc = '1;
  for (int i = 0; i < request_length; i++) crc = crc_byte(crc, request[i]);
  crc = ~crc;
  for (int i = 0; i < 4; i++) frame_put(crc[8*i +: 8]);
  if (corrupt) request[20] = request[20] ^ 8'h01;
  request_fault = FAULT_NONE;
endtask

// An ARP request from a host, to the broadcast address unless unicast is set
task automatic make_arp(input logic [47:0] sender, input logic [31:0] target, input logic [15:0] operation,
                        input logic unicast);
  logic [31:0] crc;
  request_length   = 0;
  request_source   = sender;
  request_finished = 1'b1;
  for (int i = 5; i >= 0; i--) frame_put(unicast ? board_mac[8*i +: 8] : 8'hFF);
  for (int i = 5; i >= 0; i--) frame_put(sender[8*i +: 8]);
  frame_put16(16'h0806);
  frame_put16(16'h0001);
  frame_put16(16'h0800);
  frame_put(8'd6);
  frame_put(8'd4);
  frame_put16(operation);
  for (int i = 5; i >= 0; i--) frame_put(sender[8*i +: 8]);
  frame_put32(host_ip(sender));
  for (int i = 0; i < 6; i++) frame_put(8'h00);
  frame_put32(target);
  while (request_length < 60) frame_put(8'h00);
  crc = '1;
  for (int i = 0; i < request_length; i++) crc = crc_byte(crc, request[i]);
  crc = ~crc;
  for (int i = 0; i < 4; i++) frame_put(crc[8*i +: 8]);
endtask

// Transmitted frames, preamble included, sorted into transport replies, ARP replies and readout
logic [7:0]  capture [0:1599];
logic [7:0]  inspect [0:1599];
int          inspect_length;
logic [7:0]  reply [0:1599];
int          reply_length = 0;
int          replies = 0;
logic [7:0]  arp_reply [0:1599];
int          arp_reply_length = 0;
int          arp_replies = 0;
logic [7:0]  readout_frame [0:1599];
int          readout_length = 0;
int          readout_frames = 0;
int          other_frames = 0;
string       frame_problem;

function automatic logic [15:0] inspect16(input int offset);
  return {inspect[offset], inspect[offset + 1]};
endfunction

function automatic logic [31:0] inspect32(input int offset);
  return {inspect[offset], inspect[offset + 1], inspect[offset + 2], inspect[offset + 3]};
endfunction

function automatic logic [47:0] inspect48(input int offset);
  return {inspect16(offset), inspect32(offset + 2)};
endfunction

function automatic logic [15:0] inspect_sum(input int start, input int count, input logic [31:0] initial_sum);
  logic [31:0] sum;
  sum = initial_sum;
  for (int i = 0; i < count; i += 2)
    sum += {16'd0, inspect[start + i], i + 1 < count ? inspect[start + i + 1] : 8'h00};
  while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
  return sum[15:0];
endfunction

function automatic logic inspect_fcs_ok();
  logic [31:0] crc;
  crc = '1;
  for (int i = 8; i < inspect_length; i++) crc = crc_byte(crc, inspect[i]);
  return inspect[0] == 8'h55 && inspect[7] == 8'hD5 && crc == 32'hDEBB20E3;
endfunction

// Check the framing and, for IPv4, every header field and both checksums; frame_problem names the first fault
function automatic logic inspect_frame(input logic [47:0] destination, input logic [31:0] destination_ip,
                                       input logic [15:0] destination_port, input logic [15:0] source_port);
  logic [31:0] crc;
  int          total;
  frame_problem = "";
  crc = '1;
  for (int i = 8; i < inspect_length; i++) crc = crc_byte(crc, inspect[i]);
  total = inspect16(8 + 16);
  if (inspect_length < 72)                                       frame_problem = "frame shorter than 64 bytes";
  else if (inspect[0] != 8'h55 || inspect[7] != 8'hD5)           frame_problem = "preamble";
  else if (crc != 32'hDEBB20E3)                                  frame_problem = "FCS";
  else if (inspect48(8) != destination)                          frame_problem = "destination MAC";
  else if (inspect48(14) != board_mac)                           frame_problem = "source MAC";
  else if (inspect16(20) != 16'h0800)                            frame_problem = "EtherType";
  else if (inspect16(22) != 16'h4500)                            frame_problem = "IPv4 version, header length or TOS";
  else if (total < 28 || 8 + 14 + total + 4 > inspect_length)    frame_problem = "IPv4 total length";
  else if (8 + 14 + total + 4 != inspect_length && 14 + total >= 60) frame_problem = "IPv4 total length against the frame";
  else if (inspect16(28) != 16'h4000)                            frame_problem = "IPv4 flags and fragment offset";
  else if (inspect[30] != 8'd64 || inspect[31] != 8'd17)         frame_problem = "IPv4 TTL or protocol";
  else if (inspect_sum(22, 20, 32'd0) != 16'hFFFF)               frame_problem = "IPv4 header checksum";
  else if (inspect32(34) != board_ip)                            frame_problem = "IPv4 source address";
  else if (inspect32(38) != destination_ip)                      frame_problem = "IPv4 destination address";
  else if (inspect16(42) != source_port)                         frame_problem = "UDP source port";
  else if (inspect16(44) != destination_port)                    frame_problem = "UDP destination port";
  else if (inspect16(46) != 16'(total - 20))                     frame_problem = "UDP length";
  else if (inspect16(48) == 16'h0000)                            frame_problem = "UDP checksum missing";
  else if (inspect_sum(42, total - 20, 32'(inspect16(34)) + 32'(inspect16(36)) + 32'(inspect16(38)) +
                       32'(inspect16(40)) + 32'd17 + 32'(total - 20)) != 16'hFFFF)
                                                                 frame_problem = "UDP checksum";
  return frame_problem == "";
endfunction

// Sort a captured frame by its EtherType and UDP source port
task automatic take_frame(input int length);
  logic [15:0] ethertype, port;
  ethertype = {capture[20], capture[21]};
  port      = {capture[42], capture[43]};
  if (length >= 22 && ethertype == 16'h0806) begin
    for (int i = 0; i < length; i++) arp_reply[i] = capture[i];
    arp_reply_length = length;
    arp_replies++;
  end else if (length >= 46 && ethertype == 16'h0800 && port == 16'd50002) begin
    for (int i = 0; i < length; i++) readout_frame[i] = capture[i];
    readout_length = length;
    readout_frames++;
  end else if (length >= 46 && ethertype == 16'h0800 && port == 16'd50001) begin
    for (int i = 0; i < length; i++) reply[i] = capture[i];
    reply_length = length;
    replies++;
  end else begin
    other_frames++;
  end
endtask

// Decoded transport reply
logic [7:0]  reply_kind;
logic [15:0] reply_session;
logic [31:0] reply_sequence;
logic [15:0] board_session;
logic [31:0] board_sequence;
int          reply_count;
logic [7:0]  reply_status [0:63];
logic [31:0] reply_data [0:63];

// Wait for a transport reply and decode it; got is 0 when none arrives, valid is 0 when a field is wrong
int reply_wait;
int longest_reply_wait = 0;
int reply_limit = 4000;

// Decode the last transport reply; valid is 0 when a field is wrong
task automatic decode_reply(output logic valid);
  for (int i = 0; i < reply_length; i++) inspect[i] = reply[i];
  inspect_length = reply_length;
  valid = inspect_frame(request_source, host_ip(request_source), host_port(request_source), 16'd50001) &&
          inspect16(50) == 16'h4A54 && inspect[52] == 8'h01 &&
          inspect16(8 + 16) == 16'(28 + 20 + 8 * inspect16(56));
  reply_kind     = inspect[53];
  reply_session  = inspect16(54);
  reply_count    = inspect16(56);
  reply_sequence = inspect32(58);
  board_session  = inspect16(62);
  board_sequence = inspect32(66);
  for (int i = 0; i < reply_count && i < 64; i++) begin
    reply_status[i] = inspect[70 + 8 * i + 1];
    reply_data[i]   = inspect32(70 + 8 * i + 4);
  end
endtask

task automatic wait_reply(output logic got, output logic valid);
  int start;
  int waited;
  start  = replies;
  waited = 0;
  while (replies == start && waited < reply_limit) begin
    @(posedge monitor_clk);
    waited++;
  end
  reply_wait = waited;
  if (waited > longest_reply_wait) longest_reply_wait = waited;
  got   = replies != start;
  valid = 1'b0;
  if (got) decode_reply(valid);
endtask

// Wait for an ARP reply; got is 0 when none arrives
task automatic wait_arp(input int cycles, output logic got);
  int start;
  int waited;
  start  = arp_replies;
  waited = 0;
  while (arp_replies == start && waited < cycles) begin
    @(posedge monitor_clk);
    waited++;
  end
  got = arp_replies != start;
  if (got) begin
    for (int i = 0; i < arp_reply_length; i++) inspect[i] = arp_reply[i];
    inspect_length = arp_reply_length;
  end
endtask
