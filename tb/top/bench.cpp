// Top-level testbench harness

#include "bench.hpp"

#include <algorithm>
#include <cctype>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace bench {

using jetmodel::kLanes;
using jetmodel::kPhiCols;

namespace {

const char* const kDomainNames[6] = {"bx", "core", "sclk_l", "sclk_r", "rx", "sys"};

uint32_t number(const std::string& text)
{
    return uint32_t(std::stoul(text, nullptr, 0));
}

int domain_of(const std::string& name)
{
    for (int d = 0; d < 6; ++d)
        if (name == kDomainNames[d])
            return d;
    throw std::runtime_error("unknown domain " + name);
}

// lanes named by number, a range such as "16-25", "all", "left" or "right"
std::pair<int, int> lanes_of(const std::string& name)
{
    if (name == "all")
        return {0, kLanes - 1};
    if (name == "left")
        return {0, 15};
    if (name == "right")
        return {16, kLanes - 1};
    size_t dash = name.find('-');
    int first = std::stoi(name.substr(0, dash));
    int last = dash == std::string::npos ? first : std::stoi(name.substr(dash + 1));
    if (first < 0 || last >= kLanes || last < first)
        throw std::runtime_error("no lanes " + name);
    return {first, last};
}

// step that runs a function until it returns true
Op action_op(std::function<bool()> body, const std::string& what)
{
    Op op;
    op.kind = Op::kAction;
    op.action = std::move(body);
    op.what = what;
    return op;
}

void require_words(const std::vector<std::string>& w, size_t count)
{
    if (w.size() < count)
        throw std::runtime_error("'" + w[0] + "' needs " + std::to_string(count - 1) + " arguments");
}

// lanes of a mask as "lane 3" or "lanes 1 to 4, 9"
std::string lane_list(uint32_t mask)
{
    std::string text;
    int count = 0;
    for (int l = 0; l < kLanes; ++l) {
        if (!(mask >> l & 1) || (l > 0 && mask >> (l - 1) & 1))
            continue;
        int last = l;
        while (last + 1 < kLanes && mask >> (last + 1) & 1)
            ++last;
        text += (text.empty() ? "" : ", ") + std::to_string(l) + (last > l ? " to " + std::to_string(last) : "");
        count += last - l + 1;
    }
    return (count > 1 ? "lanes " : "lane ") + text;
}

}  // namespace

// Register addresses by name, from the register files of every area
bool Bench::load_registers(const std::string& folder)
{
    // the files of the event buffer, readout and flash are read when they exist
    const char* const files[] = {"sys", "lane", "seed", "core", "cone", "evb", "readout", "flash"};
    for (const char* area : files) {
        std::ifstream in(folder + "/" + area + ".csv");
        std::string line;
        while (std::getline(in, line)) {
            std::vector<size_t> commas;
            for (size_t at = line.find(','); at != std::string::npos && commas.size() < 5; at = line.find(',', at + 1))
                commas.push_back(at);
            if (commas.size() < 5 || line.compare(0, 2, "0x") != 0)
                continue;
            std::string name = line.substr(commas[0] + 1, commas[1] - commas[0] - 1);
            registers_[name] = number(line.substr(0, commas[0]));
            reset_values_[name] = number(line.substr(commas[3] + 1, commas[4] - commas[3] - 1));
        }
    }

    // accepts use the accept latency of configuration until a step writes another
    if (reset_values_.count("DEC_ACCEPT_LATENCY"))
        accept_latency_ = reset_latency_ = int(reset_values_.at("DEC_ACCEPT_LATENCY"));

    const char* const needed[] = {"SYS_ID", "SYS_RESET", "SYS_RESET_STATUS", "LANE_L_RETRAIN",
                                  "LANE_L_FRAMES_PER_TAP", "LANE_L_SCAN_STEP", "LANE_L_TRANSFER", "LANE_L_UP",
                                  "LANE_R_RETRAIN", "LANE_R_FRAMES_PER_TAP", "LANE_R_SCAN_STEP",
                                  "LANE_R_TRANSFER", "LANE_R_UP", "SEED_THRESHOLD", "TRIG_COND0", "TRIG_HT0",
                                  "JES", "JET_COUNT_THRESHOLD", "CAL_SWITCH", "CAL_TABLE", "DEC_STATUS",
                                  "DEC_LATE"};
    for (const char* name : needed)
        if (!registers_.count(name)) {
            std::printf("tb_top: ERROR register %s not found in %s/*.csv\n", name, folder.c_str());
            return false;
        }
    return true;
}

uint32_t Bench::address(const std::string& name) const
{
    if (!name.empty() && std::isdigit(static_cast<unsigned char>(name[0])))
        return number(name);
    auto found = registers_.find(name);
    if (found == registers_.end())
        throw std::runtime_error("unknown register " + name);
    return found->second;
}

Bench::Bench()
{
    host_.fail = [this](const std::string& message) { fail(message); };
    host_.on_register_reply = [this](const std::vector<uint8_t>& payload) {
        time_reply("register reply");
        if (poll_waiting_)
            poll_reply(payload);
        else
            replies_.push_back(payload);
    };
    host_.on_readout = [this](const std::vector<uint8_t>& payload) {
        readout_kind_ = !payload.empty() && payload[0] == 2 ? 'M' : 'J';
        if (!readout_on_)
            fail("readout datagram while the readout is not enabled");
        else
            readout_.datagram(payload, edges_.empty() ? 0 : edges_.back());

        // idle time between a jet packet with maps and map part 0 right behind it
        if (payload.size() < 24)
            return;
        uint32_t event = uint32_t(payload[4]) << 24 | uint32_t(payload[5]) << 16 | uint32_t(payload[6]) << 8 | payload[7];
        if (payload[0] == 2 && payload[1] == 0 && jet_open_ && event == jet_event_) {
            if (previous_end_ == jet_end_) {
                long idle = frame_start_ - jet_end_ - 12;
                ++map_events_;
                map_idle_sum_ += idle;
                map_idle_max_ = std::max(map_idle_max_, idle);
                map_idle_none_ += idle <= 0;
            } else {
                ++map_interleaved_;
            }
        }
        jet_open_ = payload[0] == 1 && (payload[21] & 4) != 0;
        jet_event_ = event;
        jet_end_ = frame_end_;
    };
    host_.on_arp_reply = [this](const Mac& mac) {
        arp_answered_ = true;
        if (arp_period_ <= 0)
            std::printf("tb_top: %s ARP reply from %s\n", name_.c_str(), mac_text(mac).c_str());
    };
    readout_.fail = [this](const std::string& message) { fail(message); };
    readout_.note = [this](const std::string& message) { std::printf("tb_top: %s %s\n", name_.c_str(), message.c_str()); };
    mode_.fill(LaneMode::kNormal);
    unsure_.fill(true);
    cable_.fill(40000.0);
    config_.merge = jetmodel::test_merge_config();
}

// ---------------------------------------------------------------------------
// scenario

bool Bench::load(const std::string& path, const std::string& fault)
{
    fault_ = fault;
    std::ifstream in(path);
    if (!in) {
        std::printf("tb_top: ERROR cannot open scenario %s\n", path.c_str());
        return false;
    }
    std::string text;
    int line = 0;
    try {
        while (std::getline(in, text)) {
            ++line;
            auto hash = text.find('#');
            if (hash != std::string::npos)
                text.erase(hash);
            std::istringstream split(text);
            std::vector<std::string> words;
            std::string word;
            while (split >> word)
                words.push_back(word);
            if (!words.empty())
                parse_line(words);
        }
    } catch (const std::exception& error) {
        std::printf("tb_top: ERROR %s line %d: %s\n", path.c_str(), line, error.what());
        return false;
    }
    if (ops_.empty() || ops_.back().kind != Op::kFinish) {
        std::printf("tb_top: ERROR %s does not end with 'end'\n", path.c_str());
        return false;
    }
    std::printf("tb_top: scenario %s, %zu steps%s%s\n", name_.c_str(), ops_.size(),
                fault_.empty() ? "" : ", planted fault ", fault_.c_str());
    if (pins_only_)
        std::printf("tb_top: %s runs on the netlist and checks only the pins: decisions and their crossings, readout "
                    "datagrams and register replies over RGMII\n", name_.c_str());
    return true;
}

