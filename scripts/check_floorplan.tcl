# the router runs this on the DEF named by FLOORPLAN_DEF and exits 1 on any failure
source flow/settings.tcl
set def_file $::env(FLOORPLAN_DEF)
read_lefs
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc check {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass: $text"
    } else {
        incr failed
        puts "FAIL: $text"
    }
}

proc box_of {object} {
    global dbu
    set box [$object getBBox]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# outline
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set points [[$block getDieAreaPolygon] getPoints]
set wall_x $die_width
set floor_y $die_height
foreach point $points {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set wall_x [expr {$x / $dbu}]
        set floor_y [expr {$y / $dbu}]
    }
}
set notch_width [expr {$die_width - $wall_x}]
set notch_height [expr {$die_height - $floor_y}]
check [expr {[llength $points] == 6 && [$die xMin] == 0 && [$die yMin] == 0}] "die is a rectangle with one corner cut out ([llength $points] vertices)"
check [expr {abs($die_width / $die_height - $aspect) < 0.005 * $aspect}] \
    [format "aspect %.4f, %.1f planned" [expr {$die_width / $die_height}] $aspect]
check [expr {abs($notch_width - $notch_width_share * $die_width) < 0.5 && abs($notch_height - $notch_height_share * $die_height) < 1.1}] \
    [format "north-east notch %.2f x %.2f um of a %.2f x %.2f um die" $notch_width $notch_height $die_width $die_height]

# utilization over the core without the notch
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_wall [expr {$wall_x - ($die_width - $core_x1)}]
set core_floor [expr {$floor_y - ($die_height - $core_y1)}]
set notch_box [list $core_wall $core_floor $die_width $die_height]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_wall) * ($core_y1 - $core_floor)}]
set macros {}
set cells {}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
        lappend cells $inst
    } else {
        continue
    }
    set placed_area [expr {$placed_area + $area}]
}
set utilization [expr {$placed_area / $core_area}]
check [expr {$utilization >= $start_utilization - 0.01 && $utilization <= $max_utilization}] \
    [format "utilization %.3f (cells, taps and macros %.0f um2 over %.0f um2), from %.2f to %.2f allowed" \
        $utilization $placed_area $core_area $start_utilization $max_utilization]

# macros
set macro_boxes {}
set bad_orient {}
set unfixed {}
foreach inst $macros {
    lappend macro_boxes [box_of $inst]
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend unfixed [$inst getName] }
}
check [expr {[llength $macros] == 27}] "[llength $macros] macros, 27 planned"
check [expr {[llength $bad_orient] == 0}] "macros upright in R0 or MY [lrange $bad_orient 0 3]"
check [expr {[llength $unfixed] == 0}] "macros fixed [lrange $unfixed 0 3]"
set even_south 1
set odd_north 1
foreach inst $macros box $macro_boxes {
    if {[string match {u_history.*u_even*} [$inst getName]] && abs([lindex $box 1] - $core_y0) > 0.01} { set even_south 0 }
    if {[string match {u_history.*u_odd*} [$inst getName]] && abs([lindex $box 3] - $core_y1) > 0.01} { set odd_north 0 }
}
check [expr {$even_south && $odd_north}] "even history words on the south edge, odd words on the north edge"

# keep-outs
# no cell lies in a macro's halo, in the notch or outside the die.
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced]} { lappend intruders "[$inst getName] unplaced"; continue }
    set box [box_of $inst]
    if {[overlap $box $notch_box] > 0} { lappend intruders "[$inst getName] in the notch" }
    foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        set halo [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
        if {[overlap $box $halo] > 0} { lappend intruders "[$inst getName] by a macro"; break }
    }
}
check [expr {[llength $intruders] == 0}] "keep-outs clear of cells ([llength $intruders] inside) [lrange $intruders 0 2]"

