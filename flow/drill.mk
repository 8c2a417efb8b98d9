# Metal-only drill: the revision byte of the ID register changed through the
# spare cells of release 1.2's base revision, on a copy

DRILL_START ?= build/amf12
DRILL_CHANGE ?= eco/id_revision

# Copy the RTL and the bench, patch them, and point a design file at them
$(BUILD)/src/design.json: $(call sums,$(DRILL_CHANGE)/rtl.patch $(DRILL_CHANGE)/bench.patch design.json \
  $(wildcard rtl/*.sv) tb/amf_model.sv tb/amf_tb.sv tb/unit/ring_tb.sv)
	rm -rf $(BUILD)/src && mkdir -p $(BUILD)/src
	cp -r rtl tb $(BUILD)/src/
	patch -d $(BUILD)/src -p1 < $(DRILL_CHANGE)/rtl.patch
	patch -d $(BUILD)/src -p1 < $(DRILL_CHANGE)/bench.patch
	sed -e 's|"rtl/|"$(BUILD)/src/rtl/|' -e 's|"tb/|"$(BUILD)/src/tb/|' design.json > $@
$(RTL): $(BUILD)/src/design.json

# Connect the spares on the base revision of release 1.2
$(BUILD)/base/final.odb: $(call sums,flow/spare_connect.tcl flow/held_route.tcl flow/spare_settings.tcl $(FINISH) \
  $(DRILL_CHANGE)/connections.txt $(DRILL_START)/base/final.odb) $(VIEWS)
	@mkdir -p $(BUILD)/base/logs
	VARIANT=base START=$(DRILL_START)/base/final.odb CONNECTIONS=$(DRILL_CHANGE)/connections.txt \
	  $(LAYOUT) flow/spare_connect.tcl 2>&1 | tee $(BUILD)/base/logs/spare_connect.log
