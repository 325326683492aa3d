# the router runs this on SPARES_DB (.odb or .def); the last line is "spares: N checked, M failed"
source flow/settings.tcl
source flow/r12/settings.tcl
set db_file $::env(SPARES_DB)
# the largest distance (um) from a standard cell's centre to the centre of its nearest group, and the share of
# the standard cells that the spare gates and flops (tie cells aside) take, in percent
set max_distance 32.0
set share_bounds {0.75 1.5}

if {[string match *.def $db_file]} {
    read_lefs
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set checked 0
set failed 0

proc verdict {ok text} {
    global checked failed
    incr checked
    if {$ok} {
        puts "pass: $text"
    } else {
        incr failed
        puts "FAIL: $text"
    }
}

proc finish {} {
    global checked failed
    puts "spares: $checked checked, $failed failed"
    exit [expr {$failed > 0}]
}

proc is_tie {inst} {
    expr {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH} || [string match TIE* [[$inst getMaster] getName]]}
}

proc through_cell {master} {
    regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master
}

# the pin or port that drives a net: {port NAME}, {pin ITERM} or {}
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# back from a net through buffers and inverters: {port NAME inverted}, {pin ITERM inverted} or {}
proc trace_back {net} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [source_of $net]
        if {![llength $source]} { return {} }
        lassign $source kind object
        if {$kind eq "port"} { return [list port $object $inverted] }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![through_cell $master]} { return [list pin $object $inverted] }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# ends of a net forward through buffers and inverters: {pin ITERM} and {port NAME}
