module qee_merger #(
    parameter BANKS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                scan_mode,
    input  wire                dispatch_valid,
    input  wire [7:0]          slice_req_valid,
    input  wire [7:0]          req_tag,
    input  wire [4*BANKS-1:0]  done_valid,
    input  wire [16*BANKS-1:0] done_tag,
    input  wire [4*BANKS-1:0]  done_lane,
    input  wire [4*BANKS-1:0]  done_event,
    input  wire [3:0]          event_valid,
    input  wire [303:0]        event_data,
    input  wire [4*BANKS-1:0]  bubble_req,
    output reg  [4*BANKS-1:0]  bubble_req_seen,
    input  wire [20*BANKS-1:0] write_demand,
    output reg  [20*BANKS-1:0] write_demand_seen,
    output wire [11:0]         slice_release,
    output reg  [1:0]          rob_retire,
    output reg                 probe_event_sent,
    output wire                release_valid,
    output wire [95:0]         release_event,
    input  wire                release_ready
);

    localparam TOKENS = 4 * BANKS;
    localparam SLOTS = 32;
    localparam STORED = 70;
    localparam BUFFER = 16;

    wire test_enable = scan_en | scan_mode;

    integer slot;
    integer token;
    integer lane_slice;
    integer entry;
    integer count_bank;

    // completions and hit events decoded to {tag, lane} slots ahead of the input registers
    reg [SLOTS-1:0] done_hit_next;
    reg [SLOTS-1:0] done_flag_next;
    reg [SLOTS-1:0] event_hit_next;
    reg [11:0]      freed_next;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            done_hit_next[slot] = 1'b0;
            done_flag_next[slot] = 1'b0;
            event_hit_next[slot] = 1'b0;
            for (token = 0; token < TOKENS; token = token + 1) begin
                if (done_valid[token] && {done_tag[4*token+3 -: 4], done_lane[token]} == slot[4:0]) begin
                    done_hit_next[slot] = 1'b1;
                    done_flag_next[slot] = done_flag_next[slot] | done_event[token];
                end
            end
            for (lane_slice = 0; lane_slice < 4; lane_slice = lane_slice + 1) begin
                if (event_valid[lane_slice] && !event_data[76*lane_slice+75]
                    && event_data[76*lane_slice+57 +: 5] == slot[4:0]) begin
                    event_hit_next[slot] = 1'b1;
                end
            end
        end
        for (lane_slice = 0; lane_slice < 4; lane_slice = lane_slice + 1) begin
            freed_next[3*lane_slice +: 3] = 3'd0;
            for (count_bank = 0; count_bank < BANKS; count_bank = count_bank + 1) begin
                freed_next[3*lane_slice +: 3] = freed_next[3*lane_slice +: 3]
                    + {2'b0, done_valid[BANKS*lane_slice+count_bank] & ~done_event[BANKS*lane_slice+count_bank]};
            end
        end
    end

    // merger input registers
    reg [SLOTS-1:0] done_hit;
    reg [SLOTS-1:0] done_flag;
    reg [SLOTS-1:0] event_hit;
    reg [11:0]      freed;
    reg [3:0]       event_valid_q;
    wire [303:0]    event_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_hit <= {SLOTS{1'b0}};
            done_flag <= {SLOTS{1'b0}};
            event_hit <= {SLOTS{1'b0}};
            freed <= 12'd0;
            event_valid_q <= 4'd0;
            bubble_req_seen <= {TOKENS{1'b0}};
            write_demand_seen <= {5*TOKENS{1'b0}};
        end else begin
            done_hit <= done_hit_next;
            done_flag <= done_flag_next;
            event_hit <= event_hit_next;
            freed <= freed_next;
            event_valid_q <= event_valid;
            bubble_req_seen <= bubble_req;
            write_demand_seen <= write_demand;
        end
    end

    // the top bank bit is always zero below five banks, and the slice ties it off
    localparam [75:0] EVENT_BITS = (BANKS > 4) ? {76{1'b1}} : ~(76'd1 << 72);

    genvar s;
    generate
        // The event lanes load on a plain enable, not a clock gate: a gate's clock pin stands
        // early in the tree, and its enable would come straight from the slice's pin.
        for (s = 0; s < 4; s = s + 1) begin : event_input
            reg [75:0] captured;

            always @(posedge clk) begin
                if (event_valid[s]) begin
                    captured <= event_data[76*s+75:76*s] & EVENT_BITS;
                end
            end

            assign event_data_q[76*s+75:76*s] = captured;
        end
    endgenerate

    // event lane fields
    wire [3:0]          hit_event;
    wire [3:0]          probe_arrival;
    wire [19:0]         event_slot;
    wire [4*STORED-1:0] event_word;

    generate
        for (s = 0; s < 4; s = s + 1) begin : event_fields
            wire [75:0] word = event_data_q[76*s+75:76*s];

            assign hit_event[s] = event_valid_q[s] & ~word[75];
            assign probe_arrival[s] = event_valid_q[s] & word[75];
            assign event_slot[5*s+4:5*s] = word[61:57];
            // {kind[1:0], bank, index, tick, total}
            assign event_word[STORED*s+STORED-1:STORED*s] = {word[74:73], word[72:70], word[69:62], word[56:0]};
        end
    endgenerate

    // reorder buffer state
    reg [15:0]      live;
    reg [SLOTS-1:0] waiting;
    reg [SLOTS-1:0] due;
    reg [SLOTS-1:0] have;

    wire [SLOTS-1:0] waiting_now = waiting & ~done_hit;
    wire [SLOTS-1:0] due_now = due | done_flag;
    wire [SLOTS-1:0] have_now = have | event_hit;

    // release stage, on the head entry and the one after it
    reg  [15:0] release_sequence;
    wire [15:0] following_sequence = release_sequence + 16'd1;
    wire [3:0]  head = release_sequence[3:0];
    wire [3:0]  next = following_sequence[3:0];
    wire [3:0]  after = head + 4'd2;

    // skip target, the first entry from head + 2 on not known to be complete without events
    reg [4:0] skip_offset;
    reg [3:0] skip_entry;
    wire [3:0] skip_following = skip_entry + 4'd1;

    wire head_done = live[head] & ~waiting_now[{head, 1'b0}] & ~waiting_now[{head, 1'b1}];
    wire head_due0 = due_now[{head, 1'b0}];
    wire head_due1 = due_now[{head, 1'b1}];
    wire head_present = head_due0 ? have_now[{head, 1'b0}] : have_now[{head, 1'b1}];

    wire next_done = live[next] & ~waiting_now[{next, 1'b0}] & ~waiting_now[{next, 1'b1}];
    wire next_due0 = due_now[{next, 1'b0}];
    wire next_due1 = due_now[{next, 1'b1}];
    wire next_present = next_due0 ? have_now[{next, 1'b0}] : have_now[{next, 1'b1}];

    wire head_clear = head_done & ~head_due0 & ~head_due1;
    wire head_offer = head_done & (head_due0 | head_due1) & head_present;
    wire next_clear = next_done & ~next_due0 & ~next_due1;
    wire next_offer = head_clear & next_done & (next_due0 | next_due1) & next_present;

    wire hit_offer = head_offer | next_offer;
    wire hit_taken = hit_offer & release_ready;
    wire head_split = hit_taken & head_offer & head_due0 & head_due1;
    wire next_split = hit_taken & next_offer & next_due0 & next_due1;
    wire head_retire = head_clear | (hit_taken & head_offer & ~(head_due0 & head_due1));
    wire next_retire = (head_retire & next_clear) | (hit_taken & next_offer & ~(next_due0 & next_due1));

    // first due event among head lane 0, head lane 1, next lane 0 and next lane 1
    // Both sets of due flags come from registers. The held flags are worked out a cycle ahead, and
    // arriving completions are compared with the next cycle's head and next entries, so that the
    // slices' tags, which arrive late over the spine, meet a short compare only.
    reg [3:0] due_ahead;
    reg [3:0] due_arrived;

    wire [3:0] choose = first_due(due_ahead | due_arrived);

    function [3:0] first_due;
        input [3:0] flags;
        begin
            first_due[0] = flags[0];
            first_due[1] = ~flags[0] & flags[1];
            first_due[2] = ~flags[0] & ~flags[1] & flags[2];
            first_due[3] = ~flags[0] & ~flags[1] & ~flags[2] & flags[3];
        end
    endfunction

    wire       sent_lane = choose[1] | choose[3];
    wire [3:0] sent_entry = (choose[3] | choose[2]) ? next : head;
    wire [4:0] sent_slot = {sent_entry, sent_lane};

    // held due flags of every entry that the window can move to
    // A skip of 15 or 16 lands on an entry that retires in this cycle, so its stale flags are masked.
    wire skip_wraps = skip_offset[4];
    wire skip_following_wraps = skip_offset[4] | (skip_offset[3:0] == 4'd15);
    wire [9:0] due_held = {due_now[{skip_following, 1'b1}] & ~skip_following_wraps,
                           due_now[{skip_following, 1'b0}] & ~skip_following_wraps,
                           due_now[{skip_entry, 1'b1}] & ~skip_wraps,
                           due_now[{skip_entry, 1'b0}] & ~skip_wraps,
                           due_now[{after, 1'b1}], due_now[{after, 1'b0}],
                           due_now[{next, 1'b1}], due_now[{next, 1'b0}],
                           due_now[{head, 1'b1}], due_now[{head, 1'b0}]};

    // a split descriptor keeps its second event for the next cycle
    reg [3:0] due_ahead_next;

    always @(*) begin
        if (head_split) begin
            due_ahead_next = 4'b0010;
        end else if (next_split) begin
            due_ahead_next = 4'b0010;
        end else if (next_retire) begin
            due_ahead_next = due_held[9:6];
        end else if (head_retire) begin
            due_ahead_next = due_held[5:2];
        end else begin
            due_ahead_next = due_held[3:0];
        end
    end

    // head and next entries of the next cycle
    wire [3:0] window_head = next_retire ? skip_entry : (head_retire ? next : head);
    wire [3:0] window_next = next_retire ? skip_following : (head_retire ? after : next);

    // skip target of the next cycle, for each way the head can move
    // Each search stops short of the present head, whose entry may retire in this cycle.
    wire [15:0] passable;

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : passable_entry
            assign passable[p] = live[p] & ~waiting_now[2*p] & ~waiting_now[2*p+1]
                                 & ~due_now[2*p] & ~due_now[2*p+1];
        end
    endgenerate

    wire [31:0] passable_twice = {passable, passable} >> head;
    wire [15:0] blocking = ~passable_twice[15:0];

    function [4:0] lowest;
        input [15:0] bits;
        reg   [7:0]  half;
        reg   [3:0]  quarter;
        reg   [1:0]  pair;
        begin
            lowest[4] = ~|bits;
            lowest[3] = ~|bits[7:0];
            half = lowest[3] ? bits[15:8] : bits[7:0];
            lowest[2] = ~|half[3:0];
            quarter = lowest[2] ? half[7:4] : half[3:0];
            lowest[1] = ~|quarter[1:0];
            pair = lowest[1] ? quarter[3:2] : quarter[1:0];
            lowest[0] = ~pair[0];
            if (lowest[4]) begin
                lowest[3:0] = 4'd0;
            end
        end
    endfunction

    wire [5:0]  jump_start = {1'b0, skip_offset} + 6'd2;
    wire [15:0] jump_range = (jump_start > 6'd15) ? 16'd0 : ~((16'd1 << jump_start[3:0]) - 16'd1);

    wire [4:0] stay_found = lowest(blocking & 16'hfffc);
    wire [4:0] moved_found = lowest(blocking & 16'hfff8);
    wire [4:0] jump_found = lowest(blocking & jump_range);
    wire [4:0] jump_offset = jump_found - skip_offset;
    wire       jump_short = (jump_start > 6'd15) | (jump_offset < 5'd2);

    reg [4:0] skip_offset_next;
    reg [3:0] skip_entry_next;

    always @(*) begin
        if (next_retire) begin
            skip_offset_next = jump_short ? 5'd2 : jump_offset;
            skip_entry_next = jump_short ? skip_entry + 4'd2 : head + jump_found[3:0];
        end else if (head_retire) begin
            skip_offset_next = moved_found - 5'd1;
            skip_entry_next = head + moved_found[3:0];
        end else begin
            skip_offset_next = stay_found;
            skip_entry_next = head + stay_found[3:0];
        end
    end

    // entries retired in this cycle
    wire [15:0] retiring;

    generate
        for (p = 0; p < 16; p = p + 1) begin : retiring_entry
            localparam [3:0] INDEX = p;
            wire [3:0] distance = INDEX - head;

            assign retiring[p] = (head_retire & (distance == 4'd0))
                                 | (next_retire & ({1'b0, distance} < skip_offset));
        end
    endgenerate

    reg [3:0] due_arrived_next;

    integer window_bit;
    integer arriving_token;

    always @(*) begin
        for (window_bit = 0; window_bit < 4; window_bit = window_bit + 1) begin
            due_arrived_next[window_bit] = 1'b0;
            for (arriving_token = 0; arriving_token < TOKENS; arriving_token = arriving_token + 1) begin
                if (done_valid[arriving_token] && done_event[arriving_token]
                    && done_lane[arriving_token] == window_bit[0]
                    && done_tag[4*arriving_token+3 -: 4] == (window_bit[1] ? window_next : window_head)) begin
                    due_arrived_next[window_bit] = 1'b1;
                end
            end
        end
    end

    // event buffers, one for each slice, filled from the lowest free entry
    wire [4*BUFFER-1:0]        buffer_select;
    wire [4*BUFFER*STORED-1:0] buffered;
    wire [3:0]                 incoming_select;
    wire [3:0]                 sent_from;
    reg  [STORED-1:0]          sent_word;

    genvar j;
    genvar c;
    generate
        for (s = 0; s < 4; s = s + 1) begin : event_buffer
            wire [BUFFER-1:0] occupied;
            wire [BUFFER-1:0] first_free;
            wire [3:0]        incoming_candidate;

            assign incoming_candidate[0] = event_slot[5*s+4:5*s] == {head, 1'b0};
            assign incoming_candidate[1] = event_slot[5*s+4:5*s] == {head, 1'b1};
            assign incoming_candidate[2] = event_slot[5*s+4:5*s] == {next, 1'b0};
            assign incoming_candidate[3] = event_slot[5*s+4:5*s] == {next, 1'b1};
            assign incoming_select[s] = hit_event[s] & |(incoming_candidate & choose);

            for (j = 0; j < BUFFER; j = j + 1) begin : entry
                reg              valid;
                reg [4:0]        owner;
                reg [STORED-1:0] word;
                reg [3:0]        candidate;
                wire             entry_clock;

                if (j == 0) begin : lowest
                    assign first_free[j] = ~valid;
                end else begin : higher
                    assign first_free[j] = ~valid & &occupied[j-1:0];
                end

                wire write = hit_event[s] & first_free[j];
                wire select = |(candidate & choose);

                // candidate flags of the next cycle, for each way the head can move
                wire [4:0] owner_next = write ? event_slot[5*s+4:5*s] : owner;
                wire [9:0] window;

                for (c = 0; c < 2; c = c + 1) begin : window_match
                    localparam [0:0] LANE = (c == 1) ? 1'b1 : 1'b0;

                    assign window[c] = owner_next == {head, LANE};
                    assign window[c+2] = owner_next == {next, LANE};
                    assign window[c+4] = owner_next == {after, LANE};
                    assign window[c+6] = owner_next == {skip_entry, LANE};
                    assign window[c+8] = owner_next == {skip_following, LANE};
                end

                qee_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (write),
                    .test_enable (test_enable),
                    .gated_clk   (entry_clock)
                );

                always @(posedge entry_clock) begin
                    word <= event_word[STORED*s+STORED-1:STORED*s];
                    owner <= event_slot[5*s+4:5*s];
                end

                // an event sent in the cycle that it arrives is not kept
                always @(posedge clk) begin
                    if (!rst_n) begin
                        valid <= 1'b0;
                        candidate <= 4'd0;
                    end else begin
                        if (write) begin
                            valid <= ~(hit_taken & incoming_select[s]);
                        end else if (hit_taken & select) begin
                            valid <= 1'b0;
                        end
                        if (next_retire) begin
                            candidate <= window[9:6];
                        end else if (head_retire) begin
                            candidate <= window[5:2];
                        end else begin
                            candidate <= window[3:0];
                        end
                    end
                end

                assign occupied[j] = valid;
                assign buffer_select[BUFFER*s+j] = valid & select;
                assign buffered[STORED*(BUFFER*s+j)+STORED-1:STORED*(BUFFER*s+j)] = word;
            end

            assign sent_from[s] = incoming_select[s] | |buffer_select[BUFFER*s+BUFFER-1:BUFFER*s];
        end
    endgenerate

    // event read, one-hot over the buffered events and the four event lanes
    integer entry_index;

    always @(*) begin
        sent_word = {STORED{1'b0}};
        for (entry_index = 0; entry_index < 4 * BUFFER; entry_index = entry_index + 1) begin
            if (buffer_select[entry_index]) begin
                sent_word = sent_word | buffered[STORED*entry_index +: STORED];
            end
        end
        for (lane_slice = 0; lane_slice < 4; lane_slice = lane_slice + 1) begin
            if (incoming_select[lane_slice]) begin
                sent_word = sent_word | event_word[STORED*lane_slice +: STORED];
            end
        end
    end

    wire [1:0]  sent_slice = {sent_from[3] | sent_from[2], sent_from[3] | sent_from[1]};
    wire [15:0] sent_sequence = (choose[3] | choose[2]) ? following_sequence : release_sequence;
    wire [95:0] hit_report = {sent_sequence, 6'b0, sent_word[56:48], 1'b0, sent_word[69:68], sent_lane,
                              sent_word[67:65], sent_slice, sent_word[64:57], sent_word[47:0]};

    // probe event register
    reg        probe_valid;
    reg [72:0] probe_word;
    reg [70:0] probe_arrival_word;

    integer probe_slice;

    always @(*) begin
        probe_arrival_word = 71'd0;
        for (probe_slice = 0; probe_slice < 4; probe_slice = probe_slice + 1) begin
            if (probe_arrival[probe_slice]) begin
                probe_arrival_word = probe_arrival_word | {event_data_q[76*probe_slice+73 +: 3],
                                                           event_word[STORED*probe_slice +: 68]};
            end
        end
    end

    // The probe slot is decided a cycle ahead from the held due flags alone, and a hit event whose
    // completion has just arrived takes the cycle from it, so the probe waits and no hit is delayed.
    reg  probe_slot;
    wire probe_send = probe_slot & ~|due_arrived;
    wire probe_taken = probe_send & release_ready;
    wire probe_waiting = |probe_arrival | (probe_valid & ~probe_taken);
    wire [95:0] probe_report = {16'b0, 6'b0, probe_word[56:48], probe_word[72:70], 1'b0,
                                probe_word[67:65], probe_word[69:68], probe_word[64:57], probe_word[47:0]};

    wire probe_clock;

    qee_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (|probe_arrival),
        .test_enable (test_enable),
        .gated_clk   (probe_clock)
    );

    always @(posedge probe_clock) begin
        probe_word <= {probe_arrival_word[70:68],
                       probe_arrival[3] | probe_arrival[2],
                       probe_arrival[3] | probe_arrival[1],
                       probe_arrival_word[67:0]};
    end

    assign release_valid = hit_offer | probe_send;
    assign release_event = probe_send ? probe_report : hit_report;

    // allocation from the dispatch register
    wire [3:0] allocate_tag = req_tag[3:0];
    wire allocate_lane0 = slice_req_valid[0] | slice_req_valid[2] | slice_req_valid[4] | slice_req_valid[6];
    wire allocate_lane1 = slice_req_valid[1] | slice_req_valid[3] | slice_req_valid[5] | slice_req_valid[7];

    always @(posedge clk) begin
        if (!rst_n) begin
            live <= 16'd0;
            waiting <= {SLOTS{1'b0}};
            due <= {SLOTS{1'b0}};
            have <= {SLOTS{1'b0}};
            release_sequence <= 16'd0;
            skip_offset <= 5'd2;
            skip_entry <= 4'd2;
            due_ahead <= 4'd0;
            due_arrived <= 4'd0;
            probe_valid <= 1'b0;
            probe_slot <= 1'b0;
        end else begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (dispatch_valid && allocate_tag == entry[3:0]) begin
                    live[entry] <= 1'b1;
                    waiting[2*entry] <= allocate_lane0;
                    waiting[2*entry+1] <= allocate_lane1;
                    due[2*entry] <= 1'b0;
                    due[2*entry+1] <= 1'b0;
                    have[2*entry] <= 1'b0;
                    have[2*entry+1] <= 1'b0;
                end else begin
                    if (retiring[entry]) begin
                        live[entry] <= 1'b0;
                    end
                    waiting[2*entry] <= waiting_now[2*entry];
                    waiting[2*entry+1] <= waiting_now[2*entry+1];
                    due[2*entry] <= due_now[2*entry] & ~(hit_taken && sent_slot == {entry[3:0], 1'b0});
                    due[2*entry+1] <= due_now[2*entry+1] & ~(hit_taken && sent_slot == {entry[3:0], 1'b1});
                    have[2*entry] <= have_now[2*entry] & ~(hit_taken && sent_slot == {entry[3:0], 1'b0});
                    have[2*entry+1] <= have_now[2*entry+1] & ~(hit_taken && sent_slot == {entry[3:0], 1'b1});
                end
            end
            if (next_retire) begin
                release_sequence <= release_sequence + {11'd0, skip_offset};
            end else if (head_retire) begin
                release_sequence <= following_sequence;
            end
            skip_offset <= skip_offset_next;
            skip_entry <= skip_entry_next;
            due_ahead <= due_ahead_next;
            due_arrived <= due_arrived_next;
            probe_valid <= probe_waiting;
            probe_slot <= probe_waiting & ~|due_ahead_next;
        end
    end

    // counts for the dispatcher and the wheel, a sent event counted one cycle late
    reg [3:0] sent_released;

    // The dispatcher counts at most two retired entries a cycle, so the rest of a longer skip is
    // owed to the cycles after.
    reg  [4:0] retire_owed;
    wire [4:0] retired_now = next_retire ? skip_offset : {4'd0, head_retire};
    wire [5:0] retire_total = {1'b0, retire_owed} + {1'b0, retired_now};
    wire [1:0] retire_counted = (retire_total > 6'd1) ? 2'd2 : retire_total[1:0];

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : release_count
            assign slice_release[3*f+2:3*f] = freed[3*f+2:3*f] + {2'b0, sent_released[f]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_released <= 4'd0;
            rob_retire <= 2'd0;
            retire_owed <= 5'd0;
            probe_event_sent <= 1'b0;
        end else begin
            sent_released <= sent_from & {4{hit_taken}};
            rob_retire <= retire_counted;
            retire_owed <= retire_total[4:0] - {3'd0, retire_counted};
            probe_event_sent <= probe_taken;
        end
    end

endmodule
