# synthesis: gatesyn, with its script and the output folder in front of the sources
RUN_SYNTHESIS = gatesyn tools/synth.tcl
# release 1.2.1's own synthesis, with register clock gating
RUN_SYNTHESIS_R12 = gatesyn tools/synth_r12.tcl

# layout stages and their checks: laypnr, which takes OpenROAD's Tcl, with the hooks that hold its own commands
RUN_ROUTER = FLOW_HOOKS=tools/hooks laypnr -exit
ROUTER_HOOKS = $(wildcard tools/hooks/*.tcl)

# checks of the routed netlist: poppy shifts every scan chain, eqcheck proves it against the RTL with the
# synthesis stages as hints
ROUTED_NETLIST ?= build/flow/6_final.v
SCAN_CHAINS ?= build/flow/5_scan_chains.txt
SYNTH_STAGES ?= build/synth/stages

.PHONY: scan-shift equivalence reset-check

scan-shift: build/flow/6_final.odb
	tools/scan_shift.sh $(ROUTED_NETLIST) $(SCAN_CHAINS) build/scan_shift

equivalence: build/flow/6_final.odb
	tools/eqcheck.sh $(ROUTED_NETLIST) $(SYNTH_STAGES) build/equivalence

# the bench's reset run in poppy, four-state from unknown registers and memories
reset-check:
	tools/reset_check.sh

# the same three on the ECO of release 1.1: its routed netlist and chains, and its patched copy of the tree
ECO_NETLIST ?= build/eco1/flow/6_final.v
ECO_SCAN_CHAINS ?= build/eco1/flow/5_scan_chains.txt
ECO_SYNTH_STAGES ?= build/eco1/synth/stages
ECO_DESIGN ?= build/eco1/design.json

.PHONY: scan-shift-eco1 equivalence-eco1 reset-check-eco1

scan-shift-eco1: build/eco1/flow/6_final.odb
	tools/scan_shift.sh $(ECO_NETLIST) $(ECO_SCAN_CHAINS) build/eco1/scan_shift

equivalence-eco1: build/eco1/flow/6_final.odb build/eco1/synth/chp.v
	tools/eqcheck.sh $(ECO_NETLIST) $(ECO_SYNTH_STAGES) build/eco1/equivalence $(ECO_DESIGN)

reset-check-eco1: build/eco1/design.json
	tools/reset_check.sh $(ECO_DESIGN) build/eco1/reset_check

# this file comes before the flow's rules, so the default goal is left to them
.DEFAULT_GOAL :=

# the same two on release 1.2.1: its routed netlist and chains against the patched copy
R12_NETLIST_ROUTED ?= build/r12/flow/6_final.v
R12_SCAN_CHAINS ?= build/r12/flow/5_scan_chains.txt

.PHONY: scan-shift-r12 equivalence-r12

scan-shift-r12: build/r12/flow/6_final.odb
	tools/scan_shift.sh $(R12_NETLIST_ROUTED) $(R12_SCAN_CHAINS) build/r12/scan_shift

# the inferred clock gates are taken as the enables they stand for; tools/eqcheck.sh leaves the spare cells
# out of the netlist copy, since nothing reads them
R12_SYNTH_HINTS ?= build/r12/synth/hints
R12_EQCHECK_EXTRA := clock_gates: as_enables

equivalence-r12: build/r12/flow/6_final.odb build/r12/synth/chp.v
	EQCHECK_EXTRA='$(R12_EQCHECK_EXTRA)' tools/eqcheck.sh $(R12_NETLIST_ROUTED) $(R12_SYNTH_HINTS) build/r12/equivalence $(ECO_DESIGN)

# clock gates of release 1.2.1's synthesis: open and closed edges of every gate in the virus window and on one
# ordinary bench run, in poppy, then the gain table per enable group, priced from a sign-off run's power and
# activity (GATE_SIGNOFF, with its routed netlist GATE_ROUTED)
GATE_NETLIST ?= build/r12/synth/chp.v
GATE_SIGNOFF ?= build/signoff/chp-r12
GATE_ROUTED ?= build/r12/flow/6_final.v
GATE_OUT ?= build/r12/gate_activity
GATE_INPUTS = --netlist $(GATE_NETLIST) --registers $(dir $(GATE_NETLIST))registers.tsv \
	--virus $(GATE_OUT)/virus.counts.tsv --activity $(GATE_SIGNOFF)/activity/activity.tcl --routed $(GATE_ROUTED) \
	--out $(GATE_OUT)

.PHONY: gate-activity
gate-activity: $(GATE_NETLIST) build/eco1/design.json
	tools/gate_activity.sh $(GATE_NETLIST) $(GATE_OUT)
	python3 scripts/gate_gain.py table $(GATE_INPUTS) --ordinary $(GATE_OUT)/traffic.counts.tsv \
		--power $(GATE_SIGNOFF)/power/instances.tsv --name release-1.2.1
	python3 scripts/gate_gain.py crosscheck $(GATE_INPUTS)
