# Clock tree, routing and finishing of both revisions

REDUCED := $(BUILD)/reduced

# The reduced revision runs beside the base on cores of its own, each at a
# fixed thread count, so that both repeat exactly. Recipes written by the
# defines below expand the pinned commands when they run.
REDUCED_CPUS ?= 8-11
REDUCED_THREADS ?= 4
$(REDUCED)/%: CPUS = $(REDUCED_CPUS)
$(REDUCED)/%: THREADS = $(REDUCED_THREADS)
FINISH := flow/settings.tcl flow/finish_settings.tcl flow/open.tcl constraints/flow.sdc constraints/common.sdc
TREE := flow/clock_pads.tcl
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
# The flow's layer map has no fill layers: metal fill goes to datatype 28
FILL_LAYERS := 'met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28';
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(MACRO).gds
LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(abspath $(BUILD)/views/$(MACRO).lef)

.PHONY: base reduced finish trunk cts groute route eco final gds check-taps check-taps-bad clocks-bad clocks-slow \
	check-pins check-pins-bad clock-report utilization utilization-bad route-pictures

# Stages of a revision, each from the checkpoint of the one before:
# CHECKPOINT VARIANT INPUTS [SCRIPT]
define finish_stage
$(BUILD)/$(2)/$(1).odb: $(call sums,flow/$(or $(4),$(1)).tcl $(FINISH) $(3))
	@mkdir -p $(BUILD)/$(2)/logs
	VARIANT=$(2) $$(LAYOUT) flow/$(or $(4),$(1)).tcl 2>&1 | tee $(BUILD)/$(2)/logs/$(1).log
endef

# Reports whose failure stops the revision: REPORT VARIANT SCRIPT INPUTS
define finish_report
$(BUILD)/$(2)/$(1).txt: $(call sums,$(3) $(FINISH) $(4))
	@mkdir -p $(BUILD)/$(2)/logs
	VARIANT=$(2) $$(LAYOUT) $(3) 2>&1 | tee $(BUILD)/$(2)/logs/$(1).log
	grep -v '^\[INFO' $(BUILD)/$(2)/logs/$(1).log > $$@
endef

# A revision from its placed design to its final database: VARIANT PLACED
define revision_stages
$(eval $(call finish_stage,trunk,$(1),$(TREE) $(2)))
$(eval $(call finish_report,taps,$(1),flow/check_taps.tcl,$(TREE) $(BUILD)/$(1)/trunk.odb))
$(eval $(call finish_stage,cts,$(1),$(TREE) $(BUILD)/$(1)/trunk.odb $(BUILD)/$(1)/taps.txt))
$(eval $(call finish_stage,groute,$(1),$(BUILD)/$(1)/cts.odb))
$(eval $(call finish_stage,route,$(1),$(BUILD)/$(1)/groute.odb))
$(BUILD)/$(1)/route_ss_100C_1v60.spef: $(call sums,flow/extract.tcl $(FINISH) $(BUILD)/$(1)/route.odb)
	VARIANT=$(1) STAGE=route $$(LAYOUT) flow/extract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/extract.log
$(eval $(call finish_stage,eco,$(1),flow/clock_leaves.tcl $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route_ss_100C_1v60.spef))
$(BUILD)/$(1)/antenna_pins.txt: $(call sums,flow/antennas.tcl $(BUILD)/$(1)/eco.odb)
	VARIANT=$(1) $$(LAYOUT) flow/antennas.tcl 2>&1 | tee $(BUILD)/$(1)/logs/antennas.log
$(eval $(call finish_stage,final,$(1),$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/antenna_pins.txt,finish))
endef

# The GDS, picture and reports of a revision's final database: VARIANT
define revision_results
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py flow/finish.mk
	sed -e "s|<lef-files>.*</lef-files>|$(foreach lef,$(LEFS),<lef-files>$(lef)</lef-files>)|" \
	  -e "s|layer_map('|layer_map($(FILL_LAYERS)'|" $(KLAYOUT_TECH) > $(BUILD)/$(1)/klayout.lyt
	$$(PIN) $(PYTHON_EXE) flow/gds.py $(BUILD)/$(1)/klayout.lyt $(BUILD)/$(1)/final.def $$@ $(CELL_GDS) 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/route_picture.tcl
	VARIANT=$(1) QT_QPA_PLATFORM=offscreen $$(PIN) openroad -gui -no_splash -exit flow/route_picture.tcl 2>&1 | tee $(BUILD)/$(1)/logs/picture.log
$(eval $(call finish_report,clocks,$(1),flow/clock_report.tcl,$(TREE) $(BUILD)/$(1)/final.odb))
$(eval $(call finish_report,utilization,$(1),flow/utilization.tcl,$(BUILD)/$(1)/final.odb))
$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png $(BUILD)/$(1)/clocks.txt $(BUILD)/$(1)/utilization.txt
endef

