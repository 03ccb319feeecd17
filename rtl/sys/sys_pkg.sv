// Sys constants and Ethernet CRC

package sys_pkg;

  // register transport payload
  localparam logic [15:0] TRANSPORT_MAGIC     = 16'h4A54;
  localparam logic [7:0]  TRANSPORT_VERSION   = 8'h01;
  localparam logic [7:0]  KIND_REQUEST        = 8'h01;
  localparam logic [7:0]  KIND_REPLY          = 8'h02;
  localparam logic [7:0]  KIND_STALE          = 8'h03;
  localparam int          MAX_OPERATIONS      = 64;
  localparam int          OPERATIONS_OFFSET   = 20;

  // Ethernet, ARP, IPv4 and UDP
  localparam logic [31:0] CRC_RESIDUE       = 32'hDEBB20E3;
  localparam logic [15:0] ETHERTYPE_IPV4    = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP     = 16'h0806;
  localparam logic [7:0]  IP_PROTOCOL_UDP   = 8'd17;
  localparam logic [7:0]  IP_TTL            = 8'd64;
  localparam logic [15:0] PORT_TRANSPORT    = 16'd50001;
  localparam logic [15:0] PORT_READOUT      = 16'd50002;
  localparam int          UDP_PAYLOAD_BYTES = 1472;
  localparam int          HEADER_BYTES      = 42;

  // value >= limit for a constant limit, in LUTs
  // Yosys maps a compare with a constant, such as offset < 11'd34, to a carry chain of
  // CCU2C cells, several times the logic that this form gives.
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
    logic greater, equal;
    greater = 1'b0;
    equal   = 1'b1;
    for (int i = 15; i >= 0; i--) begin
      greater |= equal && value[i] && !limit[i];
      equal   &= value[i] == limit[i];
    end
    return greater || equal;
  endfunction

  // next CRC-32 after one byte, LSB first, register not inverted
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[0] ^ data[i]) c = (c >> 1) ^ 32'hEDB88320;
      else                c = c >> 1;
    end
    return c;
  endfunction

endpackage
