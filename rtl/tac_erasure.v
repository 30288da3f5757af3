// ======================================================================
// tac_erasure.v : error energy, erasure marks and output word
// ======================================================================

module tac_erasure (
  input         clk,
  input         free_clk,
  input         rst,
  input         scan_mode,
  input         cfg_load,
  input  [7:0]  cfg_slice_level,
  input  [19:0] cfg_erase_thr,
  input  [79:0] eq_s7_y,
  input  [5:0]  eq_s7_tag,
  input  [9:0]  eq_s7_index,
  input  [23:0] sl_s8_soft,
  output        out_we,
  output [9:0]  out_waddr,
  output [63:0] out_wdata,
  output [13:0] st_erase_count
);

  genvar i, j, b, l, o;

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

  // ====================================================================
  // Reset copy
  // ====================================================================

  // The copy runs on the free clock. On the gated clock it would keep
  // the last reset value while the gate is closed, and the first gated
  // edge of the next pass would reset the unit again.
  wire unit_rst;

  tac_reset_copy u_reset_copy (
    .clk       (free_clk),
    .rst_in    (rst),
    .scan_mode (scan_mode),
    .rst_out   (unit_rst)
  );

  // ====================================================================
  // Shadows
  // ====================================================================

  // The unit's clock runs only in pass 4 and in the cfg_load cycle, so
  // the shadows take the register values directly.
  reg  [7:0]  er_level;
  reg  [19:0] er_limit;

  always @(posedge clk) begin
    if (cfg_load) begin
      er_level <= cfg_slice_level;
      er_limit <= cfg_erase_thr;
    end
  end

  // ====================================================================
  // Stage 8: q = sat8(rne(y - a lambda 64, 6))
  // ====================================================================

  // The low six bits of err are those of y, so only y[19:6] -+ lambda
  // is added; the rounding increment enters as a third operand.
  (* keep = "true" *) reg [31:0] er_s8_error_p0;
  (* keep = "true" *) reg [31:0] er_s8_error_p1;
  (* keep = "true" *) reg [15:0] er_s8_code_p0;
  (* keep = "true" *) reg [19:0] er_s8_code_p1;
  reg  [5:0]  er_s8_tag;
  reg  [9:0]  er_s8_index;

  generate
    for (i = 0; i < 4; i = i + 1) begin : error
      wire [19:0] y      = eq_s7_y[20 * i +: 20];
      wire        plus   = ~y[19];
      wire        odd    = y[6] ^ er_level[0];
      wire        up     = (y[5] & |y[4:0]) | (y[5] & ~|y[4:0] & odd);
      wire [13:0] x      = y[19:6];
      wire [13:0] w      = plus ? ~{6'd0, er_level} : {6'd0, er_level};
      wire [13:0] z      = {12'd0, plus & up, plus ^ up};
      (* keep = "true" *) wire [13:0] half_sum;
      (* keep = "true" *) wire [13:0] half_carry;
      wire [13:0] major  = (x & w) | (x & z) | (w & z);
      assign half_sum   = x ^ w ^ z;
      assign half_carry = {major[12:0], 1'b0};
      (* keep = "true" *) wire [14*5-1:0] gen;
      (* keep = "true" *) wire [14*5-1:0] pro;
      assign gen[13:0] = half_sum & half_carry;
      assign pro[13:0] = half_sum ^ half_carry;
      for (l = 0; l < 4; l = l + 1) begin : prefix
        for (b = 0; b < 14; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[14 * (l + 1) + b] = gen[14 * l + b] | (pro[14 * l + b] & gen[14 * l + b - (1 << l)]);
            assign pro[14 * (l + 1) + b] = pro[14 * l + b] & pro[14 * l + b - (1 << l)];
          end else begin : hold
            assign gen[14 * (l + 1) + b] = gen[14 * l + b];
            assign pro[14 * (l + 1) + b] = pro[14 * l + b];
          end
        end
      end
      wire [13:0] total = pro[13:0] ^ {gen[14 * 4 +: 13], 1'b0};
      wire        high  = ~total[13] & (|total[12:7]);
      wire        low   = total[13] & ~(&total[12:7]);
      wire [7:0]  clamp = high ? 8'h7F : low ? 8'h80 : total[7:0];

      // Rows 0 and 1 of the square and rows 2 and 3 read their own copy
      // of q, and the Booth encoders of each row pair read a copy of the
      // bits they decode. Every copy is kept, since synthesis merges equal
      // registers otherwise.
      (* keep = "true" *)
      always @(posedge clk) begin
        er_s8_error_p0[8 * i +: 8] <= clamp;
      end

      (* keep = "true" *)
      always @(posedge clk) begin
        er_s8_error_p1[8 * i +: 8] <= clamp;
      end

      (* keep = "true" *)
      always @(posedge clk) begin
        er_s8_code_p0[4 * i +: 4] <= clamp[3:0];
      end

      (* keep = "true" *)
      always @(posedge clk) begin
        er_s8_code_p1[5 * i +: 5] <= clamp[7:3];
      end
    end
  endgenerate

  always @(posedge clk) begin
    er_s8_index <= eq_s7_index;
  end

  always @(posedge clk) begin
    if (unit_rst)
      er_s8_tag <= 6'd0;
    else
      er_s8_tag <= eq_s7_tag;
  end

  // ====================================================================
  // Stage 9: sq = q^2, zero outside the window
  // ====================================================================

  reg  [59:0] er_s9_square;
  reg  [5:0]  er_s9_tag;
  reg  [9:0]  er_s9_index;

  generate
    for (i = 0; i < 4; i = i + 1) begin : square
      wire [16*5-1:0] ops;
      wire [15:0] fix;
      // The encoder outputs are kept, so that the copy of q drives only
      // the encoders and the selects are not rebuilt inside every row bit.
      for (j = 0; j < 4; j = j + 1) begin : row
        wire [7:0] q      = (j < 2) ? er_s8_error_p0[8 * i +: 8] : er_s8_error_p1[8 * i +: 8];
        wire [9:0] single = {{2{q[7]}}, q};
        wire [9:0] double = {q[7], q, 1'b0};
        wire [8:0] ext    = (j < 2) ? {4'd0, er_s8_code_p0[4 * i +: 4], 1'b0}
                                    : {er_s8_code_p1[5 * i +: 5], 4'd0};
        wire hi  = ext[2 * j + 2];
        wire mid = ext[2 * j + 1];
        wire lo  = ext[2 * j];
        (* keep = "true" *) wire minus;
        (* keep = "true" *) wire twice;
        (* keep = "true" *) wire once;
        assign minus = hi & ~(mid & lo);
        assign twice = (hi & ~mid & ~lo) | (~hi & mid & lo);
        assign once  = mid ^ lo;
        wire [9:0] pick = ({10{once}} & single) | ({10{twice}} & double);
        wire [15:0] wide = {{6{pick[9]}}, pick} ^ {16{minus}};
        assign ops[16 * j +: 16] = wide << (2 * j);
        assign fix[2 * j]     = minus;
        assign fix[2 * j + 1] = 1'b0;
      end
      assign fix[15:8] = 8'd0;
      assign ops[16 * 4 +: 16] = fix;

      (* keep = "true" *) wire [16*5*4-1:0] tree;
      assign tree[16*5-1:0] = ops;
      for (l = 0; l < 3; l = l + 1) begin : level
        localparam HAVE  = tree_width(5, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(5, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [15:0] x = tree[16 * (5 * l + 3 * o)     +: 16];
          wire [15:0] y = tree[16 * (5 * l + 3 * o + 1) +: 16];
          wire [15:0] z = tree[16 * (5 * l + 3 * o + 2) +: 16];
          wire [15:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[16 * (5 * (l + 1) + 2 * o)     +: 16] = x ^ y ^ z;
          assign tree[16 * (5 * (l + 1) + 2 * o + 1) +: 16] = {carry[14:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[16 * (5 * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: 16] =
                 tree[16 * (5 * l + o) +: 16];
        end
        for (o = NEXT; o < 5; o = o + 1) begin : idle
          assign tree[16 * (5 * (l + 1) + o) +: 16] = 16'd0;
        end
      end

      wire [14:0] final_sum   = tree[16 * 5 * 3 +: 15];
      wire [14:0] final_carry = tree[16 * (5 * 3 + 1) +: 15];
      (* keep = "true" *) wire [15*5-1:0] gen;
      (* keep = "true" *) wire [15*5-1:0] pro;
      assign gen[14:0] = final_sum & final_carry;
      assign pro[14:0] = final_sum ^ final_carry;
      for (l = 0; l < 4; l = l + 1) begin : prefix
        for (b = 0; b < 15; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[15 * (l + 1) + b] = gen[15 * l + b] | (pro[15 * l + b] & gen[15 * l + b - (1 << l)]);
            assign pro[15 * (l + 1) + b] = pro[15 * l + b] & pro[15 * l + b - (1 << l)];
          end else begin : hold
            assign gen[15 * (l + 1) + b] = gen[15 * l + b];
            assign pro[15 * (l + 1) + b] = pro[15 * l + b];
          end
        end
      end
      wire [14:0] total = pro[14:0] ^ {gen[15 * 4 +: 14], 1'b0};
      always @(posedge clk) begin
        er_s9_square[15 * i +: 15] <= er_s8_tag[0] ? total : 15'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    er_s9_index <= er_s8_index;
  end

  always @(posedge clk) begin
    if (unit_rst)
      er_s9_tag <= 6'd0;
    else
      er_s9_tag <= er_s8_tag;
  end

  // ====================================================================
  // Stage 10: quad sum, heads and tails of each quad
  // ====================================================================

  // For quad k the window n-8 .. n+7 of sample 4 k + j covers the tail
  // j..3 of quad k-2, quads k-1 to k+1 and the head 0..j-1 of quad k+2.
  // Sums are {head3, head2, head1, tail3, tail2, tail1, tail0} at 17 bits,
  // where tail0 is the quad sum.
  reg  [17*7-1:0] er_s10_part;

  generate
    for (j = 0; j < 7; j = j + 1) begin : part
      localparam FIRST = (j < 4) ? j : 0;
      localparam COUNT = (j < 4) ? 4 - j : j - 3;
      wire [17*4-1:0] ops;
      for (i = 0; i < 4; i = i + 1) begin : pick
        if (i < COUNT) begin : used
          assign ops[17 * i +: 17] = {2'b00, er_s9_square[15 * (FIRST + i) +: 15]};
        end else begin : unused
          assign ops[17 * i +: 17] = 17'd0;
        end
      end
      wire [16:0] final_sum;
      wire [16:0] final_carry;
      if (COUNT == 4) begin : four
        wire [16:0] p0 = ops[16:0];
        wire [16:0] p1 = ops[33:17];
        wire [16:0] p2 = ops[50:34];
        wire [16:0] p3 = ops[67:51];
        (* keep = "true" *) wire [16:0] first_sum;
        (* keep = "true" *) wire [16:0] first_carry;
        wire [16:0] major_a = (p0 & p1) | (p0 & p2) | (p1 & p2);
        assign first_sum   = p0 ^ p1 ^ p2;
        assign first_carry = {major_a[15:0], 1'b0};
        wire [16:0] major_b = (first_sum & first_carry) | (first_sum & p3) | (first_carry & p3);
        assign final_sum   = first_sum ^ first_carry ^ p3;
        assign final_carry = {major_b[15:0], 1'b0};
      end else if (COUNT == 3) begin : three
        wire [16:0] p0 = ops[16:0];
        wire [16:0] p1 = ops[33:17];
        wire [16:0] p2 = ops[50:34];
        wire [16:0] major_a = (p0 & p1) | (p0 & p2) | (p1 & p2);
        assign final_sum   = p0 ^ p1 ^ p2;
        assign final_carry = {major_a[15:0], 1'b0};
      end else begin : two
        assign final_sum   = ops[16:0];
        assign final_carry = ops[33:17];
      end
      (* keep = "true" *) wire [17*6-1:0] gen;
      (* keep = "true" *) wire [17*6-1:0] pro;
      assign gen[16:0] = final_sum & final_carry;
      assign pro[16:0] = final_sum ^ final_carry;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        for (b = 0; b < 17; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[17 * (l + 1) + b] = gen[17 * l + b] | (pro[17 * l + b] & gen[17 * l + b - (1 << l)]);
            assign pro[17 * (l + 1) + b] = pro[17 * l + b] & pro[17 * l + b - (1 << l)];
          end else begin : hold
            assign gen[17 * (l + 1) + b] = gen[17 * l + b];
            assign pro[17 * (l + 1) + b] = pro[17 * l + b];
          end
        end
      end
      always @(posedge clk) begin
        er_s10_part[17 * j +: 17] <= pro[16:0] ^ {gen[17 * 5 +: 16], 1'b0};
      end
    end
  endgenerate

  // ====================================================================
  // Stages 11 and 12: centred sums without the look-ahead head
  // ====================================================================

  // er_s11 to er_s13 hold the tails of quads k, k-1 and k-2 while quad
  // k+1 sits in er_s10_part; tail 0 is the quad sum.
  reg  [17*4-1:0] er_s11_tail;
  reg  [17*4-1:0] er_s12_tail;
  reg  [17*4-1:0] er_s13_tail;
  reg  [19*4-1:0] er_s12_level;

  always @(posedge clk) begin
    er_s11_tail <= er_s10_part[17*4-1:0];
    er_s12_tail <= er_s11_tail;
    er_s13_tail <= er_s12_tail;
  end

  generate
    for (j = 0; j < 4; j = j + 1) begin : level
      wire [18:0] p0 = {2'b00, er_s13_tail[17 * j +: 17]};
      wire [18:0] p1 = {2'b00, er_s12_tail[16:0]};
      wire [18:0] p2 = {2'b00, er_s11_tail[16:0]};
      wire [18:0] p3 = {2'b00, er_s10_part[16:0]};
      (* keep = "true" *) wire [18:0] first_sum;
      (* keep = "true" *) wire [18:0] first_carry;
      (* keep = "true" *) wire [18:0] final_sum;
      (* keep = "true" *) wire [18:0] final_carry;
      wire [18:0] major_a = (p0 & p1) | (p0 & p2) | (p1 & p2);
      assign first_sum   = p0 ^ p1 ^ p2;
      assign first_carry = {major_a[17:0], 1'b0};
      wire [18:0] major_b = (first_sum & first_carry) | (first_sum & p3) | (first_carry & p3);
      assign final_sum   = first_sum ^ first_carry ^ p3;
      assign final_carry = {major_b[17:0], 1'b0};
      (* keep = "true" *) wire [19*6-1:0] gen;
      (* keep = "true" *) wire [19*6-1:0] pro;
      assign gen[18:0] = final_sum & final_carry;
      assign pro[18:0] = final_sum ^ final_carry;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        for (b = 0; b < 19; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[19 * (l + 1) + b] = gen[19 * l + b] | (pro[19 * l + b] & gen[19 * l + b - (1 << l)]);
            assign pro[19 * (l + 1) + b] = pro[19 * l + b] & pro[19 * l + b - (1 << l)];
          end else begin : hold
            assign gen[19 * (l + 1) + b] = gen[19 * l + b];
            assign pro[19 * (l + 1) + b] = pro[19 * l + b];
          end
        end
      end
      always @(posedge clk) begin
        er_s12_level[19 * j +: 19] <= pro[18:0] ^ {gen[19 * 5 +: 18], 1'b0};
      end
    end
  endgenerate

  // ====================================================================
  // Stage 13: mark = E16 > theta, output word
  // ====================================================================

  // theta - E16 is formed as theta + ~level + ~head + 2 at 21 bits and
  // the mark is its sign.
  wire [3:0] er_mark;

  generate
    for (j = 0; j < 4; j = j + 1) begin : mark
      wire [20:0] x = {1'b0, er_limit};
      wire [20:0] y = ~{2'b00, er_s12_level[19 * j +: 19]};
      wire [20:0] z;
      if (j == 0) begin : none
        assign z = 21'd1;
      end else begin : head
        assign z = ~{4'd0, er_s10_part[17 * (3 + j) +: 17]};
      end
      wire [20:0] w = (j == 0) ? 21'd0 : 21'd2;
      (* keep = "true" *) wire [20:0] first_sum;
      (* keep = "true" *) wire [20:0] first_carry;
      (* keep = "true" *) wire [20:0] final_sum;
      (* keep = "true" *) wire [20:0] final_carry;
      wire [20:0] major_a = (x & y) | (x & z) | (y & z);
      assign first_sum   = x ^ y ^ z;
      assign first_carry = {major_a[19:0], 1'b0};
      wire [20:0] major_b = (first_sum & first_carry) | (first_sum & w) | (first_carry & w);
      assign final_sum   = first_sum ^ first_carry ^ w;
      assign final_carry = {major_b[19:0], 1'b0};
      (* keep = "true" *) wire [21*6-1:0] gen;
      (* keep = "true" *) wire [21*6-1:0] pro;
      assign gen[20:0] = final_sum & final_carry;
      assign pro[20:0] = final_sum ^ final_carry;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        for (b = 0; b < 21; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[21 * (l + 1) + b] = gen[21 * l + b] | (pro[21 * l + b] & gen[21 * l + b - (1 << l)]);
            assign pro[21 * (l + 1) + b] = pro[21 * l + b] & pro[21 * l + b - (1 << l)];
          end else begin : hold
            assign gen[21 * (l + 1) + b] = gen[21 * l + b];
            assign pro[21 * (l + 1) + b] = pro[21 * l + b];
          end
        end
      end
      assign er_mark[j] = pro[20] ^ gen[21 * 5 + 19];
    end
  endgenerate

  // soft samples and tags follow the quads from stage 8
  reg  [23:0] er_s9_soft;
  reg  [23:0] er_s10_soft;
  reg  [23:0] er_s11_soft;
  reg  [23:0] er_s12_soft;
  reg  [9:0]  er_s10_index;
  reg  [9:0]  er_s11_index;
  reg  [9:0]  er_s12_index;
  reg  [5:0]  er_s10_tag;
  reg  [5:0]  er_s11_tag;
  reg  [5:0]  er_s12_tag;

  always @(posedge clk) begin
    er_s9_soft   <= sl_s8_soft;
    er_s10_soft  <= er_s9_soft;
    er_s11_soft  <= er_s10_soft;
    er_s12_soft  <= er_s11_soft;
    er_s10_index <= er_s9_index;
    er_s11_index <= er_s10_index;
    er_s12_index <= er_s11_index;
  end

  always @(posedge clk) begin
    if (unit_rst) begin
      er_s10_tag <= 6'd0;
      er_s11_tag <= 6'd0;
      er_s12_tag <= 6'd0;
    end else begin
      er_s10_tag <= er_s9_tag;
      er_s11_tag <= er_s10_tag;
      er_s12_tag <= er_s11_tag;
    end
  end

  wire [31:0] er_bytes;

  generate
    for (j = 0; j < 4; j = j + 1) begin : pack
      assign er_bytes[8 * j +: 8] = {1'b0, er_mark[j], er_s12_soft[6 * j +: 6]};
    end
  endgenerate

  // The earlier quad waits in er_s12_early and leaves with the later one.
  // The word's upper half has the same input as er_s12_early, so both are
  // kept: merged, the write data came from the erasure unit instead of
  // the spine, and stage 13 lost its mark register.
  (* keep = "true" *) reg  [31:0] er_s12_early;
  (* keep = "true" *) reg  [63:0] er_s13_word;
  reg  [9:0]  er_s13_addr;
  reg         er_s13_write;

  always @(posedge clk) begin
    er_s12_early <= er_bytes;
    er_s13_word  <= {er_bytes, er_s12_early};
    er_s13_addr  <= er_s12_index;
  end

  // tag is {write, fit, last, first, later, live}
  always @(posedge clk) begin
    if (unit_rst)
      er_s13_write <= 1'b0;
    else
      er_s13_write <= er_s12_tag[0] & er_s12_tag[1] & er_s12_tag[5];
  end

  assign out_we    = er_s13_write;
  assign out_waddr = er_s13_addr;
  assign out_wdata = er_s13_word;

  // ====================================================================
  // Erasure count
  // ====================================================================

  // Status only: the count follows the output buffer writes one cycle
  // later and feeds no mark or soft sample, so it is not a band stage.
  reg  [3:0]  er_word_marks;
  reg  [13:0] er_count;
  integer     sample;

  always @(*) begin
    er_word_marks = 4'd0;
    for (sample = 0; sample < 8; sample = sample + 1)
      er_word_marks = er_word_marks + {3'd0, er_s13_word[8 * sample + 6]};
  end

  always @(posedge clk) begin
    if (unit_rst | cfg_load)
      er_count <= 14'd0;
    else if (er_s13_write)
      er_count <= er_count + {10'd0, er_word_marks};
  end

  assign st_erase_count = er_count;

endmodule
