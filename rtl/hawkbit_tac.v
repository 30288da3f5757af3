// ======================================================================
// hawkbit_tac.v : thermal-asperity cancellation engine, top level
// ======================================================================

module hawkbit_tac #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        csr_clk,
    input  wire        rst_n,
    input  wire        csr_rst_n,

    input  wire [31:0] cap_tdata,
    input  wire        cap_tvalid,
    input  wire        cap_tuser,
    output wire        cap_tready,

    output wire [31:0] det_tdata,
    output wire        det_tvalid,
    output wire        det_tlast,
    input  wire        det_tready,

    input  wire [11:0] csr_awaddr,
    input  wire        csr_awvalid,
    output wire        csr_awready,
    input  wire [31:0] csr_wdata,
    input  wire [3:0]  csr_wstrb,
    input  wire        csr_wvalid,
    output wire        csr_wready,
    output wire [1:0]  csr_bresp,
    output wire        csr_bvalid,
    input  wire        csr_bready,
    input  wire [11:0] csr_araddr,
    input  wire        csr_arvalid,
    output wire        csr_arready,
    output wire [31:0] csr_rdata,
    output wire [1:0]  csr_rresp,
    output wire        csr_rvalid,
    input  wire        csr_rready,
    output wire        csr_irq,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

// ----------------------------------------------------------------------
// Nets
// ----------------------------------------------------------------------

// resets and clocks
wire                rst;
wire                csr_rst;
wire                gated_capture;
wire                gated_erasure;
wire                gated_solver;
wire                gated_drain;

// register file to core
wire [39:0]         cfg_eq_taps;
wire [39:0]         cfg_pulse_taps;
wire [7:0]          cfg_slice_level;
wire [19:0]         cfg_erase_thr;
wire [143:0]        cfg_decay;
wire [31:0]         cfg_det_floor;
wire [7:0]          cfg_window;
wire [9:0]          cfg_post_trigger;
wire                cmd_toggle;
wire [1:0]          cmd_code;

// status to the register file
wire                st_core_reset;
wire [2:0]          st_state;
wire                st_window_valid;
wire                st_draining;
wire                st_fit_failed;
wire [13:0]         st_win_length;
wire [9:0]          st_win_start;
wire [9:0]          st_win_onset;
wire [31:0]         st_lost_beats;
wire [11:0]         st_fit_status;
wire [95:0]         st_pass_est;
wire [39:0]         st_syy;
wire [31:0]         st_perf_retry;
wire [7:0]          st_perf_latency;
wire [13:0]         st_erase_count;
wire                ev_clear;
wire                ev_cleared;
wire                ev_captured;
wire                ev_done;
wire                ev_drained;
wire                ev_refused;

// capture and raw buffer
wire                seq_cap_arm;
wire                seq_cap_disarm;
wire                cap_flag;
wire                cap_end;
wire                cap_stopped;
wire                cap_busy;
wire                cap_wr_en;
wire [9:0]          cap_wr_word;
wire [63:0]         cap_wr_data;
wire                rd_valid;
wire                rd_pad;
wire                rd_first;
wire                rd_last;
wire [9:0]          rd_index;
wire [9:0]          rd_word;
wire [3:0]          raw_ce;
wire [3:0]          raw_we;
wire [7:0]          raw_addr;
wire [63:0]         raw_wdata;
wire [255:0]        raw_rdata;

// sequencer to sample path and lanes
wire                cfg_load;
wire                pass_start;
wire                pass_last;
wire                fit_enable;
wire [9:0]          onset_point;
wire                rw_valid;
wire                rw_first;
wire                rw_last;
wire                rw_pad;
wire [9:0]          rw_index;
wire [63:0]         rw_data;

// sample path
wire [39:0]         bl_s4_corr;
wire [19:0]         bl_s4_ahead;
wire [31:0]         bl_s4_raw;
wire [5:0]          bl_s4_tag;
wire [9:0]          bl_s4_index;
wire [79:0]         eq_s7_y;
wire [79:0]         eq_s7_erase;
wire [5:0]          eq_s7_tag;
wire [9:0]          eq_s7_index;
wire [7:0]          sl_s8_dec;
wire [23:0]         sl_s8_soft;
wire [5:0]          sl_s8_tag;
wire [9:0]          sl_s8_index;

