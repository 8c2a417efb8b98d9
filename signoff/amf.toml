include = ["signoff/amf.limits.toml", "signoff/amf.common.toml"]
name = "amf-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/amf/synth.v"
def = "build/amf/$variant/final.def"
gds = "build/amf/$variant/final.gds"

# The display restart run: design.json holds the maximum of twelve runs, so
# it counts for coverage and mutants as an extra bench
[[extra_bench]]
top = "amf_tb"
files = ["tb/amf_model.sv", "tb/amf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=display_restart"]

# Status reads while the core is in reset, with the reset asserted at every
# phase of the status handshake
[[extra_bench]]
top = "amf_status_reset_tb"
files = ["tb/amf_status_reset_tb.sv"]
timescale = "1ns/1ps"
