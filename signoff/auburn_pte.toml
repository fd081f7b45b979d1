include = "signoff/auburn_pte.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/auburn_pte.v"
odb = "build/flow/final/auburn_pte.odb"
gds = "build/flow/final/auburn_pte.gds"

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
