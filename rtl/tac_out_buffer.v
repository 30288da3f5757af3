// ======================================================================
// tac_out_buffer.v : output banks, drain reads and detector stream
// ======================================================================

module tac_out_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         out_we,
    input  wire [9:0]   out_waddr,
    input  wire [63:0]  out_wdata,

    input  wire         drain_start,
    input  wire [9:0]   drain_last,

    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [7:0]   bank_addr,
    output wire [63:0]  bank_wdata,
    input  wire [255:0] bank_rdata,

    output wire [31:0]  det_tdata,
    output wire         det_tvalid,
    output wire         det_tlast,
    input  wire         det_tready,

    input  wire         ev_clear,
    output wire         st_draining,
    output wire         ev_drained
);

// ----------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------

// drain control
reg         ob_busy;
reg  [9:0]  ob_last_word;
reg  [9:0]  ob_next_word;
reg         ob_reading;
reg         ob_ev_drained;

// read address
reg         ob_rd_valid;
reg         ob_rd_last;
reg  [9:0]  ob_rd_word;
reg         ob_rd_entry;

// SRAM read stage
reg  [15:0] ob_s1_sel;
reg         ob_s1_valid;
reg         ob_s1_last;
reg  [15:0] ob_s1_load;

// word FIFO, two entries
reg  [63:0] ob_word_0;
reg  [63:0] ob_word_1;
reg  [1:0]  ob_word_valid;
reg  [1:0]  ob_word_last;
reg         ob_issue_ptr;
reg  [7:0]  ob_word_rptr;
reg  [3:0]  ob_half;

// output register and skid buffer
reg  [31:0] ob_out_data;
reg         ob_out_valid;
reg         ob_out_last;
reg  [31:0] ob_skid_data;
reg  [1:0]  ob_skid_valid;
reg         ob_skid_last;

// ----------------------------------------------------------------------
// Bank access
// ----------------------------------------------------------------------

// Pass 4 writes and drain reads never overlap, because the drain starts
// after the last write and pass 4 waits for a running drain.
wire [9:0] bank_word = out_we ? out_waddr : ob_rd_word;

genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        assign bank_ce[bank] = (out_we | ob_rd_valid) & (bank_word[1:0] == bank);
        assign bank_we[bank] = out_we & (out_waddr[1:0] == bank);
    end
endgenerate

assign bank_addr  = bank_word[9:2];
assign bank_wdata = out_wdata;

// ----------------------------------------------------------------------
// Read issue
// ----------------------------------------------------------------------

// A read is issued only when a FIFO entry is free for its word, so that
// reads in flight and held words never exceed two.
wire head_valid = ob_word_rptr[0] ? ob_word_valid[1] : ob_word_valid[0];
wire head_last  = ob_word_rptr[0] ? ob_word_last[1] : ob_word_last[0];
wire push       = head_valid & ~ob_skid_valid[0];
wire pop        = push & ob_half[0];

wire [1:0] held_words = {1'b0, ob_rd_valid} + {1'b0, ob_s1_valid}
                      + {1'b0, ob_word_valid[0]} + {1'b0, ob_word_valid[1]};
wire       room       = (held_words < 2'd2) | ((held_words == 2'd2) & pop);
wire       issue      = ob_reading & room;

always @(posedge clk) begin
    if (rst) begin
        ob_reading <= 1'b0;
    end else if (drain_start) begin
        ob_reading <= 1'b1;
    end else if (issue & (ob_next_word == ob_last_word)) begin
        ob_reading <= 1'b0;
    end
end

always @(posedge clk) begin
    if (drain_start) begin
        ob_next_word <= 10'd0;
        ob_last_word <= drain_last;
    end else if (issue) begin
        ob_next_word <= ob_next_word + 10'd1;
    end
end

always @(posedge clk) begin
    if (rst)
        ob_rd_valid <= 1'b0;
    else
        ob_rd_valid <= issue;
end

always @(posedge clk) begin
    ob_rd_word  <= ob_next_word;
    ob_rd_last  <= (ob_next_word == ob_last_word);
    ob_rd_entry <= ob_issue_ptr;
end

// FIFO entry of each read, in issue order
always @(posedge clk) begin
    if (rst)
        ob_issue_ptr <= 1'b0;
    else if (issue)
        ob_issue_ptr <= ~ob_issue_ptr;
end

// ----------------------------------------------------------------------
// Stage 1 and bank select into the FIFO
// ----------------------------------------------------------------------

wire [3:0] bank_hit = {4{ob_rd_valid}} & {ob_rd_word[1:0] == 2'd3, ob_rd_word[1:0] == 2'd2,
                                          ob_rd_word[1:0] == 2'd1, ob_rd_word[1:0] == 2'd0};

// Four copies of each bank select and of each FIFO entry load, each in
// its own kept process, so that none drives more than 16 bits.
genvar copy;
generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : g_sel_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                ob_s1_sel[copy] <= 1'b0;
            else
                ob_s1_sel[copy] <= bank_hit[copy / 4];
        end
    end
    for (copy = 0; copy < 16; copy = copy + 1) begin : g_load_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                ob_s1_load[copy] <= 1'b0;
            else
                ob_s1_load[copy] <= ob_rd_valid & ((copy < 8) ? ~ob_rd_entry : ob_rd_entry);
        end
    end
endgenerate

