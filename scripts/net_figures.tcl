# every signal net of a routed database with its pins, and its capacitance and worst slew on extracted wires at
# SS in the functional mode, one net a line: name, capacitance (fF), slew (ps), pins
source flow/settings.tcl
set_thread_count $threads
read_one_corner_libs SS
read_db $::env(NET_FIGURES_DB)
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set corner [sta::cmd_corner]
set out [open $::env(NET_FIGURES_OUT).new w]
set count 0
foreach net [get_nets *] {
    set slew 0
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        lappend pins [get_full_name $pin]
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    foreach port [get_ports -quiet -of_objects $net] { lappend pins port/[get_full_name $port] }
    if {[llength $pins] == 0} continue
    set cap [expr {[$net capacitance $corner max] * 1e15}]
    puts $out [join [list [get_full_name $net] [format %.3f $cap] [format %.1f $slew] {*}[lsort $pins]] \t]
    incr count
}
close $out
if {$count == 0} { error "net_figures: no nets" }
file rename -force $::env(NET_FIGURES_OUT).new $::env(NET_FIGURES_OUT)
puts "net_figures: $count nets"
