read_slang --top acq_formal ../../rtl/amf_pkg.sv ../../rtl/amf_clock_gate.sv ../../rtl/amf_lane_writer.sv ../../rtl/amf_fifo_ctrl.sv ../../tb/models/sky130_fd_sc_hd__sdlclkp_1.sv acq_formal.sv
prep -top acq_formal
flatten
formalff -declockgate
opt_clean
