# Hand-off views of both revisions

VIEW_SCRIPTS := flow/settings.tcl flow/finish_settings.tcl
CORNER_SCRIPTS := $(VIEW_SCRIPTS) flow/views/corner.tcl constraints/common.sdc
CELL_MODELS_BLACKBOX := $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
MODES := func shift

.PHONY: views views-base views-reduced views-check-bad pin-report pin-report-bad \
	scan-enable-report scan-enable-report-bad

# Timing model of one corner and mode, and its check against the layout:
# VARIANT CORNER MODE. Each model is written in a session of its own,
# because with several corners loaded the fast model took the slow delays.
define model_views
$(BUILD)/$(1)/views/amf_$(1)_$(3)_$(2).lib: $(BUILD)/$(1)/views/amf_$(1)_$(2).spef $(BUILD)/$(1)/final.odb \
  $(BUILD)/views/$(MACRO)_$(2).lib $(call sums,flow/views/model.tcl constraints/$(3).sdc $(CORNER_SCRIPTS))
	VARIANT=$(1) CORNER=$(2) MODE=$(3) $(LAYOUT) flow/views/model.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/views_model_$(3)_$(2).log
$(BUILD)/$(1)/views/amf_$(1)_$(3)_$(2)_check.txt: $(BUILD)/$(1)/views/amf_$(1)_$(3)_$(2).lib \
  $(call sums,tests/check_models.tcl)
	VARIANT=$(1) CORNER=$(2) MODE=$(3) $(LAYOUT) tests/check_models.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/views_check_$(3)_$(2).log
	grep '^models:' $(BUILD)/$(1)/logs/views_check_$(3)_$(2).log > $$@
endef

# Timing of scan_en in the shift mode at one corner, with the enable free:
# VARIANT CORNER
define scan_enable_views
$(BUILD)/$(1)/views/amf_$(1)_scan_enable_$(2).txt: $(BUILD)/$(1)/views/amf_$(1)_$(2).spef $(BUILD)/$(1)/final.odb \
  $(BUILD)/views/$(MACRO)_$(2).lib \
  $(call sums,flow/scan_enable_report.tcl constraints/shift.sdc constraints/common.sdc $(VIEW_SCRIPTS))
	VARIANT=$(1) CORNER=$(2) $(LAYOUT) flow/scan_enable_report.tcl 2>&1 | tee $(BUILD)/$(1)/logs/scan_enable_$(2).log
	grep '^scan enable:' $(BUILD)/$(1)/logs/scan_enable_$(2).log > $$@
endef

# Constraints of one mode in one file: VARIANT MODE
define mode_views
$(BUILD)/$(1)/views/amf_$(2).sdc: $(call sums,constraints/$(2).sdc constraints/common.sdc flow/views/flatten_sdc.tcl)
	@mkdir -p $$(dir $$@)
	$(PIN) tclsh flow/views/flatten_sdc.tcl constraints/$(2).sdc $$@
endef

# Views of a revision: VARIANT
define revision_views
$(BUILD)/$(1)/views/amf_$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@) $(BUILD)/$(1)/logs
	cp $$< $$@
$(BUILD)/$(1)/views/amf_$(1).gds.txt: $(BUILD)/$(1)/views/amf_$(1).gds
	cd $$(dir $$@) && { sha256sum $$(notdir $$<); echo "$$$$(stat -c %s $$(notdir $$<)) bytes"; } > $$(notdir $$@)

$(BUILD)/$(1)/views/amf_$(1).lef: $(BUILD)/$(1)/final.odb $(call sums,flow/views/abstract.tcl $(VIEW_SCRIPTS))
	@mkdir -p $(BUILD)/$(1)/logs
	VARIANT=$(1) $(LAYOUT) flow/views/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_abstract.log
