module qee_config #(
    parameter BANKS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire         request_toggle,
    input  wire [2:0]   request_opcode,
    input  wire [15:0]  request_address,
    input  wire [127:0] request_data,
    output reg          response_toggle,
    output reg  [2:0]   response_status,
    output wire [127:0] response_data,
    output reg          core_ready,
    input  wire [31:0]  range_errors,
    output reg          range_errors_write,
    output wire [31:0]  range_errors_value,
    input  wire [15:0]  next_sequence,
    input  wire [8:0]   tick_count,
    input  wire         wheel_behind,
    output reg          arm_valid,
    output wire [12:0]  arm_rule,
    output reg  [8:0]   arm_tick,
    input  wire         arm_ready,
    output reg          wheel_read_valid,
    output wire [9:0]   wheel_read_address,
    input  wire         wheel_read_done,
    input  wire [63:0]  wheel_read_data,
    input  wire [31:0]  displaced,
    output reg          displaced_write,
    output wire [31:0]  displaced_value,
    output reg          cfg_out_valid,
    output reg  [31:0]  cfg_out_data,
    input  wire         cfg_in_valid,
    input  wire [31:0]  cfg_in_data
);

    localparam [15:0] RULES = BANKS * 1024;
    localparam WHEEL_LIMIT  = 13'd4096;
    localparam INIT_CYCLES  = 272;

    localparam STATUS_DONE  = 3'd0;
    localparam STATUS_ERROR = 3'd2;

    localparam OP_REG_READ      = 3'd0;
    localparam OP_REG_WRITE     = 3'd1;
    localparam OP_COUNTER_READ  = 3'd2;
    localparam OP_COUNTER_CLEAR = 3'd3;
    localparam OP_LIMIT_READ    = 3'd4;
    localparam OP_LIMIT_WRITE   = 3'd5;
    localparam OP_WHEEL_READ    = 3'd6;

    localparam CHAIN_COUNTER_READ  = 3'd0;
    localparam CHAIN_COUNTER_CLEAR = 3'd1;
    localparam CHAIN_LIMIT_READ    = 3'd2;
    localparam CHAIN_LIMIT_WRITE   = 3'd3;

    localparam S_IDLE        = 4'd0;
    localparam S_SETTLE      = 4'd1;
    localparam S_DECODE      = 4'd2;
    localparam S_CHAIN_SEND  = 4'd3;
    localparam S_CHAIN_WAIT  = 4'd4;
    localparam S_LIMIT_CHECK = 4'd5;
    localparam S_ARM         = 4'd6;
    localparam S_WHEEL_READ  = 4'd7;
    localparam S_RESPOND     = 4'd8;

    wire test_enable = scan_en | scan_mode;

    // initialization
    reg [8:0] init_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 9'd0;
            core_ready <= 1'b0;
        end else if (!core_ready) begin
            init_count <= init_count + 9'd1;
            core_ready <= init_count == INIT_CYCLES - 1;
        end
    end

    // request toggle, three stages so that the ring reset is seen first
    wire handshake_rst_n = rst_n & ring_rst_n;
    wire request_synced;
    reg  request_seen;

    qee_sync u_request_sync (
        .clk      (clk),
        .rst_n    (handshake_rst_n),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    reg [3:0] state;
    reg [1:0] settle;
    reg       drop;

    wire busy        = state != S_IDLE;
    wire new_request = ~busy & core_ready & ring_rst_n & (request_seen != response_toggle);

    // access registers
    reg [2:0]   access_opcode;
    reg [15:0]  access_address;
    reg [127:0] access_data;
    reg [2:0]   access_status;
    reg         limit_phase;
    reg         old_enable;
    reg         arm_request;
    reg [2:0]   send_beat;
    reg [2:0]   receive_beat;
    reg [12:0]  inactive_rules;

    wire [12:0] rule             = access_address[12:0];
    wire        rule_valid       = access_address < RULES;
    wire        write_enable_new = access_data[106];
    wire [7:0]  write_inactivity = access_data[103:96];

    // configuration chain, registered at the hub
    reg        chain_valid;
    reg [31:0] chain_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            chain_valid <= 1'b0;
        end else begin
            chain_valid <= cfg_in_valid;
        end
    end

    always @(posedge clk) begin
        chain_data <= cfg_in_data;
    end

    wire chain_header = (state == S_CHAIN_WAIT) & chain_valid & (receive_beat == 3'd0) & chain_data[31];
    wire chain_beat   = (state == S_CHAIN_WAIT) & chain_valid & (receive_beat != 3'd0);
    wire chain_last   = chain_beat & (receive_beat == 3'd4);

    reg [2:0] chain_opcode;

    always @(*) begin
        case (access_opcode)
            OP_COUNTER_READ:  chain_opcode = CHAIN_COUNTER_READ;
            OP_COUNTER_CLEAR: chain_opcode = CHAIN_COUNTER_CLEAR;
            OP_LIMIT_READ:    chain_opcode = CHAIN_LIMIT_READ;
            default:          chain_opcode = limit_phase ? CHAIN_LIMIT_WRITE : CHAIN_LIMIT_READ;
        endcase
    end

    wire [31:0] request_header = {1'b0, chain_opcode, rule[9:8], rule[12:10], rule[7:0], 15'd0};

    // register map
    reg [31:0] register_value;
    reg        register_known;

    always @(*) begin
        register_known = 1'b1;
        case (access_address)
            16'd0:   register_value = {30'd0, wheel_behind, core_ready};
            16'd1:   register_value = range_errors;
            16'd2:   register_value = {19'd0, inactive_rules};
            16'd3:   register_value = {23'd0, tick_count};
            16'd4:   register_value = {16'd0, next_sequence};
            16'd5:   register_value = displaced;
            16'd6:   register_value = BANKS;
            default: begin
                register_value = 32'd0;
                register_known = 1'b0;
            end
        endcase
    end

    wire register_writable = (access_address == 16'd1) | (access_address == 16'd5);

    // rules with the inactivity enable set
    wire count_full = inactive_rules >= WHEEL_LIMIT;

    always @(posedge clk) begin
        if (!rst_n) begin
            inactive_rules <= 13'd0;
        end else if (state == S_CHAIN_WAIT && chain_last && limit_phase && access_status == STATUS_DONE) begin
            if (write_enable_new && !old_enable) begin
                inactive_rules <= inactive_rules + 13'd1;
            end else if (!write_enable_new && old_enable) begin
                inactive_rules <= inactive_rules - 13'd1;
            end
        end
    end

    // access data
    wire accept        = state == S_IDLE && new_request;
    wire register_read = state == S_DECODE && access_opcode == OP_REG_READ;
    wire send_data     = state == S_CHAIN_SEND && send_beat != 3'd0;
    wire keep_echo     = access_opcode == OP_LIMIT_WRITE;
    wire receive_data  = chain_beat && !keep_echo;
    wire wheel_data    = state == S_WHEEL_READ && wheel_read_done;
    wire data_clear    = ~rst_n | (~ring_rst_n & ~busy);
    wire data_enable   = data_clear | accept | register_read | send_data | receive_data | wheel_data;
    wire data_clk;

    qee_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (data_clear) begin
            access_data <= 128'd0;
        end else if (accept) begin
            access_data <= request_data;
        end else if (register_read) begin
            access_data <= {96'd0, register_value};
        end else if (send_data) begin
            access_data <= {access_data[31:0], access_data[127:32]};
        end else if (receive_data) begin
            access_data <= {chain_data, access_data[127:32]};
        end else if (wheel_data) begin
            access_data <= {64'd0, wheel_read_data};
        end
    end

    assign response_data      = access_data;
    assign range_errors_value = access_data[31:0];
    assign displaced_value    = access_data[31:0];
    assign arm_rule           = rule;
    assign wheel_read_address = access_address[9:0];

    // access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state              <= S_IDLE;
            settle             <= 2'd0;
            drop               <= 1'b0;
            access_opcode      <= 3'd0;
            access_address     <= 16'd0;
            access_status      <= STATUS_DONE;
            limit_phase        <= 1'b0;
            old_enable         <= 1'b0;
            arm_request        <= 1'b0;
            arm_tick           <= 9'd0;
            send_beat          <= 3'd0;
            receive_beat       <= 3'd0;
            arm_valid          <= 1'b0;
            wheel_read_valid   <= 1'b0;
            range_errors_write <= 1'b0;
            displaced_write    <= 1'b0;
            cfg_out_valid      <= 1'b0;
            cfg_out_data       <= 32'd0;
        end else begin
            range_errors_write <= 1'b0;
            displaced_write    <= 1'b0;
            cfg_out_valid      <= 1'b0;
            cfg_out_data       <= 32'd0;

            if (busy && !ring_rst_n) begin
                drop <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    drop <= 1'b0;
                    if (new_request) begin
                        access_opcode  <= request_opcode;
                        access_address <= request_address;
                        access_status  <= STATUS_DONE;
                        limit_phase    <= 1'b0;
                        settle         <= 2'd2;
                        state          <= S_SETTLE;
                    end
                end

                // hold the copied request three cycles, long enough for a ring reset that
                // cleared it during the copy to reach this domain
                S_SETTLE: begin
                    if (!ring_rst_n) begin
                        state <= S_IDLE;
                    end else if (settle == 2'd0) begin
                        state <= S_DECODE;
                    end else begin
                        settle <= settle - 2'd1;
                    end
                end

                S_DECODE: begin
                    case (access_opcode)
                        OP_REG_READ: begin
                            access_status <= register_known ? STATUS_DONE : STATUS_ERROR;
                            state         <= S_RESPOND;
                        end
                        OP_REG_WRITE: begin
                            if (access_address == 16'd1) begin
                                range_errors_write <= 1'b1;
                            end
                            if (access_address == 16'd5) begin
                                displaced_write <= 1'b1;
                            end
                            access_status <= register_writable ? STATUS_DONE : STATUS_ERROR;
                            state         <= S_RESPOND;
                        end
                        OP_WHEEL_READ: begin
                            if (access_address < 16'd1024) begin
                                wheel_read_valid <= 1'b1;
                                state            <= S_WHEEL_READ;
                            end else begin
                                access_status <= STATUS_ERROR;
                                state         <= S_RESPOND;
                            end
                        end
                        OP_COUNTER_READ, OP_COUNTER_CLEAR, OP_LIMIT_READ, OP_LIMIT_WRITE: begin
                            if (!rule_valid) begin
                                access_status <= STATUS_ERROR;
                                state         <= S_RESPOND;
                            end else if (access_opcode == OP_LIMIT_WRITE && write_enable_new && write_inactivity == 8'd0) begin
                                access_status <= STATUS_ERROR;
                                state         <= S_RESPOND;
                            end else begin
                                send_beat <= 3'd0;
                                state     <= S_CHAIN_SEND;
                            end
                        end
                        default: begin
                            access_status <= STATUS_ERROR;
                            state         <= S_RESPOND;
                        end
                    endcase
                end

                S_CHAIN_SEND: begin
                    cfg_out_valid <= 1'b1;
                    if (send_beat == 3'd0) begin
                        cfg_out_data <= request_header;
                    end else begin
                        cfg_out_data <= access_data[31:0];
                    end
                    if (send_beat == 3'd4) begin
                        receive_beat <= 3'd0;
                        state        <= S_CHAIN_WAIT;
                    end else begin
                        send_beat <= send_beat + 3'd1;
                    end
                end

                S_CHAIN_WAIT: begin
                    if (chain_header) begin
                        access_status <= chain_data[14:12];
                        arm_request   <= chain_data[11];
                        arm_tick      <= chain_data[10:2];
                        receive_beat  <= 3'd1;
                    end else if (chain_beat) begin
                        if (receive_beat == 3'd4) begin
                            receive_beat <= 3'd0;
                        end else begin
                            receive_beat <= receive_beat + 3'd1;
                        end
                        if (receive_beat == 3'd4 && !limit_phase && access_opcode == OP_LIMIT_WRITE) begin
                            old_enable <= chain_data[10];
                        end
                        if (chain_last) begin
                            if (access_opcode != OP_LIMIT_WRITE || access_status != STATUS_DONE) begin
                                state <= S_RESPOND;
                            end else if (!limit_phase) begin
                                state <= S_LIMIT_CHECK;
                            end else if (arm_request) begin
                                arm_valid <= 1'b1;
                                state     <= S_ARM;
                            end else begin
                                state <= S_RESPOND;
                            end
                        end
                    end
                end

                S_LIMIT_CHECK: begin
                    if (write_enable_new && !old_enable && count_full) begin
                        access_status <= STATUS_ERROR;
                        state         <= S_RESPOND;
                    end else begin
                        limit_phase <= 1'b1;
                        send_beat   <= 3'd0;
                        state       <= S_CHAIN_SEND;
                    end
                end

                S_ARM: begin
                    if (arm_ready) begin
                        arm_valid <= 1'b0;
                        state     <= S_RESPOND;
                    end
                end

                S_WHEEL_READ: begin
                    if (wheel_read_done) begin
                        wheel_read_valid <= 1'b0;
                        state            <= S_RESPOND;
                    end
                end

                S_RESPOND: begin
                    state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // response
    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            response_toggle <= 1'b0;
        end else if (state == S_RESPOND && !drop) begin
            response_toggle <= ~response_toggle;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || (!ring_rst_n && !busy)) begin
            response_status <= STATUS_DONE;
        end else if (state == S_RESPOND) begin
            response_status <= access_status;
        end
    end

endmodule
