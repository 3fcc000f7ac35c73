module qee_ring_node (
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         core_ready,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    output reg          request_toggle,
    output reg  [2:0]   request_opcode,
    output reg  [15:0]  request_address,
    output wire [127:0] request_data,
    input  wire         response_toggle,
    input  wire [2:0]   response_status,
    input  wire [127:0] response_data
);

    localparam STATUS_REFUSED = 3'd1;

    // the handshake state is cleared by either reset
    wire handshake_rst_n = rst_n & core_rst_n;

    // input capture
    reg        input_valid;
    reg [31:0] input_data;

    always @(posedge ring_clk) begin
        input_valid <= ring_in_valid;
        input_data  <= ring_in_data;
    end

    // framing
    reg       framed;
    reg [2:0] beat;

    wire header    = input_valid & framed & (beat == 3'd0);
    wire data_beat = input_valid & framed & (beat != 3'd0);
    wire last_beat = input_valid & framed & (beat == 3'd4);

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            framed <= 1'b0;
            beat   <= 3'd0;
        end else begin
            if (!input_valid) begin
                framed <= 1'b1;
            end
            if (!input_valid || !framed || beat == 3'd4) begin
                beat <= 3'd0;
            end else begin
                beat <= beat + 3'd1;
            end
        end
    end

    // header fields
    wire       header_response = input_data[31];
    wire [3:0] header_hops     = input_data[30:27];
    wire       header_local    = ~header_response & (header_hops == 4'd0);

    wire [31:0] pass_header = header_response ? input_data : {input_data[31], header_hops - 4'd1, input_data[26:0]};

    // core status seen from the ring side
    wire core_ready_seen;

    qee_sync u_ready_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .data_in  (core_ready),
        .data_out (core_ready_seen)
    );

    wire core_usable = core_ready_seen & core_rst_n;

    // acknowledge toggle, three stages so that the core reset is seen first
    wire response_synced;
    reg  response_seen;

    qee_sync u_response_sync (
        .clk      (ring_clk),
        .rst_n    (handshake_rst_n),
        .data_in  (response_toggle),
        .data_out (response_synced)
    );

    always @(posedge ring_clk) begin
        if (!handshake_rst_n) begin
            response_seen <= 1'b0;
        end else begin
            response_seen <= response_synced;
        end
    end

    // access state
    reg        outstanding;
    reg        response_pending;
    reg [1:0]  settle;
    reg [2:0]  response_code;
    reg        sending;
    reg        sending_refusal;
    reg [2:0]  send_beat;
    reg [2:0]  refusal_opcode;
    reg [15:0] refusal_address;
    reg        frame_pass;
    reg        frame_take;
    reg        frame_refuse;

    wire sending_response = sending & ~sending_refusal;
    wire node_idle        = ~outstanding & ~response_pending & ~sending_response;

    wire take_header   = header & header_local & node_idle;
    wire refuse_header = header & header_local & ~node_idle;
    wire take_beat     = data_beat & frame_take;
    wire take_done     = last_beat & frame_take;
    wire refuse_done   = last_beat & frame_refuse;

    wire response_arrived = outstanding & core_rst_n & (response_seen == request_toggle);
    wire refused          = response_code == STATUS_REFUSED;
    wire core_lost        = ~core_rst_n & (outstanding | (response_pending & ~refused));

    // output arbitration
    // A refusal is queued in the buffer among the passed beats, in the order of
    // arrival, and the response goes out at the next frame boundary ahead of both.
    wire        pass_beat = (header & ~header_local) | (data_beat & frame_pass);
    wire [31:0] pass_word = header ? pass_header : input_data;

    wire        buffer_empty;
    wire [33:0] buffer_entry;
    wire        buffer_refusal = buffer_entry[33];
    wire        buffer_header  = buffer_entry[32];
    wire [31:0] buffer_word    = buffer_entry[31:0];

    wire frame_open     = buffer_empty ? data_beat & frame_pass : ~buffer_header;
    wire start_response = response_pending & (settle == 2'd0) & (core_rst_n | refused) & ~sending & ~frame_open;
    wire buffer_pop     = ~buffer_empty & ~sending & ~start_response;
    wire start_refusal  = buffer_pop & buffer_refusal;
    wire start_frame    = start_response | start_refusal;
    wire pass_direct    = pass_beat & buffer_empty & ~sending & ~start_response;

    wire [31:0] refusal_header = {1'b1, 4'd0, refusal_opcode, STATUS_REFUSED, 5'd0, refusal_address};

    wire        buffer_push = (pass_beat & ~pass_direct) | refuse_done;
    wire [33:0] push_entry  = refuse_done ? {2'b11, refusal_header} : {1'b0, header, pass_word};

    wire shift_out = sending_response;

    // frame kind
    always @(posedge ring_clk) begin
        if (!rst_n || !input_valid) begin
            frame_pass   <= 1'b0;
            frame_take   <= 1'b0;
            frame_refuse <= 1'b0;
        end else if (header) begin
            frame_pass   <= ~header_local;
            frame_take   <= take_header;
            frame_refuse <= refuse_header;
        end
    end

    // Held request and response data. The register loads through an enable, not a
    // gated clock: its beats come from input_data, which changes at the same ring_clk
    // edge, and a gated clock arriving after that edge would capture the next beat.
    reg  [127:0] hold_data;
    wire         hold_clear = ~rst_n | (~core_rst_n & ~sending_response);

    always @(posedge ring_clk) begin
        if (hold_clear) begin
            hold_data <= 128'd0;
        end else if (response_arrived) begin
            hold_data <= response_data;
        end else if (take_beat) begin
            hold_data <= {input_data, hold_data[127:32]};
        end else if (shift_out) begin
            hold_data <= {32'd0, hold_data[127:32]};
        end
    end

    assign request_data = hold_data;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            request_opcode  <= 3'd0;
            request_address <= 16'd0;
        end else if (take_header) begin
            request_opcode  <= input_data[26:24];
            request_address <= input_data[15:0];
        end
    end

    // request toggle
    always @(posedge ring_clk) begin
        if (!handshake_rst_n) begin
            request_toggle <= 1'b0;
        end else if (take_done && core_usable) begin
            request_toggle <= ~request_toggle;
        end
    end

    // access sequence
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            outstanding      <= 1'b0;
            response_pending <= 1'b0;
            settle           <= 2'd0;
            response_code    <= 3'd0;
        end else if (core_lost) begin
            // a response not yet on the ring when the core reset is seen is answered refused
            outstanding      <= 1'b0;
            response_pending <= 1'b1;
            settle           <= 2'd0;
            response_code    <= STATUS_REFUSED;
        end else if (response_arrived) begin
            // hold the captured response three cycles, long enough for a core reset that
            // cleared it during the capture to reach this domain
            outstanding      <= 1'b0;
            response_pending <= 1'b1;
            settle           <= 2'd3;
            response_code    <= response_status;
        end else if (take_done) begin
            outstanding      <= core_usable;
            response_pending <= ~core_usable;
            settle           <= 2'd0;
            response_code    <= STATUS_REFUSED;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
            if (start_response) begin
                response_pending <= 1'b0;
            end
        end
    end

    // refusal of a request that arrives while another is served
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            refusal_opcode  <= 3'd0;
            refusal_address <= 16'd0;
        end else if (refuse_header) begin
            refusal_opcode  <= input_data[26:24];
            refusal_address <= input_data[15:0];
        end
    end

    // response frame
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            sending         <= 1'b0;
            sending_refusal <= 1'b0;
            send_beat       <= 3'd0;
        end else if (start_frame) begin
            sending         <= 1'b1;
            sending_refusal <= start_refusal;
            send_beat       <= 3'd1;
        end else if (sending) begin
            send_beat <= send_beat + 3'd1;
            if (send_beat == 3'd4) begin
                sending <= 1'b0;
            end
        end
    end

    wire [31:0] response_header = {1'b1, 4'd0, request_opcode, response_code, 5'd0, request_address};
    wire [31:0] send_word       = sending_refusal ? 32'd0 : hold_data[31:0];

    // passed beats and refusals waiting for the output
    qee_ring_buffer u_buffer (
        .clk         (ring_clk),
        .rst_n       (rst_n),
        .push        (buffer_push),
        .push_data   (push_entry),
        .pop         (buffer_pop),
        .pop_data    (buffer_entry),
        .empty       (buffer_empty)
    );

    // output register
    reg        output_valid;
    reg [31:0] output_data;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_data  <= 32'd0;
        end else begin
            output_valid <= start_response | sending | buffer_pop | pass_direct;
            if (start_response) begin
                output_data <= response_header;
            end else if (sending) begin
                output_data <= send_word;
            end else if (buffer_pop) begin
                output_data <= buffer_word;
            end else if (pass_direct) begin
                output_data <= pass_word;
            end else begin
                output_data <= 32'd0;
            end
        end
    end

    assign ring_out_valid = output_valid & rst_n;
    assign ring_out_data  = output_data;

endmodule
