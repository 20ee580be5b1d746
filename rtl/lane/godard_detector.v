// Band-edge correlation of each block and its CORDIC angle, the timing estimate.
module godard_detector (
    input  wire        clk_det,
    input  wire        det_rst_n,
    input  wire        flush,
    input  wire        loop_next,             // this edge raises clk_loop as well
    input  wire [27:0] rotated,               // {Q, I} of one polarization
    input  wire        rotated_valid,
    input  wire        rotated_second,
    input  wire [3:0]  rotated_index,
    input  wire        rotated_last,
    output reg  [11:0] estimate,
    output reg         estimate_valid,
    output reg         block_dropped
);

    wire restart = flush | ~det_rst_n;

    // LOWER BIN DELAY LINE
    // Each bin shifts its X and then its Y part in, so the part of bin i + 6 meets
    // the same part of bin i at the far end.
    reg [335:0] lower;                        // oldest part in bits 27:0

    always @(posedge clk_det) begin
        if (rotated_valid)
            lower <= {rotated, lower[335:28]};
    end

    // CORRELATION PRODUCTS
    wire signed [13:0] l_i = lower[13:0];
    wire signed [13:0] l_q = lower[27:14];
    wire signed [13:0] u_i = rotated[13:0];
    wire signed [13:0] u_q = rotated[27:14];

    reg signed [25:0] ii;
    reg signed [25:0] qq;
    reg signed [25:0] qi;
    reg signed [25:0] iq;
    reg               pair_valid;
    reg               pair_second;
    reg [3:0]         pair_index;
    reg               pair_last;

    always @(posedge clk_det) begin
        ii <= l_i * u_i;
        qq <= l_q * u_q;
        qi <= l_q * u_i;
        iq <= l_i * u_q;
        pair_valid <= rotated_valid & ~restart;
        pair_second <= rotated_second;
        pair_index <= rotated_index;
        pair_last <= rotated_last;
    end

    // PAIR SUM
    // The X part waits for the Y part, since the sum is shifted only after both are in.
    reg signed [25:0] first_real;
    reg signed [25:0] first_imag;

    always @(posedge clk_det) begin
        if (pair_valid & ~pair_second) begin
            first_real <= ii + qq;
            first_imag <= qi - iq;
        end
    end

    // The shift drops bits 7:0 of each pair sum.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] pair_real = first_real + ii + qq;
    wire signed [26:0] pair_imag = first_imag + qi - iq;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [21:0] scaled_real = {{3{pair_real[26]}}, pair_real[26:8]};
    wire signed [21:0] scaled_imag = {{3{pair_imag[26]}}, pair_imag[26:8]};

    // BLOCK SUM
    wire complete = pair_valid & pair_second;
    wire upper = (pair_index >= 4'd6) & (pair_index <= 4'd11);
    wire first = (pair_index == 4'd6);
    wire close = complete & pair_last;
    wire whole = (pair_index == 4'd11);

    reg signed [21:0] sum_real;
    reg signed [21:0] sum_imag;
    reg               sum_valid;

    always @(posedge clk_det) begin
        if (complete & upper) begin
            sum_real <= (first ? 22'sd0 : sum_real) + scaled_real;
            sum_imag <= (first ? 22'sd0 : sum_imag) + scaled_imag;
        end
    end

    always @(posedge clk_det) begin
        if (!det_rst_n) begin
            sum_valid <= 1'b0;
            block_dropped <= 1'b0;
        end else begin
            sum_valid <= close & whole & ~flush;
            if (close & ~whole & ~flush)
                block_dropped <= 1'b1;
        end
    end

    // CORDIC
    // Twelve vectoring iterations, three in each of four stages. A negative real
    // part starts from the opposite point at half a turn.
    reg signed [23:0] x_1;
    reg signed [23:0] y_1;
    reg        [15:0] angle_1;
    reg               valid_1;
    reg signed [23:0] x_2;
    reg signed [23:0] y_2;
    reg        [15:0] angle_2;
    reg               valid_2;
    reg signed [23:0] x_3;
    reg signed [23:0] y_3;
    reg        [15:0] angle_3;
    reg               valid_3;

    reg signed [23:0] x_start;
    reg signed [23:0] y_start;
    reg        [15:0] angle_start;

    always @(*) begin
        if (sum_real < 22'sd0) begin
            x_start = -{{2{sum_real[21]}}, sum_real};
            y_start = -{{2{sum_imag[21]}}, sum_imag};
            angle_start = 16'd32768;
        end else begin
            x_start = {{2{sum_real[21]}}, sum_real};
            y_start = {{2{sum_imag[21]}}, sum_imag};
            angle_start = 16'd0;
        end
    end

    wire [63:0] stage_1 = cordic_steps(x_start, y_start, angle_start, 2'd0);
    wire [63:0] stage_2 = cordic_steps(x_1, y_1, angle_1, 2'd1);
    wire [63:0] stage_3 = cordic_steps(x_2, y_2, angle_2, 2'd2);
    // Only the angle of the last stage is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] stage_4 = cordic_steps(x_3, y_3, angle_3, 2'd3);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_det) begin
        {x_1, y_1, angle_1} <= stage_1;
        {x_2, y_2, angle_2} <= stage_2;
        {x_3, y_3, angle_3} <= stage_3;
    end

    always @(posedge clk_det) begin
        valid_1 <= sum_valid & ~restart;
        valid_2 <= valid_1 & ~restart;
        valid_3 <= valid_2 & ~restart;
    end

    // ESTIMATE
    // Adding 8 before the shift carries into bit 4 exactly when bit 3 is set.
    wire [11:0] angle_rounded = stage_4[15:4] + {11'd0, stage_4[3]};

    // The loop reads the estimate on clk_loop, so the estimate and its valid change only at
    // edges that raise no clk_loop. An angle finished at a shared edge waits one clk_det cycle
    // in angle_held. That costs no latency, because the loop could take it only at the next
    // clk_loop edge anyway.
    reg [11:0] angle_held;
    reg        angle_due;

    always @(posedge clk_det) begin
        if (valid_3)
            angle_held <= angle_rounded;
    end

    always @(posedge clk_det) begin
        angle_due <= valid_3 & loop_next & ~restart;
    end

    always @(posedge clk_det) begin
        if (!loop_next) begin
            if (valid_3)
                estimate <= angle_rounded;
            else if (angle_due)
                estimate <= angle_held;
        end
    end

    // The valid is held from one unshared edge to the next, so exactly one clk_loop edge takes it.
    // A restart at a shared edge clears it at the next edge, and the loop flushes or resets at the
    // shared edge itself.
    always @(posedge clk_det) begin
        if (!loop_next)
            estimate_valid <= (valid_3 | angle_due) & ~restart;
    end

    // ITERATIONS
    // Three iterations from 3 * group, returned as {x, y, angle}.
    function [63:0] cordic_steps;
        input signed [23:0] x_in;
        input signed [23:0] y_in;
        input        [15:0] angle_in;
        input        [1:0]  group;
        reg signed [23:0] x;
        reg signed [23:0] y;
        reg signed [23:0] x_shifted;
        reg signed [23:0] y_shifted;
        reg        [15:0] angle;
        reg        [3:0]  k;
        integer           step;
        begin
            x = x_in;
            y = y_in;
            angle = angle_in;
            for (step = 0; step < 3; step = step + 1) begin
                k = 4'd3 * {2'b00, group} + step[3:0];
                x_shifted = x >>> k;
                y_shifted = y >>> k;
                if (y >= 24'sd0) begin
                    x = x + y_shifted;
                    y = y - x_shifted;
                    angle = angle + arctangent(k);
                end else begin
                    x = x - y_shifted;
                    y = y + x_shifted;
                    angle = angle - arctangent(k);
                end
            end
            cordic_steps = {x, y, angle};
        end
    endfunction

    // Arctangent of 2^-k in 65,536 codes a turn.
    function [15:0] arctangent;
        input [3:0] k;
        begin
            case (k)
                4'd0: arctangent = 16'd8192;
                4'd1: arctangent = 16'd4836;
                4'd2: arctangent = 16'd2555;
                4'd3: arctangent = 16'd1297;
                4'd4: arctangent = 16'd651;
                4'd5: arctangent = 16'd326;
                4'd6: arctangent = 16'd163;
                4'd7: arctangent = 16'd81;
                4'd8: arctangent = 16'd41;
                4'd9: arctangent = 16'd20;
                4'd10: arctangent = 16'd10;
                4'd11: arctangent = 16'd5;
                default: arctangent = 16'd0;
            endcase
        end
    endfunction

endmodule