void Bench::parse_line(const std::vector<std::string>& w)
{
    const std::string& key = w[0];
    auto need = [&](size_t count) { require_words(w, count); };
    auto action = [&](std::function<bool()> body, const std::string& what) {
        ops_.push_back(action_op(std::move(body), what));
    };

    // these steps set or watch something inside the design, which the netlist does not keep
    if (pins_only_) {
        const char* const probes[] = {"pll_delay", "divider", "eye", "stall", "reset", "stop_clock"};
        for (const char* probe : probes)
            if (key == probe)
                throw std::runtime_error("'" + key + "' needs a probe inside the design and cannot run on the netlist");
        if (key == "bus")
            return;
    }

    if (key == "name") {
        need(2);
        name_ = w[1];
    } else if (key == "limit") {
        need(2);
        limit_ps_ = std::stod(w[1]) * 1.0e6;
    } else if (key == "threshold") {
        need(2);
        config_.seed_threshold = uint16_t(number(w[1]));
    } else if (key == "set_threshold") {
        need(2);
        uint16_t threshold = uint16_t(number(w[1]));
        action([this, threshold]() {
            // frames in flight may see either threshold, so they are not checked
            int64_t edge = int64_t(edges_.size()) - 1;
            for (auto& frame : frames_)
                if (frame->send_edge + kInFlight > edge && !frame->decided)
                    exempt(*frame);
            holding_exempt_ = true;
            config_.seed_threshold = threshold;
            auto count = std::make_shared<int>(-1);
            Op release;
            release.kind = Op::kAction;
            release.what = "threshold in force";
            release.action = [this, count]() {
                if (*count < 0)
                    *count = stats_.frames_sent + 2;
                if (stats_.frames_sent < *count)
                    return false;
                hold_exempt(false);
                return true;
            };
            ops_.push_front(release);
            add_register(true, address("SEED_THRESHOLD"), threshold, "seed threshold", true);
            return true;
        }, "set threshold");
    } else if (key == "calibration") {
        need(2);
        loaded_ = table_of(w);
    } else if (key == "bunch_offset") {
        need(2);
        bunch_offset_ = int(number(w[1]));
    } else if (key == "scan") {
        need(3);
        frames_per_tap_ = int(number(w[1]));
        scan_step_ = int(number(w[2]));
    } else if (key == "lane_delay") {
        need(3);
        auto range = lanes_of(w[1]);
        double delay = std::stod(w[2]);
        action([this, range, delay]() {
            for (int l = range.first; l <= range.second; ++l)
                cable_[l] = delay;
            if (traffic_)
                mark_unsure(range.first, range.second);
            return true;
        }, "lane delay");
    } else if (key == "lane_drift") {
        need(3);
        auto range = lanes_of(w[1]);
        double rate = std::stod(w[2]);
        action([this, range, rate]() {
            double now = edges_.empty() ? 0 : edges_.back();
            for (int l = range.first; l <= range.second; ++l) {
                cable_[l] += drift_[l] * (now - drift_from_[l]) * 1.0e-6;
                drift_[l] = rate;
                drift_from_[l] = now;
            }
            return true;
        }, "lane drift");
    } else if (key == "bunch_drift") {
        need(2);
        double ppm = std::stod(w[1]);
        double wander = w.size() > 2 ? std::stod(w[2]) : 0.0;
        double period = w.size() > 3 ? std::stod(w[3]) : 1000.0;
        action([this, ppm, wander, period]() {
            ppm_ = ppm;
            wander_ps_ = wander;
            wander_period_ = period;
            return true;
        }, "bunch drift");
    } else if (key == "pll_delay" || key == "divider") {
        need(3);
        Op op;
        op.kind = key == "pll_delay" ? Op::kPll : Op::kDivider;
        op.domain = w[1] == "left" ? 0 : 1;
        op.value = std::stod(w[2]);
        ops_.push_back(op);
    } else if (key == "source") {
        need(2);
        std::vector<std::string> args(w.begin() + 1, w.end());
        action([this, args]() {
            source_kind_ = args[0];
            source_label_ = args[0];
            source_index_ = 0;
            source_frames_.clear();
            if (args[0] == "generated") {
                if (args.size() < 3)
                    throw std::runtime_error("source generated needs a seed and an occupancy");
                jetmodel::GeneratorConfig generator;
                generator.seed = std::stoull(args[1]);
                generator.occupancy = std::stod(args[2]);
                generator_ = std::make_unique<jetmodel::EventGenerator>(generator);
                source_label_ = "generated " + args[1] + " " + args[2];
            } else if (args[0] == "directed") {
                for (const auto& item : jetmodel::directed_cases())
                    for (size_t i = 1; i < args.size(); ++i)
                        if (item.name == args[i])
                            source_frames_.push_back(item.frame);
                if (source_frames_.size() + 1 != args.size())
                    throw std::runtime_error("unknown directed case in source line");
                source_label_ = "directed";
                for (size_t i = 1; i < args.size(); ++i)
                    source_label_ += " " + args[i];
            } else if (args[0] == "file") {
                std::ifstream in(args.at(1));
                if (!in)
                    throw std::runtime_error("cannot open frame file " + args[1]);
                for (auto& record : jetmodel::read_frames(in))
                    source_frames_.push_back(record.frame);
                if (source_frames_.empty())
                    throw std::runtime_error("no frames in " + args[1]);
                source_label_ = "file " + args[1];
            } else if (args[0] == "rotations") {
                rotation_state_ = uint32_t(std::stoul(args.at(1)));
                source_label_ = "rotations";
            } else {
                throw std::runtime_error("unknown source " + args[0]);
            }
            return true;
        }, "source");
    } else if (key == "gap") {
        need(2);
        int gap = int(number(w[1]));
        action([this, gap]() { gap_ = gap; return true; }, "gap");
    } else if (key == "traffic") {
        need(2);
        bool on = w[1] == "on";
        action([this, on]() {
            traffic_ = on;
            if (on && !edges_.empty() && next_frame_edge_ < int64_t(edges_.size()))
                next_frame_edge_ = int64_t(edges_.size());
            return true;
        }, "traffic");
    } else if (key == "check") {
        need(2);
        bool on = w[1] == "on";
        action([this, on]() {
            checking_ = on;
            if (on) {
                holding_exempt_ = false;
                check_wall_ = std::chrono::steady_clock::now();
                check_frames_ = stats_.frames_sent;
            }
            std::printf("tb_top: %s checking %s at %.3f us\n", name_.c_str(), on ? "starts" : "stops",
                        edges_.empty() ? 0.0 : edges_.back() * 1e-6);
            return true;
        }, "check");
    } else if (key == "configure") {
        action([this]() {
            wait_domains(300);
            return true;
        }, "wait for domains");
        action([this]() {
            configure_core();
            load_calibration(1, loaded_);
            configure_lanes(0);
            configure_lanes(1);
            return true;
        }, "configure");
    } else if (key == "wait_up") {
        double limit = w.size() > 1 ? std::stod(w[1]) : 400.0;
        action([this, limit]() { wait_up(limit); return true; }, "wait up");
    } else if (key == "frames") {
        need(2);
        int count = int(number(w[1]));
        auto target = std::make_shared<int>(-1);
        action([this, count, target]() {
            if (*target < 0)
                *target = stats_.frames_sent + count;
            return stats_.frames_sent >= *target;
        }, "frames");
    } else if (key == "crossings") {
        need(2);
        Op op;
        op.kind = Op::kEdges;
        op.count = int(number(w[1]));
        ops_.push_back(op);
    } else if (key == "wait_us") {
        need(2);
        Op op;
        op.kind = Op::kWait;
        op.value = std::stod(w[1]) * 1.0e6;
        ops_.push_back(op);
    } else if (key == "write") {
        need(3);
        Op op;
        op.kind = Op::kRegister;
        op.write = true;
        op.address = address(w[1]);
        op.data = number(w[2]);
        op.expect_error = w.size() > 3 && w[3] == "error";
        op.what = "write " + w[1];

        // follow the deskew time-out, which sets the expected outcome of each stall
        if (!op.expect_error && registers_.count("DESKEW_TIMEOUT") && op.address == registers_.at("DESKEW_TIMEOUT"))
            op.on_read = [this, cycles = int(op.data)](uint32_t) { deskew_timeout_ = cycles; };

        // follow a clear of the stored latencies
        if (!op.expect_error && (op.data & 1) && registers_.count("DESKEW_LATENCY_CLEAR") &&
            op.address == registers_.at("DESKEW_LATENCY_CLEAR"))
            op.on_read = [this](uint32_t) { latency_clear(); };
        ops_.push_back(op);
    } else if (key == "read") {
        need(2);
        Op op;
        op.kind = Op::kRegister;
        op.address = address(w[1]);
        if (w.size() > 2) {
            if (w[2] == "error") {
                op.expect_error = true;
            } else {
                op.compare = true;
                op.expect = number(w[2]);
                if (w.size() > 3)
                    op.mask = number(w[3]);
            }
        }
        op.what = "read " + w[1];
        ops_.push_back(op);
    } else if (key == "lane") {
        need(3);
        auto range = lanes_of(w[1]);
        LaneMode mode = w[2] == "dead" ? LaneMode::kDead : w[2] == "loose" ? LaneMode::kLoose :
                        w[2] == "missing" ? LaneMode::kMissing : LaneMode::kNormal;
        if (mode == LaneMode::kNormal && w[2] != "normal")
            throw std::runtime_error("lane mode is normal, dead, loose or missing");
        action([this, range, mode]() {
            int64_t edge = edges_.empty() ? 0 : int64_t(edges_.size()) - 1;
            for (int l = range.first; l <= range.second; ++l) {
                mode_[l] = mode;
                mode_edge_[l] = edge;
            }
            if (traffic_)
                mark_unsure(range.first, range.second);
            return true;
        }, "lane mode");
    } else if (key == "eye") {
        need(3);
        auto range = lanes_of(w[1]);
        Op op;
        op.kind = Op::kEye;
        op.address = uint32_t(range.first);
        op.data = uint32_t(range.second);
        op.value = std::stod(w[2]);
        op.count = w.size() > 3 ? int(number(w[3])) : 200;
        ops_.push_back(op);
    } else if (key == "show") {
        need(2);
        Op op;
        op.kind = Op::kRegister;
        op.address = address(w[1]);
        op.what = "show " + w[1];
        std::string label = w[1];
        op.on_read = [this, label](uint32_t value) {
            std::printf("tb_top: %s %s = 0x%08x at %.3f us\n", name_.c_str(), label.c_str(), value,
                        edges_.back() * 1e-6);
        };
        ops_.push_back(op);
    } else if (key == "bus") {
        need(2);
        Op op;
        op.kind = Op::kBus;
        op.count = w[1] == "ethernet" ? 1 : 0;
        if (!op.count && w[1] != "force")
            throw std::runtime_error("bus is ethernet or force");
        ops_.push_back(op);
    } else if (key == "eth_read" || key == "eth_write") {
        need(key == "eth_write" ? 3 : 2);
        Transfer transfer;
        transfer.write = key == "eth_write";
        transfer.address = address(w[1]);
        transfer.data = transfer.write ? number(w[2]) : 0;
        bool compare = !transfer.write && w.size() > 2;
        uint32_t expect = compare ? number(w[2]) : 0;
        uint32_t mask = compare && w.size() > 3 ? number(w[3]) : 0xFFFFFFFF;
        bool error = w.back() == "error";
        std::string what = key + " " + w[1];
        action([this, what, transfer, compare, expect, mask, error]() {
            Op check;
            check.write = transfer.write;
            check.address = transfer.address;
            if (guard_refuses(check))
                fail(what + ": a setting written while the settings must stay as they are");
            ethernet_step(what, {transfer}, 0, compare, expect, mask, error);
            return true;
        }, what);
    } else if (key == "eth_replay" || key == "eth_late_copy") {
        int resend = key == "eth_replay" ? 1 : 2;
        action([this, key, resend]() {
            ethernet_step(key, {}, resend, false, 0, 0, false);
            return true;
        }, key);
    } else if (key == "transport" || key == "ip" || key == "arp" || key == "readout" || key == "accept" ||
               key == "accept_count" || key == "busy_seen" || key == "accept_next" || key == "poll" ||
               key == "arp_every" || key == "reply_limit") {
        host_step(w);
    } else if (key.rfind("flash_", 0) == 0) {
        flash_step(w);
    } else if (key == "load_calibration") {
        need(2);
        jetmodel::CalTable table = table_of(w);
        action([this, table]() {
            load_calibration(active_ ^ 1, table);
            return true;
        }, "load calibration");
    } else if (key == "switch_calibration") {
        action([this]() {
            // Frames around the switch may use either table, so they are not checked. A
            // write to the buffer being switched in is refused whether or not the switch
            // has taken effect yet.
            int64_t edge = int64_t(edges_.size()) - 1;
            for (auto& frame : frames_)
                if (frame->send_edge + kInFlight > edge && !frame->decided)
                    exempt(*frame);
            holding_exempt_ = true;
            int next = active_ ^ 1;
            auto count = std::make_shared<int>(-1);
            Op release;
            release.kind = Op::kAction;
            release.what = "table in force";
            release.action = [this, count, next]() {
                if (*count < 0)
                    *count = stats_.frames_sent + 2;
                if (stats_.frames_sent < *count)
                    return false;
                active_ = next;
                config_.calibration = tables_[next];
                hold_exempt(false);
                return true;
            };
            Op refused;
            refused.kind = Op::kRegister;
            refused.write = true;
            refused.address = address("CAL_TABLE") + (uint32_t(next) << 11);
            refused.data = 0x3FFFF;
            refused.expect_error = true;
            refused.what = "calibration write during the switch";
            ops_.push_front(release);
            ops_.push_front(refused);
            add_register(true, address("CAL_SWITCH"), 1, "table switch", true);
            return true;
        }, "switch calibration");
    } else if (key == "bunch_error") {
        need(3);
        auto range = lanes_of(w[1]);
        int count = int(number(w[2]));
        int shift = w.size() > 3 ? int(number(w[3])) : 2;
        if (shift < 1 || shift >= jetmodel::kOrbitCrossings)
            throw std::runtime_error("a bunch counter error adds 1 to 3563 crossings");
        action([this, range, count, shift]() {
            for (int l = range.first; l <= range.second; ++l) {
                bunch_frames_[l] = count;
                bunch_shift_[l] = shift;
                bunch_fixed_[l] = -1;
            }
            return true;
        }, "bunch counter errors");
    } else if (key == "bunch_move") {
        need(2);
        int move = int(number(w[1]));
        if (move < 0 || move >= jetmodel::kOrbitCrossings)
            throw std::runtime_error("a bunch counter move adds 0 to 3563 crossings");
        action([this, move]() {
            bunch_move_ = move;
            std::printf("tb_top: %s every lane carries the bunch counter of %d crossings later from the next frame "
                        "on\n", name_.c_str(), move);
            return true;
        }, "bunch counter move");
    } else if (key == "bunch_value") {
        need(4);
        auto range = lanes_of(w[1]);
        int count = int(number(w[2]));
        int value = int(number(w[3]));
        if (value < 0 || value > 0xFFF)
            throw std::runtime_error("a bunch counter word holds 0 to 4095");
        action([this, range, count, value]() {
            for (int l = range.first; l <= range.second; ++l) {
                bunch_frames_[l] = count;
                bunch_fixed_[l] = value;
            }
            return true;
        }, "bunch counter values");
    } else if (key == "bunch_bit") {
        need(4);
        auto range = lanes_of(w[1]);
        int count = int(number(w[2]));
        int bit = int(number(w[3]));
        if (bit < 0 || bit > 11)
            throw std::runtime_error("a bunch counter has bits 0 to 11");
        action([this, range, count, bit]() {
            for (int l = range.first; l <= range.second; ++l) {
                bit_frames_[l] = count;
                bunch_bit_[l] = bit;
            }
            return true;
        }, "bunch counter bit errors");
    } else if (key == "stall") {
        if (w.size() != 4 && w.size() != 7)
            throw std::runtime_error("stall takes one or two groups of lane, slot and cycles");
        std::vector<Stall> requests;
        for (size_t i = 1; i + 2 < w.size(); i += 3) {
            auto range = lanes_of(w[i]);
            Stall request;
            request.lane = range.first;
            request.slot = int(number(w[i + 1]));
            request.cycles = int(number(w[i + 2]));
            if (range.first != range.second || request.slot < 1 || request.slot > jetmodel::kSlotCrc ||
                request.cycles < 1 || request.cycles > 255)
                throw std::runtime_error("a stall takes one lane, a slot from 1 to 67 and 1 to 255 cycles");
            if (!requests.empty() && (request.slot < requests[0].slot + requests[0].cycles / 2 + 2 ||
                                      request.lane == requests[0].lane))
                throw std::runtime_error("the second stall must be on another lane and start after the first ends");
            requests.push_back(request);
        }
        action([this, requests]() {
            stalls_.push_back(requests);
            return true;
        }, "stall");
    } else if (key == "disable" || key == "enable") {
        need(2);
        auto range = lanes_of(w[1]);
        bool on = key == "enable";
        action([this, range, on]() {
            int64_t edge = int64_t(edges_.size()) - 1;
            for (int l = range.first; l <= range.second; ++l) {
                enable_mask_ = on ? enable_mask_ | 1u << l : enable_mask_ & ~(1u << l);
                disable_edge_[l] = edge;
            }
            mark_unsure(range.first, range.second);
            add_register(true, address("LANE_R_ENABLE"), enable_mask_ >> 16, "right lane enable", true);
            add_register(true, address("LANE_L_ENABLE"), enable_mask_ & 0xFFFF, "left lane enable", true);
            return true;
        }, "lane enable");
    } else if (key == "crc") {
        need(3);
        auto range = lanes_of(w[1]);
        int count = int(number(w[2]));
        action([this, range, count]() {
            for (int l = range.first; l <= range.second; ++l)
                crc_frames_[l] = count;
            return true;
        }, "crc errors");
    } else if (key == "retrain") {
        need(2);
        auto range = lanes_of(w[1]);
        action([this, range]() {
            uint32_t left = 0, right = 0;
            for (int l = range.first; l <= range.second; ++l)
                (l < 16 ? left : right) |= 1u << (l % 16);
            mark_unsure(range.first, range.second);
            if (right)
                add_register(true, address("LANE_R_RETRAIN"), right, "retrain right lanes", true);
            if (left)
                add_register(true, address("LANE_L_RETRAIN"), left, "retrain left lanes", true);
            return true;
        }, "retrain");
    } else if (key == "reset") {
        need(2);
        int domain = domain_of(w[1]);
        bool quiet = w.size() > 2 && w[2] == "quiet";
        if (quiet && domain != kCore && domain != kBx)
            throw std::runtime_error("reset quiet is for core or bx");
        action([this, domain, quiet]() { recover(domain, quiet); return true; }, "reset");
    } else if (key == "stop_clock") {
        need(2);
        double length = std::stod(w[1]) * 1.0e6;
        bool on_decision = std::find(w.begin() + 2, w.end(), "on_decision") != w.end();
        bool quiet = std::find(w.begin() + 2, w.end(), "quiet") != w.end();
        action([this, length, on_decision, quiet]() {
            // stop in a crossing that carries a decision on the pins
            if (on_decision) {
                int64_t edge = int64_t(edges_.size()) - 1;
                bool driven = false;
                for (auto& frame : frames_)
                    if (frame->timing_ready && frame->stamp_expected && frame->decision_edge == edge)
                        driven = true;
                if (!driven)
                    return false;
            }
            stopping_ = true;
            stop_length_ = length;
            std::printf("tb_top: %s bunch clock stops for %.1f us at %.3f us\n", name_.c_str(),
                        length * 1e-6, edges_.back() * 1e-6);

            // a quiet stop leaves the next steps to run during the loss, and wait_return brings the checks back
            if (quiet) {
                hold_exempt(true);
                loss_seen_ = false;
            }
            else
                recover(-1, false);
            return true;
        }, "stop clock");
    } else if (key == "wait_return") {
        need(2);
        double limit = std::stod(w[1]);
        bool scan = w.size() > 2 && w[2] == "scan";
        action([this, limit, scan]() { wait_return(limit, scan); return true; }, "wait return");
    } else if (key == "pins") {
        need(2);
        int expect = int(number(w[1]));
        action([this, expect]() {
            int value = pin_pending_ ? pin_word_ : pin_last_;
            if (fault_ == "loss_pins")
                value ^= 0x8000;
            if (value != expect || pins_in_reset_ > 0) {
                char text[160];
                std::snprintf(text, sizeof text, "decision pins show 0x%04x, expected 0x%04x (%d non-zero values "
                              "while bx was in reset)", value, expect, pins_in_reset_);
                fail(text);
            } else {
                std::printf("tb_top: %s decision pins show 0x%04x at %.3f us\n", name_.c_str(), value, now() * 1e-6);
            }
            return true;
        }, "pins");
    } else if (key == "readout_done") {
        need(2);
        double limit = std::stod(w[1]) * 1.0e6;
        auto deadline = std::make_shared<double>(-1);
        auto waiting = std::make_shared<size_t>(0);
        action([this, limit, deadline, waiting]() {
            if (*deadline < 0) {
                *deadline = now() + limit;
                *waiting = readout_.waiting();
            }
            if (readout_.waiting() == 0) {
                std::printf("tb_top: %s %zu accepted events read out by %.3f us\n", name_.c_str(), *waiting,
                            now() * 1e-6);
                return true;
            }
            if (now() < *deadline)
                return false;
            char text[160];
            std::snprintf(text, sizeof text, "%zu of %zu accepted events not read out within %.0f us",
                          readout_.waiting(), *waiting, limit * 1e-6);
            fail(text);
            return true;
        }, "readout done");
    } else if (key == "settings_check") {
        action([this]() { check_settings(); return true; }, "settings check");
    } else if (key == "write_guard") {
        need(2);
        bool on = w[1] == "on";
        action([this, on]() {
            write_guard_ = on;
            std::printf("tb_top: %s settings writes %s at %.3f us\n", name_.c_str(), on ? "forbidden" : "allowed again",
                        now() * 1e-6);
            return true;
        }, "write guard");
    } else if (key == "trace") {
        need(2);
        bool on = w[1] == "on";
        action([this, on]() { trace_all_ = on; return true; }, "trace");
    } else if (key == "deskew_timeout") {
        need(2);
        int cycles = int(number(w[1]));
        if (cycles < 1 || cycles > 255)
            throw std::runtime_error("deskew_timeout takes 1 to 255 core cycles");
        action([this, cycles]() {
            deskew_timeout_ = cycles;
            add_register(true, address("DESKEW_TIMEOUT"), uint32_t(cycles), "deskew time-out", true);
            return true;
        }, "deskew time-out");
    } else if (key == "late_frame_ends") {
        need(2);
        int count = int(number(w[1]));
        action([this, count]() {
            if (stats_.late_end_frames < count)
                fail("only " + std::to_string(stats_.late_end_frames) + " checked frames with jets had their frame end "
                     "more than " + std::to_string(kFirstGroupCycles) + " core cycles after column 63, expected " +
                     std::to_string(count));
            else
                std::printf("tb_top: %s %d checked frames with jets had their frame end more than %d core cycles "
                            "after column 63\n", name_.c_str(), stats_.late_end_frames, kFirstGroupCycles);
            return true;
        }, "late frame ends");
    } else if (key == "expect_late") {
        need(2);
        if (pins_only_)
            throw std::runtime_error("'expect_late' needs the writes into the decision FIFO, which the netlist does not show");
        late_expected_ = int(number(w[1]));
        if (fault_ == "late_expected_more")
            ++late_expected_;
        else if (fault_ == "late_expected_fewer" && late_expected_ > 0)
            --late_expected_;
    } else if (key == "held_after_stall") {
        need(2);
        int count = int(number(w[1]));
        action([this, count]() {
            if (stats_.held_after_stall < count)
                fail("only " + std::to_string(stats_.held_after_stall) + " checked frames reached column 63 while the "
                     "engines still held a stalled frame, expected " + std::to_string(count));
            else
                std::printf("tb_top: %s %d checked frames reached column 63 while the engines still held a stalled "
                            "frame\n", name_.c_str(), stats_.held_after_stall);
            return true;
        }, "held after stall");
    } else if (key == "unstamped") {
        need(2);
        if (pins_only_)
            throw std::runtime_error("'unstamped' needs the writes into the decision FIFO, which the netlist does not show");
        int count = int(number(w[1]));
        action([this, count]() {
            if (stats_.unstamped_frames != count)
                fail(std::to_string(stats_.unstamped_frames) + " checked frames expected unstamped, where the "
                     "scenario expects " + std::to_string(count));
            else
                std::printf("tb_top: %s %d checked frames expected unstamped, %d decisions written with an invalid "
                            "stamp since the bx reset\n", name_.c_str(), count, unstamped_writes_);
            Op read;
            read.kind = Op::kRegister;
            read.address = address("DEC_UNSTAMPED");
            read.compare = true;
            read.expect = uint32_t(unstamped_writes_);
            read.what = "read DEC_UNSTAMPED against the decisions written with an invalid stamp";
            ops_.push_front(read);
            return true;
        }, "unstamped");
    } else if (key == "unstamped_writes") {
        need(2);
        if (pins_only_)
            throw std::runtime_error("'unstamped_writes' needs the writes into the decision FIFO, which the netlist "
                                     "does not show");
        bool mark = w[1] == "mark";
        int count = mark ? 0 : int(number(w[1]));
        action([this, mark, count]() {
            int written = unstamped_writes_ - unstamped_mark_;
            if (mark)
                unstamped_mark_ = unstamped_writes_;
            else if (written != count)
                fail(std::to_string(written) + " decisions written with an invalid stamp since the mark, where the "
                     "scenario expects " + std::to_string(count));
            else
                std::printf("tb_top: %s %d decisions written with an invalid stamp since the mark\n", name_.c_str(),
                            written);
            return true;
        }, "unstamped writes");
    } else if (key == "check_decisions") {
        need(2);
        int count = int(number(w[1]));
        action([this, count]() {
            int seen = stats_.decisions_checked - decisions_at_release_;
            if (seen < count)
                fail("only " + std::to_string(seen) + " decisions checked since the recovery, expected " +
                     std::to_string(count));
            else
                std::printf("tb_top: %s %d decisions checked since the recovery\n", name_.c_str(), seen);
            return true;
        }, "check decisions");
    } else if (key == "end") {
        action([this]() {
            checking_ = false;
            report_status();
            auto polls = std::make_shared<int>(0);
            Op drain;
            drain.kind = Op::kAction;
            drain.what = "drain";
            drain.action = [this, polls]() {
                bool open = false;
                for (auto& frame : frames_)
                    if (frame->checked && !frame->exempt && !frame->decided)
                        open = true;
                if (open && ++*polls < 400)
                    return false;
                return true;
            };
            Op late_flag;
            late_flag.kind = Op::kRegister;
            late_flag.address = address("DEC_STATUS");
            late_flag.compare = true;
            late_flag.expect = late_expected_ > 0 ? 1 : 0;
            late_flag.mask = 1;
            late_flag.what = "sticky late flag";
            Op late_count;
            late_count.kind = Op::kRegister;
            late_count.address = address("DEC_LATE");
            late_count.compare = true;
            late_count.expect = uint32_t(late_expected_);
            late_count.what = "late decision count";
            auto waits = std::make_shared<int>(0);
            Op readout;
            readout.kind = Op::kAction;
            readout.what = "readout drain";
            // wait up to 2 ms, one crossing per poll, for the accepted events to leave
            readout.action = [this, waits]() {
                accept_rate_ = 0;
                return readout_.waiting() == 0 || ++*waits > 80000;
            };
            Op finish;
            finish.kind = Op::kAction;
            finish.what = "final checks";
            finish.action = [this]() {
                for (auto& frame : frames_)
                    if (frame->checked && !frame->exempt && !frame->decided)
                        fail(frame_name(*frame) + " never got a decision");

                // compare the late decisions with the scenario's count
                if (late_written_ != late_expected_ || late_seen_ != late_expected_)
                    fail(std::to_string(late_written_) + " decisions reached the output FIFO too late and " +
                         std::to_string(late_seen_) + " late flags were raised, against the " +
                         std::to_string(late_expected_) + " late decisions that the scenario expects");
                else if (late_expected_ > 0)
                    std::printf("tb_top: %s %d late decisions as expected, each flagged and kept off the pins\n",
                                name_.c_str(), late_expected_);
                readout_.finish();
                return true;
            };
            ops_.push_front(finish);
            ops_.push_front(readout);
            ops_.push_front(late_count);
            ops_.push_front(late_flag);
            ops_.push_front(drain);
            return true;
        }, "end");
        Op finish;
        finish.kind = Op::kFinish;
        ops_.push_back(finish);
    } else {
        throw std::runtime_error("unknown step '" + key + "'");
    }
}

void Bench::add_register(bool write, uint32_t address, uint32_t data, const std::string& what, bool front)
{
    Op op;
    op.kind = Op::kRegister;
    op.write = write;
    op.address = address;
    op.data = data;
    op.what = what;
    if (front)
        ops_.push_front(op);
    else
        ops_.push_back(op);
}

// Lane scan settings and a retrain of every lane of one side, pushed ahead of
// the remaining steps
void Bench::configure_lanes(int side)
{
    std::string prefix = side ? "LANE_R_" : "LANE_L_";
    std::vector<Op> steps;
    auto reg = [&](uint32_t address, uint32_t data, const std::string& what) {
        Op op;
        op.kind = Op::kRegister;
        op.write = true;
        op.address = address;
        op.data = data;
        op.what = what;
        steps.push_back(op);
    };
    reg(address(prefix + "FRAMES_PER_TAP"), uint32_t(frames_per_tap_), "frames per tap");
    reg(address(prefix + "SCAN_STEP"), uint32_t(scan_step_), "scan step");
    Op check;
    check.kind = Op::kRegister;
    check.address = address(prefix + "FRAMES_PER_TAP");
    check.compare = true;
    check.expect = uint32_t(frames_per_tap_);
    check.what = "frames per tap read back";
    steps.push_back(check);
    reg(address(prefix + "RETRAIN"), 0xFFFF, "retrain");
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
    mark_unsure(side * 16, side * 16 + 15);
}

// Read back the scan step and the enable bits of one side, which its reset
// keeps, ahead of the remaining steps, and let its lanes train again
void Bench::check_lanes(int side)
{
    std::string prefix = side ? "LANE_R_" : "LANE_L_";
    std::vector<Op> steps;
    auto read = [&](const std::string& name, uint32_t expect, const std::string& what) {
        Op op;
        op.kind = Op::kRegister;
        op.address = address(prefix + name);
        op.compare = true;
        op.expect = expect;
        op.what = what;
        steps.push_back(op);
    };
    read("SCAN_STEP", uint32_t(scan_step_), "scan step read back");
    read("ENABLE", side ? enable_mask_ >> 16 : enable_mask_ & 0xFFFF, "lane enable read back");
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
    mark_unsure(side * 16, side * 16 + 15);
}

// Seed threshold, trigger conditions, energy scale and the table switch
void Bench::configure_core()
{
    std::vector<Op> steps;
    auto reg = [&](uint32_t address, uint32_t data, const std::string& what) {
        Op op;
        op.kind = Op::kRegister;
        op.write = true;
        op.address = address;
        op.data = data;
        op.what = what;
        steps.push_back(op);
    };
    const auto& merge = config_.merge;
    reg(address("SEED_THRESHOLD"), config_.seed_threshold, "seed threshold");
    for (int c = 0; c < 8; ++c) {
        const auto& cond = merge.condition[c];
        reg(address("TRIG_COND" + std::to_string(c)),
            (uint32_t(cond.ht_mode) << 31) | (uint32_t(cond.count & 63) << 16) | cond.threshold, "trigger condition");
        reg(address("TRIG_HT" + std::to_string(c)), cond.ht & 0x3FFFFF, "trigger HT");
    }
    for (int eta = 0; eta < jetmodel::kEtaRows; ++eta)
        reg(address("JES") + uint32_t(eta), merge.jes[eta], "energy scale");
    reg(address("JET_COUNT_THRESHOLD"), merge.count_threshold, "jet count threshold");
    reg(address("CAL_SWITCH"), 1, "table switch");
    Op switched;
    switched.kind = Op::kAction;
    switched.what = "table switched";
    switched.action = [this]() {
        active_ ^= 1;
        config_.calibration = tables_[active_];
        return true;
    };
    steps.push_back(switched);
    Op check;
    check.kind = Op::kRegister;
    check.address = address("SEED_THRESHOLD");
    check.compare = true;
    check.expect = config_.seed_threshold;
    check.what = "seed threshold read back";
    steps.push_back(check);
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
}

