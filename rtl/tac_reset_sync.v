// ======================================================================
// tac_reset_sync.v : two-stage reset synchronizer with scan bypass
// ======================================================================
module tac_reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst
);

    // These two stages are the only flip-flops with an asynchronous reset.
    // They assert at once with the pin and release on the second edge.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Scan mode hands the reset to the tester pin
    assign rst = scan_mode ? ~rst_n : ~sync_stage2;

endmodule
