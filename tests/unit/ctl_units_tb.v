// ======================================================================
// ctl_units_tb.v : capture, buffers and sequencer with stub datapath
// ======================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Stub sample path: points in passes 1 to 3, output words in pass 4
// ----------------------------------------------------------------------

module ctl_stub_path #(
    parameter POINT_DELAY = 10,
    parameter LAT         = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        pass_start,
    input  wire        fit_enable,
    input  wire        pass_last,
    input  wire        rw_valid,
    input  wire        rw_first,
    input  wire        rw_last,
    input  wire        rw_pad,
    input  wire [9:0]  rw_index,
    input  wire [63:0] rw_data,
    output wire        pt_valid,
    output wire        pt_first,
    output wire        pt_last,
    output wire [14:0] pt_value,
    output reg  [10:0] sum_n,
    output reg  [23:0] sum_y,
    output reg  [39:0] sum_yy,
    output wire        out_we,
    output wire [9:0]  out_waddr,
    output wire [63:0] out_wdata
);

localparam OUT_DELAY = LAT - 3;

reg  [17:0] point_pipe [0:POINT_DELAY - 1];
reg  [74:0] out_pipe   [0:OUT_DELAY - 1];
integer     stage;
integer     sample;
reg  signed [14:0] point_sum;

always @(*) begin
    point_sum = 15'sd0;
    for (sample = 0; sample < 8; sample = sample + 1)
        point_sum = point_sum + {{7{rw_data[8 * sample + 7]}}, rw_data[8 * sample +: 8]};
end

always @(posedge clk) begin
    if (rst) begin
        for (stage = 0; stage < POINT_DELAY; stage = stage + 1)
            point_pipe[stage] <= 18'd0;
        for (stage = 0; stage < OUT_DELAY; stage = stage + 1)
            out_pipe[stage] <= 75'd0;
    end else begin
        point_pipe[0] <= {rw_valid & ~rw_pad & fit_enable & ~pass_last, rw_first, rw_last, point_sum};
        for (stage = 1; stage < POINT_DELAY; stage = stage + 1)
            point_pipe[stage] <= point_pipe[stage - 1];
        out_pipe[0] <= {rw_valid & ~rw_pad & pass_last, rw_index, rw_data ^ 64'h0123_4567_89ab_cdef};
        for (stage = 1; stage < OUT_DELAY; stage = stage + 1)
            out_pipe[stage] <= out_pipe[stage - 1];
    end
end

assign pt_valid  = point_pipe[POINT_DELAY - 1][17];
assign pt_first  = point_pipe[POINT_DELAY - 1][16] & pt_valid;
assign pt_last   = point_pipe[POINT_DELAY - 1][15] & pt_valid;
assign pt_value  = point_pipe[POINT_DELAY - 1][14:0];
assign out_we    = out_pipe[OUT_DELAY - 1][74];
assign out_waddr = out_pipe[OUT_DELAY - 1][73:64];
assign out_wdata = out_pipe[OUT_DELAY - 1][63:0];

always @(posedge clk) begin
    if (pass_start) begin
        sum_n  <= 11'd0;
        sum_y  <= 24'd0;
        sum_yy <= 40'd0;
    end else if (pt_valid) begin
        sum_n  <= sum_n + 11'd1;
        sum_y  <= sum_y + {{9{pt_value[14]}}, pt_value};
        sum_yy <= sum_yy + $signed(pt_value) * $signed(pt_value);
    end
end

endmodule

// ----------------------------------------------------------------------
// Stub solver: fixed solve time, pass 2 finds no lane
// ----------------------------------------------------------------------

module ctl_stub_solver #(
    parameter SOLVE_CYCLES = 100
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_load,
    input  wire        solve_start,
    output reg         solve_done,
    output reg         solve_fit,
    output reg  [2:0]  solve_lane,
    output reg  [15:0] est_offset,
    output reg  [15:0] est_amplitude
);

