# where the registers that an ECO added stand: for each, its clock leaf, the distance to the nearest release
# register on that leaf, and the distances to its scan neighbours, from the database and its chain order file
source flow/settings.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set added {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [string trim [read $patch]] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "flop"} { dict set added [string map {[ \\[ ] \\]} $name] 1 }
}
close $patch
if {[dict size $added] == 0} { error "eco_registers: the patch adds no register" }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {a b} {
    global dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

set neighbours {}
set chains [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $chains]] \n] {
    set names [lrange $line 4 end]
    for {set i 0} {$i < [llength $names]} {incr i} {
        dict set neighbours [lindex $names $i] [list [lindex $line 1] [lindex $names $i-1] [lindex $names $i+1]]
    }
}
close $chains

set worst {0 0 0}
puts [format "%-48s %-22s %8s %8s %8s" register leaf "leaf um" "from um" "to um"]
foreach name [lsort [dict keys $added]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_registers: $name is not in the database" }
    if {![dict exists $neighbours $name]} { error "eco_registers: $name is in no chain" }
    set at [centre $inst]
    set leaf [[$inst findITerm CLK] getNet]
    set near ""
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $added [$other getName]]} continue
        set d [um $at [centre $other]]
        if {$near eq "" || $d < $near} { set near $d }
    }
    if {$near eq ""} { error "eco_registers: the leaf of $name clocks no release register" }
    lassign [dict get $neighbours $name] chain previous next
    set figures [list $near]
    foreach other [list $previous $next] {
        if {$other eq ""} { error "eco_registers: $name ends chain $chain" }
        lappend figures [um $at [centre [$block findInst $other]]]
    }
    puts [format "%-48s %-22s %8.1f %8.1f %8.1f" $name [$leaf getName] {*}$figures]
    set worst [lmap a $worst b $figures { expr {max($a, $b)} }]
}
puts [format "eco_registers: %d registers, at most %.1f um from a release register of their leaf, %.1f um from the previous and %.1f um from the next in their chain" [dict size $added] {*}$worst]