// Write a table into one buffer, ahead of the remaining steps
void Bench::load_calibration(int buffer, const jetmodel::CalTable& table)
{
    Op done;
    done.kind = Op::kAction;
    done.what = "table loaded";
    done.action = [this, buffer, table]() {
        tables_[buffer] = table;
        std::printf("tb_top: %s calibration buffer %d loaded at %.3f us\n", name_.c_str(), buffer,
                    edges_.back() * 1e-6);
        return true;
    };
    ops_.push_front(done);
    for (int lane = kLanes - 1; lane >= 0; --lane)
        for (int tower = kPhiCols - 1; tower >= 0; --tower)
            add_register(true, address("CAL_TABLE") + (uint32_t(buffer) << 11 | uint32_t(lane) << 6 | uint32_t(tower)),
                         table[lane][tower], "calibration entry", true);
}

jetmodel::CalTable Bench::table_of(const std::vector<std::string>& w) const
{
    if (w.size() > 1 && w[1] == "unity")
        return jetmodel::unity_calibration();
    if (w.size() > 2 && w[1] == "random")
        return jetmodel::random_calibration(number(w[2]));
    throw std::runtime_error("calibration is unity or random SEED");
}

// Poll the lane status until every lane that should be up is aligned and both
// crossing-count transfers are done
void Bench::wait_up(double limit_us)
{
    auto deadline = std::make_shared<double>(-1);
    auto status = std::make_shared<std::array<uint32_t, 4>>();
    auto poll = std::make_shared<std::function<void()>>();
    *poll = [this, deadline, status, limit_us, poll]() {
        std::vector<Op> steps;
        const uint32_t addresses[4] = {address("LANE_L_UP"), address("LANE_R_UP"), address("LANE_L_TRANSFER"),
                                       address("LANE_R_TRANSFER")};
        for (int i = 0; i < 4; ++i) {
            Op op;
            op.kind = Op::kRegister;
            op.address = addresses[i];
            op.what = "lane status";
            op.on_read = [status, i](uint32_t value) { (*status)[i] = value; };
            steps.push_back(op);
        }
        Op decide;
        decide.kind = Op::kAction;
        decide.what = "lanes up";
        decide.action = [this, deadline, status, limit_us, poll]() {
            double now = this->now();
            if (*deadline < 0)
                *deadline = now + limit_us * 1.0e6;
            uint32_t want = 0;
            for (int l = 0; l < kLanes; ++l)
                if (mode_[l] == LaneMode::kNormal && (enable_mask_ >> l & 1))
                    want |= 1u << l;
            uint32_t up = ((*status)[0] & 0xFFFF) | (((*status)[1] & 0xFFFF) << 16);
            bool done = ((*status)[2] & 1) && ((*status)[3] & 1);
            if ((up & want) == want && done) {
                std::printf("tb_top: %s lanes up at %.3f us\n", name_.c_str(), now * 1e-6);
                for (int l = 0; l < kLanes; ++l)
                    if (want >> l & 1)
                        unsure_[l] = false;
                return true;
            }
            if (now > *deadline) {
                char text[160];
                std::snprintf(text, sizeof text, "lanes not up after %.0f us (up %08x, wanted %08x, transfers %u %u)",
                              limit_us, up, want, (*status)[2] & 1, (*status)[3] & 1);
                fail(text);
                return true;
            }
            Op pause;
            pause.kind = Op::kEdges;
            pause.count = 24;
            Op again;
            again.kind = Op::kAction;
            again.what = "poll lanes";
            again.action = [poll]() { (*poll)(); return true; };
            ops_.push_front(again);
            ops_.push_front(pause);
            return true;
        };
        ops_.push_front(decide);
        for (auto it = steps.rbegin(); it != steps.rend(); ++it)
            ops_.push_front(*it);
    };
    (*poll)();
}

// Poll the reset status in sys until every domain of the trigger path is out of reset
void Bench::wait_domains(double limit_us)
{
    auto deadline = std::make_shared<double>(-1);
    auto status = std::make_shared<uint32_t>(0xFF);
    auto poll = std::make_shared<std::function<void()>>();
    *poll = [this, deadline, status, limit_us, poll]() {
        Op read;
        read.kind = Op::kRegister;
        read.address = address("SYS_RESET_STATUS");
        read.what = "reset status";
        read.on_read = [status](uint32_t value) { *status = value; };
        Op decide;
        decide.kind = Op::kAction;
        decide.what = "domains out of reset";
        decide.action = [this, deadline, status, limit_us, poll]() {
            double now = this->now();
            if (*deadline < 0)
                *deadline = now + limit_us * 1.0e6;
            if ((*status & 0x1F) == 0) {
                std::printf("tb_top: %s domains out of reset at %.3f us\n", name_.c_str(), now * 1e-6);
                return true;
            }
            if (now > *deadline) {
                char text[120];
                std::snprintf(text, sizeof text, "domains still in reset after %.0f us (status 0x%02x)", limit_us,
                              *status);
                fail(text);
                return true;
            }
            Op pause;
            pause.kind = Op::kEdges;
            pause.count = 40;
            Op again;
            again.kind = Op::kAction;
            again.what = "poll domains";
            again.action = [poll]() { (*poll)(); return true; };
            ops_.push_front(again);
            ops_.push_front(pause);
            return true;
        };
        ops_.push_front(decide);
        ops_.push_front(read);
    };
    (*poll)();
}

// Reset one domain through its soft-reset bit (domain -1: the bunch clock
// stops), access it in the first cycle after its reset, and bring it back.
// Every setting is kept through the resets, so the lane sides are only read
// back. A quiet reset of core reads its first register instead of writing it,
// so that no setting is written at all.
void Bench::recover(int domain, bool quiet)
{
    std::vector<Op> steps;
    auto first_access = [&](int d, bool pulse) {
        Op op;
        op.kind = Op::kReset;
        op.domain = d;
        op.pulse = pulse;
        op.value = (domain < 0 ? 600.0 : 300.0) * 1.0e6;
        switch (d) {
        case kBx:
            op.address = address("DEC_STATUS");
            op.what = "first access after the bx reset";
            break;
        case kCore:
            op.write = !quiet;
            op.address = address("SEED_THRESHOLD");
            op.data = config_.seed_threshold;
            op.compare = quiet;
            op.expect = config_.seed_threshold;
            op.what = "first access after the core reset";
            break;
        case kSclkLeft:
        case kSclkRight:
            op.address = address(d == kSclkLeft ? "LANE_L_FRAMES_PER_TAP" : "LANE_R_FRAMES_PER_TAP");
            op.compare = true;
            op.expect = uint32_t(frames_per_tap_);
            op.what = std::string("first access after the ") + kDomainNames[d] + " reset";
            break;
        default:
            op.address = address("SYS_ID");
            op.compare = true;
            op.expect = 0x4A455431;
            op.what = std::string("first access after the ") + kDomainNames[d] + " reset";
            break;
        }
        if (fault_ == "first_access")
            op.expect_error = true;
        steps.push_back(op);
    };
    auto action = [&](std::function<bool()> body, const std::string& what) {
        steps.push_back(action_op(std::move(body), what));
    };

    std::printf("tb_top: %s %s at %.3f us\n", name_.c_str(),
                domain < 0 ? "waits for the domains after the clock stop" :
                             (std::string("resets ") + kDomainNames[domain]).c_str(),
                edges_.back() * 1e-6);

    if (domain == kSclkLeft || domain == kSclkRight) {
        first_access(domain, true);
        int side = domain - kSclkLeft;
        action([this, side]() { check_lanes(side); return true; }, "lanes after reset");
        action([this]() { wait_up(400); return true; }, "wait up");
    } else if (domain == kCore || domain == kBx) {
        first_access(domain, true);
        action([this]() { wait_up(400); return true; }, "wait up");
        action([this]() { release_after(3); return true; }, "release exemption");
    } else if (domain < 0) {
        // Every domain of the trigger path comes back after the clock returns. They
        // are released together, so only the first access can fall in a first cycle.
        first_access(kSclkLeft, false);
        action([this]() {
            check_lanes(1);
            check_lanes(0);
            return true;
        }, "lanes after the clock stop");
        action([this]() { wait_up(400); return true; }, "wait up");
        action([this]() { release_after(3); return true; }, "release exemption");
    } else {
        first_access(domain, true);
    }
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
}

// Check frames again once the given number of frames has been sent
void Bench::release_after(int frames)
{
    auto count = std::make_shared<int>(-1);
    Op release;
    release.kind = Op::kAction;
    release.what = "release exemption";
    release.action = [this, count, frames]() {
        if (*count < 0)
            *count = stats_.frames_sent + frames;
        if (stats_.frames_sent < *count)
            return false;
        hold_exempt(false);
        decisions_at_release_ = stats_.decisions_checked;
        return true;
    };
    ops_.push_front(release);
}

// After a quiet clock stop: poll until the domains are out of reset and every
// lane is up again, with reads only. With scan, the two scan registers of each
// side are written first to shorten the scan, and nothing else.
void Bench::wait_return(double limit_us, bool scan)
{
    std::vector<Op> steps;
    auto action = [&](std::function<bool()> body, const std::string& what) {
        steps.push_back(action_op(std::move(body), what));
    };
    // the domains may not have entered reset yet after a short stop
    auto deadline = std::make_shared<double>(-1);
    action([this, deadline]() {
        if (*deadline < 0)
            *deadline = now() + 10.0e6;
        if (loss_seen_)
            return true;
        if (now() > *deadline) {
            fail("the bx reset of the clock stop was not seen within 10 us");
            return true;
        }
        return false;
    }, "wait for the loss");
    action([this, limit_us]() { wait_domains(limit_us); return true; }, "wait for domains");
    if (scan) {
        for (const char* side : {"LANE_L_", "LANE_R_"}) {
            Op frames;
            frames.kind = Op::kRegister;
            frames.write = true;
            frames.address = address(std::string(side) + "FRAMES_PER_TAP");
            frames.data = uint32_t(frames_per_tap_);
            frames.guard_exempt = fault_ != "loss_guard";
            frames.what = "frames per tap after the clock stop";
            steps.push_back(frames);
            Op step = frames;
            step.address = address(std::string(side) + "SCAN_STEP");
            step.data = uint32_t(scan_step_);
            step.what = "scan step after the clock stop";
            steps.push_back(step);
        }
    }
    action([this, limit_us]() { wait_up(limit_us); return true; }, "wait up");
    action([this]() { release_after(3); return true; }, "release exemption");
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
}

// Read back every setting that the testbench wrote and compare it with the value written
void Bench::check_settings()
{
    std::vector<Op> steps;
    auto read = [&](const std::string& name, uint32_t offset, uint32_t expect, uint32_t mask, const std::string& what) {
        Op op;
        op.kind = Op::kRegister;
        op.address = address(name) + offset;
        op.compare = true;
        op.expect = expect;
        op.mask = mask;
        op.what = "setting " + what + " read back";
        steps.push_back(op);
    };
    const auto& merge = config_.merge;
    uint32_t threshold = config_.seed_threshold + (fault_ == "settings" ? 1 : 0);
    read("SEED_THRESHOLD", 0, threshold, 0xFFFF, "SEED_THRESHOLD");
    for (int c = 0; c < 8; ++c) {
        const auto& cond = merge.condition[c];
        read("TRIG_COND" + std::to_string(c), 0,
             (uint32_t(cond.ht_mode) << 31) | (uint32_t(cond.count & 63) << 16) | cond.threshold, 0x803FFFFF,
             "TRIG_COND" + std::to_string(c));
        read("TRIG_HT" + std::to_string(c), 0, cond.ht & 0x3FFFFF, 0x3FFFFF, "TRIG_HT" + std::to_string(c));
    }
    for (int eta = 0; eta < jetmodel::kEtaRows; ++eta)
        read("JES", uint32_t(eta), merge.jes[eta], 0xFFFF, "JES " + std::to_string(eta));
    read("JET_COUNT_THRESHOLD", 0, merge.count_threshold, 0xFFFF, "JET_COUNT_THRESHOLD");
    read("CAL_STATUS", 0, uint32_t(active_), 1, "active calibration buffer");
    if (registers_.count("DEC_ACCEPT_LATENCY"))
        read("DEC_ACCEPT_LATENCY", 0, uint32_t(accept_latency_), 0xFF, "DEC_ACCEPT_LATENCY");
    for (const char* side : {"LANE_L_", "LANE_R_"}) {
        std::string prefix = side;
        uint32_t enable = prefix == "LANE_L_" ? enable_mask_ & 0xFFFF : enable_mask_ >> 16;
        read(prefix + "ENABLE", 0, enable, 0xFFFF, prefix + "ENABLE");
        read(prefix + "FRAMES_PER_TAP", 0, uint32_t(frames_per_tap_), 0xFF, prefix + "FRAMES_PER_TAP");
        read(prefix + "SCAN_STEP", 0, uint32_t(scan_step_), 0x7F, prefix + "SCAN_STEP");
    }
    Op done;
    done.kind = Op::kAction;
    done.what = "settings checked";
    done.action = [this]() {
        std::printf("tb_top: %s settings read back at %.3f us\n", name_.c_str(), now() * 1e-6);
        return true;
    };
    steps.push_back(done);
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
}

// While the guard is on, only the sys registers below 0x0100 may be written,
// such as SYS_SCRATCH and SYS_CLOCK_CLEAR, and the scan writes of wait_return
bool Bench::guard_refuses(const Op& op) const
{
    return write_guard_ && op.write && !op.guard_exempt && op.address >= 0x0100;
}

// Print the design's own counters at the end of a run, for triage
void Bench::report_status()
{
    const char* const names[] = {"DESKEW_FRAMES", "DESKEW_ERROR_FRAMES", "DESKEW_MISMATCH_FRAMES",
                                 "DESKEW_ABANDONED", "LANE_L_TRANSFER", "LANE_R_TRANSFER", "LANE_L_OVERFLOW",
                                 "LANE_R_OVERFLOW", "SEED_LOST", "MERGE_STATUS", "DECISION_LOST", "DEC_DRIVEN",
                                 "DEC_UNSTAMPED"};
    std::vector<Op> steps;
    for (const char* name : names) {
        if (!registers_.count(name))
            continue;
        Op op;
        op.kind = Op::kRegister;
        op.address = registers_.at(name);
        op.what = name;
        std::string label = name;
        op.on_read = [this, label](uint32_t value) {
            std::printf("tb_top: %s status %s = %u (0x%08x)\n", name_.c_str(), label.c_str(), value, value);
        };
        steps.push_back(op);
    }
    for (auto it = steps.rbegin(); it != steps.rend(); ++it)
        ops_.push_front(*it);
}

void Bench::mark_unsure(int first, int last)
{
    int64_t edge = int64_t(edges_.size()) - 1;
    for (int l = first; l <= last; ++l)
        unsure_[l] = true;
    for (auto& frame : frames_)
        if (frame->send_edge + kFrameCrossings + 8 > edge)
            for (int l = first; l <= last; ++l)
                frame->lane_state[l] = LaneState::kUnsure;
}

void Bench::exempt(SentFrame& frame)
{
    if (frame.exempt)
        return;
    frame.exempt = true;
    if (frame.checked) {
        --stats_.frames_checked;
        ++stats_.frames_exempt;
    }
}

void Bench::hold_exempt(bool hold)
{
    holding_exempt_ = hold;
    if (!hold)
        std::printf("tb_top: %s checks frames again from %.3f us\n", name_.c_str(), edges_.back() * 1e-6);
}

// ---------------------------------------------------------------------------
// commands

void Bench::start()
{
    std::printf("tb_top: %s starts\n", name_.c_str());
}

void Bench::command(int* code, int* arg0, int* arg1, int* arg2, double* value)
{
    *arg0 = *arg1 = *arg2 = 0;
    *value = 0;
    for (;;) {
        if (finished_ || ops_.empty()) {
            finished_ = true;
            *code = kFinish;
            return;
        }
        Op op = std::move(ops_.front());
        ops_.pop_front();
        switch (op.kind) {
        case Op::kAction: {
            bool done = true;
            try {
                done = op.action();
            } catch (const std::exception& error) {
                fail(std::string("scenario step failed: ") + error.what());
            }
            if (!done) {
                ops_.push_front(std::move(op));
                *code = kEdges;
                *arg0 = 1;
                *value = 20.0 * kBunchPeriod;
                return;
            }
            break;
        }
        case Op::kRegister:
            if (guard_refuses(op)) {
                char text[160];
                std::snprintf(text, sizeof text, "%s (0x%04x): a setting written while the settings must stay as "
                              "they are", op.what.c_str(), op.address);
                fail(text);
            }
            if (pins_only_ || (bus_ethernet_ && op.batch)) {
                ops_.push_front(std::move(op));
                register_batch();
                break;
            }
            if (bus_ethernet_) {
                // the same access as one request to the board over Ethernet
                current_ = op;
                Transfer transfer;
                transfer.write = op.write;
                transfer.address = op.address;
                transfer.data = op.data;
                ethernet_step(op.what, {transfer}, 0, op.compare, op.expect, op.mask, op.expect_error, op.on_read);
                ++stats_.registers;
                break;
            }
            current_ = op;
            op_pending_ = true;
            *code = kRegister;
            *arg0 = op.write;
            *arg1 = int(op.address);
            *arg2 = int(op.data);
            ++stats_.registers;
            return;
        case Op::kReset:
            if (bus_ethernet_) {
                fail(op.what + ": a reset step needs the register bus forced by the testbench");
                break;
            }
            current_ = op;
            op_pending_ = true;
            *code = kReset;
            *arg0 = op.domain | (op.pulse ? 0x100 : 0) | (op.write ? 0x200 : 0) |
                    int(address("SYS_RESET") << 16);
            *arg1 = int(op.address);
            *arg2 = int(op.data);
            *value = op.value;
            return;
        case Op::kEdges:
            *code = kEdges;
            *arg0 = op.count;
            *value = (op.count + 2) * kBunchPeriod * 1.5 + stop_length_;
            return;
        case Op::kWait:
            *code = kWait;
            *value = op.value;
            return;
        case Op::kPll:
            if (traffic_)
                mark_unsure(op.domain * 16, op.domain * 16 + 15);
            *code = kPllDelay;
            *arg0 = op.domain;
            *value = op.value;
            std::printf("tb_top: %s %s PLL input delay %.0f ps\n", name_.c_str(), op.domain ? "right" : "left",
                        op.value);
            return;
        case Op::kEye:
            *code = kEye;
            *arg0 = int(op.address);
            *arg1 = int(op.data);
            *arg2 = op.count;
            *value = op.value;
            std::printf("tb_top: %s eye of lanes %u to %u %.0f ps wide with %d ps of jitter\n", name_.c_str(),
                        op.address, op.data, op.value, op.count);
            return;
        case Op::kBus:
            bus_ethernet_ = op.count != 0;
            *code = kBus;
            *arg0 = op.count;
            std::printf("tb_top: %s register bus %s\n", name_.c_str(),
                        op.count ? "handed to the Ethernet transport" : "forced by the testbench");
            return;
        case Op::kDivider:
            *code = kDivider;
            *arg0 = op.domain;
            *arg1 = int(op.value);
            std::printf("tb_top: %s %s divider start phase %d\n", name_.c_str(), op.domain ? "right" : "left",
                        int(op.value));
            return;
        case Op::kFlash:
            *code = kFlash;
            *arg0 = op.count;
            return;
        case Op::kFinish:
            finished_ = true;
            *code = kFinish;
            return;
        }
    }
}

void Bench::register_done(int answer, uint32_t rdata, double now)
{
    if (!op_pending_)
        return;
    op_pending_ = false;
    check_register(current_, answer, rdata, now);
}

void Bench::check_register(const Op& op, int answer, uint32_t rdata, double now)
{
    char text[200];
    if (answer == kTimeout) {
        std::snprintf(text, sizeof text, "%s (0x%04x): no answer", op.what.c_str(), op.address);
        fail(text);
        return;
    }
    if (op.expect_error != (answer == kError)) {
        std::snprintf(text, sizeof text, "%s (0x%04x): %s", op.what.c_str(), op.address,
                      answer == kError ? "answered with an error" : "answered without the expected error");
        fail(text);
        return;
    }
    if (op.compare && (rdata & op.mask) != (op.expect & op.mask)) {
        std::snprintf(text, sizeof text, "%s (0x%04x): read 0x%08x, expected 0x%08x under mask 0x%08x",
                      op.what.c_str(), op.address, rdata, op.expect, op.mask);
        fail(text);
    }
    if (op.kind == Op::kReset)
        std::printf("tb_top: %s %s answered at %.3f us\n", name_.c_str(), op.what.c_str(), now * 1e-6);
    if (op.on_read)
        op.on_read(rdata);
}

