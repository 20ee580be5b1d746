// Sample registers between the north pins and the lanes.
module sample_path (
    input  wire           clk_smp,
    input  wire           core_rst_n,
    input  wire [1023:0]  smp_in_data,
    input  wire           smp_in_valid,
    input  wire [1023:0]  lane_smp_out_data,
    input  wire [7:0]     lane_smp_out_valid,
    output reg  [1023:0]  lane_smp_in_data,
    output reg            lane_smp_in_valid,
    output reg  [1023:0]  smp_out_data,
    output reg  [7:0]     smp_out_valid
);

    // INTO THE LANES
    // The lanes sit in reset for two cycles longer than the core, so this valid needs no reset.
    always @(posedge clk_smp) begin
        lane_smp_in_data <= smp_in_data;
        lane_smp_in_valid <= smp_in_valid;
    end

    // OUT OF THE LANES
    always @(posedge clk_smp) begin
        smp_out_data <= lane_smp_out_data;
        if (!core_rst_n)
            smp_out_valid <= 8'd0;
        else
            smp_out_valid <= lane_smp_out_valid;
    end

endmodule
