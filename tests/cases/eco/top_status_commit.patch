--- a/rtl/top/core_regs.v
+++ b/rtl/top/core_regs.v
@@ -110,7 +110,7 @@
         if (execute) begin
             response_error <= !core_rst_n;
             response_data <= ({32{read && select[SELECT_TIMEBASE]}} & {20'd0, fft_delay, 2'd0, block_offset})
-                           | ({32{read && select[SELECT_STATUS]}} & {20'd0, top_div_phase, 1'b0, aligned, phase_differs})
+                           | ({32{read && select[SELECT_STATUS]}} & {20'd0, top_div_phase, commit_valid, aligned, phase_differs})
                            | ({32{read && select[SELECT_BLOCK_COUNT]}} & {20'd0, block_count})
                            | ({32{read && select[SELECT_LANE_STATUS]}} & lane_status)
                            | ({32{read && select[SELECT_ERRORS]}} & {24'd0, errors});
