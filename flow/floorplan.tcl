source flow/settings.tcl
set_thread_count $threads
read_kit
read_verilog $netlist
link_design chp
read_sdc $func_sdc
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to be placed
# every flop is counted as its scan twin, which replaces it in the next stage.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# the core is the die less core_margin on every edge, notch walls included. Heights step by
# 2.16 um, a whole number of rows and of M4 tracks, so that the memory pins land on tracks.
set margin $core_margin
if {$die_height eq ""} {
    set need [expr {($macro_area + $cell_area) / $start_utilization}]
    set a [expr {$aspect - $aspect * $notch_width_share * $notch_height_share}]
    set b [expr {-2 * $margin * ($aspect + 1)}]
    set c [expr {4 * $margin * $margin - $need}]
    set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set die_height [expr {ceil($die_height / 2.16) * 2.16}]
}
set die_width [expr {round($aspect * $die_height / 0.432) * 0.432}]
set notch_width [expr {round($notch_width_share * $die_width / 0.432) * 0.432}]
set notch_height [expr {round($notch_height_share * $die_height / 2.16) * 2.16}]
set wall_x [expr {$die_width - $notch_width}]
set floor_y [expr {$die_height - $notch_height}]
set die_outline [list 0 0 $die_width 0 $die_width $floor_y $wall_x $floor_y $wall_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_wall [expr {$wall_x - $margin}]
set core_floor [expr {$floor_y - $margin}]
set core_outline [list $margin $margin $core_right $margin $core_right $core_floor \
    $core_wall $core_floor $core_wall $core_top $margin $core_top]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height $notch_width $notch_height]

# macros by query
proc macros_of {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count macros expected for $pattern, [llength $found] found"
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# macro x positions step by 0.432 um, a whole number of sites and of M5 tracks
proc snap_up {x} { expr {ceil($x / 0.432 - 1e-6) * 0.432} }
proc snap_down {x} { expr {floor($x / 0.432 + 1e-6) * 0.432} }

# history store
# nine slots a band, the even words on the south edge and the odd ones on the north edge.
# neighbouring slots pair up back to back with their pin edges facing a shared channel,
# and the ninth slot faces east into the predictor strip.
set history_width 16.72
set history_height 84.0
foreach band {even odd} y [list $margin [expr {$core_top - $history_height}]] {
    set x $margin
    set position 0
    foreach inst [macros_of [format {^u_history\.g_slot\\?\[(\d+)\\?\]\.u_%s\.} $band] 9] {
        set x [snap_up $x]
        if {$position % 2 == 0} {
            put_macro $inst $x $y MY
            set x [expr {$x + $history_width + $history_channel}]
        } else {
            put_macro $inst $x $y R0
            set x [expr {$x + $history_width}]
        }
        incr position
    }
}
set band_east $x

# correlation store
# two pairs stacked in the south-east corner, pin edges facing one channel that opens north
# towards the solver. The rows stand corr_row_gap apart, so that pins at their meeting edges
# keep clear of the other macro.
set corr_width 33.25
set corr_height 46.8
set east_x [snap_down [expr {$core_right - $corr_width}]]
set west_x [snap_down [expr {$east_x - $corr_channel - $corr_width}]]
foreach inst [macros_of {^u_corr_store\.g_macro\\?\[(\d+)\\?\]\.} 4] row {0 0 1 1} side {west east west east} {
    set y [expr {$margin + $row * ($corr_height + $corr_row_gap)}]
    if {$side eq "west"} {
        put_macro $inst $west_x $y MY
    } else {
        put_macro $inst $east_x $y R0
    }
}

# tap store
# one row under the floor of the notch, placed from the east. The west macro faces the
# predictor strip and the other four pair up on two channels.
set tap_width 16.72
set tap_height 21.6
set tap_y [expr {$core_floor - $tap_height}]
set x $core_right
foreach inst [lreverse [macros_of {^u_tap_store\.g_macro\\?\[(\d+)\\?\]\.} 5]] orient {R0 MY R0 MY R0} gap [list $tap_channel 0 $tap_channel 0 0] {
    set x [snap_down [expr {$x - $tap_width}]]
    put_macro $inst $x $tap_y $orient
    set x [expr {$x - $gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: no place for macro [$inst getName]"
    }
}

# pins by interface
proc place_edge_pins {ports edge along pitch} {
    global vertical_edge_layer horizontal_edge_layer pin_length wall_pin_gap wall_x
    set count [llength $ports]
    set start [expr {$along - ($count - 1) * $pitch / 2.0}]
    foreach port $ports {
        set track [expr {round(($start - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west {
                place_pin -pin_name $port -layer $vertical_edge_layer -location [list [expr {$pin_length / 2}] $track] \
                    -pin_size [list $pin_length 0.024]
            }
            wall {
                place_pin -pin_name $port -layer $vertical_edge_layer -location [list [expr {$wall_x - $wall_pin_gap - $pin_length / 2}] $track] \
                    -pin_size [list $pin_length 0.024]
            }
            south {
                place_pin -pin_name $port -layer $horizontal_edge_layer -location [list $track [expr {$pin_length / 2}]] \
                    -pin_size [list 0.024 $pin_length]
            }
        }
        set start [expr {$start + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ingress on the west edge at the height of the middle band
set ingress [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tready]
place_edge_pins $ingress west [expr {$die_height / 2}] $stream_pin_pitch

# egress on the west wall of the notch, at the top of the predictor strip
# the router takes the notch for an obstruction, so these pins stop wall_pin_gap short of the wall
# to keep their end-of-line spacing.
set egress [concat [bus m_axis_tdata 128] m_axis_tvalid m_axis_tlast m_axis_tready]
place_edge_pins $egress wall [expr {($floor_y + $die_height) / 2}] $stream_pin_pitch

# register port, clocks, resets and scan on the south edge below the predictor strip
set south [concat rst_n [bus scan_in 16] scan_en [bus scan_out 16] clk hclk hresetn hsel [bus haddr 12] \
    [bus htrans 2] hwrite [bus hsize 3] hready [bus hwdata 32] hreadyout hresp [bus hrdata 32]]
place_edge_pins $south south [expr {($band_east + $wall_x) / 2}] $south_pin_pitch

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_area [expr {($core_right - $margin) * ($core_top - $margin) - $notch_width * $notch_height}]
puts [format "floorplan: macros %.0f um2, cells as scanned %.0f um2, taps %.0f um2, core %.0f um2, utilization %.3f" \
    $macro_area $cell_area $tap_area $core_area [expr {($macro_area + $cell_area + $tap_area) / $core_area}]]

save_stage 1_floorplan
