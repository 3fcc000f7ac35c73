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

    reg  [3:0]       write_pointer;
    reg  [3:0]       read_pointer;
    reg  [15:0]      write_select;
    reg              queue_empty;
    reg  [BANKS-1:0] held;
    wire             empty = queue_empty;

    // a bank that waited in its queue compares beside younger requests of the
    // other banks, so simultaneous events go oldest first by {tag, lane} and
    // an inactivity event last, in an order taken from the sum registers'
    // tags well ahead of the compare
    reg [BANKS*BANKS-1:0] ahead;
    reg [BANKS*BANKS-1:0] held_ahead;
    reg [4:0]             key_gap;
    integer a;
    integer o;

    always @(*) begin
        ahead = {(BANKS*BANKS){1'b0}};
        for (a = 0; a < BANKS; a = a + 1) begin
            for (o = a + 1; o < BANKS; o = o + 1) begin
                key_gap = bank_word[76*o+57 +: 5] - bank_word[76*a+57 +: 5];
                if (bank_hit[a] && bank_hit[o]) begin
                    ahead[BANKS*a+o] = ~key_gap[4] & (key_gap != 5'd0);
                end else begin
                    ahead[BANKS*a+o] = bank_hit[a] | ~bank_hit[o];
                end
                ahead[BANKS*o+a] = ~ahead[BANKS*a+o];
            end
        end
    end

    // oldest first: the queue, then events held from the last compare, then new ones
    reg [3*BANKS-1:0] older_held;
    reg [BANKS-1:0]   held_first;
    reg [BANKS-1:0]   new_first;
    integer r;
    integer q;

    always @(*) begin
        new_first = bank_event;
        for (r = 0; r < BANKS; r = r + 1) begin
            older_held[3*r +: 3] = 3'd0;
            for (q = 0; q < BANKS; q = q + 1) begin
                if (q != r) begin
                    older_held[3*r +: 3] = older_held[3*r +: 3] + {2'd0, held[q] & held_ahead[BANKS*q+r]};
                    new_first[r] = new_first[r] & ~(bank_event[q] & ahead[BANKS*q+r]);
                end
            end
            held_first[r] = held[r] & (older_held[3*r +: 3] == 3'd0);
        end
    end

    wire             any_held = |held;
    wire             send_held = empty & any_held;
    wire             send_new = empty & ~any_held;
    wire [BANKS-1:0] store = held & ~({BANKS{send_held}} & held_first);

    reg [75:0] held_word;
    reg [75:0] new_word;
    integer f;

    always @(*) begin
        held_word = 76'd0;
        new_word = 76'd0;
        for (f = 0; f < BANKS; f = f + 1) begin
            held_word = held_word | ({76{held_first[f]}} & bank_held_word[76*f +: 76]);
            new_word = new_word | ({76{new_first[f]}} & bank_word[76*f +: 76]);
        end
    end

    // held events that were not sent take consecutive places in age order,
    // counted from the registered held bits and order alone, since an event
    // sent from the held ones is older than every event stored with it
    reg [3*BANKS-1:0] place;
    reg [2:0]         store_count;
    integer b;

    always @(*) begin
        store_count = 3'd0;
        for (b = 0; b < BANKS; b = b + 1) begin
            place[3*b +: 3] = older_held[3*b +: 3] - {2'd0, send_held};
            store_count = store_count + {2'd0, store[b]};
        end
    end

    // the entry gates are clocked well ahead of their flops, so each enable
    // comes from the one-hot write pointer and the held count only
    reg [2:0]       held_count;
    reg [BANKS-1:0] store_more;
    integer h;

    always @(*) begin
        held_count = 3'd0;
        for (h = 0; h < BANKS; h = h + 1) begin
            held_count = held_count + {2'd0, held[h]};
        end
        for (h = 0; h < BANKS; h = h + 1) begin
            store_more[h] = {1'b0, held_count} > h + {3'd0, empty};
        end
    end

    localparam COLUMNS = (BANKS <= 4) ? 4 : 8;

    reg [76*COLUMNS-1:0] column_word;
    reg [3:0]            position;
    integer c;
    integer j;

    always @(*) begin
        column_word = {(76*COLUMNS){1'b0}};
        for (c = 0; c < COLUMNS; c = c + 1) begin
            for (j = 0; j < BANKS; j = j + 1) begin
                position = write_pointer + {1'b0, place[3*j +: 3]};
                if (store[j] && (position % COLUMNS) == c) begin
                    column_word[76*c +: 76] = column_word[76*c +: 76] | bank_held_word[76*j +: 76];
                end
            end
        end
    end

    wire [16*76-1:0] entries;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : entry_loop
            reg         write;
            wire        entry_clk;
            integer     s;
            reg  [75:0] entry;

            always @(*) begin
                write = 1'b0;
                for (s = 0; s < BANKS; s = s + 1) begin
                    write = write | (store_more[s] & write_select[(k + 16 - s) % 16]);
                end
            end

            qee_clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= column_word[76*(k % COLUMNS) +: 76];
            end

            assign entries[76*k +: 76] = entry;
        end
    endgenerate

    assign out_valid = ~empty | any_held | (|bank_event);
    assign out_load = ~empty | any_held | (|bank_active);
    assign out_word = ~empty ? entries[76*read_pointer +: 76] : (any_held ? held_word : new_word);

    wire [3:0]  write_next = write_pointer + {1'b0, store_count};
    wire [3:0]  read_next = read_pointer + {3'd0, ~empty};
    wire [31:0] select_rotated = {write_select, write_select} << store_count;

    // the outstanding limit of 16, less three places for events in transit,
    // keeps the queue and the held events within 14
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            write_select <= 16'd1;
            queue_empty <= 1'b1;
            held <= {BANKS{1'b0}};
            held_ahead <= {(BANKS*BANKS){1'b0}};
        end else begin
            write_pointer <= write_next;
            read_pointer <= read_next;
            write_select <= select_rotated[31:16];
            queue_empty <= write_next == read_next;
            held <= bank_event & ~({BANKS{send_new}} & new_first);
            held_ahead <= ahead;
        end
    end

endmodule