ifeq ($(ECO),)

# Base revision, from the flow's placed design
$(eval $(call revision_stages,base,$(BUILD)/placed.odb))
trunk: $(BUILD)/base/trunk.odb
check-taps: $(BUILD)/base/taps.txt
cts: $(BUILD)/base/cts.odb
groute: $(BUILD)/base/groute.odb
route: $(BUILD)/base/route.odb
eco: $(BUILD)/base/eco.odb
final: $(BUILD)/base/final.odb
gds: $(BUILD)/base/final.gds

# Reduced revision: the base's scan-inserted netlist in the raised outline,
# placed by the same scripts in a folder of its own
$(REDUCED)/scan.odb: $(call sums,flow/reduced.tcl $(FINISH) $(BUILD)/scan.odb)
	@mkdir -p $(REDUCED)/logs
	VARIANT=reduced $(LAYOUT) flow/reduced.tcl 2>&1 | tee $(REDUCED)/logs/reduced.log
$(REDUCED)/views/%: $(BUILD)/views/%
	@mkdir -p $(dir $@)
	cp $< $@
$(REDUCED)/global.odb: $(call sums,flow/global.tcl $(FLOW) $(REDUCED)/scan.odb) $(subst $(BUILD)/,$(REDUCED)/,$(VIEWS))
	BUILD=$(REDUCED) $(LAYOUT) flow/global.tcl 2>&1 | tee $(REDUCED)/logs/global.log
$(REDUCED)/placed.odb: $(call sums,flow/placed.tcl $(FLOW) $(REDUCED)/global.odb)
	BUILD=$(REDUCED) $(LAYOUT) flow/placed.tcl 2>&1 | tee $(REDUCED)/logs/placed.log
$(eval $(call revision_stages,reduced,$(REDUCED)/placed.odb))

else ifeq ($(ECO),spares)
include flow/spares.mk
endif

$(eval $(call revision_results,base))
$(eval $(call revision_results,reduced))

# Pins of the reduced revision against the base, and a moved pin that the
# comparison must refuse
check-pins: $(BUILD)/base/final.odb $(REDUCED)/final.odb
	tclsh tests/compare_pins.tcl $(BUILD)/base/final.def $(REDUCED)/final.def 2>&1 | tee $(REDUCED)/logs/compare_pins.log
check-pins-bad: $(BUILD)/base/final.odb $(REDUCED)/final.odb
	tclsh tests/cases/move_pin.tcl $(REDUCED)/final.def $(REDUCED)/moved_pin.def
	! tclsh tests/compare_pins.tcl $(BUILD)/base/final.def $(REDUCED)/moved_pin.def 2>&1 | tee $(REDUCED)/logs/compare_moved_pin.log

# Tap arrivals of a trunk with one tap delayed, which the check must refuse
check-taps-bad: $(BUILD)/base/trunk.odb
	VARIANT=base $(LAYOUT) tests/cases/late_tap.tcl 2>&1 | tee $(BUILD)/base/logs/late_tap.log
	! CHECKPOINT=$(BUILD)/base/late_tap.odb VARIANT=base $(LAYOUT) flow/check_taps.tcl 2>&1 | tee $(BUILD)/base/logs/check_late_tap.log

# Clock report of the same trunk, whose port registers under the delayed tap
# the report must refuse
clocks-bad: $(BUILD)/base/trunk.odb
	VARIANT=base $(LAYOUT) tests/cases/late_tap.tcl 2>&1 | tee $(BUILD)/base/logs/late_tap.log
	! CHECKPOINT=$(BUILD)/base/late_tap.odb VARIANT=base $(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(BUILD)/base/logs/clocks_late_tap.log

# Clock report of a built tree behind a slow root, whose mean latency the
# report must refuse
clocks-slow: $(BUILD)/base/cts.odb
	VARIANT=base $(LAYOUT) tests/cases/late_root.tcl 2>&1 | tee $(BUILD)/base/logs/late_root.log
	! CHECKPOINT=$(BUILD)/base/late_root.odb VARIANT=base $(LAYOUT) flow/clock_report.tcl 2>&1 | tee $(BUILD)/base/logs/clocks_late_root.log

# Utilization of a final layout with rows taken away, which the check must
# refuse
utilization-bad: $(REDUCED)/final.odb
	VARIANT=reduced $(LAYOUT) tests/cases/crowded_core.tcl 2>&1 | tee $(REDUCED)/logs/crowded_core.log
	! CHECKPOINT=$(REDUCED)/crowded_core.odb VARIANT=reduced $(LAYOUT) flow/utilization.tcl 2>&1 | tee $(REDUCED)/logs/utilization_crowded.log

finish: base reduced check-pins
