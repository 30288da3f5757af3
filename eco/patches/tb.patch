--- a/tb/hawkbit_tac_tb.v
+++ b/tb/hawkbit_tac_tb.v
@@ -18,6 +18,7 @@
 //   DR-09    none                       placed timing, outside the bench
 //   DR-10    none                       floorplan, outside the bench
 //   DR-11    test=workload, cases       PERF_RETRY within 8,800 and within the pass schedule
+//   DR-23    test=reset, erase          ID and ERASE_COUNT in the first cycle after each reset
 
 module hawkbit_tac_tb;
 
@@ -53,11 +54,12 @@
 localparam [11:0] REG_PERF_RETRY    = 12'h0A8;
 localparam [11:0] REG_PERF_LATENCY  = 12'h0AC;
 localparam [11:0] REG_LANES         = 12'h0B0;
+localparam [11:0] REG_ERASE_COUNT   = 12'h0B4;
 localparam [11:0] REG_PASS1_EST     = 12'h0C0;
 localparam [11:0] REG_PASS2_EST     = 12'h0C4;
 localparam [11:0] REG_PASS3_EST     = 12'h0C8;
 
-localparam [31:0] ID_VALUE          = 32'h5441_4301;
+localparam [31:0] ID_VALUE          = 32'h5441_4302;
 
 localparam [31:0] CMD_ARM           = 32'd1;
 localparam [31:0] CMD_RETRY         = 32'd2;
@@ -693,6 +695,12 @@
 integer last_ar_edge;
 integer last_bvalid_cycle;
 
+// The same handshakes as clk edges, each kept as the value that cycle takes
+// at the edge. The csr_clk edge after a step is the second clk edge on.
+integer last_aw_cycle;
+integer last_w_cycle;
+integer last_ar_cycle;
+
 initial begin
     csr_ready_pct = 100;
     step_mark     = -1.0;
@@ -791,14 +799,14 @@
                 csr_awvalid = 1'b1;
                 csr_awaddr  = wr_address;
                 aw_fire     = csr_awready;
-                if (aw_fire) last_aw_edge = csr_edges + 1;
+                if (aw_fire) begin last_aw_edge = csr_edges + 1; last_aw_cycle = cycle + 2; end
             end
             if (!w_done && w_delay == 0) begin
                 csr_wvalid = 1'b1;
                 csr_wdata  = wr_data;
                 csr_wstrb  = wr_strobe;
                 w_fire     = csr_wready;
-                if (w_fire) last_w_edge = csr_edges + 1;
+                if (w_fire) begin last_w_edge = csr_edges + 1; last_w_cycle = cycle + 2; end
             end
             if (aw_delay > 0) aw_delay = aw_delay - 1;
             if (w_delay > 0)  w_delay  = w_delay - 1;
@@ -846,7 +854,7 @@
                 csr_arvalid = 1'b1;
                 csr_araddr  = rd_address;
                 ar_fire     = csr_arready;
