// Elastic buffer between the lane's sample port and the window.
module sample_buffer #(
    parameter EB_DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst_n,                // port level, gates the port registers
    input  wire         lane_rst_n,
    input  wire         scan_en,              // opens the entries' clock gates while the chains shift
    input  wire [127:0] smp_in_data,
    input  wire         smp_in_valid,
    input  wire         burst_end,
    input  wire         read_take,
    input  wire         read_pair,            // two words, with read_take
    output wire [127:0] read_word,
    output wire [127:0] read_head,            // the first of a pair
    output wire         read_ready,
    output wire         read_pair_ready,
    output wire         status_overflow,
    output wire         status_draining
);

    localparam LEVEL_WIDTH = 4;    // holds EB_DEPTH up to 15
    localparam [LEVEL_WIDTH-1:0] FULL_LEVEL = EB_DEPTH[LEVEL_WIDTH-1:0];

    integer i;

    // PORT REGISTERS
    // These have no reset, so that nothing stands between a port and its flop. A word that was
    // at the port while rst_n was low is dropped through port_live instead.
    reg [127:0] port_data;
    reg         port_valid;
    reg         port_end;
    reg         port_live;         // rst_n in the cycle the word was at the port

    always @(posedge clk) begin
        port_data <= smp_in_data;
        port_valid <= smp_in_valid;
        port_end <= burst_end;
        port_live <= rst_n;
    end

    // STATE
    wire [EB_DEPTH*128-1:0] entry_data;    // the entries' registers, side by side
    wire [EB_DEPTH-1:0]     entry_tag;
    reg [EB_DEPTH-1:0]     write_pointer;    // one-hot
    reg [EB_DEPTH-1:0]     read_pointer;     // one-hot
    reg [LEVEL_WIDTH-1:0]  level;
    reg                    overflow;
    reg                    draining;
    reg                    end_pending;      // burst end still waiting for a word to tag

    // READ SIDE
    // The read side advances by two words when the window takes a pair, and for every word taken
    // while draining. A pair gives both words, a drain gives the second and skips the head.
    wire [EB_DEPTH-1:0] read_next = {read_pointer[EB_DEPTH-2:0], read_pointer[EB_DEPTH-1]};
    wire [EB_DEPTH-1:0] read_after = {read_pointer[EB_DEPTH-3:0], read_pointer[EB_DEPTH-1:EB_DEPTH-2]};

    reg [127:0] head_word;
    reg [127:0] next_word;
    reg         head_tag;
    reg         next_tag;

    always @(*) begin
        head_word = 128'd0;
        next_word = 128'd0;
        head_tag = 1'b0;
        next_tag = 1'b0;
        for (i = 0; i < EB_DEPTH; i = i + 1) begin
            head_word = head_word | (entry_data[i*128 +: 128] & {128{read_pointer[i]}});
            next_word = next_word | (entry_data[i*128 +: 128] & {128{read_next[i]}});
            head_tag = head_tag | (entry_tag[i] & read_pointer[i]);
            next_tag = next_tag | (entry_tag[i] & read_next[i]);
        end
    end

    wire advance_two = read_pair | (read_take & draining);
    wire read_tag = head_tag | (advance_two & next_tag);

    assign read_head = head_word;
    assign read_word = (draining | read_pair) ? next_word : head_word;
    assign read_ready = (level != {LEVEL_WIDTH{1'b0}});
    assign read_pair_ready = (level > {{(LEVEL_WIDTH-1){1'b0}}, 1'b1});

    wire [LEVEL_WIDTH-1:0] read_count = {{(LEVEL_WIDTH-2){1'b0}}, advance_two, read_take & ~advance_two};

    // WRITE SIDE
    // A word may go into a full buffer only in a cycle that frees the entry under the write pointer.
    // A burst end that comes without a word, or with one that is dropped, tags the next word written.
    wire full = (level == FULL_LEVEL);
    wire write_request = port_valid & port_live;
    wire write_accept = write_request & (~full | read_take);
    wire write_tag = (port_end & port_live) | end_pending;

    // LEVEL AND DRAIN
    wire [LEVEL_WIDTH-1:0] level_next = level + {{(LEVEL_WIDTH-1){1'b0}}, write_accept} - read_count;
    wire drain_more = (level_next > {{(LEVEL_WIDTH-2){1'b0}}, 2'd1});

    always @(posedge clk) begin
        if (!lane_rst_n) begin
            write_pointer <= {{(EB_DEPTH-1){1'b0}}, 1'b1};
            read_pointer <= {{(EB_DEPTH-1){1'b0}}, 1'b1};
            level <= {LEVEL_WIDTH{1'b0}};
            overflow <= 1'b0;
            draining <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            if (write_accept)
                write_pointer <= {write_pointer[EB_DEPTH-2:0], write_pointer[EB_DEPTH-1]};
            if (advance_two)
                read_pointer <= read_after;
            else if (read_take)
                read_pointer <= read_next;
            level <= level_next;
            if (write_request & full & ~read_take)
                overflow <= 1'b1;
            draining <= (draining | (read_take & read_tag)) & drain_more;
            end_pending <= write_tag & ~write_accept;
        end
    end

    // ENTRIES
    // Data and tags have no reset, because only written entries are ever selected. An entry takes a word
    // in one cycle of EB_DEPTH while samples stream, so each entry's registers run on a clock of their own
    // that a clock gate passes only in the cycles that write it, and in shift.
    wire [EB_DEPTH-1:0] entry_write = write_pointer & {EB_DEPTH{write_accept}};

    genvar e;
    generate
        for (e = 0; e < EB_DEPTH; e = e + 1) begin : entry
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [127:0] data;
            reg         tag;

            always @(posedge entry_clk) begin
                data <= port_data;
                tag <= write_tag;
            end

            assign entry_data[e*128 +: 128] = data;
            assign entry_tag[e] = tag;
        end
    endgenerate

    assign status_overflow = overflow;
    assign status_draining = draining;

    // WRITE POINTER CHECKS
    // The pointer advances in the clk_smp cycle after every accepted word, holds otherwise, and restarts at
    // entry 0 after reset. Its paths carry no multicycle exception.
    write_pointer_step: assert property (@(posedge clk) lane_rst_n && write_accept |=>
        write_pointer == {$past(write_pointer[EB_DEPTH-2:0]), $past(write_pointer[EB_DEPTH-1])});
    write_pointer_hold: assert property (@(posedge clk) lane_rst_n && !write_accept |=>
        write_pointer == $past(write_pointer));
    write_pointer_reset: assert property (@(posedge clk) !lane_rst_n |=>
        write_pointer == {{(EB_DEPTH-1){1'b0}}, 1'b1});

endmodule
