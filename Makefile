# Itri-AMF build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD ?= build/amf
SEG_ENTRIES ?= 8
export BUILD

KIT := $(PDK_ROOT)/sky130A/libs.ref
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RTL := rtl/amf_pkg.sv $(filter-out rtl/amf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk

# Content sums: a stage is redone when the content of an input changes, not
# its date. The sum of a file is rewritten only when it differs.
SUMS := $(BUILD)/sums
sums = $(patsubst %,$(SUMS)/%.md5,$(1))
$(SUMS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
FORCE:

# Settings that are no files
$(BUILD)/seg_entries.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(SEG_ENTRIES) | cmp -s - $@ || echo $(SEG_ENTRIES) > $@

.PHONY: synth floorplan pins grid taps scan global place report picture cells \
	check-floorplan check-floorplan-bad ci ci-place equiv bench early model signoff clean

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call sums,$(RTL) tools/synth.tcl constraints/func.sdc constraints/common.sdc $(BUILD)/seg_entries.txt)
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIS) $@ $(BUILD)/stages $(SEG_ENTRIES) $(RTL) 2>&1 | tee $(BUILD)/logs/synth.log

# Cell counts over the range of the trigger table: all cells, and those that
# are neither buffers nor ties
cells:
	for entries in 8 16 24; do \
	  $(MAKE) --no-print-directory BUILD=build/flow/cells_$$entries SEG_ENTRIES=$$entries synth > /dev/null; \
	  awk -v entries=$$entries '$$1 ~ /^sky130_fd_sc_hd__/ { all++; if ($$1 !~ /__(buf|clkbuf|conb)_/) logic++ } \
	    END { printf "SEG_ENTRIES %d: %d cells, %d of them logic\n", entries, all, logic }' build/flow/cells_$$entries/synth.v; \
	done

# Run-time views of the FIFO macro: the LEF with gate areas on its inputs for
# the antenna check, and Liberty without the 0.04 ns slew limit, which no
# cell meets, named for each corner
VIEWS := $(BUILD)/views/$(MACRO).lef $(foreach corner,$(CORNERS),$(BUILD)/views/$(MACRO)_$(corner).lib) \
	$(BUILD)/views/sky130_fd_sc_hd.lef
.SECONDARY: $(VIEWS)
$(BUILD)/views/$(MACRO).lef: $(KIT)/sky130_sram_macros/lef/$(MACRO).lef $(call sums,Makefile)
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
# The cell LEF without the diode's gate area: sign-off's antenna check counts
# a diode by its diffusion alone, and with the gate area the flow's own check
# and repair passed a macro input 3% over the ratio
$(BUILD)/views/sky130_fd_sc_hd.lef: $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(call sums,Makefile)
	@mkdir -p $(dir $@)
	awk '/^MACRO / { macro = $$2 } !(macro == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/)' $< > $@
$(BUILD)/views/$(MACRO)_%.lib: $(KIT)/sky130_sram_macros/lib/$(MACRO)_TT_1p8V_25C.lib $(call sums,Makefile)
	@mkdir -p $(dir $@)
	grep -v 'max_transition *: *0.04 *;' $< | sed '1s/^library *([^)]*)/library ($(MACRO)_$*)/' > $@

# Layout stages, each from the checkpoint of the one before
FLOW := flow/settings.tcl flow/open.tcl constraints/flow.sdc constraints/common.sdc
define stage
$(1): $(BUILD)/$(1).odb
$(BUILD)/$(1).odb: $(call sums,flow/$(1).tcl $(FLOW) $(2) $(VIEWS))
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef
$(eval $(call stage,floorplan,$(BUILD)/synth.v))
$(eval $(call stage,pins,$(BUILD)/floorplan.odb))
$(eval $(call stage,grid,$(BUILD)/pins.odb))
$(eval $(call stage,taps,$(BUILD)/grid.odb))
$(eval $(call stage,scan,$(BUILD)/taps.odb))
$(eval $(call stage,global,$(BUILD)/scan.odb))
$(eval $(call stage,placed,$(BUILD)/global.odb))
place: placed

# Timing and congestion of the placed design
report: $(BUILD)/placed.odb
	$(LAYOUT) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report.log

# Picture of the placed design
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

# Floorplan and scan targets of the placed design, and of a damaged copy,
# which the check must refuse
check-floorplan: $(BUILD)/placed.odb
	$(LAYOUT) tests/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
check-floorplan-bad: $(BUILD)/placed.odb
	$(LAYOUT) tests/cases/bad_floorplan.tcl 2>&1 | tee $(BUILD)/logs/bad_floorplan.log
	! CHECKPOINT=$(BUILD)/bad_floorplan.odb $(LAYOUT) tests/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_bad_floorplan.log

# Continuous integration: the flow through global placement, held to its
# constraints, macros and supplies, to the floorplan and scan targets, and
# proved equal to the RTL, the status reads across a core reset with the
# handshake probed, and the reach of both resets in the synthesized netlist
ci: bench ci-place equiv early
	CHECKPOINT=$(BUILD)/global.odb $(LAYOUT) tests/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan_global.log
	$(MAKE) --no-print-directory status-reset
	$(MAKE) --no-print-directory reset-reach-synth
	$(MAKE) --no-print-directory reset-reach-bad SIM_NETLIST=$(BUILD)/synth.v SIM_BUILD=$(SIM_BUILD)/synth
