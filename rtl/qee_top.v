module qee_top #(
    parameter BANKS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         desc_valid,
    input  wire [63:0]  desc_data,
    output wire         desc_ready,
    output wire         report_valid,
    output wire [95:0]  report_data,
    input  wire         report_ready,
    input  wire         tick,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [56:0]  scan_in,
    output wire [56:0]  scan_out
);

    // the top's own chains are stitched after synthesis
    assign scan_out[56:48] = 9'd0;

    // resets
    wire core_rst_n;
    wire ring_node_rst_n;
    wire ring_rst_n_at_core;
    wire core_rst_n_at_ring;
    reg  slice_rst_n;

    qee_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    qee_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_node_rst_n)
    );

    // each reset reaches the other domain on assertion as well as release
    qee_sync u_ring_reset_to_core (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (ring_node_rst_n),
        .data_out (ring_rst_n_at_core)
    );

    qee_sync u_core_reset_to_ring (
        .clk      (ring_clk),
        .rst_n    (ring_node_rst_n),
        .data_in  (core_rst_n),
        .data_out (core_rst_n_at_ring)
    );

    always @(posedge clk) begin
        slice_rst_n <= core_rst_n;
    end

    // descriptor input and dispatch
    wire                 core_ready;
    wire                 head_valid;
    wire [12:0]          head_rule0;
    wire                 head_enable0;
    wire [12:0]          head_rule1;
    wire                 head_enable1;
    wire [15:0]          head_length;
    wire                 head_uplink;
    wire                 head_fresh;
    wire                 head_held;
    wire [25:0]          held_rules;
    wire [8*BANKS+3:0]   held_decode;
    wire                 head_arrived;
    wire [25:0]          capture_rules;
    wire [8*BANKS+3:0]   capture_decode;
    wire                 head_pop;
    wire [7:0]           slice_req_valid;
    wire [5:0]           req_bank;
    wire [15:0]          req_index;
    wire [7:0]           req_tag;
    wire [15:0]          req_length;
    wire                 req_uplink;
    wire [4*BANKS-1:0]   slice_bubble;
    wire [4*BANKS-1:0]   slice_drain;
    wire                 admit_stop;
    wire                 dispatch_valid;
    wire [9:0]           report_room;
    wire [31:0]          range_errors;
    wire                 range_errors_write;
    wire [31:0]          range_errors_value;
    wire [15:0]          next_sequence;
    wire [4*BANKS-1:0]   bubble_req_seen;
    wire [20*BANKS-1:0]  write_demand_seen;
    wire [11:0]          slice_release;
    wire [1:0]           rob_retire;
    wire [8:0]           queue_used;
    wire                 probe_credit;

    qee_input #(
        .BANKS (BANKS)
    ) u_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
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
        .rst_n              (core_rst_n),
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

    // merger and report output
    wire [4*BANKS-1:0]   bubble_req;
    wire [20*BANKS-1:0]  write_demand;
    wire [4*BANKS-1:0]   done_valid;
    wire [16*BANKS-1:0]  done_tag;
    wire [4*BANKS-1:0]   done_lane;
    wire [4*BANKS-1:0]   done_event;
    wire [3:0]           event_valid;
    wire [303:0]         event_data;
    wire                 probe_event_sent;
    wire                 release_valid;
    wire [95:0]          release_event;
    wire                 release_ready;

    qee_merger #(
        .BANKS (BANKS)
    ) u_merger (
        .clk              (clk),
        .rst_n            (core_rst_n),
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

    qee_report_out u_report_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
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

    // timing wheel
    wire [8:0]  tick_count;
    wire        wheel_behind;
    wire [3:0]  slice_probe_valid;
    wire [11:0] probe_bank;
    wire [31:0] probe_index;
    wire [3:0]  slice_probe_done;
    wire [3:0]  slice_probe_event;
    wire [3:0]  slice_probe_rearm;
    wire [35:0] slice_probe_rearm_tick;
    wire        arm_valid;
    wire [12:0] arm_rule;
    wire [8:0]  arm_tick;
    wire        arm_ready;
    wire        wheel_read_valid;
    wire [9:0]  wheel_read_address;
    wire        wheel_read_done;
    wire [63:0] wheel_read_data;
    wire [31:0] displaced;
    wire        displaced_write;
    wire [31:0] displaced_value;

    // one probe is outstanding at a time, so the slices' results are ORed
    wire       probe_done  = |slice_probe_done;
    wire       probe_event = |(slice_probe_done & slice_probe_event);
    wire       probe_rearm = |(slice_probe_done & slice_probe_rearm);
    wire [8:0] probe_rearm_tick = ({9{slice_probe_done[0]}} & slice_probe_rearm_tick[8:0])
                                | ({9{slice_probe_done[1]}} & slice_probe_rearm_tick[17:9])
                                | ({9{slice_probe_done[2]}} & slice_probe_rearm_tick[26:18])
                                | ({9{slice_probe_done[3]}} & slice_probe_rearm_tick[35:27]);

    qee_wheel u_wheel (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .tick               (tick),
        .tick_count         (tick_count),
        .wheel_behind       (wheel_behind),
        .report_room        (report_room),
        .probe_credit       (probe_credit),
        .probe_event_sent   (probe_event_sent),
        .slice_probe_valid  (slice_probe_valid),
        .probe_bank         (probe_bank),
        .probe_index        (probe_index),
        .probe_done         (probe_done),
        .probe_event        (probe_event),
        .probe_rearm        (probe_rearm),
        .probe_rearm_tick   (probe_rearm_tick),
        .arm_valid          (arm_valid),
        .arm_rule           (arm_rule),
        .arm_tick           (arm_tick),
        .arm_ready          (arm_ready),
        .wheel_read_valid   (wheel_read_valid),
        .wheel_read_address (wheel_read_address),
        .wheel_read_done    (wheel_read_done),
        .wheel_read_data    (wheel_read_data),
        .displaced          (displaced),
        .displaced_write    (displaced_write),
        .displaced_value    (displaced_value)
    );

    // configuration
    wire         request_toggle;
    wire [2:0]   request_opcode;
    wire [15:0]  request_address;
    wire [127:0] request_data;
    wire         response_toggle;
    wire [2:0]   response_status;
    wire [127:0] response_data;
    wire         config_chain_valid;
    wire [31:0]  config_chain_data;
    wire         slice0_chain_valid;
    wire [31:0]  slice0_chain_data;
    wire         slice1_chain_valid;
    wire [31:0]  slice1_chain_data;
    wire         slice2_chain_valid;
    wire [31:0]  slice2_chain_data;
    wire         slice3_chain_valid;
    wire [31:0]  slice3_chain_data;

    qee_config #(
        .BANKS (BANKS)
    ) u_config (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ring_rst_n         (ring_rst_n_at_core),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .request_toggle     (request_toggle),
        .request_opcode     (request_opcode),
        .request_address    (request_address),
        .request_data       (request_data),
        .response_toggle    (response_toggle),
        .response_status    (response_status),
        .response_data      (response_data),
        .core_ready         (core_ready),
        .range_errors       (range_errors),
        .range_errors_write (range_errors_write),
        .range_errors_value (range_errors_value),
        .next_sequence      (next_sequence),
        .tick_count         (tick_count),
        .wheel_behind       (wheel_behind),
        .arm_valid          (arm_valid),
        .arm_rule           (arm_rule),
        .arm_tick           (arm_tick),
        .arm_ready          (arm_ready),
        .wheel_read_valid   (wheel_read_valid),
        .wheel_read_address (wheel_read_address),
        .wheel_read_done    (wheel_read_done),
        .wheel_read_data    (wheel_read_data),
        .displaced          (displaced),
        .displaced_write    (displaced_write),
        .displaced_value    (displaced_value),
        .cfg_out_valid      (config_chain_valid),
        .cfg_out_data       (config_chain_data),
        .cfg_in_valid       (slice3_chain_valid),
        .cfg_in_data        (slice3_chain_data)
    );

    qee_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_node_rst_n),
        .core_rst_n      (core_rst_n_at_ring),
        .core_ready      (core_ready),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .request_toggle  (request_toggle),
        .request_opcode  (request_opcode),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_status (response_status),
        .response_data   (response_data)
    );

    // slices, chained for configuration
    qee_slice u_slice0 (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[11:0]),
        .scan_out         (scan_out[11:0]),
        .tick_count       (tick_count),
        .req_valid        (slice_req_valid[2 * 0 +: 2]),
        .req_bank         (req_bank),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .req_length       (req_length),
        .req_uplink       (req_uplink),
        .bubble           (slice_bubble[BANKS * 0 +: BANKS]),
        .drain_bubble     (slice_drain[BANKS * 0 +: BANKS]),
        .bubble_req       (bubble_req[BANKS * 0 +: BANKS]),
        .write_demand     (write_demand[5 * BANKS * 0 +: 5 * BANKS]),
        .done_valid       (done_valid[BANKS * 0 +: BANKS]),
        .done_tag         (done_tag[4 * BANKS * 0 +: 4 * BANKS]),
        .done_lane        (done_lane[BANKS * 0 +: BANKS]),
        .done_event       (done_event[BANKS * 0 +: BANKS]),
        .event_valid      (event_valid[0]),
        .event_data       (event_data[76 * 0 +: 76]),
        .probe_valid      (slice_probe_valid[0]),
        .probe_bank       (probe_bank[3 * 0 +: 3]),
        .probe_index      (probe_index[8 * 0 +: 8]),
        .probe_done       (slice_probe_done[0]),
        .probe_event      (slice_probe_event[0]),
        .probe_rearm      (slice_probe_rearm[0]),
        .probe_rearm_tick (slice_probe_rearm_tick[9 * 0 +: 9]),
        .cfg_in_valid     (config_chain_valid),
        .cfg_in_data      (config_chain_data),
        .cfg_out_valid    (slice0_chain_valid),
        .cfg_out_data     (slice0_chain_data)
    );

    qee_slice u_slice1 (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[23:12]),
        .scan_out         (scan_out[23:12]),
        .tick_count       (tick_count),
        .req_valid        (slice_req_valid[2 * 1 +: 2]),
        .req_bank         (req_bank),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .req_length       (req_length),
        .req_uplink       (req_uplink),
        .bubble           (slice_bubble[BANKS * 1 +: BANKS]),
        .drain_bubble     (slice_drain[BANKS * 1 +: BANKS]),
        .bubble_req       (bubble_req[BANKS * 1 +: BANKS]),
        .write_demand     (write_demand[5 * BANKS * 1 +: 5 * BANKS]),
        .done_valid       (done_valid[BANKS * 1 +: BANKS]),
        .done_tag         (done_tag[4 * BANKS * 1 +: 4 * BANKS]),
        .done_lane        (done_lane[BANKS * 1 +: BANKS]),
        .done_event       (done_event[BANKS * 1 +: BANKS]),
        .event_valid      (event_valid[1]),
        .event_data       (event_data[76 * 1 +: 76]),
        .probe_valid      (slice_probe_valid[1]),
        .probe_bank       (probe_bank[3 * 1 +: 3]),
        .probe_index      (probe_index[8 * 1 +: 8]),
        .probe_done       (slice_probe_done[1]),
        .probe_event      (slice_probe_event[1]),
        .probe_rearm      (slice_probe_rearm[1]),
        .probe_rearm_tick (slice_probe_rearm_tick[9 * 1 +: 9]),
        .cfg_in_valid     (slice0_chain_valid),
        .cfg_in_data      (slice0_chain_data),
        .cfg_out_valid    (slice1_chain_valid),
        .cfg_out_data     (slice1_chain_data)
    );

    qee_slice u_slice2 (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[35:24]),
        .scan_out         (scan_out[35:24]),
        .tick_count       (tick_count),
        .req_valid        (slice_req_valid[2 * 2 +: 2]),
        .req_bank         (req_bank),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .req_length       (req_length),
        .req_uplink       (req_uplink),
        .bubble           (slice_bubble[BANKS * 2 +: BANKS]),
        .drain_bubble     (slice_drain[BANKS * 2 +: BANKS]),
        .bubble_req       (bubble_req[BANKS * 2 +: BANKS]),
        .write_demand     (write_demand[5 * BANKS * 2 +: 5 * BANKS]),
        .done_valid       (done_valid[BANKS * 2 +: BANKS]),
        .done_tag         (done_tag[4 * BANKS * 2 +: 4 * BANKS]),
        .done_lane        (done_lane[BANKS * 2 +: BANKS]),
        .done_event       (done_event[BANKS * 2 +: BANKS]),
        .event_valid      (event_valid[2]),
        .event_data       (event_data[76 * 2 +: 76]),
        .probe_valid      (slice_probe_valid[2]),
        .probe_bank       (probe_bank[3 * 2 +: 3]),
        .probe_index      (probe_index[8 * 2 +: 8]),
        .probe_done       (slice_probe_done[2]),
        .probe_event      (slice_probe_event[2]),
        .probe_rearm      (slice_probe_rearm[2]),
        .probe_rearm_tick (slice_probe_rearm_tick[9 * 2 +: 9]),
        .cfg_in_valid     (slice1_chain_valid),
        .cfg_in_data      (slice1_chain_data),
        .cfg_out_valid    (slice2_chain_valid),
        .cfg_out_data     (slice2_chain_data)
    );

    qee_slice u_slice3 (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in[47:36]),
        .scan_out         (scan_out[47:36]),
        .tick_count       (tick_count),
        .req_valid        (slice_req_valid[2 * 3 +: 2]),
        .req_bank         (req_bank),
        .req_index        (req_index),
        .req_tag          (req_tag),
        .req_length       (req_length),
        .req_uplink       (req_uplink),
        .bubble           (slice_bubble[BANKS * 3 +: BANKS]),
        .drain_bubble     (slice_drain[BANKS * 3 +: BANKS]),
        .bubble_req       (bubble_req[BANKS * 3 +: BANKS]),
        .write_demand     (write_demand[5 * BANKS * 3 +: 5 * BANKS]),
        .done_valid       (done_valid[BANKS * 3 +: BANKS]),
        .done_tag         (done_tag[4 * BANKS * 3 +: 4 * BANKS]),
        .done_lane        (done_lane[BANKS * 3 +: BANKS]),
        .done_event       (done_event[BANKS * 3 +: BANKS]),
        .event_valid      (event_valid[3]),
        .event_data       (event_data[76 * 3 +: 76]),
        .probe_valid      (slice_probe_valid[3]),
        .probe_bank       (probe_bank[3 * 3 +: 3]),
        .probe_index      (probe_index[8 * 3 +: 8]),
        .probe_done       (slice_probe_done[3]),
        .probe_event      (slice_probe_event[3]),
        .probe_rearm      (slice_probe_rearm[3]),
        .probe_rearm_tick (slice_probe_rearm_tick[9 * 3 +: 9]),
        .cfg_in_valid     (slice2_chain_valid),
        .cfg_in_data      (slice2_chain_data),
        .cfg_out_valid    (slice3_chain_valid),
        .cfg_out_data     (slice3_chain_data)
    );

endmodule
