source flow/settings.tcl

# one corner a session, so that no arrival mixes slow and fast cells
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} { set corner [string toupper $::env(CLOCK_CORNER)] }
set_thread_count 4
read_lefs
read_one_corner_libs $corner
read_db $build_dir/6_final.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block_clocks {clk hclk}
set port_groups {
    ingress {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
    egress {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
    register_port {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hresp hrdata[*]}
    rst_n {rst_n}
    scan {scan_in[*] scan_out[*]}
}
set faults {}
set memory_pins 0

# clock arrival at a register's clock pin
# the arrival is taken midway between the early and the late one of the rising edge, the point
# from which the port budgets count.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc mean {times} {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc spread {times} {
    set sorted [lsort -real $times]
    list [lindex $sorted 0] [mean $times] [lindex $sorted end]
}

proc print_line {kind fields} {
    set words [list $kind]
    dict for {key value} $fields {
        if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.2f $value] }
        lappend words "$key=$value"
    }
    puts [join $words " "]
}

# registers and memories of each clock
# clock gates drive the tree and are no sinks of it, so they are left out as the port budgets leave them out.
# the memories are counted apart, since their clocks are taken from the tree early on purpose.
foreach name $block_clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        lappend faults "clock $name is missing"
        continue
    }
    if {![get_property $clock is_propagated]} { lappend faults "clock $name is not propagated" }
    set period($name) [get_property $clock period]
    set registers {}
    set slews {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_clock_gate] || [get_property $inst is_memory]} continue
        set time [arrival $pin $name]
        if {$time eq ""} continue
        lappend registers $time
        lappend slews [get_property $pin slew_max]
        set register_arrival([get_full_name $pin]) $time
    }
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![get_property [get_property $pin instance] is_memory]} continue
        set time [arrival $pin $name]
        if {$time ne ""} { lappend memories [list $pin $time] }
    }
    if {![llength $registers]} {
        lappend faults "clock $name reaches no register"
        continue
    }
    lassign [spread $registers] low mean high
    set clock_mean($name) $mean
    set worst_slew($name) [lindex [lsort -real $slews] end]
    print_line clock [dict create corner $corner group $name clock $name pins [llength $registers] \
        min_ps $low mean_ps $mean max_ps $high skew_ps [expr {$high - $low}]]
    # the clock's slew at the registers, which the leaf buffers set
    lassign [spread $slews] low mean high
    print_line slew [dict create corner $corner group $name clock $name pins [llength $slews] \
        min_ps $low mean_ps $mean max_ps $high]
    if {![llength $memories]} continue
    incr memory_pins [llength $memories]
    lassign [spread [lmap memory $memories { lindex $memory 1 }]] low memory_mean high
    print_line memory [dict create corner $corner group memories clock $name pins [llength $memories] \
        min_ps $low mean_ps $memory_mean max_ps $high skew_ps [expr {$high - $low}] \
        offset_ps [expr {$memory_mean - $mean}]]

    # each macro against the registers that feed it and those that it feeds
    # a positive figure is a macro clocked ahead of those registers.
    set leads {}
    foreach memory $memories {
        lassign $memory pin time
        set inst [get_property $pin instance]
        set inputs {}
        foreach macro_pin [get_pins -of_objects $inst] {
            if {[get_property $macro_pin direction] eq "input" && ![get_property $macro_pin is_register_clock]} {
                lappend inputs $macro_pin
            }
        }
        set feeders {}
        foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            if {[get_property $start is_port]} continue
            set feeder [clock_pin [get_property $start instance]]
            if {[info exists register_arrival([get_full_name $feeder])]} {
                dict set feeders [get_full_name $feeder] $register_arrival([get_full_name $feeder])
            }
        }
        set captures {}
        foreach end [find_timing_paths -from [list $pin] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set stop [get_property $end endpoint]
            if {[get_property $stop is_port]} continue
            set capture [clock_pin [get_property $stop instance]]
            if {[info exists register_arrival([get_full_name $capture])]} {
                dict set captures [get_full_name $capture] $register_arrival([get_full_name $capture])
            }
        }
        if {![dict size $feeders] || ![dict size $captures]} {
            lappend faults "[get_full_name $inst] has no register on its paths"
            continue
        }
        set feeder_mean [mean [dict values $feeders]]
        set capture_mean [mean [dict values $captures]]
        print_line macro [dict create corner $corner group memories clock $name pin [get_full_name $pin] arrival_ps $time \
            feeders [dict size $feeders] feeder_mean_ps $feeder_mean ahead_of_feeders_ps [expr {$feeder_mean - $time}] \
            captures [dict size $captures] capture_mean_ps $capture_mean ahead_of_captures_ps [expr {$capture_mean - $time}]]
        lappend leads [expr {$feeder_mean - $time}]
    }
    if {[llength $leads]} {
        lassign [spread $leads] low lead_mean high
        print_line lead [dict create corner $corner group memories clock $name macros [llength $leads] \
            min_ps $low mean_ps $lead_mean max_ps $high]
    }
}

