module qee_dispatch #(
    parameter BANKS = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               scan_mode,
    input  wire               core_ready,
    input  wire               head_valid,
    input  wire [12:0]        head_rule0,
    input  wire               head_enable0,
    input  wire [12:0]        head_rule1,
    input  wire               head_enable1,
    input  wire [15:0]        head_length,
    input  wire               head_uplink,
    input  wire               head_fresh,
    input  wire               head_held,
    input  wire [25:0]        held_rules,
    input  wire [8*BANKS+3:0] held_decode,
    input  wire               head_arrived,
    input  wire [25:0]        capture_rules,
    input  wire [8*BANKS+3:0] capture_decode,
    output wire               head_pop,
    input  wire [4*BANKS-1:0] bubble_req_seen,
    input  wire [20*BANKS-1:0] write_demand_seen,
    input  wire [11:0]        slice_release,
    input  wire [1:0]         rob_retire,
    input  wire [8:0]         queue_used,
    input  wire               probe_credit,
    input  wire               range_errors_write,
    input  wire [31:0]        range_errors_value,
    output reg  [7:0]         slice_req_valid,
    output reg  [5:0]         req_bank,
    output reg  [15:0]        req_index,
    output reg  [7:0]         req_tag,
    output reg  [15:0]        req_length,
    output reg                req_uplink,
    output reg  [4*BANKS-1:0] slice_bubble,
    output reg  [4*BANKS-1:0] slice_drain,
    output wire               admit_stop,
    output reg                dispatch_valid,
    output reg  [9:0]         report_room,
    output reg  [31:0]        range_errors,
    output reg  [15:0]        next_sequence
);

    localparam BANK_COUNT = 4 * BANKS;
    localparam SLICE_LIMIT = 16;
    localparam STOP_PLACES = SLICE_LIMIT - 4;
    localparam ROB_ENTRIES = 16;
    localparam QUEUE_WORDS = 256;
    localparam ENTRY_STOP = ROB_ENTRIES - 3;
    localparam ROOM_STOP = 12;
    localparam [4:0] ENTRIES = 5'd16;
    localparam [4:0] STOP_ABOVE = ENTRIES - 5'd4;
    localparam [4:0] SIDE_ROOM = ENTRIES - 5'd7;
    localparam [4:0] DRAIN_FROM = 5'd9;
    localparam [2:0] SIDE_SPACING = 3'd7;
    localparam [3:0] BUBBLE_PATIENCE = 4'd15;

    // reference fields, {bank, slice, index}
    wire [2:0] bank0 = head_rule0[12:10];
    wire [1:0] slice0 = head_rule0[9:8];
    wire [2:0] bank1 = head_rule1[12:10];
    wire [1:0] slice1 = head_rule1[9:8];

    // The head is either the skid queue's oldest entry (held) or the
    // descriptor in the input register. Every term behind the pop and the
    // write-demand sums is worked out for both, and the held flag picks one
    // at the end, so that its select stays out of the head of those sums.
    localparam DECODE = 2 * BANK_COUNT + 4;
    wire [2*DECODE-1:0] candidate_decode = {held_decode, capture_decode};
    wire [51:0] candidate_rules = {held_rules, capture_rules};
    wire [1:0] candidate_valid = {head_held, head_arrived};

    // admission
    wire [BANK_COUNT-1:0] bank_open;
    wire [BANK_COUNT-1:0] bank_fits1;
    wire [BANK_COUNT-1:0] bank_fits2;
    wire [BANK_COUNT-1:0] bank_stop;
    wire [3:0] slice_room1;
    wire [3:0] slice_room2;
    reg admit_room;

    wire [2*BANK_COUNT-1:0] candidate_target0;
    wire [2*BANK_COUNT-1:0] candidate_target1;
    wire [1:0] candidate_same_rule;
    wire [1:0] candidate_pop;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : candidate
            wire [DECODE-1:0] decode = candidate_decode[DECODE*c +: DECODE];
            wire [12:0] rule0 = candidate_rules[26*c +: 13];
            wire [12:0] rule1 = candidate_rules[26*c+13 +: 13];
            wire [BANK_COUNT-1:0] target0 = decode[BANK_COUNT-1:0];
            wire [BANK_COUNT-1:0] target1 = decode[2*BANK_COUNT-1:BANK_COUNT];
            wire lane_valid0 = decode[2*BANK_COUNT];
            wire lane_valid1 = decode[2*BANK_COUNT+1];
            wire same_bank = decode[2*BANK_COUNT+2];
            wire shared_slice = decode[2*BANK_COUNT+3];

            // a fresh head may take a bank at depth 3 when only one of its references names it
            wire single_fresh = head_fresh & ~same_bank;

            // write-buffer places: one for each reference, two when both name the bank
            wire [BANK_COUNT-1:0] bank_fits = same_bank ? bank_fits2 : bank_fits1;
            wire places0 = |(target0 & bank_fits);
            wire places1 = |(target1 & bank_fits);
            wire bank_clear0 = ~lane_valid0 | ((single_fresh | |(target0 & bank_open)) & places0);
            wire bank_clear1 = ~lane_valid1 | ((single_fresh | |(target1 & bank_open)) & places1);

            wire slice_clear0 = ~lane_valid0 | (shared_slice ? slice_room2[rule0[9:8]] : slice_room1[rule0[9:8]]);
            wire slice_clear1 = ~lane_valid1 | (shared_slice ? slice_room2[rule1[9:8]] : slice_room1[rule1[9:8]]);

            assign candidate_pop[c] = candidate_valid[c] & admit_room & bank_clear0 & bank_clear1 & slice_clear0 & slice_clear1;
            assign candidate_target0[BANK_COUNT*c +: BANK_COUNT] = target0;
            assign candidate_target1[BANK_COUNT*c +: BANK_COUNT] = target1;
            assign candidate_same_rule[c] = same_bank & (rule0[7:0] == rule1[7:0]);
        end
    endgenerate

    assign head_pop = head_held ? candidate_pop[1] : candidate_pop[0];

    // the head's own decode, for the lanes, the slice counts and the error count
    wire [DECODE-1:0] head_decode = head_held ? held_decode : capture_decode;
    wire lane_valid0 = head_decode[2*BANK_COUNT];
    wire lane_valid1 = head_decode[2*BANK_COUNT+1];
    wire range_error0 = head_enable0 & ~lane_valid0;
    wire range_error1 = head_enable1 & ~lane_valid1;

    // desc_ready falls while a bank, a slice, the reorder buffer or the report queue is short
    // of room for the descriptors it may still take, or a bubble is late
    wire [3:0] slice_stop;
    wire [BANK_COUNT-1:0] late_next;
    reg bubble_stop;
    reg entry_stop;
    reg room_stop;

    assign admit_stop = |bank_stop | |slice_stop | bubble_stop | entry_stop | room_stop;

    // virtual depth V, write demand W, bubbles
    wire [BANK_COUNT-1:0] grant;
    wire [BANK_COUNT-1:0] drain_grant;

    localparam STATE = 38;

    genvar k;
    genvar q;
    generate
        for (k = 0; k < BANK_COUNT; k = k + 1) begin : bank_state
            reg [1:0] depth;
            reg       open;
            reg       granted;
            reg [2:0] side_spacing;
            reg [4:0] demand;
            reg       fits1;
            reg       fits2;
            reg       side_room;
            reg [2:0] filled;
            reg       last_hit;
            reg [7:0] last_rule;
            reg       older_hit;
            reg [7:0] older_rule;
            reg [2:0] queued_filled;
            reg [2:0] taken_filled;

            wire held_twice = candidate_target0[BANK_COUNT+k] & candidate_target1[BANK_COUNT+k];
            wire arrived_twice = head_arrived & candidate_target0[k] & candidate_target1[k];
            wire twice = head_held ? held_twice : arrived_twice;
            wire [1:0] lowered = depth - {1'b0, depth != 2'd0};

            // a probe or configuration access gets its own bubble, which never drains
            wire grant_allowed = ~granted & (side_spacing == 3'd0) & side_room & (depth != 2'd3) & ~((depth == 2'd2) & twice);
            assign grant[k] = bubble_req_seen[k] & grant_allowed;

            wire [1:0] filled_count = {1'b0, filled[0]} + {1'b0, filled[1]} + {1'b0, filled[2]};
            wire [1:0] taken_count = {1'b0, taken_filled[0]} + {1'b0, taken_filled[1]} + {1'b0, taken_filled[2]};
            wire [1:0] queued_count = {1'b0, queued_filled[0]} + {1'b0, queued_filled[1]} + {1'b0, queued_filled[2]};

            // The next state is worked out for six cases and picked just ahead
            // of the flops: no pop, a pop of the input register's descriptor and
            // a pop of the held one, each with a bubble granted and without. The
            // pop settles late, the request comes from the merger's registers
            // across the hub, and the write-demand sums behind them are long.
            wire [6*STATE-1:0] state_case;

            for (q = 0; q < 6; q = q + 1) begin : bank_case
                localparam HELD = q / 4;
                wire popped = q / 2 != 0;
                wire [7:0] index0 = candidate_rules[26*HELD +: 8];
                wire [7:0] index1 = candidate_rules[26*HELD+13 +: 8];
                wire send0 = popped & candidate_target0[BANK_COUNT*HELD+k];
                wire send1 = popped & candidate_target1[BANK_COUNT*HELD+k];
                wire grant_here = q % 2 == 1;

                // a drain bubble behind the lanes, while it leaves V at 2 or less
                wire [1:0] lanes = {1'b0, send0} + {1'b0, send1};
                wire [2:0] lane_depth = {1'b0, lowered} + {1'b0, lanes};
                wire busy = (depth != 2'd0) | send0 | send1;
                wire drain = ~grant_here & ~granted & busy & (demand >= DRAIN_FROM) & (lane_depth <= 3'd1);

                // Each slot without a macro read drains one buffered word. It is
                // credited against W only while W exceeds the filled slots among the
                // three before it, because those may not have reached the buffer.
                wire match0 = (last_hit & (last_rule == index0)) | (older_hit & (older_rule == index0));
                wire match1_ahead = (last_hit & (last_rule == index1)) | (older_hit & (older_rule == index1));
                wire match1_behind = (last_hit & (last_rule == index1)) | candidate_same_rule[HELD];
                wire [1:0] filled_lane1 = send0 ? ({1'b0, filled[0]} + {1'b0, filled[1]} + 2'd1) : filled_count;
                wire [1:0] filled_bubble = send1 ? ({1'b0, send0 | filled[0]} + {1'b0, send0 ? filled[0] : filled[1]} + 2'd1) : filled_lane1;
                wire match1 = send0 ? match1_behind : match1_ahead;

                wire empty_slot = (depth == 2'd0) & ~send0 & ~send1 & ~grant_here & ~drain;
                wire credit_empty = empty_slot & (demand > {3'b0, filled_count});
                wire credit0 = send0 & match0 & (demand > {3'b0, filled_count});
                wire credit1 = send1 & match1 & (demand > {3'b0, filled_lane1});
                wire credit_drain = drain & (demand > {3'b0, filled_bubble});

                wire [2:0] added_places = {2'b0, send0} + {2'b0, send1} + {2'b0, grant_here};
                wire [2:0] credits = {2'b0, credit_empty} + {2'b0, credit0} + {2'b0, credit1} + {2'b0, credit_drain};
                wire [4:0] demand_counted = demand + {2'b0, added_places} - {2'b0, credits};

                // The bank's own demand, seen two cycles late, covers the slots taken up
                // to four cycles ago. Adding the filled slots taken since and those
                // still queued gives a second bound, which is smaller whenever hits
                // merge in the write buffer.
                wire [1:0] lane_ones = {send0 & send1, send0 | send1};
                wire [5:0] queue_list = {3'b0, queued_filled} | ({4'b0, lane_ones} << depth) | ({5'b0, grant_here} << (depth + lanes));
                wire       taken = (depth != 2'd0) & queue_list[0];
                wire [2:0] queued_next = (depth != 2'd0) ? queue_list[3:1] : queue_list[2:0];
                wire [5:0] demand_reported = {1'b0, write_demand_seen[5*k +: 5]} + {4'b0, taken_count} + {4'b0, queued_count} + {3'b0, added_places};
                wire [4:0] demand_next = (demand_reported < {1'b0, demand_counted}) ? demand_reported[4:0] : demand_counted;

                wire [1:0] added = {1'b0, send0} + {1'b0, send1} + {1'b0, grant_here | drain};
                wire [1:0] depth_next = lowered + added;

                // last three slots, newest first
                reg [2:0] filled_next;
                reg       last_hit_next;
                reg [7:0] last_rule_next;
                reg       older_hit_next;
                reg [7:0] older_rule_next;

                always @(*) begin
                    filled_next = filled;
                    last_hit_next = last_hit;
                    last_rule_next = last_rule;
                    older_hit_next = older_hit;
                    older_rule_next = older_rule;
                    if (empty_slot) begin
                        filled_next = {filled_next[1:0], 1'b0};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b0;
                    end
                    if (send0) begin
                        filled_next = {filled_next[1:0], 1'b1};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b1;
                        last_rule_next = index0;
                    end
                    if (send1) begin
                        filled_next = {filled_next[1:0], 1'b1};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b1;
                        last_rule_next = index1;
                    end
                    if (grant_here | drain) begin
                        filled_next = {filled_next[1:0], grant_here};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b0;
                    end
                end

                wire stop = demand + {2'b0, added_places} > STOP_ABOVE;

                // the smaller of two bounds is under a limit when either one is
                wire fits1_next = (demand_reported <= {1'b0, ENTRIES - 5'd1}) | (demand_counted <= ENTRIES - 5'd1);
                wire fits2_next = (demand_reported <= {1'b0, ENTRIES - 5'd2}) | (demand_counted <= ENTRIES - 5'd2);
                wire room_next = (demand_reported <= {1'b0, SIDE_ROOM}) | (demand_counted <= SIDE_ROOM);
                wire open_next = depth_next != 2'd3;

                assign state_case[STATE*q +: STATE] = {drain, stop, taken, queued_next, older_rule_next, older_hit_next,
                    last_rule_next, last_hit_next, filled_next, open_next, depth_next, room_next, fits2_next, fits1_next,
                    demand_next};
            end

            // pop last, since it settles last
            wire [STATE-1:0] idle_state = grant[k] ? state_case[STATE*1 +: STATE] : state_case[STATE*0 +: STATE];
            wire [STATE-1:0] arrived_state = grant[k] ? state_case[STATE*3 +: STATE] : state_case[STATE*2 +: STATE];
            wire [STATE-1:0] held_state = grant[k] ? state_case[STATE*5 +: STATE] : state_case[STATE*4 +: STATE];
            wire [STATE-1:0] popped_state = head_held ? held_state : arrived_state;
            wire [STATE-1:0] next_state = head_pop ? popped_state : idle_state;

            assign drain_grant[k] = next_state[37];
            assign bank_stop[k] = next_state[36];

            always @(posedge clk) begin
                if (!rst_n) begin
                    depth <= 2'd0;
                    open <= 1'b1;
                    granted <= 1'b0;
                    side_spacing <= 3'd0;
                    demand <= 5'd0;
                    fits1 <= 1'b1;
                    fits2 <= 1'b1;
                    side_room <= 1'b1;
                    filled <= 3'd0;
                    last_hit <= 1'b0;
                    older_hit <= 1'b0;
                    queued_filled <= 3'd0;
                    taken_filled <= 3'd0;
                end else begin
                    demand <= next_state[4:0];
                    fits1 <= next_state[5];
                    fits2 <= next_state[6];
                    side_room <= next_state[7];
                    depth <= next_state[9:8];
                    open <= next_state[10];
                    filled <= next_state[13:11];
                    last_hit <= next_state[14];
                    older_hit <= next_state[23];
                    queued_filled <= next_state[34:32];
                    taken_filled <= {taken_filled[1:0], next_state[35]};
                    granted <= grant[k] | drain_grant[k];
                    side_spacing <= grant[k] ? SIDE_SPACING : side_spacing - {2'b0, side_spacing != 3'd0};
                end
            end

            always @(posedge clk) begin
                last_rule <= next_state[22:15];
                older_rule <= next_state[31:24];
            end

            // A request that has waited 16 cycles outside the spacing after a grant is
            // late, and clears desc_ready until it falls. Pops are never held for it, so
            // only the two descriptors in the input queue still raise V and W.
            reg [3:0] bubble_wait;
            reg       bubble_late;

            wire bubble_waiting = bubble_req_seen[k] & ~grant[k] & (side_spacing == 3'd0);

            assign late_next[k] = bubble_req_seen[k] & (bubble_late | (bubble_waiting & (bubble_wait == BUBBLE_PATIENCE)));

            always @(posedge clk) begin
                if (!rst_n || !bubble_req_seen[k]) begin
                    bubble_wait <= 4'd0;
                end else if (bubble_waiting && bubble_wait != BUBBLE_PATIENCE) begin
                    bubble_wait <= bubble_wait + 4'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    bubble_late <= 1'b0;
                end else begin
                    bubble_late <= late_next[k];
                end
            end

            assign bank_open[k] = open;
            assign bank_fits1[k] = fits1;
            assign bank_fits2[k] = fits2;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            bubble_stop <= 1'b0;
        end else begin
            bubble_stop <= |late_next;
        end
    end

    // per-slice reservations
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice_state
            reg [4:0] outstanding;
            reg       room1;
            reg       room2;

            wire [1:0] sent = {1'b0, lane_valid0 & (slice0 == s)} + {1'b0, lane_valid1 & (slice1 == s)};
            wire [4:0] kept = outstanding - {2'b0, slice_release[3*s+2:3*s]};
            wire [4:0] after_pop = kept + {3'b0, sent};

            // the input queue can still hold two descriptors with four references
            assign slice_stop[s] = head_pop ? (after_pop > STOP_PLACES) : (kept > STOP_PLACES);

            always @(posedge clk) begin
                if (!rst_n) begin
                    outstanding <= 5'd0;
                    room1 <= 1'b1;
                    room2 <= 1'b1;
                end else if (head_pop) begin
                    outstanding <= after_pop;
                    room1 <= after_pop <= SLICE_LIMIT - 1;
                    room2 <= after_pop <= SLICE_LIMIT - 2;
                end else begin
                    outstanding <= kept;
                    room1 <= kept <= SLICE_LIMIT - 1;
                    room2 <= kept <= SLICE_LIMIT - 2;
                end
            end

            assign slice_room1[s] = room1;
            assign slice_room2[s] = room2;
        end
    endgenerate

    // reorder buffer and report queue room
    // The entry and room stops are registered, so a descriptor may still be popped in the cycle
    // after them, and the input queue may hold two more. 13 entries leave one for each of the
    // three. 12 words leave two for each, one for a wheel credit, one for a probe event counted
    // both in the queue and as a credit for a cycle, and one for the head entry's first event,
    // counted in the queue and in flight until the entry retires.
    reg [4:0] in_flight;

    wire [4:0] in_flight_kept = in_flight - {3'b0, rob_retire};
    wire signed [11:0] room_kept = QUEUE_WORDS - {3'b0, queue_used} - {6'b0, in_flight_kept, 1'b0} - {11'b0, probe_credit};
    wire signed [11:0] room_after_pop = room_kept - 12'sd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 5'd0;
            admit_room <= 1'b0;
            report_room <= 10'd0;
            entry_stop <= 1'b0;
            room_stop <= 1'b0;
        end else if (head_pop) begin
            in_flight <= in_flight_kept + 5'd1;
            admit_room <= core_ready & (in_flight_kept < ROB_ENTRIES - 1) & (room_after_pop >= 12'sd2);
            report_room <= room_after_pop < 12'sd0 ? 10'd0 : room_after_pop[9:0];
            entry_stop <= in_flight_kept >= ENTRY_STOP - 1;
            room_stop <= room_after_pop < ROOM_STOP;
        end else begin
            in_flight <= in_flight_kept;
            admit_room <= core_ready & (in_flight_kept < ROB_ENTRIES) & (room_kept >= 12'sd2);
            report_room <= room_kept < 12'sd0 ? 10'd0 : room_kept[9:0];
            entry_stop <= in_flight_kept >= ENTRY_STOP;
            room_stop <= room_kept < ROOM_STOP;
        end
    end

    // sequence numbers
    always @(posedge clk) begin
        if (!rst_n) begin
            next_sequence <= 16'd0;
        end else if (head_pop) begin
            next_sequence <= next_sequence + 16'd1;
        end
    end

    // Range errors are counted a cycle after the pop, so that the pop decision
    // stays out of the counter's path. A write discards a count still pending.
    reg [1:0] range_pending;

    wire [31:0] errors_one = &range_errors ? range_errors : range_errors + 32'd1;
    wire [31:0] errors_two = &range_errors[31:1] ? 32'hffff_ffff : range_errors + 32'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            range_pending <= 2'd0;
            range_errors <= 32'd0;
        end else begin
            range_pending <= {1'b0, head_pop & range_error0} + {1'b0, head_pop & range_error1};
            if (range_errors_write) begin
                range_errors <= range_errors_value;
            end else if (range_pending[1]) begin
                range_errors <= errors_two;
            end else if (range_pending[0]) begin
                range_errors <= errors_one;
            end
        end
    end

    // dispatch register
    always @(posedge clk) begin
        if (!rst_n) begin
            slice_req_valid <= 8'd0;
            slice_bubble <= {BANK_COUNT{1'b0}};
            slice_drain <= {BANK_COUNT{1'b0}};
            dispatch_valid <= 1'b0;
        end else begin
            slice_req_valid[0] <= head_pop & lane_valid0 & (slice0 == 2'd0);
            slice_req_valid[1] <= head_pop & lane_valid1 & (slice1 == 2'd0);
            slice_req_valid[2] <= head_pop & lane_valid0 & (slice0 == 2'd1);
            slice_req_valid[3] <= head_pop & lane_valid1 & (slice1 == 2'd1);
            slice_req_valid[4] <= head_pop & lane_valid0 & (slice0 == 2'd2);
            slice_req_valid[5] <= head_pop & lane_valid1 & (slice1 == 2'd2);
            slice_req_valid[6] <= head_pop & lane_valid0 & (slice0 == 2'd3);
            slice_req_valid[7] <= head_pop & lane_valid1 & (slice1 == 2'd3);
            slice_bubble <= grant;
            slice_drain <= drain_grant;
            dispatch_valid <= head_pop;
        end
    end

    // lane fields load whenever a head is present, and are read only with a valid
    wire lane_clock;

    qee_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (head_valid),
        .test_enable (scan_en | scan_mode),
        .gated_clk   (lane_clock)
    );

    always @(posedge lane_clock) begin
        req_bank <= {bank1, bank0};
        req_index <= {head_rule1[7:0], head_rule0[7:0]};
        req_tag <= {next_sequence[3:0], next_sequence[3:0]};
        req_length <= head_length;
        req_uplink <= head_uplink;
    end

endmodule