$(BUILD)/$(1)/views/amf_$(1)_abstract_check.txt: $(BUILD)/$(1)/views/amf_$(1).lef $(BUILD)/$(1)/final.odb \
  $(call sums,flow/views/check_abstract.tcl flow/views/pins.tcl)
	$(PIN) tclsh flow/views/check_abstract.tcl $(BUILD)/$(1)/final.def $$< 2>&1 | tee $$@

$(BUILD)/$(1)/views/amf_$(1).v $(BUILD)/$(1)/views/amf_$(1)_pg.v &: $(BUILD)/$(1)/final.odb \
  $(call sums,flow/views/netlist.tcl $(VIEW_SCRIPTS))
	@mkdir -p $(BUILD)/$(1)/logs
	VARIANT=$(1) $(LAYOUT) flow/views/netlist.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_netlist.log

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/amf_$(1)_$(corner).spef) &: $(BUILD)/$(1)/final.odb \
  $(call sums,flow/views/parasitics.tcl $(VIEW_SCRIPTS))
	@mkdir -p $(BUILD)/$(1)/logs
	VARIANT=$(1) $(LAYOUT) flow/views/parasitics.tcl 2>&1 | tee $(BUILD)/$(1)/logs/views_parasitics.log
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call model_views,$(1),$(corner),$(mode)))))
$(foreach corner,$(CORNERS),$(eval $(call scan_enable_views,$(1),$(corner))))

$(foreach mode,$(MODES),$(eval $(call mode_views,$(1),$(mode))))

$(BUILD)/$(1)/views/amf_$(1)_scan.md: $(BUILD)/$(1)/views/amf_$(1).v $(call sums,flow/views/scan.tcl tests/netlist.tcl)
	$(PIN) tclsh flow/views/scan.tcl $$< $(CELL_MODELS_BLACKBOX) $(1) $$@ 2>&1 | tee $(BUILD)/$(1)/logs/views_scan.log

views-$(1): $(addprefix $(BUILD)/$(1)/views/,amf_$(1).gds.txt amf_$(1)_abstract_check.txt amf_$(1).v amf_$(1)_pg.v \
  $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),amf_$(1)_$(mode)_$(corner)_check.txt)) \
  $(foreach corner,$(CORNERS),amf_$(1)_scan_enable_$(corner).txt) amf_func.sdc amf_shift.sdc amf_$(1)_scan.md)
endef
$(eval $(call revision_views,base))
$(eval $(call revision_views,reduced))

# Pin report of the reduced revision against the base
PINS_REPORT := $(BUILD)/reduced/views/amf_reduced_pins.rst
pin-report: $(PINS_REPORT)
$(PINS_REPORT): $(BUILD)/base/final.odb $(BUILD)/reduced/final.odb $(call sums,tests/pin_report.tcl flow/views/pins.tcl)
	@mkdir -p $(dir $@)
	$(PIN) tclsh tests/pin_report.tcl $(BUILD)/base/final.def $(BUILD)/reduced/final.def $@

views: views-base views-reduced pin-report

scan-enable-report: $(foreach variant,base reduced,$(foreach corner,$(CORNERS),\
  $(BUILD)/$(variant)/views/amf_$(variant)_scan_enable_$(corner).txt))

