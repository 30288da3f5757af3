// ======================================================================
// tac_fit_lane.v : least-squares sums for one candidate decay
// ======================================================================

module tac_fit_lane (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        rst,
    input  wire        scan_mode,
    input  wire        cfg_load,
    input  wire [17:0] cfg_decay,
    input  wire [9:0]  onset_point,
    input  wire        pass_start,
    input  wire        pt_valid,
    input  wire        pt_first,
    input  wire        pt_last,
    input  wire [14:0] pt_value,
    output wire [17:0] lane_decay,
    output wire [39:0] lane_se,
    output wire [39:0] lane_see,
    output wire [39:0] lane_sey
);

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
  // Carry-save tree helpers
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

  // first row of a level in the flat tree bus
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

  // Booth digit controls {neg, two, one} of bits x[2j+1], x[2j], x[2j-1]
  function [2:0] booth_digit;
    input [2:0] bits;
    begin
      booth_digit[0] = bits[1] ^ bits[0];
      booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
    end
  endfunction

  // Each Booth row carries its sign bit inverted, so the rows are unsigned
  // and the sign extensions of all rows collapse into one constant.
  localparam [35:0] REC_SIGNS = 36'h5_5558_0000;
  localparam [39:0] EY_SIGNS  = 40'hff_eaab_0000;
  localparam [39:0] EE_SIGNS  = 40'hff_fd55_6000;
  localparam [35:0] REC_HALF  = 36'h0_0002_0000;
  localparam [17:0] BASIS_ONE = 18'h2_0000;

  // four shared adders: recursion, S_e, S_ee, S_ey
  localparam integer ADD_W = 40;
  localparam integer ADD_L = log2_ceil(ADD_W);

  wire [4*ADD_W-1:0] add_x;
  wire [4*ADD_W-1:0] add_y;
  wire [4*ADD_W-1:0] add_sum;

  localparam integer REC_ROWS   = 11;
  localparam integer REC_LEVELS = 3;
  localparam integer FIT_ROWS   = 8;
  localparam integer FIT_LEVELS = 3;

  // ====================================================================
  // Decay shadow and its Booth digits
  // ====================================================================

  reg [17:0] lane_cfg_decay;
  reg [9:0]  lane_cfg_one;
  reg [9:0]  lane_cfg_two;
  reg [9:0]  lane_cfg_neg;

  wire [20:0] decay_bits = {2'b00, cfg_decay, 1'b0};
  wire [9:0]  decay_one;
  wire [9:0]  decay_two;
  wire [9:0]  decay_neg;

  genvar j, lv, g;
  generate
    for (j = 0; j < 10; j = j + 1) begin : decay_digit
      wire [2:0] digit = booth_digit(decay_bits[2*j +: 3]);
      assign decay_one[j] = digit[0];
      assign decay_two[j] = digit[1];
      assign decay_neg[j] = digit[2];
    end
  endgenerate

  always @(posedge clk) begin
    if (cfg_load) begin
      lane_cfg_decay <= cfg_decay;
      lane_cfg_one   <= decay_one;
      lane_cfg_two   <= decay_two;
      lane_cfg_neg   <= decay_neg;
    end
  end

  assign lane_decay = lane_cfg_decay;

  // ====================================================================
  // Stage 0: point entry
  // ====================================================================

  reg        lane_s0_valid;
  reg        lane_s0_first;
  reg [14:0] lane_s0_value;
  reg        lane_p0_zero;

  always @(posedge clk) begin
    if (unit_rst) begin
      lane_s0_valid <= 1'b0;
      lane_s0_first <= 1'b0;
    end else begin
      lane_s0_valid <= pt_valid;
      lane_s0_first <= pt_valid & pt_first;
    end
  end

  always @(posedge clk) begin
    lane_s0_value <= pt_value;
    lane_p0_zero  <= (onset_point == 10'd0);
  end

  // ====================================================================
  // Stage 1: basis of the point, first half of e * d, fit basis
  // ====================================================================

  // point count and onset of the next point
  reg  [10:0] lane_count;
  reg         lane_s1_onset;
  wire [10:0] point_index = lane_s0_first ? 11'd0 : lane_count;
  wire [10:0] next_index  = point_index + 11'd1;

  always @(posedge clk) begin
    if (unit_rst | pass_start)
      lane_count <= 11'd0;
    else if (lane_s0_valid)
      lane_count <= next_index;
  end

  always @(posedge clk) begin
    lane_s1_onset <= (next_index == {1'b0, onset_point});
  end

  // basis of the point in stage 0
  reg  [17:0] lane_s2_basis;
  wire [17:0] basis = lane_s2_basis;

  // Booth rows of basis * decay
  wire [36*tree_base(REC_ROWS, REC_LEVELS+1)-1:0] rec_tree;
  wire [19:0] basis_ext = {2'b00, basis};
  wire [35:0] rec_fix;

  generate
    for (j = 0; j < 10; j = j + 1) begin : rec_row
      wire [19:0] pick = (lane_cfg_one[j] ? basis_ext : 20'd0)
                       | (lane_cfg_two[j] ? {basis_ext[18:0], 1'b0} : 20'd0);
      wire [19:0] term = (pick ^ {20{lane_cfg_neg[j]}}) ^ 20'h8_0000;
      assign rec_tree[36*j +: 36] = {16'd0, term} << (2*j);
      assign rec_fix[2*j]   = lane_cfg_neg[j];
      assign rec_fix[2*j+1] = 1'b0;
    end
  endgenerate

  assign rec_fix[35:20] = 16'd0;
  assign rec_tree[36*10 +: 36] = rec_fix | REC_HALF | REC_SIGNS;

  // 3:2 levels down to four rows
  generate
    for (lv = 0; lv < REC_LEVELS; lv = lv + 1) begin : rec_level
      localparam integer COUNT = tree_rows(REC_ROWS, lv);
      localparam integer IN    = tree_base(REC_ROWS, lv);
      localparam integer OUT   = tree_base(REC_ROWS, lv + 1);
      for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
        wire [35:0] a = rec_tree[36*(IN+3*g)   +: 36];
        wire [35:0] b = rec_tree[36*(IN+3*g+1) +: 36];
        wire [35:0] c = rec_tree[36*(IN+3*g+2) +: 36];
        wire [35:0] m = (a & b) | (a & c) | (b & c);
        assign rec_tree[36*(OUT+2*g)   +: 36] = a ^ b ^ c;
        assign rec_tree[36*(OUT+2*g+1) +: 36] = {m[34:0], 1'b0};
      end
      for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
        assign rec_tree[36*(OUT+2*(COUNT/3)+g) +: 36] = rec_tree[36*(IN+3*(COUNT/3)+g) +: 36];
      end
    end
  endgenerate

  localparam integer REC_LAST = tree_base(REC_ROWS, REC_LEVELS);

  // fit basis rne(basis, 6), with the LSB cleared on an exact tie; the
  // carries of basis + 32 come from a prefix tree, because synthesis
  // otherwise builds the increment as a ripple chain of about 400 ps
  (* keep = "true" *) wire [13*5-1:0] fit_carry;
  assign fit_carry[12:0] = {basis[16:5], 1'b1};

  generate
    for (lv = 0; lv < 4; lv = lv + 1) begin : fit_prefix
      for (g = 0; g < 13; g = g + 1) begin : col
        if (g >= (1 << lv)) begin : merge
          assign fit_carry[13*(lv+1) + g] = fit_carry[13*lv + g] & fit_carry[13*lv + g - (1 << lv)];
        end else begin : hold
          assign fit_carry[13*(lv+1) + g] = fit_carry[13*lv + g];
        end
      end
    end
  endgenerate

  wire [17:0] fit_round = {basis[17:5] ^ fit_carry[13*4 +: 13], basis[4:0]};
  wire [11:0] fit_basis = {fit_round[17:7], fit_round[6] & (|fit_round[5:0])};

  // Booth digits {neg, two, one} of the fit basis, one copy per product
  wire [14:0] fit_bits = {2'b00, fit_basis, 1'b0};
  wire [20:0] fit_digits;

  generate
    for (j = 0; j < 7; j = j + 1) begin : fit_digit
      wire [2:0] digit = booth_digit(fit_bits[2*j +: 3]);
      assign fit_digits[j]    = digit[0];
      assign fit_digits[7+j]  = digit[1];
      assign fit_digits[14+j] = digit[2];
    end
  endgenerate

  reg        lane_s1_valid;
  reg [35:0] lane_s1_rrow0;
  reg [35:0] lane_s1_rrow1;
  reg [35:0] lane_s1_rrow2;
  reg [35:0] lane_s1_rrow3;
  reg [11:0] lane_s1_fit;
  reg [14:0] lane_s1_value;
  (* keep = "true" *) reg [20:0] lane_s1_eydigit;
  (* keep = "true" *) reg [20:0] lane_s1_eedigit;

  always @(posedge clk) begin
    if (unit_rst)
      lane_s1_valid <= 1'b0;
    else
      lane_s1_valid <= lane_s0_valid;
  end

  always @(posedge clk) begin
    lane_s1_rrow0   <= rec_tree[36*REC_LAST +: 36];
    lane_s1_rrow1   <= rec_tree[36*(REC_LAST+1) +: 36];
    lane_s1_rrow2   <= rec_tree[36*(REC_LAST+2) +: 36];
    lane_s1_rrow3   <= rec_tree[36*(REC_LAST+3) +: 36];
    lane_s1_fit     <= fit_basis;
    lane_s1_value   <= lane_s0_value;
  end

  (* keep = "true" *) always @(posedge clk) lane_s1_eydigit <= fit_digits;
  (* keep = "true" *) always @(posedge clk) lane_s1_eedigit <= fit_digits;

  // ====================================================================
  // Stage 2: basis of the next point, products to carry-save
  // ====================================================================

  // last two 3:2 levels of e * d
  wire [35:0] rec_mid_sum   = lane_s1_rrow0 ^ lane_s1_rrow1 ^ lane_s1_rrow2;
  wire [35:0] rec_mid_carry = (lane_s1_rrow0 & lane_s1_rrow1) | (lane_s1_rrow0 & lane_s1_rrow2)
                            | (lane_s1_rrow1 & lane_s1_rrow2);
  wire [35:0] rec_mid_shift = {rec_mid_carry[34:0], 1'b0};
  wire [35:0] rec_sum       = rec_mid_sum ^ rec_mid_shift ^ lane_s1_rrow3;
  wire [35:0] rec_carry     = (rec_mid_sum & rec_mid_shift) | (rec_mid_sum & lane_s1_rrow3)
                            | (rec_mid_shift & lane_s1_rrow3);

  // rne(e * d, 18): the half was added in the tree, a zero remainder is a tie
  wire [35:0] rec_total   = add_sum[0 +: 36];
  wire [17:0] rec_rounded = {rec_total[35:19], rec_total[18] & (|rec_total[17:0])};

  // The basis of point 0 is set at pass_start, so the loop holds no mux.
  always @(posedge clk) begin
    if (pass_start)
      lane_s2_basis <= {lane_p0_zero, 17'd0};
    else if (lane_s1_valid)
      lane_s2_basis <= lane_s1_onset ? BASIS_ONE : rec_rounded;
  end

  // Booth rows of fit * value and fit * fit
  wire [40*tree_base(FIT_ROWS, FIT_LEVELS+1)-1:0] ey_tree;
  wire [40*tree_base(FIT_ROWS, FIT_LEVELS+1)-1:0] ee_tree;
  wire [39:0] ey_fix;
  wire [39:0] ee_fix;

  generate
    for (j = 0; j < 7; j = j + 1) begin : fit_row
      wire [16:0] value   = {{2{lane_s1_value[14]}}, lane_s1_value};
      wire [13:0] fit     = {2'b00, lane_s1_fit};
      wire [16:0] ey_pick = (lane_s1_eydigit[j] ? value : 17'd0)
                          | (lane_s1_eydigit[7+j] ? {value[15:0], 1'b0} : 17'd0);
      wire [13:0] ee_pick = (lane_s1_eedigit[j] ? fit : 14'd0)
                          | (lane_s1_eedigit[7+j] ? {fit[12:0], 1'b0} : 14'd0);
      wire [16:0] ey_term = (ey_pick ^ {17{lane_s1_eydigit[14+j]}}) ^ 17'h1_0000;
      wire [13:0] ee_term = (ee_pick ^ {14{lane_s1_eedigit[14+j]}}) ^ 14'h2000;
      assign ey_tree[40*j +: 40] = {23'd0, ey_term} << (2*j);
      assign ee_tree[40*j +: 40] = {26'd0, ee_term} << (2*j);
      assign ey_fix[2*j]    = lane_s1_eydigit[14+j];
      assign ey_fix[2*j+1]  = 1'b0;
      assign ee_fix[2*j]    = lane_s1_eedigit[14+j];
      assign ee_fix[2*j+1]  = 1'b0;
    end
  endgenerate

  assign ey_fix[39:14] = 26'd0;
  assign ee_fix[39:14] = 26'd0;
  assign ey_tree[40*7 +: 40] = ey_fix | EY_SIGNS;
  assign ee_tree[40*7 +: 40] = ee_fix | EE_SIGNS;

  generate
    for (lv = 0; lv < FIT_LEVELS; lv = lv + 1) begin : fit_level
      localparam integer COUNT = tree_rows(FIT_ROWS, lv);
      localparam integer IN    = tree_base(FIT_ROWS, lv);
      localparam integer OUT   = tree_base(FIT_ROWS, lv + 1);
      for (g = 0; g < COUNT / 3; g = g + 1) begin : csa
        wire [39:0] ey_a = ey_tree[40*(IN+3*g)   +: 40];
        wire [39:0] ey_b = ey_tree[40*(IN+3*g+1) +: 40];
        wire [39:0] ey_c = ey_tree[40*(IN+3*g+2) +: 40];
        wire [39:0] ey_m = (ey_a & ey_b) | (ey_a & ey_c) | (ey_b & ey_c);
        wire [39:0] ee_a = ee_tree[40*(IN+3*g)   +: 40];
        wire [39:0] ee_b = ee_tree[40*(IN+3*g+1) +: 40];
        wire [39:0] ee_c = ee_tree[40*(IN+3*g+2) +: 40];
        wire [39:0] ee_m = (ee_a & ee_b) | (ee_a & ee_c) | (ee_b & ee_c);
        assign ey_tree[40*(OUT+2*g)   +: 40] = ey_a ^ ey_b ^ ey_c;
        assign ey_tree[40*(OUT+2*g+1) +: 40] = {ey_m[38:0], 1'b0};
        assign ee_tree[40*(OUT+2*g)   +: 40] = ee_a ^ ee_b ^ ee_c;
        assign ee_tree[40*(OUT+2*g+1) +: 40] = {ee_m[38:0], 1'b0};
      end
      for (g = 0; g < COUNT % 3; g = g + 1) begin : pass
        assign ey_tree[40*(OUT+2*(COUNT/3)+g) +: 40] = ey_tree[40*(IN+3*(COUNT/3)+g) +: 40];
        assign ee_tree[40*(OUT+2*(COUNT/3)+g) +: 40] = ee_tree[40*(IN+3*(COUNT/3)+g) +: 40];
      end
    end
  endgenerate

  localparam integer FIT_LAST = tree_base(FIT_ROWS, FIT_LEVELS);

  // Each accumulator takes its own copy of the valid bit. One register
  // drove 25 loads once placed and stitched into its scan chain.
  (* keep = "true" *) reg lane_s2_valid_se;
  (* keep = "true" *) reg lane_s2_valid_see;
  (* keep = "true" *) reg lane_s2_valid_sey;
  reg [11:0] lane_s2_fit;
  reg [39:0] lane_s2_eyrow0;
  reg [39:0] lane_s2_eyrow1;
  reg [39:0] lane_s2_eyrow2;
  reg [39:0] lane_s2_eerow0;
  reg [39:0] lane_s2_eerow1;
  reg [39:0] lane_s2_eerow2;

  always @(posedge clk) begin
    if (unit_rst) begin
      lane_s2_valid_se  <= 1'b0;
      lane_s2_valid_see <= 1'b0;
      lane_s2_valid_sey <= 1'b0;
    end else begin
      lane_s2_valid_se  <= lane_s1_valid;
      lane_s2_valid_see <= lane_s1_valid;
      lane_s2_valid_sey <= lane_s1_valid;
    end
  end

  always @(posedge clk) begin
    lane_s2_fit     <= lane_s1_fit;
    lane_s2_eyrow0  <= ey_tree[40*FIT_LAST +: 40];
    lane_s2_eyrow1  <= ey_tree[40*(FIT_LAST+1) +: 40];
    lane_s2_eyrow2  <= ey_tree[40*(FIT_LAST+2) +: 40];
    lane_s2_eerow0  <= ee_tree[40*FIT_LAST +: 40];
    lane_s2_eerow1  <= ee_tree[40*(FIT_LAST+1) +: 40];
    lane_s2_eerow2  <= ee_tree[40*(FIT_LAST+2) +: 40];
  end

  // ====================================================================
  // Stage 3: accumulators
  // ====================================================================

  reg [39:0] lane_s3_se;
  reg [39:0] lane_s3_see;
  reg [39:0] lane_s3_sey;

  // sum and three product rows to two rows
  wire [39:0] see_mid_sum   = lane_s2_eerow0 ^ lane_s2_eerow1 ^ lane_s2_eerow2;
  wire [39:0] see_mid_carry = (lane_s2_eerow0 & lane_s2_eerow1) | (lane_s2_eerow0 & lane_s2_eerow2)
                            | (lane_s2_eerow1 & lane_s2_eerow2);
  wire [39:0] see_mid_shift = {see_mid_carry[38:0], 1'b0};
  wire [39:0] see_sum       = lane_s3_see ^ see_mid_sum ^ see_mid_shift;
  wire [39:0] see_carry     = (lane_s3_see & see_mid_sum) | (lane_s3_see & see_mid_shift)
                            | (see_mid_sum & see_mid_shift);

  wire [39:0] sey_mid_sum   = lane_s2_eyrow0 ^ lane_s2_eyrow1 ^ lane_s2_eyrow2;
  wire [39:0] sey_mid_carry = (lane_s2_eyrow0 & lane_s2_eyrow1) | (lane_s2_eyrow0 & lane_s2_eyrow2)
                            | (lane_s2_eyrow1 & lane_s2_eyrow2);
  wire [39:0] sey_mid_shift = {sey_mid_carry[38:0], 1'b0};
  wire [39:0] sey_sum       = lane_s3_sey ^ sey_mid_sum ^ sey_mid_shift;
  wire [39:0] sey_carry     = (lane_s3_sey & sey_mid_sum) | (lane_s3_sey & sey_mid_shift)
                            | (sey_mid_sum & sey_mid_shift);

  always @(posedge clk) begin
    if (pass_start)
      lane_s3_se <= 40'd0;
    else if (lane_s2_valid_se)
      lane_s3_se <= add_sum[40 +: 40];
  end

  always @(posedge clk) begin
    if (pass_start)
      lane_s3_see <= 40'd0;
    else if (lane_s2_valid_see)
      lane_s3_see <= add_sum[80 +: 40];
  end

  always @(posedge clk) begin
    if (pass_start)
      lane_s3_sey <= 40'd0;
    else if (lane_s2_valid_sey)
      lane_s3_sey <= add_sum[120 +: 40];
  end

  // ====================================================================
  // Carry-propagate adders
  // ====================================================================

  // Kogge-Stone adders. The prefix levels are kept so that area recovery
  // cannot fold them into ripple chains.
  assign add_x[0 +: 40]   = {4'd0, rec_sum};
  assign add_y[0 +: 40]   = {4'd0, rec_carry[34:0], 1'b0};
  assign add_x[40 +: 40]  = lane_s3_se;
  assign add_y[40 +: 40]  = {28'd0, lane_s2_fit};
  assign add_x[80 +: 40]  = see_sum;
  assign add_y[80 +: 40]  = {see_carry[38:0], 1'b0};
  assign add_x[120 +: 40] = sey_sum;
  assign add_y[120 +: 40] = {sey_carry[38:0], 1'b0};

  generate
    for (j = 0; j < 4; j = j + 1) begin : adder
      (* keep = "true" *) wire [ADD_W*(ADD_L+1)-1:0] gen;
      (* keep = "true" *) wire [ADD_W*(ADD_L+1)-1:0] prop;
      wire [ADD_W-1:0] x = add_x[ADD_W*j +: ADD_W];
      wire [ADD_W-1:0] y = add_y[ADD_W*j +: ADD_W];
      wire [ADD_W-1:0] carry;

      assign gen[0 +: ADD_W]  = x & y;
      assign prop[0 +: ADD_W] = x ^ y;

      for (lv = 1; lv <= ADD_L; lv = lv + 1) begin : level
        for (g = 0; g < ADD_W; g = g + 1) begin : node
          if (g >= (1 << (lv - 1))) begin : merge
            assign gen[ADD_W*lv+g]  = gen[ADD_W*(lv-1)+g]
                                    | (prop[ADD_W*(lv-1)+g] & gen[ADD_W*(lv-1)+g-(1<<(lv-1))]);
            assign prop[ADD_W*lv+g] = prop[ADD_W*(lv-1)+g] & prop[ADD_W*(lv-1)+g-(1<<(lv-1))];
          end else begin : pass
            assign gen[ADD_W*lv+g]  = gen[ADD_W*(lv-1)+g];
            assign prop[ADD_W*lv+g] = prop[ADD_W*(lv-1)+g];
          end
        end
      end

      assign carry = {gen[ADD_W*ADD_L +: ADD_W-1], 1'b0};
      assign add_sum[ADD_W*j +: ADD_W] = prop[0 +: ADD_W] ^ carry;
    end
  endgenerate

  assign lane_se  = lane_s3_se;
  assign lane_see = lane_s3_see;
  assign lane_sey = lane_s3_sey;

endmodule
