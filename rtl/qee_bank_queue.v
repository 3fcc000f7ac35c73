module qee_bank_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        lane0_push,
    input  wire        lane1_push,
    input  wire        bubble_push,
    input  wire        bubble_drain,
    input  wire [7:0]  lane0_index,
    input  wire [3:0]  lane0_tag,
    input  wire [7:0]  lane1_index,
    input  wire [3:0]  lane1_tag,
    input  wire [15:0] length,
    input  wire        uplink,
    input  wire        pop,
    output wire        head_valid,
    output wire        head_bubble,
    output wire [7:0]  head_index,
    output wire [3:0]  head_tag,
    output wire        head_lane,
    output wire [15:0] head_length,
    output wire        head_uplink
);

    // entry: {bubble, index, tag, lane, length, uplink}, a drain bubble sets the lane bit
    localparam WIDTH = 31;

    reg  [2:0] head;
    reg  [2:0] tail;
    reg  [3:0] count;

    wire [WIDTH-1:0] lane0_entry = {1'b0, lane0_index, lane0_tag, 1'b0, length, uplink};
    wire [WIDTH-1:0] lane1_entry = {1'b0, lane1_index, lane1_tag, 1'b1, length, uplink};
    wire [WIDTH-1:0] bubble_entry = {1'b1, 12'd0, bubble_drain, 17'd0};

    // pushes in lane order, bubble last
    wire [1:0] push_count = {1'b0, lane0_push} + {1'b0, lane1_push} + {1'b0, bubble_push};
    wire [WIDTH-1:0] first_item = lane0_push ? lane0_entry : (lane1_push ? lane1_entry : bubble_entry);
    wire [WIDTH-1:0] second_item = (lane0_push & lane1_push) ? lane1_entry : bubble_entry;
    wire [WIDTH-1:0] third_item = bubble_entry;

    wire [8*WIDTH-1:0] entries;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : entry_loop
            localparam [2:0] INDEX = k;
            wire [2:0] offset = INDEX - tail;
            wire write = offset < {1'b0, push_count};
            wire entry_clk;
            reg  [WIDTH-1:0] entry;

            qee_clock_gate u_gate (
                .clk         (clk),
                .enable      (write),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                case (offset)
                    3'd0:    entry <= first_item;
                    3'd1:    entry <= second_item;
                    default: entry <= third_item;
                endcase
            end

            assign entries[k*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // an empty queue hands the first push straight to issue
    wire [WIDTH-1:0] stored_head = entries[head*WIDTH +: WIDTH];
    wire             empty = (count == 4'd0);
    wire [WIDTH-1:0] head_entry = empty ? first_item : stored_head;

    assign head_valid = ~empty | (push_count != 2'd0);
    assign head_bubble = head_entry[30];
    assign head_index = head_entry[29:22];
    assign head_tag = head_entry[21:18];
    assign head_lane = head_entry[17];
    assign head_length = head_entry[16:1];
    assign head_uplink = head_entry[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
        end else begin
            head <= head + {2'd0, pop};
            tail <= tail + {1'b0, push_count};
            count <= count + {2'd0, push_count} - {3'd0, pop};
        end
    end

endmodule
