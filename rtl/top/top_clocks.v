// Clock roots, divider, reset synchronizers and start sequencer of the top.
module top_clocks (
    input  wire       clk_smp,
    input  wire       hclk,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       rst_n,
    input  wire       hresetn,
    input  wire       restart_request,
    output wire       smp_clock,         // clk_smp root
    output wire       hclk_clock,        // hclk root
    output wire       clk_det,
    output reg  [1:0] div_phase,
    output wire       smp_rst_n,         // rst_n in clk_smp
    output wire       smp_hresetn,       // hresetn in clk_smp
    output wire       hclk_hresetn,      // hresetn for the hclk logic
    output wire       hclk_rst_n,        // rst_n in hclk
    output reg        core_rst_n,
    output reg  [7:0] lane_div_start,
    output reg  [7:0] lane_rst_n
);

    // CLOCK ROOTS
    clock_mux u_smp_mux (
        .clk0    (clk_smp),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (smp_clock)
    );

    clock_mux u_hclk_mux (
        .clk0    (hclk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (hclk_clock)
    );

    // RESET SYNCHRONIZERS
    reset_sync u_smp_reset (
        .clk       (smp_clock),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (smp_rst_n)
    );

    reset_sync u_smp_hreset (
        .clk       (smp_clock),
        .arst_n    (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (smp_hresetn)
    );

    // The bus master releases hresetn on an hclk edge, as AHB-Lite requires, so the slave takes the pin as its
    // synchronous reset. A synchronizer here would hold the slave in reset over the first transfer after release.
    assign hclk_hresetn = hresetn;

    reset_sync u_hclk_reset (
        .clk       (hclk_clock),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hclk_rst_n)
    );

    // START SEQUENCER
    reg [2:0] restart_count;
    reg       start_pending;
    reg       start_pulse;
    reg [4:0] release_count;

    wire hold = restart_count != 3'd0;

    always @(posedge smp_clock) begin
        if (!smp_rst_n) begin
            restart_count <= 3'd0;
            start_pending <= 1'b1;
            start_pulse <= 1'b0;
            release_count <= 5'd0;
            core_rst_n <= 1'b0;
        end else if (restart_request) begin
            restart_count <= 3'd4;
            start_pending <= 1'b1;
            start_pulse <= 1'b0;
            release_count <= 5'd0;
            core_rst_n <= 1'b0;
        end else begin
            if (hold)
                restart_count <= restart_count - 3'd1;

            start_pulse <= start_pending && !hold;
            if (!hold)
                start_pending <= 1'b0;

            // core reset ends 20 edges after the start, where every count is 0 again
            if (start_pulse)
                release_count <= 5'd1;
            else if (release_count == 5'd19)
                release_count <= 5'd0;
            else if (release_count != 5'd0)
                release_count <= release_count + 5'd1;

            if (release_count == 5'd19)
                core_rst_n <= 1'b1;
        end
    end

    // START AND RESET TO THE LANES
    // The first stage is shared and the second is kept per lane, so that it can be placed at the lane.
    reg [2:0] start_delay;
    reg       lane_reset_stage;

    always @(posedge smp_clock) begin
        start_delay <= {start_delay[1:0], start_pulse};
        lane_div_start <= {8{start_delay[0]}};
        lane_reset_stage <= core_rst_n;
        lane_rst_n <= {8{lane_reset_stage}};
    end

    // DIVIDER
    // The start passes one flop more than the lanes' port stages, standing for the lane's own div_start register.
    reg det_clock_q;

    always @(posedge smp_clock) begin
        if (!scan_mode) begin
            if (start_delay[2])
                div_phase <= 2'd0;
            else
                div_phase <= div_phase + 2'd1;
            det_clock_q <= start_delay[2] | div_phase[0];
        end
    end

    clock_mux u_det_mux (
        .clk0    (det_clock_q),
        .clk1    (smp_clock),
        .sel     (scan_mode),
        .clk_out (clk_det)
    );

endmodule
