include = ["signoff/amf.limits.toml", "signoff/amf.common.toml"]
name = "amf-spares-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

# The finished layouts with spare clusters
[files]
synth = "build/amf/synth.v"
def = "build/spares/$variant/final.def"
gds = "build/spares/$variant/final.gds"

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

# Everything of the finished layout stays: the spares take only the sites of fill
# and decap cells, and their tie nets lie on met1 and met2
[frozen]
start = "build/amf/$variant/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met3", "via2", "met4", "via3", "met5", "via4"]
except = ["spare_*"]
reason = "spare_* are the spare gates, their tie cells and tie nets, and the fill and decap cells that fill the sites that the clusters left free"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The two tie nets of each of the 128 clusters are the only nets that are
# new or rerouted: one more would be a net of the finished layout
[[goal]]
figure = "nets_rerouted"
max = 256
