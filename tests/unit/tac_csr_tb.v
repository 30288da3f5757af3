// ======================================================================
// tac_csr_tb.v : self-checking testbench of the register file
// ======================================================================
`timescale 1ps/1ps

module tac_csr_tb;

    parameter LANES = 6;
    parameter SEED  = 1;

    localparam PERIOD      = 1818;
    localparam INPUT_DELAY = 730;

    // register byte addresses
    localparam [11:0] A_ID            = 12'h000;
    localparam [11:0] A_CMD           = 12'h004;
    localparam [11:0] A_STATUS        = 12'h008;
    localparam [11:0] A_IRQ_STATUS    = 12'h00C;
    localparam [11:0] A_IRQ_ENABLE    = 12'h010;
    localparam [11:0] A_WINDOW        = 12'h014;
    localparam [11:0] A_POST_TRIGGER  = 12'h018;
    localparam [11:0] A_EQ_TAPS_LO    = 12'h020;
    localparam [11:0] A_EQ_TAPS_HI    = 12'h024;
    localparam [11:0] A_PULSE_TAPS_LO = 12'h028;
    localparam [11:0] A_PULSE_TAPS_HI = 12'h02C;
    localparam [11:0] A_SLICE_LEVEL   = 12'h030;
    localparam [11:0] A_ERASE_THR     = 12'h034;
    localparam [11:0] A_DET_FLOOR     = 12'h038;
    localparam [11:0] A_DECAY0        = 12'h040;
    localparam [11:0] A_WIN_LENGTH    = 12'h080;
    localparam [11:0] A_LOST_BEATS    = 12'h08C;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // ==================================================================
    // Device under test
    // ==================================================================
    reg          csr_clk;
    reg          csr_rst_n;
    reg          scan_mode;
    wire         csr_rst;

    reg  [11:0]  csr_awaddr;
    reg          csr_awvalid;
    wire         csr_awready;
    reg  [31:0]  csr_wdata;
    reg  [3:0]   csr_wstrb;
    reg          csr_wvalid;
    wire         csr_wready;
    wire [1:0]   csr_bresp;
    wire         csr_bvalid;
    reg          csr_bready;
    reg  [11:0]  csr_araddr;
    reg          csr_arvalid;
    wire         csr_arready;
    wire [31:0]  csr_rdata;
    wire [1:0]   csr_rresp;
    wire         csr_rvalid;
    reg          csr_rready;
    wire         csr_irq;

    wire [39:0]  cfg_eq_taps;
    wire [39:0]  cfg_pulse_taps;
    wire [7:0]   cfg_slice_level;
    wire [19:0]  cfg_erase_thr;
    wire [143:0] cfg_decay;
    wire [31:0]  cfg_det_floor;
    wire [7:0]   cfg_window;
    wire [9:0]   cfg_post_trigger;
    wire         cmd_toggle;
    wire [1:0]   cmd_code;

    reg          st_core_reset;
    reg  [2:0]   st_state;
    reg          st_window_valid;
    reg          st_draining;
    reg          st_fit_failed;
    reg  [13:0]  st_win_length;
    reg  [9:0]   st_win_start;
    reg  [9:0]   st_win_onset;
    reg  [31:0]  st_lost_beats;
    reg  [11:0]  st_fit_status;
    reg  [95:0]  st_pass_est;
    reg  [39:0]  st_syy;
    reg  [31:0]  st_perf_retry;
    reg  [7:0]   st_perf_latency;
    reg  [15:0]  est_offset;
    reg  [15:0]  est_amplitude;
    reg  [17:0]  est_decay;
    reg  [3:0]   ev_toggle;

    tac_reset_sync u_reset (
        .clk       (csr_clk),
        .rst_n     (csr_rst_n),
        .scan_mode (scan_mode),
        .rst       (csr_rst)
    );

    tac_csr #(
        .LANES (LANES)
    ) dut (
        .csr_clk          (csr_clk),
        .csr_rst          (csr_rst),
        .csr_awaddr       (csr_awaddr),
        .csr_awvalid      (csr_awvalid),
        .csr_awready      (csr_awready),
        .csr_wdata        (csr_wdata),
        .csr_wstrb        (csr_wstrb),
        .csr_wvalid       (csr_wvalid),
        .csr_wready       (csr_wready),
        .csr_bresp        (csr_bresp),
        .csr_bvalid       (csr_bvalid),
        .csr_bready       (csr_bready),
        .csr_araddr       (csr_araddr),
        .csr_arvalid      (csr_arvalid),
        .csr_arready      (csr_arready),
        .csr_rdata        (csr_rdata),
        .csr_rresp        (csr_rresp),
        .csr_rvalid       (csr_rvalid),
        .csr_rready       (csr_rready),
        .csr_irq          (csr_irq),
        .cfg_eq_taps      (cfg_eq_taps),
        .cfg_pulse_taps   (cfg_pulse_taps),
        .cfg_slice_level  (cfg_slice_level),
        .cfg_erase_thr    (cfg_erase_thr),
        .cfg_decay        (cfg_decay),
        .cfg_det_floor    (cfg_det_floor),
        .cfg_window       (cfg_window),
        .cfg_post_trigger (cfg_post_trigger),
        .cmd_toggle       (cmd_toggle),
        .cmd_code         (cmd_code),
        .st_core_reset    (st_core_reset),
        .st_state         (st_state),
        .st_window_valid  (st_window_valid),
        .st_draining      (st_draining),
        .st_fit_failed    (st_fit_failed),
        .st_win_length    (st_win_length),
        .st_win_start     (st_win_start),
        .st_win_onset     (st_win_onset),
        .st_lost_beats    (st_lost_beats),
        .st_fit_status    (st_fit_status),
        .st_pass_est      (st_pass_est),
        .st_syy           (st_syy),
        .st_perf_retry    (st_perf_retry),
        .st_perf_latency  (st_perf_latency),
        .est_offset       (est_offset),
        .est_amplitude    (est_amplitude),
        .est_decay        (est_decay),
        .ev_captured      (ev_toggle[0]),
        .ev_done          (ev_toggle[1]),
        .ev_drained       (ev_toggle[2]),
        .ev_refused       (ev_toggle[3]),
        .ev_cleared       (1'b0)
    );

    // ==================================================================
    // Clock, counters and checks
    // ==================================================================
    integer errors;
    integer checks;
    integer cycle;
    integer seed;
    reg     random_ready;

    initial begin
        csr_clk = 1'b0;
        forever #(PERIOD / 2) csr_clk = ~csr_clk;
    end

    always @(posedge csr_clk) begin
        cycle <= cycle + 1;
    end

    task check;
        input       condition;
        input [8*64-1:0] message;
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    task check_value;
        input [31:0]     actual;
        input [31:0]     expected;
        input [8*64-1:0] message;
        begin
            checks = checks + 1;
            if (actual !== expected) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: %0s read 0x%08h, expected 0x%08h", cycle, message, actual, expected);
            end
        end
    endtask

    // bready and rready, random or held high
    always @(posedge csr_clk) begin
        #(INPUT_DELAY);
        if (random_ready) begin
            csr_bready = $random(seed);
            csr_rready = $random(seed);
        end else begin
            csr_bready = 1'b1;
            csr_rready = 1'b1;
        end
    end

    // ==================================================================
    // Protocol monitor
    // ==================================================================
    // Sampled at the rising edge, where the handshakes take place.
    integer aw_cycle;
    integer w_cycle;
    integer ar_cycle;
    integer b_cycle;
    integer r_cycle;
    integer writes_open;
    integer reads_open;
    integer aw_count;
    integer w_count;
    reg     rst_seen;
    reg     bvalid_last;
    reg     rvalid_last;
    reg     bready_last;
    reg     rready_last;
    reg [31:0] rdata_last;
    reg [1:0]  bresp_last;

    always @(posedge csr_clk) begin
        if (rst_seen) begin
            check(!csr_awready && !csr_wready && !csr_arready, "ready high in reset");
            check(!csr_bvalid && !csr_rvalid && !csr_irq, "valid or irq high in reset");
        end
        if (csr_rst) begin
            writes_open = 0;
            reads_open  = 0;
            aw_count    = 0;
            w_count     = 0;
        end else begin
            if (bvalid_last && !bready_last) begin
                check(csr_bvalid, "bvalid fell before bready");
                check(csr_bresp === bresp_last, "bresp changed while waiting");
            end
            if (rvalid_last && !rready_last) begin
                check(csr_rvalid, "rvalid fell before rready");
                check(csr_rdata === rdata_last, "rdata changed while waiting");
            end
            if (csr_bvalid && !bvalid_last) begin
                check(aw_count == 1 && w_count == 1, "write response before address and data");
            end
            check(csr_rresp === OKAY || !csr_rvalid, "rresp not OKAY");
            if (csr_awvalid && csr_awready) begin
                aw_cycle    = cycle;
                aw_count    = aw_count + 1;
                writes_open = writes_open + 1;
            end
            if (csr_wvalid && csr_wready) begin
                w_cycle = cycle;
                w_count = w_count + 1;
            end
            if (csr_arvalid && csr_arready) begin
                ar_cycle   = cycle;
                reads_open = reads_open + 1;
            end
            if (csr_bvalid && csr_bready) begin
                b_cycle     = cycle;
                writes_open = writes_open - 1;
                aw_count    = aw_count - 1;
                w_count     = w_count - 1;
            end
            if (csr_rvalid && csr_rready) begin
                r_cycle    = cycle;
                reads_open = reads_open - 1;
            end
            check(writes_open >= 0 && writes_open <= 1, "more than one write in flight");
            check(reads_open >= 0 && reads_open <= 1, "more than one read in flight");
            check(aw_count <= 1 && w_count <= 1, "second address or data accepted");
        end
        rst_seen    <= csr_rst;
        bvalid_last <= csr_bvalid;
        rvalid_last <= csr_rvalid;
        bready_last <= csr_bready;
        rready_last <= csr_rready;
        rdata_last  <= csr_rdata;
        bresp_last  <= csr_bresp;
    end

    // ==================================================================
    // AXI4-Lite master
    // ==================================================================
    reg [1:0]  write_resp;
    reg [31:0] read_data;

    // Address and data run side by side, one pass of the loop a cycle.
    task axi_write;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        input integer address_delay;
        input integer data_delay;
        integer address_wait;
        integer data_wait;
        integer address_state;
        integer data_state;
        reg     address_taken;
        reg     data_taken;
        begin
            address_wait  = address_delay;
            data_wait     = data_delay;
            address_state = 0;
            data_state    = 0;
            address_taken = 1'b0;
            data_taken    = 1'b0;
            while (address_state != 2 || data_state != 2) begin
                @(posedge csr_clk);
                #(INPUT_DELAY);
                if (address_state == 1 && address_taken) begin
                    csr_awvalid   = 1'b0;
                    csr_awaddr    = $random(seed);
                    address_state = 2;
                end
                if (address_state == 0) begin
                    if (address_wait == 0) begin
                        csr_awaddr    = address;
                        csr_awvalid   = 1'b1;
                        address_state = 1;
                    end else begin
                        address_wait = address_wait - 1;
                    end
                end
                if (data_state == 1 && data_taken) begin
                    csr_wvalid = 1'b0;
                    csr_wdata  = $random(seed);
                    csr_wstrb  = $random(seed);
                    data_state = 2;
                end
                if (data_state == 0) begin
                    if (data_wait == 0) begin
                        csr_wdata  = data;
                        csr_wstrb  = strobe;
                        csr_wvalid = 1'b1;
                        data_state = 1;
                    end else begin
                        data_wait = data_wait - 1;
                    end
                end
                @(negedge csr_clk);
                address_taken = csr_awvalid && csr_awready;
                data_taken    = csr_wvalid && csr_wready;
            end
            @(negedge csr_clk);
            while (!(csr_bvalid && csr_bready)) @(negedge csr_clk);
            write_resp = csr_bresp;
            @(posedge csr_clk);
            #1;
        end
    endtask

    task axi_read;
        input [11:0] address;
        input integer address_delay;
        begin
            repeat (address_delay + 1) @(posedge csr_clk);
            #(INPUT_DELAY);
            csr_araddr  = address;
            csr_arvalid = 1'b1;
            @(negedge csr_clk);
            while (!csr_arready) @(negedge csr_clk);
            @(posedge csr_clk);
            #(INPUT_DELAY);
            csr_arvalid = 1'b0;
            csr_araddr  = $random(seed);
            @(negedge csr_clk);
            while (!(csr_rvalid && csr_rready)) @(negedge csr_clk);
            read_data = csr_rdata;
            @(posedge csr_clk);
            #1;
        end
    endtask

    // keeps the offered valids up until each is taken, for some cycles
    task axi_offer;
        input integer cycles;
        integer count;
        reg     address_taken;
        reg     data_taken;
        reg     read_taken;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                @(negedge csr_clk);
                address_taken = csr_awvalid && csr_awready;
                data_taken    = csr_wvalid && csr_wready;
                read_taken    = csr_arvalid && csr_arready;
                @(posedge csr_clk);
                #(INPUT_DELAY);
                if (address_taken) begin
                    csr_awvalid = 1'b0;
                end
                if (data_taken) begin
                    csr_wvalid = 1'b0;
                end
                if (read_taken) begin
                    csr_arvalid = 1'b0;
                end
            end
        end
    endtask

    task write_okay;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        begin
            axi_write(address, data, strobe, 0, 0);
            check(write_resp === OKAY, "write not answered OKAY");
        end
    endtask

    // ==================================================================
    // Reference model
    // ==================================================================
    reg [31:0] model [0:63];
    reg [31:0] writable [0:63];
    reg [3:0]  irq_model;
    integer    index;

    task model_reset;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                model[index]    = 32'd0;
                writable[index] = 32'd0;
            end
            model[5]     = 32'd128;
            model[6]     = 32'd512;
            model[8]     = 32'h0040_0000;
            model[12]    = 32'd32;
            model[13]    = 32'h000F_FFFF;
            model[14]    = 32'd1;
            writable[4]  = 32'h0000_000F;
            writable[5]  = 32'h0000_00FF;
            writable[6]  = 32'h0000_03FF;
            writable[8]  = 32'hFFFF_FFFF;
            writable[9]  = 32'h0000_00FF;
            writable[10] = 32'hFFFF_FFFF;
            writable[11] = 32'h0000_00FF;
            writable[12] = 32'h0000_00FF;
            writable[13] = 32'h000F_FFFF;
            writable[14] = 32'hFFFF_FFFF;
            for (index = 0; index < LANES; index = index + 1) begin
                writable[16 + index] = 32'h0003_FFFF;
            end
            irq_model = 4'd0;
        end
    endtask

    task model_write;
        input [11:0] address;
        input [31:0] data;
        input [3:0]  strobe;
        reg   [31:0] mask;
        begin
            mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable[address[7:2]];
            if (address[11:8] == 4'd0) begin
                model[address[7:2]] = (model[address[7:2]] & ~mask) | (data & mask);
            end
        end
    endtask

    function [31:0] expected;
        input [11:0] address;
        reg   [9:0]  word;
        begin
            word     = address[11:2];
            expected = 32'd0;
            if (word < 64) begin
                expected = model[word];
            end
            case (word)
                10'd0  : expected = 32'h5441_4301;
                10'd2  : expected = {25'd0, st_fit_failed, st_draining, st_window_valid, st_state, st_core_reset};
                10'd3  : expected = {28'd0, irq_model};
                10'd32 : expected = st_win_length;
                10'd33 : expected = st_win_start;
                10'd34 : expected = st_win_onset;
                10'd35 : expected = st_lost_beats;
                10'd36 : expected = {{16{est_offset[15]}}, est_offset};
                10'd37 : expected = {{16{est_amplitude[15]}}, est_amplitude};
                10'd38 : expected = est_decay;
                10'd39 : expected = st_fit_status;
                10'd40 : expected = st_syy[31:0];
                10'd41 : expected = st_syy[39:32];
                10'd42 : expected = st_perf_retry;
                10'd43 : expected = st_perf_latency;
                10'd44 : expected = LANES;
                10'd48 : expected = st_pass_est[31:0];
                10'd49 : expected = st_pass_est[63:32];
                10'd50 : expected = st_pass_est[95:64];
                default: expected = expected;
            endcase
        end
    endfunction

    // reads every word below 0x100 and a few far addresses
    task read_all;
        input [8*64-1:0] label;
        integer word;
        begin
            for (word = 0; word < 64; word = word + 1) begin
                axi_read(word * 4, word % 3);
                check_value(read_data, expected(word * 4), label);
            end
            axi_read(12'h100, 0);
            check_value(read_data, 32'd0, label);
            axi_read(12'h7FC, 0);
            check_value(read_data, 32'd0, label);
            axi_read(12'hFFC, 0);
            check_value(read_data, 32'd0, label);
        end
    endtask

    task check_outputs;
        integer lane;
        begin
            check_value(cfg_eq_taps[31:0], model[8], "cfg_eq_taps low");
            check_value(cfg_eq_taps[39:32], model[9], "cfg_eq_taps high");
            check_value(cfg_pulse_taps[31:0], model[10], "cfg_pulse_taps low");
            check_value(cfg_pulse_taps[39:32], model[11], "cfg_pulse_taps high");
            check_value(cfg_slice_level, model[12], "cfg_slice_level");
            check_value(cfg_erase_thr, model[13], "cfg_erase_thr");
            check_value(cfg_det_floor, model[14], "cfg_det_floor");
            for (lane = 0; lane < 8; lane = lane + 1) begin
                check_value(cfg_decay[18 * lane +: 18], model[16 + lane], "cfg_decay field");
            end
        end
    endtask

    task randomize_status;
        begin
            st_state        = $random(seed);
            st_window_valid = $random(seed);
            st_draining     = $random(seed);
            st_fit_failed   = $random(seed);
            st_win_length   = $random(seed);
            st_win_start    = $random(seed);
            st_win_onset    = $random(seed);
            st_lost_beats   = $random(seed);
            st_fit_status   = $random(seed);
            st_pass_est     = {$random(seed), $random(seed), $random(seed)};
            st_syy          = {$random(seed), $random(seed)};
            st_perf_retry   = $random(seed);
            st_perf_latency = $random(seed);
            est_offset      = $random(seed);
            est_amplitude   = $random(seed);
            est_decay       = $random(seed);
        end
    endtask

    task clear_status;
        begin
            st_state        = 3'd0;
            st_window_valid = 1'b0;
            st_draining     = 1'b0;
            st_fit_failed   = 1'b0;
            st_win_length   = 14'd0;
            st_win_start    = 10'd0;
            st_win_onset    = 10'd0;
            st_lost_beats   = 32'd0;
            st_fit_status   = 12'd0;
            st_pass_est     = 96'd0;
            st_syy          = 40'd0;
            st_perf_retry   = 32'd0;
            st_perf_latency = 8'd0;
            est_offset      = 16'd0;
            est_amplitude   = 16'd0;
            est_decay       = 18'd0;
        end
    endtask

    // raw reset pin, held for eight cycles
    task pulse_reset;
        begin
            @(posedge csr_clk);
            #(PERIOD / 3);
            csr_rst_n   = 1'b0;
            csr_awvalid = 1'b0;
            csr_wvalid  = 1'b0;
            csr_arvalid = 1'b0;
            repeat (8) @(posedge csr_clk);
            #(INPUT_DELAY);
            csr_rst_n = 1'b1;
            model_reset;
            repeat (3) @(posedge csr_clk);
        end
    endtask

    // ==================================================================
    // Tests
    // ==================================================================
    reg [11:0] address;
    reg [31:0] data;
    reg [31:0] old_value;
    reg [3:0]  strobe;
    reg        toggle_before;
    reg [1:0]  code_before;
    integer    round;
    integer    offset;

    initial begin
        errors        = 0;
        checks        = 0;
        cycle         = 0;
        seed          = SEED;
        random_ready  = 1'b0;
        scan_mode     = 1'b0;
        csr_rst_n     = 1'b1;
        csr_awaddr    = 12'd0;
        csr_awvalid   = 1'b0;
        csr_wdata     = 32'd0;
        csr_wstrb     = 4'd0;
        csr_wvalid    = 1'b0;
        csr_araddr    = 12'd0;
        csr_arvalid   = 1'b0;
        csr_bready    = 1'b1;
        csr_rready    = 1'b1;
        st_core_reset = 1'b1;
        ev_toggle     = 4'd0;
        writes_open   = 0;
        reads_open    = 0;
        aw_count      = 0;
        w_count       = 0;
        rst_seen      = 1'b0;
        clear_status;
        model_reset;

        // --------------------------------------------------------------
        // Reset synchronizer
        // --------------------------------------------------------------
        #(PERIOD / 4);
        csr_rst_n = 1'b0;
        #1;
        check(csr_rst === 1'b1, "reset not asserted at once");
        repeat (4) @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_rst_n = 1'b1;
        @(posedge csr_clk);
        #1;
        check(csr_rst === 1'b1, "reset released after one edge");
        @(posedge csr_clk);
        #1;
        check(csr_rst === 1'b0, "reset not released after two edges");
        #(PERIOD / 3);
        csr_rst_n = 1'b0;
        #1;
        check(csr_rst === 1'b1, "reset not asserted between edges");
        scan_mode = 1'b1;
        csr_rst_n = 1'b1;
        #1;
        check(csr_rst === 1'b0, "scan mode does not follow the pin");
        csr_rst_n = 1'b0;
        #1;
        check(csr_rst === 1'b1, "scan mode does not follow the pin");
        scan_mode = 1'b0;
        repeat (8) @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_rst_n = 1'b1;
        repeat (3) @(posedge csr_clk);

        // --------------------------------------------------------------
        // Reset values
        // --------------------------------------------------------------
        read_all("reset value");
        check_outputs;
        check(cfg_window === 8'd128 && cfg_post_trigger === 10'd512, "capture settings after reset");
        check(cmd_toggle === 1'b0 && cmd_code === 2'd0, "command after reset");
        axi_read(A_WINDOW + 12'd2, 0);
        check_value(read_data, 32'd128, "low address bits not ignored");

        // --------------------------------------------------------------
        // Status inputs
        // --------------------------------------------------------------
        st_core_reset = 1'b0;
        for (round = 0; round < 4; round = round + 1) begin
            randomize_status;
            read_all("status mapping");
        end
        est_offset    = 16'h8001;
        est_amplitude = 16'h7FFF;
        axi_read(12'h090, 0);
        check_value(read_data, 32'hFFFF_8001, "EST_OFFSET sign");
        axi_read(12'h094, 0);
        check_value(read_data, 32'h0000_7FFF, "EST_AMPLITUDE sign");

        // --------------------------------------------------------------
        // Read-back with random bready and rready
        // --------------------------------------------------------------
        random_ready = 1'b1;
        for (round = 0; round < 3; round = round + 1) begin
            for (index = 4; index < 24; index = index + 1) begin
                if (index != 7 && index != 15) begin
                    data = $random(seed);
                    write_okay(index * 4, data, 4'hF);
                    model_write(index * 4, data, 4'hF);
                    axi_read(index * 4, 0);
                    check_value(read_data, model[index], "read-back");
                end
            end
        end
        check_outputs;
        read_all("read-back");

        // --------------------------------------------------------------
        // Byte strobes
        // --------------------------------------------------------------
        for (round = 0; round < 120; round = round + 1) begin
            index   = 4 + ($random(seed) & 15);
            address = index * 4;
            data    = $random(seed);
            strobe  = $random(seed);
            write_okay(address, data, strobe);
            model_write(address, data, strobe);
            axi_read(address, 0);
            check_value(read_data, model[index], "byte strobe");
        end
        for (index = 16; index < 24; index = index + 1) begin
            data   = $random(seed);
            strobe = $random(seed);
            write_okay(index * 4, data, strobe);
            model_write(index * 4, data, strobe);
        end
        check_outputs;
        read_all("byte strobes");

        // --------------------------------------------------------------
        // Read-only and unlisted addresses
        // --------------------------------------------------------------
        write_okay(A_ID, 32'hFFFF_FFFF, 4'hF);
        write_okay(A_STATUS, 32'hFFFF_FFFF, 4'hF);
        write_okay(A_WIN_LENGTH, 32'hFFFF_FFFF, 4'hF);
        write_okay(A_LOST_BEATS, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h01C, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h03C, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h060, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h0B0, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h0CC, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'h114, 32'hFFFF_FFFF, 4'hF);
        write_okay(12'hFFC, 32'hFFFF_FFFF, 4'hF);
        read_all("write to read-only");
        check_outputs;

        // --------------------------------------------------------------
        // Capture settings
        // --------------------------------------------------------------
        write_okay(A_WINDOW, 32'd5, 4'hF);
        write_okay(A_POST_TRIGGER, 32'd1023, 4'hF);
        model_write(A_WINDOW, 32'd5, 4'hF);
        model_write(A_POST_TRIGGER, 32'd1023, 4'hF);
        check(cfg_window === 8'd16 && cfg_post_trigger === 10'd127, "clamp of a short window");
        axi_read(A_WINDOW, 0);
        check_value(read_data, 32'd5, "WINDOW raw value");
        write_okay(A_WINDOW, 32'd200, 4'hF);
        model_write(A_WINDOW, 32'd200, 4'hF);
        check(cfg_window === 8'd128 && cfg_post_trigger === 10'd1023, "clamp of a long window");
        write_okay(A_WINDOW, 32'd64, 4'hF);
        write_okay(A_POST_TRIGGER, 32'd300, 4'hF);
        model_write(A_WINDOW, 32'd64, 4'hF);
        model_write(A_POST_TRIGGER, 32'd300, 4'hF);
        check(cfg_window === 8'd64 && cfg_post_trigger === 10'd300, "settings in range");

        // --------------------------------------------------------------
        // Commands
        // --------------------------------------------------------------
        st_core_reset = 1'b0;
        for (round = 0; round < 8; round = round + 1) begin
            data          = 32'd1 << (round % 3);
            toggle_before = cmd_toggle;
            axi_write(A_CMD, data, 4'hF, 0, 0);
            check(write_resp === OKAY, "command not OKAY");
            check(cmd_toggle === ~toggle_before, "command did not toggle");
            check(cmd_code === (round % 3) + 1, "wrong command code");
        end
        for (round = 0; round < 8; round = round + 1) begin
            if (round != 1 && round != 2 && round != 4) begin
                toggle_before = cmd_toggle;
                code_before   = cmd_code;
                axi_write(A_CMD, round, 4'hF, 0, 0);
                check(write_resp === SLVERR, "bad command bits not SLVERR");
                check(cmd_toggle === toggle_before && cmd_code === code_before, "bad command issued");
            end
        end
        toggle_before = cmd_toggle;
        code_before   = cmd_code;
        axi_write(A_CMD, 32'd2, 4'b1110, 0, 0);
        check(write_resp === SLVERR, "command without wstrb[0] not SLVERR");
        check(cmd_toggle === toggle_before, "command without wstrb[0] issued");
        st_core_reset = 1'b1;
        for (round = 0; round < 3; round = round + 1) begin
            axi_write(A_CMD, 32'd1 << round, 4'hF, 0, 0);
            check(write_resp === SLVERR, "command in core reset not SLVERR");
            check(cmd_toggle === toggle_before && cmd_code === code_before, "command issued in core reset");
        end
        st_core_reset = 1'b0;
        axi_write(A_CMD, 32'd4, 4'hF, 0, 0);
        check(write_resp === OKAY && cmd_code === 2'd3 && cmd_toggle === ~toggle_before, "DISARM after core reset");
        axi_read(A_CMD, 0);
        check_value(read_data, 32'd0, "CMD read");

        // --------------------------------------------------------------
        // Events, IRQ_STATUS and csr_irq
        // --------------------------------------------------------------
        random_ready = 1'b0;
        write_okay(A_IRQ_ENABLE, 32'd0, 4'hF);
        model_write(A_IRQ_ENABLE, 32'd0, 4'hF);
        for (index = 0; index < 4; index = index + 1) begin
            @(negedge csr_clk);
            ev_toggle[index] = ~ev_toggle[index];
            irq_model[index] = 1'b1;
            repeat (3) @(posedge csr_clk);
            axi_read(A_IRQ_STATUS, 0);
            check_value(read_data, irq_model, "event not recorded");
            check(csr_irq === 1'b0, "irq while disabled");
            write_okay(A_IRQ_ENABLE, 32'd1 << index, 4'hF);
            repeat (2) @(posedge csr_clk);
            check(csr_irq === 1'b1, "irq not raised");
            write_okay(A_IRQ_ENABLE, 32'd0, 4'hF);
            repeat (2) @(posedge csr_clk);
            check(csr_irq === 1'b0, "irq not dropped with enable");
        end
        write_okay(A_IRQ_STATUS, 32'h0000_0005, 4'b1110);
        axi_read(A_IRQ_STATUS, 0);
        check_value(read_data, 32'hF, "W1C without wstrb[0] cleared");
        write_okay(A_IRQ_STATUS, 32'h0000_0005, 4'hF);
        irq_model = 4'hA;
        axi_read(A_IRQ_STATUS, 0);
        check_value(read_data, 32'hA, "W1C of bits 0 and 2");
        write_okay(A_IRQ_ENABLE, 32'h2, 4'hF);
        repeat (2) @(posedge csr_clk);
        check(csr_irq === 1'b1, "irq with bit 1");
        write_okay(A_IRQ_STATUS, 32'h0000_0002, 4'hF);
        irq_model = 4'h8;
        repeat (2) @(posedge csr_clk);
        check(csr_irq === 1'b0, "irq after W1C");
        write_okay(A_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
        irq_model = 4'h0;

        write_okay(A_IRQ_ENABLE, 32'd0, 4'hF);

        // event a cycle before, in, and a cycle after the clearing write
        for (offset = -1; offset <= 1; offset = offset + 1) begin
            fork
                write_okay(A_IRQ_STATUS, 32'h0000_0001, 4'hF);
                begin
                    @(negedge csr_clk);
                    if (offset < 0) begin
                        while (!(dut.aw_take && dut.w_take)) @(negedge csr_clk);
                    end else begin
                        while (!dut.wr_go) @(negedge csr_clk);
                        repeat (offset) @(negedge csr_clk);
                    end
                    ev_toggle[0] = ~ev_toggle[0];
                end
            join
            repeat (2) @(posedge csr_clk);
            axi_read(A_IRQ_STATUS, 0);
            check_value(read_data, (offset >= 0) ? 32'h1 : 32'h0, "event against W1C");
            write_okay(A_IRQ_STATUS, 32'h0000_000F, 4'hF);
        end
        axi_read(A_IRQ_STATUS, 0);
        check_value(read_data, 32'h0, "IRQ_STATUS after clears");

        // --------------------------------------------------------------
        // Address before data and data before address
        // --------------------------------------------------------------
        random_ready = 1'b1;
        for (round = 0; round < 12; round = round + 1) begin
            data = $random(seed);
            if (round % 2 == 0) begin
                axi_write(A_DET_FLOOR, data, 4'hF, 0, 1 + round / 2);
                check(aw_cycle < w_cycle, "address was not first");
            end else begin
                axi_write(A_DET_FLOOR, data, 4'hF, 1 + round / 2, 0);
                check(w_cycle < aw_cycle, "data was not first");
            end
            check(write_resp === OKAY, "split write not OKAY");
            check(b_cycle > aw_cycle && b_cycle > w_cycle, "response before the later handshake");
            model_write(A_DET_FLOOR, data, 4'hF);
            axi_read(A_DET_FLOOR, round % 3);
            check_value(read_data, model[14], "split write");
        end

        // --------------------------------------------------------------
        // Read and write of one register in one cycle
        // --------------------------------------------------------------
        for (round = 0; round < 10; round = round + 1) begin
            index     = (round % 2 == 0) ? 12 : 14;
            address   = index * 4;
            old_value = model[index];
            data      = $random(seed);
            fork
                axi_write(address, data, 4'hF, round % 3, (round / 3) % 3);
                axi_read(address, ((round % 3) > ((round / 3) % 3)) ? (round % 3) : ((round / 3) % 3));
            join
            check(ar_cycle == ((aw_cycle > w_cycle) ? aw_cycle : w_cycle), "read and write not in one cycle");
            check_value(read_data, old_value, "read beside write");
            model_write(address, data, 4'hF);
            axi_read(address, 0);
            check_value(read_data, model[index], "value after write");
        end
        // IRQ_STATUS read beside its own clear
        @(negedge csr_clk);
        ev_toggle[3] = ~ev_toggle[3];
        repeat (2) @(posedge csr_clk);
        fork
            axi_write(A_IRQ_STATUS, 32'h8, 4'hF, 0, 0);
            axi_read(A_IRQ_STATUS, 0);
        join
        check(ar_cycle == aw_cycle && ar_cycle == w_cycle, "W1C and read not in one cycle");
        check_value(read_data, 32'h8, "IRQ_STATUS read beside W1C");
        axi_read(A_IRQ_STATUS, 0);
        check_value(read_data, 32'h0, "IRQ_STATUS after W1C");

        // --------------------------------------------------------------
        // One write and one read in flight
        // --------------------------------------------------------------
        random_ready = 1'b0;
        force csr_bready = 1'b0;
        force csr_rready = 1'b0;
        @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_awaddr  = A_SLICE_LEVEL;
        csr_wdata   = 32'h11;
        csr_wstrb   = 4'hF;
        csr_araddr  = A_ERASE_THR;
        csr_awvalid = 1'b1;
        csr_wvalid  = 1'b1;
        csr_arvalid = 1'b1;
        axi_offer(10);
        check(!csr_awvalid && !csr_wvalid && !csr_arvalid, "first transfers not taken");
        check(csr_bvalid && csr_rvalid, "first responses not waiting");
        csr_awaddr  = A_DET_FLOOR;
        csr_wdata   = 32'h22;
        csr_araddr  = A_DET_FLOOR;
        csr_awvalid = 1'b1;
        csr_wvalid  = 1'b1;
        csr_arvalid = 1'b1;
        axi_offer(10);
        check(csr_awvalid && csr_wvalid && csr_arvalid, "second transfers taken early");
        release csr_bready;
        release csr_rready;
        axi_offer(10);
        check(!csr_awvalid && !csr_wvalid && !csr_arvalid, "second transfers not taken");
        repeat (6) @(posedge csr_clk);
        check(!csr_bvalid && !csr_rvalid, "second responses missing");
        model_write(A_SLICE_LEVEL, 32'h11, 4'hF);
        model_write(A_DET_FLOOR, 32'h22, 4'hF);
        axi_read(A_SLICE_LEVEL, 0);
        check_value(read_data, 32'h11, "first write");
        axi_read(A_DET_FLOOR, 0);
        check_value(read_data, 32'h22, "second write");

        // --------------------------------------------------------------
        // csr_rst in mid-transfer
        // --------------------------------------------------------------
        random_ready = 1'b0;
        write_okay(A_SLICE_LEVEL, 32'h55, 4'hF);

        // address taken, data never sent
        @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_awaddr  = A_SLICE_LEVEL;
        csr_awvalid = 1'b1;
        @(negedge csr_clk);
        while (!csr_awready) @(negedge csr_clk);
        @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_awvalid = 1'b0;
        repeat (2) @(posedge csr_clk);
        round = b_cycle;
        pulse_reset;
        repeat (8) @(posedge csr_clk);
        check(b_cycle == round && !csr_bvalid, "response after a dropped address");
        read_all("after dropped address");
        write_okay(A_SLICE_LEVEL, 32'h66, 4'hF);
        model_write(A_SLICE_LEVEL, 32'h66, 4'hF);
        axi_read(A_SLICE_LEVEL, 0);
        check_value(read_data, 32'h66, "write after dropped address");

        // responses waiting when the reset comes
        force csr_bready = 1'b0;
        force csr_rready = 1'b0;
        @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_awaddr  = A_SLICE_LEVEL;
        csr_awvalid = 1'b1;
        csr_wdata   = 32'h77;
        csr_wstrb   = 4'hF;
        csr_wvalid  = 1'b1;
        csr_araddr  = A_ERASE_THR;
        csr_arvalid = 1'b1;
        @(negedge csr_clk);
        while (!csr_awready) @(negedge csr_clk);
        @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        csr_arvalid = 1'b0;
        repeat (6) @(posedge csr_clk);
        check(csr_bvalid && csr_rvalid, "responses not waiting");
        pulse_reset;
        release csr_bready;
        release csr_rready;
        repeat (4) @(posedge csr_clk);
        check(!csr_bvalid && !csr_rvalid, "response survived the reset");
        read_all("after mid-transfer reset");
        check_outputs;

        // events during the reset are not replayed
        @(posedge csr_clk);
        #(PERIOD / 3);
        csr_rst_n = 1'b0;
        repeat (2) @(posedge csr_clk);
        #(INPUT_DELAY);
        ev_toggle = ~ev_toggle;
        repeat (6) @(posedge csr_clk);
        #(INPUT_DELAY);
        csr_rst_n = 1'b1;
        repeat (4) @(posedge csr_clk);
        axi_read(A_IRQ_STATUS, 0);
        check_value(read_data, 32'h0, "event invented by the reset");

        // --------------------------------------------------------------
        // Result
        // --------------------------------------------------------------
        repeat (4) @(posedge csr_clk);
        if (errors == 0) begin
            $display("TEST PASSED: tac_csr, LANES %0d, %0d checks", LANES, checks);
        end else begin
            $display("TEST FAILED: tac_csr, LANES %0d, %0d of %0d checks failed", LANES, errors, checks);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(PERIOD * 200000);
        $display("TEST FAILED: tac_csr, timeout");
        $finish;
    end

endmodule
