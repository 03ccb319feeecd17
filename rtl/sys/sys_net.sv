// Network stack

module sys_net (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_empty,
  input  logic [9:0]  fifo_data,
  output logic        fifo_read,

  input  logic [47:0] mac_address,
  input  logic        transport_idle,
  input  logic [31:0] ip_written,
  output logic [5:0]  events,

  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic        datagram_end,
  output logic        datagram_good,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,
  output logic        frame_good,
  output logic        frame_bad,
  output logic        frame_sent,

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

  input  logic        ro_valid,
  input  logic [7:0]  ro_data,
  input  logic        ro_last,
  output logic        ro_ready,
  input  logic [10:0] ro_length,
  input  logic [47:0] ro_host_mac,
  input  logic [31:0] ro_host_ip,
  input  logic [15:0] ro_host_port,

  output logic [7:0]  tx_data,
  output logic        tx_en
);

  import regmap_pkg::*;

  logic [31:0] ip_address;
  logic        reply_loading;

  // Receive
  logic        arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        ip_dropped, udp_dropped, port_dropped;

  sys_net_rx receiver (
    .clk(clk),
    .rst(rst),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .datagram_end(datagram_end),
    .datagram_good(datagram_good),
    .source_mac(source_mac),
    .source_ip(source_ip),
    .source_port(source_port),
    .arp_request(arp_request),
    .arp_mac(arp_mac),
    .arp_ip(arp_ip),
    .frame_good(frame_good),
    .frame_bad(frame_bad),
    .ip_dropped(ip_dropped),
    .udp_dropped(udp_dropped),
    .port_dropped(port_dropped)
  );

  // Readout datagrams
  logic        queued;
  logic [10:0] queued_length;
  logic [25:0] queued_sum;
  logic [47:0] queued_mac;
  logic [31:0] queued_ip;
  logic [15:0] queued_port;
  logic        readout_take, readout_done;
  logic [10:0] readout_addr;
  logic [7:0]  readout_data;
  logic        readout_discarded;

  sys_net_readout readout (
    .clk(clk),
    .rst(rst),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .ro_length(ro_length),
    .ro_host_mac(ro_host_mac),
    .ro_host_ip(ro_host_ip),
    .ro_host_port(ro_host_port),
    .queued(queued),
    .queued_length(queued_length),
    .queued_sum(queued_sum),
    .queued_mac(queued_mac),
    .queued_ip(queued_ip),
    .queued_port(queued_port),
    .take(readout_take),
    .done(readout_done),
    .read_addr(readout_addr),
    .read_data(readout_data),
    .discarded(readout_discarded)
  );

  // Transmit
  logic arp_sent, readout_sent;

  sys_net_tx transmitter (
    .clk(clk),
    .rst(rst),
    .mac_address(mac_address),
    .ip_address(ip_address),
    .arp_request(arp_request),
    .arp_mac(arp_mac),
    .arp_ip(arp_ip),
    .reply_request(reply_request),
    .reply_kind(reply_kind),
    .reply_session(reply_session),
    .reply_sequence(reply_sequence),
    .reply_count(reply_count),
    .board_session(board_session),
    .board_sequence(board_sequence),
    .reply_mac(reply_mac),
    .reply_ip(reply_ip),
    .reply_port(reply_port),
    .reply_sum(reply_sum),
    .reply_done(reply_done),
    .reply_addr(reply_addr),
    .reply_data(reply_data),
    .readout_ready(queued),
    .readout_length(queued_length),
    .readout_sum(queued_sum),
    .readout_mac(queued_mac),
    .readout_ip(queued_ip),
    .readout_port(queued_port),
    .readout_take(readout_take),
    .readout_done(readout_done),
    .readout_addr(readout_addr),
    .readout_data(readout_data),
    .arp_sent(arp_sent),
    .frame_sent(frame_sent),
    .reply_loading(reply_loading),
    .readout_sent(readout_sent),
    .tx_data(tx_data),
    .tx_en(tx_en)
  );

  // Count in the register file
  assign events = {readout_discarded, readout_sent, port_dropped, udp_dropped, ip_dropped, arp_sent};

  // Put a written address in force once the reply to its request is prepared, so that the reply
  // still leaves from the address that the request was sent to
  always_ff @(posedge clk or posedge rst)
    if (rst)
      ip_address <= RESET_SYS_IP_ADDRESS;
    else if (transport_idle || reply_loading)
      ip_address <= ip_written;

endmodule
