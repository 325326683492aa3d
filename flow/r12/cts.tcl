source flow/settings.tcl
source flow/r12/settings.tcl
source flow/stage_procs.tcl
open_placed_stage 4_spares cts

set block [ord::get_db_block]

# clock gates beside their registers
# placement leaves a gate of synthesis where its enable logic pulls it, up to 90 um from the middle
# of its registers. Each goes to that middle before the tree is built, so that its branch is short.
proc gate_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend loads $iterm }
    }
    return $loads
}

proc middle_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set inferred_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_gate_* [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set loads [gate_loads [[$inst findITerm GCLK] getNet]]
    if {![llength $loads]} continue
    lappend inferred_gates $inst
    $inst setLocation {*}[middle_of $loads]
}
detailed_placement
puts "clock gates: [llength $inferred_gates] gates of synthesis moved to the middle of their registers"

# spare clock gates out of the tree
# a tree built to the spare gates gave them branches of their own (about 0.4 mW at the virus load), so they
# stand out while it is built and hang on its nearest free leaf after.
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend spare_gates $inst
        [$inst findITerm CLK] disconnect
    }
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_diameter \
    -sink_clustering_buffer $leaf_buffer

# a leaf behind each crowded gate
# ICGx1 reaches 54 ps of slew at SS at about five register clock pins, so where the tree left more
# on a gate's own net they move to a buffer of their own.
set gate_leaves 0
foreach inst $inferred_gates {
    set net [[$inst findITerm GCLK] getNet]
    set loads [gate_loads $net]
    if {[llength $loads] <= $gate_direct_registers} continue
    lassign [middle_of $loads] x y
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/CLK }]
    insert_buffer -buffer_cell $gate_leaf_buffer -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name gate_leaf -net_name gate_leaf
    [[lindex $loads 0] getNet] setSigType CLOCK
    incr gate_leaves
}
puts "clock gates: $gate_leaves leaf buffers behind gates with over $gate_direct_registers registers"

# constraints behind the tree, for the memory clocks below
read_clocked_sdc

# each spare gate on a free clk leaf
# a gate takes the leaf with a register nearest to it. A gate further than spare_direct_reach from that
# register takes a buffer beside it, so that the leaf sees one more pin and not the long wire.
proc free_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}
set spare_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [free_root $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend spare_leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
    }
}
set spare_buffers 0
set spare_gap 0
foreach gate $spare_gates {
    lassign [$gate getLocation] x y
    set best ""
    foreach leaf $spare_leaves {
        lassign $leaf net place_x place_y
        set gap [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set pick [list $net $place_x $place_y]
        }
    }
    lassign $pick net place_x place_y
    [$gate findITerm CLK] connect $net
    if {$best > [um $spare_direct_reach]} {
        insert_buffer -buffer_cell $spare_clock_buffer -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]] -buffer_name clkbuf_spare -net_name clknet_spare
        [[$gate findITerm CLK] getNet] setSigType CLOCK
        incr spare_buffers
    } else {
        set spare_gap [expr {max($spare_gap, $best)}]
    }
}
puts [format "spares: %d spare clock gates on free clk leaves, %d of them through a buffer, the others at most %.1f um from a register of the leaf" \
    [llength $spare_gates] $spare_buffers [expr {$spare_gap / 1000.0}]]

# memory clocks ahead of their feeders
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set leads [tap_memory_clocks $block $memories]

