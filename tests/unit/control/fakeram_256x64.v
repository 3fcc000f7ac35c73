// the kit's model ORs each write into the old word, so the benches use this one
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:255];

    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            memory[i] = {$random, $random};
        end
    end

    // read data is garbage after a cycle without ce_in, as in the macro
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {$random, $random};
        end
    end

endmodule
