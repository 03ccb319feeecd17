// Readout checker

#pragma once

#include "jetmodel/jetmodel.hpp"

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace bench {

// one accepted frame, as the board must read it out
struct AcceptedEvent {
    std::string name;
    jetmodel::Frame frame;                              // raw towers as stored, from the column stream
    jetmodel::FrameStatus status;
    jetmodel::FrameResult result;
    uint16_t driven = 0;                                // decision word at the pins, busy included
    int64_t decision_edge = 0;                          // crossing in which it was driven
    bool stamp_valid = true;
    double accept_time = 0;                             // ps
    int bx_epoch = 0;                                   // bx resets before its accept, set by the checker
};

struct ReadoutStats {
    long accepted = 0;
    long events = 0;                                    // jet packets checked
    long maps = 0;                                      // events with all four map parts checked
    long map_parts = 0;
    long unsent = 0;                                    // accepted but never read out
    long payload_bytes = 0;
    double first_time = -1;
    double last_time = -1;
};

// Checks every datagram from the readout port against the accepted events, in
// accept order, field by field
class ReadoutCheck {
public:
    std::function<void(const std::string&)> fail;
    std::function<void(const std::string&)> note;
    uint32_t map_divider = 10;

    void accepted(AcceptedEvent event);

    // an event accepted while readout is disabled is freed unsent but takes its event number
    void skipped() { ++next_event_; }
    void datagram(const std::vector<uint8_t>& payload, double now);

    // the event number starts again from 0 after a sys reset, and the crossing count after a bx reset
    void sys_reset();
    void bx_reset();

    // accepted events older than the limit that were never read out
    void expire(double now, double limit);
    void finish();

    ReadoutStats stats;
    size_t waiting() const { return queue_.size() + (maps_open_ ? 1 : 0); }

private:
    void jet_packet(const std::vector<uint8_t>& payload, double now);
    void map_part(const std::vector<uint8_t>& payload);
    void compare(const std::string& what, const std::vector<uint8_t>& seen, const std::vector<uint8_t>& expected,
                 bool map);

    // a packet seen before the stamp offset of its bx epoch was known, whose stamp is checked once it is
    struct Unstamped {
        std::string name;
        int base = 0;
        int epoch = 0;
        uint16_t stamp = 0;
    };
    void check_unstamped();
    void open_maps(const jetmodel::ReadoutEvent& expected, const std::string& name);

    std::deque<AcceptedEvent> queue_;
    std::vector<Unstamped> unstamped_;
    uint32_t next_event_ = 0;
    bool numbering_known_ = false;
    bool offset_known_ = false;
    int stamp_offset_ = 0;                              // board crossing count less the harness's crossing, mod 3564
    int offset_epoch_ = 0;                              // the bx epoch in which the offset was learned
    int bx_epoch_ = 0;
    bool maps_open_ = false;
    int next_part_ = 0;
    jetmodel::ReadoutEvent map_event_;
    std::string map_name_;
};

}  // namespace bench