# pin sides
set south_top $core_y0
set north_bottom $core_y1
foreach inst $macros box $macro_boxes {
    if {[string match {u_history.*u_even*} [$inst getName]]} { set south_top [expr {max($south_top, [lindex $box 3])}] }
    if {[string match {u_history.*u_odd*} [$inst getName]]} { set north_bottom [expr {min($north_bottom, [lindex $box 1])}] }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend misplaced "$name unplaced"; continue }
    lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
    if {[string match s_axis_* $name]} {
        set ok [expr {$x0 < 0.001 && $y0 >= $south_top && $y1 <= $north_bottom}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {abs($x1 + $wall_pin_gap - $wall_x) < 0.001 && $y0 >= $floor_y}]
    } else {
        set ok [expr {$y0 < 0.001}]
    }
    if {!$ok} { lappend misplaced $name }
}
check [expr {[llength $misplaced] == 0}] "ingress on the west edge at the middle band, egress on the notch wall, the rest on the south edge [lrange $misplaced 0 3]"

# routing layers
# signals and pins keep to M1 to M7, and M8 and M9 carry the supplies alone.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set settings_top [lindex [split $signal_layers -] 1]
set too_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend too_high [$bterm getName] }
        }
    }
}
set def_text [read [open $def_file]]
set nets_section [string range $def_text [string first "\nNETS " $def_text] [string first "END NETS" $def_text]]
foreach layer {M8 M9 Pad} {
    if {[regexp "(ROUTED|NEW) $layer " $nets_section]} { lappend too_high "signal wire on $layer" }
}
check [expr {[llength $too_high] == 0 && [[$tech findLayer $settings_top] getRoutingLevel] <= $top_level}] \
    "signals on $signal_layers, none above $max_signal_layer [lrange $too_high 0 3]"

# threshold mix
set counts {R 0 L 0 SL 0}
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {double([dict get $counts SL]) / $total}]
check [expr {$slvt <= $max_slvt_share}] [format "SLVT %.1f%% of %d cells, LVT %d, RVT %d, at most %.0f%%" \
    [expr {100 * $slvt}] $total [dict get $counts L] [dict get $counts R] [expr {100 * $max_slvt_share}]]

# hold buffers
# the repairs name their hold buffers hold*. One counts for the memories when the chain of hold
# buffers that it starts reaches a memory input, for the shift paths when it reaches scan inputs
# only, and for other paths otherwise. The plan counts up to $max_memory_hold_buffers on memory inputs.
set hold_counts {memory 0 shift 0 other 0}
foreach inst $cells {
    if {![string match hold* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} { error "floorplan check: hold buffer [$inst getName] has no output Y" }
    set reached {}
    set todo [list [$output getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { dict set reached other 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match hold* [$sink getName]]} {
                lappend todo [[$sink findITerm Y] getNet]
            } elseif {[[$sink getMaster] isBlock]} {
                dict set reached memory 1
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                dict set reached shift 1
            } else {
                dict set reached other 1
            }
        }
    }
    if {[dict exists $reached memory]} {
        dict incr hold_counts memory
    } elseif {[dict exists $reached shift] && ![dict exists $reached other]} {
        dict incr hold_counts shift
    } else {
        dict incr hold_counts other
    }
}
check [expr {[dict get $hold_counts memory] <= $max_memory_hold_buffers}] [format \
    "hold buffers %d, %d on memory inputs (at most %d), %d on shift paths, %d on other paths" \
    [tcl::mathop::+ {*}[dict values $hold_counts]] [dict get $hold_counts memory] $max_memory_hold_buffers \
    [dict get $hold_counts shift] [dict get $hold_counts other]]
# release 1.2 bounds all hold buffers and those on shift paths too
if {[info exists ::env(MAX_HOLD_BUFFERS)]} {
    set total [tcl::mathop::+ {*}[dict values $hold_counts]]
    check [expr {$total <= $::env(MAX_HOLD_BUFFERS)}] "hold buffers $total in all, at most $::env(MAX_HOLD_BUFFERS)"
}
if {[info exists ::env(MAX_SHIFT_HOLD_BUFFERS)]} {
    check [expr {[dict get $hold_counts shift] <= $::env(MAX_SHIFT_HOLD_BUFFERS)}] \
        "hold buffers on shift paths [dict get $hold_counts shift], at most $::env(MAX_SHIFT_HOLD_BUFFERS)"
}

