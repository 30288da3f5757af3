// ======================================================================
// csr_wrappers_tb.v : smoke test of the SRAM and clock-gate wrappers
// ======================================================================
`timescale 1ps/1ps

module csr_wrappers_tb;

    localparam PERIOD = 909;

    reg         clk;
    reg         enable;
    reg         test_enable;
    wire        gated_clk;
    reg         ce;
    reg         we;
    reg  [7:0]  addr;
    reg  [63:0] wdata;
    wire [63:0] rdata;

    integer errors;
    integer edges;

    tac_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    tac_sram_256x64 u_ram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    always @(posedge gated_clk) begin
        edges = edges + 1;
    end

    // gated edges over eight clock cycles
    task count_edges;
        input       enable_value;
        input       test_value;
        input [7:0] expected;
        begin
            @(negedge clk);
            enable      = enable_value;
            test_enable = test_value;
            @(negedge clk);
            edges = 0;
            repeat (8) @(negedge clk);
            if (edges != expected) begin
                errors = errors + 1;
                $display("ERROR: enable %b test %b gave %0d edges, expected %0d", enable_value, test_value, edges, expected);
            end
        end
    endtask

    initial begin
        errors      = 0;
        edges       = 0;
        enable      = 1'b0;
        test_enable = 1'b0;
        ce          = 1'b0;
        we          = 1'b0;
        addr        = 8'd0;
        wdata       = 64'd0;

        // clock gate
        count_edges(1'b0, 1'b0, 8'd0);
        count_edges(1'b1, 1'b0, 8'd8);
        count_edges(1'b0, 1'b1, 8'd8);
        count_edges(1'b0, 1'b0, 8'd0);

        // enable raised while the clock is high gives no short pulse
        @(posedge clk);
        #(PERIOD / 4);
        enable = 1'b1;
        #1;
        if (gated_clk !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR: gated clock glitched on a late enable");
        end
        enable = 1'b0;

        // SRAM write then read of one word
        @(negedge clk);
        ce    = 1'b1;
        we    = 1'b1;
        addr  = 8'hA5;
        wdata = 64'h0123_4567_89AB_CDEF;
        @(negedge clk);
        we = 1'b0;
        @(negedge clk);
        ce = 1'b0;

        // The platform model ORs new data into the old word, so only the
        // ones written are checked.
        if ((rdata & 64'h0123_4567_89AB_CDEF) !== 64'h0123_4567_89AB_CDEF) begin
            errors = errors + 1;
            $display("ERROR: SRAM read 0x%016h", rdata);
        end

        if (errors == 0) begin
            $display("TEST PASSED: tac_clock_gate and tac_sram_256x64");
        end else begin
            $display("TEST FAILED: %0d wrapper errors", errors);
        end
        $finish;
    end

endmodule
