// Lane clock dividers with their scan selects, and the lane's registered resets.
module lane_clocks (
    input  wire       clk_smp,
    input  wire       div_start,
    input  wire       rst_n,
    input  wire       scan_mode,
    output wire       clk_det,
    output wire       clk_loop,
    output wire [1:0] div_phase,
    output wire       det_quiet,              // the coming clk_smp edge raises no clk_det
    output wire       loop_quiet,             // the coming clk_smp edge raises no clk_loop
    output reg        loop_next,              // the next clk_det edge raises clk_loop as well
    output reg        lane_rst_n,
    output reg        det_rst_n,
    output reg        loop_rst_n
);

    // DIVIDER
    // The divider has no reset of its own. The top pulses div_start while rst_n is low.
    reg       start_q;
    reg [1:0] count;
    reg       det_clock_q;
    reg       loop_clock_q;

    reg [1:0] count_next;

    always @(*) begin
        if (scan_mode)
            count_next = count;
        else if (start_q)
            count_next = 2'd0;
        else
            count_next = count + 2'd1;
    end

    always @(posedge clk_smp) begin
        start_q <= div_start;
        count <= count_next;
        det_clock_q <= ~count_next[0];
        loop_clock_q <= ~count_next[1];
    end

    assign div_phase = count;

    // In shift every register runs on clk_smp, so any edge may change a request.
    assign det_quiet = scan_mode | det_clock_q | count_next[0];
    assign loop_quiet = scan_mode | loop_clock_q | count_next[1];

    // SHARED EDGES
    // The detector changes what clk_loop logic reads only at clk_det edges that raise no
    // clk_loop, and this flag marks the others. It changes only where clk_det does not rise.
    always @(posedge clk_smp) begin
        if (det_quiet)
            loop_next <= ~scan_mode & count_next[1];
    end

    // RESETS
    // The divided-clock logic takes its reset from copies that change only at
    // clk_smp edges where its own clock does not rise. Zero-delay simulation, in
    // which a divided clock rises after the clk_smp registers have taken their new
    // values, then agrees with the hardware.
    always @(posedge clk_smp) begin
        lane_rst_n <= rst_n;
        if (det_quiet)
            det_rst_n <= lane_rst_n;
        if (loop_quiet)
            loop_rst_n <= lane_rst_n;
    end

    // CLOCK SELECTS
    clock_mux u_det_mux (
        .clk0    (det_clock_q),
        .clk1    (clk_smp),
        .sel     (scan_mode),
        .clk_out (clk_det)
    );

    clock_mux u_loop_mux (
        .clk0    (loop_clock_q),
        .clk1    (clk_smp),
        .sel     (scan_mode),
        .clk_out (clk_loop)
    );

endmodule