// An access while its domain is in reset is answered with an error and no data
void Bench::register_in_reset(int answer, uint32_t rdata, double now)
{
    char text[160];
    if (answer != kError || rdata != 0 || fault_ == "in_reset") {
        std::snprintf(text, sizeof text, "access to 0x%04x during the reset: answer %d, read data 0x%08x",
                      current_.address, answer, rdata);
        fail(text);
    } else {
        std::printf("tb_top: %s access during the reset refused at %.3f us\n", name_.c_str(), now * 1e-6);
    }
}

// ---------------------------------------------------------------------------
// bunch clock and lanes

double Bench::period_now() const
{
    size_t n = edges_.size();
    if (n >= 2 && edges_[n - 1] - edges_[n - 2] < 2 * kBunchPeriod)
        return edges_[n - 1] - edges_[n - 2];
    return kBunchPeriod;
}

double Bench::next_edge(double now)
{
    // falling edge: half a period after the rising one
    if (now < 0)
        return edges_.back() + period_now() / 2;

    if (edges_.empty()) {
        next_rise_ = 10000.0;
        return next_rise_;
    }
    double n = double(edges_.size());
    double period = kBunchPeriod * (1.0 + ppm_ * 1.0e-6);
    if (wander_ps_ != 0)
        period += wander_ps_ * std::sin(2.0 * M_PI * n / wander_period_);
    next_rise_ = edges_.back() + period;
    if (stopping_) {
        stopping_ = false;
        next_rise_ += stop_length_;
    }
    return next_rise_;
}

void Bench::bunch_edge(double now)
{
    settle_pins(now);
    edges_.push_back(now);
    int64_t edge = int64_t(edges_.size()) - 1;

    if (in_reset_[kBx] && pin_last_ != 0)
        fail("decision pins not 0x0000 while bx is in reset");
    if (accept_start_ >= 0) {
        ++pin_crossings_;
        busy_crossings_ += (pin_last_ & 0x8000) != 0;
        readout_.expire(now, 2.0e9);
    }

    // On the netlist a frame ends once the last bit of every lane has left the
    // pins, and its expectation is formed from what was sent
    if (pins_only_)
        for (auto& frame : frames_)
            if (!frame->ended && edge > frame->send_edge + jetmodel::kSlotCrc) {
                bool passed = true;
                for (int l = 0; l < kLanes; ++l)
                    passed &= !frame->last_bit_known[l] || frame->last_bit[l] < now;
                if (passed || edge > frame->send_edge + kFrameCrossings + 40)
                    pins_frame_end(*frame);
            }

    schedule(edge);
    check_missing(edge);
    host_traffic(now);
    progress(now);
    if (now > limit_ps_) {
        fail("simulated time limit reached");
        finished_ = true;
    }
}

void Bench::schedule(int64_t edge)
{
    if (!traffic_ || edge < next_frame_edge_)
        return;
    auto source = next_source_frame();
    auto sent = std::make_unique<SentFrame>();
    sent->id = next_id_++;
    sent->send_edge = edge;
    sent->frame = *source;
    sent->frame.bunch = uint16_t((edge + bunch_offset_) % jetmodel::kOrbitCrossings);
    sent->words = jetmodel::encode_frame(sent->frame);
    sent->source = source_label_;
    sent->checked = checking_;
    sent->exempt = holding_exempt_ || exempt_next_ > 0;
    exempt_next_ = std::max(exempt_next_ - 1, 0);
    for (int l = 0; l < kLanes; ++l) {
        LaneState state = LaneState::kGood;
        if (crc_frames_[l] > 0) {
            --crc_frames_[l];
            sent->words[l][jetmodel::kSlotCrc] ^= 0x001;
            state = LaneState::kCrcError;
        }
        if (unsure_[l] || mode_[l] == LaneMode::kLoose)
            state = LaneState::kUnsure;
        bool settled_down = (mode_[l] == LaneMode::kDead && edge > mode_edge_[l] + 2 * kFrameCrossings) ||
                            (!(enable_mask_ >> l & 1) && edge > disable_edge_[l] + 2 * kFrameCrossings);
        if (settled_down || mode_[l] == LaneMode::kMissing)
            state = LaneState::kDown;

        // a lane that carries another bunch counter, or a fixed one, with a CRC that matches it
        jetmodel::Frame carried = sent->frame;
        carried.bunch = uint16_t((carried.bunch + bunch_move_) % jetmodel::kOrbitCrossings);
        sent->lane_bunch[l] = carried.bunch;
        if (bunch_move_)
            sent->words[l] = jetmodel::encode_lane(carried, l);
        if (bunch_frames_[l] > 0) {
            --bunch_frames_[l];
            jetmodel::Frame other = carried;
            if (bunch_fixed_[l] >= 0)
                other.bunch = uint16_t(bunch_fixed_[l]);
            else
                other.bunch = uint16_t((other.bunch + bunch_shift_[l]) % jetmodel::kOrbitCrossings);
            sent->words[l] = jetmodel::encode_lane(other, l);
            sent->lane_bunch[l] = other.bunch;
        }

        // a bunch counter received with one bit flipped, and so with a CRC error
        if (bit_frames_[l] > 0) {
            --bit_frames_[l];
            sent->words[l][jetmodel::kSlotBunch] ^= uint16_t(1u << bunch_bit_[l]);
            sent->lane_bunch[l] = sent->words[l][jetmodel::kSlotBunch];
            if (state == LaneState::kGood)
                state = LaneState::kCrcError;
        }
        sent->lane_state[l] = state;
    }
    frame_bunch(*sent);

    // a stall past the deskew time-out takes the lane out of the frame
    sent->traced = trace_next_ || trace_all_;
    trace_next_ = false;
    if (!stalls_.empty()) {
        sent->stalls = stalls_.front();
        stalls_.pop_front();
        sent->traced = true;
        trace_next_ = true;
        for (const Stall& request : sent->stalls) {
            LaneState& state = sent->lane_state[request.lane];
            if (state == LaneState::kGood || state == LaneState::kCrcError) {
                if (request.cycles >= deskew_timeout_ + 4)
                    state = LaneState::kStalled;
                else if (request.cycles > deskew_timeout_ - 3)
                    state = LaneState::kUnsure;
            }
        }
    }
    // a frame that no lane is expected to carry may never reach the core
    bool carried = false;
    for (int l = 0; l < kLanes; ++l)
        carried |= sent->lane_state[l] == LaneState::kGood || sent->lane_state[l] == LaneState::kCrcError;
    if (!carried)
        sent->exempt = true;
    ++stats_.frames_sent;
    if (sent->checked && !sent->exempt)
        ++stats_.frames_checked;
    else if (sent->checked)
        ++stats_.frames_exempt;
    frames_.push_back(std::move(sent));
    next_frame_edge_ = edge + kFrameCrossings + gap_;

    // forget old frames, and every reference to them
    while (frames_.size() > 8 && frames_.front()->send_edge + 600 < edge) {
        SentFrame* old = frames_.front().get();
        for (auto& entry : slot_frame_)
            if (entry.second == old)
                entry.second = nullptr;
        awaiting_write_.erase(std::remove(awaiting_write_.begin(), awaiting_write_.end(), old),
                              awaiting_write_.end());
        if (column_frame_ == old)
            column_frame_ = nullptr;
        frames_.pop_front();
    }
}

// Each bit of a frame's bunch counter is set when more than half of the lanes read at slot 1 have it set, and
// the frame has a majority when more than half of them carry that counter and it lies inside the orbit. Every
// lane with another counter is flagged with zero towers.
void Bench::frame_bunch(SentFrame& frame)
{
    struct Outcome {
        uint16_t bunch = 0;
        bool majority = false;
        uint32_t others = 0;
    };
    auto form = [&](bool with_unsure) {
        Outcome outcome;
        int lanes = 0;
        std::array<int, 12> ones{};
        for (int l = 0; l < kLanes; ++l) {
            LaneState state = frame.lane_state[l];
            if (state == LaneState::kDown || (state == LaneState::kUnsure && !with_unsure))
                continue;
            ++lanes;
            for (int bit = 0; bit < 12; ++bit)
                ones[bit] += frame.lane_bunch[l] >> bit & 1;
        }
        for (int bit = 0; bit < 12; ++bit)
            if (2 * ones[bit] > lanes)
                outcome.bunch = uint16_t(outcome.bunch | 1u << bit);
        int carried = 0;
        for (int l = 0; l < kLanes; ++l) {
            LaneState state = frame.lane_state[l];
            if (state == LaneState::kDown || (state == LaneState::kUnsure && !with_unsure))
                continue;
            if (frame.lane_bunch[l] == outcome.bunch)
                ++carried;
            else if (state != LaneState::kUnsure)
                outcome.others |= 1u << l;
        }
        outcome.majority = lanes > 0 && 2 * carried > lanes && outcome.bunch < jetmodel::kOrbitCrossings;
        return outcome;
    };

    // a lane that may or may not be in the frame must not decide the counter of a checked frame
    Outcome all = form(true);
    Outcome sure = form(false);
    bool split = all.others != 0;
    for (int l = 0; l < kLanes; ++l)
        split |= frame.lane_state[l] == LaneState::kUnsure && frame.lane_bunch[l] != all.bunch;
    if (split && frame.checked && !frame.exempt &&
        (all.bunch != sure.bunch || all.majority != sure.majority || all.others != sure.others)) {
        char text[200];
        std::snprintf(text, sizeof text, ": the bunch counter is %u or %u, depending on lanes that may or may not be "
                      "in the frame, which the testbench does not model", sure.bunch, all.bunch);
        fail(frame_name(frame) + text);
        frame.exempt = true;
    }
    frame.formed_bunch = all.bunch;
    frame.majority = all.majority;
    int offset = (int(all.bunch) - int(frame.frame.bunch)) % jetmodel::kOrbitCrossings;
    if (offset < 0)
        offset += jetmodel::kOrbitCrossings;
    frame.bunch_offset = offset > jetmodel::kOrbitCrossings / 2 ? offset - jetmodel::kOrbitCrossings : offset;

    for (int l = 0; l < kLanes; ++l)
        if (frame.lane_state[l] != LaneState::kDown && frame.lane_bunch[l] != all.bunch) {
            frame.lane_state[l] = LaneState::kDown;
            frame.expect_mismatch = true;
        }
}

std::unique_ptr<jetmodel::Frame> Bench::next_source_frame()
{
    auto frame = std::make_unique<jetmodel::Frame>();
    if (source_kind_ == "generated") {
        if (!generator_) {
            jetmodel::GeneratorConfig generator;
            generator.seed = 1;
            generator_ = std::make_unique<jetmodel::EventGenerator>(generator);
        }
        *frame = generator_->next().frame;
    } else if (source_kind_ == "rotations") {
        int count = 0;
        for (int eta = 0; eta < jetmodel::kEtaRows; ++eta)
            for (int phi = 0; phi < kPhiCols; ++phi) {
                rotation_state_ = rotation_state_ * 1103515245u + 12345u;
                frame->raw[eta][phi] = jetmodel::rotate12(jetmodel::kWordIdle, int(rotation_state_ >> 16) % 12);
                ++count;
            }
        frame->multiplicity = jetmodel::kWordIdle;
    } else {
        *frame = source_frames_[source_index_ % source_frames_.size()];
        ++source_index_;
    }
    return frame;
}

int Bench::lane_word(int lane, double edge_time, double* start, double* bit_period)
{
    int64_t edge = int64_t(edges_.size()) - 1;
    double delay = cable_[lane] + drift_[lane] * (edge_time - drift_from_[lane]) * 1.0e-6;
    if (delay < 0)
        delay = 0;
    *start = edge_time + delay;
    *bit_period = period_now() / 12.0;

    if (mode_[lane] == LaneMode::kDead)
        return int(noise_() & 0xFFF);

    for (auto it = frames_.rbegin(); it != frames_.rend(); ++it) {
        SentFrame& frame = **it;
        int64_t slot = edge - frame.send_edge;
        if (slot < 0)
            continue;
        if (slot >= jetmodel::kFrameWords)
            break;
        if (slot == jetmodel::kSlotCrc) {
            frame.last_bit[lane] = *start + 12.0 * *bit_period;
            frame.last_bit_known[lane] = true;
        }
        return frame.words[lane][slot];
    }
    return jetmodel::kWordIdle;
}

int64_t Bench::crossing_of(double t) const
{
    auto it = std::upper_bound(edges_.begin(), edges_.end(), t);
    return int64_t(it - edges_.begin()) - 1;
}

double Bench::position_of(double t) const
{
    int64_t k = crossing_of(t);
    if (k < 0)
        return -1;
    double length = size_t(k + 1) < edges_.size() ? edges_[k + 1] - edges_[k] : period_now();
    return double(k) + (t - edges_[k]) / length;
}

// ---------------------------------------------------------------------------
// design observations

std::string Bench::frame_name(const SentFrame& frame) const
{
    char text[120];
    std::snprintf(text, sizeof text, "frame %d (bunch %u, header crossing %lld, %s)", frame.id, frame.frame.bunch,
                  (long long)frame.send_edge, frame.source.c_str());
    return text;
}

int Bench::frame_start(int slot, int bunch, double now)
{
    int64_t edge = crossing_of(now);
    SentFrame* match = nullptr;
    for (auto& frame : frames_)
        if (!frame->started && frame->formed_bunch == bunch && frame->send_edge + 250 > edge) {
            match = frame.get();
            break;
        }

    // a frame that took another counter that its lanes carry is still followed, so that its lanes and decision
    // are checked
    if (!match)
        for (auto& frame : frames_)
            if (!frame->started && frame->send_edge + 250 > edge) {
                uint32_t lanes = 0;
                for (int l = 0; l < kLanes; ++l)
                    if (frame->lane_bunch[l] == bunch)
                        lanes |= 1u << l;
                if (!lanes)
                    continue;
                match = frame.get();
                fail(frame_name(*match) + ": frame start with bunch " + std::to_string(bunch) + ", carried by " +
                     lane_list(lanes) + ", where the lanes form " + std::to_string(match->formed_bunch));
                break;
            }
    column_frame_ = match;
    if (!match) {
        slot_frame_[slot] = nullptr;
        // lanes in training can deliver frames that were never sent, which only counts once checking runs
        if (checking_ && !holding_exempt_) {
            char text[120];
            std::snprintf(text, sizeof text, "frame start with bunch %d matches no frame sent", bunch);
            fail(text);
        }
        return 0;
    }
    match->started = true;
    match->cut_by_clear = in_reset_[kBx];
    match->slot = slot;
    slot_frame_[slot] = match;
    if (match->stalls.empty())
        return 0;
    const Stall& first = match->stalls[0];
    match->stalls_started = 1;
    return first.lane | first.slot << 8 | first.cycles << 16;
}

// Report a stall, and give the next stall of the same frame when one ends
int Bench::stall(int lane, int held, double now)
{
    SentFrame* frame = column_frame_;
    std::printf("tb_top: %s lane %d %s at %.3f us%s%s\n", name_.c_str(), lane,
                held ? "stalls at the deskew" : "delivers again", now * 1e-6, frame ? " in " : "",
                frame ? frame_name(*frame).c_str() : "");
    if (held || !frame || frame->stalls_started >= frame->stalls.size())
        return 0;
    const Stall& next = frame->stalls[frame->stalls_started++];
    return next.lane | next.slot << 8 | next.cycles << 16;
}

void Bench::column(int phi, const uint32_t* raw, double now)
{
    if (column_frame_ && phi == kPhiCols - 1) {
        column_frame_->last_column_time = now;

        // count the frames that close while the engines still hold a stalled frame before them
        bool held = false;
        for (auto& frame : frames_)
            held |= frame.get() != column_frame_ && frame->started && !frame->done && !frame->stalls.empty() &&
                    frame->id < column_frame_->id;
        if (held && column_frame_->checked && !column_frame_->exempt)
            ++stats_.held_after_stall;
    }
    if (!column_frame_ || phi < 0 || phi >= kPhiCols)
        return;
    for (int l = 0; l < kLanes; ++l) {
        int bit = l * 12;
        uint64_t pair = raw[bit / 32] | (bit / 32 + 1 < 12 ? uint64_t(raw[bit / 32 + 1]) << 32 : 0);
        column_frame_->column_raw[l][phi] = uint16_t((pair >> (bit % 32)) & 0xFFF);
    }
    column_frame_->column_seen[phi] = true;
}

void Bench::frame_end(int slot, uint32_t lane_error, int stamp_valid, int mismatch, double now)
{
    auto found = slot_frame_.find(slot);
    if (found == slot_frame_.end() || !found->second || found->second->ended)
        return;
    SentFrame& frame = *found->second;
    frame.ended = true;
    frame.end_time = now + (fault_ == "frame_end" ? 30 : fault_ == "late_end" ? -10 : 0) * kCorePeriod;
    frame.lane_error = lane_error;
    column_frame_ = nullptr;
    bool strict = frame.checked && !frame.exempt;

    // lane error mask against the lane states the scenario set up, one message for each kind of wrong lane
    if (strict) {
        uint32_t wrong_set = 0, wrong_clear = 0;
        for (int l = 0; l < kLanes; ++l) {
            bool flagged = lane_error >> l & 1;
            LaneState state = frame.lane_state[l];
            if (fault_ == "mask" && l == 7 && state == LaneState::kGood)
                state = LaneState::kCrcError;
            if (state == LaneState::kGood && flagged)
                wrong_set |= 1u << l;
            if ((state == LaneState::kCrcError || state == LaneState::kDown || state == LaneState::kStalled) &&
                !flagged)
                wrong_clear |= 1u << l;
        }
        if (wrong_set)
            fail(frame_name(frame) + ": " + lane_list(wrong_set) + " flagged in error");
        if (wrong_clear)
            fail(frame_name(frame) + ": " + lane_list(wrong_clear) + " not flagged in error");
        if (mismatch && !frame.expect_mismatch)
            fail(frame_name(frame) + ": bunch-counter mismatch flagged");
        if (!mismatch && frame.expect_mismatch)
            fail(frame_name(frame) + ": bunch-counter mismatch not flagged");
    }

    // the stamp, from the counter and the latencies stored before this frame
    expect_timing(frame);
    strict = frame.checked && !frame.exempt;
    if (strict && !stamp_valid && frame.stamp_expected)
        fail(frame_name(frame) + ": stamp not valid");
    if (strict && stamp_valid && !frame.stamp_expected)
        fail(frame_name(frame) + ": stamp valid, where " + frame.unstamped_reason);

    // the stalls of one frame may delay it by one deskew time-out in all. The pace reads column 63
    // at most a time-out and a cycle after it is due, and a clean frame reads it 3 cycles early.
    if (strict && frame.last_column_time >= 0) {
        double column = position_of(frame.last_column_time) - double(frame.send_edge);
        bool early_stall = false;
        for (const Stall& stall : frame.stalls)
            early_stall |= stall.slot <= jetmodel::kSlotTower0 + kPhiCols - 1;
        if (!early_stall) {
            normal_column_ = column;
        } else if (normal_column_ >= 0) {
            double delay = (column - normal_column_) * kBunchPeriod / kCorePeriod;
            double limit = deskew_timeout_ + 4 - (fault_ == "stall_sum" ? 6 : 0);
            // the columns are core clock edges, so half a cycle covers the rounding
            if (delay > limit + 0.5) {
                char text[160];
                std::snprintf(text, sizeof text, ": stalls delayed column 63 by %.1f core cycles, more than one deskew "
                              "time-out", delay);
                fail(frame_name(frame) + text);
            }
        }
    }

    compute_model(frame);
}

// The lane error mask that the scenario implies, since the netlist does not show
// the design's own. A frame with a lane in either state is not checked.
void Bench::pins_frame_end(SentFrame& frame)
{
    frame.ended = true;
    uint32_t mask = 0;
    bool unsure = false;
    for (int l = 0; l < kLanes; ++l) {
        LaneState state = frame.lane_state[l];
        if (fault_ == "mask" && l == 7 && state == LaneState::kGood)
            state = LaneState::kCrcError;
        if (state == LaneState::kCrcError || state == LaneState::kDown || state == LaneState::kStalled)
            mask |= 1u << l;
        unsure |= state == LaneState::kUnsure;
    }
    frame.lane_error = mask;
    if (unsure && frame.checked)
        exempt(frame);
    expect_timing(frame);
    compute_model(frame);
}

