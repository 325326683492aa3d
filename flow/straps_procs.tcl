# cell area of the core, macros left out
proc free_area {} {
    global block core macros wall_x floor_y
    set area [expr {[$core dx] * double([$core dy])}]
    foreach box $macros { set area [expr {$area - [$box dx] * double([$box dy])}] }
    lassign [notch_corner $block] wall_x floor_y
    return [expr {$area - ([$core xMax] - $wall_x) * double([$core yMax] - $floor_y)}]
}

# hot tiles, joined up each column
proc hot_spans {limit mean_tile} {
    global tile_power origin_x origin_y tile dbu
    set hot {}
    foreach key [lsort -dictionary [array names tile_power]] {
        if {$tile_power($key) > $limit} {
            lassign [split $key ,] column row
            dict lappend hot $column $row
            puts [format "straps: tile at (%.1f, %.1f) um draws %.1f uW, %.1f times the mean" \
                [expr {($origin_x + $column * $tile) / double($dbu)}] [expr {($origin_y + $row * $tile) / double($dbu)}] \
                [expr {$tile_power($key) * 1e6}] [expr {$tile_power($key) / $mean_tile}]]
        }
    }
    set spans {}
    dict for {column rows} $hot {
        set rows [lsort -integer $rows]
        set first [lindex $rows 0]
        set last $first
        foreach row [lrange $rows 1 end] {
            if {$row > $last + 1} {
                lappend spans [list $column $first $last]
                set first $row
            }
            set last $row
        }
        lappend spans [list $column $first $last]
    }
    return [list $hot $spans]
}

# a strap column copied sideways
# the new strap takes the shapes of an existing one of its net beside it, vias and via landings
# included, so that it joins the same rails and straps above and below. Below M6 it is cut around
# the memories, whose own grids lie there, and on every layer at the notch.
proc blocked_spans {x_low x_high avoid_macros} {
    global macros wall_x floor_y core
    set spans {}
    if {$x_low < [$core xMin] || $x_high > [$core xMax]} { return [list [list [$core yMin] [$core yMax]]] }
    set macros_here [expr {$avoid_macros ? $macros : {}}]
    foreach box $macros_here {
        if {$x_high > [$box xMin] - [um 1] && $x_low < [$box xMax] + [um 1]} {
            lappend spans [list [expr {[$box yMin] - [um 1]}] [expr {[$box yMax] + [um 1]}]]
        }
    }
    if {$x_high > $wall_x - [um 1]} { lappend spans [list [expr {$floor_y - [um 1]}] [$core yMax]] }
    return $spans
}

proc free_at {y_low y_high blocked} {
    foreach span $blocked {
        if {$y_high > [lindex $span 0] && $y_low < [lindex $span 1]} { return 0 }
    }
    return 1
}

# horizontal shapes of a net by layer and centre line, for the vias' landings
proc index_lines {net} {
    global lines
    foreach box [[lindex [$net getSWires] 0] getWires] {
        if {[$box isVia] || [$box dx] <= [$box dy]} continue
        set key [$net getName],[[$box getTechLayer] getName],[expr {([$box yMin] + [$box yMax]) / 2}]
        lappend lines($key) [list [$box xMin] [$box xMax]]
    }
}

proc lands {net layer x y half} {
    global lines
    if {$layer ni {M2 M6 M8}} { return 1 }
    if {![info exists lines([$net getName],$layer,$y)]} { return 0 }
    foreach range $lines([$net getName],$layer,$y) {
        if {$x - $half >= [lindex $range 0] && $x + $half <= [lindex $range 1]} { return 1 }
    }
    return 0
}

