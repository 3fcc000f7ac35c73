`timescale 1ps/1ps

module ring_tb #(
    parameter BANKS = 3
);

    localparam RULES = BANKS * 1024;

    localparam OP_REG_READ      = 3'd0;
    localparam OP_REG_WRITE     = 3'd1;
    localparam OP_COUNTER_READ  = 3'd2;
    localparam OP_COUNTER_CLEAR = 3'd3;
    localparam OP_LIMIT_READ    = 3'd4;
    localparam OP_LIMIT_WRITE   = 3'd5;
    localparam OP_WHEEL_READ    = 3'd6;

    localparam DONE    = 3'd0;
    localparam REFUSED = 3'd1;
    localparam ERROR   = 3'd2;
    localparam NONE    = 3'd7;

    // clocks, the ring clock at a random phase
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #472 clk = 1'b1;
        #471 clk = 1'b0;
    end

    initial begin
        #($urandom_range(0, 9999));
        forever begin
            #5000 ring_clk = ~ring_clk;
        end
    end

    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    // resets as the top builds them
    wire core_rst_n;
    wire ring_node_rst_n;
    wire ring_rst_n_at_core;
    wire core_rst_n_at_ring;

    qee_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    qee_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (ring_node_rst_n)
    );

    qee_sync u_ring_reset_to_core (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (ring_node_rst_n),
        .data_out (ring_rst_n_at_core)
    );

    qee_sync u_core_reset_to_ring (
        .clk      (ring_clk),
        .rst_n    (ring_node_rst_n),
        .data_in  (core_rst_n),
        .data_out (core_rst_n_at_ring)
    );

    reg         ring_in_valid = 1'b0;
    reg  [31:0] ring_in_data = 32'd0;
    wire        ring_out_valid;
    wire [31:0] ring_out_data;

    wire         request_toggle;
    wire [2:0]   request_opcode;
    wire [15:0]  request_address;
    wire [127:0] request_data;
    wire         response_toggle;
    wire [2:0]   response_status;
    wire [127:0] response_data;
    wire         core_ready;

    qee_ring_node u_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_node_rst_n),
        .core_rst_n      (core_rst_n_at_ring),
        .core_ready      (core_ready),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .request_toggle  (request_toggle),
        .request_opcode  (request_opcode),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_status (response_status),
        .response_data   (response_data)
    );

    reg  [31:0] range_errors = 32'd0;
    wire        range_errors_write;
    wire [31:0] range_errors_value;
    reg  [8:0]  tick_count = 9'd0;
    reg         wheel_behind = 1'b0;
    wire        arm_valid;
    wire [12:0] arm_rule;
    wire [8:0]  arm_tick;
    reg         arm_ready = 1'b0;
    wire        wheel_read_valid;
    wire [9:0]  wheel_read_address;
    reg         wheel_read_done = 1'b0;
    reg  [63:0] wheel_read_data = 64'd0;
    reg  [31:0] displaced = 32'd0;
    wire        displaced_write;
    wire [31:0] displaced_value;
    wire        cfg_out_valid;
    wire [31:0] cfg_out_data;
    reg         cfg_in_valid = 1'b0;
    reg  [31:0] cfg_in_data = 32'd0;

    qee_config #(
        .BANKS (BANKS)
    ) u_config (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .ring_rst_n         (ring_rst_n_at_core),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .request_toggle     (request_toggle),
        .request_opcode     (request_opcode),
        .request_address    (request_address),
        .request_data       (request_data),
        .response_toggle    (response_toggle),
        .response_status    (response_status),
        .response_data      (response_data),
        .core_ready         (core_ready),
        .range_errors       (range_errors),
        .range_errors_write (range_errors_write),
        .range_errors_value (range_errors_value),
        .next_sequence      (16'hbeef),
        .tick_count         (tick_count),
        .wheel_behind       (wheel_behind),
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
        .displaced_value    (displaced_value),
        .cfg_out_valid      (cfg_out_valid),
        .cfg_out_data       (cfg_out_data),
        .cfg_in_valid       (cfg_in_valid),
        .cfg_in_data        (cfg_in_data)
    );

    // errors
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) begin
            $display("BENCH ERROR at %0t: %s", $time, text);
        end
    endtask

    // core side: dispatch and wheel stand-ins, and the four slices' chain
    logic [127:0] counter_word [0:RULES-1];
    logic [127:0] limit_word [0:RULES-1];
    bit           rule_armed [0:RULES-1];

    int range_writes [$];
    int limit_writes [$];
    int arms [$];
    int chain_accesses = 0;

    logic [31:0]  chain_frame [0:4];
    int           chain_beat = 0;
    int           chain_delay = -1;
    logic [31:0]  chain_reply [0:4];
    int           reply_beat = -1;
    int           arm_delay = -1;
    int           read_delay = -1;

    function automatic logic [63:0] wheel_word(input logic [9:0] address);
        return {6'd0, address, 16'h5a5a, 6'd0, ~address, 16'hc3c3};
    endfunction

    task automatic clear_rules();
        for (int r = 0; r < RULES; r++) begin
            counter_word[r] = 128'd0;
            limit_word[r]   = 128'd0;
            rule_armed[r]   = 1'b0;
        end
    endtask

    // serve one chain request as the addressed slice would
    task automatic chain_serve();
        logic [31:0]  header;
        int           rule;
        logic [2:0]   opcode;
        logic [127:0] word;
        logic [127:0] reply;
        bit           arm;
        logic [8:0]   tick;

        header = chain_frame[0];
        opcode = header[30:28];
        rule   = {header[25:23], header[27:26], header[22:15]};
        word   = {chain_frame[4], chain_frame[3], chain_frame[2], chain_frame[1]};
        arm    = 1'b0;
        tick   = 9'd0;
        reply  = 128'd0;
        chain_accesses++;
        if (header[31] || header[14:0] != 15'd0 || rule >= RULES) begin
            fail($sformatf("bad chain request header %h", header));
        end
        case (opcode)
            3'd0: begin
                reply = counter_word[rule];
            end
            3'd1: begin
                reply = counter_word[rule];
                counter_word[rule] = counter_word[rule] & {1'b1, 1'b1, 2'b00, 9'h1ff, 115'd0};
            end
            3'd2: begin
                reply = limit_word[rule];
            end
            default: begin
                limit_word[rule] = word;
                limit_writes.push_back(rule);
                if (word[106] && !rule_armed[rule]) begin
                    rule_armed[rule] = 1'b1;
                    arm  = 1'b1;
                    tick = tick_count + word[103:96];
                end
            end
        endcase
        chain_reply[0] = {1'b1, opcode, 2'b00, header[25:23], header[22:15], 3'd0, arm, tick, 2'b00};
        chain_reply[1] = reply[31:0];
        chain_reply[2] = reply[63:32];
        chain_reply[3] = reply[95:64];
        chain_reply[4] = reply[127:96];
    endtask

    always @(negedge clk) begin
        #2;
        cfg_in_valid    <= 1'b0;
        cfg_in_data     <= 32'd0;
        arm_ready       <= 1'b0;
        wheel_read_done <= 1'b0;
        if (!core_rst_n) begin
            range_errors <= 32'd0;
            displaced    <= 32'd0;
            chain_beat   = 0;
            chain_delay  = -1;
            reply_beat   = -1;
            arm_delay    = -1;
            read_delay   = -1;
            clear_rules();
        end else begin
            if (range_errors_write) begin
                range_errors <= range_errors_value;
                range_writes.push_back(range_errors_value);
            end
            if (displaced_write) begin
                displaced <= displaced_value;
            end

            // chain frames from the configuration block
            if (cfg_out_valid) begin
                chain_frame[chain_beat] = cfg_out_data;
                chain_beat++;
                if (chain_beat == 5) begin
                    chain_beat = 0;
                    if (chain_delay >= 0 || reply_beat >= 0) begin
                        fail("second chain request while one is outstanding");
                    end
                    chain_delay = $urandom_range(4, 40);
                end
            end else if (chain_beat != 0) begin
                fail("chain request shorter than five beats");
                chain_beat = 0;
            end
            if (chain_delay == 0) begin
                chain_serve();
                reply_beat = 0;
            end
            if (chain_delay >= 0) begin
                chain_delay--;
            end
            if (reply_beat >= 0) begin
                cfg_in_valid <= 1'b1;
                cfg_in_data  <= chain_reply[reply_beat];
                reply_beat++;
                if (reply_beat == 5) begin
                    reply_beat = -1;
                end
            end

            // wheel insertion and wheel read
            if (arm_valid && arm_delay < 0) begin
                arm_delay = $urandom_range(0, 20);
            end
            if (arm_delay == 0) begin
                arm_ready <= 1'b1;
                arms.push_back({arm_tick, arm_rule});
            end
            if (arm_delay >= 0) begin
                arm_delay--;
            end
            if (wheel_read_valid && read_delay < 0 && !wheel_read_done) begin
                read_delay = $urandom_range(1, 5);
            end
            if (read_delay == 0) begin
                wheel_read_done <= 1'b1;
                wheel_read_data <= wheel_word(wheel_read_address);
            end
            if (read_delay >= 0) begin
                read_delay--;
            end
        end
    end

    // ring side: frames out of the engine
    typedef struct {
        logic [159:0] beats;
        longint       sent;
    } frame_t;

    frame_t      pass_expected [$];
    frame_t      responses [$];
    logic [159:0] out_beats;
    int          out_count = 0;
    int          pass_frames = 0;
    int          delayed_frames = 0;
    int          latency;
    bit          monitor_on = 1'b0;
    bit          reset_over;
    int          outcome_done = 0;
    int          outcome_refused = 0;
    int          outcome_served = 0;
    int          outcome_lost = 0;
    int          outcome_after = 0;

    always @(negedge ring_clk) begin
        #2;
        if (!ring_rst_n) begin
            out_count = 0;
            pass_expected.delete();
        end else if (monitor_on) begin
            if (ring_out_valid) begin
                out_beats[32 * out_count +: 32] = ring_out_data;
                out_count++;
                if (out_count == 5) begin
                    frame_t frame;
                    bit     same;
                    out_count   = 0;
                    frame.beats = out_beats;
                    frame.sent  = $time;
                    same = pass_expected.size() != 0 && pass_expected[0].beats === out_beats;
                    if (same) begin
                        // header in at the falling edge, out two cycles after its capture
                        latency = int'(($time - pass_expected[0].sent) / 10000);
                        pass_frames++;
                        if (latency < 6) begin
                            fail($sformatf("frame passed in %0d cycles", latency));
                        end else if (latency > 6) begin
                            delayed_frames++;
                        end
                        void'(pass_expected.pop_front());
                    end else if (out_beats[31] && out_beats[30:27] == 4'd0 && !out_beats[15]) begin
                        responses.push_back(frame);
                    end else begin
                        fail($sformatf("unexpected frame %h, expected %h", out_beats,
                                       pass_expected.size() != 0 ? pass_expected[0].beats : 160'd0));
                    end
                end
            end else if (out_count != 0) begin
                fail("frame on the ring shorter than five beats");
                out_count = 0;
            end
        end
    end

    // every request that the core takes is one of the last ones sent, whole
    logic [146:0] sent_requests [$];
    int           accepted = 0;

    always @(negedge clk) begin
        #3;
        if (core_rst_n && u_config.accept) begin
            bit known;
            known = 1'b0;
            foreach (sent_requests[i]) begin
                if (sent_requests[i] == {request_data, request_opcode, request_address}) begin
                    known = 1'b1;
                end
            end
            accepted++;
            if (!known) begin
                fail($sformatf("core took a request that was never sent: opcode %0d address %0d data %h",
                               request_opcode, request_address, request_data));
            end
        end
    end

    // ring side drivers
    task automatic ring_cycles(input int count);
        repeat (count) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
        end
    endtask

    task automatic send_frame(input logic [159:0] beats, input bit gap);
        for (int b = 0; b < 5; b++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = beats[32 * b +: 32];
        end
        if (gap) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
        end
    endtask

    // a frame for another engine, which this one passes on
    task automatic send_foreign(input bit gap);
        frame_t       frame;
        logic [159:0] beats;
        bit           response;
        logic [3:0]   hops;

        response = $urandom_range(0, 2) == 0;
        hops     = response ? $urandom_range(0, 15) : $urandom_range(1, 15);
        beats    = {$urandom, $urandom, $urandom, $urandom,
                    response, hops, 3'($urandom_range(0, 7)), 3'($urandom_range(0, 2)), 5'd0, 1'b1, 15'($urandom)};
        frame.beats = beats;
        if (!response) begin
            frame.beats[30:27] = hops - 4'd1;
        end
        @(negedge ring_clk);
        frame.sent = $time;
        pass_expected.push_back(frame);
        for (int b = 0; b < 5; b++) begin
            if (b != 0) begin
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b1;
            ring_in_data  = beats[32 * b +: 32];
        end
        if (gap) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 32'd0;
        end
    endtask

    task automatic send_request(input logic [2:0] opcode, input logic [15:0] address, input logic [127:0] data,
                                input bit gap = 1'b1);
        sent_requests.push_back({data, opcode, address});
        if (sent_requests.size() > 4) begin
            void'(sent_requests.pop_front());
        end
        send_frame({data, 1'b0, 4'd0, opcode, 3'd0, 5'd0, address}, gap);
    endtask

    // waits for the response to a request, with foreign traffic meanwhile
    task automatic wait_response(input logic [2:0] opcode, input logic [15:0] address, input int limit,
                                 input bit traffic, output logic [2:0] status, output logic [127:0] data);
        int waited;
        waited = 0;
        status = NONE;
        data   = 128'd0;
        while (responses.size() == 0 && waited < limit) begin
            if (traffic && $urandom_range(0, 3) == 0) begin
                send_foreign($urandom_range(0, 1));
                waited += 6;
            end else begin
                ring_cycles(1);
                waited++;
            end
        end
        if (responses.size() != 0) begin
            frame_t frame;
            frame  = responses.pop_front();
            status = frame.beats[23:21];
            data   = frame.beats[159:32];
            if (frame.beats[26:24] != opcode || frame.beats[15:0] != address || frame.beats[20:16] != 5'd0) begin
                fail($sformatf("response header %h for opcode %0d address %0d", frame.beats[31:0], opcode, address));
            end
            if (status == REFUSED && data != 128'd0) begin
                fail("refused response carries data");
            end
        end
    endtask

    task automatic access(input logic [2:0] opcode, input logic [15:0] address, input logic [127:0] data,
                          output logic [2:0] status, output logic [127:0] result);
        send_request(opcode, address, data);
        wait_response(opcode, address, 400, 1'b1, status, result);
        if (status == NONE) begin
            fail($sformatf("no response to opcode %0d address %0d", opcode, address));
        end
    endtask

    task automatic expect_access(input logic [2:0] opcode, input logic [15:0] address, input logic [127:0] data,
                                 input logic [2:0] want_status, input logic [127:0] want_data);
        logic [2:0]   status;
        logic [127:0] result;
        access(opcode, address, data, status, result);
        if (status !== want_status || result !== want_data) begin
            fail($sformatf("opcode %0d address %0d: status %0d data %h, expected %0d %h",
                           opcode, address, status, result, want_status, want_data));
        end
    endtask

    task automatic wait_ready();
        logic [2:0]   status;
        logic [127:0] result;
        int           tries;
        tries = 0;
        do begin
            access(OP_REG_READ, 16'd0, 128'd0, status, result);
            tries++;
            if (status == REFUSED) begin
                ring_cycles(10);
            end
        end while (status != DONE && tries < 100);
        if (status != DONE || result[0] != 1'b1) begin
            fail("engine never became ready");
        end
    endtask

    function automatic logic [127:0] limit_value(input bit enable, input logic [7:0] inactivity);
        return {21'h1abcd, enable, 2'b11, inactivity, 48'd5000, 48'd1000};
    endfunction

    task automatic reset_both();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #60000;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    endtask

    // one access with a reset in the middle of it
    task automatic reset_during(input bit core, input int delay_ps, input logic [2:0] opcode, input int value);
        logic [2:0]   status;
        logic [127:0] result;
        logic [127:0] data;
        int           served_before;
        int           served;
        int           rule;
        logic [15:0]  address;

        rule    = value % RULES;
        address = (opcode == OP_REG_WRITE) ? 16'd1 : rule[15:0];
        data    = (opcode == OP_REG_WRITE) ? {96'd0, value[31:0]} : limit_value(1'b0, 8'(value));
        served_before = (opcode == OP_REG_WRITE) ? range_writes.size() : limit_writes.size();
        // the reset runs alongside the request, from its first beat on
        reset_over = 1'b0;
        fork
            begin
                #(delay_ps);
                if (core) begin
                    rst_n = 1'b0;
                end else begin
                    ring_rst_n = 1'b0;
                    #1;
                    if (ring_out_valid) begin
                        fail("ring_out_valid still high in the ring reset");
                    end
                end
                #50000;
                rst_n      = 1'b1;
                ring_rst_n = 1'b1;
                reset_over = 1'b1;
            end
        join_none
        send_request(opcode, address, data);
        wait (reset_over);

        if (core) begin
            wait_response(opcode, address, 300, 1'b0, status, result);
            if (status == NONE) begin
                fail($sformatf("access lost by a core reset %0d ps into it", delay_ps));
            end else if (status != DONE && status != REFUSED) begin
                fail($sformatf("status %0d after a core reset", status));
            end else if (status == DONE && result !== data) begin
                fail("response data damaged by a core reset");
            end
            if (status == DONE) begin
                outcome_done++;
            end else if (status == REFUSED) begin
                outcome_refused++;
            end
        end else begin
            // an access in one of the first three cycles after the ring reset is ignored whole or served whole
            responses.delete();
            #((value % 3) * 10000 + $urandom_range(0, 9999));
            send_request(OP_REG_WRITE, 16'd1, {96'd0, ~value[31:0]});
            wait_response(OP_REG_WRITE, 16'd1, 200, 1'b0, status, result);
            if (status != NONE && (status != DONE || result !== {96'd0, ~value[31:0]})) begin
                fail($sformatf("access after a ring reset: status %0d", status));
            end
            if (status == DONE) begin
                outcome_after++;
            end
        end
        ring_cycles(150);

        // the access was served at most once, and whole
        if (opcode == OP_REG_WRITE) begin
            served = 0;
            for (int i = served_before; i < range_writes.size(); i++) begin
                if (range_writes[i] == value) begin
                    served++;
                end else if (range_writes[i] != ~value) begin
                    fail($sformatf("register written with %h, never sent", range_writes[i]));
                end
            end
        end else begin
            served = limit_writes.size() - served_before;
        end
        if (!core && served == 1) begin
            outcome_served++;
        end else if (!core) begin
            outcome_lost++;
        end
        if (served > 1) begin
            fail($sformatf("access served %0d times, reset %0d ps into it", served, delay_ps));
        end
        if (core && status == DONE && served == 0 && opcode == OP_REG_WRITE) begin
            fail("done response for an access that was never served");
        end
        if (!core && opcode == OP_REG_WRITE && served == 0 && range_writes.size() > served_before) begin
            if (range_writes[range_writes.size() - 1] != ~value) begin
                fail("partial frame served after a ring reset");
            end
        end
        responses.delete();
        if (core) begin
            wait_ready();
        end else begin
            expect_access(OP_REG_READ, 16'd6, 128'd0, DONE, BANKS);
        end
    endtask

    // requests for this engine sent with no idle cycle between frames
    logic [2:0]   local_opcode [$];
    logic [15:0]  local_address [$];
    logic [127:0] local_data [$];
    int           buffer_fill = 0;

    always @(posedge ring_clk) begin
        if (monitor_on && ring_node_rst_n && u_node.u_buffer.count > buffer_fill) begin
            buffer_fill = u_node.u_buffer.count;
        end
    end

    task automatic send_local(input logic [2:0] opcode, input logic [15:0] address, input logic [127:0] data);
        local_opcode.push_back(opcode);
        local_address.push_back(address);
        local_data.push_back(data);
        send_request(opcode, address, data, 1'b0);
    endtask

    // a train of frames for other engines with limit reads of distinct rules among them
    task automatic send_train(input int frames, input int local_percent);
        int rule;
        for (int n = 0; n < frames; n++) begin
            if ($urandom_range(0, 99) < local_percent) begin
                rule = $urandom_range(0, RULES - 1);
                foreach (local_address[i]) begin
                    if (local_address[i] == rule) begin
                        rule = -1;
                    end
                end
                if (rule >= 0) begin
                    send_local(OP_LIMIT_READ, rule, 128'd0);
                end else begin
                    send_foreign(1'b0);
                end
            end else begin
                send_foreign(1'b0);
            end
        end
        ring_cycles(1);
    endtask

    // every request sent with send_local is answered exactly once
    task automatic check_local(input string name, input int limit, output int done, output int refused);
        int           waited;
        int           answers [$];
        logic [127:0] want;

        waited = 0;
        while (responses.size() < local_opcode.size() && waited < limit) begin
            ring_cycles(1);
            waited++;
        end
        ring_cycles(200);
        foreach (local_opcode[i]) begin
            answers.push_back(0);
        end
        done    = 0;
        refused = 0;
        while (responses.size() != 0) begin
            frame_t       frame;
            int           match;
            logic [2:0]   status;
            logic [127:0] data;
            frame  = responses.pop_front();
            status = frame.beats[23:21];
            data   = frame.beats[159:32];
            match  = -1;
            foreach (local_opcode[i]) begin
                if (frame.beats[26:24] == local_opcode[i] && frame.beats[15:0] == local_address[i]
                    && (match < 0 || (answers[match] != 0 && answers[i] == 0))) begin
                    match = i;
                end
            end
            if (match < 0) begin
                fail($sformatf("%s: response %h to no request", name, frame.beats[31:0]));
            end else begin
                answers[match]++;
                case (local_opcode[match])
                    OP_REG_READ: want = (local_address[match] == 16'd6) ? BANKS : {119'd0, tick_count};
                    OP_LIMIT_READ: want = limit_word[local_address[match]];
                    default: want = local_data[match];
                endcase
                if (status == DONE && data === want) begin
                    done++;
                end else if (status == REFUSED && data == 128'd0) begin
                    refused++;
                end else begin
                    fail($sformatf("%s: opcode %0d address %0d answered %0d with %h",
                                   name, local_opcode[match], local_address[match], status, data));
                end
            end
        end
        foreach (answers[i]) begin
            if (answers[i] != 1) begin
                fail($sformatf("%s: request %0d of %0d (opcode %0d address %0d) answered %0d times",
                               name, i + 1, answers.size(), local_opcode[i], local_address[i], answers[i]));
            end
        end
        if (pass_expected.size() != 0) begin
            fail($sformatf("%s: %0d frames for other engines lost", name, pass_expected.size()));
        end
        $display("%s: %0d requests, %0d answered done, %0d refused", name, answers.size(), done, refused);
        local_opcode.delete();
        local_address.delete();
        local_data.delete();
    endtask

    initial begin
        logic [2:0]   status;
        logic [127:0] result;
        logic [127:0] word;
        int           rule;
        int           count;
        int           done;
        int           refused;
        int           train_percent [4] = '{10, 30, 60, 90};

        clear_rules();
        reset_both();
        monitor_on = 1'b1;

        // refused while the engine clears its memories, then ready
        ring_cycles(3);
        access(OP_REG_READ, 16'd0, 128'd0, status, result);
        if (status != REFUSED) begin
            fail($sformatf("access during initialization answered %0d", status));
        end
        wait_ready();
        $display("ready: %0t ps after reset", $time);

        // registers
        wheel_behind = 1'b1;
        tick_count   = 9'd300;
        expect_access(OP_REG_READ, 16'd0, 128'd0, DONE, 128'd3);
        wheel_behind = 1'b0;
        expect_access(OP_REG_READ, 16'd6, 128'd0, DONE, BANKS);
        expect_access(OP_REG_READ, 16'd4, 128'd0, DONE, 128'hbeef);
        expect_access(OP_REG_READ, 16'd3, 128'd0, DONE, 128'd300);
        expect_access(OP_REG_WRITE, 16'd1, 128'h77665544, DONE, 128'h77665544);
        expect_access(OP_REG_READ, 16'd1, 128'd0, DONE, 128'h77665544);
        expect_access(OP_REG_WRITE, 16'd5, 128'h1357, DONE, 128'h1357);
        expect_access(OP_REG_READ, 16'd5, 128'd0, DONE, 128'h1357);
        expect_access(OP_REG_READ, 16'd2, 128'd0, DONE, 128'd0);
        expect_access(OP_REG_READ, 16'd7, 128'd9, ERROR, 128'd0);
        expect_access(OP_REG_WRITE, 16'd0, 128'd9, ERROR, 128'd9);
        expect_access(OP_REG_WRITE, 16'd6, 128'd9, ERROR, 128'd9);
        expect_access(3'd7, 16'd0, 128'd0, ERROR, 128'd0);
        expect_access(OP_WHEEL_READ, 16'd1024, 128'd0, ERROR, 128'd0);
        expect_access(OP_WHEEL_READ, 16'd513, 128'd0, DONE, {64'd0, wheel_word(10'd513)});
        expect_access(OP_COUNTER_READ, RULES, 128'd0, ERROR, 128'd0);
        expect_access(OP_LIMIT_WRITE, 16'h7fff, limit_value(1'b1, 8'd3), ERROR, limit_value(1'b1, 8'd3));
        if (chain_accesses != 0) begin
            fail("a refused access reached the slices");
        end
        $display("registers checked");

        // counters and limits over the chain
        for (int n = 0; n < 40; n++) begin
            rule = $urandom_range(0, RULES - 1);
            word = {$urandom, $urandom, $urandom, $urandom};
            counter_word[rule] = word;
            expect_access(OP_COUNTER_READ, rule, 128'd0, DONE, word);
            expect_access(OP_COUNTER_CLEAR, rule, 128'd0, DONE, word);
            expect_access(OP_COUNTER_READ, rule, 128'd0, DONE, word & {1'b1, 1'b1, 2'b00, 9'h1ff, 115'd0});
        end

        // arming and the count of inactive rules
        tick_count = 9'd500;
        count      = 0;
        for (int n = 0; n < 30; n++) begin
            do begin
                rule = $urandom_range(0, RULES - 1);
            end while (limit_word[rule][106]);
            arms.delete();
            expect_access(OP_LIMIT_WRITE, rule, limit_value(1'b1, 8'(n + 1)), DONE, limit_value(1'b1, 8'(n + 1)));
            count++;
            if (arms.size() != 1 || arms[0] != {9'(500 + n + 1), 13'(rule)}) begin
                fail($sformatf("limit write of rule %0d did not arm it once", rule));
            end
            expect_access(OP_LIMIT_READ, rule, 128'd0, DONE, limit_value(1'b1, 8'(n + 1)));

            // a rewrite of an armed rule arms nothing and counts nothing
            arms.delete();
            expect_access(OP_LIMIT_WRITE, rule, limit_value(1'b1, 8'd9), DONE, limit_value(1'b1, 8'd9));
            if (arms.size() != 0) begin
                fail("rewrite of an armed rule armed it again");
            end

            // inactivity time 0 with the enable set is refused before the slices see it
            chain_accesses = 0;
            expect_access(OP_LIMIT_WRITE, rule, limit_value(1'b1, 8'd0), ERROR, limit_value(1'b1, 8'd0));
            if (chain_accesses != 0) begin
                fail("limit write with inactivity time 0 reached the slices");
            end
            if (n % 3 == 0) begin
                expect_access(OP_LIMIT_WRITE, rule, limit_value(1'b0, 8'd4), DONE, limit_value(1'b0, 8'd4));
                count--;
            end
            expect_access(OP_REG_READ, 16'd2, 128'd0, DONE, count);
        end
        $display("limits checked, %0d rules with inactivity enabled", count);

        // a second request while one is served is refused
        send_request(OP_COUNTER_READ, 16'd7, 128'd0);
        send_request(OP_REG_READ, 16'd6, 128'd0);
        wait_response(OP_REG_READ, 16'd6, 400, 1'b0, status, result);
        if (status != REFUSED) begin
            fail($sformatf("request while busy answered %0d", status));
        end
        wait_response(OP_COUNTER_READ, 16'd7, 400, 1'b0, status, result);
        if (status != DONE || result !== counter_word[7]) begin
            fail("first request damaged by a second");
        end

        // foreign frames back to back, with accesses among them
        for (int n = 0; n < 60; n++) begin
            send_foreign(n == 59);
            if (n % 7 == 0) begin
                send_request(OP_REG_READ, 16'd6, 128'd0, 1'b0);
            end
        end
        ring_cycles(60);
        count = responses.size();
        responses.delete();
        if (count != 9) begin
            fail($sformatf("%0d responses among foreign frames, expected 9", count));
        end
        if (pass_expected.size() != 0) begin
            fail($sformatf("%0d foreign frames lost", pass_expected.size()));
        end
        $display("pass-through: %0d frames, %0d of them held behind a response", pass_frames, delayed_frames);
        if (delayed_frames == 0) begin
            fail("no frame waited behind a response");
        end

        // three requests back to back, a register read served and two refused
        rule = 77;
        word = limit_word[rule];
        send_local(OP_REG_READ, 16'd6, 128'd0);
        send_local(OP_REG_READ, 16'd3, 128'd0);
        send_local(OP_LIMIT_WRITE, rule, limit_value(1'b0, 8'd77));
        ring_cycles(1);
        check_local("three back to back", 400, done, refused);
        if (done != 1 || refused != 2 || limit_word[rule] !== word) begin
            fail($sformatf("three back to back: %0d done and %0d refused, limit word %s", done, refused,
                           limit_word[rule] === word ? "kept" : "changed"));
        end

        // runs of two to eight requests back to back, between frames for other engines
        for (int n = 0; n < 40; n++) begin
            int length;
            length = $urandom_range(2, 8);
            repeat ($urandom_range(0, 3)) begin
                send_foreign(1'b0);
            end
            for (int k = 0; k < length; k++) begin
                case ($urandom_range(0, 3))
                    0: send_local(OP_REG_READ, 16'd6 - 16'(3 * (k % 2)), 128'd0);
                    1: send_local(OP_LIMIT_WRITE, 16'(1000 + 8 * n + k), limit_value(1'b0, 8'(k)));
                    default: send_local(OP_LIMIT_READ, 16'(2000 + 8 * n + k), 128'd0);
                endcase
            end
            repeat ($urandom_range(0, 12)) begin
                send_foreign(1'b0);
            end
            ring_cycles(1);
            check_local($sformatf("run %0d of %0d back to back", n, length), 600, done, refused);
        end

        // long trains of frames for other engines and requests, with no idle cycle
        foreach (train_percent[i]) begin
            send_train(300, train_percent[i]);
            check_local($sformatf("train of 300 frames, %0d%% requests", train_percent[i]), 3000, done, refused);
        end

        // a ring reset under a train, then a train after it
        for (int n = 0; n < 20; n++) begin
            fork
                send_train(20, 40);
                begin
                    #($urandom_range(50000, 1000000));
                    ring_rst_n = 1'b0;
                    #60000;
                    ring_rst_n = 1'b1;
                end
            join
            ring_cycles(20);
            pass_expected.delete();
            responses.delete();
            local_opcode.delete();
            local_address.delete();
            local_data.delete();
            send_train(60, 40);
            check_local($sformatf("train after ring reset %0d", n), 3000, done, refused);
        end
        $display("deepest fill of the ring buffer: %0d entries", buffer_fill);

        // core reset alone, at every cycle of a register write and over a limit write
        for (int k = 0; k < 200; k++) begin
            reset_during(1'b1, k * 943 + $urandom_range(0, 942), OP_REG_WRITE, 32'h1000 + k);
        end
        for (int k = 0; k < 140; k++) begin
            reset_during(1'b1, k * 2829 + $urandom_range(0, 2828), OP_LIMIT_WRITE, 2 * k + 1);
        end
        $display("core reset in each cycle of a transfer: %0d answered done, %0d refused", outcome_done, outcome_refused);

        // ring reset alone, at every ring cycle of a transfer
        for (int k = 0; k < 50; k++) begin
            reset_during(1'b0, k * 2500 + $urandom_range(0, 2499), OP_REG_WRITE, 32'h2000 + k);
        end
        for (int k = 0; k < 50; k++) begin
            reset_during(1'b0, k * 5000 + $urandom_range(0, 4999), OP_LIMIT_WRITE, 2 * k + 3);
        end
        $display("ring reset in each cycle of a transfer: %0d served in the core, %0d never reached it, %0d accesses in the first three cycles after the reset served",
                 outcome_served, outcome_lost, outcome_after);

        // both together, then ordinary service
        for (int k = 0; k < 10; k++) begin
            send_request(OP_REG_WRITE, 16'd1, 128'd99);
            #($urandom_range(0, 150000));
            reset_both();
            responses.delete();
            ring_cycles(5);
            wait_ready();
        end
        expect_access(OP_REG_WRITE, 16'd1, 128'd42, DONE, 128'd42);
        expect_access(OP_REG_READ, 16'd1, 128'd0, DONE, 128'd42);

        // the limit of 4,096 rules with inactivity enabled binds when more rules exist
        if (RULES > 4096) begin
            count = 0;
            for (int r = 0; r < RULES && count < 4097; r++) begin
                logic [2:0] want;
                want = (count < 4096) ? DONE : ERROR;
                expect_access(OP_LIMIT_WRITE, r, limit_value(1'b1, 8'd200), want, limit_value(1'b1, 8'd200));
                if (want == DONE) begin
                    count++;
                end else begin
                    if (limit_word[r][106]) begin
                        fail("refused limit write changed the limit word");
                    end
                    count++;
                end
            end
            expect_access(OP_REG_READ, 16'd2, 128'd0, DONE, 128'd4096);
            expect_access(OP_LIMIT_WRITE, 16'd0, limit_value(1'b0, 8'd200), DONE, limit_value(1'b0, 8'd200));
            expect_access(OP_LIMIT_WRITE, 16'd4096, limit_value(1'b1, 8'd200), DONE, limit_value(1'b1, 8'd200));
            expect_access(OP_REG_READ, 16'd2, 128'd0, DONE, 128'd4096);
            $display("limit of 4096 inactive rules checked");
        end

        $display("errors %0d", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(64'd900_000_000_000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
