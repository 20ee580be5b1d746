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
            if (failures == 0) begin
                $display("SCAN PASS: %0d chains of %0d to %0d stages, %0d bits checked",
                         CHAINS, shortest, longest, checked);
                $finish;
            end
            $display("SCAN FAIL: %0d of %0d bits wrong", failures, checked);
            $fatal(1);
        end
        sent[edges] = $random;
        scan_in = sent[edges];
    end

