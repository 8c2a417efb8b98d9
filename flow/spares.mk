# Release 1.2: spare clusters on the released layouts of release 1.1

RELEASE_11 ?= build/amf
SPARE_SCRIPTS := flow/spares.tcl flow/spare_settings.tcl flow/held_route.tcl $(FINISH)

# Cluster sites and spare cells of a revision: VARIANT
define spare_revision
$(BUILD)/$(1)/spare_sites.txt: $(call sums,flow/spare_sites.py $(RELEASE_11)/$(1)/final.def)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(PIN) $(PYTHON_EXE) flow/spare_sites.py $(RELEASE_11)/$(1)/final.def $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(BUILD)/views/$(MACRO).lef $$@ 2>&1 | tee $(BUILD)/$(1)/logs/spare_sites.log
$(BUILD)/$(1)/final.odb: $(call sums,$(SPARE_SCRIPTS) $(RELEASE_11)/$(1)/final.odb $(BUILD)/$(1)/spare_sites.txt) $(VIEWS)
	VARIANT=$(1) START=$(RELEASE_11)/$(1)/final.odb $$(LAYOUT) flow/spares.tcl 2>&1 | tee $(BUILD)/$(1)/logs/spares.log
$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.odb flow/spare_picture.tcl
	VARIANT=$(1) QT_QPA_PLATFORM=offscreen $$(PIN) openroad -gui -no_splash -exit flow/spare_picture.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/logs/spare_picture.log
$(1): $(BUILD)/$(1)/spares.png
$(BUILD)/$(1)/views/amf_$(1)_spares.csv: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/spares.csv $$@
views-$(1): $(BUILD)/$(1)/views/amf_$(1)_spares.csv
endef
$(eval $(call spare_revision,base))
$(eval $(call spare_revision,reduced))
