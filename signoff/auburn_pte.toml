include = "signoff/auburn_pte.limits.toml"
design = "design.json"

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
