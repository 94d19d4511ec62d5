include = "signoff/albite_fde.limits.toml"
design = "designs/albite_fde.json"
patience = 4

[files]
synth = "build/albite_fde/synth/synth.v"
odb = "build/albite_fde/route/final.odb"
gds = "build/albite_fde/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
