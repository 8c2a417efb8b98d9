rtl/amf_pkg.sv
rtl/amf_clock_gate.sv
rtl/amf_sync.sv
rtl/amf_reset_sync.sv
rtl/amf_regs.sv
rtl/amf_ring_node.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
tb/unit/ring_tb.sv
