# release 1.2: a new implementation of release 1.1.1's function on release 1.0's floorplan and grid. Its netlist is
# the synthesis of the patched copy; the stages that serve unchanged are the frozen ones, run in build/r12/flow.
R12_DIR := build/r12
R12_FLOW_DIR := $(R12_DIR)/flow
R12_CONFIG := signoff/chp_r12.toml
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_NETLIST := $(R12_SYNTH_DIR)/chp.v
R12_SIGNOFF_VARS = -D r12=$(R12_DIR) -D eco=$(ECO_DIR)
R12_COMMON = $(LAYOUT_COMMON) flow/r12/settings.tcl
R12_STRAP_TILES := flow/r12/strap_tiles.tsv
# the same stages from the tree on without the local straps, for the drop without them
R12_BARE_DIR := build/r12-bare
R12_BARE_FLOW_DIR := $(R12_BARE_DIR)/flow

.PHONY: r12 r12-synth r12-floorplan r12-place r12-cts r12-route r12-gds

r12: r12-gds

# synthesis of the patched copy with register clock gating, apart from release 1.1.1's
r12-synth: $(R12_NETLIST)
$(R12_SYNTH_DIR)/chp.sum: $(ECO_DIR)/design.json tools/synth_r12.tcl constraints/func.sdc FORCE
	$(call tree_stamp,$(ECO_TREE)/rtl/*.sv)
$(R12_NETLIST): $(R12_SYNTH_DIR)/chp.sum
	$(RUN_SYNTHESIS_R12) $(R12_SYNTH_DIR) $(ECO_TREE)/rtl/chp_pkg.sv \
		$$(LC_ALL=C ls $(ECO_TREE)/rtl/*.sv | grep -vx $(ECO_TREE)/rtl/chp_pkg.sv) > $(R12_SYNTH_DIR)/synth.log 2>&1

# stage(flow folder, name, previous stage file, script, settings it reads)
define r12_stage
$(1)/$(2).sum: $(3) $(4) $(5) FORCE
	$$(stamp)
$(1)/$(2).odb: $(1)/$(2).sum
	FLOW_BUILD=$(1) FLOW_NETLIST=$(R12_NETLIST) $(RUN_ROUTER) $(4) > $(1)/$(2).log 2>&1
endef

$(eval $(call r12_stage,$(R12_FLOW_DIR),1_floorplan,$(R12_NETLIST),flow/floorplan.tcl,$$(LAYOUT_COMMON)))
$(eval $(call r12_stage,$(R12_FLOW_DIR),2_pdn,$(R12_FLOW_DIR)/1_floorplan.odb,flow/pdn.tcl,$$(LAYOUT_COMMON)))
$(eval $(call r12_stage,$(R12_FLOW_DIR),3_scan,$(R12_FLOW_DIR)/2_pdn.odb,flow/r12/scan.tcl,$$(R12_COMMON) flow/scan.tcl))
$(eval $(call r12_stage,$(R12_FLOW_DIR),4_place,$(R12_FLOW_DIR)/3_scan.odb,flow/place.tcl,$$(LAYOUT_COMMON)))
$(eval $(call r12_stage,$(R12_FLOW_DIR),4_spares,$(R12_FLOW_DIR)/4_place.odb,flow/r12/spares.tcl,$$(R12_COMMON)))
$(eval $(call r12_stage,$(R12_FLOW_DIR),5_cts,$(R12_FLOW_DIR)/4_spares.odb,flow/r12/cts.tcl,$$(R12_COMMON) flow/stage_procs.tcl))
$(eval $(call r12_stage,$(R12_FLOW_DIR),5_straps,$(R12_FLOW_DIR)/5_cts.odb,flow/r12/straps.tcl,$$(R12_COMMON) flow/straps_procs.tcl $(R12_STRAP_TILES)))
$(foreach flow,$(R12_FLOW_DIR) $(R12_BARE_FLOW_DIR),$(eval $(call r12_stage,$(flow),6_route,$(flow)/5_straps.odb,flow/r12/route.tcl,$$(R12_COMMON) flow/stage_procs.tcl)))
$(foreach flow,$(R12_FLOW_DIR) $(R12_BARE_FLOW_DIR),$(eval $(call r12_stage,$(flow),6_recover,$(flow)/6_route.odb,flow/r12/recover.tcl,$$(R12_COMMON) flow/stage_procs.tcl)))
$(foreach flow,$(R12_FLOW_DIR) $(R12_BARE_FLOW_DIR),$(eval $(call r12_stage,$(flow),6_final,$(flow)/6_recover.odb,flow/r12/final.tcl,$$(R12_COMMON) flow/stage_procs.tcl)))

# tile power of the local straps, from the sign-off's power run on the layout without them (make r12-bare-drop).
# The table is committed; the strap stage refuses it unless it was made from the placement it is applied to.
.PHONY: r12-strap-tiles
r12-strap-tiles: $(R12_FLOW_DIR)/5_cts.odb scripts/strap_tiles.py
	python3 scripts/strap_tiles.py $(R12_FLOW_DIR)/5_cts.def build/signoff/r12-bare-ir/power/instances.tsv -o $(R12_STRAP_TILES)

r12-floorplan: $(R12_FLOW_DIR)/1_floorplan.odb
r12-place: $(R12_FLOW_DIR)/4_spares.odb
r12-cts: $(R12_FLOW_DIR)/5_cts.odb
r12-route: $(R12_FLOW_DIR)/6_final.odb

r12-gds: $(R12_FLOW_DIR)/6_final.gds
$(addsuffix /6_final.gds,$(R12_FLOW_DIR) $(R12_BARE_FLOW_DIR)): %/6_final.gds: %/6_final.odb flow/gds.py
	python3 flow/gds.py $*/6_final.def $@ > $*/6_gds.log 2>&1

# the checks of release 1.2's routed block that the sign-off does not make
# hold buffers at most 2,400 in all and 400 on shift paths (the plan, Release 1.2); clock buffers apart by
# their own spacing, from the table of the tree stage
R12_HOLD_LIMITS := MAX_HOLD_BUFFERS=2400 MAX_SHIFT_HOLD_BUFFERS=400 MAX_GATE_REGISTERS=5
.PHONY: check-routed-r12 route-check-r12 r12-footprint clock-report-r12 own-checks-r12 r12-power-estimate

check-routed-r12: $(R12_FLOW_DIR)/6_final.odb
	set -o pipefail; FLOORPLAN_DEF=$(R12_FLOW_DIR)/6_final.def CLOCK_SPACING_TABLE=$(R12_FLOW_DIR)/5_clock_spacing.txt $(R12_HOLD_LIMITS) \
		$(RUN_ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(R12_FLOW_DIR)/check_routed.log | grep -v '^read '
	@tail -1 $(R12_FLOW_DIR)/check_routed.log | grep -q ' 0 failed$$'

route-check-r12: $(R12_FLOW_DIR)/6_final.odb
	$(call route_check,$(R12_FLOW_DIR)/6_final.log)

# the memories where release 1.1.1 has them; ports, pins, their order and the outline are the sign-off's frozen table
r12-footprint: $(R12_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/6_final.odb scripts/compare_macros.py
	python3 scripts/compare_macros.py $(ECO_FLOW_DIR)/6_final.def $(R12_FLOW_DIR)/6_final.def

clock-report-r12: $(foreach corner,ss tt ff,$(R12_FLOW_DIR)/clock_$(corner).txt)
	@cat $^

# spare cells: inputs tied, outputs open, their flops in the chains, and every standard cell near a group
.PHONY: check-spares-r12
check-spares-r12: $(R12_FLOW_DIR)/6_final.odb scripts/check_spares.tcl
	set -o pipefail; SPARES_DB=$(R12_FLOW_DIR)/6_final.odb $(RUN_ROUTER) scripts/check_spares.tcl 2>&1 \
		| tee $(R12_FLOW_DIR)/check_spares.log | grep -v '^read '
	@tail -1 $(R12_FLOW_DIR)/check_spares.log | grep -q ' 0 failed$$'

own-checks-r12: scan-shift-r12 reset-check-eco1 check-routed-r12 route-check-r12 r12-footprint clock-report-r12 equivalence-r12 \
	check-spares-r12

# power of the routed block at TT for development runs, with the activity of an earlier sign-off run of the
# same workload (POWER_ACTIVITY, a gate-level run's per-pin table): an estimate, not the sign-off's figure
POWER_ACTIVITY ?= build/signoff/chp-eco1/activity/activity.tcl
r12-power-estimate: $(R12_FLOW_DIR)/6_final.odb scripts/power_estimate.tcl
	POWER_DB=$(R12_FLOW_DIR)/6_final.odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(R12_FLOW_DIR)/power_estimate.tsv \
		$(RUN_ROUTER) scripts/power_estimate.tcl > $(R12_FLOW_DIR)/power_estimate.log 2>&1
	@grep '^power estimate' $(R12_FLOW_DIR)/power_estimate.log

# hot spots of release 1.2's drop against release 1.1.1's fixed thresholds
.PHONY: r12-hotspots power-breakdown
r12-hotspots:
	$(MAKE) hotspots-fixed IR_RUN=build/signoff/chp-r12 HOTSPOTS_AGAINST=build/signoff/chp-eco1 HOTSPOTS=build/hotspots-1.2.1.txt

# virus power by class and hold buffers by path class, from each release's sign-off run (release 1.1.1 and 1.2.1)
define power_breakdown
build/breakdown/$(1)/hold_buffers.tsv: build/signoff/$(2)/report.json $(3)/6_final.odb scripts/hold_buffers.tcl
	@mkdir -p $$(@D)
	HOLD_DB=$(3)/6_final.odb HOLD_SPEF=build/signoff/$(2)/parasitics/FF.spef HOLD_CHAINS=$(3)/5_scan_chains.txt HOLD_OUT=$$@ \
		$(RUN_ROUTER) scripts/hold_buffers.tcl > $$(@D)/hold_buffers.log 2>&1
build/breakdown/$(1)/power.txt: build/breakdown/$(1)/hold_buffers.tsv scripts/power_breakdown.py
	set -o pipefail; python3 scripts/power_breakdown.py build/signoff/$(2)/power/instances.tsv $(3)/6_final.v \
		build/signoff/$(2)/report.json --hold-classes $$< -o build/breakdown/$(1)/power.tsv | tee $$@.new
	mv $$@.new $$@
endef
$(eval $(call power_breakdown,1.1.1,chp-eco1,$(ECO_FLOW_DIR)))
$(eval $(call power_breakdown,1.2.1,chp-r12,$(R12_FLOW_DIR)))
power-breakdown: build/breakdown/1.1.1/power.txt build/breakdown/1.2.1/power.txt

# the drop without the local straps: the same stages from the tree on, with the tree's database in place of the
# straps stage, and a power and drop run of the sign-off on that layout (the plan, Release 1.2)
.PHONY: r12-bare r12-bare-drop

$(R12_BARE_FLOW_DIR)/5_straps.odb $(R12_BARE_FLOW_DIR)/bumps.toml &: $(R12_FLOW_DIR)/5_cts.odb
	@mkdir -p $(R12_BARE_FLOW_DIR)
	cp $(R12_FLOW_DIR)/5_cts.odb $(R12_BARE_FLOW_DIR)/5_straps.odb
	cp $(R12_FLOW_DIR)/bumps.toml $(R12_BARE_FLOW_DIR)/bumps.toml

r12-bare: $(R12_BARE_FLOW_DIR)/6_final.gds

r12-bare-drop: r12-bare
	signoff run $(R12_CONFIG) -D r12=$(R12_BARE_DIR) -D eco=$(ECO_DIR) --only power,ir -j 4 --out build/signoff/r12-bare-ir

# the routed block of release 1.2, drawn by OpenROAD from its DEF (doc/chp_routed.png)
.PHONY: picture-routed-r12
picture-routed-r12: $(R12_FLOW_DIR)/6_final.odb
	FLOW_BUILD=$(R12_FLOW_DIR) PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(R12_FLOW_DIR)/picture_routed.log 2>&1
