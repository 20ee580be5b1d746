// Register file on clk_smp, reached from the AHB slave through a toggle handshake.
module core_regs (
    input  wire         clk,
    input  wire         rst_n,               // rst_n in clk_smp
    input  wire         hresetn,             // hresetn in clk_smp
    input  wire         core_rst_n,

    // handshake with the hclk side
    input  wire         request_toggle,
    input  wire [6:0]   request_select,      // one-hot core register
    input  wire         request_write,
    input  wire [11:0]  request_wdata,
    output reg          acknowledge_toggle,
    output reg  [31:0]  response_data,
    output reg          response_error,
    output reg          commit_tag,
    output reg          commit_result,

    // core status
    input  wire [11:0]  block_count,
    input  wire         aligned,
    input  wire [31:0]  lane_status,
    input  wire [15:0]  lane_div_phase,
    input  wire [1:0]   top_div_phase,

    // configuration and commands
    output reg          restart_request,
    output reg  [5:0]   block_offset,
    output reg  [3:0]   fft_delay,
    output reg          commit_valid,
    output reg  [7:0]   commit_onu,
    output reg          commit_kind,
    output reg          commit_read,
    input  wire         commit_done
);

    localparam SELECT_CONTROL     = 0;
    localparam SELECT_TIMEBASE    = 1;
    localparam SELECT_STATUS      = 2;
    localparam SELECT_BLOCK_COUNT = 3;
    localparam SELECT_LANE_STATUS = 4;
    localparam SELECT_ERRORS      = 5;
    localparam SELECT_COMMIT      = 6;

    integer k;

    // REQUEST CAPTURE
    // A request is open while the synchronized toggle differs from the last acknowledge.
    wire request_sync;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    reg        execute;
    reg [6:0]  select;
    reg        write;
    reg [11:0] wdata;

    wire request_open = request_sync != acknowledge_toggle;
    wire capture = request_open && !execute;

    always @(posedge clk) begin
        if (!hresetn)
            execute <= 1'b0;
        else
            execute <= capture;
    end

    always @(posedge clk) begin
        if (!hresetn) begin
            select <= 7'd0;
            write <= 1'b0;
        end else if (capture) begin
            select <= request_select;
            write <= request_write;
        end
    end

    always @(posedge clk) begin
        if (capture)
            wdata <= request_wdata;
    end

    // EXECUTION
    wire accept = execute && core_rst_n;
    wire write_control = accept && write && select[SELECT_CONTROL];
    wire write_timebase = accept && write && select[SELECT_TIMEBASE];
    wire write_errors = accept && write && select[SELECT_ERRORS];
    wire write_commit = accept && write && select[SELECT_COMMIT];
    wire read = accept && !write;

    reg [7:0] phase_differs;
    reg [7:0] errors;

    always @(posedge clk) begin
        if (!hresetn) begin
            acknowledge_toggle <= 1'b0;
            restart_request <= 1'b0;
        end else begin
            if (execute)
                acknowledge_toggle <= !acknowledge_toggle;
            restart_request <= write_control && wdata[0];
        end
    end

    always @(posedge clk) begin
        if (execute) begin
            response_error <= !core_rst_n;
            response_data <= ({32{read && select[SELECT_TIMEBASE]}} & {20'd0, fft_delay, 2'd0, block_offset})
                           | ({32{read && select[SELECT_STATUS]}} & {20'd0, top_div_phase, 1'b0, aligned, phase_differs})
                           | ({32{read && select[SELECT_BLOCK_COUNT]}} & {20'd0, block_count})
                           | ({32{read && select[SELECT_LANE_STATUS]}} & lane_status)
                           | ({32{read && select[SELECT_ERRORS]}} & {24'd0, errors});
        end
    end

    // TIMEBASE
    // Cleared only when both resets are asserted together, as at power-on.
    always @(posedge clk) begin
        if (!rst_n && !hresetn) begin
            block_offset <= 6'd0;
            fft_delay <= 4'd0;
        end else if (write_timebase) begin
            block_offset <= wdata[5:0];
            fft_delay <= wdata[11:8];
        end
    end

    // DIVIDER PHASE CHECK
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1)
            phase_differs[k] <= lane_div_phase[2*k +: 2] != top_div_phase;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            errors <= 8'd0;
        else if (write_errors)
            errors <= (errors & ~wdata[7:0]) | phase_differs;
        else
            errors <= errors | phase_differs;
    end

    // COMMIT
    // A commit is dropped once the core has been in reset for two cycles, so that the scheduler,
    // which may register its reset, is already held when commit_valid falls.
    reg core_rst_delay;
    reg commit_owned;

    wire abort = !core_rst_n && !core_rst_delay;
    wire finish = commit_valid && (commit_done || abort);

    always @(posedge clk) begin
        core_rst_delay <= core_rst_n;
    end

    always @(posedge clk) begin
        if (abort || finish)
            commit_valid <= 1'b0;
        else if (write_commit)
            commit_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (abort) begin
            commit_onu <= 8'd0;
            commit_kind <= 1'b0;
            commit_read <= 1'b0;
        end else if (write_commit) begin
            commit_onu <= wdata[7:0];
            commit_kind <= wdata[8];
            commit_read <= wdata[9];
        end
    end

    always @(posedge clk) begin
        if (finish)
            commit_result <= commit_done;
    end

    // A commit still running through hresetn finishes without a tag change, since the hclk side no longer waits for it.
    always @(posedge clk) begin
        if (!hresetn) begin
            commit_owned <= 1'b0;
            commit_tag <= 1'b0;
        end else if (write_commit) begin
            commit_owned <= 1'b1;
        end else if (finish) begin
            commit_owned <= 1'b0;
            if (commit_owned)
                commit_tag <= !commit_tag;
        end
    end

endmodule
