// Timing-recovery lane: one subcarrier's interpolators and the loop that steers them.
module tr_lane #(
    parameter EB_DEPTH = 12
) (
    input  wire [127:0] smp_in_data,
    input  wire         smp_in_valid,
    input  wire [45:0]  bin_data,
    input  wire         bin_valid,
    input  wire [63:0]  ctx_data,
    input  wire         ctx_valid,
    input  wire [2:0]   ctx_index,
    input  wire         burst_start,
    input  wire         burst_end,
    input  wire         div_start,
    input  wire         rst_n,
    input  wire         clk_smp,
    input  wire         scan_mode,
    input  wire         scan_en,              // opens the clock gates; the flops read it once the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,
    output wire [63:0]  state_data,
    output wire         state_valid,
    output wire [1:0]   div_phase,
    output wire [3:0]   status,
    output wire         smp_out_valid,
    output wire [127:0] smp_out_data
);

    // CLOCKS AND RESET
    wire clk_det;
    wire clk_loop;
    wire det_quiet;
    wire loop_quiet;
    wire loop_next;
    wire lane_rst_n;
    wire det_rst_n;
    wire loop_rst_n;

    lane_clocks u_clocks (
        .clk_smp    (clk_smp),
        .div_start  (div_start),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .clk_det    (clk_det),
        .clk_loop   (clk_loop),
        .div_phase  (div_phase),
        .det_quiet  (det_quiet),
        .loop_quiet (loop_quiet),
        .loop_next  (loop_next),
        .lane_rst_n (lane_rst_n),
        .det_rst_n  (det_rst_n),
        .loop_rst_n (loop_rst_n)
    );

    // CONTEXT
    wire [239:0] coefficients;
    wire [44:0]  restore_state;
    wire [9:0]   start_phase;
    wire         burst_start_q;
    wire         burst_start_d;
    wire         det_flush;
    wire         loop_flush;
    wire [20:0]  loop_phase;
    wire [23:0]  loop_freq;
    wire         block_dropped;
    wire         status_active;
    wire         status_dropped;

    lane_context u_context (
        .clk_smp        (clk_smp),
        .rst_n          (rst_n),
        .lane_rst_n     (lane_rst_n),
        .div_phase      (div_phase),
        .det_quiet      (det_quiet),
        .loop_quiet     (loop_quiet),
        .ctx_data       (ctx_data),
        .ctx_valid      (ctx_valid),
        .ctx_index      (ctx_index),
        .burst_start    (burst_start),
        .burst_end      (burst_end),
        .loop_phase     (loop_phase),
        .loop_freq      (loop_freq),
        .block_dropped  (block_dropped),
        .coefficients   (coefficients),
        .restore_state  (restore_state),
        .start_phase    (start_phase),
        .burst_start_q  (burst_start_q),
        .burst_start_d  (burst_start_d),
        .det_flush      (det_flush),
        .loop_flush     (loop_flush),
        .state_data     (state_data),
        .state_valid    (state_valid),
        .status_active  (status_active),
        .status_dropped (status_dropped)
    );

    // DETECTOR
    wire [27:0] rotated;
    wire        rotated_valid;
    wire        rotated_second;
    wire [3:0]  rotated_index;
    wire        rotated_last;
    wire [11:0] estimate;
    wire        estimate_valid;

    bin_rotator u_rotator (
        .clk_det        (clk_det),
        .det_rst_n      (det_rst_n),
        .flush          (det_flush),
        .bin_data       (bin_data),
        .bin_valid      (bin_valid),
        .coefficients   (coefficients),
        .rotated        (rotated),
        .rotated_valid  (rotated_valid),
        .rotated_second (rotated_second),
        .rotated_index  (rotated_index),
        .rotated_last   (rotated_last)
    );

    godard_detector u_detector (
        .clk_det        (clk_det),
        .det_rst_n      (det_rst_n),
        .flush          (det_flush),
        .loop_next      (loop_next),
        .rotated        (rotated),
        .rotated_valid  (rotated_valid),
        .rotated_second (rotated_second),
        .rotated_index  (rotated_index),
        .rotated_last   (rotated_last),
        .estimate       (estimate),
        .estimate_valid (estimate_valid),
        .block_dropped  (block_dropped)
    );

    // LOOP
    wire       nco_valid;
    wire [7:0] nco_mu;
    wire [1:0] nco_slip;
    wire       nco_load;
    wire [1:0] nco_offset;

    loop_filter u_loop (
        .clk_loop       (clk_loop),
        .clk_smp        (clk_smp),
        .lane_rst_n     (lane_rst_n),
        .loop_rst_n     (loop_rst_n),
        .div_phase      (div_phase),
        .estimate       (estimate),
        .estimate_valid (estimate_valid),
        .flush          (loop_flush),
        .restore_state  (restore_state),
        .burst_start_q  (burst_start_q),
        .burst_start_d  (burst_start_d),
        .start_phase    (start_phase),
        .phase          (loop_phase),
        .freq           (loop_freq),
        .nco_valid      (nco_valid),
        .nco_mu         (nco_mu),
        .nco_slip       (nco_slip),
        .nco_load       (nco_load),
        .nco_offset     (nco_offset)
    );

    // SAMPLE PATH
    wire [127:0] read_word;
    wire [127:0] read_head;
    wire         read_ready;
    wire         read_pair_ready;
    wire         read_take;
    wire         read_pair;
    wire         status_overflow;
    wire         status_draining;
    wire [223:0] tap_row;
    wire [7:0]   tap_mu;
    wire         tap_valid;

    sample_buffer #(
        .EB_DEPTH (EB_DEPTH)
    ) u_buffer (
        .clk             (clk_smp),
        .rst_n           (rst_n),
        .lane_rst_n      (lane_rst_n),
        .scan_en         (scan_en),
        .smp_in_data     (smp_in_data),
        .smp_in_valid    (smp_in_valid),
        .burst_end       (burst_end),
        .read_take       (read_take),
        .read_pair       (read_pair),
        .read_word       (read_word),
        .read_head       (read_head),
        .read_ready      (read_ready),
        .read_pair_ready (read_pair_ready),
        .status_overflow (status_overflow),
        .status_draining (status_draining)
    );

    sample_window u_window (
        .clk             (clk_smp),
        .rst_n           (lane_rst_n),
        .read_word       (read_word),
        .read_head       (read_head),
        .read_ready      (read_ready),
        .read_pair_ready (read_pair_ready),
        .read_take       (read_take),
        .read_pair       (read_pair),
        .nco_valid       (nco_valid),
        .nco_mu          (nco_mu),
        .nco_slip        (nco_slip),
        .nco_load        (nco_load),
        .nco_offset      (nco_offset),
        .tap_row         (tap_row),
        .tap_mu          (tap_mu),
        .tap_valid       (tap_valid)
    );

    farrow_bank u_farrow (
        .clk           (clk_smp),
        .rst_n         (lane_rst_n),
        .tap_row       (tap_row),
        .tap_mu        (tap_mu),
        .tap_valid     (tap_valid),
        .smp_out_data  (smp_out_data),
        .smp_out_valid (smp_out_valid)
    );

    // STATUS AND SCAN
    assign status = {status_dropped, status_draining, status_overflow, status_active};

    // Driven low until the chains are stitched.
    assign scan_out = 8'd0;

endmodule