-                if (ar_fire) last_ar_edge = csr_edges + 1;
+                if (ar_fire) begin last_ar_edge = csr_edges + 1; last_ar_cycle = cycle + 2; end
             end
             csr_rready = random_below(100) < csr_ready_pct;
             if (csr_rvalid === 1'b1) begin
@@ -1070,6 +1078,139 @@
 endtask
 
 // ======================================================================
+// Erasure count
+// ======================================================================
+
+localparam integer PROBE_DEPTH = 4096;
+localparam integer EDGE_SLACK  = 1;
+
+integer erase_expected;
+integer mark_prefix [0:OUT_SLOT/2];
+integer probe_edge  [0:PROBE_DEPTH-1];
+integer probe_value [0:PROBE_DEPTH-1];
+integer probe_count;
+integer retry_edge;
+integer retry_response;
+integer retry_old;
+
+initial begin
+    erase_expected = 0;
+    probe_count    = 0;
+    retry_edge     = 0;
+    retry_response = 0;
+    retry_old      = 0;
+end
+
+function automatic integer word_marks(input integer slot, input integer word);
+    integer    beat;
+    integer    lane;
+    reg [35:0] line;
+    begin
+        word_marks = 0;
+        for (beat = 2 * word; beat < 2 * word + 2; beat = beat + 1) begin
+            line = out_mem[slot * OUT_SLOT + beat];
+            for (lane = 0; lane < 4; lane = lane + 1)
+                word_marks = word_marks + line[8 * lane + 6];
+        end
+    end
+endfunction
+
+function automatic integer window_marks(input integer slot);
+    integer word;
+    begin
+        window_marks = 0;
+        for (word = 0; word < out_count[slot] / 2; word = word + 1)
+            window_marks = window_marks + word_marks(slot, word);
+    end
+endfunction
+
+// Call right after the RETRY write. The count it leaves becomes unknown
+// until check_results reads the final value.
+task automatic start_probes;
+    begin
+        retry_edge     = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
+        retry_response = last_bvalid_cycle;
+        retry_old      = erase_expected;
+        probe_count    = 0;
+        erase_expected = -1;
+    end
+endtask
+
+task automatic probe_erase(output [31:0] value);
+    begin
+        csr_read(REG_ERASE_COUNT, value);
+        if (probe_count < PROBE_DEPTH) begin
+            probe_edge[probe_count]  = last_ar_cycle;
+            probe_value[probe_count] = value;
+            probe_count = probe_count + 1;
+        end
+    end
+endtask
+
+// A read taken at edge T shows the count after edge T + 3. RETRY is taken
+// between its write handshake and CMD_TAKE_LIMIT edges after its write
+// response, and clears the count one edge later. Pass 4 writes word w at
+// PERF_RETRY - 2 (M - 1 - w) edges after the take. The take is not visible
+// at the ports, so a read may match any prefix sum between the words
+// surely written and those possibly written, and every bound is widened
+// by EDGE_SLACK.
+task automatic judge_probes(input integer slot, input integer perf, input string what);
+    integer i;
+    integer k;
+    integer words;
+    integer seen;
+    integer take_last;
+    integer cleared;
+    integer early;
+    integer late;
+    integer low;
+    integer high;
+    integer allowed;
+    integer floor_value;
+    integer in_pass4;
+    begin
+        words = out_count[slot] / 2;
+        mark_prefix[0] = 0;
+        for (k = 0; k < words; k = k + 1)
+            mark_prefix[k + 1] = mark_prefix[k] + word_marks(slot, k);
+        take_last   = retry_response + CMD_TAKE_LIMIT;
+        cleared     = take_last + 1 + EDGE_SLACK;
+        floor_value = 0;
+        in_pass4    = 0;
+        for (i = 0; i < probe_count; i = i + 1) begin
+            seen  = probe_edge[i] + 3;
+            early = retry_edge + perf - EDGE_SLACK - seen;
+            late  = take_last + EDGE_SLACK + perf - seen;
+            high  = (early <= 0) ? words : words - (early + 1) / 2;
+            low   = (late <= 0) ? words : words - (late + 1) / 2;
+            if (high < 0) high = 0;
+            if (low < 0)  low  = 0;
+            if (high > 0 && low < words) in_pass4 = in_pass4 + 1;
+
+            allowed = 0;
+            if (seen < cleared && (retry_old < 0 || probe_value[i] == retry_old))
+                allowed = 1;
+            if (seen >= retry_edge + 1 - EDGE_SLACK)
+                for (k = low; k <= high; k = k + 1)
+                    if (probe_value[i] == mark_prefix[k]) allowed = 1;
+            if (!allowed)
+                report_error({$sformatf("%s: ERASE_COUNT read at edge %0d (RETRY at %0d) returned %0d,",
+                                        what, probe_edge[i], retry_edge, probe_value[i]),
+                              $sformatf(" expected %0d to %0d (words %0d to %0d)", mark_prefix[low],
+                                        mark_prefix[high], low, high),
+                              (seen < cleared) ? $sformatf(" or %0d before the clear", retry_old) : ""});
+            if (seen >= cleared) begin
+                if (probe_value[i] < floor_value)
+                    report_error($sformatf("%s: ERASE_COUNT fell from %0d to %0d at edge %0d",
+                                           what, floor_value, probe_value[i], probe_edge[i]));
+                floor_value = probe_value[i];
+            end
+        end
+        $display("erase count %s: %0d reads, %0d of them in pass 4, PERF_RETRY %0d", what, probe_count, in_pass4, perf);
+    end
+endtask
+
+// ======================================================================
 // Case flow
 // ======================================================================
 
@@ -1167,6 +1308,7 @@
     integer    length;
     reg [31:0] perf;
     reg [31:0] latency;
+    reg [31:0] count;
     begin
         length = expected_status(slot, REG_WIN_LENGTH, found);
         push_expected(slot);
@@ -1174,6 +1316,8 @@
         csr_write(REG_IRQ_ENABLE, IRQ_DONE);
         csr_command(CMD_RETRY, RESP_OKAY);
         start = last_bvalid_cycle;
+        start_probes;
+        probe_erase(count);
         while (csr_irq !== 1'b1 && cycle - start < 4 * length + 4000) csr_step(0);
         bench_cycles = cycle - start;
         if (csr_irq !== 1'b1) begin
@@ -1188,6 +1332,7 @@
         csr_read(REG_PERF_RETRY, perf);
         csr_read(REG_PERF_LATENCY, latency);
         check_retry_time(length, perf, latency, slot_case[slot]);
+        judge_probes(slot, perf, slot_case[slot]);
         if (bench_cycles >= 0 && (bench_cycles - $signed(perf) < -CROSS_EARLY ||
                                   bench_cycles - $signed(perf) > CROSS_LATE))
             report_error($sformatf("%s: %0d cycles from RETRY response to DONE interrupt, PERF_RETRY %0d",
@@ -1204,7 +1349,11 @@
     reg [31:0] status;
     reg [31:0] fit;
     integer    found;
+    integer    marks;
     begin
+        marks = window_marks(slot);
+        csr_expect(REG_ERASE_COUNT, marks, 32'hFFFF_FFFF, {slot_case[slot], " ERASE_COUNT"});
+        erase_expected = marks;
         for (i = 0; i < st_count[slot]; i = i + 1) begin
             address = st_mem[slot * REG_SLOT + i][43:32];
             csr_expect(address, st_mem[slot * REG_SLOT + i][31:0], 32'hFFFF_FFFF,
@@ -1297,6 +1446,7 @@
         core_left = (kind != 1) ? CORE_RESET_MIN : 0;
         csr_left  = (kind != 0) ? 2 * CSR_RESET_MIN : 0;
         csr_wait  = (kind == 2) ? skew : 0;
+        if (core_left > 0) erase_expected = 0;
         if (core_left > 0) rst_n = 1'b0;
         if (csr_left > 0 && csr_wait == 0) csr_rst_n = 1'b0;
         if (csr_rst_n == 1'b0 && reset_noise != 0) randomize_csr_inputs;
@@ -1520,6 +1670,7 @@
     integer    found;
     integer    start;
     integer    drain_start;
+    integer    held_count;
     reg [31:0] status;
     string     what;
     begin
@@ -1548,6 +1699,14 @@
             end
         end
 
+        // Count that csr_rst_n alone must leave. Capture keeps the last
+        // retry's count, passes 1 to 3 hold the cleared one.
+        case (phase)
+            0:       held_count = erase_expected;
+            3:       held_count = window_marks(0);
+            default: held_count = 0;
+        endcase
+
         pulse_reset(kind, skew, 1);
 
         if (kind == 0) begin
@@ -1557,6 +1716,7 @@
                 csr_read(REG_ID, status);
                 if (status != ID_VALUE)
                     report_error($sformatf("%s: ID read %08h in the first cycle after rst_n", what, status));
+                csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, {what, " ERASE_COUNT after rst_n"});
                 check_core_cleared(what);
             end else begin
                 play_on = 0;
@@ -1568,6 +1728,7 @@
             csr_read(REG_ID, status);
             if (status != ID_VALUE)
                 report_error($sformatf("%s: ID read %08h in the first cycle after both resets", what, status));
+            csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, {what, " ERASE_COUNT after both resets"});
             check_registers_reset(what);
             check_core_cleared(what);
             apply_config(0);
@@ -1579,6 +1740,8 @@
             // registers are rewritten before RETRY, which loads them again.
             csr_read(REG_ID, status);
             if (status != ID_VALUE) report_error($sformatf("%s: ID read %08h in the first cycle after csr_rst_n", what, status));
+            if (held_count >= 0)
+                csr_expect(REG_ERASE_COUNT, held_count, 32'hFFFF_FFFF, {what, " ERASE_COUNT after csr_rst_n"});
             check_registers_reset(what);
             apply_config(0);
             if (phase == 0) finish_case(0, 1);
@@ -1672,6 +1835,8 @@
     integer    drained_before;
     integer    handshake_before;
     integer    start;
+    integer    count_before;
+    reg [31:0] count;
     reg [31:0] status;
     string     what;
     begin
@@ -1682,6 +1847,7 @@
         push_expected(0);
         drained_before   = exp_rd;
         handshake_before = last_w_edge;
+        count_before     = erase_expected;
         mark_step;
         fork
             csr_write_lead(REG_CMD, CMD_RETRY, 4'h1, 0, resp, outcome);
@@ -1690,13 +1856,22 @@
                 pulse_reset(1, 0, 0);
             end
         join
+        csr_read(REG_ERASE_COUNT, count);
         start = cycle;
         while (exp_rd == drained_before && cycle - start < 2 * length + 1000) @(negedge clk);
         while (exp_rd != exp_wr && exp_rd != drained_before && cycle - start < 4 * length + 2000) @(negedge clk);
+        // A RETRY that the reset drops after the core took it clears the
+        // count, so a lost one that was written may leave either value.
         if (exp_rd == drained_before) begin
             flush_expected;
             $display("%s: RETRY lost, response %0d", what, outcome == 0 ? resp : 2'd3);
+            if (count_before >= 0 && count != count_before && (count != 0 || last_w_edge == handshake_before))
+                report_error($sformatf("%s: ERASE_COUNT %0d after a lost RETRY, expected %0d%s", what, count,
+                                       count_before, (last_w_edge == handshake_before) ? "" : " or 0"));
+            erase_expected = count;
         end else begin
+            if (count != 0)
+                report_error($sformatf("%s: ERASE_COUNT %0d before pass 4 of a RETRY taken, expected 0", what, count));
             $display("%s: RETRY taken, response %0d", what, outcome == 0 ? resp : 2'd3);
             if (last_w_edge == handshake_before)
                 report_error($sformatf("%s: retry run by a write that was never taken", what));
@@ -1721,11 +1896,13 @@
     reg [31:0] status;
     begin
         @(negedge clk);
-        rst_n = 1'b0;
+        rst_n          = 1'b0;
+        erase_expected = 0;
         wait_cycles(2 * CORE_RESET_MIN);
         read_status(status);
         if (!status[0])
             report_error($sformatf("STATUS %08h with rst_n asserted, expected CORE_RESET", status));
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT with rst_n asserted");
         csr_command(CMD_ARM, RESP_SLVERR);
         csr_command(CMD_RETRY, RESP_SLVERR);
         @(negedge clk);
@@ -1791,7 +1968,7 @@
                 1:  address = 12'h03C;
                 2:  address = 12'h060;
                 3:  address = 12'h07C;
-                4:  address = 12'h0B4;
+                4:  address = 12'h0B8;
                 5:  address = 12'h0BC;
                 6:  address = 12'h0CC;
                 7:  address = 12'h0D0;
@@ -1949,6 +2126,8 @@
         csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
         csr_write_lead(REG_LANES, 32'h0, 4'hF, 0, resp, outcome);
         csr_expect(REG_LANES, lanes, 32'hFFFF_FFFF, "LANES after a write");
+        csr_write_resp(REG_ERASE_COUNT, random32(0), 4'hF, RESP_OKAY);
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT after a write");
     end
 endtask
 
@@ -2054,6 +2233,7 @@
         if (status[3:1] != STATE_RETRY)
             report_error($sformatf("STATUS %08h while pass 4 waits, expected retry", status));
         csr_expect(REG_IRQ_STATUS, 0, IRQ_DONE, "no DONE while pass 4 waits for the drain");
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT while pass 4 waits for the drain");
         csr_command(CMD_RETRY, RESP_OKAY);
         wait_cycles(16);
         csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED | IRQ_DONE, "RETRY while pass 4 waits is refused");
@@ -2138,6 +2318,198 @@
 endtask
 
 // ======================================================================
+// Test: erasure count
+// ======================================================================
+
+// Edge at a share, in percent, of pass 4 of the window in the slot,
+// placed from the PERF_RETRY of an earlier retry of that window.
+function automatic integer pass4_edge(input integer slot, input integer perf, input integer share);
+    integer words;
+    begin
+        words      = out_count[slot] / 2;
+        pass4_edge = retry_edge + perf - 2 * words + (2 * words * share) / 100;
+    end
+endfunction
+
+task automatic probe_until(input integer target);
+    reg [31:0] value;
+    begin
+        while (cycle + 8 < target) probe_erase(value);
+        while (cycle < target) @(negedge clk);
+    end
+endtask
+
+task automatic probe_until_done(input string what);
+    integer    start;
+    reg [31:0] value;
+    begin
+        start = cycle;
+        while (csr_irq !== 1'b1 && cycle - start < 2 * RETRY_LIMIT) probe_erase(value);
+        if (csr_irq !== 1'b1) report_error($sformatf("%s: no DONE interrupt", what));
+    end
+endtask
+
+task automatic expect_inside_pass4(input [31:0] value, input integer full, input string what);
+    begin
+        if (value == 0 || value >= full)
+            report_error($sformatf("%s: ERASE_COUNT %0d, expected a partial count of %0d", what, value, full));
+    end
+endtask
+
+// RETRY of a held window, with ERASE_COUNT read back to back until DONE.
+// With refuse set, a second RETRY is written halfway through pass 4.
+task automatic retry_probed(input integer slot, input integer perf_before, input integer refuse,
+                            output integer perf);
+    string what;
+    begin
+        what = {slot_case[slot], " probed"};
+        push_expected(slot);
+        clear_irq;
+        csr_write(REG_IRQ_ENABLE, IRQ_DONE);
+        csr_command(CMD_RETRY, RESP_OKAY);
+        start_probes;
+        if (refuse != 0) begin
+            probe_until(pass4_edge(slot, perf_before, 50));
+            csr_command(CMD_RETRY, RESP_OKAY);
+        end
+        probe_until_done(what);
+        csr_expect(REG_IRQ_STATUS, (refuse != 0) ? (IRQ_DONE | IRQ_REFUSED) : IRQ_DONE, IRQ_DONE | IRQ_REFUSED,
+                   {what, " IRQ_STATUS after DONE"});
+        csr_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED);
+        csr_write(REG_IRQ_ENABLE, 0);
+        csr_read(REG_PERF_RETRY, perf);
+        judge_probes(slot, perf, what);
+        check_results(slot);
+        wait_drained(what);
+    end
+endtask
+
+// Release rst_n at a step, so that the next read is taken at the first
+// csr_clk edge after the reset.
+task automatic core_reset_in_pass4;
+    integer    start;
+    reg [31:0] status;
+    begin
+        @(negedge clk);
+        while (csr_clk !== 1'b1) @(negedge clk);
+        rst_n          = 1'b0;
+        erase_expected = 0;
+        start = cycle;
+        read_status(status);
+        while (!status[0] && cycle - start < 64) read_status(status);
+        if (!status[0]) report_error("STATUS.CORE_RESET not set with rst_n asserted in pass 4");
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT with rst_n asserted in pass 4");
+        wait_cycles(CORE_RESET_MIN);
+        @(negedge clk);
+        while (csr_clk !== 1'b1) @(negedge clk);
+        rst_n     = 1'b1;
+        step_mark = $realtime;
+    end
+endtask
+
+task automatic test_erase;
+    integer    full;
+    integer    perf_first;
+    integer    perf;
+    integer    perf_reset;
+    reg [31:0] value;
+    begin
+        load_case(0, "eco/erase_8k");
+        load_case(1, "eqsat");
+        det_mode = 1;
+        det_pct  = 50 + random_below(50);
+        full     = window_marks(0);
+
+        // Every sample of erase_8k is marked, so a read in pass 4 shows
+        // how many words were written. The repeated retry also carries a
+        // RETRY that is refused in pass 4.
+        run_case(0);
+        csr_read(REG_PERF_RETRY, perf_first);
+        retry_probed(0, perf_first, 1, perf);
+        if (perf != perf_first)
+            $display("PERF_RETRY %0d on the repeated retry, %0d on the first", perf, perf_first);
+        csr_expect(REG_ERASE_COUNT | 12'h3, full, 32'hFFFF_FFFF, "ERASE_COUNT at an unaligned address");
+        csr_write_resp(REG_ERASE_COUNT, random32(0), 4'hF, RESP_OKAY);
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT after a write");
+
+        // rst_n alone in pass 4
+        clear_irq;
+        csr_command(CMD_RETRY, RESP_OKAY);
+        start_probes;
+        probe_until(pass4_edge(0, perf, 10 + random_below(80)));
+        probe_erase(value);
+        expect_inside_pass4(value, full, "before rst_n");
+        if (perf == perf_first) judge_probes(0, perf, "before rst_n");
+        core_reset_in_pass4;
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT in the first cycle after rst_n in pass 4");
+        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the second cycle after rst_n in pass 4");
+        check_core_cleared("rst_n in pass 4");
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT after rst_n and a refused RETRY");
+
+        // csr_rst_n alone in pass 4, after which the count goes on to the
+        // whole window
+        clear_irq;
+        arm_and_capture(0);
+        push_expected(0);
+        csr_command(CMD_RETRY, RESP_OKAY);
+        start_probes;
+        probe_until(pass4_edge(0, perf, 10 + random_below(80)));
+        pulse_reset(1, 0, 1);
+        probe_erase(value);
+        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the second cycle after csr_rst_n in pass 4");
+        expect_inside_pass4(value, full, "first cycle after csr_rst_n");
+        check_registers_reset("csr_rst_n in pass 4");
+        apply_config(0);
+        csr_write(REG_IRQ_ENABLE, IRQ_DONE);
+        probe_until_done("csr_rst_n in pass 4");
+        csr_write(REG_IRQ_STATUS, IRQ_DONE);
+        csr_write(REG_IRQ_ENABLE, 0);
+        csr_read(REG_PERF_RETRY, perf_reset);
+        judge_probes(0, perf_reset, "csr_rst_n in pass 4");
+        check_results(0);
+        wait_drained("csr_rst_n in pass 4");
+
+        // both resets in pass 4
+        clear_irq;
+        csr_command(CMD_RETRY, RESP_OKAY);
+        start_probes;
+        probe_until(pass4_edge(0, perf, 10 + random_below(80)));
+        probe_erase(value);
+        expect_inside_pass4(value, full, "before both resets");
+        if (perf == perf_first) judge_probes(0, perf, "before both resets");
+        pulse_reset(2, random_below(12), 1);
+        csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT in the first cycle after both resets in pass 4");
+        csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the second cycle after both resets in pass 4");
+        check_registers_reset("both resets in pass 4");
+        check_core_cleared("both resets in pass 4");
+
+        // Marks spread unevenly over eqsat's words. A write, ARM, a refused
+        // RETRY and DISARM all leave the count.
+        run_case(1);
+        full = window_marks(1);
+        csr_write_resp(REG_ERASE_COUNT, random32(0), 4'hF, RESP_OKAY);
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT of eqsat after a write");
+        clear_irq;
+        csr_command(CMD_ARM, RESP_OKAY);
+        wait_cycles(12);
+        expect_state(STATE_ARMED, "ARM after a retry");
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT after ARM");
+        csr_command(CMD_RETRY, RESP_OKAY);
+        wait_cycles(16);
+        csr_expect(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "RETRY while armed is refused");
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT after a refused RETRY");
+        csr_command(CMD_DISARM, RESP_OKAY);
+        wait_cycles(12);
+        expect_state(STATE_IDLE, "DISARM after a retry");
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT after DISARM");
+        clear_irq;
+        arm_and_capture(1);
+        csr_expect(REG_ERASE_COUNT, full, 32'hFFFF_FFFF, "ERASE_COUNT after a capture");
+        retry_probed(1, 0, 0, perf);
+    end
+endtask
+
+// ======================================================================
 // Main sequence
 // ======================================================================
 
@@ -2169,6 +2541,7 @@
     judge     = 1;
     step_mark = $realtime;
     csr_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after reset");
+    csr_expect(REG_ERASE_COUNT, 0, 32'hFFFF_FFFF, "ERASE_COUNT in the second cycle after reset");
     wait_core_ready(64);
     csr_read(REG_LANES, lanes);
 
@@ -2177,6 +2550,7 @@
     else if (test_name == "reset") test_reset;
     else if (test_name == "handshake") test_handshake;
     else if (test_name == "powerup") test_powerup;
+    else if (test_name == "erase") test_erase;
     else report_error($sformatf("unknown test %s", test_name));
 
     finish_run;
--- a/tb/xprop_tb.v
+++ b/tb/xprop_tb.v
@@ -15,9 +15,10 @@
 localparam      WAIT_LIMIT    = 32;
 localparam      WORDS         = 64;
 
-localparam [31:0] ID_VALUE       = 32'h5441_4301;
-localparam [11:0] REG_ID         = 12'h000;
-localparam [11:0] REG_IRQ_ENABLE = 12'h010;
+localparam [31:0] ID_VALUE        = 32'h5441_4302;
+localparam [11:0] REG_ID          = 12'h000;
+localparam [11:0] REG_IRQ_ENABLE  = 12'h010;
+localparam [11:0] REG_ERASE_COUNT = 12'h0B4;
 
 // ======================================================================
 // Device
@@ -303,6 +304,10 @@
             $display("ERROR  ID reads %h, expected %h", value, ID_VALUE);
             failures = failures + 1;
         end
+        if (address == REG_ERASE_COUNT && value !== 32'd0) begin
+            $display("ERROR  ERASE_COUNT reads %h after reset, expected 0", value);
+            failures = failures + 1;
+        end
     end
     csr_write(REG_IRQ_ENABLE, 32'd0);
     repeat (SETTLE_CYCLES) csr_step;
