// ======================================================================
// hawkbit_tac_tb.v : self-checking top-level testbench
// ======================================================================
`timescale 1ns/1ps

// ======================================================================
// Review coverage
// ======================================================================
//   Finding  Run                        Checked at the ports
//   DR-01    test=cases group=1         onset early, central and late
//   DR-02    every case and workload    PASS1_EST to PASS3_EST against the model
//   DR-03    test=workload              PERF_LATENCY figure, at most 18
//   DR-04    test=reset                 readies and det_tvalid low in reset, from random states
//   DR-05    test=reset                 each reset alone in every operation and transfer cycle
//   DR-06    test=cases group=2, 3      full scale, decay near 1.0, equal lanes, under floor
//   DR-07    test=handshake             random ready patterns, channel ordering, strobes
//   DR-08    test=cases group=1, 3      early flag, second flag, ring wrap, W 1,024 and 8,192
//   DR-09    none                       placed timing, outside the bench
//   DR-10    none                       floorplan, outside the bench
//   DR-11    test=workload, cases       PERF_RETRY within 8,800 and within the pass schedule

module hawkbit_tac_tb;

// ======================================================================
// Register map and codes
// ======================================================================

localparam [11:0] REG_ID            = 12'h000;
localparam [11:0] REG_CMD           = 12'h004;
localparam [11:0] REG_STATUS        = 12'h008;
localparam [11:0] REG_IRQ_STATUS    = 12'h00C;
localparam [11:0] REG_IRQ_ENABLE    = 12'h010;
localparam [11:0] REG_WINDOW        = 12'h014;
localparam [11:0] REG_POST_TRIGGER  = 12'h018;
localparam [11:0] REG_EQ_TAPS_LO    = 12'h020;
localparam [11:0] REG_EQ_TAPS_HI    = 12'h024;
localparam [11:0] REG_PULSE_TAPS_LO = 12'h028;
localparam [11:0] REG_PULSE_TAPS_HI = 12'h02C;
localparam [11:0] REG_SLICE_LEVEL   = 12'h030;
localparam [11:0] REG_ERASE_THR     = 12'h034;
localparam [11:0] REG_DET_FLOOR     = 12'h038;
localparam [11:0] REG_DECAY0        = 12'h040;
localparam [11:0] REG_WIN_LENGTH    = 12'h080;
localparam [11:0] REG_WIN_START     = 12'h084;
localparam [11:0] REG_WIN_ONSET     = 12'h088;
localparam [11:0] REG_LOST_BEATS    = 12'h08C;
localparam [11:0] REG_EST_OFFSET    = 12'h090;
localparam [11:0] REG_EST_AMPLITUDE = 12'h094;
localparam [11:0] REG_EST_DECAY     = 12'h098;
localparam [11:0] REG_FIT_STATUS    = 12'h09C;
localparam [11:0] REG_FIT_SYY_LO    = 12'h0A0;
localparam [11:0] REG_FIT_SYY_HI    = 12'h0A4;
localparam [11:0] REG_PERF_RETRY    = 12'h0A8;
localparam [11:0] REG_PERF_LATENCY  = 12'h0AC;
localparam [11:0] REG_LANES         = 12'h0B0;
localparam [11:0] REG_PASS1_EST     = 12'h0C0;
localparam [11:0] REG_PASS2_EST     = 12'h0C4;
localparam [11:0] REG_PASS3_EST     = 12'h0C8;

localparam [31:0] ID_VALUE          = 32'h5441_4301;

localparam [31:0] CMD_ARM           = 32'd1;
localparam [31:0] CMD_RETRY         = 32'd2;
localparam [31:0] CMD_DISARM        = 32'd4;

localparam [31:0] IRQ_CAPTURED      = 32'd1;
localparam [31:0] IRQ_DONE          = 32'd2;
localparam [31:0] IRQ_DRAINED       = 32'd4;
localparam [31:0] IRQ_REFUSED       = 32'd8;
localparam [31:0] IRQ_ALL           = 32'd15;

localparam [2:0]  STATE_IDLE        = 3'd0;
localparam [2:0]  STATE_ARMED       = 3'd1;
localparam [2:0]  STATE_TRIGGERED   = 3'd2;
localparam [2:0]  STATE_HELD        = 3'd3;
localparam [2:0]  STATE_RETRY       = 3'd4;
localparam [2:0]  STATE_DONE        = 3'd5;

localparam [1:0]  RESP_OKAY         = 2'd0;
localparam [1:0]  RESP_SLVERR       = 2'd2;

// ======================================================================
// Limits and sizes
// ======================================================================

localparam integer RETRY_LIMIT      = 8800;
localparam integer LATENCY_LIMIT    = 18;
localparam integer SOLVE_LIMIT      = 128;
localparam integer SUMS_FINAL       = 8;
localparam integer PAD_CYCLES       = 4;
localparam integer CMD_TAKE_LIMIT   = 4;
localparam integer CROSS_EARLY      = 8;
localparam integer CROSS_LATE       = 16;
localparam integer RESET_GRACE      = 4;
localparam integer CORE_RESET_MIN   = 8;
localparam integer CSR_RESET_MIN    = 8;
localparam integer POWERUP_CYCLES   = 24;

localparam integer IN_SLOT          = 16384;
localparam integer OUT_SLOT         = 4096;
localparam integer REG_SLOT         = 64;
localparam integer EXP_DEPTH        = 16384;
localparam integer CSR_TIMEOUT      = 4000;

localparam [35:0] BEAT_FILL         = 36'hF_FFFF_FFFF;
localparam [35:0] BEAT_END          = 36'h8_0000_0000;
localparam [47:0] REG_FILL          = 48'hFFFF_FFFF_FFFF;
localparam [47:0] REG_END           = 48'h0FFF_FFFF_FFFF;

// ======================================================================
// Ports
// ======================================================================

reg         clk;
reg         csr_clk;
reg         rst_n;
reg         csr_rst_n;

reg  [31:0] cap_tdata;
reg         cap_tvalid;
reg         cap_tuser;
wire        cap_tready;

wire [31:0] det_tdata;
wire        det_tvalid;
wire        det_tlast;
reg         det_tready;

reg  [11:0] csr_awaddr;
reg         csr_awvalid;
wire        csr_awready;
reg  [31:0] csr_wdata;
reg  [3:0]  csr_wstrb;
reg         csr_wvalid;
wire        csr_wready;
wire [1:0]  csr_bresp;
wire        csr_bvalid;
reg         csr_bready;
reg  [11:0] csr_araddr;
reg         csr_arvalid;
wire        csr_arready;
wire [31:0] csr_rdata;
wire [1:0]  csr_rresp;
wire        csr_rvalid;
reg         csr_rready;
wire        csr_irq;

reg         scan_en;
reg         scan_mode;
reg  [15:0] scan_in;
wire [15:0] scan_out;

hawkbit_tac dut (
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// ======================================================================
// Run settings
// ======================================================================

string  test_name;
string  case_dir;
integer seed;
integer group;
integer max_reports;
real    period_ns;
real    high_ns;
real    low_ns;

initial begin
    if (!$value$plusargs("test=%s", test_name))     test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))     case_dir  = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))          seed      = 1;
    if (!$value$plusargs("group=%d", group))        group     = 1;
    if (!$value$plusargs("reports=%d", max_reports)) max_reports = 40;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns  = period_ns - high_ns;
end

// ======================================================================
// Clocks
// ======================================================================

// csr_clk toggles on every rising edge of clk, so its rising edges fall on
// every second clk rising edge in the same time step.
initial begin
    clk     = 1'b0;
    csr_clk = 1'b0;
    #1;
    forever begin
        #(low_ns);
        clk     = 1'b1;
        csr_clk = ~csr_clk;
        #(high_ns);
        clk     = 1'b0;
    end
end

integer cycle;
integer csr_edges;

initial begin
    cycle     = 0;
    csr_edges = 0;
end

always @(posedge clk)     cycle     <= cycle + 1;
always @(posedge csr_clk) csr_edges <= csr_edges + 1;

// ======================================================================
// Random numbers and error reporting
// ======================================================================

reg [31:0] rng;
integer    errors;
integer    judge;
integer    finished;

initial begin
    errors   = 0;
    judge    = 0;
    finished = 0;
end

function automatic [31:0] random32(input integer unused);
    begin
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        random32 = rng;
    end
endfunction

function automatic integer random_below(input integer limit);
    begin
        random_below = (limit <= 1) ? 0 : ($unsigned(random32(0)) % limit);
    end
endfunction

task automatic report_error(input string text);
    begin
        errors = errors + 1;
        if (finished != 0)
            ;
        else if (errors <= max_reports)
            $display("ERROR cycle %0d: %s", cycle, text);
        else if (errors == max_reports + 1)
            $display("ERROR cycle %0d: further errors not shown", cycle);
    end
endtask

task automatic finish_run;
    begin
        repeat (4) @(negedge clk);
        finished = 1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
        $finish;
        wait (0);
    end
endtask

// ======================================================================
// Watchdog
// ======================================================================

integer watchdog_cycles;

initial watchdog_cycles = 400000;

always @(posedge clk)
    if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog expired in test=%s", cycle, test_name);
        finished = 1;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

// ======================================================================
// Output snapshot
// ======================================================================

// Outputs are copied at the falling edge of clk, so the monitors that run on
// rising edges see the values from before the edge.
reg        s_cap_tready;
reg        s_det_tvalid;
reg        s_det_tlast;
reg [31:0] s_det_tdata;
reg        s_awready;
reg        s_wready;
reg        s_arready;
reg        s_bvalid;
reg [1:0]  s_bresp;
reg        s_rvalid;
reg [31:0] s_rdata;
reg [1:0]  s_rresp;
reg        s_irq;

always @(negedge clk) begin
    s_cap_tready = cap_tready;
    s_det_tvalid = det_tvalid;
    s_det_tlast  = det_tlast;
    s_det_tdata  = det_tdata;
    s_awready    = csr_awready;
    s_wready     = csr_wready;
    s_arready    = csr_arready;
    s_bvalid     = csr_bvalid;
    s_bresp      = csr_bresp;
    s_rvalid     = csr_rvalid;
    s_rdata      = csr_rdata;
    s_rresp      = csr_rresp;
    s_irq        = csr_irq;
end

// ======================================================================
// Ports in reset
// ======================================================================

integer core_reset_edges;
integer csr_reset_edges;
integer core_reset_age;

initial begin
    core_reset_edges = 0;
    csr_reset_edges  = 0;
    core_reset_age   = 0;
end

// A reset has acted once it has been seen by RESET_GRACE edges of its own
// clock: two synchronizer stages, the output register and one spare.
always @(posedge clk) begin
    if (!rst_n) begin
        core_reset_edges = core_reset_edges + 1;
        core_reset_age   = 0;
    end else begin
        core_reset_edges = 0;
        if (core_reset_age < 1000000) core_reset_age = core_reset_age + 1;
    end
    if (core_reset_edges > RESET_GRACE) begin
        if (s_cap_tready) report_error("cap_tready high while rst_n is asserted");
        if (s_det_tvalid) report_error("det_tvalid high while rst_n is asserted");
    end
end

always @(posedge csr_clk) begin
    if (!csr_rst_n) csr_reset_edges = csr_reset_edges + 1;
    else            csr_reset_edges = 0;
    if (csr_reset_edges > RESET_GRACE) begin
        if (s_awready) report_error("csr_awready high while csr_rst_n is asserted");
        if (s_wready)  report_error("csr_wready high while csr_rst_n is asserted");
        if (s_arready) report_error("csr_arready high while csr_rst_n is asserted");
        if (s_bvalid)  report_error("csr_bvalid high while csr_rst_n is asserted");
        if (s_rvalid)  report_error("csr_rvalid high while csr_rst_n is asserted");
        if (s_irq)     report_error("csr_irq high while csr_rst_n is asserted");
    end
end

// ======================================================================
// AXI4-Lite protocol monitor
// ======================================================================

integer aw_count;
integer w_count;
integer b_count;
integer ar_count;
integer r_count;
reg     b_waiting;
reg [1:0]  b_waiting_resp;
reg     r_waiting;
reg [31:0] r_waiting_data;

initial begin
    aw_count = 0; w_count = 0; b_count = 0; ar_count = 0; r_count = 0;
    b_waiting = 0; r_waiting = 0;
end

always @(posedge csr_clk) begin
    if (!csr_rst_n || judge == 0) begin
        aw_count  = 0; w_count = 0; b_count = 0; ar_count = 0; r_count = 0;
        b_waiting = 0;
        r_waiting = 0;
    end else begin
        if (s_bvalid && (b_count >= aw_count || b_count >= w_count))
            report_error("csr_bvalid with no write outstanding");
        if (s_bvalid && s_bresp != RESP_OKAY && s_bresp != RESP_SLVERR)
            report_error($sformatf("csr_bresp %0d is neither OKAY nor SLVERR", s_bresp));
        if (b_waiting && (!s_bvalid || s_bresp != b_waiting_resp))
            report_error("write response changed while waiting for csr_bready");
        if (s_rvalid && r_count >= ar_count)
            report_error("csr_rvalid with no read outstanding");
        if (s_rvalid && s_rresp != RESP_OKAY)
            report_error($sformatf("csr_rresp %0d is not OKAY", s_rresp));
        if (r_waiting && (!s_rvalid || s_rdata != r_waiting_data))
            report_error("read data changed while waiting for csr_rready");

        b_waiting      = s_bvalid && !csr_bready;
        b_waiting_resp = s_bresp;
        r_waiting      = s_rvalid && !csr_rready;
        r_waiting_data = s_rdata;

        if (csr_awvalid && s_awready) aw_count = aw_count + 1;
        if (csr_wvalid  && s_wready)  w_count  = w_count + 1;
        if (s_bvalid    && csr_bready) b_count = b_count + 1;
        if (csr_arvalid && s_arready) ar_count = ar_count + 1;
        if (s_rvalid    && csr_rready) r_count = r_count + 1;
    end
end

// ======================================================================
// Case vectors
// ======================================================================

reg [35:0] in_mem  [0:2*IN_SLOT-1];
reg [35:0] out_mem [0:2*OUT_SLOT-1];
reg [47:0] cfg_mem [0:2*REG_SLOT-1];
reg [47:0] st_mem  [0:2*REG_SLOT-1];

integer in_count  [0:1];
integer out_count [0:1];
integer cfg_count [0:1];
integer st_count  [0:1];
string  slot_case [0:1];

task automatic load_beats(input string file, input integer base, input integer size,
                          input integer is_out, output integer count);
    integer i;
    integer last;
    begin
        for (i = 0; i < size; i = i + 1)
            if (is_out) out_mem[base + i] = BEAT_FILL;
            else        in_mem[base + i]  = BEAT_FILL;
        if (is_out) $readmemh(file, out_mem, base);
        else        $readmemh(file, in_mem, base);
        last = -1;
        for (i = 0; i < size; i = i + 1)
            if ((is_out ? out_mem[base + i] : in_mem[base + i]) != BEAT_FILL) last = i;
        if (last < 1 || (is_out ? out_mem[base + last] : in_mem[base + last]) != BEAT_END) begin
            report_error($sformatf("vector file %s is missing, empty or has no end line", file));
            count = 0;
        end else
            count = last;
    end
endtask

task automatic load_registers(input string file, input integer base, input integer is_status,
                              output integer count);
    integer i;
    integer last;
    begin
        for (i = 0; i < REG_SLOT; i = i + 1)
            if (is_status) st_mem[base + i]  = REG_FILL;
            else           cfg_mem[base + i] = REG_FILL;
        if (is_status) $readmemh(file, st_mem, base);
        else           $readmemh(file, cfg_mem, base);
        last = -1;
        for (i = 0; i < REG_SLOT; i = i + 1)
            if ((is_status ? st_mem[base + i] : cfg_mem[base + i]) != REG_FILL) last = i;
        if (last < 0 || (is_status ? st_mem[base + last] : cfg_mem[base + last]) != REG_END) begin
            report_error($sformatf("vector file %s is missing or has no end line", file));
            count = 0;
        end else
            count = last;
    end
endtask

task automatic load_case(input integer slot, input string name);
    string stem;
    begin
        stem = {case_dir, "/", name};
        slot_case[slot] = name;
        load_registers({stem, ".cfg.hex"}, slot * REG_SLOT, 0, cfg_count[slot]);
        load_beats({stem, ".in.hex"}, slot * IN_SLOT, IN_SLOT, 0, in_count[slot]);
        load_beats({stem, ".out.hex"}, slot * OUT_SLOT, OUT_SLOT, 1, out_count[slot]);
        load_registers({stem, ".st.hex"}, slot * REG_SLOT, 1, st_count[slot]);
        if (in_count[slot] == 0 || out_count[slot] == 0 || st_count[slot] == 0) begin
            report_error($sformatf("case %s cannot run without its vectors", name));
            finish_run;
        end
    end
endtask

function automatic [31:0] expected_status(input integer slot, input [11:0] address, output integer found);
    integer i;
    begin
        found = 0;
        expected_status = 32'd0;
        for (i = 0; i < st_count[slot]; i = i + 1)
            if (st_mem[slot * REG_SLOT + i][43:32] == address) begin
                found = 1;
                expected_status = st_mem[slot * REG_SLOT + i][31:0];
            end
    end
endfunction

// ======================================================================
// Capture stream
// ======================================================================

integer play_on;
integer play_started;
integer play_base;
integer play_count;
integer play_index;
integer play_taken;
integer play_closed;
integer play_start_cycle;
integer cap_noise;

initial begin
    play_on    = 0;
    cap_noise  = 0;
    cap_tvalid = 1'b0;
    cap_tuser  = 1'b0;
    cap_tdata  = 32'd0;
end

// Line i of a case is offered i cycles after the first cycle in which
// cap_tready is high, with no gaps, whether or not it is taken.
always @(negedge clk) begin
    if (play_on != 0 && play_started == 0 && cap_tready === 1'b1) begin
        play_started     = 1;
        play_start_cycle = cycle;
    end
    if (play_on != 0 && play_started != 0) begin
        if (play_index < play_count) begin
            {cap_tuser, cap_tdata} = in_mem[play_base + play_index][32:0];
            cap_tvalid = 1'b1;
            if (cap_tready) begin
                play_taken = play_taken + 1;
                if (play_closed != 0)
                    report_error("cap_tready rose again in one capture");
            end else if (play_taken > 0)
                play_closed = 1;
            play_index = play_index + 1;
        end else begin
            cap_tvalid = 1'b0;
            cap_tuser  = 1'b0;
            play_on    = 0;
        end
    end else if (cap_noise != 0) begin
        cap_tvalid = random32(0) % 4 != 0;
        cap_tuser  = random32(0) % 8 == 0;
        cap_tdata  = random32(0);
    end else begin
        cap_tvalid = 1'b0;
        cap_tuser  = 1'b0;
    end
end

task automatic start_player(input integer slot);
    begin
        play_base    = slot * IN_SLOT;
        play_count   = in_count[slot];
        play_index   = 0;
        play_taken   = 0;
        play_closed  = 0;
        play_started = 0;
        play_on      = 1;
    end
endtask

// ======================================================================
// Detector stream
// ======================================================================

reg [32:0] exp_mem [0:EXP_DEPTH-1];
integer    exp_wr;
integer    exp_rd;
integer    det_mode;
integer    det_pct;
integer    beats_taken;
integer    packets_done;
integer    last_beat_cycle;
integer    last_packet_cycle;
reg        det_wait;
reg [32:0] det_wait_beat;
reg        det_prev_rst_n;

initial begin
    exp_wr       = 0;
    exp_rd       = 0;
    det_mode     = 0;
    det_pct      = 100;
    beats_taken  = 0;
    packets_done = 0;
    last_packet_cycle = 0;
    det_wait     = 0;
    det_tready   = 1'b0;
    det_prev_rst_n = 1'b0;
end

// Ready is decided here and a beat counts as taken when it is valid at the
// falling edge with ready high, as neither can change before the next edge.
always @(negedge clk) begin
    case (det_mode)
        0:       det_tready = 1'b1;
        1:       det_tready = random_below(100) < det_pct;
        default: det_tready = 1'b0;
    endcase

    if (judge != 0) begin
        if (det_wait && rst_n && det_prev_rst_n &&
            (det_tvalid !== 1'b1 || {det_tlast, det_tdata} !== det_wait_beat))
            report_error("detector beat dropped or changed while waiting for det_tready");

        if (det_tvalid === 1'b1 && rst_n && core_reset_age > RESET_GRACE && exp_rd == exp_wr)
            report_error($sformatf("det_tvalid with no drain expected (beat %09h)", {det_tlast, det_tdata}));

        if (det_tvalid === 1'b1 && det_tready) begin
            if (exp_rd == exp_wr) begin
                if (rst_n && core_reset_age > RESET_GRACE)
                    report_error($sformatf("detector beat %09h taken with nothing to drain", {det_tlast, det_tdata}));
            end else begin
                if ({det_tlast, det_tdata} !== exp_mem[exp_rd % EXP_DEPTH])
                    report_error($sformatf("detector beat %0d of the run: seen %09h, expected %09h",
                                           beats_taken, {det_tlast, det_tdata}, exp_mem[exp_rd % EXP_DEPTH]));
                exp_rd = exp_rd + 1;
            end
            beats_taken     = beats_taken + 1;
            last_beat_cycle = cycle;
            if (det_tlast) begin
                packets_done      = packets_done + 1;
                last_packet_cycle = cycle;
            end
        end
    end

    det_wait       = det_tvalid === 1'b1 && !det_tready;
    det_wait_beat  = {det_tlast, det_tdata};
    det_prev_rst_n = rst_n;
end

task automatic push_expected(input integer slot);
    integer i;
    begin
        for (i = 0; i < out_count[slot]; i = i + 1) begin
            exp_mem[exp_wr % EXP_DEPTH] = out_mem[slot * OUT_SLOT + i][32:0];
            exp_wr = exp_wr + 1;
        end
    end
endtask

task automatic flush_expected;
    begin
        exp_rd = exp_wr;
    end
endtask

// ======================================================================
// AXI4-Lite master
// ======================================================================

integer csr_ready_pct;
realtime step_mark;
integer last_aw_edge;
integer last_w_edge;
integer last_ar_edge;
integer last_bvalid_cycle;

initial begin
    csr_ready_pct = 100;
    step_mark     = -1.0;
    csr_awvalid   = 1'b0;
    csr_wvalid    = 1'b0;
    csr_arvalid   = 1'b0;
    csr_bready    = 1'b1;
    csr_rready    = 1'b1;
    csr_awaddr    = 12'd0;
    csr_araddr    = 12'd0;
    csr_wdata     = 32'd0;
    csr_wstrb     = 4'd0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 16'd0;
end

// A step is the falling edge of clk inside the high phase of csr_clk. What
// is driven in a step is sampled at the next csr_clk edge, and the outputs
// read in a step hold until that edge. A transfer whose first step falls at
// step_mark starts there without waiting, so that several can start together.
task automatic csr_step(input integer first);
    begin
        if (!(first != 0 && $realtime == step_mark)) begin
            @(negedge clk);
            while (csr_clk !== 1'b1) @(negedge clk);
        end
    end
endtask

task automatic mark_step;
    begin
        @(negedge clk);
        while (csr_clk !== 1'b1) @(negedge clk);
        step_mark = $realtime;
    end
endtask

// ----------------------------------------------------------------------
// Write and read channel processes
// ----------------------------------------------------------------------

// Each channel is driven by one process that serves one request at a time,
// so the transfer loop is compiled once and not at every call.
reg        wr_go;
reg [11:0] wr_address;
reg [31:0] wr_data;
reg [3:0]  wr_strobe;
integer    wr_lead;
reg [1:0]  wr_resp;
integer    wr_outcome;

reg        rd_go;
reg [11:0] rd_address;
reg [31:0] rd_data;
reg [1:0]  rd_resp;
integer    rd_outcome;

initial begin
    wr_go = 1'b0;
    rd_go = 1'b0;
end

// Outcome 0 response taken, 1 dropped by csr_rst_n, 2 timed out
always begin : write_channel
    integer aw_delay;
    integer w_delay;
    integer steps;
    reg     aw_fire;
    reg     w_fire;
    reg     aw_done;
    reg     w_done;
    reg     seen_bvalid;
    wait (wr_go === 1'b1);
    aw_delay    = (wr_lead < 0) ? -wr_lead : 0;
    w_delay     = (wr_lead > 0) ? wr_lead : 0;
    aw_fire     = 0;
    w_fire      = 0;
    aw_done     = 0;
    w_done      = 0;
    seen_bvalid = 0;
    wr_resp     = 2'b11;
    wr_outcome  = 2;
    steps       = 0;
    while (wr_outcome == 2 && steps < CSR_TIMEOUT) begin
        csr_step(steps == 0);
        steps = steps + 1;
        if (aw_fire) begin aw_done = 1; csr_awvalid = 1'b0; aw_fire = 0; end
        if (w_fire)  begin w_done  = 1; csr_wvalid  = 1'b0; w_fire  = 0; end
        if (!csr_rst_n) begin
            csr_awvalid = 1'b0;
            csr_wvalid  = 1'b0;
            wr_outcome  = 1;
        end else begin
            if (!aw_done && aw_delay == 0) begin
                csr_awvalid = 1'b1;
                csr_awaddr  = wr_address;
                aw_fire     = csr_awready;
                if (aw_fire) last_aw_edge = csr_edges + 1;
            end
            if (!w_done && w_delay == 0) begin
                csr_wvalid = 1'b1;
                csr_wdata  = wr_data;
                csr_wstrb  = wr_strobe;
                w_fire     = csr_wready;
                if (w_fire) last_w_edge = csr_edges + 1;
            end
            if (aw_delay > 0) aw_delay = aw_delay - 1;
            if (w_delay > 0)  w_delay  = w_delay - 1;
            csr_bready = random_below(100) < csr_ready_pct;
            if (csr_bvalid === 1'b1) begin
                if (!(aw_done && w_done))
                    report_error($sformatf("write response to %03h before its address and data were taken", wr_address));
                if (!seen_bvalid) last_bvalid_cycle = cycle;
                seen_bvalid = 1;
                if (csr_bready) begin
                    wr_resp    = csr_bresp;
                    wr_outcome = 0;
                end
            end
        end
    end
    if (wr_outcome == 2) begin
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        report_error($sformatf("write to %03h timed out", wr_address));
    end
    wr_go = 1'b0;
end

always begin : read_channel
    integer steps;
    reg     ar_fire;
    reg     ar_done;
    wait (rd_go === 1'b1);
    ar_fire    = 0;
    ar_done    = 0;
    rd_data    = 32'd0;
    rd_resp    = 2'b11;
    rd_outcome = 2;
    steps      = 0;
    while (rd_outcome == 2 && steps < CSR_TIMEOUT) begin
        csr_step(steps == 0);
        steps = steps + 1;
        if (ar_fire) begin ar_done = 1; csr_arvalid = 1'b0; ar_fire = 0; end
        if (!csr_rst_n) begin
            csr_arvalid = 1'b0;
            rd_outcome  = 1;
        end else begin
            if (!ar_done) begin
                csr_arvalid = 1'b1;
                csr_araddr  = rd_address;
                ar_fire     = csr_arready;
                if (ar_fire) last_ar_edge = csr_edges + 1;
            end
            csr_rready = random_below(100) < csr_ready_pct;
            if (csr_rvalid === 1'b1) begin
                if (!ar_done)
                    report_error($sformatf("read data of %03h before its address was taken", rd_address));
                if (csr_rready) begin
                    rd_data    = csr_rdata;
                    rd_resp    = csr_rresp;
                    rd_outcome = 0;
                end
            end
        end
    end
    if (rd_outcome == 2) begin
        csr_arvalid = 1'b0;
        report_error($sformatf("read of %03h timed out", rd_address));
    end
    rd_go = 1'b0;
end

task automatic csr_write_lead(input [11:0] address, input [31:0] data, input [3:0] strobe,
                              input integer lead, output [1:0] resp, output integer outcome);
    begin
        wr_address = address;
        wr_data    = data;
        wr_strobe  = strobe;
        wr_lead    = lead;
        wr_go      = 1'b1;
        wait (wr_go === 1'b0);
        resp       = wr_resp;
        outcome    = wr_outcome;
    end
endtask

task automatic csr_read_full(input [11:0] address, output [31:0] data, output [1:0] resp,
                             output integer outcome);
    begin
        rd_address = address;
        rd_go      = 1'b1;
        wait (rd_go === 1'b0);
        data       = rd_data;
        resp       = rd_resp;
        outcome    = rd_outcome;
    end
endtask

task automatic csr_write_resp(input [11:0] address, input [31:0] data, input [3:0] strobe,
                              input [1:0] expected);
    reg [1:0] resp;
    integer   outcome;
    begin
        csr_write_lead(address, data, strobe, 0, resp, outcome);
        if (outcome == 1)
            report_error($sformatf("write to %03h dropped by a register reset", address));
        else if (outcome == 0 && resp != expected)
            report_error($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, resp, expected));
    end
endtask

task automatic csr_write(input [11:0] address, input [31:0] data);
    begin
        csr_write_resp(address, data, 4'hF, RESP_OKAY);
    end
endtask

task automatic csr_read(input [11:0] address, output [31:0] data);
    reg [1:0] resp;
    integer   outcome;
    begin
        csr_read_full(address, data, resp, outcome);
        if (outcome == 1)
            report_error($sformatf("read of %03h dropped by a register reset", address));
    end
endtask

task automatic csr_expect(input [11:0] address, input [31:0] expected, input [31:0] mask, input string what);
    reg [31:0] data;
    begin
        csr_read(address, data);
        if ((data & mask) !== (expected & mask))
            report_error($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)",
                                   what, address, data, expected, mask));
    end
endtask

task automatic csr_command(input [31:0] command, input [1:0] expected);
    begin
        csr_write_resp(REG_CMD, command, 4'h1, expected);
    end
endtask

// ======================================================================
// Status helpers
// ======================================================================

task automatic read_status(output [31:0] status);
    begin
        csr_read(REG_STATUS, status);
    end
endtask

task automatic wait_cycles(input integer count);
    begin
        repeat (count) @(negedge clk);
    end
endtask

task automatic wait_state(input [2:0] state, input integer limit, input string what);
    reg [31:0] status;
    integer    start;
    begin
        start = cycle;
        read_status(status);
        while (status[3:1] != state && cycle - start < limit)
            read_status(status);
        if (status[3:1] != state)
            report_error($sformatf("%s: STATUS.STATE %0d, expected %0d", what, status[3:1], state));
    end
endtask

task automatic expect_state(input [2:0] state, input string what);
    reg [31:0] status;
    begin
        read_status(status);
        if (status[3:1] != state)
            report_error($sformatf("%s: STATUS.STATE %0d, expected %0d", what, status[3:1], state));
    end
endtask

task automatic wait_core_ready(input integer limit);
    reg [31:0] status;
    integer    start;
    begin
        start = cycle;
        read_status(status);
        while (status[0] && cycle - start < limit)
            read_status(status);
        if (status[0])
            report_error("STATUS.CORE_RESET still set after rst_n was released");
    end
endtask

task automatic clear_irq;
    begin
        csr_write(REG_IRQ_STATUS, IRQ_ALL);
    end
endtask

// ======================================================================
// Configuration
// ======================================================================

localparam integer CONFIG_COUNT = 17;

function automatic [11:0] config_address(input integer index);
    begin
        case (index)
            0:       config_address = REG_WINDOW;
            1:       config_address = REG_POST_TRIGGER;
            2:       config_address = REG_EQ_TAPS_LO;
            3:       config_address = REG_EQ_TAPS_HI;
            4:       config_address = REG_PULSE_TAPS_LO;
            5:       config_address = REG_PULSE_TAPS_HI;
            6:       config_address = REG_SLICE_LEVEL;
            7:       config_address = REG_ERASE_THR;
            8:       config_address = REG_DET_FLOOR;
            default: config_address = REG_DECAY0 + 12'(4 * (index - 9));
        endcase
    end
endfunction

function automatic [31:0] reset_value(input [11:0] address);
    begin
        case (address)
            REG_ID:           reset_value = ID_VALUE;
            REG_WINDOW:       reset_value = 32'd128;
            REG_POST_TRIGGER: reset_value = 32'd512;
            REG_EQ_TAPS_LO:   reset_value = 32'h0040_0000;
            REG_SLICE_LEVEL:  reset_value = 32'd32;
            REG_ERASE_THR:    reset_value = 32'h000F_FFFF;
            REG_DET_FLOOR:    reset_value = 32'd1;
            default:          reset_value = 32'd0;
        endcase
    end
endfunction

function automatic [31:0] field_mask(input [11:0] address);
    begin
        case (address)
            REG_IRQ_ENABLE:    field_mask = 32'h0000_000F;
            REG_WINDOW:        field_mask = 32'h0000_00FF;
            REG_POST_TRIGGER:  field_mask = 32'h0000_03FF;
            REG_EQ_TAPS_LO:    field_mask = 32'hFFFF_FFFF;
            REG_EQ_TAPS_HI:    field_mask = 32'h0000_00FF;
            REG_PULSE_TAPS_LO: field_mask = 32'hFFFF_FFFF;
            REG_PULSE_TAPS_HI: field_mask = 32'h0000_00FF;
            REG_SLICE_LEVEL:   field_mask = 32'h0000_00FF;
            REG_ERASE_THR:     field_mask = 32'h000F_FFFF;
            REG_DET_FLOOR:     field_mask = 32'hFFFF_FFFF;
            default:           field_mask = 32'h0003_FFFF;
        endcase
    end
endfunction

// Every setting is first returned to its reset value, because the model
// takes registers that a case does not list at their reset values.
task automatic apply_config(input integer slot);
    integer i;
    integer j;
    integer listed;
    begin
        for (i = 0; i < CONFIG_COUNT; i = i + 1) begin
            listed = 0;
            for (j = 0; j < cfg_count[slot]; j = j + 1)
                if (cfg_mem[slot * REG_SLOT + j][43:32] == config_address(i)) listed = 1;
            if (listed == 0) csr_write(config_address(i), reset_value(config_address(i)));
        end
        for (j = 0; j < cfg_count[slot]; j = j + 1)
            csr_write(cfg_mem[slot * REG_SLOT + j][43:32], cfg_mem[slot * REG_SLOT + j][31:0]);
    end
endtask

// ======================================================================
// Case flow
// ======================================================================

integer lanes;
integer retry_figure;
integer latency_figure;
integer retry_count;

initial begin
    lanes          = 0;
    retry_figure   = 0;
    latency_figure = 0;
    retry_count    = 0;
end

task automatic wait_player(input string what);
    integer start;
    begin
        start = cycle;
        while (play_on != 0 && cycle - start < 4 * IN_SLOT) @(negedge clk);
        if (play_on != 0) begin
            report_error($sformatf("%s: cap_tready never rose after ARM", what));
            play_on = 0;
        end
    end
endtask

task automatic check_capture(input integer slot, input integer count_taken);
    integer    found;
    reg [31:0] lost;
    begin
        lost = expected_status(slot, REG_LOST_BEATS, found);
        if (count_taken && found && play_taken != in_count[slot] - lost)
            report_error($sformatf("%s: %0d beats taken by capture, expected %0d",
                                   slot_case[slot], play_taken, in_count[slot] - lost));
        if (cap_tready)
            report_error($sformatf("%s: cap_tready still high after the window", slot_case[slot]));
        csr_expect(REG_WIN_LENGTH, expected_status(slot, REG_WIN_LENGTH, found), 32'hFFFF_FFFF,
                   {slot_case[slot], " WIN_LENGTH"});
        csr_expect(REG_WIN_START, expected_status(slot, REG_WIN_START, found), 32'hFFFF_FFFF,
                   {slot_case[slot], " WIN_START"});
        csr_expect(REG_WIN_ONSET, expected_status(slot, REG_WIN_ONSET, found), 32'hFFFF_FFFF,
                   {slot_case[slot], " WIN_ONSET"});
    end
endtask

task automatic arm_and_capture(input integer slot);
    reg [31:0] status;
    begin
        start_player(slot);
        csr_command(CMD_ARM, RESP_OKAY);
        while (play_started == 0 && cycle - last_bvalid_cycle < 64) @(negedge clk);
        if (play_started == 0 || play_start_cycle - last_bvalid_cycle > CMD_TAKE_LIMIT + 4)
            report_error($sformatf("%s: cap_tready rose %0d cycles after the ARM response, expected at most %0d",
                                   slot_case[slot], play_start_cycle - last_bvalid_cycle, CMD_TAKE_LIMIT + 4));
        wait_player(slot_case[slot]);
        read_status(status);
        if (status[3:1] != STATE_HELD || !status[4])
            report_error($sformatf("%s: STATUS %08h after capture, expected held with a window",
                                   slot_case[slot], status));
        check_capture(slot, 1);
        csr_expect(REG_IRQ_STATUS, IRQ_CAPTURED, IRQ_CAPTURED, {slot_case[slot], " IRQ_STATUS.CAPTURED"});
    end
endtask

// The schedule bound is that of the specification: four passes of 2 L / 8
// cycles, three solves of at most 128 cycles with the pipeline, pad words and
// the 8 cycles to final sums ahead of each, and the latency of pass 4.
task automatic check_retry_time(input integer length, input integer perf, input integer latency,
                                input string what);
    integer reads;
    integer bound;
    begin
        reads = 4 * (2 * length / 8);
        bound = reads + 3 * (SOLVE_LIMIT + latency + PAD_CYCLES + SUMS_FINAL) + latency;
        $display("retry %s L %0d: PERF_RETRY %0d, reads %0d, schedule bound %0d, margin %0d",
                 what, length, perf, reads, bound, bound - perf);
        if (perf < reads)
            report_error($sformatf("%s: PERF_RETRY %0d is less than the %0d read cycles", what, perf, reads));
        if (perf > bound)
            report_error($sformatf("%s: PERF_RETRY %0d exceeds the schedule bound %0d", what, perf, bound));
        if (length == 8192 && perf > RETRY_LIMIT)
            report_error($sformatf("%s: PERF_RETRY %0d exceeds %0d", what, perf, RETRY_LIMIT));
        if (latency > LATENCY_LIMIT)
            report_error($sformatf("%s: PERF_LATENCY %0d exceeds %0d", what, latency, LATENCY_LIMIT));
        if (latency < 2)
            report_error($sformatf("%s: PERF_LATENCY %0d is below the two SRAM read cycles", what, latency));
    end
endtask

// Issue RETRY and wait for the DONE interrupt, which is the only one enabled.
task automatic retry_and_wait(input integer slot, output integer bench_cycles);
    integer    found;
    integer    start;
    integer    length;
    reg [31:0] perf;
    reg [31:0] latency;
    begin
        length = expected_status(slot, REG_WIN_LENGTH, found);
        push_expected(slot);
        clear_irq;
        csr_write(REG_IRQ_ENABLE, IRQ_DONE);
        csr_command(CMD_RETRY, RESP_OKAY);
        start = last_bvalid_cycle;
        while (csr_irq !== 1'b1 && cycle - start < 4 * length + 4000) csr_step(0);
        bench_cycles = cycle - start;
        if (csr_irq !== 1'b1) begin
            report_error($sformatf("%s: no DONE interrupt after RETRY", slot_case[slot]));
            bench_cycles = -1;
        end
        csr_expect(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_REFUSED, {slot_case[slot], " IRQ_STATUS after DONE"});
        csr_write(REG_IRQ_STATUS, IRQ_DONE);
        csr_expect(REG_IRQ_STATUS, 0, IRQ_DONE, {slot_case[slot], " DONE cleared"});
        if (csr_irq) report_error("csr_irq still high after DONE was cleared");

        csr_read(REG_PERF_RETRY, perf);
        csr_read(REG_PERF_LATENCY, latency);
        check_retry_time(length, perf, latency, slot_case[slot]);
        if (bench_cycles >= 0 && (bench_cycles - $signed(perf) < -CROSS_EARLY ||
                                  bench_cycles - $signed(perf) > CROSS_LATE))
            report_error($sformatf("%s: %0d cycles from RETRY response to DONE interrupt, PERF_RETRY %0d",
                                   slot_case[slot], bench_cycles, perf));
        if (length == 8192 && perf > retry_figure) retry_figure = perf;
        if (latency > latency_figure) latency_figure = latency;
        retry_count = retry_count + 1;
    end
endtask

task automatic check_results(input integer slot);
    integer    i;
    reg [11:0] address;
    reg [31:0] status;
    reg [31:0] fit;
    integer    found;
    begin
        for (i = 0; i < st_count[slot]; i = i + 1) begin
            address = st_mem[slot * REG_SLOT + i][43:32];
            csr_expect(address, st_mem[slot * REG_SLOT + i][31:0], 32'hFFFF_FFFF,
                       {slot_case[slot], " status register"});
        end
        fit = expected_status(slot, REG_FIT_STATUS, found);
        read_status(status);
        if (status[3:1] != STATE_DONE || !status[4] || status[0])
            report_error($sformatf("%s: STATUS %08h after DONE, expected done with a window", slot_case[slot], status));
        if (found && status[6] != !(fit[3] && fit[7] && fit[11]))
            report_error($sformatf("%s: STATUS.FIT_FAILED %0d with FIT_STATUS %03h", slot_case[slot], status[6], fit));
    end
endtask

task automatic wait_drained(input string what);
    integer    start;
    reg [31:0] status;
    begin
        start = cycle;
        while (exp_rd != exp_wr && cycle - start < 64 * OUT_SLOT) @(negedge clk);
        if (exp_rd != exp_wr) begin
            report_error($sformatf("%s: drain stopped with %0d beats missing", what, exp_wr - exp_rd));
            flush_expected;
        end
        wait_cycles(8);
        read_status(status);
        if (status[5])
            report_error($sformatf("%s: STATUS.DRAINING still set after the last beat", what));
        csr_expect(REG_IRQ_STATUS, IRQ_DRAINED, IRQ_DRAINED, {what, " IRQ_STATUS.DRAINED"});
    end
endtask

task automatic run_case(input integer slot);
    integer bench_cycles;
    begin
        $display("case %s", slot_case[slot]);
        apply_config(slot);
        clear_irq;
        arm_and_capture(slot);
        retry_and_wait(slot, bench_cycles);
        check_results(slot);
        wait_drained(slot_case[slot]);
    end
endtask

// ======================================================================
// Resets
// ======================================================================

integer reset_noise;

initial reset_noise = 0;

task automatic randomize_csr_inputs;
    begin
        csr_awvalid = random32(0) % 2;
        csr_wvalid  = random32(0) % 2;
        csr_arvalid = random32(0) % 2;
        csr_bready  = random32(0) % 2;
        csr_rready  = random32(0) % 2;
        csr_awaddr  = random32(0) % 12'h0D0;
        csr_araddr  = random32(0) % 12'h0D0;
        csr_wdata   = random32(0);
        csr_wstrb   = random32(0);
    end
endtask

task automatic quiet_csr_inputs;
    begin
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_arvalid = 1'b0;
        csr_bready  = 1'b1;
        csr_rready  = 1'b1;
    end
endtask

// kind 0 asserts rst_n, 1 csr_rst_n and 2 both, each for its minimum length.
// With align set the pulse starts at the next step. For kind 2, csr_rst_n
// follows rst_n by skew cycles.
task automatic pulse_reset(input integer kind, input integer skew, input integer align);
    integer core_left;
    integer csr_left;
    integer csr_wait;
    begin
        if (align != 0) begin
            @(negedge clk);
            while (csr_clk !== 1'b1) @(negedge clk);
        end
        core_left = (kind != 1) ? CORE_RESET_MIN : 0;
        csr_left  = (kind != 0) ? 2 * CSR_RESET_MIN : 0;
        csr_wait  = (kind == 2) ? skew : 0;
        if (core_left > 0) rst_n = 1'b0;
        if (csr_left > 0 && csr_wait == 0) csr_rst_n = 1'b0;
        if (csr_rst_n == 1'b0 && reset_noise != 0) randomize_csr_inputs;
        if (reset_noise != 0 && kind != 1) cap_noise = 1;
        while (core_left > 0 || csr_left > 0) begin
            @(negedge clk);
            if (core_left > 0) begin
                core_left = core_left - 1;
                if (core_left == 0) rst_n = 1'b1;
            end
            if (csr_left > 0) begin
                if (csr_wait > 0) begin
                    csr_wait = csr_wait - 1;
                    if (csr_wait == 0) csr_rst_n = 1'b0;
                end else begin
                    csr_left = csr_left - 1;
                    if (csr_left == 0) begin
                        csr_rst_n = 1'b1;
                        quiet_csr_inputs;
                    end else if (reset_noise != 0)
                        randomize_csr_inputs;
                end
            end
        end
        // A release on a step lets the next transfer start in the first
        // csr_clk cycle after the reset.
        if (csr_clk === 1'b1) step_mark = $realtime;
    end
endtask

// ======================================================================
// Test: workload
// ======================================================================

task automatic test_workload;
    integer    window;
    integer    slot;
    integer    bench_cycles;
    reg [31:0] value;
    begin
        load_case(0, "work_a");
        load_case(1, "work_b");
        det_mode = 1;
        det_pct  = 70;
        csr_read(REG_LANES, value);
        $display("LANES %0d", value);
        for (window = 0; window < 4; window = window + 1) begin
            slot = window % 2;
            $display("workload window %0d: %s", window, slot_case[slot]);
            apply_config(slot);
            clear_irq;
            if (window > 0 && exp_rd == exp_wr)
                report_error("workload: the previous window finished draining before the next ARM");
            arm_and_capture(slot);
            retry_and_wait(slot, bench_cycles);
            $display("workload window %0d: %0d bench cycles from RETRY response to DONE interrupt",
                     window, bench_cycles);
            check_results(slot);
        end
        wait_drained("workload");
        if (retry_count != 4)
            report_error("workload: not every window completed");
        $display("FIGURE retry_cycles %0d", retry_figure);
        $display("FIGURE correction_latency %0d", latency_figure);
        if (retry_figure > RETRY_LIMIT || retry_figure == 0)
            report_error($sformatf("retry_cycles %0d outside 1 to %0d", retry_figure, RETRY_LIMIT));
        if (latency_figure > LATENCY_LIMIT || latency_figure == 0)
            report_error($sformatf("correction_latency %0d outside 1 to %0d", latency_figure, LATENCY_LIMIT));
    end
endtask

// ======================================================================
// Test: directed cases
// ======================================================================

task automatic run_named(input string name);
    begin
        load_case(0, name);
        run_case(0);
    end
endtask

function automatic string case_name(input integer index);
    begin
        case (group * 16 + index)
            16:      case_name = "on_early";
            17:      case_name = "on_mid";
            18:      case_name = "on_late";
            19:      case_name = "win_1k";
            20:      case_name = "short";
            21:      case_name = "early";
            32:      case_name = "win_8k";
            33:      case_name = "fullscale";
            34:      case_name = "decay1";
            35:      case_name = "tie";
            48:      case_name = "nofit";
            49:      case_name = "flag2";
            50:      case_name = "wrap";
            51:      case_name = "eqsat";
            52:      case_name = "lost";
            53:      case_name = "after";
            64:      case_name = "vary0";
            65:      case_name = "vary1";
            66:      case_name = "vary2";
            67:      case_name = "vary3";
            68:      case_name = "vary4";
            69:      case_name = "vary5";
            70:      case_name = "vary6";
            71:      case_name = "vary7";
            72:      case_name = "gain";
            73:      case_name = "carry";
            74:      case_name = "half_up";
            75:      case_name = "half_down";
            default: case_name = "";
        endcase
    end
endfunction

// The no-fit case "after" follows the corrected case "lost", so a stale
// estimate would show in its results.
task automatic test_cases;
    integer index;
    begin
        det_mode = 1;
        det_pct  = 85;
        if (case_name(0) == "")
            report_error($sformatf("no cases in group %0d", group));
        for (index = 0; case_name(index) != ""; index = index + 1)
            run_named(case_name(index));
    end
endtask

// ======================================================================
// Test: resets
// ======================================================================

// After rst_n the core holds no window, runs nothing and refuses RETRY.
task automatic check_core_cleared(input string what);
    reg [31:0] status;
    begin
        play_on = 0;
        flush_expected;
        wait_core_ready(64);
        read_status(status);
        if (status[3:1] != STATE_IDLE || status[4] || status[5])
            report_error($sformatf("%s: STATUS %08h after rst_n, expected idle with no window", what, status));
        if (cap_tready) report_error($sformatf("%s: cap_tready high after rst_n", what));
        csr_expect(REG_LOST_BEATS, 0, 32'hFFFF_FFFF, {what, " LOST_BEATS after rst_n"});
        clear_irq;
        wait_cycles(1500);
        csr_expect(REG_IRQ_STATUS, 0, IRQ_CAPTURED | IRQ_DONE | IRQ_DRAINED, {what, " events after rst_n"});
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(12);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, {what, " RETRY with no window"});
        clear_irq;
        expect_state(STATE_IDLE, {what, " after a refused RETRY"});
    end
endtask

task automatic check_registers_reset(input string what);
    integer i;
    begin
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, " ID"});
        csr_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, {what, " IRQ_ENABLE"});
        for (i = 0; i < CONFIG_COUNT; i = i + 1)
            if (i < 9 || i - 9 < lanes)
                csr_expect(config_address(i), reset_value(config_address(i)), 32'hFFFF_FFFF,
                           {what, " reset value"});
        if (csr_irq) report_error($sformatf("%s: csr_irq high after csr_rst_n", what));
    end
endtask

// The first command after rst_n is written in the first cycle after the
// release and repeated until it is accepted, with SLVERR while the core
// still reports reset.
task automatic arm_after_core_reset(input integer slot);
    reg [1:0]  resp;
    integer    outcome;
    integer    tries;
    integer    start;
    reg [31:0] status;
    begin
        start_player(slot);
        cap_noise = 1;
        resp  = RESP_SLVERR;
        tries = 0;
        while (resp != RESP_OKAY && tries < 32) begin
            csr_write_lead(REG_CMD, CMD_ARM, 4'h1, 0, resp, outcome);
            if (resp != RESP_OKAY && resp != RESP_SLVERR)
                report_error($sformatf("ARM after rst_n: response %0d", resp));
            tries = tries + 1;
        end
        if (resp != RESP_OKAY) report_error("ARM never accepted after rst_n");
        start = cycle;
        while (play_started == 0 && cycle - start < 2 * CMD_TAKE_LIMIT + 8) @(negedge clk);
        if (play_started == 0)
            report_error("ARM answered OKAY after rst_n but capture did not start");
        cap_noise = 0;
    end
endtask

// Finish a case whose ARM has already been issued.
task automatic finish_case(input integer slot, input integer count_taken);
    integer    bench_cycles;
    reg [31:0] status;
    begin
        wait_player(slot_case[slot]);
        read_status(status);
        if (status[3:1] != STATE_HELD)
            report_error($sformatf("%s: STATUS %08h after capture, expected held", slot_case[slot], status));
        check_capture(slot, count_taken);
        retry_and_wait(slot, bench_cycles);
        check_results(slot);
        wait_drained(slot_case[slot]);
    end
endtask

// phase 0 capture, 1 pass, 2 solve, 3 drain
task automatic reset_in_phase(input integer kind, input integer phase, input integer offset, input integer skew);
    integer    length;
    integer    found;
    integer    start;
    integer    drain_start;
    reg [31:0] status;
    string     what;
    begin
        what = $sformatf("reset kind %0d phase %0d offset %0d", kind, phase, offset);
        $display("%s", what);
        length = expected_status(0, REG_WIN_LENGTH, found);
        apply_config(0);
        clear_irq;
        start_player(0);
        csr_command(CMD_ARM, RESP_OKAY);
        if (phase == 0) begin
            while (play_started == 0) @(negedge clk);
            wait_cycles(offset % (in_count[0] - 8));
        end else begin
            wait_player(what);
            check_capture(0, 1);
            push_expected(0);
            csr_command(CMD_RETRY, RESP_OKAY);
            if (phase == 1) wait_cycles(offset % (length / 4));
            if (phase == 2) wait_cycles(length / 4 + 24 + offset % 96);
            if (phase == 3) begin
                drain_start = beats_taken;
                start = cycle;
                while (beats_taken == drain_start && cycle - start < 4 * length + 4000) @(negedge clk);
                wait_cycles(offset % (length / 8));
            end
        end

        pulse_reset(kind, skew, 1);

        if (kind == 0) begin
            // ARM in the first cycle after the release, or a check that the
            // core was cleared, on alternate phases
            if (phase % 2 == 0) begin
                csr_read(REG_ID, status);
                if (status != ID_VALUE)
                    report_error($sformatf("%s: ID read %08h in the first cycle after rst_n", what, status));
                check_core_cleared(what);
            end else begin
                play_on = 0;
                flush_expected;
            end
            arm_after_core_reset(0);
            finish_case(0, 1);
        end else if (kind == 2) begin
            csr_read(REG_ID, status);
            if (status != ID_VALUE)
                report_error($sformatf("%s: ID read %08h in the first cycle after both resets", what, status));
            check_registers_reset(what);
            check_core_cleared(what);
            apply_config(0);
            clear_irq;
            arm_after_core_reset(0);
            finish_case(0, 1);
        end else begin
            // The core carries on with its own copy of the settings. The
            // registers are rewritten before RETRY, which loads them again.
            csr_read(REG_ID, status);
            if (status != ID_VALUE) report_error($sformatf("%s: ID read %08h in the first cycle after csr_rst_n", what, status));
            check_registers_reset(what);
            apply_config(0);
            if (phase == 0) finish_case(0, 1);
            else begin
                wait_state(STATE_DONE, 4 * length + 4000, what);
                check_results(0);
                start = cycle;
                while (exp_rd != exp_wr && cycle - start < 8 * length) @(negedge clk);
                if (exp_rd != exp_wr) begin
                    report_error($sformatf("%s: drain incomplete after csr_rst_n", what));
                    flush_expected;
                end
                wait_cycles(16);
                clear_irq;
                wait_cycles(2 * length);
                csr_expect(REG_IRQ_STATUS, 0, IRQ_ALL, {what, " no second retry or drain"});
            end
        end
    end
endtask

// ARM with a reset asserted offset falling edges after the write is
// offered. An extra refused command on alternate runs leaves the register
// side's command toggle at either value.
task automatic reset_in_command(input integer kind, input integer offset, input integer flip);
    reg [1:0]  resp;
    integer    outcome;
    reg [31:0] status;
    reg [31:0] prior;
    integer    handshake_before;
    string     what;
    begin
        what = $sformatf("command transfer, reset kind %0d at offset %0d", kind, offset);
        apply_config(0);
        if (flip) csr_command(CMD_DISARM, RESP_OKAY);
        read_status(prior);
        wait_cycles(16);
        clear_irq;
        start_player(0);
        handshake_before = last_w_edge;
        mark_step;
        fork
            csr_write_lead(REG_CMD, CMD_ARM, 4'h1, 0, resp, outcome);
            begin
                wait_cycles(offset);
                pulse_reset(kind, 0, 0);
            end
        join
        wait_cycles(16);
        if (kind != 1) wait_core_ready(64);
        read_status(status);
        if (kind != 1) begin
            if (status[3:1] != STATE_IDLE || cap_tready)
                report_error($sformatf("%s: STATUS %08h, cap_tready %0d; the core must stay idle after rst_n",
                                       what, status, cap_tready));
            play_on = 0;
            repeat (48) begin
                @(negedge clk);
                if (cap_tready) report_error($sformatf("%s: capture started with no new command", what));
            end
        end else begin
            csr_expect(REG_IRQ_STATUS, 0, IRQ_DONE | IRQ_DRAINED | IRQ_REFUSED, {what, " events after csr_rst_n"});
            if (outcome == 0 && resp != RESP_OKAY)
                report_error($sformatf("%s: ARM answered %0d", what, resp));
            if (play_started != 0) begin
                $display("%s: ARM taken, response %0d", what, outcome == 0 ? resp : 2'd3);
                if (last_w_edge == handshake_before)
                    report_error($sformatf("%s: capture armed by a write that was never taken", what));
                apply_config(0);
                finish_case(0, 1);
            end else begin
                $display("%s: ARM lost, response %0d", what, outcome == 0 ? resp : 2'd3);
                if (status[3:1] != prior[3:1])
                    report_error($sformatf("%s: STATUS %08h after a lost ARM, %08h before", what, status, prior));
                wait_cycles(40);
                if (cap_tready || play_started != 0)
                    report_error($sformatf("%s: capture started late with no command", what));
                play_on = 0;
            end
        end
    end
endtask

// RETRY of a held window with csr_rst_n alone at each offset: the retry
// runs once or not at all.
task automatic retry_in_register_reset(input integer offset);
    reg [1:0]  resp;
    integer    outcome;
    integer    length;
    integer    found;
    integer    drained_before;
    integer    handshake_before;
    integer    start;
    reg [31:0] status;
    string     what;
    begin
        what   = $sformatf("RETRY with csr_rst_n at offset %0d", offset);
        length = expected_status(0, REG_WIN_LENGTH, found);
        apply_config(0);
        clear_irq;
        push_expected(0);
        drained_before   = exp_rd;
        handshake_before = last_w_edge;
        mark_step;
        fork
            csr_write_lead(REG_CMD, CMD_RETRY, 4'h1, 0, resp, outcome);
            begin
                wait_cycles(offset);
                pulse_reset(1, 0, 0);
            end
        join
        start = cycle;
        while (exp_rd == drained_before && cycle - start < 2 * length + 1000) @(negedge clk);
        while (exp_rd != exp_wr && exp_rd != drained_before && cycle - start < 4 * length + 2000) @(negedge clk);
        if (exp_rd == drained_before) begin
            flush_expected;
            $display("%s: RETRY lost, response %0d", what, outcome == 0 ? resp : 2'd3);
        end else begin
            $display("%s: RETRY taken, response %0d", what, outcome == 0 ? resp : 2'd3);
            if (last_w_edge == handshake_before)
                report_error($sformatf("%s: retry run by a write that was never taken", what));
            if (exp_rd != exp_wr) begin
                report_error($sformatf("%s: drain incomplete", what));
                flush_expected;
            end
        end
        wait_cycles(16);
        read_status(status);
        if (status[3:1] != STATE_DONE && status[3:1] != STATE_HELD)
            report_error($sformatf("%s: STATUS %08h, expected held or done", what, status));
        if (status[3:1] == STATE_DONE) check_results(0);
        clear_irq;
        wait_cycles(2 * length);
        csr_expect(REG_IRQ_STATUS, 0, IRQ_ALL, {what, " no second retry or drain"});
    end
endtask

// CMD while rst_n is held is answered SLVERR and issues nothing.
task automatic command_in_core_reset;
    reg [31:0] status;
    begin
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(2 * CORE_RESET_MIN);
        read_status(status);
        if (!status[0])
            report_error($sformatf("STATUS %08h with rst_n asserted, expected CORE_RESET", status));
        csr_command(CMD_ARM, RESP_SLVERR);
        csr_command(CMD_RETRY, RESP_SLVERR);
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_ready(64);
        repeat (48) begin
            @(negedge clk);
            if (cap_tready) report_error("capture armed by a CMD written during rst_n");
        end
        read_status(status);
        if (status[3:1] != STATE_IDLE)
            report_error($sformatf("STATUS %08h after CMD during rst_n, expected idle", status));
    end
endtask

task automatic test_reset;
    integer kind;
    integer phase;
    integer offset;
    integer i;
    begin
        load_case(0, "win_1k");
        det_mode = 1;
        det_pct  = 80;
        csr_read(REG_LANES, lanes);
        command_in_core_reset;

        // each reset alone and both in every operation, then random states
        // with random port values during the reset
        for (i = 0; i < 16; i = i + 1) begin
            reset_noise = i >= 12;
            kind        = (i < 12) ? i / 4 : random_below(3);
            phase       = (i < 12) ? i % 4 : random_below(4);
            reset_in_phase(kind, phase, random_below(1 << 16), random_below(12));
        end
        reset_noise = 0;

        // every cycle of a command transfer
        for (kind = 0; kind < 3; kind = kind + 1)
            for (offset = 0; offset < 14; offset = offset + 1)
                reset_in_command(kind, offset, (offset + kind + seed) % 2);

        // csr_rst_n alone across a RETRY transfer
        apply_config(0);
        clear_irq;
        arm_and_capture(0);
        for (offset = 4; offset < 16; offset = offset + 1)
            retry_in_register_reset(offset + (seed % 2));
    end
endtask

// ======================================================================
// Test: handshakes
// ======================================================================

task automatic check_unlisted;
    integer    i;
    reg [11:0] address;
    begin
        for (i = 0; i < 14; i = i + 1) begin
            case (i)
                0:  address = 12'h01C;
                1:  address = 12'h03C;
                2:  address = 12'h060;
                3:  address = 12'h07C;
                4:  address = 12'h0B4;
                5:  address = 12'h0BC;
                6:  address = 12'h0CC;
                7:  address = 12'h0D0;
                8:  address = 12'h100;
                9:  address = 12'h400;
                10: address = 12'h800;
                11: address = 12'hFFC;
                12: address = 12'h1C0;
                default: address = 12'hF14;
            endcase
            csr_write_resp(address, random32(0), 4'hF, RESP_OKAY);
            csr_expect(address, 0, 32'hFFFF_FFFF, "unlisted address");
        end
        // the two low address bits are ignored
        csr_expect(REG_ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
        csr_expect(REG_WINDOW | 12'h2, 32'd128, 32'hFFFF_FFFF, "WINDOW at an unaligned address");
        for (i = 0; i < CONFIG_COUNT; i = i + 1)
            if (i < 9 || i - 9 < lanes)
                csr_expect(config_address(i), reset_value(config_address(i)), 32'hFFFF_FFFF,
                           "setting after writes to unlisted addresses");
    end
endtask

task automatic check_strobes;
    integer    i;
    integer    j;
    reg [11:0] address;
    reg [31:0] model;
    reg [31:0] data;
    reg [3:0]  strobe;
    reg [1:0]  resp;
    integer    outcome;
    begin
        for (i = 2; i < 9 + lanes; i = i + 1) begin
            address = config_address(i);
            model   = random32(0) & field_mask(address);
            csr_write(address, model);
            for (j = 0; j < 4; j = j + 1) begin
                data   = random32(0);
                strobe = random32(0);
                csr_write_lead(address, data, strobe, 0, resp, outcome);
                if (strobe[0]) model[7:0]   = data[7:0];
                if (strobe[1]) model[15:8]  = data[15:8];
                if (strobe[2]) model[23:16] = data[23:16];
                if (strobe[3]) model[31:24] = data[31:24];
                model = model & field_mask(address);
                csr_expect(address, model, 32'hFFFF_FFFF, $sformatf("byte strobes %b", strobe));
            end
            csr_write(address, reset_value(address));
        end
    end
endtask

// Write and read of one register offered in the same step: a read taken at
// or before the write's edge returns the old value, and one taken two or
// more edges later the new value.
task automatic check_same_cycle(input [11:0] address, input [31:0] old_value, input [31:0] new_value);
    reg [31:0] data;
    reg [1:0]  read_resp;
    reg [1:0]  write_resp;
    integer    read_outcome;
    integer    write_outcome;
    integer    write_edge;
    begin
        csr_write(address, old_value);
        mark_step;
        fork
            csr_write_lead(address, new_value, 4'hF, 0, write_resp, write_outcome);
            csr_read_full(address, data, read_resp, read_outcome);
        join
        write_edge = (last_aw_edge > last_w_edge) ? last_aw_edge : last_w_edge;
        if (last_ar_edge <= write_edge && data != (old_value & field_mask(address)))
            report_error($sformatf("read with a write of %03h in one cycle returned %08h, expected old %08h",
                                   address, data, old_value));
        if (last_ar_edge > write_edge + 1 && data != (new_value & field_mask(address)))
            report_error($sformatf("read after a write of %03h returned %08h, expected %08h",
                                   address, data, new_value));
        if (last_ar_edge == write_edge) $display("write and read of %03h taken in one cycle", address);
        csr_expect(address, new_value, field_mask(address), "write after a same-cycle read");
    end
endtask

task automatic check_orders;
    integer    lead;
    reg [1:0]  resp;
    integer    outcome;
    reg [31:0] data;
    begin
        for (lead = -3; lead <= 3; lead = lead + 1) begin
            data = random32(0);
            csr_write_lead(REG_DET_FLOOR, data, 4'hF, lead, resp, outcome);
            if (outcome != 0 || resp != RESP_OKAY)
                report_error($sformatf("write with lead %0d: outcome %0d response %0d", lead, outcome, resp));
            csr_expect(REG_DET_FLOOR, data, 32'hFFFF_FFFF, $sformatf("write with lead %0d", lead));
        end
        csr_write(REG_DET_FLOOR, 32'd1);
    end
endtask

task automatic check_irq_w1c;
    begin
        clear_irq;
        csr_write(REG_IRQ_ENABLE, IRQ_REFUSED);
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(16);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "RETRY while idle is refused");
        if (!csr_irq) report_error("csr_irq low with REFUSED set and enabled");
        csr_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_REFUSED);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "W1C of other bits keeps REFUSED");
        csr_write(REG_IRQ_ENABLE, 0);
        wait_cycles(4);
        if (csr_irq) report_error("csr_irq high with its bit disabled");
        csr_write(REG_IRQ_ENABLE, IRQ_REFUSED);
        wait_cycles(4);
        if (!csr_irq) report_error("csr_irq low after REFUSED was enabled again");
        csr_write(REG_IRQ_STATUS, IRQ_REFUSED);
        csr_expect(REG_IRQ_STATUS, 0, IRQ_ALL, "W1C of REFUSED");
        wait_cycles(4);
        if (csr_irq) report_error("csr_irq high after W1C");

        // refused writes to CMD issue nothing
        csr_command(32'd3, RESP_SLVERR);
        csr_command(32'd6, RESP_SLVERR);
        csr_command(32'd0, RESP_SLVERR);
        csr_write_resp(REG_CMD, CMD_ARM, 4'hE, RESP_SLVERR);
        wait_cycles(16);
        csr_expect(REG_IRQ_STATUS, 0, IRQ_ALL, "CMD answered SLVERR raises no event");
        expect_state(STATE_IDLE, "CMD answered SLVERR");
        if (cap_tready) report_error("capture armed by a refused CMD write");

        csr_command(CMD_DISARM, RESP_OKAY);
        wait_cycles(16);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "DISARM while idle is refused");
        clear_irq;
        csr_write(REG_IRQ_ENABLE, 0);
    end
endtask

task automatic check_decay_lanes;
    integer   i;
    reg [1:0] resp;
    integer   outcome;
    begin
        csr_read(REG_LANES, lanes);
        $display("LANES %0d", lanes);
        if (lanes < 4 || lanes > 8) report_error($sformatf("LANES reads %0d, outside 4 to 8", lanes));
        for (i = 0; i < 8; i = i + 1)
            csr_write(REG_DECAY0 + 12'(4 * i), 32'hFFFF_F000 | i);
        for (i = 0; i < 8; i = i + 1)
            csr_expect(REG_DECAY0 + 12'(4 * i), (i < lanes) ? (32'h3_F000 | i) : 0, 32'hFFFF_FFFF,
                       $sformatf("DECAY%0d with LANES %0d", i, lanes));
        for (i = 0; i < 8; i = i + 1)
            csr_write(REG_DECAY0 + 12'(4 * i), 0);
        csr_write_lead(REG_ID, 32'h0, 4'hF, 0, resp, outcome);
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        csr_write_lead(REG_LANES, 32'h0, 4'hF, 0, resp, outcome);
        csr_expect(REG_LANES, lanes, 32'hFFFF_FFFF, "LANES after a write");
    end
endtask

// ARM, DISARM and refused commands around a capture.
task automatic check_command_states;
    reg [31:0] status;
    begin
        clear_irq;
        csr_command(CMD_ARM, RESP_OKAY);
        wait_cycles(12);
        if (!cap_tready) report_error("cap_tready low after ARM");
        expect_state(STATE_ARMED, "after ARM");
        csr_command(CMD_ARM, RESP_OKAY);
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(16);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "ARM and RETRY while armed are refused");
        clear_irq;
        csr_command(CMD_DISARM, RESP_OKAY);
        wait_cycles(12);
        if (cap_tready) report_error("cap_tready high after DISARM");
        read_status(status);
        if (status[3:1] != STATE_IDLE || status[4])
            report_error($sformatf("STATUS %08h after DISARM, expected idle with no window", status));
        csr_expect(REG_IRQ_STATUS, 0, IRQ_ALL, "DISARM while armed is taken");
    end
endtask

// Settings written during capture and passes are stored at once and used
// from the next ARM (W, PT) or RETRY (the others).
task automatic check_settings_between_windows;
    integer    bench_cycles;
    integer    j;
    reg [11:0] address;
    reg [31:0] status;
    begin
        apply_config(0);
        clear_irq;
        start_player(0);
        csr_command(CMD_ARM, RESP_OKAY);
        while (play_started == 0) @(negedge clk);
        csr_write(REG_WINDOW, 32'd16);
        csr_write(REG_POST_TRIGGER, 32'd2);
        csr_expect(REG_WINDOW, 32'd16, 32'hFFFF_FFFF, "WINDOW written during capture");
        csr_expect(REG_POST_TRIGGER, 32'd2, 32'hFFFF_FFFF, "POST_TRIGGER written during capture");
        wait_player(slot_case[0]);
        check_capture(0, 1);
        apply_config(0);

        push_expected(0);
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(20);
        for (j = 0; j < cfg_count[1]; j = j + 1) begin
            address = cfg_mem[REG_SLOT + j][43:32];
            csr_write(address, cfg_mem[REG_SLOT + j][31:0]);
            csr_expect(address, (address >= REG_DECAY0 + 12'(4 * lanes) && address < REG_WIN_LENGTH) ?
                                0 : cfg_mem[REG_SLOT + j][31:0],
                       32'hFFFF_FFFF, "setting written during a retry");
        end
        wait_state(STATE_DONE, 8000, "retry with settings rewritten");
        check_results(0);
        wait_drained(slot_case[0]);

        clear_irq;
        apply_config(1);
        arm_and_capture(1);
        retry_and_wait(1, bench_cycles);
        check_results(1);
        wait_drained(slot_case[1]);
    end
endtask

// With det_tready low the drain of one window stalls, the next window is
// armed and captured, and its pass 4 waits for the drain.
task automatic check_pass4_wait;
    integer    bench_cycles;
    integer    length;
    integer    found;
    integer    start;
    integer    done_cycle;
    reg [31:0] status;
    reg [31:0] latency;
    begin
        length = expected_status(1, REG_WIN_LENGTH, found);
        apply_config(0);
        clear_irq;
        arm_and_capture(0);
        det_mode = 2;
        retry_and_wait(0, bench_cycles);
        check_results(0);
        wait_cycles(8);
        read_status(status);
        if (!status[5]) report_error($sformatf("STATUS %08h with a stalled drain, expected DRAINING", status));
        if (!det_tvalid) report_error("det_tvalid low with the drain stalled");

        apply_config(1);
        clear_irq;
        arm_and_capture(1);
        push_expected(1);
        csr_write(REG_IRQ_ENABLE, IRQ_DONE);
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(3 * (length / 4 + SOLVE_LIMIT + 64) + 400);
        read_status(status);
        if (status[3:1] != STATE_RETRY)
            report_error($sformatf("STATUS %08h while pass 4 waits, expected retry", status));
        csr_expect(REG_IRQ_STATUS, 0, IRQ_DONE, "no DONE while pass 4 waits for the drain");
        csr_command(CMD_RETRY, RESP_OKAY);
        wait_cycles(16);
        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED | IRQ_DONE, "RETRY while pass 4 waits is refused");
        csr_write(REG_IRQ_STATUS, IRQ_REFUSED);

        det_mode = 1;
        start = cycle;
        while (csr_irq !== 1'b1 && cycle - start < 8 * length) csr_step(0);
        done_cycle = cycle;
        if (csr_irq !== 1'b1) report_error("no DONE after the stalled drain was released");
        csr_read(REG_PERF_LATENCY, latency);
        $display("pass 4 wait: last beat of the drain at %0d, DONE at %0d", last_packet_cycle, done_cycle);
        if (done_cycle - last_packet_cycle < 2 * length / 8)
            report_error($sformatf("DONE %0d cycles after the drain ended, pass 4 takes at least %0d",
                                   done_cycle - last_packet_cycle, 2 * length / 8));
        if (done_cycle - last_packet_cycle > 2 * length / 8 + latency + CROSS_LATE)
            report_error($sformatf("DONE %0d cycles after the drain ended, expected at most %0d",
                                   done_cycle - last_packet_cycle, 2 * length / 8 + latency + CROSS_LATE));
        csr_write(REG_IRQ_STATUS, IRQ_ALL);
        csr_write(REG_IRQ_ENABLE, 0);
        check_results(1);
        wait_drained(slot_case[1]);
    end
endtask

task automatic test_handshake;
    reg [31:0] value;
    integer    i;
    begin
        det_mode      = 1;
        det_pct       = 30 + random_below(50);
        csr_ready_pct = 40 + random_below(40);

        // reset values
        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        csr_expect(REG_STATUS, 0, 32'h0000_007F, "STATUS after reset");
        csr_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
        csr_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
        check_decay_lanes;
        for (i = 0; i < CONFIG_COUNT; i = i + 1)
            if (i < 9 || i - 9 < lanes)
                csr_expect(config_address(i), reset_value(config_address(i)), 32'hFFFF_FFFF, "reset value");

        check_unlisted;
        check_strobes;
        check_orders;
        for (i = 0; i < 6; i = i + 1)
            check_same_cycle(config_address(2 + random_below(7)), random32(0), random32(0));
        check_same_cycle(REG_IRQ_ENABLE, 32'd5, 32'd10);
        csr_write(REG_IRQ_ENABLE, 0);
        for (i = 2; i < 9; i = i + 1)
            csr_write(config_address(i), reset_value(config_address(i)));
        check_irq_w1c;
        check_command_states;

        load_case(0, "win_1k");
        load_case(1, "lost");
        check_settings_between_windows;
        check_pass4_wait;

        value = 0;
        csr_read(REG_LOST_BEATS, value);
        $display("handshake: %0d detector beats taken", beats_taken);
    end
endtask

// ======================================================================
// Test: power-up
// ======================================================================

// The first window after power-up must match the model. The reset met the
// flip-flops as they came up, with each clock gate open or closed as its
// request then stood, and must have cleared them all.
task automatic test_powerup;
    begin
        det_mode = 1;
        det_pct  = 80;
        csr_expect(REG_STATUS, 0, 32'h0000_007F, "STATUS after the power-up reset");
        csr_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after the power-up reset");
        run_named("win_1k");
    end
endtask

// ======================================================================
// Main sequence
// ======================================================================

integer powerup;

initial begin
    powerup   = $test$plusargs("test=powerup");
    rst_n     = (powerup != 0);
    csr_rst_n = (powerup != 0);
    #0;
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;
    $display("test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);

    // A power-up run lets the block run from its initial state with both
    // resets released, so that the first reset arrives at a running block.
    if (powerup != 0) begin
        repeat (POWERUP_CYCLES) @(negedge clk);
        rst_n     = 1'b0;
        csr_rst_n = 1'b0;
    end

    // Both resets are asserted with the clocks running, so the bench judges
    // nothing until they have acted.
    repeat (2 * CSR_RESET_MIN + 4) @(negedge clk);
    while (csr_clk !== 1'b1) @(negedge clk);
    csr_rst_n = 1'b1;
    rst_n     = 1'b1;
    judge     = 1;
    step_mark = $realtime;
    csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after reset");
    wait_core_ready(64);
    csr_read(REG_LANES, lanes);

    if (test_name == "workload") test_workload;
    else if (test_name == "cases") test_cases;
    else if (test_name == "reset") test_reset;
    else if (test_name == "handshake") test_handshake;
    else if (test_name == "powerup") test_powerup;
    else report_error($sformatf("unknown test %s", test_name));

    finish_run;
end

endmodule
