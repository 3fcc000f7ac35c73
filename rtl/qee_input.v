module qee_input #(
    parameter BANKS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        core_ready,
    input  wire        desc_valid,
    input  wire [63:0] desc_data,
    output wire        desc_ready,
    output wire        head_valid,
    output wire [12:0] head_rule0,
    output wire        head_enable0,
    output wire [12:0] head_rule1,
    output wire        head_enable1,
    output wire [15:0] head_length,
    output wire        head_uplink,
    output reg         head_fresh,
    output wire        head_held,
    output wire [25:0] held_rules,
    output wire [8*BANKS+3:0] held_decode,
    output wire        head_arrived,
    output wire [25:0] capture_rules,
    output reg  [8*BANKS+3:0] capture_decode,
    input  wire        head_pop
);

    localparam BANK_COUNT = 4 * BANKS;
    localparam [2:0] BANK_LIMIT = BANKS[2:0];

    // port flops, loaded at every edge
    reg        capture_valid;
    reg [44:0] capture_word;

    // The bank decode of both references is taken here, a cycle ahead of the
    // dispatcher, and travels with the descriptor through the skid entries.
    // Its packing is {shared_slice, same_bank, lane_valid1, lane_valid0, target1, target0}.
    wire [2:0] port_bank0 = desc_data[12:10];
    wire [1:0] port_slice0 = desc_data[9:8];
    wire [2:0] port_bank1 = desc_data[28:26];
    wire [1:0] port_slice1 = desc_data[25:24];
    wire port_valid0 = desc_data[13] & (port_bank0 < BANK_LIMIT);
    wire port_valid1 = desc_data[29] & (port_bank1 < BANK_LIMIT);
    wire port_same_bank = port_valid0 & port_valid1 & (desc_data[12:8] == desc_data[28:24]);
    wire port_shared_slice = port_valid0 & port_valid1 & (port_slice0 == port_slice1);

    wire [BANK_COUNT-1:0] port_target0;
    wire [BANK_COUNT-1:0] port_target1;

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice_decode
            for (b = 0; b < BANKS; b = b + 1) begin : bank_decode
                assign port_target0[BANKS*s+b] = desc_data[13] & (port_slice0 == s) & (port_bank0 == b);
                assign port_target1[BANKS*s+b] = desc_data[29] & (port_slice1 == s) & (port_bank1 == b);
            end
        end
    endgenerate

    always @(posedge clk) begin
        capture_valid <= desc_valid;
        capture_word <= {desc_data[48:32], desc_data[29:16], desc_data[13:0]};
        capture_decode <= {port_shared_slice, port_same_bank, port_valid1, port_valid0, port_target1, port_target0};
    end

    // ready as seen at the capturing edge
    reg ready;
    reg capture_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_ready <= 1'b0;
        end else begin
            capture_ready <= ready;
        end
    end

    assign desc_ready = ready & rst_n;

    wire arrived = capture_valid & capture_ready;

    // skid entries, oldest in entry 0
    reg        skid_valid0;
    reg        skid_valid1;
    reg [44:0] skid_word0;
    reg [44:0] skid_word1;
    reg [8*BANKS+3:0] skid_decode0;
    reg [8*BANKS+3:0] skid_decode1;

    wire [44:0] head_word = skid_valid0 ? skid_word0 : capture_word;

    // The dispatcher works out its bank terms for both head candidates and
    // picks one at its flops, so both are handed over unselected.
    assign head_held = skid_valid0;
    assign held_rules = {skid_word0[26:14], skid_word0[12:0]};
    assign held_decode = skid_decode0;
    assign head_arrived = arrived;
    assign capture_rules = {capture_word[26:14], capture_word[12:0]};

    assign head_valid = skid_valid0 | arrived;
    assign head_rule0 = head_word[12:0];
    assign head_enable0 = head_word[13];
    assign head_rule1 = head_word[26:14];
    assign head_enable1 = head_word[27];
    assign head_length = head_word[43:28];
    assign head_uplink = head_word[44];

    // the queue holds at most two descriptors
    wire load0 = skid_valid0 ? (head_pop & (skid_valid1 | arrived)) : (arrived & ~head_pop);
    wire load1 = skid_valid0 & ~skid_valid1 & ~head_pop & arrived;
    wire held0 = skid_valid0 ? (~head_pop | skid_valid1 | arrived) : (arrived & ~head_pop);
    wire held1 = skid_valid0 & ~head_pop & (skid_valid1 | arrived);
    wire refused = head_valid & ~head_pop;

    // a head taken at this edge with nothing held ahead of it is fresh
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid0 <= 1'b0;
            skid_valid1 <= 1'b0;
            ready <= 1'b0;
            head_fresh <= 1'b0;
        end else begin
            skid_valid0 <= held0;
            skid_valid1 <= held1;
            ready <= core_ready & ~refused & ~held1 & ~(held0 & ready);
            head_fresh <= ready & ~held0;
        end
    end

    // skid storage
    wire test_enable = scan_en | scan_mode;
    wire skid_clock0;
    wire skid_clock1;

    qee_clock_gate u_skid_gate0 (
        .clk         (clk),
        .enable      (load0),
        .test_enable (test_enable),
        .gated_clk   (skid_clock0)
    );

    qee_clock_gate u_skid_gate1 (
        .clk         (clk),
        .enable      (load1),
        .test_enable (test_enable),
        .gated_clk   (skid_clock1)
    );

    always @(posedge skid_clock0) begin
        skid_word0 <= skid_valid1 ? skid_word1 : capture_word;
        skid_decode0 <= skid_valid1 ? skid_decode1 : capture_decode;
    end

    always @(posedge skid_clock1) begin
        skid_word1 <= capture_word;
        skid_decode1 <= capture_decode;
    end

endmodule
