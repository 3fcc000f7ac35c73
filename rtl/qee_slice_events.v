module qee_slice_events #(
    parameter BANKS = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire [BANKS-1:0]    bank_active,
    input  wire [BANKS-1:0]    bank_hit,
    input  wire [BANKS-1:0]    bank_event,
    input  wire [76*BANKS-1:0] bank_word,
    input  wire [76*BANKS-1:0] bank_held_word,
    output wire                out_valid,
    output wire                out_load,
    output wire [75:0]         out_word
);

    localparam ENTRIES = 16;
    localparam COLUMNS = (BANKS <= 4) ? 4 : 8;

    // {tag, lane} of the second lies 1 to 15 ahead of the first's, modulo 32
    function automatic key_older;
        input [4:0] first;
        input [4:0] second;
        reg   [4:0] gap;
        begin
            gap = second - first;
            key_older = ~gap[4] & (gap != 5'd0);
        end
    endfunction

    // exactly one bit set
    function automatic one_set;
        input [ENTRIES+BANKS-1:0] bits;
        reg   [ENTRIES+BANKS-1:0] rest;
        begin
            rest = bits & (bits - 1'b1);
            one_set = (|bits) & ~|rest;
        end
    endfunction

    reg  [ENTRIES-1:0]     valid;
    reg  [ENTRIES-1:0]     recent0;
    reg  [ENTRIES-1:0]     recent1;
    reg  [4*ENTRIES-1:0]   rank;
    reg  [3:0]             write_pointer;
    reg  [ENTRIES-1:0]     write_select;
    reg  [BANKS-1:0]       held;
    reg  [BANKS*BANKS-1:0] held_ahead;
    reg                    probe_valid;
    wire [76*ENTRIES-1:0]  entries;
    wire [75:0]            probe_word;

    // head and next, a cycle ahead
    reg [ENTRIES-1:0] first_entry;
    reg [ENTRIES-1:0] second_entry;
    reg [4:0]         first_key;
    reg [4:0]         second_key;
    reg               first_valid;
    reg               second_valid;
    reg               first_near;
    reg               second_near;
    reg               first_close;
    reg               second_close;
    reg               stored_sent;

    wire [ENTRIES-1:0] head = stored_sent ? second_entry : first_entry;
    wire               head_hit = stored_sent ? second_valid : first_valid;

    // keys and kinds
    wire [5*ENTRIES-1:0] entry_key;
    wire [BANKS-1:0]     held_kind;
    wire [5*BANKS-1:0]   held_key;
    wire [5*BANKS-1:0]   new_key;

    genvar g;
    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : key_loop
            assign entry_key[5*g +: 5] = entries[76*g+57 +: 5];
        end
        for (g = 0; g < BANKS; g = g + 1) begin : bank_key_loop
            assign held_kind[g] = bank_held_word[76*g+75];
            assign held_key[5*g +: 5] = bank_held_word[76*g+57 +: 5];
            assign new_key[5*g +: 5] = bank_word[76*g+57 +: 5];
        end
    endgenerate

    wire [BANKS-1:0] held_hit = held & ~held_kind;
    wire [BANKS-1:0] held_probe = held & held_kind;
    wire             stored_any = |valid | |held | probe_valid;

    // order of simultaneous events
    reg [BANKS*BANKS-1:0] ahead;
    integer a;
    integer o;

    always @(*) begin
        ahead = {(BANKS*BANKS){1'b0}};
        for (a = 0; a < BANKS; a = a + 1) begin
            for (o = a + 1; o < BANKS; o = o + 1) begin
                if (bank_hit[a] && bank_hit[o]) begin
                    ahead[BANKS*a+o] = key_older(new_key[5*a +: 5], new_key[5*o +: 5]);
                end else begin
                    ahead[BANKS*a+o] = bank_hit[a] | ~bank_hit[o];
                end
                ahead[BANKS*o+a] = ~ahead[BANKS*a+o];
            end
        end
    end

    // held events against the head
    reg [BANKS-1:0] held_before_head;
    reg [BANKS-1:0] held_first;
    integer h;
    integer k;

    always @(*) begin
        for (h = 0; h < BANKS; h = h + 1) begin
            // a held event compared a cycle after the newest entry, so the head
            // is ordered by key for three cycles after it was written, and both
            // candidates are compared before the choice
            if (stored_sent) begin
                held_before_head[h] = second_close & key_older(held_key[5*h +: 5], second_key);
            end else begin
                held_before_head[h] = first_close & key_older(held_key[5*h +: 5], first_key);
            end
            held_first[h] = held_hit[h] & ~(head_hit & ~held_before_head[h]);
            for (k = 0; k < BANKS; k = k + 1) begin
                if (k != h) begin
                    held_first[h] = held_first[h] & ~(held_hit[k] & held_ahead[BANKS*k+h]);
                end
            end
        end
    end

    // inactivity event only without hits
    wire             stored_hit = head_hit | |held_hit;
    wire             head_select = head_hit & ~|(held_hit & held_before_head);
    wire [BANKS-1:0] held_select = held_first | (held_probe & {BANKS{~stored_hit}});
    wire             probe_select = probe_valid & ~stored_hit;

    reg [75:0] head_word;
    reg [75:0] stored_word;
    integer    e;

    always @(*) begin
        head_word = 76'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            head_word = head_word | ({76{head[e]}} & entries[76*e +: 76]);
        end
        stored_word = ({76{head_select}} & head_word) | ({76{probe_select}} & probe_word);
        for (h = 0; h < BANKS; h = h + 1) begin
            stored_word = stored_word | ({76{held_select[h]}} & bank_held_word[76*h +: 76]);
        end
    end

    // new events against the head and the held ones
    reg [BANKS-1:0] new_before_head;
    reg [BANKS-1:0] new_oldest;
    reg [BANKS-1:0] new_first;
    integer n;

    always @(*) begin
        for (n = 0; n < BANKS; n = n + 1) begin
            if (stored_sent) begin
                new_before_head[n] = second_near & key_older(new_key[5*n +: 5], second_key);
            end else begin
                new_before_head[n] = first_near & key_older(new_key[5*n +: 5], first_key);
            end
            new_oldest[n] = ~(head_hit & ~new_before_head[n]);
            new_first[n] = bank_event[n];
            for (k = 0; k < BANKS; k = k + 1) begin
                new_oldest[n] = new_oldest[n] & ~(held_hit[k] & ~key_older(new_key[5*n +: 5], held_key[5*k +: 5]));
                if (k != n) begin
                    new_first[n] = new_first[n] & ~(bank_event[k] & ahead[BANKS*k+n]);
                end
            end
        end
    end

    // the oldest new event is allowed whenever any new event is, so the send
    // flag comes from the allowed events directly, two gates after the compare
    wire [BANKS-1:0] new_allowed = (bank_hit & new_oldest) | (~bank_hit & {BANKS{~stored_any}});
    wire [BANKS-1:0] new_select = new_first & new_allowed;
    wire             send_new = |(bank_event & new_allowed);

    reg [75:0] new_word;

    always @(*) begin
        new_word = 76'd0;
        for (n = 0; n < BANKS; n = n + 1) begin
            new_word = new_word | ({76{new_select[n]}} & bank_word[76*n +: 76]);
        end
    end

    assign out_valid = stored_any | (|bank_event);
    assign out_load = stored_any | (|bank_active);
    assign out_word = new_word | ({76{~send_new}} & stored_word);

    wire             head_sent = head_select & ~send_new;
    wire [BANKS-1:0] held_sent = held_select & {BANKS{~send_new}};

    // a rank counts the stored and held hit events older than its own, and is
    // written with the event sent in the cycle still counted, which stored_sent
    // takes off in the next cycle, to keep the late send decision out of it
    reg [BANKS*ENTRIES-1:0] entry_older;
    reg [BANKS*ENTRIES-1:0] entry_older_next;
    reg [BANKS-1:0]         passing;
    reg [2:0]               held_older;
    reg [4*ENTRIES-1:0]     stored_rank;
    reg [ENTRIES-1:0]       stored_first;
    reg [ENTRIES-1:0]       stored_second;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            held_older = 3'd0;
            for (h = 0; h < BANKS; h = h + 1) begin
                passing[h] = held_hit[h] & ~entry_older[ENTRIES*h+e];
                held_older = held_older + {2'd0, passing[h]};
            end
            stored_rank[4*e +: 4] = rank[4*e +: 4] + {1'b0, held_older} - {3'd0, stored_sent};
            stored_first[e] = (rank[4*e +: 4] == {3'd0, stored_sent}) & ~|passing;
            stored_second[e] = ((rank[4*e +: 4] == {3'd0, stored_sent}) & one_set(passing))
                | ((rank[4*e +: 4] == {2'd0, stored_sent, ~stored_sent}) & ~|passing);
        end
    end

    reg [4*BANKS-1:0]         held_rank;
    reg [BANKS-1:0]           held_rank_first;
    reg [BANKS-1:0]           held_rank_second;
    reg [ENTRIES+BANKS-1:0]   older_set;
    reg [4:0]                 count;

    always @(*) begin
        for (h = 0; h < BANKS; h = h + 1) begin
            older_set = {(ENTRIES+BANKS){1'b0}};
            for (e = 0; e < ENTRIES; e = e + 1) begin
                older_set[e] = valid[e] & entry_older[ENTRIES*h+e];
            end
            for (k = 0; k < BANKS; k = k + 1) begin
                if (k != h) begin
                    older_set[ENTRIES+k] = held_hit[k] & held_ahead[BANKS*k+h];
                end
            end
            count = 5'd0;
            for (e = 0; e < ENTRIES + BANKS; e = e + 1) begin
                count = count + {4'd0, older_set[e]};
            end
            held_rank[4*h +: 4] = count[3:0];
            held_rank_first[h] = ~|older_set;
            held_rank_second[h] = one_set(older_set);
        end
    end

    // every held hit event takes the next place of the ring, a sent one
    // included, so that the entry gates see registered enables only
    reg [2:0]            held_count;
    reg [BANKS-1:0]      store_more;
    reg [3*BANKS-1:0]    offset;
    reg [ENTRIES-1:0]    write;
    reg [76*COLUMNS-1:0] column_word;
    reg [4*COLUMNS-1:0]  column_rank;
    reg [COLUMNS-1:0]    column_sent;
    reg [COLUMNS-1:0]    column_first;
    reg [COLUMNS-1:0]    column_second;
    reg [3:0]            position;
    integer c;
    integer s;

    always @(*) begin
        held_count = 3'd0;
        for (h = 0; h < BANKS; h = h + 1) begin
            offset[3*h +: 3] = held_count;
            held_count = held_count + {2'd0, held_hit[h]};
        end
        for (s = 0; s < BANKS; s = s + 1) begin
            store_more[s] = held_count > s;
        end
        write = {ENTRIES{1'b0}};
        for (e = 0; e < ENTRIES; e = e + 1) begin
            for (s = 0; s < BANKS; s = s + 1) begin
                write[e] = write[e] | (store_more[s] & write_select[(e + ENTRIES - s) % ENTRIES]);
            end
        end
        column_word = {(76*COLUMNS){1'b0}};
        column_rank = {(4*COLUMNS){1'b0}};
        column_sent = {COLUMNS{1'b0}};
        column_first = {COLUMNS{1'b0}};
        column_second = {COLUMNS{1'b0}};
        for (c = 0; c < COLUMNS; c = c + 1) begin
            for (h = 0; h < BANKS; h = h + 1) begin
                position = write_pointer + {1'b0, offset[3*h +: 3]};
                if (held_hit[h] && (position % COLUMNS) == c) begin
                    column_word[76*c +: 76] = column_word[76*c +: 76] | bank_held_word[76*h +: 76];
                    column_rank[4*c +: 4] = column_rank[4*c +: 4] | held_rank[4*h +: 4];
                    column_sent[c] = column_sent[c] | held_sent[h];
                    column_first[c] = column_first[c] | held_rank_first[h];
                    column_second[c] = column_second[c] | held_rank_second[h];
                end
            end
        end
    end

    generate
        for (g = 0; g < ENTRIES; g = g + 1) begin : entry_loop
            // A ring entry holds a hit event, whose kind bit is 0; inactivity
            // events wait in their own register. Stored, the constant bit
            // left a flop with no path to its input.
            wire        entry_clk;
            reg  [74:0] entry;

            qee_clock_gate u_gate (
                .clk         (clk),
                .enable      (write[g]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= column_word[76*(g % COLUMNS) +: 75];
            end

            assign entries[76*g +: 76] = {1'b0, entry};
        end
    endgenerate

    // inactivity event register
    reg  [75:0] probe_next;
    wire        probe_load = |held_probe;
    wire        probe_clk;
    reg  [75:0] probe_entry;

    always @(*) begin
        probe_next = 76'd0;
        for (h = 0; h < BANKS; h = h + 1) begin
            probe_next = probe_next | ({76{held_probe[h]}} & bank_held_word[76*h +: 76]);
        end
    end

    qee_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (probe_load),
        .test_enable (test_enable),
        .gated_clk   (probe_clk)
    );

    always @(posedge probe_clk) begin
        probe_entry <= probe_next;
    end

    assign probe_word = probe_entry;

    // next ranks and head
    reg [4*ENTRIES-1:0] rank_next;
    reg [5*ENTRIES-1:0] key_next;
    reg [ENTRIES-1:0]   valid_next;
    reg [ENTRIES-1:0]   first_next;
    reg [ENTRIES-1:0]   second_next;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (write[e]) begin
                rank_next[4*e +: 4] = column_rank[4*(e % COLUMNS) +: 4];
                key_next[5*e +: 5] = column_word[76*(e % COLUMNS)+57 +: 5];
                valid_next[e] = ~column_sent[e % COLUMNS];
            end else begin
                rank_next[4*e +: 4] = stored_rank[4*e +: 4];
                key_next[5*e +: 5] = entry_key[5*e +: 5];
                valid_next[e] = valid[e] & ~(head[e] & head_sent);
            end
            if (write[e]) begin
                first_next[e] = column_first[e % COLUMNS];
                second_next[e] = column_second[e % COLUMNS];
            end else begin
                first_next[e] = valid[e] & stored_first[e];
                second_next[e] = valid[e] & stored_second[e];
            end
        end
    end

    // events that compared more than three cycles apart are in compare order,
    // since a request waits at most three cycles in its bank queue, and closer
    // ones go by {tag, lane}, so each entry is compared with the new events,
    // the held events of the next cycle
    always @(*) begin
        for (n = 0; n < BANKS; n = n + 1) begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (write[e]) begin
                    entry_older_next[ENTRIES*n+e] = key_older(column_word[76*(e % COLUMNS)+57 +: 5], new_key[5*n +: 5]);
                end else begin
                    entry_older_next[ENTRIES*n+e] = ~(recent0[e] | recent1[e]) | key_older(entry_key[5*e +: 5], new_key[5*n +: 5]);
                end
            end
        end
    end

    reg [4:0]         first_key_next;
    reg [4:0]         second_key_next;
    reg [ENTRIES-1:0] key_column;
    integer w;

    always @(*) begin
        for (w = 0; w < 5; w = w + 1) begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                key_column[e] = key_next[5*e+w];
            end
            first_key_next[w] = |(first_next & key_column);
            second_key_next[w] = |(second_next & key_column);
        end
    end

    wire [3:0]  write_next = write_pointer + {1'b0, held_count};
    wire [31:0] select_rotated = {write_select, write_select} << held_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {ENTRIES{1'b0}};
            write_pointer <= 4'd0;
            write_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
            held <= {BANKS{1'b0}};
            held_ahead <= {(BANKS*BANKS){1'b0}};
            probe_valid <= 1'b0;
            first_entry <= {ENTRIES{1'b0}};
            second_entry <= {ENTRIES{1'b0}};
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            stored_sent <= 1'b0;
        end else begin
            valid <= valid_next;
            write_pointer <= write_next;
            write_select <= select_rotated[2*ENTRIES-1:ENTRIES];
            held <= bank_event & ~new_select;
            held_ahead <= ahead;
            probe_valid <= (probe_valid & ~(probe_select & ~send_new)) | (|(held_probe & ~held_sent));
            first_entry <= first_next;
            second_entry <= second_next;
            first_valid <= |first_next;
            second_valid <= |second_next;
            stored_sent <= stored_hit & ~send_new;
        end
    end

    always @(posedge clk) begin
        rank <= rank_next;
        entry_older <= entry_older_next;
        recent0 <= write;
        recent1 <= recent0;
        first_key <= first_key_next;
        second_key <= second_key_next;
        first_near <= |(first_next & (write | recent0));
        second_near <= |(second_next & (write | recent0));
        first_close <= |(first_next & (write | recent0 | recent1));
        second_close <= |(second_next & (write | recent0 | recent1));
    end

endmodule
