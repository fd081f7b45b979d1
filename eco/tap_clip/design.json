{
  "top": "auburn_pte",
  "files": [
    "build/eco/tap_clip/src/rtl/pte_pkg.sv",
    "build/eco/tap_clip/src/rtl/auburn_pte.sv",
    "build/eco/tap_clip/src/rtl/pte_adder_tree.sv",
    "build/eco/tap_clip/src/rtl/pte_back_accumulator.sv",
    "build/eco/tap_clip/src/rtl/pte_broadcast.sv",
    "build/eco/tap_clip/src/rtl/pte_capture.sv",
    "build/eco/tap_clip/src/rtl/pte_clock_gate.sv",
    "build/eco/tap_clip/src/rtl/pte_corr_front.sv",
    "build/eco/tap_clip/src/rtl/pte_engine.sv",
    "build/eco/tap_clip/src/rtl/pte_expander.sv",
    "build/eco/tap_clip/src/rtl/pte_handshake_dst.sv",
    "build/eco/tap_clip/src/rtl/pte_handshake_src.sv",
    "build/eco/tap_clip/src/rtl/pte_lane.sv",
    "build/eco/tap_clip/src/rtl/pte_lane_array.sv",
    "build/eco/tap_clip/src/rtl/pte_multiplier.sv",
    "build/eco/tap_clip/src/rtl/pte_narrow.sv",
    "build/eco/tap_clip/src/rtl/pte_quantizer.sv",
    "build/eco/tap_clip/src/rtl/pte_regs.sv",
    "build/eco/tap_clip/src/rtl/pte_reset_sync.sv",
    "build/eco/tap_clip/src/rtl/pte_round_bias.sv",
    "build/eco/tap_clip/src/rtl/pte_round_shift.sv",
    "build/eco/tap_clip/src/rtl/pte_row_operands.sv",
    "build/eco/tap_clip/src/rtl/pte_rsqrt.sv",
    "build/eco/tap_clip/src/rtl/pte_scaler.sv",
    "build/eco/tap_clip/src/rtl/pte_sequencer.sv",
    "build/eco/tap_clip/src/rtl/pte_solver.sv",
    "build/eco/tap_clip/src/rtl/pte_sram_256x128.sv",
    "build/eco/tap_clip/src/rtl/pte_sram_256x32.sv",
    "build/eco/tap_clip/src/rtl/pte_sram_256x64.sv",
    "build/eco/tap_clip/src/rtl/pte_status_cdc.sv",
    "build/eco/tap_clip/src/rtl/pte_sync.sv",
    "build/eco/tap_clip/src/rtl/pte_tap_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "auburn_pte_tb",
    "files": [
      "build/eco/tap_clip/src/tb/auburn_pte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=framing +seed=3",
      "+test=pivot +seed=4",
      "+test=saturation +seed=5",
      "+test=config +seed=6",
      "+test=abort +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=sweep +seed=9",
      "+test=resets +seed=10",
      "+test=stalls +seed=11",
      "+test=abort +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pte_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "solve_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
