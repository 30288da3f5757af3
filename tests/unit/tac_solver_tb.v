// ======================================================================
// tac_solver_tb.v : self-checking testbench of the solver
// ======================================================================
`timescale 1ns/1ps

module tac_solver_tb;

  parameter LANES = 6;

  // solve_done must leave 16 of the 128 cycles spare
  localparam LIMIT = 128 - 16;

  reg                clk = 1'b0;
  reg                rst = 1'b1;
  reg                cfg_load = 1'b0;
  reg  [31:0]        cfg_det_floor = 32'd0;
  reg                solve_start = 1'b0;
  reg  [LANES*40-1:0] lane_se = 0;
  reg  [LANES*40-1:0] lane_see = 0;
  reg  [LANES*40-1:0] lane_sey = 0;
  reg  [LANES*18-1:0] lane_decay = 0;
  reg  [10:0]        sum_n = 11'd0;
  reg  [23:0]        sum_y = 24'd0;
  wire               solve_done;
  wire               solve_fit;
  wire [2:0]         solve_lane;
  wire [15:0]        est_offset;
  wire [15:0]        est_amplitude;
  wire [17:0]        est_decay;

  tac_solver #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .cfg_load      (cfg_load),
    .cfg_det_floor (cfg_det_floor),
    .solve_start   (solve_start),
    .lane_se       (lane_se),
    .lane_see      (lane_see),
    .lane_sey      (lane_sey),
    .lane_decay    (lane_decay),
    .sum_n         (sum_n),
    .sum_y         (sum_y),
    .solve_done    (solve_done),
    .solve_fit     (solve_fit),
    .solve_lane    (solve_lane),
    .est_offset    (est_offset),
    .est_amplitude (est_amplitude),
    .est_decay     (est_decay)
  );

  // stimulus changes on the falling edge, so every input is sampled
  // exactly one rising edge later
  always #0.4545 clk = ~clk;

  // ====================================================================
  // Vector replay
  // ====================================================================

  integer         file;
  integer         fields;
  integer         cases;
  integer         errors;
  integer         lane;
  integer         cycles;
  integer         worst;
  integer         fits;
  reg [8*256-1:0] path;
  reg             load;
  reg  [31:0]     floor;
  integer         count;
  reg  [23:0]     total;
  reg  [39:0]     se;
  reg  [39:0]     see;
  reg  [39:0]     sey;
  reg  [17:0]     decay;
  reg             want_fit;
  integer         want_lane;
  reg  [15:0]     want_offset;
  reg  [15:0]     want_amplitude;
  reg  [17:0]     want_decay;

  initial begin
    errors = 0;
    cases  = 0;
    worst  = 0;
    fits   = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", path);
      $finish;
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %d %h\n", load, floor, count, total);
      if (fields == 4) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          fields = $fscanf(file, "%h %h %h %h\n", se, see, sey, decay);
          lane_se[40*lane +: 40]    = se;
          lane_see[40*lane +: 40]   = see;
          lane_sey[40*lane +: 40]   = sey;
          lane_decay[18*lane +: 18] = decay;
        end
        fields = $fscanf(file, "%d %d %h %h %h\n",
                         want_fit, want_lane, want_offset, want_amplitude, want_decay);
        sum_n = count;
        sum_y = total;

        if (load) begin
          cfg_load      <= 1'b1;
          cfg_det_floor <= floor;
          @(negedge clk);
          cfg_load <= 1'b0;
          @(negedge clk);
        end

        solve_start <= 1'b1;
        @(negedge clk);
        solve_start <= 1'b0;
        cycles = 1;
        #0.1;
        while (!solve_done && cycles < 200) begin
          @(negedge clk);
          #0.1;
          cycles = cycles + 1;
        end
        if (cycles > worst)
          worst = cycles;
        if (cycles > LIMIT) begin
          errors = errors + 1;
          $display("FAIL case %0d: solve_done after %0d cycles", cases, cycles);
        end
        if (solve_fit !== want_fit || (want_fit && solve_lane !== want_lane)
            || (!want_fit && solve_lane !== 3'd0)
            || est_offset !== want_offset || est_amplitude !== want_amplitude
            || est_decay !== want_decay) begin
          errors = errors + 1;
          $display("FAIL case %0d: fit %b/%b lane %0d/%0d ofs %h/%h amp %h/%h decay %h/%h",
                   cases, solve_fit, want_fit, solve_lane, want_lane, est_offset, want_offset,
                   est_amplitude, want_amplitude, est_decay, want_decay);
        end
        if (want_fit)
          fits = fits + 1;
        @(negedge clk);
        #0.1;
        if (solve_done) begin
          errors = errors + 1;
          $display("FAIL case %0d: solve_done longer than one cycle", cases);
        end
        repeat (3) @(negedge clk);
        cases = cases + 1;
      end
    end
    $fclose(file);

    if (cases == 0)
      errors = errors + 1;
    $display("solve_done at LANES = %0d: %0d cycles from solve_start (limit %0d)", LANES, worst, LIMIT);
    if (errors == 0)
      $display("PASS tac_solver LANES = %0d: %0d solves bit-exact, %0d fitted", LANES, cases, fits);
    else
      $display("FAIL tac_solver LANES = %0d: %0d errors in %0d solves", LANES, errors, cases);
    $finish;
  end

endmodule