// The design keeps each latency against the bunch counter of its frame, so the testbench keeps its own in the
// same terms: crossings from the header crossing to the true last bit, less the crossings by which the formed
// counter lies ahead of the header crossing.
void Bench::expect_timing(SentFrame& frame)
{
    // find the lanes with an arrival, of which the lanes delivered in full measure. A flagged lane that
    // may or may not be in the frame may have an arrival too.
    std::array<bool, kLanes> arrival{}, measured{}, maybe{};
    std::array<double, kLanes> own{};
    for (int l = 0; l < kLanes; ++l) {
        LaneState state = frame.lane_state[l];
        bool flagged = frame.lane_error >> l & 1;
        bool read = state == LaneState::kCrcError;
        for (const Stall& stall : frame.stalls)
            read |= state == LaneState::kStalled && stall.lane == l && stall.slot > jetmodel::kSlotBunch;
        bool delivered = (state == LaneState::kGood || state == LaneState::kUnsure) && !flagged;
        if (!frame.last_bit_known[l])
            continue;
        arrival[l] = delivered || (read && flagged);
        measured[l] = delivered;
        maybe[l] = state == LaneState::kUnsure && flagged;
        own[l] = position_of(frame.last_bit[l]) - double(frame.send_edge) - frame.bunch_offset;
    }

    // leave a frame whose read overlaps a bx reset or a clear unstamped, with no measurement and no part in the run
    if (frame.cut_by_clear) {
        frame.unstamped_reason = "its read overlaps a bx reset or a latency clear";
        frame.timing_ready = true;
        frame.stamp_expected = false;
        return;
    }

    // confirm the counter by a lane that stays within half a crossing of its stored latency
    bool confirmed = false, unsure = false;
    for (int l = 0; l < kLanes; ++l) {
        bool close = frame.majority && stored_[l] && std::fabs(circular(own[l] - latency_[l])) < 0.5;
        confirmed |= close && arrival[l];
        unsure |= close && maybe[l];
    }

    // take a counter that only such lanes can confirm as confirmed, and leave the frame unchecked. The design
    // may have counted the frame in the run instead, which the testbench follows as a second run length.
    bool doubtful = !confirmed && unsure;
    if (doubtful) {
        confirmed = true;
        if (frame.checked && !frame.exempt)
            std::printf("tb_top: %s %s not checked, because only lanes that may have left it can confirm its "
                        "bunch counter\n", name_.c_str(), frame_name(frame).c_str());
        exempt(frame);
    }

    // count the unconfirmed frames with a majority in a run, which a confirmed frame ends. Before the latencies
    // are established every frame of a run replaces them, after that the fourth does.
    bool replace = false;
    if (frame.majority && !confirmed) {
        ++unconfirmed_run_;
        if (doubtful_run_ >= 0)
            ++doubtful_run_;
        replace = !established_ || unconfirmed_run_ >= kRelearnFrames;
    }
    if (confirmed && doubtful && established_)
        doubtful_run_ = std::max(doubtful_run_, unconfirmed_run_) + 1;
    if (confirmed && !doubtful)
        doubtful_run_ = -1;
    if (confirmed)
        unconfirmed_run_ = 0;
    if (established_ && !replace && doubtful_run_ >= kRelearnFrames) {
        fail(frame_name(frame) + ": the stored latencies may have been replaced in this frame, depending on a lane "
             "that may have left an earlier frame, which the testbench does not model");
        doubtful_run_ = -1;
    }

    if (!frame.majority && frame.formed_bunch >= jetmodel::kOrbitCrossings)
        frame.unstamped_reason = "its bunch counter " + std::to_string(frame.formed_bunch) + " lies outside the orbit";
    else if (!frame.majority)
        frame.unstamped_reason = "the frame has no majority for its bunch counter " +
                                 std::to_string(frame.formed_bunch);
    else if (!confirmed && !established_)
        frame.unstamped_reason = "no lane confirms its bunch counter " + std::to_string(frame.formed_bunch) +
                                 " before the stored latencies are established";
    else if (!confirmed)
        frame.unstamped_reason = "no lane confirms its bunch counter " + std::to_string(frame.formed_bunch) +
                                 " in frame " + std::to_string(unconfirmed_run_) + " of a run" +
                                 (replace ? ", which replaces the stored latencies" : "");

    // keep the measurements of a confirmed frame, new ones only when they move by more than 2 bits
    if (confirmed) {
        established_ = true;
        for (int l = 0; l < kLanes; ++l)
            if (measured[l] && (!stored_[l] || std::fabs(circular(own[l] - latency_[l])) > 2.0 / 12.0)) {
                stored_[l] = true;
                latency_[l] = own[l];
                ++version_[l];
            }
    }

    // replace every stored latency with the measurements of this frame, and drop their establishment
    if (replace) {
        for (int l = 0; l < kLanes; ++l) {
            if (stored_[l] || measured[l])
                ++version_[l];
            stored_[l] = measured[l];
            latency_[l] = measured[l] ? own[l] : latency_[l];
        }
        established_ = false;
        doubtful_run_ = -1;
    }

    // A lane read at slot 1 but flagged later (a CRC error, or a stall after slot 1) stores nothing,
    // but its arrival in this frame sets the stamp when it has no stored latency or lies more than
    // 2 bits from it
    int reference = -1;
    double position = 0;
    bool own_arrival = false;
    for (int l = 0; l < kLanes && confirmed; ++l) {
        double latency = latency_[l];
        bool own_latency = false;
        if (arrival[l] && !measured[l]) {
            own_latency = !stored_[l] || std::fabs(circular(own[l] - latency_[l])) > 2.0 / 12.0;
            latency = own_latency ? own[l] : latency;
        }
        if ((stored_[l] || own_latency) && (reference < 0 || circular(latency - position) > 0)) {
            reference = l;
            position = latency;
            own_arrival = own_latency;
        }
    }
    frame.timing_ready = true;
    frame.stamp_expected = reference >= 0;
    if (!frame.stamp_expected)
        return;

    double whole = std::floor(position);
    double fraction = position - whole;
    double guard = kGuardBits / 12.0;
    frame.reference_lane = reference;
    frame.reference_version = own_arrival ? -frame.id - 1 : version_[reference];
    frame.decision_edge = frame.send_edge + int64_t(circular(frame.bunch_offset + whole)) + kDecisionDelay;
    frame.early_allowed = fraction < guard;
    frame.late_allowed = fraction > 1.0 - guard;
}

// A latency difference in crossings, taken modulo the orbit into the half orbit either way
double Bench::circular(double crossings)
{
    double orbit = jetmodel::kOrbitCrossings;
    double wrapped = std::fmod(crossings, orbit);
    if (wrapped > orbit / 2)
        wrapped -= orbit;
    if (wrapped <= -orbit / 2)
        wrapped += orbit;
    return wrapped;
}

// A clear meets the frames in flight at an unknown point of their sweep, so they and the frame after them are
// not checked
void Bench::latency_clear()
{
    stored_.fill(false);
    established_ = false;
    unconfirmed_run_ = 0;
    doubtful_run_ = -1;
    for (int& version : version_)
        ++version;
    int64_t edge = int64_t(edges_.size()) - 1;
    int open = 0;
    for (auto& frame : frames_)
        if (!frame->decided && frame->send_edge + kInFlight > edge) {
            exempt(*frame);
            frame->cut_by_clear |= frame->started && !frame->ended;
            ++open;
        }
    exempt_next_ = open > 0 ? 1 : 0;
    std::printf("tb_top: %s stored latencies cleared at %.3f us, %d frames in flight not checked\n", name_.c_str(),
                now() * 1e-6, open + exempt_next_);
}

void Bench::compute_model(SentFrame& frame)
{
    jetmodel::Frame input = frame.frame;
    jetmodel::FrameStatus status;
    status.lane_error_mask = frame.lane_error;
    bool strict = frame.checked && !frame.exempt;
    bool columns = std::all_of(frame.column_seen.begin(), frame.column_seen.end(), [](bool seen) { return seen; });
    if (strict && !columns && !pins_only_)
        fail(frame_name(frame) + ": column stream incomplete");
    uint32_t wrong_rows = 0;

    for (int l = 0; l < kLanes; ++l) {
        LaneState state = frame.lane_state[l];
        if (state == LaneState::kDown) {
            status.lane_down_mask |= 1u << l;
            input.raw[l].fill(0);
        } else if (state == LaneState::kUnsure && !pins_only_) {
            input.raw[l] = frame.column_raw[l];
        } else if (state == LaneState::kStalled && fault_ != "stall") {
            for (const Stall& stall : frame.stalls)
                if (stall.lane == l)
                    for (int phi = std::max(0, stall.slot - jetmodel::kSlotTower0); phi < kPhiCols; ++phi)
                        input.raw[l][phi] = 0;
        }
        if (fault_ == "raw" && l == 9)
            input.raw[l][33] ^= 0x100;
        if (strict && columns && !pins_only_ && input.raw[l] != frame.column_raw[l])
            wrong_rows |= 1u << l;
    }

    // report the first wrong tower, and the other rows in the same message
    if (wrong_rows) {
        int l = 0;
        while (!(wrong_rows >> l & 1))
            ++l;
        int phi = 0;
        while (phi < kPhiCols && input.raw[l][phi] == frame.column_raw[l][phi])
            ++phi;
        char text[160];
        std::snprintf(text, sizeof text, ": raw tower eta %d phi %d is 0x%03x on the column stream, 0x%03x sent", l,
                      phi, frame.column_raw[l][phi], input.raw[l][phi]);
        std::string rows = wrong_rows & ~(1u << l) ? ", and towers of " + lane_list(wrong_rows) + " differ" : "";
        fail(frame_name(frame) + text + rows);
    }

    // the readout check compares the maps with these towers
    if (pins_only_) {
        frame.column_raw = input.raw;
        frame.column_seen.fill(true);
    }

    jetmodel::ProcessConfig config = config_;
    if (fault_ == "threshold")
        config.seed_threshold = uint16_t(config.seed_threshold + config.seed_threshold / 2 + 1);
    frame.model = jetmodel::process_frame(input, config, status);
    frame.model_ready = true;
}

void Bench::jet(int sector, uint64_t record, double now)
{
    pending_jets_.push_back({sector, record, now});
}

void Bench::frame_done(int slot)
{
    auto found = slot_frame_.find(slot);
    if (found == slot_frame_.end() || !found->second || found->second->done) {
        pending_jets_.clear();
        return;
    }
    SentFrame& frame = *found->second;
    frame.done = true;
    for (auto& item : pending_jets_) {
        frame.jets.push_back(item.record);
        if (frame.first_jet_time < 0)
            frame.first_jet_time = item.time;
        frame.last_jet_time = item.time;
    }
    pending_jets_.clear();
    awaiting_write_.push_back(&frame);
    check_jets(frame);
    check_frame_end(frame);
}

// No round may start before the frame_end of its frame slot, so every record of
// the frame must follow it. Only a frame_end later than group 0 of the settled
// seed stream makes the rounds wait, and those frames are counted.
void Bench::check_frame_end(SentFrame& frame)
{
    if (!frame.checked || frame.exempt || frame.first_jet_time < 0)
        return;
    if (!frame.ended || frame.first_jet_time <= frame.end_time) {
        char text[160];
        std::snprintf(text, sizeof text, ": jet record into the merge %.0f core cycles after column 63, before the "
                      "frame end of its frame slot", (frame.first_jet_time - frame.last_column_time) / kCorePeriod);
        fail(frame_name(frame) + text);
        return;
    }
    if (frame.last_column_time >= 0 &&
        std::lround((frame.end_time - frame.last_column_time) / kCorePeriod) > kFirstGroupCycles)
        ++stats_.late_end_frames;
}

void Bench::check_jets(SentFrame& frame)
{
    if (!frame.checked || frame.exempt)
        return;
    if (!frame.model_ready) {
        fail(frame_name(frame) + ": jets arrived before the frame end");
        return;
    }
    std::vector<uint64_t> expected;
    const auto& rounds = frame.model.rounds;
    for (int r = 0; r < rounds.rounds; ++r)
        for (int s = 0; s < jetmodel::kSectors; ++s)
            if (rounds.has[r][s])
                expected.push_back(jetmodel::pack_jet(rounds.jet[r][s]));
    std::vector<uint64_t> seen = frame.jets;
    if (fault_ == "jet" && !seen.empty())
        seen[0] ^= uint64_t(1) << 20;
    std::sort(expected.begin(), expected.end());
    std::sort(seen.begin(), seen.end());
    stats_.jets_checked += long(expected.size());
    if (seen == expected)
        return;

    char text[200];
    std::snprintf(text, sizeof text, ": %zu jets from the engines, %zu from the model", seen.size(), expected.size());
    std::string message = frame_name(frame) + text;
    std::vector<uint64_t> missing, extra;
    std::set_difference(expected.begin(), expected.end(), seen.begin(), seen.end(), std::back_inserter(missing));
    std::set_difference(seen.begin(), seen.end(), expected.begin(), expected.end(), std::back_inserter(extra));
    for (size_t i = 0; i < std::min<size_t>(3, missing.size()); ++i) {
        auto jet = jetmodel::unpack_jet(missing[i]);
        std::snprintf(text, sizeof text, "; model %016llx (eta %d phi %d cone %u count %d)",
                      (unsigned long long)missing[i], jet.eta, jet.phi, jet.cone_et, jet.tower_count);
        message += text;
    }
    for (size_t i = 0; i < std::min<size_t>(3, extra.size()); ++i) {
        auto jet = jetmodel::unpack_jet(extra[i]);
        std::snprintf(text, sizeof text, "; engines %016llx (eta %d phi %d cone %u count %d)",
                      (unsigned long long)extra[i], jet.eta, jet.phi, jet.cone_et, jet.tower_count);
        message += text;
    }
    fail(message);
}

void Bench::decision_write(int word, int stamp_valid, double now)
{
    unstamped_writes_ += !stamp_valid;
    if (awaiting_write_.empty())
        return;
    SentFrame& frame = *awaiting_write_.front();
    awaiting_write_.pop_front();
    frame.written = true;
    frame.write_time = now;
    if (!frame.checked || frame.exempt || !frame.model_ready)
        return;

    if ((word & 0x7FFF) != frame.model.decision) {
        char text[120];
        std::snprintf(text, sizeof text, ": decision 0x%04x into the output FIFO, model 0x%04x", word & 0x7FFF,
                      frame.model.decision);
        fail(frame_name(frame) + text);
    }

    // The decision must enter the FIFO within the schedule after its own column 63,
    // whatever the frame before did
    if (frame.last_column_time >= 0) {
        int cycles = int(std::lround((now - frame.last_column_time) / kCorePeriod));
        int schedule = kScheduleCycles - (fault_ == "schedule" ? 60 : 0);
        stats_.schedule_max = std::max(stats_.schedule_max, cycles);
        if (cycles > schedule) {
            char text[160];
            std::snprintf(text, sizeof text, ": decision into the FIFO %d core cycles after column 63, limit %d", cycles,
                          schedule);
            fail(frame_name(frame) + text);
        }
    }
    if (!stamp_valid && frame.timing_ready && frame.stamp_expected)
        fail(frame_name(frame) + ": decision written with an invalid stamp");
    if (stamp_valid && frame.timing_ready && !frame.stamp_expected)
        fail(frame_name(frame) + ": decision written with a valid stamp, where " + frame.unstamped_reason);

    // The FIFO write must precede the bx edge three crossings before the
    // decision crossing, two for the pointer synchronizer and one for release.
    if (frame.timing_ready && frame.stamp_expected) {
        int64_t target = frame.decision_edge - 3 - (frame.early_allowed ? 1 : 0) - (fault_ == "slack" ? 40 : 0);
        int64_t last = int64_t(edges_.size()) - 1;
        double edge_time = edges_.back() + double(target - last) * period_now();
        double slack = (edge_time - now) / kCorePeriod;
        if (slack < 0)
            ++late_written_;
        if (slack < 0 && late_written_ <= late_expected_)
            frame.late_expected = true;
        else
            stats_.slack_min = std::min(stats_.slack_min, slack);
        if (frame.traced) {
            double column = frame.last_column_time;
            auto after = [column](double t) { return column < 0 || t < 0 ? -1.0 : (t - column) / kCorePeriod; };
            std::printf("tb_top: %s %s: column 63 %.2f crossings after the header left, frame end %.0f, first jet %.0f, "
                        "last jet %.0f and decision FIFO write %.0f core cycles after column 63, slack %.1f core "
                        "cycles, decision crossing %lld\n",
                        name_.c_str(), frame_name(frame).c_str(),
                        column < 0 ? -1.0 : position_of(column) - frame.send_edge, after(frame.end_time),
                        after(frame.first_jet_time), after(frame.last_jet_time), after(now), slack,
                        (long long)frame.decision_edge);
        }
        double floor = fault_ == "slack_floor" ? kSlackMin + 40 : kSlackMin;
        if (slack >= 0 && slack < floor) {
            char text[160];
            std::snprintf(text, sizeof text, ": decision slack %.1f core cycles, below the %.1f that every frame needs",
                          slack, floor);
            fail(frame_name(frame) + text);
        }
        if (slack < 0) {
            char text[240];
            std::snprintf(text, sizeof text,
                          ": decision reached the output FIFO too late for its crossing (column 63 %.1f crossings "
                          "after the header left, FIFO write %.0f core cycles after column 63, slack %.1f), late "
                          "decision %d where the scenario expects %d",
                          frame.last_column_time < 0 ? -1.0 : position_of(frame.last_column_time) - frame.send_edge,
                          frame.last_column_time < 0 ? -1.0 : (now - frame.last_column_time) / kCorePeriod, slack,
                          late_written_, late_expected_);
            if (frame.late_expected)
                std::printf("tb_top: %s %s%s\n", name_.c_str(), frame_name(frame).c_str(), text);
            else
                fail(frame_name(frame) + text);
        }
    }
}

void Bench::decision_pins(int word, double now)
{
    if (in_reset_[kBx] && word != 0)
        ++pins_in_reset_;
    if (pin_pending_ && now > pin_time_)
        settle_pins(now);
    pin_pending_ = true;
    pin_time_ = now;
    pin_word_ = word;
}

// Act on the last pin value of a time step, after the output register has settled
void Bench::settle_pins(double now)
{
    if (!pin_pending_ || pin_time_ >= now)
        return;
    pin_pending_ = false;
    int value = pin_word_;
    double t = pin_time_;
    int previous = pin_last_;
    pin_last_ = value;
    if ((value & 0x7FFF) == (previous & 0x7FFF))
        return;

    int64_t edge = crossing_of(t);
    if (fault_ == "late" || (fault_ == "held" && !(value & 1)))
        ++edge;
    bool valid = value & 1;
    char text[200];

    if (!valid) {
        if (value & 0x7FFF) {
            std::snprintf(text, sizeof text, "decision pins show 0x%04x without the valid bit", value);
            fail(text);
        }
        // a clock stop ends the crossing without an edge, and the bx reset clears the pins
        bool stalled = t - edges_.back() > 1.5 * period_now();
        if (pin_valid_edge_ >= 0 && edge != pin_valid_edge_ + 1 && !in_reset_[kBx] && !stalled) {
            std::snprintf(text, sizeof text, "decision held for %lld crossings", (long long)(edge - pin_valid_edge_));
            fail(text);
        }
        pin_valid_edge_ = -1;
        return;
    }
    if (in_reset_[kBx])
        fail("decision driven while bx is in reset");
    if (pin_valid_edge_ >= 0)
        fail("decision changed without returning to zero");
    pin_valid_edge_ = edge;
    double output_delay = t - edges_[edge < int64_t(edges_.size()) ? edge : int64_t(edges_.size()) - 1];

    ++pin_decisions_;
    if (fault_ == "drop" && pin_decisions_ % 5 == 3)
        return;
    match_decision(value, t, edge, output_delay);
    if (fault_ == "duplicate" && pin_decisions_ % 5 == 3)
        match_decision(value, t, edge, output_delay);
}

