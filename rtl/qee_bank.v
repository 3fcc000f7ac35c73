module qee_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         sweep,
    input  wire [7:0]   sweep_address,
    input  wire [8:0]   tick,
    input  wire         lane0_valid,
    input  wire         lane1_valid,
    input  wire [7:0]   lane0_index,
    input  wire [3:0]   lane0_tag,
    input  wire [7:0]   lane1_index,
    input  wire [3:0]   lane1_tag,
    input  wire [15:0]  length,
    input  wire         uplink,
    input  wire         bubble,
    input  wire         drain_bubble,
    input  wire         probe_request,
    input  wire [7:0]   probe_index,
    input  wire         config_request,
    input  wire [1:0]   config_opcode,
    input  wire [7:0]   config_index,
    input  wire [127:0] config_data,
    output wire         bubble_request,
    output wire [4:0]   write_demand,
    output wire         done_valid,
    output wire [3:0]   done_tag,
    output wire         done_lane,
    output wire         event_active,
    output wire         event_valid,
    output wire [72:0]  event_word,
    output wire [72:0]  event_held_word,
    output wire         probe_done,
    output wire         probe_event,
    output wire         probe_rearm,
    output wire [8:0]   probe_rearm_tick,
    output wire         config_done,
    output wire [127:0] config_word,
    output wire         config_arm,
    output wire [8:0]   config_arm_tick
);

    // configuration accesses carry the chain opcode in the low bits
    localparam OP_HIT           = 3'd0;
    localparam OP_PROBE         = 3'd1;
    localparam OP_COUNTER_CLEAR = 3'd5;
    localparam OP_LIMIT_READ    = 3'd6;
    localparam OP_LIMIT_WRITE   = 3'd7;
    localparam ENTRIES          = 16;

    // waiting probe and configuration access
    reg       probe_pending;
    reg [7:0] probe_rule;
    reg       config_pending;
    reg [1:0] config_pending_opcode;
    reg [7:0] config_rule;

    // request queue
    wire        head_valid;
    wire        head_bubble;
    wire [7:0]  head_index;
    wire [3:0]  head_tag;
    wire        head_lane;
    wire [15:0] head_length;
    wire        head_uplink;
    wire        pop;

    qee_bank_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .lane0_push  (lane0_valid),
        .lane1_push  (lane1_valid),
        .bubble_push (bubble | drain_bubble),
        .bubble_drain (drain_bubble),
        .lane0_index (lane0_index),
        .lane0_tag   (lane0_tag),
        .lane1_index (lane1_index),
        .lane1_tag   (lane1_tag),
        .length      (length),
        .uplink      (uplink),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_bubble (head_bubble),
        .head_index  (head_index),
        .head_tag    (head_tag),
        .head_lane   (head_lane),
        .head_length (head_length),
        .head_uplink (head_uplink)
    );

    // issue register I
    reg        issue_valid;
    reg [2:0]  issue_op;
    reg [7:0]  issue_rule;
    reg [3:0]  issue_tag;
    reg        issue_lane;
    reg [15:0] issue_length;
    reg        issue_uplink;

    wire       buffer_full;
    wire [4:0] buffer_used;
    wire       drain;

    // Probes and configuration accesses issue only in the bubbles granted for
    // them, because the dispatcher credits every empty cycle and every drain
    // bubble as a write-buffer drain.
    wire side_slot = head_valid & head_bubble & ~head_lane;
    wire side_allowed = side_slot & ~buffer_full & ~sweep;
    wire take_probe = side_allowed & probe_pending;
    wire take_config = side_allowed & ~probe_pending & config_pending;

    // Issue waits while every entry is in use or promised, which the dispatcher's
    // write demand rules out. The entries of the stages are counted from flops, and
    // the access in I and the drain only pick the threshold, since both come late.
    wire [5:0] settled_demand;
    wire       issue_fresh;
    wire       hold_low = settled_demand >= ENTRIES - 1;
    wire       hold_mid = settled_demand >= ENTRIES;
    wire       hold_high = settled_demand >= ENTRIES + 1;
    wire       demand_full = (issue_fresh & ~drain) ? hold_low : ((~issue_fresh & drain) ? hold_high : hold_mid);
    wire       head_hit = head_valid & ~head_bubble;
    wire       issue_hold = demand_full & head_hit;
    wire       take_hit = head_hit & ~issue_hold;

    assign pop = head_valid & ~issue_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_pending <= 1'b0;
            config_pending <= 1'b0;
        end else begin
            if (probe_request) begin
                probe_pending <= 1'b1;
            end else if (take_probe) begin
                probe_pending <= 1'b0;
            end
            if (config_request) begin
                config_pending <= 1'b1;
            end else if (take_config) begin
                config_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (probe_request) begin
            probe_rule <= probe_index;
        end
        if (config_request) begin
            config_pending_opcode <= config_opcode;
            config_rule <= config_index;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= take_hit | take_probe | take_config;
        end
    end

    always @(posedge clk) begin
        if (take_hit) begin
            issue_op <= OP_HIT;
            issue_rule <= head_index;
            issue_tag <= head_tag;
            issue_lane <= head_lane;
        end else if (take_probe) begin
            issue_op <= OP_PROBE;
            issue_rule <= probe_rule;
            issue_tag <= 4'd0;
            issue_lane <= 1'b0;
        end else begin
            issue_op <= {1'b1, config_pending_opcode};
            issue_rule <= config_rule;
            issue_tag <= 4'd0;
            issue_lane <= 1'b0;
        end
        issue_length <= head_length;
        issue_uplink <= head_uplink;
    end

    // stage registers A, S and C
    reg         access_valid;
    reg [2:0]   access_op;
    reg [7:0]   access_rule;
    reg [3:0]   access_tag;
    reg         access_lane;
    reg [8:0]   access_tick;
    reg [15:0]  access_total_addend;
    reg [15:0]  access_uplink_addend;
    reg         access_packet;
    reg         select_memory;
    reg         select_sum_volume;
    reg         select_sum_state;
    reg         select_final;
    reg         select_buffer;
    reg         select_taken;
    reg [127:0] buffer_word;

    reg         sum_valid;
    reg [2:0]   sum_op;
    reg [7:0]   sum_rule;
    reg [3:0]   sum_tag;
    reg         sum_lane;
    reg [8:0]   sum_tick;
    reg [8:0]   sum_idle_time;
    reg         sum_from_sum;
    reg         sum_fresh;
    reg [127:0] sum_word;

    reg         final_write_back;
    reg         final_fresh;
    reg [7:0]   final_rule;
    reg [2:0]   final_kind;
    reg [3:0]   final_tag;
    reg         final_lane;
    reg [8:0]   final_tick;
    reg [127:0] final_word;

    wire issue_counter;
    wire access_counter = access_valid & (access_op != OP_LIMIT_READ);
    wire sum_counter = sum_valid & (sum_op != OP_LIMIT_READ);

    // forward compares of I against the stages and the write buffer
    wire        lookup_hit;
    wire [127:0] read_word;

    // The compares with A, S and C are registered with I from the next issue rule,
    // because the stage rules to the buffer word and the macro write data miss a
    // cycle. The next rule is taken as if issue were not held: it differs from
    // the rule loaded into I only when I stays empty, and every use is masked then.
    wire [7:0] next_issue_rule = head_hit ? head_index : (probe_pending ? probe_rule : config_rule);
    wire       next_issue_counter = take_hit | take_probe | (take_config & (config_pending_opcode != OP_LIMIT_READ[1:0]));

    // the same, for a cycle without a drain and for one with a drain
    wire       take_side_counter = take_probe | (take_config & (config_pending_opcode != OP_LIMIT_READ[1:0]));
    wire       hold_idle = issue_fresh ? hold_low : hold_mid;
    wire       hold_drain = issue_fresh ? hold_mid : hold_high;
    wire       next_counter_idle = (head_hit & ~hold_idle) | take_side_counter;
    wire       next_counter_drain = (head_hit & ~hold_drain) | take_side_counter;
    reg        match_access;
    reg        match_sum;
    reg        match_final;
    reg        issue_counter_early;

    // I holds a counter access, registered apart from its opcode
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_counter_early <= 1'b0;
        end else begin
            issue_counter_early <= next_issue_counter;
        end
    end

    assign issue_counter = issue_counter_early;

    always @(posedge clk) begin
        if (!rst_n) begin
            match_access <= 1'b0;
            match_sum <= 1'b0;
            match_final <= 1'b0;
        end else begin
            match_access <= issue_counter & (issue_rule == next_issue_rule);
            match_sum <= access_counter & (access_rule == next_issue_rule);
            match_final <= sum_counter & (sum_rule == next_issue_rule);
        end
    end

    wire forward_sum = issue_counter & match_access;
    wire forward_final = issue_counter & ~match_access & match_sum;
    wire forward_buffer = issue_counter & ~match_access & ~match_sum & (match_final | lookup_hit);
    wire memory_read = issue_counter & ~match_access & ~match_sum & ~match_final & ~lookup_hit;

    // the entry forwarded from the buffer is drained at the same edge, so the access will take a new one
    wire lookup_take = forward_buffer & ~match_final;
    assign issue_fresh = issue_counter & ~match_access & ~match_sum & ~match_final;

    // a clear just ahead leaves zero volumes behind it
    wire clear_ahead = access_op == OP_COUNTER_CLEAR;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            select_memory <= 1'b0;
            select_sum_volume <= 1'b0;
            select_sum_state <= 1'b0;
            select_final <= 1'b0;
            select_buffer <= 1'b0;
            select_taken <= 1'b0;
        end else begin
            access_valid <= issue_valid;
            select_memory <= memory_read;
            select_sum_volume <= forward_sum & ~clear_ahead;
            select_sum_state <= forward_sum;
            select_final <= forward_final;
            select_buffer <= forward_buffer;
            select_taken <= lookup_take;
        end
    end

    always @(posedge clk) begin
        access_op <= issue_op;
        access_rule <= issue_rule;
        access_tag <= issue_tag;
        access_lane <= issue_lane;
        access_tick <= tick;
        access_total_addend <= (issue_op == OP_HIT) ? issue_length : 16'd0;
        access_uplink_addend <= (issue_op == OP_HIT && issue_uplink) ? issue_length : 16'd0;
        access_packet <= issue_op == OP_HIT;
    end

    wire buffer_clk;

    qee_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (forward_buffer),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_word <= match_final ? final_word : read_word;
    end

    // counter and limit memories
    wire [127:0] counter_read_data;
    wire [127:0] limit_read_data;
    wire         drain_valid;
    wire [7:0]   read_rule;

    assign drain = ~memory_read & drain_valid & ~sweep;
    wire counter_enable = memory_read | drain | sweep;
    wire counter_write = ~memory_read;
    wire [7:0] counter_address = ({8{memory_read}} & issue_rule) | ({8{drain}} & read_rule) | ({8{sweep}} & sweep_address);

    qee_sram_256x128 u_counters (
        .clk        (clk),
        .enable     (counter_enable),
        .write      (counter_write),
        .address    (counter_address),
        .write_data (read_word),
        .read_data  (counter_read_data)
    );

    // The limit macro is read in the issue cycle, as the counter macro is, and its word is
    // registered for the compare. Writes move with the reads, so their order is kept.
    wire issue_limit_write = issue_valid & (issue_op == OP_LIMIT_WRITE);
    wire issue_limit_read = issue_valid & ((issue_op == OP_HIT) | (issue_op == OP_PROBE) | (issue_op == OP_LIMIT_READ));
    wire limit_enable = issue_limit_read | issue_limit_write | sweep;
    wire limit_write = issue_limit_write | sweep;
    wire [7:0] limit_address = sweep ? sweep_address : issue_rule;
    wire [127:0] limit_write_data = {128{issue_limit_write}} & config_data;

    qee_sram_256x128 u_limits (
        .clk        (clk),
        .enable     (limit_enable),
        .write      (limit_write),
        .address    (limit_address),
        .write_data (limit_write_data),
        .read_data  (limit_read_data)
    );

    // limit word of the access cycle
    wire access_limit_read = access_valid & ((access_op == OP_HIT) | (access_op == OP_PROBE) | (access_op == OP_LIMIT_READ));
    wire limit_clk;
    reg [127:0] limit_word;

    qee_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (access_limit_read),
        .test_enable (test_enable),
        .gated_clk   (limit_clk)
    );

    always @(posedge limit_clk) begin
        limit_word <= limit_read_data;
    end

    // forward select and add
    wire [114:0] volume_in = ({115{select_memory}} & counter_read_data[114:0])
                           | ({115{select_sum_volume}} & sum_word[114:0])
                           | ({115{select_final}} & final_word[114:0])
                           | ({115{select_buffer}} & buffer_word[114:0]);
    wire [12:0] state_in = ({13{select_memory}} & counter_read_data[127:115])
                         | ({13{select_sum_state}} & sum_word[127:115])
                         | ({13{select_final}} & final_word[127:115])
                         | ({13{select_buffer}} & buffer_word[127:115]);

    wire [47:0] total_sum;
    wire [38:0] uplink_sum;
    wire [27:0] packet_sum = volume_in[114:87] + access_packet;
    wire        packet_full = &volume_in[114:87];

    qee_saturating_add #(
        .WIDTH (48)
    ) u_total_add (
        .value  (volume_in[47:0]),
        .addend (access_total_addend),
        .sum    (total_sum)
    );

    qee_saturating_add #(
        .WIDTH (39)
    ) u_uplink_add (
        .value  (volume_in[86:48]),
        .addend (access_uplink_addend),
        .sum    (uplink_sum)
    );

    wire access_hit = access_op == OP_HIT;
    wire [8:0] tick_next = access_hit ? access_tick : state_in[8:0];
    wire inactive_next = state_in[11] & ~access_hit;
    wire [127:0] sum_next = {state_in[12], inactive_next, state_in[10:9], tick_next,
                             packet_sum | {28{packet_full}}, uplink_sum, total_sum};

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        sum_op <= access_op;
        sum_rule <= access_rule;
        sum_tag <= access_tag;
        sum_lane <= access_lane;
        sum_tick <= access_tick;
        // ticks since the last hit of the word that S will hold, taken here
        // because the inactivity time arrives late from the limit macro
        sum_idle_time <= access_tick - (access_counter ? tick_next : sum_word[123:115]);
        sum_from_sum <= select_sum_state;
        sum_fresh <= select_memory | select_taken;
    end

    wire sum_clk;

    qee_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (access_counter),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_word <= sum_next;
    end

    // compare against the limits
    wire sum_hit = sum_valid & (sum_op == OP_HIT);
    wire sum_probe = sum_valid & (sum_op == OP_PROBE);
    wire sum_clear = sum_op == OP_COUNTER_CLEAR;
    wire sum_limit_read = sum_op == OP_LIMIT_READ;
    wire sum_limit_write = sum_op == OP_LIMIT_WRITE;
    wire sum_config = sum_valid & sum_op[2];

    wire [127:0] limits = sum_limit_write ? config_data : limit_word;
    wire [7:0]   inactive_time = limits[103:96];
    wire         inactive_enable = limits[106];

    // reported and armed bits of a word forwarded from S are one access old
    wire [3:0] state_bits = sum_from_sum ? final_word[127:124] : sum_word[127:124];
    wire       threshold_reported = state_bits[0];
    wire       quota_reported = state_bits[1];
    wire       inactive_reported = state_bits[2] & ~(sum_op == OP_HIT);
    wire       armed = state_bits[3];

    wire [47:0] total = sum_word[47:0];
    wire [8:0]  last_hit = sum_word[123:115];

    // a hit or a probe never writes the limits, so its compares take the registered word without the select
    wire raise_threshold = sum_hit & limit_word[104] & ~threshold_reported & (total >= limit_word[47:0]);
    wire raise_quota = sum_hit & limit_word[105] & ~quota_reported & (total >= limit_word[95:48]);

    // tick arithmetic is modulo 512
    wire       idle = sum_idle_time >= {1'b0, inactive_time};
    wire       probe_idle = sum_idle_time >= {1'b0, limit_word[103:96]};
    wire       probe_keep = sum_probe & limit_word[106];
    wire       raise_inactive = probe_keep & probe_idle & ~inactive_reported;
    wire [8:0] rearm_idle = sum_tick + {1'b0, inactive_time};
    wire [8:0] rearm_active = last_hit + {1'b0, inactive_time};

    wire       arm = sum_limit_write & config_data[106] & ~armed;

    wire [127:0] current_word = {armed, inactive_reported, quota_reported, threshold_reported, sum_word[123:0]};

    wire         final_threshold = ~sum_clear & (threshold_reported | raise_threshold);
    wire         final_quota = ~sum_clear & (quota_reported | raise_quota);
    wire         final_inactive = inactive_reported | (probe_keep & probe_idle);
    wire         final_armed = (sum_op == OP_PROBE) ? inactive_enable : (armed | (sum_limit_write & config_data[106]));
    wire [127:0] final_next = {final_armed, final_inactive, final_quota, final_threshold, last_hit,
                               {115{~sum_clear}} & sum_word[114:0]};

    wire write_back = sum_valid & (sum_op == OP_HIT || sum_op == OP_PROBE || sum_op == OP_COUNTER_CLEAR || sum_op == OP_LIMIT_WRITE);

    always @(posedge clk) begin
        if (!rst_n) begin
            final_write_back <= 1'b0;
        end else begin
            final_write_back <= write_back;
        end
    end

    always @(posedge clk) begin
        final_rule <= sum_rule;
        final_fresh <= sum_fresh;
        final_kind <= {raise_inactive, raise_quota, raise_threshold};
        final_tag <= sum_tag;
        final_lane <= sum_lane;
        final_tick <= sum_tick;
    end

    wire final_clk;

    qee_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (sum_counter),
        .test_enable (test_enable),
        .gated_clk   (final_clk)
    );

    always @(posedge final_clk) begin
        final_word <= final_next;
    end

    // write buffer
    qee_write_buffer #(
        .ENTRIES (ENTRIES)
    ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (final_write_back),
        .write_next  (write_back),
        .write_rule  (final_rule),
        .write_word  (final_word),
        .lookup      (issue_counter),
        .lookup_next_idle (next_counter_idle),
        .lookup_next_drain (next_counter_drain),
        .lookup_rule (issue_rule),
        .lookup_next_rule (next_issue_rule),
        .lookup_hit  (lookup_hit),
        .lookup_take (lookup_take),
        .access_keep (access_counter),
        .access_rule (access_rule),
        .sum_rule    (sum_rule),
        .drain       (drain),
        .drain_valid (drain_valid),
        .read_rule   (read_rule),
        .read_word   (read_word),
        .full        (buffer_full),
        .used        (buffer_used)
    );

    // accesses that read the macro will each take a new entry
    wire [1:0] fresh = {1'b0, access_valid & (select_memory | select_taken)}
                     + {1'b0, sum_valid & sum_fresh}
                     + {1'b0, final_write_back & final_fresh};
    assign settled_demand = {1'b0, buffer_used} + {4'b0, fresh};
    wire [5:0] buffer_demand = settled_demand + {5'd0, issue_fresh};

    assign bubble_request = probe_pending | config_pending;

    // reported to the dispatcher, which bounds its own count with it
    assign write_demand = buffer_demand[5] ? 5'd31 : buffer_demand[4:0];

    // results of the compare cycle
    assign done_valid = sum_hit;
    assign done_tag = sum_tag;
    assign done_lane = sum_lane;

    assign event_active = sum_hit | sum_probe;
    assign event_valid = raise_threshold | raise_quota | raise_inactive;
    assign event_word = {raise_inactive, raise_quota, raise_threshold, sum_rule, sum_tag, sum_lane, sum_tick, total};
    assign event_held_word = {final_kind, final_rule, final_tag, final_lane, final_tick, final_word[47:0]};

    assign probe_done = sum_probe;
    assign probe_event = raise_inactive;
    assign probe_rearm = probe_keep;
    assign probe_rearm_tick = idle ? rearm_idle : rearm_active;

    assign config_done = sum_config;
    assign config_word = sum_limit_read ? limit_word : ({128{~sum_limit_write}} & current_word);
    assign config_arm = arm;
    assign config_arm_tick = sum_tick + {1'b0, config_data[103:96]};

endmodule
