# placed block at both corners, ideal clocks
proc open_placed_stage {name hook} {
    global func_sdc platform_dir clock_wire_layer layout_dont_use signal_layers clock_layers
    load_corner_stage $name
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $layout_dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
    unset_case_analysis [get_ports scan_en]
    run_hook $hook
}

# block behind the tree at both corners, propagated clocks
proc open_clocked_stage {name hook} {
    global func_sdc platform_dir layout_dont_use signal_layers clock_layers
    load_corner_stage $name
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_dont_use $layout_dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
    unset_case_analysis [get_ports scan_en]
    run_hook $hook
}

# constraints again once the tree stands
# ::clock_tree_built is set before the SDC is read, since the port budgets count from the registers'
# mean clock arrival only when it is set.
proc read_clocked_sdc {} {
    global func_sdc
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# midway between the early and late rising arrival of clk or hclk at a pin (ps)
proc clock_middle {pin {scene fast}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\((h?clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock arrival: no rising arrival at $pin: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# a clock buffer left without load, and the branch buffers above it that it leaves without load
proc drop_unloaded {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} return
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} return
    set input [$inst findITerm A]
    set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$above ne "NULL"} {
        set driver [driver_of $above]
        if {$driver ne "" && [string match clkbuf_* [$driver getName]]} { drop_unloaded $driver }
    }
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# memory clocks ahead of their feeders
# every memory input misses hold at the fast corner by up to 28 ps when the memory is clocked with
# the flops around it, and the read and write paths had over 170 ps to spare at the slow corner.
# Each memory gets a buffer of its own, fed from a net higher up its branch: two, three or four
# levels above its leaf, with each of the memory clock buffers. The choice that brings the pin
# closest to $memory_clock_lead ps ahead of the mean clock of the registers that feed the memory,
# at the fast corner, stands. On the net two levels up the buffer sits at the pin, as that net runs
# beside the memory. Higher up it sits beside the tap's driver and drives the long wire itself:
# hung at the pin, those long wires loaded the upper nets of the tree and made the registers below
# them up to 23 ps late at FF. The leads are read on global-route parasitics, since on placement
# parasitics a long wire driven from the tap's end read 9 to 54 ps slower than once routed and
# extracted. Leaves and branch buffers left with no load go. The chosen leads are returned in the
# order of the memories.
proc tap_memory_clocks {block memories} {
    global memory_clock_levels memory_clock_buffers memory_clock_lead
    set memory_names {}
    foreach inst $memories {
        set name [$inst getName]
        set pin [$inst findITerm clk]
        set leaf_net [$pin getNet]

        # the branch above the leaf: taps(k) is the net that the k-th buffer above the pin drives
        set taps [list $leaf_net]
        set net $leaf_net
        while {1} {
            set driver [driver_of $net]
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
            set net [[$driver findITerm A] getNet]
            lappend taps $net
        }
        if {[llength $taps] < 3} { error "memory clocks: $name hangs less than two levels below the root" }

        # the registers that feed the memory's inputs
        set inputs {}
        foreach macro_pin [get_pins -of_objects [get_cells $name]] {
            if {[get_property $macro_pin direction] eq "input" && ![get_property $macro_pin is_register_clock]} {
                lappend inputs $macro_pin
            }
        }
        set feeders {}
        foreach end [find_timing_paths -to $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            if {[get_property $start is_port]} continue
            foreach clock_pin [get_pins -of_objects [get_property $start instance]] {
                if {[get_property $clock_pin is_register_clock]} { dict set feeders [get_full_name $clock_pin] 1 }
            }
        }
        if {![dict size $feeders]} { error "memory clocks: no register feeds $name" }

        set index [llength $memory_names]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $memory_clock_buffers 0]] "clkbuf_memory_$index"]
        set net [odb::dbNet_create $block "clknet_memory_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        set box [$pin getBBox]
        set pin_place($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $buffer setLocation {*}$pin_place($name)
        $buffer setPlacementStatus PLACED
        lappend memory_names $name
        set memory_buffer($name) $buffer
        set memory_leaf($name) [driver_of $leaf_net]
        set memory_taps($name) $taps
        set memory_feeders($name) [dict keys $feeders]
    }

    # every choice for all memories at once, since each takes one estimate of the whole block
    set choices {}
    foreach level $memory_clock_levels {
        foreach master $memory_clock_buffers {
            lappend choices [list $level $master [expr {$level > 2 ? "driver" : "pin"}]]
        }
    }
    foreach name $memory_names { set memory_best($name) "" }
    foreach choice $choices {
        lassign $choice level master place
        foreach name $memory_names {
            set_memory_clock $memory_buffer($name) $memory_taps($name) $pin_place($name) $level $master $place
        }
        global_route
        estimate_parasitics -global_routing
        foreach name $memory_names {
            set feeder_mean [expr {[tcl::mathop::+ {*}[lmap feeder $memory_feeders($name) { clock_middle $feeder }]] / [llength $memory_feeders($name)]}]
            set lead [expr {$feeder_mean - [clock_middle "$name/clk"]}]
            puts [format "memory clocks: %s level %d %s at the %s, lead %.1f ps" $name $level $master $place $lead]
            if {$memory_best($name) eq "" || abs($lead - $memory_clock_lead) < abs([lindex $memory_best($name) end] - $memory_clock_lead)} {
                set memory_best($name) [list $level $master $place $lead]
            }
        }
    }
    set leads {}
    foreach name $memory_names {
        lassign $memory_best($name) level master place lead
        set_memory_clock $memory_buffer($name) $memory_taps($name) $pin_place($name) $level $master $place
        lappend leads $lead
        puts [format "memory clocks: %s takes level %d %s at the %s, lead %.1f ps" $name $level $master $place $lead]
    }
    foreach name $memory_names {
        if {$memory_leaf($name) ne ""} { drop_unloaded $memory_leaf($name) }
    }
    return $leads
}

# a memory's buffer on the tap of a level, at the clock pin or beside the tap's driver
proc set_memory_clock {buffer taps pin_place level master place} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set tap [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
    [$buffer findITerm A] connect $tap
    lassign $pin_place x y
    if {$place eq "driver"} { lassign [[driver_of $tap] getLocation] x y }
    $buffer setLocation $x $y
}

# clock buffers apart

# the buffers of clock_buffers that drive a clock net
proc clock_buffer_insts {block} {
    global clock_buffers
    set insts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {$master ni $clock_buffers || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        lappend insts $inst
    }
    return $insts
}

proc clock_place_free {x row_index width own_x} {
    global kept space_x space_y macro_boxes wall_x floor_y row_of fixed_in_row row_height
    if {![info exists row_of($row_index)]} { return 0 }
    set inside 0
    foreach row $row_of($row_index) {
        set row_box [[lindex $row 3] getBBox]
        if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    set y [lindex $row_of($row_index) 0 0]
    if {$x + $width > $wall_x && $y + $row_height > $floor_y} { return 0 }
    foreach box $macro_boxes {
        if {$x + $width > [$box xMin] - [um 1] && $x < [$box xMax] + [um 1] && $y + $row_height > [$box yMin] - [um 1] && $y < [$box yMax] + [um 1]} { return 0 }
    }
    if {[info exists fixed_in_row($row_index)]} {
        foreach span $fixed_in_row($row_index) {
            if {$x + $width > [lindex $span 0] && $x < [lindex $span 1]} { return 0 }
        }
    }
    set column [expr {$x / $space_x}]
    set band [expr {$y / $space_y}]
    foreach dc {-1 0 1} {
        foreach db {-1 0 1} {
            if {![info exists kept([expr {$column + $dc}],[expr {$band + $db}])]} continue
            foreach other $kept([expr {$column + $dc}],[expr {$band + $db}]) {
                lassign $other other_x other_y other_space
                if {abs($other_x - $x) < max($own_x, $other_space) && abs($other_y - $y) < $space_y} { return 0 }
            }
        }
    }
    return 1
}

# each buffer of clock_cells ({rank name inst spacing_x}), the highest rank first and by name among
# equals, goes to the nearest legal place within rows_reach rows and sites_reach sites that overlaps
# no tap and keeps the larger of two buffers' spacings in x, and space_y in y, from those placed
# before it. spacing is {space_x space_y} in database units, and space_x, which sets the search grid,
# must not be below any buffer's own spacing. The buffers are left FIRM.
proc space_clock_buffers {block memories clock_cells spacing rows_reach sites_reach} {
    global kept space_x space_y macro_boxes wall_x floor_y row_of fixed_in_row row_height
    lassign $spacing space_x space_y
    array unset kept
    array unset row_of
    array unset fixed_in_row

    set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getOrient] $row }]]
    set site [[lindex $rows 0 3] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set first_row_y [lindex $rows 0 0]
    foreach row $rows {
        lappend row_of([expr {([lindex $row 0] - $first_row_y) / $row_height}]) $row
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend fixed_in_row([expr {([$box yMin] - $first_row_y) / $row_height}]) [list [$box xMin] [$box xMax]]
    }
    set offsets {}
    for {set rows_away -$rows_reach} {$rows_away <= $rows_reach} {incr rows_away} {
        for {set steps -$sites_reach} {$steps <= $sites_reach} {incr steps} {
            set dx [expr {$steps * $site_width}]
            set dy [expr {$rows_away * $row_height}]
            lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $steps $rows_away]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]
    lassign [notch_corner $block] wall_x floor_y
    set macro_boxes [lmap inst $memories { $inst getBBox }]

    array set kept {}
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $clock_cells]] {
        set inst [lindex $entry 2]
        set own_x [lindex $entry 3]
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set home_row [expr {round(($y - $first_row_y) / double($row_height))}]
        set home_site [expr {round(($x - [lindex $rows 0 1]) / double($site_width))}]
        set place ""
        foreach offset $offsets {
            lassign $offset - steps rows_away
            set row_index [expr {$home_row + $rows_away}]
            set candidate_x [expr {[lindex $rows 0 1] + ($home_site + $steps) * $site_width}]
            if {[clock_place_free $candidate_x $row_index $width $own_x]} {
                set place [list $candidate_x $row_index]
                break
            }
        }
        if {$place eq ""} { error "cts: no place for [$inst getName] within $rows_reach rows and $sites_reach sites" }
        lassign $place x row_index
        lassign [lindex $row_of($row_index) 0] y - orient
        if {[list $x $y] ne [$inst getLocation]} { incr moved }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend kept([expr {$x / $space_x}],[expr {$y / $space_y}]) [list $x $y $own_x]
    }
    puts "cts: [llength $clock_cells] clock buffers, $moved moved apart or onto the row grid"
}