# ingress capture registers near the mean
# the registers that capture an s_axis_ input sat on leaves that release 1.0's tree clocked about
# 63 ps before the registers' mean, which the input budget counts from, and so set its worst setup
# path. Each such register clocked more than ingress_early ps before the mean at SS moves to the
# leaf within ingress_leaf_reach um whose registers' mean arrival is nearest the block's mean.
proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route
estimate_parasitics -global_routing
set leaf_arrivals {}
set leaf_places {}
set register_sum 0.0
set register_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set sinks [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {![llength $sinks]} continue
    set sum 0.0
    foreach iterm $sinks {
        set arrival [clock_middle "[[$iterm getInst] getName]/CLK" slow]
        set sum [expr {$sum + $arrival}]
        set arrival_of([[$iterm getInst] getName]) $arrival
    }
    dict set leaf_arrivals [$net getName] [expr {$sum / [llength $sinks]}]
    dict set leaf_places [$net getName] [inst_place $driver]
}
set clk_sum 0.0
set clk_count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
    set name [get_property [get_property $pin instance] full_name]
    if {[info exists arrival_of($name)]} {
        set clk_sum [expr {$clk_sum + $arrival_of($name)}]
        incr clk_count
    }
}
set clk_mean [expr {$clk_sum / $clk_count}]
set ingress_registers {}
foreach end [find_timing_paths -from [get_ports s_axis_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_property [get_property $end endpoint] instance]
    if {[string match SDFH* [get_property $inst ref_name]]} { dict set ingress_registers [get_full_name $inst] 1 }
}
set ingress_moved 0
foreach name [dict keys $ingress_registers] {
    set inst [$block findInst $name]
    if {![info exists arrival_of($name)]} continue
    if {$clk_mean - $arrival_of($name) <= $ingress_early} continue
    set here [inst_place $inst]
    set best ""
    dict for {leaf arrival} $leaf_arrivals {
        if {[distance $here [dict get $leaf_places $leaf]] > [um $ingress_leaf_reach]} continue
        set gap [expr {abs($arrival - $clk_mean)}]
        if {$best eq "" || $gap < $best_gap} { set best $leaf; set best_gap $gap }
    }
    set pin [$inst findITerm CLK]
    set old [[$pin getNet] getName]
    if {$best eq "" || $best eq $old || [dict get $leaf_arrivals $best] <= $arrival_of($name)} {
        puts [format "ingress: %s clocked %.1f ps before the mean, no later leaf within reach" $name [expr {$clk_mean - $arrival_of($name)}]]
        continue
    }
    $pin disconnect
    $pin connect [$block findNet $best]
    incr ingress_moved
    puts [format "ingress: %s from %s (%.1f ps before the mean) to %s (%.1f ps)" $name $old \
        [expr {$clk_mean - $arrival_of($name)}] $best [expr {$clk_mean - [dict get $leaf_arrivals $best]}]]
}
puts [format "ingress: %d capture registers, %d moved to later leaves, clk mean %.1f ps at SS" \
    [dict size $ingress_registers] $ingress_moved $clk_mean]

# clock buffers apart, by power
# each clock buffer, the one drawing most first, goes to the nearest legal place that keeps its own
# spacing in x (and four rows in y) from those placed before it, and overlaps no tap. A buffer's
# spacing is release 1.0's 5.4 um scaled by its estimated power at the virus load over that of
# release 1.0's mean leaf, within clock_buffer_spacing_bounds, and a pair keeps the larger of their
# two spacings. They hold their places while the other cells are legalized around them.
lassign $clock_buffer_spacing base_x space_y
lassign $clock_buffer_spacing_bounds least_share most_share
set space_x [um [expr {$base_x * $most_share}]]
set space_y [um $space_y]
estimate_parasitics -placement
set scene [sta::cmd_scene]
set spacing_table [open $build_dir/5_clock_spacing.txt w]
puts $spacing_table "# generated by flow/r12/cts.tcl: each clock buffer's estimated power (uW) and spacing in x (um)"
set clock_cells [lmap inst [clock_buffer_insts $block] {
    set power [expr {[lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3] * 1e6}]
    set share [expr {min($most_share, max($least_share, $power / $clock_buffer_reference_uw))}]
    puts $spacing_table [format "%s %.2f %.3f" [$inst getName] $power [expr {$base_x * $share}]]
    list $power [$inst getName] $inst [um [expr {$base_x * $share}]]
}]
close $spacing_table
space_clock_buffers $block $memories $clock_cells [list $space_x $space_y] 12 200

global_connect
detailed_placement
foreach entry $clock_cells { [lindex $entry 2] setPlacementStatus PLACED }
set leads [lsort -real $leads]
puts [format "cts: %d memory clocks fed from higher up their branches, lead %.1f to %.1f ps at the fast corner (mean %.1f, target %d)" \
    [llength $leads] [lindex $leads 0] [lindex $leads end] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] $memory_clock_lead]

