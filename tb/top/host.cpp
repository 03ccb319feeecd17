// Host on the RGMII pins

#include "host.hpp"

#include <cstdio>

namespace bench {

namespace {

const Mac kBroadcast{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};

void put16(std::vector<uint8_t>& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value);
}

void put_mac(std::vector<uint8_t>& bytes, const Mac& mac)
{
    bytes.insert(bytes.end(), mac.begin(), mac.end());
}

uint32_t get16(const std::vector<uint8_t>& bytes, size_t at)
{
    return uint32_t(bytes[at]) << 8 | bytes[at + 1];
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at)
{
    return get16(bytes, at) << 16 | get16(bytes, at + 2);
}

Mac get_mac(const std::vector<uint8_t>& bytes, size_t at)
{
    Mac mac;
    for (int i = 0; i < 6; ++i)
        mac[size_t(i)] = bytes[at + size_t(i)];
    return mac;
}

std::vector<uint8_t> ethernet_header(const Mac& destination, const Mac& source, uint16_t type)
{
    std::vector<uint8_t> frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    put16(frame, type);
    return frame;
}

}  // namespace

uint32_t ethernet_crc(const std::vector<uint8_t>& bytes, size_t first, size_t count)
{
    uint32_t crc = 0xFFFFFFFF;
    for (size_t i = first; i < first + count; ++i) {
        crc ^= bytes[i];
        for (int b = 0; b < 8; ++b)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

uint16_t internet_checksum(const std::vector<uint8_t>& bytes, size_t first, size_t count, uint32_t sum)
{
    for (size_t i = 0; i < count; i += 2) {
        uint32_t word = uint32_t(bytes[first + i]) << 8;
        if (i + 1 < count)
            word |= bytes[first + i + 1];
        sum += word;
    }
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

std::string ip_text(uint32_t address)
{
    char text[20];
    std::snprintf(text, sizeof text, "%u.%u.%u.%u", address >> 24, address >> 16 & 255, address >> 8 & 255,
                  address & 255);
    return text;
}

std::string mac_text(const Mac& mac)
{
    char text[20];
    std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", mac[0], mac[1], mac[2], mac[3], mac[4], mac[5]);
    return text;
}

std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame)
{
    std::vector<uint8_t> padded = frame;
    while (padded.size() < 60)
        padded.push_back(0);
    uint32_t fcs = ethernet_crc(padded, 0, padded.size());
    std::vector<uint8_t> wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), padded.begin(), padded.end());
    for (int i = 0; i < 4; ++i)
        wire.push_back(uint8_t(fcs >> (8 * i)));
    return wire;
}

