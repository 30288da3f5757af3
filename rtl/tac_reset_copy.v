// ======================================================================
// tac_reset_copy.v : registered copy of the core reset
// ======================================================================
module tac_reset_copy (
    input  clk,
    input  rst_in,
    input  scan_mode,
    output rst_out
);

    // No reset of its own, because it follows rst_in within one edge.
    // Kept, so that flat synthesis leaves one copy in each unit.
    (* keep = "true" *) reg copy;

    always @(posedge clk) begin
        copy <= rst_in;
    end

    // Scan mode hands the reset to the tester pin
    assign rst_out = scan_mode ? rst_in : copy;

endmodule
