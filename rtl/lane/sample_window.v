// Sample history with the loop's offset and slips, and the tap select for the Farrow bank.
module sample_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] read_word,
    input  wire [127:0] read_head,
    input  wire         read_ready,
    input  wire         read_pair_ready,
    output wire         read_take,
    output wire         read_pair,
    input  wire         nco_valid,
    input  wire [7:0]   nco_mu,
    input  wire [1:0]   nco_slip,
    input  wire         nco_load,
    input  wire [1:0]   nco_offset,
    output reg  [223:0] tap_row,       // seven samples per component, from x[3 + offset]
    output reg  [7:0]   tap_mu,
    output reg          tap_valid
);

    localparam SLIP_DROP = 2'd1;
    localparam SLIP_REPEAT = 2'd2;
    localparam [2:0] LACK_START = 3'd4;
    localparam [2:0] LACK_MAX = 3'd7;

    // STATE
    reg [31:0]  history_0;             // last sample of each component only
    reg [127:0] history_1;
    reg [127:0] history_2;
    reg [127:0] history_3;
    reg [1:0]   offset;
    reg [7:0]   mu;
    reg [2:0]   lack;                  // words still to take before the next output
    reg [3:0]   filled;                // one bit per word taken since reset

    // SLIPS
    // A load takes the place of a slip given in the same cycle.
    wire slip_drop = nco_valid & ~nco_load & (nco_slip == SLIP_DROP);
    wire slip_repeat = nco_valid & ~nco_load & (nco_slip == SLIP_REPEAT);
    wire wrap_drop = slip_drop & (offset == 2'd3);
    wire wrap_repeat = slip_repeat & (offset == 2'd0);

    reg [1:0] offset_next;

    always @(*) begin
        if (nco_load)
            offset_next = nco_offset;
        else if (slip_drop)
            offset_next = offset + 2'd1;
        else if (slip_repeat)
            offset_next = offset - 2'd1;
        else
            offset_next = offset;
    end

    // WORDS TO TAKE
    // Up to two words a cycle, as far as the buffer holds them. A drop that wraps the offset
    // needs two, so with two words in the buffer it costs no output word.
    wire [3:0] lack_base = (lack == 3'd0) ? 4'd1 : {1'b0, lack};
    wire [3:0] need = lack_base + {3'b000, wrap_drop} - {3'b000, wrap_repeat};
    wire       take = (need != 4'd0) & read_ready;
    wire       pair = (need[3:1] != 3'd0) & read_pair_ready;
    wire [3:0] need_left = need - {3'b000, take} - {3'b000, pair};
    wire [2:0] lack_next = need_left[3] ? LACK_MAX : need_left[2:0];

    assign read_take = take;
    assign read_pair = pair;

    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 2'd0;
            mu <= 8'd0;
            lack <= LACK_START;
            filled <= 4'd0;
        end else begin
            offset <= offset_next;
            if (nco_load | nco_valid)
                mu <= nco_mu;
            lack <= lack_next;
            if (pair)
                filled <= {filled[1:0], 2'b11};
            else if (take)
                filled <= {filled[2:0], 1'b1};
        end
    end

    // HISTORY SHIFT
    always @(posedge clk) begin
        if (pair) begin
            history_0 <= {history_2[127:120], history_2[95:88], history_2[63:56], history_2[31:24]};
            history_1 <= history_3;
            history_2 <= read_head;
            history_3 <= read_word;
        end else if (take) begin
            history_0 <= {history_1[127:120], history_1[95:88], history_1[63:56], history_1[31:24]};
            history_1 <= history_2;
            history_2 <= history_3;
            history_3 <= read_word;
        end
    end

    // TAP SELECT
    wire [223:0] tap_next;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : component
            wire [79:0] span = {history_3[32*g +: 8], history_2[32*g +: 32], history_1[32*g +: 32], history_0[8*g +: 8]};
            assign tap_next[56*g +: 56] = span[8*offset +: 56];
        end
    endgenerate

    always @(posedge clk) begin
        tap_row <= tap_next;
        tap_mu <= mu;
    end

    // Repeats and loads right after reset can end the lack before four words are in, so the
    // output also waits for a full history and never shows words from before the reset.
    always @(posedge clk) begin
        if (!rst_n)
            tap_valid <= 1'b0;
        else
            tap_valid <= (lack == 3'd0) & filled[3];
    end

endmodule
