module qee_wheel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        tick,
    output reg  [8:0]  tick_count,
    output reg         wheel_behind,
    input  wire [9:0]  report_room,
    output reg         probe_credit,
    input  wire        probe_event_sent,
    output reg  [3:0]  slice_probe_valid,
    output wire [11:0] probe_bank,
    output wire [31:0] probe_index,
    input  wire        probe_done,
    input  wire        probe_event,
    input  wire        probe_rearm,
    input  wire [8:0]  probe_rearm_tick,
    input  wire        arm_valid,
    input  wire [12:0] arm_rule,
    input  wire [8:0]  arm_tick,
    output wire        arm_ready,
    input  wire        wheel_read_valid,
    input  wire [9:0]  wheel_read_address,
    output reg         wheel_read_done,
    output wire [63:0] wheel_read_data,
    output reg  [31:0] displaced,
    input  wire        displaced_write,
    input  wire [31:0] displaced_value
);

    wire test_enable = scan_en | scan_mode;

    localparam P_SWEEP        = 3'd0;
    localparam P_IDLE         = 3'd1;
    localparam P_SLOT_READ    = 3'd2;
    localparam P_SLOT_CLEAR   = 3'd3;
    localparam P_INSERT_READ  = 3'd4;
    localparam P_INSERT_WRITE = 3'd5;
    localparam P_WHEEL_READ   = 3'd6;

    localparam ROOM_NEEDED = 10'd16;

    // tick pipeline
    // the capture flop takes the pin with no logic in front, so it has no reset
    reg tick_capture;
    reg tick_middle;
    reg tick_arrive;

    always @(posedge clk) begin
        tick_capture <= tick;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_middle <= 1'b0;
            tick_arrive <= 1'b0;
        end else begin
            tick_middle <= tick_capture;
            tick_arrive <= tick_middle;
        end
    end

    // tick count and slots owed
    reg [2:0] port_state;
    reg [8:0] ticks_pending;
    reg [8:0] slot_tick;
    reg       room_ok;

    wire slot_start;

    // owed ticks beyond 511 drop a whole revolution. the slot pointer stays aligned
    // with the tick count, and one revolution visits every slot anyway
    wire lap_drop = tick_arrive & ~slot_start & (ticks_pending == 9'd511);

    always @(posedge clk) begin
        if (!rst_n) begin
            tick_count    <= 9'd0;
            ticks_pending <= 9'd0;
            slot_tick     <= 9'd0;
            wheel_behind  <= 1'b0;
            room_ok       <= 1'b0;
        end else begin
            if (tick_arrive) begin
                tick_count <= tick_count + 9'd1;
            end
            if (lap_drop) begin
                ticks_pending <= 9'd256;
            end else if (tick_arrive && !slot_start) begin
                ticks_pending <= ticks_pending + 9'd1;
            end else if (!tick_arrive && slot_start) begin
                ticks_pending <= ticks_pending - 9'd1;
            end
            if (lap_drop) begin
                slot_tick <= slot_tick + 9'd256;
            end else if (slot_start) begin
                slot_tick <= slot_tick + 9'd1;
            end
            wheel_behind <= ticks_pending > 9'd1;
            room_ok      <= report_room >= ROOM_NEEDED;
        end
    end

    // macros
    reg  [3:0]   macro_enable;
    reg  [3:0]   macro_write;
    reg  [7:0]   macro_address;
    reg  [255:0] macro_write_data;
    wire [255:0] macro_read_data;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            qee_sram_256x64 u_sram (
                .clk        (clk),
                .enable     (macro_enable[m]),
                .write      (macro_write[m]),
                .address    (macro_address),
                .write_data (macro_write_data[64 * m +: 64]),
                .read_data  (macro_read_data[64 * m +: 64])
            );
        end
    endgenerate

    // entries of the read word, four a macro
    wire [15:0] entry_free;
    wire [15:0] entry_found;
    wire [207:0] entry_found_rule;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_entry
            assign entry_free[k]                = ~macro_read_data[16 * k + 13];
            assign entry_found[k]               = macro_read_data[16 * k + 13];
            assign entry_found_rule[13 * k +: 13] = macro_read_data[16 * k +: 13];
        end
    endgenerate

    // first free place
    reg [15:0] free_select;
    reg        free_found;
    integer    j;

    always @(*) begin
        free_select = 16'd0;
        free_found  = 1'b0;
        for (j = 0; j < 16; j = j + 1) begin
            if (entry_free[j] && !free_found) begin
                free_select[j] = 1'b1;
                free_found     = 1'b1;
            end
        end
    end

    // insertion
    reg [12:0] insert_rule;
    reg [7:0]  insert_slot;
    reg [7:0]  insert_first;
    reg        insert_displaced;
    reg        insert_from_probe;

    wire [7:0]  insert_next = insert_slot + 8'd1;
    wire        insert_write = (port_state == P_INSERT_WRITE) & free_found;
    wire        insert_retry = (port_state == P_INSERT_WRITE) & ~free_found & (insert_next != insert_first);
    wire [15:0] insert_entry = {3'b001, insert_rule};

    // probe state
    reg        rearm_pending;
    reg [8:0]  rearm_tick;
    reg [12:0] probe_rule;
    reg        event_expected;
    reg        event_early;
    reg        result_done;
    reg        result_event;
    reg        result_rearm;
    reg [8:0]  result_rearm_tick;
    reg [15:0]  entry_valid;
    reg [207:0] entry_rule;

    wire rearm_inserting = ((port_state == P_INSERT_READ) | (port_state == P_INSERT_WRITE)) & insert_from_probe;

    // macro port grants, in priority order
    wire port_idle   = port_state == P_IDLE;
    wire grant_rearm = port_idle & rearm_pending;
    wire grant_arm   = port_idle & ~rearm_pending & arm_valid;
    wire grant_read  = port_idle & ~rearm_pending & ~arm_valid & wheel_read_valid & ~wheel_read_done;
    wire slot_ready  = (ticks_pending != 9'd0) & room_ok & (entry_valid == 16'd0) & ~probe_credit;

    assign slot_start = port_idle & ~rearm_pending & ~arm_valid & ~(wheel_read_valid & ~wheel_read_done) & slot_ready;
    assign arm_ready  = grant_arm;

    // an arm computed from a tick count that the wheel has just left names a slot
    // already processed, so it goes into the next slot to be processed
    wire [8:0]  grant_tick  = rearm_pending ? rearm_tick : arm_tick;
    wire [8:0]  grant_lag   = slot_tick - grant_tick;
    wire        grant_past  = grant_lag < 9'd128;
    wire [7:0]  grant_slot  = grant_past ? slot_tick[7:0] + 8'd1 : grant_tick[7:0];

    reg [7:0] sweep_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_state        <= P_SWEEP;
            sweep_address     <= 8'd0;
            insert_rule       <= 13'd0;
            insert_slot       <= 8'd0;
            insert_first      <= 8'd0;
            insert_displaced  <= 1'b0;
            insert_from_probe <= 1'b0;
            wheel_read_done   <= 1'b0;
        end else begin
            wheel_read_done <= 1'b0;
            case (port_state)
                P_SWEEP: begin
                    sweep_address <= sweep_address + 8'd1;
                    if (sweep_address == 8'd255) begin
                        port_state <= P_IDLE;
                    end
                end

                P_IDLE: begin
                    if (grant_rearm || grant_arm) begin
                        insert_rule       <= grant_rearm ? probe_rule : arm_rule;
                        insert_slot       <= grant_slot;
                        insert_first      <= grant_slot;
                        insert_displaced  <= 1'b0;
                        insert_from_probe <= grant_rearm;
                        port_state        <= P_INSERT_READ;
                    end else if (grant_read) begin
                        port_state <= P_WHEEL_READ;
                    end else if (slot_start) begin
                        port_state <= P_SLOT_READ;
                    end
                end

                P_SLOT_READ: begin
                    port_state <= P_SLOT_CLEAR;
                end

                P_INSERT_READ: begin
                    port_state <= P_INSERT_WRITE;
                end

                P_INSERT_WRITE: begin
                    if (insert_retry) begin
                        insert_slot      <= insert_next;
                        insert_displaced <= 1'b1;
                    end else begin
                        port_state <= P_IDLE;
                    end
                end

                P_WHEEL_READ: begin
                    wheel_read_done <= 1'b1;
                    port_state      <= P_IDLE;
                end

                default: begin
                    port_state <= P_IDLE;
                end
            endcase
        end
    end

    // macro commands
    integer n;

    always @(*) begin
        n                = 0;
        macro_enable     = 4'd0;
        macro_write      = 4'd0;
        macro_address    = slot_tick[7:0];
        macro_write_data = 256'd0;
        case (port_state)
            P_SWEEP: begin
                macro_enable  = 4'hf;
                macro_write   = 4'hf;
                macro_address = sweep_address;
            end
            P_SLOT_READ: begin
                macro_enable = 4'hf;
            end
            P_SLOT_CLEAR: begin
                macro_enable = 4'hf;
                macro_write  = 4'hf;
            end
            P_INSERT_READ: begin
                macro_enable  = 4'hf;
                macro_address = insert_slot;
            end
            P_INSERT_WRITE: begin
                if (free_found) begin
                    // a free place reads as zero, so the entry is ORed into the word
                    for (n = 0; n < 16; n = n + 1) begin
                        macro_write_data[16 * n +: 16] = macro_read_data[16 * n +: 16] | ({16{free_select[n]}} & insert_entry);
                    end
                    for (n = 0; n < 4; n = n + 1) begin
                        macro_enable[n] = |free_select[4 * n +: 4];
                        macro_write[n]  = |free_select[4 * n +: 4];
                    end
                    macro_address = insert_slot;
                end else if (insert_retry) begin
                    macro_enable  = 4'hf;
                    macro_address = insert_next;
                end
            end
            P_WHEEL_READ: begin
                macro_enable[wheel_read_address[9:8]] = 1'b1;
                macro_address = wheel_read_address[7:0];
            end
            default: begin
                macro_enable = 4'd0;
            end
        endcase
    end

    assign wheel_read_data = macro_read_data[64 * wheel_read_address[9:8] +: 64];

    // slot entries
    wire slot_capture = port_state == P_SLOT_CLEAR;
    wire rule_clk;

    qee_clock_gate u_rule_gate (
        .clk         (clk),
        .enable      (slot_capture),
        .test_enable (test_enable),
        .gated_clk   (rule_clk)
    );

    always @(posedge rule_clk) begin
        entry_rule <= entry_found_rule;
    end

    // next probe
    reg [15:0] probe_select;
    reg [12:0] probe_next_rule;
    integer    p;

    always @(*) begin
        probe_select    = 16'd0;
        probe_next_rule = 13'd0;
        for (p = 15; p >= 0; p = p - 1) begin
            if (entry_valid[p]) begin
                probe_select    = 16'd0;
                probe_select[p] = 1'b1;
                probe_next_rule = entry_rule[13 * p +: 13];
            end
        end
    end

    wire probe_issue = (entry_valid != 16'd0) & ~probe_credit & ~rearm_pending & ~rearm_inserting & room_ok;

    wire valid_enable = slot_capture | probe_issue | ~rst_n;
    wire valid_clk;

    qee_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (test_enable),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk) begin
        if (!rst_n) begin
            entry_valid <= 16'd0;
        end else if (slot_capture) begin
            entry_valid <= entry_found;
        end else if (probe_issue) begin
            entry_valid <= entry_valid & ~probe_select;
        end
    end

    // probe register
    always @(posedge clk) begin
        if (!rst_n) begin
            slice_probe_valid <= 4'd0;
            probe_rule        <= 13'd0;
        end else if (probe_issue) begin
            slice_probe_valid <= 4'd1 << probe_next_rule[9:8];
            probe_rule        <= probe_next_rule;
        end else begin
            slice_probe_valid <= 4'd0;
        end
    end

    // The bank and index go to each slice from a register of its own, loaded
    // only for a probe to that slice, so that each can stand beside its slice.
    // One register for all four had to reach the upper slices across the
    // spine (top run 46: 505 ps of wire at SS).
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : probe_slice_loop
            reg [2:0] bank;
            reg [7:0] index;

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank  <= 3'd0;
                    index <= 8'd0;
                end else if (probe_issue && probe_next_rule[9:8] == s) begin
                    bank  <= probe_next_rule[12:10];
                    index <= probe_next_rule[7:0];
                end
            end

            assign probe_bank[3*s +: 3] = bank;
            assign probe_index[8*s +: 8] = index;
        end
    endgenerate

    // probe results
    always @(posedge clk) begin
        if (!rst_n) begin
            result_done       <= 1'b0;
            result_event      <= 1'b0;
            result_rearm      <= 1'b0;
            result_rearm_tick <= 9'd0;
        end else begin
            result_done       <= probe_done;
            result_event      <= probe_event;
            result_rearm      <= probe_rearm;
            result_rearm_tick <= probe_rearm_tick;
        end
    end

    // report-queue credit of the probe in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            probe_credit   <= 1'b0;
            event_expected <= 1'b0;
            event_early    <= 1'b0;
        end else if (probe_issue) begin
            probe_credit   <= 1'b1;
            event_expected <= 1'b0;
            event_early    <= 1'b0;
        end else if (result_done) begin
            if (!result_event || event_early || probe_event_sent) begin
                probe_credit <= 1'b0;
            end else begin
                event_expected <= 1'b1;
            end
        end else if (event_expected && probe_event_sent) begin
            probe_credit   <= 1'b0;
            event_expected <= 1'b0;
        end else if (probe_credit && probe_event_sent) begin
            event_early <= 1'b1;
        end
    end

    // re-arm
    always @(posedge clk) begin
        if (!rst_n) begin
            rearm_pending <= 1'b0;
            rearm_tick    <= 9'd0;
        end else if (result_done && result_rearm) begin
            rearm_pending <= 1'b1;
            rearm_tick    <= result_rearm_tick;
        end else if (grant_rearm) begin
            rearm_pending <= 1'b0;
        end
    end

    // displaced entries
    wire displaced_count  = insert_write & insert_displaced & (displaced != 32'hffffffff);
    wire displaced_enable = ~rst_n | displaced_write | displaced_count;
    wire displaced_clk;

    qee_clock_gate u_displaced_gate (
        .clk         (clk),
        .enable      (displaced_enable),
        .test_enable (test_enable),
        .gated_clk   (displaced_clk)
    );

    always @(posedge displaced_clk) begin
        if (!rst_n) begin
            displaced <= 32'd0;
        end else if (displaced_write) begin
            displaced <= displaced_value;
        end else if (displaced_count) begin
            displaced <= displaced + 32'd1;
        end
    end

endmodule
