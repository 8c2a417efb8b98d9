kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "acq_*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[[goal]]
figure = "bench_acq_lost_words"
max = 0

[[goal]]
figure = "bench_acq_cycles_per_row"
max = 2.0

# The outline that the starting utilization of 40% gives the frozen netlist:
# its synthesized cells, taps and the eight FIFO macros over the core, at 3:1,
# about 7.70 mm2, with room for rounding to whole rows and sites. The reduced
# revision's outline is smaller still.
[[goal]]
figure = "die_area_um2"
max = 7750000
