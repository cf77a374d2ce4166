include = "signoff/bpp_port.limits.toml"
design = "designs/bpp_port.json"

[files]
synth = "build/port/synth/1_synth.v"
odb = "build/port/final/6_final.odb"
gds = "build/port/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bpp_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bpp_port/shift.sdc"]
