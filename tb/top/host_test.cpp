// Host and readout checker self-test

#include "host.hpp"
#include "readout_check.hpp"

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

using namespace bench;

namespace {

const Mac kBoard{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
const Mac kHost{{0x02, 0x00, 0x00, 0x00, 0x00, 0xAA}};
constexpr uint32_t kBoardIp = 0xC0A80164;
constexpr uint32_t kHostIp = 0xC0A8010A;
constexpr uint16_t kHostReadout = 40002;
constexpr int kStampOffset = 1234;

int failures = 0;

// One run of the host and the checker on frames that a board would send
struct Rig {
    Host host;
    ReadoutCheck readout;
    std::vector<std::string> errors;
    std::vector<std::vector<uint8_t>> replies;
    std::vector<Mac> arp;

    Rig()
    {
        host.udp = true;
        host.host_readout_port = kHostReadout;
        host.fail = [this](const std::string& message) { errors.push_back(message); };
        host.on_register_reply = [this](const std::vector<uint8_t>& payload) { replies.push_back(payload); };
        host.on_readout = [this](const std::vector<uint8_t>& payload) { readout.datagram(payload, 0); };
        host.on_arp_reply = [this](const Mac& mac) { arp.push_back(mac); };
        readout.fail = [this](const std::string& message) { errors.push_back(message); };
    }

    // frames on the wire are padded to the minimum length
    void receive(std::vector<uint8_t> frame)
    {
        frame.resize(std::max<size_t>(frame.size(), 60));
        std::vector<uint8_t> answer;
        host.receive(frame, &answer);
    }
};

std::vector<uint8_t> from_board(uint16_t source_port, uint16_t destination_port, const std::vector<uint8_t>& payload)
{
    return udp_frame(kHost, kBoard, kBoardIp, kHostIp, source_port, destination_port, payload);
}

// Accepted events of generated frames and the datagrams a correct board sends for them
struct Traffic {
    std::vector<AcceptedEvent> events;
    std::vector<std::vector<uint8_t>> datagrams;
};

Traffic traffic(int count)
{
    Traffic out;
    jetmodel::GeneratorConfig generator;
    generator.seed = 77;
    generator.occupancy = 0.5;
    jetmodel::EventGenerator source(generator);
    jetmodel::ProcessConfig config;
    config.merge = jetmodel::test_merge_config();
    for (int i = 0; i < count; ++i) {
        AcceptedEvent event;
        event.name = "event " + std::to_string(i);
        event.frame = source.next().frame;
        event.frame.bunch = uint16_t(100 + 72 * i);
        event.status.lane_error_mask = i == 3 ? 0x00400000u : 0;
        event.result = jetmodel::process_frame(event.frame, config, event.status);
        event.driven = uint16_t(event.result.decision | (i == 5 ? 0x8000 : 0));
        event.decision_edge = 20000 + 72 * i;
        out.events.push_back(event);

        uint16_t stamp = uint16_t((event.decision_edge - 96 + kStampOffset) % jetmodel::kOrbitCrossings);
        jetmodel::ReadoutEvent readout = jetmodel::readout_event(event.frame, event.status, event.result, uint32_t(i),
                                                                 stamp, true, (event.driven & 0x8000) != 0);
        for (auto& packet : jetmodel::readout_packets(readout, 10))
            out.datagrams.push_back(packet);
    }
    return out;
}

// Run the rig on the traffic after a change, and require a message with the given text
void expect(const std::string& what, const std::string& message,
            const std::function<void(Traffic&, std::vector<std::vector<uint8_t>>&)>& change)
{
    Rig rig;
    Traffic data = traffic(12);
    std::vector<std::vector<uint8_t>> frames;
    for (auto& payload : data.datagrams)
        frames.push_back(from_board(kReadoutPort, kHostReadout, payload));
    change(data, frames);
    for (auto& event : data.events)
        rig.readout.accepted(event);
    for (auto& frame : frames)
        rig.receive(frame);
    rig.readout.finish();

    bool caught = false;
    for (auto& error : rig.errors)
        caught |= error.find(message) != std::string::npos;
    bool clean = message.empty();
    bool good = clean ? rig.errors.empty() && rig.readout.stats.events == 12 && rig.readout.stats.maps == 2 : caught;
    std::printf("host_test: %-44s %s\n", what.c_str(), good ? (clean ? "passes" : "caught") : "NOT AS EXPECTED");
    if (!good) {
        ++failures;
        for (size_t i = 0; i < rig.errors.size() && i < 3; ++i)
            std::printf("host_test:   %s\n", rig.errors[i].c_str());
    }
}

// Rebuild the frame of one datagram after its payload was changed
void rewrite(Traffic& data, std::vector<std::vector<uint8_t>>& frames, size_t index,
             const std::function<void(std::vector<uint8_t>&)>& edit)
{
    edit(data.datagrams[index]);
    frames[index] = from_board(kReadoutPort, kHostReadout, data.datagrams[index]);
}

}  // namespace

int main()
{
    std::printf("host_test: readout of 12 generated events with maps for events 0 and 10\n");
    auto none = [](Traffic&, std::vector<std::vector<uint8_t>>&) {};
    expect("correct datagrams", "", none);

    // datagram level
    expect("IPv4 header checksum", "IPv4 header checksum", [](Traffic&, std::vector<std::vector<uint8_t>>& f) {
        f[2][24] ^= 0x01;
    });
    expect("UDP checksum", "UDP checksum", [](Traffic&, std::vector<std::vector<uint8_t>>& f) { f[1][50] ^= 0x10; });
    expect("source address", "IPv4 packet from", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        f[0] = udp_frame(kHost, kBoard, kBoardIp + 1, kHostIp, kReadoutPort, kHostReadout, d.datagrams[0]);
    });
    expect("destination port", "readout datagram to port", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        f[0] = udp_frame(kHost, kBoard, kBoardIp, kHostIp, kReadoutPort, kHostReadout + 1, d.datagrams[0]);
    });
    expect("source MAC", "not from the board address", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        Mac other = kBoard;
        other[5] = 9;
        f[0] = udp_frame(kHost, other, kBoardIp, kHostIp, kReadoutPort, kHostReadout, d.datagrams[0]);
    });

    // packet fields, with the datagram rebuilt so that only the field is wrong
    expect("one jet record bit", "jet record", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 6, [](std::vector<uint8_t>& p) { p[24 + 8 + 5] ^= 0x04; });
    });
    expect("event number", "event number", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 6, [](std::vector<uint8_t>& p) { p[7] ^= 0x01; });
    });
    expect("busy bit of the decision word", "decision word", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 10, [](std::vector<uint8_t>& p) { p[10] ^= 0x80; });
    });
    expect("lane error mask", "lane error mask", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 8, [](std::vector<uint8_t>& p) { p[17] ^= 0x40; });
    });
    expect("stamp one crossing off", "stamp", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 9, [](std::vector<uint8_t>& p) { p[15] ^= 0x01; });
    });
    // the first packet carries one record and the stamp of an older event, so it must not set the stamp offset
    expect("stale jet list in the first packet", "event 0: jet packet, stamp",
           [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 0, [](std::vector<uint8_t>& p) {
            p.resize(24 + 8);
            p[2] = 0;
            p[3] = 8;
            p[20] = 1;
            uint32_t stamp = ((uint32_t(p[14]) << 8 | p[15]) + 3564 - 288) % 3564;
            p[14] = uint8_t(stamp >> 8);
            p[15] = uint8_t(stamp);
        });
    });
    expect("map flag", "flags", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 7, [](std::vector<uint8_t>& p) { p[21] ^= 0x04; });
    });
    expect("one map tower", "towers eta", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 3, [](std::vector<uint8_t>& p) { p[24 + 3 * 40] ^= 0x08; });
    });
    expect("map part missing", "map part", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        d.datagrams.erase(d.datagrams.begin() + 2);
        f.erase(f.begin() + 2);
    });
    expect("event never read out", "not read out", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        d.datagrams.erase(d.datagrams.begin() + 6);
        f.erase(f.begin() + 6);
    });
    expect("packet of no accepted event", "matches no accepted event", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 8, [](std::vector<uint8_t>& p) { p[9] ^= 0x02; });
    });
    expect("announced length", "announces a payload", [](Traffic& d, std::vector<std::vector<uint8_t>>& f) {
        rewrite(d, f, 8, [](std::vector<uint8_t>& p) { p.push_back(0); });
    });

    // ARP, register replies and the raw transport
    {
        Rig rig;
        Host board;
        board.host_mac = kBoard;
        board.host_ip = kBoardIp;
        rig.receive(board.arp_frame(true, kHost, kHostIp));
        std::vector<uint8_t> reply{0x4A, 0x54, 1, 2};
        reply.resize(28);
        rig.receive(from_board(kRegisterPort, rig.host.host_register_port, reply));
        std::vector<uint8_t> request = rig.host.transport_frame({1, 2, 3});
        bool good = rig.errors.empty() && rig.arp.size() == 1 && rig.arp[0] == kBoard && rig.replies.size() == 1 &&
                    rig.replies[0] == reply && request.size() == 14 + 20 + 8 + 3 && request[23] == 17;
        std::printf("host_test: %-44s %s\n", "ARP reply and register reply in UDP", good ? "passes" : "NOT AS EXPECTED");
        failures += !good;

        Rig wrong;
        Host stranger = board;
        stranger.host_ip = kBoardIp + 5;
        wrong.receive(stranger.arp_frame(true, kHost, kHostIp));
        wrong.receive(from_board(kRegisterPort, 1234, reply));
        good = wrong.errors.size() == 2 && wrong.errors[0].find("ARP packet") != std::string::npos &&
               wrong.errors[1].find("register reply to port") != std::string::npos;
        std::printf("host_test: %-44s %s\n", "ARP sender and reply port", good ? "caught" : "NOT AS EXPECTED");
        failures += !good;
    }

    std::printf("host_test: %s, %d checks not as expected\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
