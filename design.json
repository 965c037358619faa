{
  "top": "maringa_ceq",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.233, "target_ns": 7.233},
    {"port": "clk_ring", "period_ns": 33.333, "target_ns": 33.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "maringa_ceq_tb",
    "files": ["tb/maringa_ceq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.c",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slip_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Rapid Industrial Prototyping and SoC Design of 3G/4G Wireless Systems Using an HLS Methodology",
    "High-level Design Tools for Complex DSP Applications"
  ]}
}
