source flow/settings.tcl
load_stage 1_floorplan
run_hook pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M9 straps come in VDD and VSS pairs whose centres lie 4 um either side of a bump column
# (x = 25 + 50 i from the die origin), so each 16 um pad lands on a strap of its own net.
# every second pair falls between bump columns and only spreads the current.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset 0.3
lassign $m6_strap width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset 0.513
lassign $m7_strap width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset 1.0
lassign $m8_strap width pitch
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset 2.0
lassign $m9_strap width pitch
set first_vdd [expr {$bump_pitch / 2 - $bump_pad / 4}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$bump_pad / 2 - $width}] -pitch $pitch \
    -offset [expr {$first_vdd - $core_x}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# memory grids
# each macro gets its own M5 straps across its M4 supply stripes, joined to the core M6.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# bumps
# bumps at (25 + 50 i, 25 + 50 j) um alternate VDD and VSS; those over the notch belong to the
# precoder. Each bump feeds its net's M9 strap at up to three points under its pad, written out
# for the static drop analysis.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set wall_x [expr {$x / double($dbu)}]
        set floor_y [expr {$y / double($dbu)}]
    }
}
set sources [open $build_dir/bumps.toml w]
set points {VDD {} VSS {}}
set half [expr {$bump_pitch / 2}]
for {set i 0} {$half + $bump_pitch * $i < $die_width} {incr i} {
    for {set j 0} {$half + $bump_pitch * $j < $die_height} {incr j} {
        set x [expr {$half + $bump_pitch * $i}]
        set y [expr {$half + $bump_pitch * $j}]
        if {$x > $wall_x && $y > $floor_y} continue
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set strap_x [expr {$net eq "VDD" ? $x - $bump_pad / 4 : $x + $bump_pad / 4}]
        foreach offset {-6.0 0.0 6.0} {
            set point_y [expr {$y + $offset}]
            if {$point_y < $core_bottom || $point_y > $core_top} continue
            dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
    }
}
dict for {net list} $points {
    puts $sources "sources.$net = \[[join $list {, }]\]"
    puts "bumps: [llength $list] points on $net"
}
close $sources

save_stage 2_pdn
