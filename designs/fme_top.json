{
  "top": "fme_top",
  "files": ["rtl/fme_pkg.sv", "rtl/common/*.sv", "rtl/refine/*.sv", "rtl/top/*.sv", "rtl/fme_top.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fme_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axi", "+test=bottom_row", "+test=shapes",
                 "+test=res_stall", "+test=axi", "+test=merge_rate", "+test=pu_vectors", "+test=jitter",
                 "+test=sv_on_demand"]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": ["fme_refine", "fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fme_top.func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
