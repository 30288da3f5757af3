// ======================================================================
// tac_capture.v : stream intake, word packing and window rules
// ======================================================================

module tac_capture (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] cap_tdata,
    input  wire        cap_tvalid,
    input  wire        cap_tuser,
    output wire        cap_tready,

    input  wire        cap_arm,
    input  wire        cap_disarm,
    input  wire [7:0]  cfg_window,
    input  wire [9:0]  cfg_post_trigger,

    output wire        cap_flag,
    output wire        cap_end,
    output wire        cap_stopped,
    output wire        cap_busy,

    output wire        cap_wr_en,
    output wire [9:0]  cap_wr_word,
    output wire [63:0] cap_wr_data,

    output wire [13:0] st_win_length,
    output wire [9:0]  st_win_start,
    output wire [9:0]  st_win_onset
);

// ----------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------

// port registers
reg  [31:0] cap_s1_data;
reg         cap_s1_valid;
reg         cap_s1_user;
reg         cap_s1_ready;
reg         cap_ready;

// window settings, clamped a cycle after ARM
reg  [7:0]  cap_cfg_window;
reg  [9:0]  cap_cfg_post;
reg  [7:0]  cap_lim_w64;
reg  [9:0]  cap_lim_pt8;
reg  [11:0] cap_lim_wm1;
reg  [11:0] cap_lim_wm2;
reg         cap_lim_pt0;

// capture state
reg         cap_live;
reg         cap_ended;
reg         cap_busy_r;
reg  [11:0] cap_count;
reg         cap_flagged;
reg         cap_extend;
reg         cap_reached;
reg  [10:0] cap_remain;
reg  [9:0]  cap_flag_word;
reg  [9:0]  cap_onset_long;
reg  [31:0] cap_half;

// write and event stage
reg         cap_s2_wr_en;
reg  [9:0]  cap_s2_wr_word;
reg  [63:0] cap_s2_wr_data;
reg         cap_s2_flag;
reg         cap_s2_end;
reg         cap_s2_long;

// held window
reg  [13:0] cap_win_length;
reg  [9:0]  cap_win_start;
reg  [9:0]  cap_win_onset;

// ----------------------------------------------------------------------
// Beat in stage 1
// ----------------------------------------------------------------------

wire [11:0] beat_index  = cap_count;
wire [10:0] flag_remain = {cap_lim_pt8, 1'b0} + {10'd0, ~beat_index[0]};

