// Top-level testbench harness

#pragma once

#include "host.hpp"
#include "jetmodel/jetmodel.hpp"
#include "readout_check.hpp"

#include <array>
#include <chrono>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace bench {

constexpr double kBunchPeriod = 1.0e6 / 40.08;          // ps
constexpr double kCorePeriod = 1.0e6 / 90.18;           // ps
constexpr double kGuardBits = 1.5;
constexpr int kFrameCrossings = 72;
constexpr int kDecisionDelay = 96;
constexpr int kInFlight = 180;                          // crossings from header to decision, with margin
constexpr int kScheduleCycles = 180;                    // column 63 to the decision FIFO, in core cycles
constexpr int kFirstGroupCycles = 15;                   // column 63 to group 0 on the settled seed stream
constexpr double kSlackMin = 4.5;                       // core cycles before E(k+93)
constexpr int kDeskewTimeoutReset = 6;                  // core cycles, reset value of DESKEW_TIMEOUT
constexpr int kRelearnFrames = 4;                       // unconfirmed frame of a run that replaces the latencies

// commands for the SystemVerilog side
enum Command { kFinish = 0, kWait = 1, kEdges = 2, kRegister = 3, kReset = 4, kPllDelay = 5, kDivider = 6, kBus = 7, kEye = 8,
               kFlash = 9 };
enum Answer { kOk = 0, kError = 1, kTimeout = 2 };
enum Domain { kBx = 0, kCore = 1, kSclkLeft = 2, kSclkRight = 3, kRx = 4, kSys = 5 };

// expectation for one lane of one frame
// kStalled lanes leave the frame at a deskew time-out, with zeros from the stalled slot on
enum class LaneState { kGood, kCrcError, kDown, kUnsure, kStalled };

// kLoose lanes may or may not be in a frame, kMissing lanes must never be
enum class LaneMode { kNormal, kDead, kLoose, kMissing };

// a lane hidden from the deskew from one slot of a frame for a number of core cycles
struct Stall {
    int lane = 0;
    int slot = 0;
    int cycles = 0;
};

struct SentFrame {
    int id = 0;
    int64_t send_edge = 0;
    jetmodel::Frame frame;
    jetmodel::FrameWords words{};
    std::array<LaneState, jetmodel::kLanes> lane_state{};
    std::array<double, jetmodel::kLanes> last_bit{};    // end of the CRC word at the pins, ps
    std::array<bool, jetmodel::kLanes> last_bit_known{};
    bool checked = false;
    bool exempt = false;
    bool expect_mismatch = false;
    std::array<uint16_t, jetmodel::kLanes> lane_bunch{};  // bunch counter each lane carries
    uint16_t formed_bunch = 0;                          // bitwise majority of the lanes read at slot 1
    bool majority = false;                              // more than half of them carry it
    int bunch_offset = 0;                               // crossings from the header crossing's counter to it
    std::string source;
    std::vector<Stall> stalls;                          // in slot order
    size_t stalls_started = 0;
    bool traced = false;                                // print this frame's schedule figures

    // what the design reported
    bool started = false;
    int slot = -1;
    bool ended = false;
    bool cut_by_clear = false;                          // read overlapped a bx reset or a latency clear
    uint32_t lane_error = 0;
    jetmodel::RawMap column_raw{};
    std::array<bool, jetmodel::kPhiCols> column_seen{};
    bool done = false;
    std::vector<uint64_t> jets;
    bool written = false;
    double write_time = 0;
    double last_column_time = -1;
    double end_time = -1;                               // frame_end
    double first_jet_time = -1;                         // first and last record into the merge
    double last_jet_time = -1;

    // expectations
    bool model_ready = false;
    jetmodel::FrameResult model;
    bool timing_ready = false;
    bool stamp_expected = false;
    std::string unstamped_reason;
    int64_t decision_edge = 0;                          // crossing of the decision at the pins
    bool early_allowed = false;
    bool late_allowed = false;
    int reference_lane = -1;
    int reference_version = 0;
    bool decided = false;
    int64_t decided_edge = 0;
    int driven = 0;                                     // pins, busy included
    bool late_expected = false;                         // written too late for its crossing, as the scenario expects
    bool late_flagged = false;
};

