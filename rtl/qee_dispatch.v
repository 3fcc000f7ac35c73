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
    output wire               head_pop,
    input  wire [4*BANKS-1:0] bubble_req_seen,
    input  wire [4*BANKS-1:0] bank_hold_seen,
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
    output reg                dispatch_valid,
    output reg  [9:0]         report_room,
    output reg  [31:0]        range_errors,
    output reg  [15:0]        next_sequence
);

    localparam BANK_COUNT = 4 * BANKS;
    localparam SLICE_LIMIT = 12;
    localparam ROB_ENTRIES = 16;
    localparam QUEUE_WORDS = 256;
    localparam [2:0] BANK_LIMIT = BANKS[2:0];

    // reference fields, {bank, slice, index}
    wire [2:0] bank0 = head_rule0[12:10];
    wire [1:0] slice0 = head_rule0[9:8];
    wire [2:0] bank1 = head_rule1[12:10];
    wire [1:0] slice1 = head_rule1[9:8];

    wire inside0 = bank0 < BANK_LIMIT;
    wire inside1 = bank1 < BANK_LIMIT;
    wire lane_valid0 = head_enable0 & inside0;
    wire lane_valid1 = head_enable1 & inside1;
    wire range_error0 = head_enable0 & ~inside0;
    wire range_error1 = head_enable1 & ~inside1;

    // bank decode of both lanes
    wire [BANK_COUNT-1:0] target0;
    wire [BANK_COUNT-1:0] target1;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice_decode
            for (b = 0; b < BANKS; b = b + 1) begin : bank_decode
                assign target0[BANKS*s+b] = lane_valid0 & (slice0 == s) & (bank0 == b);
                assign target1[BANKS*s+b] = lane_valid1 & (slice1 == s) & (bank1 == b);
            end
        end
    endgenerate

    // admission
    wire [BANK_COUNT-1:0] bank_open;
    wire [3:0] slice_room1;
    wire [3:0] slice_room2;
    reg admit_room;

    // a fresh head may take a bank at depth 3 when only one of its references names it
    wire same_bank = lane_valid0 & lane_valid1 & (head_rule0[12:8] == head_rule1[12:8]);
    wire single_fresh = head_fresh & ~same_bank;

    // a bank whose write buffer is nearly full takes no new request until it has drained
    wire bank_held0 = |(target0 & bank_hold_seen);
    wire bank_held1 = |(target1 & bank_hold_seen);
    wire bank_clear0 = ~lane_valid0 | ((single_fresh | |(target0 & bank_open)) & ~bank_held0);
    wire bank_clear1 = ~lane_valid1 | ((single_fresh | |(target1 & bank_open)) & ~bank_held1);

    wire shared_slice = lane_valid0 & lane_valid1 & (slice0 == slice1);
    wire slice_clear0 = ~lane_valid0 | (shared_slice ? slice_room2[slice0] : slice_room1[slice0]);
    wire slice_clear1 = ~lane_valid1 | (shared_slice ? slice_room2[slice1] : slice_room1[slice1]);

    assign head_pop = head_valid & admit_room & bank_clear0 & bank_clear1 & slice_clear0 & slice_clear1;

    // virtual depth, bubbles
    wire [BANK_COUNT-1:0] grant;

    genvar k;
    generate
        for (k = 0; k < BANK_COUNT; k = k + 1) begin : bank_state
            reg [1:0] depth;
            reg       open;
            reg       granted;

            // depth never passes 3, because no bubble is granted at 3, nor at 2 while the head names the bank twice,
            // and a pop at 3 adds one request as depth falls by one. so a closed bank is at exactly 3.
            wire twice = head_valid & target0[k] & target1[k];
            wire busy = (depth == 2'd1) | (depth == 2'd2);
            assign grant[k] = bubble_req_seen[k] & ~granted & busy & ~((depth == 2'd2) & twice);

            wire [1:0] lowered = depth - {1'b0, depth != 2'd0};
            wire [1:0] added = {1'b0, head_pop & target0[k]} + {1'b0, head_pop & target1[k]} + {1'b0, grant[k]};
            wire [1:0] depth_next = lowered + added;

            always @(posedge clk) begin
                if (!rst_n) begin
                    depth <= 2'd0;
                    open <= 1'b1;
                    granted <= 1'b0;
                end else begin
                    depth <= depth_next;
                    open <= depth_next != 2'd3;
                    granted <= grant[k];
                end
            end

            assign bank_open[k] = open;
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
