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

  // adder widths: product, accumulator, two dividers (carry-in bit included)
  function integer add_width;
    input integer index;
    begin
      if (index == 0)
        add_width = 96;
      else if (index == 1)
        add_width = 137;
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

  // ====================================================================
  // Schedule
  // ====================================================================

  // Every lane takes one period of nine slots. Period p prepares the
  // products of lane p and the comparison of lane p - 1, and decides
  // lane p - 2 in its slots 0 and 1. The tail solves the winner's offset.
  localparam [3:0] LAST_PERIOD = LANES + 1;
  localparam [3:0] LAST_SLOT   = 4'd8;
  localparam [4:0] TAIL_LOAD   = 5'd5;
  localparam [4:0] TAIL_ROUND  = 5'd22;
  localparam [4:0] TAIL_END    = 5'd23;

  localparam [95:0] SIGNS = 96'h5555_5555_5556_0000_0000_0000;

  reg       sol_busy;
  reg       sol_tail;
  reg [3:0] sol_period;
  reg [3:0] sol_slot;
  reg [4:0] sol_tail_count;

  wire last_decision = sol_busy & (sol_period == LAST_PERIOD) & (sol_slot == 4'd1);
  wire tail_end      = sol_tail & (sol_tail_count == TAIL_END);

  always @(posedge clk) begin
    if (rst) begin
      sol_busy       <= 1'b0;
      sol_tail       <= 1'b0;
      sol_period     <= 4'd0;
      sol_slot       <= 4'd0;
      sol_tail_count <= 5'd0;
    end else begin
      if (solve_start) begin
        sol_busy   <= 1'b1;
        sol_period <= 4'd0;
        sol_slot   <= 4'd0;
      end else if (last_decision) begin
        sol_busy <= 1'b0;
      end else if (sol_busy) begin
        if (sol_slot == LAST_SLOT) begin
          sol_slot   <= 4'd0;
          sol_period <= sol_period + 4'd1;
        end else begin
          sol_slot <= sol_slot + 4'd1;
        end
      end

      if (last_decision)
        sol_tail <= 1'b1;
      else if (tail_end)
        sol_tail <= 1'b0;

      if (sol_tail)
        sol_tail_count <= sol_tail_count + 5'd1;
      else
        sol_tail_count <= 5'd0;
    end
  end

  wire lane_slot    = sol_busy & (sol_period < LANES);
  wire compare_slot = sol_busy & (sol_period != 4'd0) & (sol_period <= LANES);
  wire decide       = sol_busy & (sol_period >= 4'd2) & (sol_slot == 4'd0);

  // ====================================================================
  // Shadow floor
  // ====================================================================

  reg [31:0] sol_cfg_floor;

  always @(posedge clk) begin
    if (cfg_load)
      sol_cfg_floor <= cfg_det_floor;
  end

  // ====================================================================
  // Lane select
  // ====================================================================

  reg  [2:0]  sol_best_lane;
  wire [3:0]  pick_lane = sol_tail ? {1'b0, sol_best_lane} : sol_period;
  wire [22*LANES-1:0] se_chain;
  wire [33*LANES-1:0] see_chain;
  wire [36*LANES-1:0] sey_chain;
  wire [18*LANES-1:0] decay_chain;

  genvar j, k, lv, g;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane_pick
      wire hit  = (pick_lane == j);
      wire best = (sol_best_lane == j);
      wire [21:0] se    = hit  ? lane_se[40*j +: 22]    : 22'd0;
      wire [32:0] see   = hit  ? lane_see[40*j +: 33]   : 33'd0;
      wire [35:0] sey   = hit  ? lane_sey[40*j +: 36]   : 36'd0;
      wire [17:0] decay = best ? lane_decay[18*j +: 18] : 18'd0;
      if (j == 0) begin : first
        assign se_chain[0 +: 22]    = se;
        assign see_chain[0 +: 33]   = see;
        assign sey_chain[0 +: 36]   = sey;
        assign decay_chain[0 +: 18] = decay;
      end else begin : next
        assign se_chain[22*j +: 22]    = se_chain[22*(j-1) +: 22] | se;
        assign see_chain[33*j +: 33]   = see_chain[33*(j-1) +: 33] | see;
        assign sey_chain[36*j +: 36]   = sey_chain[36*(j-1) +: 36] | sey;
        assign decay_chain[18*j +: 18] = decay_chain[18*(j-1) +: 18] | decay;
      end
    end
  endgenerate

  wire [21:0] pick_se    = se_chain[22*(LANES-1) +: 22];
  wire [32:0] pick_see   = see_chain[33*(LANES-1) +: 33];
  wire [35:0] pick_sey   = sey_chain[36*(LANES-1) +: 36];
  wire [17:0] pick_decay = decay_chain[18*(LANES-1) +: 18];

  // ====================================================================
  // Stage 0: operands
  // ====================================================================

  reg [91:0] sol_s4_q_cur;
  reg [91:0] sol_s4_q_best;
  reg [43:0] sol_s4_det_cur;
  reg [43:0] sol_s4_det_best;
  reg [46:0] sol_s4_sxy_new;

  wire [47:0] op_n     = {37'd0, sum_n};
  wire [47:0] op_se    = {26'd0, pick_se};
  wire [47:0] op_see   = {15'd0, pick_see};
  wire [47:0] op_sey   = {{12{pick_sey[35]}}, pick_sey};
  wire [47:0] op_sy    = {{24{sum_y[23]}}, sum_y};
  wire [47:0] op_sxy   = {sol_s4_sxy_new[46], sol_s4_sxy_new};
  wire [47:0] op_dcur  = {{4{sol_s4_det_cur[43]}}, sol_s4_det_cur};
  wire [47:0] op_dbest = {{4{sol_s4_det_best[43]}}, sol_s4_det_best};

  // operand A, operand B and {enable, load, subtract, shift} of a slot
  reg [47:0] op_a;
  reg [47:0] op_b;
  reg [3:0]  op_ctl;

  always @(*) begin
    op_a   = 48'd0;
    op_b   = 48'd0;
    op_ctl = 4'b0000;
    if (sol_tail) begin
      if (sol_tail_count == 5'd0) begin
        op_a   = op_sy;
        op_b   = op_see;
        op_ctl = 4'b1100;
      end else if (sol_tail_count == 5'd1) begin
        op_a   = op_se;
        op_b   = op_sey;
        op_ctl = 4'b1010;
      end
    end else begin
      case (sol_slot)
        4'd0: begin
          op_a   = op_n;
          op_b   = op_sey;
          op_ctl = {lane_slot, 3'b100};
        end
        4'd1: begin
          op_a   = op_se;
          op_b   = op_sy;
          op_ctl = {lane_slot, 3'b010};
        end
        4'd2: begin
          op_a   = {2'd0, sol_s4_q_cur[91:46]};
          op_b   = op_dbest;
          op_ctl = {compare_slot, 3'b101};
        end
        4'd3: begin
          op_a   = {2'd0, sol_s4_q_cur[45:0]};
          op_b   = op_dbest;
          op_ctl = {compare_slot, 3'b000};
        end
        4'd4: begin
          op_a   = {2'd0, sol_s4_q_best[91:46]};
          op_b   = op_dcur;
          op_ctl = {compare_slot, 3'b011};
        end
        4'd5: begin
          op_a   = {2'd0, sol_s4_q_best[45:0]};
          op_b   = op_dcur;
          op_ctl = {compare_slot, 3'b010};
        end
        4'd6: begin
          op_a   = op_sxy;
          op_b   = op_sxy;
          op_ctl = {lane_slot, 3'b100};
        end
        4'd7: begin
          op_a   = op_n;
          op_b   = op_see;
          op_ctl = {lane_slot, 3'b100};
        end
        4'd8: begin
          op_a   = op_se;
          op_b   = op_se;
          op_ctl = {lane_slot, 3'b010};
        end
        default: begin
          op_ctl = 4'b0000;
        end
      endcase
    end
  end

  // Operand A feeds every Booth row, so it is held in three copies.
  (* keep = "true" *) reg [47:0] sol_s0_a0;
  (* keep = "true" *) reg [47:0] sol_s0_a1;
  (* keep = "true" *) reg [47:0] sol_s0_a2;
  reg [47:0] sol_s0_b;
  reg [3:0]  sol_s0_ctl;

  (* keep = "true" *) always @(posedge clk) sol_s0_a0 <= op_a;
  (* keep = "true" *) always @(posedge clk) sol_s0_a1 <= op_a;
  (* keep = "true" *) always @(posedge clk) sol_s0_a2 <= op_a;

  always @(posedge clk) begin
    sol_s0_b <= op_b;
  end

  always @(posedge clk) begin
    if (rst)
      sol_s0_ctl <= 4'b0000;
    else
      sol_s0_ctl <= op_ctl;
  end

  // ====================================================================
  // Stage 1: Booth rows, two carry-save trees
  // ====================================================================

  localparam integer HALF_ROWS = 13;
  localparam integer S1_LEVELS = 4;
  localparam integer S1_ROWS   = tree_rows(HALF_ROWS, S1_LEVELS);
  localparam integer HALF_BUS  = tree_base(HALF_ROWS, S1_LEVELS + 1);

  wire [48:0]         b_bits = {sol_s0_b, 1'b0};
  wire [2*96*HALF_BUS-1:0] half_tree;
  wire [95:0]         lo_fix;
  wire [95:0]         hi_fix;

  generate
    for (j = 0; j < 24; j = j + 1) begin : booth_row
      wire [2:0]  digit = booth_digit(b_bits[2*j +: 3]);
      wire [47:0] a     = (j < 8) ? sol_s0_a0 : ((j < 16) ? sol_s0_a1 : sol_s0_a2);
      wire [49:0] a_ext = {a[47], a[47], a};
      wire [49:0] pick  = (digit[0] ? a_ext : 50'd0)
                        | (digit[1] ? {a_ext[48:0], 1'b0} : 50'd0);
      wire [49:0] term  = (pick ^ {50{digit[2]}}) ^ {1'b1, 49'd0};
      if (j < 12) begin : lo
        assign half_tree[96*j +: 96] = {46'd0, term} << (2*j);
        assign lo_fix[2*j +: 2]      = {1'b0, digit[2]};
      end else begin : hi
        assign half_tree[96*(HALF_BUS+j-12) +: 96] = {46'd0, term} << (2*j);
        assign hi_fix[2*j +: 2]      = {1'b0, digit[2]};
      end
    end
  endgenerate

  assign lo_fix[95:24] = 72'd0;
  assign hi_fix[23:0]  = 24'd0;
  assign hi_fix[95:48] = SIGNS[95:48];
  assign half_tree[96*12 +: 96]            = lo_fix;
  assign half_tree[96*(HALF_BUS+12) +: 96] = hi_fix;

  generate
    for (k = 0; k < 2; k = k + 1) begin : half
      for (lv = 0; lv < S1_LEVELS; lv = lv + 1) begin : level
        localparam integer COUNT = tree_rows(HALF_ROWS, lv);
        localparam integer IN    = HALF_BUS * k + tree_base(HALF_ROWS, lv);
        localparam integer OUT   = HALF_BUS * k + tree_base(HALF_ROWS, lv + 1);
        for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
          wire [95:0] x = half_tree[96*(IN+3*g)   +: 96];
          wire [95:0] y = half_tree[96*(IN+3*g+1) +: 96];
          wire [95:0] z = half_tree[96*(IN+3*g+2) +: 96];
          wire [95:0] m = (x & y) | (x & z) | (y & z);
          assign half_tree[96*(OUT+2*g)   +: 96] = x ^ y ^ z;
          assign half_tree[96*(OUT+2*g+1) +: 96] = {m[94:0], 1'b0};
        end
        for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
          assign half_tree[96*(OUT+2*(COUNT/3)+g) +: 96] = half_tree[96*(IN+3*(COUNT/3)+g) +: 96];
        end
      end
    end
  endgenerate

  localparam integer S1_LAST = tree_base(HALF_ROWS, S1_LEVELS);

  reg [96*2*S1_ROWS-1:0] sol_s1_rows;
  reg [3:0]              sol_s1_ctl;

  always @(posedge clk) begin
    sol_s1_rows <= {half_tree[96*(HALF_BUS+S1_LAST) +: 96*S1_ROWS],
                    half_tree[96*S1_LAST +: 96*S1_ROWS]};
  end

  always @(posedge clk) begin
    if (rst)
      sol_s1_ctl <= 4'b0000;
    else
      sol_s1_ctl <= sol_s0_ctl;
  end

  // ====================================================================
  // Stage 2: rows to two, product
  // ====================================================================

  localparam integer S2_ROWS   = 2 * S1_ROWS;
  localparam integer S2_LEVELS = 3;
  localparam integer S2_BUS    = tree_base(S2_ROWS, S2_LEVELS + 1);

  wire [96*S2_BUS-1:0] prod_tree;

  assign prod_tree[0 +: 96*S2_ROWS] = sol_s1_rows;

  generate
    for (lv = 0; lv < S2_LEVELS; lv = lv + 1) begin : prod_level
      localparam integer COUNT = tree_rows(S2_ROWS, lv);
      localparam integer IN    = tree_base(S2_ROWS, lv);
      localparam integer OUT   = tree_base(S2_ROWS, lv + 1);
      for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
        wire [95:0] x = prod_tree[96*(IN+3*g)   +: 96];
        wire [95:0] y = prod_tree[96*(IN+3*g+1) +: 96];
        wire [95:0] z = prod_tree[96*(IN+3*g+2) +: 96];
        wire [95:0] m = (x & y) | (x & z) | (y & z);
        assign prod_tree[96*(OUT+2*g)   +: 96] = x ^ y ^ z;
        assign prod_tree[96*(OUT+2*g+1) +: 96] = {m[94:0], 1'b0};
      end
      for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
        assign prod_tree[96*(OUT+2*(COUNT/3)+g) +: 96] = prod_tree[96*(IN+3*(COUNT/3)+g) +: 96];
      end
    end
  endgenerate

  localparam integer S2_LAST = tree_base(S2_ROWS, S2_LEVELS);

  wire [96+137+46+46-1:0] add_x;
  wire [96+137+46+46-1:0] add_y;
  wire [96+137+46+46-1:0] add_sum;

  assign add_x[add_base(0) +: 96] = prod_tree[96*S2_LAST +: 96];
  assign add_y[add_base(0) +: 96] = prod_tree[96*(S2_LAST+1) +: 96];

  // Each accumulator control drives 136 bits, so it is held in seven
  // copies of at most twenty bits each.
  reg [95:0] sol_s2_prod;
  (* keep = "true" *) reg [6:0] sol_s2_enable;
  (* keep = "true" *) reg [6:0] sol_s2_load;
  (* keep = "true" *) reg [6:0] sol_s2_sub;
  (* keep = "true" *) reg [6:0] sol_s2_shift;

  always @(posedge clk) begin
    sol_s2_prod <= add_sum[add_base(0) +: 96];
  end

  generate
    for (j = 0; j < 7; j = j + 1) begin : acc_control
      (* keep = "true" *) always @(posedge clk) begin
        if (rst) begin
          sol_s2_enable[j] <= 1'b0;
          sol_s2_load[j]   <= 1'b0;
          sol_s2_sub[j]    <= 1'b0;
          sol_s2_shift[j]  <= 1'b0;
        end else begin
          sol_s2_enable[j] <= sol_s1_ctl[3];
          sol_s2_load[j]   <= sol_s1_ctl[2];
          sol_s2_sub[j]    <= sol_s1_ctl[1];
          sol_s2_shift[j]  <= sol_s1_ctl[0];
        end
      end
    end
  endgenerate

  // ====================================================================
  // Stage 3: accumulator
  // ====================================================================

  reg [135:0] sol_s3_acc;

  wire [135:0] acc_shifted = {sol_s2_prod[89:0], 46'd0};
  wire [135:0] acc_plain   = {{40{sol_s2_prod[95]}}, sol_s2_prod};
  wire [135:0] acc_term;
  wire [135:0] acc_base;
  wire [135:0] acc_sub;
  wire [135:0] acc_next;

  generate
    for (j = 0; j < 136; j = j + 1) begin : acc_bit
      assign acc_term[j] = sol_s2_shift[j/20] ? acc_shifted[j] : acc_plain[j];
      assign acc_base[j] = ~sol_s2_load[j/20] & sol_s3_acc[j];
      assign acc_sub[j]  = sol_s2_sub[j/20];
      assign acc_next[j] = sol_s2_enable[j/20] ? add_sum[add_base(1) + 1 + j] : sol_s3_acc[j];
    end
  endgenerate

  // the low bit pair carries the subtract's +1
  assign add_x[add_base(1) +: 137] = {acc_base, 1'b1};
  assign add_y[add_base(1) +: 137] = {acc_term ^ acc_sub, sol_s2_sub[0]};

  always @(posedge clk) begin
    sol_s3_acc <= acc_next;
  end

  // ====================================================================
  // Stage 4: lane values, qualification and ranking
  // ====================================================================

  reg [46:0] sol_s4_sxy_cur;
  reg [46:0] sol_s4_sxy_best;
  reg        sol_s4_qual_cur;
  reg        sol_best_valid;

  // The decision is registered in slot 0 and applied in slot 1, in eight
  // copies because it enables 183 bits.
  (* keep = "true" *) reg [7:0] sol_s4_take;

  generate
    for (j = 0; j < 8; j = j + 1) begin : take_copy
      (* keep = "true" *) always @(posedge clk) begin
        if (rst)
          sol_s4_take[j] <= 1'b0;
        else
          sol_s4_take[j] <= decide & replace;
      end
    end
  endgenerate

  wire [44:0] floor_scaled = {1'b0, sol_cfg_floor, 12'd0};
  wire        det_qualifies = $signed({sol_s3_acc[43], sol_s3_acc[43:0]}) > $signed(floor_scaled);
  wire        cross_wins    = ~sol_s3_acc[135] & (|sol_s3_acc);
  wire        replace       = sol_s4_qual_cur & (~sol_best_valid | cross_wins);

  always @(posedge clk) begin
    if (lane_slot & (sol_slot == 4'd5))
      sol_s4_sxy_new <= sol_s3_acc[46:0];
    if (sol_busy & (sol_slot == 4'd1))
      sol_s4_sxy_cur <= sol_s4_sxy_new;
    if (sol_busy & (sol_period != 4'd0) & (sol_slot == 4'd1))
      sol_s4_q_cur <= sol_s3_acc[91:0];
    if (sol_busy & (sol_period != 4'd0) & (sol_slot == 4'd3))
      sol_s4_det_cur <= sol_s3_acc[43:0];
    if (sol_s4_take[0])
      sol_s4_det_best[21:0] <= sol_s4_det_cur[21:0];
    if (sol_s4_take[1])
      sol_s4_det_best[43:22] <= sol_s4_det_cur[43:22];
    if (sol_s4_take[2])
      sol_s4_q_best[22:0] <= sol_s4_q_cur[22:0];
    if (sol_s4_take[3])
      sol_s4_q_best[45:23] <= sol_s4_q_cur[45:23];
    if (sol_s4_take[4])
      sol_s4_q_best[68:46] <= sol_s4_q_cur[68:46];
    if (sol_s4_take[5])
      sol_s4_q_best[91:69] <= sol_s4_q_cur[91:69];
    if (sol_s4_take[6])
      sol_s4_sxy_best[22:0] <= sol_s4_sxy_cur[22:0];
    if (sol_s4_take[7])
      sol_s4_sxy_best[46:23] <= sol_s4_sxy_cur[46:23];
  end

  always @(posedge clk) begin
    if (rst) begin
      sol_s4_qual_cur <= 1'b0;
      sol_best_valid  <= 1'b0;
      sol_best_lane   <= 3'd0;
    end else begin
      if (sol_busy & (sol_period != 4'd0) & (sol_slot == 4'd3))
        sol_s4_qual_cur <= det_qualifies;
      if (solve_start) begin
        sol_best_valid <= 1'b0;
        sol_best_lane  <= 3'd0;
      end else if (sol_s4_take[0]) begin
        sol_best_valid <= 1'b1;
        sol_best_lane  <= sol_period[2:0] - 3'd2;
      end
    end
  end

  // ====================================================================
  // Stage 5: dividers, amplitude (0) and offset (1)
  // ====================================================================

  // A negative numerator enters as its one's complement |a| - 1, and the
  // rounding step adds the missing one back, so no negation is needed.
  wire [58:0] amp_num = {sol_s4_sxy_best, 12'd0};
  wire [58:0] ofs_num = {sol_s3_acc[57:0], 1'b0};
  wire        div_load_next  = sol_tail & (sol_tail_count == TAIL_LOAD - 5'd1) & sol_best_valid;
  wire        div_step_next  = sol_tail & (sol_tail_count >= TAIL_LOAD)
                             & (sol_tail_count < TAIL_ROUND - 5'd1);
  wire        div_round_next = sol_tail & (sol_tail_count == TAIL_ROUND - 5'd1);
  wire [44:0] det_neg   = ~{1'b0, sol_s4_det_best};

  wire [31:0] div_result;

  generate
    for (k = 0; k < 2; k = k + 1) begin : divider
      reg         sol_s5_load;
      reg         sol_s5_step;
      reg         sol_s5_first;
      reg         sol_s5_round;
      reg  [43:0] sol_s5_rem;
      reg  [15:0] sol_s5_low;
      reg         sol_s5_sign;
      reg         sol_s5_ovf;
      reg  [16:0] sol_s6_mag;
      wire [58:0] num       = (k == 0) ? amp_num : ofs_num;
      wire [58:0] num_ones  = num ^ {59{num[58]}};
      wire        shift_in  = sol_s5_round ? sol_s5_sign : sol_s5_low[15];
      wire [44:0] trial_in  = {1'b0, sol_s5_rem[42:0], shift_in};
      wire [45:0] trial_sum = add_sum[add_base(2+k) +: 46];
      wire [44:0] trial     = trial_sum[45:1];
      wire        trial_ge  = ~trial[44];
      wire        trial_pos = trial_ge & (|trial);
      wire        trial_one = &trial;
      wire        round_up  = sol_s5_sign ? (trial_ge | (trial_one & sol_s5_low[0]))
                                             : (trial_pos | (~(|trial) & sol_s5_low[0]));
      wire [16:0] mag_limit = sol_s5_sign ? 17'd32768 : 17'd32767;
      wire        saturate  = sol_s5_ovf | (sol_s6_mag > mag_limit);
      wire [15:0] magnitude = saturate ? mag_limit[15:0] : sol_s6_mag[15:0];

      assign add_x[add_base(2+k) +: 46] = {trial_in, 1'b1};
      assign add_y[add_base(2+k) +: 46] = {det_neg, 1'b1};
      assign div_result[16*k +: 16] = sol_s5_sign ? (16'd0 - magnitude) : magnitude;

      // step controls, one copy per divider
      always @(posedge clk) begin
        if (rst) begin
          sol_s5_load  <= 1'b0;
          sol_s5_step  <= 1'b0;
          sol_s5_first <= 1'b0;
          sol_s5_round <= 1'b0;
        end else begin
          sol_s5_load  <= div_load_next;
          sol_s5_step  <= div_step_next;
          sol_s5_first <= sol_s5_load;
          sol_s5_round <= div_round_next;
        end
      end

      always @(posedge clk) begin
        if (sol_s5_load) begin
          sol_s5_rem  <= {2'b00, num_ones[57:16]};
          sol_s5_low  <= num_ones[15:0];
          sol_s5_sign <= num[58];
        end else if (sol_s5_step) begin
          sol_s5_rem <= trial_ge ? trial[43:0] : trial_in[43:0];
          sol_s5_low <= {sol_s5_low[14:0], trial_ge};
        end
        if (sol_s5_first)
          sol_s5_ovf <= ({1'b0, sol_s5_rem} >= {1'b0, sol_s4_det_best});
        if (sol_s5_round)
          sol_s6_mag <= {1'b0, sol_s5_low} + {16'd0, round_up};
      end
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
  // Results
  // ====================================================================

  reg        sol_done;
  reg        sol_fit;
  reg [2:0]  sol_lane;
  reg [15:0] sol_est_offset;
  reg [15:0] sol_est_amplitude;
  reg [17:0] sol_est_decay;

  always @(posedge clk) begin
    if (rst) begin
      sol_done <= 1'b0;
      sol_fit  <= 1'b0;
      sol_lane <= 3'd0;
    end else begin
      sol_done <= tail_end;
      if (tail_end) begin
        sol_fit  <= sol_best_valid;
        sol_lane <= sol_best_lane;
      end
    end
  end

  always @(posedge clk) begin
    if (rst | cfg_load) begin
      sol_est_offset    <= 16'd0;
      sol_est_amplitude <= 16'd0;
      sol_est_decay     <= 18'd0;
    end else if (tail_end & sol_best_valid) begin
      sol_est_offset    <= div_result[31:16];
      sol_est_amplitude <= div_result[15:0];
      sol_est_decay     <= pick_decay;
    end
  end

  assign solve_done    = sol_done;
  assign solve_fit     = sol_fit;
  assign solve_lane    = sol_lane;
  assign est_offset    = sol_est_offset;
  assign est_amplitude = sol_est_amplitude;
  assign est_decay     = sol_est_decay;

endmodule
