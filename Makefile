SHELL := /bin/bash
CONFIG := signoff/chp.toml
PDK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
SIGNOFF_VARS = -D flow=$(FLOW_DIR) -D synth=$(SYNTH_DIR)

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
include flow/r12.mk
include flow/views.mk
include flow/hotspots.mk

.PHONY: test model-test bench early views signoff release-hotspots python-packages own-checks check-routed route-check route-check-eco1 layout-check wrap-proof

# what CI runs: the frozen flow of release 1.0 and the ECO of release 1.1.1 beside the flow of release 1.2.1, two
# jobs at a time, each layout run at the settings' eight threads
TEST_FROZEN := model-test bench eco-model-test eco-bench place early check-floorplan route-check layout-check scan-shift \
	equivalence wrap-proof eco-layout eco-nets route-check-eco1 check-routed-eco1 scan-shift-eco1 equivalence-eco1 eco-goal-check
TEST_R12 := r12-route route-check-r12 check-routed-r12 check-spares-r12 scan-shift-r12 equivalence-r12
.PHONY: test-frozen test-r12
test:
	$(MAKE) -j 2 test-frozen test-r12
test-frozen: $(TEST_FROZEN)
test-r12: $(TEST_R12)

model-test:
	python3 -m pytest -q model

# the wrap of PREDICTIONS, which no bench run reaches, proved on the patched egress
wrap-proof: $(ECO_DIR)/design.json scripts/predictions_wrap.sh
	scripts/predictions_wrap.sh $(ECO_TREE)/rtl

# the bench, its design description and, once the bench passes, its mutants and coverage
bench:
	signoff run $(CONFIG) $(SIGNOFF_VARS) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j 4

# constraints and taps of the placed design
early: views $(FLOW_DIR)/4_place.odb
	signoff run $(CONFIG) $(SIGNOFF_VARS) --early $(FLOW_DIR)/4_place.def --out build/signoff/early -j 4

# macro power views without the kit's placeholder internal power
views: $(foreach m,$(MACROS),build/views/$(m).lib)
build/views/%.lib: scripts/macro_power_views.py
	python3 scripts/macro_power_views.py build/views $(PDK_LIB)/$*.lib

# the whole sign-off of release 1.0 on its routed GDS after the project's own checks, then the same for the ECO
# of release 1.1.1 on that database and for release 1.2.1, then the hand-off views of the three releases, each with
# the drop of its own sign-off run, and what changed between them: scan chains, drop hot spots, the ECO's slack
# figures, the views and the power by class, each judged even where another fails
signoff: python-packages
	$(MAKE) views gds own-checks
	signoff run $(CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j 8 --out build/signoff/chp
	$(MAKE) eco1 own-checks-eco1
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j 8 --out build/signoff/chp-eco1
	$(MAKE) r12 own-checks-r12
	signoff run $(R12_CONFIG) $(R12_SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j 8 --out build/signoff/chp-r12
	$(MAKE) -j 3 handoff RELEASE=1.0 IR_RUN=build/signoff/chp
	$(MAKE) -j 3 handoff RELEASE=1.1.1 IR_RUN=build/signoff/chp-eco1
	$(MAKE) -j 3 handoff RELEASE=1.2.1 IR_RUN=build/signoff/chp-r12
	$(MAKE) -k chain-changes release-hotspots eco-slack compare-views r12-hotspots power-breakdown

# the drop hot spots of both releases' sign-off runs
release-hotspots:
	$(MAKE) hotspots IR_RUN=build/signoff/chp HOTSPOTS=build/hotspots-1.0.txt
	$(MAKE) hotspots IR_RUN=build/signoff/chp-eco1 HOTSPOTS=build/hotspots-1.1.1.txt

# the Python packages that the scripts of make signoff import: numpy and matplotlib for the drop maps, klayout for
# the GDS merge and its check
SIGNOFF_PACKAGES := numpy matplotlib klayout
python-packages:
	python3 scripts/python_packages.py $(SIGNOFF_PACKAGES)

# what the sign-off does not measure: scan shift, the four-state reset, the floorplan, Vt and scan targets
# placed and routed, and the clock tree's insertion delay and skew
own-checks: scan-shift reset-check check-floorplan check-routed clock-report

check-routed: $(FLOW_DIR)/6_final.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def $(RUN_ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_routed.log | grep -v '^read '
	@tail -1 $(FLOW_DIR)/check_routed.log | grep -q ' 0 failed$$'

# the routed database afresh: placement, macros, supplies, the router's own checker, opens and shorts
layout-check: views $(FLOW_DIR)/6_final.odb
	signoff run $(CONFIG) $(SIGNOFF_VARS) --only placement,macros,grid,routing --out build/signoff/layout -j 4

# the router's own violation count, and the slacks and electrical limits that a routing stage reports on extracted
# wires, from the stage's log
define route_check
	@violations=$$(grep 'Number of violations' $(1) | tail -1 | awk '{sub(/\.$$/, "", $$NF); print $$NF}'); \
	setup=$$(grep '^worst slack max' $(1) | tail -1 | awk '{print $$NF}'); \
	hold=$$(grep '^worst slack min' $(1) | tail -1 | awk '{print $$NF}'); \
	limits=$$(grep -c 'VIOLATED' $(1)); \
	echo "routed: $$violations router violations, setup WNS $$setup ps, hold WNS $$hold ps, $$limits checks violated"; \
	test -n "$$violations" -a -n "$$setup" -a -n "$$hold" || { echo "route-check: a figure is missing from $(1)"; exit 1; }; \
	test "$$violations" -eq 0 -a "$$limits" -eq 0 || exit 1; \
	awk -v s="$$setup" -v h="$$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'
endef

route-check: $(FLOW_DIR)/6_final.odb
	$(call route_check,$(FLOW_DIR)/6_final.log)

route-check-eco1: $(ECO_FLOW_DIR)/6_final.odb
	$(call route_check,$(ECO_FLOW_DIR)/6_final.log)
