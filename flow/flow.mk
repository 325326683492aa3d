SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RTL := rtl/chp_pkg.sv $(filter-out rtl/chp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_COMMON = flow/settings.tcl constraints/func.sdc $(ROUTER_HOOKS)

.PHONY: synth floorplan pdn scan place cts straps route gds check-floorplan picture picture-routed FORCE

# a stamp holds the checksums of a step's inputs and is rewritten only when they change,
# so a step runs again only when the content of an input has changed.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(SYNTH_DIR)/chp.v
$(SYNTH_DIR)/chp.sum: $(RTL) tools/synth.tcl constraints/func.sdc FORCE
	$(stamp)
$(SYNTH_DIR)/chp.v: $(SYNTH_DIR)/chp.sum
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.sum: $(SYNTH_DIR)/chp.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(RUN_ROUTER) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1

pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.sum: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sum
	$(RUN_ROUTER) flow/pdn.tcl > $(FLOW_DIR)/2_pdn.log 2>&1

scan: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/3_scan.sum: $(FLOW_DIR)/2_pdn.odb flow/scan.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sum
	$(RUN_ROUTER) flow/scan.tcl > $(FLOW_DIR)/3_scan.log 2>&1

place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.sum: $(FLOW_DIR)/3_scan.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sum
	$(RUN_ROUTER) flow/place.tcl > $(FLOW_DIR)/4_place.log 2>&1

# the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/4_place.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/4_place.def $(RUN_ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log | grep -v '^read '
	@tail -1 $(FLOW_DIR)/check_floorplan.log | grep -q ' 0 failed$$'

# the router draws no pictures, so OpenROAD draws them from the DEF
picture: $(FLOW_DIR)/4_place.odb
	PICTURE_STAGE=4_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.sum: $(FLOW_DIR)/4_place.odb flow/cts.tcl flow/stage_procs.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sum
	$(RUN_ROUTER) flow/cts.tcl > $(FLOW_DIR)/5_cts.log 2>&1

# local straps over the tiles that draw the most power
straps: $(FLOW_DIR)/5_straps.odb
$(FLOW_DIR)/5_straps.sum: $(FLOW_DIR)/5_cts.odb flow/straps.tcl flow/straps_procs.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/5_straps.odb: $(FLOW_DIR)/5_straps.sum
	$(RUN_ROUTER) flow/straps.tcl > $(FLOW_DIR)/5_straps.log 2>&1

route: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_route.sum: $(FLOW_DIR)/5_straps.odb flow/route.tcl flow/stage_procs.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.sum
	$(RUN_ROUTER) flow/route.tcl > $(FLOW_DIR)/6_route.log 2>&1

# the last hold and slew misses, mended on the routed block
$(FLOW_DIR)/6_final.sum: $(FLOW_DIR)/6_route.odb flow/eco.tcl flow/stage_procs.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(RUN_ROUTER) flow/eco.tcl > $(FLOW_DIR)/6_final.log 2>&1

# the routed block streamed with the kit's cell layouts
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	python3 flow/gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/6_gds.log 2>&1

picture-routed: $(FLOW_DIR)/6_final.odb
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1
