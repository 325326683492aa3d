source flow/settings.tcl
source flow/stage_procs.tcl
open_placed_stage 4_place cts

set block [ord::get_db_block]

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# constraints behind the tree, for the memory clocks below
read_clocked_sdc

# memory clocks ahead of their feeders
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set leads [tap_memory_clocks $block $memories]

# clock buffers apart
# the tree and the memory clocks put up to four large buffers within one strap pitch, and the
# virus run found the worst drop of both rails on such clusters. Each clock buffer, the largest
# first, goes to the nearest legal place that keeps clock_buffer_spacing from those placed before
# it and overlaps no tap. They hold their places while the other cells are legalized around them.
lassign $clock_buffer_spacing space_x space_y
set space_x [um $space_x]
set space_y [um $space_y]
set clock_cells [lmap inst [clock_buffer_insts $block] {
    list [lsearch $clock_buffers [[$inst getMaster] getName]] [$inst getName] $inst $space_x
}]
space_clock_buffers $block $memories $clock_cells [list $space_x $space_y] 8 100

global_connect
detailed_placement
foreach entry $clock_cells { [lindex $entry 2] setPlacementStatus PLACED }
set leads [lsort -real $leads]
puts [format "cts: %d memory clocks fed from higher up their branches, lead %.1f to %.1f ps at the fast corner (mean %.1f, target %d)" \
    [llength $leads] [lindex $leads 0] [lindex $leads end] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] $memory_clock_lead]

# scan order by clock leaf
# the chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves and the shift path then needs hold buffers for the derated difference
# of two branches. Each chain keeps its flops, its first and its last, and its inner flops are
# put in order leaf by leaf. A synchronizer's stages stay together, first stage first.
proc unit_key {name} {
    if {[regexp {^(.*)\.stage\\?\[\d+\\?\]} $name -> sync]} { return $sync }
    return $name
}

proc unit_place {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

proc drop_dead_buffer {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { drop_dead_buffer $input }
}

set chain_file [open $build_dir/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
set record [open $build_dir/5_scan_chains.txt w]
set restitched 0
foreach line $chain_lines {
    lassign $line - chain clock length
    set units {}
    set last_key ""
    foreach name [lrange $line 4 end] {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} { error "scan order: $name of chain $chain is gone" }
        set key [unit_key $name]
        if {$key eq $last_key} {
            lset units end [concat [lindex $units end] [list $flop]]
        } else {
            lappend units [list $flop]
        }
        set last_key $key
    }
    if {[llength $units] < 4} {
        puts $record $line
        continue
    }

    # inner units by leaf
    set first [lindex $units 0]
    set final [lindex $units end]
    set leaves {}
    foreach unit [lrange $units 1 end-1] {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }

    # nearest leaf next, and nearest unit next within it
    set order [list $first]
    set here [unit_place $first]
    while {[dict size $leaves] > 0} {
        set best ""
        dict for {leaf members} $leaves {
            foreach unit $members {
                set gap [distance $here [unit_place $unit]]
                if {$best eq "" || $gap < $best_gap} { set best $leaf; set best_gap $gap }
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members] > 0} {
            set pick 0
            set pick_gap ""
            for {set index 0} {$index < [llength $members]} {incr index} {
                set gap [distance $here [unit_place [lindex $members $index]]]
                if {$pick_gap eq "" || $gap < $pick_gap} { set pick $index; set pick_gap $gap }
            }
            set unit [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $unit
            set here [unit_place [lindex $unit end]]
        }
    }
    lappend order $final

    # stitching again
    set old_nets {}
    foreach unit [lrange $order 1 end] {
        set pin [[lindex $unit 0] findITerm SI]
        set net [$pin getNet]
        if {$net ne "NULL"} { lappend old_nets [$net getName] }
        $pin disconnect
    }
    set previous [lindex $order 0]
    foreach unit [lrange $order 1 end] {
        set source [[lindex $previous end] findITerm QN]
        set net [$source getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[[lindex $previous end] getName]_scan"]
            $source connect $net
        }
        [[lindex $unit 0] findITerm SI] connect $net
        set previous $unit
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { drop_dead_buffer $net }
    }

    set names {}
    foreach unit $order { foreach flop $unit { lappend names [$flop getName] } }
    if {[llength $names] != $length} { error "scan order: chain $chain has [llength $names] flops, $length expected" }
    puts $record "chain $chain $clock $length $names"
    incr restitched
}
close $record
puts "cts: $restitched chains put in order by clock leaf"

# constraints behind the tree
# the port budgets now count from the registers' mean clock arrival.
read_clocked_sdc

# repair
# on global-route parasitics, as the memory clocks were chosen on them: on placement parasitics the
# long memory clock wires read late and hold repair put about 2,700 more buffers on memory inputs.
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
