`timescale 1ns/1ps
module four_state_lane_tb;

    localparam CHECK_LIMIT = 10;

    reg clk_smp = 1'b0;

    always #0.5 clk_smp = ~clk_smp;

    // PORTS
    reg  [127:0] smp_in_data = 128'd0;
    reg          smp_in_valid = 1'b0;
    reg  [45:0]  bin_data = 46'd0;
    reg          bin_valid = 1'b0;
    reg  [63:0]  ctx_data = 64'd0;
    reg          ctx_valid = 1'b0;
    reg  [2:0]   ctx_index = 3'd0;
    reg          burst_start = 1'b0;
    reg          burst_end = 1'b0;
    reg          div_start = 1'b0;
    reg          rst_n = 1'b0;
    wire [7:0]   scan_out;
    wire [63:0]  state_data;
    wire         state_valid;
    wire [1:0]   div_phase;
    wire [3:0]   status;
    wire         smp_out_valid;
    wire [127:0] smp_out_data;

    tr_lane dut (
        .smp_in_data   (smp_in_data),
        .smp_in_valid  (smp_in_valid),
        .bin_data      (bin_data),
        .bin_valid     (bin_valid),
        .ctx_data      (ctx_data),
        .ctx_valid     (ctx_valid),
        .ctx_index     (ctx_index),
        .burst_start   (burst_start),
        .burst_end     (burst_end),
        .div_start     (div_start),
        .rst_n         (rst_n),
        .clk_smp       (clk_smp),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .state_data    (state_data),
        .state_valid   (state_valid),
        .div_phase     (div_phase),
        .status        (status),
        .smp_out_valid (smp_out_valid),
        .smp_out_data  (smp_out_data)
    );

    // FAILURES
`include "failures.vh"

    // TRAFFIC
    // Inputs change on falling edges. A bin is offered for the one cycle before a clk_smp edge on which the count
    // becomes 0, which is every other clk_det edge, and a block brings 12 bins in 16 such slots.
    integer word;
    integer slot = 0;

    always @(negedge clk_smp) begin
        smp_in_valid = 1'b1;
        for (word = 0; word < 4; word = word + 1)
            smp_in_data[32*word +: 32] = $random;
        bin_valid = 1'b0;
        bin_data = 46'd0;
        if (div_phase === 2'd3) begin
            if (slot < 12) begin
                bin_valid = 1'b1;
                for (word = 0; word < 4; word = word + 1)
                    bin_data[11*word +: 11] = $random;
                bin_data[44] = slot >= 6;
                bin_data[45] = slot == 11;
            end
            slot = (slot + 1) % 16;
        end
    end

    // CHECKS
    // The count must be 0 at the edge after the one that registers div_start, and count up from there. Control
    // outputs are judged from the first release of the reset on.
    reg       released = 1'b0;
    reg       valid_seen = 1'b0;
    reg       start_registered = 1'b0;
    reg [1:0] expected_phase = 2'bxx;

    always @(posedge clk_smp) begin
        expected_phase <= start_registered ? 2'd0 : expected_phase + 2'd1;
        start_registered <= div_start;
    end

    always @(negedge clk_smp) begin
        if (released) begin
            if (^{smp_out_valid, state_valid, status, div_phase} === 1'bx)
                fail("a control output is unknown");
            else if (div_phase !== expected_phase)
                fail("div_phase differs from the count since div_start");
            valid_seen = valid_seen | smp_out_valid;
        end
    end

    // STIMULUS
    task start_divider;
        begin
            @(negedge clk_smp);
            div_start = 1'b1;
            @(negedge clk_smp);
            div_start = 1'b0;
        end
    endtask

    // A reset of 24 cycles with a divider start in its fourth, as the top sends it.
    task reset_with_start;
        begin
            @(negedge clk_smp);
            rst_n = 1'b0;
            repeat (3) @(negedge clk_smp);
            start_divider;
            repeat (19) @(negedge clk_smp);
            rst_n = 1'b1;
            released = 1'b1;
        end
    endtask

    // Coefficients ci = 200 and cq = 3j - 16, then a loop state of half a sample. The start comes in the idle
    // slots, so that the detector sees whole blocks.
    reg [255:0] coefficients;
    reg [9:0]   imaginary;
    integer     index;

    task start_burst;
        begin
            coefficients = 256'd0;
            for (index = 0; index < 12; index = index + 1) begin
                imaginary = 3 * index - 16;
                coefficients[20*index +: 20] = {imaginary, 10'd200};
            end
            for (index = 0; index < 5; index = index + 1) begin
                @(negedge clk_smp);
                ctx_valid = 1'b1;
                ctx_index = index;
                ctx_data = index == 4 ? 64'h4_0000 : coefficients[64*index +: 64];
            end
            @(negedge clk_smp);
            ctx_valid = 1'b0;
            ctx_data = 64'd0;
            ctx_index = 3'd0;
            while (slot != 14)
                @(negedge clk_smp);
            burst_start = 1'b1;
            @(negedge clk_smp);
            burst_start = 1'b0;
        end
    endtask

    task end_burst;
        begin
            @(negedge clk_smp);
            burst_end = 1'b1;
            @(negedge clk_smp);
            burst_end = 1'b0;
        end
    endtask

    task expect_valid_seen;
        begin
            if (valid_seen !== 1'b1)
                fail("no valid output");
            valid_seen = 1'b0;
        end
    endtask

    initial begin
        // power-on reset, with the start where the top sends it
        repeat (8) @(negedge clk_smp);
        reset_with_start;
        start_burst;
        repeat (8 * 64) @(negedge clk_smp);
        end_burst;
        repeat (2 * 64) @(negedge clk_smp);
        start_burst;
        repeat (3 * 64 + 17) @(negedge clk_smp);
        expect_valid_seen;

        // second reset in mid-burst, with a start that moves the count by two
        while (div_phase !== 2'd3)
            @(negedge clk_smp);
        reset_with_start;
        start_burst;
        repeat (6 * 64) @(negedge clk_smp);
        end_burst;
        repeat (64) @(negedge clk_smp);
        expect_valid_seen;

        if (failures == 0) begin
            $display("FOUR-STATE PASS: tr_lane, %0d clk_smp cycles", cycle);
            $finish;
        end
        $display("FOUR-STATE FAIL: %0d failures", failures);
        $fatal(1);
    end

    initial begin
        #20000;
        $display("FOUR-STATE FAIL: timeout");
        $fatal(1);
    end

endmodule