// Find the frame whose decision belongs in this crossing and check it
void Bench::match_decision(int value, double t, int64_t edge, double output_delay)
{
    char text[200];
    SentFrame* match = nullptr;
    for (auto& frame : frames_) {
        if (!frame->timing_ready || !frame->stamp_expected || frame->decided)
            continue;
        int64_t d = frame->decision_edge;
        if (edge == d || (edge == d - 1 && frame->early_allowed) || (edge == d + 1 && frame->late_allowed)) {
            if (!match || edge == d)
                match = frame.get();
        }
    }
    if (!match) {
        // a frame that is not checked may own it, since its lanes were training or disturbed
        bool unknown = false;
        for (auto& frame : frames_)
            if ((!frame->checked || frame->exempt || !frame->timing_ready) &&
                frame->send_edge + 60 < edge && frame->send_edge + 200 > edge)
                unknown = true;
        if (unknown) {
            ++stats_.decisions_unchecked;
        } else {
            std::snprintf(text, sizeof text, "decision 0x%04x in crossing %lld matches no frame", value,
                          (long long)edge);
            fail(text);
        }
        return;
    }

    SentFrame& frame = *match;
    frame.decided = true;
    frame.decided_edge = edge;
    frame.driven = value;
    if (frame.late_expected) {
        std::snprintf(text, sizeof text, ": decision 0x%04x driven in crossing %lld, after its write into the output "
                      "FIFO came too late", value, (long long)edge);
        fail(frame_name(frame) + text);
        return;
    }
    offer(frame, value, edge, t);
    if (!frame.checked || frame.exempt) {
        ++stats_.decisions_unchecked;
        return;
    }
    ++stats_.decisions_checked;
    if (!frame.model_ready || (value & 0x7FFF) != frame.model.decision) {
        std::snprintf(text, sizeof text, ": decision pins 0x%04x, model 0x%04x", value & 0x7FFF,
                      frame.model_ready ? frame.model.decision : 0);
        fail(frame_name(frame) + text);
    }

    // latency in crossings from the crossing of the last bit, and in absolute time
    int64_t stamp_edge = frame.decision_edge - kDecisionDelay;
    int64_t latency = edge - stamp_edge;
    int lane = frame.reference_lane;
    double absolute = (t - frame.last_bit[lane]) * 1e-3;
    stats_.latency_min = std::min(stats_.latency_min, latency);
    stats_.latency_max = std::max(stats_.latency_max, latency);
    if (frame.last_bit_known[lane]) {
        stats_.absolute_min = std::min(stats_.absolute_min, absolute);
        stats_.absolute_max = std::max(stats_.absolute_max, absolute);
    }
    stats_.output_delay_min = std::min(stats_.output_delay_min, output_delay * 1e-3);
    stats_.output_delay_max = std::max(stats_.output_delay_max, output_delay * 1e-3);

    // inside the guard band either crossing is allowed, but the choice holds
    // until the stored latency of the reference lane changes
    if (frame.early_allowed || frame.late_allowed) {
        ++stats_.guard_frames;
        int offset = int(edge - frame.decision_edge);
        auto version = guard_version_.find(lane);
        if (version != guard_version_.end() && version->second == frame.reference_version) {
            if (guard_choice_[lane] != offset) {
                std::snprintf(text, sizeof text, ": decision moved from offset %d to %d inside the guard band of lane %d",
                              guard_choice_[lane], offset, lane);
                fail(frame_name(frame) + text);
            }
        }
        guard_version_[lane] = frame.reference_version;
        guard_choice_[lane] = fault_ == "guard" ? offset + 1 : offset;
    }
}

void Bench::check_missing(int64_t edge)
{
    for (auto& frame : frames_) {
        if (!frame->checked || frame->exempt || frame->decided)
            continue;

        // Expect no trace of a late decision on the pins, and its flag
        // within four crossings of its crossing or its write
        if (frame->late_expected) {
            int64_t shown = edge - 1;
            if (shown >= frame->decision_edge - (frame->early_allowed ? 1 : 0) &&
                shown <= frame->decision_edge + (frame->late_allowed ? 1 : 0)) {
                char text[160];
                std::snprintf(text, sizeof text, ": decision pins show 0x%04x in crossing %lld, where the late "
                              "decision was due", pin_last_, (long long)shown);
                if (pin_last_ & 0x7FFF)
                    fail(frame_name(*frame) + text);
                else
                    std::printf("tb_top: %s %s%s\n", name_.c_str(), frame_name(*frame).c_str(), text);
            }
            int64_t flag_due = std::max(frame->decision_edge, crossing_of(frame->write_time)) + 4;
            if (edge > flag_due) {
                frame->decided = true;
                if (!frame->late_flagged)
                    fail(frame_name(*frame) + ": decision reached the output FIFO too late, but the decision output "
                         "raised no late flag");
            }
            continue;
        }

        // an unstamped frame is done once its decision is written, and no crossing may show it
        if (frame->timing_ready && !frame->stamp_expected) {
            if (frame->written || (pins_only_ && edge > frame->send_edge + kInFlight)) {
                frame->decided = true;
                ++stats_.unstamped_frames;
                std::printf("tb_top: %s %s is expected unstamped, because %s\n", name_.c_str(),
                            frame_name(*frame).c_str(), frame->unstamped_reason.c_str());
            } else if (edge > frame->send_edge + kInFlight) {
                frame->decided = true;
                fail(frame_name(*frame) + ": the decision of this unstamped frame never reached the output FIFO");
            }
            continue;
        }
        int64_t due = frame->timing_ready ? frame->decision_edge + (frame->late_allowed ? 1 : 0)
                                          : frame->send_edge + kInFlight;
        if (edge > due + 1) {
            frame->decided = true;
            char text[120];
            if (frame->timing_ready)
                std::snprintf(text, sizeof text, ": no decision in crossing %lld", (long long)frame->decision_edge);
            else
                std::snprintf(text, sizeof text, ": the design never finished this frame (started %d, ended %d)",
                              frame->started, frame->ended);
            fail(frame_name(*frame) + text);
        }
    }
}

// Give each late flag to the oldest frame whose write came too late, as the
// scenario expects, and fail on any other
void Bench::late()
{
    ++late_seen_;
    for (auto& frame : frames_)
        if (frame->late_expected && !frame->late_flagged) {
            frame->late_flagged = true;
            std::printf("tb_top: %s late flag at %.3f us for %s\n", name_.c_str(), now() * 1e-6,
                        frame_name(*frame).c_str());
            return;
        }
    if (late_seen_ <= 3)
        fail("the decision output flagged a late decision");
}

void Bench::reset(int domain, int asserted, double now)
{
    if (domain < 0 || domain > 5)
        return;
    settle_pins(now + 1);
    bool was = in_reset_[domain];
    in_reset_[domain] = asserted;
    if (asserted == was)
        return;
    std::printf("tb_top: %s %s reset %s at %.3f us\n", name_.c_str(), kDomainNames[domain],
                asserted ? "asserted" : "released", now * 1e-6);
    if (!asserted) {
        if (domain == kBx && (pin_last_ != 0 || fault_ == "pins_reset"))
            fail("decision pins did not show 0x0000 during the bx reset");
        return;
    }

    int64_t edge = crossing_of(now);
    if (domain == kBx)
        loss_seen_ = true;
    if (domain == kSys)
        readout_.sys_reset();
    if (domain == kBx) {
        readout_.bx_reset();
        accept_edges_.clear();
    }
    if (domain == kBx || domain == kCore) {
        holding_exempt_ = true;
        for (auto& frame : frames_)
            if (frame->send_edge + kInFlight > edge && !frame->decided)
                exempt(*frame);
        stored_.fill(false);
        established_ = false;
        unconfirmed_run_ = 0;
        doubtful_run_ = -1;
        if (domain == kBx) {
            unstamped_writes_ = 0;
            unstamped_mark_ = 0;
            for (auto& frame : frames_)
                frame->cut_by_clear |= frame->started && !frame->ended;
        }
        if (domain == kCore) {
            slot_frame_.clear();
            awaiting_write_.clear();
            pending_jets_.clear();
            column_frame_ = nullptr;
        }
    }
    if (domain == kSclkLeft)
        mark_unsure(0, 15);
    if (domain == kSclkRight)
        mark_unsure(16, 31);
}

// ---------------------------------------------------------------------------
// Ethernet register transport

namespace {

constexpr uint16_t kMagic = 0x4A54;
constexpr int kKindRequest = 1;
constexpr int kKindReply = 2;
constexpr int kKindStale = 3;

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

uint32_t get16(const std::vector<uint8_t>& bytes, size_t at)
{
    return uint32_t(bytes[at]) << 8 | bytes[at + 1];
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at)
{
    return get16(bytes, at) << 16 | get16(bytes, at + 2);
}

}  // namespace

std::vector<uint8_t> Bench::request(const std::vector<Transfer>& transfers, uint16_t session,
                                    uint32_t sequence) const
{
    std::vector<uint8_t> payload;
    put16(payload, kMagic);
    payload.push_back(1);
    payload.push_back(kKindRequest);
    put16(payload, session);
    put16(payload, uint32_t(transfers.size()));
    put32(payload, sequence);
    put16(payload, 0);
    put16(payload, 0);
    put32(payload, 0);
    for (const auto& transfer : transfers) {
        payload.push_back(transfer.write ? 1 : 0);
        payload.push_back(0);
        put16(payload, transfer.address);
        put32(payload, transfer.data);
    }
    return payload;
}

// Queue one transport request to the board, raw or in UDP as the host is set, and note where it ends
void Bench::send_frame(const std::vector<uint8_t>& payload)
{
    std::vector<uint8_t> frame = host_.transport_frame(payload);
    request_last_byte_ = rx_bytes_ + long(rgmii_out_.size() + wire_bytes(frame).size()) - 1;
    request_end_ = -1;
    send_wire(frame);
}

// Queue one frame with its preamble and FCS, then the inter-frame gap
void Bench::send_wire(const std::vector<uint8_t>& frame)
{
    for (uint8_t byte : wire_bytes(frame))
        rgmii_out_.push_back(byte);
    for (int i = 0; i < 12; ++i)
        rgmii_out_.push_back(-1);
}

int Bench::rgmii_receive(int rising_next)
{
    if (rising_next) {
        rgmii_byte_ = -1;
        if (!rgmii_out_.empty()) {
            rgmii_byte_ = rgmii_out_.front();
            rgmii_out_.pop_front();
            if (rx_bytes_++ == request_last_byte_)
                request_end_ = tx_cycles_;
        }
        return rgmii_byte_ < 0 ? 0 : 0x10 | (rgmii_byte_ & 0xF);
    }
    return rgmii_byte_ < 0 ? 0 : 0x10 | (rgmii_byte_ >> 4);
}

// Assemble bytes from the transmit pins and keep the payloads addressed to the host
void Bench::rgmii_transmit(int rising, int control, int data)
{
    if (rising) {
        ++tx_cycles_;
        if (control) {
            if (!tx_started_) {
                tx_started_ = true;
                previous_end_ = frame_end_;
                frame_start_ = tx_cycles_;
            }
            rgmii_low_ = data & 0xF;
            return;
        }
        rgmii_low_ = -1;
        if (!rgmii_active_)
            return;
        rgmii_active_ = false;
        tx_started_ = false;
        frame_end_ = tx_cycles_;
        std::vector<uint8_t> bytes;
        bytes.swap(rgmii_in_);
        size_t start = 0;
        while (start < bytes.size() && bytes[start] == 0x55)
            ++start;
        if (start >= bytes.size() || bytes[start] != 0xD5 || bytes.size() - start - 1 < 64) {
            fail("malformed Ethernet frame from the board");
            return;
        }
        ++start;
        size_t length = bytes.size() - start - 4;
        uint32_t fcs = ethernet_crc(bytes, start, length);
        uint32_t sent = get32({bytes[start + length + 3], bytes[start + length + 2], bytes[start + length + 1],
                               bytes[start + length]}, 0);
        if (fcs != sent) {
            fail("Ethernet frame from the board with a bad FCS");
            return;
        }
        std::vector<uint8_t> answer;
        HostStats before = host_.stats;
        host_.receive(std::vector<uint8_t>(bytes.begin() + long(start), bytes.begin() + long(start + length)), &answer);
        if (!answer.empty())
            send_wire(answer);

        // share of the line by source, preamble and gap included
        long wire = long(bytes.size()) + 12;
        char kind = '?';
        if (host_.stats.readout_datagrams > before.readout_datagrams)
            kind = readout_kind_;
        else if (host_.stats.register_replies > before.register_replies)
            kind = 'R';
        else if (host_.stats.arp_replies > before.arp_replies)
            kind = 'A';
        if (accept_start_ >= 0 && kind != '?')
            class_wire_[kind == 'R' ? 1 : kind == 'A' ? 2 : 0] += wire;

        // keep the frames of the last 20,000 byte times for the reply trace
        board_frames_.push_back(BoardFrame{frame_start_, frame_end_, kind, wire});
        while (board_frames_.front().end < tx_cycles_ - 20000)
            board_frames_.pop_front();
        return;
    }
    if (rgmii_low_ >= 0 && control) {
        rgmii_in_.push_back(uint8_t(rgmii_low_ | (data & 0xF) << 4));
        rgmii_active_ = true;
    }
    rgmii_low_ = -1;
}

// One request over Ethernet (resend 1 repeats the last request, 2 the one before),
// learning the session from a stale reply once, then the checks on its reply
void Bench::ethernet_step(const std::string& what, std::vector<Transfer> transfers, int resend, bool compare,
                          uint32_t expect, uint32_t mask, bool expect_error, std::function<void(uint32_t)> on_read)
{
    auto attempts = std::make_shared<int>(0);
    auto waited = std::make_shared<int>(0);
    auto sent = std::make_shared<double>(0);
    auto payload = std::make_shared<std::vector<uint8_t>>();
    Op step;
    step.kind = Op::kAction;
    step.what = what;
    step.action = [=]() {
        char text[200];
        if (*waited == 0) {
            if (resend > 0) {
                if (int(sent_requests_.size()) < resend) {
                    fail(what + ": no earlier request to send again");
                    return true;
                }
                int back = fault_ == "late_copy" ? 1 : resend;
                *payload = sent_requests_[sent_requests_.size() - size_t(back)];
            } else {
                *payload = request(transfers, session_, sequence_);
                sent_requests_.push_back(*payload);
            }
            replies_.clear();
            send_frame(*payload);
            *sent = now();
        }

        // a reply can wait behind readout frames, so allow 200 us
        if (replies_.empty()) {
            ++*waited;
            if (now() - *sent > std::max(200.0, reply_limit_ + 20.0) * 1.0e6) {
                fail(what + ": no reply over Ethernet");
                return true;
            }
            return false;
        }
        std::vector<uint8_t> reply = replies_.front();
        replies_.pop_front();
        *waited = 0;
        if (reply.size() < 20 || get16(reply, 0) != kMagic) {
            fail(what + ": malformed reply");
            return true;
        }
        int kind = reply[3];
        uint32_t board_session = get16(reply, 12);
        uint32_t next = get32(reply, 16);

        // a late copy must be answered stale and must not execute
        if (resend == 2) {
            if (kind != kKindStale)
                fail(what + ": a late copy of an older request was not answered stale");
            else
                std::printf("tb_top: %s late copy answered stale\n", name_.c_str());
            return true;
        }
        if (kind == kKindStale && resend == 0 && ++*attempts == 1) {
            std::printf("tb_top: %s takes session %u and sequence %u from a stale reply\n", name_.c_str(),
                        board_session, next);
            session_ = uint16_t(board_session);
            sequence_ = next;
            sent_requests_.pop_back();
            return false;
        }
        if (kind != kKindReply || get32(reply, 8) != get32(*payload, 8)) {
            std::snprintf(text, sizeof text, ": reply of kind %d for sequence %u", kind, get32(reply, 8));
            fail(what + text);
            return true;
        }
        if (resend == 0)
            ++sequence_;
        if (resend == 1) {
            std::printf("tb_top: %s request %u answered again\n", name_.c_str(), get32(reply, 8));
            return true;
        }
        if (reply.size() < 28) {
            fail(what + ": reply without its operation");
            return true;
        }
        int status = reply[21];
        uint32_t value = get32(reply, 24);
        if ((status == 1) != expect_error || status > 1) {
            std::snprintf(text, sizeof text, ": operation status %d", status);
            fail(what + text);
            return true;
        }
        if (compare && (value & mask) != (expect & mask)) {
            std::snprintf(text, sizeof text, ": read 0x%08x, expected 0x%08x under mask 0x%08x", value, expect, mask);
            fail(what + text);
        }
        if (on_read)
            on_read(value);
        return true;
    };
    ops_.push_front(step);
}

// Register steps on the netlist: the accesses at the front of the queue, up to
// the 64 operations of one request, travel over RGMII in one request. A request
// that gets no reply is sent again with the same sequence number, which the
// board answers from its stored reply if it executed it, and the board's first
// reply after its reset is stale and gives the session.
void Bench::register_batch()
{
    auto batch = std::make_shared<std::vector<Op>>();
    while (!ops_.empty() && ops_.front().kind == Op::kRegister && (pins_only_ || ops_.front().batch) &&
           batch->size() < 64) {
        batch->push_back(std::move(ops_.front()));
        ops_.pop_front();
    }
    stats_.registers += int(batch->size());

    auto payload = std::make_shared<std::vector<uint8_t>>();
    auto sent_at = std::make_shared<double>(-1);
    auto attempts = std::make_shared<int>(0);
    auto stale = std::make_shared<int>(0);
    Op step;
    step.kind = Op::kAction;
    step.what = "register request";
    step.action = [=]() {
        double now = edges_.empty() ? 0 : edges_.back();
        auto send = [&]() {
            std::vector<Transfer> transfers;
            for (const Op& op : *batch)
                transfers.push_back({op.write, op.address, op.data});
            *payload = request(transfers, session_, sequence_);
            send_frame(*payload);
            last_batch_ = *payload;
            *sent_at = now;
            ++*attempts;
        };

        // send, then hand the new addresses of an address write to the host
        if (*sent_at < 0) {
            replies_.clear();
            send();
            return false;
        }

        // wait 20 us per attempt for the board to come out of reset, 100 us once it has answered
        // or when the Ethernet bus was handed over by a scenario step
        if (replies_.empty()) {
            bool answered = board_answered_ || !pins_only_;
            double wait = (answered ? 100.0 : 20.0) * 1.0e6;
            int limit = answered ? 3 : 40;
            if (now - *sent_at < wait)
                return false;
            if (*attempts >= limit) {
                char text[160];
                std::snprintf(text, sizeof text, "%s (0x%04x) and %zu more: no reply over RGMII after %d requests",
                              batch->front().what.c_str(), batch->front().address, batch->size() - 1, *attempts);
                fail(text);
                finished_ = true;
                return true;
            }
            send_frame(*payload);
            *sent_at = now;
            ++*attempts;
            return false;
        }

        std::vector<uint8_t> reply = replies_.front();
        replies_.pop_front();
        if (!board_answered_ && pins_only_)
            std::printf("tb_top: %s board answers over RGMII at %.3f us\n", name_.c_str(), now * 1e-6);
        board_answered_ = true;
        if (reply.size() < 20 || get16(reply, 0) != kMagic) {
            fail("register request: malformed reply");
            return true;
        }
        int kind = reply[3];
        if (kind == kKindStale) {
            if (++*stale > 2) {
                fail("register request: answered stale again after taking the session");
                return true;
            }
            session_ = uint16_t(get16(reply, 12));
            sequence_ = get32(reply, 16);
            std::printf("tb_top: %s takes session %u and sequence %u from a stale reply\n", name_.c_str(), session_,
                        sequence_);
            send();
            return false;
        }

        // a late reply to an earlier request that was sent twice is dropped
        uint32_t number = get32(reply, 8);
        if (kind == kKindReply && int32_t(number - sequence_) < 0)
            return false;
        if (kind != kKindReply || number != sequence_) {
            char text[120];
            std::snprintf(text, sizeof text, "register request: reply of kind %d for sequence %u, expected %u", kind,
                          number, sequence_);
            fail(text);
            return true;
        }
        ++sequence_;
        if (get16(reply, 6) != batch->size() || reply.size() < 20 + 8 * batch->size()) {
            fail("register request: reply without all its operations");
            return true;
        }

        // check each operation as if it had used the register bus
        for (size_t i = 0; i < batch->size(); ++i) {
            const Op& op = (*batch)[i];
            int status = reply[20 + 8 * i + 1];
            uint32_t value = get32(reply, 20 + 8 * i + 4);
            if (status > 1) {
                char text[160];
                std::snprintf(text, sizeof text, "%s (0x%04x): not executed (status %d)", op.what.c_str(), op.address,
                              status);
                fail(text);
                continue;
            }
            current_ = op;
            check_register(op, status ? kError : kOk, value, now);
        }
        return true;
    };
    ops_.push_front(std::move(step));
}

