module qee_input (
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
    input  wire        head_pop
);

    // port flops, loaded at every edge
    reg        capture_valid;
    reg [44:0] capture_word;

    always @(posedge clk) begin
        capture_valid <= desc_valid;
        capture_word <= {desc_data[48:32], desc_data[29:16], desc_data[13:0]};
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

    wire [44:0] head_word = skid_valid0 ? skid_word0 : capture_word;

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
    end

    always @(posedge skid_clock1) begin
        skid_word1 <= capture_word;
    end

endmodule
