`timescale 1ns/1ps
module four_state_top_tb;

    localparam CHECK_LIMIT = 10;

    // CLOCKS
    reg clk_smp = 1'b0;
    reg hclk = 1'b0;
    reg scan_clk = 1'b0;

    always #0.5 clk_smp = ~clk_smp;

    // hclk edges stay clear of clk_smp edges
    initial begin
        #0.3;
        forever #2.5 hclk = ~hclk;
    end

    // PORTS
    reg           rst_n = 1'b0;
    reg           hresetn = 1'b0;
    reg  [1023:0] smp_in_data = 1024'd0;
    reg           smp_in_valid = 1'b0;
    reg  [87:0]   bin_in_data = 88'd0;
    reg           bin_in_valid = 1'b0;
    wire [1023:0] smp_out_data;
    wire [7:0]    smp_out_valid;
    reg  [23:0]   bmap_data = 24'd0;
    reg           bmap_valid = 1'b0;
    wire          bmap_ready;
    reg           ahb_hsel = 1'b0;
    reg  [31:0]   ahb_haddr = 32'd0;
    reg  [1:0]    ahb_htrans = 2'd0;
    reg           ahb_hwrite = 1'b0;
    reg  [31:0]   ahb_hwdata = 32'd0;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [7:0]    scan_out;

    tr_top dut (
        .smp_in_data   (smp_in_data),
        .smp_in_valid  (smp_in_valid),
        .bin_in_data   (bin_in_data),
        .bin_in_valid  (bin_in_valid),
        .smp_out_data  (smp_out_data),
        .smp_out_valid (smp_out_valid),
        .bmap_data     (bmap_data),
        .bmap_valid    (bmap_valid),
        .bmap_ready    (bmap_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'b0011),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .clk_smp       (clk_smp),
        .hclk          (hclk),
        .scan_clk      (scan_clk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // FAILURES
`include "failures.vh"

    // TRAFFIC
    // Samples are valid in every cycle. Bins come as 48 valid beats and 16 idle cycles per block, from the
    // first cycle on, so the resets land in mid-traffic.
    integer word;

    always @(negedge clk_smp) begin
        smp_in_valid = 1'b1;
        for (word = 0; word < 32; word = word + 1)
            smp_in_data[32*word +: 32] = $random;
        bin_in_valid = (cycle % 64) < 48;
        bin_in_data = 88'd0;
        if (bin_in_valid) begin
            for (word = 0; word < 8; word = word + 1)
                bin_in_data[11*word +: 11] = $random;
        end
    end

    // UNKNOWN OUTPUTS
    // The core reset acts within two clk_smp cycles and the bus side's at the first hclk edge, so the ports are
    // judged from the fourth clk_smp and the second hclk edge of the power-on reset on. Each lane's ports are
    // judged once its own reset has been released.
    reg        watch_core = 1'b0;
    reg        watch_bus = 1'b0;
    reg  [7:0] lane_released = 8'd0;
    reg  [7:0] lane_reset_seen = 8'd0;
    reg  [7:0] valid_seen = 8'd0;
    integer    lane;

    always @(negedge clk_smp) begin
        if (watch_core && ^{bmap_ready, smp_out_valid} === 1'bx)
            fail("bmap_ready or smp_out_valid unknown");
        if (watch_core)
            valid_seen = valid_seen | smp_out_valid;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (dut.lane_rst_n[lane] === 1'b0)
                lane_reset_seen[lane] = 1'b1;
            if (dut.lane_rst_n[lane] === 1'b1 && lane_reset_seen[lane])
                lane_released[lane] = 1'b1;
            if (lane_released[lane]) begin
                if (^{dut.lane_status[4*lane +: 4], dut.state_valid[lane], dut.lane_smp_out_valid[lane],
                      dut.lane_div_phase[2*lane +: 2]} === 1'bx)
                    fail("a lane control output is unknown");
                else if (dut.lane_div_phase[2*lane +: 2] !== dut.top_div_phase)
                    fail("a lane divider phase differs from the top's");
            end
        end
    end

    always @(negedge hclk) begin
        if (watch_bus && ^{ahb_hreadyout, ahb_hresp} === 1'bx)
            fail("ahb_hreadyout or ahb_hresp unknown");
    end

    // AHB-LITE MASTER
    // One transfer at a time, driven on falling hclk edges and sampled on rising ones.
    reg [31:0] read_data;
    reg        read_error;
    integer    waits;

    task ahb_transfer;
        input        write;
        input [31:0] address;
        input [31:0] data;
        begin
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            ahb_hwrite = write;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1)
                @(posedge hclk);
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = write ? data : 32'd0;
            waits = 0;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1 && waits < 50) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (waits == 50)
                fail("AHB transfer never completes");
            read_data = ahb_hrdata;
            read_error = ahb_hresp;
            @(negedge hclk);
            ahb_hwdata = 32'd0;
        end
    endtask

    task ahb_write;
        input [31:0] address;
        input [31:0] data;
        begin
            ahb_transfer(1'b1, address, data);
            if (read_error !== 1'b0)
                fail("AHB write not OKAY");
        end
    endtask

    // A core register read must be OKAY and fully known.
    task ahb_read;
        input [31:0] address;
        begin
            ahb_transfer(1'b0, address, 32'd0);
            if (read_error !== 1'b0)
                fail("AHB read not OKAY");
            if (^read_data === 1'bx)
                fail("AHB read data unknown");
        end
    endtask

    localparam CONTROL = 32'h04;
    localparam STATUS = 32'h0C;
    localparam BLOCK_COUNT = 32'h10;
    localparam LANE_STATUS = 32'h14;
    localparam ERRORS = 32'h18;
    localparam COEF_STAGE0 = 32'h20;
    localparam STATE_STAGE0 = 32'h40;
    localparam COMMIT = 32'h48;

    // Core registers answer ERROR until the core leaves reset.
    task wait_core;
        integer tries;
        begin
            tries = 0;
            read_error = 1'b1;
            while (read_error !== 1'b0 && tries < 200) begin
                tries = tries + 1;
                ahb_transfer(1'b0, STATUS, 32'd0);
            end
            if (read_error !== 1'b0)
                fail("core registers still answer ERROR");
        end
    endtask

    task check_phases;
        begin
            ahb_read(STATUS);
            if (read_data[7:0] !== 8'd0)
                fail("STATUS shows a lane divider phase apart from the top's");
            $display("cycle %0d: STATUS %h", cycle, read_data);
            ahb_read(ERRORS);
            if (read_data[7:0] !== 8'd0)
                fail("ERRORS shows a lane divider phase apart from the top's");
            ahb_read(LANE_STATUS);
            $display("cycle %0d: LANE_STATUS %h", cycle, read_data);
        end
    endtask

    // BURST MAP
    task send_entry;
        input [23:0] entry;
        integer tries;
        begin
            @(negedge clk_smp);
            bmap_valid = 1'b1;
            bmap_data = entry;
            tries = 0;
            @(posedge clk_smp);
            while (bmap_ready !== 1'b1 && tries < 500) begin
                tries = tries + 1;
                @(posedge clk_smp);
            end
            if (tries == 500)
                fail("burst-map entry never taken");
            @(negedge clk_smp);
            bmap_valid = 1'b0;
            bmap_data = 24'd0;
        end
    endtask

    // Every lane starts a burst of its own ONU three blocks ahead and ends it nine blocks ahead.
    reg [2:0] target;

    task schedule_bursts;
        reg [11:0] block;
        begin
            wait_aligned;
            ahb_read(BLOCK_COUNT);
            block = read_data[11:0];
            target = 3'd0;
            repeat (8) begin
                send_entry({1'b1, target, 5'd0, target, block + 12'd3});
                target = target + 3'd1;
            end
            repeat (8) begin
                send_entry({1'b0, target, 5'd0, target, block + 12'd9});
                target = target + 3'd1;
            end
        end
    endtask

    task wait_aligned;
        integer tries;
        begin
            tries = 0;
            read_data = 32'd0;
            while (read_data[8] !== 1'b1 && tries < 100) begin
                tries = tries + 1;
                ahb_read(STATUS);
            end
            if (read_data[8] !== 1'b1)
                fail("the block timebase never aligns");
        end
    endtask

    task run_cycles;
        input integer count;
        begin
            repeat (count) @(negedge clk_smp);
        end
    endtask

    task expect_bursts_active;
        begin
            ahb_read(LANE_STATUS);
            if ({read_data[28], read_data[24], read_data[20], read_data[16],
                 read_data[12], read_data[8], read_data[4], read_data[0]} !== 8'hFF)
                fail("a lane has no active burst");
        end
    endtask

    task expect_valid_seen;
        begin
            if (valid_seen !== 8'hFF)
                fail("a lane gave no valid output");
            valid_seen = 8'd0;
        end
    endtask

    // SEQUENCE
    // Coefficient j is {cq, ci} in bits 20j +: 20, here ci = 200 and cq = 3j - 16.
    reg [255:0] coefficients;
    reg [9:0]   imaginary;
    integer     onu;
    integer     index;

    initial begin
        // power-on reset with both resets low
        repeat (4) @(posedge clk_smp);
        watch_core = 1'b1;
        @(posedge hclk);
        @(posedge hclk);
        watch_bus = 1'b1;
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        @(negedge clk_smp);
        rst_n = 1'b1;

        wait_core;
        check_phases;

        // contexts for ONUs 0 to 7, since SRAM words are unknown until written
        coefficients = 256'd0;
        for (index = 0; index < 12; index = index + 1) begin
            imaginary = 3 * index - 16;
            coefficients[20*index +: 20] = {imaginary, 10'd200};
        end
        for (index = 0; index < 8; index = index + 1)
            ahb_write(COEF_STAGE0 + 4 * index, coefficients[32*index +: 32]);
        for (onu = 0; onu < 8; onu = onu + 1)
            ahb_write(COMMIT, onu);
        ahb_write(STATE_STAGE0, 32'h0004_0000);
        ahb_write(STATE_STAGE0 + 4, 32'h0000_0000);
        for (onu = 0; onu < 8; onu = onu + 1)
            ahb_write(COMMIT, 32'h100 | onu);

        schedule_bursts;
        run_cycles(6 * 64);
        expect_bursts_active;
        expect_valid_seen;
        check_phases;

        // restart in mid-burst
        ahb_write(CONTROL, 32'd1);
        index = 0;
        while (bmap_ready !== 1'b0 && index < 100) begin
            index = index + 1;
            @(negedge clk_smp);
        end
        if (bmap_ready !== 1'b0)
            fail("RESTART never reset the core");
        wait_core;
        check_phases;

        schedule_bursts;
        run_cycles(6 * 64);
        expect_bursts_active;
        expect_valid_seen;
        run_cycles(4 * 64);
        check_phases;

        if (lane_released !== 8'hFF)
            fail("a lane never left reset");
        if (failures == 0) begin
            $display("FOUR-STATE PASS: tr_top, %0d clk_smp cycles", cycle);
            $finish;
        end
        $display("FOUR-STATE FAIL: %0d failures", failures);
        $fatal(1);
    end

    initial begin
        #40000;
        $display("FOUR-STATE FAIL: timeout");
        $fatal(1);
    end

endmodule
