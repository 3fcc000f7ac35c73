`timescale 1ps/1ps

module xcheck_tb;

    reg clk;
    reg ring_clk;
    reg rst_n;
    reg ring_rst_n;
    reg desc_valid;
    reg [63:0] desc_data;
    reg report_ready;
    reg tick;
    reg ring_in_valid;
    reg [31:0] ring_in_data;
    reg scan_en;
    reg scan_mode;
    reg [56:0] scan_in;

    wire desc_ready;
    wire report_valid;
    wire [95:0] report_data;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [56:0] scan_out;

    qee_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .desc_valid(desc_valid),
        .desc_data(desc_data),
        .desc_ready(desc_ready),
        .report_valid(report_valid),
        .report_data(report_data),
        .report_ready(report_ready),
        .tick(tick),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks, 943 ps and 10 ns
    initial begin
        clk = 0;
        forever begin
            #471 clk = 1;
            #472 clk = 0;
        end
    end

    initial begin
        ring_clk = 0;
        #1300;
        forever begin
            #5000 ring_clk = 1;
            #5000 ring_clk = 0;
        end
    end

    // checks
    reg checking;
    integer samples;
    integer unknowns;
    integer ready_cycle;
    integer cycle;
    integer events;
    integer seed;
    reg accepted;
    integer waited;
    integer index;
    reg [8*24-1:0] names [0:45];
    integer unknown_count [0:45];
    integer first_unknown [0:45];
    integer last_unknown [0:45];

    task automatic check;
        input integer index;
        input [8*24-1:0] name;
        input [63:0] value;
        input integer bits;
        integer position;
        begin
            samples = samples + 1;
            names[index] = name;
            for (position = 0; position < bits; position = position + 1) begin
                if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
                    if (unknown_count[index] == 0)
                        first_unknown[index] = $time;
                    last_unknown[index] = $time;
                    unknown_count[index] = unknown_count[index] + 1;
                    unknowns = unknowns + 1;
                end
            end
        end
    endtask

    // core outputs and slice control outputs, 1 ps before each clk edge
    // scan_out is left out: outside shift it shows the last data flop of each chain, which has no reset
    always @(negedge clk) begin
        if (checking) begin
            #470;
            check(0, "desc_ready", desc_ready, 1);
            check(1, "report_valid", report_valid, 1);
            check(3, "u_slice0.write_demand", dut.u_slice0.write_demand, 15);
            check(4, "u_slice1.write_demand", dut.u_slice1.write_demand, 15);
            check(5, "u_slice2.write_demand", dut.u_slice2.write_demand, 15);
            check(6, "u_slice3.write_demand", dut.u_slice3.write_demand, 15);
            check(7, "u_slice0.bubble_req", dut.u_slice0.bubble_req, 3);
            check(8, "u_slice1.bubble_req", dut.u_slice1.bubble_req, 3);
            check(9, "u_slice2.bubble_req", dut.u_slice2.bubble_req, 3);
            check(10, "u_slice3.bubble_req", dut.u_slice3.bubble_req, 3);
            check(11, "u_slice0.done_valid", dut.u_slice0.done_valid, 3);
            check(12, "u_slice1.done_valid", dut.u_slice1.done_valid, 3);
            check(13, "u_slice2.done_valid", dut.u_slice2.done_valid, 3);
            check(14, "u_slice3.done_valid", dut.u_slice3.done_valid, 3);
            check(15, "u_slice0.done_event", dut.u_slice0.done_event, 3);
            check(16, "u_slice1.done_event", dut.u_slice1.done_event, 3);
            check(17, "u_slice2.done_event", dut.u_slice2.done_event, 3);
            check(18, "u_slice3.done_event", dut.u_slice3.done_event, 3);
            check(19, "u_slice0.event_valid", dut.u_slice0.event_valid, 1);
            check(20, "u_slice1.event_valid", dut.u_slice1.event_valid, 1);
            check(21, "u_slice2.event_valid", dut.u_slice2.event_valid, 1);
            check(22, "u_slice3.event_valid", dut.u_slice3.event_valid, 1);
            check(23, "u_slice0.probe_done", dut.u_slice0.probe_done, 1);
            check(24, "u_slice1.probe_done", dut.u_slice1.probe_done, 1);
            check(25, "u_slice2.probe_done", dut.u_slice2.probe_done, 1);
            check(26, "u_slice3.probe_done", dut.u_slice3.probe_done, 1);
            check(27, "u_slice0.probe_event", dut.u_slice0.probe_event, 1);
            check(28, "u_slice1.probe_event", dut.u_slice1.probe_event, 1);
            check(29, "u_slice2.probe_event", dut.u_slice2.probe_event, 1);
            check(30, "u_slice3.probe_event", dut.u_slice3.probe_event, 1);
            check(31, "u_slice0.probe_rearm", dut.u_slice0.probe_rearm, 1);
            check(32, "u_slice1.probe_rearm", dut.u_slice1.probe_rearm, 1);
            check(33, "u_slice2.probe_rearm", dut.u_slice2.probe_rearm, 1);
            check(34, "u_slice3.probe_rearm", dut.u_slice3.probe_rearm, 1);
            check(35, "u_slice0.cfg_out_valid", dut.u_slice0.cfg_out_valid, 1);
            check(36, "u_slice1.cfg_out_valid", dut.u_slice1.cfg_out_valid, 1);
            check(37, "u_slice2.cfg_out_valid", dut.u_slice2.cfg_out_valid, 1);
            check(38, "u_slice3.cfg_out_valid", dut.u_slice3.cfg_out_valid, 1);
        end
    end

    // ring outputs, 1 ps before each ring_clk edge
    always @(negedge ring_clk) begin
        if (checking) begin
            #4999;
            check(43, "ring_out_valid", ring_out_valid, 1);
            check(44, "ring_out_data", ring_out_data, 32);
        end
    end

    // stimulus
    initial begin
        for (index = 0; index < 46; index = index + 1) begin
            names[index] = "";
            unknown_count[index] = 0;
        end
        checking = 0;
        samples = 0;
        unknowns = 0;
        ready_cycle = -1;
        events = 0;
        seed = 1;
        rst_n = 0;
        ring_rst_n = 0;
        desc_valid = 0;
        desc_data = 0;
        report_ready = 1;
        tick = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        scan_en = 0;
        scan_mode = 0;
        scan_in = 0;

        // both resets at their minimum length of 50 ns, released between edges
        #50200;
        rst_n = 1;
        ring_rst_n = 1;
        checking = 1;

        // clearing sweep
        for (cycle = 0; cycle < 400 && ready_cycle < 0; cycle = cycle + 1) begin
            @(negedge clk);
            #470;
            if (desc_ready === 1'b1)
                ready_cycle = cycle;
        end

        // a tick and 64 descriptors on all slices and banks
        @(negedge clk);
        tick = 1;
        @(negedge clk);
        tick = 0;
        waited = 0;
        for (cycle = 0; cycle < 64 && ready_cycle >= 0 && waited < 1000; cycle = cycle + 1) begin
            desc_valid = 1;
            desc_data = 0;
            desc_data[7:0] = $random(seed);
            desc_data[9:8] = cycle;
            desc_data[12:10] = cycle % 3;
            desc_data[13] = 1;
            desc_data[23:16] = $random(seed);
            desc_data[25:24] = cycle >> 2;
            desc_data[28:26] = (cycle + 1) % 3;
            desc_data[29] = cycle % 5 != 0;
            desc_data[47:32] = 64 + cycle;
            desc_data[48] = cycle % 2;
            accepted = 0;
            while (!accepted && waited < 1000) begin
                #470;
                accepted = desc_ready === 1'b1;
                waited = waited + 1;
                @(negedge clk);
            end
        end
        desc_valid = 0;

        // drain
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            #470;
            if (report_valid === 1'b1)
                events = events + 1;
        end

        for (index = 0; index < 46; index = index + 1) begin
            if (unknown_count[index] != 0)
                $display("UNKNOWN %0s: %0d bits from %0d ps to %0d ps", names[index], unknown_count[index], first_unknown[index], last_unknown[index]);
        end
        $display("desc_ready rose %0d cycles after the release, %0d report cycles, %0d samples", ready_cycle, events, samples);
        if (ready_cycle < 0)
            $display("XCHECK FAIL desc_ready never rose");
        else if (waited >= 1000)
            $display("XCHECK FAIL desc_ready stayed low under traffic");
        else if (unknowns != 0)
            $display("XCHECK FAIL %0d unknown output bits", unknowns);
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
