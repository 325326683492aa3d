source flow/settings.tcl
source flow/r12/settings.tcl
load_stage 4_place
run_hook spares

set started [clock milliseconds]
set db [ord::get_db]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is here already" }
    if {[string match clkbuf_* [$inst getName]]} { error "spares: the block has a clock tree; spares go in before it" }
}
set clock_net [[$block findBTerm clk] getNet]
set enable_port_net [[$block findBTerm scan_en] getNet]

# geometry
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
lassign [notch_corner $block] wall_x floor_y
# the notch as the core sees it: the core's margin inside the wall and below the floor
set core_wall [expr {$wall_x - ([[$block getDieArea] xMax] - [$core xMax])}]
set core_floor [expr {$floor_y - ([[$block getDieArea] yMax] - [$core yMax])}]
set halo [um $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lappend keepouts [list $core_wall $core_floor [$core xMax] [$core yMax]]

proc kept_out {x y} {
    global keepouts core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 1 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# free row space: the rows less the cells in them and the keep-outs, per row as gaps {x0 x1}
set row_ys {}
foreach row $rows {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    lappend row_segments($y) [list [$box xMin] [$box xMax]]
    set row_orient($y) [$row getOrient]
}
set row_ys [lsort -integer [array names row_segments]]
foreach y $row_ys { set taken($y) {} }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[info exists taken($y)]} { lappend taken($y) [list [$box xMin] [$box xMax]] }
    }
}
foreach y $row_ys {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y + $row_height > $y0 && $y < $y1} { lappend taken($y) [list $x0 $x1] }
    }
    set gaps {}
    foreach segment [lsort -integer -index 0 $row_segments($y)] {
        lassign $segment start end
        set at $start
        foreach span [lsort -integer -index 0 $taken($y)] {
            lassign $span x0 x1
            if {$x1 <= $at || $x0 >= $end} continue
            if {$x0 > $at} { lappend gaps [list $at $x0] }
            set at [expr {max($at, $x1)}]
        }
        if {$at < $end} { lappend gaps [list $at $end] }
    }
    set free($y) $gaps
}
array unset taken

# the free place nearest to a target point (the cell's centre there) for a cell of a width: the lower-left
# corner and row, searched in a window that widens until a place is found
proc nearest_place {target_x target_y width} {
    global row_ys free row_height site_width dbu
    for {set reach [expr {3 * $dbu}]} {$reach <= 48 * $dbu} {set reach [expr {$reach * 2}]} {
        set best ""
        set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {int($target_y - $reach - $row_height)}]])}]
        foreach y [lrange $row_ys $first end] {
            set dy [expr {$y + $row_height / 2.0 - $target_y}]
            if {$dy > $reach} break
            if {$dy < -$reach} continue
            set index [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $free($y) [expr {int($target_x - $reach)}]])}]
            foreach gap [lrange $free($y) $index end] {
                lassign $gap g0 g1
                if {$g0 >= $target_x + $reach} break
                if {$g1 - $g0 >= $width && $g1 > $target_x - $reach} {
                    set x [expr {$g0 + round(($target_x - $width / 2.0 - $g0) / $site_width) * $site_width}]
                    set x [expr {min(max($x, $g0), $g1 - $width)}]
                    # no gap of one site beside the new cell where a shift closes it
                    if {$x - $g0 == $site_width && $g1 - $x - $width != 0} { incr x -$site_width
                    } elseif {$g1 - $x - $width == $site_width && $x - $g0 != 0} { incr x $site_width }
                    set cost [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
                    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $x $y $index] }
                }
                incr index
            }
        }
        if {$best ne ""} { return [lrange $best 1 end] }
    }
    return ""
}

proc take_place {x y index width} {
    global free
    lassign [lindex $free($y) $index] g0 g1
    set parts {}
    if {$x > $g0} { lappend parts [list $g0 $x] }
    if {$x + $width < $g1} { lappend parts [list [expr {$x + $width}] $g1] }
    set free($y) [lreplace $free($y) $index $index {*}$parts]
}