# registers on a clock gate's own net
# release 1.2.1's ICGx1 drives a few register clock pins within the slew limit, and a larger group
# takes a leaf buffer behind its gate.
if {[info exists ::env(MAX_GATE_REGISTERS)]} {
    set crowded {}
    set gates 0
    foreach inst $cells {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        incr gates
        set registers 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
        }
        if {$registers > $::env(MAX_GATE_REGISTERS)} { lappend crowded "[$inst getName] ($registers)" }
    }
    check [expr {$gates > 0 && [llength $crowded] == 0}] \
        "clock gates with over $::env(MAX_GATE_REGISTERS) clock pins on their own net: [llength $crowded] of $gates [lrange $crowded 0 3]"
}

# clock buffers apart
# once the tree is built, pairs of clock buffers closer than clock_buffer_spacing in both x and y
# may make up at most max_close_clock_buffers of them, for the legalizer's shifts after the tree.
set clock_cells {}
foreach inst $cells {
    set output [$inst findITerm Y]
    if {[[$inst getMaster] getName] ni $clock_buffers || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] eq "CLOCK"} { lappend clock_cells [list {*}[$inst getLocation] [$inst getName]] }
}
if {[llength $clock_cells]} {
    lassign $clock_buffer_spacing space_x space_y
    # release 1.2 spaces each buffer by its estimated power, from the table its tree stage wrote
    set own_spacing {}
    set widest $space_x
    if {[info exists ::env(CLOCK_SPACING_TABLE)]} {
        set table [open $::env(CLOCK_SPACING_TABLE)]
        foreach line [split [read $table] \n] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 3 || ![string is double [lindex $line 2]]} { error "floorplan check: unread line in the spacing table: $line" }
            dict set own_spacing [lindex $line 0] [lindex $line 2]
            set widest [expr {max($widest, [lindex $line 2])}]
        }
        close $table
        if {![dict size $own_spacing]} { error "floorplan check: the spacing table $::env(CLOCK_SPACING_TABLE) is empty" }
    }
    set close 0
    set sorted [lsort -integer -index 0 $clock_cells]
    for {set index 0} {$index < [llength $sorted]} {incr index} {
        lassign [lindex $sorted $index] x y name
        set own [expr {[dict exists $own_spacing $name] ? [dict get $own_spacing $name] : $space_x}]
        for {set other [expr {$index + 1}]} {$other < [llength $sorted]} {incr other} {
            lassign [lindex $sorted $other] other_x other_y other_name
            if {$other_x - $x >= [um $widest]} break
            set pair [expr {max($own, [dict exists $own_spacing $other_name] ? [dict get $own_spacing $other_name] : $space_x)}]
            if {$other_x - $x < [um $pair] && abs($other_y - $y) < [um $space_y]} { incr close }
        }
    }
    set rule [expr {[dict size $own_spacing] ? "their own spacing (up to [format %.2f $widest] um)" : [format "%.2f um" $space_x]}]
    check [expr {$close <= $max_close_clock_buffers * [llength $clock_cells]}] [format \
        "%d pairs of %d clock buffers closer than %s in x and %.2f um in y, at most %.0f%%" \
        $close [llength $clock_cells] $rule $space_y [expr {100 * $max_close_clock_buffers}]]
} else {
    puts "clock buffers: no clock tree yet"
}

# scan chains
proc clock_root {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set term [$driver findITerm $input]
                if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [clock_root [$term getNet]] }
            }
        }
    }
    return ""
}

# scan inputs and ports that a net reaches, through the buffers and inverters of repair
proc sinks_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list SI $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[sinks_of [$output getNet]] }
        }
    }
    return $found
}