struct Op {
    enum Kind { kAction, kRegister, kReset, kEdges, kWait, kPll, kDivider, kBus, kEye, kFlash, kFinish } kind = kAction;
    std::function<bool()> action;                       // returns false while it must be repeated
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    bool expect_error = false;
    bool compare = false;
    uint32_t expect = 0;
    uint32_t mask = 0xFFFFFFFF;
    std::function<void(uint32_t)> on_read;
    bool guard_exempt = false;                          // allowed while the write guard is on
    bool batch = false;                                 // shares one Ethernet request with its neighbours
    int domain = 0;
    bool pulse = true;
    int count = 0;
    double value = 0;
    std::string what;
};

struct Stats {
    int frames_sent = 0;
    int frames_checked = 0;
    int frames_exempt = 0;
    long jets_checked = 0;
    int decisions_checked = 0;
    int decisions_unchecked = 0;
    int64_t latency_min = 1 << 30;
    int64_t latency_max = -(1 << 30);
    double absolute_min = 1e30;
    double absolute_max = -1e30;
    double output_delay_min = 1e30;
    double output_delay_max = -1e30;
    double slack_min = 1e30;
    int schedule_max = 0;
    int late_end_frames = 0;                            // frames with jets whose frame_end followed group 0
    int held_after_stall = 0;                           // frames closed while a stalled frame was in the engines
    int guard_frames = 0;
    int unstamped_frames = 0;                           // checked frames expected unstamped
    int registers = 0;
};

class Bench {
public:
    Bench();

    // Check only what the pins show, for the synthesized netlist
    void pins_only() { pins_only_ = true; }

    bool load_registers(const std::string& folder);
    bool load(const std::string& path, const std::string& fault);
    void start();

    // calls from the testbench
    double next_edge(double now);
    void bunch_edge(double now);
    int lane_word(int lane, double edge_time, double* start, double* bit_period);
    void command(int* code, int* arg0, int* arg1, int* arg2, double* value);
    void register_done(int answer, uint32_t rdata, double now);
    void register_in_reset(int answer, uint32_t rdata, double now);
    int frame_start(int slot, int bunch, double now);
    int stall(int lane, int held, double now);
    void column(int phi, const uint32_t* raw, double now);
    void frame_end(int slot, uint32_t lane_error, int stamp_valid, int mismatch, double now);
    void jet(int sector, uint64_t record, double now);
    void frame_done(int slot);
    void decision_write(int word, int stamp_valid, double now);
    void decision_pins(int word, double now);
    void late();
    void reset(int domain, int asserted, double now);
    int rgmii_receive(int rising_next);
    int accept_pin(double now);
    void rgmii_transmit(int rising, int control, int data);
    void reply_ready(int debt);
    void reply_chosen(int overtaking, int charge);
    const std::string& flash_file() const { return flash_file_; }
    void flash_counts(int selects, int erases, int programs, int violations, int ignored);
    void flash_page(int page, const uint32_t* data);

    // simulated time in ps, from the simulator
    std::function<double()> clock;
    double now() const { return clock ? clock() : edges_.empty() ? 0 : edges_.back(); }

    bool finished() const { return finished_; }
    int errors() const { return errors_; }
    void summary(double wall_seconds);
    void fail(const std::string& message);

private:
    // scenario
    uint32_t address(const std::string& name) const;
    void parse_line(const std::vector<std::string>& words);
    std::unique_ptr<jetmodel::Frame> next_source_frame();
    void add_register(bool write, uint32_t address, uint32_t data, const std::string& what,
                      bool front = false);
    void configure_lanes(int side);
    void check_lanes(int side);
    void configure_core();
    void load_calibration(int buffer, const jetmodel::CalTable& table);
    jetmodel::CalTable table_of(const std::vector<std::string>& words) const;
    void recover(int domain, bool quiet);
    void wait_up(double limit_us);
    void wait_domains(double limit_us);
    void wait_return(double limit_us, bool scan);
    void release_after(int frames);
    void check_settings();
    bool guard_refuses(const Op& op) const;
    void mark_unsure(int lane_first, int lane_last);
    void report_status();
    void check_register(const Op& op, int answer, uint32_t rdata, double now);
    void hold_exempt(bool hold);
    void exempt(SentFrame& frame);

