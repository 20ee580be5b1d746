// Bin reorder buffer from the FFT's beat order to one bin stream per lane.
module bin_reorder (
    input  wire          clk_smp,
    input  wire          clk_det,
    input  wire          core_rst_n,
    input  wire          scan_mode,
    input  wire [87:0]   bin_in_data,
    input  wire          bin_in_valid,
    input  wire [11:0]   block_count,
    input  wire [7:0]    lane_active,
    input  wire [95:0]   lane_start_block,
    input  wire [3:0]    fft_delay,
    output reg           beat0,
    output reg           aligned,
    output reg  [367:0]  bin_data,
    output reg  [7:0]    bin_valid
);

    localparam [5:0] BEATS = 6'd48;
    localparam [4:0] LAST_PAIR = 5'd23;
    localparam [4:0] FIRST_CYCLE = 5'd31;  // no read, and the count wraps to 0
    localparam [4:0] LAST_READ = 5'd29;

    integer i;

    // PORT REGISTERS
    reg [87:0] in_data;
    reg        in_valid;
    reg [11:0] in_label;       // block of bins that reach the pins now, block_count - fft_delay
    reg        rst_n_q;

    always @(posedge clk_smp) begin
        in_data <= bin_in_data;
        in_valid <= bin_in_valid;
        in_label <= block_count - {8'd0, fft_delay};
        rst_n_q <= core_rst_n;
    end

    // BEAT COUNT
    reg [5:0] beat;            // index of the next beat, BEATS until a gap has been seen
    reg [1:0] group;           // pair index mod 3, which third of a lane's bins the pair holds

    wire take = in_valid && (beat != BEATS);
    wire first_beat = take && (beat == 6'd0);
    wire odd_beat = take && beat[0];

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            beat <= BEATS;
        else if (!in_valid)
            beat <= 6'd0;
        else if (take)
            beat <= beat + 6'd1;
    end

    always @(posedge clk_smp) begin
        if (!in_valid)
            group <= 2'd0;
        else if (odd_beat)
            group <= (group == 2'd2) ? 2'd0 : group + 2'd1;
    end

    // TIMEBASE
    reg [11:0] label;          // block that the bins now being written belong to

    always @(posedge clk_smp) begin
        if (!rst_n_q) begin
            beat0 <= 1'b0;
            aligned <= 1'b0;
        end else begin
            beat0 <= first_beat;
            if (first_beat)
                aligned <= 1'b1;
        end
    end

    always @(posedge clk_smp) begin
        if (first_beat)
            label <= in_label;
    end

    // CLK_DET PHASE
    // det_next is high in a cycle that ends on a clk_det edge. core_rst_n
    // always rises on a clk_det edge, and that sets the phase after each reset.
    reg det_next;

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            det_next <= core_rst_n;
        else
            det_next <= !det_next;
    end

    wire slot = !det_next;

    // GATHER
    reg [87:0] even_data;
    reg [87:0] odd_data;
    reg [4:0]  odd_index;
    reg [1:0]  odd_group;
    reg        pair_late;      // the odd beat came in a cycle that ends on a clk_det edge

    // The data registers load on the beat count alone, valid or not, which
    // keeps the port valid off their enables. Only complete pairs are written.
    always @(posedge clk_smp) begin
        if (!beat[0])
            even_data <= in_data;
        else
            odd_data <= in_data;
        if (odd_beat) begin
            odd_index <= beat[5:1];
            odd_group <= group;
        end
    end

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            pair_late <= 1'b0;
        else
            pair_late <= odd_beat && det_next;
    end

    wire       pair_ready = odd_beat || pair_late;
    wire [4:0] pair_number = odd_beat ? beat[5:1] : odd_index;

    reg write_bank;

    always @(posedge clk_smp) begin
        if (!rst_n_q)
            write_bank <= 1'b0;
        else if (slot && pair_ready && (pair_number == LAST_PAIR))
            write_bank <= !write_bank;
    end

    // REGISTERS SAMPLED ON CLK_DET
    // These change only on the clk_smp edges between clk_det edges. The
    // hardware would take a value launched on a clk_det edge correctly, but a
    // zero-delay simulation runs the divided clock after clk_smp registers
    // have updated, so it would not.
    reg [175:0] pair_data;
    reg [4:0]   pair_index;
    reg [1:0]   pair_group;
    reg         pair_bank;
    reg         pair_write;
    reg [7:0]   eligible;
    reg         det_rst_n;

    // A block is before the start block when their distance modulo 4096 is negative.
    reg [7:0] before_start;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            before_start[i] = |((label - lane_start_block[12*i +: 12]) & 12'h800);
    end

    always @(posedge clk_smp) begin
        if (slot) begin
            if (!rst_n_q)
                pair_write <= 1'b0;
            else
                pair_write <= pair_ready;
            pair_data <= {pair_late ? odd_data : in_data, even_data};
            if (pair_ready) begin
                pair_index <= pair_number;
                pair_group <= odd_beat ? group : odd_group;
                pair_bank <= write_bank;
            end
            eligible <= lane_active & ~before_start;
            det_rst_n <= rst_n_q;
        end
    end

    // READ SCHEDULE
    // Lane k takes its bin q in read cycle k + 2q from SRAM q mod 4, word 3k + q div 4. FIRST_CYCLE reads
    // nothing, so the first read comes in the second clk_det cycle after the block's last write. A lane takes
    // each bin at the clk_det edge after its read, from a register that loads on the quiet edge between them.
    reg        read_active;
    reg [4:0]  read_cycle;
    reg        read_bank;
    reg [7:0]  send;           // lanes that take this block
    reg [7:0]  lane_load;
    reg [15:0] lane_source;    // SRAM of the bin that each lane loads next
    reg        data_bank;

    wire read_start = pair_write && (pair_index == LAST_PAIR);

    always @(posedge clk_det) begin
        if (!det_rst_n)
            read_active <= 1'b0;
        else if (read_start)
            read_active <= 1'b1;
        else if (read_cycle == LAST_READ)
            read_active <= 1'b0;
    end

    always @(posedge clk_det) begin
        if (read_start) begin
            read_cycle <= FIRST_CYCLE;
            read_bank <= pair_bank;
            send <= eligible;
        end else if (read_active) begin
            read_cycle <= read_cycle + 5'd1;
        end
        data_bank <= read_bank;
    end

    wire [3:0]  read_enable;
    wire [19:0] read_address;
    wire [7:0]  lane_reads;
    wire [15:0] lane_sram;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : sram_schedule
            localparam [5:0] SKEW = 2 * k;
            wire [5:0] step = {1'b0, read_cycle} - SKEW;
            wire [2:0] lane = step[2:0];
            assign read_enable[k] = read_active && !step[5] && (step[4:0] <= 5'd23) && send[lane];
            assign read_address[5*k +: 5] = {1'b0, lane, 1'b0} + {2'b00, lane} + {3'b000, step[4:3]};
        end

        for (k = 0; k < 8; k = k + 1) begin : lane_schedule
            localparam [5:0] SKEW = k;
            wire [5:0] step = {1'b0, read_cycle} - SKEW;
            assign lane_reads[k] = read_active && send[k] && !step[5] && !step[0] && (step[4:1] <= 4'd11);
            assign lane_sram[2*k +: 2] = step[2:1];
        end
    endgenerate

    always @(posedge clk_det) begin
        if (!det_rst_n)
            lane_load <= 8'd0;
        else
            lane_load <= lane_reads;
        lane_source <= lane_sram;
    end

    // SRAMS
    // ram = 4*bank + sram. A write and a read of one bank never meet in a
    // regular bin stream; if they do, the write wins.
    wire [7:0]   ram_ce;
    wire [7:0]   ram_we;
    wire [39:0]  ram_addr;
    wire [367:0] ram_wdata;
    wire [367:0] ram_rdata;

    wire [3:0] upper_tag = (pair_group == 2'd2) ? 4'b1111 : (pair_group == 2'd1) ? 4'b1100 : 4'b0000;
    wire [3:0] last_tag = (pair_group == 2'd2) ? 4'b1000 : 4'b0000;

    generate
        for (k = 0; k < 8; k = k + 1) begin : sram_port
            localparam [0:0] BANK = (k >= 4);
            localparam SRAM = k % 4;
            wire write = pair_write && (pair_bank == BANK);
            assign ram_we[k] = write;
            assign ram_ce[k] = write || (read_enable[SRAM] && (read_bank == BANK));
            assign ram_addr[5*k +: 5] = write ? pair_index : read_address[5*SRAM +: 5];
            assign ram_wdata[46*k +: 46] = {last_tag[SRAM], upper_tag[SRAM], pair_data[44*SRAM +: 44]};
        end
    endgenerate

    sram_32x46 u_bin_ram0 (
        .clk       (clk_det),
        .ce        (ram_ce[0]),
        .we        (ram_we[0]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[4:0]),
        .wdata     (ram_wdata[45:0]),
        .rdata     (ram_rdata[45:0])
    );

    sram_32x46 u_bin_ram1 (
        .clk       (clk_det),
        .ce        (ram_ce[1]),
        .we        (ram_we[1]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[9:5]),
        .wdata     (ram_wdata[91:46]),
        .rdata     (ram_rdata[91:46])
    );

    sram_32x46 u_bin_ram2 (
        .clk       (clk_det),
        .ce        (ram_ce[2]),
        .we        (ram_we[2]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[14:10]),
        .wdata     (ram_wdata[137:92]),
        .rdata     (ram_rdata[137:92])
    );

    sram_32x46 u_bin_ram3 (
        .clk       (clk_det),
        .ce        (ram_ce[3]),
        .we        (ram_we[3]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[19:15]),
        .wdata     (ram_wdata[183:138]),
        .rdata     (ram_rdata[183:138])
    );

    sram_32x46 u_bin_ram4 (
        .clk       (clk_det),
        .ce        (ram_ce[4]),
        .we        (ram_we[4]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[24:20]),
        .wdata     (ram_wdata[229:184]),
        .rdata     (ram_rdata[229:184])
    );

    sram_32x46 u_bin_ram5 (
        .clk       (clk_det),
        .ce        (ram_ce[5]),
        .we        (ram_we[5]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[29:25]),
        .wdata     (ram_wdata[275:230]),
        .rdata     (ram_rdata[275:230])
    );

    sram_32x46 u_bin_ram6 (
        .clk       (clk_det),
        .ce        (ram_ce[6]),
        .we        (ram_we[6]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[34:30]),
        .wdata     (ram_wdata[321:276]),
        .rdata     (ram_rdata[321:276])
    );

    sram_32x46 u_bin_ram7 (
        .clk       (clk_det),
        .ce        (ram_ce[7]),
        .we        (ram_we[7]),
        .scan_mode (scan_mode),
        .addr      (ram_addr[39:35]),
        .wdata     (ram_wdata[367:322]),
        .rdata     (ram_rdata[367:322])
    );

    // LANE REGISTERS
    // Each lane takes these on its own clk_det, so they are clk_smp registers that change only where no
    // clk_det rises. On the top's clk_det they would race the lane's divided clock in zero-delay simulation.
    // The data loads only after a read, because an idle SRAM gives X.
    wire [183:0] bank_data = data_bank ? ram_rdata[367:184] : ram_rdata[183:0];
    wire         lane_slot = slot && rst_n_q;

    always @(posedge clk_smp) begin
        if (slot)
            bin_valid <= lane_load & {8{rst_n_q}};
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : lane_register
            always @(posedge clk_smp) begin
                if (lane_slot && lane_load[k])
                    bin_data[46*k +: 46] <= bank_data[46*lane_source[2*k +: 2] +: 46];
            end
        end
    endgenerate

endmodule
