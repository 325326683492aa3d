# release 1.2.1 is the new implementation, release 1.1.1 the ECO database and release 1.0 the frozen one
# (make handoff RELEASE=1.1.1 or RELEASE=1.0)
RELEASE ?= 1.2.1
ifeq ($(RELEASE),1.2.1)
HANDOFF_DIR := build/handoff
HANDOFF_FLOW := $(R12_FLOW_DIR)
HANDOFF_SYNTH := $(R12_SYNTH_DIR)
HANDOFF_CONFIG := $(R12_CONFIG)
HANDOFF_VARS = $(R12_SIGNOFF_VARS)
else ifeq ($(RELEASE),1.1.1)
HANDOFF_DIR := build/handoff-1.1.1
HANDOFF_FLOW := $(ECO_FLOW_DIR)
HANDOFF_SYNTH := $(ECO_SYNTH_DIR)
HANDOFF_CONFIG := $(ECO_CONFIG)
HANDOFF_VARS = $(ECO_SIGNOFF_VARS)
else ifeq ($(RELEASE),1.0)
HANDOFF_DIR := build/handoff-1.0
HANDOFF_FLOW := $(FLOW_DIR)
HANDOFF_SYNTH := $(SYNTH_DIR)
HANDOFF_CONFIG := $(CONFIG)
HANDOFF_VARS = $(SIGNOFF_VARS)
else
$(error RELEASE is 1.0, 1.1.1 or 1.2.1, not $(RELEASE))
endif

VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
CLOCK_CORNERS := ss ff
VIEW_RUN = FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) $(RUN_ROUTER)
model_lib = $(HANDOFF_DIR)/chp_$(if $(filter shift,$(1)),shift_)$(2).lib

# the model against the routed block, in ps
# 2 ps covers the model's table lookup between its slew and load points (0.73 ps at most on this block),
# while a missing 5% derate on the shortest arc through the block would show as 6 ps.
MODEL_TOLERANCE := 2

SDC_READS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/work/sdc_$(mode)_$(corner).log))

HANDOFF := $(addprefix $(HANDOFF_DIR)/,chp.gds chp.lef chp.v chp_lvs.v) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/chp_$(corner).lib $(HANDOFF_DIR)/chp_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/chp_shift_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/chp_$(mode)_$(corner).sdc)) \
	$(HANDOFF_DIR)/model_timing.txt $(HANDOFF_DIR)/ir_map.png $(HANDOFF_DIR)/ir_drop.csv $(HANDOFF_DIR)/bumps.toml \
	$(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_DIR)/clock_$(corner).txt) $(HANDOFF_DIR)/chp_scan_chains.txt

# release 1.2.1 lists its spare cells for the metal-only ECO that follows
ifeq ($(RELEASE),1.2.1)
HANDOFF += $(HANDOFF_DIR)/chp_spare_cells.tsv
endif
$(HANDOFF_DIR)/chp_spare_cells.tsv: $(HANDOFF_FLOW)/6_final.odb scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(HANDOFF_FLOW)/6_final.def -o $@

.PHONY: handoff compare-views chain-changes clock-report clock-report-eco1

# views for chip integration, checked against each other and against the die
handoff: $(HANDOFF) $(SDC_READS)
	set -o pipefail; tclsh scripts/check_views.tcl $(HANDOFF_DIR) $(HANDOFF_FLOW)/6_final.def | tee $(HANDOFF_DIR)/check.log
	set -o pipefail; python3 scripts/check_gds.py $(HANDOFF_DIR)/chp.gds $(HANDOFF_FLOW)/6_final.def $(HANDOFF_DIR)/chp.lef | tee $(HANDOFF_DIR)/check_gds.log
	set -o pipefail; python3 scripts/scan_chains.py check $(HANDOFF_DIR)/chp_scan_chains.txt $(HANDOFF_DIR)/chp.v | tee $(HANDOFF_DIR)/check_scan.log
	python3 scripts/manifest.py write $(HANDOFF_DIR)
	set -o pipefail; python3 scripts/manifest.py check $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/check_manifest.log