    // Ethernet register transport
    struct Transfer {
        bool write = false;
        uint32_t address = 0;
        uint32_t data = 0;
    };
    std::vector<uint8_t> request(const std::vector<Transfer>& transfers, uint16_t session, uint32_t sequence) const;
    void send_frame(const std::vector<uint8_t>& payload);
    void send_wire(const std::vector<uint8_t>& frame);
    void host_traffic(double now);
    void poll_reply(const std::vector<uint8_t>& payload);
    void time_reply(const std::string& what);
    void host_summary(double span);
    void host_step(const std::vector<std::string>& words);
    void register_batch();
    void offer(SentFrame& frame, int value, int64_t edge, double t);
    void readout_summary(double now);

    // configuration flash
    struct FlashCounts {
        int selects = 0;
        int erases = 0;
        int programs = 0;
        int violations = 0;
        int ignored = 0;
    };
    using FlashPage = std::array<uint8_t, 256>;
    void flash_step(const std::vector<std::string>& words);
    Op flash_register(bool write, const std::string& name, uint32_t data, const std::string& what);
    Op flash_probe(int request, std::function<void()> then, const std::string& what);
    void flash_wait(bool refused, const std::string& what, double deadline);
    uint8_t flash_byte(uint32_t address) const;
    void push_sequence(std::vector<Op> sequence);
    void ethernet_step(const std::string& what, std::vector<Transfer> transfers, int resend, bool compare,
                       uint32_t expect, uint32_t mask, bool expect_error,
                       std::function<void(uint32_t)> on_read = nullptr);

    // timing
    int64_t crossing_of(double t) const;
    double position_of(double t) const;
    double period_now() const;
    void schedule(int64_t edge);
    void frame_bunch(SentFrame& frame);
    void settle_pins(double now);
    void match_decision(int value, double t, int64_t edge, double output_delay);
    void check_missing(int64_t edge);

    // checks
    void expect_timing(SentFrame& frame);
    static double circular(double crossings);
    void latency_clear();
    void compute_model(SentFrame& frame);
    void check_jets(SentFrame& frame);
    void check_frame_end(SentFrame& frame);
    void pins_frame_end(SentFrame& frame);
    void progress(double now);
    std::string frame_name(const SentFrame& frame) const;

    // state
    bool pins_only_ = false;
    std::string name_ = "unnamed";
    std::string fault_;
    std::deque<Op> ops_;
    std::vector<std::deque<Op>> parsed_;
    bool op_pending_ = false;
    Op current_;
    bool finished_ = false;
    int errors_ = 0;
    Stats stats_;
    double limit_ps_ = 2.0e9;

    // clocks
    std::vector<double> edges_;
    double ppm_ = 0;
    double wander_ps_ = 0;
    double wander_period_ = 1000;
    double stop_until_ = -1;
    bool stopping_ = false;
    double stop_length_ = 0;
    double high_until_ = 0;
    double next_rise_ = 0;

    // lanes
    std::array<double, jetmodel::kLanes> cable_{};
    std::array<double, jetmodel::kLanes> drift_{};     // ps per microsecond
    std::array<double, jetmodel::kLanes> drift_from_{};
    std::array<LaneMode, jetmodel::kLanes> mode_{};
    std::array<int, jetmodel::kLanes> crc_frames_{};
    std::array<int, jetmodel::kLanes> bunch_frames_{};
    std::array<int, jetmodel::kLanes> bunch_shift_{};  // crossings added to the bunch counter of a lane in error
    std::array<int, jetmodel::kLanes> bunch_fixed_{};  // counter sent instead, or -1 to add the shift, set by both bunch steps
    std::array<int, jetmodel::kLanes> bit_frames_{};
    std::array<int, jetmodel::kLanes> bunch_bit_{};    // bit flipped in the bunch counter word, CRC left as sent
    int bunch_move_ = 0;                                // crossings added to the counter of every lane
    std::deque<std::vector<Stall>> stalls_;             // for the next frames sent, one entry each
    double normal_column_ = -1;                         // column 63 of the last frame without a stall, crossings
    bool trace_next_ = false;
    bool trace_all_ = false;                            // print the schedule figures of every frame
    int deskew_timeout_ = kDeskewTimeoutReset;          // as written by the scenario
    std::array<int64_t, jetmodel::kLanes> disable_edge_{};
    std::array<bool, jetmodel::kLanes> unsure_{};
    std::array<int64_t, jetmodel::kLanes> mode_edge_{};
    std::mt19937 noise_{12345};

