// Simulation model of fakeram_32x46 with a plain write.
module fakeram_32x46 (
    output reg  [45:0] rd_out,
    input  wire [4:0]  addr_in,
    input  wire        we_in,
    input  wire [45:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [45:0] mem [0:31];

    // the read gives the old word; a disabled cycle gives X, as the macro does
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {46{1'bx}};
        end
    end

endmodule