ci-place: $(BUILD)/global.odb
	$(LAYOUT) flow/check_global.tcl 2>&1 | tee $(BUILD)/logs/check_global.log

# Sign-off's checks of the RTL and bench, and of the constraints and taps on
# the globally placed design
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/amf.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench
early: $(BUILD)/global.odb
	signoff run signoff/amf.toml -j $(THREADS) --early $(BUILD)/global.def --out build/signoff/early

# Equivalence of the last netlist of that flow with the RTL
EQUIV := $(BUILD)/equivalence
equiv: $(BUILD)/global.odb
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	$(LAYOUT) flow/netlist.tcl 2>&1 | tee $(BUILD)/logs/netlist.log
	$(call REFERENCE,$(EQUIV)/in/reference.v,$(SEG_ENTRIES),$(RTL)) 2>&1 | tee $(BUILD)/logs/reference.log
	cp -r $(BUILD)/stages $(EQUIV)/in/stages
	$(call EQUIVALENCE_JOB,$$(realpath $(EQUIV)))

# Equivalence of each revision's final netlist with the RTL, register by
# register, each cloned clock gate taken as a copy of its original; and a final
# netlist with one clone on another gate's enable, which the check must refuse
.PHONY: equiv-final equiv-final-base equiv-final-reduced equiv-final-bad
equiv-final: equiv-final-base equiv-final-reduced
equiv-final-base equiv-final-reduced: equiv-final-%: $(BUILD)/%/final.odb
	rm -rf $(BUILD)/$*/equivalence && mkdir -p $(BUILD)/$*/equivalence/in
	CHECKPOINT=$< NETLIST=$(BUILD)/$*/equivalence/in/netlist.v $(LAYOUT) flow/netlist.tcl 2>&1 \
	  | tee $(BUILD)/$*/logs/equivalence_netlist.log
	$(call REFERENCE,$(BUILD)/$*/equivalence/in/reference.v,$(SEG_ENTRIES),$(RTL)) 2>&1 \
	  | tee $(BUILD)/$*/logs/equivalence_reference.log
	cp -r $(BUILD)/stages $(BUILD)/$*/equivalence/in/stages
	$(call EQUIVALENCE_JOB,$$(realpath $(BUILD)/$*/equivalence),$(FINAL_CLAIM))
equiv-final-bad: $(BUILD)/base/final.odb
	rm -rf $(BUILD)/base/equivalence-bad && mkdir -p $(BUILD)/base/equivalence-bad/in
	CHECKPOINT=$< DAMAGED=$(BUILD)/base/swapped_enable.odb $(LAYOUT) tests/cases/swap_gate_enable.tcl 2>&1 \
	  | tee $(BUILD)/base/logs/swap_gate_enable.log
	CHECKPOINT=$(BUILD)/base/swapped_enable.odb NETLIST=$(BUILD)/base/equivalence-bad/in/netlist.v \
	  $(LAYOUT) flow/netlist.tcl 2>&1 | tee $(BUILD)/base/logs/equivalence_bad_netlist.log
	$(call REFERENCE,$(BUILD)/base/equivalence-bad/in/reference.v,$(SEG_ENTRIES),$(RTL)) 2>&1 \
	  | tee $(BUILD)/base/logs/equivalence_bad_reference.log
	cp -r $(BUILD)/stages $(BUILD)/base/equivalence-bad/in/stages
	$(call EQUIVALENCE_REFUSED,$$(realpath $(BUILD)/base/equivalence-bad),$(FINAL_CLAIM))

# Murphi models of the DDR ordering rules, outside CI
model:
	models/run.sh

# The layouts of both revisions, side by side, and the project's own checks
# of what the sign-off command does not measure, with the hand-off views
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: layouts own-checks spares spares-own-checks pictures-spares
layouts:
	$(MAKE) -j2 base reduced
own-checks: layouts
	$(MAKE) check-floorplan check-pins scan-sim xprop scan-sim-reduced xprop-reduced views

# Spare clusters added to both layouts, with the own checks and hand-off
# views, in a build folder of their own
SPARES_BUILD := build/spares
spares: layouts
	$(MAKE) BUILD=$(SPARES_BUILD) ECO=spares layouts
spares-own-checks: spares
	$(MAKE) BUILD=$(SPARES_BUILD) ECO=spares SIM_BUILD=$(SPARES_BUILD)/scansim \
	  check-pins scan-sim xprop scan-sim-reduced xprop-reduced reset-reach reset-reach-reduced views
pictures-spares: spares
	$(MAKE) BUILD=$(SPARES_BUILD) ECO=spares spare-pictures

# Sign-off of both revisions from a clean checkout, one whole run at a time.
# SIGNOFF_FLAGS takes --record or --release, in separate runs, since the
# command refuses both together.
signoff: spares-own-checks
	status=0; \
	signoff run signoff/amf-spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/spares-base || status=1; \
	signoff run signoff/amf-spares.toml -D variant=reduced -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/spares-reduced || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
include flow/finish.mk
include flow/views.mk
include flow/pictures.mk
include tests/tests.mk