reg  [7:0] count;
reg        busy;
reg  [1:0] solves;

always @(posedge clk) begin
    if (rst | cfg_load) begin
        busy          <= 1'b0;
        solve_done    <= 1'b0;
        solves        <= 2'd0;
        est_offset    <= 16'd0;
        est_amplitude <= 16'd0;
        solve_fit     <= 1'b0;
        solve_lane    <= 3'd0;
    end else begin
        solve_done <= 1'b0;
        if (solve_start) begin
            busy  <= 1'b1;
            count <= 8'd1;
        end else if (busy) begin
            count <= count + 8'd1;
            if (count == SOLVE_CYCLES - 1) begin
                busy       <= 1'b0;
                solve_done <= 1'b1;
                solves     <= solves + 2'd1;
                solve_fit  <= (solves != 2'd1);
                solve_lane <= (solves != 2'd1) ? {1'b0, solves} + 3'd2 : 3'd0;
                if (solves != 2'd1) begin
                    est_offset    <= 16'h0100 + {14'd0, solves};
                    est_amplitude <= 16'h0200 + {14'd0, solves};
                end
            end
        end
    end
end

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module ctl_units_tb;

localparam real PERIOD = 0.909;
localparam LAT         = 16;
localparam POINT_DELAY = 10;
localparam SOLVE       = 100;

reg         clk = 1'b0;
reg         rst_n = 1'b0;
reg         csr_rst_n = 1'b0;
reg         cmd_toggle = 1'b0;
reg  [1:0]  cmd_code = 2'd0;
reg  [7:0]  cfg_window = 8'd16;
reg  [9:0]  cfg_post_trigger = 10'd0;
reg  [31:0] cap_tdata = 32'd0;
reg         cap_tvalid = 1'b0;
reg         cap_tuser = 1'b0;
reg         det_tready = 1'b1;

always #(PERIOD / 2.0) clk = ~clk;

// ----------------------------------------------------------------------
// Design under test
// ----------------------------------------------------------------------

wire        rst;
reg         csr_rst;
wire        cap_tready;
wire [31:0] det_tdata;
wire        det_tvalid;
wire        det_tlast;

always @(posedge clk)
    csr_rst <= ~csr_rst_n;

tac_reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst(rst));

wire        seq_cap_arm, seq_cap_disarm;
wire        cap_flag, cap_end, cap_stopped, cap_busy;
wire        cap_wr_en;
wire [9:0]  cap_wr_word;
wire [63:0] cap_wr_data;
wire [13:0] st_win_length;
wire [9:0]  st_win_start, st_win_onset;
wire        rd_valid, rd_pad, rd_first, rd_last;
wire [9:0]  rd_index, rd_word;
wire        cfg_load, pass_start, pass_last, fit_enable;
wire [9:0]  onset_point;
wire        pt_valid, pt_first, pt_last;
wire [14:0] pt_value;
wire [10:0] sum_n;
wire [23:0] sum_y;
wire [39:0] sum_yy;
wire        solve_start, solve_done, solve_fit;
wire [2:0]  solve_lane;
wire [15:0] est_offset, est_amplitude;
wire        out_we;
wire [9:0]  out_waddr;
wire [63:0] out_wdata;
wire        st_draining, drain_start;
wire [9:0]  drain_last;
wire        fit_active, solving, pass4_active;
wire        st_core_reset, st_window_valid, st_fit_failed;
wire [2:0]  st_state;
wire [11:0] st_fit_status;
wire [95:0] st_pass_est;
wire [39:0] st_syy;
wire [31:0] st_perf_retry, st_lost_beats;
wire [7:0]  st_perf_latency;
wire        ev_clear, ev_captured, ev_done, ev_refused, ev_drained;
wire        rw_valid, rw_first, rw_last, rw_pad;
wire [9:0]  rw_index;
wire [63:0] rw_data;
wire [3:0]  raw_ce, raw_we, out_ce, out_bank_we;
wire [7:0]  raw_addr, out_addr;
wire [63:0] raw_wdata, out_bank_wdata;
wire [255:0] raw_rdata, out_rdata;
wire        gated_capture, gated_drain;

