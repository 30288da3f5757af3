// ======================================================================
// tac_baseline.v : basis recursion and baseline subtraction
// ======================================================================

module tac_baseline (
  input         clk,
  input         rst,
  input         scan_mode,
  input         pass_start,
  input         pass_last,
  input         fit_enable,
  input  [9:0]  onset_point,
  input  [15:0] est_offset,
  input  [15:0] est_amplitude,
  input  [17:0] est_decay,
  input         rw_valid,
  input  [63:0] rw_data,
  input  [9:0]  rw_index,
  input         rw_first,
  input         rw_last,
  input         rw_pad,
  output [39:0] bl_s4_corr,
  output [19:0] bl_s4_ahead,
  output [31:0] bl_s4_raw,
  output [5:0]  bl_s4_tag,
  output [9:0]  bl_s4_index
);

  genvar i, b, l, o;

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
  // Estimate shadows
  // ====================================================================

  // Decay and amplitude are kept as Booth digits, four one-hot selects
  // of {-2e, -e, +2e, +e} per digit.
  reg  [15:0] bl_offset;
  reg  [39:0] bl_decay_digit;
  reg  [31:0] bl_scale_digit;
  wire [39:0] bl_decay_next;
  wire [31:0] bl_scale_next;
  wire [19:0] bl_decay_ext = {2'b00, est_decay};

  generate
    for (i = 0; i < 10; i = i + 1) begin : decay_recode
      wire hi  = bl_decay_ext[2 * i + 1];
      wire mid = bl_decay_ext[2 * i];
      wire lo  = (i == 0) ? 1'b0 : bl_decay_ext[2 * i - 1];
      wire minus = hi & ~(mid & lo);
      wire twice = (hi & ~mid & ~lo) | (~hi & mid & lo);
      wire once  = mid ^ lo;
      assign bl_decay_next[4 * i +: 4] = {twice & minus, once & minus, twice & ~minus, once & ~minus};
    end
    for (i = 0; i < 8; i = i + 1) begin : scale_recode
      wire hi  = est_amplitude[2 * i + 1];
      wire mid = est_amplitude[2 * i];
      wire lo  = (i == 0) ? 1'b0 : est_amplitude[2 * i - 1];
      wire minus = hi & ~(mid & lo);
      wire twice = (hi & ~mid & ~lo) | (~hi & mid & lo);
      wire once  = mid ^ lo;
      assign bl_scale_next[4 * i +: 4] = {twice & minus, once & minus, twice & ~minus, once & ~minus};
    end
  endgenerate

  always @(posedge clk) begin
    if (pass_start) begin
      bl_offset      <= est_offset;
      bl_decay_digit <= bl_decay_next;
      bl_scale_digit <= bl_scale_next;
    end
  end

  // ====================================================================
  // Word phase and onset
  // ====================================================================

  // Cycle 0 of word w is cycle 2 w of the pass. The basis register
  // holds e[w] in cycles 2 w - 1 and 2 w and steps at the end of every
  // even cycle.
  reg         bl_odd;
  reg  [10:0] bl_loop_count;
  reg         bl_loop_onset;

  always @(posedge clk) begin
    if (unit_rst)
      bl_odd <= 1'b0;
    else if (pass_start)
      bl_odd <= 1'b1;
    else
      bl_odd <= ~bl_odd;
  end

  always @(posedge clk) begin
    if (pass_start)
      bl_loop_count <= 11'd1;
    else if (!bl_odd)
      bl_loop_count <= bl_loop_count + 11'd1;
  end

  always @(posedge clk) begin
    bl_loop_onset <= (bl_loop_count + 11'd1) == {1'b0, onset_point};
  end

  // ====================================================================
  // Basis recursion: e[w+1] = rne(e[w] d, 18)
  // ====================================================================

  // Four copies of the basis, each with its inverse, feed five rows of
  // the decay product or four of the amplitude product apiece.
  (* keep = "true" *) reg [17:0] bl_loop_basis_p0;
  (* keep = "true" *) reg [17:0] bl_loop_basis_p1;
  (* keep = "true" *) reg [17:0] bl_loop_basis_p2;
  (* keep = "true" *) reg [17:0] bl_loop_basis_p3;
  (* keep = "true" *) reg [17:0] bl_loop_flip_p0;
  (* keep = "true" *) reg [17:0] bl_loop_flip_p1;
  (* keep = "true" *) reg [17:0] bl_loop_flip_p2;
  (* keep = "true" *) reg [17:0] bl_loop_flip_p3;
  reg  [35:0] bl_loop_sum;
  reg  [35:0] bl_loop_carry;
  wire [35:0] bl_decay_sum;
  wire [35:0] bl_decay_carry;
  wire [17:0] bl_basis_step;

  localparam DOPS = 11;
  localparam DW   = 36;
  localparam DLV  = 5;

  generate
    begin : decay_mul
      wire [DW*DOPS-1:0] ops;
      wire [DW-1:0] fix;
      for (i = 0; i < 10; i = i + 1) begin : row
        wire [17:0] basis = (i < 5) ? bl_loop_basis_p0 : bl_loop_basis_p1;
        wire [17:0] flip  = (i < 5) ? bl_loop_flip_p0 : bl_loop_flip_p1;
        wire [19:0] single = {2'b00, basis};
        wire [19:0] double = {1'b0, basis, 1'b0};
        wire [19:0] single_flip = {2'b11, flip};
        wire [19:0] double_flip = {1'b1, flip, 1'b1};
        wire [3:0]  sel  = bl_decay_digit[4 * i +: 4];
        wire [19:0] pick = ({20{sel[0]}} & single) | ({20{sel[1]}} & double)
                         | ({20{sel[2]}} & single_flip) | ({20{sel[3]}} & double_flip);
        wire [DW-1:0] wide = {{(DW - 20){pick[19]}}, pick};
        assign ops[DW * i +: DW] = wide << (2 * i);
        assign fix[2 * i]     = sel[2] | sel[3];
        assign fix[2 * i + 1] = (i == 8);
      end
      // rounding half at bit 17 shares the vector with the +1 of each
      // inverted row
      assign fix[DW-1:20] = {(DW - 20){1'b0}};
      assign ops[DW * 10 +: DW] = fix;

      (* keep = "true" *) wire [DW*DOPS*(DLV+1)-1:0] tree;
      assign tree[DW*DOPS-1:0] = ops;
      for (l = 0; l < DLV; l = l + 1) begin : level
        localparam HAVE  = tree_width(DOPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(DOPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [DW-1:0] x = tree[DW * (DOPS * l + 3 * o)     +: DW];
          wire [DW-1:0] y = tree[DW * (DOPS * l + 3 * o + 1) +: DW];
          wire [DW-1:0] z = tree[DW * (DOPS * l + 3 * o + 2) +: DW];
          wire [DW-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[DW * (DOPS * (l + 1) + 2 * o)     +: DW] = x ^ y ^ z;
          assign tree[DW * (DOPS * (l + 1) + 2 * o + 1) +: DW] = {carry[DW-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[DW * (DOPS * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: DW] =
                 tree[DW * (DOPS * l + o) +: DW];
        end
        for (o = NEXT; o < DOPS; o = o + 1) begin : idle
          assign tree[DW * (DOPS * (l + 1) + o) +: DW] = {DW{1'b0}};
        end
      end
      assign bl_decay_sum   = tree[DW * DOPS * DLV +: DW];
      assign bl_decay_carry = tree[DW * (DOPS * DLV + 1) +: DW];
    end
  endgenerate

  always @(posedge clk) begin
    bl_loop_sum   <= bl_decay_sum;
    bl_loop_carry <= bl_decay_carry;
  end

  // final add; a zero remainder after the half marks a tie
  generate
    begin : decay_add
      (* keep = "true" *) wire [DW*7-1:0] gen;
      (* keep = "true" *) wire [DW*7-1:0] pro;
      assign gen[DW-1:0] = bl_loop_sum & bl_loop_carry;
      assign pro[DW-1:0] = bl_loop_sum ^ bl_loop_carry;
      for (l = 0; l < 6; l = l + 1) begin : prefix
        for (b = 0; b < DW; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[DW * (l + 1) + b] = gen[DW * l + b] | (pro[DW * l + b] & gen[DW * l + b - (1 << l)]);
            assign pro[DW * (l + 1) + b] = pro[DW * l + b] & pro[DW * l + b - (1 << l)];
          end else begin : hold
            assign gen[DW * (l + 1) + b] = gen[DW * l + b];
            assign pro[DW * (l + 1) + b] = pro[DW * l + b];
          end
        end
      end
      wire [DW-1:0] total = pro[DW-1:0] ^ {gen[DW * 6 +: DW - 1], 1'b0};
      wire          tie   = ~|total[17:0];
      assign bl_basis_step = {total[35:19], total[18] & ~tie};
    end
  endgenerate

  // First step at pass start, straight from the estimate input: e[1]
  // is rne(d, 1) when the onset is point 0. The rounding increment is
  // a prefix tree with kept levels; synthesis builds a ripple of OR
  // gates from the plain add.
  wire [17:0] bl_first_round;

  generate
    begin : first_round
      wire [17:0] start = {est_decay[17:1], est_decay[0] & est_decay[1]};
      (* keep = "true" *) wire [18*5-1:0] pro;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        wire [17:0] last;
        if (l == 0) begin : head
          assign last = start;
        end else begin : tail
          assign last = pro[18 * (l - 1) +: 18];
        end
        for (b = 0; b < 18; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign pro[18 * l + b] = last[b] & last[b - (1 << l)];
          end else begin : hold
            assign pro[18 * l + b] = last[b];
          end
        end
      end
      assign bl_first_round = {1'b0, est_decay[17:1]} ^ pro[18 * 4 +: 18];
    end
  endgenerate

  wire [17:0] bl_basis_first = (onset_point == 10'd0) ? bl_first_round
                             : (onset_point == 10'd1) ? 18'h20000
                             : 18'd0;
  wire [17:0] bl_basis_next  = pass_start    ? bl_basis_first
                             : bl_loop_onset ? 18'h20000
                             : bl_basis_step;

  (* keep = "true" *)
  always @(posedge clk) begin
    if (pass_start || !bl_odd) begin
      bl_loop_basis_p0 <= bl_basis_next;
      bl_loop_flip_p0  <= ~bl_basis_next;
    end
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (pass_start || !bl_odd) begin
      bl_loop_basis_p1 <= bl_basis_next;
      bl_loop_flip_p1  <= ~bl_basis_next;
    end
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (pass_start || !bl_odd) begin
      bl_loop_basis_p2 <= bl_basis_next;
      bl_loop_flip_p2  <= ~bl_basis_next;
    end
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (pass_start || !bl_odd) begin
      bl_loop_basis_p3 <= bl_basis_next;
      bl_loop_flip_p3  <= ~bl_basis_next;
    end
  end

  // ====================================================================
  // Stage 0: amp e[w] as three rows
  // ====================================================================

  localparam SOPS = 9;
  localparam SW   = 34;
  localparam SLV  = 3;

  reg  [SW-1:0] bl_s0_scale_sum;
  reg  [SW-1:0] bl_s0_scale_carry;
  reg  [SW-1:0] bl_s0_scale_third;

  generate
    begin : scale_mul
      wire [SW*SOPS-1:0] ops;
      wire [SW-1:0] fix;
      for (i = 0; i < 8; i = i + 1) begin : row
        wire [17:0] basis = (i < 4) ? bl_loop_basis_p2 : bl_loop_basis_p3;
        wire [17:0] flip  = (i < 4) ? bl_loop_flip_p2 : bl_loop_flip_p3;
        wire [19:0] single = {2'b00, basis};
        wire [19:0] double = {1'b0, basis, 1'b0};
        wire [19:0] single_flip = {2'b11, flip};
        wire [19:0] double_flip = {1'b1, flip, 1'b1};
        wire [3:0]  sel  = bl_scale_digit[4 * i +: 4];
        wire [19:0] pick = ({20{sel[0]}} & single) | ({20{sel[1]}} & double)
                         | ({20{sel[2]}} & single_flip) | ({20{sel[3]}} & double_flip);
        wire [SW-1:0] wide = {{(SW - 20){pick[19]}}, pick};
        assign ops[SW * i +: SW] = wide << (2 * i);
        assign fix[2 * i]     = sel[2] | sel[3];
        assign fix[2 * i + 1] = 1'b0;
      end
      // rounding half at bit 16
      assign fix[SW-1:16] = {{(SW - 17){1'b0}}, 1'b1};
      assign ops[SW * 8 +: SW] = fix;

      (* keep = "true" *) wire [SW*SOPS*(SLV+1)-1:0] tree;
      assign tree[SW*SOPS-1:0] = ops;
      for (l = 0; l < SLV; l = l + 1) begin : level
        localparam HAVE  = tree_width(SOPS, l);
        localparam GROUP = HAVE / 3;
        localparam NEXT  = tree_width(SOPS, l + 1);
        for (o = 0; o < GROUP; o = o + 1) begin : group
          wire [SW-1:0] x = tree[SW * (SOPS * l + 3 * o)     +: SW];
          wire [SW-1:0] y = tree[SW * (SOPS * l + 3 * o + 1) +: SW];
          wire [SW-1:0] z = tree[SW * (SOPS * l + 3 * o + 2) +: SW];
          wire [SW-1:0] carry = (x & y) | (x & z) | (y & z);
          assign tree[SW * (SOPS * (l + 1) + 2 * o)     +: SW] = x ^ y ^ z;
          assign tree[SW * (SOPS * (l + 1) + 2 * o + 1) +: SW] = {carry[SW-2:0], 1'b0};
        end
        for (o = 3 * GROUP; o < HAVE; o = o + 1) begin : pass
          assign tree[SW * (SOPS * (l + 1) + 2 * GROUP + o - 3 * GROUP) +: SW] =
                 tree[SW * (SOPS * l + o) +: SW];
        end
        for (o = NEXT; o < SOPS; o = o + 1) begin : idle
          assign tree[SW * (SOPS * (l + 1) + o) +: SW] = {SW{1'b0}};
        end
      end

      always @(posedge clk) begin
        bl_s0_scale_sum   <= tree[SW * SOPS * SLV +: SW];
        bl_s0_scale_carry <= tree[SW * (SOPS * SLV + 1) +: SW];
        bl_s0_scale_third <= tree[SW * (SOPS * SLV + 2) +: SW];
      end
    end
  endgenerate

  // ====================================================================
  // Stage 1: rne(amp e[w], 17)
  // ====================================================================

  reg  [16:0] bl_s1_scale;
  wire [16:0] bl_scale_round;

  generate
    begin : scale_add
      wire [SW-1:0] x = bl_s0_scale_sum;
      wire [SW-1:0] y = bl_s0_scale_carry;
      wire [SW-1:0] z = bl_s0_scale_third;
      (* keep = "true" *) wire [SW-1:0] half_sum;
      (* keep = "true" *) wire [SW-1:0] half_carry;
      wire [SW-1:0] major = (x & y) | (x & z) | (y & z);
      assign half_sum   = x ^ y ^ z;
      assign half_carry = {major[SW-2:0], 1'b0};
      (* keep = "true" *) wire [SW*7-1:0] gen;
      (* keep = "true" *) wire [SW*7-1:0] pro;
      assign gen[SW-1:0] = half_sum & half_carry;
      assign pro[SW-1:0] = half_sum ^ half_carry;
      for (l = 0; l < 6; l = l + 1) begin : prefix
        for (b = 0; b < SW; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[SW * (l + 1) + b] = gen[SW * l + b] | (pro[SW * l + b] & gen[SW * l + b - (1 << l)]);
            assign pro[SW * (l + 1) + b] = pro[SW * l + b] & pro[SW * l + b - (1 << l)];
          end else begin : hold
            assign gen[SW * (l + 1) + b] = gen[SW * l + b];
            assign pro[SW * (l + 1) + b] = pro[SW * l + b];
          end
        end
      end
      wire [SW-1:0] total = pro[SW-1:0] ^ {gen[SW * 6 +: SW - 1], 1'b0};
      wire          tie   = ~|total[16:0];
      assign bl_scale_round = {total[33:18], total[17] & ~tie};
    end
  endgenerate

  always @(posedge clk) begin
    if (!bl_odd)
      bl_s1_scale <= bl_scale_round;
  end

  // Word 0 sees e[0], which is 1.0 only when the onset is point 0. Its
  // scale is held in bl_s1_start and picked in stage 2, because
  // pass_start arrives late through its buffer tree. Three kept copies
  // of the flag drive the select, six bits each.
  reg  [16:0] bl_s1_start;
  reg         bl_s1_first;
  (* keep = "true" *) reg [2:0] bl_s1_first_p;
  wire        bl_first_next = pass_start | (bl_odd & bl_s1_first);

  always @(posedge clk) begin
    if (!bl_s1_first)
      bl_s1_start <= (onset_point == 10'd0) ? {est_amplitude[15], est_amplitude} : 17'd0;
  end

  always @(posedge clk) begin
    if (unit_rst)
      bl_s1_first <= 1'b0;
    else
      bl_s1_first <= bl_first_next;
  end

  generate
    for (i = 0; i < 3; i = i + 1) begin : first_copy
      (* keep = "true" *)
      always @(posedge clk) begin
        if (unit_rst)
          bl_s1_first_p[i] <= 1'b0;
        else
          bl_s1_first_p[i] <= bl_first_next;
      end
    end
  endgenerate

  // ====================================================================
  // Stage 2: negated integer baseline, rne(-(ofs + scale), 4)
  // ====================================================================

  // Only the low byte of b is added in stage 4. The high part u = b[13:8]
  // + k, with k = carry - sign of the sample in {-1, 0, +1}, is the same
  // for every sample of the word, so its clamp flags and bits 9:8 are
  // formed here for all three k. Index 0, 1 and 2 hold k = -1, 0 and +1.
  reg  [7:0]  bl_s2_base;
  reg  [2:0]  bl_s2_high;
  reg  [2:0]  bl_s2_low;
  reg  [5:0]  bl_s2_top;

  generate
    begin : base_add
      wire [17:0] x = ~{{2{bl_offset[15]}}, bl_offset};
      wire [16:0] first = {{5{bl_s1_first_p[2]}}, {6{bl_s1_first_p[1]}}, {6{bl_s1_first_p[0]}}};
      wire [16:0] scale = (first & bl_s1_start) | (~first & bl_s1_scale);
      wire [17:0] y = ~{scale[16], scale};
      wire [17:0] z = 18'd10;
      (* keep = "true" *) wire [17:0] half_sum;
      (* keep = "true" *) wire [17:0] half_carry;
      wire [17:0] major = (x & y) | (x & z) | (y & z);
      assign half_sum   = x ^ y ^ z;
      assign half_carry = {major[16:0], 1'b0};
      (* keep = "true" *) wire [18*6-1:0] gen;
      (* keep = "true" *) wire [18*6-1:0] pro;
      assign gen[17:0] = half_sum & half_carry;
      assign pro[17:0] = half_sum ^ half_carry;
      for (l = 0; l < 5; l = l + 1) begin : prefix
        for (b = 0; b < 18; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[18 * (l + 1) + b] = gen[18 * l + b] | (pro[18 * l + b] & gen[18 * l + b - (1 << l)]);
            assign pro[18 * (l + 1) + b] = pro[18 * l + b] & pro[18 * l + b - (1 << l)];
          end else begin : hold
            assign gen[18 * (l + 1) + b] = gen[18 * l + b];
            assign pro[18 * (l + 1) + b] = pro[18 * l + b];
          end
        end
      end
      wire [17:0] total = pro[17:0] ^ {gen[18 * 5 +: 17], 1'b0};
      wire        tie   = ~|total[3:0];
      always @(posedge clk) begin
        bl_s2_base <= {total[11:5], total[4] & ~tie};
      end

      // u = h + k with h = b[13:8] clamps high for h >= 2 - k and low for
      // h <= -3 - k; the compares are written out on h to keep the
      // increment off the path
      wire [5:0] h = total[17:12];
      wire [2:0] high;
      wire [2:0] low;
      wire [5:0] bits;
      assign high[0] = ~h[5] & (|h[4:2] | (h[1] & h[0]));
      assign high[1] = ~h[5] & (|h[4:1]);
      assign high[2] = ~h[5] & (|h[4:0]);
      assign low[0]  = h[5] & ~(&h[4:0]);
      assign low[1]  = h[5] & ~(&h[4:1]);
      assign low[2]  = h[5] & ~(&h[4:2] & (h[1] | h[0]));
      assign bits[1:0] = {h[1] ^ ~h[0], ~h[0]};
      assign bits[3:2] = h[1:0];
      assign bits[5:4] = {h[1] ^ h[0], ~h[0]};
      for (i = 0; i < 3; i = i + 1) begin : step
        always @(posedge clk) begin
          bl_s2_high[i]         <= high[i];
          bl_s2_low[i]          <= low[i];
          bl_s2_top[2 * i +: 2] <= high[i] ? 2'b01 : low[i] ? 2'b10 : bits[2 * i +: 2];
        end
      end
    end
  endgenerate

  // ====================================================================
  // Stages 3 and 4: quad select and c = sat10(x - b)
  // ====================================================================

  reg  [31:0] bl_s3_raw;
  reg         bl_s3_later;
  (* keep = "true" *) reg bl_s3_pick_0;
  (* keep = "true" *) reg bl_s3_pick_1;
  (* keep = "true" *) reg bl_s3_pick_2;
  (* keep = "true" *) reg bl_s3_pick_3;
  wire [3:0] bl_s3_pick = {bl_s3_pick_3, bl_s3_pick_2, bl_s3_pick_1, bl_s3_pick_0};
  (* keep = "true" *) reg bl_s3_pick_raw;
  reg         bl_s3_live;
  reg  [3:0]  bl_s3_flags;
  reg  [9:0]  bl_s3_index;

  always @(posedge clk) begin
    if (rw_valid) begin
      bl_s3_raw   <= rw_data[63:32];
      bl_s3_index <= rw_index;
    end
  end

  // flags are {write, fit, last, first}
  // one select copy per sample lane
  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      bl_s3_pick_0 <= 1'b0;
    else
      bl_s3_pick_0 <= rw_valid;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      bl_s3_pick_1 <= 1'b0;
    else
      bl_s3_pick_1 <= rw_valid;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      bl_s3_pick_2 <= 1'b0;
    else
      bl_s3_pick_2 <= rw_valid;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      bl_s3_pick_3 <= 1'b0;
    else
      bl_s3_pick_3 <= rw_valid;
  end

  // The raw output reads its own select, so that the four lane copies
  // drive only the adders.
  (* keep = "true" *)
  always @(posedge clk) begin
    if (unit_rst)
      bl_s3_pick_raw <= 1'b0;
    else
      bl_s3_pick_raw <= rw_valid;
  end

  always @(posedge clk) begin
    if (unit_rst) begin
      bl_s3_later <= 1'b0;
      bl_s3_live  <= 1'b0;
      bl_s3_flags <= 4'd0;
    end else begin
      bl_s3_later <= rw_valid;
      if (rw_valid) begin
        bl_s3_live  <= ~rw_pad;
        bl_s3_flags <= {pass_last, fit_enable, rw_last, rw_first};
      end
    end
  end

  wire        bl_pick_later = bl_s3_later;
  wire [31:0] bl_quad_raw;
  wire        bl_quad_live  = bl_pick_later ? bl_s3_live : (rw_valid & ~rw_pad);
  wire [3:0]  bl_quad_flags = bl_pick_later ? bl_s3_flags : {pass_last, fit_enable, rw_last, rw_first};
  wire [9:0]  bl_quad_index = bl_pick_later ? bl_s3_index : rw_index;
  wire [39:0] bl_quad_corr;

  // low byte add, then the flags of the high part picked by k
  generate
    for (i = 0; i < 4; i = i + 1) begin : sample
      assign bl_quad_raw[8 * i +: 8] = bl_s3_pick_raw ? bl_s3_raw[8 * i +: 8] : rw_data[8 * i +: 8];
      wire [7:0] x = bl_s3_pick[i] ? bl_s3_raw[8 * i +: 8] : rw_data[8 * i +: 8];
      wire [7:0] y = bl_s2_base;
      (* keep = "true" *) wire [8*4-1:0] gen;
      (* keep = "true" *) wire [8*4-1:0] pro;
      assign gen[7:0] = x & y;
      assign pro[7:0] = x ^ y;
      for (l = 0; l < 3; l = l + 1) begin : prefix
        for (b = 0; b < 8; b = b + 1) begin : col
          if (b >= (1 << l)) begin : merge
            assign gen[8 * (l + 1) + b] = gen[8 * l + b] | (pro[8 * l + b] & gen[8 * l + b - (1 << l)]);
            assign pro[8 * (l + 1) + b] = pro[8 * l + b] & pro[8 * l + b - (1 << l)];
          end else begin : hold
            assign gen[8 * (l + 1) + b] = gen[8 * l + b];
            assign pro[8 * (l + 1) + b] = pro[8 * l + b];
          end
        end
      end
      wire [7:0] total = pro[7:0] ^ {gen[8 * 3 +: 7], 1'b0};
      wire       carry = gen[8 * 3 + 7];
      wire       up    = carry & ~x[7];
      wire       down  = ~carry & x[7];
      wire       high  = up ? bl_s2_high[2] : down ? bl_s2_high[0] : bl_s2_high[1];
      wire       low   = up ? bl_s2_low[2] : down ? bl_s2_low[0] : bl_s2_low[1];
      wire [1:0] top   = up ? bl_s2_top[5:4] : down ? bl_s2_top[1:0] : bl_s2_top[3:2];
      wire [9:0] clamp = {top, (total | {8{high}}) & ~{8{low}}};
      assign bl_quad_corr[10 * i +: 10] = bl_quad_live ? clamp : 10'd0;
    end
  endgenerate

  // The look-ahead copy of the first two samples feeds the equalizer's
  // later phases and keeps the quad register under 24 loads. The quad
  // register is kept as well, since synthesis otherwise folds its first
  // two samples into the copy and the copy drives both load sets.
  (* keep = "true" *) reg [39:0] bl_s4_corr_q;
  (* keep = "true" *) reg [19:0] bl_s4_ahead_q;
  reg  [31:0] bl_s4_raw_q;
  reg  [5:0]  bl_s4_tag_q;
  reg  [9:0]  bl_s4_index_q;

  (* keep = "true" *)
  always @(posedge clk) begin
    bl_s4_corr_q <= bl_quad_corr;
  end

  always @(posedge clk) begin
    bl_s4_raw_q   <= bl_quad_live ? bl_quad_raw : 32'd0;
    bl_s4_index_q <= bl_quad_index;
  end

  (* keep = "true" *)
  always @(posedge clk) begin
    bl_s4_ahead_q <= bl_quad_corr[19:0];
  end

  // tag is {write, fit, last, first, later, live}
  always @(posedge clk) begin
    if (unit_rst)
      bl_s4_tag_q <= 6'd0;
    else
      bl_s4_tag_q <= {bl_quad_flags, bl_pick_later, bl_quad_live};
  end

  assign bl_s4_corr  = bl_s4_corr_q;
  assign bl_s4_ahead = bl_s4_ahead_q;
  assign bl_s4_raw   = bl_s4_raw_q;
  assign bl_s4_tag   = bl_s4_tag_q;
  assign bl_s4_index = bl_s4_index_q;

endmodule
