module qee_write_buffer #(
    parameter ENTRIES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         write,
    input  wire         write_next,
    input  wire [7:0]   write_rule,
    input  wire [127:0] write_word,
    input  wire         lookup,
    input  wire         lookup_next,
    input  wire [7:0]   lookup_rule,
    input  wire [7:0]   lookup_next_rule,
    output wire         lookup_hit,
    input  wire         lookup_take,
    input  wire         access_keep,
    input  wire [7:0]   access_rule,
    input  wire [7:0]   sum_rule,
    input  wire         drain,
    output wire         drain_valid,
    output wire [7:0]   read_rule,
    output wire [127:0] read_word,
    output wire         full,
    output reg  [4:0]   used
);

    reg  [ENTRIES-1:0]     valid;
    wire [ENTRIES-1:0]     write_entry;
    wire [8*ENTRIES-1:0]   rules;
    wire [128*ENTRIES-1:0] words;
    genvar k;

    // Each entry's rule is compared with the rules of I, A, S and C one cycle
    // ahead, into flops. A, S and C take the rule of the stage before them at
    // every edge, so only the compare with the next rule of I is new, and the
    // others shift along with the rule. The next rule of I is taken as if no
    // issue hold were raised, which differs only when I stays empty.
    reg  [ENTRIES-1:0] issue_match;
    reg  [ENTRIES-1:0] access_match;
    reg  [ENTRIES-1:0] sum_match;
    reg  [ENTRIES-1:0] final_match;

    wire write_issue = write_rule == lookup_rule;
    wire write_access = write_rule == access_rule;
    wire write_sum = write_rule == sum_rule;

    // the drain choice is made a cycle ahead from the next state, see below
    reg  [ENTRIES-1:0] drain_select;

    wire [ENTRIES-1:0] write_match = {ENTRIES{write}} & valid & final_match;
    wire [ENTRIES-1:0] lookup_match = {ENTRIES{lookup}} & valid & issue_match;

    // merge into the rule's own entry, else take the lowest free one
    wire [ENTRIES-1:0] free = ~valid;
    wire [ENTRIES-1:0] free_below;
    wire [ENTRIES-1:0] first_free = free & ~free_below;
    wire               merge = |write_match;
    assign write_entry = {ENTRIES{write}} & (merge ? write_match : first_free);

    // one read port: an entry taken for forwarding is the one drained in that cycle
    wire [ENTRIES-1:0] read_select = lookup_take ? lookup_match : drain_select;

    // a merge at the drain edge keeps the entry, with the newer word
    wire [ENTRIES-1:0] valid_next = (valid & ~({ENTRIES{drain}} & read_select)) | write_entry;

    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : entry_loop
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

    // next drain choice
    // An entry that no access is about to touch drains first, if there is one.
    // The entries of the rules in A and S are kept as well, because a hit
    // forwarded from a younger stage merges into them and was not counted as
    // taking an entry of its own. A and S then hold the rules of I and A.
    wire [ENTRIES-1:0] issue_match_next;
    wire [ENTRIES-1:0] access_match_next;
    wire [ENTRIES-1:0] sum_match_next;
    wire [ENTRIES-1:0] final_match_next;

    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : next_loop
            assign issue_match_next[k] = (write_entry[k] ? write_rule : rules[k*8 +: 8]) == lookup_next_rule;
            assign access_match_next[k] = write_entry[k] ? write_issue : issue_match[k];
            assign sum_match_next[k] = write_entry[k] ? write_access : access_match[k];
            assign final_match_next[k] = write_entry[k] ? write_sum : sum_match[k];
        end
    endgenerate

    wire [ENTRIES-1:0] touched_next = ({ENTRIES{write_next}} & final_match_next)
                                    | ({ENTRIES{lookup_next}} & issue_match_next)
                                    | ({ENTRIES{lookup}} & access_match_next)
                                    | ({ENTRIES{access_keep}} & sum_match_next);
    wire [ENTRIES-1:0] quiet_next = valid_next & ~touched_next;
    wire [ENTRIES-1:0] candidates_next = (|quiet_next) ? quiet_next : valid_next;

    // Both lowest-entry choices use a reduction for each entry, since an
    // increment across 16 entries is a carry chain, and the two follow each other
    // within one cycle.
    wire [ENTRIES-1:0] candidates_below;

    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : lowest_loop
            if (k == 0) begin : first
                assign free_below[k] = 1'b0;
                assign candidates_below[k] = 1'b0;
            end else begin : other
                assign free_below[k] = |free[k-1:0];
                assign candidates_below[k] = |candidates_next[k-1:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        issue_match <= issue_match_next;
        access_match <= access_match_next;
        sum_match <= sum_match_next;
        final_match <= final_match_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_select <= {ENTRIES{1'b0}};
        end else begin
            drain_select <= candidates_next & ~candidates_below;
        end
    end

    // one-hot and-or select
    reg [7:0]   rule_or;
    reg [127:0] word_or;
    integer i;

    always @(*) begin
        rule_or = 8'd0;
        word_or = 128'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            rule_or = rule_or | ({8{read_select[i]}} & rules[i*8 +: 8]);
            word_or = word_or | ({128{read_select[i]}} & words[i*128 +: 128]);
        end
    end

    assign lookup_hit = |lookup_match;
    assign drain_valid = |valid;
    assign read_rule = rule_or;
    assign read_word = word_or;
    assign full = &valid;


`ifndef SYNTHESIS
    // a new rule must always find a free entry
    always @(posedge clk) begin
        if (rst_n && write && !merge && !(|free)) begin
            $error("write buffer overflow");
        end
    end
`endif

    // The count of entries in use is kept in a register, because a sum over
    // the valid bits is a carry chain in front of the issue hold. An entry is
    // added by a write without a merge and removed by a drain that no merge
    // keeps.
    wire added = write & ~merge;
    wire removed = drain & |(read_select & valid & ~write_entry);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {ENTRIES{1'b0}};
            used <= 5'd0;
        end else begin
            valid <= valid_next;
            used <= used + {4'd0, added} - {4'd0, removed};
        end
    end

endmodule
