// Single-port 256x128 SRAM wrapper.
module sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire         scan_mode,
    input  wire [7:0]  addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    // Deselected in scan mode, so that shift data in the select and write registers never reaches the
    // macro. The shift constraints leave out hold at the address and data pins because of it.
    wire macro_ce = ce && !scan_mode;
    wire macro_we = we && !scan_mode;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
