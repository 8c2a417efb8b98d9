include = ["signoff/amf.limits.toml", "signoff/amf.common.toml"]
name = "amf-drill"
design = "build/amfdrill/src/design.json"
patience = 3

# The metal-only drill: the revision byte of the ID register at 0x02, on a
# copy of release 1.2's base revision, from the patched RTL and bench
[files]
synth = "build/amfdrill/synth.v"
def = "build/amfdrill/base/final.def"
gds = "build/amfdrill/base/final.gds"

[[extra_bench]]
top = "amf_tb"
files = ["build/amfdrill/src/tb/amf_model.sv", "build/amfdrill/src/tb/amf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=display_restart"]

# The base layers and the upper metals stay as in release 1.2. The netlist
# and the logic change by design, and the patched RTL is proved instead.
[frozen]
start = "build/amf12/base/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "nothing is excepted"
