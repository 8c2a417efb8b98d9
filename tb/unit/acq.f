rtl/amf_pkg.sv
rtl/amf_clock_gate.sv
rtl/amf_sram.sv
rtl/amf_lane_writer.sv
rtl/amf_fifo_ctrl.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/unit/acq_tb.sv
