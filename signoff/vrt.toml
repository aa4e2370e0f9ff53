include = "signoff/vrt.limits.toml"
design = "design.json"

[files]
synth = "build/vrt/synth.v"
odb = "build/vrt/final.odb"
gds = "build/vrt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
