// ======================================================================
// tac_csr.v : AXI4-Lite register file, status and interrupt
// ======================================================================
module tac_csr #(
    parameter LANES = 4
) (
    input              csr_clk,
    input              csr_rst,

    // AXI4-Lite slave
    input      [11:0]  csr_awaddr,
    input              csr_awvalid,
    output reg         csr_awready,
    input      [31:0]  csr_wdata,
    input      [3:0]   csr_wstrb,
    input              csr_wvalid,
    output reg         csr_wready,
    output     [1:0]   csr_bresp,
    output reg         csr_bvalid,
    input              csr_bready,
    input      [11:0]  csr_araddr,
    input              csr_arvalid,
    output reg         csr_arready,
    output reg [31:0]  csr_rdata,
    output     [1:0]   csr_rresp,
    output reg         csr_rvalid,
    input              csr_rready,
    output reg         csr_irq,

    // configuration to the core
    output reg [39:0]  cfg_eq_taps,
    output reg [39:0]  cfg_pulse_taps,
    output reg [7:0]   cfg_slice_level,
    output reg [19:0]  cfg_erase_thr,
    output     [143:0] cfg_decay,
    output reg [31:0]  cfg_det_floor,
    output reg [7:0]   cfg_window,
    output reg [9:0]   cfg_post_trigger,
    output reg         cmd_toggle,
    output reg [1:0]   cmd_code,

    // status from the core
    input              st_core_reset,
    input      [2:0]   st_state,
    input              st_window_valid,
    input              st_draining,
    input              st_fit_failed,
    input      [13:0]  st_win_length,
    input      [9:0]   st_win_start,
    input      [9:0]   st_win_onset,
    input      [31:0]  st_lost_beats,
    input      [11:0]  st_fit_status,
    input      [95:0]  st_pass_est,
    input      [39:0]  st_syy,
    input      [31:0]  st_perf_retry,
    input      [7:0]   st_perf_latency,
    input      [13:0]  st_erase_count,
    input      [15:0]  est_offset,
    input      [15:0]  est_amplitude,
    input      [17:0]  est_decay,
    input              ev_captured,
    input              ev_done,
    input              ev_drained,
    input              ev_refused,
    input              ev_cleared
);

    // ==================================================================
    // Register map (word index, byte address / 4)
    // ==================================================================
    localparam IDX_ID            = 0;
    localparam IDX_CMD           = 1;
    localparam IDX_STATUS        = 2;
    localparam IDX_IRQ_STATUS    = 3;
    localparam IDX_IRQ_ENABLE    = 4;
    localparam IDX_WINDOW        = 5;
    localparam IDX_POST_TRIGGER  = 6;
    localparam IDX_EQ_TAPS_LO    = 8;
    localparam IDX_EQ_TAPS_HI    = 9;
    localparam IDX_PULSE_TAPS_LO = 10;
    localparam IDX_PULSE_TAPS_HI = 11;
    localparam IDX_SLICE_LEVEL   = 12;
    localparam IDX_ERASE_THR     = 13;
    localparam IDX_DET_FLOOR     = 14;
    localparam IDX_DECAY0        = 16;
    localparam IDX_WIN_LENGTH    = 32;
    localparam IDX_WIN_START     = 33;
    localparam IDX_WIN_ONSET     = 34;
    localparam IDX_LOST_BEATS    = 35;
    localparam IDX_EST_OFFSET    = 36;
    localparam IDX_EST_AMPLITUDE = 37;
    localparam IDX_EST_DECAY     = 38;
    localparam IDX_FIT_STATUS    = 39;
    localparam IDX_FIT_SYY_LO    = 40;
    localparam IDX_FIT_SYY_HI    = 41;
    localparam IDX_PERF_RETRY    = 42;
    localparam IDX_PERF_LATENCY  = 43;
    localparam IDX_LANES         = 44;
    localparam IDX_ERASE_COUNT   = 45;
    localparam IDX_PASS1_EST     = 48;
    localparam IDX_PASS2_EST     = 49;
    localparam IDX_PASS3_EST     = 50;

    localparam [31:0] BLOCK_ID         = 32'h5441_4302;

    // ==================================================================
    // Input registers
    // ==================================================================
    // Every pin is sampled each cycle with no logic in front of it. The
    // samples carry no reset because they only count when the matching
    // ready was high, and the ready registers are reset.
    reg        csr_s1_aw_valid;
    reg [9:0]  csr_s1_aw_index;
    reg        csr_s1_w_valid;
    reg [31:0] csr_s1_w_data;
    reg [3:0]  csr_s1_w_strb;
    reg        csr_s1_ar_valid;
    reg [9:0]  csr_s1_ar_index;

    always @(posedge csr_clk) begin
        csr_s1_aw_valid <= csr_awvalid;
        csr_s1_aw_index <= csr_awaddr[11:2];
        csr_s1_w_valid  <= csr_wvalid;
        csr_s1_w_data   <= csr_wdata;
        csr_s1_w_strb   <= csr_wstrb;
        csr_s1_ar_valid <= csr_arvalid;
        csr_s1_ar_index <= csr_araddr[11:2];
    end

    // ==================================================================
    // Handshakes
    // ==================================================================
    // A handshake is only seen one cycle later in the input registers, so
    // each ready is raised for a single cycle and stays low until the
    // outcome is known. The *_open_d copies record which cycles were open.
    reg  aw_open_d;
    reg  w_open_d;
    reg  ar_open_d;

    wire aw_take = csr_s1_aw_valid & aw_open_d;
    wire w_take  = csr_s1_w_valid & w_open_d;
    wire ar_take = csr_s1_ar_valid & ar_open_d;

    reg        csr_s2_aw_full;
    reg        csr_s2_w_full;
    reg        csr_s2_rd_full;

    wire wr_go = csr_s2_aw_full & csr_s2_w_full;
    wire rd_go = csr_s2_rd_full;

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_awready <= 1'b0;
            csr_wready  <= 1'b0;
            csr_arready <= 1'b0;
            aw_open_d   <= 1'b0;
            w_open_d    <= 1'b0;
            ar_open_d   <= 1'b0;
        end else begin
            csr_awready <= csr_s1_aw_valid & ~csr_awready & ~aw_take & ~csr_s2_aw_full & ~csr_bvalid;
            csr_wready  <= csr_s1_w_valid & ~csr_wready & ~w_take & ~csr_s2_w_full & ~csr_bvalid;
            csr_arready <= csr_s1_ar_valid & ~csr_arready & ~ar_take & ~csr_s2_rd_full & ~csr_rvalid;
            aw_open_d   <= csr_awready;
            w_open_d    <= csr_wready;
            ar_open_d   <= csr_arready;
        end
    end

    // ==================================================================
    // Request registers and decode
    // ==================================================================
    localparam WRITE_WORDS = 24;
    localparam READ_WORDS  = 51;

    reg [WRITE_WORDS-1:0] csr_s2_wr_select;
    reg [31:0]            csr_s2_wr_data;
    reg [3:0]             csr_s2_wr_strb;
    reg [READ_WORDS-1:0]  csr_s2_rd_select;

    integer word;

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_s2_aw_full <= 1'b0;
        end else if (aw_take) begin
            csr_s2_aw_full <= 1'b1;
        end else if (wr_go) begin
            csr_s2_aw_full <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_s2_w_full <= 1'b0;
        end else if (w_take) begin
            csr_s2_w_full <= 1'b1;
        end else if (wr_go) begin
            csr_s2_w_full <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_s2_rd_full <= 1'b0;
        end else begin
            csr_s2_rd_full <= ar_take;
        end
    end

    always @(posedge csr_clk) begin
        if (aw_take) begin
            for (word = 0; word < WRITE_WORDS; word = word + 1) begin
                csr_s2_wr_select[word] <= (csr_s1_aw_index == word[9:0]);
            end
        end
        if (w_take) begin
            csr_s2_wr_data <= csr_s1_w_data;
            csr_s2_wr_strb <= csr_s1_w_strb;
        end
        if (ar_take) begin
            for (word = 0; word < READ_WORDS; word = word + 1) begin
                csr_s2_rd_select[word] <= (csr_s1_ar_index == word[9:0]);
            end
        end
    end

    wire [31:0] wr_mask = {{8{csr_s2_wr_strb[3]}}, {8{csr_s2_wr_strb[2]}}, {8{csr_s2_wr_strb[1]}}, {8{csr_s2_wr_strb[0]}}};

    wire wr_cmd           = wr_go & csr_s2_wr_select[IDX_CMD];
    wire wr_irq_status    = wr_go & csr_s2_wr_select[IDX_IRQ_STATUS];
    wire wr_irq_enable    = wr_go & csr_s2_wr_select[IDX_IRQ_ENABLE];
    wire wr_window        = wr_go & csr_s2_wr_select[IDX_WINDOW];
    wire wr_post_trigger  = wr_go & csr_s2_wr_select[IDX_POST_TRIGGER];
    wire wr_eq_taps_lo    = wr_go & csr_s2_wr_select[IDX_EQ_TAPS_LO];
    wire wr_eq_taps_hi    = wr_go & csr_s2_wr_select[IDX_EQ_TAPS_HI];
    wire wr_pulse_taps_lo = wr_go & csr_s2_wr_select[IDX_PULSE_TAPS_LO];
    wire wr_pulse_taps_hi = wr_go & csr_s2_wr_select[IDX_PULSE_TAPS_HI];
    wire wr_slice_level   = wr_go & csr_s2_wr_select[IDX_SLICE_LEVEL];
    wire wr_erase_thr     = wr_go & csr_s2_wr_select[IDX_ERASE_THR];
    wire wr_det_floor     = wr_go & csr_s2_wr_select[IDX_DET_FLOOR];

    // ==================================================================
    // Commands
    // ==================================================================
    wire [2:0] cmd_bits   = csr_s2_wr_data[2:0];
    wire       cmd_single = (cmd_bits == 3'b001) | (cmd_bits == 3'b010) | (cmd_bits == 3'b100);
    wire       cmd_error  = st_core_reset | ~csr_s2_wr_strb[0] | ~cmd_single;

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            cmd_toggle <= 1'b0;
            cmd_code   <= 2'd0;
        end else if (wr_cmd & ~cmd_error) begin
            cmd_toggle <= ~cmd_toggle;
            cmd_code   <= {cmd_bits[2] | cmd_bits[1], cmd_bits[2] | cmd_bits[0]};
        end
    end

    // ==================================================================
    // Configuration registers
    // ==================================================================
    reg [3:0]  irq_enable;
    reg [7:0]  window_reg;
    reg [9:0]  post_trigger_reg;

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            irq_enable       <= 4'd0;
            window_reg       <= 8'd128;
            post_trigger_reg <= 10'd512;
            cfg_eq_taps      <= 40'h00_0040_0000;
            cfg_pulse_taps   <= 40'd0;
            cfg_slice_level  <= 8'd32;
            cfg_erase_thr    <= 20'hF_FFFF;
            cfg_det_floor    <= 32'd1;
        end else begin
            if (wr_irq_enable) begin
                irq_enable <= (irq_enable & ~wr_mask[3:0]) | (csr_s2_wr_data[3:0] & wr_mask[3:0]);
            end
            if (wr_window) begin
                window_reg <= (window_reg & ~wr_mask[7:0]) | (csr_s2_wr_data[7:0] & wr_mask[7:0]);
            end
            if (wr_post_trigger) begin
                post_trigger_reg <= (post_trigger_reg & ~wr_mask[9:0]) | (csr_s2_wr_data[9:0] & wr_mask[9:0]);
            end
            if (wr_eq_taps_lo) begin
                cfg_eq_taps[31:0] <= (cfg_eq_taps[31:0] & ~wr_mask) | (csr_s2_wr_data & wr_mask);
            end
            if (wr_eq_taps_hi) begin
                cfg_eq_taps[39:32] <= (cfg_eq_taps[39:32] & ~wr_mask[7:0]) | (csr_s2_wr_data[7:0] & wr_mask[7:0]);
            end
            if (wr_pulse_taps_lo) begin
                cfg_pulse_taps[31:0] <= (cfg_pulse_taps[31:0] & ~wr_mask) | (csr_s2_wr_data & wr_mask);
            end
            if (wr_pulse_taps_hi) begin
                cfg_pulse_taps[39:32] <= (cfg_pulse_taps[39:32] & ~wr_mask[7:0]) | (csr_s2_wr_data[7:0] & wr_mask[7:0]);
            end
            if (wr_slice_level) begin
                cfg_slice_level <= (cfg_slice_level & ~wr_mask[7:0]) | (csr_s2_wr_data[7:0] & wr_mask[7:0]);
            end
            if (wr_erase_thr) begin
                cfg_erase_thr <= (cfg_erase_thr & ~wr_mask[19:0]) | (csr_s2_wr_data[19:0] & wr_mask[19:0]);
            end
            if (wr_det_floor) begin
                cfg_det_floor <= (cfg_det_floor & ~wr_mask) | (csr_s2_wr_data & wr_mask);
            end
        end
    end

    // decay candidates, one per built lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_decay
            if (lane < LANES) begin : g_lane
                reg [17:0] decay_reg;

                always @(posedge csr_clk) begin
                    if (csr_rst) begin
                        decay_reg <= 18'd0;
                    end else if (wr_go & csr_s2_wr_select[IDX_DECAY0 + lane]) begin
                        decay_reg <= (decay_reg & ~wr_mask[17:0]) | (csr_s2_wr_data[17:0] & wr_mask[17:0]);
                    end
                end

                assign cfg_decay[18 * lane +: 18] = decay_reg;
            end else begin : g_absent
                assign cfg_decay[18 * lane +: 18] = 18'd0;
            end
        end
    endgenerate

    // ==================================================================
    // Capture settings
    // ==================================================================
    // WINDOW and POST_TRIGGER read back as written, but the core is given
    // the clamped values, W / 64 in 16 to 128 and PT / 8 below W / 8. The
    // clamp is registered, one cycle behind the write, which is always
    // ahead of the next CMD write.
    wire [7:0]  window_floor  = (window_reg < 8'd16) ? 8'd16 : window_reg;
    wire [7:0]  window_used   = (window_floor > 8'd128) ? 8'd128 : window_floor;
    wire [10:0] trigger_limit = {window_used, 3'b000} - 11'd1;
    wire [9:0]  trigger_used  = ({1'b0, post_trigger_reg} > trigger_limit) ? trigger_limit[9:0] : post_trigger_reg;

    always @(posedge csr_clk) begin
        cfg_window       <= window_used;
        cfg_post_trigger <= trigger_used;
    end

    // ==================================================================
    // Events and interrupt
    // ==================================================================
    // The event toggles are tracked through reset as well, so that no
    // event is invented when csr_rst is released. A change that the core's
    // clear made is tracked without a report.
    wire [3:0] ev_now = {ev_refused, ev_drained, ev_done, ev_captured};
    reg  [3:0] ev_seen;
    reg  [3:0] irq_status;

    wire [3:0] ev_new    = (ev_now ^ ev_seen) & {4{~ev_cleared}};
    wire [3:0] irq_clear = {4{wr_irq_status & csr_s2_wr_strb[0]}} & csr_s2_wr_data[3:0];

    always @(posedge csr_clk) begin
        ev_seen <= ev_now;
    end

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            irq_status <= 4'd0;
            csr_irq    <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | ev_new;
            csr_irq    <= |(irq_status & irq_enable);
        end
    end

    // ==================================================================
    // Read multiplexer
    // ==================================================================
    wire [31:0] read_word [0:READ_WORDS-1];
    genvar      spare;

    assign read_word[IDX_ID]            = BLOCK_ID;
    assign read_word[IDX_CMD]           = 32'd0;
    assign read_word[IDX_STATUS]        = {25'd0, st_fit_failed, st_draining, st_window_valid, st_state, st_core_reset};
    assign read_word[IDX_IRQ_STATUS]    = {28'd0, irq_status};
    assign read_word[IDX_IRQ_ENABLE]    = {28'd0, irq_enable};
    assign read_word[IDX_WINDOW]        = {24'd0, window_reg};
    assign read_word[IDX_POST_TRIGGER]  = {22'd0, post_trigger_reg};
    assign read_word[7]                 = 32'd0;
    assign read_word[IDX_EQ_TAPS_LO]    = cfg_eq_taps[31:0];
    assign read_word[IDX_EQ_TAPS_HI]    = {24'd0, cfg_eq_taps[39:32]};
    assign read_word[IDX_PULSE_TAPS_LO] = cfg_pulse_taps[31:0];
    assign read_word[IDX_PULSE_TAPS_HI] = {24'd0, cfg_pulse_taps[39:32]};
    assign read_word[IDX_SLICE_LEVEL]   = {24'd0, cfg_slice_level};
    assign read_word[IDX_ERASE_THR]     = {12'd0, cfg_erase_thr};
    assign read_word[IDX_DET_FLOOR]     = cfg_det_floor;
    assign read_word[15]                = 32'd0;
    assign read_word[IDX_WIN_LENGTH]    = {18'd0, st_win_length};
    assign read_word[IDX_WIN_START]     = {22'd0, st_win_start};
    assign read_word[IDX_WIN_ONSET]     = {22'd0, st_win_onset};
    assign read_word[IDX_LOST_BEATS]    = st_lost_beats;
    assign read_word[IDX_EST_OFFSET]    = {{16{est_offset[15]}}, est_offset};
    assign read_word[IDX_EST_AMPLITUDE] = {{16{est_amplitude[15]}}, est_amplitude};
    assign read_word[IDX_EST_DECAY]     = {14'd0, est_decay};
    assign read_word[IDX_FIT_STATUS]    = {20'd0, st_fit_status};
    assign read_word[IDX_FIT_SYY_LO]    = st_syy[31:0];
    assign read_word[IDX_FIT_SYY_HI]    = {24'd0, st_syy[39:32]};
    assign read_word[IDX_PERF_RETRY]    = st_perf_retry;
    assign read_word[IDX_PERF_LATENCY]  = {24'd0, st_perf_latency};
    assign read_word[IDX_LANES]         = LANES;
    assign read_word[IDX_ERASE_COUNT]   = {18'd0, st_erase_count};
    assign read_word[46]                = 32'd0;
    assign read_word[47]                = 32'd0;
    assign read_word[IDX_PASS1_EST]     = st_pass_est[31:0];
    assign read_word[IDX_PASS2_EST]     = st_pass_est[63:32];
    assign read_word[IDX_PASS3_EST]     = st_pass_est[95:64];

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_decay_read
            assign read_word[IDX_DECAY0 + lane] = {14'd0, cfg_decay[18 * lane +: 18]};
        end
        for (spare = 24; spare < 32; spare = spare + 1) begin : g_spare_read
            assign read_word[spare] = 32'd0;
        end
    endgenerate

    // one-hot AND-OR, all zero for unlisted addresses
    wire [31:0] read_chain [0:READ_WORDS];
    genvar      entry;

    assign read_chain[0] = 32'd0;

    generate
        for (entry = 0; entry < READ_WORDS; entry = entry + 1) begin : g_read_or
            assign read_chain[entry + 1] = read_chain[entry] | ({32{csr_s2_rd_select[entry]}} & read_word[entry]);
        end
    endgenerate

    wire [31:0] read_value = read_chain[READ_WORDS];

    // ==================================================================
    // Responses
    // ==================================================================
    // A read and a write issued in one cycle reach this stage together,
    // so the read register samples the value before the write lands.
    reg csr_s3_b_error;

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_bvalid <= 1'b0;
        end else if (wr_go) begin
            csr_bvalid <= 1'b1;
        end else if (csr_bready) begin
            csr_bvalid <= 1'b0;
        end
    end

    // Reset although it is qualified by bvalid, so that no response bit
    // is unknown after reset.
    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_s3_b_error <= 1'b0;
        end else if (wr_go) begin
            csr_s3_b_error <= wr_cmd & cmd_error;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_rst) begin
            csr_rvalid <= 1'b0;
        end else if (rd_go) begin
            csr_rvalid <= 1'b1;
        end else if (csr_rready) begin
            csr_rvalid <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (rd_go) begin
            csr_rdata <= read_value;
        end
    end

    assign csr_bresp = {csr_s3_b_error, 1'b0};
    assign csr_rresp = 2'b00;

endmodule