tac_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (rst | seq_cap_arm | cap_busy),
    .test_enable (1'b0),
    .gated_clk   (gated_capture)
);

tac_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (rst | pass4_active | drain_start | st_draining),
    .test_enable (1'b0),
    .gated_clk   (gated_drain)
);

tac_capture u_capture (
    .clk              (gated_capture),
    .rst              (rst),
    .cap_tdata        (cap_tdata),
    .cap_tvalid       (cap_tvalid),
    .cap_tuser        (cap_tuser),
    .cap_tready       (cap_tready),
    .cap_arm          (seq_cap_arm),
    .cap_disarm       (seq_cap_disarm),
    .cfg_window       (cfg_window),
    .cfg_post_trigger (cfg_post_trigger),
    .cap_flag         (cap_flag),
    .cap_end          (cap_end),
    .cap_stopped      (cap_stopped),
    .cap_busy         (cap_busy),
    .cap_wr_en        (cap_wr_en),
    .cap_wr_word      (cap_wr_word),
    .cap_wr_data      (cap_wr_data),
    .st_win_length    (st_win_length),
    .st_win_start     (st_win_start),
    .st_win_onset     (st_win_onset)
);

tac_raw_buffer u_raw_buffer (
    .clk         (clk),
    .rst         (rst),
    .cap_wr_en   (cap_wr_en),
    .cap_wr_word (cap_wr_word),
    .cap_wr_data (cap_wr_data),
    .rd_valid    (rd_valid),
    .rd_pad      (rd_pad),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .bank_ce     (raw_ce),
    .bank_we     (raw_we),
    .bank_addr   (raw_addr),
    .bank_wdata  (raw_wdata),
    .bank_rdata  (raw_rdata),
    .rw_valid    (rw_valid),
    .rw_first    (rw_first),
    .rw_last     (rw_last),
    .rw_pad      (rw_pad),
    .rw_index    (rw_index),
    .rw_data     (rw_data)
);

tac_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .csr_rst         (csr_rst),
    .cmd_toggle      (cmd_toggle),
    .cmd_code        (cmd_code),
    .seq_cap_arm     (seq_cap_arm),
    .seq_cap_disarm  (seq_cap_disarm),
    .cap_flag        (cap_flag),
    .cap_end         (cap_end),
    .cap_stopped     (cap_stopped),
    .cap_tvalid      (cap_tvalid),
    .win_words       (st_win_length[12:3]),
    .win_start       (st_win_start),
    .win_onset       (st_win_onset),
    .rd_valid        (rd_valid),
    .rd_pad          (rd_pad),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_index        (rd_index),
    .rd_word         (rd_word),
    .cfg_load        (cfg_load),
    .pass_start      (pass_start),
    .pass_last       (pass_last),
    .fit_enable      (fit_enable),
    .onset_point     (onset_point),
    .pt_last         (pt_last),
    .sum_yy          (sum_yy),
    .solve_start     (solve_start),
    .solve_done      (solve_done),
    .solve_fit       (solve_fit),
    .solve_lane      (solve_lane),
    .est_offset      (est_offset),
    .est_amplitude   (est_amplitude),
    .out_we          (out_we),
    .out_waddr       (out_waddr),
    .drain_busy      (st_draining),
    .drain_start     (drain_start),
    .drain_last      (drain_last),
    .fit_active      (fit_active),
    .solving         (solving),
    .pass4_active    (pass4_active),
    .st_core_reset   (st_core_reset),
    .st_state        (st_state),
    .st_window_valid (st_window_valid),
    .st_fit_failed   (st_fit_failed),
    .st_fit_status   (st_fit_status),
    .st_pass_est     (st_pass_est),
    .st_syy          (st_syy),
    .st_perf_retry   (st_perf_retry),
    .st_perf_latency (st_perf_latency),
    .st_lost_beats   (st_lost_beats),
    .ev_clear        (ev_clear),
    .ev_captured     (ev_captured),
    .ev_done         (ev_done),
    .ev_refused      (ev_refused)
);

