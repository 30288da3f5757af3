{
  "top": "hawkbit_tac",
  "files": [
    "rtl/tac_reset_sync.v",
    "rtl/tac_reset_copy.v",
    "rtl/tac_clock_gate.v",
    "rtl/tac_sram_256x64.v",
    "rtl/tac_csr.v",
    "rtl/tac_capture.v",
    "rtl/tac_raw_buffer.v",
    "rtl/tac_sequencer.v",
    "rtl/tac_baseline.v",
    "rtl/tac_equalizer.v",
    "rtl/tac_slicer.v",
    "rtl/tac_residual.v",
    "rtl/tac_erasure.v",
    "rtl/tac_fit_lane.v",
    "rtl/tac_solver.v",
    "rtl/tac_out_buffer.v",
    "rtl/hawkbit_tac.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "csr_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hawkbit_tac_tb",
    "files": ["build/bench/tb/hawkbit_tac_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=cases +group=1",
                 "+test=cases +group=2",
                 "+test=cases +group=3",
                 "+test=cases +group=4",
                 "+test=reset +seed=1",
                 "+test=reset +seed=2",
                 "+test=handshake +seed=1",
                 "+test=handshake +seed=2",
                 "+test=powerup",
                 "+test=erase +seed=1",
                 "+test=resetorder"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tac_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hawkbit_tac.sdc"]},
  "goal": {"figure": "bench_retry_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