// points, sums and solver
wire                pt_last;
wire                lane_pt_valid;
wire [14:0]         lane_pt_value;
wire                lane_pt_first;
wire                lane_pt_last;
wire [10:0]         sum_n;
wire [23:0]         sum_y;
wire [39:0]         sum_yy;
wire [LANES*40-1:0] lane_se;
wire [LANES*40-1:0] lane_see;
wire [LANES*40-1:0] lane_sey;
wire [LANES*18-1:0] lane_decay;
wire                solve_start;
wire                solve_done;
wire                solve_fit;
wire [2:0]          solve_lane;
wire [15:0]         est_offset;
wire [15:0]         est_amplitude;
wire [17:0]         est_decay;

// output buffer
wire                out_we;
wire [9:0]          out_waddr;
wire [63:0]         out_wdata;
wire                drain_start;
wire [9:0]          drain_last;
wire [3:0]          out_ce;
wire [3:0]          out_bank_we;
wire [7:0]          out_addr;
wire [63:0]         out_bank_wdata;
wire [255:0]        out_rdata;

// clock gate requests
wire                fit_active;
wire                solving;
wire                pass4_active;

// ----------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------

tac_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
);

tac_reset_sync u_csr_reset (
    .clk       (csr_clk),
    .rst_n     (csr_rst_n),
    .scan_mode (scan_mode),
    .rst       (csr_rst)
);

// ----------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------

// Every enable is ORed with the core reset, so that the units behind a
// closed gate still see it.
wire capture_enable = rst | seq_cap_arm | cap_busy;
wire lane_enable    = rst | cfg_load | fit_active;
wire solver_enable  = rst | cfg_load | solving;
wire erasure_enable = rst | cfg_load | pass4_active;
wire drain_enable   = rst | pass4_active | drain_start | st_draining;

tac_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_capture)
);

tac_clock_gate u_gate_erasure (
    .clk         (clk),
    .enable      (erasure_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_erasure)
);

tac_clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (solver_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_solver)
);

tac_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_drain)
);

// ----------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------

tac_csr #(
    .LANES (LANES)
) u_csr (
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
    .st_erase_count   (st_erase_count),
    .est_offset       (est_offset),
    .est_amplitude    (est_amplitude),
    .est_decay        (est_decay),
    .ev_captured      (ev_captured),
    .ev_done          (ev_done),
    .ev_drained       (ev_drained),
    .ev_refused       (ev_refused),
    .ev_cleared       (ev_cleared)
);

// ----------------------------------------------------------------------
// Capture and raw buffer
// ----------------------------------------------------------------------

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
endgenerate

// ----------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------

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
    .ev_cleared      (ev_cleared),
    .ev_captured     (ev_captured),
    .ev_done         (ev_done),
    .ev_refused      (ev_refused)
);

// ----------------------------------------------------------------------
// Sample path
// ----------------------------------------------------------------------

tac_baseline u_baseline (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .pass_start    (pass_start),
    .pass_last     (pass_last),
    .fit_enable    (fit_enable),
    .onset_point   (onset_point),
    .est_offset    (est_offset),
    .est_amplitude (est_amplitude),
    .est_decay     (est_decay),
    .rw_valid      (rw_valid),
    .rw_data       (rw_data),
    .rw_index      (rw_index),
    .rw_first      (rw_first),
    .rw_last       (rw_last),
    .rw_pad        (rw_pad),
    .bl_s4_corr    (bl_s4_corr),
    .bl_s4_ahead   (bl_s4_ahead),
    .bl_s4_raw     (bl_s4_raw),
    .bl_s4_tag     (bl_s4_tag),
    .bl_s4_index   (bl_s4_index)
);

tac_equalizer u_equalizer (
    .clk         (clk),
    .rst         (rst),
    .scan_mode   (scan_mode),
    .cfg_load    (cfg_load),
    .cfg_eq_taps (cfg_eq_taps),
    .bl_s4_corr  (bl_s4_corr),
    .bl_s4_ahead (bl_s4_ahead),
    .bl_s4_tag   (bl_s4_tag),
    .bl_s4_index (bl_s4_index),
    .eq_s7_y     (eq_s7_y),
    .eq_s7_erase (eq_s7_erase),
    .eq_s7_tag   (eq_s7_tag),
    .eq_s7_index (eq_s7_index)
);

