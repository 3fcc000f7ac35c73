#include "Vdatapath_harness.h"
#include "Vdatapath_harness___024root.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

static const int BANKS = 3;
static const int BANK_COUNT = 4 * BANKS;
static const int CORE_READY_DELAY = 272;
static const int WAIT_LIMIT = 4;
static const int FIXED_LATENCY = 9;
static const int SLICE_FIFO = 16;
static const int BANK_QUEUE = 8;
static const int BUBBLE_SPACING = 2;
static const int SIDE_SPACING = 7;

static Vdatapath_harness *top;
static std::mt19937_64 generator(1);
static long edge_count = 0;
static int failures = 0;

#define CHECK(condition, ...)                                        \
    do {                                                             \
        if (!(condition)) {                                          \
            if (failures < 20) {                                     \
                std::printf("edge %ld: ", edge_count);               \
                std::printf(__VA_ARGS__);                            \
                std::printf("\n");                                   \
            }                                                        \
            failures++;                                              \
        }                                                            \
    } while (0)

static uint64_t random_bits(int width) {
    uint64_t value = generator();
    return width >= 64 ? value : value & ((1ull << width) - 1);
}

static bool chance(double probability) {
    return std::uniform_real_distribution<double>(0.0, 1.0)(generator) < probability;
}

// wide port access
template <typename T>
static void set_field(T &word, int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
        int bit = lsb + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1) {
            word[bit / 32] |= mask;
        } else {
            word[bit / 32] &= ~mask;
        }
    }
}