# what changed in the views between releases, each release from its own folder
# the reports are not views, so they stay beside the hand-off folders rather than in one. From release 1.0 to the
# ECO of release 1.1.1 a port group whose slack moves by more than COMPARE_SLACK_PS fails, unless the script lists
# it or the pending list holds it; release 1.2.1 is a new implementation, so its comparison with release 1.1.1
# reports every group that moved and fails only where the views can't be read or the footprint and pins differ.
COMPARE_TOLERANCE_PS := 0.5
COMPARE_SLACK_PS := 2
compare-views:
	set -o pipefail; python3 scripts/compare_views.py build/handoff-1.0 build/handoff-1.1.1 --tolerance-ps $(COMPARE_TOLERANCE_PS) \
		--slack-limit-ps $(COMPARE_SLACK_PS) --pending signoff/pending | tee build/compare_views.txt
	set -o pipefail; python3 scripts/compare_views.py build/handoff-1.1.1 build/handoff --tolerance-ps $(COMPARE_TOLERANCE_PS) \
		--slack-limit-ps $(COMPARE_SLACK_PS) --report | tee build/compare_views_1.2.1.txt

# scan chain changes between releases, for the integration notes
chain-changes:
	set -o pipefail; python3 scripts/chain_changes.py build/handoff-1.0/chp_scan_chains.txt build/handoff-1.1.1/chp_scan_chains.txt \
		| tee build/chain_changes.txt
	set -o pipefail; python3 scripts/chain_changes.py build/handoff-1.1.1/chp_scan_chains.txt build/handoff/chp_scan_chains.txt \
		| tee build/chain_changes_1.2.1.txt

# scan chains in shift order, from the stage that last stitched them
# the ECO stage writes its chain file with its database.
$(ECO_FLOW_DIR)/5_scan_chains.txt: $(ECO_FLOW_DIR)/6_final.odb
$(HANDOFF_DIR)/chp_scan_chains.txt: $(HANDOFF_FLOW)/5_scan_chains.txt scripts/scan_chains.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/scan_chains.py write $< $@

# the signed-off layout as it stands
$(HANDOFF_DIR)/chp.gds: $(HANDOFF_FLOW)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract and netlists
$(HANDOFF_DIR)/chp.lef $(HANDOFF_DIR)/chp.v $(HANDOFF_DIR)/chp_lvs.v &: $(HANDOFF_FLOW)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(VIEW_RUN) flow/views.tcl > $(HANDOFF_DIR)/views.log 2>&1

# parasitics and timing model, one session for each corner
$(HANDOFF_DIR)/chp_%.lib $(HANDOFF_DIR)/chp_%.spef: $(HANDOFF_FLOW)/6_final.odb flow/views.tcl flow/settings.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=$* $(VIEW_RUN) flow/views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1

# the shift mode's timing model, one session for each corner
$(HANDOFF_DIR)/chp_shift_%.lib: $(HANDOFF_DIR)/chp_%.spef flow/views.tcl flow/settings.tcl constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	VIEW_MODE=shift VIEW_CORNER=$* $(VIEW_RUN) flow/views.tcl > $(HANDOFF_DIR)/views_shift_$*.log 2>&1

# integration constraints, one session for each mode and corner
$(HANDOFF_DIR)/chp_func_%.sdc: $(HANDOFF_DIR)/chp_%.spef flow/handoff_sdc.tcl flow/settings.tcl constraints/func.sdc
	VIEW_MODE=func VIEW_CORNER=$* $(VIEW_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_func_$*.log 2>&1

$(HANDOFF_DIR)/chp_shift_%.sdc: $(HANDOFF_DIR)/chp_%.spef flow/handoff_sdc.tcl flow/settings.tcl constraints/shift.sdc
	VIEW_MODE=shift VIEW_CORNER=$* $(VIEW_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_shift_$*.log 2>&1

# port timing of the model and of the routed block, one session for each view, mode and corner
define port_timing
$(HANDOFF_DIR)/work/ports_$(1)_$(2)_$(3).txt: $(HANDOFF_DIR)/chp_$(3).spef $(call model_lib,$(2),$(3)) $(HANDOFF_DIR)/chp_$(2)_$(3).sdc scripts/port_timing.tcl scripts/model_shell.tcl constraints/$(2).sdc
	@mkdir -p $(HANDOFF_DIR)/work
	PORT_VIEW=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) PORT_TIMING=$$@ $(VIEW_RUN) scripts/port_timing.tcl > $(HANDOFF_DIR)/work/ports_$(1)_$(2)_$(3).log 2>&1
endef
PORT_VIEWS := signoff block model
$(foreach view,$(PORT_VIEWS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing,$(view),$(mode),$(corner))))))

