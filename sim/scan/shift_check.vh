    // SRAM ISOLATION
    // In shift the select and write registers hold scan data, so scan_mode must keep every SRAM deselected. The
    // shift constraints leave out hold at the SRAMs' address and data pins on the strength of this.
`include "srams.vh"
    integer sram;
    integer selected = 0;             // SRAM cycles with ce_in or we_in high
    integer unknown = 0;              // SRAM cycles with either unknown and neither high
    reg [SRAM_BITS-1:0] high_seen = 0;
    reg [SRAM_BITS-1:0] unknown_seen = 0;

    initial begin
        if (SRAMS == 0) begin
`ifdef SCAN_SRAMS_REQUIRED
            $display("SCAN FAIL: no SRAM in the netlist, none of %0s", SRAM_MASTERS);
            $fatal(1);
`else
            $display("SCAN: no SRAM in the netlist, none of %0s, so memory isolation is not checked",
                     SRAM_MASTERS);
`endif
        end
    end

    // The first high and the first unknown cycle of each SRAM are reported.
    task check_srams(input integer cycle);
        begin
            if (dut.scan_mode === 1'b1) begin
                for (sram = 0; sram < SRAMS; sram = sram + 1) begin
                    if (sram_ce[sram] === 1'b1 || sram_we[sram] === 1'b1) begin
                        selected = selected + 1;
                        if (!high_seen[sram])
                            $display("SCAN FAIL: SRAM %0s selected in shift cycle %0d: ce_in %b, we_in %b",
                                     sram_name(sram), cycle, sram_ce[sram], sram_we[sram]);
                        high_seen[sram] = 1'b1;
                    end else if (sram_ce[sram] !== 1'b0 || sram_we[sram] !== 1'b0) begin
                        unknown = unknown + 1;
                        if (!unknown_seen[sram])
                            $display("SCAN FAIL: SRAM %0s possibly selected in shift cycle %0d: ce_in %b, we_in %b",
                                     sram_name(sram), cycle, sram_ce[sram], sram_we[sram]);
                        unknown_seen[sram] = 1'b1;
                    end
                end
            end
        end
    endtask

    // SHIFT
    // Bit k enters at the rising edge k + 1 and, after a chain of L stages, is seen at scan_out from edge k + L
    // on, inverted when the chain inverts an odd number of times.
    integer longest;
    integer shortest;
    integer chain;
    integer edges = 0;
    integer checked = 0;
    integer failures = 0;
    reg [7:0] sent [0:65535];
    reg       expected;

    initial begin
        sent[0] = $random;
        scan_in = sent[0];
        longest = 0;
        shortest = LENGTHS[31:0];
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (LENGTHS[32*chain +: 32] > longest)
                longest = LENGTHS[32*chain +: 32];
            if (LENGTHS[32*chain +: 32] < shortest)
                shortest = LENGTHS[32*chain +: 32];
        end
    end

    always @(posedge shift_clock)
        edges = edges + 1;

    always @(negedge shift_clock) begin
        check_srams(edges);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (edges >= LENGTHS[32*chain +: 32]) begin
                expected = sent[edges - LENGTHS[32*chain +: 32]][chain] ^ INVERTED[chain];
                checked = checked + 1;
                if (scan_out[chain] !== expected) begin
                    failures = failures + 1;
                    if (failures <= CHECK_LIMIT)
                        $display("SCAN FAIL: chain %0d, bit %0d of the pattern: %b, expected %b",
                                 chain, edges - LENGTHS[32*chain +: 32], scan_out[chain], expected);
                end
            end
        end
        if (edges == longest + PATTERN) begin
            if (failures == 0 && selected == 0 && unknown == 0) begin
                if (SRAMS > 0)
                    $display("SCAN: %0d SRAMs deselected in every one of %0d shift cycles", SRAMS, edges);
                $display("SCAN PASS: %0d chains of %0d to %0d stages, %0d bits checked",
                         CHAINS, shortest, longest, checked);
                $finish;
            end
            if (failures != 0)
                $display("SCAN FAIL: %0d of %0d bits wrong", failures, checked);
            if (selected != 0 || unknown != 0)
                $display("SCAN FAIL: SRAM selects in %0d shift cycles: %0d high, %0d unknown",
                         edges, selected, unknown);
            $fatal(1);
        end
        sent[edges] = $random;
        scan_in = sent[edges];
    end

