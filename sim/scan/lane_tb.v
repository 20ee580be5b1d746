`timescale 1ns/1ps
module scan_lane_tb;

`include "chains.vh"

    localparam PATTERN = 256;             // bits checked at each scan_out beyond its length
    localparam CHECK_LIMIT = 10;

    reg clk_smp = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    wire [63:0]  state_data;
    wire         state_valid;
    wire [1:0]   div_phase;
    wire [3:0]   status;
    wire         smp_out_valid;
    wire [127:0] smp_out_data;

    // In shift the lane runs every register on its clk_smp port.
    tr_lane dut (
        .smp_in_data   (128'd0),
        .smp_in_valid  (1'b0),
        .bin_data      (46'd0),
        .bin_valid     (1'b0),
        .ctx_data      (64'd0),
        .ctx_valid     (1'b0),
        .ctx_index     (3'd0),
        .burst_start   (1'b0),
        .burst_end     (1'b0),
        .div_start     (1'b0),
        .rst_n         (1'b1),
        .clk_smp       (clk_smp),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .state_data    (state_data),
        .state_valid   (state_valid),
        .div_phase     (div_phase),
        .status        (status),
        .smp_out_valid (smp_out_valid),
        .smp_out_data  (smp_out_data)
    );

    always #5 clk_smp = ~clk_smp;

    wire shift_clock = clk_smp;

`include "shift_check.vh"

endmodule
