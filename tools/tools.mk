# synthesis: gatesyn, with its script and the output folder in front of the sources
RUN_SYNTHESIS = gatesyn tools/synth.tcl

# layout stages and their checks: laypnr, which takes OpenROAD's Tcl, with the hooks that hold its own commands
RUN_ROUTER = FLOW_HOOKS=tools/hooks laypnr -exit
ROUTER_HOOKS = $(wildcard tools/hooks/*.tcl)
