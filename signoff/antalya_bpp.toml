include = "signoff/antalya_bpp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final/6_final.odb"
gds = "build/top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/antalya_bpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/antalya_bpp/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