tac_out_buffer u_out_buffer (
    .clk         (gated_drain),
    .rst         (rst),
    .out_we      (out_we),
    .out_waddr   (out_waddr),
    .out_wdata   (out_wdata),
    .drain_start (drain_start),
    .drain_last  (drain_last),
    .bank_ce     (out_ce),
    .bank_we     (out_bank_we),
    .bank_addr   (out_addr),
    .bank_wdata  (out_bank_wdata),
    .bank_rdata  (out_rdata),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tlast   (det_tlast),
    .det_tready  (det_tready),
    .ev_clear    (ev_clear),
    .st_draining (st_draining),
    .ev_drained  (ev_drained)
);

genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : u_raw_bank
        tac_sram_256x64 u_ram (
            .clk   (clk),
            .ce    (raw_ce[bank]),
            .we    (raw_we[bank]),
            .addr  (raw_addr),
            .wdata (raw_wdata),
            .rdata (raw_rdata[64 * bank +: 64])
        );
    end
    for (bank = 0; bank < 4; bank = bank + 1) begin : u_out_bank
        tac_sram_256x64 u_ram (
            .clk   (clk),
            .ce    (out_ce[bank]),
            .we    (out_bank_we[bank]),
            .addr  (out_addr),
            .wdata (out_bank_wdata),
            .rdata (out_rdata[64 * bank +: 64])
        );
    end
endgenerate

ctl_stub_path #(.POINT_DELAY(POINT_DELAY), .LAT(LAT)) u_path (
    .clk        (clk),
    .rst        (rst),
    .pass_start (pass_start),
    .fit_enable (fit_enable),
    .pass_last  (pass_last),
    .rw_valid   (rw_valid),
    .rw_first   (rw_first),
    .rw_last    (rw_last),
    .rw_pad     (rw_pad),
    .rw_index   (rw_index),
    .rw_data    (rw_data),
    .pt_valid   (pt_valid),
    .pt_first   (pt_first),
    .pt_last    (pt_last),
    .pt_value   (pt_value),
    .sum_n      (sum_n),
    .sum_y      (sum_y),
    .sum_yy     (sum_yy),
    .out_we     (out_we),
    .out_waddr  (out_waddr),
    .out_wdata  (out_wdata)
);

ctl_stub_solver #(.SOLVE_CYCLES(SOLVE)) u_solver (
    .clk           (clk),
    .rst           (rst),
    .cfg_load      (cfg_load),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .solve_fit     (solve_fit),
    .solve_lane    (solve_lane),
    .est_offset    (est_offset),
    .est_amplitude (est_amplitude)
);

// ----------------------------------------------------------------------
// Reference window
// ----------------------------------------------------------------------

integer     errors = 0;
integer     cycle = 0;
reg  [31:0] beats [0:16383];
integer     taken = 0;
integer     flag_beat = -1;
integer     offered_lost = 0;
reg         capture_over = 1'b0;
reg         ready_before = 1'b0;
integer     exp_length, exp_first, exp_onset, exp_start;
integer     window_w, window_pt;

always @(posedge clk)
    cycle <= cycle + 1;

always @(posedge clk) begin
    if (cap_tvalid & cap_tready) begin
        beats[taken % 16384] <= cap_tdata;
        if (cap_tuser & (flag_beat < 0))
            flag_beat <= taken;
        taken <= taken + 1;
    end
    if (cap_tvalid & ~cap_tready & capture_over)
        offered_lost <= offered_lost + 1;
    if (ready_before & ~cap_tready & ~seq_cap_disarm & ~rst)
        capture_over <= 1'b1;
    ready_before <= cap_tready;
