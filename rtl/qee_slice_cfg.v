module qee_slice_cfg #(
    parameter BANKS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         in_valid,
    input  wire [31:0]  in_data,
    output wire         out_valid,
    output wire [31:0]  out_data,
    output wire         request,
    output wire [2:0]   request_bank,
    output wire [1:0]   request_opcode,
    output wire [7:0]   request_index,
    output wire [127:0] data,
    input  wire         done,
    input  wire [127:0] done_word,
    input  wire         done_arm,
    input  wire [8:0]   done_arm_tick
);

    // beat position of the word in the input register, 0 for a header
    reg [2:0] beat;
    reg       taking;

    wire header = in_valid & (beat == 3'd0);
    wire take = header & ~in_data[31] & (in_data[27:26] == 2'd0);
    wire taken_beat = in_valid & (header ? take : taking);
    wire data_beat = in_valid & ~header & taking;
    wire last_beat = data_beat & (beat == 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 3'd0;
            taking <= 1'b0;
        end else begin
            beat <= (~in_valid | (beat == 3'd4)) ? 3'd0 : beat + 3'd1;
            taking <= taken_beat & (beat != 3'd4);
        end
    end

    // header of the request being served
    reg [2:0] access_opcode;
    reg [2:0] access_bank;
    reg [7:0] access_index;

    always @(posedge clk) begin
        if (take) begin
            access_opcode <= in_data[30:28];
            access_bank <= in_data[25:23];
            access_index <= in_data[22:15];
        end
    end

    localparam [3:0] BANK_COUNT = BANKS;

    wire access_valid = ~access_opcode[2] & ({1'b0, access_bank} < BANK_COUNT);
    wire refuse = last_beat & ~access_valid;

    assign request = last_beat & access_valid;
    assign request_bank = access_bank;
    assign request_opcode = access_opcode[1:0];
    assign request_index = access_index;

    // request data, replaced by the response data when the bank answers
    wire response_load = done | refuse;
    wire [127:0] response_word = {128{done}} & done_word;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : data_loop
            localparam [2:0] BEAT = g + 1;
            wire       load = response_load | (data_beat & (beat == BEAT));
            wire       data_clk;
            reg [31:0] word;

            qee_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                word <= response_load ? response_word[32*g +: 32] : in_data;
            end

            assign data[32*g +: 32] = word;
        end
    endgenerate

    // response frame
    reg       response_pending;
    reg [2:0] response_status;
    reg       response_arm;
    reg [8:0] response_arm_tick;
    reg       sending;
    reg [2:0] send_beat;

    wire pass = in_valid & ~taken_beat;
    wire start = response_pending & ~sending & ~pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_pending <= 1'b0;
            sending <= 1'b0;
            send_beat <= 3'd0;
        end else begin
            if (response_load) begin
                response_pending <= 1'b1;
            end else if (start) begin
                response_pending <= 1'b0;
            end
            if (start) begin
                sending <= 1'b1;
                send_beat <= 3'd1;
            end else if (sending) begin
                sending <= send_beat != 3'd4;
                send_beat <= send_beat + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (response_load) begin
            response_status <= done ? 3'd0 : 3'd2;
            response_arm <= done & done_arm;
            response_arm_tick <= {9{done & done_arm}} & done_arm_tick;
        end
    end

    // the slice field is a hop count, lowered on the way through
    wire [31:0] pass_data = (header & ~in_data[31]) ? {in_data[31:28], in_data[27:26] - 2'd1, in_data[25:0]} : in_data;
    wire [31:0] response_header = {1'b1, access_opcode, 2'b00, access_bank, access_index,
                                   response_status, response_arm, response_arm_tick, 2'b00};
    reg [31:0] response_data;

    always @(*) begin
        case (send_beat)
            3'd1:    response_data = data[31:0];
            3'd2:    response_data = data[63:32];
            3'd3:    response_data = data[95:64];
            default: response_data = data[127:96];
        endcase
    end

    // no frame arrives during a response while one access is outstanding in the engine
    assign out_valid = pass | start | sending;
    assign out_data = sending ? response_data : (start ? response_header : pass_data);

endmodule
