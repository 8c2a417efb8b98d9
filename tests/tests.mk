# Scan shift and reset simulations of the final netlist

SIM_NETLIST ?= $(BUILD)/base/final.v
SIM_BUILD ?= build/scansim
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
CELL_OUTPUTS := $(CELL_MODELS)/sky130_fd_sc_hd__blackbox.v
GATE_LEVEL := tests/models/kit_cells.vh $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/$(MACRO).sv

.PHONY: scan-sim scan-sim-bad xprop xprop-bad scan-sim-reduced scan-sim-bad-reduced xprop-reduced xprop-bad-reduced \
	reset-reach reset-reach-bad reset-reach-reduced reset-reach-bad-reduced reset-reach-synth status-reset

# Scan shift through every chain, against the lengths traced in the netlist
scan-sim: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/scan_chains.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/lengths.txt 2>&1 | tee $(SIM_BUILD)/chains.log
	$(call SIMULATE,scan_shift_tb,$(GATE_LEVEL) $< tests/scan_shift_tb.sv,+lengths=$(SIM_BUILD)/lengths.txt) 2>&1 \
	  | tee $(SIM_BUILD)/scan_sim.log

# The same on a copy with one chain cut, which must fail in that chain
scan-sim-bad: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/cases/cut_chain.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/cut_chain.v
	tclsh tests/scan_chains.tcl $(SIM_BUILD)/cut_chain.v $(CELL_OUTPUTS) $(SIM_BUILD)/cut_chain_lengths.txt 2>&1 \
	  | tee $(SIM_BUILD)/cut_chain_chains.log
	! $(call SIMULATE,scan_shift_tb,$(GATE_LEVEL) $(SIM_BUILD)/cut_chain.v tests/scan_shift_tb.sv,+lengths=$(SIM_BUILD)/cut_chain_lengths.txt) 2>&1 \
	  | tee $(SIM_BUILD)/cut_chain_sim.log
	grep -Eq 'scan shift: +7 .*FAIL' $(SIM_BUILD)/cut_chain_sim.log
	$(call WRONG_CLOCK,0,first)
	$(call WRONG_CLOCK,15,middle)

# A copy with one flip-flop of a chain clocked by the other chain's clock,
# which must fail in that chain: WRONG_CLOCK CHAIN PLACE
define WRONG_CLOCK
tclsh tests/cases/wrong_clock.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/wrong_clock_$(1).v $(1) $(2)
tclsh tests/scan_chains.tcl $(SIM_BUILD)/wrong_clock_$(1).v $(CELL_OUTPUTS) $(SIM_BUILD)/wrong_clock_$(1)_lengths.txt 2>&1 \
  | tee $(SIM_BUILD)/wrong_clock_$(1)_chains.log
! $(call SIMULATE,scan_shift_tb,$(GATE_LEVEL) $(SIM_BUILD)/wrong_clock_$(1).v tests/scan_shift_tb.sv,+lengths=$(SIM_BUILD)/wrong_clock_$(1)_lengths.txt) 2>&1 \
  | tee $(SIM_BUILD)/wrong_clock_$(1)_sim.log
grep -Eq 'scan shift: +$(1) .*FAIL' $(SIM_BUILD)/wrong_clock_$(1)_sim.log
endef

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

# Status reads during a core reset, on the RTL, with the state of the status
# handshake probed at each assertion: every state must be hit
STATUS_RESET_FILES := $(RTL) tb/models/$(MACRO).sv tb/models/sky130_fd_sc_hd__sdlclkp_1.sv tb/amf_status_reset_tb.sv
status-reset:
	@mkdir -p $(SIM_BUILD)
	$(call SIMULATE_RTL,amf_status_reset_tb,$(STATUS_RESET_FILES),STATUS_HANDSHAKE_PROBE) 2>&1 \
	  | tee $(SIM_BUILD)/status_reset.log

# Where each reset reaches as data. Only the reset pins of its own clock
# domain, the first stages of two-flop synchronizers and the data inputs of
# registers that the same reset holds may take it. The AXI READY outputs
# must fall at the core reset's assertion, so they are named.
reset-reach: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/reset_reach.tcl $< $(CELL_OUTPUTS) ring_rst_n ring_clk 2>&1 | tee $(SIM_BUILD)/reset_reach_ring.log
	tclsh tests/reset_reach.tcl $< $(CELL_OUTPUTS) rst_n clk m_axi_bready m_axi_rready 2>&1 \
	  | tee $(SIM_BUILD)/reset_reach_core.log

# The same on a copy whose commit clock gate takes the ring node's reset as
# its enable, which must fail at that gate
reset-reach-bad: $(SIM_NETLIST)
	@mkdir -p $(SIM_BUILD)
	tclsh tests/cases/ring_reset_as_data.tcl $< $(CELL_OUTPUTS) $(SIM_BUILD)/ring_reset_as_data.v
	! tclsh tests/reset_reach.tcl $(SIM_BUILD)/ring_reset_as_data.v $(CELL_OUTPUTS) ring_rst_n ring_clk 2>&1 \
	  | tee $(SIM_BUILD)/ring_reset_as_data.log
	grep -Eq 'FAIL clk clock-gate enable: u_regs\.u_commit_gate\.' $(SIM_BUILD)/ring_reset_as_data.log

# Reset reach of the synthesized netlist, which has no scan flip-flops yet
reset-reach-synth: $(BUILD)/synth.v
	$(MAKE) --no-print-directory SIM_NETLIST=$< SIM_BUILD=$(SIM_BUILD)/synth reset-reach

# The same on the reduced revision, in a folder of their own
scan-sim-reduced scan-sim-bad-reduced xprop-reduced xprop-bad-reduced reset-reach-reduced reset-reach-bad-reduced:
	$(MAKE) --no-print-directory SIM_NETLIST=$(BUILD)/reduced/final.v SIM_BUILD=$(SIM_BUILD)/reduced $(@:-reduced=)