end

task fail;
    input [8 * 80 - 1:0] text;
    begin
        $display("FAIL t=%0d: %0s", cycle, text);
        errors = errors + 1;
    end
endtask

task expect_window;
    integer stop_count;
    begin
        window_w  = 64 * ((cfg_window < 16) ? 16 : (cfg_window > 128) ? 128 : cfg_window);
        window_pt = 8 * ((cfg_post_trigger < window_w / 8 - 1) ? cfg_post_trigger : window_w / 8 - 1);
        stop_count = 4 * flag_beat + 4 + window_pt;
        stop_count = ((stop_count + 7) / 8) * 8;
        if (stop_count >= window_w) begin
            exp_length = window_w;
            exp_first  = stop_count - window_w;
        end else begin
            stop_count = ((stop_count + 63) / 64) * 64;
            exp_length = stop_count;
            exp_first  = 0;
        end
        exp_onset = (4 * flag_beat - exp_first) / 8;
        exp_start = (exp_first / 8) % 1024;
        if (taken != (exp_first + exp_length) / 4)
            fail("beats taken differ from the stop count");
        if (st_win_length != exp_length)
            fail("WIN_LENGTH");
        if (st_win_start != exp_start)
            fail("WIN_START");
        if (st_win_onset != exp_onset)
            fail("WIN_ONSET");
        $display("window: flag beat %0d, L %0d (exp %0d), start %0d (exp %0d), P0 %0d (exp %0d), taken %0d",
                 flag_beat, st_win_length, exp_length, st_win_start, exp_start, st_win_onset, exp_onset, taken);
    end
endtask

function [63:0] window_word;
    input integer word;
    integer beat;
    begin
        beat = exp_first / 4 + 2 * word;
        window_word = {beats[(beat + 1) % 16384], beats[beat % 16384]};
    end
endfunction

// ----------------------------------------------------------------------
// Pass and stream monitors
// ----------------------------------------------------------------------

integer pass_cycle = 0;
integer pass_count = 0;
integer word_seen = 0;
integer pads_seen = 0;
integer last_rw_cycle = 0;
integer pt_last_cycle = 0;
integer drained_beats = 0;
integer drain_total = 0;
integer retry_cycle = 0;
integer last_we_cycle = 0;
integer last_addr_cycle = 0;
integer pass4_start_cycle = 0;
integer drain_end_cycle = -10;
reg  [31:0] held_data;
reg         held_valid = 1'b0;
reg         held_last;
reg  [63:0] expected_word;

