// Shadow and active ONU context, burst start and end handling, and the loop state return.
module lane_context (
    input  wire         clk_smp,
    input  wire         rst_n,                // port level, gates the port registers
    input  wire         lane_rst_n,
    input  wire [1:0]   div_phase,
    input  wire         det_quiet,
    input  wire         loop_quiet,
    input  wire [63:0]  ctx_data,
    input  wire         ctx_valid,
    input  wire [2:0]   ctx_index,
    input  wire         burst_start,
    input  wire         burst_end,
    input  wire [20:0]  loop_phase,
    input  wire [23:0]  loop_freq,
    input  wire         block_dropped,
    output reg  [239:0] coefficients,
    output reg  [44:0]  restore_state,
    output wire [9:0]   start_phase,          // bits 20:11 of the state being swapped in
    output reg          burst_start_q,
    output reg          burst_start_d,
    output reg          det_flush,
    output reg          loop_flush,
    output wire [63:0]  state_data,
    output reg          state_valid,
    output reg          status_active,
    output reg          status_dropped
);

    // PORT REGISTERS
    reg [63:0] beat_data;
    reg [2:0]  beat_index;
    reg        beat_valid;
    reg        burst_end_q;

    always @(posedge clk_smp) begin
        beat_data <= ctx_data;
        beat_index <= ctx_index;
        beat_valid <= ctx_valid & rst_n;
        burst_start_q <= burst_start & rst_n;
        burst_end_q <= burst_end & rst_n;
        burst_start_d <= burst_start_q;
    end

    // SHADOW CONTEXT
    reg [239:0] shadow_coefficients;
    reg [44:0]  shadow_state;

    always @(posedge clk_smp) begin
        if (!lane_rst_n) begin
            shadow_coefficients <= 240'd0;
            shadow_state <= 45'd0;
        end else if (beat_valid) begin
            case (beat_index)
                3'd0: shadow_coefficients[63:0] <= beat_data;
                3'd1: shadow_coefficients[127:64] <= beat_data;
                3'd2: shadow_coefficients[191:128] <= beat_data;
                3'd3: shadow_coefficients[239:192] <= beat_data[47:0];
                3'd4: shadow_state <= beat_data[44:0];
                default: ;
            endcase
        end
    end

    assign start_phase = shadow_state[20:11];

    // ACTIVE CONTEXT
    always @(posedge clk_smp) begin
        if (!lane_rst_n) begin
            coefficients <= 240'd0;
            restore_state <= 45'd0;
        end else if (burst_start_q) begin
            coefficients <= shadow_coefficients;
            restore_state <= shadow_state;
        end
    end

    // FLUSH REQUESTS
    // Each request changes only at clk_smp edges where its own clock does not
    // rise, and stays up until one edge of that clock has taken it.
    always @(posedge clk_smp) begin
        if (det_quiet)
            det_flush <= lane_rst_n & (burst_start_q | burst_start_d);
    end

    always @(posedge clk_smp) begin
        if (loop_quiet) begin
            if (div_phase == 2'd0)
                loop_flush <= lane_rst_n & (burst_start_q | burst_start_d);
            else
                loop_flush <= lane_rst_n & (loop_flush | burst_start_q);
        end
    end

    // STATE RETURN AND STATUS
    reg [44:0] state_q;

    always @(posedge clk_smp) begin
        if (!lane_rst_n) begin
            state_q <= 45'd0;
            state_valid <= 1'b0;
            status_active <= 1'b0;
            status_dropped <= 1'b0;
        end else begin
            if (burst_end_q)
                state_q <= {loop_freq, loop_phase};
            state_valid <= burst_end_q;
            if (burst_start_q)
                status_active <= 1'b1;
            else if (burst_end_q)
                status_active <= 1'b0;
            status_dropped <= block_dropped;
        end
    end

    assign state_data = {19'd0, state_q};

endmodule
