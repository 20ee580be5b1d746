// Sixteen Farrow interpolators with the lane's sample output register.
module farrow_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [223:0] tap_row,
    input  wire [7:0]   tap_mu,
    input  wire         tap_valid,
    output reg  [127:0] smp_out_data,
    output reg          smp_out_valid
);

    // MU AND VALID PIPELINE
    reg [7:0] mu_1;
    reg [7:0] mu_2;
    reg       valid_1;
    reg       valid_2;
    reg       valid_3;

    always @(posedge clk) begin
        mu_1 <= tap_mu;
        mu_2 <= mu_1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_1 <= tap_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    // INTERPOLATORS
    // Sample s of component c starts its taps at row sample s, so neighbours share taps.
    wire [127:0] samples;

    genvar c;
    genvar s;
    generate
        for (c = 0; c < 4; c = c + 1) begin : component
            wire [55:0] row = tap_row[56*c +: 56];
            for (s = 0; s < 4; s = s + 1) begin : lane_sample
                farrow_interpolator u_interpolator (
                    .clk    (clk),
                    .tap_xm (row[8*s +: 8]),
                    .tap_x0 (row[8*s + 8 +: 8]),
                    .tap_x1 (row[8*s + 16 +: 8]),
                    .tap_x2 (row[8*s + 24 +: 8]),
                    .mu_1   (mu_1),
                    .mu_2   (mu_2),
                    .sample (samples[32*c + 8*s +: 8])
                );
            end
        end
    endgenerate

    // OUTPUT REGISTER
    // Data is zero whenever the valid is low, so the port never shows a stale word.
    wire out_load = valid_3 & rst_n;

    always @(posedge clk) begin
        smp_out_data <= samples & {128{out_load}};
        smp_out_valid <= out_load;
    end

endmodule
