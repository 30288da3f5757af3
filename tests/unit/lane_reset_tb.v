// ======================================================================
// lane_reset_tb.v : fit lane sums across core resets with the gate closed
// ======================================================================
`timescale 1ns/1ps

module lane_reset_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_load = 1'b0;
  reg         fit_active = 1'b0;
  reg  [17:0] cfg_decay = 18'd0;
  reg  [9:0]  onset_point = 10'd0;
  reg         pass_start = 1'b0;
  reg         pt_valid = 1'b0;
  reg         pt_first = 1'b0;
  reg         pt_last = 1'b0;
  reg  [14:0] pt_value = 15'd0;
  wire        rst;
  wire        gated_lane;
  wire [17:0] lane_decay;
  wire [39:0] lane_se;
  wire [39:0] lane_see;
  wire [39:0] lane_sey;

  // ====================================================================
  // Reset, gate and lane as in hawkbit_tac
  // ====================================================================

  tac_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  wire lane_enable = rst | cfg_load | fit_active;

  tac_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_lane)
  );

  tac_fit_lane u_fit (
    .clk         (gated_lane),
    .free_clk    (clk),
    .rst         (rst),
    .scan_mode   (1'b0),
    .cfg_load    (cfg_load),
    .cfg_decay   (cfg_decay),
    .onset_point (onset_point),
    .pass_start  (pass_start),
    .pt_valid    (pt_valid),
    .pt_first    (pt_first),
    .pt_last     (pt_last),
    .pt_value    (pt_value),
    .lane_decay  (lane_decay),
    .lane_se     (lane_se),
    .lane_see    (lane_see),
    .lane_sey    (lane_sey)
  );

  // Stimulus changes on the falling edge, as the sequencer's registered
  // outputs do, so an enable raised there opens the next rising edge.
  always #0.4545 clk = ~clk;

  // ====================================================================
  // Windows
  // ====================================================================

  integer     file;
  integer     fields;
  integer     windows;
  integer     errors;
  integer     count;
  integer     point;
  integer     gap;
  integer     start;
  integer     delay;
  integer     phase;
  reg [8*256-1:0] path;
  reg         load;
  reg  [17:0] decay;
  reg  [17:0] decay_now;
  reg  [9:0]  onset;
  reg  [39:0] want_se;
  reg  [39:0] want_see;
  reg  [39:0] want_sey;
  reg  [14:0] value;

  // Minimum core reset, entered with the gate closed. Points are offered
  // until the synchronized reset falls, and the lane must drop every one
  // of them, because pass_start does not clear its valid bits. Returns on
  // the falling edge after the second rising edge that follows rst_n.
  task core_reset;
    input integer fall;
    begin
      @(negedge clk);
      #(fall * 0.001);
      rst_n = 1'b0;
      repeat (8) begin
        @(negedge clk);
        pt_valid <= 1'b1;
        pt_first <= $random;
        pt_value <= $random;
      end
      #(fall * 0.001);
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      @(negedge clk);
      pt_valid <= 1'b0;
      pt_first <= 1'b0;
    end
  endtask

  initial begin
    errors  = 0;
    windows = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL lane_reset: no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL lane_reset: cannot open %0s", path);
      $finish;
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    decay_now = 18'd0;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %d %d %d %d %d %h %h %h\n", load, decay, onset,
                       start, delay, phase, count, want_se, want_see, want_sey);
      if (fields == 10) begin
        core_reset(phase);
        repeat (delay - 3) @(negedge clk);

        // shadow load
        if (load) begin
          cfg_load    <= 1'b1;
          cfg_decay   <= decay;
          onset_point <= onset;
          decay_now    = decay;
          @(negedge clk);
          cfg_load    <= 1'b0;
        end

        // pass start, alone or with the first point
        pass_start <= 1'b1;
        fit_active <= 1'b1;
        if (start == 0) begin
          @(negedge clk);
          pass_start <= 1'b0;
          repeat (3) @(negedge clk);
        end

        for (point = 0; point < count; point = point + 1) begin
          fields = $fscanf(file, "%h %d\n", value, gap);
          pt_valid <= 1'b1;
          pt_first <= (point == 0);
          pt_last  <= (point == count - 1);
          pt_value <= value;
          @(negedge clk);
          pass_start <= 1'b0;
          pt_valid   <= 1'b0;
          pt_first   <= 1'b0;
          pt_last    <= 1'b0;
          pt_value   <= 15'h5a5a;
          if (point != count - 1)
            repeat (gap - 1) @(negedge clk);
        end

        // eight-cycle drain, then the gate closes
        repeat (7) @(negedge clk);
        fit_active <= 1'b0;
        repeat (3) @(negedge clk);
        if (lane_se !== want_se || lane_see !== want_see || lane_sey !== want_sey
            || lane_decay !== decay_now) begin
          errors = errors + 1;
          $display("FAIL window %0d: se %h/%h see %h/%h sey %h/%h decay %h/%h",
                   windows, lane_se, want_se, lane_see, want_see, lane_sey, want_sey,
                   lane_decay, decay_now);
        end
        windows = windows + 1;
      end
    end
    $fclose(file);

    if (windows == 0)
      errors = errors + 1;
    if (errors == 0)
      $display("PASS lane_reset: %0d windows after minimum resets, bit-exact", windows);
    else
      $display("FAIL lane_reset: %0d errors in %0d windows", errors, windows);
    $finish;
  end

endmodule