    // traffic
    bool traffic_ = false;
    bool checking_ = false;
    bool holding_exempt_ = false;
    int gap_ = 0;
    int bunch_offset_ = 1200;
    int64_t next_frame_edge_ = 0;
    std::string source_kind_ = "generated";
    std::string source_label_;
    std::unique_ptr<jetmodel::EventGenerator> generator_;
    std::vector<jetmodel::Frame> source_frames_;
    size_t source_index_ = 0;
    uint32_t rotation_state_ = 1;
    std::deque<std::unique_ptr<SentFrame>> frames_;
    int next_id_ = 0;
    std::map<int, SentFrame*> slot_frame_;
    std::deque<SentFrame*> awaiting_write_;
    struct PendingJet {
        int sector = 0;
        uint64_t record = 0;
        double time = 0;
    };
    std::vector<PendingJet> pending_jets_;
    SentFrame* column_frame_ = nullptr;

    // configuration
    std::map<std::string, uint32_t> registers_;
    std::map<std::string, uint32_t> reset_values_;
    jetmodel::ProcessConfig config_;
    jetmodel::CalTable loaded_ = jetmodel::unity_calibration();
    std::array<jetmodel::CalTable, 2> tables_{};
    int active_ = 0;
    int frames_per_tap_ = 2;
    int scan_step_ = 8;
    uint32_t enable_mask_ = 0xFFFFFFFF;

    // stored lane latency, in crossings after the crossing of the frame's bunch counter
    bool established_ = false;                          // a frame confirmed its counter since the last clear
    int unconfirmed_run_ = 0;                           // unconfirmed frames with a majority since the last confirmed
    int doubtful_run_ = -1;                             // the run if a frame taken as confirmed was not, else -1
    int exempt_next_ = 0;                               // frames to send unchecked after a clear in traffic
    int unstamped_writes_ = 0;                          // decision FIFO writes with an invalid stamp since bx reset
    int unstamped_mark_ = 0;                            // unstamped_writes_ at the last unstamped_writes mark
    std::array<bool, jetmodel::kLanes> stored_{};
    std::array<double, jetmodel::kLanes> latency_{};
    std::array<int, jetmodel::kLanes> version_{};
    std::map<int, int> guard_choice_;                   // reference lane -> chosen offset, per version
    std::map<int, int> guard_version_;

    // pins
    bool pin_pending_ = false;
    double pin_time_ = 0;
    int pin_word_ = 0;
    int pin_last_ = 0;
    int64_t pin_valid_edge_ = -1;
    std::array<bool, 6> in_reset_{};
    int pins_in_reset_ = 0;                             // non-zero pin values seen while bx was in reset
    double last_progress_ = 0;
    int late_seen_ = 0;
    int pin_decisions_ = 0;

    // late decisions that the scenario expects, and the FIFO writes that came too late for their crossing
    int late_expected_ = 0;
    int late_written_ = 0;

    // Ethernet host
    bool bus_ethernet_ = false;
    bool write_guard_ = false;                          // no write of a setting until the guard is lifted
    int decisions_at_release_ = 0;
    bool loss_seen_ = true;                             // the bx reset of the last clock stop was seen
    std::deque<int> rgmii_out_;                         // bytes to the board, -1 for an idle byte
    int rgmii_byte_ = -1;
    std::vector<uint8_t> rgmii_in_;
    int rgmii_low_ = -1;
    bool rgmii_active_ = false;
    std::deque<std::vector<uint8_t>> replies_;
    uint16_t session_ = 0;
    uint32_t sequence_ = 0;
    std::vector<std::vector<uint8_t>> sent_requests_;
    bool board_answered_ = false;
    std::chrono::steady_clock::time_point check_wall_;
    int check_frames_ = -1;

