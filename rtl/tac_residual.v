// ======================================================================
// tac_residual.v : pulse rebuild, points and shared sums
// ======================================================================

module tac_residual (
  input         clk,
  input         rst,
  input         scan_mode,
  input         cfg_load,
  input  [39:0] cfg_pulse_taps,
  input         pass_start,
  input  [31:0] bl_s4_raw,
  input  [7:0]  sl_s8_dec,
  input  [5:0]  sl_s8_tag,
  output        pt_last,
  output        lane_pt_valid,
  output [14:0] lane_pt_value,
  output        lane_pt_first,
  output        lane_pt_last,
  output [10:0] sum_n,
  output [23:0] sum_y,
  output [39:0] sum_yy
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

  wire unit_rst;

  tac_reset_copy u_reset_copy (
    .clk       (clk),
    .rst_in    (rst),
    .scan_mode (scan_mode),
    .rst_out   (unit_rst)
  );

  // ====================================================================
  // Pulse tap shadows
  // ====================================================================

  // Each tap is held as g and -g at 12 bits; the copies follow the
  // shadow one cycle later.
  reg  [39:0] rs_tap;
  reg  [59:0] rs_tap_pos;
  reg  [59:0] rs_tap_neg;

  always @(posedge clk) begin
    if (cfg_load)
      rs_tap <= cfg_pulse_taps;
  end

  generate
    for (j = 0; j < 5; j = j + 1) begin : tap
      wire [11:0] value = {{4{rs_tap[8 * j + 7]}}, rs_tap[8 * j +: 8]};
      always @(posedge clk) begin
        rs_tap_pos[12 * j +: 12] <= value;
        rs_tap_neg[12 * j +: 12] <= 12'd0 - value;
      end
    end
  endgenerate

  // ====================================================================
  // Stages 5 to 10: raw samples and decisions
  // ====================================================================

  reg  [31:0] rs_s5_raw;
  reg  [31:0] rs_s6_raw;
  reg  [31:0] rs_s7_raw;
  reg  [31:0] rs_s8_raw;
  reg  [31:0] rs_s9_raw;
  reg  [31:0] rs_s10_raw;

  always @(posedge clk) begin
    rs_s5_raw  <= bl_s4_raw;
    rs_s6_raw  <= rs_s5_raw;
    rs_s7_raw  <= rs_s6_raw;
    rs_s8_raw  <= rs_s7_raw;
    rs_s9_raw  <= rs_s8_raw;
    rs_s10_raw <= rs_s9_raw;
  end

  // Decisions are copied so that no decision bit drives more than the
  // selects of two outputs.
  (* keep = "true" *) reg [7:0] rs_s9_ahead;
  (* keep = "true" *) reg [7:0] rs_s9_dec;
  (* keep = "true" *) reg [7:0] rs_s10_dec_a;
  (* keep = "true" *) reg [7:0] rs_s10_dec_b;
  reg  [3:0]  rs_s11_tail;
  reg  [5:0]  rs_s9_tag;
  reg  [5:0]  rs_s10_tag;
  reg  [5:0]  rs_s11_tag;

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      rs_s9_ahead <= 8'd0;
    else
      rs_s9_ahead <= sl_s8_dec;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      rs_s9_dec <= 8'd0;
    else
      rs_s9_dec <= sl_s8_dec;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      rs_s10_dec_a <= 8'd0;
    else
      rs_s10_dec_a <= rs_s9_dec;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      rs_s10_dec_b <= 8'd0;
    else
      rs_s10_dec_b <= rs_s9_dec;
  end

  always @(posedge clk) begin
    if (unit_rst) begin
      rs_s11_tail <= 4'd0;
      rs_s9_tag   <= 6'd0;
      rs_s10_tag  <= 6'd0;
      rs_s11_tag  <= 6'd0;
    end else begin
      rs_s11_tail <= rs_s10_dec_b[7:4];
      rs_s9_tag   <= sl_s8_tag;
      rs_s10_tag  <= rs_s9_tag;
      rs_s11_tag  <= rs_s10_tag;
    end
  end

  // ====================================================================
  // Stage 11: u = x - sum of g_j a[n+j-2]
  // ====================================================================

  localparam UOPS = 6;
  localparam UW   = 12;

  reg  [47:0] rs_s11_resid;

  generate
    for (i = 0; i < 4; i = i + 1) begin : sample
      // decisions a[n-2] .. a[n+2] of output n = 4 q + i
      wire [15:0] window;
      assign window[3:0]   = rs_s11_tail;
      assign window[11:4]  = (i < 2) ? rs_s10_dec_a : rs_s10_dec_b;
      assign window[15:12] = rs_s9_ahead[3:0];

      wire [UW*UOPS-1:0] ops;
      assign ops[UW-1:0] = {{4{rs_s10_raw[8 * i + 7]}}, rs_s10_raw[8 * i +: 8]};
      for (j = 0; j < 5; j = j + 1) begin : term
        wire plus  = window[2 * (i + j)];
        wire minus = window[2 * (i + j) + 1];
        assign ops[UW * (j + 1) +: UW] = ({UW{plus}} & rs_tap_neg[12 * j +: 12])
                                       | ({UW{minus}} & rs_tap_pos[12 * j +: 12]);
      end

      (* keep = "true" *) wire [UW*UOPS*4-1:0] tree;
      assign tree[UW*UOPS-1:0] = ops;
      for (l = 0; l < 3; l = l + 1) begin : level
        localparam HAVE  = tree_width(UOPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(UOPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [UW-1:0] x = tree[UW * (UOPS * l + 3 * o)     +: UW];
          wire [UW-1:0] y = tree[UW * (UOPS * l + 3 * o + 1) +: UW];
          wire [UW-1:0] z = tree[UW * (UOPS * l + 3 * o + 2) +: UW];
          wire [UW-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[UW * (UOPS * (l + 1) + 2 * o)     +: UW] = x ^ y ^ z;
          assign tree[UW * (UOPS * (l + 1) + 2 * o + 1) +: UW] = {carry[UW-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[UW * (UOPS * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: UW] =
                 tree[UW * (UOPS * l + o) +: UW];
        end
        for (o = NEXT; o < UOPS; o = o + 1) begin : idle
          assign tree[UW * (UOPS * (l + 1) + o) +: UW] = {UW{1'b0}};
        end
      end

      wire [UW-1:0] final_sum   = tree[UW * UOPS * 3 +: UW];
      wire [UW-1:0] final_carry = tree[UW * (UOPS * 3 + 1) +: UW];
      (* keep = "true" *) wire [UW*5-1:0] gen;
      (* keep = "true" *) wire [UW*5-1:0] pro;
      assign gen[UW-1:0] = final_sum & final_carry;
      assign pro[UW-1:0] = final_sum ^ final_carry;
      for (l = 0; l < 4; l = l + 1) begin : prefix
        for (b = 0; b < UW; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[UW * (l + 1) + b] = gen[UW * l + b] | (pro[UW * l + b] & gen[UW * l + b - (1 << l)]);
            assign pro[UW * (l + 1) + b] = pro[UW * l + b] & pro[UW * l + b - (1 << l)];
          end else begin : hold
            assign gen[UW * (l + 1) + b] = gen[UW * l + b];
            assign pro[UW * (l + 1) + b] = pro[UW * l + b];
          end
        end
      end
      always @(posedge clk) begin
        rs_s11_resid[UW * i +: UW] <= pro[UW-1:0] ^ {gen[UW * 4 +: UW - 1], 1'b0};
      end
    end
  endgenerate

  // ====================================================================
  // Stage 12: eight residuals to a point
  // ====================================================================

  // The earlier quad's sum waits one cycle in rs_s11_half and joins the
  // later quad's four residuals.
  localparam PW = 15;

  reg  [PW-1:0] rs_s11_half;
  wire [PW-1:0] rs_quad_sum;
  wire [PW-1:0] rs_word_sum;

  generate
    for (i = 0; i < 2; i = i + 1) begin : reduce
      localparam POPS = 4 + i;
      wire [PW*5-1:0] ops;
      for (j = 0; j < 4; j = j + 1) begin : term
        assign ops[PW * j +: PW] = {{(PW - UW){rs_s11_resid[UW * j + UW - 1]}}, rs_s11_resid[UW * j +: UW]};
      end
      assign ops[PW * 4 +: PW] = (i == 1) ? rs_s11_half : {PW{1'b0}};

      (* keep = "true" *) wire [PW*5*4-1:0] tree;
      assign tree[PW*5-1:0] = ops;
      for (l = 0; l < 3; l = l + 1) begin : level
        localparam HAVE  = tree_width(POPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(POPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [PW-1:0] x = tree[PW * (5 * l + 3 * o)     +: PW];
          wire [PW-1:0] y = tree[PW * (5 * l + 3 * o + 1) +: PW];
          wire [PW-1:0] z = tree[PW * (5 * l + 3 * o + 2) +: PW];
          wire [PW-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[PW * (5 * (l + 1) + 2 * o)     +: PW] = x ^ y ^ z;
          assign tree[PW * (5 * (l + 1) + 2 * o + 1) +: PW] = {carry[PW-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[PW * (5 * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: PW] =
                 tree[PW * (5 * l + o) +: PW];
        end
        for (o = NEXT; o < 5; o = o + 1) begin : idle
          assign tree[PW * (5 * (l + 1) + o) +: PW] = {PW{1'b0}};
        end
      end

      wire [PW-1:0] final_sum   = tree[PW * 5 * 3 +: PW];
      wire [PW-1:0] final_carry = tree[PW * (5 * 3 + 1) +: PW];
      (* keep = "true" *) wire [PW*5-1:0] gen;
      (* keep = "true" *) wire [PW*5-1:0] pro;
      assign gen[PW-1:0] = final_sum & final_carry;
      assign pro[PW-1:0] = final_sum ^ final_carry;
      for (l = 0; l < 4; l = l + 1) begin : prefix
        for (b = 0; b < PW; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[PW * (l + 1) + b] = gen[PW * l + b] | (pro[PW * l + b] & gen[PW * l + b - (1 << l)]);
            assign pro[PW * (l + 1) + b] = pro[PW * l + b] & pro[PW * l + b - (1 << l)];
          end else begin : hold
            assign gen[PW * (l + 1) + b] = gen[PW * l + b];
            assign pro[PW * (l + 1) + b] = pro[PW * l + b];
          end
        end
      end
      wire [PW-1:0] total = pro[PW-1:0] ^ {gen[PW * 4 +: PW - 1], 1'b0};
      if (i == 0) begin : quad
        assign rs_quad_sum = total;
      end else begin : word
        assign rs_word_sum = total;
      end
    end
  endgenerate

  // tag is {write, fit, last, first, later, live}
  wire rs_point_take = rs_s11_tag[0] & rs_s11_tag[1] & rs_s11_tag[4];

  (* keep = "true" *) reg          rs_s12_valid;
  (* keep = "true" *) reg          rs_s12_last;
  (* keep = "true" *) reg          rs_s12_lane_valid;
  (* keep = "true" *) reg          rs_s12_lane_first;
  (* keep = "true" *) reg          rs_s12_lane_last;
  (* keep = "true" *) reg [PW-1:0] rs_s12_lane_point;
  (* keep = "true" *) reg [PW-1:0] rs_s12_point;
  (* keep = "true" *) reg [PW-1:0] rs_s12_point_sq_p0;
  (* keep = "true" *) reg [PW-1:0] rs_s12_point_sq_p1;
  (* keep = "true" *) reg [PW-1:0] rs_s12_point_flip_p0;
  (* keep = "true" *) reg [PW-1:0] rs_s12_point_flip_p1;
  (* keep = "true" *) reg [7:0]    rs_s12_point_code_p0;
  (* keep = "true" *) reg [7:0]    rs_s12_point_code_p1;

  always @(posedge clk) begin
    rs_s11_half <= rs_quad_sum;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point <= rs_word_sum;
  end

  // Rows 0 to 3 of v squared and rows 4 to 7 read their own copies,
  // true and inverted, and the Booth encoders of each half read a copy
  // of the bits they decode, so that a select does not wait behind the
  // buffer tree of the row loads. Every copy is kept, since synthesis
  // merges equal registers otherwise and hangs the lane and S_y loads of
  // rs_s12_point on one of them.
  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_sq_p0 <= rs_word_sum;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_sq_p1 <= rs_word_sum;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_flip_p0 <= ~rs_word_sum;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_flip_p1 <= ~rs_word_sum;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_code_p0 <= rs_word_sum[7:0];
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_point_code_p1 <= rs_word_sum[14:7];
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst) begin
      rs_s12_valid <= 1'b0;
      rs_s12_last  <= 1'b0;
    end else begin
      rs_s12_valid <= rs_point_take;
      rs_s12_last  <= rs_point_take & rs_s11_tag[3];
    end
  end

  // The lanes read copies of the point and its tags, kept apart from the
  // S_y loads, so that the flow can delay their clock alone.
  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst) begin
      rs_s12_lane_valid <= 1'b0;
      rs_s12_lane_first <= 1'b0;
      rs_s12_lane_last  <= 1'b0;
    end else begin
      rs_s12_lane_valid <= rs_point_take;
      rs_s12_lane_first <= rs_point_take & rs_s11_tag[2];
      rs_s12_lane_last  <= rs_point_take & rs_s11_tag[3];
    end
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (rs_point_take)
      rs_s12_lane_point <= rs_word_sum;
  end

  // ====================================================================
  // Stages 13 and 14: N, S_y and S_yy
  // ====================================================================

  reg  [10:0] rs_s13_count;
  reg  [23:0] rs_s13_sum_y;
  reg         rs_s13_valid;
  reg  [39:0] rs_s13_square_sum;
  reg  [39:0] rs_s13_square_carry;
  reg  [39:0] rs_s14_sum_yy;

  generate
    begin : sum_y_add
      wire [23:0] x = rs_s13_sum_y;
      wire [23:0] y = {{(24 - PW){rs_s12_point[PW-1]}}, rs_s12_point};
      (* keep = "true" *) wire [24*6-1:0] gen;
      (* keep = "true" *) wire [24*6-1:0] pro;
      assign gen[23:0] = x & y;
      assign pro[23:0] = x ^ y;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        for (b = 0; b < 24; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[24 * (l + 1) + b] = gen[24 * l + b] | (pro[24 * l + b] & gen[24 * l + b - (1 << l)]);
            assign pro[24 * (l + 1) + b] = pro[24 * l + b] & pro[24 * l + b - (1 << l)];
          end else begin : hold
            assign gen[24 * (l + 1) + b] = gen[24 * l + b];
            assign pro[24 * (l + 1) + b] = pro[24 * l + b];
          end
        end
      end
      wire [23:0] total = pro[23:0] ^ {gen[24 * 5 +: 23], 1'b0};
      always @(posedge clk) begin
        if (pass_start)
          rs_s13_sum_y <= 24'd0;
        else if (rs_s12_valid)
          rs_s13_sum_y <= total;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (pass_start)
      rs_s13_count <= 11'd0;
    else if (rs_s12_valid)
      rs_s13_count <= rs_s13_count + 11'd1;
  end

  always @(posedge clk) begin
    if (unit_rst)
      rs_s13_valid <= 1'b0;
    else
      rs_s13_valid <= rs_s12_valid;
  end

  // v^2 with Booth digits of v itself, kept in carry-save form at the
  // full 40 bits so that the two vectors add into S_yy without a wrap
  localparam QOPS = 9;
  localparam QW   = 40;

  generate
    begin : square
      wire [QW*QOPS-1:0] ops;
      wire [QW-1:0] fix;
      // kept encoder outputs, as in the erasure squares
      for (i = 0; i < 8; i = i + 1) begin : row
        wire [PW-1:0] point = (i < 4) ? rs_s12_point_sq_p0 : rs_s12_point_sq_p1;
        wire [PW-1:0] flip  = (i < 4) ? rs_s12_point_flip_p0 : rs_s12_point_flip_p1;
        wire [16:0] single = {{2{point[PW-1]}}, point};
        wire [16:0] double = {point[PW-1], point, 1'b0};
        wire [16:0] single_flip = {{2{flip[PW-1]}}, flip};
        wire [16:0] double_flip = {flip[PW-1], flip, 1'b1};
        wire [16:0] ext = (i < 4) ? {8'd0, rs_s12_point_code_p0, 1'b0}
                                  : {rs_s12_point_code_p1[7], rs_s12_point_code_p1, 8'd0};
        wire hi  = ext[2 * i + 2];
        wire mid = ext[2 * i + 1];
        wire lo  = ext[2 * i];
        (* keep = "true" *) wire minus;
        (* keep = "true" *) wire twice;
        (* keep = "true" *) wire once;
        assign minus = hi & ~(mid & lo);
        assign twice = (hi & ~mid & ~lo) | (~hi & mid & lo);
        assign once  = mid ^ lo;
        wire [16:0] pick = ({17{once & ~minus}} & single) | ({17{twice & ~minus}} & double)
                         | ({17{once & minus}} & single_flip) | ({17{twice & minus}} & double_flip);
        wire [QW-1:0] wide = {{(QW - 17){pick[16]}}, pick};
        assign ops[QW * i +: QW] = wide << (2 * i);
        assign fix[2 * i]     = minus;
        assign fix[2 * i + 1] = 1'b0;
      end
      assign fix[QW-1:16] = {(QW - 16){1'b0}};
      assign ops[QW * 8 +: QW] = fix;

      (* keep = "true" *) wire [QW*QOPS*5-1:0] tree;
      assign tree[QW*QOPS-1:0] = ops;
      for (l = 0; l < 4; l = l + 1) begin : level
        localparam HAVE  = tree_width(QOPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(QOPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [QW-1:0] x = tree[QW * (QOPS * l + 3 * o)     +: QW];
          wire [QW-1:0] y = tree[QW * (QOPS * l + 3 * o + 1) +: QW];
          wire [QW-1:0] z = tree[QW * (QOPS * l + 3 * o + 2) +: QW];
          wire [QW-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[QW * (QOPS * (l + 1) + 2 * o)     +: QW] = x ^ y ^ z;
          assign tree[QW * (QOPS * (l + 1) + 2 * o + 1) +: QW] = {carry[QW-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[QW * (QOPS * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: QW] =
                 tree[QW * (QOPS * l + o) +: QW];
        end
        for (o = NEXT; o < QOPS; o = o + 1) begin : idle
          assign tree[QW * (QOPS * (l + 1) + o) +: QW] = {QW{1'b0}};
        end
      end

      always @(posedge clk) begin
        rs_s13_square_sum   <= tree[QW * QOPS * 4 +: QW];
        rs_s13_square_carry <= tree[QW * (QOPS * 4 + 1) +: QW];
      end
    end
  endgenerate

  generate
    begin : sum_yy_add
      wire [39:0] x = rs_s14_sum_yy;
      wire [39:0] y = rs_s13_square_sum;
      wire [39:0] z = rs_s13_square_carry;
      (* keep = "true" *) wire [39:0] half_sum;
      (* keep = "true" *) wire [39:0] half_carry;
      wire [39:0] major = (x & y) | (x & z) | (y & z);
      assign half_sum   = x ^ y ^ z;
      assign half_carry = {major[38:0], 1'b0};
      (* keep = "true" *) wire [40*7-1:0] gen;
      (* keep = "true" *) wire [40*7-1:0] pro;
      assign gen[39:0] = half_sum & half_carry;
      assign pro[39:0] = half_sum ^ half_carry;
      for (l = 0; l < 6; l = l + 1) begin : prefix
        for (b = 0; b < 40; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[40 * (l + 1) + b] = gen[40 * l + b] | (pro[40 * l + b] & gen[40 * l + b - (1 << l)]);
            assign pro[40 * (l + 1) + b] = pro[40 * l + b] & pro[40 * l + b - (1 << l)];
          end else begin : hold
            assign gen[40 * (l + 1) + b] = gen[40 * l + b];
            assign pro[40 * (l + 1) + b] = pro[40 * l + b];
          end
        end
      end
      wire [39:0] total = pro[39:0] ^ {gen[40 * 6 +: 39], 1'b0};
      always @(posedge clk) begin
        if (pass_start)
          rs_s14_sum_yy <= 40'd0;
        else if (rs_s13_valid)
          rs_s14_sum_yy <= total;
      end
    end
  endgenerate

  assign pt_last       = rs_s12_last;
  assign lane_pt_valid = rs_s12_lane_valid;
  assign lane_pt_value = rs_s12_lane_point;
  assign lane_pt_first = rs_s12_lane_first;
  assign lane_pt_last  = rs_s12_lane_last;
  assign sum_n    = rs_s13_count;
  assign sum_y    = rs_s13_sum_y;
  assign sum_yy   = rs_s14_sum_yy;

endmodule
