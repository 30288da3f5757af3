// ======================================================================
// scan_sdf_tb.v : SDF annotation and shift-window monitor
// ======================================================================
`timescale 1ns/1ps

// Elaborated as a second root beside scan_flush_tb, so the shift test
// runs unchanged on the annotated netlist. Every scan flop model reports
// its clock arrival and the time its SI input settles before and after
// each clock edge.
module scan_sdf_monitor;

// ======================================================================
// Settings
// ======================================================================

localparam REPORT_LIMIT = 20;

reg [8*512-1:0] sdf_file;

// ======================================================================
// Record
// ======================================================================

realtime clk_rise;
real     earliest_clock;
real     latest_clock;
real     worst_setup;
real     worst_hold;
integer  clock_edges;
integer  setup_checks;
integer  hold_checks;
integer  violations;
string   earliest_flop;
string   latest_flop;
string   worst_setup_flop;
string   worst_hold_flop;

// csr_clk rises only with clk, so both domains count from the clk edge.
// The flop models count their own edges and checks, and call the tasks
// below only for a new extreme or a violation.
always @(posedge scan_flush_tb.clk)
    clk_rise = $realtime;

// Clock arrival in ps behind the port edge
task clock_seen(input real arrival, input string flop);
    begin
        if (arrival < earliest_clock) begin
            earliest_clock = arrival;
            earliest_flop  = flop;
        end
        if (arrival > latest_clock) begin
            latest_clock = arrival;
            latest_flop  = flop;
        end
    end
endtask

// Margin in ps by which SI settled before the edge, past the setup time
task setup_seen(input real margin, input string flop);
    begin
        if (margin < worst_setup) begin
            worst_setup      = margin;
            worst_setup_flop = flop;
        end
        if (margin < 0.0) begin
            violations = violations + 1;
            if (violations <= REPORT_LIMIT)
                $display("VIOLATION setup  %0.1f ps  %0s  at %0t", margin, flop, $realtime);
        end
    end
endtask

// Margin in ps by which SI held after the edge, past the hold time
task hold_seen(input real margin, input string flop);
    begin
        if (margin < worst_hold) begin
            worst_hold      = margin;
            worst_hold_flop = flop;
        end
        if (margin < 0.0) begin
            violations = violations + 1;
            if (violations <= REPORT_LIMIT)
                $display("VIOLATION hold   %0.1f ps  %0s  at %0t", margin, flop, $realtime);
        end
    end
endtask

// ======================================================================
// Annotation
// ======================================================================

initial begin
    clk_rise       = 0.0;
    earliest_clock = 1.0e9;
    latest_clock   = -1.0e9;
    worst_setup    = 1.0e9;
    worst_hold     = 1.0e9;
    clock_edges    = 0;
    setup_checks   = 0;
    hold_checks    = 0;
    violations     = 0;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
        $display("ERROR  +sdf missing");
        $finish;
    end
    $display("SDF ANNOTATE  %0s", sdf_file);
    $sdf_annotate(sdf_file, scan_flush_tb.dut);
    $display("SDF DONE");
    $fflush;
end

// ======================================================================
// Report
// ======================================================================

final begin
    $display("monitor  clock edges %0d  setup checks %0d  hold checks %0d", clock_edges, setup_checks,
             hold_checks);
    $display("monitor  clock arrival %0.1f to %0.1f ps  (%0s, %0s)", earliest_clock, latest_clock,
             earliest_flop, latest_flop);
    $display("monitor  worst setup margin %0.1f ps  %0s", worst_setup, worst_setup_flop);
    $display("monitor  worst hold margin %0.1f ps  %0s", worst_hold, worst_hold_flop);
    $display("monitor  violations %0d", violations);
end

endmodule
