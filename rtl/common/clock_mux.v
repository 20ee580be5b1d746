// Glitch-prone clock select for static mode changes only.
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,      // 1 selects clk1
    output wire clk_out
);

    assign clk_out = sel ? clk1 : clk0;

endmodule
