// ======================================================================
// path_chain_tb.v : correction path and point stream unit testbench
// ======================================================================
`timescale 1ns/1ps

module path_chain_tb;

  localparam LAT   = 14;
  localparam WORDS = 1024;

  // ====================================================================
  // Chain
  // ====================================================================

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         cfg_load = 1'b0;
  reg  [39:0] cfg_eq_taps = 40'd0;
  reg  [39:0] cfg_pulse_taps = 40'd0;
  reg  [7:0]  cfg_slice_level = 8'd0;
  reg  [19:0] cfg_erase_thr = 20'd0;
  reg         pass_start = 1'b0;
  reg         pass_last = 1'b0;
  reg         fit_enable = 1'b0;
  reg  [9:0]  onset_point = 10'd0;
  reg  [15:0] est_offset = 16'd0;
  reg  [15:0] est_amplitude = 16'd0;
  reg  [17:0] est_decay = 18'd0;
  reg         rw_valid = 1'b0;
  reg  [63:0] rw_data = 64'd0;
  reg  [9:0]  rw_index = 10'd0;
  reg         rw_first = 1'b0;
  reg         rw_last = 1'b0;
  reg         rw_pad = 1'b0;

  wire [39:0] bl_s4_corr;
  wire [19:0] bl_s4_ahead;
  wire [31:0] bl_s4_raw;
  wire [5:0]  bl_s4_tag;
  wire [9:0]  bl_s4_index;
  wire [79:0] eq_s7_y;
  wire [5:0]  eq_s7_tag;
  wire [9:0]  eq_s7_index;
  wire [7:0]  sl_s8_dec;
  wire [23:0] sl_s8_soft;
  wire [5:0]  sl_s8_tag;
  wire [9:0]  sl_s8_index;
  wire        pt_valid;
  wire [14:0] pt_value;
  wire        pt_first;
  wire        pt_last;
  wire [10:0] sum_n;
  wire [23:0] sum_y;
  wire [39:0] sum_yy;
  wire        out_we;
  wire [9:0]  out_waddr;
  wire [63:0] out_wdata;

  always #0.4545 clk = ~clk;

  tac_baseline u_baseline (
    .clk(clk), .rst(rst), .scan_mode(1'b0), .pass_start(pass_start), .pass_last(pass_last),
    .fit_enable(fit_enable), .onset_point(onset_point), .est_offset(est_offset),
    .est_amplitude(est_amplitude), .est_decay(est_decay), .rw_valid(rw_valid),
    .rw_data(rw_data), .rw_index(rw_index), .rw_first(rw_first), .rw_last(rw_last),
    .rw_pad(rw_pad), .bl_s4_corr(bl_s4_corr), .bl_s4_ahead(bl_s4_ahead),
    .bl_s4_raw(bl_s4_raw), .bl_s4_tag(bl_s4_tag), .bl_s4_index(bl_s4_index));

  tac_equalizer u_equalizer (
    .clk(clk), .rst(rst), .scan_mode(1'b0), .cfg_load(cfg_load), .cfg_eq_taps(cfg_eq_taps),
    .bl_s4_corr(bl_s4_corr), .bl_s4_ahead(bl_s4_ahead), .bl_s4_tag(bl_s4_tag),
    .bl_s4_index(bl_s4_index), .eq_s7_y(eq_s7_y), .eq_s7_tag(eq_s7_tag),
    .eq_s7_index(eq_s7_index));

  tac_slicer u_slicer (
    .clk(clk), .rst(rst), .scan_mode(1'b0), .eq_s7_y(eq_s7_y), .eq_s7_tag(eq_s7_tag),
    .eq_s7_index(eq_s7_index), .sl_s8_dec(sl_s8_dec), .sl_s8_soft(sl_s8_soft),
    .sl_s8_tag(sl_s8_tag), .sl_s8_index(sl_s8_index));

  tac_residual u_residual (
    .clk(clk), .rst(rst), .scan_mode(1'b0), .cfg_load(cfg_load), .cfg_pulse_taps(cfg_pulse_taps),
    .pass_start(pass_start), .bl_s4_raw(bl_s4_raw), .sl_s8_dec(sl_s8_dec),
    .sl_s8_tag(sl_s8_tag), .pt_valid(pt_valid), .pt_value(pt_value),
    .pt_first(pt_first), .pt_last(pt_last), .sum_n(sum_n), .sum_y(sum_y),
    .sum_yy(sum_yy));

  tac_erasure u_erasure (
    .clk(clk), .free_clk(clk), .rst(rst), .scan_mode(1'b0), .cfg_load(cfg_load),
    .cfg_slice_level(cfg_slice_level),
    .cfg_erase_thr(cfg_erase_thr), .eq_s7_y(eq_s7_y), .eq_s7_tag(eq_s7_tag),
    .eq_s7_index(eq_s7_index), .sl_s8_soft(sl_s8_soft), .out_we(out_we),
    .out_waddr(out_waddr), .out_wdata(out_wdata));

  // ====================================================================
  // Vectors and checks
  // ====================================================================

  reg  [63:0] vec [0:16+3*WORDS-1];
  integer     cycle = 0;
  integer     pass_zero = 0;
  integer     words = 0;
  integer     errors = 0;
  integer     checks = 0;
  integer     seen_words = 0;
  integer     seen_points = 0;
  reg         in_pass4 = 1'b0;
  reg         in_fit = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("MISS cycle %0d: %0s", cycle, what);
    end
  endtask

  // outputs are sampled in the middle of each cycle
  always @(negedge clk) begin
    if (out_we) begin
      checks = checks + 1;
      if (!in_pass4)
        fail("out_we outside pass 4");
      else begin
        if (out_waddr != seen_words)
          fail("out_waddr order");
        if (cycle != pass_zero + 2 * out_waddr + LAT - 1)
          fail("latency of the later quad");
        if (out_wdata !== vec[16 + words + out_waddr]) begin
          fail("out_wdata");
          if (errors < 20)
            $display("  word %0d got %h want %h", out_waddr, out_wdata, vec[16 + words + out_waddr]);
        end
        seen_words = seen_words + 1;
      end
    end
    if (pt_valid) begin
      checks = checks + 1;
      if (!in_fit)
        fail("point outside passes 1 to 3");
      else begin
        if (pt_value !== vec[16 + 2 * words + seen_points][14:0]) begin
          fail("pt_value");
          if (errors < 20)
            $display("  point %0d got %h want %h", seen_points, pt_value, vec[16 + 2 * words + seen_points][14:0]);
        end
        if (pt_first !== (seen_points == 0))
          fail("pt_first");
        if (pt_last !== (seen_points == words - 1))
          fail("pt_last");
        seen_points = seen_points + 1;
      end
    end
  end

  task run_pass;
    input fit;
    integer k;
    begin
      @(negedge clk);
      fit_enable = fit;
      pass_last  = ~fit;
      in_fit     = fit;
      in_pass4   = ~fit;
      seen_words  = 0;
      seen_points = 0;
      pass_start = 1'b1;
      pass_zero  = cycle;
      @(negedge clk);
      pass_start = 1'b0;
      @(negedge clk);
      for (k = 0; k < words + 2; k = k + 1) begin
        rw_valid = 1'b1;
        rw_pad   = (k >= words);
        rw_data  = (k < words) ? vec[16 + k] : 64'd0;
        rw_index = k;
        rw_first = (k == 0);
        rw_last  = (k == words - 1);
        @(negedge clk);
        rw_valid = 1'b0;
        rw_data  = {$random, $random};
        rw_index = $random;
        rw_pad   = $random;
        rw_first = $random;
        rw_last  = $random;
        @(negedge clk);
      end
      rw_pad = 1'b0;
      rw_first = 1'b0;
      rw_last = 1'b0;
      repeat (30) @(negedge clk);
      if (fit) begin
        if (seen_points != words)
          fail("point count");
        if (sum_n !== vec[9][10:0])
          fail("sum_n");
        if (sum_y !== vec[10][23:0])
          fail("sum_y");
        if (sum_yy !== vec[11][39:0])
          fail("sum_yy");
      end else if (seen_words != words)
        fail("word count");
      in_fit   = 1'b0;
      in_pass4 = 1'b0;
    end
  endtask

  integer cases;
  integer index;
  reg [8*256-1:0] folder;
  reg [8*300-1:0] name;

  initial begin
    if (!$value$plusargs("cases=%d", cases))
      cases = 0;
    if (!$value$plusargs("dir=%s", folder))
      folder = ".";
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (cases == 0)
      fail("no vectors");
    for (index = 0; index < cases; index = index + 1) begin
      $sformat(name, "%0s/case_%0d.hex", folder, index);
      $readmemh(name, vec);
      words = vec[0];
      @(negedge clk);
      cfg_eq_taps     = vec[1][39:0];
      cfg_pulse_taps  = vec[2][39:0];
      cfg_slice_level = vec[3][7:0];
      cfg_erase_thr   = vec[4][19:0];
      est_offset      = vec[5][15:0];
      est_amplitude   = vec[6][15:0];
      est_decay       = vec[7][17:0];
      onset_point     = vec[8][9:0];
      cfg_load = 1'b1;
      @(negedge clk);
      cfg_load = 1'b0;
      cfg_eq_taps = $random;
      cfg_pulse_taps = $random;
      repeat (3) @(negedge clk);
      run_pass(1'b1);
      run_pass(1'b0);
      $display("case %0d: %0d words, errors so far %0d", index, words, errors);
    end
    if (errors == 0 && checks > 0)
      $display("PASS %0d checks", checks);
    else
      $display("FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
