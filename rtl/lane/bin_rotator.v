// Bin port register, bin count and rotation of each bin by its ONU coefficient.
module bin_rotator (
    input  wire         clk_det,
    input  wire         det_rst_n,
    input  wire         flush,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [45:0]  bin_data,             // edge tag unused, the bin count gives it
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         bin_valid,
    input  wire [239:0] coefficients,
    output reg  [27:0]  rotated,              // {Q, I} of one polarization
    output reg          rotated_valid,
    output reg          rotated_second,       // Y, one cycle after the X of the same bin
    output reg  [3:0]   rotated_index,
    output reg          rotated_last
);

    localparam [3:0] EXCESS = 4'd12;

    // BIN COUNT
    // A reset or flush makes the bin taken in the same edge bin 0. Count 12
    // marks bins beyond the twelfth until the next last tag.
    reg  [3:0] count;
    wire       restart = flush | ~det_rst_n;
    wire [3:0] index = restart ? 4'd0 : count;
    wire       accept = bin_valid & det_rst_n;

    always @(posedge clk_det) begin
        if (accept & bin_data[45])
            count <= 4'd0;
        else if (accept & (index != EXCESS))
            count <= index + 4'd1;
        else
            count <= index;
    end

    // PORT REGISTERS AND COEFFICIENT SELECT
    // The X part goes to the multiplier in the cycle after the bin is taken and
    // the Y part in the next. A new bin in that next cycle takes the multiplier,
    // and the Y part is lost.
    reg [21:0] part;                          // {Q, I} of the polarization in turn
    reg [21:0] y_part;
    reg        bin_valid_q;
    reg        last_q;
    reg [3:0]  index_q;
    reg [19:0] coefficient_q;

    always @(posedge clk_det) begin
        bin_valid_q <= accept;
        if (accept) begin
            part <= bin_data[21:0];
            y_part <= bin_data[43:22];
            last_q <= bin_data[45];
            index_q <= index;
            // The active coefficients change one clk_smp edge after a burst start,
            // which may be a clk_det edge. The bin taken at that edge is flushed.
            if (index < EXCESS)
                coefficient_q <= coefficients[20*index +: 20];
            else
                coefficient_q <= 20'd0;
        end else begin
            part <= y_part;
        end
    end

    // PRODUCTS
    wire signed [10:0] part_i = part[10:0];
    wire signed [10:0] part_q = part[21:11];
    wire signed [9:0]  c_i = coefficient_q[9:0];
    wire signed [9:0]  c_q = coefficient_q[19:10];

    reg signed [20:0] i_c_i;
    reg signed [20:0] q_c_q;
    reg signed [20:0] i_c_q;
    reg signed [20:0] q_c_i;
    reg               product_valid;
    reg               product_second;
    reg [3:0]         product_index;
    reg               product_last;

    always @(posedge clk_det) begin
        i_c_i <= part_i * c_i;
        q_c_q <= part_q * c_q;
        i_c_q <= part_i * c_q;
        q_c_i <= part_q * c_i;
        product_valid <= ~restart & (bin_valid_q | (product_valid & ~product_second));
        product_second <= ~bin_valid_q;
        product_index <= index_q;
        product_last <= last_q;
    end

    // ROUNDED SUMS
    // The shift drops bits 7:0 of each sum.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] real_sum = i_c_i - q_c_q + 22'sd128;
    wire signed [21:0] imag_sum = i_c_q + q_c_i + 22'sd128;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_det) begin
        rotated <= {imag_sum[21:8], real_sum[21:8]};
        rotated_valid <= product_valid & ~restart;
        rotated_second <= product_second;
        rotated_index <= product_index;
        rotated_last <= product_last;
    end

endmodule