    // host for the new units: IPv4 and UDP, accepts, readout
    Host host_;
    ReadoutCheck readout_;
    bool readout_on_ = false;
    double accept_rate_ = 0;                            // Hz
    int accept_latency_ = 1;
    int reset_latency_ = 1;
    std::deque<int64_t> accept_edges_;
    double last_offer_ = -1;
    std::mt19937 accept_random_{2024};
    double accept_start_ = -1;
    long wire_start_ = 0;
    long offered_ = 0;
    long busy_decisions_ = 0;
    long pin_crossings_ = 0;
    long busy_crossings_ = 0;
    long accepts_driven_ = 0;
    std::deque<int> placed_;                            // offsets of placed accepts for the next decisions
    bool arp_answered_ = false;

    // frame timing in byte times: TXC rising edges, and bytes handed to the board's receiver
    long tx_cycles_ = 0;
    long rx_bytes_ = 0;
    bool tx_started_ = false;
    long frame_start_ = 0;
    long frame_end_ = 0;
    long previous_end_ = 0;
    long request_last_byte_ = -1;                       // index of the last byte of the request in flight
    long request_end_ = -1;                             // TXC cycle in which it reached the board
    double reply_limit_ = 100.0;                        // us from a request to its reply's first byte
    long reply_waits_ = 0;
    long reply_wait_max_ = 0;
    double reply_wait_sum_ = 0;
    std::array<long, 3> class_wire_{};                  // readout, register replies, ARP, since the first accept

    // the transmitter's choices around each transport reply, for the trace of the longest wait
    struct BoardFrame {
        long start;
        long end;
        char kind;                                      // J jet packet, M map part, R reply, A ARP reply
        long wire;
    };
    std::deque<BoardFrame> board_frames_;
    char readout_kind_ = 'J';
    std::vector<long> reply_wait_list_;
    long reply_ready_at_ = -1;                          // TXC cycle in which the reply began to wait
    long reply_ready_debt_ = 0;
    bool reply_overtook_ = false;
    long reply_charge_ = 0;
    long reply_debt_sum_ = 0;
    long replies_behind_debt_ = 0;                      // ready with a debt left
    long replies_overtaking_ = 0;
    std::string reply_wait_trace_;

    // a host that reads registers back to back, and ARP requests at a fixed period
    bool polling_ = false;
    bool poll_waiting_ = false;
    uint32_t poll_address_ = 0;
    bool poll_compare_ = false;
    uint32_t poll_expect_ = 0;
    int poll_operations_ = 64;
    double poll_sent_ = 0;
    long polls_ = 0;
    double arp_period_ = 0;                             // ps, 0 for none
    double next_arp_ = 0;
    long arps_sent_ = 0;

    // idle time at the pins between a jet packet with maps and map part 0 of its event
    bool jet_open_ = false;
    uint32_t jet_event_ = 0;
    long jet_end_ = 0;
    long map_events_ = 0;
    long map_idle_sum_ = 0;
    long map_idle_max_ = 0;
    long map_idle_none_ = 0;
    long map_interleaved_ = 0;

    // the flash as the host expects it, pages other than all 0xFF only
    std::string flash_file_;
    std::map<int, FlashPage> flash_image_;
    FlashCounts flash_counts_;
    FlashCounts flash_start_;                           // the counters when the image was loaded
    std::map<int, FlashPage> flash_seen_;               // written pages that the model reported
    std::vector<uint8_t> last_batch_;                   // the last request of register_batch
    std::vector<uint8_t> flash_erase_request_;          // the request that carried the last erase
    int flash_erases_ = 0;                              // commands the flash must have carried out
    int flash_programs_ = 0;
};

}  // namespace bench