std::vector<uint8_t> udp_frame(const Mac& destination_mac, const Mac& source_mac, uint32_t source_ip,
                               uint32_t destination_ip, uint16_t source_port, uint16_t destination_port,
                               const std::vector<uint8_t>& payload)
{
    std::vector<uint8_t> frame = ethernet_header(destination_mac, source_mac, kEtherIpv4);

    // IPv4 header without options, not fragmented
    size_t ip = frame.size();
    uint32_t total = 20 + 8 + uint32_t(payload.size());
    frame.push_back(0x45);
    frame.push_back(0);
    put16(frame, total);
    put16(frame, 0);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    put32(frame, source_ip);
    put32(frame, destination_ip);
    uint16_t header_sum = internet_checksum(frame, ip, 20);
    frame[ip + 10] = uint8_t(header_sum >> 8);
    frame[ip + 11] = uint8_t(header_sum);

    // UDP header, checksum over the pseudo header
    size_t udp = frame.size();
    put16(frame, source_port);
    put16(frame, destination_port);
    put16(frame, 8 + uint32_t(payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    uint32_t pseudo = (source_ip >> 16) + (source_ip & 0xFFFF) + (destination_ip >> 16) + (destination_ip & 0xFFFF) +
                      17 + 8 + uint32_t(payload.size());
    uint16_t sum = internet_checksum(frame, udp, frame.size() - udp, pseudo);
    if (sum == 0)
        sum = 0xFFFF;
    frame[udp + 6] = uint8_t(sum >> 8);
    frame[udp + 7] = uint8_t(sum);
    return frame;
}

std::vector<uint8_t> Host::transport_frame(const std::vector<uint8_t>& payload) const
{
    if (udp)
        return udp_frame(board_mac, host_mac, host_ip, board_ip, host_register_port, kRegisterPort, payload);
    std::vector<uint8_t> frame = ethernet_header(board_mac, host_mac, kEtherTransport);
    frame.insert(frame.end(), payload.begin(), payload.end());
    return frame;
}

std::vector<uint8_t> Host::arp_frame(bool reply, const Mac& target_mac, uint32_t target_ip) const
{
    std::vector<uint8_t> frame = ethernet_header(reply ? target_mac : kBroadcast, host_mac, kEtherArp);
    put16(frame, 1);
    put16(frame, kEtherIpv4);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, reply ? 2 : 1);
    put_mac(frame, host_mac);
    put32(frame, host_ip);
    put_mac(frame, reply ? target_mac : Mac{});
    put32(frame, target_ip);
    return frame;
}

void Host::receive(const std::vector<uint8_t>& frame, std::vector<uint8_t>* answer)
{
    ++stats.frames;
    size_t wire = frame.size() + 4 + size_t(kWireOverhead);
    stats.wire_bytes += long(wire);
    if (frame.size() < 60) {
        fail("Ethernet frame of " + std::to_string(frame.size()) + " bytes from the board, below the 60-byte minimum");
        return;
    }
    Mac destination = get_mac(frame, 0);
    Mac source = get_mac(frame, 6);
    uint32_t type = get16(frame, 12);
    if (source != board_mac) {
        fail("Ethernet frame from " + mac_text(source) + ", not from the board address " + mac_text(board_mac));
        return;
    }
    if (destination != host_mac && destination != kBroadcast) {
        ++stats.ignored;
        return;
    }
    if (type == kEtherArp) {
        receive_arp(frame, answer);
    } else if (type == kEtherIpv4) {
        receive_ipv4(frame, wire);
    } else if (type == kEtherTransport) {
        if (udp) {
            fail("register reply in an 0x88B5 frame while the host uses UDP");
            return;
        }
        ++stats.register_replies;
        if (on_register_reply)
            on_register_reply(std::vector<uint8_t>(frame.begin() + 14, frame.end()));
    } else {
        char text[80];
        std::snprintf(text, sizeof text, "Ethernet frame of type 0x%04x from the board", type);
        fail(text);
    }
}

void Host::receive_arp(const std::vector<uint8_t>& frame, std::vector<uint8_t>* answer)
{
    if (get16(frame, 14) != 1 || get16(frame, 16) != kEtherIpv4 || frame[18] != 6 || frame[19] != 4) {
        fail("ARP packet from the board with a wrong hardware or protocol type or length");
        return;
    }
    uint32_t operation = get16(frame, 20);
    Mac sender_mac = get_mac(frame, 22);
    uint32_t sender_ip = get32(frame, 28);
    Mac target_mac = get_mac(frame, 32);
    uint32_t target_ip = get32(frame, 38);
    if (sender_mac != board_mac || sender_ip != board_ip) {
        fail("ARP packet from the board names " + mac_text(sender_mac) + " at " + ip_text(sender_ip) +
             " as its sender, not " + mac_text(board_mac) + " at " + ip_text(board_ip));
        return;
    }
    if (operation == 2) {
        ++stats.arp_replies;
        if (target_mac != host_mac || target_ip != host_ip || get_mac(frame, 0) != host_mac) {
            fail("ARP reply addressed to " + mac_text(target_mac) + " at " + ip_text(target_ip) + ", not to the host");
            return;
        }
        if (on_arp_reply)
            on_arp_reply(sender_mac);
    } else if (operation == 1) {
        ++stats.arp_requests;
        if (target_ip == host_ip && answer)
            *answer = arp_frame(true, sender_mac, sender_ip);
    } else {
        fail("ARP packet from the board with operation " + std::to_string(operation));
    }
}

void Host::receive_ipv4(const std::vector<uint8_t>& frame, size_t wire)
{
    const size_t ip = 14;
    char text[160];
    if (frame[ip] != 0x45) {
        std::snprintf(text, sizeof text, "IPv4 header from the board starts with 0x%02x, not 0x45", frame[ip]);
        fail(text);
        return;
    }
    uint32_t total = get16(frame, ip + 2);
    if (total < 28 || ip + total > frame.size()) {
        std::snprintf(text, sizeof text, "IPv4 total length %u in a frame of %zu bytes", total, frame.size());
        fail(text);
        return;
    }
    if (internet_checksum(frame, ip, 20) != 0) {
        fail("IPv4 header checksum from the board does not match");
        return;
    }
    if ((get16(frame, ip + 6) & 0x3FFF) != 0 || frame[ip + 8] == 0 || frame[ip + 9] != 17) {
        std::snprintf(text, sizeof text, "IPv4 packet from the board with flags and offset 0x%04x, TTL %u, protocol %u",
                      get16(frame, ip + 6), frame[ip + 8], frame[ip + 9]);
        fail(text);
        return;
    }
    uint32_t source_ip = get32(frame, ip + 12);
    uint32_t destination_ip = get32(frame, ip + 16);
    if (source_ip != board_ip || destination_ip != host_ip) {
        fail("IPv4 packet from " + ip_text(source_ip) + " to " + ip_text(destination_ip) + ", expected " +
             ip_text(board_ip) + " to " + ip_text(host_ip));
        return;
    }

    const size_t udp = ip + 20;
    uint32_t source_port = get16(frame, udp);
    uint32_t destination_port = get16(frame, udp + 2);
    uint32_t length = get16(frame, udp + 4);
    if (length != total - 20) {
        std::snprintf(text, sizeof text, "UDP length %u in an IPv4 packet of %u bytes", length, total);
        fail(text);
        return;
    }
    // a zero checksum means none was computed, which UDP over IPv4 allows
    if (get16(frame, udp + 6) != 0) {
        uint32_t pseudo = (source_ip >> 16) + (source_ip & 0xFFFF) + (destination_ip >> 16) +
                          (destination_ip & 0xFFFF) + 17 + length;
        if (internet_checksum(frame, udp, length, pseudo) != 0) {
            std::snprintf(text, sizeof text, "UDP checksum from port %u does not match", source_port);
            fail(text);
            return;
        }
    }
    std::vector<uint8_t> payload(frame.begin() + long(udp + 8), frame.begin() + long(udp + length));

    if (source_port == kRegisterPort) {
        if (destination_port != host_register_port) {
            std::snprintf(text, sizeof text, "register reply to port %u, the request came from %u", destination_port,
                          host_register_port);
            fail(text);
            return;
        }
        ++stats.register_replies;
        if (on_register_reply)
            on_register_reply(payload);
    } else if (source_port == kReadoutPort) {
        if (destination_port != host_readout_port) {
            std::snprintf(text, sizeof text, "readout datagram to port %u, the readout registers give %u",
                          destination_port, host_readout_port);
            fail(text);
            return;
        }
        ++stats.readout_datagrams;
        stats.readout_wire_bytes += long(wire);
        if (on_readout)
            on_readout(payload);
    } else {
        std::snprintf(text, sizeof text, "UDP datagram from port %u of the board", source_port);
        fail(text);
    }
}

}  // namespace bench
