// Readout checker

#include "readout_check.hpp"

#include <cstdio>

namespace bench {

namespace {

constexpr int kOrbit = jetmodel::kOrbitCrossings;

struct Field {
    int offset;
    int bytes;
    const char* name;
};

const Field kHeader[] = {
    {0, 1, "packet type"},       {1, 1, "part"},          {2, 2, "payload length"},   {4, 4, "event number"},
    {8, 2, "bunch counter"},     {10, 2, "decision word"}, {12, 2, "multiplicity"},   {14, 2, "stamp"},
    {16, 4, "lane error mask"},  {20, 1, "jet count"},    {21, 1, "flags"},           {22, 2, "reserved"},
};

uint64_t field(const std::vector<uint8_t>& bytes, int offset, int count)
{
    uint64_t value = 0;
    for (int i = 0; i < count; ++i)
        value = value << 8 | bytes[size_t(offset + i)];
    return value;
}

}  // namespace

void ReadoutCheck::accepted(AcceptedEvent event)
{
    ++stats.accepted;
    event.bx_epoch = bx_epoch_;
    queue_.push_back(std::move(event));
}

void ReadoutCheck::sys_reset()
{
    // events still queued may be lost with the reset, so they are not held against the board
    queue_.clear();
    next_event_ = 0;
    maps_open_ = false;
}

// Events accepted before a bx reset can still be read out after it, with
// stamps of the old count, so each bx epoch learns its own offset
void ReadoutCheck::bx_reset()
{
    ++bx_epoch_;
}

void ReadoutCheck::datagram(const std::vector<uint8_t>& payload, double now)
{
    if (payload.size() < size_t(jetmodel::kReadoutHeaderBytes)) {
        fail("readout datagram of " + std::to_string(payload.size()) + " bytes, shorter than its header");
        return;
    }
    stats.payload_bytes += long(payload.size());
    if (stats.first_time < 0)
        stats.first_time = now;
    stats.last_time = now;
    uint32_t length = uint32_t(field(payload, 2, 2));
    if (length + jetmodel::kReadoutHeaderBytes != payload.size()) {
        char text[120];
        std::snprintf(text, sizeof text, "readout datagram of %zu bytes announces a payload of %u bytes", payload.size(),
                      length);
        fail(text);
        return;
    }
    if (payload[0] == jetmodel::kPacketJets)
        jet_packet(payload, now);
    else if (payload[0] == jetmodel::kPacketMap)
        map_part(payload);
    else
        fail("readout datagram of packet type " + std::to_string(payload[0]));
}

void ReadoutCheck::jet_packet(const std::vector<uint8_t>& payload, double now)
{
    char text[200];
    uint32_t number = uint32_t(field(payload, 4, 4));
    uint16_t bunch = uint16_t(field(payload, 8, 2));
    uint16_t word = uint16_t(field(payload, 10, 2));
    if (maps_open_) {
        std::snprintf(text, sizeof text, "jet packet of event %u before map part %d of event %u", number, next_part_,
                      map_event_.event_number);
        fail(text);
        maps_open_ = false;
    }

    // find the accepted event, in accept order
    size_t index = 0;
    while (index < queue_.size() && queue_[index].frame.bunch != bunch)
        ++index;
    if (index == queue_.size()) {
        std::snprintf(text, sizeof text, "jet packet of event %u (bunch %u, decision 0x%04x) matches no accepted event",
                      number, bunch, word);
        fail(text);
        next_event_ = number + 1;
        return;
    }
    for (size_t i = 0; i < index; ++i) {
        ++stats.unsent;
        fail(queue_.front().name + ": accepted but not read out, a later event came first");
        queue_.pop_front();
    }
    AcceptedEvent event = std::move(queue_.front());
    queue_.pop_front();

    if (number != next_event_) {
        std::snprintf(text, sizeof text, ": event number %u, expected %u", number, next_event_);
        fail(event.name + text);
    }
    next_event_ = number + 1;

    // The board's crossing count is learned from the stamp of the first packet of each bx epoch that agrees
    // with the model in every other field, so that a stale stamp never sets it. The stamps of the packets
    // before it are checked once it is known.
    int base = int(((event.decision_edge - jetmodel::kLatencyCrossings) % kOrbit + kOrbit) % kOrbit);
    bool maps = jetmodel::has_maps(number, map_divider);
    bool known = offset_known_ && event.bx_epoch == offset_epoch_;
    uint16_t seen_stamp = uint16_t(field(payload, 14, 2));
    if (!known && event.stamp_valid) {
        jetmodel::ReadoutEvent expected = jetmodel::readout_event(event.frame, event.status, event.result, number,
                                                                  seen_stamp, true, (event.driven & 0x8000) != 0);
        std::vector<uint8_t> packet = jetmodel::jet_packet(expected, maps);
        if (packet == payload) {
            stamp_offset_ = (int(seen_stamp) - base + kOrbit) % kOrbit;
            offset_known_ = true;
            offset_epoch_ = event.bx_epoch;
            if (note)
                note("readout stamps run " + std::to_string(stamp_offset_) + " crossings ahead of the testbench's count");
            check_unstamped();
        } else {
            unstamped_.push_back({event.name, base, event.bx_epoch, seen_stamp});
            compare(event.name + ": jet packet", payload, packet, false);
            ++stats.events;
            if (maps)
                open_maps(expected, event.name);
            return;
        }
    }
    uint16_t stamp = uint16_t((base + stamp_offset_) % kOrbit);

    jetmodel::ReadoutEvent expected = jetmodel::readout_event(event.frame, event.status, event.result, number, stamp,
                                                              event.stamp_valid, (event.driven & 0x8000) != 0);
    compare(event.name + ": jet packet", payload, jetmodel::jet_packet(expected, maps), false);
    ++stats.events;
    if (maps)
        open_maps(expected, event.name);
    (void)now;
}

// Expect the map packets of an event from its first part
void ReadoutCheck::open_maps(const jetmodel::ReadoutEvent& expected, const std::string& name)
{
    maps_open_ = true;
    next_part_ = 0;
    map_event_ = expected;
    map_name_ = name;
}

// Check the stamps held back for the epoch whose offset has just been learned
void ReadoutCheck::check_unstamped()
{
    char text[200];
    auto held = unstamped_.begin();
    while (held != unstamped_.end()) {
        if (held->epoch != offset_epoch_) {
            ++held;
            continue;
        }
        int stamp = (held->base + stamp_offset_) % kOrbit;
        if (held->stamp != stamp) {
            std::snprintf(text, sizeof text, ": jet packet, stamp 0x%x, expected 0x%x", held->stamp, stamp);
            fail(held->name + text);
        }
        held = unstamped_.erase(held);
    }
}

void ReadoutCheck::map_part(const std::vector<uint8_t>& payload)
{
    uint32_t number = uint32_t(field(payload, 4, 4));
    int part = payload[1];
    if (!maps_open_ || number != map_event_.event_number || part != next_part_) {
        char text[160];
        std::snprintf(text, sizeof text, "map part %d of event %u, expected %s", part, number,
                      maps_open_ ? ("part " + std::to_string(next_part_) + " of event " +
                                    std::to_string(map_event_.event_number)).c_str()
                                 : "a jet packet");
        fail(text);
        return;
    }
    compare(map_name_ + ": map part " + std::to_string(part), payload, jetmodel::map_packet(map_event_, part), true);
    ++stats.map_parts;
    if (++next_part_ == jetmodel::kSectors) {
        maps_open_ = false;
        ++stats.maps;
    }
}

// Report each header field that differs, then the first record or tower pair
void ReadoutCheck::compare(const std::string& what, const std::vector<uint8_t>& seen,
                           const std::vector<uint8_t>& expected, bool map)
{
    if (seen == expected)
        return;
    char text[200];
    int reported = 0;
    for (const Field& item : kHeader) {
        uint64_t a = field(seen, item.offset, item.bytes);
        uint64_t b = field(expected, item.offset, item.bytes);
        if (a != b && reported++ < 4) {
            std::snprintf(text, sizeof text, ", %s 0x%llx, expected 0x%llx", item.name, (unsigned long long)a,
                          (unsigned long long)b);
            fail(what + text);
        }
    }
    if (seen.size() != expected.size()) {
        std::snprintf(text, sizeof text, ", %zu bytes, expected %zu", seen.size(), expected.size());
        fail(what + text);
        return;
    }
    const size_t start = size_t(jetmodel::kReadoutHeaderBytes);
    size_t step = map ? 3 : 8;
    for (size_t at = start; at + step <= seen.size(); at += step) {
        uint64_t a = field(seen, int(at), int(step));
        uint64_t b = field(expected, int(at), int(step));
        if (a == b)
            continue;
        if (map) {
            int pair = int(at - start) / 3;
            int phi = seen[1] * jetmodel::kSectorCols + pair / 16;
            int eta = 2 * (pair % 16);
            std::snprintf(text, sizeof text, ", towers eta %d and %d at phi %d are 0x%06llx, expected 0x%06llx", eta,
                          eta + 1, phi, (unsigned long long)a, (unsigned long long)b);
        } else {
            std::snprintf(text, sizeof text, ", jet record %zu is %016llx, expected %016llx", (at - start) / 8,
                          (unsigned long long)a, (unsigned long long)b);
        }
        fail(what + text);
        return;
    }
}

void ReadoutCheck::expire(double now, double limit)
{
    while (!queue_.empty() && now - queue_.front().accept_time > limit) {
        ++stats.unsent;
        fail(queue_.front().name + ": accepted but not read out");
        queue_.pop_front();
    }
}

void ReadoutCheck::finish()
{
    for (const Unstamped& held : unstamped_)
        fail(held.name + ": jet packet, stamp not checked, because no packet of its bx epoch agreed with the model");
    unstamped_.clear();
    if (maps_open_) {
        fail(map_name_ + ": map parts " + std::to_string(next_part_) + " to 3 never came");
        maps_open_ = false;
    }
    while (!queue_.empty()) {
        ++stats.unsent;
        fail(queue_.front().name + ": accepted but not read out by the end of the run");
        queue_.pop_front();
    }
}

}  // namespace bench
