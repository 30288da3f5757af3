// ======================================================================
// tac_sequencer.v : commands, core state, pass control and status
// ======================================================================

module tac_sequencer (
    input  wire        clk,
    input  wire        rst,
    input  wire        csr_rst,

    input  wire        cmd_toggle,
    input  wire [1:0]  cmd_code,

    output wire        seq_cap_arm,
    output wire        seq_cap_disarm,
    input  wire        cap_flag,
    input  wire        cap_end,
    input  wire        cap_stopped,
    input  wire        cap_tvalid,
    input  wire [9:0]  win_words,
    input  wire [9:0]  win_start,
    input  wire [9:0]  win_onset,

    output wire        rd_valid,
    output wire        rd_pad,
    output wire        rd_first,
    output wire        rd_last,
    output wire [9:0]  rd_index,
    output wire [9:0]  rd_word,

    output wire        cfg_load,
    output wire        pass_start,
    output wire        pass_last,
    output wire        fit_enable,
    output wire [9:0]  onset_point,
    input  wire        pt_last,
    input  wire [39:0] sum_yy,

    output wire        solve_start,
    input  wire        solve_done,
    input  wire        solve_fit,
    input  wire [2:0]  solve_lane,
    input  wire [15:0] est_offset,
    input  wire [15:0] est_amplitude,

    input  wire        out_we,
    input  wire [9:0]  out_waddr,
    input  wire        drain_busy,
    output wire        drain_start,
    output wire [9:0]  drain_last,

    output wire        fit_active,
    output wire        solving,
    output wire        pass4_active,

    output wire        st_core_reset,
    output wire [2:0]  st_state,
    output wire        st_window_valid,
    output wire        st_fit_failed,
    output wire [11:0] st_fit_status,
    output wire [95:0] st_pass_est,
    output wire [39:0] st_syy,
    output wire [31:0] st_perf_retry,
    output wire [7:0]  st_perf_latency,
    output wire [31:0] st_lost_beats,
    output wire        ev_clear,
    output wire        ev_cleared,
    output wire        ev_captured,
    output wire        ev_done,
    output wire        ev_refused
);

// ----------------------------------------------------------------------
// Encodings
// ----------------------------------------------------------------------

localparam [2:0] STATE_IDLE      = 3'd0;
localparam [2:0] STATE_ARMED     = 3'd1;
localparam [2:0] STATE_TRIGGERED = 3'd2;
localparam [2:0] STATE_HELD      = 3'd3;
localparam [2:0] STATE_RETRY     = 3'd4;
localparam [2:0] STATE_DONE      = 3'd5;

localparam [1:0] CODE_ARM        = 2'd1;
localparam [1:0] CODE_RETRY      = 2'd2;
localparam [1:0] CODE_DISARM     = 2'd3;

localparam [2:0] PHASE_START     = 3'd0;
localparam [2:0] PHASE_READ      = 3'd1;
localparam [2:0] PHASE_FIT       = 3'd2;
localparam [2:0] PHASE_SOLVE     = 3'd3;
localparam [2:0] PHASE_WRITE     = 3'd4;
localparam [2:0] PHASE_IDLE      = 3'd5;

// ----------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------

// commands and resets
reg         seq_cmd_s1;
reg  [1:0]  seq_code_s1;
reg         seq_cmd_seen;
reg         seq_csr_rst;
reg         seq_core_reset;

// core state
reg  [2:0]  seq_state;
reg         seq_window_valid;
reg         seq_cap_arm_r;
reg         seq_cap_disarm_r;

// window geometry, taken with RETRY
reg  [9:0]  seq_start_word;
reg  [9:0]  seq_last_index;
reg  [9:0]  seq_onset;

// pass control
reg  [2:0]  seq_phase;
reg  [1:0]  seq_pass;
reg         seq_odd;
reg  [1:0]  seq_tail;
reg         seq_cfg_load;
reg         seq_pass_start;
reg         seq_pass_last;
reg         seq_fit_enable;
reg         seq_fit_active;
reg         seq_solving;
reg         seq_pass4_active;
reg         seq_solve_start;
reg         seq_drain_run;
reg  [2:0]  seq_drain_count;
reg         seq_drain_start;

