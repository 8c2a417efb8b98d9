include = "signoff/amf.limits.toml"
name = "amf-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/amf/synth/amf.v"
def = "build/amf/$variant/final.def"
gds = "build/amf/$variant/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
