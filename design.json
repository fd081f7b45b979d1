{
  "top": "auburn_pte",
  "files": [
    "rtl/pte_pkg.sv",
    "rtl/pte_sync.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_sram_256x64.sv",
    "rtl/pte_sram_256x128.sv",
    "rtl/pte_sram_256x32.sv",
    "rtl/auburn_pte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "mgmt_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "auburn_pte_tb",
    "files": ["tb/auburn_pte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pte_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "solve_cycles_at_8_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
