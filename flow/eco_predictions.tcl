source flow/settings.tcl
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set start_chains $::env(ECO_CHAINS)

set_thread_count $threads
read_corner_libs
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
run_hook eco_predictions

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]

# each new register takes the clock leaf of a register of the same function (the plan, Release 1.1). None
# takes a clock-gate output, which stops while a last beat waits, or a memory clock, which leads. The counter
# takes the leaves of the egress output registers, not of the valid register alone: its 17 registers on that
# one leaf raised the leaf's slew to 99 ps at TT, over the 60 ps limit.
set clock_sources {
    {u_egress.predictions*} {u_egress.out_*}
    {u_egress.last_taken*} {u_egress.out_*}
    {u_control.u_status_xfer.word*} {u_control.u_status_xfer.word*}
    {u_control.u_status_xfer.status_ahb*} {u_control.u_status_xfer.status_ahb*}
    {u_control.u_ahb_regs.data_predictions*} {u_control.u_status_xfer.status_ahb*}
}

# names in the database escape the brackets of the netlist's escaped names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
    return $inst
}

# the start, to show that nothing in it moves
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "eco: [dict size $start_places] cells in the release database"

remove_fillers
global_route -start_incremental

# the patch
set patch [open $patch_file]
set records [lmap line [split [string trim [read $patch]] \n] { split $line \t }]
close $patch

set new_insts {}
set new_flops {}
foreach record $records {
    lassign $record kind name master
    switch $kind {
        flop {
            set inst [odb::dbInst_create $block $scan_master [db_name $name]]
            lappend new_flops $inst
        }
        gate {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} { error "eco: no cell $master" }
            set inst [odb::dbInst_create $block $cell $name]
        }
        default continue
    }
    if {$inst eq "NULL"} { error "eco: $name could not be made" }
    lappend new_insts $inst
}

# nets by reference
# the D nets of changed registers are read before any register is rewired
set changed_nets {}
proc net_of {reference} {
    global block changed_nets
    set value [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -glob $reference {
        new:* {
            set net [$block findNet $value]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
        }
        q:* {
            set iterm [[find_register $value] findITerm QN]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {[ _ ] _ $ _} $value]_q"]
                $iterm connect $net
            }
        }
        d:* {
            set net [[[find_register $value] findITerm D] getNet]
        }
        port:* {
            # a port meets only its own buffer, so new loads go behind it: on the buffer's output for an
            # input, and on the net that feeds the buffer for an output
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} { error "eco: no port $value" }
            set net ""
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { set net [[$inst findITerm Y] getNet] }
                if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { set net [[$inst findITerm A] getNet] }
            }
            if {$net eq ""} { error "eco: port $value has no buffer of its own" }
        }
        default { error "eco: unknown net reference $reference" }
    }
    if {$net eq "NULL"} { error "eco: $reference has no net" }
    dict set changed_nets [$net getName] $net
    return $net
}

set rewires {}
foreach record $records {
    lassign $record kind name pin reference
    switch $kind {
        pin {
            set inst [$block findInst [db_name $name]]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            $iterm connect [net_of $reference]
        }
        rewire {
            lappend rewires [list $name $pin [net_of $reference]]
        }
    }
}
foreach rewire $rewires {
    lassign $rewire name pin net
    set iterm [[find_register $name] findITerm $pin]
    set old [$iterm getNet]
    dict set changed_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them registers, [llength $rewires] registers rewired"

# first places
# each new cell starts at the mean of the placed cells and pins on its nets, and the cells that only new
# cells reach follow their neighbours
proc pin_place {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
foreach inst $new_insts { dict unset placed [$inst getName] }
for {set round 0} {$round < 8} {incr round} {
    set found {}
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getITermCount] > 40} {
                # a wide net places a cell by its driver alone
                set others {}
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend others $other } }
            } else {
                set others [$net getITerms]
            }
            foreach other $others {
                if {[$other getInst] eq $inst || ![dict exists $placed [[$other getInst] getName]]} continue
                lassign [pin_place $other] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend found [list $inst $x $y]
    }
    foreach entry $found {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} { error "eco: no place found for [$inst getName]" }
}

# clocks and scan
# a new register takes the leaf of the nearest register that its entry names, and is stitched into the
# scan chain right ahead of that register, so its shift path into that register stays on one leaf
set chain_file [open $start_chains]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file

proc distance {a b} {
    lassign [pin_place [$a findITerm CLK]] ax ay
    lassign [pin_place [$b findITerm CLK]] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a leaf takes a few new sinks at most, so that its slew and delay stay near the release's
set leaf_new_sinks 4
set leaf_added {}
set leaders {}
foreach flop $new_flops {
    set name [$flop getName]
    set pattern ""
    foreach {new source} $clock_sources {
        if {[string match $new $name]} {
            set pattern $source
            break
        }
    }
    if {$pattern eq ""} { error "eco: no clock source is named for $name" }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]] || ![string match $pattern [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        lappend candidates [list [distance $inst $flop] $inst]
    }
    set source ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set leaf [[[lindex $candidate 1] findITerm CLK] getNet]
        if {![dict exists $leaf_added [$leaf getName]] || [dict get $leaf_added [$leaf getName]] < $leaf_new_sinks} {
            set source [lindex $candidate 1]
            break
        }
    }
    if {$source eq ""} { error "eco: no register matching $pattern has a leaf free for $name" }

    set leaf [[$source findITerm CLK] getNet]
    dict incr leaf_added [$leaf getName]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            error "eco: the leaf of [$source getName] is a clock-gate output"
        }
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { error "eco: the leaf of [$source getName] is a memory clock" }
    }
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$source findITerm SE] getNet]
    dict set changed_nets [$leaf getName] $leaf
    dict lappend leaders [$source getName] $flop
}

set stitched 0
set record [open $build_dir/5_scan_chains.txt w]
foreach line $chain_lines {
    lassign $line - chain clock length
    set order {}
    foreach name [lrange $line 4 end] {
        if {[dict exists $leaders $name]} {
            set source [$block findInst $name]
            set input [$source findITerm SI]
            set net [$input getNet]
            dict set changed_nets [$net getName] $net
            foreach flop [dict get $leaders $name] {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[string map {\\[ _ \\] _ $ _} [$flop getName]]_scan"]
                    [$flop findITerm QN] connect $net
                }
                dict set changed_nets [$net getName] $net
                lappend order [$flop getName]
                incr stitched
            }
            $input disconnect
            $input connect $net
        }
        lappend order $name
    }
    puts $record "chain $chain $clock [llength $order] $order"
}
close $record
if {$stitched != [llength $new_flops]} { error "eco: $stitched of [llength $new_flops] new registers stitched" }
puts "eco: $stitched registers on [dict size $leaf_added] clock leaves, stitched ahead of their clock sources"

# nothing of the release moves
proc legalize {} {
    global block start_status start_places
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_status $name]} continue
        $inst setPlacementStatus [dict get $start_status $name]
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} { incr moved }
    }
    if {$moved > 0} { error "eco: $moved release cells moved" }
}

# routing of the changed nets
# the new nets and the release nets whose pins changed lose their wires and are routed again
proc route_changed {stage} {
    global block start_nets changed_nets build_dir
    set rerouted 0
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]] && ![dict exists $changed_nets [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "eco: $rerouted nets routed in the $stage pass"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/6_eco_${stage}_drc.rpt
}

legalize
route_changed first

# repair of the new nets on extracted wires
# every release cell and net is held, so the repair buffers and sizes only what the patch added
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize
route_changed second

filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final
write_verilog $build_dir/6_final.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area