# scan_en where a group is: the enable net of the nearest scan flop of the design, checked to carry scan_en
# itself (an even number of inverters from the port)
proc enable_polarity {net} {
    global enable_port_net
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $enable_port_net} { return $inverted }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return -1 }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return -1 }
    }
    return -1
}
set design_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    set box [$inst getBBox]
    lappend design_flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $enable]
}
proc enable_near {x y} {
    global design_flops
    set best ""
    foreach flop $design_flops {
        lassign $flop fx fy net
        set gap [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $gap < $best} { set best $gap; set pick $net }
    }
    if {[enable_polarity $pick] != 0} { error "spares: [$pick getName] does not carry scan_en" }
    return $pick
}

# the core reset, which opens the spare gates
# a gate whose enable is tied low has a constant clock in the functional mode, so the scan input after each
# spare flop would be untimed there. Opened by the core reset, the spare flops load their tied-low data while
# the reset is held, and take no edge once it is released. The core reset register's output carries the
# reset itself where its data comes from rst_n through an even number of inverters; otherwise an inverter
# beside the register gives it.
set reset_flop [$block findInst $spare_gate_enable_register]
if {$reset_flop eq "NULL"} { error "spares: no register $spare_gate_enable_register" }
set reset_net [[$reset_flop findITerm QN] getNet]
set reset_port_net [[$block findBTerm rst_n] getNet]
set inverted 0
set net [[$reset_flop findITerm D] getNet]
while {$net ne $reset_port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        error "spares: the data of $spare_gate_enable_register does not come from rst_n through buffers and inverters"
    }
    if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
}
if {$inverted} {
    set reset_inverter [odb::dbInst_create $block [$db findMaster $spare_reset_inverter] spare_reset_inverter]
    $reset_inverter setLocation {*}[$reset_flop getLocation]
    $reset_inverter setPlacementStatus PLACED
    [$reset_inverter findITerm A] connect $reset_net
    set reset_net [odb::dbNet_create $block spare_reset]
    [$reset_inverter findITerm Y] connect $reset_net
}

