`timescale 1ps/1ps

module wheel_tb;

    reg clk = 1'b0;

    always begin
        #472 clk = 1'b1;
        #471 clk = 1'b0;
    end

    reg         rst_n = 1'b0;
    reg         tick = 1'b0;
    reg  [9:0]  report_room = 10'd256;
    reg         probe_event_sent = 1'b0;
    reg         probe_done = 1'b0;
    reg         probe_event = 1'b0;
    reg         probe_rearm = 1'b0;
    reg  [8:0]  probe_rearm_tick = 9'd0;
    reg         arm_valid = 1'b0;
    reg  [12:0] arm_rule = 13'd0;
    reg  [8:0]  arm_tick = 9'd0;
    reg         wheel_read_valid = 1'b0;
    reg  [9:0]  wheel_read_address = 10'd0;
    reg         displaced_write = 1'b0;
    reg  [31:0] displaced_value = 32'd0;

    wire [8:0]  tick_count;
    wire        wheel_behind;
    wire        probe_credit;
    wire [3:0]  slice_probe_valid;
    wire [11:0] probe_bank;
    wire [31:0] probe_index;
    wire        arm_ready;
    wire        wheel_read_done;
    wire [63:0] wheel_read_data;
    wire [31:0] displaced;

    qee_wheel dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .tick               (tick),
        .tick_count         (tick_count),
        .wheel_behind       (wheel_behind),
        .report_room        (report_room),
        .probe_credit       (probe_credit),
        .probe_event_sent   (probe_event_sent),
        .slice_probe_valid  (slice_probe_valid),
        .probe_bank         (probe_bank),
        .probe_index        (probe_index),
        .probe_done         (probe_done),
        .probe_event        (probe_event),
        .probe_rearm        (probe_rearm),
        .probe_rearm_tick   (probe_rearm_tick),
        .arm_valid          (arm_valid),
        .arm_rule           (arm_rule),
        .arm_tick           (arm_tick),
        .arm_ready          (arm_ready),
        .wheel_read_valid   (wheel_read_valid),
        .wheel_read_address (wheel_read_address),
        .wheel_read_done    (wheel_read_done),
        .wheel_read_data    (wheel_read_data),
        .displaced          (displaced),
        .displaced_write    (displaced_write),
        .displaced_value    (displaced_value)
    );

    // error count
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("BENCH ERROR at %0t: %s", $time, text);
        end
    endtask

    // rule state as the slices keep it
    bit       rule_enable [0:4095];
    int       rule_time [0:4095];
    int       rule_last_hit [0:4095];
    bit       rule_reported [0:4095];
    bit       rule_armed [0:4095];

    // wheel contents as they must be
    typedef struct {
        int rule;
        int due;
        int placed;
        bit wrapped;
    } entry_t;

    bit     slot_valid [0:255][0:15];
    entry_t slot_entry [0:255][0:15];
    int     model_slot_tick;
    int     model_displaced;
    entry_t probe_queue [$];

    // probe in flight
    bit     probe_out;
    int     probe_rule_model;
    int     result_countdown;
    bit     result_event;
    bit     result_rearm;
    int     result_tick;
    int     sent_countdown;
    bit     sent_done;
    bit     done_given;
    int     room_low_cycles;
    int     probes;
    int     events;
    int     late_probes;
    int     early_probes;
    longint done_time;
    int     turnaround_min = 1000;
    int     turnaround_max = 0;
    int     turnaround;
    int     turnaround_count [0:31];
    bit     strict;
    bit     rearm_busy;

    int     ticks_given;

    function automatic int wrap(input int value);
        return ((value % 512) + 512) % 512;
    endfunction

    task automatic model_reset();
        for (int s = 0; s < 256; s++) begin
            for (int i = 0; i < 16; i++) begin
                slot_valid[s][i] = 1'b0;
            end
        end
        for (int r = 0; r < 4096; r++) begin
            rule_enable[r]   = 1'b0;
            rule_time[r]     = 1;
            rule_last_hit[r] = 0;
            rule_reported[r] = 1'b0;
            rule_armed[r]    = 1'b0;
        end
        probe_queue.delete();
        model_slot_tick = 0;
        model_displaced = 0;
        probe_out       = 1'b0;
        done_given      = 1'b0;
        sent_done       = 1'b0;
        ticks_given     = 0;
    endtask

    // insertion, first free place from the target slot on
    task automatic model_insert(input int rule, input int due, input int dut_slot);
        int  start;
        int  lag;
        int  slot;
        int  window;
        bit  placed;

        for (int s = 0; s < 256; s++) begin
            for (int i = 0; i < 16; i++) begin
                if (slot_valid[s][i] && slot_entry[s][i].rule == rule) begin
                    fail($sformatf("rule %0d inserted while it has an entry in slot %0d", rule, s));
                end
            end
        end
        foreach (probe_queue[q]) begin
            if (probe_queue[q].rule == rule) begin
                fail($sformatf("rule %0d inserted while it waits for its probe", rule));
            end
        end

        lag   = wrap(model_slot_tick - due);
        start = (lag < 128) ? wrap(model_slot_tick + 1) : due;
        if ((start % 256) != dut_slot) begin
            fail($sformatf("insertion of rule %0d starts at slot %0d, expected %0d", rule, dut_slot, start % 256));
        end
        // an entry more than a revolution ahead of the slot pointer is processed one revolution
        // early. the slice decides by time, so that costs a probe and nothing else
        window = wrap(start - model_slot_tick);
        placed = 1'b0;
        for (int step = 0; step < 256 && !placed; step++) begin
            slot = (start + step) % 256;
            for (int i = 0; i < 16 && !placed; i++) begin
                if (!slot_valid[slot][i]) begin
                    slot_valid[slot][i]        = 1'b1;
                    slot_entry[slot][i].rule   = rule;
                    slot_entry[slot][i].due    = due;
                    slot_entry[slot][i].placed  = wrap(model_slot_tick + ((window + step - 1) % 256) + 1);
                    slot_entry[slot][i].wrapped = window + step > 256;
                    placed = 1'b1;
                    if (step != 0) begin
                        model_displaced++;
                    end
                end
            end
        end
        if (!placed) begin
            fail("model wheel full");
        end
    endtask

    // monitor, just after the falling edge at which the bench drives its inputs
    always @(negedge clk) begin
        #2;
        if (rst_n) begin
            if (probe_done && probe_rearm) begin
                rearm_busy = 1'b1;
            end
            if (dut.port_state == 3'd1 && !dut.rearm_pending && !dut.result_done && !(probe_done && probe_rearm)) begin
                rearm_busy = 1'b0;
            end
            if (dut.grant_rearm) begin
                model_insert(probe_rule_model, result_tick, dut.grant_slot);
            end else if (dut.grant_arm) begin
                model_insert(arm_rule, arm_tick, dut.grant_slot);
            end
            if (dut.slot_start) begin
                model_slot_tick = wrap(model_slot_tick + 1);
                for (int i = 0; i < 16; i++) begin
                    if (slot_valid[model_slot_tick % 256][i]) begin
                        probe_queue.push_back(slot_entry[model_slot_tick % 256][i]);
                        slot_valid[model_slot_tick % 256][i] = 1'b0;
                    end
                end
            end

            // probes
            if (slice_probe_valid != 4'd0) begin
                int     rule;
                int     slice;
                entry_t expected;
                int     now;

                slice = 0;
                if ($countones(slice_probe_valid) != 1) begin
                    fail("slice_probe_valid is not one-hot");
                end
                for (int s = 0; s < 4; s++) begin
                    if (slice_probe_valid[s]) begin
                        slice = s;
                    end
                end
                rule = {probe_bank[3*slice +: 3], slice[1:0], probe_index[8*slice +: 8]};
                now  = tick_count;
                probes++;

                // cycles from a result at the wheel's pins to the next probe of the slot
                if (probe_queue.size() != 0 && done_time != 0 && !result_event) begin
                    turnaround = int'(($time - done_time) / 943);
                    if (turnaround < turnaround_min) begin
                        turnaround_min = turnaround;
                    end
                    if (turnaround > turnaround_max) begin
                        turnaround_max = turnaround;
                    end
                    if (turnaround < 32) begin
                        turnaround_count[turnaround]++;
                    end
                end
                done_time = 0;
                if (probe_out) begin
                    fail("probe sent while another is outstanding");
                end
                if (rearm_busy) begin
                    fail("probe sent before the previous re-arm was inserted");
                end
                if (probe_queue.size() == 0) begin
                    fail($sformatf("probe of rule %0d with no entry due", rule));
                end else begin
                    expected = probe_queue.pop_front();
                    if (expected.rule != rule) begin
                        fail($sformatf("probe of rule %0d, expected rule %0d", rule, expected.rule));
                    end
                    if (expected.wrapped) begin
                        early_probes++;
                    end else if (wrap(now - expected.due) >= 256) begin
                        fail($sformatf("rule %0d probed early at tick %0d, due %0d", rule, now, expected.due));
                    end
                    if (strict && now != expected.placed) begin
                        fail($sformatf("rule %0d probed at tick %0d, its slot is tick %0d", rule, now, expected.placed));
                    end
                    if (now != expected.due && !expected.wrapped) begin
                        late_probes++;
                    end
                end
                if (!rule_armed[rule]) begin
                    fail($sformatf("probe of rule %0d, which is not armed", rule));
                end

                // decision of the slice
                result_event = 1'b0;
                result_rearm = 1'b1;
                if (!rule_enable[rule]) begin
                    result_rearm     = 1'b0;
                    rule_armed[rule] = 1'b0;
                end else if (wrap(now - rule_last_hit[rule]) >= rule_time[rule]) begin
                    if (!rule_reported[rule]) begin
                        result_event        = 1'b1;
                        rule_reported[rule] = 1'b1;
                        events++;
                    end
                    result_tick = wrap(now + rule_time[rule]);
                end else begin
                    result_tick = wrap(rule_last_hit[rule] + rule_time[rule]);
                end
                probe_rule_model = rule;
                probe_out        = 1'b1;
                done_given       = 1'b0;
                sent_done        = 1'b0;
                result_countdown = ($urandom_range(0, 7) == 0) ? 1 : 6 + $urandom_range(0, 10);
                sent_countdown   = result_countdown + $urandom_range(0, 24);
                if ($urandom_range(0, 9) == 0) begin
                    sent_countdown = result_countdown - $urandom_range(0, 3);
                end
            end else if (probe_out) begin
                result_countdown--;
                if (result_event && !sent_done) begin
                    sent_countdown--;
                end
            end

            // probe results back from the slice and the merger
            probe_done       <= 1'b0;
            probe_event      <= 1'b0;
            probe_rearm      <= 1'b0;
            probe_event_sent <= 1'b0;
            if (probe_out && !done_given && result_countdown == 0) begin
                probe_done       <= 1'b1;
                probe_event      <= result_event;
                probe_rearm      <= result_rearm;
                probe_rearm_tick <= result_tick[8:0];
                done_given       = 1'b1;
                done_time        = $time;
            end
            if (probe_out && result_event && !sent_done && sent_countdown <= 0) begin
                probe_event_sent <= 1'b1;
                sent_done        = 1'b1;
            end
            if (probe_out && done_given && (!result_event || sent_done)) begin
                probe_out = 1'b0;
            end

            // the credit covers the probe from its issue until it is finished
            if (probe_out && !probe_credit && slice_probe_valid == 4'd0 && !(done_given && (!result_event || sent_done))) begin
                fail("probe_credit low while a probe is outstanding");
            end
            // no probe while the report queue is short of room
            if (report_room < 10'd16) begin
                room_low_cycles++;
            end else begin
                room_low_cycles = 0;
            end
            if (room_low_cycles > 2 && slice_probe_valid != 4'd0) begin
                fail("probe sent while the report queue has fewer than 16 free words");
            end
        end
    end

    // probe_credit falls soon after the probe is finished
    int credit_tail = 0;

    always @(negedge clk) begin
        #2;
        if (rst_n && !probe_out && probe_credit) begin
            credit_tail++;
            if (credit_tail > 4) begin
                fail("probe_credit stays high after the probe finished");
                credit_tail = 0;
            end
        end else begin
            credit_tail = 0;
        end
    end

    // bench drivers
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic give_ticks(input int count, input int interval);
        for (int t = 0; t < count; t++) begin
            @(negedge clk);
            tick = 1'b1;
            @(negedge clk);
            tick = 1'b0;
            ticks_given++;
            hit_some();
            cycles(interval - 2);
        end
    endtask

    task automatic arm(input int rule, input int inactivity, input int stale = 0);
        @(negedge clk);
        rule_enable[rule]   = 1'b1;
        rule_time[rule]     = inactivity;
        rule_last_hit[rule] = tick_count;
        rule_reported[rule] = 1'b0;
        if (rule_armed[rule]) begin
            return;
        end
        rule_armed[rule] = 1'b1;
        arm_valid = 1'b1;
        arm_rule  = rule[12:0];
        arm_tick  = wrap(tick_count + inactivity - stale);
        #1;
        while (!arm_ready) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        arm_valid = 1'b0;
    endtask

    task automatic wheel_read(input int address, output logic [63:0] data);
        @(negedge clk);
        wheel_read_valid   = 1'b1;
        wheel_read_address = address[9:0];
        do begin
            @(negedge clk);
        end while (!wheel_read_done);
        data = wheel_read_data;
        wheel_read_valid = 1'b0;
    endtask

    // random hits on armed rules
    task automatic hit_some();
        for (int h = 0; h < 6; h++) begin
            int rule;
            rule = $urandom_range(0, 4095);
            if (rule_armed[rule] && $urandom_range(0, 1) == 0) begin
                rule_last_hit[rule] = tick_count;
                rule_reported[rule] = 1'b0;
            end
        end
    endtask

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 400) begin
            @(negedge clk);
            if (probe_out || probe_credit || dut.ticks_pending != 0 || dut.port_state != 3'd1 || dut.entry_valid != 16'd0) begin
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    task automatic check_contents();
        logic [63:0] word;
        for (int address = 0; address < 1024; address++) begin
            logic [63:0] expected;
            expected = 64'd0;
            for (int i = 0; i < 4; i++) begin
                if (slot_valid[address % 256][4 * (address / 256) + i]) begin
                    expected[16 * i +: 16] = {3'b001, slot_entry[address % 256][4 * (address / 256) + i].rule[12:0]};
                end
            end
            wheel_read(address, word);
            if (word !== expected) begin
                fail($sformatf("wheel word %0d reads %h, expected %h", address, word, expected));
            end
        end
        for (int r = 0; r < 4096; r++) begin
            int count;
            count = 0;
            for (int s = 0; s < 256; s++) begin
                for (int i = 0; i < 16; i++) begin
                    if (slot_valid[s][i] && slot_entry[s][i].rule == r) begin
                        count++;
                    end
                end
            end
            if (count != (rule_armed[r] ? 1 : 0)) begin
                fail($sformatf("rule %0d has %0d wheel entries, armed %0d", r, count, rule_armed[r]));
            end
        end
        if (displaced !== model_displaced) begin
            fail($sformatf("WHEEL_DISPLACED %0d, expected %0d", displaced, model_displaced));
        end
    endtask

    task automatic do_reset();
        @(negedge clk);
        rst_n = 1'b0;
        arm_valid = 1'b0;
        wheel_read_valid = 1'b0;
        cycles(8);
        model_reset();
        rst_n = 1'b1;
    endtask

    initial begin
        int rule;
        logic [63:0] word;
        int behind_seen;

        strict = 1'b1;
        for (int c = 0; c < 32; c++) begin
            turnaround_count[c] = 0;
        end
        model_reset();
        cycles(4);
        do_reset();

        // sweep: no grant, no probe, then an empty wheel
        for (int c = 0; c < 256; c++) begin
            @(negedge clk);
            if (arm_ready || slice_probe_valid != 4'd0) begin
                fail("wheel active during its sweep");
            end
        end
        cycles(4);
        check_contents();
        $display("sweep: wheel empty after reset");

        // ordinary traffic, one tick every 1,024 cycles
        for (int n = 0; n < 300; n++) begin
            rule = $urandom_range(0, 4095);
            arm(rule, $urandom_range(1, 60));
        end
        give_ticks(150, 1024);
        if (tick_count !== ticks_given[8:0]) begin
            fail($sformatf("tick count %0d after %0d ticks", tick_count, ticks_given));
        end
        $display("traffic: %0d probes, %0d events, %0d probed after their tick", probes, events, late_probes);

        // more than 16 rules due on one tick, at the longest inactivity time
        for (int n = 0; n < 24; n++) begin
            do begin
                rule = $urandom_range(0, 4095);
            end while (rule_armed[rule]);
            arm(rule, 255);
        end
        give_ticks(300, 1024);
        $display("full slot: %0d displaced", displaced);
        if (displaced < 8) begin
            fail("expected the full slots to displace entries");
        end
        wait_quiet();
        check_contents();

        // arms computed from a tick count that the wheel has already left
        for (int n = 0; n < 20; n++) begin
            do begin
                rule = $urandom_range(0, 4095);
            end while (rule_armed[rule]);
            arm(rule, $urandom_range(1, 3), 4);
            give_ticks(1, 1024);
        end

        // a long hold of the report queue with many rules expiring
        strict = 1'b0;
        report_room = 10'd8;
        behind_seen = 0;
        for (int n = 0; n < 40; n++) begin
            give_ticks(1, 300);
            if (wheel_behind) begin
                behind_seen = 1;
            end
        end
        if (!behind_seen) begin
            fail("wheel_behind never rose while the wheel was held");
        end
        report_room = 10'd256;
        give_ticks(60, 1024);
        if (wheel_behind) begin
            fail("wheel did not catch up");
        end
        strict = 1'b1;
        give_ticks(40, 1024);

        // a tick held high for three cycles counts three
        strict = 1'b0;
        @(negedge clk);
        tick = 1'b1;
        cycles(3);
        tick = 1'b0;
        ticks_given += 3;
        cycles(1024);
        if (tick_count !== ticks_given[8:0]) begin
            fail($sformatf("tick count %0d after %0d ticks", tick_count, ticks_given));
        end

        // ticks faster than the wheel keeps up with, then slow again
        strict = 1'b0;
        give_ticks(100, 24);
        give_ticks(120, 1024);
        strict = 1'b1;
        give_ticks(60, 1024);

        // rules switched off leave the wheel at their next probe
        for (int r = 0; r < 4096; r++) begin
            if (rule_armed[r] && $urandom_range(0, 2) == 0) begin
                rule_enable[r] = 1'b0;
            end
        end
        give_ticks(260, 1024);
        wait_quiet();
        check_contents();

        // displaced count write
        @(negedge clk);
        displaced_write = 1'b1;
        displaced_value = 32'h12345678;
        @(negedge clk);
        displaced_write = 1'b0;
        model_displaced = 32'h12345678;
        @(negedge clk);
        if (displaced !== 32'h12345678) begin
            fail("WHEEL_DISPLACED write");
        end

        // core reset in mid-traffic clears the wheel
        give_ticks(3, 400);
        do_reset();
        cycles(300);
        check_contents();
        if (tick_count !== 9'd0) begin
            fail("tick count not cleared by reset");
        end
        arm(5, 3);
        give_ticks(5, 1024);
        if (probes == 0 || rule_armed[5] != 1'b1) begin
            fail("no probe after reset");
        end

        $display("turnaround from a result without event to the next probe: %0d to %0d cycles, %0d at 3, %0d at 6, %0d at 7",
                 turnaround_min, turnaround_max, turnaround_count[3], turnaround_count[6], turnaround_count[7]);
        $display("probes %0d, events %0d, probed after their tick %0d, displaced past the pointer %0d, errors %0d",
                 probes, events, late_probes, early_probes, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(64'd2_000_000_000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
