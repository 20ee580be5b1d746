// Latch-based clock gate with a test enable.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latch;

    always @(*) begin
        if (!clk)
            enable_latch = enable | test_enable;
    end

    assign gated_clk = clk & enable_latch;

endmodule