# one group at a target point: its cells take the nearest free places, widest first, and are wired
set groups {}
proc group_cells {} {
    global spare_logic spare_flops spare_flop_master spare_gate_master spare_tie_low spare_tie_high
    set cells {}
    set count {}
    foreach {kind master pins} $spare_logic {
        lappend cells [list $kind [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}] $master $pins]
        dict incr count $kind
    }
    for {set index 0} {$index < $spare_flops} {incr index} { lappend cells [list sdf $index $spare_flop_master {D 0}] }
    lappend cells [list icg 0 $spare_gate_master {}]
    lappend cells [list tielo 0 $spare_tie_low {}] [list tielo 1 $spare_tie_low {}] [list tielo 2 $spare_tie_low {}] \
        [list tiehi 0 $spare_tie_high {}]
    return $cells
}
proc add_group {target_x target_y origin} {
    global db block groups clock_net row_orient reset_net
    set index [llength $groups]
    set prefix [format "spare_g%02d" $index]
    set cells [group_cells]
    set order [lsort -integer -decreasing -index 1 [lmap cell $cells { list $cell [[$db findMaster [lindex $cell 2]] getWidth] }]]
    set members {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $order {
        lassign $entry cell width
        lassign $cell kind number master pins
        set place [nearest_place $target_x $target_y $width]
        if {$place eq ""} { error "spares: no free row space for $prefix near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] um" }
        lassign $place x y gap
        take_place $x $y $gap $width
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$number"]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set member($kind,$number) $inst
        set sum_x [expr {$sum_x + $x + $width / 2.0}]
        set sum_y [expr {$sum_y + $y + [[$inst getMaster] getHeight] / 2.0}]
        lappend members $inst
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]

    # nets: the logic ties, the register tie (the flops' D), the scan-in tie, the gated clock, and scan_en, the
    # core reset and the clock from the design
    set logic_low [odb::dbNet_create $block "${prefix}_lo_logic"]
    set register_low [odb::dbNet_create $block "${prefix}_lo_reg"]
    set scan_low [odb::dbNet_create $block "${prefix}_lo_si"]
    set high [odb::dbNet_create $block "${prefix}_hi"]
    set gated [odb::dbNet_create $block "${prefix}_gclk"]
    [$member(tielo,0) findITerm L] connect $logic_low
    [$member(tielo,1) findITerm L] connect $register_low
    [$member(tielo,2) findITerm L] connect $scan_low
    [$member(tiehi,0) findITerm H] connect $high
    set enable [enable_near $centre_x $centre_y]
    foreach cell $cells {
        lassign $cell kind number master pins
        set inst $member($kind,$number)
        foreach {pin level} $pins {
            if {$kind in {sdf icg}} {
                [$inst findITerm $pin] connect $register_low
            } else {
                [$inst findITerm $pin] connect [expr {$level ? $high : $logic_low}]
            }
        }
        if {$kind eq "sdf"} {
            [$inst findITerm SI] connect $scan_low
            [$inst findITerm CLK] connect $gated
            [$inst findITerm SE] connect $enable
        }
    }
    [$member(icg,0) findITerm CLK] connect $clock_net
    [$member(icg,0) findITerm SE] connect $enable
    [$member(icg,0) findITerm ENA] connect $reset_net
    [$member(icg,0) findITerm GCLK] connect $gated

    # the later stages give every load of a tie its own tie cell, and size and swap cells on and off paths:
    # the logic spares, the ties that stay and their nets are kept as they are (dont_touch, which the
    # database holds). The flops and the gate are not, since the tree stage wires their clock and scan pins; the
    # scan-in tie is dropped there once the chains take the flops.
    foreach cell $cells {
        lassign $cell kind number
        if {$kind ni {sdf icg} && !($kind eq "tielo" && $number == 2)} { $member($kind,$number) setDoNotTouch 1 }
    }
    foreach net [list $logic_low $register_low $high] { $net setDoNotTouch 1 }
    lappend groups [list $prefix $centre_x $centre_y $origin $target_x $target_y $members]
    return [list $centre_x $centre_y]
}

# the cells whose distance counts: standard cells of the design, without taps, fill and decaps
set counted_x {}
set counted_y {}
set counted_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend counted_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend counted_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend counted_names [$inst getName]
}
set design_cells [llength $counted_names]
set gaps_to_group [lrepeat $design_cells Inf]
proc cover {centre} {
    global counted_x counted_y gaps_to_group
    lassign $centre gx gy
    set gaps_to_group [lmap x $counted_x y $counted_y gap $gaps_to_group { expr {min($gap, hypot($x - $gx, $y - $gy))} }]
}

# the lattice, centred on the core, south-west point first, west to east, row by row
set pitch [um $spare_pitch]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch) + 1}]
set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch) + 1}]
set first_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2.0}]
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $line * $pitch}]
        if {[kept_out $x $y]} { incr skipped; continue }
        cover [add_group $x $y grid]
    }
}
set grid_groups [llength $groups]

