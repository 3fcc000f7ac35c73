module qee_saturating_add #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] value,
    input  wire [15:0]      addend,
    output wire [WIDTH-1:0] sum
);

    // low half adds, high half only increments on the carry
    wire [16:0]       low_sum = {1'b0, value[15:0]} + {1'b0, addend};
    wire [WIDTH-17:0] high = value[WIDTH-1:16];
    wire [WIDTH-17:0] high_next = high + 1'b1;
    wire              high_full = &high;
    wire              overflow = low_sum[16] & high_full;
    wire [WIDTH-17:0] high_sum = low_sum[16] ? high_next : high;

    assign sum = {high_sum, low_sum[15:0]} | {WIDTH{overflow}};

endmodule
