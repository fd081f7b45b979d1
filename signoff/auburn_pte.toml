include = "signoff/auburn_pte.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
final = "final"

[files]
synth = "$flow/1_synth.v"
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

[[extra_bench]]
top = "idle_tb"
files = ["tests/unit/idle/idle_tb.sv"]
plusargs = ["+test=wake +seed=1", "+test=back_to_back +seed=2", "+test=registers +seed=3", "+test=abort +seed=4",
            "+test=core_reset +seed=5", "+test=mgmt_reset +seed=6", "+test=tap_stall +seed=7", "+test=framing +seed=8",
            "+test=abort_at_reset +seed=9", "+test=reset_after_job +seed=10", "+test=frame_error_before_reset +seed=11",
            "+test=frame_error_after_reset +seed=12"]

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

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.final_status"]
reason = "the core state from before a core reset stops loading with the internal reset, and the register side reads it only in the cycle in which the synchronized reset state first rises, at least two mgmt_clk edges later and before the reset can end"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["tap_data[29]", "tap_data[30]", "tap_data[31]"]
reason = "bits 31 to 29 of a tap word are reserved and always 0, as the interface specification's tap word format gives them"
