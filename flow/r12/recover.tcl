source flow/settings.tcl
source flow/r12/settings.tcl
source flow/stage_procs.tcl
open_clocked_stage 6_route recover

# threshold on the routed block, ahead of the hold repair
# cells whose output has less than recover_hold_guard ps of hold slack (both modes, the worse corner,
# which is FF) keep their threshold, since a slower cell there would shift hold onto its other
# loads. The rest may move to a slower threshold while every path through them keeps
# recover_setup_floor ps of setup slack at SS. The thresholds of a cell share its footprint and
# pins, so no cell moves and no wire changes.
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
# pins then read under the floor goes back, until none does. The wires are extracted again before
# each reading, since a cell's new master leaves its nets without parasitics.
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
    for {set pass 0} {$pass < 8} {incr pass} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        set back 0
        set kept {}
        foreach entry $batch {
            lassign $entry inst old
            lassign [output_slacks $inst] setup hold
            if {$setup ne "" && $setup < $recover_setup_floor} {
                $inst swapMaster $old
                incr back
            } else {
                lappend kept $entry
            }
        }
        set batch $kept
        incr reverted $back
        if {!$back} break
    }
    incr swapped_total [llength $batch]
    puts [format "recover: headroom %s ps, %d cells to a slower threshold, %d taken back" $headroom [llength $batch] $reverted]
    report_worst_slack -max -digits 1
}
puts "recover: $swapped_total cells moved to a slower threshold"

puts "recover: threshold mix after [vt_mix $block]"
save_stage 6_recover

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
