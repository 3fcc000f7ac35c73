module qee_ring_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [33:0] push_data,
    input  wire        pop,
    output wire [33:0] pop_data,
    output wire        empty
);

    localparam DEPTH = 10;

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [3:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            if (push && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !push) begin
                count <= count - 4'd1;
            end
        end
    end

    assign empty = count == 4'd0;

    // entries load through an enable, since push_data changes at the same edge
    wire [33:0] entry [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       write = push & (write_pointer == i);
            reg [33:0] word;

            always @(posedge clk) begin
                if (write) begin
                    word <= push_data;
                end
            end

            assign entry[i] = word;
        end
    endgenerate

    assign pop_data = entry[read_pointer];

endmodule
