source flow/settings.tcl
load_stage 2_pdn
run_hook scan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# the plain flop and its scan twin differ in pin count, so each flop is rebuilt under its own
# name and place and wired again.
set flops {}
foreach inst [$block getInsts] {
    if {![string match DFFHQNx1_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops swapped for $scan_flop"

# clock gates open in shift
# synthesis ties the test enable of the clock gates it infers low, and a gate shut in shift stops
# every flop behind it, so where gate_test_enable is set each gate's SE moves to scan_en.
if {[info exists gate_test_enable] && $gate_test_enable} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] eq $scan_enable} continue
        $pin disconnect
        $pin connect $scan_enable
        incr moved
    }
    puts "scan: $moved clock gates' test enables moved to scan_en"
}

# first placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

# clock domain of each flop
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            return [clock_port [[$driver findITerm $input] getNet]]
        }
    }
    return ""
}

# a synchronizer's stages stay together in one chain, first stage first, so that no stage
# but the last feeds anything beyond the next stage.
set units {}
set syncs {}
foreach flop $flops {
    set name [$flop getName]
    set root [clock_port [[$flop findITerm CLK] getNet]]
    if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} $name -> sync stage]} {
        dict lappend syncs [list $root $sync] [list $stage $flop]
        continue
    }
    lassign [$flop getLocation] x y
    dict lappend units $root [list $x $y $flop]
}
dict for {key stages} $syncs {
    lassign $key root sync
    set ordered [lmap pair [lsort -integer -index 0 $stages] { lindex $pair 1 }]
    lassign [[lindex $ordered 0] getLocation] x y
    dict lappend units $root [list $x $y {*}$ordered]
}
if {[lsort [dict keys $units]] ne {clk hclk}} {
    error "scan: flops on clocks [dict keys $units], clk and hclk expected"
}

# chains by location
# the core flops are cut into 15 stripes of equal count from west to east. Each chain
# runs north through the west half of its stripe and back south through the east half, so it
# starts and ends near the south edge where its ports are.
proc serpentine {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set north [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $north $south] {
        lappend order {*}[lrange $unit 2 end]
    }
    return $order
}

set core_units [lsort -integer -index 0 [dict get $units clk]]
set core_chains [expr {$chains - 1}]
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_units] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
    dict set chain_order $chain [serpentine [lrange $core_units $first $last]]
}
dict set chain_order $fabric_chain [serpentine [dict get $units hclk]]

# stitching
# each scan output loses its tie cell and is driven by the last flop of its chain.
proc drop_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { drop_dead_driver $input }
    }
    odb::dbNet_destroy $net
}

set record [open $build_dir/scan_chains.txt w]
dict for {chain order} $chain_order {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} { drop_dead_driver $tied }
    $scan_out connect $previous
    puts $record "chain $chain [clock_port [[[lindex $order 0] findITerm CLK] getNet]] [llength $order] [lmap flop $order { $flop getName }]"
    puts "scan: chain $chain, [llength $order] flops"
}
close $record

save_stage 3_scan
