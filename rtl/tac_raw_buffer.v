// ======================================================================
// tac_raw_buffer.v : raw ring banks, bank select and word register
// ======================================================================

module tac_raw_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         cap_wr_en,
    input  wire [9:0]   cap_wr_word,
    input  wire [63:0]  cap_wr_data,

    input  wire         rd_valid,
    input  wire         rd_pad,
    input  wire         rd_first,
    input  wire         rd_last,
    input  wire [9:0]   rd_index,
    input  wire [9:0]   rd_word,

    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [7:0]   bank_addr,
    output wire [63:0]  bank_wdata,
    input  wire [255:0] bank_rdata,

    output wire         rw_valid,
    output wire         rw_first,
    output wire         rw_last,
    output wire         rw_pad,
    output wire [9:0]   rw_index,
    output wire [63:0]  rw_data
);

// ----------------------------------------------------------------------
// Bank access
// ----------------------------------------------------------------------

// Capture writes and pass reads never overlap, because ARM is refused
// while a retry runs.
wire       rd_fetch = rd_valid & ~rd_pad;
wire [9:0] ring_word = cap_wr_en ? cap_wr_word : rd_word;

genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign bank_ce[bank] = (cap_wr_en | rd_fetch) & (ring_word[1:0] == bank);
        assign bank_we[bank] = cap_wr_en & (cap_wr_word[1:0] == bank);
    end
endgenerate

assign bank_addr  = ring_word[9:2];
assign bank_wdata = cap_wr_data;

// ----------------------------------------------------------------------
// SRAM read stage
// ----------------------------------------------------------------------

reg  [15:0] rb_s1_sel;
reg         rb_s1_valid;
reg         rb_s1_first;
reg         rb_s1_last;
reg         rb_s1_pad;
reg  [9:0]  rb_s1_index;

wire [3:0] bank_hit = {4{rd_fetch}} & {rd_word[1:0] == 2'd3, rd_word[1:0] == 2'd2,
                                       rd_word[1:0] == 2'd1, rd_word[1:0] == 2'd0};

// One-hot bank selects, four copies per bank so that none drives more
// than 16 bits of the select. Each copy has its own process and keep, so
// that synthesis does not merge them. A pad word selects no bank and
// reads zero.
genvar copy;
generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : g_sel_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                rb_s1_sel[copy] <= 1'b0;
            else
                rb_s1_sel[copy] <= bank_hit[copy / 4];
        end
    end
endgenerate

always @(posedge clk) begin
    if (rst)
        rb_s1_valid <= 1'b0;
    else
        rb_s1_valid <= rd_valid;
end

always @(posedge clk) begin
    rb_s1_first <= rd_first;
    rb_s1_last  <= rd_last;
    rb_s1_pad   <= rd_pad;
    rb_s1_index <= rd_index;
end

// ----------------------------------------------------------------------
// Bank select into the word register
// ----------------------------------------------------------------------

reg  [63:0] rb_s2_data;
reg         rb_s2_valid;
reg         rb_s2_first;
reg         rb_s2_last;
reg         rb_s2_pad;
reg  [9:0]  rb_s2_index;

wire [63:0] bank_word [0:3];
wire [63:0] select_word;

generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_select
        assign bank_word[bank] = bank_rdata[64 * bank + 63 : 64 * bank]
                               & {{16{rb_s1_sel[4 * bank + 3]}}, {16{rb_s1_sel[4 * bank + 2]}},
                                  {16{rb_s1_sel[4 * bank + 1]}}, {16{rb_s1_sel[4 * bank]}}};
    end
endgenerate

assign select_word = bank_word[0] | bank_word[1] | bank_word[2] | bank_word[3];

always @(posedge clk) begin
    rb_s2_data <= select_word;
end

always @(posedge clk) begin
    if (rst)
        rb_s2_valid <= 1'b0;
    else
        rb_s2_valid <= rb_s1_valid;
end

always @(posedge clk) begin
    rb_s2_first <= rb_s1_first & rb_s1_valid;
    rb_s2_last  <= rb_s1_last & rb_s1_valid;
    rb_s2_pad   <= rb_s1_pad & rb_s1_valid;
    rb_s2_index <= rb_s1_index;
end

assign rw_valid = rb_s2_valid;
assign rw_first = rb_s2_first;
assign rw_last  = rb_s2_last;
assign rw_pad   = rb_s2_pad;
assign rw_index = rb_s2_index;
assign rw_data  = rb_s2_data;

endmodule
