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
    input  wire [8*BANKS+3:0] head_decode,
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
    localparam SLICE_LIMIT = 12;
    localparam ROB_ENTRIES = 16;
    localparam QUEUE_WORDS = 256;
    localparam [4:0] ENTRIES = 5'd16;
    localparam [4:0] STOP_ABOVE = ENTRIES - 5'd4;
    localparam [4:0] SIDE_ROOM = ENTRIES - 5'd7;
    localparam [4:0] DRAIN_FROM = 5'd9;
    localparam [2:0] SIDE_SPACING = 3'd7;

    // reference fields, {bank, slice, index}
    wire [2:0] bank0 = head_rule0[12:10];
    wire [1:0] slice0 = head_rule0[9:8];
    wire [2:0] bank1 = head_rule1[12:10];
    wire [1:0] slice1 = head_rule1[9:8];

    // bank decode of both lanes, registered with the descriptor
    wire [BANK_COUNT-1:0] target0 = head_decode[BANK_COUNT-1:0];
    wire [BANK_COUNT-1:0] target1 = head_decode[2*BANK_COUNT-1:BANK_COUNT];
    wire lane_valid0 = head_decode[2*BANK_COUNT];
    wire lane_valid1 = head_decode[2*BANK_COUNT+1];
    wire same_bank = head_decode[2*BANK_COUNT+2];
    wire shared_slice = head_decode[2*BANK_COUNT+3];
    wire range_error0 = head_enable0 & ~lane_valid0;
    wire range_error1 = head_enable1 & ~lane_valid1;

    genvar s;
    // admission
    wire [BANK_COUNT-1:0] bank_open;
    wire [BANK_COUNT-1:0] bank_fits1;
    wire [BANK_COUNT-1:0] bank_fits2;
    wire [BANK_COUNT-1:0] bank_stop;
    wire [3:0] slice_room1;
    wire [3:0] slice_room2;
    reg admit_room;

    // a fresh head may take a bank at depth 3 when only one of its references names it
    wire single_fresh = head_fresh & ~same_bank;
    wire same_rule = same_bank & (head_rule0[7:0] == head_rule1[7:0]);

    // write-buffer places: one for each reference, two when both name the bank
    wire [BANK_COUNT-1:0] bank_fits = same_bank ? bank_fits2 : bank_fits1;
    wire places0 = |(target0 & bank_fits);
    wire places1 = |(target1 & bank_fits);
    wire bank_clear0 = ~lane_valid0 | ((single_fresh | |(target0 & bank_open)) & places0);
    wire bank_clear1 = ~lane_valid1 | ((single_fresh | |(target1 & bank_open)) & places1);

    wire slice_clear0 = ~lane_valid0 | (shared_slice ? slice_room2[slice0] : slice_room1[slice0]);
    wire slice_clear1 = ~lane_valid1 | (shared_slice ? slice_room2[slice1] : slice_room1[slice1]);

    assign head_pop = head_valid & admit_room & bank_clear0 & bank_clear1 & slice_clear0 & slice_clear1;

    // desc_ready falls while a bank is short of places for the descriptors it may still take
    assign admit_stop = |bank_stop;

    // virtual depth V, write demand W, bubbles
    wire [BANK_COUNT-1:0] grant;
    wire [BANK_COUNT-1:0] drain_grant;

    genvar k;
    genvar p;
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

            wire twice = head_valid & target0[k] & target1[k];
            wire [1:0] lowered = depth - {1'b0, depth != 2'd0};

            // a probe or configuration access gets its own bubble, which never drains
            wire grant_allowed = ~granted & (side_spacing == 3'd0) & side_room & (depth != 2'd3) & ~((depth == 2'd2) & twice);
            assign grant[k] = bubble_req_seen[k] & grant_allowed;

            wire [1:0] filled_count = {1'b0, filled[0]} + {1'b0, filled[1]} + {1'b0, filled[2]};
            wire match0 = (last_hit & (last_rule == head_rule0[7:0])) | (older_hit & (older_rule == head_rule0[7:0]));
            wire match1_ahead = (last_hit & (last_rule == head_rule1[7:0])) | (older_hit & (older_rule == head_rule1[7:0]));
            wire match1_behind = (last_hit & (last_rule == head_rule1[7:0])) | same_rule;
            wire [1:0] taken_count = {1'b0, taken_filled[0]} + {1'b0, taken_filled[1]} + {1'b0, taken_filled[2]};
            wire [1:0] queued_count = {1'b0, queued_filled[0]} + {1'b0, queued_filled[1]} + {1'b0, queued_filled[2]};

            // The next state is worked out for a pop and for none, each with a
            // bubble request seen and without, and the pop and the request pick one
            // just ahead of the flops. The pop settles late, the request comes
            // from the merger's registers across the hub, and the write-demand
            // sums behind both are long.
            wire [3:0]  drain_case;
            wire [3:0]  stop_case;
            wire [19:0] demand_case;
            wire [3:0]  fits1_case;
            wire [3:0]  fits2_case;
            wire [3:0]  room_case;
            wire [7:0]  depth_case;
            wire [3:0]  open_case;
            wire [11:0] filled_case;
            wire [3:0]  last_hit_case;
            wire [31:0] last_rule_case;
            wire [3:0]  older_hit_case;
            wire [31:0] older_rule_case;
            wire [11:0] queued_case;
            wire [3:0]  taken_case;

            for (p = 0; p < 4; p = p + 1) begin : next_case
                wire send0 = (p / 2 == 1) & target0[k];
                wire send1 = (p / 2 == 1) & target1[k];
                wire grant_here = (p % 2 == 1) & grant_allowed;

                // a drain bubble behind the lanes, while it leaves V at 2 or less
                wire [1:0] lanes = {1'b0, send0} + {1'b0, send1};
                wire [2:0] lane_depth = {1'b0, lowered} + {1'b0, lanes};
                wire busy = (depth != 2'd0) | send0 | send1;
                wire drain = ~grant_here & ~granted & busy & (demand >= DRAIN_FROM) & (lane_depth <= 3'd1);

                // Each slot without a macro read drains one buffered word. It is
                // credited against W only while W exceeds the filled slots among the
                // three before it, because those may not have reached the buffer.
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
                        last_rule_next = head_rule0[7:0];
                    end
                    if (send1) begin
                        filled_next = {filled_next[1:0], 1'b1};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b1;
                        last_rule_next = head_rule1[7:0];
                    end
                    if (grant_here | drain) begin
                        filled_next = {filled_next[1:0], grant_here};
                        older_hit_next = last_hit_next;
                        older_rule_next = last_rule_next;
                        last_hit_next = 1'b0;
                    end
                end

                assign drain_case[p] = drain;
                assign stop_case[p] = demand + {2'b0, added_places} > STOP_ABOVE;
                assign demand_case[5*p +: 5] = demand_next;
                assign fits1_case[p] = demand_next <= ENTRIES - 5'd1;
                assign fits2_case[p] = demand_next <= ENTRIES - 5'd2;
                assign room_case[p] = demand_next <= SIDE_ROOM;
                assign depth_case[2*p +: 2] = depth_next;
                assign open_case[p] = depth_next != 2'd3;
                assign filled_case[3*p +: 3] = filled_next;
                assign last_hit_case[p] = last_hit_next;
                assign last_rule_case[8*p +: 8] = last_rule_next;
                assign older_hit_case[p] = older_hit_next;
                assign older_rule_case[8*p +: 8] = older_rule_next;
                assign queued_case[3*p +: 3] = queued_next;
                assign taken_case[p] = taken;
            end

            wire [1:0] pick = {head_pop, bubble_req_seen[k]};
            assign drain_grant[k] = drain_case[pick];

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
                    depth <= depth_case[2*pick +: 2];
                    open <= open_case[pick];
                    granted <= grant[k] | drain_grant[k];
                    side_spacing <= grant[k] ? SIDE_SPACING : side_spacing - {2'b0, side_spacing != 3'd0};
                    demand <= demand_case[5*pick +: 5];
                    fits1 <= fits1_case[pick];
                    fits2 <= fits2_case[pick];
                    side_room <= room_case[pick];
                    filled <= filled_case[3*pick +: 3];
                    last_hit <= last_hit_case[pick];
                    older_hit <= older_hit_case[pick];
                    queued_filled <= queued_case[3*pick +: 3];
                    taken_filled <= {taken_filled[1:0], taken_case[pick]};
                end
            end

            always @(posedge clk) begin
                last_rule <= last_rule_case[8*pick +: 8];
                older_rule <= older_rule_case[8*pick +: 8];
            end

            assign bank_open[k] = open;
            assign bank_fits1[k] = fits1;
            assign bank_fits2[k] = fits2;
            assign bank_stop[k] = stop_case[pick];
        end
    endgenerate

    // per-slice reservations
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice_state
            reg [3:0] outstanding;
            reg       room1;
            reg       room2;

            wire [1:0] sent = {1'b0, lane_valid0 & (slice0 == s)} + {1'b0, lane_valid1 & (slice1 == s)};
            wire [3:0] kept = outstanding - {1'b0, slice_release[3*s+2:3*s]};
            wire [3:0] after_pop = kept + {2'b0, sent};

            always @(posedge clk) begin
                if (!rst_n) begin
                    outstanding <= 4'd0;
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
    reg [4:0] in_flight;

    wire [4:0] in_flight_kept = in_flight - {3'b0, rob_retire};
    wire signed [11:0] room_kept = QUEUE_WORDS - {3'b0, queue_used} - {6'b0, in_flight_kept, 1'b0} - {11'b0, probe_credit};
    wire signed [11:0] room_after_pop = room_kept - 12'sd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 5'd0;
            admit_room <= 1'b0;
            report_room <= 10'd0;
        end else if (head_pop) begin
            in_flight <= in_flight_kept + 5'd1;
            admit_room <= core_ready & (in_flight_kept < ROB_ENTRIES - 1) & (room_after_pop >= 12'sd2);
            report_room <= room_after_pop < 12'sd0 ? 10'd0 : room_after_pop[9:0];
        end else begin
            in_flight <= in_flight_kept;
            admit_room <= core_ready & (in_flight_kept < ROB_ENTRIES) & (room_kept >= 12'sd2);
            report_room <= room_kept < 12'sd0 ? 10'd0 : room_kept[9:0];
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
