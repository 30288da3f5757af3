// ======================================================================
// tac_solver.v : lane ranking and division for the estimate
// ======================================================================

module tac_solver #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                cfg_load,
    input  wire [31:0]         cfg_det_floor,
    input  wire                solve_start,
    input  wire [LANES*40-1:0] lane_se,
    input  wire [LANES*40-1:0] lane_see,
    input  wire [LANES*40-1:0] lane_sey,
    input  wire [LANES*18-1:0] lane_decay,
    input  wire [10:0]         sum_n,
    input  wire [23:0]         sum_y,
    output wire                solve_done,
    output wire                solve_fit,
    output wire [2:0]          solve_lane,
    output wire [15:0]         est_offset,
    output wire [15:0]         est_amplitude,
    output wire [17:0]         est_decay
);

  // ====================================================================
  // Helpers
  // ====================================================================

  // rows left after a number of 3:2 levels
  function integer tree_rows;
    input integer rows;
    input integer levels;
    integer k;
    begin
      tree_rows = rows;
      for (k = 0; k < levels; k = k + 1)
        tree_rows = (tree_rows / 3) * 2 + tree_rows % 3;
    end
  endfunction

  // first row of a level in a flat tree bus
  function integer tree_base;
    input integer rows;
    input integer levels;
    integer k;
    begin
      tree_base = 0;
      for (k = 0; k < levels; k = k + 1)
        tree_base = tree_base + tree_rows(rows, k);
    end
  endfunction

  // ceiling of log2
  function integer log2_ceil;
    input integer value;
    begin
      log2_ceil = 0;
      while ((1 << log2_ceil) < value)
        log2_ceil = log2_ceil + 1;
    end
  endfunction

  // adder widths: accumulator sum, qualification, two dividers
  function integer add_width;
    input integer index;
    begin
      if (index == 0)
        add_width = 136;
      else
        add_width = 46;
    end
  endfunction

  function integer add_base;
    input integer index;
    integer k;
    begin
      add_base = 0;
      for (k = 0; k < index; k = k + 1)
        add_base = add_base + add_width(k);
    end
  endfunction

  // Booth digit controls {neg, two, one} of bits x[2j+1], x[2j], x[2j-1]
  function [2:0] booth_digit;
    input [2:0] bits;
    begin
      booth_digit[0] = bits[1] ^ bits[0];
      booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
    end
  endfunction

  genvar i, j, k, lv, g;

  // ====================================================================
  // Schedule
  // ====================================================================

  // Every lane takes one period of nine slots. Period p prepares the
  // products of lane p and the comparison of lane p - 1, and decides
  // lane p - 2 in its slot 0. The tail solves the winner's estimate.
  localparam [3:0] LANE_COUNT  = LANES;
  localparam [3:0] LAST_PERIOD = LANE_COUNT + 4'd1;
  localparam [4:0] TAIL_END    = 5'd25;

  reg       sol_busy;
  reg [8:0] sol_slot;
  reg [3:0] sol_period;
  reg       sol_tail;
  reg [4:0] sol_tail_count;

  wire       busy_last   = sol_busy & sol_slot[0] & (sol_period == LAST_PERIOD);
  wire [8:0] slot_next   = solve_start ? 9'd1
                         : ((sol_busy & ~busy_last) ? {sol_slot[7:0], sol_slot[8]} : 9'd0);
  wire [3:0] period_next = solve_start ? 4'd0
                         : (sol_slot[8] ? sol_period + 4'd1 : sol_period);
  wire       lane_next   = period_next < LANE_COUNT;
  wire       cmp_next    = (period_next != 4'd0) & (period_next <= LANE_COUNT);
  wire       dec_next    = period_next >= 4'd2;

  always @(posedge clk) begin
    if (rst) begin
      sol_busy       <= 1'b0;
      sol_slot       <= 9'd0;
      sol_period     <= 4'd0;
      sol_tail       <= 1'b0;
      sol_tail_count <= 5'd0;
    end else begin
      sol_busy   <= solve_start | (sol_busy & ~busy_last);
      sol_slot   <= slot_next;
      sol_period <= period_next;

      if (busy_last)
        sol_tail <= 1'b1;
      else if (sol_tail_count == TAIL_END)
        sol_tail <= 1'b0;

      if (sol_tail)
        sol_tail_count <= sol_tail_count + 5'd1;
      else
        sol_tail_count <= 5'd0;
    end
  end

  // ====================================================================
  // Strobes
  // ====================================================================

  // Every strobe is decoded from the next slot and registered, so it is
  // a flop output in the cycle it acts.
  wire tail_prep_one  = sol_tail & (sol_tail_count == 5'd1);
  wire tail_prep_two  = sol_tail & (sol_tail_count == 5'd2);
  wire tail_div_load  = sol_tail & (sol_tail_count == 5'd6);
  wire tail_div_step  = sol_tail & (sol_tail_count >= 5'd7) & (sol_tail_count <= 5'd23);
  wire tail_div_round = sol_tail & (sol_tail_count == 5'd24);
  wire tail_finish    = sol_tail & (sol_tail_count == TAIL_END);

  // operand A: N, S_e, Q_cur hi, Q_best hi, Q_cur lo, Q_best lo, SXY, S_y
  wire [7:0] sel_a_next;

  assign sel_a_next[0] = (slot_next[0] | slot_next[7]) & lane_next;
  assign sel_a_next[1] = ((slot_next[1] | slot_next[8]) & lane_next) | tail_prep_two;
  assign sel_a_next[2] = slot_next[2] & cmp_next;
  assign sel_a_next[3] = slot_next[3] & cmp_next;
  assign sel_a_next[4] = slot_next[4] & cmp_next;
  assign sel_a_next[5] = slot_next[5] & cmp_next;
  assign sel_a_next[6] = slot_next[6] & lane_next;
  assign sel_a_next[7] = tail_prep_one;

  // operand B: S_ey, S_y, DET_best, DET from the sum, DET_cur, SXY, S_ee, S_e
  wire [7:0] sel_b_next;

  assign sel_b_next[0] = (slot_next[0] & lane_next) | tail_prep_two;
  assign sel_b_next[1] = slot_next[1] & lane_next;
  assign sel_b_next[2] = (slot_next[2] | slot_next[4]) & cmp_next;
  assign sel_b_next[3] = slot_next[3] & cmp_next;
  assign sel_b_next[4] = slot_next[5] & cmp_next;
  assign sel_b_next[5] = slot_next[6] & lane_next;
  assign sel_b_next[6] = (slot_next[7] & lane_next) | tail_prep_one;
  assign sel_b_next[7] = slot_next[8] & lane_next;

  wire sub_next   = ((slot_next[1] | slot_next[8]) & lane_next)
                  | ((slot_next[3] | slot_next[5]) & cmp_next) | tail_prep_two;
  wire add_next   = slot_next[1] | slot_next[3] | slot_next[5] | slot_next[8] | tail_prep_two;
  wire shift_next = slot_next[4];

  // Each select drives 48 operand bits, so it is held in two copies.
  (* keep = "true" *) reg [15:0] sol_s0_sel_a;
  (* keep = "true" *) reg [15:0] sol_s0_sel_b;
  reg                            sol_s0_sub;
  reg                            sol_s0_add;
  reg                            sol_s0_shift;

  generate
    for (j = 0; j < 2; j = j + 1) begin : select_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst) begin
          sol_s0_sel_a[8*j +: 8] <= 8'd0;
          sol_s0_sel_b[8*j +: 8] <= 8'd0;
        end else begin
          sol_s0_sel_a[8*j +: 8] <= sel_a_next;
          sol_s0_sel_b[8*j +: 8] <= sel_b_next;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      sol_s0_sub   <= 1'b0;
      sol_s0_add   <= 1'b0;
      sol_s0_shift <= 1'b0;
    end else begin
      sol_s0_sub   <= sub_next;
      sol_s0_add   <= add_next;
      sol_s0_shift <= shift_next;
    end
  end

  // decision and tail pick, active while the sum holds the difference
  reg sol_s4_decide;
  reg sol_s4_tail_pick;

  always @(posedge clk) begin
    if (rst) begin
      sol_s4_decide    <= 1'b0;
      sol_s4_tail_pick <= 1'b0;
    end else begin
      sol_s4_decide    <= slot_next[0] & dec_next;
      sol_s4_tail_pick <= busy_last;
    end
  end

  // ====================================================================
  // Shadow floor
  // ====================================================================

  reg [31:0] sol_cfg_floor;

  always @(posedge clk) begin
    if (cfg_load)
      sol_cfg_floor <= cfg_det_floor;
  end

  // ====================================================================
  // Stage 0: lane pick
  // ====================================================================

  // The lane sums hold from four cycles after pt_last to the next
  // pass_start, so the picked lane is loaded every cycle. The select
  // rests on lane 0 between solves and drives 91 bits in four copies.
  reg  [4*LANES-1:0] sol_s0_lane;
  wire [LANES-1:0]   lane_first = {{(LANES-1){1'b0}}, 1'b1};
  wire [LANES-1:0]   lane_last  = lane_first << (LANES - 1);

  reg                sol_s5_take_tail;
  reg  [LANES-1:0]   sol_s5_best_hot;
  reg                sol_s6_finish;

  generate
    for (j = 0; j < 4; j = j + 1) begin : lane_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst | sol_s6_finish)
          sol_s0_lane[LANES*j +: LANES] <= lane_first;
        else if (sol_slot[7])
          sol_s0_lane[LANES*j +: LANES] <= sol_s0_lane[LANES*j +: LANES] << 1;
        else if (sol_s4_tail_pick)
          sol_s0_lane[LANES*j +: LANES] <= sol_s5_take_tail ? lane_last : sol_s5_best_hot;
      end
    end
  endgenerate

  wire [91*LANES-1:0] pick_chain;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane_pick
      wire [90:0] word = {lane_sey[40*j +: 36], lane_see[40*j +: 33], lane_se[40*j +: 22]};
      wire [90:0] hit;
      for (i = 0; i < 91; i = i + 1) begin : pick_bit
        assign hit[i] = word[i] & sol_s0_lane[LANES*(i/23) + j];
      end
      if (j == 0) begin : first
        assign pick_chain[0 +: 91] = hit;
      end else begin : next
        assign pick_chain[91*j +: 91] = pick_chain[91*(j-1) +: 91] | hit;
      end
    end
  endgenerate

  wire [90:0] pick_word = pick_chain[91*(LANES-1) +: 91];

  reg [21:0] sol_s0_se;
  reg [32:0] sol_s0_see;
  reg [35:0] sol_s0_sey;
  reg [10:0] sol_s0_n;
  reg [23:0] sol_s0_y;

  always @(posedge clk) begin
    sol_s0_se  <= pick_word[21:0];
    sol_s0_see <= pick_word[54:22];
    sol_s0_sey <= pick_word[90:55];
    sol_s0_n   <= sum_n;
    sol_s0_y   <= sum_y;
  end

  // ====================================================================
  // Stage 1: operands and Booth digits
  // ====================================================================

  reg  [91:0] sol_s5_q_cur;
  reg  [91:0] sol_s5_q_best;
  reg  [43:0] sol_s5_det_cur;
  reg  [43:0] sol_s5_det_best;
  reg  [46:0] sol_s5_sxy_new;
  reg  [135:0] sol_s4_sum;

  wire [8*48-1:0] src_a;
  wire [8*48-1:0] src_b;

  assign src_a[0*48 +: 48] = {37'd0, sol_s0_n};
  assign src_a[1*48 +: 48] = {26'd0, sol_s0_se};
  assign src_a[2*48 +: 48] = {2'd0, sol_s5_q_cur[91:46]};
  assign src_a[3*48 +: 48] = {2'd0, sol_s5_q_best[91:46]};
  assign src_a[4*48 +: 48] = {2'd0, sol_s5_q_cur[45:0]};
  assign src_a[5*48 +: 48] = {2'd0, sol_s5_q_best[45:0]};
  assign src_a[6*48 +: 48] = {sol_s5_sxy_new[46], sol_s5_sxy_new};
  assign src_a[7*48 +: 48] = {{24{sol_s0_y[23]}}, sol_s0_y};

  assign src_b[0*48 +: 48] = {{12{sol_s0_sey[35]}}, sol_s0_sey};
  assign src_b[1*48 +: 48] = {{24{sol_s0_y[23]}}, sol_s0_y};
  assign src_b[2*48 +: 48] = {{4{sol_s5_det_best[43]}}, sol_s5_det_best};
  assign src_b[3*48 +: 48] = {{4{sol_s4_sum[43]}}, sol_s4_sum[43:0]};
  assign src_b[4*48 +: 48] = {{4{sol_s5_det_cur[43]}}, sol_s5_det_cur};
  assign src_b[5*48 +: 48] = {sol_s5_sxy_new[46], sol_s5_sxy_new};
  assign src_b[6*48 +: 48] = {15'd0, sol_s0_see};
  assign src_b[7*48 +: 48] = {26'd0, sol_s0_se};

  wire [47:0] op_a;
  wire [47:0] op_b;

  generate
    for (i = 0; i < 48; i = i + 1) begin : operand_bit
      wire [7:0] bits_a;
      wire [7:0] bits_b;
      for (k = 0; k < 8; k = k + 1) begin : source
        assign bits_a[k] = src_a[48*k + i];
        assign bits_b[k] = src_b[48*k + i];
      end
      assign op_a[i] = |(bits_a & sol_s0_sel_a[8*(i/24) +: 8]);
      assign op_b[i] = |(bits_b & sol_s0_sel_b[8*(i/24) +: 8]);
    end
  endgenerate

  // A subtracted product negates every digit, and a zero digit then adds
  // an all-ones row and its correction bit, which cancel.
  wire [48:0] b_bits = {op_b, 1'b0};
  wire [71:0] digit_next;

  generate
    for (j = 0; j < 24; j = j + 1) begin : booth_encode
      wire [2:0] digit = booth_digit(b_bits[2*j +: 3]);
      assign digit_next[3*j +: 3] = {digit[2] ^ sol_s0_sub, digit[1:0]};
    end
  endgenerate

  // Operand A feeds every Booth row and every digit drives fifty bits,
  // so both are held in three copies.
  (* keep = "true" *) reg [47:0] sol_s1_a0;
  (* keep = "true" *) reg [47:0] sol_s1_a1;
  (* keep = "true" *) reg [47:0] sol_s1_a2;
  (* keep = "true" *) reg [71:0] sol_s1_digit0;
  (* keep = "true" *) reg [71:0] sol_s1_digit1;
  (* keep = "true" *) reg [71:0] sol_s1_digit2;
  reg                            sol_s1_add;
  reg                            sol_s1_shift;

  (* keep = "true" *) always @(posedge clk) sol_s1_a0 <= op_a;
  (* keep = "true" *) always @(posedge clk) sol_s1_a1 <= op_a;
  (* keep = "true" *) always @(posedge clk) sol_s1_a2 <= op_a;
  (* keep = "true" *) always @(posedge clk) sol_s1_digit0 <= digit_next;
  (* keep = "true" *) always @(posedge clk) sol_s1_digit1 <= digit_next;
  (* keep = "true" *) always @(posedge clk) sol_s1_digit2 <= digit_next;

  always @(posedge clk) begin
    if (rst) begin
      sol_s1_add   <= 1'b0;
      sol_s1_shift <= 1'b0;
    end else begin
      sol_s1_add   <= sol_s0_add;
      sol_s1_shift <= sol_s0_shift;
    end
  end

  // ====================================================================
  // Stage 2: Booth rows, four 3:2 levels
  // ====================================================================

  // The rows carry inverted sign bits, and the last row holds the
  // negation bits with the constant 2^96 - sum of 2^(49+2j). The tree
  // is unsigned, so its two rows sum to exactly the product plus 2^96.
  localparam [96:0]  SIGNS      = {1'b0, 96'h5555_5555_5556_0000_0000_0000};
  localparam integer ROWS       = 25;
  localparam integer ROW_LEVELS = 3;
  localparam integer ROW_OUT    = tree_rows(ROWS, ROW_LEVELS);
  localparam integer ROW_BUS    = tree_base(ROWS, ROW_LEVELS + 1);
  localparam integer ROW_LAST   = tree_base(ROWS, ROW_LEVELS);

  wire [97*ROW_BUS-1:0] row_tree;
  wire [96:0]           negations;

  generate
    for (j = 0; j < 24; j = j + 1) begin : booth_row
      wire [2:0]  digit_lo  = sol_s1_digit0[3*j +: 3];
      wire [2:0]  digit_mid = sol_s1_digit1[3*j +: 3];
      wire [2:0]  digit_hi  = sol_s1_digit2[3*j +: 3];
      wire [47:0] a        = (j < 8) ? sol_s1_a0 : ((j < 16) ? sol_s1_a1 : sol_s1_a2);
      wire [49:0] a_one    = {a[47], a[47], a};
      wire [49:0] a_two    = {a[47], a, 1'b0};
      wire [49:0] term;
      for (i = 0; i < 50; i = i + 1) begin : term_bit
        wire [2:0] digit = (i < 16) ? digit_lo : ((i < 33) ? digit_mid : digit_hi);
        wire       pick  = (digit[0] & a_one[i]) | (digit[1] & a_two[i]);
        if (i == 49) begin : top
          assign term[i] = ~(pick ^ digit[2]);
        end else begin : body
          assign term[i] = pick ^ digit[2];
        end
      end
      assign row_tree[97*j +: 97] = {47'd0, term} << (2*j);
      assign negations[2*j +: 2]  = {1'b0, digit_lo[2]};
    end
  endgenerate

  assign negations[96:48]     = 49'd0;
  assign row_tree[97*24 +: 97] = negations | SIGNS;

  generate
    for (lv = 0; lv < ROW_LEVELS; lv = lv + 1) begin : row_level
      localparam integer COUNT = tree_rows(ROWS, lv);
      localparam integer IN    = tree_base(ROWS, lv);
      localparam integer OUT   = tree_base(ROWS, lv + 1);
      for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
        wire [96:0] x = row_tree[97*(IN+3*g)   +: 97];
        wire [96:0] y = row_tree[97*(IN+3*g+1) +: 97];
        wire [96:0] z = row_tree[97*(IN+3*g+2) +: 97];
        wire [96:0] m = (x & y) | (x & z) | (y & z);
        assign row_tree[97*(OUT+2*g)   +: 97] = x ^ y ^ z;
        assign row_tree[97*(OUT+2*g+1) +: 97] = {m[95:0], 1'b0};
      end
      for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
        assign row_tree[97*(OUT+2*(COUNT/3)+g) +: 97] = row_tree[97*(IN+3*(COUNT/3)+g) +: 97];
      end
    end
  endgenerate

  reg [97*ROW_OUT-1:0] sol_s2_rows;

  always @(posedge clk) begin
    sol_s2_rows <= row_tree[97*ROW_LAST +: 97*ROW_OUT];
  end

  // ====================================================================
  // Stage 3: carry-save accumulator
  // ====================================================================

  // The accumulator is kept as two rows. Add keeps them, shift moves
  // them up by 46 bits for the low half of a 92-bit square, and neither
  // loads the new product alone. The controls drive 272 and 180 bits,
  // so they are held in twelve and eight copies.
  (* keep = "true" *) reg [11:0] sol_s2_keep;
  (* keep = "true" *) reg [7:0]  sol_s2_move;

  generate
    for (j = 0; j < 12; j = j + 1) begin : keep_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s2_keep[j] <= 1'b0;
        else
          sol_s2_keep[j] <= sol_s1_add;
      end
    end
    for (j = 0; j < 8; j = j + 1) begin : move_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s2_move[j] <= 1'b0;
        else
          sol_s2_move[j] <= sol_s1_shift;
      end
    end
  endgenerate

  localparam integer ACC_ROWS   = ROW_OUT + 2;
  localparam integer ACC_LEVELS = 5;
  localparam integer ACC_BUS    = tree_base(ACC_ROWS, ACC_LEVELS + 1);
  localparam integer ACC_LAST   = tree_base(ACC_ROWS, ACC_LEVELS);

  reg  [135:0]           sol_s3_sum;
  reg  [135:0]           sol_s3_carry;
  wire [136*ACC_BUS-1:0] acc_tree;
  wire [135:0]           acc_sum_in;
  wire [135:0]           acc_carry_in;

  generate
    for (i = 0; i < 136; i = i + 1) begin : acc_bit
      if (i < 46) begin : low
        assign acc_sum_in[i]   = sol_s2_keep[i/12] & sol_s3_sum[i];
        assign acc_carry_in[i] = sol_s2_keep[i/12] & sol_s3_carry[i];
      end else begin : high
        assign acc_sum_in[i]   = (sol_s2_keep[i/12] & sol_s3_sum[i])
                               | (sol_s2_move[(i-46)/12] & sol_s3_sum[i-46]);
        assign acc_carry_in[i] = (sol_s2_keep[i/12] & sol_s3_carry[i])
                               | (sol_s2_move[(i-46)/12] & sol_s3_carry[i-46]);
      end
    end
    for (j = 0; j < ROW_OUT; j = j + 1) begin : acc_product
      assign acc_tree[136*j +: 136] = {39'd0, sol_s2_rows[97*j +: 97]};
    end
  endgenerate

  assign acc_tree[136*ROW_OUT +: 136]     = acc_sum_in;
  assign acc_tree[136*(ROW_OUT+1) +: 136] = acc_carry_in;

  generate
    for (lv = 0; lv < ACC_LEVELS; lv = lv + 1) begin : acc_level
      localparam integer COUNT = tree_rows(ACC_ROWS, lv);
      localparam integer IN    = tree_base(ACC_ROWS, lv);
      localparam integer OUT   = tree_base(ACC_ROWS, lv + 1);
      for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
        wire [135:0] x = acc_tree[136*(IN+3*g)   +: 136];
        wire [135:0] y = acc_tree[136*(IN+3*g+1) +: 136];
        wire [135:0] z = acc_tree[136*(IN+3*g+2) +: 136];
        wire [135:0] m = (x & y) | (x & z) | (y & z);
        assign acc_tree[136*(OUT+2*g)   +: 136] = x ^ y ^ z;
        assign acc_tree[136*(OUT+2*g+1) +: 136] = {m[134:0], 1'b0};
      end
      for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
        assign acc_tree[136*(OUT+2*(COUNT/3)+g) +: 136] = acc_tree[136*(IN+3*(COUNT/3)+g) +: 136];
      end
    end
  endgenerate

  always @(posedge clk) begin
    sol_s3_sum   <= acc_tree[136*ACC_LAST +: 136];
    sol_s3_carry <= acc_tree[136*(ACC_LAST+1) +: 136];
  end

  // ====================================================================
  // Stage 4: accumulator value
  // ====================================================================

  wire [46+46+46+136-1:0] add_x;
  wire [46+46+46+136-1:0] add_y;
  wire [46+46+46+136-1:0] add_sum;

  assign add_x[add_base(0) +: 136] = sol_s3_sum;
  assign add_y[add_base(0) +: 136] = sol_s3_carry;

  always @(posedge clk) begin
    sol_s4_sum <= add_sum[add_base(0) +: 136];
  end

  // ====================================================================
  // Stage 5: lane values, qualification and ranking
  // ====================================================================

  // Every product adds 2^96, which falls above the 92 bits read for
  // SXY, Q and DET. Four products make up a comparison, and the two of
  // the high half are shifted out, so its difference is the sum - 2^97.
  wire high_clear = ~|sol_s4_sum[134:97];
  wire diff_neg   = sol_s4_sum[135] ^ high_clear;
  wire diff_zero  = (sol_s4_sum[135:97] == 39'd1) & ~|sol_s4_sum[96:0];
  wire cross_wins = ~diff_neg & ~diff_zero;

  wire [44:0] floor_scaled = {1'b0, sol_cfg_floor, 12'd0};

  assign add_x[add_base(1) +: 46] = {{2{sol_s4_sum[43]}}, sol_s4_sum[43:0]};
  assign add_y[add_base(1) +: 46] = ~{1'b0, floor_scaled};

  wire det_qualifies = ~add_sum[add_base(1) + 45];

  reg [46:0]      sol_s5_sxy_cur;
  reg [45:0]      sol_s5_sxy_best;
  reg             sol_s5_qual_cur;
  reg             sol_s5_best_valid;
  reg [2:0]       sol_s5_best_lane;

  // The lane values are loaded by strobes in several copies, at most 24
  // bits each.
  (* keep = "true" *) reg [1:0] sol_s4_get_sxy_copy;
  (* keep = "true" *) reg [5:0] sol_s4_get_q_copy;
  (* keep = "true" *) reg [1:0] sol_s4_get_det_copy;

  generate
    for (j = 0; j < 2; j = j + 1) begin : sxy_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s4_get_sxy_copy[j] <= 1'b0;
        else
          sol_s4_get_sxy_copy[j] <= slot_next[5] & lane_next;
      end
    end
    for (j = 0; j < 6; j = j + 1) begin : q_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s4_get_q_copy[j] <= 1'b0;
        else
          sol_s4_get_q_copy[j] <= slot_next[1] & cmp_next;
      end
    end
    for (j = 0; j < 2; j = j + 1) begin : det_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s4_get_det_copy[j] <= 1'b0;
        else
          sol_s4_get_det_copy[j] <= slot_next[3] & cmp_next;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (sol_s4_get_sxy_copy[0])
      sol_s5_sxy_new[23:0] <= sol_s4_sum[23:0];
    if (sol_s4_get_sxy_copy[1])
      sol_s5_sxy_new[46:24] <= sol_s4_sum[46:24];
    if (sol_s4_get_q_copy[0])
      sol_s5_q_cur[22:0] <= sol_s4_sum[22:0];
    if (sol_s4_get_q_copy[1])
      sol_s5_q_cur[45:23] <= sol_s4_sum[45:23];
    if (sol_s4_get_q_copy[2])
      sol_s5_q_cur[68:46] <= sol_s4_sum[68:46];
    if (sol_s4_get_q_copy[3])
      sol_s5_q_cur[91:69] <= sol_s4_sum[91:69];
    if (sol_s4_get_q_copy[4])
      sol_s5_sxy_cur[22:0] <= sol_s5_sxy_new[22:0];
    if (sol_s4_get_q_copy[5])
      sol_s5_sxy_cur[46:23] <= sol_s5_sxy_new[46:23];
    if (sol_s4_get_det_copy[0])
      sol_s5_det_cur[21:0] <= sol_s4_sum[21:0];
    if (sol_s4_get_det_copy[1])
      sol_s5_det_cur[43:22] <= sol_s4_sum[43:22];
  end

  always @(posedge clk) begin
    if (sol_s4_get_det_copy[0])
      sol_s5_qual_cur <= det_qualifies;
  end

  // The decision is registered in slot 0 and applied in slot 1, in eight
  // copies because it enables 186 bits.
  wire replace = sol_s4_decide & sol_s5_qual_cur & (~sol_s5_best_valid | cross_wins);

  (* keep = "true" *) reg [7:0] sol_s5_take;

  generate
    for (j = 0; j < 8; j = j + 1) begin : take_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s5_take[j] <= 1'b0;
        else
          sol_s5_take[j] <= replace;
      end
    end
  endgenerate

  (* keep = "true" *) always @(posedge clk) begin
    if (rst)
      sol_s5_take_tail <= 1'b0;
    else
      sol_s5_take_tail <= replace;
  end

  always @(posedge clk) begin
    if (sol_s5_take[0])
      sol_s5_det_best[21:0] <= sol_s5_det_cur[21:0];
    if (sol_s5_take[1])
      sol_s5_det_best[43:22] <= sol_s5_det_cur[43:22];
    if (sol_s5_take[2])
      sol_s5_q_best[22:0] <= sol_s5_q_cur[22:0];
    if (sol_s5_take[3])
      sol_s5_q_best[45:23] <= sol_s5_q_cur[45:23];
    if (sol_s5_take[4])
      sol_s5_q_best[68:46] <= sol_s5_q_cur[68:46];
    if (sol_s5_take[5])
      sol_s5_q_best[91:69] <= sol_s5_q_cur[91:69];
    if (sol_s5_take[6])
      sol_s5_sxy_best[22:0] <= sol_s5_sxy_cur[22:0];
    if (sol_s5_take[7])
      sol_s5_sxy_best[45:23] <= sol_s5_sxy_cur[45:23];
  end

  wire [2:0] decided_lane = sol_period[2:0] - 3'd2;

  always @(posedge clk) begin
    if (rst) begin
      sol_s5_best_valid <= 1'b0;
      sol_s5_best_lane  <= 3'd0;
      sol_s5_best_hot   <= {LANES{1'b0}};
    end else if (solve_start) begin
      sol_s5_best_valid <= 1'b0;
      sol_s5_best_lane  <= 3'd0;
      sol_s5_best_hot   <= {LANES{1'b0}};
    end else if (sol_s5_take[0]) begin
      sol_s5_best_valid <= 1'b1;
      sol_s5_best_lane  <= decided_lane;
      sol_s5_best_hot   <= lane_first << decided_lane;
    end
  end

  // ====================================================================
  // Stage 6: dividers, amplitude (0) and offset (1)
  // ====================================================================

  // Non-restoring division of the numerator magnitude by DET_best with
  // 17 quotient bits, the first of which flags an overflow. A negative
  // numerator enters as its one's complement |a| - 1, and the rounding
  // step shifts in the sign so that the missing one is added back.
  wire [57:0] amp_num = {sol_s5_sxy_best, 12'd0};
  wire [57:0] ofs_num = {sol_s4_sum[56:0], 1'b0};

  // A numerator sign flips 58 bits, so it is held in three copies.
  (* keep = "true" *) reg [2:0] sol_s4_sign;
  (* keep = "true" *) reg [2:0] sol_s5_sxy_sign;

  generate
    for (j = 0; j < 3; j = j + 1) begin : sign_copy
      (* keep = "true" *) always @(posedge clk) begin
        sol_s4_sign[j] <= add_sum[add_base(0) + 57];
        if (sol_s5_take[6])
          sol_s5_sxy_sign[j] <= sol_s5_sxy_cur[46];
      end
    end
  endgenerate

  wire [31:0] div_result;

  always @(posedge clk) begin
    if (rst)
      sol_s6_finish <= 1'b0;
    else
      sol_s6_finish <= tail_finish;
  end

  generate
    for (k = 0; k < 2; k = k + 1) begin : divider
      (* keep = "true" *) reg [4:0] sol_s6_load;
      (* keep = "true" *) reg [1:0] sol_s6_down;
      reg         sol_s6_step;
      reg         sol_s6_round;
      reg  [43:0] sol_s6_rem;
      reg  [10:0] sol_s6_zero;
      reg  [10:0] sol_s6_ones;
      reg  [16:0] sol_s6_low;
      reg         sol_s6_sign;

      wire [57:0] num       = (k == 0) ? amp_num : ofs_num;
      wire [2:0]  num_sign  = (k == 0) ? sol_s5_sxy_sign : sol_s4_sign;
      wire [57:0] num_ones  = num ^ {{19{num_sign[2]}}, {20{num_sign[1]}}, {19{num_sign[0]}}};
      wire        shift_in  = sol_s6_round ? sol_s6_sign : sol_s6_low[16];
      wire [44:0] trial_in  = {sol_s6_rem, shift_in};
      wire [44:0] divisor   = {1'b0, sol_s5_det_best}
                            ^ {{22{~sol_s6_down[1]}}, {23{~sol_s6_down[0]}}};
      wire [45:0] trial_sum = add_sum[add_base(2+k) +: 46];
      wire [44:0] trial     = trial_sum[45:1];

      assign add_x[add_base(2+k) +: 46] = {trial_in, 1'b1};
      assign add_y[add_base(2+k) +: 46] = {divisor, ~sol_s6_down[1]};

      for (j = 0; j < 5; j = j + 1) begin : load_copy
        (* keep = "true" *) always @(posedge clk) begin
          if (rst)
            sol_s6_load[j] <= 1'b0;
          else
            sol_s6_load[j] <= tail_div_load & sol_s5_best_valid;
        end
      end

      for (j = 0; j < 2; j = j + 1) begin : down_copy
        (* keep = "true" *) always @(posedge clk) begin
          if (sol_s6_load[4])
            sol_s6_down[j] <= 1'b0;
          else
            sol_s6_down[j] <= trial[44];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          sol_s6_step  <= 1'b0;
          sol_s6_round <= 1'b0;
        end else begin
          sol_s6_step  <= tail_div_step;
          sol_s6_round <= tail_div_round;
        end
      end

      always @(posedge clk) begin
        if (sol_s6_load[0])
          sol_s6_rem[10:0] <= num_ones[27:17];
        else
          sol_s6_rem[10:0] <= trial[10:0];
        if (sol_s6_load[1])
          sol_s6_rem[21:11] <= num_ones[38:28];
        else
          sol_s6_rem[21:11] <= trial[21:11];
        if (sol_s6_load[2])
          sol_s6_rem[32:22] <= num_ones[49:39];
        else
          sol_s6_rem[32:22] <= trial[32:22];
        if (sol_s6_load[3])
          sol_s6_rem[43:33] <= {3'd0, num_ones[57:50]};
        else
          sol_s6_rem[43:33] <= trial[43:33];
        if (sol_s6_load[4]) begin
          sol_s6_low  <= num_ones[16:0];
          sol_s6_sign <= num_sign[0];
        end else if (sol_s6_step) begin
          sol_s6_low <= {sol_s6_low[15:0], ~trial[44]};
        end
      end

      // nibble flags of the remainder for the rounding step
      for (g = 0; g < 11; g = g + 1) begin : nibble
        always @(posedge clk) begin
          sol_s6_zero[g] <= ~|trial[4*g +: 4];
          sol_s6_ones[g] <= &trial[4*g +: 4];
        end
      end

      // The quotient is final one cycle ahead of the estimate, so its
      // increment and its saturation terms are registered then.
      wire [15:0] quotient = sol_s6_low[15:0];
      wire [15:0] flipped  = quotient ^ {16{sol_s6_sign}};
      wire [15:0] plus_one;
      reg  [15:0] sol_s6_plus;
      reg         sol_s6_any;
      reg         sol_s6_all;

      for (i = 0; i < 16; i = i + 1) begin : increment
        if (i == 0) begin : first
          assign plus_one[i] = ~flipped[i];
        end else begin : next
          assign plus_one[i] = flipped[i] ^ (&flipped[i-1:0]);
        end
      end

      always @(posedge clk) begin
        sol_s6_plus <= plus_one;
        sol_s6_any  <= |quotient[14:0];
        sol_s6_all  <= &quotient[14:0];
      end

      // rounding, saturation and sign from the last trial
      wire last_neg  = sol_s6_rem[43];
      wire last_zero = &sol_s6_zero;
      wire last_ones = &sol_s6_ones;
      wire round_up  = sol_s6_sign ? (~last_neg | (last_ones & quotient[0]))
                                   : ((~last_neg & ~last_zero) | (last_zero & quotient[0]));
      wire saturate  = sol_s6_low[16]
                     | (sol_s6_sign ? (quotient[15] & (sol_s6_any | round_up))
                                    : (quotient[15] | (sol_s6_all & round_up)));
      wire [15:0] rounded = (round_up ^ sol_s6_sign) ? sol_s6_plus : flipped;

      assign div_result[16*k +: 16] = saturate ? {sol_s6_sign, {15{~sol_s6_sign}}} : rounded;
    end
  endgenerate

  // ====================================================================
  // Carry-propagate adders
  // ====================================================================

  // Kogge-Stone adders. The prefix levels are kept so that area recovery
  // cannot fold them into ripple chains.
  generate
    for (k = 0; k < 4; k = k + 1) begin : adder
      localparam integer W = add_width(k);
      localparam integer L = log2_ceil(W);
      (* keep = "true" *) wire [W*(L+1)-1:0] gen;
      (* keep = "true" *) wire [W*(L+1)-1:0] prop;
      wire [W-1:0] x = add_x[add_base(k) +: W];
      wire [W-1:0] y = add_y[add_base(k) +: W];

      assign gen[0 +: W]  = x & y;
      assign prop[0 +: W] = x ^ y;

      for (lv = 1; lv <= L; lv = lv + 1) begin : level
        for (g = 0; g < W; g = g + 1) begin : node
          if (g >= (1 << (lv - 1))) begin : merge
            assign gen[W*lv+g]  = gen[W*(lv-1)+g]
                                | (prop[W*(lv-1)+g] & gen[W*(lv-1)+g-(1<<(lv-1))]);
            assign prop[W*lv+g] = prop[W*(lv-1)+g] & prop[W*(lv-1)+g-(1<<(lv-1))];
          end else begin : pass
            assign gen[W*lv+g]  = gen[W*(lv-1)+g];
            assign prop[W*lv+g] = prop[W*(lv-1)+g];
          end
        end
      end

      assign add_sum[add_base(k) +: W] = prop[0 +: W] ^ {gen[W*L +: W-1], 1'b0};
    end
  endgenerate

  // ====================================================================
  // Stage 7: results
  // ====================================================================

  wire [18*LANES-1:0] decay_chain;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : decay_pick
      wire [17:0] hit = lane_decay[18*j +: 18] & {18{sol_s5_best_hot[j]}};
      if (j == 0) begin : first
        assign decay_chain[0 +: 18] = hit;
      end else begin : next
        assign decay_chain[18*j +: 18] = decay_chain[18*(j-1) +: 18] | hit;
      end
    end
  endgenerate

  wire [17:0] best_decay = decay_chain[18*(LANES-1) +: 18];

  reg        sol_s7_done;
  reg        sol_s7_fit;
  reg [2:0]  sol_s7_lane;
  reg [15:0] sol_s7_offset;
  reg [15:0] sol_s7_amplitude;
  reg [17:0] sol_s7_decay;

  always @(posedge clk) begin
    if (rst) begin
      sol_s7_done <= 1'b0;
      sol_s7_fit  <= 1'b0;
      sol_s7_lane <= 3'd0;
    end else begin
      sol_s7_done <= sol_s6_finish;
      if (sol_s6_finish) begin
        sol_s7_fit  <= sol_s5_best_valid;
        sol_s7_lane <= sol_s5_best_lane;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | cfg_load) begin
      sol_s7_offset    <= 16'd0;
      sol_s7_amplitude <= 16'd0;
      sol_s7_decay     <= 18'd0;
    end else if (sol_s6_finish & sol_s5_best_valid) begin
      sol_s7_offset    <= div_result[31:16];
      sol_s7_amplitude <= div_result[15:0];
      sol_s7_decay     <= best_decay;
    end
  end

  assign solve_done    = sol_s7_done;
  assign solve_fit     = sol_s7_fit;
  assign solve_lane    = sol_s7_lane;
  assign est_offset    = sol_s7_offset;
  assign est_amplitude = sol_s7_amplitude;
  assign est_decay     = sol_s7_decay;

endmodule