template <typename T>
static uint64_t get_field(const T &word, int lsb, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        int bit = lsb + i;
        value |= (uint64_t)((word[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

// traffic settings of one phase
struct Mix {
    std::string name;
    long cycles;
    double valid_rate;
    double enable_rate;
    double event_rate;
    double bubble_rate;
    double probe_rate;
    double out_of_range_rate;
    int ready_pattern;      // 0 high, 1 random, 2 long low periods, 3 single pulses, 4 drain races
    int bank_pattern;       // 0 uniform, 1 both on bank 0, 2 one rule, 3 two rules of a bank, 4 slice 0 only, 5 two banks,
                            // 6 four rules a bank, 7 the same with both references on one bank
    bool check_waits;
};

struct Descriptor {
    uint32_t sequence;
    uint16_t rule[2];
    bool enable[2];
    uint16_t length;
    bool uplink;
    long accepted;
    long dispatched;
    bool sent[2];
    bool event[2];
    uint64_t total[2];
    uint16_t tick[2];
    uint8_t kind[2];
    int pieces;
    long token_edge[2];
    long event_edge[2];
    bool event_sent[2];
    long released[2];
};

struct Expected {
    uint64_t low;
    uint64_t high;
    long descriptor;
    int lane;
};

struct Request {
    long descriptor;
    int lane;
    long arrival;
    bool bubble;
};

struct SliceEvent {
    bool probe;
    long descriptor;
    int lane;
    uint64_t word_low;
    uint16_t word_high;
};

struct Token {
    long descriptor;
    int lane;
};

// bench state
static std::deque<Descriptor> descriptors;
static long first_descriptor = 0;
static long accepted_count = 0;
static long dispatched_count = 0;
static std::deque<Expected> expected_hits;
static std::multimap<uint64_t, uint64_t> expected_probes;
static std::deque<Request> banks[BANK_COUNT];
static std::map<long, std::vector<std::pair<int, Token>>> completions;
static std::deque<SliceEvent> slice_fifo[4];
static std::vector<Request> slice_input;
static std::vector<Request> dispatched_now;
static long last_bubble[BANK_COUNT];
static long last_side[BANK_COUNT];
static bool bubble_request_history[3][BANK_COUNT];
static bool probe_outstanding = false;
static bool room_for_probe = false;
static long probe_credit_clear = -1;
static long last_sequence_seen = 0;
static long last_out_edge = -1000;
static long last_ready_low = -1;
static long largest_wait = 0;
static long phase_wait = 0;
static long phase_latency = 0;
static long phase_over_twelve = 0;
static long phase_over_bound = 0;
static long largest_latency = 0;
static long over_twelve = 0;
static long over_bound = 0;
static long hits_out = 0;
static long probes_out = 0;
static long refused_cycles = 0;
static uint64_t expected_range_errors = 0;

// offered descriptor, held until taken
static bool offer_valid = false;
static uint64_t offer_data = 0;

static Descriptor &descriptor_at(long index) {
    return descriptors[index - first_descriptor];
}

static uint16_t make_rule(const Mix &mix, int lane, uint16_t other) {
    int bank;
    int slice;
    int index = (int)random_bits(8);
    switch (mix.bank_pattern) {
    case 1:
        bank = 0;
        slice = 0;
        break;
    case 2:
    case 3:
        // lane 0 on the rules under test, lane 1 on other banks
        if (lane == 0) {
            return mix.bank_pattern == 2 ? 0x0123 : (uint16_t)(0x0040 | (edge_count & 1));
        }
        bank = (int)(random_bits(8) % BANKS);
        slice = (mix.bank_pattern == 2 ? 2 : 1) + (int)(random_bits(8) % 3);
        slice = slice > 3 ? 0 : slice;
        break;
    case 4:
        bank = (int)(random_bits(8) % BANKS);
        slice = 0;
        break;
    case 5:
        bank = lane == 0 ? 1 : (int)random_bits(1);
        slice = 2;
        break;
    case 6:
    case 7:
        // indexes that differ in bits 2 and 6 only, so most hits follow one on a near rule
        bank = (int)(random_bits(8) % BANKS);
        slice = (int)random_bits(2);
        index = (chance(0.5) ? 0x04 : 0) | (chance(0.5) ? 0x40 : 0);
        if (mix.bank_pattern == 7 && lane == 1) {
            bank = other >> 10;
            slice = (other >> 8) & 3;
        }
        break;
    default:
        bank = (int)(random_bits(8) % BANKS);
        slice = (int)random_bits(2);
        break;
    }
    if (chance(mix.out_of_range_rate)) {
        bank = BANKS + (int)(random_bits(8) % (8 - BANKS));
    }
    return (uint16_t)((bank << 10) | (slice << 8) | index);
}

static void new_offer(const Mix &mix) {
    uint16_t rule0 = make_rule(mix, 0, 0);
    uint16_t rule1 = make_rule(mix, 1, rule0);
    bool enable0 = chance(mix.enable_rate);
    bool enable1 = chance(mix.enable_rate);
    uint64_t length = random_bits(16);
    uint64_t uplink = random_bits(1);
    offer_data = (uint64_t)rule0 | ((uint64_t)enable0 << 13) | ((uint64_t)rule1 << 16) | ((uint64_t)enable1 << 29)
               | (length << 32) | (uplink << 48) | (random_bits(15) << 49) | (random_bits(2) << 14)
               | (random_bits(2) << 30);
    offer_valid = true;
}

static void accept_offer(const Mix &mix, long edge) {
    Descriptor d;
    d.sequence = (uint32_t)(accepted_count & 0xffff);
    d.rule[0] = offer_data & 0x1fff;
    d.enable[0] = (offer_data >> 13) & 1;
    d.rule[1] = (offer_data >> 16) & 0x1fff;
    d.enable[1] = (offer_data >> 29) & 1;
    d.length = (offer_data >> 32) & 0xffff;
    d.uplink = (offer_data >> 48) & 1;
    d.accepted = edge;
    d.dispatched = -1;
    d.pieces = 0;
    for (int lane = 0; lane < 2; lane++) {
        d.sent[lane] = d.enable[lane] && (d.rule[lane] >> 10) < BANKS;
        d.event[lane] = d.sent[lane] && chance(mix.event_rate);
        d.total[lane] = random_bits(48);
        d.tick[lane] = (uint16_t)random_bits(9);
        d.kind[lane] = (uint8_t)(1 + random_bits(1) + (chance(0.3) ? 1 : 0));
        if (d.sent[lane]) {
            d.pieces += d.event[lane] ? 2 : 1;
        }
        d.token_edge[lane] = d.sent[lane] ? -1 : 0;
        d.event_edge[lane] = d.event[lane] ? -1 : 0;
        d.event_sent[lane] = false;
        d.released[lane] = -1;
        if (d.event[lane]) {
            uint64_t low = d.total[lane] | ((uint64_t)d.rule[lane] << 48) | ((uint64_t)lane << 61)
                         | ((uint64_t)(d.kind[lane] & 3) << 62);
            uint64_t high = (uint64_t)(d.kind[lane] >> 2) | ((uint64_t)d.tick[lane] << 1)
                          | ((uint64_t)d.sequence << 16);
            expected_hits.push_back({low, high, accepted_count, lane});
        }
    }
    for (int lane = 0; lane < 2; lane++) {
        if (d.enable[lane] && (d.rule[lane] >> 10) >= BANKS && expected_range_errors < 0xffffffffull) {
            expected_range_errors++;
        }
    }
    descriptors.push_back(d);
    accepted_count++;
    offer_valid = false;
}

static void token_arrived(long index, int lane, long edge) {
    Descriptor &d = descriptor_at(index);
    d.pieces--;
    d.token_edge[lane] = edge;
}

static void event_arrived(long index, int lane, long edge) {
    Descriptor &d = descriptor_at(index);
    d.pieces--;
    d.event_edge[lane] = edge;
}

// release stage: in order, one event a cycle from the head or the next entry, and a
// registered skip target up to which entries without events retire with the next one
static long model_head = 0;
static long model_skip = 2;

static bool arrived(long edge, long cycle) {
    return edge >= 0 && edge <= cycle;
}

static bool complete_without_events(long index, long cycle) {
    if (index >= dispatched_count) {
        return false;
    }
    const Descriptor &d = descriptor_at(index);
    return d.dispatched + 1 <= cycle && arrived(d.token_edge[0], cycle) && arrived(d.token_edge[1], cycle)
        && !(d.event[0] && !d.event_sent[0]) && !(d.event[1] && !d.event_sent[1]);
}

struct Release {
    bool offer;
    long descriptor;
    int lane;
    int retired;
};

static Release release_model(long cycle) {
    Release result = {false, -1, 0, 0};
    bool clear[2] = {false, false};
    bool offer[2] = {false, false};
    int lane_of[2] = {0, 0};
    bool last[2] = {false, false};
    for (int k = 0; k < 2; k++) {
        long index = model_head + k;
        if (index >= dispatched_count) {
            break;
        }
        Descriptor &d = descriptor_at(index);
        if (d.dispatched + 1 > cycle) {
            break;
        }
        bool done = arrived(d.token_edge[0], cycle) && arrived(d.token_edge[1], cycle);
        bool due0 = d.event[0] && !d.event_sent[0];
        bool due1 = d.event[1] && !d.event_sent[1];
        int lane = due0 ? 0 : 1;
        bool present = arrived(d.event_edge[lane], cycle);
        clear[k] = done && !due0 && !due1;
        offer[k] = done && (due0 || due1) && present;
        lane_of[k] = lane;
        last[k] = !(due0 && due1);
    }
    if (offer[0]) {
        result = {true, model_head, lane_of[0], 0};
    } else if (clear[0] && offer[1]) {
        result = {true, model_head + 1, lane_of[1], 0};
    }
    return result;
}

static void release_advance(const Release &release, bool taken) {
    long cycle = edge_count;
    long index = model_head;
    bool head_clear = complete_without_events(index, cycle);
    bool next_clear = complete_without_events(index + 1, cycle);

    bool head_retire = false;
    bool next_retire = false;
    if (release.offer && taken) {
        const Descriptor &d = descriptor_at(release.descriptor);
        int other = 1 - release.lane;
        bool finished = release.lane == 1 || !(d.event[other] && !d.event_sent[other]);
        if (release.descriptor == index) {
            head_retire = finished;
            next_retire = finished && next_clear;
        } else {
            head_retire = true;
            next_retire = finished;
        }
    } else {
        head_retire = head_clear;
        next_retire = head_clear && next_clear;
    }

    // The next cycle's target is searched on this cycle's completions, as the merger registers it,
    // so an entry is passed over one edge later than it could retire as the head.
    long head = next_retire ? model_skip : index + (head_retire ? 1 : 0);
    long target = head + 2;
    while (target < head + 16 && complete_without_events(target, cycle)) {
        target++;
    }
    model_head = head;
    model_skip = target;

    if (release.offer && taken) {
        Descriptor &d = descriptor_at(release.descriptor);
        d.event_sent[release.lane] = true;
        d.released[release.lane] = cycle + 1;
    }
}

// report side
static void check_report(long edge, uint64_t low, uint64_t high) {
    bool probe = (low >> 62) == 0 && ((high & 1) == 1);
    if (probe) {
        auto found = expected_probes.find(low);
        CHECK(found != expected_probes.end() && found->second == high,
              "inactivity event %016llx %08llx not expected", (unsigned long long)low, (unsigned long long)high);
        if (found != expected_probes.end()) {
            expected_probes.erase(found);
        }
        probes_out++;
        last_out_edge = edge;
        return;
    }

    CHECK(!expected_hits.empty(), "hit event %016llx %08llx with none expected",
          (unsigned long long)low, (unsigned long long)high);
    if (expected_hits.empty()) {
        return;
    }
    Expected want = expected_hits.front();
    expected_hits.pop_front();
    CHECK(want.low == low && want.high == high, "hit event %016llx %08llx, expected %016llx %08llx",
          (unsigned long long)low, (unsigned long long)high, (unsigned long long)want.low,
          (unsigned long long)want.high);
    hits_out++;

    // latency, counted while report_ready stayed high
    Descriptor &d = descriptor_at(want.descriptor);
    long latency = edge - d.accepted;
    bool ready_throughout = last_ready_low < d.accepted;
    if (ready_throughout) {
        if (edge > last_out_edge + 2) {
            phase_latency = std::max(phase_latency, latency);
            if (latency > 12) {
                phase_over_twelve++;
            }
        }
        long bound = std::max(d.accepted + FIXED_LATENCY + WAIT_LIMIT, last_out_edge + 2);
        if (edge > bound) {
            phase_over_bound++;
        }
    }

    // merger and output stage add nothing but their two registers
    // the output register follows the release
    CHECK(d.released[want.lane] >= 0, "event of sequence %u lane %d left without a release", d.sequence, want.lane);
    if (last_ready_low < d.released[want.lane]) {
        CHECK(edge <= std::max(d.released[want.lane] + 1, last_out_edge + 2),
              "event of sequence %u released at %ld left at %ld, previous event at %ld",
              d.sequence, d.released[want.lane], edge, last_out_edge);
    }
    last_out_edge = edge;
}

// slice model: one register stage from the dispatch register, then the bank queue
static void slice_step(const Mix &mix, long edge) {
    // bank queues and issue
    for (const Request &request : slice_input) {
        int bank = request.bubble ? request.lane : -1;
        if (!request.bubble) {
            const Descriptor &d = descriptor_at(request.descriptor);
            uint16_t rule = d.rule[request.lane];
            bank = (int)(((rule >> 8) & 3) * BANKS + (rule >> 10));
        }
        Request entry = request;
        entry.arrival = edge;
        banks[bank].push_back(entry);
    }
    slice_input = dispatched_now;
    dispatched_now.clear();

    for (int bank = 0; bank < BANK_COUNT; bank++) {
        CHECK(banks[bank].size() <= BANK_QUEUE + 1, "bank %d queue holds %zu", bank, banks[bank].size());
        if (banks[bank].empty()) {
            continue;
        }
        Request request = banks[bank].front();
        banks[bank].pop_front();
        if (request.bubble) {
            continue;
        }
        Descriptor &d = descriptor_at(request.descriptor);
        long skid = d.dispatched - 1 - d.accepted;
        long wait = skid + (edge - request.arrival);
        phase_wait = std::max(phase_wait, wait);
        if (mix.check_waits) {
            CHECK(wait <= WAIT_LIMIT, "sequence %u lane %d waited %ld cycles", d.sequence, request.lane, wait);
            largest_wait = std::max(largest_wait, wait);
        }
        completions[edge + 3].push_back({bank, {request.descriptor, request.lane}});
    }

    // completion tokens and events of this edge
    top->done_valid = 0;
    top->done_lane = 0;
    top->done_event = 0;
    top->done_tag = 0;
    auto due = completions.find(edge);
    if (due != completions.end()) {
        for (auto &item : due->second) {
            int bank = item.first;
            const Token &token = item.second;
            Descriptor &d = descriptor_at(token.descriptor);
            top->done_valid |= 1u << bank;
            top->done_lane |= (uint32_t)token.lane << bank;
            top->done_event |= (uint32_t)d.event[token.lane] << bank;
            top->done_tag |= (uint64_t)(d.sequence & 15) << (4 * bank);
            token_arrived(token.descriptor, token.lane, edge + 1);
            if (d.event[token.lane]) {
                int slice = bank / BANKS;
                uint16_t rule = d.rule[token.lane];
                SliceEvent event;
                event.probe = false;
                event.descriptor = token.descriptor;
                event.lane = token.lane;
                event.word_low = d.total[token.lane] | ((uint64_t)d.tick[token.lane] << 48)
                               | ((uint64_t)token.lane << 57) | ((uint64_t)(d.sequence & 15) << 58)
                               | ((uint64_t)(rule & 3) << 62);
                event.word_high = (uint16_t)(((rule & 0xff) >> 2) | ((rule >> 10) << 6) | (d.kind[token.lane] << 9));
                slice_fifo[slice].push_back(event);
            }
        }
        completions.erase(due);
    }

    // inactivity event from a probe
    if (!probe_outstanding && room_for_probe && chance(mix.probe_rate)) {
        int slice = (int)random_bits(2);
        uint16_t rule = (uint16_t)(((random_bits(8) % BANKS) << 10) | (slice << 8) | random_bits(8));
        uint64_t total = random_bits(48);
        uint64_t tick = random_bits(9);
        SliceEvent event;
        event.probe = true;
        event.descriptor = -1;
        event.lane = 0;
        event.word_low = total | (tick << 48) | ((uint64_t)(rule & 3) << 62);
        event.word_high = (uint16_t)(((rule & 0xff) >> 2) | ((rule >> 10) << 6) | (4 << 9));
        slice_fifo[slice].push_back(event);
        uint64_t low = total | ((uint64_t)rule << 48);
        uint64_t high = 1 | (tick << 1);
        expected_probes.insert({low, high});
        probe_outstanding = true;
        top->probe_credit = 1;
    }

    // event lanes, the oldest hit event first, an inactivity event only without one
    top->event_valid = 0;
    for (int slice = 0; slice < 4; slice++) {
        CHECK(slice_fifo[slice].size() <= SLICE_FIFO, "slice %d event fifo holds %zu", slice, slice_fifo[slice].size());
        if (slice_fifo[slice].empty()) {
            continue;
        }
        auto chosen = slice_fifo[slice].begin();
        for (auto item = slice_fifo[slice].begin(); item != slice_fifo[slice].end(); ++item) {
            if (item->probe) {
                continue;
            }
            if (chosen->probe || item->descriptor < chosen->descriptor
                || (item->descriptor == chosen->descriptor && item->lane < chosen->lane)) {
                chosen = item;
            }
        }
        SliceEvent event = *chosen;
        slice_fifo[slice].erase(chosen);
        top->event_valid |= 1u << slice;
        set_field(top->event_data, 76 * slice, 64, event.word_low);
        set_field(top->event_data, 76 * slice + 64, 12, event.word_high);
        if (!event.probe) {
            event_arrived(event.descriptor, event.lane, edge + 1);
        }
    }

    // bubble requests
    uint32_t requests = 0;
    for (int bank = 0; bank < BANK_COUNT; bank++) {
        bubble_request_history[2][bank] = bubble_request_history[1][bank];
        bubble_request_history[1][bank] = bubble_request_history[0][bank];
        bubble_request_history[0][bank] = chance(mix.bubble_rate);
        requests |= (uint32_t)bubble_request_history[0][bank] << bank;
    }
    top->bubble_req = requests;
}

// V and W of each bank, counted from the slots that the dispatch register
// shows: the count with its credits, and the bound from the reported demand
struct Admission {
    int depth;
    int demand;
    int filled[3];
    bool last_hit;
    int last_rule;
    bool older_hit;
    int older_rule;
    int queued;
    int taken;
};

static Admission admission[BANK_COUNT];
static int demand_pattern = 0;
static uint64_t seen_before = 0;

static void clear_admission() {
    for (Admission &a : admission) {
        a = Admission{};
    }
}

static int ones(int bits) {
    return __builtin_popcount((unsigned)bits);
}

static void check_admission(uint32_t lanes) {
    for (int k = 0; k < BANK_COUNT; k++) {
        Admission &a = admission[k];
        int slice = k / BANKS;
        bool send[2];
        int index[2];
        for (int lane = 0; lane < 2; lane++) {
            send[lane] = ((lanes >> (2 * slice + lane)) & 1) && (int)((top->req_bank >> (3 * lane)) & 7) == k % BANKS;
            index[lane] = (int)((top->req_index >> (8 * lane)) & 0xff);
        }
        bool grant = (top->slice_bubble >> k) & 1;
        bool drain = (top->slice_drain >> k) & 1;
        int start = a.demand;
        int counted = start;
        int depth = a.depth;

        // slots in the order the bank takes them: an empty slot, the lanes, the bubble
        auto place = [&](bool filled, bool hit, int rule) {
            int in_flight = a.filled[0] + a.filled[1] + a.filled[2];
            bool forwarded = hit && ((a.last_hit && a.last_rule == rule) || (a.older_hit && a.older_rule == rule));
            if ((!filled || forwarded) && start > in_flight) {
                counted--;
            }
            if (filled) {
                counted++;
            }
            a.filled[2] = a.filled[1];
            a.filled[1] = a.filled[0];
            a.filled[0] = filled;
            a.older_hit = a.last_hit;
            a.older_rule = a.last_rule;
            a.last_hit = hit;
            a.last_rule = rule;
        };
        if (depth == 0 && !send[0] && !send[1] && !grant && !drain) {
            place(false, false, 0);
        }
        for (int lane = 0; lane < 2; lane++) {
            if (send[lane]) {
                place(true, true, index[lane]);
            }
        }
        if (grant || drain) {
            place(grant, false, 0);
        }

        int lane_count = (int)send[0] + (int)send[1];
        int lane_bits = (send[0] && send[1]) ? 3 : (lane_count ? 1 : 0);
        int list = a.queued | (lane_bits << depth) | ((int)grant << (depth + lane_count));
        bool taken = depth != 0 && (list & 1);
        int seen = (int)((seen_before >> (5 * k)) & 31);
        int reported = seen + ones(a.taken) + ones(a.queued) + lane_count + (int)grant;
        a.queued = depth != 0 ? (list >> 1) & 7 : list & 7;
        a.taken = ((a.taken << 1) | (int)taken) & 7;
        a.demand = std::min(reported, counted);
        a.depth = std::max(depth - 1, 0) + lane_count + (int)(grant || drain);

        int demand = (int)((top->bank_demand >> (5 * k)) & 31);
        int virtual_depth = (int)((top->bank_depth >> (2 * k)) & 3);
        CHECK(demand == a.demand && virtual_depth == a.depth, "bank %d: V %d W %d, expected V %d W %d", k,
              virtual_depth, demand, a.depth, a.demand);
        a.demand = demand;
        a.depth = virtual_depth;
    }
    seen_before = top->demand_seen;
}

// dispatch register as seen in this cycle
static void sample_dispatch(long edge) {
    long sequence = top->next_sequence;
    bool popped = sequence != (last_sequence_seen & 0xffff);
    last_sequence_seen = sequence;
    uint32_t lanes = top->slice_req_valid;

    if (popped) {
        CHECK(dispatched_count < accepted_count, "pop without a descriptor");
        Descriptor &d = descriptor_at(dispatched_count);
        d.dispatched = edge;
        for (int lane = 0; lane < 2; lane++) {
            uint32_t bits = 0;
            for (int slice = 0; slice < 4; slice++) {
                bits |= ((lanes >> (2 * slice + lane)) & 1) << slice;
            }
            uint32_t want = d.sent[lane] ? 1u << ((d.rule[lane] >> 8) & 3) : 0;
            CHECK(bits == want, "sequence %u lane %d valid %x, expected %x", d.sequence, lane, bits, want);
            if (d.sent[lane]) {
                CHECK(((top->req_bank >> (3 * lane)) & 7) == (uint32_t)(d.rule[lane] >> 10), "lane %d bank", lane);
                CHECK(((top->req_index >> (8 * lane)) & 0xff) == (uint32_t)(d.rule[lane] & 0xff), "lane %d index", lane);
                CHECK(((top->req_tag >> (4 * lane)) & 15) == (d.sequence & 15), "lane %d tag", lane);
                CHECK(top->req_length == d.length, "length");
                CHECK(top->req_uplink == d.uplink, "uplink");
                dispatched_now.push_back({dispatched_count, lane, 0, false});
            }
        }
        dispatched_count++;
    } else {
        CHECK(lanes == 0, "lanes %x without a pop", lanes);
    }

    for (int bank = 0; bank < BANK_COUNT; bank++) {
        bool bubble = (top->slice_bubble >> bank) & 1;
        bool drain = (top->slice_drain >> bank) & 1;
        CHECK(!(bubble && drain), "bubble and drain bubble to bank %d together", bank);
        if (bubble || drain) {
            CHECK(edge - last_bubble[bank] >= BUBBLE_SPACING, "bubbles to bank %d at %ld and %ld", bank, last_bubble[bank], edge);
            CHECK(drain || bubble_request_history[2][bank], "bubble to bank %d without a request", bank);
            last_bubble[bank] = edge;
            dispatched_now.push_back({-1, bank, 0, true});
        }
        if (bubble) {
            CHECK(edge - last_side[bank] >= SIDE_SPACING, "probe or configuration bubbles to bank %d at %ld and %ld",
                  bank, last_side[bank], edge);
            last_side[bank] = edge;
        }
    }
    check_admission(lanes);
}

static bool report_ready_for(const Mix &mix, long cycle) {
    switch (mix.ready_pattern) {
    case 1:
        return chance(0.6);
    case 2:
        return (cycle / 700) % 3 != 1;
    case 3:
        return chance(0.15);
    case 4:
        return (cycle % 40) < 12 || (cycle % 40) == 20 || (cycle % 40) == 23;
    default:
        return true;
    }
}

static void retire_descriptors() {
    long keep = expected_hits.empty() ? model_head : std::min(model_head, expected_hits.front().descriptor);
    while (!descriptors.empty() && first_descriptor < keep) {
        descriptors.pop_front();
        first_descriptor++;
    }
}

static void clear_model() {
    descriptors.clear();
    first_descriptor = accepted_count;
    dispatched_count = accepted_count;
    expected_hits.clear();
    expected_probes.clear();
    for (auto &bank : banks) {
        bank.clear();
    }
    completions.clear();
    for (auto &fifo : slice_fifo) {
        fifo.clear();
    }
    slice_input.clear();
    dispatched_now.clear();
    probe_outstanding = false;
    probe_credit_clear = -1;
    offer_valid = false;
}

// one clock cycle; the bench's inputs for it are already set
static void cycle(const Mix &mix, long index, bool offering) {
    top->clk = 0;
    top->eval();

    bool ready = report_ready_for(mix, index);
    top->report_ready = ready;
    if (offering && !offer_valid && chance(mix.valid_rate)) {
        new_offer(mix);
    }
    top->desc_valid = offer_valid;
    top->desc_data = offer_data;
    uint64_t demand = 0;
    for (int k = 0; k < BANK_COUNT; k++) {
        int reported = demand_pattern == 0 ? 31 : (int)(random_bits(8) % 17);
        demand |= (uint64_t)reported << (5 * k);
    }
    top->write_demand = demand;
    top->eval();

    long edge = edge_count + 1;
    if (!ready) {
        last_ready_low = edge;
    }
    sample_dispatch(edge_count);

    Release predicted = release_model(edge_count);
    bool release_taken = top->release_valid && top->release_ready;
    uint64_t release_high = get_field(top->release_event, 64, 32);
    uint64_t release_low = get_field(top->release_event, 0, 64);
    bool release_probe = release_high & 1;
    if (predicted.offer) {
        const Descriptor &d = descriptor_at(predicted.descriptor);
        CHECK(top->release_valid && !release_probe && (release_high >> 16) == d.sequence
              && ((release_low >> 61) & 1) == (uint64_t)predicted.lane,
              "release of sequence %u lane %d expected, got valid %d sequence %llu", d.sequence, predicted.lane,
              top->release_valid, (unsigned long long)(release_high >> 16));
    } else {
        CHECK(!top->release_valid || release_probe, "hit event released out of turn");
    }
    release_advance(predicted, top->release_ready);
    (void)release_taken;
    room_for_probe = top->report_room >= 16;
    if (top->probe_event_sent) {
        probe_credit_clear = edge;
    }

    bool take_descriptor = top->desc_valid && top->desc_ready;
    bool take_report = top->report_valid && top->report_ready;
    uint64_t report_low = get_field(top->report_data, 0, 64);
    uint64_t report_high = get_field(top->report_data, 64, 32);
    if (offer_valid && !top->desc_ready) {
        refused_cycles++;
    }
    CHECK(top->queue_used <= 256, "queue_used %u", top->queue_used);

    // edge
    top->clk = 1;
    top->eval();
    edge_count = edge;

    if (take_descriptor) {
        accept_offer(mix, edge);
    }
    if (take_report) {
        check_report(edge, report_low, report_high);
    }
    if (probe_credit_clear == edge) {
        top->probe_credit = 0;
        probe_outstanding = false;
    }

    slice_step(mix, edge);
    retire_descriptors();
}

static void reset_engine(const Mix &mix, int length) {
    top->rst_n = 0;
    top->core_ready = 0;
    top->clk = 0;
    top->eval();
    CHECK(!top->desc_ready, "desc_ready high in reset");
    CHECK(!top->report_valid, "report_valid high in reset");
    for (int i = 0; i < length; i++) {
        top->desc_valid = 1;
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        CHECK(!top->desc_ready && !top->report_valid, "port active in reset");
        edge_count++;
    }
    clear_model();
    expected_range_errors = 0;
    top->probe_credit = 0;
    top->done_valid = 0;
    top->event_valid = 0;
    top->bubble_req = 0;
    top->desc_valid = 0;
    top->rst_n = 1;
    last_sequence_seen = 0;
    accepted_count = 0;
    first_descriptor = 0;
    dispatched_count = 0;
    model_head = 0;
    model_skip = 2;
    for (long &bubble : last_bubble) {
        bubble = -100;
    }
    for (long &bubble : last_side) {
        bubble = -100;
    }
    clear_admission();

    // initialization, then the first descriptor in the first cycle that takes one
    Mix idle = mix;
    idle.probe_rate = 0;
    for (int i = 0; i < CORE_READY_DELAY; i++) {
        top->report_ready = 1;
        top->desc_valid = 1;
        top->clk = 0;
        top->eval();
        CHECK(!top->desc_ready, "desc_ready high before core_ready");
        CHECK(!top->report_valid, "report_valid high during initialization");
        top->clk = 1;
        top->eval();
        edge_count++;
    }
    CHECK(top->queue_used == 0 && top->report_room == 256 && top->range_errors == 0 && top->next_sequence == 0,
          "state after reset: queue_used %u report_room %u range_errors %u next_sequence %u",
          top->queue_used, top->report_room, top->range_errors, top->next_sequence);
    top->desc_valid = 0;
    top->core_ready = 1;
    seen_before = top->demand_seen;
}

static void run_phase(const Mix &mix) {
    long before_hits = hits_out;
    long before_accepted = accepted_count;
    phase_wait = 0;
    phase_latency = 0;
    phase_over_twelve = 0;
    phase_over_bound = 0;
    for (long i = 0; i < mix.cycles; i++) {
        cycle(mix, i, true);
    }
    Mix drain = mix;
    drain.ready_pattern = 0;
    drain.probe_rate = 0;
    drain.bubble_rate = 0;
    for (long i = 0; i < 2000; i++) {
        cycle(drain, i, false);
    }
    CHECK(expected_hits.empty(), "%zu hit events never came", expected_hits.size());
    CHECK(top->range_errors == expected_range_errors, "range_errors %u, expected %llu", top->range_errors,
          (unsigned long long)expected_range_errors);
    CHECK(expected_probes.empty(), "%zu inactivity events never came", expected_probes.size());
    std::printf("%-32s %6ld %6ld %7.1f %5ld %8ld %6ld %6ld\n", mix.name.c_str(),
                accepted_count - before_accepted, hits_out - before_hits,
                1000.0 * (accepted_count - before_accepted) / (double)mix.cycles, phase_wait,
                phase_latency, phase_over_twelve, phase_over_bound);
    largest_latency = std::max(largest_latency, phase_latency);
    over_twelve += phase_over_twelve;
    over_bound += phase_over_bound;
    if (mix.check_waits) {
        CHECK(phase_over_bound == 0, "%ld events above %d edges", phase_over_bound, FIXED_LATENCY + WAIT_LIMIT);
    }
}

static void throughput_phase() {
    Mix mix = {"uniform, sustained", 0, 1.0, 1.0, 0.02, 0.0, 0.0, 0.0, 0, 0, true};
    for (int i = 0; i < 200; i++) {
        cycle(mix, i, true);
    }
    long window = 20000;
    long start = accepted_count;
    for (long i = 0; i < window; i++) {
        cycle(mix, i, true);
    }
    double rate = 1000.0 * (accepted_count - start) / (double)window;
    std::printf("uniform mix, sustained window       %.2f descriptors per kcycle over %ld cycles\n", rate, window);
    CHECK(rate >= 999.0, "throughput %.2f per kcycle", rate);
    for (long i = 0; i < 2000; i++) {
        cycle(mix, i, false);
    }
    CHECK(expected_hits.empty(), "hit events missing after the throughput window");
}

static void range_error_phase() {
    // saturation and the write that sets the value
    top->range_errors_write = 1;
    top->range_errors_value = 0xfffffffeu;
    Mix mix = {"out-of-range references", 3000, 0.8, 0.9, 0.2, 0.0, 0.0, 0.5, 0, 0, false};
    cycle(mix, 0, false);
    top->range_errors_write = 0;
    cycle(mix, 0, false);
    CHECK(top->range_errors == 0xfffffffeu, "range_errors write gave %x", top->range_errors);
    expected_range_errors = 0xfffffffeu;

    run_phase(mix);
    CHECK(top->range_errors == 0xffffffffu, "range_errors did not saturate: %x", top->range_errors);

    top->range_errors_write = 1;
    top->range_errors_value = 0;
    cycle(mix, 0, false);
    top->range_errors_write = 0;
    cycle(mix, 0, false);
    CHECK(top->range_errors == 0, "range_errors clear gave %x", top->range_errors);
    expected_range_errors = 0;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *seed = Verilated::commandArgsPlusMatch("seed=");
    if (seed && *seed) {
        generator.seed(std::strtoull(seed + 6, nullptr, 10));
    }
    top = new Vdatapath_harness;
    top->scan_en = 0;
    top->scan_mode = 0;
    top->range_errors_write = 0;

    std::vector<Mix> mixes = {
        {"uniform, few events", 20000, 1.0, 0.95, 0.05, 0.0, 0.0, 0.0, 0, 0, true},
        {"uniform, events, bubbles, probes", 20000, 0.9, 0.9, 0.4, 0.3, 0.02, 0.03, 0, 0, true},
        {"both references on one bank", 8000, 1.0, 1.0, 0.2, 0.3, 0.0, 0.0, 0, 1, true},
        {"one rule", 8000, 1.0, 1.0, 0.2, 0.0, 0.0, 0.0, 0, 2, true},
        {"two rules of one bank", 8000, 1.0, 1.0, 0.2, 0.0, 0.0, 0.0, 0, 3, true},
        {"two banks of one slice", 8000, 1.0, 1.0, 0.3, 0.5, 0.0, 0.0, 0, 5, false},
        {"one slice, every event", 8000, 1.0, 1.0, 1.0, 0.2, 0.0, 0.0, 0, 4, false},
        {"report_ready random", 20000, 0.9, 0.9, 0.5, 0.2, 0.02, 0.05, 1, 0, false},
        {"report_ready low for long", 20000, 1.0, 1.0, 0.6, 0.2, 0.05, 0.0, 2, 0, false},
        {"report_ready single pulses", 10000, 1.0, 1.0, 0.8, 0.0, 0.05, 0.0, 3, 0, false},
        {"queue drains as events arrive", 20000, 1.0, 1.0, 0.7, 0.1, 0.02, 0.0, 4, 0, false},
        {"four rules a bank, bubbles", 20000, 1.0, 0.9, 0.2, 0.3, 0.0, 0.0, 0, 6, true},
        {"four rules, both on one bank", 20000, 1.0, 0.9, 0.2, 0.3, 0.0, 0.0, 0, 7, true},
    };

    std::printf("%-32s %6s %6s %7s %5s %8s %6s %6s\n", "phase", "descr", "events", "per kc", "wait",
                "latency", ">12", ">13");
    Mix base = mixes[0];
    reset_engine(base, 5);
    throughput_phase();
    for (const Mix &mix : mixes) {
        run_phase(mix);
    }
    range_error_phase();

    // A reported write demand of 0 to 16, so that W often takes the second bound. It
    // comes from no write buffer, so waits and latency are not judged here.
    demand_pattern = 1;
    for (int number : {1, 2, 4, 11, 12}) {
        Mix mix = mixes[number];
        mix.name += ", reported demand";
        mix.check_waits = false;
        run_phase(mix);
    }
    demand_pattern = 0;

    // core reset in mid-traffic, at several phases
    for (int trial = 0; trial < 6; trial++) {
        Mix mix = mixes[trial % 2 ? 7 : 1];
        long stop = 50 + (long)random_bits(10);
        for (long i = 0; i < stop; i++) {
            cycle(mix, i, true);
        }
        top->rst_n = 0;
        top->clk = 0;
        top->eval();
        CHECK(!top->desc_ready && !top->report_valid, "ports active right after rst_n fell");
        reset_engine(mix, 4 + trial);
        run_phase(mix);
    }

    std::printf("largest wait (skid + bank queue)    %ld cycles\n", largest_wait);
    std::printf("largest latency, report_ready high  %ld edges (%ld events above 12, %ld above %d)\n",
                largest_latency, over_twelve, over_bound, FIXED_LATENCY + WAIT_LIMIT);
    std::printf("events out                          %ld hit, %ld inactivity\n", hits_out, probes_out);
    if (failures) {
        std::printf("FAIL: %d errors\n", failures);
        return 1;
    }
    std::printf("PASS\n");
    delete top;
    return 0;
}
