# every path through the hold buffers of a routed database at FF on extracted wires: its class by the pin that the
# chain of buffers ends on, its launch and capture registers, where their clock paths meet, the clock skew between
# them and the hold slack (shift mode for scan hops, func for the rest)
source flow/settings.tcl
set_thread_count $threads
read_one_corner_libs FF
read_db $::env(HOLD_DB)
read_spef -name extracted $::env(HOLD_SPEF)
set libraries [lmap library [get_libs *] {get_name $library}]

# one scene a mode
# the parasitics come before the constraints, since the port budgets count from the mean clock arrival that the
# constraints measure on the routed tree.
set ::clock_tree_built 1
foreach mode {func shift} sdc [list $func_sdc constraints/shift.sdc] {
    set_mode $mode
    define_scene ${mode}_ff -mode $mode -liberty $libraries -spef extracted
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

proc pin_of {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin name] eq $name} { return $pin }
    }
    error "hold_buffers: [plain $inst] has no pin $name"
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc driver {pin} {
    set net [get_property $pin net]
    if {$net eq ""} { return "" }
    lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

# clock buffers from the root down to a clock pin, with the clock gates passed as gate:NAME
proc clock_path {pin} {
    global clock_paths
    set net [plain [get_property $pin net]]
    if {![info exists clock_paths($net)]} {
        set from [driver $pin]
        if {$from eq ""} {
            set clock_paths($net) {}
        } else {
            set inst [get_property $from instance]
            if {[string match ICG* [get_property $inst ref_name]]} {
                set clock_paths($net) [list {*}[clock_path [pin_of $inst CLK]] gate:[plain $inst]]
            } else {
                set clock_paths($net) [list {*}[clock_path [pin_of $inst A]] [plain $inst]]
            }
        }
    }
    return $clock_paths($net)
}

# the level of the lowest clock buffer that two clock paths share, counted from the root buffer at level 0
proc meet {launch capture} {
    set a [clock_path $launch]
    set b [clock_path $capture]
    set common 0
    while {$common < min([llength $a], [llength $b]) && [lindex $a $common] eq [lindex $b $common]} { incr common }
    set level [expr {[llength [lsearch -all -inline -not [lrange $a 0 $common-1] gate:*]] - 1}]
    set note [expr {$a eq $b ? "same leaf" : ""}]
    if {[llength [lsearch -all [concat [lrange $a $common end] [lrange $b $common end]] gate:*]]} {
        set note "across a clock gate"
    }
    list $level $note
}

proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2.0}] }
    return ""
}

proc kind {cell pin} {
    if {[string match fakeram* $cell]} { return memory }
    if {$pin eq "SI"} { return scan }
    if {[string match ICG* $cell] && $pin eq "ENA"} { return gate }
    return register
}

# the pins that each chain of hold buffers ends on
# plain buffers and inverters past the chain are followed, so that a chain into an inverter ahead of a macro pin
# counts for the macro.
proc walk {net buffers} {
    global ends
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $pin instance]
        set cell [get_property $inst ref_name]
        if {[string match hold* [plain $inst]]} {
            walk [get_property [pin_of $inst Y] net] [list {*}$buffers [plain $inst]]
        } elseif {[regexp {^(BUF|INV)} $cell] && [get_property $pin name] eq "A"} {
            walk [get_property [pin_of $inst Y] net] $buffers
        } else {
            lappend ends [list [kind $cell [get_property $pin name]] $buffers $pin $cell]
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend ends [list register $buffers $port port]
    }
}

set ends {}
set holds [get_cells hold*]
foreach inst $holds {
    set from [driver [pin_of $inst A]]
    if {$from ne "" && [string match hold* [plain [get_property $from instance]]]} continue
    walk [get_property [pin_of $inst Y] net] [list [plain $inst]]
}

# a buffer on paths of several classes counts for a memory input first, then for scan hops if it serves them
# alone, then for a clock-gate enable
foreach end $ends {
    foreach buffer [lindex $end 1] { dict lappend kinds $buffer [lindex $end 0] }
}
foreach {buffer seen} $kinds {
    foreach kind {memory scan gate register} {
        if {$kind in $seen && ($kind ne "scan" || [lsort -unique $seen] eq "scan")} break
    }
    dict set class_of $buffer $kind
}
if {[dict size $class_of] != [llength $holds]} {
    error "hold_buffers: [llength $holds] hold buffers, [dict size $class_of] on chains from a driver"
}

# scan neighbours
set chains [open $::env(HOLD_CHAINS)]
foreach line [split [string trim [read $chains]] \n] {
    set before "scan_in\[[lindex $line 1]\]"
    foreach name [lrange $line 4 end] {
        set name [string map {\\ {}} $name]
        dict set previous $name $before
        set before $name
    }
}
close $chains

