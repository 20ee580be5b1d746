// Burst-map queue, context state and context registers of one lane.
module burst_lane (
    input  wire        clk_smp,
    input  wire        rst_n,
    input  wire        push,
    input  wire [20:0] push_entry,     // {kind, onu, block}
    input  wire        boundary,       // the next block begins after this cycle
    input  wire        request_window,
    input  wire [11:0] next_block,
    input  wire [11:0] block_count,
    input  wire        grant,
    input  wire        cancel,         // a loop-state commit is granted in this cycle
    input  wire [7:0]  cancel_onu,
    input  wire        wb_grant,
    input  wire        state_valid,
    input  wire        beat_valid,
    input  wire [2:0]  beat_index,
    input  wire [63:0] beat_data,
    output reg  [3:0]  fill,           // thermometer count of entries
    output reg         requested,
    output wire [7:0]  head_onu,
    output reg         wb_pending,
    output reg  [7:0]  wb_onu,
    output reg         active,
    output reg  [11:0] start_block,
    output reg         burst_start,
    output reg         burst_end,
    output reg  [63:0] ctx_data,
    output reg         ctx_valid,
    output reg  [2:0]  ctx_index
);

    // QUEUE
    // Four entries in a ring, and bmap_ready keeps a push off a full one. A
    // start stays at the head until its burst_start. The head's block is
    // compared with next_block a cycle ahead, so a head that has just arrived
    // takes no decision in its first cycle.
    reg [83:0] entry;          // four entries of 21 bits
    reg [1:0]  head;
    reg [1:0]  tail;
    reg        loaded;         // the head start's context has been read
    reg        due;            // the head's block is next_block
    reg        head_stable;    // the head was already there in the last cycle

    wire [20:0] head_entry = entry[21*head +: 21];
    wire        head_valid = fill[0];
    wire        head_start = head_valid && head_stable && due && head_entry[20];
    wire        head_end = head_valid && head_stable && due && !head_entry[20];
    wire        fire_start = boundary && head_start && loaded;
    wire        fire_end = boundary && head_end;
    wire        pop = fire_start || fire_end;

    assign head_onu = head_entry[19:12];

    always @(posedge clk_smp) begin
        if (!rst_n) begin
            fill <= 4'd0;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            if (pop && !push)
                fill <= {1'b0, fill[3:1]};
            else if (push && !pop)
                fill <= {fill[2:0], 1'b1};
            if (pop)
                head <= head + 2'd1;
            if (push)
                tail <= tail + 2'd1;
        end
        due <= (head_entry[11:0] == next_block);
        head_stable <= !pop && !(push && !head_valid);
    end

    // Each slot has its own write. Yosys turns entry[21*tail +: 21] into a select at a negative offset, and the
    // RTL it writes then loses every entry but the first when simulated in Verilator.
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : slot
            localparam [1:0] SLOT = n;

            always @(posedge clk_smp) begin
                if (push && (tail == SLOT))
                    entry[21*n +: 21] <= push_entry;
            end
        end
    endgenerate

    // CONTEXT READ AND WRITE-BACK
    // armed marks a lane whose returned state goes back to armed_onu. A
    // loop-state commit to that ONU disarms it, so the commit is kept. The
    // state itself is not copied: the lane holds state_data until its next
    // burst_end, which is at least a block later.
    reg       armed;
    reg [7:0] armed_onu;

    wire capture = state_valid && armed;
    wire disarm = cancel && armed && (armed_onu == cancel_onu);

    always @(posedge clk_smp) begin
        if (!rst_n) begin
            requested <= 1'b0;
            loaded <= 1'b0;
            armed <= 1'b0;
            wb_pending <= 1'b0;
        end else begin
            if (grant)
                requested <= 1'b0;
            else if (request_window && head_start && !loaded)
                requested <= 1'b1;
            if (grant)
                loaded <= 1'b1;
            else if (fire_start)
                loaded <= 1'b0;
            if (grant)
                armed <= 1'b1;
            else if (capture || disarm)
                armed <= 1'b0;
            wb_pending <= (capture && !disarm) || (wb_pending && !wb_grant);
        end
    end

    always @(posedge clk_smp) begin
        if (grant)
            armed_onu <= head_onu;
        if (capture)
            wb_onu <= armed_onu;
    end

    // BURST EVENTS
    reg start_fire;
    reg end_fire;

    always @(posedge clk_smp) begin
        if (!rst_n) begin
            start_fire <= 1'b0;
            end_fire <= 1'b0;
            burst_start <= 1'b0;
            burst_end <= 1'b0;
            active <= 1'b0;
        end else begin
            start_fire <= fire_start;
            end_fire <= fire_end;
            burst_start <= start_fire;
            burst_end <= end_fire;
            if (start_fire)
                active <= 1'b1;
            else if (end_fire)
                active <= 1'b0;
        end
        if (start_fire)
            start_block <= block_count;
    end

    // CONTEXT REGISTERS
    always @(posedge clk_smp) begin
        if (!rst_n)
            ctx_valid <= 1'b0;
        else
            ctx_valid <= beat_valid;
        if (beat_valid) begin
            ctx_data <= beat_data;
            ctx_index <= beat_index;
        end
    end

endmodule
