# release 1.2.1: what differs from release 1.0's settings, read after them by the stages of release 1.2.1
set netlist build/r12/synth/chp.v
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

# clock gates of synthesis
# an ICGx1 drives up to gate_direct_registers register clock pins on its own net; a larger group
# takes a gate_leaf_buffer behind the gate.
set gate_direct_registers 5
set gate_leaf_buffer BUFx4_ASAP7_75t_R

# spare cells
# groups of spare gates and flops for a later metal-only ECO, about 1% of the cells, on a lattice over the
# standard-cell area so that every standard cell has a group within spare_reach um.
# the lattice pitch (um), centred on the core: at 32 um 46 of its 96 points fall on standard-cell area, and
# about ten groups are added, in the channels between the history memories and beside memories. A cell's
# distance is measured from its centre to the centre of the nearest group (the mean of the group's cell
# centres); the stage fails above spare_limit. A group is 15 gates and flops (12 logic, 2 flops, 1 gate),
# about 1% of the cells over some 55 groups, and 4 tie cells, of which the tree stage drops the scan-in tie.
set spare_pitch 32.0
set spare_reach 30.0
set spare_limit 32.0
# existing cells that detailed placement may move (um), at most: two rows
set spare_max_move 0.54
# each group: kind, master and the level that each input is tied to. The logic inputs take the level at
# which the kit's TT library gives the cell its least leakage (INV high, BUF low, NAND2 low, NOR2 high, AOI21
# high, OAI21 low, XOR2 high, AO22 high); the flops' D and SI are low, and the gate opens with the core reset.
set spare_logic {
    inv   INVx1_ASAP7_75t_R   {A 1}
    inv   INVx2_ASAP7_75t_R   {A 1}
    buf   BUFx2_ASAP7_75t_R   {A 0}
    buf   BUFx2_ASAP7_75t_R   {A 0}
    nand2 NAND2x1_ASAP7_75t_R {A 0 B 0}
    nand2 NAND2x2_ASAP7_75t_R {A 0 B 0}
    nor2  NOR2x1_ASAP7_75t_R  {A 1 B 1}
    nor2  NOR2x2_ASAP7_75t_R  {A 1 B 1}
    aoi21 AOI21x1_ASAP7_75t_R {A1 1 A2 1 B 1}
    oai21 OAI21x1_ASAP7_75t_R {A1 0 A2 0 B 0}
    xor2  XOR2x1_ASAP7_75t_R  {A 1 B 1}
    ao22  AO22x1_ASAP7_75t_R  {A1 1 A2 1 B1 1 B2 1}
}
set spare_flop_master $scan_flop
set spare_flops 2
set spare_gate_master ICGx1_ASAP7_75t_R
set spare_gate_enable_register {u_control.rst$_DFF_P_}
set spare_reset_inverter INVx2_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# the tree stage hangs each spare gate on the nearest free leaf, through a buffer where the leaf's nearest
# register is further than spare_direct_reach um
set spare_direct_reach 20
set spare_clock_buffer BUFx2_ASAP7_75t_R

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
