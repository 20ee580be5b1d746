// AHB-Lite slave on hclk with the staging registers and the request side of the handshake.
module ahb_slave (
    input  wire         clk,
    input  wire         hresetn,             // the pin, released on an hclk edge
    input  wire         rst_n,               // rst_n in hclk
    input  wire         core_rst_n,          // from clk_smp

    // AHB-Lite
    input  wire         ahb_hsel,
    input  wire [11:2]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,

    // handshake with the clk_smp side
    output reg          request_toggle,
    output reg  [6:0]   request_select,      // one-hot core register
    output reg          request_write,
    output reg  [11:0]  request_wdata,
    input  wire         acknowledge_toggle,
    input  wire [31:0]  response_data,
    input  wire         response_error,
    input  wire         commit_tag,
    input  wire         commit_result,       // 1 done, 0 dropped by a core reset
    input  wire         commit_valid,

    // staging
    output wire [255:0] stage_coef,
    output wire [63:0]  stage_state,
    input  wire [255:0] readback_coef,
    input  wire [63:0]  readback_state
);

    localparam [23:0] ID_PREFIX = 24'h445452;    // revision in the low byte

    // REVISION
    wire [7:0] revision;

    revision_ties #(.VALUE(8'h01)) u_revision (
        .revision (revision)
    );

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_WRITE     = 3'd1;    // zero-wait write, data taken at the end of the cycle
    localparam [2:0] STATE_ERROR     = 3'd2;
    localparam [2:0] STATE_ERROR_END = 3'd3;
    localparam [2:0] STATE_HOLD      = 3'd4;    // waiting for a commit to finish
    localparam [2:0] STATE_WAIT      = 3'd5;    // waiting for the acknowledge

    localparam [1:0] TRANS_NONSEQ = 2'b10;
    localparam [1:0] TRANS_SEQ    = 2'b11;

    localparam [4:0] WORD_CONTROL = 5'd1;
    localparam [4:0] WORD_COMMIT  = 5'd18;

    // SYNCHRONIZERS
    // They have no reset. hresetn is held low over at least two hclk edges, which clears a stale
    // acknowledge, because the clk_smp side resets its toggle at the first clk_smp edge of the reset.
    wire core_ready;
    wire acknowledge_sync;
    wire commit_tag_sync;
    wire commit_active;

    sync_2ff u_core_sync (
        .clk (clk),
        .d   (core_rst_n),
        .q   (core_ready)
    );

    sync_2ff u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_sync)
    );

    sync_2ff u_commit_tag_sync (
        .clk (clk),
        .d   (commit_tag),
        .q   (commit_tag_sync)
    );

    sync_2ff u_commit_valid_sync (
        .clk (clk),
        .d   (commit_valid),
        .q   (commit_active)
    );

    // CONTROL, TIMEBASE, STATUS, BLOCK_COUNT, LANE_STATUS, ERRORS, COMMIT
    function [6:0] core_select;
        input [4:0] index;
        begin
            core_select = {index == WORD_COMMIT, index == 5'd6, index == 5'd5, index == 5'd4,
                           index == 5'd3, index == 5'd2, index == WORD_CONTROL};
        end
    endfunction

    // ADDRESS DECODE
    wire [9:0] word = ahb_haddr[11:2];
    wire accept = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
    wire size_ok = ahb_hsize == 3'd2;
    wire is_id = word == 10'd0;
    wire is_core = (word >= 10'd1 && word <= 10'd6) || word == {5'd0, WORD_COMMIT};
    wire is_stage = word >= 10'd8 && word <= 10'd17;
    wire needs_idle = is_stage || (ahb_hwrite && (word == {5'd0, WORD_CONTROL} || word == {5'd0, WORD_COMMIT}));

    // COMMIT TRACKING
    // A commit is open from its request until the clk_smp side returns the same tag.
    reg  commit_sent;
    reg  commit_load;
    reg  commit_load_state;
    wire commit_open = commit_sent != commit_tag_sync;
    wire busy = commit_open || commit_active || commit_load;
    wire commit_closed = commit_load && !commit_open;

    // STATE
    reg [2:0] state;
    reg [4:0] held_word;
    reg       held_write;
    reg       held_core;
    reg       held_stage;
    reg       held_needs_idle;

    wire go = !(held_needs_idle && busy);
    wire acknowledged = acknowledge_sync == request_toggle;
    wire issue = state == STATE_HOLD && go && held_core;
    wire issue_commit = issue && held_word == WORD_COMMIT;

    // STAGING REGISTERS
    // Words 0 to 7 hold the coefficient word and 8 and 9 the loop state.
    reg [319:0] stage_words;
    integer     w;

    wire [3:0] read_word = state == STATE_HOLD ? held_word[3:0] : word[3:0];
    wire [3:0] read_index = read_word - 4'd8;
    wire [3:0] held_index = held_word[3:0] - 4'd8;
    reg  [31:0] stage_read;

    always @(*) begin
        case (read_index)
            4'd0:    stage_read = stage_words[31:0];
            4'd1:    stage_read = stage_words[63:32];
            4'd2:    stage_read = stage_words[95:64];
            4'd3:    stage_read = stage_words[127:96];
            4'd4:    stage_read = stage_words[159:128];
            4'd5:    stage_read = stage_words[191:160];
            4'd6:    stage_read = stage_words[223:192];
            4'd7:    stage_read = stage_words[255:224];
            4'd8:    stage_read = stage_words[287:256];
            4'd9:    stage_read = stage_words[319:288];
            default: stage_read = 32'd0;
        endcase
    end

    wire forward = state == STATE_WRITE && held_stage && held_word == word[4:0];
    wire [31:0] local_read = is_id ? {ID_PREFIX, revision} : (is_stage ? (forward ? ahb_hwdata : stage_read) : 32'd0);

    assign stage_coef = stage_words[255:0];
    assign stage_state = stage_words[319:256];

    // An edge with hresetn low writes nothing, neither a write in its data phase nor a read commit's answer, so
    // the words stay as the last transfer before the reset left them.
    always @(posedge clk) begin
        if (!hresetn) begin
            if (!rst_n)
                stage_words <= 320'd0;
        end else if (commit_closed && commit_result && core_ready) begin
            if (commit_load_state)
                stage_words[319:256] <= readback_state;
            else
                stage_words[255:0] <= readback_coef;
        end else if (state == STATE_WRITE && held_stage) begin
            for (w = 0; w < 10; w = w + 1)
                if (held_index == w[3:0])
                    stage_words[32*w +: 32] <= ahb_hwdata;
        end
    end

    // TRANSFER CONTROL
    always @(posedge clk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
            request_toggle <= 1'b0;
            commit_sent <= 1'b0;
            commit_load <= 1'b0;
        end else begin
            if (commit_closed)
                commit_load <= 1'b0;

            case (state)
                STATE_ERROR: begin
                    state <= STATE_ERROR_END;
                    ahb_hreadyout <= 1'b1;
                end

                STATE_HOLD: begin
                    if (go) begin
                        if (held_core) begin
                            state <= STATE_WAIT;
                            request_toggle <= !request_toggle;
                            if (issue_commit) begin
                                commit_sent <= !commit_sent;
                                commit_load <= ahb_hwdata[9];
                            end
                        end else if (held_write) begin
                            state <= STATE_WRITE;
                            ahb_hreadyout <= 1'b1;
                        end else begin
                            state <= STATE_IDLE;
                            ahb_hreadyout <= 1'b1;
                            ahb_hrdata <= stage_read;
                        end
                    end
                end

                STATE_WAIT: begin
                    if (acknowledged) begin
                        if (response_error) begin
                            state <= STATE_ERROR;
                            ahb_hresp <= 1'b1;
                            // a refused commit never reaches the scheduler, so its tag is taken back
                            if (request_write && request_select[6]) begin
                                commit_sent <= !commit_sent;
                                commit_load <= 1'b0;
                            end
                        end else begin
                            state <= STATE_IDLE;
                            ahb_hreadyout <= 1'b1;
                            if (!request_write)
                                ahb_hrdata <= response_data;
                        end
                    end
                end

                default: begin
                    // address phase, taken while this slave shows ready
                    ahb_hresp <= 1'b0;
                    state <= STATE_IDLE;
                    if (accept) begin
                        if (!size_ok || (is_core && !core_ready)) begin
                            state <= STATE_ERROR;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                        end else if (is_core && !ahb_hwrite) begin
                            state <= STATE_WAIT;
                            ahb_hreadyout <= 1'b0;
                            request_toggle <= !request_toggle;
                        end else if (is_core || (is_stage && busy)) begin
                            state <= STATE_HOLD;
                            ahb_hreadyout <= 1'b0;
                        end else if (ahb_hwrite) begin
                            state <= STATE_WRITE;
                        end else begin
                            ahb_hrdata <= local_read;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (ahb_hreadyout && accept) begin
            held_word <= word[4:0];
            held_write <= ahb_hwrite;
            held_core <= is_core;
            held_stage <= is_stage;
            held_needs_idle <= needs_idle;
        end
    end

    // REQUEST FIELDS
    // Held from the toggle until the acknowledge, so that the clk_smp side can take them as they are.
    always @(posedge clk) begin
        if (ahb_hreadyout && accept && size_ok && is_core && core_ready && !ahb_hwrite) begin
            request_select <= core_select(word[4:0]);
            request_write <= 1'b0;
        end else if (issue) begin
            request_select <= core_select(held_word);
            request_write <= 1'b1;
            request_wdata <= ahb_hwdata[11:0];
        end
    end

    always @(posedge clk) begin
        if (issue_commit)
            commit_load_state <= ahb_hwdata[8];
    end

endmodule
