// Burst scheduler with the block timebase, context reads and loop-state write-back.
module burst_scheduler (
    input  wire          clk_smp,
    input  wire          core_rst_n,
    input  wire          scan_mode,
    input  wire [23:0]   bmap_data,
    input  wire          bmap_valid,
    output reg           bmap_ready,
    input  wire          beat0,
    input  wire          aligned,
    input  wire [5:0]    block_offset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]    fft_delay,        // bin_reorder labels the bins, the scheduler needs no delay
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0]  state_data,       // bits 63:45 of each lane's word are zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]    state_valid,
    input  wire          commit_valid,
    input  wire [7:0]    commit_onu,
    input  wire          commit_kind,
    input  wire          commit_read,
    input  wire [255:0]  commit_coef,
    input  wire [63:0]   commit_state,
    output reg  [11:0]   block_count,
    output wire [7:0]    lane_active,
    output wire [95:0]   lane_start_block,
    output wire [511:0]  ctx_data,
    output wire [7:0]    ctx_valid,
    output wire [23:0]   ctx_index,
    output wire [7:0]    burst_start,
    output wire [7:0]    burst_end,
    output reg           commit_done,
    output reg  [255:0]  readback_coef,
    output reg  [63:0]   readback_state
);

    localparam [5:0] LAST_CYCLE = 6'd63;
    localparam [5:0] REQUEST_CYCLE = 6'd16;
    localparam [2:0] READ_SPACING = 3'd4;    // a read every five cycles, one per context word
    localparam [2:0] LAST_BEAT = 3'd4;

    integer i;

    reg rst_n_q;

    always @(posedge clk_smp) begin
        rst_n_q <= core_rst_n;
    end

    // LANE SIGNALS
    wire [31:0]  queue_fill;
    wire [7:0]   requests;
    wire [63:0]  head_onu;
    wire [7:0]   wb_pending;
    wire [63:0]  wb_onu;

    // BURST MAP PORT
    // bmap_ready leaves room for the entry in the port register and for one
    // more taken while the ready is still high, so the queues never overflow.
    reg [20:0] map_entry;      // {kind, onu, block}
    reg [7:0]  map_push;       // the entry taken in the last cycle, by lane
    reg [7:0]  room;
    wire       map_take = bmap_valid && bmap_ready;    // an entry accepted in this cycle, for any lane

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            room[i] = !(queue_fill[4*i+3] || (queue_fill[4*i+2] && (map_push[i] || map_take))
                        || (queue_fill[4*i+1] && map_push[i] && map_take));
    end

    always @(posedge clk_smp) begin
        map_entry <= {bmap_data[23], bmap_data[19:0]};
        map_push <= (8'd1 << bmap_data[22:20]) & {8{rst_n_q && bmap_valid && bmap_ready}};
        bmap_ready <= core_rst_n && (&room);
    end

    // BLOCK TIMEBASE
    // block_cycle is 0 in the cycle in which block block_count starts at the
    // sample pins. Beat 0 was at the bin pins three cycles before the reload
    // takes effect.
    reg [5:0]  block_cycle;
    reg [11:0] next_block;
    reg        before_first;   // block 0 has not started yet
    reg        last_cycle;     // block_cycle is LAST_CYCLE
    reg        request_cycle;  // block_cycle is REQUEST_CYCLE

    wire boundary = aligned && last_cycle;
    wire request_window = aligned && !before_first && request_cycle;

    reg [5:0] cycle_next;

    always @(*) begin
        if (beat0)
            cycle_next = 6'd3 - block_offset;
        else if (aligned)
            cycle_next = block_cycle + 6'd1;
        else
            cycle_next = block_cycle;
    end

    always @(posedge clk_smp) begin
        if (!rst_n_q) begin
            block_cycle <= 6'd0;
            last_cycle <= 1'b0;
            request_cycle <= 1'b0;
            block_count <= 12'd0;
            next_block <= 12'd0;
            before_first <= 1'b1;
        end else begin
            block_cycle <= cycle_next;
            last_cycle <= (cycle_next == LAST_CYCLE);
            request_cycle <= (cycle_next == REQUEST_CYCLE);
            if (boundary) begin
                block_count <= next_block;
                next_block <= next_block + 12'd1;
                before_first <= 1'b0;
            end else if (beat0 && before_first && (block_offset < 6'd4)) begin
                // block 0 began before its beat 0 could be seen
                next_block <= 12'd1;
                before_first <= 1'b0;
            end
        end
    end

    // SRAM ARBITRATION
    // Context reads first, then write-backs, then AHB commits, lowest lane first.
    reg [2:0] read_wait;
    reg       commit_taken;

    wire       read_grant = (read_wait == 3'd0) && (|requests);
    wire [7:0] read_select = requests & ~(requests - 8'd1);
    wire       wb_grant = !read_grant && (|wb_pending);
    wire [7:0] wb_select = wb_pending & ~(wb_pending - 8'd1);
    wire       commit_grant = !read_grant && !(|wb_pending) && commit_valid && !commit_taken;
    wire       state_commit = commit_grant && commit_kind && !commit_read;

    reg [7:0] read_onu;

    always @(*) begin
        read_onu = 8'd0;
        for (i = 0; i < 8; i = i + 1)
            read_onu = read_onu | (head_onu[8*i +: 8] & {8{read_select[i]}});
    end

    always @(posedge clk_smp) begin
        if (!rst_n_q) begin
            read_wait <= 3'd0;
            commit_taken <= 1'b0;
        end else begin
            if (read_grant)
                read_wait <= READ_SPACING;
            else if (read_wait != 3'd0)
                read_wait <= read_wait - 3'd1;
            if (commit_grant)
                commit_taken <= 1'b1;
            else if (!commit_valid)
                commit_taken <= 1'b0;
        end
    end

    // SRAM PORT REGISTERS
    // Write-backs and commits register only their grant. Their address and
    // data are chosen after it, from sources that hold still through the next
    // cycle: wb_onu and the lane's state_data until the lane's next burst_end,
    // and the commit fields until commit_done.
    reg        op_context;
    reg        op_commit;
    reg        op_commit_read;
    reg [7:0]  op_read_lane;
    reg [7:0]  op_read_onu;
    reg [7:0]  op_wb_lane;
    reg        coef_ce;
    reg        coef_we;
    reg        state_ce;
    reg        state_we;

    always @(posedge clk_smp) begin
        if (!rst_n_q) begin
            op_context <= 1'b0;
            op_commit <= 1'b0;
            op_read_lane <= 8'd0;
            op_wb_lane <= 8'd0;
            coef_ce <= 1'b0;
            state_ce <= 1'b0;
        end else begin
            op_context <= read_grant;
            op_commit <= commit_grant;
            op_read_lane <= read_select & {8{read_grant}};
            op_wb_lane <= wb_select & {8{wb_grant}};
            coef_ce <= read_grant || (commit_grant && (commit_read || !commit_kind));
            state_ce <= read_grant || wb_grant || (commit_grant && (commit_read || commit_kind));
        end
        coef_we <= commit_grant && !commit_read && !commit_kind;
        state_we <= wb_grant || state_commit;
        op_commit_read <= commit_read;
        op_read_onu <= read_onu;
    end

    // WRITE-BACK COPY
    // Each lane's returned state is copied into a register of the top, so
    // that the long way across the die to the state SRAM starts from the top's
    // clock. The copy lags state_data by one cycle. The SRAM takes a write-back
    // at the third edge after its state_valid at the earliest, and the lane
    // holds the state until its next burst_end, so every write takes the word
    // it took without the copy.
    reg [359:0] state_copy;

    always @(posedge clk_smp) begin
        for (i = 0; i < 8; i = i + 1)
            state_copy[45*i +: 45] <= state_data[64*i +: 45];
    end

    reg [7:0]  ram_addr;
    reg [63:0] state_wdata;

    always @(*) begin
        ram_addr = (commit_onu & {8{op_commit}}) | (op_read_onu & {8{op_context}});
        state_wdata = commit_state & {64{op_commit}};
        for (i = 0; i < 8; i = i + 1) begin
            ram_addr = ram_addr | (wb_onu[8*i +: 8] & {8{op_wb_lane[i]}});
            state_wdata = state_wdata | ({19'd0, state_copy[45*i +: 45]} & {64{op_wb_lane[i]}});
        end
    end

    wire [127:0] coef_rdata0;
    wire [127:0] coef_rdata1;
    wire [63:0]  state_rdata;

    // commit_coef is held by the AHB side until commit_done
    sram_256x128 u_coef_ram0 (
        .clk       (clk_smp),
        .ce        (coef_ce),
        .we        (coef_we),
        .scan_mode (scan_mode),
        .addr      (ram_addr),
        .wdata     (commit_coef[127:0]),
        .rdata     (coef_rdata0)
    );

    sram_256x128 u_coef_ram1 (
        .clk       (clk_smp),
        .ce        (coef_ce),
        .we        (coef_we),
        .scan_mode (scan_mode),
        .addr      (ram_addr),
        .wdata     (commit_coef[255:128]),
        .rdata     (coef_rdata1)
    );

    sram_256x64 u_state_ram (
        .clk       (clk_smp),
        .ce        (state_ce),
        .we        (state_we),
        .scan_mode (scan_mode),
        .addr      (ram_addr),
        .wdata     (state_wdata),
        .rdata     (state_rdata)
    );

    // DATA STAGE
    reg       data_context;
    reg       data_commit;
    reg       data_commit_read;
    reg [7:0] data_lane;

    always @(posedge clk_smp) begin
        if (!rst_n_q) begin
            data_context <= 1'b0;
            data_commit <= 1'b0;
        end else begin
            data_context <= op_context;
            data_commit <= op_commit;
        end
        data_commit_read <= op_commit_read;
        data_lane <= op_read_lane;
    end

    // CAPTURE
    // The loop state comes from the SRAM alone. Write-backs of the ends at a block boundary are written by
    // block cycle 14, and the first context read is granted at 17, so a read never finds one of its ONU pending.
    reg [319:0] ctx_word;      // coefficient word in beats 0 to 3, loop state in beat 4

    always @(posedge clk_smp) begin
        if (data_context)
            ctx_word <= {state_rdata, coef_rdata1, coef_rdata0};
        if (data_commit && data_commit_read) begin
            readback_coef <= {coef_rdata1, coef_rdata0};
            readback_state <= state_rdata;
        end
        if (!rst_n_q)
            commit_done <= 1'b0;
        else
            commit_done <= data_commit;
    end

    // CONTEXT BEATS
    reg       beat_run;
    reg [2:0] beat_count;
    reg [7:0] beat_lane;

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            beat_run <= 1'b0;
        else if (data_context)
            beat_run <= 1'b1;
        else if (beat_count == LAST_BEAT)
            beat_run <= 1'b0;
        if (data_context) begin
            beat_count <= 3'd0;
            beat_lane <= data_lane;
        end else if (beat_run && (beat_count != LAST_BEAT)) begin
            beat_count <= beat_count + 3'd1;
        end
    end

    // The beat register feeds the context registers above every lane.
    reg        beat_valid;
    reg [7:0]  beat_select;
    reg [2:0]  beat_index;
    reg [63:0] beat_data;

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            beat_valid <= 1'b0;
        else
            beat_valid <= beat_run;
        beat_select <= beat_lane;
        beat_index <= beat_count;
        beat_data <= beat_count[2] ? ctx_word[319:256] : ctx_word[64*beat_count[1:0] +: 64];
    end

    // LANES
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lane
            burst_lane u_control (
                .clk_smp        (clk_smp),
                .rst_n          (rst_n_q),
                .push           (map_push[k]),
                .push_entry     (map_entry),
                .boundary       (boundary),
                .request_window (request_window),
                .next_block     (next_block),
                .block_count    (block_count),
                .grant          (read_grant && read_select[k]),
                .cancel         (state_commit),
                .cancel_onu     (commit_onu),
                .wb_grant       (wb_grant && wb_select[k]),
                .state_valid    (state_valid[k]),
                .beat_valid     (beat_valid && beat_select[k]),
                .beat_index     (beat_index),
                .beat_data      (beat_data),
                .fill           (queue_fill[4*k +: 4]),
                .requested      (requests[k]),
                .head_onu       (head_onu[8*k +: 8]),
                .wb_pending     (wb_pending[k]),
                .wb_onu         (wb_onu[8*k +: 8]),
                .active         (lane_active[k]),
                .start_block    (lane_start_block[12*k +: 12]),
                .burst_start    (burst_start[k]),
                .burst_end      (burst_end[k]),
                .ctx_data       (ctx_data[64*k +: 64]),
                .ctx_valid      (ctx_valid[k]),
                .ctx_index      (ctx_index[3*k +: 3])
            );
        end
    endgenerate

endmodule
