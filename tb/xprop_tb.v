// ======================================================================
// xprop_tb.v : four-state reset test of the gate netlist
// ======================================================================
`timescale 1ns/1ps

module xprop_tb;

// ======================================================================
// Settings
// ======================================================================

localparam real CLK_PERIOD    = 0.909;
localparam      IDLE_CYCLES   = 4;
localparam      SETTLE_CYCLES = 16;
localparam      WAIT_LIMIT    = 32;
localparam      WORDS         = 64;

localparam [31:0] ID_VALUE        = 32'h5441_4302;
localparam [11:0] REG_ID          = 12'h000;
localparam [11:0] REG_IRQ_ENABLE  = 12'h010;
localparam [11:0] REG_ERASE_COUNT = 12'h0B4;

// ======================================================================
// Device
// ======================================================================

reg         clk;
reg         csr_clk;
reg         rst_n;
reg         csr_rst_n;
reg  [11:0] csr_awaddr;
reg         csr_awvalid;
reg  [31:0] csr_wdata;
reg  [3:0]  csr_wstrb;
reg         csr_wvalid;
reg  [11:0] csr_araddr;
reg         csr_arvalid;

wire        cap_tready;
wire [31:0] det_tdata;
wire        det_tvalid;
wire        det_tlast;
wire        csr_awready;
wire        csr_wready;
wire [1:0]  csr_bresp;
wire        csr_bvalid;
wire        csr_arready;
wire [31:0] csr_rdata;
wire [1:0]  csr_rresp;
wire        csr_rvalid;
wire        csr_irq;
wire [15:0] scan_out;

hawkbit_tac dut (
    .clk         (clk),
    .csr_clk     (csr_clk),
    .rst_n       (rst_n),
    .csr_rst_n   (csr_rst_n),
    .cap_tdata   (32'd0),
    .cap_tvalid  (1'b0),
    .cap_tuser   (1'b0),
    .cap_tready  (cap_tready),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tlast   (det_tlast),
    .det_tready  (1'b1),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .csr_irq     (csr_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
);

// ======================================================================
// Clocks
// ======================================================================

// csr_clk rises with every second rising edge of clk
initial begin
    clk     = 1'b0;
    csr_clk = 1'b0;
end

always #(CLK_PERIOD / 2) clk = ~clk;

always @(posedge clk)
    csr_clk = ~csr_clk;

// ======================================================================
// Output monitor
// ======================================================================

localparam SIGNALS  = 13;
localparam CONTROLS = 11;

reg [8*12-1:0] signal_name  [0:SIGNALS-1];
integer        x_samples    [0:SIGNALS-1];
integer        checked      [0:SIGNALS-1];
real           first_x      [0:SIGNALS-1];
reg            unknown      [0:SIGNALS-1];
integer        samples;
integer        signal;
reg            monitoring;

initial begin
    signal_name[0]  = "cap_tready";  signal_name[1]  = "det_tvalid";  signal_name[2]  = "det_tlast";
    signal_name[3]  = "csr_awready"; signal_name[4]  = "csr_wready";  signal_name[5]  = "csr_bvalid";
    signal_name[6]  = "csr_bresp";   signal_name[7]  = "csr_arready"; signal_name[8]  = "csr_rvalid";
    signal_name[9]  = "csr_rresp";   signal_name[10] = "csr_irq";     signal_name[11] = "det_tdata";
    signal_name[12] = "csr_rdata";
    samples = 0;
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
        x_samples[signal] = 0;
        checked[signal]   = 0;
    end
end

// Handshakes, last, responses and the interrupt must be known at every
// sample, data buses only while their valid is high. scan_out is not
// checked, because in func mode it shows datapath flops without reset.
task check_outputs;
    integer output_index;
    begin
        unknown[0]  = ^cap_tready  === 1'bx;
        unknown[1]  = ^det_tvalid  === 1'bx;
        unknown[2]  = ^det_tlast   === 1'bx;
        unknown[3]  = ^csr_awready === 1'bx;
        unknown[4]  = ^csr_wready  === 1'bx;
        unknown[5]  = ^csr_bvalid  === 1'bx;
        unknown[6]  = ^csr_bresp   === 1'bx;
        unknown[7]  = ^csr_arready === 1'bx;
        unknown[8]  = ^csr_rvalid  === 1'bx;
        unknown[9]  = ^csr_rresp   === 1'bx;
        unknown[10] = ^csr_irq     === 1'bx;
        unknown[11] = det_tvalid === 1'b1 && ^det_tdata === 1'bx;
        unknown[12] = csr_rvalid === 1'b1 && ^csr_rdata === 1'bx;
        samples     = samples + 1;
        checked[11] = checked[11] + (det_tvalid === 1'b1);
        checked[12] = checked[12] + (csr_rvalid === 1'b1);
        for (output_index = 0; output_index < SIGNALS; output_index = output_index + 1) begin
            if (output_index < CONTROLS)
                checked[output_index] = checked[output_index] + 1;
            if (unknown[output_index]) begin
                if (x_samples[output_index] == 0)
                    first_x[output_index] = $realtime;
                x_samples[output_index] = x_samples[output_index] + 1;
            end
        end
    end
endtask

always @(negedge clk)
    if (monitoring)
        check_outputs;

// ======================================================================
// Register access
// ======================================================================

integer failures;

// Inputs change 0.2 ns after a csr_clk edge, well clear of both clocks
task csr_step;
    begin
        @(posedge csr_clk);
        #0.2;
    end
endtask

task csr_read(input [11:0] address, output [31:0] data);
    integer waited;
    begin
        data        = 32'bx;
        csr_araddr  = address;
        csr_arvalid = 1'b1;
        waited      = 0;
        while (csr_arready !== 1'b1 && waited < WAIT_LIMIT) begin
            csr_step;
            waited = waited + 1;
        end
        csr_step;
        csr_arvalid = 1'b0;
        while (csr_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
            csr_step;
            waited = waited + 1;
        end
        if (waited >= WAIT_LIMIT) begin
            $display("ERROR  read of 0x%03h not answered within %0d cycles", address, WAIT_LIMIT);
            failures = failures + 1;
        end else begin
            data = csr_rdata;
            if (^csr_rdata === 1'bx || csr_rresp !== 2'b00) begin
                $display("ERROR  read of 0x%03h returned %h with response %b", address, csr_rdata, csr_rresp);
                failures = failures + 1;
            end
        end
        csr_step;
    end
endtask

task csr_write(input [11:0] address, input [31:0] data);
    integer waited;
    reg     address_taken;
    reg     data_taken;
    begin
        csr_awaddr    = address;
        csr_awvalid   = 1'b1;
        csr_wdata     = data;
        csr_wstrb     = 4'hF;
        csr_wvalid    = 1'b1;
        address_taken = 1'b0;
        data_taken    = 1'b0;
        waited        = 0;
        while (!(address_taken && data_taken) && waited < WAIT_LIMIT) begin
            if (csr_awready === 1'b1 && csr_awvalid) address_taken = 1'b1;
            if (csr_wready  === 1'b1 && csr_wvalid)  data_taken    = 1'b1;
            csr_step;
            if (address_taken) csr_awvalid = 1'b0;
            if (data_taken)    csr_wvalid  = 1'b0;
            waited = waited + 1;
        end
        while (csr_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
            csr_step;
            waited = waited + 1;
        end
        if (waited >= WAIT_LIMIT) begin
            $display("ERROR  write of 0x%03h not answered within %0d cycles", address, WAIT_LIMIT);
            failures = failures + 1;
        end else if (csr_bresp !== 2'b00) begin
            $display("ERROR  write of 0x%03h answered with response %b", address, csr_bresp);
            failures = failures + 1;
        end
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_step;
    end
endtask

// ======================================================================
// Run
// ======================================================================

integer    reset_cycles;
integer    word;
reg [11:0] address;
reg [31:0] value;

initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
        reset_cycles = 16;
    failures    = 0;
    monitoring  = 1'b0;
    rst_n       = 1'b1;
    csr_rst_n   = 1'b1;
    csr_awaddr  = 12'd0;
    csr_awvalid = 1'b0;
    csr_wdata   = 32'd0;
    csr_wstrb   = 4'd0;
    csr_wvalid  = 1'b0;
    csr_araddr  = 12'd0;
    csr_arvalid = 1'b0;

    // Clocks run on the unknown state before the resets assert
    repeat (IDLE_CYCLES) csr_step;

    if (reset_cycles > 0) begin
        rst_n     = 1'b0;
        csr_rst_n = 1'b0;
        repeat (reset_cycles) csr_step;
        $display("reset    both asserted for %0d csr_clk cycles", reset_cycles);
        check_outputs;
    end else begin
        $display("reset    not asserted");
    end

    rst_n      = 1'b1;
    csr_rst_n  = 1'b1;
    monitoring = 1'b1;
    repeat (SETTLE_CYCLES) csr_step;

    // Every word from 0x000 to 0x0FC, listed in the map or not
    for (word = 0; word < WORDS; word = word + 1) begin
        address = 4 * word;
        csr_read(address, value);
        $display("read     0x%03h  %h", address, value);
        if (address == REG_ID && value !== ID_VALUE) begin
            $display("ERROR  ID reads %h, expected %h", value, ID_VALUE);
            failures = failures + 1;
        end
        if (address == REG_ERASE_COUNT && value !== 32'd0) begin
            $display("ERROR  ERASE_COUNT reads %h after reset, expected 0", value);
            failures = failures + 1;
        end
    end
    csr_write(REG_IRQ_ENABLE, 32'd0);
    repeat (SETTLE_CYCLES) csr_step;
    monitoring = 1'b0;

    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
        if (x_samples[signal] == 0) begin
            $display("output   %-12s  known in all %0d samples checked", signal_name[signal], checked[signal]);
        end else begin
            $display("output   %-12s  X in %0d of %0d samples checked, first at %0.3f ns  FAIL",
                     signal_name[signal], x_samples[signal], checked[signal], first_x[signal]);
            failures = failures + 1;
        end
    end
    if (failures == 0)
        $display("XPROP PASSED  %0d outputs, %0d samples, %0d reads", SIGNALS, samples, WORDS);
    else
        $display("XPROP FAILED  %0d failures", failures);
    $finish;
end

// A bus that never answers ends the run as a failure
initial begin
    #5000;
    $display("ERROR  time limit reached");
    $display("XPROP FAILED  time limit");
    $finish;
end

endmodule
