include = "signoff/amf.limits.toml"
name = "amf-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/amf/synth.v"
def = "build/amf/$variant/final.def"
gds = "build/amf/$variant/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/amf/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["g_lane*.u_sram.u_macro/addr0*", "g_lane*.u_sram.u_macro/addr1*", "g_lane*.u_sram.u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit at the FIFO macros' address and mask pins is met by no cell; the SDC holds them to 0.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout's scan stage"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "acq_*"
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