proc ends_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[through_cell [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[ends_of [[$inst findITerm Y] getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

proc net_name {net} { expr {$net eq "NULL" ? "none" : [$net getName]} }

proc tie_of {net} {
    set source [source_of $net]
    if {[lindex $source 0] ne "pin"} { return "" }
    set inst [[lindex $source 1] getInst]
    expr {[is_tie $inst] ? $inst : ""}
}

proc on_enable {net} {
    set back [trace_back $net]
    expr {[lindex $back 0] eq "port" && [lindex $back 1] eq "scan_en" && [lindex $back 2] == 0}
}

proc on_free_clock {net} {
    set back [trace_back $net]
    expr {[lindex $back 0] eq "port" && [lindex $back 1] eq "clk" && [lindex $back 2] == 0}
}

proc on_group_gate {net group} {
    set back [trace_back $net]
    if {[lindex $back 0] ne "pin" || [lindex $back 2] != 0} { return 0 }
    set iterm [lindex $back 1]
    set inst [$iterm getInst]
    expr {[[$iterm getMTerm] getName] eq "GCLK" && [string match "spare_${group}_*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]}
}

proc on_scan_net {net} {
    if {[tie_of $net] ne ""} { return 1 }
    set back [trace_back $net]
    if {[lindex $back 0] eq "port"} { return [string match {scan_in*} [lindex $back 1]] }
    if {[lindex $back 0] eq "pin"} {
        set iterm [lindex $back 1]
        return [expr {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
    }
    return 0
}

# the core reset register, whose output opens the spare gates: its QN is the reset itself when its data comes
# from rst_n through an even number of inverters, so the gates' enable takes as many inverters after it as its
# data before it
set reset_flop [$block findInst $spare_gate_enable_register]
set reset_data [trace_back [[$reset_flop findITerm D] getNet]]
if {[lindex $reset_data 0] ne "port" || [lindex $reset_data 1] ne "rst_n"} {
    error "spares: the data of $spare_gate_enable_register does not come from rst_n"
}
set reset_data_inverted [lindex $reset_data 2]

# the spare cells, by group
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ne "spare_reset_inverter"} { lappend spares $inst }
}
verdict [expr {[llength $spares] > 0}] "[llength $spares] spare_* instances in $db_file"
if {![llength $spares]} finish

set dont_use_patterns $layout_dont_use
set groups {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spares] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set problems {}
    if {![regexp {^spare_(g\d+)_} $name -> group]} {
        lappend problems "no group in its name"
        set group none
    }
    dict lappend groups $group $inst
    if {[is_tie $inst]} {
        set kind tie
    } elseif {[string match SDFH* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        set kind logic
    }
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $master]} { lappend problems "$master is barred ($pattern)" }
    }
    if {![$inst isPlaced]} { lappend problems "not placed" }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { lappend problems "$pin open"; continue }
            if {$kind in {flop gate} && $pin eq "SE"} {
                if {![on_enable $net]} { lappend problems "$pin on [net_name $net], not scan_en" }
            } elseif {$kind eq "gate" && $pin eq "CLK"} {
                if {![on_free_clock $net]} { lappend problems "$pin on [net_name $net], not the free clock of clk" }
            } elseif {$kind eq "flop" && $pin eq "CLK"} {
                if {![on_group_gate $net $group]} { lappend problems "$pin on [net_name $net], not its group's spare gate" }
            } elseif {$kind eq "flop" && $pin eq "SI"} {
                if {![on_scan_net $net]} { lappend problems "$pin on [net_name $net], neither a tie nor a scan net" }
            } elseif {$kind eq "gate" && $pin eq "ENA"} {
                set back [trace_back $net]
                if {[lindex $back 0] ne "pin" || [[lindex $back 1] getInst] ne $reset_flop
                    || [[[lindex $back 1] getMTerm] getName] ne "QN" || [lindex $back 2] != $reset_data_inverted} {
                    lappend problems "$pin on [net_name $net], not the core reset"
                }
            } elseif {[tie_of $net] eq ""} {
                lappend problems "$pin on [net_name $net], not a tie cell's output"
            }
        } elseif {[$iterm isOutputSignal]} {
            set ends [expr {$net eq "NULL" ? {} : [ends_of $net]}]
            if {$kind eq "logic"} {
                if {[llength $ends]} { lappend problems "$pin drives [net_name $net]" }
            } elseif {$kind eq "flop"} {
                set scan_ends 0
                set other 0
                foreach end $ends {
                    lassign $end type object
                    if {$type eq "port" && [string match {scan_out*} $object]} {
                        incr scan_ends
                    } elseif {$type eq "pin" && [[$object getMTerm] getName] eq "SI" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
                        incr scan_ends
                    } else {
                        incr other
                    }
                }
                if {$other || $scan_ends > 1} { lappend problems "$pin on [net_name $net] reaches $scan_ends scan inputs and $other other pins" }
            } elseif {$kind eq "gate"} {
                foreach end $ends {
                    lassign $end type object
                    if {$type ne "pin" || [[$object getMTerm] getName] ne "CLK" || ![string match "spare_${group}_*" [[$object getInst] getName]]} {
                        lappend problems "$pin reaches [expr {$type eq "port" ? $object : "[[$object getInst] getName]/[[$object getMTerm] getName]"}], not its group's flops"
                        break
                    }
                }
            } else {
                if {![llength $ends]} { lappend problems "$pin holds nothing" }
                foreach end $ends {
                    lassign $end type object
                    if {$type ne "pin" || ![string match spare_* [[$object getInst] getName]]} {
                        lappend problems "$pin reaches [expr {$type eq "port" ? $object : "[[$object getInst] getName]/[[$object getMTerm] getName]"}], not a spare cell"
                        break
                    }
                }
            }
        }
    }
    if {[llength $problems]} {
        verdict 0 "$name ($master, $kind): [join $problems {; }]"
    } else {
        incr checked
    }
}
puts "spares: [llength $spares] spare cells checked one by one, [expr {$failed}] failed so far"

# each group: the kinds of the plan, two flops, a gate and a tie
set kinds {INV inv BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21 XOR2 xor2 AO22 ao22 SDFH flop ICG gate TIE tie}
set centres {}
dict for {group members} $groups {
    set have {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        foreach {prefix kind} $kinds {
            if {[string match ${prefix}* $master]} { dict incr have $kind; break }
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set missing {}
    foreach {prefix kind} $kinds {
        set need [expr {$kind eq "flop" ? 2 : 1}]
        if {![dict exists $have $kind] || [dict get $have $kind] < $need} { lappend missing $kind }
    }
    if {[llength $missing]} {
        verdict 0 "group $group ([llength $members] cells) lacks [join $missing {, }]"
    } else {
        incr checked
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
puts "spares: [dict size $groups] groups checked for their make-up"

# distance and share over the standard cells: no fill, tap or decap
set cells 0
set spare_cells 0
set tie_cells 0
set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        if {[is_tie $inst]} { incr tie_cells }
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} { set worst $nearest; set worst_name [$inst getName] }
}
set worst [expr {$worst / $dbu}]
verdict [expr {$worst <= $max_distance}] [format "largest distance from a standard cell's centre to its nearest group's centre %.2f um (%s), at most %.1f" \
    $worst $worst_name $max_distance]
set gates [expr {$spare_cells - $tie_cells}]
set share [expr {100.0 * $gates / $cells}]
lassign $share_bounds least most
verdict [expr {$share >= $least && $share <= $most}] [format \
    "%d spare cells in %d groups: %d gates and flops, %.2f%% of %d standard cells (%.2f to %.2f%%), and %d tie cells (%.2f%% with them)" \
    $spare_cells [dict size $groups] $gates $share $cells $least $most $tie_cells [expr {100.0 * $spare_cells / $cells}]]
finish
