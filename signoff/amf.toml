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

[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awburst", "m_axi_awsize", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]",
  "m_axi_awlen[7]", "m_axi_wstrb", "m_axi_arburst", "m_axi_arsize", "m_axi_arlen[3]", "m_axi_arlen[4]",
  "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "the AXI4 port writes with ID 0 and every byte strobe set, and issues INCR bursts of 32-byte beats, at most 16 beats for a write and 8 for a read (Itri-AMF interface, section AXI4 manager)"

[[allow]]
what = "unread_input"
names = ["acq_data[15]", "acq_data[31]", "acq_data[47]", "acq_data[63]", "acq_data[79]", "acq_data[95]",
  "acq_data[111]", "acq_data[127]", "acq_data[143]", "acq_data[159]", "acq_data[175]", "acq_data[191]",
  "acq_data[207]", "acq_data[223]", "acq_data[239]", "acq_data[255]", "m_axi_bid"]
reason = "bit 15 of every sample container is replaced by its trigger mark, and B responses are not examined because every write carries AWID 0 (Itri-AMF interface, sections Acquisition and AXI4 manager)"

# Supply feeds: the met5 strap ends on the east and west edges and the met4
# strap ends on the north edge, where the chip's grid meets the block. Both
# revisions keep them in place. The east feeds sit 5.6 um in from the edge,
# where the straps end short of the die's edge.
[power]
sources.VDD = [
  ["met5", 1.000, 82.720], ["met5", 4792.640, 82.720], ["met5", 1.000, 137.120], ["met5", 4792.640, 137.120],
  ["met5", 1.000, 191.520], ["met5", 4792.640, 191.520], ["met5", 1.000, 245.920], ["met5", 4792.640, 245.920],
  ["met5", 1.000, 300.320], ["met5", 4792.640, 300.320], ["met5", 1.000, 354.720], ["met5", 4792.640, 354.720],
  ["met5", 1.000, 409.120], ["met5", 4792.640, 409.120], ["met5", 1.000, 463.520], ["met5", 4792.640, 463.520],
  ["met5", 1.000, 517.920], ["met5", 4792.640, 517.920], ["met5", 1.000, 572.320], ["met5", 4792.640, 572.320],
  ["met5", 1.000, 626.720], ["met5", 4792.640, 626.720], ["met5", 1.000, 681.120], ["met5", 4792.640, 681.120],
  ["met5", 1.000, 735.520], ["met5", 4792.640, 735.520], ["met5", 1.000, 789.920], ["met5", 4792.640, 789.920],
  ["met5", 1.000, 898.720], ["met5", 4792.640, 898.720], ["met5", 1.000, 953.120], ["met5", 4792.640, 953.120],
  ["met5", 1.000, 1007.520], ["met5", 4792.640, 1007.520], ["met5", 1.000, 1061.920], ["met5", 4792.640, 1061.920],
  ["met5", 1.000, 1116.320], ["met5", 4792.640, 1116.320], ["met5", 1.000, 1170.720], ["met5", 4792.640, 1170.720],
  ["met5", 1.000, 1225.120], ["met5", 4792.640, 1225.120], ["met5", 1.000, 1279.520], ["met5", 4792.640, 1279.520],
  ["met5", 1.000, 1333.920], ["met5", 4792.640, 1333.920], ["met5", 1.000, 1388.320], ["met5", 4792.640, 1388.320],
  ["met5", 1.000, 1442.720], ["met5", 4792.640, 1442.720], ["met5", 1.000, 1497.120], ["met5", 4792.640, 1497.120],
  ["met5", 1.000, 1551.520], ["met5", 4792.640, 1551.520], ["met5", 1.000, 1523.980], ["met5", 4792.640, 1523.980],
  ["met4", 4730.250, 1603.800], ["met4", 4670.680, 1603.800], ["met4", 4611.110, 1603.800], ["met4", 4551.540, 1603.800],
  ["met4", 4491.970, 1603.800], ["met4", 4432.400, 1603.800], ["met4", 4372.830, 1603.800], ["met4", 4313.260, 1603.800],
  ["met4", 4253.690, 1603.800], ["met4", 4194.120, 1603.800], ["met4", 4134.550, 1603.800], ["met4", 4074.980, 1603.800],
  ["met4", 4015.410, 1603.800], ["met4", 3955.840, 1603.800], ["met4", 3896.270, 1603.800], ["met4", 3836.700, 1603.800],
  ["met4", 3777.130, 1603.800], ["met4", 3717.560, 1603.800], ["met4", 3657.990, 1603.800], ["met4", 3598.420, 1603.800],
  ["met4", 3538.850, 1603.800], ["met4", 3479.280, 1603.800], ["met4", 3419.710, 1603.800], ["met4", 3360.140, 1603.800],
  ["met4", 3300.570, 1603.800], ["met4", 3241.000, 1603.800], ["met4", 3181.430, 1603.800], ["met4", 3121.860, 1603.800],
  ["met4", 3062.290, 1603.800], ["met4", 3002.720, 1603.800], ["met4", 2943.150, 1603.800], ["met4", 2883.580, 1603.800],
  ["met4", 2824.010, 1603.800], ["met4", 2764.440, 1603.800], ["met4", 2704.870, 1603.800], ["met4", 2645.300, 1603.800],
  ["met4", 2585.730, 1603.800], ["met4", 2526.160, 1603.800], ["met4", 2466.590, 1603.800], ["met4", 2407.020, 1603.800],
  ["met4", 2347.450, 1603.800], ["met4", 2287.880, 1603.800], ["met4", 2228.310, 1603.800], ["met4", 2168.740, 1603.800],
  ["met4", 2109.170, 1603.800], ["met4", 2049.600, 1603.800], ["met4", 1990.030, 1603.800], ["met4", 1930.460, 1603.800],
  ["met4", 1870.890, 1603.800], ["met4", 1811.320, 1603.800], ["met4", 1751.750, 1603.800], ["met4", 1692.180, 1603.800],
  ["met4", 1632.610, 1603.800], ["met4", 1573.040, 1603.800], ["met4", 1513.470, 1603.800], ["met4", 1453.900, 1603.800],
  ["met4", 1394.330, 1603.800], ["met4", 1334.760, 1603.800], ["met4", 1275.190, 1603.800], ["met4", 1215.620, 1603.800],
  ["met4", 1156.050, 1603.800], ["met4", 1096.480, 1603.800], ["met4", 1036.910, 1603.800], ["met4", 977.340, 1603.800],
  ["met4", 917.770, 1603.800], ["met4", 858.200, 1603.800], ["met4", 798.630, 1603.800], ["met4", 739.060, 1603.800],
  ["met4", 679.490, 1603.800], ["met4", 619.920, 1603.800], ["met4", 560.350, 1603.800], ["met4", 500.780, 1603.800],
  ["met4", 441.210, 1603.800], ["met4", 381.640, 1603.800], ["met4", 322.070, 1603.800], ["met4", 262.500, 1603.800],
  ["met4", 202.930, 1603.800], ["met4", 143.360, 1603.800], ["met4", 83.790, 1603.800], ["met4", 24.220, 1603.800],
]
sources.VSS = [
  ["met5", 1.000, 109.920], ["met5", 4792.640, 109.920], ["met5", 1.000, 164.320], ["met5", 4792.640, 164.320],
  ["met5", 1.000, 218.720], ["met5", 4792.640, 218.720], ["met5", 1.000, 273.120], ["met5", 4792.640, 273.120],
  ["met5", 1.000, 327.520], ["met5", 4792.640, 327.520], ["met5", 1.000, 381.920], ["met5", 4792.640, 381.920],
  ["met5", 1.000, 436.320], ["met5", 4792.640, 436.320], ["met5", 1.000, 490.720], ["met5", 4792.640, 490.720],
  ["met5", 1.000, 545.120], ["met5", 4792.640, 545.120], ["met5", 1.000, 599.520], ["met5", 4792.640, 599.520],
  ["met5", 1.000, 653.920], ["met5", 4792.640, 653.920], ["met5", 1.000, 708.320], ["met5", 4792.640, 708.320],
  ["met5", 1.000, 762.720], ["met5", 4792.640, 762.720], ["met5", 1.000, 817.120], ["met5", 4792.640, 817.120],
  ["met5", 1.000, 871.520], ["met5", 4792.640, 871.520], ["met5", 1.000, 925.920], ["met5", 4792.640, 925.920],
  ["met5", 1.000, 980.320], ["met5", 4792.640, 980.320], ["met5", 1.000, 1034.720], ["met5", 4792.640, 1034.720],
  ["met5", 1.000, 1089.120], ["met5", 4792.640, 1089.120], ["met5", 1.000, 1143.520], ["met5", 4792.640, 1143.520],
  ["met5", 1.000, 1197.920], ["met5", 4792.640, 1197.920], ["met5", 1.000, 1252.320], ["met5", 4792.640, 1252.320],
  ["met5", 1.000, 1306.720], ["met5", 4792.640, 1306.720], ["met5", 1.000, 1361.120], ["met5", 4792.640, 1361.120],
  ["met5", 1.000, 1415.520], ["met5", 4792.640, 1415.520], ["met5", 1.000, 1469.920], ["met5", 4792.640, 1469.920],
  ["met5", 1.000, 1578.720], ["met5", 4792.640, 1578.720], ["met5", 1.000, 848.740], ["met5", 4792.640, 848.740],
  ["met4", 4760.035, 1603.800], ["met4", 4700.465, 1603.800], ["met4", 4640.895, 1603.800], ["met4", 4581.325, 1603.800],
  ["met4", 4521.755, 1603.800], ["met4", 4462.185, 1603.800], ["met4", 4402.615, 1603.800], ["met4", 4343.045, 1603.800],
  ["met4", 4283.475, 1603.800], ["met4", 4223.905, 1603.800], ["met4", 4164.335, 1603.800], ["met4", 4104.765, 1603.800],
  ["met4", 4045.195, 1603.800], ["met4", 3985.625, 1603.800], ["met4", 3926.055, 1603.800], ["met4", 3866.485, 1603.800],
  ["met4", 3806.915, 1603.800], ["met4", 3747.345, 1603.800], ["met4", 3687.775, 1603.800], ["met4", 3628.205, 1603.800],
  ["met4", 3568.635, 1603.800], ["met4", 3509.065, 1603.800], ["met4", 3449.495, 1603.800], ["met4", 3389.925, 1603.800],
  ["met4", 3330.355, 1603.800], ["met4", 3270.785, 1603.800], ["met4", 3211.215, 1603.800], ["met4", 3151.645, 1603.800],
  ["met4", 3092.075, 1603.800], ["met4", 3032.505, 1603.800], ["met4", 2972.935, 1603.800], ["met4", 2913.365, 1603.800],
  ["met4", 2853.795, 1603.800], ["met4", 2794.225, 1603.800], ["met4", 2734.655, 1603.800], ["met4", 2675.085, 1603.800],
  ["met4", 2615.515, 1603.800], ["met4", 2555.945, 1603.800], ["met4", 2496.375, 1603.800], ["met4", 2436.805, 1603.800],
  ["met4", 2377.235, 1603.800], ["met4", 2317.665, 1603.800], ["met4", 2258.095, 1603.800], ["met4", 2198.525, 1603.800],
  ["met4", 2138.955, 1603.800], ["met4", 2079.385, 1603.800], ["met4", 2019.815, 1603.800], ["met4", 1960.245, 1603.800],
  ["met4", 1900.675, 1603.800], ["met4", 1841.105, 1603.800], ["met4", 1781.535, 1603.800], ["met4", 1721.965, 1603.800],
  ["met4", 1662.395, 1603.800], ["met4", 1602.825, 1603.800], ["met4", 1543.255, 1603.800], ["met4", 1483.685, 1603.800],
  ["met4", 1424.115, 1603.800], ["met4", 1364.545, 1603.800], ["met4", 1304.975, 1603.800], ["met4", 1245.405, 1603.800],
  ["met4", 1185.835, 1603.800], ["met4", 1126.265, 1603.800], ["met4", 1066.695, 1603.800], ["met4", 1007.125, 1603.800],
  ["met4", 947.555, 1603.800], ["met4", 887.985, 1603.800], ["met4", 828.415, 1603.800], ["met4", 768.845, 1603.800],
  ["met4", 709.275, 1603.800], ["met4", 649.705, 1603.800], ["met4", 590.135, 1603.800], ["met4", 530.565, 1603.800],
  ["met4", 470.995, 1603.800], ["met4", 411.425, 1603.800], ["met4", 351.855, 1603.800], ["met4", 292.285, 1603.800],
  ["met4", 232.715, 1603.800], ["met4", 173.145, 1603.800], ["met4", 113.575, 1603.800], ["met4", 54.005, 1603.800],
]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.core_ready", "u_regs.status_toggle", "u_ring_node.send_toggle", "u_ring_node.status_ack"]
reason = "the update toggle, the status toggle and their acknowledgements each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_values", "u_ring_node.held_disp_start", "u_ring_node.held_clear"]
to = ["u_regs.staging", "u_regs.staging_disp_start", "u_regs.staging_clear"]
reason = "the ring node holds the control bus until the core has acknowledged it, and the core takes it into staging when its synchronized copy of the update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_ack_row", "u_regs.status_dropped", "u_regs.status_fill", "u_regs.status_flags", "u_regs.status_last_seq", "u_regs.status_overflow_rows", "u_regs.status_write_row"]
to = ["u_ring_node.snap_ack_row", "u_ring_node.snap_dropped", "u_ring_node.snap_fill", "u_ring_node.snap_flags", "u_ring_node.snap_last_seq", "u_ring_node.snap_overflow_rows", "u_ring_node.snap_write_row"]
reason = "the core holds each status snapshot while the status toggle crosses, and the ring node takes it when its synchronized copy of the toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg", "u_regs.raw_disp_burst", "u_regs.raw_disp_rows", "u_regs.raw_flush_timeout", "u_regs.raw_host_burst", "u_regs.raw_meas_burst", "u_regs.raw_ring_rows", "u_regs.raw_skew_limit", "u_regs.raw_watermark"]
to = ["u_ring_node.control"]
reason = "after a ring reset the core holds its control values, and the ring node reloads them when its synchronized copy of the core's ready flag rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2", "u_ring_reset_core.stage1", "u_ring_reset_core.stage2"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and is released through a synchronizer in ring_clk for the ring node and in clk for the core's view of it"
