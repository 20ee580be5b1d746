// Clock select from kit cells, so that constraints can name its output pin.
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,      // 1 selects clk1
    output wire clk_out
);

    wire sel_n;

    INVx2_ASAP7_75t_R u_sel_inv (
        .A (sel),
        .Y (sel_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk1),
        .A2 (sel),
        .B1 (clk0),
        .B2 (sel_n),
        .Y  (clk_out)
    );

endmodule
