ECO_DIR := build/eco1
ECO_TREE := $(ECO_DIR)/tree
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/chp_eco1.toml
ECO_SIGNOFF_VARS = -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_DIRS := rtl model tb doc tests
ECO_SOURCES := $(shell find $(ECO_TREE_DIRS) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*') design.json

.PHONY: picture-routed-eco1 eco1 eco-tree eco-synth eco-patch eco-layout eco-gds eco-model-test eco-bench eco-goal-check \
	check-routed-eco1 own-checks-eco1 eco-nets eco-registers eco-release-goals eco-slack

eco1: eco-layout eco-nets eco-registers eco-gds

# the stamp of a step whose inputs include files of the patched copy, which exist only once it is made
define tree_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_DIR)/design.json,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched copy of the tree and its design description
eco-tree: $(ECO_DIR)/design.json
$(ECO_DIR)/tree.sum: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: no patch in eco/"; exit 1; }
	$(stamp)
$(ECO_DIR)/design.json: $(ECO_DIR)/tree.sum scripts/eco_design.py
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	rsync -a --exclude __pycache__ --exclude .pytest_cache $(ECO_TREE_DIRS) design.json $(ECO_TREE)/
	set -e; for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_TREE) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch \
			|| { echo "eco-tree: $$patch does not apply cleanly"; exit 1; }; \
	done
	@# the bench reads its vectors from the repository root, so a patch must leave them as they are
	@diff -r tests/cases $(ECO_TREE)/tests/cases > /dev/null \
		|| { echo "eco-tree: the patch changes tests/cases, which the bench reads from the repository root"; exit 1; }
	python3 scripts/eco_design.py $(ECO_TREE) $@

eco-model-test: $(ECO_DIR)/design.json
	cd $(ECO_TREE) && python3 -m pytest -q -p no:cacheprovider model

# the patched copy's bench and its design description
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) --only lock,design,bench --out build/signoff/bench-eco1 -j 4

