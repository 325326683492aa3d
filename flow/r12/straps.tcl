source flow/settings.tcl
source flow/straps_procs.tcl
set_thread_count $threads
read_db $build_dir/5_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tile grid and memories, as in flow/straps.tcl
lassign $m5_strap m5_width m5_pitch
set core [$block getCoreArea]
set tile [um $m5_pitch]
set origin_x [expr {[$core xMin] + [um 0.3]}]
set origin_y [$core yMin]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# tile power table
# the table comes from the sign-off's power run on this placement without local straps. It is used
# only where it names this placement, because on any other it puts the straps in the wrong places.
set table_path flow/r12/strap_tiles.tsv
if {[info exists ::env(STRAP_TILES)]} { set table_path $::env(STRAP_TILES) }
if {![file exists $table_path]} { error "straps: no tile table $table_path (make r12-strap-tiles writes it)" }
set stream [open $table_path]
set text [read $stream]
close $stream
if {[string index $text end] ne "\n"} { error "straps: $table_path ends inside a line, truncated" }
set header {}
set in_tiles 0
array set tile_power {}
foreach line [split [string trimright $text \n] \n] {
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {$in_tiles} {
        lassign $fields column row power
        if {[llength $fields] != 3 || ![string is integer -strict $column] || ![string is integer -strict $row] || ![string is double -strict $power]} {
            error "straps: $table_path: unreadable tile line: $line"
        }
        set tile_power($column,$row) [expr {$power * 1e-6}]
    } elseif {[lindex $fields 0] eq "column"} {
        set in_tiles 1
    } else {
        dict set header [lindex $fields 0] [lrange $fields 1 end]
    }
}
foreach key {placement cells charged_at_mean origin tile cells_uw tiles} {
    if {![dict exists $header $key]} { error "straps: $table_path has no $key line" }
}
if {[array size tile_power] != [dict get $header tiles]} {
    error "straps: $table_path holds [array size tile_power] tiles where its header gives [dict get $header tiles], truncated"
}
if {[dict get $header origin] ne [list $origin_x $origin_y] || [dict get $header tile] != $tile} {
    error "straps: $table_path has tiles of [dict get $header tile] from ([dict get $header origin]), this stage $tile from ($origin_x $origin_y)"
}

# placement the table was made from
# the digest takes every cell but the memories, by name, master and placed corner, in the text that
# scripts/strap_tiles.py hashes from the DEF.
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend placed "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $x $y\n"
}
set digest [lindex [exec sha256sum << [join [lsort $placed] {}]] 0]
if {$digest ne [dict get $header placement]} {
    error "straps: $table_path was made from another placement ([dict get $header cells] cells, sha256 [dict get $header placement]) than $build_dir/5_cts.odb ([llength $placed] cells, sha256 $digest), make r12-bare-drop and r12-strap-tiles write it anew"
}
puts "straps: $table_path matches the placement, [llength $placed] cells, [dict get $header charged_at_mean] charged at their master's mean power"

# limit from the cells' mean density
# the memories' share in the table is their specified power, as in flow/straps.tcl, and stays out of
# the mean.
set cell_power [expr {[dict get $header cells_uw] * 1e-6}]
set free_area [free_area]
set mean_density [expr {$cell_power / $free_area}]
set limit [expr {$hotspot_density_ratio * $mean_density * $tile * $tile}]
puts [format "straps: cells draw %.1f mW, %.2f W/mm2 on average (sign-off power run)" [expr {$cell_power * 1000}] [expr {$mean_density * $dbu * $dbu * 1e6}]]

lassign [hot_spans $limit [expr {$mean_density * $tile * $tile}]] hot spans
lassign [draw_straps $spans] columns shapes
puts "straps: [array size tile_power] tiles, [llength [join [dict values $hot]]] hot in [dict size $hot] tile columns, [llength $spans] spans, $columns strap pieces copied, $shapes shapes added"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_straps
