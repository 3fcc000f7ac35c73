`timescale 1ns/1ps

module slice_tb;

    parameter int BANKS = 4;

    localparam int RULES = BANKS * 256;
    localparam longint TOTAL_MAX = (64'd1 << 48) - 1;
    localparam longint UPLINK_MAX = (64'd1 << 39) - 1;
    localparam longint PACKET_MAX = (64'd1 << 28) - 1;

    // pipeline offsets in clock edges, seen from the testbench's sampling
    localparam int TICK_DELAY = 5;
    localparam int PASS_DELAY = 3;

    bit clk = 0;
    always #0.5 clk = ~clk;

    logic               rst_n;
    logic [8:0]         tick_count;
    logic [1:0]         req_valid;
    logic [5:0]         req_bank;
    logic [15:0]        req_index;
    logic [7:0]         req_tag;
    logic [15:0]        req_length;
    logic               req_uplink;
    logic [BANKS-1:0]   bubble;
    logic [BANKS-1:0]   drain_bubble;
    logic [BANKS-1:0]   bubble_req;
    logic [5*BANKS-1:0] write_demand;
    logic [BANKS-1:0]   done_valid;
    logic [4*BANKS-1:0] done_tag;
    logic [BANKS-1:0]   done_lane;
    logic [BANKS-1:0]   done_event;
    logic               event_valid;
    logic [75:0]        event_data;
    logic               probe_valid;
    logic [2:0]         probe_bank;
    logic [7:0]         probe_index;
    logic               probe_done;
    logic               probe_event;
    logic               probe_rearm;
    logic [8:0]         probe_rearm_tick;
    logic               cfg_in_valid;
    logic [31:0]        cfg_in_data;
    logic               cfg_out_valid;
    logic [31:0]        cfg_out_data;
    logic [11:0]        scan_out;

    qee_slice #(
        .BANKS (BANKS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (12'd0),
        .scan_out         (scan_out),
        .tick_count       (tick_count),
        .req_valid        (req_valid),
        .req_bank         (req_bank),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .req_length       (req_length),
        .req_uplink       (req_uplink),
        .bubble           (bubble),
        .drain_bubble     (drain_bubble),
        .bubble_req       (bubble_req),
        .write_demand     (write_demand),
        .done_valid       (done_valid),
        .done_tag         (done_tag),
        .done_lane        (done_lane),
        .done_event       (done_event),
        .event_valid      (event_valid),
        .event_data       (event_data),
        .probe_valid      (probe_valid),
        .probe_bank       (probe_bank),
        .probe_index      (probe_index),
        .probe_done       (probe_done),
        .probe_event      (probe_event),
        .probe_rearm      (probe_rearm),
        .probe_rearm_tick (probe_rearm_tick),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_data      (cfg_in_data),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_data     (cfg_out_data)
    );

    // internal state watched for design errors
    logic [BANKS-1:0] issue_hold;
    logic [BANKS-1:0] config_done;
    logic [BANKS-1:0] buffer_overflow;
    logic [BANKS-1:0] queue_overflow;
    int               queue_count [BANKS];
    int               buffer_used [BANKS];
    logic [15:0]      buffer_valid [BANKS];
    logic [15:0]      drain_choice [BANKS];
    logic [127:0]     buffer_rules [BANKS];
    logic [3:0]       stage_active [BANKS];
    logic [31:0]      stage_rules [BANKS];

    for (genvar g = 0; g < BANKS; g++) begin : watch
        assign issue_hold[g] = dut.bank_loop[g].u_bank.issue_hold;
        assign config_done[g] = dut.bank_loop[g].u_bank.config_done;
        assign buffer_overflow[g] = dut.bank_loop[g].u_bank.u_buffer.write
                                  & ~dut.bank_loop[g].u_bank.u_buffer.merge
                                  & ~(|dut.bank_loop[g].u_bank.u_buffer.free);
        assign queue_overflow[g] = (int'(dut.bank_loop[g].u_bank.u_queue.count)
                                  + int'(dut.bank_loop[g].u_bank.u_queue.push_count)
                                  - int'(dut.bank_loop[g].u_bank.u_queue.pop)) > 8;
        assign queue_count[g] = int'(dut.bank_loop[g].u_bank.u_queue.count);
        assign buffer_used[g] = int'(dut.bank_loop[g].u_bank.u_buffer.used);
        assign buffer_valid[g] = dut.bank_loop[g].u_bank.u_buffer.valid;
        assign drain_choice[g] = dut.bank_loop[g].u_bank.u_buffer.drain_select;
        assign buffer_rules[g] = dut.bank_loop[g].u_bank.u_buffer.rules;
        assign stage_active[g] = {dut.bank_loop[g].u_bank.final_write_back, dut.bank_loop[g].u_bank.sum_counter,
                                  dut.bank_loop[g].u_bank.access_counter, dut.bank_loop[g].u_bank.issue_counter};
        assign stage_rules[g] = {dut.bank_loop[g].u_bank.final_rule, dut.bank_loop[g].u_bank.sum_rule,
                                 dut.bank_loop[g].u_bank.access_rule, dut.bank_loop[g].u_bank.issue_rule};
    end

    wire [4:0] fifo_used = 5'($countones(dut.u_events.valid));
    wire       fifo_overwrite = (dut.u_events.write & dut.u_events.valid) != 0;
    wire       fifo_short = $countones(dut.u_events.write) != $countones(dut.u_events.held_hit);
    logic [15:0] fifo_written = '0;

    // reference model of the rule records
    longint m_total  [RULES];
    longint m_uplink [RULES];
    longint m_packets[RULES];
    int     m_tick   [RULES];
    bit     m_threshold_reported [RULES];
    bit     m_quota_reported     [RULES];
    bit     m_inactive_reported  [RULES];
    bit     m_armed  [RULES];
    logic [127:0] m_limit [RULES];

    function automatic logic [127:0] counter_word(int r);
        logic [127:0] w;
        w[47:0] = m_total[r][47:0];
        w[86:48] = m_uplink[r][38:0];
        w[114:87] = m_packets[r][27:0];
        w[123:115] = m_tick[r][8:0];
        w[124] = m_threshold_reported[r];
        w[125] = m_quota_reported[r];
        w[126] = m_inactive_reported[r];
        w[127] = m_armed[r];
        return w;
    endfunction

    function automatic logic [127:0] limit_word(longint threshold, longint quota, int idle_ticks,
                                                 bit threshold_on, bit quota_on, bit idle_on);
        logic [127:0] w;
        w = '0;
        w[47:0] = threshold[47:0];
        w[95:48] = quota[47:0];
        w[103:96] = idle_ticks[7:0];
        w[104] = threshold_on;
        w[105] = quota_on;
        w[106] = idle_on;
        w[127:107] = 21'h15a5a5;
        return w;
    endfunction

    function automatic logic [75:0] event_word(int r, logic [2:0] kind, int tag, int lane, int t);
        logic [75:0] w;
        w[47:0] = m_total[r][47:0];
        w[56:48] = t[8:0];
        w[57] = lane[0];
        w[61:58] = tag[3:0];
        w[69:62] = r[7:0];
        w[72:70] = r[10:8];
        w[75:73] = kind;
        return w;
    endfunction

    function automatic logic [2:0] model_hit(int r, int length, bit up, int t);
        logic [127:0] lim;
        bit raise_threshold;
        bit raise_quota;
        lim = m_limit[r];
        m_total[r] = m_total[r] + length;
        if (m_total[r] > TOTAL_MAX) m_total[r] = TOTAL_MAX;
        if (up) m_uplink[r] = m_uplink[r] + length;
        if (m_uplink[r] > UPLINK_MAX) m_uplink[r] = UPLINK_MAX;
        if (m_packets[r] < PACKET_MAX) m_packets[r] = m_packets[r] + 1;
        m_tick[r] = t;
        m_inactive_reported[r] = 0;
        raise_threshold = lim[104] && !m_threshold_reported[r] && m_total[r] >= longint'(lim[47:0]);
        raise_quota = lim[105] && !m_quota_reported[r] && m_total[r] >= longint'(lim[95:48]);
        if (raise_threshold) m_threshold_reported[r] = 1;
        if (raise_quota) m_quota_reported[r] = 1;
        return {1'b0, raise_quota, raise_threshold};
    endfunction

    // returns {event, rearm, rearm tick}
    function automatic logic [10:0] model_probe(int r, int t);
        logic [127:0] lim;
        int idle_ticks;
        int age;
        bit raise;
        lim = m_limit[r];
        idle_ticks = int'(lim[103:96]);
        if (!lim[106]) begin
            m_armed[r] = 0;
            return 11'd0;
        end
        m_armed[r] = 1;
        age = (t - m_tick[r]) & 511;
        if (age >= idle_ticks) begin
            raise = !m_inactive_reported[r];
            m_inactive_reported[r] = 1;
            return {raise, 1'b1, 9'((t + idle_ticks) & 511)};
        end
        return {1'b0, 1'b1, 9'((m_tick[r] + idle_ticks) & 511)};
    endfunction

    function automatic void model_reset();
        for (int r = 0; r < RULES; r++) begin
            m_total[r] = 0;
            m_uplink[r] = 0;
            m_packets[r] = 0;
            m_tick[r] = 0;
            m_threshold_reported[r] = 0;
            m_quota_reported[r] = 0;
            m_inactive_reported[r] = 0;
            m_armed[r] = 0;
            m_limit[r] = '0;
        end
    endfunction

    // work queues filled by the test sequence
    typedef struct {
        bit enable0;
        int rule0;
        bit enable1;
        int rule1;
        int length;
        bit up;
    } descriptor_t;

    typedef struct {
        int tag;
        int lane;
        int rule;
        int length;
        bit up;
        longint sent;
        longint age;
    } request_t;

    // an event waiting at the slice, with its descriptor order (lane last);
    // inactivity events come after every hit event
    typedef struct {
        logic [75:0] word;
        longint age;
    } waiting_t;

    localparam longint PROBE_AGE = 64'h7fff_ffff_ffff_ffff;

    typedef struct {
        logic [31:0] beat [5];
        longint due;
    } frame_t;

    typedef struct {
        int bank;
        int index;
    } probe_t;

    descriptor_t descriptors[$];
    request_t    bank_requests [BANKS][64];
    int          request_head [BANKS];
    int          request_count [BANKS];
    waiting_t    expected_events[$];
    frame_t      frames_to_send[$];
    frame_t      expected_frames[$];
    probe_t      probes_to_send[$];

    // settings of the emulated top
    int  bubble_spacing = 2;
    bit  over_admit = 0;
    int  side_spacing = 7;
    int  tick_now = 0;

    // results
    int     errors = 0;
    int     test_errors = 0;
    int     tests_passed = 0;
    int     tests_failed = 0;
    longint cycle = 0;
    longint popped = 0;
    longint refused = 0;
    longint bubbles_sent = 0;
    longint design_errors = 0;
    longint holds_seen = 0;
    int     max_queue = 0;
    int     max_buffer = 0;
    int     max_fifo = 0;
    int     max_wait = 0;
    int     min_wait = 1000;
    int     tick_history [64];

    task automatic fail(string message);
        if (test_errors < 10) $display("%0d: error: %s", cycle, message);
        errors++;
        test_errors++;
    endtask

    // admission state, as in the dispatcher
    localparam ENTRIES = 16;
    localparam DRAIN_FROM = 9;
    localparam SIDE_ROOM = ENTRIES - 7;
    int     depth [BANKS];
    int     demand [BANKS];
    bit     filled [BANKS][3];
    bit     last_hit [BANKS];
    int     last_rule [BANKS];
    bit     older_hit [BANKS];
    int     older_rule [BANKS];
    longint last_bubble [BANKS];
    longint last_side [BANKS];
    bit     bubble_seen [BANKS];
    longint drains_sent = 0;
    int     outstanding = 0;
    int     place_limit = 12;
    int     tag_busy [16];
    int     sequence_number = 0;

    // chain master and probe sender state
    int     send_beat = 0;
    bit     access_outstanding = 0;
    logic [31:0] access_header;
    logic [127:0] access_data;
    bit     probe_outstanding = 0;
    bit     probe_event_waiting = 0;
    probe_t probe_current;
    logic [31:0] out_beats [5];
    int     out_count = 0;
    longint out_first = 0;
    logic [BANKS-1:0] config_done_seen = '0;

    task automatic push_request(int b, request_t q);
        bank_requests[b][(request_head[b] + request_count[b]) % 64] = q;
        request_count[b]++;
    endtask

    task automatic dispatch();
        descriptor_t d;
        bit fits;
        int adds [BANKS];
        int refs;
        logic [1:0] valid;
        logic [5:0] banks;
        logic [15:0] indexes;
        logic [BANKS-1:0] bubbles;
        logic [BANKS-1:0] drains;
        bit head_present;

        valid = 2'b00;
        banks = '0;
        indexes = '0;
        bubbles = '0;
        drains = '0;
        head_present = descriptors.size() != 0;
        for (int b = 0; b < BANKS; b++) adds[b] = 0;

        if (descriptors.size() != 0) begin
            d = descriptors[0];
            refs = int'(d.enable0) + int'(d.enable1);
            fits = tag_busy[sequence_number % 16] == 0 && outstanding + refs <= place_limit;
            if (d.enable0 && depth[d.rule0 / 256] > 2) fits = 0;
            if (d.enable1 && depth[d.rule1 / 256] > 2) fits = 0;
            if (!over_admit && d.enable0 && demand[d.rule0 / 256] + 1 + int'(d.enable1 && d.rule1 / 256 == d.rule0 / 256) > ENTRIES) fits = 0;
            if (!over_admit && d.enable1 && demand[d.rule1 / 256] + 1 + int'(d.enable0 && d.rule1 / 256 == d.rule0 / 256) > ENTRIES) fits = 0;
            if (fits) begin
                request_t q;
                void'(descriptors.pop_front());
                if (d.enable0) begin
                    valid[0] = 1;
                    banks[2:0] = 3'(d.rule0 / 256);
                    indexes[7:0] = 8'(d.rule0 % 256);
                    adds[d.rule0 / 256]++;
                    q = '{sequence_number % 16, 0, d.rule0, d.length, d.up, cycle, 2 * longint'(sequence_number)};
                    push_request(d.rule0 / 256, q);
                end
                if (d.enable1) begin
                    valid[1] = 1;
                    banks[5:3] = 3'(d.rule1 / 256);
                    indexes[15:8] = 8'(d.rule1 % 256);
                    adds[d.rule1 / 256]++;
                    q = '{sequence_number % 16, 1, d.rule1, d.length, d.up, cycle, 2 * longint'(sequence_number) + 1};
                    push_request(d.rule1 / 256, q);
                end
                tag_busy[sequence_number % 16] = refs;
                outstanding += refs;
                req_tag <= {4'(sequence_number), 4'(sequence_number)};
                req_length <= 16'(d.length);
                req_uplink <= d.up;
                sequence_number++;
                popped++;
            end else begin
                refused++;
            end
        end

        // bubbles, write demand and the last three slots of each bank, as in the dispatcher
        for (int b = 0; b < BANKS; b++) begin
            int  lanes;
            int  start;
            int  lane_rule [2];
            bit  twice;
            bit  side;
            bit  drain_grant;
            lanes = 0;
            start = demand[b];
            if (valid[0] && banks[2:0] == 3'(b)) begin
                lane_rule[lanes] = indexes[7:0];
                lanes++;
            end
            if (valid[1] && banks[5:3] == 3'(b)) begin
                lane_rule[lanes] = indexes[15:8];
                lanes++;
            end
            twice = head_present && d.enable0 && d.enable1 && d.rule0 / 256 == b && d.rule1 / 256 == b;
            side = bubble_seen[b] && depth[b] <= 2 && !(depth[b] == 2 && twice) && (start <= SIDE_ROOM || over_admit)
                && cycle - last_bubble[b] >= bubble_spacing && cycle - last_side[b] >= side_spacing;
            drain_grant = !side && start >= DRAIN_FROM && (depth[b] != 0 || lanes != 0)
                && (depth[b] > 0 ? depth[b] - 1 : 0) + lanes <= 1 && cycle - last_bubble[b] >= bubble_spacing;
            if (depth[b] == 0 && lanes == 0 && !side && !drain_grant) place(b, start, 0, 0, 0);
            for (int l = 0; l < lanes; l++) place(b, start, 1, 1, lane_rule[l]);
            if (side || drain_grant) begin
                place(b, start, side, 0, 0);
                adds[b]++;
                last_bubble[b] = cycle;
                if (side) begin
                    bubbles[b] = 1;
                    last_side[b] = cycle;
                    bubbles_sent++;
                end else begin
                    drains[b] = 1;
                    drains_sent++;
                end
            end
            if (demand[b] > ENTRIES && !over_admit) fail($sformatf("bank %0d: write demand %0d", b, demand[b]));
        end

        for (int b = 0; b < BANKS; b++) begin
            depth[b] = (depth[b] > 0 ? depth[b] - 1 : 0) + adds[b];
            bubble_seen[b] = bubble_req[b];
        end

        req_valid <= valid;
        req_bank <= banks;
        req_index <= indexes;
        bubble <= bubbles;
        drain_bubble <= drains;
    endtask

    // one issue slot: a slot without a macro read drains a buffered word
    task automatic place(int b, int start, bit is_filled, bit is_hit, int rule);
        int  in_flight;
        bit  forwarded;
        in_flight = int'(filled[b][0]) + int'(filled[b][1]) + int'(filled[b][2]);
        forwarded = is_hit && ((last_hit[b] && last_rule[b] == rule) || (older_hit[b] && older_rule[b] == rule));
        if ((!is_filled || forwarded) && start > in_flight) demand[b]--;
        if (is_filled) demand[b]++;
        filled[b][2] = filled[b][1];
        filled[b][1] = filled[b][0];
        filled[b][0] = is_filled;
        older_hit[b] = last_hit[b];
        older_rule[b] = last_rule[b];
        last_hit[b] = is_hit;
        last_rule[b] = rule;
    endtask

    task automatic send_chain();
        cfg_in_valid <= 0;
        cfg_in_data <= '0;
        if (frames_to_send.size() == 0) return;
        if (send_beat == 0) begin
            logic [31:0] header;
            header = frames_to_send[0].beat[0];
            if (!header[31] && header[27:26] == 2'd0) begin
                if (access_outstanding) return;
                access_outstanding = 1;
                access_header = header;
                access_data = {frames_to_send[0].beat[4], frames_to_send[0].beat[3],
                               frames_to_send[0].beat[2], frames_to_send[0].beat[1]};
            end else begin
                frame_t f;
                f = frames_to_send[0];
                if (!header[31]) f.beat[0][27:26] = header[27:26] - 2'd1;
                f.due = cycle + PASS_DELAY;
                expected_frames.push_back(f);
            end
        end
        cfg_in_valid <= 1;
        cfg_in_data <= frames_to_send[0].beat[send_beat];
        send_beat++;
        if (send_beat == 5) begin
            logic [31:0] header;
            header = frames_to_send[0].beat[0];
            send_beat = 0;
            void'(frames_to_send.pop_front());
            // refused access: no bank is touched
            if (!header[31] && header[27:26] == 2'd0 && (header[30] || int'(header[25:23]) >= BANKS)) begin
                frame_t f;
                f.beat[0] = {1'b1, header[30:15], 3'd2, 12'd0};
                for (int k = 1; k < 5; k++) f.beat[k] = '0;
                f.due = 0;
                expected_frames.push_back(f);
            end
        end
    endtask

    task automatic send_probe();
        probe_valid <= 0;
        // as the wheel, the next probe waits until the inactivity event of the last one has left
        if (probe_outstanding || probe_event_waiting || probes_to_send.size() == 0) return;
        probe_current = probes_to_send.pop_front();
        probe_outstanding = 1;
        probe_valid <= 1;
        probe_bank <= 3'(probe_current.bank);
        probe_index <= 8'(probe_current.index);
    endtask

    // model update for an access seen in the compare cycle
    task automatic serve_access(int bank, int t);
        logic [127:0] data;
        logic [2:0] status;
        logic arm;
        logic [8:0] arm_tick;
        int r;
        frame_t f;
        r = bank * 256 + int'(access_header[22:15]);
        status = 0;
        arm = 0;
        arm_tick = 0;
        case (access_header[30:28])
            3'd0: data = counter_word(r);
            3'd1: begin
                data = counter_word(r);
                m_total[r] = 0;
                m_uplink[r] = 0;
                m_packets[r] = 0;
                m_threshold_reported[r] = 0;
                m_quota_reported[r] = 0;
            end
            3'd2: data = m_limit[r];
            default: begin
                data = '0;
                m_limit[r] = access_data;
                if (access_data[106] && !m_armed[r]) begin
                    arm = 1;
                    arm_tick = 9'((t + int'(access_data[103:96])) & 511);
                    m_armed[r] = 1;
                end
            end
        endcase
        if (int'(access_header[25:23]) != bank) fail("access served by the wrong bank");
        f.beat[0] = {1'b1, access_header[30:15], status, arm, arm_tick, 2'b00};
        f.beat[1] = data[31:0];
        f.beat[2] = data[63:32];
        f.beat[3] = data[95:64];
        f.beat[4] = data[127:96];
        f.due = 0;
        expected_frames.push_back(f);
    endtask

    // The drain takes the lowest entry whose rule is not in I, A, S or C, else
    // the lowest entry in use.
    longint drain_errors = 0;

    function automatic logic [15:0] expected_drain(int b);
        logic [15:0] quiet;
        logic [15:0] candidates;
        quiet = buffer_valid[b];
        for (int k = 0; k < 16; k++)
            for (int s = 0; s < 4; s++)
                if (stage_active[b][s] && buffer_rules[b][k*8 +: 8] == stage_rules[b][s*8 +: 8]) quiet[k] = 0;
        candidates = quiet != 0 ? quiet : buffer_valid[b];
        return candidates & (~candidates + 16'd1);
    endfunction

    task automatic check_outputs();
        int t;
        bit probe_seen;
        t = tick_history[(cycle - TICK_DELAY) % 64];
        probe_seen = 0;

        for (int b = 0; b < BANKS; b++) begin
            if (done_valid[b]) begin
                request_t q;
                logic [2:0] kind;
                int wait_cycles;
                if (request_count[b] == 0) begin
                    fail($sformatf("bank %0d: completion without a request", b));
                    continue;
                end
                q = bank_requests[b][request_head[b]];
                request_head[b] = (request_head[b] + 1) % 64;
                request_count[b]--;
                if (done_tag[4*b +: 4] != 4'(q.tag) || done_lane[b] != q.lane[0])
                    fail($sformatf("bank %0d: completion tag %0d lane %0d, expected %0d %0d",
                                   b, done_tag[4*b +: 4], done_lane[b], q.tag, q.lane));
                wait_cycles = int'(cycle - q.sent);
                if (wait_cycles > max_wait) max_wait = wait_cycles;
                if (wait_cycles < min_wait) min_wait = wait_cycles;
                kind = model_hit(q.rule, q.length, q.up, t);
                if (done_event[b] != (kind != 0))
                    fail($sformatf("bank %0d rule %0d: event flag %0d, expected kind %b", b, q.rule, done_event[b], kind));
                if (kind != 0) expected_events.push_back('{event_word(q.rule, kind, q.tag, q.lane, t), q.age});
                tag_busy[q.tag]--;
                if (kind == 0) outstanding--;
            end
            if (probe_done && probe_outstanding && probe_current.bank == b) begin
                logic [10:0] result;
                int r;
                r = b * 256 + probe_current.index;
                result = model_probe(r, t);
                if (probe_event != result[10] || probe_rearm != result[9] || (result[9] && probe_rearm_tick != result[8:0]))
                    fail($sformatf("probe of rule %0d at tick %0d: got %b %b %0d, expected %b %b %0d", r, t,
                                   probe_event, probe_rearm, probe_rearm_tick, result[10], result[9], result[8:0]));
                if (result[10]) begin
                    expected_events.push_back('{event_word(r, 3'b100, 0, 0, t), PROBE_AGE});
                    probe_event_waiting = 1;
                end
                probe_outstanding = 0;
                probe_seen = 1;
            end
            if (config_done_seen[b]) begin
                if (!access_outstanding) fail("access served that was not sent");
                serve_access(b, t);
            end
        end
        if (probe_done && !probe_seen) fail("probe result without a probe");

        config_done_seen = config_done;

        // The lane sends in every cycle in which an event waits, the oldest hit
        // event first, by descriptor and lane, and an inactivity event only
        // when no hit event waits. An event may leave in its compare cycle.
        if (!event_valid && expected_events.size() != 0) fail("event lane idle while an event waits");

        if (event_valid) begin
            if (expected_events.size() == 0) begin
                fail($sformatf("unexpected event %h", event_data));
            end else begin
                int oldest;
                oldest = 0;
                foreach (expected_events[position])
                    if (expected_events[position].age < expected_events[oldest].age) oldest = position;
                if (expected_events[oldest].word != event_data)
                    fail($sformatf("event %h, expected %h", event_data, expected_events[oldest].word));
                expected_events.delete(oldest);
            end
            if (!event_data[75]) outstanding--;
            else probe_event_waiting = 0;
        end

        // configuration chain output
        if (cfg_out_valid) begin
            if (out_count == 0) out_first = cycle;
            out_beats[out_count] = cfg_out_data;
            out_count++;
            if (out_count == 5) begin
                out_count = 0;
                if (expected_frames.size() == 0) begin
                    fail($sformatf("unexpected frame %h", out_beats[0]));
                end else begin
                    frame_t f;
                    f = expected_frames.pop_front();
                    for (int k = 0; k < 5; k++)
                        if (f.beat[k] != out_beats[k]) fail($sformatf("frame beat %0d: %h, expected %h", k, out_beats[k], f.beat[k]));
                    if (f.due != 0 && f.due != out_first) fail($sformatf("passed frame at %0d, expected %0d", out_first, f.due));
                    if (f.due == 0) access_outstanding = 0;
                end
            end
        end else if (out_count != 0) begin
            fail("chain frame cut short");
            out_count = 0;
        end

        // design errors and fill levels
        for (int b = 0; b < BANKS; b++) begin
            if (issue_hold[b] && over_admit) holds_seen++;
            if ((issue_hold[b] && !over_admit) || buffer_overflow[b] || queue_overflow[b]) begin
                design_errors++;
                if (design_errors < 5)
                    fail($sformatf("bank %0d: design error (hold %0d, buffer overflow %0d, queue overflow %0d)",
                                   b, issue_hold[b], buffer_overflow[b], queue_overflow[b]));
                else
                    test_errors++;
            end
            if (drain_choice[b] != expected_drain(b)) begin
                drain_errors++;
                if (drain_errors < 5)
                    fail($sformatf("bank %0d: drain choice %h, expected %h", b, drain_choice[b], expected_drain(b)));
                else
                    test_errors++;
            end
            if (queue_count[b] > max_queue) max_queue = queue_count[b];
            if (buffer_used[b] > max_buffer) max_buffer = buffer_used[b];
        end
        if (int'(fifo_used) > max_fifo) max_fifo = int'(fifo_used);
        fifo_written |= dut.u_events.write;
        if (fifo_overwrite) fail("event queue places overwritten");
        if (fifo_short) fail("held event without a free entry");
        if (scan_out != 0) fail("scan_out not low");
    endtask

    bit running = 0;

    always @(posedge clk) begin
        cycle++;
        if (cycle > 2000000) $fatal(1, "testbench did not finish");
        tick_count <= 9'(tick_now);
        tick_history[cycle % 64] = tick_now;
        if (running) begin
            check_outputs();
            dispatch();
            send_chain();
            send_probe();
        end
    end

    // test sequence helpers, run on the falling edge
    task automatic step(int n = 1);
        repeat (n) @(negedge clk);
    endtask

    function automatic bit idle();
        bit busy;
        busy = descriptors.size() != 0 || expected_events.size() != 0 || frames_to_send.size() != 0
            || expected_frames.size() != 0 || probes_to_send.size() != 0 || probe_outstanding
            || access_outstanding || out_count != 0;
        for (int b = 0; b < BANKS; b++) if (request_count[b] != 0) busy = 1;
        return !busy;
    endfunction

    task automatic drain(int limit = 20000);
        int n;
        n = 0;
        while (!idle() && n < limit) begin
            step();
            n++;
        end
        if (!idle()) fail("work left at the time limit");
        step(20);
        for (int b = 0; b < BANKS; b++)
            if (write_demand[5*b +: 5] != 0) fail($sformatf("bank %0d: write demand %0d with the slice idle", b, write_demand[5*b +: 5]));
    endtask

    task automatic begin_test();
        test_errors = 0;
        popped = 0;
        refused = 0;
        bubbles_sent = 0;
        drains_sent = 0;
        design_errors = 0;
        max_queue = 0;
        max_buffer = 0;
        max_fifo = 0;
        max_wait = 0;
        min_wait = 1000;
    endtask

    task automatic end_test(string name);
        $display("%-34s %s  descriptors %0d refused %0d bubbles %0d drains %0d queue %0d buffer %0d fifo %0d wait %0d..%0d",
                 name, test_errors == 0 ? "pass" : "FAIL", popped, refused, bubbles_sent, drains_sent,
                 max_queue, max_buffer, max_fifo, min_wait, max_wait);
        if (test_errors == 0) tests_passed++;
        else tests_failed++;
    endtask

    function automatic int rule_of(int bank, int index);
        return bank * 256 + index;
    endfunction

    task automatic hit(int r0, int r1 = -1, int length = 100, bit up = 0);
        descriptor_t d;
        d.enable0 = r0 >= 0;
        d.rule0 = r0 >= 0 ? r0 : 0;
        d.enable1 = r1 >= 0;
        d.rule1 = r1 >= 0 ? r1 : 0;
        d.length = length;
        d.up = up;
        descriptors.push_back(d);
    endtask

    task automatic access(int opcode, int r, logic [127:0] data = '0, int hops = 0, bit response = 0);
        frame_t f;
        f.beat[0] = {response, 3'(opcode), 2'(hops), 3'(r / 256), 8'(r % 256), 15'd0};
        f.beat[1] = data[31:0];
        f.beat[2] = data[63:32];
        f.beat[3] = data[95:64];
        f.beat[4] = data[127:96];
        f.due = 0;
        frames_to_send.push_back(f);
    endtask

    task automatic set_limit(int r, logic [127:0] limit);
        access(3, r, limit);
    endtask

    task automatic probe(int r);
        probe_t p;
        p.bank = r / 256;
        p.index = r % 256;
        probes_to_send.push_back(p);
    endtask

    // every counter word against the model, through the chain
    task automatic read_back(int first, int count);
        for (int r = first; r < first + count; r++) begin
            access(0, r);
        end
        drain();
    endtask

    // counter words written straight into the counter macros
    int           preload_rule = -1;
    logic [127:0] preload_word;

    for (genvar g = 0; g < BANKS; g++) begin : preload_port
        always @(negedge clk)
            if (preload_rule >= 0 && preload_rule / 256 == g)
                dut.bank_loop[g].u_bank.u_counters.u_macro.mem[preload_rule % 256] = preload_word;
    end

    task automatic preload(int r);
        preload_rule = r;
        preload_word = counter_word(r);
        step(2);
        preload_rule = -1;
    endtask

    // saturating adder, checked on its own
    logic [47:0] add_value;
    logic [15:0] add_addend;
    logic [47:0] add_sum;
    logic [38:0] add_value39;
    logic [38:0] add_sum39;

    qee_saturating_add #(.WIDTH(48)) u_add48 (.value(add_value), .addend(add_addend), .sum(add_sum));
    qee_saturating_add #(.WIDTH(39)) u_add39 (.value(add_value39), .addend(add_addend), .sum(add_sum39));

    task automatic test_adder();
        longint expect48;
        longint expect39;
        begin_test();
        for (int k = 0; k < 4000; k++) begin
            case (k % 4)
                0: add_value = {$urandom, $urandom};
                1: add_value = TOTAL_MAX - 48'($urandom_range(0, 70000));
                2: add_value = {32'hffff_ffff, 16'($urandom)};
                default: add_value = {$urandom_range(0, 3) == 0 ? 32'hffff_fffe : 32'($urandom), 16'($urandom)};
            endcase
            add_value39 = add_value[38:0];
            if (k % 4 == 1) add_value39 = 39'(UPLINK_MAX - longint'($urandom_range(0, 70000)));
            add_addend = (k % 7 == 0) ? 16'hffff : 16'($urandom);
            #0.01;
            expect48 = longint'(add_value) + longint'(add_addend);
            if (expect48 > TOTAL_MAX) expect48 = TOTAL_MAX;
            expect39 = longint'(add_value39) + longint'(add_addend);
            if (expect39 > UPLINK_MAX) expect39 = UPLINK_MAX;
            if (add_sum != 48'(expect48)) fail($sformatf("add48 %h + %h = %h", add_value, add_addend, add_sum));
            if (add_sum39 != 39'(expect39)) fail($sformatf("add39 %h + %h = %h", add_value39, add_addend, add_sum39));
        end
        end_test("saturating adder");
    endtask

    task automatic reset_slice(int length);
        running = 0;
        rst_n = 0;
        req_valid = 0;
        bubble = 0;
        drain_bubble = 0;
        probe_valid = 0;
        cfg_in_valid = 0;
        cfg_in_data = 0;
        step(length);
        rst_n = 1;
        model_reset();
        for (int b = 0; b < BANKS; b++) begin
            depth[b] = 0;
            demand[b] = 0;
            for (int k = 0; k < 3; k++) filled[b][k] = 0;
            last_hit[b] = 0;
            older_hit[b] = 0;
            last_bubble[b] = -100;
            last_side[b] = -100;
            bubble_seen[b] = 0;
            request_head[b] = 0;
            request_count[b] = 0;
        end
        for (int k = 0; k < 16; k++) tag_busy[k] = 0;
        outstanding = 0;
        descriptors.delete();
        expected_events.delete();
        frames_to_send.delete();
        expected_frames.delete();
        probes_to_send.delete();
        access_outstanding = 0;
        probe_outstanding = 0;
        probe_event_waiting = 0;
        send_beat = 0;
        out_count = 0;
        // the top holds traffic off for 272 cycles after its own reset
        step(272);
        running = 1;
    endtask

    // Every bit of each volume but one is set, so a hit carries into that bit
    // without saturating, and the second hit saturates only where the first
    // left less than its length.
    task automatic test_saturation();
        begin_test();
        for (int b = 0; b < BANKS; b++)
            for (int k = 0; k < 32; k++) begin
                int r;
                r = rule_of(b, 224 + k);
                m_total[r] = TOTAL_MAX ^ (longint'(1) << (16 + k));
                m_uplink[r] = UPLINK_MAX ^ (longint'(1) << (16 + k % 23));
                m_packets[r] = PACKET_MAX - k % 3;
                preload(r);
            end
        for (int pass = 0; pass < 2; pass++)
            for (int k = 0; k < 32; k++)
                for (int b = 0; b < BANKS; b++)
                    hit(rule_of(b, 224 + k), -1, pass == 0 ? 65535 - k : $urandom_range(1, 65535), pass == 0 || $urandom_range(0, 1) == 1);
        drain();
        for (int b = 0; b < BANKS; b++) read_back(rule_of(b, 224), 32);
        end_test("volumes near saturation");
    endtask

    // The bench admits hits on new rules past the write buffer's 16 entries,
    // and grants bubbles at any write demand, which the dispatcher never does,
    // so the bank must hold issue. Hits and counter clears of rules still in
    // the buffer are mixed in, so the hold meets every case of the access in I
    // and the drain, and a clear can issue past a held hit.
    task automatic test_issue_hold();
        begin_test();
        holds_seen = 0;
        over_admit = 1;
        for (int round = 0; round < 6 * BANKS; round++) begin
            int b;
            int first;
            b = round % BANKS;
            first = 40 * (round / BANKS);
            for (int k = 0; k < 28; k++) begin
                int index;
                index = (k < 12 || $urandom_range(0, 2) != 0) ? first + k : first + $urandom_range(0, k - 1);
                hit(rule_of(b, index % 256), -1, $urandom_range(1, 1500), $urandom_range(0, 1));
                if (k >= 10 && $urandom_range(0, 3) == 0) access(1, rule_of(b, (first + $urandom_range(k - 6, k - 1)) % 256));
                step();
            end
            drain();
        end
        over_admit = 0;
        for (int b = 0; b < BANKS; b++) read_back(rule_of(b, 0), 240);
        if (holds_seen == 0) fail("the issue hold never fired");
        end_test("issue hold past the write buffer");
    endtask

    task automatic test_initial_state();
        begin_test();
        for (int b = 0; b < BANKS; b++) begin
            access(0, rule_of(b, 0));
            access(0, rule_of(b, 255));
            access(2, rule_of(b, 17));
            access(2, rule_of(b, 200));
        end
        drain();
        end_test("zero sweep after reset");
    endtask

    task automatic test_chain_pass();
        begin_test();
        access(0, rule_of(1, 3), '0, 1);
        access(3, rule_of(2, 9), {4{32'h1234_5678}}, 3);
        access(2, rule_of(0, 1), '0, 2, 1);
        access(7, rule_of(0, 1), '0, 0, 1);
        access(7, rule_of(0, 1));
        access(5, rule_of(1, 1));
        access(0, {3'd7, 8'd0});
        drain();
        end_test("chain pass and refusal");
    endtask

    task automatic test_run();
        int r;
        longint start_popped;
        longint bubbles_before;
        r = rule_of(1, 7);
        begin_test();
        set_limit(r, limit_word(60000, 400000, 10, 1, 1, 0));
        drain();
        // the limit write takes a bubble of its own
        bubbles_before = bubbles_sent + drains_sent;
        for (int k = 0; k < 1000; k++) hit(r, -1, $urandom_range(1, 1500), $urandom_range(0, 1));
        drain();
        if (refused != 0) fail($sformatf("run of one rule refused %0d times", refused));
        if (bubbles_sent + drains_sent != bubbles_before) fail("run of one rule asked for bubbles");
        read_back(r, 1);
        end_test("run of 1000 hits on one rule");
    endtask

    task automatic test_alternate();
        int a;
        int c;
        a = rule_of(2, 40);
        c = rule_of(2, 41);
        begin_test();
        set_limit(a, limit_word(30000, 90000, 10, 1, 1, 0));
        set_limit(c, limit_word(50000, 50000, 10, 1, 1, 0));
        drain();
        for (int k = 0; k < 1000; k++) hit(k % 2 == 0 ? a : c, -1, $urandom_range(1, 200), 1);
        drain();
        if (refused != 0) fail($sformatf("alternating rules refused %0d times", refused));
        read_back(a, 2);
        end_test("alternating two rules of a bank");
    endtask

    task automatic test_both_lanes();
        int r;
        r = rule_of(3 % BANKS, 99);
        begin_test();
        set_limit(r, limit_word(20000, 70000, 10, 1, 1, 0));
        drain();
        for (int k = 0; k < 300; k++) hit(r, r, $urandom_range(1, 300), 0);
        drain();
        read_back(r, 1);
        end_test("both lanes on one rule");
    endtask

    task automatic test_double_crossing();
        begin_test();
        for (int k = 0; k < 8; k++) set_limit(rule_of(0, 100 + k), limit_word(1000 + k, 1000 + k, 10, 1, 1, 0));
        // threshold below quota, both crossed by one hit, and a disabled quota
        set_limit(rule_of(0, 108), limit_word(500, 2000, 10, 1, 1, 0));
        set_limit(rule_of(0, 109), limit_word(500, 600, 10, 1, 0, 0));
        drain();
        for (int k = 0; k < 8; k++) begin
            hit(rule_of(0, 100 + k), -1, 900);
            hit(rule_of(0, 100 + k), rule_of(0, 100 + k), 150);
        end
        hit(rule_of(0, 108), -1, 3000);
        hit(rule_of(0, 108), -1, 3000);
        for (int k = 0; k < 4; k++) hit(rule_of(0, 109), -1, 400);
        drain();
        end_test("threshold and quota in one hit");
    endtask

    task automatic test_one_bank(bit two_lanes);
        begin_test();
        for (int k = 0; k < 600; k++) begin
            if (two_lanes) hit(rule_of(2, (2 * k) % 256), rule_of(2, (2 * k + 1) % 256), 64);
            else hit(rule_of(2, k % 256), -1, 64);
        end
        drain();
        read_back(rule_of(2, 0), 8);
        end_test(two_lanes ? "one bank, distinct rules, two lanes" : "one bank, distinct rules, one lane");
    endtask

    task automatic test_probe_race();
        int r;
        int other;
        r = rule_of(1, 50);
        other = rule_of(1, 51);
        begin_test();
        set_limit(r, limit_word(0, 0, 3, 0, 0, 1));
        set_limit(other, limit_word(0, 0, 2, 0, 0, 0));
        drain();
        for (int gap = 0; gap < 4; gap++) begin
            for (int order = 0; order < 2; order++) begin
                // idle long enough, then a hit and a probe close together
                tick_now = (tick_now + 5) % 512;
                step(8);
                if (order == 0) begin
                    hit(r, -1, 10);
                    step(gap);
                    probe(r);
                end else begin
                    probe(r);
                    step(gap);
                    hit(r, -1, 10);
                end
                drain();
                // probe while busy with hits on the same bank
                for (int k = 0; k < 20; k++) hit(k == 10 ? r : other, -1, 20);
                step(gap + 3);
                tick_now = (tick_now + 4) % 512;
                probe(r);
                drain();
            end
        end
        probe(other);
        drain();
        read_back(r, 2);
        end_test("probes racing hits on one rule");
    endtask

    // hits with short gaps, so some follow an access by one cycle
    task automatic test_access_race();
        int r;
        r = rule_of(1, 77);
        begin_test();
        for (int round = 0; round < 60; round++) begin
            case (round % 3)
                0: access(1, r);
                1: access(0, r);
                default: set_limit(r, limit_word(longint'($urandom_range(100, 3000)), longint'($urandom_range(100, 6000)),
                                                 $urandom_range(1, 9), 1, 1, $urandom_range(0, 1)));
            endcase
            for (int k = 0; k < 12; k++) begin
                hit(r, -1, $urandom_range(1, 400), $urandom_range(0, 1));
                step($urandom_range(0, 2));
            end
            drain();
        end
        read_back(r, 1);
        end_test("accesses racing hits on one rule");
    endtask

    // counter reads of rules that wait in the write buffer behind hits on new rules
    task automatic test_buffered_reads();
        begin_test();
        for (int round = 0; round < 24; round++) begin
            int first;
            first = 20 * round;
            for (int k = 0; k < 12; k++) hit(rule_of(1, (first + k) % 256), -1, $urandom_range(1, 1500), $urandom_range(0, 1));
            access(0, rule_of(1, (first + $urandom_range(0, 3)) % 256));
            for (int k = 12; k < 20; k++) hit(rule_of(1, (first + k) % 256), -1, $urandom_range(1, 1500), $urandom_range(0, 1));
            step($urandom_range(0, 6));
            drain();
        end
        read_back(rule_of(1, 0), 256);
        end_test("counter reads of buffered rules");
    endtask

    // every first hit raises an event, on all banks at once
    task automatic test_event_burst();
        begin_test();
        for (int b = 0; b < BANKS; b++)
            for (int k = 0; k < 48; k++) set_limit(rule_of(b, k), limit_word(0, 5000, 10, 1, 1, 0));
        drain();
        for (int k = 0; k < 48; k++) begin
            for (int b = 0; b < BANKS; b += 2) hit(rule_of(b, k), rule_of((b + 1) % BANKS, k), 3000);
        end
        for (int k = 0; k < 48; k++) begin
            for (int b = 0; b < BANKS; b += 2) hit(rule_of(b, k), rule_of((b + 1) % BANKS, k), 3000);
        end
        drain();
        if (max_fifo < 4) fail($sformatf("event queue reached only %0d", max_fifo));
        end_test("event bursts from all banks");
    endtask

    // Events on most references of new rules, one descriptor a cycle, with
    // both references on one bank in some descriptors, so requests wait in
    // their bank queues and older events compare after younger ones while
    // others are queued. Each rule crosses its threshold and then its quota.
    // Idle rules are probed meanwhile, and their inactivity events must wait
    // until no hit event is left. The limit of places is raised to 14 so that
    // more events queue, and every entry of the queue must be written.
    task automatic test_event_flood();
        int fresh [$];
        int used [$];
        int idle [$];
        begin_test();
        fifo_written = '0;
        place_limit = 14;
        for (int b = 0; b < BANKS; b++) begin
            for (int k = 0; k < 4; k++) begin
                idle.push_back(rule_of(b, 100 + k));
                set_limit(idle[idle.size() - 1], limit_word(0, 0, 1, 0, 0, 1));
            end
        end
        for (int round = 0; round < 6; round++) begin
            fresh.delete();
            for (int b = 0; b < BANKS; b++)
                for (int k = 0; k < 10; k++) begin
                    fresh.push_back(rule_of(b, 120 + 10 * round + k));
                    set_limit(fresh[fresh.size() - 1], limit_word(1, 1500, 10, 1, 1, 0));
                end
            drain();
            used = fresh;
            used.shuffle();
            tick_now = (tick_now + 3) % 512;
            for (int k = 0; k < 2 * BANKS; k++) probe(idle[(round + k) % idle.size()]);
            for (int k = 0; k + 1 < used.size(); k += 2) begin
                int first;
                int second;
                first = used[k];
                second = $urandom_range(0, 3) == 0 ? rule_of(first / 256, (first + 1) % 10 + 120 + 10 * round) : used[k + 1];
                if ($urandom_range(0, 9) == 0) second = rule_of($urandom_range(0, BANKS - 1), 240 + $urandom_range(0, 15));
                hit(first, second, 1000, $urandom_range(0, 1));
                hit(second, first, 1000, $urandom_range(0, 1));
            end
            drain();
        end
        place_limit = 12;
        for (int b = 0; b < BANKS; b++) read_back(rule_of(b, 120), 60);
        if (max_fifo < 6) fail($sformatf("event queue reached only %0d", max_fifo));
        if (fifo_written != 16'hffff) fail($sformatf("event queue entries written %h", fifo_written));
        end_test("event floods with waiting requests");
    endtask

    task automatic test_random(int length, int lane_percent, bit with_access, bit with_probe, string name);
        int rules [16];
        begin_test();
        for (int k = 0; k < 16; k++) begin
            rules[k] = rule_of(k % BANKS, $urandom_range(0, 255));
            set_limit(rules[k], limit_word(longint'($urandom_range(1000, 200000)), longint'($urandom_range(1000, 400000)),
                                           $urandom_range(1, 6), 1, 1, 1));
        end
        drain();
        for (int c = 0; c < length; c++) begin
            int pick0;
            int pick1;
            // a few hot rules and a spread of cold ones
            pick0 = $urandom_range(0, 99) < 40 ? rules[$urandom_range(0, 15)] : $urandom_range(0, RULES - 1);
            pick1 = $urandom_range(0, 99) < 40 ? rules[$urandom_range(0, 15)] : $urandom_range(0, RULES - 1);
            if ($urandom_range(0, 99) < lane_percent || $urandom_range(0, 99) < lane_percent)
                hit($urandom_range(0, 99) < lane_percent ? pick0 : -1, $urandom_range(0, 99) < lane_percent ? pick1 : -1,
                    $urandom_range(0, 1500), $urandom_range(0, 1));
            if ($urandom_range(0, 199) == 0) tick_now = (tick_now + 1) % 512;
            if (with_access && frames_to_send.size() == 0 && !access_outstanding && $urandom_range(0, 29) == 0) begin
                int r;
                r = rules[$urandom_range(0, 15)];
                case ($urandom_range(0, 3))
                    0: access(0, r);
                    1: access(1, r);
                    2: access(2, r);
                    default: set_limit(r, limit_word(longint'($urandom_range(1000, 200000)), longint'($urandom_range(1000, 400000)),
                                                     $urandom_range(1, 6), $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1)));
                endcase
            end
            if (with_probe && probes_to_send.size() == 0 && !probe_outstanding && $urandom_range(0, 19) == 0)
                probe(rules[$urandom_range(0, 15)]);
            // keep the descriptor queue short, as the skid buffer does
            for (int n = 0; descriptors.size() > 2 && n < 1000; n++) step();
            if (descriptors.size() > 2) begin
                fail("descriptors not taken");
                break;
            end
            step();
        end
        drain();
        for (int k = 0; k < 16; k++) access(0, rules[k]);
        drain();
        end_test(name);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("bubble_spacing=%d", bubble_spacing)) ;
        if ($value$plusargs("side_spacing=%d", side_spacing)) ;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        $display("BANKS %0d, bubble spacing %0d, side bubble spacing %0d", BANKS, bubble_spacing, side_spacing);

        test_adder();
        reset_slice(8);
        test_initial_state();
        test_chain_pass();
        test_saturation();
        test_run();
        test_alternate();
        test_both_lanes();
        test_double_crossing();
        test_probe_race();
        test_access_race();
        test_buffered_reads();
        test_event_burst();
        test_event_flood();
        test_issue_hold();
        test_random(3000, 35, 1, 1, "random traffic with accesses");
        test_random(3000, 60, 1, 1, "heavy random traffic");
        test_one_bank(0);
        reset_slice(3);
        test_one_bank(1);
        reset_slice(3);
        test_random(2000, 50, 1, 1, "random traffic after reset");

        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        if (tests_failed != 0) $fatal(1, "slice testbench failed");
        $finish;
    end

endmodule
