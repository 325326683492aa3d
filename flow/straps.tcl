source flow/settings.tcl
source flow/straps_procs.tcl
set_thread_count $threads
read_one_corner_libs TT
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# power of the placed cells at the virus load, estimated
# clock nets toggle as the tree drives them and every other net at hotspot_activity. On the second
# pass's layout the tile powers so estimated followed those of the sign-off's virus run with a
# correlation of 0.77, where inputs toggling at 0.5 and propagated gave 0.55.
set_power_activity -global -activity $hotspot_activity -duty 0.5
set scene [sta::cmd_scene]

# tiles one M5 pitch square, aligned to the core grid's VDD straps
lassign $m5_strap m5_width m5_pitch
set core [$block getCoreArea]
set tile [um $m5_pitch]
set origin_x [expr {[$core xMin] + [um 0.3]}]
set origin_y [$core yMin]
set macros {}
set macro_power {}
array set tile_power {}
set cell_power 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros $box
        lappend macro_power $box [expr {[dict get $memory_power_mw [[$inst getMaster] getName]] / 1000.0}]
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} { error "straps: [$inst getName] matches [llength $cell] instances in the timing graph" }
    set power [lindex [sta::instance_power $cell $scene] 3]
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $tile}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $tile}]
    if {![info exists tile_power($column,$row)]} { set tile_power($column,$row) 0.0 }
    set tile_power($column,$row) [expr {$tile_power($column,$row) + $power}]
    set cell_power [expr {$cell_power + $power}]
}

# memories at their specified power, spread evenly over their footprint
foreach {box power} $macro_power {
    set area [expr {[$box dx] * double([$box dy])}]
    for {set column [expr {([$box xMin] - $origin_x) / $tile}]} {$column <= ([$box xMax] - $origin_x) / $tile} {incr column} {
        for {set row [expr {([$box yMin] - $origin_y) / $tile}]} {$row <= ([$box yMax] - $origin_y) / $tile} {incr row} {
            set width [expr {min([$box xMax], $origin_x + ($column + 1) * $tile) - max([$box xMin], $origin_x + $column * $tile)}]
            set height [expr {min([$box yMax], $origin_y + ($row + 1) * $tile) - max([$box yMin], $origin_y + $row * $tile)}]
            if {$width <= 0 || $height <= 0} continue
            if {![info exists tile_power($column,$row)]} { set tile_power($column,$row) 0.0 }
            set tile_power($column,$row) [expr {$tile_power($column,$row) + $power * $width * $height / $area}]
        }
    }
}

# limit from the cells' mean density
set free_area [free_area]
set mean_density [expr {$cell_power / $free_area}]
set limit [expr {$hotspot_density_ratio * $mean_density * $tile * $tile}]
puts [format "straps: cells draw %.1f mW, %.2f W/mm2 on average" [expr {$cell_power * 1000}] [expr {$mean_density * $dbu * $dbu * 1e6}]]

lassign [hot_spans $limit [expr {$mean_density * $tile * $tile}]] hot spans
lassign [draw_straps $spans] columns shapes
puts "straps: [dict size $hot] tile columns, [llength $spans] spans, $columns strap pieces copied, $shapes shapes added"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_straps
