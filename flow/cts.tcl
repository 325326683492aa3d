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
# each memory gets a buffer of its own, fed from the net two levels above its leaf, to bring its
# clock ahead of the flops around it, since every memory input misses hold at the fast corner by
# up to 28 ps otherwise. The routed tree gives it only -10 to 23 ps of lead at SS (mean 3), and
# hold repair covers the rest. A leaf left with no load goes.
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

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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
