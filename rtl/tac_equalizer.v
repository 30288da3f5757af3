// ======================================================================
// tac_equalizer.v : five-tap equalizer, four phases per cycle
// ======================================================================

module tac_equalizer (
  input         clk,
  input         rst,
  input         scan_mode,
  input         cfg_load,
  input  [39:0] cfg_eq_taps,
  input  [39:0] bl_s4_corr,
  input  [19:0] bl_s4_ahead,
  input  [5:0]  bl_s4_tag,
  input  [9:0]  bl_s4_index,
  output [79:0] eq_s7_y,
  output [79:0] eq_s7_erase,
  output [5:0]  eq_s7_tag,
  output [9:0]  eq_s7_index
);

  // ====================================================================
  // Reset copy
  // ====================================================================

  wire unit_rst;

  tac_reset_copy u_reset_copy (
    .clk       (clk),
    .rst_in    (rst),
    .scan_mode (scan_mode),
    .rst_out   (unit_rst)
  );

  // ====================================================================
  // Tap shadows
  // ====================================================================

  // Booth digits of every tap, one copy per phase to bound fanout. The
  // copies follow the raw taps one cycle later, well before the first
  // quad of a pass reaches the multipliers.
  reg  [39:0] eq_tap;
  wire [79:0] eq_digit_next;
  wire [8:0]  eq_fix_next;

  always @(posedge clk) begin
    if (cfg_load)
      eq_tap <= cfg_eq_taps;
  end

  genvar j, i, m, l, b, o;

  // digit i of tap j at [16 j + 4 i +: 4] as one-hot selects of
  // {-2c, -c, +2c, +c}; a digit of zero selects nothing
  generate
    for (j = 0; j < 5; j = j + 1) begin : recode
      for (i = 0; i < 4; i = i + 1) begin : digit
        wire hi  = eq_tap[8 * j + 2 * i + 1];
        wire mid = eq_tap[8 * j + 2 * i];
        wire lo  = (i == 0) ? 1'b0 : eq_tap[8 * j + 2 * i - 1];
        wire minus = hi & ~(mid & lo);
        wire twice = (hi & ~mid & ~lo) | (~hi & mid & lo);
        wire once  = mid ^ lo;
        assign eq_digit_next[16 * j + 4 * i]     = once & ~minus;
        assign eq_digit_next[16 * j + 4 * i + 1] = twice & ~minus;
        assign eq_digit_next[16 * j + 4 * i + 2] = once & minus;
        assign eq_digit_next[16 * j + 4 * i + 3] = twice & minus;
      end
    end
  endgenerate

  // Every inverted partial product needs +1 at its digit position; the
  // taps are fixed for the retry, so the corrections are summed here.
  function [8:0] neg_bits;
    input [79:0] digit;
    input [2:0]  tap;
    begin
      neg_bits = {2'b00, |digit[16 * tap + 14 +: 2], 1'b0, |digit[16 * tap + 10 +: 2], 1'b0,
                  |digit[16 * tap + 6 +: 2], 1'b0, |digit[16 * tap + 2 +: 2]};
    end
  endfunction

  assign eq_fix_next = neg_bits(eq_digit_next, 3'd0) + neg_bits(eq_digit_next, 3'd1)
                     + neg_bits(eq_digit_next, 3'd2) + neg_bits(eq_digit_next, 3'd3)
                     + neg_bits(eq_digit_next, 3'd4);

  (* keep = "true" *) reg [79:0] eq_digit_p0;
  (* keep = "true" *) reg [79:0] eq_digit_p1;
  (* keep = "true" *) reg [79:0] eq_digit_p2;
  (* keep = "true" *) reg [79:0] eq_digit_p3;
  reg [8:0] eq_fix;

  // Clones carry keep on their processes; a keep on the reg alone does
  // not stop the merge of equal flip-flops.
  (* keep = "true" *)
  always @(posedge clk) begin
    eq_digit_p0 <= eq_digit_next;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_digit_p1 <= eq_digit_next;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_digit_p2 <= eq_digit_next;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_digit_p3 <= eq_digit_next;
  end

  always @(posedge clk) begin
    eq_fix <= eq_fix_next;
  end

  // ====================================================================
  // Stage 5: corrected quad and look-behind
  // ====================================================================

  // Each phase reads its own copy of the quad, true and inverted, so
  // that a sample bit drives only the eight selects of one phase.
  (* keep = "true" *) reg [39:0] eq_s5_corr_p0;
  (* keep = "true" *) reg [39:0] eq_s5_corr_p1;
  (* keep = "true" *) reg [39:0] eq_s5_corr_p2;
  (* keep = "true" *) reg [39:0] eq_s5_corr_p3;
  (* keep = "true" *) reg [39:0] eq_s5_flip_p0;
  (* keep = "true" *) reg [39:0] eq_s5_flip_p1;
  (* keep = "true" *) reg [39:0] eq_s5_flip_p2;
  (* keep = "true" *) reg [39:0] eq_s5_flip_p3;
  reg [19:0] eq_s6_tail;
  reg [19:0] eq_s6_tail_flip;
  reg [5:0]  eq_s5_tag;
  reg [5:0]  eq_s6_tag;
  reg [5:0]  eq_s7_tag_q;
  reg [9:0]  eq_s5_index;
  reg [9:0]  eq_s6_index;
  reg [9:0]  eq_s7_index_q;

  wire [19:0] eq_ahead_flip = ~bl_s4_ahead;

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_s5_corr_p0 <= bl_s4_corr;
    eq_s5_flip_p0 <= ~bl_s4_corr;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_s5_corr_p1 <= bl_s4_corr;
    eq_s5_flip_p1 <= ~bl_s4_corr;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_s5_corr_p2 <= bl_s4_corr;
    eq_s5_flip_p2 <= ~bl_s4_corr;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    eq_s5_corr_p3 <= bl_s4_corr;
    eq_s5_flip_p3 <= ~bl_s4_corr;
  end

  always @(posedge clk) begin
    eq_s6_tail      <= eq_s5_corr_p3[39:20];
    eq_s6_tail_flip <= eq_s5_flip_p3[39:20];
    eq_s5_index     <= bl_s4_index;
    eq_s6_index     <= eq_s5_index;
    eq_s7_index_q   <= eq_s6_index;
  end

  always @(posedge clk) begin
    if (unit_rst) begin
      eq_s5_tag   <= 6'd0;
      eq_s6_tag   <= 6'd0;
      eq_s7_tag_q <= 6'd0;
    end else begin
      eq_s5_tag   <= bl_s4_tag;
      eq_s6_tag   <= eq_s5_tag;
      eq_s7_tag_q <= eq_s6_tag;
    end
  end

  // ====================================================================
  // Stages 6 and 7: products, carry-save sum, final add
  // ====================================================================

  // Operand counts of a 3:2 tree level by level.
  function integer tree_width;
    input integer count;
    input integer level;
    integer step;
    begin
      tree_width = count;
      for (step = 0; step < level; step = step + 1)
        tree_width = 2 * (tree_width / 3) + tree_width % 3;
    end
  endfunction

  localparam OPS   = 21;
  localparam WIDE  = 20;
  localparam CUT   = 4;
  localparam LEFT  = 5;
  localparam LEVEL = 5;

  // The erasure unit reads its own copy of y, so that the slicer and
  // the erasure loads hang on separate registers. Both copies are kept,
  // since synthesis merges equal registers otherwise.
  reg [WIDE*LEFT*4-1:0] eq_s6_part;
  (* keep = "true" *) reg [79:0] eq_s7_y_q;
  (* keep = "true" *) reg [79:0] eq_s7_erase_q;

  generate
    for (m = 0; m < 4; m = m + 1) begin : phase

      // window c[n-2] .. c[n+2] of output n = 4 q + m, true and inverted
      wire [79:0] window;
      wire [79:0] window_flip;
      wire [79:0] digit;
      wire [WIDE*OPS-1:0] ops;

      assign window[19:0]       = eq_s6_tail;
      assign window[79:60]      = bl_s4_ahead;
      assign window_flip[19:0]  = eq_s6_tail_flip;
      assign window_flip[79:60] = eq_ahead_flip;

      if (m == 0) begin : d0
        assign window[59:20]      = eq_s5_corr_p0;
        assign window_flip[59:20] = eq_s5_flip_p0;
        assign digit              = eq_digit_p0;
      end else if (m == 1) begin : d1
        assign window[59:20]      = eq_s5_corr_p1;
        assign window_flip[59:20] = eq_s5_flip_p1;
        assign digit              = eq_digit_p1;
      end else if (m == 2) begin : d2
        assign window[59:20]      = eq_s5_corr_p2;
        assign window_flip[59:20] = eq_s5_flip_p2;
        assign digit              = eq_digit_p2;
      end else begin : d3
        assign window[59:20]      = eq_s5_corr_p3;
        assign window_flip[59:20] = eq_s5_flip_p3;
        assign digit              = eq_digit_p3;
      end

      // partial products
      for (j = 0; j < 5; j = j + 1) begin : tap
        wire [9:0]  sample = window[10 * (m + j) +: 10];
        wire [9:0]  flip   = window_flip[10 * (m + j) +: 10];
        wire [10:0] single = {sample[9], sample};
        wire [10:0] double = {sample, 1'b0};
        wire [10:0] single_flip = {flip[9], flip};
        wire [10:0] double_flip = {flip, 1'b1};
        for (i = 0; i < 4; i = i + 1) begin : row
          wire [3:0]  sel  = digit[16 * j + 4 * i +: 4];
          wire [10:0] pick = ({11{sel[0]}} & single) | ({11{sel[1]}} & double)
                           | ({11{sel[2]}} & single_flip) | ({11{sel[3]}} & double_flip);
          wire [WIDE-1:0] wide = {{(WIDE - 11){pick[10]}}, pick};
          assign ops[WIDE * (4 * j + i) +: WIDE] = wide << (2 * i);
        end
      end
      assign ops[WIDE * 20 +: WIDE] = {{(WIDE - 9){1'b0}}, eq_fix};

      // 3:2 levels down to four vectors
      (* keep = "true" *) wire [WIDE*OPS*(CUT+1)-1:0] tree;
      assign tree[WIDE*OPS-1:0] = ops;
      for (l = 0; l < CUT; l = l + 1) begin : level
        localparam HAVE  = tree_width(OPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(OPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [WIDE-1:0] x = tree[WIDE * (OPS * l + 3 * o)     +: WIDE];
          wire [WIDE-1:0] y = tree[WIDE * (OPS * l + 3 * o + 1) +: WIDE];
          wire [WIDE-1:0] z = tree[WIDE * (OPS * l + 3 * o + 2) +: WIDE];
          wire [WIDE-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[WIDE * (OPS * (l + 1) + 2 * o)     +: WIDE] = x ^ y ^ z;
          assign tree[WIDE * (OPS * (l + 1) + 2 * o + 1) +: WIDE] = {carry[WIDE-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[WIDE * (OPS * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: WIDE] =
                 tree[WIDE * (OPS * l + o) +: WIDE];
        end
        for (o = NEXT; o < OPS; o = o + 1) begin : idle
          assign tree[WIDE * (OPS * (l + 1) + o) +: WIDE] = {WIDE{1'b0}};
        end
      end

      always @(posedge clk) begin
        eq_s6_part[WIDE*LEFT*m +: WIDE*LEFT] <= tree[WIDE*OPS*CUT +: WIDE*LEFT];
      end

      // last three 3:2 levels
      (* keep = "true" *) wire [WIDE*LEFT*4-1:0] rest;
      assign rest[WIDE*LEFT-1:0] = eq_s6_part[WIDE*LEFT*m +: WIDE*LEFT];
      for (l = 0; l < 3; l = l + 1) begin : tail
        localparam HAVE  = tree_width(LEFT, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(LEFT, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [WIDE-1:0] x = rest[WIDE * (LEFT * l + 3 * o)     +: WIDE];
          wire [WIDE-1:0] y = rest[WIDE * (LEFT * l + 3 * o + 1) +: WIDE];
          wire [WIDE-1:0] z = rest[WIDE * (LEFT * l + 3 * o + 2) +: WIDE];
          wire [WIDE-1:0] carry = (x & y) | (x & z) | (y & z);
          assign rest[WIDE * (LEFT * (l + 1) + 2 * o)     +: WIDE] = x ^ y ^ z;
          assign rest[WIDE * (LEFT * (l + 1) + 2 * o + 1) +: WIDE] = {carry[WIDE-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign rest[WIDE * (LEFT * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: WIDE] =
                 rest[WIDE * (LEFT * l + o) +: WIDE];
        end
        for (o = NEXT; o < LEFT; o = o + 1) begin : idle
          assign rest[WIDE * (LEFT * (l + 1) + o) +: WIDE] = {WIDE{1'b0}};
        end
      end
      wire [WIDE-1:0] final_sum   = rest[WIDE * LEFT * 3 +: WIDE];
      wire [WIDE-1:0] final_carry = rest[WIDE * (LEFT * 3 + 1) +: WIDE];

      // prefix adder
      (* keep = "true" *) wire [WIDE*(LEVEL+1)-1:0] gen;
      (* keep = "true" *) wire [WIDE*(LEVEL+1)-1:0] pro;
      assign gen[WIDE-1:0] = final_sum & final_carry;
      assign pro[WIDE-1:0] = final_sum ^ final_carry;
      for (l = 0; l < LEVEL; l = l + 1) begin : prefix
        for (b = 0; b < WIDE; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[WIDE * (l + 1) + b] = gen[WIDE * l + b] | (pro[WIDE * l + b] & gen[WIDE * l + b - (1 << l)]);
            assign pro[WIDE * (l + 1) + b] = pro[WIDE * l + b] & pro[WIDE * l + b - (1 << l)];
          end else begin : hold
            assign gen[WIDE * (l + 1) + b] = gen[WIDE * l + b];
            assign pro[WIDE * (l + 1) + b] = pro[WIDE * l + b];
          end
        end
      end
      wire [WIDE-1:0] total = pro[WIDE-1:0] ^ {gen[WIDE * LEVEL +: WIDE - 1], 1'b0};

      (* keep = "true" *)
      always @(posedge clk) begin
        eq_s7_y_q[20 * m +: 20] <= total;
      end

      (* keep = "true" *)
      always @(posedge clk) begin
        eq_s7_erase_q[20 * m +: 20] <= total;
      end
    end
  endgenerate

  assign eq_s7_y     = eq_s7_y_q;
  assign eq_s7_erase = eq_s7_erase_q;
  assign eq_s7_tag   = eq_s7_tag_q;
  assign eq_s7_index = eq_s7_index_q;

endmodule