always @(posedge clk) begin
    if (cfg_load) begin
        retry_cycle = cycle;
        pass_count  = 0;
    end
    if (pass_start) begin
        if (word_seen != 0 && pads_seen != 2)
            fail("pad words missing");
        pass_cycle = cycle;
        pass_count = pass_count + 1;
        word_seen  = 0;
        pads_seen  = 0;
        if (pass_count == 4) begin
            pass4_start_cycle = cycle;
            if (drain_end_cycle >= 0 && cycle - drain_end_cycle < 1)
                fail("pass 4 started during a drain");
        end
    end
    if (rd_valid & rd_last & pass_last)
        last_addr_cycle = cycle;
    if (rw_valid) begin
        if (rw_pad) begin
            if (cycle != pass_cycle + 2 + 2 * (word_seen + pads_seen))
                fail("pad word timing");
            if (rw_data != 64'd0)
                fail("pad word not zero");
            pads_seen = pads_seen + 1;
        end else begin
            if (cycle != pass_cycle + 2 + 2 * word_seen)
                fail("rw word timing");
            if (rw_index != word_seen)
                fail("rw_index");
            if (rw_first != (word_seen == 0))
                fail("rw_first");
            if (rw_last != (word_seen == exp_length / 8 - 1))
                fail("rw_last");
            if (rw_data != window_word(word_seen)) begin
                $display("word %0d: got %h exp %h", word_seen, rw_data, window_word(word_seen));
                fail("rw_data");
            end
            word_seen = word_seen + 1;
        end
    end
    if (pt_last)
        pt_last_cycle = cycle;
    if (solve_start && cycle != pt_last_cycle + 8)
        fail("solve_start not 8 cycles after pt_last");
    if (out_we && out_waddr == exp_length / 8 - 1)
        last_we_cycle = cycle;
end

// detector: data must hold while stalled
always @(posedge clk) begin
    if (held_valid) begin
        if (!det_tvalid || det_tdata != held_data || det_tlast != held_last)
            fail("det beat changed while stalled");
    end
    if (rst)
        drained_beats = 0;
    held_valid <= det_tvalid & ~det_tready & ~rst;
    held_data  <= det_tdata;
    held_last  <= det_tlast;
    if (det_tvalid & det_tready) begin
        expected_word = window_word(drained_beats / 2) ^ 64'h0123_4567_89ab_cdef;
        if (det_tdata != (drained_beats % 2 ? expected_word[63:32] : expected_word[31:0])) begin
            $display("beat %0d: got %h", drained_beats, det_tdata);
            fail("det_tdata");
        end
        if (det_tlast != (drained_beats == exp_length / 4 - 1))
            fail("det_tlast");
        drained_beats = drained_beats + 1;
        if (det_tlast) begin
            drain_end_cycle = cycle;
            drain_total     = drained_beats;
            drained_beats   = 0;
        end
    end
end

// ----------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------

integer seed = 7;
integer beat_data = 0;

task command;
    input [1:0] code;
    begin
        @(negedge clk);
        @(negedge clk);
        cmd_code   = code;
        cmd_toggle = ~cmd_toggle;
        repeat (6) @(negedge clk);
    end
endtask

task arm_clear;
    begin
        taken        = 0;
        flag_beat    = -1;
        capture_over = 1'b0;
        offered_lost = 0;
        command(2'd1);
        if (st_state != 3'd1 || !cap_tready)
            fail("ARM not taken");
    end
endtask

// offer beats, flag on one of them, dense or sparse
task stream;
    input integer count;
    input integer flag_at;
    input integer gaps;
    integer index;
    begin
        index = 0;
        while (index < count) begin
            @(negedge clk);
            cap_tvalid = (gaps == 0) ? 1'b1 : (($random(seed) & 3) != 0);
            cap_tdata  = beat_data;
            cap_tuser  = cap_tvalid & (index == flag_at);
            if (cap_tvalid) begin
                index     = index + 1;
                beat_data = beat_data * 1103515245 + 12345;
            end
        end
        @(negedge clk);
        cap_tvalid = 1'b0;
        cap_tuser  = 1'b0;
    end
endtask

task run_retry;
    input integer ready_mode;
    begin
        command(2'd2);
        while (st_state == 3'd4)
            @(negedge clk);
        @(negedge clk);
        if (st_state != 3'd5)
            fail("retry did not reach done");
        $display("retry: L %0d, PERF_RETRY %0d (measured %0d), PERF_LATENCY %0d (measured %0d)",
                 exp_length, st_perf_retry, last_we_cycle + 1 - retry_cycle,
                 st_perf_latency, last_we_cycle + 1 - last_addr_cycle);
        if (st_perf_retry != last_we_cycle + 1 - retry_cycle)
            fail("PERF_RETRY");
        if (st_perf_latency != LAT)
            fail("PERF_LATENCY");
        if (st_fit_status != 12'hc0a || !st_fit_failed)
            fail("FIT_STATUS or FIT_FAILED");
        if (st_pass_est != {32'h0202_0102, 32'h0200_0100, 32'h0200_0100})
            fail("PASS_EST");
    end
endtask

task wait_drain;
    integer limit;
    begin
        limit = 0;
        while (!st_draining && limit < 8) begin
            @(negedge clk);
            limit = limit + 1;
        end
        while (st_draining)
            @(negedge clk);
        if (drain_total != exp_length / 4)
            fail("drain beat count");
        drain_total = 0;
    end
endtask

// ready patterns for the detector
integer ready_mode = 0;
always @(negedge clk) begin
    case (ready_mode)
        0:       det_tready = 1'b1;
        1:       det_tready = (($random(seed) & 1) != 0);
        default: det_tready = (($random(seed) & 15) == 0);
    endcase
end

reg ev_refused_before;

initial begin
    repeat (12) @(negedge clk);
    csr_rst_n = 1'b1;
    rst_n     = 1'b1;
    repeat (6) @(negedge clk);
    if (cap_tready || st_state != 0 || ev_refused || ev_done)
        fail("reset state");

    // refused command
    ev_refused_before = ev_refused;
    command(2'd2);
    if (ev_refused == ev_refused_before)
        fail("RETRY in idle not refused");

    // case 1: T >= W, dense stream, lost beats afterwards
    cfg_window = 8'd16;
    cfg_post_trigger = 10'd20;
    arm_clear;
    stream(600, 400, 0);
    stream(30, -1, 0);
    expect_window;
    if (st_lost_beats != offered_lost || offered_lost == 0)
        fail("LOST_BEATS");
    $display("lost beats %0d (exp %0d)", st_lost_beats, offered_lost);
    if (st_state != 3'd3 || !st_window_valid)
        fail("window not held");
    run_retry(0);
    wait_drain;

    // case 2: T < W, extended to 64 samples, gaps in the stream
    cfg_window = 8'd16;
    cfg_post_trigger = 10'd0;
    arm_clear;
    stream(40, 5, 1);
    expect_window;
    ready_mode = 1;
    run_retry(1);
    wait_drain;

    // case 3: PT = 0 and the flagged beat is the last one
    arm_clear;
    stream(40, 15, 0);
    expect_window;
    ready_mode = 0;
    run_retry(0);
    wait_drain;

    // case 4: ring wraps before the flag
    cfg_window = 8'd16;
    cfg_post_trigger = 10'd0;
    arm_clear;
    stream(3100, 3001, 0);
    expect_window;
    run_retry(0);
    wait_drain;

    // case 5: full window, and a second retry while a slow drain runs
    cfg_window = 8'd200;
    cfg_post_trigger = 10'd1023;
    arm_clear;
    stream(4000, 1500, 0);
    expect_window;
    run_retry(0);
    wait_drain;
    ready_mode = 2;
    run_retry(2);
    repeat (20) @(negedge clk);
    ready_mode = 1;
    command(2'd2);
    ready_mode = 2;
    while (st_state == 3'd4)
        @(negedge clk);
    if (pass4_start_cycle <= drain_end_cycle)
        fail("pass 4 did not wait for the drain");
    $display("pass 4 start %0d, previous drain end %0d", pass4_start_cycle, drain_end_cycle);
    ready_mode = 0;
    wait_drain;

    // case 6: DISARM while armed, then ARM and reset in mid-drain
    cfg_window = 8'd16;
    cfg_post_trigger = 10'd20;
    arm_clear;
    stream(20, -1, 0);
    command(2'd3);
    if (st_state != 3'd0 || cap_tready || st_window_valid)
        fail("DISARM");
    arm_clear;
    stream(300, 100, 0);
    expect_window;
    ready_mode = 2;
    run_retry(2);
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if (det_tvalid)
        fail("det_tvalid after reset");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (st_state != 0 || st_window_valid || st_draining || cap_tready)
        fail("core reset state");

    if (errors == 0)
        $display("PASS ctl_units_tb");
    else
        $display("FAIL ctl_units_tb: %0d errors", errors);
    $finish;
end

initial begin
    #2000000;
    $display("FAIL ctl_units_tb: timeout");
    $finish;
end

endmodule