# scan chains by clock subtree
# the chains are formed again from the tree. The scan flops of each clock are listed depth first
# through the tree below its port, nearest child first, so that neighbours share a leaf or meet low
# in the tree and the flops behind a clock gate follow one another. The clk list is cut into the
# core chains, each cut at the unit boundary within chain_cut_window of the equal share whose two
# sides meet highest in the tree. A synchronizer's stages stay together, first stage first; the hclk
# flops make the fabric chain in the same order. Each chain keeps its ports and their buffers.
set chain_cut_window 0.03

proc unit_key {name} {
    if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} $name -> sync stage]} { return [list $sync $stage] }
    return [list $name ""]
}

# what hangs on a clock net: scan flops, and nets below buffers, inverters and clock gates
proc clock_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend items [list flop $inst [inst_place $inst]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set below [[$inst findITerm GCLK] getNet]
            if {$below ne "NULL"} { lappend items [list net $below [inst_place $inst]] }
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} { lappend items [list net $below [inst_place $inst]] }
        }
    }
    return $items
}

# depth first, nearest item next; each flop is listed with the path of nets above it
proc walk_tree {net path} {
    global walk_order walk_here
    set path [concat $path [list [$net getName]]]
    set items [clock_items $net]
    while {[llength $items]} {
        set pick 0
        set best ""
        for {set index 0} {$index < [llength $items]} {incr index} {
            set gap [distance $walk_here [lindex $items $index 2]]
            if {$best eq "" || $gap < $best} { set best $gap; set pick $index }
        }
        lassign [lindex $items $pick] kind object place
        set items [lreplace $items $pick $pick]
        if {$kind eq "flop"} {
            lappend walk_order [list $object $path]
            set walk_here $place
        } else {
            walk_tree $object $path
        }
    }
}

proc drop_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} { drop_dead_net $input }
    } elseif {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    } elseif {[string match *_scan [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

# the chains of the scan stage: their flops, and the nets at their ports
set chain_file [open $build_dir/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set scan_flops {}
foreach line $chain_lines {
    lassign $line - chain clock length
    set names [lrange $line 4 end]
    if {[llength $names] != $length} { error "scan chains: chain $chain lists [llength $names] flops, $length expected" }
    foreach name $names { dict set scan_flops $name $clock }
    set first [$block findInst [lindex $names 0]]
    set last [$block findInst [lindex $names end]]
    if {$first eq "NULL" || $last eq "NULL"} { error "scan chains: an end of chain $chain is gone" }
    set chain_head($chain) [[$first findITerm SI] getNet]
    # from scan_out back through the buffers and inverters that serve it alone; the pin where that
    # path starts takes the new last flop. The rest of the way back is checked to reach the old one.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tail $bterm
    set net [$bterm getNet]
    set own 1
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan chains: scan_out\[$chain\] has no driver" }
        if {$driver eq $last} break
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "scan chains: scan_out\[$chain\] is reached through [$driver getName], not a buffer or inverter"
        }
        if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] != 1} { set own 0 }
        if {$own} { set tail [$driver findITerm A] }
        set net [[$driver findITerm A] getNet]
    }
    set chain_tail($chain) $tail
    set chain_clock($chain) $clock
}
# spare flops join the chains where the tree walk finds them, below their spare gate
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] clk
    }
}

# flops in tree order, grouped in units
set units_of {clk {} hclk {}}
foreach root {clk hclk} {
    set walk_order {}
    set box [[$block findBTerm $root] getBBox]
    set walk_here [list [$box xMin] [$box yMin]]
    walk_tree [[$block findBTerm $root] getNet] {}
    set syncs {}
    foreach entry $walk_order {
        set name [[lindex $entry 0] getName]
        lassign [unit_key $name] key stage
        if {$stage ne ""} { dict lappend syncs $key [list $stage [lindex $entry 0]] }
    }
    set units {}
    set done {}
    foreach entry $walk_order {
        lassign $entry flop path
        set name [$flop getName]
        if {![dict exists $scan_flops $name]} { error "scan chains: $name on $root is in no chain" }
        lassign [unit_key $name] key stage
        if {$stage eq ""} {
            lappend units [list [list $flop] $path]
        } elseif {![dict exists $done $key]} {
            dict set done $key 1
            lappend units [list [lmap pair [lsort -integer -index 0 [dict get $syncs $key]] { lindex $pair 1 }] $path]
        }
    }
    dict set units_of $root $units
}
set walked [tcl::mathop::+ {*}[lmap root {clk hclk} { llength [concat {*}[lmap unit [dict get $units_of $root] { lindex $unit 0 }]] }]]
if {$walked != [dict size $scan_flops]} { error "scan chains: the tree reaches $walked of [dict size $scan_flops] scan flops" }