// raw read address
reg         seq_rd_valid;
reg         seq_rd_pad;
reg         seq_rd_first;
reg         seq_rd_last;
reg  [9:0]  seq_rd_index;
reg  [9:0]  seq_rd_word;

// status and counters
reg         seq_fit_failed;
reg  [11:0] seq_fit_status;
reg  [95:0] seq_pass_est;
reg  [39:0] seq_syy;
reg         seq_est_grab;
reg  [1:0]  seq_est_pass;
reg  [31:0] seq_retry_count;
reg         seq_retry_full;
reg  [31:0] seq_perf_retry;
reg  [7:0]  seq_lat_count;
reg  [7:0]  seq_perf_latency;
reg         seq_lost_valid;
reg         seq_lost_held;
reg  [31:0] seq_lost_beats;
reg         seq_lost_full;
reg         seq_ev_captured;
reg         seq_ev_done;
reg         seq_ev_refused;
reg  [1:0]  seq_ev_clear_hist;

// ----------------------------------------------------------------------
// Command intake
// ----------------------------------------------------------------------

// cmd_toggle and cmd_code come from csr_clk flip-flops on a single-cycle
// path, so they are registered once and compared with the last copy.
always @(posedge clk) begin
    seq_cmd_s1  <= cmd_toggle;
    seq_code_s1 <= cmd_code;
    seq_csr_rst <= csr_rst;
    seq_core_reset <= rst;
end

// A capture that ends in this cycle changes what may be taken, so the
// command waits one cycle for the new state.
wire cmd_pending = (seq_cmd_s1 != seq_cmd_seen) & ~seq_csr_rst & ~cap_end;

wire state_idle   = (seq_state == STATE_IDLE);
wire state_armed  = (seq_state == STATE_ARMED);
wire state_trig   = (seq_state == STATE_TRIGGERED);
wire state_held   = (seq_state == STATE_HELD);
wire state_retry  = (seq_state == STATE_RETRY);
wire state_done   = (seq_state == STATE_DONE);

wire take_arm     = cmd_pending & (seq_code_s1 == CODE_ARM) & (state_idle | state_held | state_done);
wire take_retry   = cmd_pending & (seq_code_s1 == CODE_RETRY) & (state_held | state_done);
wire take_disarm  = cmd_pending & (seq_code_s1 == CODE_DISARM) & (state_armed | state_trig);

// A csr_rst_n that arrives between the command and the shadow load has
// already reset the registers, so the retry is dropped and the window
// stays held.
wire retry_abort  = seq_cfg_load & seq_csr_rst;
wire refuse       = cmd_pending & ~take_arm & ~take_retry & ~take_disarm;

// While either reset is asserted the copy follows the toggle, so that no
// command is replayed or invented when the reset ends.
always @(posedge clk) begin
    if (rst | seq_csr_rst | cmd_pending)
        seq_cmd_seen <= seq_cmd_s1;
end

// ----------------------------------------------------------------------
// Core state
// ----------------------------------------------------------------------

wire capture_ends = cap_end & (state_armed | state_trig);
wire pass4_write  = out_we & (out_waddr == seq_last_index);
wire retry_ends   = state_retry & seq_pass_last & pass4_write;

always @(posedge clk) begin
    if (rst) begin
        seq_state        <= STATE_IDLE;
        seq_window_valid <= 1'b0;
    end else if (take_arm) begin
        seq_state        <= STATE_ARMED;
        seq_window_valid <= 1'b0;
    end else if (take_disarm) begin
        seq_state        <= STATE_IDLE;
    end else if (take_retry) begin
        seq_state        <= STATE_RETRY;
    end else if (retry_abort) begin
        seq_state        <= STATE_HELD;
    end else if (capture_ends) begin
        seq_state        <= STATE_HELD;
        seq_window_valid <= 1'b1;
    end else if (cap_flag & state_armed) begin
        seq_state        <= STATE_TRIGGERED;
    end else if (retry_ends) begin
        seq_state        <= STATE_DONE;
    end
end

always @(posedge clk) begin
    if (rst) begin
        seq_cap_arm_r    <= 1'b0;
        seq_cap_disarm_r <= 1'b0;
        seq_cfg_load     <= 1'b0;
    end else begin
        seq_cap_arm_r    <= take_arm;
        seq_cap_disarm_r <= take_disarm;
        seq_cfg_load     <= take_retry;
    end