if {!$memory_pins} { lappend faults "no memory clock pin is reached" }

# registers on port paths
# a register counts for a port group when a timed path joins it to one of the group's ports on the
# port's own clock. Paths between the clocks are bounded apart from the tree and are left out.
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        lappend faults "port group $group matches no port"
        continue
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set found {}
    if {[llength $inputs]} {
        foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {[get_property $pin is_port]} continue
            dict set found [list [get_property $pin instance] [get_name [get_property $end startpoint_clock]] \
                [get_name [get_property $end endpoint_clock]]] 1
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint] {
            set pin [get_property $end startpoint]
            if {[get_property $pin is_port]} continue
            dict set found [list [get_property $pin instance] [get_name [get_property $end endpoint_clock]] \
                [get_name [get_property $end startpoint_clock]]] 1
        }
    }
    set times {}
    foreach key [dict keys $found] {
        lassign $key inst port_clock register_clock
        if {$port_clock ne $register_clock || ![info exists clock_mean($port_clock)]} continue
        set pin [clock_pin $inst]
        if {$pin eq "" || ![info exists register_arrival([get_full_name $pin])]} continue
        dict set times $port_clock [get_full_name $pin] $register_arrival([get_full_name $pin])
    }
    if {![dict size $times]} {
        lappend faults "port group $group reaches no register on its own clock"
        continue
    }
    dict for {clock pins} $times {
        lassign [spread [dict values $pins]] low mean high
        set worst 0.0
        foreach time [dict values $pins] {
            set worst [expr {max($worst, abs($time - $clock_mean($clock)))}]
        }
        set limit [expr {max(0.05 * $period($clock), 30.0)}]
        print_line port [dict create corner $corner group $group clock $clock pins [dict size $pins] \
            min_ps $low mean_ps $mean max_ps $high skew_ps [expr {$high - $low}] \
            clock_mean_ps $clock_mean($clock) spread_ps $worst limit_ps $limit \
            status [expr {$worst <= $limit ? "within" : "over"}]]
        if {$worst > $limit} { lappend faults "port group $group on $clock spreads [format %.2f $worst] ps from the mean, over $limit" }
    }
}

# registers behind the clock gates of synthesis
# the engine gates (u_gate_*) are left to the lines above. A gate's net reaches its registers
# directly or through the leaf buffers of the tree.
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[gated_registers [$output getNet]] }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

set gates 0
set direct_most 0
set gate_slews {}
set gated_slews {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_gate_* [$inst getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    incr gates
    lappend gate_slews [get_property [get_pins "[$inst getName]/GCLK"] slew_max]
    set direct 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr direct }
    }
    set direct_most [expr {max($direct_most, $direct)}]
    foreach register [gated_registers $output] {
        lappend gated_slews [get_property [get_pins "$register/CLK"] slew_max]
    }
}
if {$gates} {
    lassign [spread $gated_slews] low mean high
    print_line gated [dict create corner $corner gates $gates pins [llength $gated_slews] \
        most_on_gate_net $direct_most gate_slew_max_ps [lindex [lsort -real $gate_slews] end] \
        min_ps $low mean_ps $mean max_ps $high]
}

# register clock slew at SS against a bound of the plan, where one is given
if {$corner eq "SS" && [info exists ::env(CLOCK_SLEW_LIMIT_SS)]} {
    foreach name $block_clocks {
        if {![info exists worst_slew($name)]} continue
        if {$worst_slew($name) > $::env(CLOCK_SLEW_LIMIT_SS)} {
            lappend faults "register clock slew on $name reaches [format %.2f $worst_slew($name)] ps, over $::env(CLOCK_SLEW_LIMIT_SS)"
        }
    }
}

foreach fault $faults {
    puts "clock_report: $fault"
}
if {[llength $faults]} { exit 1 }
