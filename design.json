{
  "top": "auburn_pte",
  "files": [
    "rtl/pte_pkg.sv",
    "rtl/auburn_pte.sv",
    "rtl/pte_adder_tree.sv",
    "rtl/pte_back_accumulator.sv",
    "rtl/pte_broadcast.sv",
    "rtl/pte_capture.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_corr_front.sv",
    "rtl/pte_engine.sv",
    "rtl/pte_expander.sv",
    "rtl/pte_expander_unit.sv",
    "rtl/pte_handshake_dst.sv",
    "rtl/pte_handshake_src.sv",
    "rtl/pte_lane.sv",
    "rtl/pte_lane_array.sv",
    "rtl/pte_multiplier.sv",
    "rtl/pte_narrow.sv",
    "rtl/pte_quantizer.sv",
    "rtl/pte_regs.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_round_bias.sv",
    "rtl/pte_round_shift.sv",
    "rtl/pte_row_operands.sv",
    "rtl/pte_rsqrt.sv",
    "rtl/pte_scaler.sv",
    "rtl/pte_sequencer.sv",
    "rtl/pte_solver.sv",
    "rtl/pte_sram_256x128.sv",
    "rtl/pte_sram_256x32.sv",
    "rtl/pte_sram_256x64.sv",
    "rtl/pte_status_cdc.sv",
    "rtl/pte_sync.sv",
    "rtl/pte_tap_out.sv"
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
      "tb/auburn_pte_tb.sv"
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
