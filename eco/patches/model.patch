--- a/model/README.rst
+++ b/model/README.rst
@@ -27,9 +27,11 @@
    ``capture(beats, window_reg, pt_reg)``     window samples, L, start word, P0,
                                               beats taken, lost beats
    ``retry(window, onset, config, lanes)``    per-pass sums, winners and estimates,
-                                              S_yy of pass 3, output bytes of pass 4
-   ``run(registers, beats, lanes)``           all of the above, the status registers
-                                              and the detector beats
+                                              S_yy of pass 3, output bytes of pass 4,
+                                              erasure count and its sum by word
+   ``run(registers, beats, lanes)``           all of the above, the status registers,
+                                              ``ID`` and ``ERASE_COUNT`` and the
+                                              detector beats
    ========================================== =========================================
 
 Vectors
@@ -62,6 +64,9 @@
    ``.st.hex``    AAADDDDDDDD  status registers after the retry, end FFFFFFFFFFF
    ============== ============ ===============================================
 
+``ID`` and ``ERASE_COUNT`` are not written to ``.st.hex``, so the vectors
+stay those of release 1.3.
+
 Cases
 =====
 
@@ -131,6 +136,8 @@
 implementation of the formulas, the capture rules, the onset-anchored basis
 against a basis started at point 0 (DR-01), the convergence of the estimate
 over passes 1 to 3 (DR-02), that ``gain``, ``carry``, ``half_up`` and
-``half_down`` reach their rounding edges, and that the committed vectors
-equal a fresh run of the generator. The fresh run is written to ``$TAC_MODEL_SCRATCH``,
+``half_down`` reach their rounding edges, that the erasure count and its
+sum by word equal the marks in the drained beats (seven cases, one of them
+without marks, and a fully marked window of 8,192 samples), and that the
+committed vectors equal a fresh run of the generator. The fresh run is written to ``$TAC_MODEL_SCRATCH``,
 or to the system temporary folder when it is not set.
--- a/model/tac_model.py
+++ b/model/tac_model.py
@@ -8,6 +8,7 @@
 # Register map
 # ======================================================================
 
+REG_ID            = 0x000
 REG_CMD           = 0x004
 REG_WINDOW        = 0x014
 REG_POST_TRIGGER  = 0x018
@@ -30,10 +31,13 @@
 REG_FIT_SYY_LO    = 0x0A0
 REG_FIT_SYY_HI    = 0x0A4
 REG_LANES         = 0x0B0
+REG_ERASE_COUNT   = 0x0B4
 REG_PASS1_EST     = 0x0C0
 REG_PASS2_EST     = 0x0C4
 REG_PASS3_EST     = 0x0C8
 
+BLOCK_ID = 0x5441_4302
+
 RESET_VALUES = {
     REG_WINDOW:        128,
     REG_POST_TRIGGER:  512,
@@ -357,15 +361,21 @@
     c, y, a, s = sample_path(x, onset, estimate, config)
     q, energy, mark = erasure(y, a, config)
     out_bytes = (mark << 6) | (s & 0x3F)
+
+    # erasure count after each output word, in write order
+    erase_prefix = np.cumsum(mark.reshape(-1, WORD_SAMPLES).sum(axis=1))
+
     return {
-        "passes":    passes,
-        "estimate":  estimate,
-        "syy":       passes[-1]["S_yy"],
-        "corrected": c,
-        "soft":      s,
-        "energy":    energy,
-        "marks":     mark,
-        "out_bytes": out_bytes.astype(np.int64),
+        "passes":       passes,
+        "estimate":     estimate,
+        "syy":          passes[-1]["S_yy"],
+        "corrected":    c,
+        "soft":         s,
+        "energy":       energy,
+        "marks":        mark,
+        "out_bytes":    out_bytes.astype(np.int64),
+        "erase_prefix": erase_prefix.astype(np.int64),
+        "erase_count":  int(erase_prefix[-1]),
     }
 
 # ======================================================================
@@ -418,10 +428,18 @@
         REG_PASS2_EST:     pack_estimate(result["passes"][1]["estimate"]),
         REG_PASS3_EST:     pack_estimate(result["passes"][2]["estimate"]),
     }
+
+    # Keep ID and ERASE_COUNT out of status, because status is written to
+    # the .st.hex vectors of release 1.3, which must not change.
+    reads = {
+        REG_ID:          BLOCK_ID,
+        REG_ERASE_COUNT: result["erase_count"],
+    }
     return {
         "config":   config,
         "capture":  captured,
         "retry":    result,
         "status":   status,
+        "reads":    reads,
         "det":      drain_beats(result["out_bytes"]),
     }
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -383,6 +383,46 @@
               "%s rounded to %d" % (float(exact), amplitude))
 
 # ======================================================================
+# Erasure count
+# ======================================================================
+
+
+def marks_by_word(beats):
+    """Marks (bit 6 of each byte) per window word, from the detector beats."""
+    bits = [(beat >> (8 * i + 6)) & 1 for beat in beats for i in range(4)]
+    return [sum(bits[8 * word:8 * word + 8]) for word in range(len(bits) // 8)]
+
+
+def erase_count_matches(result, beats):
+    words = marks_by_word(beats)
+    prefix = [int(value) for value in result["erase_prefix"]]
+    return (result["erase_count"] == sum(words)
+            and prefix == list(np.cumsum(words))
+            and result["erase_count"] < 2 ** 14)
+
+
+def test_erase_count():
+    for name in ("short", "win_1k", "nofit", "eqsat", "gain", "work_a", "fullscale"):
+        _, _, _, result = gc.build_case(case_named(name), LANES)
+        count = result["reads"][tm.REG_ERASE_COUNT]
+        check("erase count, case %s" % name,
+              count == result["retry"]["erase_count"]
+              and erase_count_matches(result["retry"], result["det"]),
+              "%d of %d samples marked" % (count, result["capture"]["length"]))
+        if name == "fullscale":
+            check("erase count 0 without marks", count == 0 and not any(marks_by_word(result["det"])))
+
+    _, _, _, result = gc.build_case(case_named("work_a"), LANES)
+    config = dict(result["config"], erase_thr=0)
+    full = tm.retry(result["capture"]["window"], result["capture"]["onset"], config, LANES)
+    check("erase count, 8,192 samples all marked",
+          full["erase_count"] == 8192 and erase_count_matches(full, tm.drain_beats(full["out_bytes"])),
+          "count %d" % full["erase_count"])
+
+    check("ID of release 1.4", result["reads"][tm.REG_ID] == 0x5441_4302,
+          "0x%08X" % result["reads"][tm.REG_ID])
+
+# ======================================================================
 # Committed vectors
 # ======================================================================
 
@@ -424,7 +464,8 @@
 
 def main():
     for test in (test_rounding, test_sum_widths, test_scalar_reference, test_capture_rules,
-                 test_onset_anchor, test_convergence, test_rounding_edges, test_vectors):
+                 test_onset_anchor, test_convergence, test_rounding_edges, test_erase_count,
+                 test_vectors):
         try:
             test()
         except Exception as error:
