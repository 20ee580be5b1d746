// Reset synchronizer: asynchronous assertion, synchronous release.
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan shift drives the reset straight from the pin
    assign rst_n_out = scan_mode ? arst_n : stage2;

endmodule
