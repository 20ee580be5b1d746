// One piecewise-parabolic Farrow interpolator, alpha 0.5, in three register stages.
module farrow_interpolator (
    input  wire       clk,
    input  wire [7:0] tap_xm,
    input  wire [7:0] tap_x0,
    input  wire [7:0] tap_x1,
    input  wire [7:0] tap_x2,
    input  wire [7:0] mu_1,        // mu of the word in stage 1
    input  wire [7:0] mu_2,        // mu of the word in stage 2
    output reg  [7:0] sample       // from stage 3, for the bank's output register
);

    // STAGE 1: POLYNOMIAL COEFFICIENTS
    wire signed [10:0] xm = {{3{tap_xm[7]}}, tap_xm};
    wire signed [10:0] x0 = {{3{tap_x0[7]}}, tap_x0};
    wire signed [10:0] x1 = {{3{tap_x1[7]}}, tap_x1};
    wire signed [10:0] x2 = {{3{tap_x2[7]}}, tap_x2};
    wire signed [9:0]  a_next = x2[9:0] - x1[9:0] - x0[9:0] + xm[9:0];
    wire signed [10:0] b_next = (x1 <<< 1) + x1 - x2 - x0 - xm;

    reg signed [9:0]  a_1;
    reg signed [10:0] b_1;
    reg        [7:0]  x0_1;

    always @(posedge clk) begin
        a_1 <= a_next;
        b_1 <= b_next;
        x0_1 <= tap_x0;
    end

    // STAGE 2: FIRST PRODUCT
    // The floor shifts of the arithmetic drop low bits of p1, r_low_next and r_sum.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] a_wide = {{10{a_1[9]}}, a_1};
    wire signed [19:0] mu_1_wide = {12'd0, mu_1};
    wire signed [19:0] b_wide = {b_1[10], b_1, 8'd0};
    wire signed [19:0] p1 = a_wide * mu_1_wide + b_wide;

    reg signed [15:0] q_2;
    reg        [7:0]  x0_2;

    always @(posedge clk) begin
        q_2 <= p1[19:4];
        x0_2 <= x0_1;
    end

    // STAGE 3: SECOND PRODUCT IN TWO HALVES
    // Q * mu is split at bit 4 of mu so that no stage holds a whole product and a sum. The low
    // half takes the x0 term and the rounding constant, and R >>> 13 is rebuilt in stage 4.
    wire signed [19:0] q_high = {{4{q_2[15]}}, q_2};
    wire signed [19:0] mu_high = {16'd0, mu_2[7:4]};
    wire signed [21:0] q_low = {{6{q_2[15]}}, q_2};
    wire signed [21:0] mu_low = {18'd0, mu_2[3:0]};
    wire signed [21:0] x0_term = {x0_2[7], x0_2, 13'd4096};
    wire signed [19:0] r_high_next = q_high * mu_high;
    wire signed [21:0] r_low_next = q_low * mu_low + x0_term;

    reg signed [19:0] r_high_3;
    reg signed [17:0] r_low_3;     // bits 3:0 never reach the result

    always @(posedge clk) begin
        r_high_3 <= r_high_next;
        r_low_3 <= r_low_next[21:4];
    end

    // STAGE 4: SUM AND SATURATION
    wire signed [20:0] r_sum = {r_high_3[19], r_high_3} + {{3{r_low_3[17]}}, r_low_3};
    wire signed [11:0] r_top = r_sum[20:9];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        if (r_top > 12'sd127)
            sample = 8'h7f;
        else if (r_top < -12'sd128)
            sample = 8'h80;
        else
            sample = r_top[7:0];
    end

endmodule
