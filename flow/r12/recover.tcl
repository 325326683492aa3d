source flow/settings.tcl
source flow/r12/settings.tcl
source flow/stage_procs.tcl
open_clocked_stage 6_route recover

# threshold on the routed block, ahead of the hold repair
# cells whose output has less than recover_hold_guard ps of hold slack (both modes, the worse corner,
# which is FF) keep their threshold, since a slower cell there would shift hold onto its other
# loads. The rest may move to a slower threshold while every path through them keeps
# recover_setup_floor ps of setup slack at SS and no path end that had it loses it. The thresholds
# of a cell share its footprint and pins, so no cell moves and no wire changes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
proc vt_mix {block} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
    }
    return $counts
}
puts "recover: threshold mix before [vt_mix $block]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a cell's worst setup slack (SS) at any of its signal pins, which for a register takes in its own
# setup check, and its worst hold slack (FF) at its outputs
proc output_slacks {inst} {
    set setup ""
    set hold ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} continue
        set max [get_property $pin slack_max]
        if {$max ne "" && ($setup eq "" || $max < $setup)} { set setup $max }
        if {![$iterm isOutputSignal]} continue
        set min [get_property $pin slack_min]
        if {$min ne "" && ($hold eq "" || $min < $hold)} { set hold $min }
    }
    return [list $setup $hold]
}

proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt]} { return "" }
    set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
    return [expr {$slower eq "NULL" ? "" : $slower}]
}

# the check
# a swap slows more than the paths through the swapped cell: a master with more input capacitance
# slows the driver of each input net and with it every other load of that net, and a slower output
# slows the cells it drives, also on paths that enter them by another pin. So besides the swapped
# cells' own pins the check reads the path ends: an end under the floor that was not at the start
# of the stage sends back the swapped cells on its worst path, or beside it (sharing a signal net
# with a cell of the path; up to three nets away if none is nearer), unless one of them went back
# in the same pass. Timing is read only on a layout whose wires reach every pin: the extraction for
# timing reads a net whose metal misses a pin (a master with other pins) as capacitance without
# resistance, so that its wire delay reads zero, and only warns.
proc find_end {name} {
    if {[string first / $name] >= 0} { return [sta::find_pin $name] }
    return [get_ports -quiet $name]
}

# path ends under the floor, with their slack (ps)
proc low_ends {} {
    global recover_setup_floor
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $recover_setup_floor] {
        dict set ends [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
    }
    return $ends
}

# the cells of a path end's worst path off the clock network, and those that share a signal net with
# them, hops nets away
proc path_cells {end_name hops} {
    global block
    set path_end [lindex [find_timing_paths -path_delay max -to [find_end $end_name] -group_path_count 1 \
        -endpoint_path_count 1] 0]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} { dict set cells [$inst getName] $inst }
    }
    for {set hop 0} {$hop < $hops} {incr hop} {
        foreach inst [dict values $cells] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] { dict set cells [[$other getInst] getName] [$other getInst] }
            }
        }
    }
    return [dict keys $cells]
}

# the count of wiring faults (check_wiring, by metal alone) and the nets that have them
proc faulty_nets {} {
    sta::redirect_string_begin
    set faults [check_wiring -verbose]
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^([A-Za-z]+)\s+(\S+)\s+\S+\s+\(} $line -> kind net]} { dict set nets $net 1 }
    }
    return [list $faults [dict keys $nets]]
}

# the swapped cells ({inst old_master} pairs of batch) beside the path ends that fell under the
# floor, less those beside a cell of gone (the names of the cells sent back in this pass)
proc end_losses {batch gone label} {
    global start_ends
    set in_batch {}
    foreach entry $batch { dict set in_batch [[lindex $entry 0] getName] 1 }
    set back {}
    set low 0
    set loose 0
    dict for {end slack} [low_ends] {
        if {[dict exists $start_ends $end]} continue
        incr low
        foreach hops {1 2 3} {
            set found {}
            set explained 0
            foreach cell [path_cells $end $hops] {
                if {[dict exists $gone $cell]} { set explained 1 }
                if {[dict exists $in_batch $cell]} { lappend found $cell }
            }
            if {$explained || [llength $found]} break
        }
        if {$explained} continue
        if {![llength $found]} {
            incr loose
            continue
        }
        foreach cell $found { dict set back $cell 1 }
    }
    if {$low} { puts "recover: $label: $low path ends newly under the floor, $loose with no swapped cell near" }
    return [dict keys $back]
}

# the cells that may change: standard cells off the clock network whose threshold has a slower twin
set candidates {}
set guarded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[slower_master $master] eq ""} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell || [string match ICG* [$master getName]]} continue
    lassign [output_slacks $inst] setup hold
    if {$hold ne "" && $hold < $recover_hold_guard} {
        incr guarded
        continue
    }
    lappend candidates $inst
}
puts "recover: [llength $candidates] cells may move to a slower threshold, $guarded drive a pin with under $recover_hold_guard ps of hold"

# rounds of swaps, each taking the cells with the most setup slack to spare; a swapped cell whose
# pins then read under the floor goes back, and so do those beside a path end that fell under the
# floor, until none does. The wires are extracted again before each reading, since a cell's new
# master leaves its nets without parasitics.
set start_ends [low_ends]
set swapped_total 0
foreach headroom $recover_headroom {
    set batch {}
    foreach inst $candidates {
        set slower [slower_master [$inst getMaster]]
        if {$slower eq ""} continue
        lassign [output_slacks $inst] setup hold
        if {$setup eq "" || $setup < $recover_setup_floor + $headroom} continue
        lappend batch [list $inst [$inst getMaster]]
        $inst swapMaster $slower
    }
    set reverted 0
    set by_ends 0
    for {set pass 0} {$pass < 8} {incr pass} {
        lassign [faulty_nets] faults nets
        if {$faults} {
            error "recover: $faults wiring faults on [llength $nets] nets (first [lindex $nets 0]), whose timing cannot be read"
        }
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        set back 0
        set gone {}
        set kept {}
        foreach entry $batch {
            lassign $entry inst old
            lassign [output_slacks $inst] setup hold
            if {$setup ne "" && $setup < $recover_setup_floor} {
                $inst swapMaster $old
                dict set gone [$inst getName] 1
                incr back
            } else {
                lappend kept $entry
            }
        }
        set batch $kept
        set losses [end_losses $batch $gone "headroom $headroom ps pass $pass"]
        if {[llength $losses]} {
            set kept {}
            foreach entry $batch {
                lassign $entry inst old
                if {[lsearch -exact $losses [$inst getName]] >= 0} {
                    $inst swapMaster $old
                    incr back
                    incr by_ends
                } else {
                    lappend kept $entry
                }
            }
            set batch $kept
        }
        incr reverted $back
        if {!$back} break
    }
    incr swapped_total [llength $batch]
    puts [format "recover: headroom %s ps, %d cells to a slower threshold, %d taken back (%d beside a path end under the floor)" \
        $headroom [llength $batch] $reverted $by_ends]
    report_worst_slack -max -digits 1
}
puts "recover: $swapped_total cells moved to a slower threshold"

puts "recover: threshold mix after [vt_mix $block]"
save_stage 6_recover

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
