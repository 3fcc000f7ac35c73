module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    // the kit model ors each write into the old word, so the testbench keeps its own
    reg [127:0] mem [0:255];

    // read data is poisoned in every cycle after a cycle without a read
    localparam [127:0] POISON = {4{32'hdead_beef}};

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= POISON;
        end
    end

endmodule