always @(posedge clk) begin
    if (rst)
        ob_s1_valid <= 1'b0;
    else
        ob_s1_valid <= ob_rd_valid;
end

always @(posedge clk) begin
    ob_s1_last <= ob_rd_last;
end

wire [63:0] bank_word_out [0:3];
wire [63:0] select_word;

generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_select
        assign bank_word_out[bank] = bank_rdata[64 * bank + 63 : 64 * bank]
                                   & {{16{ob_s1_sel[4 * bank + 3]}}, {16{ob_s1_sel[4 * bank + 2]}},
                                      {16{ob_s1_sel[4 * bank + 1]}}, {16{ob_s1_sel[4 * bank]}}};
    end
endgenerate

assign select_word = bank_word_out[0] | bank_word_out[1] | bank_word_out[2] | bank_word_out[3];

generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : g_entry
        always @(posedge clk) begin
            if (ob_s1_load[copy])
                ob_word_0[8 * copy + 7 : 8 * copy] <= select_word[8 * copy + 7 : 8 * copy];
            if (ob_s1_load[8 + copy])
                ob_word_1[8 * copy + 7 : 8 * copy] <= select_word[8 * copy + 7 : 8 * copy];
        end
    end
endgenerate

always @(posedge clk) begin
    if (ob_s1_load[0])
        ob_word_last[0] <= ob_s1_last;
    if (ob_s1_load[8])
        ob_word_last[1] <= ob_s1_last;
end

always @(posedge clk) begin
    if (rst) begin
        ob_word_valid <= 2'b00;
    end else begin
        ob_word_valid[0] <= (ob_word_valid[0] & ~(pop & ~ob_word_rptr[0])) | ob_s1_load[0];
        ob_word_valid[1] <= (ob_word_valid[1] & ~(pop & ob_word_rptr[0])) | ob_s1_load[8];
    end
end

// read pointer and half select, copies for the 64-bit and 32-bit muxes
generate
    for (copy = 0; copy < 8; copy = copy + 1) begin : g_rptr_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                ob_word_rptr[copy] <= 1'b0;
            else if (pop)
                ob_word_rptr[copy] <= ~ob_word_rptr[copy];
        end
    end
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_half_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                ob_half[copy] <= 1'b0;
            else if (push)
                ob_half[copy] <= ~ob_half[copy];
        end
    end
endgenerate

// ----------------------------------------------------------------------
// Beat, output register and skid buffer
// ----------------------------------------------------------------------

// The earlier half of each word goes first.
wire [63:0] entry_mask = {{8{ob_word_rptr[7]}}, {8{ob_word_rptr[6]}}, {8{ob_word_rptr[5]}}, {8{ob_word_rptr[4]}},
                          {8{ob_word_rptr[3]}}, {8{ob_word_rptr[2]}}, {8{ob_word_rptr[1]}}, {8{ob_word_rptr[0]}}};
wire [63:0] head_word  = (entry_mask & ob_word_1) | (~entry_mask & ob_word_0);
wire [31:0] half_mask = {{8{ob_half[3]}}, {8{ob_half[2]}}, {8{ob_half[1]}}, {8{ob_half[0]}}};
wire [31:0] beat_data = (half_mask & head_word[63:32]) | (~half_mask & head_word[31:0]);
wire        beat_last = head_last & ob_half[0];

// det_tready drives only the load enables below.
wire out_load  = ~ob_out_valid | det_tready;
wire skid_load = push & ob_out_valid & ~det_tready;
wire taken     = ob_out_valid & det_tready;

always @(posedge clk) begin
    if (out_load) begin
        ob_out_data <= {{16{ob_skid_valid[1]}}, {16{ob_skid_valid[0]}}} & ob_skid_data
                     | {{16{~ob_skid_valid[1]}}, {16{~ob_skid_valid[0]}}} & beat_data;
        ob_out_last <= ob_skid_valid[0] ? ob_skid_last : beat_last;
    end
end

always @(posedge clk) begin
    if (rst)
        ob_out_valid <= 1'b0;
    else if (out_load)
        ob_out_valid <= ob_skid_valid[0] | push;
end

always @(posedge clk) begin
    if (skid_load) begin
        ob_skid_data <= beat_data;
        ob_skid_last <= beat_last;
    end
end

generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_skid_copy
        (* keep = "true" *)
        always @(posedge clk) begin
            if (rst)
                ob_skid_valid[copy] <= 1'b0;
            else if (skid_load)
                ob_skid_valid[copy] <= 1'b1;
            else if (det_tready)
                ob_skid_valid[copy] <= 1'b0;
        end
    end
endgenerate

// ----------------------------------------------------------------------
// Drain state
// ----------------------------------------------------------------------

wire drained = taken & ob_out_last;

always @(posedge clk) begin
    if (rst)
        ob_busy <= 1'b0;
    else if (drain_start)
        ob_busy <= 1'b1;
    else if (drained)
        ob_busy <= 1'b0;
end

always @(posedge clk) begin
    if (ev_clear)
        ob_ev_drained <= 1'b0;
    else if (drained & ~rst)
        ob_ev_drained <= ~ob_ev_drained;
end

assign det_tdata   = ob_out_data;
assign det_tvalid  = ob_out_valid;
assign det_tlast   = ob_out_last;
assign st_draining = ob_busy;
assign ev_drained  = ob_ev_drained;

endmodule
