{
  "top": "orthez_mcd",
  "files": [
    "rtl/orthez_mcd_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fab_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "orthez_mcd_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=table", "+test=config", "+test=headers", "+test=malformed",
                 "+test=drops", "+test=backpressure", "+test=changes", "+test=parity", "+test=core_reset", "+test=fab_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_256x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_cycles_per_packet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
