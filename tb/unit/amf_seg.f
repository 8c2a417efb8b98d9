rtl/amf_clock_gate.sv
tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
rtl/amf_ring_slot.sv
rtl/amf_read_request.sv
rtl/amf_read_return.sv
rtl/amf_stream_out.sv
rtl/amf_seg_table.sv
rtl/amf_seg_reader.sv
rtl/amf_decimator.sv
tb/unit/amf_seg_tb.sv
