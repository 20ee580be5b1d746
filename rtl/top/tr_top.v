// Dykhtau-TR top: eight timing-recovery lanes with the shared bin, context and register logic.
module tr_top (
    input  wire [1023:0] smp_in_data,
    input  wire          smp_in_valid,
    input  wire [87:0]   bin_in_data,
    input  wire          bin_in_valid,
    output wire [1023:0] smp_out_data,
    output wire [7:0]    smp_out_valid,
    input  wire [23:0]   bmap_data,
    input  wire          bmap_valid,
    output wire          bmap_ready,
    input  wire          ahb_hsel,
    // The slave decodes a 4 KiB window, takes every beat as a single transfer and ignores protection.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [2:0]    ahb_hburst,
    input  wire [3:0]    ahb_hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    input  wire          clk_smp,
    input  wire          hclk,
    input  wire          scan_clk,
    input  wire          rst_n,
    // hresetn clears the clk_smp end of the handshake through a synchronizer and is the slave's own synchronous
    // reset, because the bus master releases it on an hclk edge.
    // verilator lint_off SYNCASYNCNET
    input  wire          hresetn,
    // verilator lint_on SYNCASYNCNET
    input  wire          scan_mode,
    input  wire          scan_en,
    input  wire [7:0]    scan_in,
    output wire [7:0]    scan_out
);

    // CLOCKS AND RESETS
    wire       smp_clock;
    wire       hclk_clock;
    wire       clk_det;
    wire [1:0] top_div_phase;
    wire       smp_rst_n;
    wire       smp_hresetn;
    wire       hclk_hresetn;
    wire       hclk_rst_n;
    wire       core_rst_n;
    wire [7:0] lane_div_start;
    wire [7:0] lane_rst_n;
    wire       restart_request;

    top_clocks u_clocks (
        .clk_smp         (clk_smp),
        .hclk            (hclk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .restart_request (restart_request),
        .smp_clock       (smp_clock),
        .hclk_clock      (hclk_clock),
        .clk_det         (clk_det),
        .div_phase       (top_div_phase),
        .smp_rst_n       (smp_rst_n),
        .smp_hresetn     (smp_hresetn),
        .hclk_hresetn    (hclk_hresetn),
        .hclk_rst_n      (hclk_rst_n),
        .core_rst_n      (core_rst_n),
        .lane_div_start  (lane_div_start),
        .lane_rst_n      (lane_rst_n)
    );

    // SAMPLES
    wire [1023:0] lane_smp_in_data;
    wire          lane_smp_in_valid;
    wire [1023:0] lane_smp_out_data;
    wire [7:0]    lane_smp_out_valid;

    sample_path u_samples (
        .clk_smp            (smp_clock),
        .core_rst_n         (core_rst_n),
        .smp_in_data        (smp_in_data),
        .smp_in_valid       (smp_in_valid),
        .lane_smp_out_data  (lane_smp_out_data),
        .lane_smp_out_valid (lane_smp_out_valid),
        .lane_smp_in_data   (lane_smp_in_data),
        .lane_smp_in_valid  (lane_smp_in_valid),
        .smp_out_data       (smp_out_data),
        .smp_out_valid      (smp_out_valid)
    );

    // BINS
    wire [11:0]  block_count;
    wire [7:0]   lane_active;
    wire [95:0]  lane_start_block;
    wire [3:0]   fft_delay;
    wire         beat0;
    wire         aligned;
    wire [367:0] bin_data;
    wire [7:0]   bin_valid;

    bin_reorder u_bins (
        .clk_smp          (smp_clock),
        .clk_det          (clk_det),
        .core_rst_n       (core_rst_n),
        .scan_mode        (scan_mode),
        .bin_in_data      (bin_in_data),
        .bin_in_valid     (bin_in_valid),
        .block_count      (block_count),
        .lane_active      (lane_active),
        .lane_start_block (lane_start_block),
        .fft_delay        (fft_delay),
        .beat0            (beat0),
        .aligned          (aligned),
        .bin_data         (bin_data),
        .bin_valid        (bin_valid)
    );

    // BURSTS AND CONTEXTS
    wire [5:0]   block_offset;
    wire [511:0] state_data;
    wire [7:0]   state_valid;
    wire         commit_valid;
    wire [7:0]   commit_onu;
    wire         commit_kind;
    wire         commit_read;
    wire [255:0] commit_coef;
    wire [63:0]  commit_state;
    wire [511:0] ctx_data;
    wire [7:0]   ctx_valid;
    wire [23:0]  ctx_index;
    wire [7:0]   burst_start;
    wire [7:0]   burst_end;
    wire         commit_done;
    wire [255:0] readback_coef;
    wire [63:0]  readback_state;

    burst_scheduler u_scheduler (
        .clk_smp          (smp_clock),
        .core_rst_n       (core_rst_n),
        .scan_mode        (scan_mode),
        .bmap_data        (bmap_data),
        .bmap_valid       (bmap_valid),
        .beat0            (beat0),
        .aligned          (aligned),
        .block_offset     (block_offset),
        .fft_delay        (fft_delay),
        .state_data       (state_data),
        .state_valid      (state_valid),
        .commit_valid     (commit_valid),
        .commit_onu       (commit_onu),
        .commit_kind      (commit_kind),
        .commit_read      (commit_read),
        .commit_coef      (commit_coef),
        .commit_state     (commit_state),
        .bmap_ready       (bmap_ready),
        .block_count      (block_count),
        .lane_active      (lane_active),
        .lane_start_block (lane_start_block),
        .ctx_data         (ctx_data),
        .ctx_valid        (ctx_valid),
        .ctx_index        (ctx_index),
        .burst_start      (burst_start),
        .burst_end        (burst_end),
        .commit_done      (commit_done),
        .readback_coef    (readback_coef),
        .readback_state   (readback_state)
    );

    // REGISTERS
    wire [31:0] lane_status;
    wire [15:0] lane_div_phase;

    ahb_regs u_ahb (
        .hclk            (hclk_clock),
        .clk_smp         (smp_clock),
        .hclk_hresetn    (hclk_hresetn),
        .hclk_rst_n      (hclk_rst_n),
        .smp_rst_n       (smp_rst_n),
        .smp_hresetn     (smp_hresetn),
        .core_rst_n      (core_rst_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr[11:2]),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .block_count     (block_count),
        .aligned         (aligned),
        .lane_status     (lane_status),
        .lane_div_phase  (lane_div_phase),
        .top_div_phase   (top_div_phase),
        .restart_request (restart_request),
        .block_offset    (block_offset),
        .fft_delay       (fft_delay),
        .commit_valid    (commit_valid),
        .commit_onu      (commit_onu),
        .commit_kind     (commit_kind),
        .commit_read     (commit_read),
        .commit_coef     (commit_coef),
        .commit_state    (commit_state),
        .commit_done     (commit_done),
        .readback_coef   (readback_coef),
        .readback_state  (readback_state)
    );

    // LANES
    // Chain c runs from scan_in[c] through u_lane0 to u_lane7. Scan insertion puts the top's own segment in front.
    wire [63:0] lane_scan_out;

    assign scan_out = lane_scan_out[63:56];

    tr_lane u_lane0 (
        .smp_in_data   (lane_smp_in_data[127:0]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[45:0]),
        .bin_valid     (bin_valid[0]),
        .ctx_data      (ctx_data[63:0]),
        .ctx_valid     (ctx_valid[0]),
        .ctx_index     (ctx_index[2:0]),
        .burst_start   (burst_start[0]),
        .burst_end     (burst_end[0]),
        .div_start     (lane_div_start[0]),
        .rst_n         (lane_rst_n[0]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (lane_scan_out[7:0]),
        .state_data    (state_data[63:0]),
        .state_valid   (state_valid[0]),
        .div_phase     (lane_div_phase[1:0]),
        .status        (lane_status[3:0]),
        .smp_out_valid (lane_smp_out_valid[0]),
        .smp_out_data  (lane_smp_out_data[127:0])
    );

    tr_lane u_lane1 (
        .smp_in_data   (lane_smp_in_data[255:128]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[91:46]),
        .bin_valid     (bin_valid[1]),
        .ctx_data      (ctx_data[127:64]),
        .ctx_valid     (ctx_valid[1]),
        .ctx_index     (ctx_index[5:3]),
        .burst_start   (burst_start[1]),
        .burst_end     (burst_end[1]),
        .div_start     (lane_div_start[1]),
        .rst_n         (lane_rst_n[1]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[7:0]),
        .scan_out      (lane_scan_out[15:8]),
        .state_data    (state_data[127:64]),
        .state_valid   (state_valid[1]),
        .div_phase     (lane_div_phase[3:2]),
        .status        (lane_status[7:4]),
        .smp_out_valid (lane_smp_out_valid[1]),
        .smp_out_data  (lane_smp_out_data[255:128])
    );

    tr_lane u_lane2 (
        .smp_in_data   (lane_smp_in_data[383:256]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[137:92]),
        .bin_valid     (bin_valid[2]),
        .ctx_data      (ctx_data[191:128]),
        .ctx_valid     (ctx_valid[2]),
        .ctx_index     (ctx_index[8:6]),
        .burst_start   (burst_start[2]),
        .burst_end     (burst_end[2]),
        .div_start     (lane_div_start[2]),
        .rst_n         (lane_rst_n[2]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[15:8]),
        .scan_out      (lane_scan_out[23:16]),
        .state_data    (state_data[191:128]),
        .state_valid   (state_valid[2]),
        .div_phase     (lane_div_phase[5:4]),
        .status        (lane_status[11:8]),
        .smp_out_valid (lane_smp_out_valid[2]),
        .smp_out_data  (lane_smp_out_data[383:256])
    );

    tr_lane u_lane3 (
        .smp_in_data   (lane_smp_in_data[511:384]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[183:138]),
        .bin_valid     (bin_valid[3]),
        .ctx_data      (ctx_data[255:192]),
        .ctx_valid     (ctx_valid[3]),
        .ctx_index     (ctx_index[11:9]),
        .burst_start   (burst_start[3]),
        .burst_end     (burst_end[3]),
        .div_start     (lane_div_start[3]),
        .rst_n         (lane_rst_n[3]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[23:16]),
        .scan_out      (lane_scan_out[31:24]),
        .state_data    (state_data[255:192]),
        .state_valid   (state_valid[3]),
        .div_phase     (lane_div_phase[7:6]),
        .status        (lane_status[15:12]),
        .smp_out_valid (lane_smp_out_valid[3]),
        .smp_out_data  (lane_smp_out_data[511:384])
    );

    tr_lane u_lane4 (
        .smp_in_data   (lane_smp_in_data[639:512]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[229:184]),
        .bin_valid     (bin_valid[4]),
        .ctx_data      (ctx_data[319:256]),
        .ctx_valid     (ctx_valid[4]),
        .ctx_index     (ctx_index[14:12]),
        .burst_start   (burst_start[4]),
        .burst_end     (burst_end[4]),
        .div_start     (lane_div_start[4]),
        .rst_n         (lane_rst_n[4]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[31:24]),
        .scan_out      (lane_scan_out[39:32]),
        .state_data    (state_data[319:256]),
        .state_valid   (state_valid[4]),
        .div_phase     (lane_div_phase[9:8]),
        .status        (lane_status[19:16]),
        .smp_out_valid (lane_smp_out_valid[4]),
        .smp_out_data  (lane_smp_out_data[639:512])
    );

    tr_lane u_lane5 (
        .smp_in_data   (lane_smp_in_data[767:640]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[275:230]),
        .bin_valid     (bin_valid[5]),
        .ctx_data      (ctx_data[383:320]),
        .ctx_valid     (ctx_valid[5]),
        .ctx_index     (ctx_index[17:15]),
        .burst_start   (burst_start[5]),
        .burst_end     (burst_end[5]),
        .div_start     (lane_div_start[5]),
        .rst_n         (lane_rst_n[5]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[39:32]),
        .scan_out      (lane_scan_out[47:40]),
        .state_data    (state_data[383:320]),
        .state_valid   (state_valid[5]),
        .div_phase     (lane_div_phase[11:10]),
        .status        (lane_status[23:20]),
        .smp_out_valid (lane_smp_out_valid[5]),
        .smp_out_data  (lane_smp_out_data[767:640])
    );

    tr_lane u_lane6 (
        .smp_in_data   (lane_smp_in_data[895:768]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[321:276]),
        .bin_valid     (bin_valid[6]),
        .ctx_data      (ctx_data[447:384]),
        .ctx_valid     (ctx_valid[6]),
        .ctx_index     (ctx_index[20:18]),
        .burst_start   (burst_start[6]),
        .burst_end     (burst_end[6]),
        .div_start     (lane_div_start[6]),
        .rst_n         (lane_rst_n[6]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[47:40]),
        .scan_out      (lane_scan_out[55:48]),
        .state_data    (state_data[447:384]),
        .state_valid   (state_valid[6]),
        .div_phase     (lane_div_phase[13:12]),
        .status        (lane_status[27:24]),
        .smp_out_valid (lane_smp_out_valid[6]),
        .smp_out_data  (lane_smp_out_data[895:768])
    );

    tr_lane u_lane7 (
        .smp_in_data   (lane_smp_in_data[1023:896]),
        .smp_in_valid  (lane_smp_in_valid),
        .bin_data      (bin_data[367:322]),
        .bin_valid     (bin_valid[7]),
        .ctx_data      (ctx_data[511:448]),
        .ctx_valid     (ctx_valid[7]),
        .ctx_index     (ctx_index[23:21]),
        .burst_start   (burst_start[7]),
        .burst_end     (burst_end[7]),
        .div_start     (lane_div_start[7]),
        .rst_n         (lane_rst_n[7]),
        .clk_smp       (smp_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (lane_scan_out[55:48]),
        .scan_out      (lane_scan_out[63:56]),
        .state_data    (state_data[511:448]),
        .state_valid   (state_valid[7]),
        .div_phase     (lane_div_phase[15:14]),
        .status        (lane_status[31:28]),
        .smp_out_valid (lane_smp_out_valid[7]),
        .smp_out_data  (lane_smp_out_data[1023:896])
    );

endmodule