set flops {}
set plain 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { lappend flops $inst }
    if {[string match DFF* $name]} { incr plain }
}
if {[llength $flops] == 0} {
    puts "note: no scan flops yet, chains not checked"
} else {
    check [expr {$plain == 0}] "every flop is a scan flop ($plain plain)"
    set scan_enable [[$block findBTerm scan_en] getNet]
    set loose 0
    foreach flop $flops {
        set enable [[$flop findITerm SE] getNet]
        if {$enable eq "NULL" || [clock_root $enable] ne "scan_en"} { incr loose }
    }
    check [expr {$loose == 0}] "scan_en reaches every scan flop ($loose without)"

    # a clock gate left shut in shift stops the shift edges of every flop behind it
    set gates 0
    set shut {}
    foreach inst $cells {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [clock_root $enable] ne "scan_en"} { lappend shut [$inst getName] }
    }
    check [expr {[llength $shut] == 0}] "scan_en reaches the test enable of all $gates clock gates ([llength $shut] without [lrange $shut 0 3])"
    set seen 0
    set broken {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set roots {}
        set reached {}
        while {$net ne "NULL"} {
            set sinks [sinks_of $net]
            set next "NULL"
            foreach sink $sinks {
                if {[lindex $sink 0] eq "port"} { lappend reached [lindex $sink 1] }
                if {[lindex $sink 0] eq "SI"} {
                    set flop [lindex $sink 1]
                    dict set roots [clock_root [[$flop findITerm CLK] getNet]] 1
                    set next [[$flop findITerm QN] getNet]
                    incr length
                }
            }
            set net $next
            if {$length > [llength $flops]} { lappend broken "chain $chain loops"; break }
        }
        set expected [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
        if {"scan_out\[$chain\]" ni $reached} { lappend broken "chain $chain does not reach scan_out" }
        if {[dict keys $roots] ne $expected} { lappend broken "chain $chain on [dict keys $roots]" }
        incr seen $length
        puts "chain $chain: $length flops on [dict keys $roots]"
    }
    check [expr {[llength $broken] == 0}] "$chains chains from scan_in to scan_out on one clock each [lrange $broken 0 3]"
    check [expr {$seen == [llength $flops]}] "chains hold $seen of [llength $flops] scan flops"
}

# regions
# cells count to the region that holds their centre, and each region is held to a density.
set band_east 0
set tap_west $core_x1
set tap_bottom $core_floor
foreach inst $macros box $macro_boxes {
    if {[string match u_history* [$inst getName]]} { set band_east [expr {max($band_east, [lindex $box 2])}] }
    if {[string match u_tap_store* [$inst getName]]} {
        set tap_west [expr {min($tap_west, [lindex $box 0])}]
        set tap_bottom [expr {min($tap_bottom, [lindex $box 1])}]
    }
}
set regions [dict create \
    channels [list $core_x0 $core_y0 $band_east $south_top] \
    channels_north [list $core_x0 $north_bottom $band_east $core_y1] \
    middle [list $core_x0 $south_top $band_east $north_bottom] \
    tap_row [list $tap_west $tap_bottom $core_x1 $core_floor] \
    strip [list $band_east $core_y0 $core_wall $core_y1] \
    east [list $core_wall $core_y0 $core_x1 $tap_bottom]]
set used [dict map {name box} $regions { expr 0.0 }]
foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    dict for {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            dict set used $name [expr {[dict get $used $name] + $area}]
            break
        }
    }
}
set crowded {}
dict for {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    set free [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
    foreach macro $macro_boxes { set free [expr {$free - [overlap $box $macro]}] }
    set density [expr {$free > 0 ? [dict get $used $name] / $free : 0}]
    set budget [expr {[dict exists $region_budgets $name] ? [dict get $region_budgets $name] : "-"}]
    puts [format "region %-15s cells %7.0f um2, free %7.0f um2, density %.2f, budget %s um2" $name [dict get $used $name] $free $density $budget]
    if {$density > $max_region_density} { lappend crowded $name }
    if {$budget ne "-" && [dict get $used $name] > $budget} { lappend crowded "$name over budget" }
}
check [expr {[llength $crowded] == 0}] "regions within their budgets and under [format %.2f $max_region_density] density $crowded"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
