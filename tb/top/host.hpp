// Host on the RGMII pins

#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace bench {

using Mac = std::array<uint8_t, 6>;

constexpr uint16_t kEtherArp = 0x0806;
constexpr uint16_t kEtherIpv4 = 0x0800;
constexpr uint16_t kEtherTransport = 0x88B5;
constexpr uint16_t kRegisterPort = 50001;
constexpr uint16_t kReadoutPort = 50002;
constexpr int kWireOverhead = 20;                       // preamble, start delimiter and gap, in bytes

uint32_t ethernet_crc(const std::vector<uint8_t>& bytes, size_t first, size_t count);
uint16_t internet_checksum(const std::vector<uint8_t>& bytes, size_t first, size_t count, uint32_t sum = 0);
std::string ip_text(uint32_t address);
std::string mac_text(const Mac& mac);

// Ethernet frame from its destination address to the end of the payload, as bytes on the wire:
// preamble, start delimiter, frame padded to 60 bytes, FCS
std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame);

// Ethernet frame of one UDP datagram in IPv4, from the destination address to the end of the payload
std::vector<uint8_t> udp_frame(const Mac& destination_mac, const Mac& source_mac, uint32_t source_ip,
                               uint32_t destination_ip, uint16_t source_port, uint16_t destination_port,
                               const std::vector<uint8_t>& payload);

struct HostStats {
    long frames = 0;                                    // frames from the board with a good FCS
    long wire_bytes = 0;                                // their bytes on the wire, gap included
    long arp_requests = 0;
    long arp_replies = 0;
    long register_replies = 0;
    long readout_datagrams = 0;
    long readout_wire_bytes = 0;
    long ignored = 0;
};

// Frames to the board and the demultiplexing of the frames from it. The register
// transport travels either raw (EtherType 0x88B5) or in UDP to port 50001.
class Host {
public:
    Mac board_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
    Mac host_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0xAA}};
    uint32_t board_ip = 0xC0A80164;                     // 192.168.1.100, the reset value
    uint32_t host_ip = 0xC0A8010A;                      // 192.168.1.10
    uint16_t host_register_port = 40001;
    uint16_t host_readout_port = 40002;
    bool udp = true;

    std::function<void(const std::string&)> fail;
    std::function<void(const std::vector<uint8_t>&)> on_register_reply;
    std::function<void(const std::vector<uint8_t>&)> on_readout;
    std::function<void(const Mac&)> on_arp_reply;

    // frames from the destination address to the end of the payload
    std::vector<uint8_t> transport_frame(const std::vector<uint8_t>& payload) const;
    std::vector<uint8_t> arp_frame(bool reply, const Mac& target_mac, uint32_t target_ip) const;

    // one frame from the board, preamble and FCS removed and the FCS already checked
    void receive(const std::vector<uint8_t>& frame, std::vector<uint8_t>* answer);

    HostStats stats;

private:
    void receive_arp(const std::vector<uint8_t>& frame, std::vector<uint8_t>* answer);
    void receive_ipv4(const std::vector<uint8_t>& frame, size_t wire);
};

}  // namespace bench
