// Second-order timing loop and NCO, with the registers that hand mu and slips to clk_smp.
module loop_filter (
    input  wire        clk_loop,
    input  wire        clk_smp,
    input  wire        lane_rst_n,
    input  wire        loop_rst_n,
    input  wire [1:0]  div_phase,
    input  wire [11:0] estimate,
    input  wire        estimate_valid,
    input  wire        flush,
    input  wire [44:0] restore_state,
    input  wire        burst_start_q,
    input  wire        burst_start_d,
    input  wire [9:0]  start_phase,
    output reg  [20:0] phase,
    output reg  [23:0] freq,
    output reg         nco_valid,
    output reg  [7:0]  nco_mu,
    output reg  [1:0]  nco_slip,
    output reg         nco_load,
    output reg  [1:0]  nco_offset
);

    localparam [1:0] SLIP_NONE = 2'd0;
    localparam [1:0] SLIP_DROP = 2'd1;
    localparam [1:0] SLIP_REPEAT = 2'd2;
    localparam signed [24:0] FREQ_LIMIT = 25'sd131072;

    // PHASE ERROR AND FILTER
    wire        [11:0] error_code = estimate - phase[19:8];
    wire signed [11:0] error = error_code;
    wire signed [23:0] freq_now = freq;
    wire signed [24:0] integral_step = {{11{error[11]}}, error, 2'b00};
    wire signed [24:0] freq_sum = freq_now + integral_step;
    wire signed [17:0] proportional_next = {error, 6'd0};

    reg [23:0] freq_limited;

    always @(*) begin
        if (freq_sum > FREQ_LIMIT)
            freq_limited = 24'd131072;
        else if (freq_sum < -FREQ_LIMIT)
            freq_limited = -24'd131072;
        else
            freq_limited = freq_sum[23:0];
    end

    // NCO
    reg signed [17:0] proportional;
    reg               filtered;
    reg               fresh;

    // The filter keeps freq within 2^17, so its low 20 bits carry its value.
    wire signed [19:0] freq_short = freq[19:0];
    wire signed [19:0] proportional_wide = {{2{proportional[17]}}, proportional};
    wire signed [19:0] delta = proportional_wide + freq_short;
    wire        [20:0] phase_next = phase + {{1{delta[19]}}, delta};
    wire        [1:0]  integer_step = phase_next[20:19] - phase[20:19];

    always @(posedge clk_loop) begin
        if (!loop_rst_n) begin
            phase <= 21'd0;
            freq <= 24'd0;
            filtered <= 1'b0;
            fresh <= 1'b0;
        end else if (flush) begin
            phase <= restore_state[20:0];
            freq <= restore_state[44:21];
            filtered <= 1'b0;
            fresh <= 1'b0;
        end else begin
            if (estimate_valid)
                freq <= freq_limited;
            filtered <= estimate_valid;
            if (filtered)
                phase <= phase_next;
            fresh <= filtered;
        end
    end

    always @(posedge clk_loop) begin
        if (estimate_valid)
            proportional <= proportional_next;
    end

    reg [1:0] slip;

    always @(posedge clk_loop) begin
        if (filtered) begin
            case (integer_step)
                2'd1: slip <= SLIP_DROP;
                2'd3: slip <= SLIP_REPEAT;
                default: slip <= SLIP_NONE;
            endcase
        end
    end

    // CLK_SMP HANDOVER
    // A result is passed on at the clk_smp edge after the clk_loop edge that made it.
    // A result made in the cycles around a burst start belongs to the ending burst,
    // and the load replaces it.
    wire take = fresh & (div_phase == 2'd0);

    always @(posedge clk_smp) begin
        if (!lane_rst_n) begin
            nco_valid <= 1'b0;
            nco_load <= 1'b0;
            nco_mu <= 8'd0;
            nco_slip <= SLIP_NONE;
            nco_offset <= 2'd0;
        end else begin
            nco_valid <= take & ~burst_start_q & ~burst_start_d;
            nco_load <= burst_start_q;
            if (burst_start_q) begin
                nco_mu <= start_phase[7:0];
                nco_offset <= start_phase[9:8];
            end else if (take) begin
                nco_mu <= phase[18:11];
                nco_slip <= slip;
            end
        end
    end

endmodule
