# Scan shift and reset simulations of the final netlist

SIM_NETLIST ?= $(BUILD)/base/final.v
SIM_BUILD ?= build/scansim
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
CELL_OUTPUTS := $(CELL_MODELS)/sky130_fd_sc_hd__blackbox.v
GATE_LEVEL := tests/models/kit_cells.vh $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/$(MACRO).sv

.PHONY: scan-sim scan-sim-bad xprop xprop-bad

# Scan shift through every chain, against the lengths traced in the netlist
scan-sim: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/scan_chains.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/lengths.txt 2>&1 | tee $(SIM_BUILD)/chains.log
	$(call SIMULATE,scan_shift_tb,$(GATE_LEVEL) $< tests/scan_shift_tb.sv,+lengths=$(SIM_BUILD)/lengths.txt) 2>&1 \
	  | tee $(SIM_BUILD)/scan_sim.log

# The same on a copy with one chain cut, which must fail
scan-sim-bad: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/cases/cut_chain.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/cut_chain.v
	tclsh tests/scan_chains.tcl $(SIM_BUILD)/cut_chain.v $(CELL_OUTPUTS) $(SIM_BUILD)/cut_chain_lengths.txt 2>&1 \
	  | tee $(SIM_BUILD)/cut_chain_chains.log
	! $(call SIMULATE,scan_shift_tb,$(GATE_LEVEL) $(SIM_BUILD)/cut_chain.v tests/scan_shift_tb.sv,+lengths=$(SIM_BUILD)/cut_chain_lengths.txt) 2>&1 \
	  | tee $(SIM_BUILD)/cut_chain_sim.log

# Control outputs after both resets, from unknown flip-flops
xprop: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	$(call SIMULATE,reset_x_tb,$(GATE_LEVEL) $< tests/reset_x_tb.sv) 2>&1 | tee $(SIM_BUILD)/xprop.log

# The same on a copy whose awvalid register has its reset tied off, which
# must fail
xprop-bad: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/cases/untied_reset.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/untied_reset.v
	! $(call SIMULATE,reset_x_tb,$(GATE_LEVEL) $(SIM_BUILD)/untied_reset.v tests/reset_x_tb.sv) 2>&1 \
	  | tee $(SIM_BUILD)/untied_reset_xprop.log