// ---------------------------------------------------------------------------
// host of the new units: addresses, ARP, readout registers, accepts

namespace {

// registers of the new units that the host writes, by the names of their register files
const char* const kBoardIp = "SYS_IP_ADDRESS";
const char* const kAcceptLatency = "DEC_ACCEPT_LATENCY";
const char* const kReadoutEnable = "READOUT_ENABLE";
const char* const kReadoutMacHigh = "READOUT_HOST_MAC_HIGH";
const char* const kReadoutMacLow = "READOUT_HOST_MAC_LOW";
const char* const kReadoutIp = "READOUT_HOST_IP";
const char* const kReadoutHostPort = "READOUT_HOST_PORT";
const char* const kReadoutDivider = "READOUT_MAP_DIVIDER";

uint32_t ip_of(const std::string& text)
{
    unsigned a = 0, b = 0, c = 0, d = 0;
    char tail = 0;
    if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &a, &b, &c, &d, &tail) != 4 || a > 255 || b > 255 || c > 255 ||
        d > 255)
        throw std::runtime_error("bad IPv4 address " + text);
    return a << 24 | b << 16 | c << 8 | d;
}

}  // namespace

void Bench::host_step(const std::vector<std::string>& w)
{
    const std::string& key = w[0];
    auto need = [&](size_t count) { require_words(w, count); };
    auto action = [&](std::function<bool()> body, const std::string& what) {
        ops_.push_back(action_op(std::move(body), what));
    };
    // a register of a unit that is not built yet fails the step when it runs
    auto write = [this](const char* name, uint32_t data, const std::string& what) {
        if (!registers_.count(name)) {
            fail(std::string("register ") + name + " is not in doc/registers, so the step '" + what +
                 "' cannot run and the scenario ends");
            finished_ = true;
            return;
        }
        add_register(true, registers_.at(name), data, what, true);
    };

    if (key == "transport") {
        need(2);
        if (w[1] != "udp" && w[1] != "raw")
            throw std::runtime_error("transport is udp or raw");
        bool udp = w[1] == "udp";
        action([this, udp]() {
            host_.udp = udp;
            std::printf("tb_top: %s register transport %s\n", name_.c_str(), udp ? "in UDP to port 50001" :
                                                                                     "in 0x88B5 frames");
            return true;
        }, "transport");
    } else if (key == "ip") {
        need(3);
        uint32_t board = ip_of(w[1]);
        uint32_t host = ip_of(w[2]);
        action([this, write, board, host]() {
            if (!pins_only_) {
                host_.board_ip = board;
                host_.host_ip = host;
                write(kBoardIp, board, "board address");
                return true;
            }

            // Over RGMII the write goes to the old address, and its reply comes from
            // the old address to the old host address, because the new one applies
            // with the reply
            write(kBoardIp, board, "board address");
            if (!finished_)
                ops_.front().on_read = [this, board, host](uint32_t) {
                    host_.board_ip = board;
                    host_.host_ip = host;
                };
            return true;
        }, "ip");
    } else if (key == "arp") {
        auto polls = std::make_shared<int>(-1);
        action([this, polls]() {
            if (*polls < 0) {
                arp_answered_ = false;
                send_wire(host_.arp_frame(false, Mac{}, host_.board_ip));
                *polls = 0;
            }
            if (arp_answered_)
                return true;
            if (++*polls > 400) {
                fail("no ARP reply for " + ip_text(host_.board_ip) + ", so the scenario ends");
                finished_ = true;
                return true;
            }
            return false;
        }, "arp");
    } else if (key == "readout") {
        need(2);
        uint32_t port = number(w[1]);
        uint32_t divider = w.size() > 2 ? number(w[2]) : 10;
        action([this, write, port, divider]() {
            host_.host_readout_port = uint16_t(port);
            readout_.map_divider = divider;
            readout_on_ = true;
            const Mac& mac = host_.host_mac;
            write(kReadoutEnable, 1, "readout enable");
            write(kReadoutDivider, divider, "map divider");
            write(kReadoutHostPort, port, "readout port");
            write(kReadoutIp, host_.host_ip, "readout address");
            write(kReadoutMacLow, uint32_t(mac[2]) << 24 | mac[3] << 16 | mac[4] << 8 | mac[5], "readout MAC");
            write(kReadoutMacHigh, uint32_t(mac[0]) << 8 | mac[1], "readout MAC");
            return true;
        }, "readout");
    } else if (key == "accept_count") {
        need(2);
        Op op;
        op.kind = Op::kRegister;
        op.address = address(w[1]);
        op.what = "accept count " + w[1];
        op.on_read = [this](uint32_t value) {
            uint32_t expect = uint32_t(accepts_driven_) + (fault_ == "accept_count" ? 1 : 0);
            if (value != expect)
                fail(current_.what + ": read " + std::to_string(value) + ", expected " + std::to_string(expect) +
                     " from the accepts the testbench drove");
            else
                std::printf("tb_top: %s %u accepts counted by the board\n", name_.c_str(), value);
        };
        ops_.push_back(op);
    } else if (key == "accept_next") {
        need(2);
        int offset = w[1] == "none" ? 36 : int(std::stoi(w[1]));
        int count = w.size() > 2 ? int(number(w[2])) : 1;
        if (offset < -1 || (offset > 1 && offset != 36))
            throw std::runtime_error("accept_next takes an offset of -1, 0, 1 or none");
        action([this, offset, count]() {
            for (int i = 0; i < count; ++i)
                placed_.push_back(offset);
            return true;
        }, "accept next");
    } else if (key == "busy_seen") {
        action([this]() {
            if (busy_crossings_ == 0)
                fail("busy was never seen at the decision pins");
            else
                std::printf("tb_top: %s busy seen in %ld crossings\n", name_.c_str(), busy_crossings_);
            return true;
        }, "busy seen");
    } else if (key == "poll") {
        need(2);
        if (w[1] == "off") {
            action([this]() {
                polling_ = false;
                return !poll_waiting_;
            }, "poll off");
            return;
        }
        uint32_t reg = address(w[1]);
        bool compare = w.size() > 2;
        uint32_t expect = compare ? number(w[2]) : 0;
        int operations = w.size() > 3 ? int(number(w[3])) : 64;
        if (operations < 1 || operations > 64)
            throw std::runtime_error("a poll reads 1 to 64 registers per request");
        action([this, reg, compare, expect, operations]() {
            poll_address_ = reg;
            poll_compare_ = compare;
            poll_expect_ = expect;
            poll_operations_ = operations;
            polling_ = true;
            std::printf("tb_top: %s host polls %d reads of 0x%04x back to back from %.3f us\n", name_.c_str(),
                        operations, reg, edges_.back() * 1e-6);
            return true;
        }, "poll");
    } else if (key == "arp_every") {
        need(2);
        double period = std::stod(w[1]) * 1.0e6;
        action([this, period]() {
            arp_period_ = period;
            next_arp_ = edges_.back();
            std::printf("tb_top: %s ARP request every %.1f us from %.3f us\n", name_.c_str(), period * 1e-6,
                        edges_.back() * 1e-6);
            return true;
        }, "arp every");
    } else if (key == "reply_limit") {
        need(2);
        double limit = std::stod(w[1]);
        action([this, limit]() {
            reply_limit_ = limit;
            return true;
        }, "reply limit");
    } else if (key == "accept") {
        need(2);
        double rate = std::stod(w[1]) * 1.0e3;
        int latency = w.size() > 2 ? int(number(w[2])) : 0;
        if (w.size() > 2 && (latency < 1 || latency > 128))
            throw std::runtime_error("accept latency is 1 to 128");
        action([this, write, rate, latency_step = latency]() {
            int latency = latency_step ? latency_step : reset_latency_;
            accept_rate_ = rate;
            if (latency != accept_latency_)
                write(kAcceptLatency, uint32_t(latency), "accept latency");
            accept_latency_ = latency;
            if (accept_start_ < 0) {
                accept_start_ = edges_.back();
                wire_start_ = host_.stats.wire_bytes;
            }
            std::printf("tb_top: %s accepts at %.1f kHz with a latency of %d crossings from %.3f us\n", name_.c_str(),
                        rate * 1e-3, latency, edges_.back() * 1e-6);
            return true;
        }, "accept");
    }
}

// Accept a driven decision at the set mean rate, never one driven with busy
void Bench::offer(SentFrame& frame, int value, int64_t edge, double t)
{
    if (accept_start_ < 0 && placed_.empty())
        return;
    ++offered_;

    // a placed accept: in the window, one crossing off it, or in a crossing without a decision
    if (!placed_.empty() && !(value & 0x8000) && frame.checked && !frame.exempt && frame.model_ready) {
        int offset = placed_.front();
        placed_.pop_front();

        // the pins are seen at the next bunch-clock edge, so an accept can be placed from d + 1 on
        if (edge + accept_latency_ + offset < int64_t(edges_.size()) - 1) {
            fail("an accept one crossing before the window needs an accept latency of 2 or more");
            return;
        }
        accept_edges_.push_back(edge + accept_latency_ + offset);
        std::sort(accept_edges_.begin(), accept_edges_.end());
        std::printf("tb_top: %s accept %s for %s\n", name_.c_str(),
                    offset == 0 ? "in the window" : offset == 36 ? "in a crossing without a decision" :
                    offset < 0 ? "one crossing before the window" : "one crossing after the window",
                    frame_name(frame).c_str());
        if (offset == 0 && !readout_on_)
            readout_.skipped();
        if (offset != 0 || !readout_on_)
            return;
        AcceptedEvent event;
        event.name = frame_name(frame);
        event.frame = frame.frame;
        event.frame.bunch = frame.formed_bunch;
        event.frame.raw = frame.column_raw;
        event.status.lane_error_mask = frame.lane_error;
        event.status.bunch_mismatch = frame.expect_mismatch;
        event.result = frame.model;
        event.driven = uint16_t(value);
        event.decision_edge = edge;
        event.accept_time = t;
        readout_.accepted(std::move(event));
        return;
    }
    if (accept_rate_ <= 0) {
        last_offer_ = -1;
        return;
    }
    double interval = last_offer_ < 0 ? 0 : t - last_offer_;
    last_offer_ = t;
    if (value & 0x8000) {
        ++busy_decisions_;
        return;
    }
    double chance = std::min(1.0, accept_rate_ * interval * 1.0e-12);
    if (std::uniform_real_distribution<double>(0, 1)(accept_random_) >= chance)
        return;
    if (!frame.checked || frame.exempt || !frame.model_ready)
        return;
    accept_edges_.push_back(edge + accept_latency_);

    // while readout is disabled an accepted event is freed without being sent
    if (!readout_on_) {
        readout_.skipped();
        return;
    }
    AcceptedEvent event;
    event.name = frame_name(frame);
    event.frame = frame.frame;
    event.frame.bunch = frame.formed_bunch;
    event.frame.raw = frame.column_raw;
    event.status.lane_error_mask = frame.lane_error;
    event.status.bunch_mismatch = frame.expect_mismatch;
    event.result = frame.model;
    event.driven = uint16_t(value);
    event.decision_edge = edge;
    event.accept_time = t;
    readout_.accepted(std::move(event));
}

// The accept pin for the crossing that starts now
int Bench::accept_pin(double now)
{
    int64_t edge = int64_t(edges_.size()) - 1;
    while (!accept_edges_.empty() && accept_edges_.front() < edge)
        accept_edges_.pop_front();
    if (accept_edges_.empty() || accept_edges_.front() != edge)
        return 0;
    accept_edges_.pop_front();
    ++accepts_driven_;
    (void)now;
    return 1;
}

// Background host traffic, once per crossing: the next poll when the last was answered, and ARP requests
void Bench::host_traffic(double now)
{
    if (polling_ && !poll_waiting_) {
        std::vector<Transfer> reads(size_t(poll_operations_), Transfer{false, poll_address_, 0});
        send_frame(request(reads, session_, sequence_));
        poll_waiting_ = true;
        poll_sent_ = now;
    } else if (poll_waiting_ && now - poll_sent_ > (reply_limit_ + 20.0) * 1.0e6) {
        fail("poll request " + std::to_string(sequence_) + " got no reply, so polling stops");
        poll_waiting_ = false;
        polling_ = false;
    }
    if (arp_period_ > 0 && now >= next_arp_) {
        send_wire(host_.arp_frame(false, Mac{}, host_.board_ip));
        ++arps_sent_;
        next_arp_ += arp_period_;
    }
}

// Check a poll reply in full: every read answered without an error, with the expected value if one was given
void Bench::poll_reply(const std::vector<uint8_t>& payload)
{
    poll_waiting_ = false;
    char text[160];
    size_t count = size_t(poll_operations_);
    if (payload.size() < 20 + 8 * count || get16(payload, 0) != kMagic || payload[3] != kKindReply ||
        get32(payload, 8) != sequence_ || get16(payload, 6) != count) {
        std::snprintf(text, sizeof text, "poll request %u: reply of %zu bytes, kind %d, sequence %u", sequence_,
                      payload.size(), payload.size() > 3 ? payload[3] : -1,
                      payload.size() >= 12 ? get32(payload, 8) : 0);
        fail(text);
        polling_ = false;
        return;
    }
    for (size_t i = 0; i < count; ++i) {
        int status = payload[20 + 8 * i + 1];
        uint32_t value = get32(payload, 20 + 8 * i + 4);
        if (status != 0 || (poll_compare_ && value != poll_expect_)) {
            std::snprintf(text, sizeof text, "poll request %u, read %zu: status %d, value 0x%08x", sequence_, i,
                          status, value);
            fail(text);
            break;
        }
    }
    ++sequence_;
    ++polls_;
}

// The transmitter's state when a transport reply begins to wait, and when it is chosen
void Bench::reply_ready(int debt)
{
    reply_ready_at_ = tx_cycles_;
    reply_ready_debt_ = debt;
}

void Bench::reply_chosen(int overtaking, int charge)
{
    reply_overtook_ = overtaking != 0;
    reply_charge_ = charge;
    replies_overtaking_ += overtaking != 0;
}

// Time from the end of a request at the board's pins to the first byte of its reply
void Bench::time_reply(const std::string& what)
{
    long ready = reply_ready_at_;
    reply_ready_at_ = -1;
    if (request_end_ < 0)
        return;
    long wait = frame_start_ - request_end_;

    // trace a new longest wait: the frames from the reply before it up to this reply, in byte times after the request
    if (wait > reply_wait_max_ && ready >= 0) {
        long from = request_end_ - 8000;
        for (const BoardFrame& frame : board_frames_)
            if (frame.kind == 'R' && frame.start < request_end_)
                from = frame.start;
        char text[200];
        std::snprintf(text, sizeof text, "request %u waited %.2f us, its reply was ready %ld byte times after it with "
                      "a debt of %ld and went %s readout;", sequence_, wait * 8.0e-3, ready - request_end_,
                      reply_ready_debt_, reply_overtook_ ? "ahead of waiting" : "with no waiting");
        reply_wait_trace_ = text;
        for (const BoardFrame& frame : board_frames_)
            if (frame.start >= from) {
                std::snprintf(text, sizeof text, " %c %ld at %ld", frame.kind, frame.wire, frame.start - request_end_);
                reply_wait_trace_ += text;
            }
        std::snprintf(text, sizeof text, " R at %ld", frame_start_ - request_end_);
        reply_wait_trace_ += text;
    }
    if (ready >= 0) {
        reply_debt_sum_ += reply_ready_debt_;
        replies_behind_debt_ += reply_ready_debt_ > 0;
    }
    reply_wait_list_.push_back(wait);

    request_end_ = -1;
    request_last_byte_ = -1;
    ++reply_waits_;
    reply_wait_sum_ += double(wait);
    reply_wait_max_ = std::max(reply_wait_max_, wait);
    if (wait * 8.0e-3 > reply_limit_) {
        char text[160];
        std::snprintf(text, sizeof text, "%s began %.2f us after its request, beyond the limit of %.1f us",
                      what.c_str(), wait * 8.0e-3, reply_limit_);
        fail(text);
    }
}

void Bench::host_summary(double span)
{
    if (span <= 0)
        return;
    double line = span * 1.25e8;
    std::printf("tb_top: %s line from the board: readout %.1f %%, register replies %.1f %%, ARP replies %.1f %%\n",
                name_.c_str(), 100.0 * class_wire_[0] / line, 100.0 * class_wire_[1] / line,
                100.0 * class_wire_[2] / line);
    if (reply_waits_ > 0)
        std::printf("tb_top: %s %ld register replies began at most %.2f us and on average %.2f us after their "
                    "request, %ld polls answered, %ld ARP requests sent, %ld ARP replies\n",
                    name_.c_str(), reply_waits_, reply_wait_max_ * 8.0e-3, reply_wait_sum_ / reply_waits_ * 8.0e-3,
                    polls_, arps_sent_, host_.stats.arp_replies);
    if (!reply_wait_list_.empty()) {
        std::vector<long> waits = reply_wait_list_;
        std::sort(waits.begin(), waits.end());
        auto share = [&waits](double part) { return waits[size_t(part * double(waits.size() - 1))] * 8.0e-3; };
        std::printf("tb_top: %s reply waits: median %.2f us, 90 %% %.2f us, 99 %% %.2f us; %ld replies went ahead of "
                    "waiting readout, %ld became ready with a debt left, mean debt at ready %.0f "
                    "byte times\n", name_.c_str(), share(0.5), share(0.9), share(0.99), replies_overtaking_,
                    replies_behind_debt_, double(reply_debt_sum_) / double(waits.size()));
        if (!reply_wait_trace_.empty())
            std::printf("tb_top: %s longest reply wait, frames from the board in byte times after the request: %s\n",
                        name_.c_str(), reply_wait_trace_.c_str());
    }
    if (map_events_ + map_interleaved_ > 0)
        std::printf("tb_top: %s map part 0 right behind its jet packet in %ld events, idle beyond the gap %.1f "
                    "byte times on average and %ld at most, none in %ld; another frame between them in %ld events\n",
                    name_.c_str(), map_events_, map_events_ ? double(map_idle_sum_) / map_events_ : 0.0,
                    map_idle_max_, map_idle_none_, map_interleaved_);
}

void Bench::readout_summary(double now)
{
    if (accept_start_ < 0)
        return;
    const ReadoutStats& r = readout_.stats;
    double span = (now - accept_start_) * 1.0e-12;
    double load = span > 0 ? double(host_.stats.wire_bytes - wire_start_) * 8 / span / 1.0e9 : 0;
    std::printf("tb_top: %s over %.1f us: %.1f kHz of decisions at the pins, %.1f kHz of accepts, %.1f kHz of jet "
                "packets, %.2f kHz of maps, %ld events expected in the readout, %ld read out, %ld with maps, %ld not read out\n",
                name_.c_str(), span * 1e6, span > 0 ? offered_ / span * 1e-3 : 0.0,
                span > 0 ? accepts_driven_ / span * 1e-3 : 0.0, span > 0 ? r.events / span * 1e-3 : 0.0,
                span > 0 ? r.maps / span * 1e-3 : 0.0, r.accepted, r.events, r.maps, r.unsent);
    std::printf("tb_top: %s busy in %.2f %% of crossings, %ld decisions driven with busy, Ethernet load from the board "
                "%.1f %% of 1 Gb/s (the specification derives 70.5 %% for 56 jets)\n",
                name_.c_str(), pin_crossings_ ? 100.0 * busy_crossings_ / pin_crossings_ : 0.0, busy_decisions_,
                100.0 * load);
    host_summary(span);
}

// ---------------------------------------------------------------------------
// configuration flash, commanded through the registers of the flash controller

