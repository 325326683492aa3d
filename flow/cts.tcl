source flow/settings.tcl
load_corner_stage 4_place
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
run_hook cts

set block [ord::get_db_block]

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# memory clocks one level early
# each memory gets a buffer of its own, fed from the net two levels above its leaf, so that its
# clock comes one buffer delay (about 30 ps) ahead of the flops around it. Every memory input
# misses hold at the fast corner by up to 28 ps otherwise. A leaf left with no load goes.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved 0
foreach inst $memories {
    set pin [$inst findITerm clk]
    set leaf_net [$pin getNet]
    set leaf [driver_of $leaf_net]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} continue
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "" || [$parent findITerm A] eq "NULL"} continue
    set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_$moved"]
    set net [odb::dbNet_create $block "clknet_memory_$moved"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr moved
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}
global_connect
detailed_placement
puts "cts: $moved memory clocks fed two levels above their leaves"

# constraints behind the tree
# the port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

save_stage 5_cts