proc copy_column {net layer x_old shift y_low y_high shortest} {
    set swire [lindex [$net getSWires] 0]
    set added 0
    set shapes {}
    foreach box [$swire getWires] {
        if {([$box xMin] + [$box xMax]) / 2 != $x_old} continue
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        lappend shapes $box
    }
    set strap_pieces {}
    set via_rows {}
    foreach box $shapes {
        # the memories' own M5 grids lie over them, so only M6 and above may cross a memory
        set lowest [expr {[$box isVia] ? [[[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getBottomLayer] getRoutingLevel] : [[$box getTechLayer] getRoutingLevel]}]
        set blocked [blocked_spans [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}] [expr {$lowest <= 5}]]
        if {[$box isVia]} {
            if {![free_at [$box yMin] [$box yMax] $blocked]} continue
            lassign [$box getViaXY] x y
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set half [expr {[$box dx] / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2 + $shift}]
            if {![lands $net [[$via getBottomLayer] getName] $centre_x $centre_y $half]} continue
            if {![lands $net [[$via getTopLayer] getName] $centre_x $centre_y $half]} continue
            odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
            lappend via_rows $centre_y
            incr added
            continue
        }
        set name [[$box getTechLayer] getName]
        if {$name eq $layer} {
            # pieces shorter than the pitch of the straps that cross them may cross none of their net
            set bottom [expr {max([$box yMin], $y_low)}]
            set top [expr {min([$box yMax], $y_high)}]
            set pieces {}
            foreach span [lsort -integer -index 0 $blocked] {
                if {[lindex $span 1] <= $bottom || [lindex $span 0] >= $top} continue
                if {[lindex $span 0] > $bottom} { lappend pieces [list $bottom [lindex $span 0]] }
                set bottom [expr {max($bottom, [lindex $span 1])}]
            }
            if {$bottom < $top} { lappend pieces [list $bottom $top] }
            foreach piece $pieces {
                lassign $piece bottom top
                if {$top - $bottom < $shortest} continue
                lappend strap_pieces [list [odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] $bottom [expr {[$box xMax] + $shift}] $top [$box getWireShapeType]] $bottom $top]
                incr added
            }
        } elseif {[$box dx] < [um 1] && [$box dy] < [um 1]} {
            if {![free_at [$box yMin] [$box yMax] $blocked]} continue
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
            incr added
        }
    }

    # a piece that no copied via reaches would float
    foreach piece $strap_pieces {
        lassign $piece sbox bottom top
        set reached 0
        foreach row $via_rows {
            if {$row >= $bottom && $row <= $top} { set reached 1; break }
        }
        if {!$reached} {
            odb::dbSBox_destroy $sbox
            incr added -1
        }
    }
    return $added
}

# the grid's own vertical straps, before any is added
proc index_straps {net layer} {
    global straps
    foreach box [[lindex [$net getSWires] 0] getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box dy] < [$box dx]} continue
        lappend straps([$net getName],$layer) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}

proc strap_near {net layer x y_low y_high} {
    global straps
    set best ""
    foreach strap $straps([$net getName],$layer) {
        lassign $strap centre bottom top
        if {$top <= $y_low || $bottom >= $y_high} continue
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    return $best
}

# local straps over each hot span
# M5 straps a quarter pitch beside the core grid's give every rail under the span a via stack
# twice as often. M7 straps a quarter pitch beside the core grid's join the M6 straps under the
# span to the M8 straps on their own path. The M7 span reaches one M8 pitch beyond the tiles, so
# that it crosses M8 straps of both nets. Spans that meet on one strap are copied once.
proc draw_straps {spans} {
    global block origin_x origin_y tile m5_pitch m6_strap m7_strap m8_strap
    lassign $m7_strap m7_width m7_pitch
    lassign $m8_strap m8_width m8_pitch
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        index_lines $net
        index_straps $net M5
        index_straps $net M7
    }
    set requests {}
    foreach span $spans {
        lassign $span column first last
        set x_middle [expr {$origin_x + $column * $tile + $tile / 2}]
        set y_low [expr {$origin_y + $first * $tile}]
        set y_high [expr {$origin_y + ($last + 1) * $tile}]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            foreach {layer reach} [list M5 $tile M7 [um $m8_pitch]] {
                set x_old [strap_near $net $layer $x_middle [expr {$y_low - $reach}] [expr {$y_high + $reach}]]
                if {$x_old ne ""} { dict lappend requests [list $net_name $layer $x_old] [list [expr {$y_low - $reach}] [expr {$y_high + $reach}]] }
            }
        }
    }
    set shapes 0
    set columns 0
    dict for {key ranges} $requests {
        lassign $key net_name layer x_old
        set net [$block findNet $net_name]
        set shift [um [expr {$layer eq "M5" ? $m5_pitch / 4 : $m7_pitch / 4}]]
        set shortest [um [expr {$layer eq "M5" ? [lindex $m6_strap 1] : $m8_pitch}]]
        set merged {}
        foreach range [lsort -integer -index 0 $ranges] {
            if {[llength $merged] && [lindex $range 0] <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $range 1])}]
            } else {
                lappend merged $range
            }
        }
        foreach range $merged {
            incr shapes [copy_column $net $layer $x_old $shift {*}$range $shortest]
            incr columns
        }
    }
    return [list $columns $shapes]
}