wire taken      = cap_s1_valid & cap_s1_ready;
wire new_flag   = cap_s1_user & ~cap_flagged;
wire is_flag    = taken & new_flag;
wire post_beat  = taken & cap_flagged & ~cap_extend;
wire at_stop    = (is_flag & (flag_remain == 11'd0)) | (post_beat & (cap_remain == 11'd1));
wire at_wm1     = (beat_index == cap_lim_wm1);
wire at_wm2     = (beat_index == cap_lim_wm2);
wire on_64      = (beat_index[3:0] == 4'hf);
wire stop_ok    = cap_reached | at_wm1 | on_64;
wire end_now    = taken & ((at_stop & stop_ok) | (cap_extend & on_64));
wire end_long   = at_stop & (cap_reached | at_wm1);
wire extend_now = taken & at_stop & ~stop_ok;
wire odd_beat   = taken & beat_index[0];
wire even_beat  = taken & ~beat_index[0];

// ----------------------------------------------------------------------
// Last-beat look-ahead for the port beat
// ----------------------------------------------------------------------

// The port beat follows the stage 1 beat, if that one is taken. Its
// last-beat terms are formed for the three cases of stage 1 (no beat,
// a beat, the first flagged beat) from registers only, so cap_tvalid and
// cap_tuser reach the cap_tready register through one gate and cap_tready
// falls in the cycle after the last beat.
wire on_64_next  = (beat_index[3:0] == 4'he);
wire stop_next   = cap_reached | at_wm1 | at_wm2 | on_64_next;
wire extend_next = cap_extend | (cap_flagged & (cap_remain == 11'd1) & ~stop_ok);

wire last_idle   = (cap_flagged & ~cap_extend & (cap_remain == 11'd1) & stop_ok)
                 | (cap_extend & on_64);
wire last_beat   = (cap_flagged & ~extend_next & (cap_remain == 11'd2) & stop_next)
                 | (extend_next & on_64_next);
wire last_flag   = cap_lim_pt0 & ~beat_index[0] & stop_next;

wire first_idle  = ~cap_flagged & cap_lim_pt0 & beat_index[0] & stop_ok;
wire first_beat  = ~cap_flagged & cap_lim_pt0 & ~beat_index[0] & stop_next;

wire last_if_valid = taken ? (new_flag ? last_flag : last_beat) : last_idle;
wire last_if_flag  = taken ? (~new_flag & first_beat) : first_idle;

wire port_last = cap_tvalid & (last_if_valid | (cap_tuser & last_if_flag));

// ----------------------------------------------------------------------
// Port registers
// ----------------------------------------------------------------------

always @(posedge clk) begin
    cap_s1_data  <= cap_tdata;
    cap_s1_valid <= cap_tvalid;
    cap_s1_user  <= cap_tuser;
    cap_s1_ready <= cap_ready & ~cap_disarm;
end

always @(posedge clk) begin
    if (rst)
        cap_ready <= 1'b0;
    else if (cap_arm)
        cap_ready <= 1'b1;
    else
        cap_ready <= cap_ready & ~cap_disarm & ~port_last;
end

// ----------------------------------------------------------------------
// Window settings
// ----------------------------------------------------------------------

always @(posedge clk) begin
    if (cap_arm) begin
        cap_cfg_window <= cfg_window;
        cap_cfg_post   <= cfg_post_trigger;
    end
end

wire [7:0] window_low  = (cap_cfg_window < 8'd16)  ? 8'd16  : cap_cfg_window;
wire [7:0] window_w64  = (window_low > 8'd128)     ? 8'd128 : window_low;
wire [9:0] post_limit  = {window_w64[6:0], 3'b000} - 10'd1;

always @(posedge clk) begin
    cap_lim_w64 <= window_w64;
    cap_lim_pt8 <= (cap_cfg_post > post_limit) ? post_limit : cap_cfg_post;
    cap_lim_wm1 <= {window_w64, 4'b0000} - 12'd1;
    cap_lim_wm2 <= {window_w64, 4'b0000} - 12'd2;
    cap_lim_pt0 <= (cap_cfg_post == 10'd0);
end

// ----------------------------------------------------------------------
// Capture state
// ----------------------------------------------------------------------

always @(posedge clk) begin
    if (rst) begin
        cap_live    <= 1'b0;
        cap_ended   <= 1'b0;
        cap_flagged <= 1'b0;
        cap_extend  <= 1'b0;
        cap_reached <= 1'b0;
    end else if (cap_arm) begin
        cap_live    <= 1'b1;
        cap_ended   <= 1'b0;
        cap_flagged <= 1'b0;
        cap_extend  <= 1'b0;
        cap_reached <= 1'b0;
    end else if (cap_disarm) begin
        cap_live    <= 1'b0;
        cap_ended   <= 1'b0;
    end else begin
        cap_live    <= cap_live & ~end_now;
        cap_ended   <= cap_ended | end_now;
        cap_flagged <= cap_flagged | is_flag;
        cap_extend  <= cap_extend | extend_now;
        cap_reached <= cap_reached | (taken & at_wm1);
    end
end

always @(posedge clk) begin
    if (cap_arm)
        cap_count <= 12'd0;
    else if (taken)
        cap_count <= beat_index + 12'd1;
end

always @(posedge clk) begin
    if (is_flag)
        cap_remain <= flag_remain;
    else if (post_beat)
        cap_remain <= cap_remain - 11'd1;
end

// Onset for both outcomes, chosen when the window ends. W / 4 - 1 is
// odd, so halving both terms of (W / 4 - 1 - R) / 2 loses no borrow.

always @(posedge clk) begin
    if (is_flag) begin
        cap_flag_word  <= beat_index[10:1];
        cap_onset_long <= cap_lim_wm1[10:1] - flag_remain[10:1];
    end
end

// ----------------------------------------------------------------------
// Word packing and ring write
// ----------------------------------------------------------------------

always @(posedge clk) begin
    if (even_beat)
        cap_half <= cap_s1_data;
end

always @(posedge clk) begin
    cap_s2_long    <= end_long;
    cap_s2_wr_word <= beat_index[10:1];
    cap_s2_wr_data <= {cap_s1_data, cap_half};
end

always @(posedge clk) begin
    if (rst) begin
        cap_s2_wr_en <= 1'b0;
        cap_s2_flag  <= 1'b0;
        cap_s2_end   <= 1'b0;
        cap_busy_r   <= 1'b0;
    end else begin
        cap_s2_wr_en <= odd_beat;
        cap_s2_flag  <= is_flag & ~cap_disarm;
        cap_s2_end   <= end_now & ~cap_disarm;
        cap_busy_r   <= cap_arm | (cap_live & ~cap_disarm) | odd_beat | cap_s2_end;
    end
end

// ----------------------------------------------------------------------
// Held window
// ----------------------------------------------------------------------

// Formed in the cycle after the last beat, when cap_count holds T / 4.
wire [9:0] start_long = cap_count[10:1] - {cap_lim_w64[6:0], 3'b000};

always @(posedge clk) begin
    if (rst) begin
        cap_win_length <= 14'd0;
        cap_win_start  <= 10'd0;
        cap_win_onset  <= 10'd0;
    end else if (cap_s2_end & ~cap_disarm) begin
        if (cap_s2_long) begin
            cap_win_length <= {cap_lim_w64, 6'd0};
            cap_win_start  <= start_long;
            cap_win_onset  <= cap_onset_long;
        end else begin
            cap_win_length <= {cap_count, 2'b00};
            cap_win_start  <= 10'd0;
            cap_win_onset  <= cap_flag_word;
        end
    end
end

// ----------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------

assign cap_tready    = cap_ready;
assign cap_flag      = cap_s2_flag;
assign cap_end       = cap_s2_end;
assign cap_stopped   = cap_ended | (cap_live & ~cap_ready);
assign cap_busy      = cap_busy_r;
assign cap_wr_en     = cap_s2_wr_en;
assign cap_wr_word   = cap_s2_wr_word;
assign cap_wr_data   = cap_s2_wr_data;
assign st_win_length = cap_win_length;
assign st_win_start  = cap_win_start;
assign st_win_onset  = cap_win_onset;

endmodule
