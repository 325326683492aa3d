# power of a routed block at TT, estimated for development runs
# every pin whose name the activity table holds (a gate-level run of the virus workload on an earlier
# layout of the same netlist) takes its toggle density and duty; the clocks toggle as defined, and
# the rest (new tree, hold and repair buffers) propagate. Memories draw what their views say, not the
# specified figure that the sign-off charges, so only the standard cells are summed.
source flow/settings.tcl
set db_file $::env(POWER_DB)
set activity_file $::env(POWER_ACTIVITY)
set out_file $::env(POWER_OUT)
# POWER_REGISTERS_ONLY=1 takes the table at the registers and memories alone and propagates the rest,
# for a netlist whose gates are named otherwise than the table's
set registers_only [expr {[info exists ::env(POWER_REGISTERS_ONLY)] && $::env(POWER_REGISTERS_ONLY)}]

set_thread_count $threads
read_lefs
read_one_corner_libs TT
read_db $db_file
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $platform_dir/setRC.tcl
# parasitics: a given SPEF, the global router's estimate for a block not yet routed, or extraction
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(POWER_GLOBAL_ROUTE)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
} else {
    # written out and read back, so that coupling capacitance counts as it does in a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_file.spef
    read_spef $out_file.spef
    file delete $out_file.spef
}

set activity [dict create]
set source [open $activity_file]
set lines 0
while {[gets $source line] >= 0} {
    if {![string match {set "*} $line]} continue
    if {![regexp {^set "[^(]*\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        error "power estimate: unread line in $activity_file: $line"
    }
    dict set activity [string map {\\ {}} $name] [list $density $duty]
    incr lines
}
close $source
if {$lines == 0} { error "power estimate: no activity in $activity_file" }

# densities are toggles a second; the command takes them a time unit of the first library (ps)
set time_unit 1e-12
set matched 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" && [get_property $pin direction] ne "output"} continue
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {$registers_only && ![string match {SDFH*} [get_property [get_property $pin instance] ref_name]]
        && ![string match {fakeram*} [get_property [get_property $pin instance] ref_name]]} continue
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * $time_unit}] -duty $duty
        incr matched
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * $time_unit}] -duty $duty
    }
}
puts [format "power estimate: %d of %d pins annotated (%.1f%%)" $matched $pins [expr {100.0 * $matched / $pins}]]

set scene [sta::cmd_scene]
set table [open $out_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set figures [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$figures] \t]
    if {[string match fakeram* $cell]} continue
    set sums [lmap sum $sums figure $figures { expr {$sum + $figure} }]
}
close $table
lassign $sums internal switching leakage total
puts [format "power estimate: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