# synthesis of the copy, the reference for equivalence
eco-synth: $(ECO_SYNTH_DIR)/chp.v
$(ECO_SYNTH_DIR)/chp.sum: $(ECO_DIR)/design.json tools/synth.tcl constraints/func.sdc FORCE
	$(call tree_stamp,$(ECO_TREE)/rtl/*.sv)
$(ECO_SYNTH_DIR)/chp.v: $(ECO_SYNTH_DIR)/chp.sum
	$(RUN_SYNTHESIS) $(ECO_SYNTH_DIR) $(ECO_TREE)/rtl/chp_pkg.sv \
		$$(LC_ALL=C ls $(ECO_TREE)/rtl/*.sv | grep -vx $(ECO_TREE)/rtl/chp_pkg.sv) > $(ECO_SYNTH_DIR)/synth.log 2>&1

# cells to add, from the release netlist and the copy's
eco-patch: $(ECO_DIR)/patch/patch.txt
$(ECO_DIR)/patch/patch.sum: $(SYNTH_DIR)/chp.v $(ECO_SYNTH_DIR)/chp.v scripts/eco_patch.py FORCE
	$(stamp)
$(ECO_DIR)/patch/patch.txt $(ECO_DIR)/patch/difference.txt &: $(ECO_DIR)/patch/patch.sum
	python3 scripts/eco_patch.py $(SYNTH_DIR)/chp.v $(ECO_SYNTH_DIR)/chp.v $(ECO_DIR)/patch > $(ECO_DIR)/patch/eco_patch.log 2>&1

# the ECO on the release database, which stays as it is
eco-layout: $(ECO_FLOW_DIR)/6_final.odb
$(FLOW_DIR)/5_scan_chains.txt: $(FLOW_DIR)/5_cts.odb
$(ECO_FLOW_DIR)/6_final.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/5_scan_chains.txt $(ECO_DIR)/patch/patch.txt \
		flow/eco_predictions.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_DIR)/6_final.sum
	FLOW_BUILD=$(ECO_FLOW_DIR) ECO_START=$(FLOW_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch/patch.txt \
		ECO_CHAINS=$(FLOW_DIR)/5_scan_chains.txt $(RUN_ROUTER) flow/eco_predictions.tcl > $(ECO_FLOW_DIR)/6_final.log 2>&1

# every release net that gained a pin, its capacitance and slew at SS before and after on extracted wires; fails
# where one gained more than 2 fF
NET_FIGURE_DIRS := $(FLOW_DIR) $(ECO_FLOW_DIR)
$(addsuffix /nets_ss.sum,$(NET_FIGURE_DIRS)): %/nets_ss.sum: %/6_final.odb scripts/net_figures.tcl $(LAYOUT_COMMON) FORCE
	$(stamp)
$(addsuffix /nets_ss.tsv,$(NET_FIGURE_DIRS)): %/nets_ss.tsv: %/nets_ss.sum
	NET_FIGURES_DB=$*/6_final.odb NET_FIGURES_OUT=$@ $(RUN_ROUTER) scripts/net_figures.tcl > $*/nets_ss.log 2>&1
eco-nets: $(FLOW_DIR)/nets_ss.tsv $(ECO_FLOW_DIR)/nets_ss.tsv scripts/eco_nets.py
	set -o pipefail; python3 scripts/eco_nets.py $(FLOW_DIR)/nets_ss.tsv $(ECO_FLOW_DIR)/nets_ss.tsv | tee $(ECO_FLOW_DIR)/eco_nets.txt \
		| sed -n '1,3p;$$p'

# where the new registers stand: distance to their leaf's release registers and to their scan neighbours
eco-registers: $(ECO_FLOW_DIR)/6_final.odb $(ECO_DIR)/patch/patch.txt scripts/eco_registers.tcl
	set -o pipefail; ECO_DB=$(ECO_FLOW_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch/patch.txt ECO_CHAINS=$(ECO_FLOW_DIR)/5_scan_chains.txt \
		$(RUN_ROUTER) scripts/eco_registers.tcl 2>&1 | grep -v '^read ' > $(ECO_FLOW_DIR)/eco_registers.txt
	@tail -1 $(ECO_FLOW_DIR)/eco_registers.txt

eco-gds: $(ECO_FLOW_DIR)/6_final.gds
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb flow/gds.py
	python3 flow/gds.py $(ECO_FLOW_DIR)/6_final.def $@ > $(ECO_FLOW_DIR)/6_gds.log 2>&1

# the ECO database against the floorplan, Vt and scan targets
check-routed-eco1: $(ECO_FLOW_DIR)/6_final.odb
	FLOORPLAN_DEF=$(ECO_FLOW_DIR)/6_final.def $(RUN_ROUTER) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_FLOW_DIR)/check_routed.log | grep -v '^read '
	@tail -1 $(ECO_FLOW_DIR)/check_routed.log | grep -q ' 0 failed$$'

# the bound on added cells in the sign-off configuration is typed in, so it is held here to twice the
# synthesized difference of the patch in use
eco-goal-check: $(ECO_DIR)/patch/difference.txt $(ECO_DIR)/patch/patch.txt $(ECO_CONFIG)
	@difference=$$(sed -n 's/^synthesized difference \([0-9]*\)$$/\1/p' $(ECO_DIR)/patch/difference.txt); \
	bound=$$(python3 -c 'import sys, tomllib; print(*[goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb"))["goal"] if goal["figure"] == "cells_added"])' $(ECO_CONFIG)); \
	echo "cells_added bound $$bound in $(ECO_CONFIG), synthesized difference $$difference"; \
	test -n "$$difference" -a -n "$$bound" || { echo "eco-goal-check: FAIL, a figure is missing"; exit 1; }; \
	test "$$bound" -eq $$((2 * difference)) || { echo "eco-goal-check: FAIL, the bound is not twice the difference"; exit 1; }
	@# the frozen table's except list is typed in as well, and must name exactly the registers of the patch
	@python3 -c 'import sys, tomllib; listed = sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]); \
		added = sorted(line.split("\t")[1] for line in open(sys.argv[2]) if line.startswith("flop\t")); \
		print(f"frozen except {len(listed)} names, patch {len(added)} registers"); \
		sys.exit(0 if listed == added and added else "eco-goal-check: FAIL, the except list is not the registers of the patch")' \
		$(ECO_CONFIG) $(ECO_DIR)/patch/patch.txt
	@echo "eco-goal-check: PASS"

# slack of the ECO against release 1.0 from both sign-off runs: paths through new cells, the worst release path of
# each mode and corner, the status crossing in shift mode, m_axis_tdata[22]
eco-slack: $(ECO_DIR)/patch/patch.txt scripts/eco_slack.py
	set -o pipefail; python3 scripts/eco_slack.py build/signoff/chp build/signoff/chp-eco1 $(ECO_DIR)/patch/patch.txt \
		$(ECO_FLOW_DIR)/5_scan_chains.txt | tee build/eco_slack.txt

# the goals that follow release 1.0's figures, against the sign-off run of release 1.0 in the same build
eco-release-goals: $(ECO_CONFIG) scripts/eco_goals.py
	python3 scripts/eco_goals.py $(ECO_CONFIG) build/signoff/chp/report.json

own-checks-eco1: scan-shift-eco1 reset-check-eco1 check-routed-eco1 route-check-eco1 clock-report-eco1 equivalence-eco1 \
	wrap-proof eco-goal-check eco-release-goals eco-nets eco-registers

# the routed block of release 1.1, drawn by OpenROAD from the ECO's DEF (doc/chp_routed.png)
picture-routed-eco1: $(ECO_FLOW_DIR)/6_final.odb
	FLOW_BUILD=$(ECO_FLOW_DIR) PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(ECO_FLOW_DIR)/picture_routed.log 2>&1
