module qee_report_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        release_valid,
    input  wire [95:0] release_event,
    output reg         release_ready,
    output wire        report_valid,
    output wire [95:0] report_data,
    input  wire        report_ready,
    output reg  [8:0]  queue_used
);

    wire test_enable = scan_en | scan_mode;

    // queue state
    reg        sweeping;
    reg [7:0]  write_address;
    reg [7:0]  read_address;
    reg [8:0]  stored;
    reg        macro_empty;
    reg        macro_single;
    reg        stage_valid;
    reg [95:0] stage_event;
    reg        reading;
    reg        read_now;
    reg        bypass_open;

    // output register and skid, oldest first
    reg        out_valid;
    reg        skid_valid0;
    reg        skid_valid1;
    reg [95:0] out_event;
    reg [95:0] skid_event0;
    reg [95:0] skid_event1;

    // this cycle
    // The staged event skips the macro while the macro is empty, and waits a cycle for the last
    // word read, so that a queue that drains never sends it round through the macro.
    wire stage_out = stage_valid & macro_empty & ~read_now & ~reading & ~skid_valid1;
    wire stage_hold = stage_valid & macro_empty & ~read_now & reading;
    wire write_now = stage_valid & ~read_now & ~stage_out & ~stage_hold;
    wire accepted = release_valid & release_ready;
    wire bypass = accepted & bypass_open;
    wire to_stage = accepted & ~bypass_open;

    wire [127:0] read_data;
    wire        arrival_valid = reading | stage_out | bypass;
    wire [95:0] queued = reading ? read_data[95:0] : stage_event;
    wire [95:0] arrival = (reading | stage_out) ? queued : release_event;

    // report_ready goes only to the load enables and valid bits, never through a register
    wire leave = report_ready & out_valid;

    wire out_valid_next = leave ? (skid_valid0 | arrival_valid) : (out_valid | arrival_valid);
    wire skid_valid0_next = leave ? (skid_valid1 | (skid_valid0 & arrival_valid)) : (skid_valid0 | (out_valid & arrival_valid));
    wire skid_valid1_next = leave ? (skid_valid1 & arrival_valid) : (skid_valid1 | (skid_valid0 & arrival_valid));

    wire out_load = leave | (~out_valid & arrival_valid);
    wire skid_load0 = leave | (out_valid & ~skid_valid0 & arrival_valid);
    wire skid_load1 = leave | (skid_valid0 & ~skid_valid1 & arrival_valid);

    // next queue state
    wire [8:0] stored_next = stored + {8'd0, write_now} - {8'd0, read_now};
    wire       macro_empty_next = ~write_now & (macro_empty | (macro_single & read_now));
    wire       stage_valid_next = to_stage | (stage_valid & ~write_now & ~stage_out);
    wire       sweeping_next = sweeping & (write_address != 8'd255);
    wire       empty_next = macro_empty_next & ~stage_valid_next;

    // a read needs room for its word when it arrives two edges later
    wire read_next = ~macro_empty_next & ~skid_valid1_next & ~(skid_valid0_next & read_now) & ~sweeping_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            write_address <= 8'd0;
            read_address <= 8'd0;
            stored <= 9'd0;
            macro_empty <= 1'b1;
            macro_single <= 1'b0;
            stage_valid <= 1'b0;
            reading <= 1'b0;
            read_now <= 1'b0;
            bypass_open <= 1'b0;
            release_ready <= 1'b0;
            queue_used <= 9'd0;
            out_valid <= 1'b0;
            skid_valid0 <= 1'b0;
            skid_valid1 <= 1'b0;
        end else begin
            sweeping <= sweeping_next;
            if (write_now | sweeping) begin
                write_address <= write_address + 8'd1;
            end
            if (read_now) begin
                read_address <= read_address + 8'd1;
            end
            stored <= stored_next;
            macro_empty <= macro_empty_next;
            macro_single <= stored_next == 9'd1;
            stage_valid <= stage_valid_next;
            reading <= read_now;
            read_now <= read_next;
            bypass_open <= empty_next & ~read_now & ~skid_valid1_next & ~sweeping_next;
            // hold a release for one cycle while the last read is in flight, so that it can bypass
            // or the staged event can leave
            release_ready <= ~read_next & ~sweeping_next & ~(read_now & macro_empty_next);
            queue_used <= stored_next + {8'd0, stage_valid_next};
            out_valid <= out_valid_next;
            skid_valid0 <= skid_valid0_next;
            skid_valid1 <= skid_valid1_next;
        end
    end

    // queue macro
    qee_sram_256x128 u_queue (
        .clk        (clk),
        .enable     (read_now | write_now | sweeping),
        .write      (~read_now),
        .address    (read_now ? read_address : write_address),
        .write_data ({32'd0, stage_event & {96{~sweeping}}}),
        .read_data  (read_data)
    );

    // gated storage
    wire stage_clock;
    wire out_clock;
    wire skid_clock0;
    wire skid_clock1;

    qee_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (to_stage),
        .test_enable (test_enable),
        .gated_clk   (stage_clock)
    );

    qee_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_enable),
        .gated_clk   (out_clock)
    );

    qee_clock_gate u_skid_gate0 (
        .clk         (clk),
        .enable      (skid_load0),
        .test_enable (test_enable),
        .gated_clk   (skid_clock0)
    );

    qee_clock_gate u_skid_gate1 (
        .clk         (clk),
        .enable      (skid_load1),
        .test_enable (test_enable),
        .gated_clk   (skid_clock1)
    );

    always @(posedge stage_clock) begin
        stage_event <= release_event;
    end

    always @(posedge out_clock) begin
        out_event <= skid_valid0 ? skid_event0 : arrival;
    end

    always @(posedge skid_clock0) begin
        skid_event0 <= skid_valid1 ? skid_event1 : arrival;
    end

    always @(posedge skid_clock1) begin
        skid_event1 <= arrival;
    end

    assign report_valid = out_valid & rst_n;
    assign report_data = out_event;

endmodule
