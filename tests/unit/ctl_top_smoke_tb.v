// ======================================================================
// ctl_top_smoke_tb.v : one case through hawkbit_tac, register to stream
// ======================================================================
`timescale 1ns/1ps

module ctl_top_smoke_tb;

parameter LANES = 6;

// ----------------------------------------------------------------------
// Clocks and pins
// ----------------------------------------------------------------------

// Both clocks toggle in one process, so that every csr_clk edge falls on
// the same time step as a clk edge, as in the block.
reg clk = 1'b0;
reg csr_clk = 1'b0;

always begin
    #0.4545;
    clk = ~clk;
    if (clk)
        csr_clk = ~csr_clk;
end

reg         rst_n = 1'b0;
reg         csr_rst_n = 1'b0;
reg  [31:0] cap_tdata = 32'd0;
reg         cap_tvalid = 1'b0;
reg         cap_tuser = 1'b0;
wire        cap_tready;
wire [31:0] det_tdata;
wire        det_tvalid;
wire        det_tlast;
reg         det_tready = 1'b1;
reg  [11:0] csr_awaddr = 12'd0;
reg         csr_awvalid = 1'b0;
wire        csr_awready;
reg  [31:0] csr_wdata = 32'd0;
reg  [3:0]  csr_wstrb = 4'd0;
reg         csr_wvalid = 1'b0;
wire        csr_wready;
wire [1:0]  csr_bresp;
wire        csr_bvalid;
reg         csr_bready = 1'b0;
reg  [11:0] csr_araddr = 12'd0;
reg         csr_arvalid = 1'b0;
wire        csr_arready;
wire [31:0] csr_rdata;
wire [1:0]  csr_rresp;
wire        csr_rvalid;
reg         csr_rready = 1'b0;
wire        csr_irq;
wire [15:0] scan_out;

hawkbit_tac #(
    .LANES (LANES)
) dut (
    .clk         (clk),
    .csr_clk     (csr_clk),
    .rst_n       (rst_n),
    .csr_rst_n   (csr_rst_n),
    .cap_tdata   (cap_tdata),
    .cap_tvalid  (cap_tvalid),
    .cap_tuser   (cap_tuser),
    .cap_tready  (cap_tready),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tlast   (det_tlast),
    .det_tready  (det_tready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_irq     (csr_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
);

// ----------------------------------------------------------------------
// Case files
// ----------------------------------------------------------------------

reg  [43:0]      case_cfg [0:63];
reg  [43:0]      case_st  [0:63];
reg  [35:0]      case_in  [0:8191];
reg  [35:0]      case_out [0:4199];
reg  [8*64-1:0]  case_name;
reg  [8*256-1:0] case_dir;
reg  [8*320-1:0] file_name;
integer          errors = 0;
integer          cycle = 0;

always @(posedge clk)
    cycle <= cycle + 1;

task fail;
    input [8 * 64 - 1:0] text;
    begin
        $display("FAIL cycle %0d: %0s", cycle, text);
        errors = errors + 1;
    end
endtask

// ----------------------------------------------------------------------
// AXI4-Lite master
// ----------------------------------------------------------------------

task csr_write;
    input  [11:0] address;
    input  [31:0] data;
    output [1:0]  response;
    reg           address_done;
    reg           data_done;
    begin
        @(negedge csr_clk);
        csr_awaddr   = address;
        csr_awvalid  = 1'b1;
        csr_wdata    = data;
        csr_wstrb    = 4'hf;
        csr_wvalid   = 1'b1;
        csr_bready   = 1'b1;
        address_done = 1'b0;
        data_done    = 1'b0;
        while (!(address_done && data_done)) begin
            @(posedge csr_clk);
            if (csr_awvalid && csr_awready)
                address_done = 1'b1;
            if (csr_wvalid && csr_wready)
                data_done = 1'b1;
            @(negedge csr_clk);
            if (address_done)
                csr_awvalid = 1'b0;
            if (data_done)
                csr_wvalid = 1'b0;
        end
        @(posedge csr_clk);
        while (!csr_bvalid)
            @(posedge csr_clk);
        response = csr_bresp;
        @(negedge csr_clk);
        csr_bready = 1'b0;
    end
endtask

task csr_read;
    input  [11:0] address;
    output [31:0] data;
    begin
        @(negedge csr_clk);
        csr_araddr  = address;
        csr_arvalid = 1'b1;
        csr_rready  = 1'b1;
        @(posedge csr_clk);
        while (!csr_arready)
            @(posedge csr_clk);
        @(negedge csr_clk);
        csr_arvalid = 1'b0;
        @(posedge csr_clk);
        while (!csr_rvalid)
            @(posedge csr_clk);
        data = csr_rdata;
        @(negedge csr_clk);
        csr_rready = 1'b0;
    end
endtask

// ----------------------------------------------------------------------
// Detector side
// ----------------------------------------------------------------------

integer beat_count = 0;
reg     drain_seen = 1'b0;

always @(posedge clk) begin
    if (det_tvalid && det_tready) begin
        if (case_out[beat_count] == 36'h8_0000_0000) begin
            fail("beat after the expected end");
        end else begin
            if (det_tdata !== case_out[beat_count][31:0] || det_tlast !== case_out[beat_count][32]) begin
                if (errors < 10)
                    $display("beat %0d: got %b %h, expected %b %h", beat_count, det_tlast, det_tdata,
                             case_out[beat_count][32], case_out[beat_count][31:0]);
                errors = errors + 1;
            end
        end
        beat_count = beat_count + 1;
        if (det_tlast)
            drain_seen = 1'b1;
    end
end

// ----------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------

reg  [1:0]  response;
reg  [31:0] value;
integer     line;
integer     beat;
integer     expected_beats;
integer     retry_start;
integer     wait_cycles;

initial begin
    if (!$value$plusargs("case=%s", case_name))
        case_name = "win_1k";
    if (!$value$plusargs("cases=%s", case_dir))
        case_dir = "tests/cases";
    for (line = 0; line < 4200; line = line + 1)
        case_out[line] = 36'h8_0000_0000;
    $sformat(file_name, "%0s/%0s.cfg.hex", case_dir, case_name);
    $readmemh(file_name, case_cfg);
    $sformat(file_name, "%0s/%0s.st.hex", case_dir, case_name);
    $readmemh(file_name, case_st);
    $sformat(file_name, "%0s/%0s.in.hex", case_dir, case_name);
    $readmemh(file_name, case_in);
    $sformat(file_name, "%0s/%0s.out.hex", case_dir, case_name);
    $readmemh(file_name, case_out);
    expected_beats = 0;
    while (case_out[expected_beats] != 36'h8_0000_0000)
        expected_beats = expected_beats + 1;

    // reset
    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    csr_read(12'h000, value);
    if (value != 32'h5441_4301)
        fail("ID");
    csr_read(12'h0b0, value);
    if (value != LANES)
        fail("LANES");

    // settings, then ARM
    line = 0;
    while (case_cfg[line] != 44'hfff_ffff_ffff) begin
        csr_write(case_cfg[line][43:32], case_cfg[line][31:0], response);
        if (response != 2'd0)
            fail("register write answered with SLVERR");
        line = line + 1;
    end
    csr_write(12'h010, 32'h0000_000f, response);
    csr_write(12'h004, 32'h0000_0001, response);
    if (response != 2'd0)
        fail("ARM answered with SLVERR");

    // stream from the first ready cycle, one beat a cycle
    wait_cycles = 0;
    @(negedge clk);
    while (!cap_tready && wait_cycles < 100) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
    end
    if (!cap_tready)
        fail("cap_tready did not rise after ARM");
    beat = 0;
    while (case_in[beat] != 36'h8_0000_0000) begin
        cap_tvalid = 1'b1;
        cap_tdata  = case_in[beat][31:0];
        cap_tuser  = case_in[beat][32];
        beat = beat + 1;
        @(negedge clk);
    end
    cap_tvalid = 1'b0;
    cap_tuser  = 1'b0;

    csr_read(12'h008, value);
    if (value[3:1] != 3'd3 || !value[4])
        fail("window not held after the stream");
    csr_read(12'h080, value);
    $display("case %0s: WIN_LENGTH %0d", case_name, value);

    // retry and full drain
    retry_start = cycle;
    csr_write(12'h004, 32'h0000_0002, response);
    if (response != 2'd0)
        fail("RETRY answered with SLVERR");
    wait_cycles = 0;
    while (!drain_seen && wait_cycles < 40000) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
    end
    if (!drain_seen)
        fail("no end of drain");
    if (beat_count != expected_beats)
        fail("drained beat count");
    repeat (8) @(negedge clk);

    // status against the model
    line = 0;
    while (case_st[line] != 44'hfff_ffff_ffff) begin
        csr_read(case_st[line][43:32], value);
        if (value != case_st[line][31:0]) begin
            $display("register %h: got %h, expected %h", case_st[line][43:32], value, case_st[line][31:0]);
            errors = errors + 1;
        end
        line = line + 1;
    end
    csr_read(12'h008, value);
    if (value[3:1] != 3'd5 || value[5])
        fail("STATUS after the drain");
    csr_read(12'h00c, value);
    if (value[2:0] != 3'b111)
        fail("IRQ_STATUS");
    if (!csr_irq)
        fail("csr_irq");
    csr_read(12'h0a8, value);
    $display("case %0s: PERF_RETRY %0d cycles", case_name, value);
    csr_read(12'h0ac, value);
    $display("case %0s: PERF_LATENCY %0d cycles", case_name, value);
    $display("case %0s: %0d beats drained, %0d expected", case_name, beat_count, expected_beats);

    if (errors == 0)
        $display("PASS ctl_top_smoke_tb %0s", case_name);
    else
        $display("FAIL ctl_top_smoke_tb %0s: %0d errors", case_name, errors);
    $finish;
end

initial begin
    #200000;
    $display("FAIL ctl_top_smoke_tb: timeout");
    $finish;
end

endmodule
