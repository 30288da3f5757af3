diff --git a/rtl/hawkbit_tac.v b/rtl/hawkbit_tac.v
index a434605..ee9a99f 100644
--- a/rtl/hawkbit_tac.v
+++ b/rtl/hawkbit_tac.v
@@ -84,6 +84,7 @@ wire [95:0]         st_pass_est;
 wire [39:0]         st_syy;
 wire [31:0]         st_perf_retry;
 wire [7:0]          st_perf_latency;
+wire [13:0]         st_erase_count;
 wire                ev_clear;
 wire                ev_captured;
 wire                ev_done;
@@ -286,6 +287,7 @@ tac_csr #(
     .st_syy           (st_syy),
     .st_perf_retry    (st_perf_retry),
     .st_perf_latency  (st_perf_latency),
+    .st_erase_count   (st_erase_count),
     .est_offset       (est_offset),
     .est_amplitude    (est_amplitude),
     .est_decay        (est_decay),
@@ -513,7 +515,8 @@ tac_erasure u_erasure (
     .sl_s8_soft      (sl_s8_soft),
     .out_we          (out_we),
     .out_waddr       (out_waddr),
-    .out_wdata       (out_wdata)
+    .out_wdata       (out_wdata),
+    .st_erase_count  (st_erase_count)
 );
 
 // ----------------------------------------------------------------------
diff --git a/rtl/tac_csr.v b/rtl/tac_csr.v
index 736eba3..a8aecc8 100644
--- a/rtl/tac_csr.v
+++ b/rtl/tac_csr.v
@@ -54,6 +54,7 @@ module tac_csr #(
     input      [39:0]  st_syy,
     input      [31:0]  st_perf_retry,
     input      [7:0]   st_perf_latency,
+    input      [13:0]  st_erase_count,
     input      [15:0]  est_offset,
     input      [15:0]  est_amplitude,
     input      [17:0]  est_decay,
@@ -94,11 +95,12 @@ module tac_csr #(
     localparam IDX_PERF_RETRY    = 42;
     localparam IDX_PERF_LATENCY  = 43;
     localparam IDX_LANES         = 44;
+    localparam IDX_ERASE_COUNT   = 45;
     localparam IDX_PASS1_EST     = 48;
     localparam IDX_PASS2_EST     = 49;
     localparam IDX_PASS3_EST     = 50;
 
-    localparam [31:0] BLOCK_ID         = 32'h5441_4301;
+    localparam [31:0] BLOCK_ID         = 32'h5441_4302;
 
     // ==================================================================
     // Input registers
@@ -404,7 +406,7 @@ module tac_csr #(
     assign read_word[IDX_PERF_RETRY]    = st_perf_retry;
     assign read_word[IDX_PERF_LATENCY]  = {24'd0, st_perf_latency};
     assign read_word[IDX_LANES]         = LANES;
-    assign read_word[45]                = 32'd0;
+    assign read_word[IDX_ERASE_COUNT]   = {18'd0, st_erase_count};
     assign read_word[46]                = 32'd0;
     assign read_word[47]                = 32'd0;
     assign read_word[IDX_PASS1_EST]     = st_pass_est[31:0];
diff --git a/rtl/tac_erasure.v b/rtl/tac_erasure.v
index f185994..90dd2e4 100644
--- a/rtl/tac_erasure.v
+++ b/rtl/tac_erasure.v
@@ -16,7 +16,8 @@ module tac_erasure (
   input  [23:0] sl_s8_soft,
   output        out_we,
   output [9:0]  out_waddr,
-  output [63:0] out_wdata
+  output [63:0] out_wdata,
+  output [13:0] st_erase_count
 );
 
   genvar i, j, b, l, o;
@@ -485,4 +486,29 @@ module tac_erasure (
   assign out_waddr = er_s13_addr;
   assign out_wdata = er_s13_word;
 
+  // ====================================================================
+  // Erasure count
+  // ====================================================================
+
+  // Status only: the count follows the output buffer writes one cycle
+  // later and feeds no mark or soft sample, so it is not a band stage.
+  reg  [3:0]  er_word_marks;
+  reg  [13:0] er_count;
+  integer     sample;
+
+  always @(*) begin
+    er_word_marks = 4'd0;
+    for (sample = 0; sample < 8; sample = sample + 1)
+      er_word_marks = er_word_marks + {3'd0, er_s13_word[8 * sample + 6]};
+  end
+
+  always @(posedge clk) begin
+    if (unit_rst | cfg_load)
+      er_count <= 14'd0;
+    else if (er_s13_write)
+      er_count <= er_count + {10'd0, er_word_marks};
+  end
+
+  assign st_erase_count = er_count;
+
 endmodule
