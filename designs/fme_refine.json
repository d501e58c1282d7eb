{
  "top": "fme_refine",
  "files": ["rtl/fme_pkg.sv", "rtl/common/fme_clock_gate.sv", "rtl/refine/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fme_tb",
    "files": ["rtl/common/fme_reset_sync.sv", "rtl/top/*.sv", "rtl/fme_top.sv", "tb/*.sv"],
    "instance": "dut.u_refine_0",
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axi", "+test=bottom_row", "+test=shapes",
                 "+test=res_stall", "+test=axi", "+test=merge_rate", "+test=pu_vectors", "+test=jitter"]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fme_refine.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