# worst hold path of each end
# ends on registers, memories, clock gates and ports are timed in one search a mode, ends on gates one by one.
set timed {func {} shift {}}
set through {}
foreach end $ends {
    lassign $end kind buffers pin cell
    if {[regexp {^(fakeram|SDFH|DFF|DHL|ICG|port)} $cell]} {
        dict lappend timed [expr {$kind eq "scan" ? "shift" : "func"}] $pin
    } else {
        lappend through $pin
    }
}
foreach mode {func shift} {
    foreach path [find_timing_paths -path_delay min -scenes ${mode}_ff -to [dict get $timed $mode] \
            -group_path_count 10000000 -endpoint_path_count 1] {
        set path_of([plain [get_property $path endpoint]]) $path
    }
}
foreach pin $through {
    set path [lindex [find_timing_paths -path_delay min -scenes func_ff -through $pin -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne ""} { set path_of([plain $pin]) $path }
}

# one line a path
set out [open $::env(HOLD_OUT).new w]
puts $out [join {class mode end launch capture meet_level meet skew_ps slack_ps buffers} \t]
set faults {}
set untimed 0
foreach end $ends {
    lassign $end kind buffers pin
    set mode [expr {$kind eq "scan" ? "shift" : "func"}]
    set fields [list $kind $mode [plain $pin]]
    if {![info exists path_of([plain $pin])]} {
        incr untimed
        puts $out [join [list {*}$fields "" "" "" "" "" "" $buffers] \t]
        continue
    }
    set path $path_of([plain $pin])
    set start [get_property $path startpoint]
    set capture_clock [get_property $path endpoint_clock_pin]
    set launch [expr {[get_property $start is_port] ? [plain $start] : [plain [get_property $start instance]]}]
    set capture [plain [get_property [get_property $path endpoint] instance]]
    if {$kind eq "scan"} {
        set capture [plain [get_property $pin instance]]
        if {![dict exists $previous $capture] || [dict get $previous $capture] ne $launch} {
            lappend faults "scan hop into $capture starts at $launch, not at its chain neighbour"
        }
    }
    set level ""
    set note ""
    set skew ""
    set launch_clock [expr {[get_property $start is_port] ? "" : [clock_pin [get_property $start instance]]}]
    if {$launch_clock ne "" && $capture_clock ne ""} {
        lassign [meet $launch_clock $capture_clock] level note
        set early [arrival $launch_clock ${mode}_ff]
        set late [arrival $capture_clock ${mode}_ff]
        if {$early ne "" && $late ne ""} { set skew [format %.2f [expr {$late - $early}]] }
    }
    puts $out [join [list {*}$fields $launch $capture $level $note $skew [format %.2f [get_property $path slack]] \
        $buffers] \t]
    lappend skews($kind) $skew
    lappend slacks($kind) [get_property $path slack]
    if {$kind eq "scan"} {
        set key [expr {$level eq "" ? "from the scan input port" : [string trim "level $level $note"]}]
        dict incr meet_paths $key
        dict lappend meet_buffers $key {*}$buffers
    }
}
close $out
file rename -force $::env(HOLD_OUT).new $::env(HOLD_OUT)

# summary
proc spread {values} {
    set values [lsort -real [lsearch -all -inline -not $values ""]]
    if {![llength $values]} { return "none" }
    format "%.1f / %.1f / %.1f (%d)" [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] \
        [lindex $values end] [llength $values]
}
puts "hold buffers [llength $holds], [llength $ends] paths, $untimed without a timed path"
puts [format "%-20s %8s %8s  %-34s %s" class buffers paths "skew ps min / median / max (n)" "worst slack ps"]
foreach kind {memory scan gate register} {
    set paths [llength [lsearch -all -index 0 $ends $kind]]
    set buffers [llength [lsearch -all [dict values $class_of] $kind]]
    set worst [expr {[info exists slacks($kind)] ? [format %.2f [tcl::mathfunc::min {*}$slacks($kind)]] : "none"}]
    puts [format "%-20s %8d %8d  %-34s %s" $kind $buffers $paths \
        [spread [expr {[info exists skews($kind)] ? $skews($kind) : {}}]] $worst]
}
puts "scan hops by the level where the clock paths meet (paths, buffers):"
foreach key [lsort -dictionary [dict keys $meet_paths]] {
    set buffers [llength [lsort -unique [dict get $meet_buffers $key]]]
    puts [format "  %-32s %5d %5d" $key [dict get $meet_paths $key] $buffers]
}
foreach fault [lrange $faults 0 9] { puts "hold_buffers: $fault" }
if {[llength $faults]} {
    puts "hold_buffers: FAIL, [llength $faults] faults"
    exit 1
}
puts "hold_buffers: [llength $ends] paths in $::env(HOLD_OUT)"