tac_slicer u_slicer (
    .clk         (clk),
    .rst         (rst),
    .scan_mode   (scan_mode),
    .eq_s7_y     (eq_s7_y),
    .eq_s7_tag   (eq_s7_tag),
    .eq_s7_index (eq_s7_index),
    .sl_s8_dec   (sl_s8_dec),
    .sl_s8_soft  (sl_s8_soft),
    .sl_s8_tag   (sl_s8_tag),
    .sl_s8_index (sl_s8_index)
);

tac_residual u_residual (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .cfg_load       (cfg_load),
    .cfg_pulse_taps (cfg_pulse_taps),
    .pass_start     (pass_start),
    .bl_s4_raw      (bl_s4_raw),
    .sl_s8_dec      (sl_s8_dec),
    .sl_s8_tag      (sl_s8_tag),
    .pt_last        (pt_last),
    .lane_pt_valid  (lane_pt_valid),
    .lane_pt_value  (lane_pt_value),
    .lane_pt_first  (lane_pt_first),
    .lane_pt_last   (lane_pt_last),
    .sum_n          (sum_n),
    .sum_y          (sum_y),
    .sum_yy         (sum_yy)
);

tac_erasure u_erasure (
    .clk             (gated_erasure),
    .free_clk        (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .cfg_load        (cfg_load),
    .cfg_slice_level (cfg_slice_level),
    .cfg_erase_thr   (cfg_erase_thr),
    .eq_s7_y         (eq_s7_erase),
    .eq_s7_tag       (eq_s7_tag),
    .eq_s7_index     (eq_s7_index),
    .sl_s8_soft      (sl_s8_soft),
    .out_we          (out_we),
    .out_waddr       (out_waddr),
    .out_wdata       (out_wdata),
    .st_erase_count  (st_erase_count)
);

// ----------------------------------------------------------------------
// Fit lanes and solver
// ----------------------------------------------------------------------

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
        wire gated_lane;

        tac_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_enable),
            .test_enable (scan_en),
            .gated_clk   (gated_lane)
        );

        tac_fit_lane u_fit (
            .clk         (gated_lane),
            .free_clk    (clk),
            .rst         (rst),
            .scan_mode   (scan_mode),
            .cfg_load    (cfg_load),
            .cfg_decay   (cfg_decay[18 * lane +: 18]),
            .onset_point (onset_point),
            .pass_start  (pass_start),
            .pt_valid    (lane_pt_valid),
            .pt_first    (lane_pt_first),
            .pt_last     (lane_pt_last),
            .pt_value    (lane_pt_value),
            .lane_decay  (lane_decay[18 * lane +: 18]),
            .lane_se     (lane_se[40 * lane +: 40]),
            .lane_see    (lane_see[40 * lane +: 40]),
            .lane_sey    (lane_sey[40 * lane +: 40])
        );
    end
endgenerate

tac_solver #(
    .LANES (LANES)
) u_solver (
    .clk           (gated_solver),
    .rst           (rst),
    .cfg_load      (cfg_load),
    .cfg_det_floor (cfg_det_floor),
    .solve_start   (solve_start),
    .lane_se       (lane_se),
    .lane_see      (lane_see),
    .lane_sey      (lane_sey),
    .lane_decay    (lane_decay),
    .sum_n         (sum_n),
    .sum_y         (sum_y),
    .solve_done    (solve_done),
    .solve_fit     (solve_fit),
    .solve_lane    (solve_lane),
    .est_offset    (est_offset),
    .est_amplitude (est_amplitude),
    .est_decay     (est_decay)
);

// ----------------------------------------------------------------------
// Output buffer
// ----------------------------------------------------------------------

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

generate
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

// ----------------------------------------------------------------------
// Scan
// ----------------------------------------------------------------------

// The chains are stitched by the flow after synthesis.
assign scan_out = 16'd0;

endmodule
