include = "signoff/auburn_pte.limits.toml"
design = "eco/tap_clip/design.json"
patience = 3

[vars]
flow = "build/eco/tap_clip"
final = "final"

[files]
synth = "$flow/synth/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.reset_stage1"]
reason = "rst_n is asserted asynchronously and both edges pass the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.reset_stage1"]
reason = "mgmt_rst_n is asserted asynchronously and both edges pass the two-flop register port reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_stage2", "u_mgmt_reset_sync.reset_stage2"]
reason = "each domain's reset state reaches the other domain through a two-flop synchronizer, so a handshake whose peer is in reset returns to idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_start.req", "u_regs.u_abort.req", "u_sequencer.u_start.ack", "u_sequencer.u_abort.ack", "u_status_cdc.u_src.req", "u_status_cdc.u_dst.ack"]
reason = "request and acknowledge of the four-phase START, ABORT and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_ridge", "u_regs.shadow_pivot_floor", "u_regs.shadow_port", "u_regs.shadow_last_block"]
reason = "the shadow configuration is held while the START request is pending, and the core copies it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.hold"]
reason = "the status snapshot is held in the core's register while the acknowledge is high, and the register side copies it when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["tap_data[29]", "tap_data[30]", "tap_data[31]"]
reason = "bits 31 to 29 of a tap word are reserved and always 0, as the interface specification's tap word format gives them"

# release 1.1 is a functional ECO on release 1.0's final database: only the new
# cells are placed and only the new and changed nets are routed. The exceptions are
# printed by eco/frozen_except.py from the patch report.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # swept: gates that fed only the replaced read data and interrupt inputs
  "_111520_", "_111521_", "_111522_", "_111523_", "_111524_", "_111525_",
  "_111526_", "_111527_", "_111528_", "_111529_", "_111575_", "_111576_",
  "_111578_", "_111579_", "_111580_", "_191942_", "_191943_", "_191944_",
  "_191945_", "_191946_",
  # added: the new registers, which are new sinks of the clock tree
  "u_engine.job_start_taken",
  "u_engine.u_quantizer.clipped_count[0]",
  "u_engine.u_quantizer.clipped_count[1]",
  "u_engine.u_quantizer.clipped_count[2]",
  "u_engine.u_quantizer.clipped_count[3]",
  "u_engine.u_quantizer.clipped_count[4]",
  "u_engine.u_quantizer.clipped_count[5]",
  "u_engine.u_quantizer.clipped_count[6]",
  "u_engine.u_quantizer.clipped_count[7]",
  "u_engine.u_quantizer.clipped_tap",
  "u_engine.u_quantizer.quant_saturated",
  "u_engine.u_scaler.mul_s1_saturated",
  "u_engine.u_scaler.mul_s2_saturated",
  "u_engine.u_scaler.scaled_saturated",
  "u_regs.clipped_event",
  "u_regs.clipped_irq_enable",
  "u_regs.port_clipped[0][0]",
  "u_regs.port_clipped[0][1]",
  "u_regs.port_clipped[0][2]",
  "u_regs.port_clipped[0][3]",
  "u_regs.port_clipped[0][4]",
  "u_regs.port_clipped[0][5]",
  "u_regs.port_clipped[0][6]",
  "u_regs.port_clipped[0][7]",
  "u_regs.port_clipped[1][0]",
  "u_regs.port_clipped[1][1]",
  "u_regs.port_clipped[1][2]",
  "u_regs.port_clipped[1][3]",
  "u_regs.port_clipped[1][4]",
  "u_regs.port_clipped[1][5]",
  "u_regs.port_clipped[1][6]",
  "u_regs.port_clipped[1][7]",
  "u_regs.port_clipped[2][0]",
  "u_regs.port_clipped[2][1]",
  "u_regs.port_clipped[2][2]",
  "u_regs.port_clipped[2][3]",
  "u_regs.port_clipped[2][4]",
  "u_regs.port_clipped[2][5]",
  "u_regs.port_clipped[2][6]",
  "u_regs.port_clipped[2][7]",
  "u_regs.port_clipped[3][0]",
  "u_regs.port_clipped[3][1]",
  "u_regs.port_clipped[3][2]",
  "u_regs.port_clipped[3][3]",
  "u_regs.port_clipped[3][4]",
  "u_regs.port_clipped[3][5]",
  "u_regs.port_clipped[3][6]",
  "u_regs.port_clipped[3][7]",
  "u_sequencer.last_clipped[0]",
  "u_sequencer.last_clipped[1]",
  "u_sequencer.last_clipped[2]",
  "u_sequencer.last_clipped[3]",
  "u_sequencer.last_clipped[4]",
  "u_sequencer.last_clipped[5]",
  "u_sequencer.last_clipped[6]",
  "u_sequencer.last_clipped[7]",
  "u_status_cdc.hold[48]",
  "u_status_cdc.hold[49]",
  "u_status_cdc.hold[50]",
  "u_status_cdc.hold[51]",
  "u_status_cdc.hold[52]",
  "u_status_cdc.hold[53]",
  "u_status_cdc.hold[54]",
  "u_status_cdc.hold[55]",
  "u_status_cdc.mgmt_status[48]",
  "u_status_cdc.mgmt_status[49]",
  "u_status_cdc.mgmt_status[50]",
  "u_status_cdc.mgmt_status[51]",
  "u_status_cdc.mgmt_status[52]",
  "u_status_cdc.mgmt_status[53]",
  "u_status_cdc.mgmt_status[54]",
  "u_status_cdc.mgmt_status[55]",
]
reason = "the swept cells fed only the old inputs of the read data registers 23:16 and 6 and of reg_irq, which the patch replaced, and were removed with them; the added flops are release 1.1's registers, each hooked to an existing leaf of its clock"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

# Every net whose shapes differ counts: the 431 nets that the routing is given
# (new, changed, hooked and the hold buffer's), the 20 nets swept with their
# gates, and up to 200 held nets that the router may release.
[[goal]]
figure = "nets_rerouted"
max = 651
