module qee_slice #(
    parameter BANKS = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               scan_mode,
    input  wire [11:0]        scan_in,
    output wire [11:0]        scan_out,
    input  wire [8:0]         tick_count,
    input  wire [1:0]         req_valid,
    input  wire [5:0]         req_bank,
    input  wire [15:0]        req_index,
    input  wire [7:0]         req_tag,
    input  wire [15:0]        req_length,
    input  wire               req_uplink,
    input  wire [BANKS-1:0]   bubble,
    input  wire [BANKS-1:0]   drain_bubble,
    output reg  [BANKS-1:0]   bubble_req,
    output reg  [5*BANKS-1:0] write_demand,
    output reg  [BANKS-1:0]   done_valid,
    output reg  [4*BANKS-1:0] done_tag,
    output reg  [BANKS-1:0]   done_lane,
    output reg  [BANKS-1:0]   done_event,
    output reg                event_valid,
    output reg  [75:0]        event_data,
    input  wire               probe_valid,
    input  wire [2:0]         probe_bank,
    input  wire [7:0]         probe_index,
    output reg                probe_done,
    output reg                probe_event,
    output reg                probe_rearm,
    output reg  [8:0]         probe_rearm_tick,
    input  wire               cfg_in_valid,
    input  wire [31:0]        cfg_in_data,
    output reg                cfg_out_valid,
    output reg  [31:0]        cfg_out_data
);

    // chains are stitched after synthesis
    assign scan_out = 12'd0;

    wire test_enable = scan_en | scan_mode;

    // input registers at the pins
    reg        reset_n;
    reg [8:0]  tick;
    reg [1:0]  lane_valid;
    reg [5:0]  lane_bank;
    reg [15:0] lane_index;
    reg [7:0]  lane_tag;
    reg [15:0] length;
    reg        uplink;
    reg [BANKS-1:0] bubble_in;
    reg [BANKS-1:0] drain_in;
    reg        probe_in_valid;
    reg [2:0]  probe_in_bank;
    reg [7:0]  probe_in_index;
    reg        chain_in_valid;
    reg [31:0] chain_in_data;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            lane_valid <= 2'd0;
            bubble_in <= {BANKS{1'b0}};
            drain_in <= {BANKS{1'b0}};
            probe_in_valid <= 1'b0;
            chain_in_valid <= 1'b0;
        end else begin
            lane_valid <= req_valid;
            bubble_in <= bubble;
            drain_in <= drain_bubble;
            probe_in_valid <= probe_valid;
            chain_in_valid <= cfg_in_valid;
        end
    end

    always @(posedge clk) begin
        tick <= tick_count;
        lane_bank <= req_bank;
        lane_index <= req_index;
        lane_tag <= req_tag;
        length <= req_length;
        uplink <= req_uplink;
        probe_in_bank <= probe_bank;
        probe_in_index <= probe_index;
        chain_in_data <= cfg_in_data;
    end

    // zero sweep of every macro address after reset
    reg       sweep;
    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweep) begin
            sweep <= sweep_address != 8'd255;
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // configuration chain
    wire         cfg_out_valid_next;
    wire [31:0]  cfg_out_data_next;
    wire         config_request;
    wire [2:0]   config_bank;
    wire [1:0]   config_opcode;
    wire [7:0]   config_index;
    wire [127:0] config_data;
    wire [BANKS-1:0] bank_config_done;
    wire [128*BANKS-1:0] bank_config_word;
    wire [BANKS-1:0] bank_config_arm;
    wire [9*BANKS-1:0] bank_config_arm_tick;

    reg [127:0] config_word;
    reg         config_arm;
    reg [8:0]   config_arm_tick;
    integer c;

    always @(*) begin
        config_word = 128'd0;
        config_arm = 1'b0;
        config_arm_tick = 9'd0;
        for (c = 0; c < BANKS; c = c + 1) begin
            config_word = config_word | ({128{bank_config_done[c]}} & bank_config_word[128*c +: 128]);
            config_arm = config_arm | (bank_config_done[c] & bank_config_arm[c]);
            config_arm_tick = config_arm_tick | ({9{bank_config_done[c]}} & bank_config_arm_tick[9*c +: 9]);
        end
    end

    qee_slice_cfg #(
        .BANKS (BANKS)
    ) u_cfg (
        .clk            (clk),
        .rst_n          (reset_n),
        .test_enable    (test_enable),
        .in_valid       (chain_in_valid),
        .in_data        (chain_in_data),
        .out_valid      (cfg_out_valid_next),
        .out_data       (cfg_out_data_next),
        .request        (config_request),
        .request_bank   (config_bank),
        .request_opcode (config_opcode),
        .request_index  (config_index),
        .data           (config_data),
        .done           (|bank_config_done),
        .done_word      (config_word),
        .done_arm       (config_arm),
        .done_arm_tick  (config_arm_tick)
    );

    // bank pipelines
    wire [BANKS-1:0]     bank_bubble_request;
    wire [5*BANKS-1:0]   bank_write_demand;
    wire [BANKS-1:0]     bank_done_valid;
    wire [4*BANKS-1:0]   bank_done_tag;
    wire [BANKS-1:0]     bank_done_lane;
    wire [BANKS-1:0]     bank_event_active;
    wire [BANKS-1:0]     bank_event_valid;
    wire [76*BANKS-1:0]  bank_event_word;
    wire [76*BANKS-1:0]  bank_held_word;
    wire [BANKS-1:0]     bank_probe_done;
    wire [BANKS-1:0]     bank_probe_event;
    wire [BANKS-1:0]     bank_probe_rearm;
    wire [9*BANKS-1:0]   bank_probe_rearm_tick;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank_loop
            localparam [2:0] NUMBER = b;
            wire [72:0] word;
            wire [72:0] held_word;

            qee_bank u_bank (
                .clk              (clk),
                .rst_n            (reset_n),
                .test_enable      (test_enable),
                .sweep            (sweep),
                .sweep_address    (sweep_address),
                .tick             (tick),
                .lane0_valid      (lane_valid[0] & (lane_bank[2:0] == NUMBER)),
                .lane1_valid      (lane_valid[1] & (lane_bank[5:3] == NUMBER)),
                .lane0_index      (lane_index[7:0]),
                .lane0_tag        (lane_tag[3:0]),
                .lane1_index      (lane_index[15:8]),
                .lane1_tag        (lane_tag[7:4]),
                .length           (length),
                .uplink           (uplink),
                .bubble           (bubble_in[b]),
                .drain_bubble     (drain_in[b]),
                .probe_request    (probe_in_valid & (probe_in_bank == NUMBER)),
                .probe_index      (probe_in_index),
                .config_request   (config_request & (config_bank == NUMBER)),
                .config_opcode    (config_opcode),
                .config_index     (config_index),
                .config_data      (config_data),
                .bubble_request   (bank_bubble_request[b]),
                .write_demand     (bank_write_demand[5*b +: 5]),
                .done_valid       (bank_done_valid[b]),
                .done_tag         (bank_done_tag[4*b +: 4]),
                .done_lane        (bank_done_lane[b]),
                .event_active     (bank_event_active[b]),
                .event_valid      (bank_event_valid[b]),
                .event_word       (word),
                .event_held_word  (held_word),
                .probe_done       (bank_probe_done[b]),
                .probe_event      (bank_probe_event[b]),
                .probe_rearm      (bank_probe_rearm[b]),
                .probe_rearm_tick (bank_probe_rearm_tick[9*b +: 9]),
                .config_done      (bank_config_done[b]),
                .config_word      (bank_config_word[128*b +: 128]),
                .config_arm       (bank_config_arm[b]),
                .config_arm_tick  (bank_config_arm_tick[9*b +: 9])
            );

            // lane word: kind, bank, index, tag, lane, tick, total
            assign bank_event_word[76*b +: 76] = {word[72:70], NUMBER, word[69:0]};
            assign bank_held_word[76*b +: 76] = {held_word[72:70], NUMBER, held_word[69:0]};
        end
    endgenerate

    // event lane
    wire        event_valid_next;
    wire        event_load;
    wire [75:0] event_data_next;

    qee_slice_events #(
        .BANKS (BANKS)
    ) u_events (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .bank_active (bank_event_active),
        .bank_hit    (bank_done_valid),
        .bank_event  (bank_event_valid),
        .bank_word   (bank_event_word),
        .bank_held_word (bank_held_word),
        .out_valid   (event_valid_next),
        .out_load    (event_load),
        .out_word    (event_data_next)
    );

    wire event_clk;

    qee_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_load),
        .test_enable (test_enable),
        .gated_clk   (event_clk)
    );

    always @(posedge event_clk) begin
        event_data <= event_data_next;
    end

    // probe results, one bank at a time
    reg       probe_rearm_next;
    reg [8:0] probe_rearm_tick_next;
    integer p;

    always @(*) begin
        probe_rearm_next = 1'b0;
        probe_rearm_tick_next = 9'd0;
        for (p = 0; p < BANKS; p = p + 1) begin
            probe_rearm_next = probe_rearm_next | (bank_probe_done[p] & bank_probe_rearm[p]);
            probe_rearm_tick_next = probe_rearm_tick_next | ({9{bank_probe_done[p]}} & bank_probe_rearm_tick[9*p +: 9]);
        end
    end

    // output registers at the pins
    always @(posedge clk) begin
        if (!reset_n) begin
            bubble_req <= {BANKS{1'b0}};
            write_demand <= {5*BANKS{1'b0}};
            done_valid <= {BANKS{1'b0}};
            done_event <= {BANKS{1'b0}};
            event_valid <= 1'b0;
            probe_done <= 1'b0;
            probe_event <= 1'b0;
            probe_rearm <= 1'b0;
            cfg_out_valid <= 1'b0;
        end else begin
            bubble_req <= bank_bubble_request;
            write_demand <= bank_write_demand;
            done_valid <= bank_done_valid;
            done_event <= bank_done_valid & bank_event_valid;
            event_valid <= event_valid_next;
            probe_done <= |bank_probe_done;
            probe_event <= |(bank_probe_done & bank_probe_event);
            probe_rearm <= probe_rearm_next;
            cfg_out_valid <= cfg_out_valid_next;
        end
    end

    always @(posedge clk) begin
        done_tag <= bank_done_tag;
        done_lane <= bank_done_lane;
        probe_rearm_tick <= probe_rearm_tick_next;
        cfg_out_data <= cfg_out_data_next;
    end

endmodule
