`timescale 1ns/1ps
module scan_top_tb;

`include "chains.vh"

    localparam PATTERN = 256;             // bits checked at each scan_out beyond its length
    localparam CHECK_LIMIT = 10;

    reg scan_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    wire [1023:0] smp_out_data;
    wire [7:0]    smp_out_valid;
    wire          bmap_ready;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;

    // In shift scan_mode puts scan_clk on the clk_smp and hclk roots.
    tr_top dut (
        .smp_in_data   (1024'd0),
        .smp_in_valid  (1'b0),
        .bin_in_data   (88'd0),
        .bin_in_valid  (1'b0),
        .smp_out_data  (smp_out_data),
        .smp_out_valid (smp_out_valid),
        .bmap_data     (24'd0),
        .bmap_valid    (1'b0),
        .bmap_ready    (bmap_ready),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (32'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .clk_smp       (1'b0),
        .hclk          (1'b0),
        .scan_clk      (scan_clk),
        .rst_n         (1'b1),
        .hresetn       (1'b1),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #5 scan_clk = ~scan_clk;

    wire shift_clock = scan_clk;

    // The top holds every SRAM of the design, so a netlist in which none is found fails.
`define SCAN_SRAMS_REQUIRED
`include "shift_check.vh"

endmodule
