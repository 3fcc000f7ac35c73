module qee_write_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         write,
    input  wire [7:0]   write_rule,
    input  wire [7:0]   next_rule,
    input  wire [127:0] write_word,
    input  wire         lookup,
    input  wire [7:0]   lookup_rule,
    output wire         lookup_hit,
    input  wire         lookup_take,
    input  wire         drain,
    output wire         drain_valid,
    output wire [7:0]   read_rule,
    output wire [127:0] read_word,
    output wire         full,
    output reg  [3:0]   used
);

    reg  [7:0]     valid;
    wire [7:0]     write_match;
    wire [7:0]     lookup_match;
    wire [8*8-1:0] rules;
    wire [8*128-1:0] words;
    reg  [7:0]     rule_match;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : match_loop
            assign write_match[k] = write & valid[k] & rule_match[k];
            assign lookup_match[k] = lookup & valid[k] & (rules[k*8 +: 8] == lookup_rule);
        end
    endgenerate

    // merge into the rule's own entry, else take the lowest free one
    wire [7:0] free = ~valid;
    wire [7:0] first_free = free & (~free + 8'd1);
    wire       merge = |write_match;
    wire [7:0] write_entry = {8{write}} & (merge ? write_match : first_free);

    // one read port: an entry taken for forwarding is the one drained in that
    // cycle, else an entry that no access is about to touch, if there is one
    wire [7:0] quiet = valid & ~write_match & ~lookup_match;
    wire [7:0] candidates = (|quiet) ? quiet : valid;
    wire [7:0] drain_select = candidates & (~candidates + 8'd1);
    wire [7:0] read_select = lookup_take ? lookup_match : drain_select;

    generate
        for (k = 0; k < 8; k = k + 1) begin : entry_loop
            wire       entry_clk;
            reg  [7:0]   rule;
            reg  [127:0] word;

            qee_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_entry[k]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                rule <= write_rule;
                word <= write_word;
            end

            assign rules[k*8 +: 8] = rule;
            assign words[k*128 +: 128] = word;
        end
    endgenerate

    // each entry keeps its rule compared with the next write rule, a cycle
    // early, since the write rule arrives too late for the merge and drain
    integer m;

    always @(posedge clk) begin
        for (m = 0; m < 8; m = m + 1) begin
            if (write_entry[m]) begin
                rule_match[m] <= write_rule == next_rule;
            end else begin
                rule_match[m] <= rules[m*8 +: 8] == next_rule;
            end
        end
    end

    // one-hot and-or select
    reg [7:0]   rule_or;
    reg [127:0] word_or;
    integer i;

    always @(*) begin
        rule_or = 8'd0;
        word_or = 128'd0;
        for (i = 0; i < 8; i = i + 1) begin
            rule_or = rule_or | ({8{read_select[i]}} & rules[i*8 +: 8]);
            word_or = word_or | ({128{read_select[i]}} & words[i*128 +: 128]);
        end
    end

    assign lookup_hit = |lookup_match;
    assign drain_valid = |valid;
    assign read_rule = rule_or;
    assign read_word = word_or;
    assign full = &valid;

    integer u;

    always @(*) begin
        used = 4'd0;
        for (u = 0; u < 8; u = u + 1) begin
            used = used + {3'd0, valid[u]};
        end
    end

`ifndef SYNTHESIS
    // a new rule must always find a free entry
    always @(posedge clk) begin
        if (rst_n && write && !merge && !(|free)) begin
            $error("write buffer overflow");
        end
    end
`endif

    // a merge at the drain edge keeps the entry, with the newer word
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 8'd0;
        end else begin
            valid <= (valid & ~({8{drain}} & read_select)) | write_entry;
        end
    end

endmodule
