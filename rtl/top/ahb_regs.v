// AHB-Lite register block: slave on hclk, registers on clk_smp.
module ahb_regs (
    input  wire         hclk,                // hclk root
    input  wire         clk_smp,             // clk_smp root
    input  wire         hclk_hresetn,        // hresetn, released on an hclk edge
    input  wire         hclk_rst_n,          // rst_n in hclk
    input  wire         smp_rst_n,           // rst_n in clk_smp
    input  wire         smp_hresetn,         // hresetn in clk_smp
    input  wire         core_rst_n,

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:2]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    // core status
    input  wire [11:0]  block_count,
    input  wire         aligned,
    input  wire [31:0]  lane_status,
    input  wire [15:0]  lane_div_phase,
    input  wire [1:0]   top_div_phase,

    // configuration and commands
    output wire         restart_request,
    output wire [5:0]   block_offset,
    output wire [3:0]   fft_delay,
    output wire         commit_valid,
    output wire [7:0]   commit_onu,
    output wire         commit_kind,
    output wire         commit_read,
    output wire [255:0] commit_coef,
    output wire [63:0]  commit_state,
    input  wire         commit_done,
    input  wire [255:0] readback_coef,
    input  wire [63:0]  readback_state
);

    wire        request_toggle;
    wire [6:0]  request_select;
    wire        request_write;
    wire [11:0] request_wdata;
    wire        acknowledge_toggle;
    wire [31:0] response_data;
    wire        response_error;
    wire        commit_tag;
    wire        commit_result;

    ahb_slave u_slave (
        .clk                (hclk),
        .hresetn            (hclk_hresetn),
        .rst_n              (hclk_rst_n),
        .core_rst_n         (core_rst_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .request_toggle     (request_toggle),
        .request_select     (request_select),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .commit_tag         (commit_tag),
        .commit_result      (commit_result),
        .commit_valid       (commit_valid),
        .stage_coef         (commit_coef),
        .stage_state        (commit_state),
        .readback_coef      (readback_coef),
        .readback_state     (readback_state)
    );

    core_regs u_core (
        .clk                (clk_smp),
        .rst_n              (smp_rst_n),
        .hresetn            (smp_hresetn),
        .core_rst_n         (core_rst_n),
        .request_toggle     (request_toggle),
        .request_select     (request_select),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .commit_tag         (commit_tag),
        .commit_result      (commit_result),
        .block_count        (block_count),
        .aligned            (aligned),
        .lane_status        (lane_status),
        .lane_div_phase     (lane_div_phase),
        .top_div_phase      (top_div_phase),
        .restart_request    (restart_request),
        .block_offset       (block_offset),
        .fft_delay          (fft_delay),
        .commit_valid       (commit_valid),
        .commit_onu         (commit_onu),
        .commit_kind        (commit_kind),
        .commit_read        (commit_read),
        .commit_done        (commit_done)
    );

endmodule
