# release 1.2: what differs from release 1.0's settings, read after them by the stages of release 1.2
set netlist build/eco1/synth/chp.v
set build_dir build/r12/flow
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }

# clock tree
# the leaf buffers drew 8.1 of the tree's 11.3 mW at the virus load (estimate at the tree stage of
# release 1.0, global-route parasitics), 2.9 of it inside the BUFx12f cells themselves. Leaves are
# clustered by the tree builder for wire, up to leaf_sinks registers within leaf_diameter um, and
# driven by BUFx8, which takes two thirds of a BUFx12f's internal energy and a third of its input
# capacitance; the register clock slew at TT then averages about 32 ps.
set leaf_sinks 30
set leaf_diameter 50
set leaf_buffer BUFx8_ASAP7_75t_R

# clock buffers apart, by estimated power
# release 1.0's spacing of 5.4 um in x was set for its leaves, which drew 16.9 uW each at the virus
# load (mean of its BUFx12f leaves in the sign-off's power table). A buffer's spacing in x scales
# with its own estimated power over that, within the bounds; four rows in y as before.
set clock_buffer_reference_uw 16.9
set clock_buffer_spacing_bounds {0.5 2.0}

# ingress capture registers
# registers that capture an s_axis_ input and are clocked more than ingress_early ps before the
# registers' mean at SS are moved to a leaf nearer the mean within ingress_leaf_reach um.
set ingress_early 20
set ingress_leaf_reach 25

# hold repair
# the hold buffers are put in after the sizing stage, with the kit's delay cells (HB*) allowed, which
# the placement's dont-use list bars from every other repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# threshold recovery on the routed block
# cells whose paths keep recover_setup_floor ps of setup at SS move to a slower threshold, in rounds
# that take the cells with more than each headroom (ps) above the floor first; cells that drive a
# pin with less than recover_hold_guard ps of hold at FF are left alone.
set recover_setup_floor 20
set recover_headroom {60 35 20 10}
set recover_hold_guard 10

# the repair after the hold buffers aims setup at SS to final_setup_margin ps, above the block's
# floor of +15.0 ps at func SS (the plan, Release 1.2), so that the sign-off's reading keeps it
set final_setup_margin 20
