rtl/amf_clock_gate.sv
rtl/amf_sync.sv
rtl/amf_reset_sync.sv
rtl/amf_sram.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/unit/wrappers_tb.sv
