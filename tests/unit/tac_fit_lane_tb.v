// ======================================================================
// tac_fit_lane_tb.v : self-checking testbench of one fit lane
// ======================================================================
`timescale 1ns/1ps

module tac_fit_lane_tb;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         cfg_load = 1'b0;
  reg  [17:0] cfg_decay = 18'd0;
  reg  [9:0]  onset_point = 10'd0;
  reg         pass_start = 1'b0;
  reg         pt_valid = 1'b0;
  reg         pt_first = 1'b0;
  reg         pt_last = 1'b0;
  reg  [14:0] pt_value = 15'd0;
  wire [17:0] lane_decay;
  wire [39:0] lane_se;
  wire [39:0] lane_see;
  wire [39:0] lane_sey;

  tac_fit_lane dut (
    .clk         (clk),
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

  // stimulus changes on the falling edge, so every input is sampled
  // exactly one rising edge later
  always #0.4545 clk = ~clk;

  // ====================================================================
  // Vector replay
  // ====================================================================

  integer     file;
  integer     fields;
  integer     cases;
  integer     errors;
  integer     count;
  integer     point;
  integer     gap;
  reg [8*256-1:0] path;
  reg         load;
  reg  [17:0] decay;
  reg  [17:0] decay_now;
  reg  [9:0]  onset;
  reg  [39:0] want_se;
  reg  [39:0] want_see;
  reg  [39:0] want_sey;
  reg  [14:0] value;

  task check_sums;
    input [8*8-1:0] when;
    begin
      if (lane_se !== want_se || lane_see !== want_see || lane_sey !== want_sey
          || lane_decay !== decay_now) begin
        errors = errors + 1;
        $display("FAIL case %0d (%0s): se %h/%h see %h/%h sey %h/%h decay %h/%h",
                 cases, when, lane_se, want_se, lane_see, want_see, lane_sey, want_sey,
                 lane_decay, decay_now);
      end
    end
  endtask

  initial begin
    errors = 0;
    cases  = 0;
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
    decay_now = 18'd0;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %d %d %h %h %h\n",
                       load, decay, onset, count, want_se, want_see, want_sey);
      if (fields == 7) begin
        @(negedge clk);
        cfg_load    <= load;
        cfg_decay   <= decay;
        onset_point <= onset;
        if (load)
          decay_now = decay;
        @(negedge clk);
        cfg_load   <= 1'b0;
        pass_start <= 1'b1;
        @(negedge clk);
        pass_start <= 1'b0;
        repeat (3) @(negedge clk);

        for (point = 0; point < count; point = point + 1) begin
          fields = $fscanf(file, "%h %d\n", value, gap);
          pt_valid <= 1'b1;
          pt_first <= (point == 0);
          pt_last  <= (point == count - 1);
          pt_value <= value;
          @(negedge clk);
          pt_valid <= 1'b0;
          pt_first <= 1'b0;
          pt_last  <= 1'b0;
          pt_value <= 15'h5a5a;
          if (point != count - 1)
            repeat (gap - 1) @(negedge clk);
        end

        // final eight cycles after the pt_last cycle, then held
        repeat (7) @(negedge clk);
        #0.1;
        check_sums("final");
        repeat (20) @(negedge clk);
        #0.1;
        check_sums("held");
        cases = cases + 1;
      end
    end
    $fclose(file);

    if (cases == 0)
      errors = errors + 1;
    if (errors == 0)
      $display("PASS tac_fit_lane: %0d passes bit-exact", cases);
    else
      $display("FAIL tac_fit_lane: %0d errors in %0d passes", errors, cases);
    $finish;
  end

endmodule
