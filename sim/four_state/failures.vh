    integer failures = 0;
    integer cycle = 0;

    always @(posedge clk_smp)
        cycle = cycle + 1;

    task fail;
        input [8*96-1:0] text;
        begin
            failures = failures + 1;
            $display("FOUR-STATE FAIL at cycle %0d: %0s", cycle, text);
            if (failures >= CHECK_LIMIT) begin
                $display("FOUR-STATE FAIL: %0d failures", failures);
                $fatal(1);
            end
        end
    endtask
