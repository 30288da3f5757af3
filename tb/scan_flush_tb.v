// ======================================================================
// scan_flush_tb.v : shift test of the 16 scan chains
// ======================================================================
`timescale 1ns/1ps

module scan_flush_tb;

// ======================================================================
// Settings
// ======================================================================

localparam CHAINS        = 16;
localparam MAX_EDGES     = 4096;
localparam HALF_PERIOD   = 5.0;
localparam PREAMBLE_BITS = 32;
localparam MATCH_BITS    = 64;

integer expected_length [0:CHAINS-1];
integer total_edges     [0:CHAINS-1];
reg     [CHAINS-1:0]    on_csr_clock;
integer longest;
integer pattern_bits;

// ======================================================================
// Device
// ======================================================================

reg               clk;
reg               csr_clk;
reg  [CHAINS-1:0] scan_in;
wire [CHAINS-1:0] scan_out;

hawkbit_tac dut (
    .clk         (clk),
    .csr_clk     (csr_clk),
    .rst_n       (1'b1),
    .csr_rst_n   (1'b1),
    .cap_tdata   (32'd0),
    .cap_tvalid  (1'b0),
    .cap_tuser   (1'b0),
    .cap_tready  (),
    .det_tdata   (),
    .det_tvalid  (),
    .det_tlast   (),
    .det_tready  (1'b0),
    .csr_awaddr  (12'd0),
    .csr_awvalid (1'b0),
    .csr_awready (),
    .csr_wdata   (32'd0),
    .csr_wstrb   (4'd0),
    .csr_wvalid  (1'b0),
    .csr_wready  (),
    .csr_bresp   (),
    .csr_bvalid  (),
    .csr_bready  (1'b0),
    .csr_araddr  (12'd0),
    .csr_arvalid (1'b0),
    .csr_arready (),
    .csr_rdata   (),
    .csr_rresp   (),
    .csr_rvalid  (),
    .csr_rready  (1'b0),
    .csr_irq     (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// ======================================================================
// Stimulus and record
// ======================================================================

// in_bits[c][e] is driven before edge e + 1 of chain c's clock, and
// out_bits[c][e] is seen after edge e.
reg [MAX_EDGES-1:0] in_bits  [0:CHAINS-1];
reg [MAX_EDGES-1:0] out_bits [0:CHAINS-1];
integer             edges    [0:CHAINS-1];

// Alternating preamble, then a PRBS-31 seeded by the chain number, so a
// link crossed into another chain cannot match.
task make_pattern(input integer chain);
    reg [30:0] lfsr;
    integer    e;
    begin
        lfsr = 31'h2A5C_3E11 ^ (chain * 31'h0135_79BD);
        if (lfsr == 0)
            lfsr = 31'h1;
        for (e = 0; e < MAX_EDGES; e = e + 1) begin
            if (e < PREAMBLE_BITS) begin
                in_bits[chain][e] = ~e[0];
            end else begin
                in_bits[chain][e] = lfsr[30];
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
            end
        end
    end
endtask

// ======================================================================
// Checks
// ======================================================================

// First shift count at which the output repeats the input, with the
// inversion seen, over all bits recorded (at least MATCH_BITS).
task find_delay(input integer chain, output integer delay, output integer inverted);
    integer d;
    integer j;
    integer span;
    integer polarity;
    reg     match;
    begin
        delay    = -1;
        inverted = 0;
        for (d = 1; d <= total_edges[chain] - MATCH_BITS && delay < 0; d = d + 1) begin
            span = total_edges[chain] - d;
            if (span > pattern_bits)
                span = pattern_bits;
            for (polarity = 0; polarity < 2 && delay < 0; polarity = polarity + 1) begin
                match = 1'b1;
                for (j = 0; j < span && match; j = j + 1)
                    if (out_bits[chain][d + j] !== (in_bits[chain][j] ^ polarity[0]))
                        match = 1'b0;
                if (match) begin
                    delay    = d;
                    inverted = polarity;
                end
            end
        end
    end
endtask

// Bits of the pattern that arrive wrong or unknown at the expected length
function integer count_misses(input integer chain);
    integer length;
    integer j;
    begin
        length       = expected_length[chain];
        count_misses = 0;
        for (j = 0; j < pattern_bits; j = j + 1)
            if (out_bits[chain][length + j] !== (in_bits[chain][j] ^ length[0]))
                count_misses = count_misses + 1;
    end
endfunction

// ======================================================================
// Run
// ======================================================================

integer    chain;
integer    cycle;
integer    failures;
integer    misses;
integer    delay;
integer    inverted;
integer    setting;
reg        csr_pulse;
reg        shifting;
reg [63:0] clock_name;

initial begin
    failures = 0;
    longest  = 0;
    if (!$value$plusargs("csr_chains=%h", on_csr_clock)) begin
        $display("ERROR  +csr_chains missing");
        $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        edges[chain] = 0;
        make_pattern(chain);
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), setting))
            setting = 0;
        expected_length[chain] = setting;
        if (expected_length[chain] < 1) begin
            $display("ERROR  +length%0d missing or zero", chain);
            $finish;
        end
        if (expected_length[chain] > longest)
            longest = expected_length[chain];
    end

    // Each chain shifts until the whole pattern is out, with a little
    // room to report a chain that is slightly longer than listed.
    pattern_bits = longest + 32;
    if (2 * longest + 64 >= MAX_EDGES) begin
        $display("ERROR  chains too long for the record (%0d flops)", longest);
        $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        total_edges[chain] = expected_length[chain] + pattern_bits + 32;

    clk     = 1'b0;
    csr_clk = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = in_bits[chain][0];

    // csr_clk rises with clk but skips every eighth pulse, so that a
    // flop on the wrong clock in any chain breaks that chain's pattern.
    cycle = 0;
    shifting = 1'b1;
    while (shifting) begin
        csr_pulse = (cycle % 8) != 7;
        #(HALF_PERIOD);
        clk     = 1'b1;
        csr_clk = csr_pulse;
        #(HALF_PERIOD);
        clk     = 1'b0;
        csr_clk = 1'b0;
        shifting = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ((!on_csr_clock[chain] || csr_pulse) && edges[chain] < total_edges[chain]) begin
                edges[chain]                  = edges[chain] + 1;
                out_bits[chain][edges[chain]] = scan_out[chain];
                scan_in[chain]                = in_bits[chain][edges[chain]];
            end
            if (edges[chain] < total_edges[chain])
                shifting = 1'b1;
        end
        cycle = cycle + 1;
    end

    // ==================================================================
    // Report
    // ==================================================================

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        misses = count_misses(chain);
        find_delay(chain, delay, inverted);
        clock_name = on_csr_clock[chain] ? "csr_clk" : "clk";
        if (misses == 0 && delay == expected_length[chain] && inverted == expected_length[chain] % 2) begin
            $display("chain %2d  %-7s  length %4d  measured %4d  inverting %-3s  bits %4d  PASS",
                     chain, clock_name, expected_length[chain], delay, inverted ? "yes" : "no", pattern_bits);
        end else begin
            failures = failures + 1;
            if (delay < 0)
                $display("chain %2d  %-7s  length %4d  measured none  misses %4d of %4d  FAIL",
                         chain, clock_name, expected_length[chain], misses, pattern_bits);
            else
                $display("chain %2d  %-7s  length %4d  measured %4d  inverting %-3s  misses %4d of %4d  FAIL",
                         chain, clock_name, expected_length[chain], delay, inverted ? "yes" : "no",
                         misses, pattern_bits);
        end
    end

    if (failures == 0)
        $display("SCAN FLUSH PASSED  %0d chains, %0d clk cycles", CHAINS, cycle);
    else
        $display("SCAN FLUSH FAILED  %0d of %0d chains", failures, CHAINS);
    $finish;
end

endmodule
