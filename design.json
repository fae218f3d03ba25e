{
  "top": "utiel_tsu",
  "files": [
    "rtl/tsu_setup_pkg.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sync_bit.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/utiel_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "utiel_tsu_tb",
    "files": ["tb/utiel_tsu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/*"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/utiel_tsu_func.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Comparison of QDI Adders"]}
}