# how high two units' clocks meet: the nets above both
proc shared_levels {a b} {
    set level 0
    foreach x [lindex $a 1] y [lindex $b 1] {
        if {$x ne $y} break
        incr level
    }
    return $level
}

# cuts of the clk list
set core_chains [expr {$chains - 1}]
set core_units [dict get $units_of clk]
set counts [lmap unit $core_units { llength [lindex $unit 0] }]
set total [tcl::mathop::+ {*}$counts]
set starts {0}
set running 0
set boundary_flops {}
foreach count $counts { lappend boundary_flops $running; incr running $count }
for {set chain 1} {$chain < $core_chains} {incr chain} {
    set ideal [expr {double($chain) * $total / $core_chains}]
    set window [expr {$chain_cut_window * $total / $core_chains}]
    set best ""
    for {set index [expr {[lindex $starts end] + 1}]} {$index < [llength $core_units]} {incr index} {
        set at [lindex $boundary_flops $index]
        if {$at < $ideal - $window} continue
        if {$at > $ideal + $window} break
        set meet [shared_levels [lindex $core_units [expr {$index - 1}]] [lindex $core_units $index]]
        set score [list $meet [expr {abs($at - $ideal)}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
            set best $index
            set best_score $score
        }
    }
    if {$best eq ""} { error "scan chains: no unit boundary near flop [expr {round($ideal)}] for chain $chain" }
    lappend starts $best
}
lappend starts [llength $core_units]
set new_chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set new_chains $chain [lrange $core_units [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
}
dict set new_chains $fabric_chain [dict get $units_of hclk]

# stitching
set old_nets {}
foreach name [dict keys $scan_flops] {
    set pin [[$block findInst $name] findITerm SI]
    if {[$pin getNet] ne "NULL"} { lappend old_nets [[$pin getNet] getName] }
    $pin disconnect
}
foreach chain [array names chain_tail] {
    if {[$chain_tail($chain) getNet] ne "NULL"} { lappend old_nets [[$chain_tail($chain) getNet] getName] }
    $chain_tail($chain) disconnect
}
set record [open $build_dir/5_scan_chains.txt w]
set meets {}
dict for {chain units} $new_chains {
    set clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
    if {$chain_clock($chain) ne $clock} { error "scan chains: chain $chain was on $chain_clock($chain), $clock now" }
    set previous $chain_head($chain)
    set names {}
    set last_unit ""
    foreach unit $units {
        if {$last_unit ne ""} { dict incr meets [shared_levels $last_unit $unit] }
        set last_unit $unit
        foreach flop [lindex $unit 0] {
            [$flop findITerm SI] connect $previous
            set source [$flop findITerm QN]
            set previous [$source getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $source connect $previous
            }
            lappend names [$flop getName]
        }
    }
    $chain_tail($chain) connect $previous
    puts $record "chain $chain $clock [llength $names] $names"
    puts "scan chains: chain $chain on $clock, [llength $names] flops"
}
close $record
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dead_net $net }
}
foreach level [lsort -integer [dict keys $meets]] {
    puts "scan chains: [dict get $meets $level] hops whose clocks share $level nets from the port"
}

# constraints behind the tree
# the port budgets now count from the registers' mean clock arrival.
read_clocked_sdc

# repair
# setup alone, on global-route parasitics, as the memory clocks were chosen on them. Hold is repaired
# once the block is routed and sized (flow/r12/route.tcl and the stages after it).
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# timing at both corners
global_route
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

save_stage 5_cts