namespace {

const char* const kFlashCommand = "FLASH_COMMAND";
const char* const kFlashStatus = "FLASH_STATUS";
const char* const kFlashAddress = "FLASH_ADDRESS";
const char* const kFlashLength = "FLASH_LENGTH";
const char* const kFlashCrc = "FLASH_CRC";
const char* const kFlashBuffer = "FLASH_BUFFER";

// bits of FLASH_COMMAND
constexpr uint32_t kFlashRead = 1;
constexpr uint32_t kFlashReadStatus = 2;
constexpr uint32_t kFlashErase = 4;
constexpr uint32_t kFlashProgram = 8;
constexpr uint32_t kFlashCheck = 16;

// requests to the flash model in tb_top
constexpr int kFlashLoad = 0;
constexpr int kFlashCounters = 1;
constexpr int kFlashPages = 2;

constexpr int kFlashPageCount = 65536;
constexpr double kFlashCommandLimit = 1000.0e6;         // ps from the command to an idle controller
constexpr double kFlashPollPause = 2.0e6;               // ps between two reads of FLASH_STATUS

std::string hex_text(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%06x", value);
    return text;
}

}  // namespace

void Bench::push_sequence(std::vector<Op> sequence)
{
    for (auto op = sequence.rbegin(); op != sequence.rend(); ++op)
        ops_.push_front(std::move(*op));
}

Op Bench::flash_register(bool write, const std::string& name, uint32_t data, const std::string& what)
{
    Op op;
    op.kind = Op::kRegister;
    op.write = write;
    op.address = address(name);
    op.data = data;
    op.what = what;
    op.batch = true;
    return op;
}

Op Bench::flash_probe(int request, std::function<void()> then, const std::string& what)
{
    Op op = action_op([this, request, then, what]() {
        Op probe;
        probe.kind = Op::kFlash;
        probe.count = request;
        probe.what = what;
        Op after = action_op([then]() {
            then();
            return true;
        }, what);
        push_sequence({probe, after});
        return true;
    }, what);
    return op;
}

uint8_t Bench::flash_byte(uint32_t address) const
{
    auto found = flash_image_.find(int(address >> 8) & (kFlashPageCount - 1));
    return found == flash_image_.end() ? 0xFF : found->second[address & 0xFF];
}

// Read FLASH_STATUS until the controller is idle, then check the failed and refused bits and
// the flash status register that the controller read last
void Bench::flash_wait(bool refused, const std::string& what, double deadline)
{
    auto status = std::make_shared<int64_t>(-1);
    Op read;
    read.kind = Op::kRegister;
    read.address = address(kFlashStatus);
    read.what = what + ", status";
    read.on_read = [status](uint32_t value) { *status = value; };

    Op check = action_op([this, status, refused, what, deadline]() {
        // a read answered wrongly has been reported already
        if (*status < 0)
            return true;
        uint32_t value = uint32_t(*status);
        if (value & 1) {
            if (now() > deadline) {
                fail(what + ": controller still busy " + std::to_string(int(kFlashCommandLimit * 1e-6)) +
                     " us after the command");
                return true;
            }
            Op pause;
            pause.kind = Op::kWait;
            pause.value = kFlashPollPause;
            Op again = action_op([this, refused, what, deadline]() {
                flash_wait(refused, what, deadline);
                return true;
            }, what + ", wait");
            push_sequence({pause, again});
            return true;
        }

        // A refused command leaves bit 2 alone set, and a finished one leaves busy, failed, refused,
        // WIP and WEL clear
        uint32_t mask = refused ? 0x0007 : 0x0307;
        uint32_t expect = refused ? 0x0004 : 0x0000;
        if ((value & mask) != expect) {
            char text[160];
            std::snprintf(text, sizeof text, ": FLASH_STATUS 0x%04x, expected 0x%04x under mask 0x%04x", value,
                          expect, mask);
            fail(what + text);
        } else {
            std::printf("tb_top: %s flash %s %s at %.3f us\n", name_.c_str(), what.c_str(),
                        refused ? "refused" : "done", now() * 1e-6);
        }
        return true;
    }, what + ", wait");
    push_sequence({read, check});
}

void Bench::flash_step(const std::vector<std::string>& w)
{
    const std::string& key = w[0];
    auto need = [&](size_t count) { require_words(w, count); };
    auto action = [&](std::function<bool()> body, const std::string& what) {
        ops_.push_back(action_op(std::move(body), what));
    };
    if (pins_only_)
        throw std::runtime_error("'" + key + "' needs the flash model, which the netlist run does not attach");
    bool refused = w.back() == "refused";

    // Start one command: the address, the length of a CRC, then the command bit, in one request
    auto command = [this](uint32_t bit, uint32_t target, uint32_t length, bool refused, const std::string& what) {
        std::vector<Op> sequence;
        sequence.push_back(flash_register(true, kFlashAddress, target, what + ", address"));
        if (bit == kFlashCheck)
            sequence.push_back(flash_register(true, kFlashLength, length, what + ", length"));
        Op start = flash_register(true, kFlashCommand, bit, what + ", command");
        start.expect_error = refused;
        sequence.push_back(start);
        Op wait = action_op([this, refused, what]() {
            flash_wait(refused, what, now() + kFlashCommandLimit);
            return true;
        }, what + ", wait");
        sequence.push_back(wait);
        return sequence;
    };

    // A refused command must not select the flash at all
    auto untouched = [this](std::vector<Op> sequence, const std::string& what) {
        auto before = std::make_shared<FlashCounts>();
        sequence.insert(sequence.begin(), flash_probe(kFlashCounters, [this, before]() { *before = flash_counts_; },
                                                      what + ", flash counters"));
        sequence.push_back(flash_probe(kFlashCounters, [this, before, what]() {
            int selects = flash_counts_.selects - before->selects;
            if (selects != 0)
                fail(what + ": the flash was selected " + std::to_string(selects) + " times for a refused command");
        }, what + ", flash counters"));
        return sequence;
    };

    if (key == "flash_image") {
        need(2);
        std::ifstream in(w[1]);
        if (!in)
            throw std::runtime_error("cannot open flash pages " + w[1]);
        std::map<int, FlashPage> image;
        std::string line;
        while (std::getline(in, line)) {
            std::istringstream split(line);
            std::string page_text, data_text;
            if (!(split >> page_text >> data_text))
                continue;
            int page = std::stoi(page_text, nullptr, 16);
            if (data_text.size() != 512 || page < 0 || page >= kFlashPageCount)
                throw std::runtime_error("bad flash page line in " + w[1]);
            FlashPage erased;
            erased.fill(0xFF);
            auto& bytes = image.emplace(page, erased).first->second;
            for (int i = 0; i < 256; ++i)
                bytes[i] &= uint8_t(std::stoul(data_text.substr(2 * i, 2), nullptr, 16));
        }
        std::string path = w[1];
        action([this, path, image]() {
            flash_file_ = path;
            flash_image_ = image;
            Op load;
            load.kind = Op::kFlash;
            load.count = kFlashLoad;
            load.what = "flash load";

            // The chip select rises from its simulator start value of 0 when the sys reset begins, which
            // the model takes as an empty command, so the counters start from their values at the load
            Op start = flash_probe(kFlashCounters, [this]() {
                flash_start_ = flash_counts_;
                std::printf("tb_top: %s flash holds %zu written pages of %s, %d violations before the load "
                            "are not counted\n", name_.c_str(), flash_image_.size(), flash_file_.c_str(),
                            flash_start_.violations);
            }, "flash counters");
            push_sequence({load, start});
            return true;
        }, "flash image");
    } else if (key == "flash_erase") {
        need(2);
        uint32_t target = number(w[1]);
        action([this, command, untouched, target, refused]() {
            std::string what = "erase of " + hex_text(target);
            auto sequence = command(kFlashErase, target, 0, refused, what);
            if (refused) {
                push_sequence(untouched(sequence, what));
                return true;
            }
            Op erased = action_op([this, target]() {
                flash_erase_request_ = last_batch_;
                int first = int(target >> 16) * 256;
                for (int page = first; page < first + 256; ++page)
                    flash_image_.erase(page);
                ++flash_erases_;
                return true;
            }, what);
            sequence.push_back(erased);
            push_sequence(sequence);
            return true;
        }, key);
    } else if (key == "flash_program") {
        need(3);
        uint32_t target = number(w[1]);
        uint32_t seed = number(w[2]);
        FlashPage data;
        std::mt19937 random(seed);
        for (auto& byte : data)
            byte = uint8_t(random());
        action([this, command, untouched, target, data, refused]() {
            std::string what = "program of " + hex_text(target);

            // fill the page buffer, byte 4n in bits 31:24 of word n
            std::vector<Op> sequence;
            for (int word = 0; word < 64; ++word) {
                uint32_t value = uint32_t(data[4 * word]) << 24 | uint32_t(data[4 * word + 1]) << 16 |
                                 uint32_t(data[4 * word + 2]) << 8 | data[4 * word + 3];
                Op fill = flash_register(true, kFlashBuffer, value, what + ", buffer word " + std::to_string(word));
                fill.address += uint32_t(word);
                sequence.push_back(fill);
            }
            auto start = command(kFlashProgram, target, 0, refused, what);
            sequence.insert(sequence.end(), start.begin(), start.end());
            if (refused) {
                push_sequence(untouched(sequence, what));
                return true;
            }
            Op programmed = action_op([this, target, data]() {
                FlashPage erased;
                erased.fill(0xFF);
                auto& bytes = flash_image_.emplace(int(target >> 8), erased).first->second;
                for (int i = 0; i < 256; ++i)
                    bytes[i] &= data[i];
                ++flash_programs_;
                return true;
            }, what);
            sequence.push_back(programmed);
            push_sequence(sequence);
            return true;
        }, key);
    } else if (key == "flash_read") {
        need(2);
        uint32_t target = number(w[1]);
        action([this, command, target]() {
            std::string what = "read of " + hex_text(target);
            auto sequence = command(kFlashRead, target, 0, false, what);
            uint32_t base = target & ~0xFFu;
            for (int word = 0; word < 64; ++word) {
                Op read = flash_register(false, kFlashBuffer, 0, what + ", buffer word " + std::to_string(word));
                read.address += uint32_t(word);
                read.compare = true;
                for (int i = 0; i < 4; ++i)
                    read.expect = read.expect << 8 | flash_byte(base + uint32_t(4 * word + i));
                sequence.push_back(read);
            }
            push_sequence(sequence);
            return true;
        }, key);
    } else if (key == "flash_crc") {
        need(3);
        uint32_t target = number(w[1]);
        uint32_t length = number(w[2]);
        action([this, command, untouched, target, length, refused]() {
            std::string what = "CRC of " + std::to_string(length) + " bytes from " + hex_text(target);
            auto sequence = command(kFlashCheck, target, length, refused, what);
            if (refused) {
                push_sequence(untouched(sequence, what));
                return true;
            }
            std::vector<uint8_t> bytes(length);
            for (uint32_t i = 0; i < length; ++i)
                bytes[i] = flash_byte(target + i);
            Op read = flash_register(false, kFlashCrc, 0, what + ", FLASH_CRC");
            read.compare = true;
            read.expect = ethernet_crc(bytes, 0, bytes.size()) ^ (fault_ == "flash_crc" ? 1u : 0u);
            sequence.push_back(read);
            push_sequence(sequence);
            return true;
        }, key);
    } else if (key == "flash_late_erase") {
        // the erase request sent again after later requests, which the board must answer stale
        auto sent = std::make_shared<double>(-1);
        action([this, sent]() {
            if (*sent < 0) {
                if (flash_erase_request_.empty() || !bus_ethernet_) {
                    fail("flash_late_erase needs an erase sent over Ethernet before it");
                    return true;
                }
                // the planted fault sends the copy under the next sequence number, so that it executes
                std::vector<uint8_t> copy = flash_erase_request_;
                if (fault_ == "flash_late_erase") {
                    for (int i = 0; i < 4; ++i)
                        copy[8 + i] = uint8_t(sequence_ >> (24 - 8 * i));
                    ++sequence_;
                }
                replies_.clear();
                send_frame(copy);
                *sent = now();
                return false;
            }
            if (replies_.empty()) {
                if (now() - *sent > 200.0e6) {
                    fail("late copy of the erase request: no reply over Ethernet");
                    return true;
                }
                return false;
            }
            std::vector<uint8_t> reply = replies_.front();
            replies_.pop_front();
            if (reply.size() < 20 || get16(reply, 0) != kMagic || reply[3] != kKindStale)
                fail("late copy of the erase request: not answered stale");
            else
                std::printf("tb_top: %s flash late copy of the erase request answered stale at %.3f us\n",
                            name_.c_str(), now() * 1e-6);
            return true;
        }, key);
    } else if (key == "flash_status") {
        action([this, command]() {
            push_sequence(command(kFlashReadStatus, 0, 0, false, "status read"));
            return true;
        }, key);
    } else if (key == "flash_contents") {
        // every page of the model against the host's image, then the model's counters
        action([this]() {
            flash_seen_.clear();
            Op compare = flash_probe(kFlashPages, [this]() {
                int differ = 0;
                std::map<int, bool> pages;
                for (const auto& entry : flash_image_)
                    pages[entry.first] = true;
                for (const auto& entry : flash_seen_)
                    pages[entry.first] = true;
                for (const auto& entry : pages) {
                    int page = entry.first;
                    for (int i = 0; i < 256; ++i) {
                        auto seen = flash_seen_.find(page);
                        uint8_t model = seen == flash_seen_.end() ? 0xFF : seen->second[i];
                        uint8_t expect = flash_byte(uint32_t(page) << 8 | uint32_t(i));
                        if (model != expect) {
                            if (++differ <= 4) {
                                char text[160];
                                std::snprintf(text, sizeof text, "flash contents: byte 0x%06x holds 0x%02x, expected "
                                              "0x%02x", page << 8 | i, model, expect);
                                fail(text);
                            }
                            break;
                        }
                    }
                }
                if (differ > 4)
                    fail("flash contents: " + std::to_string(differ) + " pages differ in all");
                else if (differ == 0)
                    std::printf("tb_top: %s flash contents equal the host's image, %zu written pages\n",
                                name_.c_str(), flash_seen_.size());
            }, "flash contents");
            Op counters = flash_probe(kFlashCounters, [this]() {
                FlashCounts c = flash_counts_;
                c.violations -= flash_start_.violations;
                c.ignored -= flash_start_.ignored;
                c.erases -= flash_start_.erases;
                c.programs -= flash_start_.programs;
                if (c.violations != 0 || c.ignored != 0)
                    fail("flash model counted " + std::to_string(c.violations) + " bus violations and " +
                         std::to_string(c.ignored) + " commands ignored while busy");
                if (c.erases != flash_erases_ || c.programs != flash_programs_)
                    fail("flash model carried out " + std::to_string(c.erases) + " erases and " +
                         std::to_string(c.programs) + " programs, expected " + std::to_string(flash_erases_) +
                         " and " + std::to_string(flash_programs_));
                std::printf("tb_top: %s flash selected %d times, %d erases, %d programs, %d violations\n",
                            name_.c_str(), c.selects, c.erases, c.programs, c.violations);
            }, "flash counters");
            push_sequence({compare, counters});
            return true;
        }, key);
    } else {
        throw std::runtime_error("unknown step '" + key + "'");
    }
}

void Bench::flash_counts(int selects, int erases, int programs, int violations, int ignored)
{
    flash_counts_ = {selects, erases, programs, violations, ignored};
}

void Bench::flash_page(int page, const uint32_t* data)
{
    if (page < 0)
        return;
    FlashPage bytes;
    for (int i = 0; i < 256; ++i)
        bytes[i] = uint8_t(data[63 - i / 4] >> (24 - 8 * (i % 4)));
    flash_seen_[page] = bytes;
}

// ---------------------------------------------------------------------------
// reporting

void Bench::fail(const std::string& message)
{
    ++errors_;
    if (errors_ <= 25)
        std::printf("tb_top: ERROR %s at %.3f us: %s\n", name_.c_str(), now() * 1e-6, message.c_str());
    if (errors_ == 25)
        std::printf("tb_top: further errors are counted but not printed\n");
    if (errors_ >= 200)
        finished_ = true;
}

void Bench::progress(double now)
{
    if (now - last_progress_ < 50.0e6)
        return;
    last_progress_ = now;
    std::printf("tb_top: %s at %.0f us, %d frames sent, %d checked, %d decisions checked, %d errors\n", name_.c_str(),
                now * 1e-6, stats_.frames_sent, stats_.frames_checked, stats_.decisions_checked, errors_);
    std::fflush(stdout);
}

void Bench::summary(double wall_seconds)
{
    double now = edges_.empty() ? 0 : edges_.back();
    if (stats_.frames_checked == 0)
        fail("no frame was checked");
    else if (stats_.decisions_checked == 0)
        fail("no decision was checked");
    std::printf("tb_top: %s simulated %.1f us in %.1f s of wall time, %d register accesses\n", name_.c_str(),
                now * 1e-6, wall_seconds, stats_.registers);
    if (stats_.decisions_checked > 0 && pins_only_)
        std::printf("tb_top: %s latency %lld to %lld crossings, %.2f to %.2f ns from the last bit, output delay "
                    "%.2f to %.2f ns, %d frames in the guard band\n",
                    name_.c_str(), (long long)stats_.latency_min, (long long)stats_.latency_max, stats_.absolute_min,
                    stats_.absolute_max, stats_.output_delay_min, stats_.output_delay_max, stats_.guard_frames);
    else if (stats_.decisions_checked > 0)
        std::printf("tb_top: %s latency %lld to %lld crossings, %.2f to %.2f ns from the last bit, output delay "
                    "%.2f to %.2f ns, %d frames in the guard band, smallest decision slack %.1f core cycles, "
                    "column 63 to decision FIFO at most %d core cycles\n",
                    name_.c_str(), (long long)stats_.latency_min, (long long)stats_.latency_max, stats_.absolute_min,
                    stats_.absolute_max, stats_.output_delay_min, stats_.output_delay_max, stats_.guard_frames,
                    stats_.slack_min, stats_.schedule_max);
    if (stats_.held_after_stall > 0)
        std::printf("tb_top: %s %d frames reached column 63 while the engines still held a stalled frame\n",
                    name_.c_str(), stats_.held_after_stall);
    if (stats_.unstamped_frames > 0)
        std::printf("tb_top: %s %d checked frames expected unstamped\n", name_.c_str(), stats_.unstamped_frames);
    if (stats_.late_end_frames > 0)
        std::printf("tb_top: %s %d frames with jets had their frame end more than %d core cycles after column 63\n",
                    name_.c_str(), stats_.late_end_frames, kFirstGroupCycles);
    readout_summary(now);
    if (pins_only_)
        std::printf("tb_top: %s on the netlist the lane error masks, column stream, jets into the merge, decision FIFO "
                    "schedule and slack, late flag in each cycle and domain resets are not observed\n",
                    name_.c_str());
    double checking = std::chrono::duration<double>(std::chrono::steady_clock::now() - check_wall_).count();
    int steady = stats_.frames_sent - check_frames_;
    if (check_frames_ >= 0 && checking > 0 && steady > 0)
        std::printf("tb_top: %s %d frames in %.1f s of wall time after training, %.2f frames per second\n",
                    name_.c_str(), steady, checking, steady / checking);
    // the pins-only run sees no jets, slack or schedule, which it reports as '-'
    char jets[24], slack[24], schedule[24];
    std::snprintf(jets, sizeof jets, "%ld", stats_.jets_checked);
    std::snprintf(slack, sizeof slack, "%.1f", stats_.slack_min > 1e29 ? 0.0 : stats_.slack_min);
    std::snprintf(schedule, sizeof schedule, "%d", stats_.schedule_max);
    if (pins_only_)
        for (char* field : {jets, slack, schedule})
            std::snprintf(field, 24, "-");
    std::printf("tb_top: RESULT %s frames=%d checked=%d exempt=%d jets=%s decisions=%d unchecked=%d latency=%lld..%lld "
                "slack=%s schedule=%s sim_us=%.1f wall_s=%.1f rate=%.2f accepted=%ld events=%ld maps=%ld unsent=%ld "
                "errors=%d\n",
                name_.c_str(), stats_.frames_sent, stats_.frames_checked, stats_.frames_exempt, jets,
                stats_.decisions_checked, stats_.decisions_unchecked,
                (long long)(stats_.decisions_checked ? stats_.latency_min : 0),
                (long long)(stats_.decisions_checked ? stats_.latency_max : 0),
                slack, schedule, now * 1e-6, wall_seconds,
                checking > 0 && steady > 0 ? steady / checking : 0.0, readout_.stats.accepted, readout_.stats.events,
                readout_.stats.maps, readout_.stats.unsent, errors_);
    std::printf("tb_top: %s %s\n", name_.c_str(), errors_ ? "FAIL" : "PASS");
}

}  // namespace bench
