{
  "top": "maringa_ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_latch_array.sv",
    "rtl/ceq_sram_256x32.sv",
    "rtl/ceq_sram_256x48.sv",
    "rtl/ceq_scrambler.sv",
    "rtl/ceq_ring.sv",
    "rtl/ceq_config.sv",
    "rtl/ceq_code_preset.sv",
    "rtl/ceq_input.sv",
    "rtl/ceq_chip_buffer.sv",
    "rtl/ceq_est_lags.sv",
    "rtl/ceq_est_rmw.sv",
    "rtl/ceq_estimator.sv",
    "rtl/ceq_est_memory.sv",
    "rtl/ceq_solver_norm.sv",
    "rtl/ceq_solver_recip.sv",
    "rtl/ceq_solver.sv",
    "rtl/ceq_sequencer.sv",
    "rtl/ceq_broadcast.sv",
    "rtl/ceq_lane.sv",
    "rtl/ceq_lane_row.sv",
    "rtl/ceq_regenerator.sv",
    "rtl/ceq_output.sv",
    "rtl/ceq_despreader.sv",
    "rtl/ceq_dec_memory.sv",
    "rtl/maringa_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "clk_ring",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maringa_ceq_tb",
    "files": [
      "tb/ceq_bench.sv",
      "tb/maringa_ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_path",
      "+test=fullscale",
      "+test=noise9",
      "+test=diverge",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=frame_late",
      "+test=backpressure",
      "+test=overrun",
      "+test=ring",
      "+test=collide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.c",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Rapid Industrial Prototyping and SoC Design of 3G/4G Wireless Systems Using an HLS Methodology",
      "High-level Design Tools for Complex DSP Applications"
    ]
  }
}