# each integration constraint file read alone by the open timer
define read_sdc
$(HANDOFF_DIR)/work/sdc_$(1)_$(2).log: $(HANDOFF_DIR)/chp_$(1)_$(2).sdc $(call model_lib,$(1),$(2)) $(HANDOFF_DIR)/chp.v scripts/read_sdc.tcl scripts/model_shell.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) sta -exit scripts/read_sdc.tcl > $$@ 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call read_sdc,$(mode),$(corner)))))

$(HANDOFF_DIR)/model_timing.txt: scripts/compare_ports.tcl \
		$(foreach view,$(PORT_VIEWS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/work/ports_$(view)_$(mode)_$(corner).txt)))
	set -o pipefail; tclsh scripts/compare_ports.tcl $(MODEL_TOLERANCE) $(HANDOFF_DIR)/work "$(VIEW_MODES)" "$(VIEW_CORNERS)" | tee $@.new
	mv $@.new $@

# static drop at virus power, from a sign-off run of its own on the routed block
# the supply is the kit's typical one, at which the sign-off takes power, and the limit is the
# specification's, read from the locked limits.
IR_RUN ?= build/signoff/handoff-ir-$(RELEASE)
IR_SUPPLY := 0.7
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/chp.limits.toml)
$(IR_RUN)/ir/VDD.voltage.csv $(IR_RUN)/ir/VSS.voltage.csv &: $(HANDOFF_FLOW)/6_final.gds $(HANDOFF_FLOW)/6_final.def $(HANDOFF_SYNTH)/chp.v \
		$(HANDOFF_CONFIG) signoff/chp.limits.toml signoff/bumps.toml $(foreach macro,$(MACROS),build/views/$(macro).lib)
	signoff run $(HANDOFF_CONFIG) $(HANDOFF_VARS) --only power,ir -j 4 --out $(IR_RUN)

# drop map and table per rail, on one mV scale for every run
IR_LIMIT_MV = $(shell awk 'BEGIN { print $(IR_LIMIT_PCT) * $(IR_SUPPLY) * 10 }')
IR_SCALE_MV := 20
$(HANDOFF_DIR)/ir_map.png $(HANDOFF_DIR)/ir_drop.csv &: $(IR_RUN)/ir/VDD.voltage.csv $(IR_RUN)/ir/VSS.voltage.csv scripts/ir_map.py signoff/bumps.toml
	@mkdir -p $(HANDOFF_DIR)
	@test -n "$(IR_LIMIT_PCT)" || { echo "no ir_drop_pct in signoff/chp.limits.toml"; exit 1; }
	python3 scripts/ir_map.py --supply $(IR_SUPPLY) --limit-mv $(IR_LIMIT_MV) --scale-mv $(IR_SCALE_MV) \
		--bumps signoff/bumps.toml --def $(HANDOFF_FLOW)/6_final.def --title "chp release $(RELEASE), $$(git rev-parse --short HEAD), virus load, run $(IR_RUN)" \
		--table $(HANDOFF_DIR)/ir_drop.csv $(IR_RUN)/ir $(HANDOFF_DIR)/ir_map.png > $(HANDOFF_DIR)/ir_map.log

# feed points of the supplies under the bumps
$(HANDOFF_DIR)/bumps.toml: signoff/bumps.toml
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# insertion delay and skew of the routed tree, of release 1.0 and of the ECO
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/clock_$(corner).txt)
	@cat $^

clock-report-eco1: $(foreach corner,$(CLOCK_CORNERS),$(ECO_FLOW_DIR)/clock_$(corner).txt)
	@cat $^

# clock_report(flow folder, environment, more kinds of line)
define clock_report
$(1)/clock_%.txt: $(1)/6_final.odb scripts/clock_report.tcl flow/settings.tcl constraints/func.sdc
	$(2) CLOCK_CORNER=$$* FLOW_BUILD=$(1) $(RUN_ROUTER) scripts/clock_report.tcl > $(1)/clock_$$*.log 2>&1
	grep -E '^(clock|slew|memory|lead|macro|port$(3)) ' $(1)/clock_$$*.log > $$@
endef
$(foreach flow,$(FLOW_DIR) $(ECO_FLOW_DIR),$(eval $(call clock_report,$(flow))))
# release 1.2.1 keeps 10% of the 60 ps limit at SS, and reports the registers behind its inferred gates
$(eval $(call clock_report,$(R12_FLOW_DIR),CLOCK_SLEW_LIMIT_SS=54,|gated))

$(HANDOFF_DIR)/clock_%.txt: $(HANDOFF_FLOW)/clock_%.txt
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