# Bad inputs that the checks must refuse: a pin of the abstract moved by a
# track, a clock-to-output arc of the slow functional model 10% slower, a
# hold of the ring's scan input in the slow shift model 0.1 ns longer, the
# functional model checked as the shift model, and a north pin of the
# reduced revision moved by a track
BAD_VIEWS := $(BUILD)/base/bad_views
FUNC_MODEL := $(BUILD)/base/views/amf_base_func_ss_100C_1v60.lib
SHIFT_MODEL := $(BUILD)/base/views/amf_base_shift_ss_100C_1v60.lib
views-check-bad: $(BUILD)/base/views/amf_base.lef $(FUNC_MODEL) $(SHIFT_MODEL)
	@mkdir -p $(BAD_VIEWS)
	$(PIN) tclsh tests/cases/move_lef_pin.tcl $(BUILD)/base/views/amf_base.lef $(BAD_VIEWS)/moved_pin.lef
	! $(PIN) tclsh flow/views/check_abstract.tcl $(BUILD)/base/final.def $(BAD_VIEWS)/moved_pin.lef 2>&1 \
	  | tee $(BUILD)/base/logs/views_check_moved_pin.log
	$(PIN) tclsh tests/cases/slow_model_arc.tcl $(FUNC_MODEL) $(BAD_VIEWS)/slow_arc.lib
	! MODEL=$(BAD_VIEWS)/slow_arc.lib VARIANT=base CORNER=ss_100C_1v60 MODE=func $(LAYOUT) tests/check_models.tcl 2>&1 \
	  | tee $(BUILD)/base/logs/views_check_slow_arc.log
	$(PIN) tclsh tests/cases/long_scan_hold.tcl $(SHIFT_MODEL) $(BAD_VIEWS)/long_scan_hold.lib
	! MODEL=$(BAD_VIEWS)/long_scan_hold.lib VARIANT=base CORNER=ss_100C_1v60 MODE=shift $(LAYOUT) tests/check_models.tcl 2>&1 \
	  | tee $(BUILD)/base/logs/views_check_long_scan_hold.log
	grep -q 'scan_in\[15\] *hold .*FAIL' $(BUILD)/base/logs/views_check_long_scan_hold.log
	! MODEL=$(FUNC_MODEL) VARIANT=base CORNER=ss_100C_1v60 MODE=shift $(LAYOUT) tests/check_models.tcl 2>&1 \
	  | tee $(BUILD)/base/logs/views_check_func_as_shift.log
	grep -q 'scan_out\[0\] is not in the model' $(BUILD)/base/logs/views_check_func_as_shift.log
pin-report-bad: $(BUILD)/base/final.odb $(BUILD)/reduced/final.odb
	@mkdir -p $(BUILD)/reduced/bad_views
	$(PIN) tclsh tests/cases/move_pin.tcl $(BUILD)/reduced/final.def $(BUILD)/reduced/bad_views/moved_pin.def
	! $(PIN) tclsh tests/pin_report.tcl $(BUILD)/base/final.def $(BUILD)/reduced/bad_views/moved_pin.def \
	  $(BUILD)/reduced/bad_views/moved_pin_report.rst

# Bad layouts that the scan enable report must refuse: the buffers below
# scan_en made delay cells, and scan_en cut from its tree
scan-enable-report-bad: $(BUILD)/base/final.odb $(BUILD)/base/views/amf_base_ss_100C_1v60.spef \
  $(BUILD)/views/$(MACRO)_ss_100C_1v60.lib
	VARIANT=base $(LAYOUT) tests/cases/slow_scan_enable.tcl 2>&1 | tee $(BUILD)/base/logs/slow_scan_enable.log
	! CHECKPOINT=$(BAD_VIEWS)/slow_scan_enable.odb VARIANT=base CORNER=ss_100C_1v60 $(LAYOUT) \
	  flow/scan_enable_report.tcl 2>&1 | tee $(BUILD)/base/logs/scan_enable_slow.log
	grep -q '^scan enable: FAIL setup slack' $(BUILD)/base/logs/scan_enable_slow.log
	VARIANT=base $(LAYOUT) tests/cases/cut_scan_enable.tcl 2>&1 | tee $(BUILD)/base/logs/cut_scan_enable.log
	! CHECKPOINT=$(BAD_VIEWS)/cut_scan_enable.odb VARIANT=base CORNER=ss_100C_1v60 $(LAYOUT) \
	  flow/scan_enable_report.tcl 2>&1 | tee $(BUILD)/base/logs/scan_enable_cut.log
	grep -q '^scan enable: FAIL no path' $(BUILD)/base/logs/scan_enable_cut.log
