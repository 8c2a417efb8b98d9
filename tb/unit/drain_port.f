rtl/amf_pkg.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
rtl/amf_clock_gate.sv
rtl/amf_arbiter.sv
rtl/amf_drain.sv
rtl/amf_axi_port.sv
tb/unit/drain_port_tb.sv
