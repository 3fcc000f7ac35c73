module datapath_harness #(
    parameter BANKS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                scan_mode,
    input  wire                core_ready,
    input  wire                desc_valid,
    input  wire [63:0]         desc_data,
    output wire                desc_ready,
    output wire                report_valid,
    output wire [95:0]         report_data,
    input  wire                report_ready,
    output wire [7:0]          slice_req_valid,
    output wire [5:0]          req_bank,
    output wire [15:0]         req_index,
    output wire [7:0]          req_tag,
    output wire [15:0]         req_length,
    output wire                req_uplink,
    output wire [4*BANKS-1:0]  slice_bubble,
    output wire [4*BANKS-1:0]  slice_drain,
    input  wire [4*BANKS-1:0]  done_valid,
    input  wire [16*BANKS-1:0] done_tag,
    input  wire [4*BANKS-1:0]  done_lane,
    input  wire [4*BANKS-1:0]  done_event,
    input  wire [3:0]          event_valid,
    input  wire [303:0]        event_data,
    input  wire [4*BANKS-1:0]  bubble_req,
    input  wire [20*BANKS-1:0] write_demand,
    output wire [20*BANKS-1:0] demand_seen,
    output wire [20*BANKS-1:0] bank_demand,
    output wire [8*BANKS-1:0]  bank_depth,
    input  wire                probe_credit,
    output wire                probe_event_sent,
    output wire [9:0]          report_room,
    input  wire                range_errors_write,
    input  wire [31:0]         range_errors_value,
    output wire [31:0]         range_errors,
    output wire [15:0]         next_sequence,
    output wire [8:0]          queue_used,
    output wire                release_valid,
    output wire [95:0]         release_event,
    output wire                release_ready
);

    wire        head_valid;
    wire [12:0] head_rule0;
    wire        head_enable0;
    wire [12:0] head_rule1;
    wire        head_enable1;
    wire [15:0] head_length;
    wire        head_uplink;
    wire        head_fresh;
    wire        head_held;
    wire [25:0] held_rules;
    wire [8*BANKS+3:0] held_decode;
    wire        head_arrived;
    wire [25:0] capture_rules;
    wire [8*BANKS+3:0] capture_decode;
    wire        head_pop;

    wire [4*BANKS-1:0] bubble_req_seen;
    wire [20*BANKS-1:0] write_demand_seen;
    wire [11:0]        slice_release;
    wire [1:0]         rob_retire;
    wire               dispatch_valid;
    wire               admit_stop;

    qee_input #(
        .BANKS (BANKS)
    ) u_input (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .core_ready     (core_ready & ~admit_stop),
        .desc_valid     (desc_valid),
        .desc_data      (desc_data),
        .desc_ready     (desc_ready),
        .head_valid     (head_valid),
        .head_rule0     (head_rule0),
        .head_enable0   (head_enable0),
        .head_rule1     (head_rule1),
        .head_enable1   (head_enable1),
        .head_length    (head_length),
        .head_uplink    (head_uplink),
        .head_fresh     (head_fresh),
        .head_held      (head_held),
        .held_rules     (held_rules),
        .held_decode    (held_decode),
        .head_arrived   (head_arrived),
        .capture_rules  (capture_rules),
        .capture_decode (capture_decode),
        .head_pop       (head_pop)
    );

    qee_dispatch #(
        .BANKS (BANKS)
    ) u_dispatch (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .core_ready         (core_ready),
        .head_valid         (head_valid),
        .head_rule0         (head_rule0),
        .head_enable0       (head_enable0),
        .head_rule1         (head_rule1),
        .head_enable1       (head_enable1),
        .head_length        (head_length),
        .head_uplink        (head_uplink),
        .head_fresh         (head_fresh),
        .head_held          (head_held),
        .held_rules         (held_rules),
        .held_decode        (held_decode),
        .head_arrived       (head_arrived),
        .capture_rules      (capture_rules),
        .capture_decode     (capture_decode),
        .head_pop           (head_pop),
        .bubble_req_seen    (bubble_req_seen),
        .write_demand_seen  (write_demand_seen),
        .slice_release      (slice_release),
        .rob_retire         (rob_retire),
        .queue_used         (queue_used),
        .probe_credit       (probe_credit),
        .range_errors_write (range_errors_write),
        .range_errors_value (range_errors_value),
        .slice_req_valid    (slice_req_valid),
        .req_bank           (req_bank),
        .req_index          (req_index),
        .req_tag            (req_tag),
        .req_length         (req_length),
        .req_uplink         (req_uplink),
        .slice_bubble       (slice_bubble),
        .slice_drain        (slice_drain),
        .admit_stop         (admit_stop),
        .dispatch_valid     (dispatch_valid),
        .report_room        (report_room),
        .range_errors       (range_errors),
        .next_sequence      (next_sequence)
    );

    qee_merger #(
        .BANKS (BANKS)
    ) u_merger (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .dispatch_valid   (dispatch_valid),
        .slice_req_valid  (slice_req_valid),
        .req_tag          (req_tag),
        .done_valid       (done_valid),
        .done_tag         (done_tag),
        .done_lane        (done_lane),
        .done_event       (done_event),
        .event_valid      (event_valid),
        .event_data       (event_data),
        .bubble_req       (bubble_req),
        .bubble_req_seen  (bubble_req_seen),
        .write_demand     (write_demand),
        .write_demand_seen (write_demand_seen),
        .slice_release    (slice_release),
        .rob_retire       (rob_retire),
        .probe_event_sent (probe_event_sent),
        .release_valid    (release_valid),
        .release_event    (release_event),
        .release_ready    (release_ready)
    );

    // each bank's V and W, checked against the bench's own count
    assign demand_seen = write_demand_seen;

    genvar g;
    generate
        for (g = 0; g < 4*BANKS; g = g + 1) begin : bank_watch
            assign bank_demand[5*g +: 5] = u_dispatch.bank_state[g].demand;
            assign bank_depth[2*g +: 2] = u_dispatch.bank_state[g].depth;
        end
    endgenerate

    qee_report_out u_report_out (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .release_valid (release_valid),
        .release_event (release_event),
        .release_ready (release_ready),
        .report_valid  (report_valid),
        .report_data   (report_data),
        .report_ready  (report_ready),
        .queue_used    (queue_used)
    );

endmodule