end

always @(posedge clk) begin
    if (take_retry) begin
        seq_start_word <= win_start;
        seq_last_index <= win_words - 10'd1;
        seq_onset      <= win_onset;
    end
end

// ----------------------------------------------------------------------
// Pass control
// ----------------------------------------------------------------------

wire in_read     = (seq_phase == PHASE_READ);
wire read_end    = in_read & seq_odd & (seq_tail == 2'd2);
wire next_read   = in_read & seq_odd & (seq_tail != 2'd2);
wire fit_pass    = (seq_pass != 2'd3);
wire fit_drained = seq_drain_run & (seq_drain_count == 3'd7);

// The next pass starts in the cycle after solve_done, and pass 4 waits
// for a running drain. Both cases go through the same start term.
wire [1:0] start_index = (seq_phase == PHASE_SOLVE) ? seq_pass + 2'd1 : seq_pass;
wire start_ready = (start_index != 2'd3) | ~drain_busy;
wire start_pass  = ((seq_phase == PHASE_START) & start_ready & ~retry_abort)
                 | ((seq_phase == PHASE_SOLVE) & solve_done & start_ready);

always @(posedge clk) begin
    if (rst) begin
        seq_phase <= PHASE_IDLE;
        seq_pass  <= 2'd0;
    end else if (take_retry) begin
        seq_phase <= PHASE_START;
        seq_pass  <= 2'd0;
    end else if (retry_abort) begin
        seq_phase <= PHASE_IDLE;
    end else if (start_pass) begin
        seq_phase <= PHASE_READ;
        seq_pass  <= start_index;
    end else if (read_end) begin
        if (fit_pass)
            seq_phase <= PHASE_FIT;
        else if (state_retry & ~retry_ends)
            seq_phase <= PHASE_WRITE;
        else
            seq_phase <= PHASE_IDLE;
    end else if (fit_drained) begin
        seq_phase <= PHASE_SOLVE;
    end else if ((seq_phase == PHASE_SOLVE) & solve_done) begin
        seq_phase <= PHASE_START;
        seq_pass  <= seq_pass + 2'd1;
    end else if (retry_ends & ~in_read) begin
        seq_phase <= PHASE_IDLE;
    end
end

always @(posedge clk) begin
    if (rst) begin
        seq_odd  <= 1'b0;
        seq_tail <= 2'd0;
    end else if (start_pass) begin
        seq_odd  <= 1'b0;
        seq_tail <= 2'd0;
    end else if (in_read) begin
        seq_odd  <= ~seq_odd;
        if (next_read & (seq_rd_last | seq_rd_pad))
            seq_tail <= seq_tail + 2'd1;
    end
end

// raw read address, one slot every second cycle, two pad slots at the end
always @(posedge clk) begin
    if (rst) begin
        seq_rd_valid <= 1'b0;
        seq_rd_pad   <= 1'b0;
        seq_rd_first <= 1'b0;
        seq_rd_last  <= 1'b0;
    end else if (start_pass) begin
        seq_rd_valid <= 1'b1;
        seq_rd_pad   <= 1'b0;
        seq_rd_first <= 1'b1;
        seq_rd_last  <= 1'b0;
    end else if (next_read) begin
        seq_rd_valid <= 1'b1;
        seq_rd_pad   <= seq_rd_last | seq_rd_pad;
        seq_rd_first <= 1'b0;
        seq_rd_last  <= ~seq_rd_last & ~seq_rd_pad & (seq_rd_index + 10'd1 == seq_last_index);
    end else begin
        seq_rd_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (start_pass) begin
        seq_rd_index <= 10'd0;
        seq_rd_word  <= seq_start_word;
    end else if (next_read) begin
        seq_rd_index <= seq_rd_index + 10'd1;
        seq_rd_word  <= seq_rd_word + 10'd1;
    end
end

// fit drain of 8 cycles
always @(posedge clk) begin
    if (rst) begin
        seq_drain_run   <= 1'b0;
        seq_drain_count <= 3'd0;
        seq_solve_start <= 1'b0;
    end else begin
        if (pt_last & seq_fit_enable & state_retry) begin
            seq_drain_run   <= 1'b1;
            seq_drain_count <= 3'd1;
        end else if (fit_drained) begin
            seq_drain_run   <= 1'b0;
        end else if (seq_drain_run) begin
            seq_drain_count <= seq_drain_count + 3'd1;
        end
        seq_solve_start <= fit_drained;
    end
end

// pass levels and clock gate requests
always @(posedge clk) begin
    if (rst) begin
        seq_pass_start   <= 1'b0;
        seq_pass_last    <= 1'b0;
        seq_fit_enable   <= 1'b0;
        seq_fit_active   <= 1'b0;
        seq_solving      <= 1'b0;
        seq_pass4_active <= 1'b0;
    end else begin
        seq_pass_start <= start_pass;
        if (start_pass) begin
            seq_pass_last    <= (start_index == 2'd3);
            seq_fit_enable   <= (start_index != 2'd3);
            seq_fit_active   <= (start_index != 2'd3);
            seq_pass4_active <= (start_index == 2'd3);
        end else begin
            if (seq_solve_start)
                seq_fit_active <= 1'b0;
            if (retry_ends) begin
                seq_pass_last    <= 1'b0;
                seq_pass4_active <= 1'b0;
            end
        end
        if (fit_drained)
            seq_solving <= 1'b1;
        else if (solve_done)
            seq_solving <= 1'b0;
    end
end

// ----------------------------------------------------------------------
// Drain request
// ----------------------------------------------------------------------

always @(posedge clk) begin
    if (rst)
        seq_drain_start <= 1'b0;
    else
        seq_drain_start <= retry_ends;
end


// ----------------------------------------------------------------------
// Fit status and estimates per pass
// ----------------------------------------------------------------------

wire solve_seen = (seq_phase == PHASE_SOLVE) & solve_done;

always @(posedge clk) begin
    if (rst | seq_cfg_load) begin
        seq_fit_failed <= 1'b0;
        seq_fit_status <= 12'd0;
        seq_est_grab   <= 1'b0;
    end else begin
        if (solve_seen) begin
            seq_fit_failed <= seq_fit_failed | ~solve_fit;
            case (seq_pass)
                2'd0:    seq_fit_status[3:0]  <= {solve_fit, solve_lane};
                2'd1:    seq_fit_status[7:4]  <= {solve_fit, solve_lane};
                default: seq_fit_status[11:8] <= {solve_fit, solve_lane};
            endcase
        end
        seq_est_grab <= solve_seen;
    end
end

always @(posedge clk) begin
    if (solve_seen)
        seq_est_pass <= seq_pass;
end

// The estimate is read one cycle after solve_done, when the solver's
// registers hold it whichever edge they load on.
always @(posedge clk) begin
    if (rst | seq_cfg_load) begin
        seq_pass_est <= 96'd0;
    end else if (seq_est_grab) begin
        case (seq_est_pass)
            2'd0:    seq_pass_est[31:0]  <= {est_amplitude, est_offset};
            2'd1:    seq_pass_est[63:32] <= {est_amplitude, est_offset};
            default: seq_pass_est[95:64] <= {est_amplitude, est_offset};
        endcase
    end
end

always @(posedge clk) begin
    if (rst)
        seq_syy <= 40'd0;
    else if (solve_seen & (seq_pass == 2'd2))
        seq_syy <= sum_yy;
end

// ----------------------------------------------------------------------
// Performance counters
// ----------------------------------------------------------------------

// seq_retry_count holds the cycle number counted from the cfg_load cycle,
// and seq_lat_count from the read-address cycle of the last word of
// pass 4. Both are taken in the cycle after the last out_we, which starts
// at the write edge.
always @(posedge clk) begin
    if (seq_cfg_load) begin
        seq_retry_count <= 32'd1;
        seq_retry_full  <= 1'b0;
    end else if (~seq_retry_full) begin
        seq_retry_count <= seq_retry_count + 32'd1;
        seq_retry_full  <= (seq_retry_count == 32'hffff_fffe);
    end
end

always @(posedge clk) begin
    if (seq_rd_valid & seq_rd_last & seq_pass_last)
        seq_lat_count <= 8'd1;
    else if (~&seq_lat_count)
        seq_lat_count <= seq_lat_count + 8'd1;
end

always @(posedge clk) begin
    if (rst) begin
        seq_perf_retry   <= 32'd0;
        seq_perf_latency <= 8'd0;
    end else if (seq_drain_start) begin
        seq_perf_retry   <= seq_retry_count;
        seq_perf_latency <= seq_lat_count;
    end
end

// ----------------------------------------------------------------------
// Lost beats
// ----------------------------------------------------------------------

// A beat offered while the window is held is counted one cycle later.
// The arm pulse masks the capture's stale stopped flag.
always @(posedge clk) begin
    seq_lost_valid <= cap_tvalid;
end

always @(posedge clk) begin
    if (rst)
        seq_lost_held <= 1'b0;
    else
        seq_lost_held <= cap_stopped & ~seq_cap_arm_r & ~take_arm;
end

always @(posedge clk) begin
    if (rst | seq_cap_arm_r) begin
        seq_lost_beats <= 32'd0;
        seq_lost_full  <= 1'b0;
    end else if (seq_lost_valid & seq_lost_held & ~seq_lost_full) begin
        seq_lost_beats <= seq_lost_beats + 32'd1;
        seq_lost_full  <= (seq_lost_beats == 32'hffff_fffe);
    end
end

// ----------------------------------------------------------------------
// Events
// ----------------------------------------------------------------------

// The register file compares the toggles with its own copies and does not
// watch the core reset. They are therefore cleared only while both resets
// are asserted, and a core reset alone leaves them as they are.
wire events_clear = rst & seq_csr_rst;

// The next toggle values are kept nets, so that the clear is the last
// gate before each flop. Folded into the toggle, it gave a gate whose
// output stays unknown in a four-state simulation from an unknown start.
(* keep = "true" *) wire captured_next = seq_ev_captured ^ (capture_ends & ~rst);
(* keep = "true" *) wire done_next     = seq_ev_done ^ (seq_drain_start & ~rst);
(* keep = "true" *) wire refused_next  = seq_ev_refused ^ (refuse & ~rst);

always @(posedge clk) begin
    if (events_clear) begin
        seq_ev_captured <= 1'b0;
        seq_ev_done     <= 1'b0;
        seq_ev_refused  <= 1'b0;
    end else begin
        seq_ev_captured <= captured_next;
        seq_ev_done     <= done_next;
        seq_ev_refused  <= refused_next;
    end
end

// A clear can act at the very edge where the register file leaves reset,
// after its copies took the old toggles. It shows there at the next
// csr_clk edge, one or two clk cycles later, so the register file is told
// of every clear in the last two cycles and takes the change as no event.
// No event toggles in those cycles, because a clear needs the core reset.
always @(posedge clk)
    seq_ev_clear_hist <= {seq_ev_clear_hist[0], events_clear};

// ----------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------

assign seq_cap_arm     = seq_cap_arm_r;
assign seq_cap_disarm  = seq_cap_disarm_r;

assign rd_valid        = seq_rd_valid;
assign rd_pad          = seq_rd_pad;
assign rd_first        = seq_rd_first;
assign rd_last         = seq_rd_last;
assign rd_index        = seq_rd_index;
assign rd_word         = seq_rd_word;

assign cfg_load        = seq_cfg_load & ~seq_csr_rst;
assign pass_start      = seq_pass_start;
assign pass_last       = seq_pass_last;
assign fit_enable      = seq_fit_enable;
assign onset_point     = seq_onset;
assign solve_start     = seq_solve_start;
assign drain_start     = seq_drain_start;
assign drain_last      = seq_last_index;
assign fit_active      = seq_fit_active;
assign solving         = seq_solving;
assign pass4_active    = seq_pass4_active;

assign st_core_reset   = seq_core_reset;
assign st_state        = seq_state;
assign st_window_valid = seq_window_valid;
assign st_fit_failed   = seq_fit_failed;
assign st_fit_status   = seq_fit_status;
assign st_pass_est     = seq_pass_est;
assign st_syy          = seq_syy;
assign st_perf_retry   = seq_perf_retry;
assign st_perf_latency = seq_perf_latency;
assign st_lost_beats   = seq_lost_beats;
assign ev_clear        = events_clear;
assign ev_cleared      = |seq_ev_clear_hist;
assign ev_captured     = seq_ev_captured;
assign ev_done         = seq_ev_done;
assign ev_refused      = seq_ev_refused;

endmodule
