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
    input  wire         lookup_next_idle,
    input  wire         lookup_next_drain,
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

    wire [ENTRIES-1:0] match_valid = valid & final_match;
    wire               merge_any = |match_valid;
    wire [ENTRIES-1:0] write_match = {ENTRIES{write}} & match_valid;
    wire [ENTRIES-1:0] lookup_match = {ENTRIES{lookup}} & valid & issue_match;

    // merge into the rule's own entry, else take the lowest free one
    wire [ENTRIES-1:0] free = ~valid;
    wire [ENTRIES-1:0] free_below;
    wire [ENTRIES-1:0] first_free = free & ~free_below;
    wire               merge = |write_match;
    wire [ENTRIES-1:0] write_candidate = merge_any ? match_valid : first_free;
    assign write_entry = {ENTRIES{write}} & write_candidate;

    // one read port: an entry taken for forwarding is the one drained in that cycle
    wire [ENTRIES-1:0] read_select = lookup_take ? lookup_match : drain_select;

    // a merge at the drain edge keeps the entry, with the newer word
    wire [ENTRIES-1:0] valid_next = (drain ? (lookup_take ? valid & ~lookup_match : valid & ~drain_select) : valid) | write_entry;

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

    // The late drain and forward of this cycle pick one of three choices at
    // the flop: no entry taken, the drain entry taken, or the forwarded entry
    // taken. The issue hold behind the next lookup depends on the drain as well,
    // so the bank sends the next lookup for each case.
    wire [3*ENTRIES-1:0] remaining = {valid & ~lookup_match, valid & ~drain_select, valid};
    wire [2:0]           lookup_next_case = {lookup_next_drain, lookup_next_drain, lookup_next_idle};
    wire [3*ENTRIES-1:0] choices;
    genvar c;
    genvar w;

    // The forwarded entry is about to be touched by A, so its case keeps the
    // quiet entries of the case without a drain and shares their logic.
    wire [3*ENTRIES-1:0] quiet_remaining = {valid, valid & ~drain_select, valid};

    // The write of this cycle comes from a register with a wide fanout, so the
    // quiet and occupied sets are found for both of its values, and the write
    // picks one of the two results at the end.
    // The sets of the three cases without the write come first, those with it second.
    wire [6*ENTRIES-1:0] lowest_quiet_of;
    wire [6*ENTRIES-1:0] primary_of;
    wire [6*ENTRIES-1:0] alternate_of;

    generate
        for (w = 0; w < 2; w = w + 1) begin : write_case_loop
            wire [ENTRIES-1:0] entry = (w == 1) ? write_candidate : {ENTRIES{1'b0}};
            wire [ENTRIES-1:0] access_next;
            wire [ENTRIES-1:0] sum_next;
            wire [ENTRIES-1:0] final_next;

            for (k = 0; k < ENTRIES; k = k + 1) begin : next_loop
                assign access_next[k] = entry[k] ? write_issue : issue_match[k];
                assign sum_next[k] = entry[k] ? write_access : access_match[k];
                assign final_next[k] = entry[k] ? write_sum : sum_match[k];
            end

            wire [ENTRIES-1:0] touched_early = ({ENTRIES{write_next}} & final_next)
                                             | ({ENTRIES{lookup}} & access_next)
                                             | ({ENTRIES{access_keep}} & sum_next);

            for (c = 0; c < 3; c = c + 1) begin : set_loop
                wire [ENTRIES-1:0] occupied = remaining[c*ENTRIES +: ENTRIES] | entry;
                wire [ENTRIES-1:0] quiet = (quiet_remaining[c*ENTRIES +: ENTRIES] | entry) & ~touched_early;
                wire [ENTRIES-1:0] quiet_below;
                wire [ENTRIES-1:0] quiet_pair_below;
                wire [ENTRIES-1:0] occupied_below;

                for (k = 0; k < ENTRIES; k = k + 1) begin : below_loop
                    if (k == 0) begin : first
                        assign quiet_below[k] = 1'b0;
                        assign quiet_pair_below[k] = 1'b0;
                        assign occupied_below[k] = 1'b0;
                    end else begin : other
                        assign quiet_below[k] = |quiet[k-1:0];
                        assign quiet_pair_below[k] = |(quiet[k-1:0] & quiet_below[k-1:0]);
                        assign occupied_below[k] = |occupied[k-1:0];
                    end
                end

                wire [ENTRIES-1:0] lowest_quiet = quiet & ~quiet_below;
                wire [ENTRIES-1:0] second_quiet = quiet & quiet_below & ~quiet_pair_below;
                wire [ENTRIES-1:0] lowest_occupied = occupied & ~occupied_below;
                wire               quiet_any = |quiet;
                wire               quiet_pair = |(quiet & quiet_below);

                assign lowest_quiet_of[(3*w+c)*ENTRIES +: ENTRIES] = lowest_quiet;
                assign primary_of[(3*w+c)*ENTRIES +: ENTRIES] = quiet_any ? lowest_quiet : lowest_occupied;
                assign alternate_of[(3*w+c)*ENTRIES +: ENTRIES] = quiet_pair ? second_quiet : lowest_occupied;
            end
        end

        // The compare with the next rule of I comes late from the queue head, so
        // it only removes one entry from the quiet set. Valid entries hold distinct
        // rules, so at most one quiet entry matches, and the choice falls to the
        // second quiet entry when the match is on the first.
        for (c = 0; c < 3; c = c + 1) begin : case_loop
            wire [ENTRIES-1:0] lowest_quiet = write ? lowest_quiet_of[(3+c)*ENTRIES +: ENTRIES] : lowest_quiet_of[c*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] primary = write ? primary_of[(3+c)*ENTRIES +: ENTRIES] : primary_of[c*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] alternate = write ? alternate_of[(3+c)*ENTRIES +: ENTRIES] : alternate_of[c*ENTRIES +: ENTRIES];
            wire               lookup_first = lookup_next_case[c] & |(issue_match_next & lowest_quiet);

            assign choices[c*ENTRIES +: ENTRIES] = lookup_first ? alternate : primary;
        end
    endgenerate

    // lowest free entry
    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : free_loop
            if (k == 0) begin : first
                assign free_below[k] = 1'b0;
            end else begin : other
                assign free_below[k] = |free[k-1:0];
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
            drain_select <= drain ? (lookup_take ? choices[2*ENTRIES +: ENTRIES] : choices[ENTRIES +: ENTRIES]) : choices[ENTRIES-1:0];
        end
    end

    // one-hot and-or select
    // The rule to the macro address is selected from both one-hot sets, and the
    // late forward take picks one of them, to keep it off the 16-entry select.
    // Each bit is an OR over the entries, written as a reduction so that it
    // is built as a tree and not as a chain through the sixteen entries.
    wire [7:0]   rule_taken;
    wire [7:0]   rule_drained;
    wire [127:0] word_or;
    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : rule_bit_loop
            wire [ENTRIES-1:0] taken_terms;
            wire [ENTRIES-1:0] drained_terms;

            for (k = 0; k < ENTRIES; k = k + 1) begin : term_loop
                assign taken_terms[k] = valid[k] & issue_match[k] & rules[k*8 + b];
                assign drained_terms[k] = drain_select[k] & rules[k*8 + b];
            end

            assign rule_taken[b] = |taken_terms;
            assign rule_drained[b] = |drained_terms;
        end

        for (b = 0; b < 128; b = b + 1) begin : word_bit_loop
            wire [ENTRIES-1:0] word_terms;

            for (k = 0; k < ENTRIES; k = k + 1) begin : term_loop
                assign word_terms[k] = read_select[k] & words[k*128 + b];
            end

            assign word_or[b] = |word_terms;
        end
    endgenerate

    assign lookup_hit = |lookup_match;
    assign drain_valid = |valid;
    assign read_rule = lookup_take ? rule_taken : rule_drained;
    assign read_word = word_or;
    assign full = &valid;


`ifndef SYNTHESIS
    // The checks start after the first reset. A gate-level run starts from
    // random state, in which any entries can read valid before reset acts.
    reg reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // a new rule must always find a free entry
    always @(posedge clk) begin
        if (rst_n && reset_seen && write && !merge && !(|free)) begin
            $error("write buffer overflow");
        end
    end

    // the drain choice relies on distinct rules in the valid entries
    integer first_entry;
    integer other_entry;

    always @(posedge clk) begin
        for (first_entry = 0; first_entry < ENTRIES; first_entry = first_entry + 1) begin
            for (other_entry = first_entry + 1; other_entry < ENTRIES; other_entry = other_entry + 1) begin
                if (rst_n && reset_seen && valid[first_entry] && valid[other_entry] && rules[first_entry*8 +: 8] == rules[other_entry*8 +: 8]) begin
                    $error("write buffer holds a rule twice");
                end
            end
        end
    end
`endif

    // The count of entries in use is kept in a register, because a sum over
    // the valid bits is a carry chain in front of the issue hold. An entry is
    // added by a write without a merge and removed by a drain that no merge
    // keeps.
    wire added = write & ~merge;
    wire removed = drain & (lookup_take ? |(lookup_match & ~write_entry) : |(drain_select & valid & ~write_entry));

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