# groups where the lattice leaves cells out of reach: at the mean of the uncovered cells within reach of the
# farthest one, kept within 0.8 reach of it; that place itself if the group still misses it
set reach [um $spare_reach]
while {1} {
    set far -1
    set far_gap 0
    set index 0
    foreach gap $gaps_to_group {
        if {$gap > $far_gap} { set far_gap $gap; set far $index }
        incr index
    }
    if {$far_gap <= $reach} break
    set fx [lindex $counted_x $far]
    set fy [lindex $counted_y $far]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach x $counted_x y $counted_y gap $gaps_to_group {
        if {$gap > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set tx [expr {$sum_x / $count}]
    set ty [expr {$sum_y / $count}]
    set length [expr {hypot($tx - $fx, $ty - $fy)}]
    if {$length > 0.8 * $reach} {
        set tx [expr {$fx + ($tx - $fx) * 0.8 * $reach / $length}]
        set ty [expr {$fy + ($ty - $fy) * 0.8 * $reach / $length}]
    }
    set centre [add_group $tx $ty fill]
    if {hypot([lindex $centre 0] - $fx, [lindex $centre 1] - $fy) > $reach} {
        puts [format "spares: %s at %.1f %.1f um misses %s, one more group at it" [lindex $groups end 0] \
            [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [lindex $counted_names $far]]
        cover $centre
        set centre [add_group $fx $fy fill]
    }
    cover $centre
}
set fill_groups [expr {[llength $groups] - $grid_groups}]

# legalisation: the spares stand on free sites, so no cell of the design should move
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    lappend before [list $inst {*}[$inst getLocation]]
}
global_connect
detailed_placement
check_placement -verbose
set moved 0
set most_moved 0
set most_moved_name ""
foreach entry $before {
    lassign $entry inst x y
    lassign [$inst getLocation] nx ny
    set shift [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$shift > 0} { incr moved }
    if {$shift > $most_moved} { set most_moved $shift; set most_moved_name [$inst getName] }
}
puts [format "spares: %d cells of the design moved by detailed placement, at most %.3f um (%s)" $moved \
    [expr {$most_moved / double($dbu)}] [expr {$most_moved_name eq "" ? "none" : $most_moved_name}]]
if {$most_moved > [um $spare_max_move]} { error "spares: a cell of the design moved more than $spare_max_move um" }

# coverage on the legal places: each group's centre again, each cell's nearest group
set spare_cells 0
set function_cells 0
set group_spread 0.0
set centres {}
foreach group $groups {
    set members [lindex $group 6]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr spare_cells
        if {![string match TIE* [[$inst getMaster] getName]]} { incr function_cells }
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    foreach inst $members {
        set box [$inst getBBox]
        set group_spread [expr {max($group_spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy))}]
    }
    lappend centres [list $cx $cy]
    puts [format "spares: %s %-4s centre %.3f %.3f um, point %.3f %.3f um" [lindex $group 0] [lindex $group 3] \
        [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {[lindex $group 4] / $dbu}] [expr {[lindex $group 5] / $dbu}]]
}
set gaps_to_group [lrepeat $design_cells Inf]
foreach centre $centres { cover $centre }
set worst 0
set worst_index 0
set index 0
foreach gap $gaps_to_group {
    if {$gap > $worst} { set worst $gap; set worst_index $index }
    incr index
}
set worst_um [expr {$worst / $dbu}]
puts [format "spares: %d groups (%d on the %.1f um grid, %d grid points skipped on memories, halos and the notch, %d added for reach)" \
    [llength $groups] $grid_groups $spare_pitch $skipped $fill_groups]
puts [format "spares: %d spare cells (%d without the tie cells), %.2f%% (%.2f%%) of the design's %d standard cells" \
    $spare_cells $function_cells [expr {100.0 * $spare_cells / $design_cells}] [expr {100.0 * $function_cells / $design_cells}] $design_cells]
puts [format "spares: largest distance from a standard cell's centre to its nearest group's centre %.2f um (%s), at most %.1f; a group's cells lie within %.2f um of its centre" \
    $worst_um [lindex $counted_names $worst_index] $spare_limit [expr {$group_spread / $dbu}]]
if {$worst_um > $spare_limit} { error [format "spares: a standard cell is %.2f um from the nearest group, more than %.1f" $worst_um $spare_limit] }

save_stage 4_spares
puts [format "spares: stage took %.1f s after loading" [expr {([clock milliseconds] - $started) / 1000.0}]]
