source flow/settings.tcl
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set start_chains $::env(ECO_CHAINS)

set_thread_count $threads
read_corner_libs
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]
run_hook eco_predictions

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]

# each new register takes a clock leaf of its own clock that also clocks registers of its function (the plan, Release
# 1.1.1), the nearest to the release registers it joins: the counter and the handover the leaves of the egress
# output registers, the clk copy of the status word a leaf of the control unit near the release word, the hclk copy
# and the select a leaf of the control unit's hclk registers, near the release copy and near hrdata. None
# takes a leaf behind a clock gate, which stops while a last beat waits, or a memory's clock, which leads.
# new registers, registers whose leaves they may take, their clock, registers they stand near, and the new bus whose
# bit of the same index they stand beside (the hclk copy of the status word beside its clk copy, so that the
# crossing between them stays as short as the release bits')
set clock_sources {
    {u_egress.predictions*} {u_egress.out_*} clk {u_egress.out_*} {}
    {u_egress.last_taken*} {u_egress.out_*} clk {u_egress.out_*} {}
    {u_control.u_status_xfer.word*} {u_control.*} clk {u_control.u_status_xfer.word*} {}
    {u_control.u_status_xfer.status_ahb*} {u_control.*} hclk {u_control.u_status_xfer.status_ahb*} {u_control.u_status_xfer.word}
    {u_control.u_ahb_regs.data_predictions*} {u_control.*} hclk {u_control.u_ahb_regs.hrdata*} {}
}

# names in the database escape the brackets of the netlist's escaped names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
    return $inst
}

# the start, to show that nothing in it moves
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
puts "eco: [dict size $start_places] cells in the release database"

remove_fillers
global_route -start_incremental

# the patch
set patch [open $patch_file]
set records [lmap line [split [string trim [read $patch]] \n] { split $line \t }]
close $patch

set new_insts {}
set new_flops {}
foreach record $records {
    lassign $record kind name master
    switch $kind {
        flop {
            set inst [odb::dbInst_create $block $scan_master [db_name $name]]
            lappend new_flops $inst
        }
        gate {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} { error "eco: no cell $master" }
            set inst [odb::dbInst_create $block $cell $name]
        }
        default continue
    }
    if {$inst eq "NULL"} { error "eco: $name could not be made" }
    lappend new_insts $inst
}

# nets by reference
# the D nets of changed registers are read before any register is rewired
set changed_nets {}
proc net_of {reference} {
    global block changed_nets
    set value [string range $reference [expr {[string first : $reference] + 1}] end]
    switch -glob $reference {
        new:* {
            set net [$block findNet $value]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
        }
        q:* {
            set iterm [[find_register $value] findITerm QN]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {[ _ ] _ $ _} $value]_q"]
                $iterm connect $net
            }
        }
        d:* {
            set net [[[find_register $value] findITerm D] getNet]
        }
        port:* {
            # a port meets only its own buffer, so new loads go behind it: on the buffer's output for an
            # input, and on the net that feeds the buffer for an output
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} { error "eco: no port $value" }
            set net ""
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { set net [[$inst findITerm Y] getNet] }
                if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { set net [[$inst findITerm A] getNet] }
            }
            if {$net eq ""} { error "eco: port $value has no buffer of its own" }
        }
        default { error "eco: unknown net reference $reference" }
    }
    if {$net eq "NULL"} { error "eco: $reference has no net" }
    dict set changed_nets [$net getName] $net
    return $net
}

set rewires {}
foreach record $records {
    lassign $record kind name pin reference
    switch $kind {
        pin {
            set inst [$block findInst [db_name $name]]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            $iterm connect [net_of $reference]
        }
        rewire {
            lappend rewires [list $name $pin [net_of $reference]]
        }
    }
}
foreach rewire $rewires {
    lassign $rewire name pin net
    set iterm [[find_register $name] findITerm $pin]
    set old [$iterm getNet]
    dict set changed_nets [$old getName] $old
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them registers, [llength $rewires] registers rewired"

# nothing of the release moves
proc moved_release_cells {} {
    global block start_places
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} { lappend moved $name }
    }
    return $moved
}
set held {}
proc legalize {} {
    global block start_status start_places held
    # the repair may shift a release cell to seat a buffer: the cell goes back, and the buffer is seated elsewhere
    foreach name [moved_release_cells] {
        set inst [$block findInst $name]
        lassign [dict get $start_places $name] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        puts "eco: $name put back where it stood"
    }
    foreach inst [$block getInsts] {
        if {([dict exists $start_status [$inst getName]] || [dict exists $held [$inst getName]]) && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
        if {[dict exists $held $name]} { $inst setPlacementStatus PLACED }
    }
    set moved [moved_release_cells]
    if {[llength $moved] > 0} { error "eco: [llength $moved] release cells moved: [lrange $moved 0 9]" }
}

# places
# a new register stands beside the sinks of the clock leaf that it joins, its fan-in gates between it and their
# inputs, and a release net that feeds new cells does so through a buffer beside its own nearest pin, so that
# long wires fall on new nets. Places are kept as centres until legalization.
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
proc is_new {inst} {
    global new_names
    return [dict exists $new_names [$inst getName]]
}

# where an instance stands: its centre if it is a release cell, its place so far if it is new
set place {}
proc where {inst} {
    global place
    if {[is_new $inst]} {
        if {[dict exists $place [$inst getName]]} { return [dict get $place [$inst getName]] }
        return ""
    }
    if {![$inst isPlaced]} { return "" }
    return [centre $inst]
}

# the mean place of what an instance meets on its signal nets; a wide net counts its driver alone
proc pull {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > 40} { set others [lmap other $others { if {[$other isOutputSignal]} { set other } else continue }] }
        foreach other $others {
            if {[$other getInst] eq $inst} continue
            set at [where [$other getInst]]
            if {$at eq ""} continue
            lappend xs [lindex $at 0]
            lappend ys [lindex $at 1]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# first guesses, spreading out from the release cells, from which the gates settle later
for {set round 0} {$round < 8} {incr round} {
    set found {}
    foreach inst $new_insts {
        if {[dict exists $place [$inst getName]]} continue
        set at [pull $inst]
        if {$at ne ""} { lappend found [$inst getName] $at }
    }
    set place [dict merge $place $found]
}
foreach inst $new_insts {
    if {![dict exists $place [$inst getName]]} { error "eco: no place found for [$inst getName]" }
}

# clock leaves
# a leaf of a register of the same function, never a clock-gate output or a memory clock, with two new sinks at
# most and an estimated gain within budget fF: 0.48 fF for each new clock pin and about 0.1 fF for each um from
# the leaf's nearest release register, since a release net may gain 2 fF
set leaf_new_sinks 2
set leaf_budget 1.6

# the clock port at the root of a leaf, or nothing where a clock gate or a memory lies on the way
proc leaf_root {net} {
    for {set level 0} {$level < 40} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} { return "" }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1} { return [[lindex $bterms 0] getName] }
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
set leaf_clock {}
foreach inst [$block getInsts] {
    if {[is_new $inst] || [$inst findITerm CLK] eq "NULL"} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    if {![dict exists $leaf_clock [$leaf getName]]} { dict set leaf_clock [$leaf getName] [leaf_root $leaf] }
    if {[dict get $leaf_clock [$leaf getName]] eq ""} continue
    dict lappend leaves [$leaf getName] $inst
}

set release_registers [concat {*}[dict values $leaves]]
set homes {}
# free sites: the cells of each row, sorted, from which a register finds the nearest gap that fits it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend row_cells $y [list [$box xMin] [$box xMax]] }
}
dict for {y cells} $row_cells { dict set row_cells $y [lsort -integer -index 0 $cells] }

# the free place for a cell of this width nearest a point, within reach um; returns x, y and orientation
proc free_site {at width reach} {
    global row_spans row_cells row_height site_width dbu
    lassign $at ax ay
    set best ""
    set range [expr {$reach * $dbu}]
    dict for {y spans} $row_spans {
        set dy [expr {abs($y + $row_height / 2 - $ay)}]
        if {$dy > $range} continue
        set cells [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
        foreach span $spans {
            lassign $span x0 x1 orient
            if {$x1 < $ax - $range || $x0 > $ax + $range} continue
            # gaps between the cells of this span
            set edge $x0
            set gaps {}
            foreach cell $cells {
                lassign $cell c0 c1
                if {$c1 <= $x0 || $c0 >= $x1} continue
                if {$c0 > $edge} { lappend gaps [list $edge $c0] }
                set edge [expr {max($edge, $c1)}]
            }
            if {$x1 > $edge} { lappend gaps [list $edge $x1] }
            foreach gap $gaps {
                lassign $gap g0 g1
                set g0 [expr {$x0 + (($g0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$g1 - $g0 < $width} continue
                set x [expr {$x0 + (($ax - $width / 2 - $x0) / $site_width) * $site_width}]
                set x [expr {min(max($x, $g0), $g1 - $width)}]
                set d [expr {abs($x + $width / 2 - $ax) + $dy}]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $x $y $orient] }
            }
        }
    }
    return [lrange $best 1 end]
}
proc take_site {x y width} {
    global row_cells
    set cells [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
    dict set row_cells $y [lsort -integer -index 0 [linsert $cells end [list $x [expr {$x + $width}]]]]
}

# each register goes into the free site nearest a release register of its leaf, the leaf chosen nearest the
# release registers that the new one joins among those whose estimated gain stays within budget, so that
# legalization does not push it away from its leaf
proc source_entry {name} {
    global clock_sources
    foreach {new source clock home partner} $clock_sources {
        if {[string match $new $name]} { return [list $source $clock $home $partner] }
    }
    error "eco: no clock source is named for $name"
}
proc source_rank {name} {
    global clock_sources
    set rank 0
    foreach {new source clock home partner} $clock_sources {
        if {[string match $new $name]} { return $rank }
        incr rank
    }
    return $rank
}
set new_flops [lsort -command {apply {{a b} {
    set order [expr {[source_rank [$a getName]] - [source_rank [$b getName]]}]
    expr {$order != 0 ? $order : [string compare [$a getName] [$b getName]]}
}}} $new_flops]
set leaf_added {}
set first_leaf {}
set sites {}
set clock_of {}
foreach flop $new_flops {
    set name [$flop getName]
    lassign [source_entry $name] source clock home partner
    dict set clock_of $name $clock
    if {![dict exists $homes $home]} {
        set places [lmap inst $release_registers { if {[string match $home [$inst getName]]} { centre $inst } else continue }]
        if {[llength $places] == 0} { error "eco: no release register matches $home" }
        dict set homes $home [list [expr {[tcl::mathop::+ {*}[lmap at $places { lindex $at 0 }]] / [llength $places]}] \
                                   [expr {[tcl::mathop::+ {*}[lmap at $places { lindex $at 1 }]] / [llength $places]}]]
    }
    set at [dict get $homes $home]
    if {$partner ne "" && [regexp {\\\[(\d+)\\\]} $name -> index]} {
        foreach other [dict keys $sites] {
            if {[string first "$partner\\\[$index\\\]" $other] == 0} {
                lassign [dict get $sites $other] x y
                set at [list [expr {$x + [[$flop getMaster] getWidth] / 2}] [expr {$y + $row_height / 2}]]
            }
        }
        if {$at eq [dict get $homes $home]} { error "eco: $name stands beside a bit of $partner that is not placed yet" }
    }
    set width [[$flop getMaster] getWidth]
    set best ""
    dict for {leaf_name sinks} $leaves {
        if {[dict get $leaf_clock $leaf_name] ne $clock} continue
        set added [expr {[dict exists $leaf_added $leaf_name] ? [dict get $leaf_added $leaf_name] : 0}]
        if {$added >= 0.48 * $leaf_new_sinks} continue
        if {[lsearch -glob [lmap sink $sinks { $sink getName }] $source] < 0} continue
        set near ""
        foreach sink $sinks {
            if {$near eq "" || [distance $at [centre $sink]] < [distance $at [centre $near]]} { set near $sink }
        }
        if {[distance $at [centre $near]] > 40 * $dbu} continue
        set site [free_site [centre $near] $width 8]
        if {$site eq ""} continue
        lassign $site x y
        set centre [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
        set gain [expr {$added + 0.48 + 0.1 * [distance $centre [centre $near]] / $dbu}]
        if {$gain > $leaf_budget} continue
        set d [distance $at $centre]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $leaf_name $site $gain] }
    }
    if {$best eq ""} { error "eco: no free site within budget beside a leaf for $name" }
    lassign $best - leaf_name site gain
    lassign $site x y orient
    dict set leaf_added $leaf_name $gain
    dict set first_leaf $name $leaf_name
    take_site $x $y $width
    dict set sites $name [list $x $y]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}
legalize

set shifted 0
foreach flop $new_flops {
    set name [$flop getName]
    dict set held $name 1
    if {[$flop getLocation] ne [dict get $sites $name]} { incr shifted }
    dict set place $name [centre $flop]
    set leaf_name [dict get $first_leaf $name]
    set leaf [$block findNet $leaf_name]
    [$flop findITerm CLK] connect $leaf
    dict set changed_nets $leaf_name $leaf
}
puts "eco: $shifted of [llength $new_flops] registers moved from their free sites by legalization"

# scan
# a new register enters a chain of its own clock between the two neighbours nearest to it, so that its scan
# input comes from a register nearby and its output drives no long scan wire. A release register drives it through a buffer beside that register,
# so that the release net gains one short branch and the new net behind it can take hold repair.
set scan_reach {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $start_chains]
set chains {}
foreach line [split [string trim [read $chain_file]] \n] {
    lassign $line - chain clock length
    set names [lrange $line 4 end]
    if {[llength $names] != $length} { error "eco: chain $chain lists [llength $names] registers, not $length" }
    set insts {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: chain $chain names $name, which is not in the database" }
        lappend insts $inst
    }
    dict set chains $chain [list $clock $insts [lmap inst $insts { centre $inst }]]
}
close $chain_file

proc output_net {flop pin suffix} {
    global block changed_nets
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\[ _ \\] _ $ _} [$flop getName]]_$suffix"]
        $iterm connect $net
    }
    dict set changed_nets [$net getName] $net
    return $net
}

set scan_buffers 0
foreach flop [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_flops] {
    set name [$flop getName]
    set clock [dict get $clock_of $name]
    set at [dict get $place $name]
    set best ""
    dict for {chain entry} $chains {
        lassign $entry chain_clock order places
        if {$chain_clock ne $clock} continue
        for {set i 0} {$i < [llength $order] - 1} {incr i} {
            set a [lindex $places $i]
            set b [lindex $places $i+1]
            set cost [expr {[distance $a $at] + [distance $at $b]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $i] }
        }
    }
    if {$best eq ""} { error "eco: no chain of $clock for $name" }
    lassign $best - chain i
    lassign [dict get $chains $chain] chain_clock order places
    set previous [lindex $order $i]
    set next [lindex $order $i+1]

    set input [$next findITerm SI]
    set net [$input getNet]
    dict set changed_nets [$net getName] $net
    if {![is_new $previous]} {
        set buffer [odb::dbInst_create $block $buffer_master "eco1_scan_buffer$scan_buffers"]
        set buffered [odb::dbNet_create $block "eco1_scan_buffer${scan_buffers}_y"]
        incr scan_buffers
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        lappend new_insts $buffer
        dict set new_names [$buffer getName] 1
        dict set place [$buffer getName] [where $previous]
        dict set changed_nets [$buffered getName] $buffered
        set net $buffered
        lappend scan_reach [expr {[distance [where $previous] $at] / double($dbu)}]
    }
    [$flop findITerm SI] connect $net
    $input disconnect
    $input connect [output_net $flop QN scan]
    set enable [[[expr {[is_new $previous] ? $next : $previous}] findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    dict set changed_nets [$enable getName] $enable
    dict set chains $chain [list $chain_clock [linsert $order $i+1 $flop] [linsert $places $i+1 $at]]
}

set record [open $build_dir/5_scan_chains.txt w]
set stitched 0
dict for {chain entry} $chains {
    lassign $entry clock order
    set names [lmap inst $order { $inst getName }]
    puts $record "chain $chain $clock [llength $names] $names"
    incr stitched [llength [lmap inst $order { if {[is_new $inst]} { set inst } else continue }]]
}
close $record
if {$stitched != [llength $new_flops]} { error "eco: $stitched of [llength $new_flops] new registers stitched" }
puts "eco: $stitched registers on [dict size $leaf_added] clock leaves, stitched between near neighbours"
puts [format "eco: %d scan buffers beside release registers, reaching %.1f um at most" $scan_buffers [tcl::mathfunc::max 0 {*}$scan_reach]]

# taps
# every release net that feeds new cells, other than a clock leaf or a scan input, feeds them through one new buffer
set swap_pins {}
foreach record $records {
    lassign $record kind name pin reference
    if {$kind eq "pin" && [string match d:* $reference]} { dict set swap_pins $name/$pin 1 }
}
set taps {}
dict for {net_name net} $changed_nets {
    if {![dict exists $start_nets $net_name]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_new $inst] || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SI} && [lsearch -exact $new_flops $inst] >= 0} continue
        if {[dict exists $swap_pins [$inst getName]/$pin]} continue
        if {[$inst getMaster] eq $buffer_master && [string match eco1_scan_buffer* [$inst getName]]} continue
        lappend loads $iterm
    }
    if {[llength $loads] == 0} continue
    set tap [odb::dbInst_create $block $buffer_master "eco1_tap[dict size $taps]"]
    set tapped [odb::dbNet_create $block "eco1_tap[dict size $taps]_y"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tapped
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    lappend new_insts $tap
    dict set new_names [$tap getName] 1
    dict set changed_nets [$tapped getName] $tapped
    dict set taps [$tap getName] [list $tap $net]
}
puts "eco: [dict size $taps] release nets feed new cells through a buffer of their own"

# the gate put ahead of a rewired register stands beside the release cell that drove that register, so that the
# release net gets shorter and the wire to the register is new
set fixed {}
foreach flop $new_flops { dict set fixed [$flop getName] 1 }
foreach rewire $rewires {
    lassign $rewire name pin net
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} { error "eco: no gate drives the new input of $name" }
    set driver ""
    foreach iterm [$gate getITerms] {
        set input [$iterm getNet]
        if {[$iterm isOutputSignal] || $input eq "NULL" || ![dict exists $start_nets [$input getName]]} continue
        foreach other [$input getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
    }
    if {$driver eq ""} { error "eco: the gate ahead of $name meets no release driver" }
    dict set place [$gate getName] [centre $driver]
    dict set fixed [$gate getName] 1
}
foreach buffer [lsearch -all -inline -glob [dict keys $new_names] eco1_scan_buffer*] { dict set fixed $buffer 1 }

# a tap stands at the pin of its release net nearest its loads, and the gates settle between what they meet
proc place_taps {} {
    global taps place
    dict for {name entry} $taps {
        lassign $entry tap net
        set loads [lmap iterm [[[$tap findITerm Y] getNet] getITerms] { if {[$iterm getInst] ne $tap} { where [$iterm getInst] } else continue }]
        set loads [lsearch -all -inline -not -exact $loads ""]
        if {[llength $loads] == 0} { error "eco: the loads of $name have no place" }
        set mean [list [expr {[tcl::mathop::+ {*}[lmap at $loads { lindex $at 0 }]] / [llength $loads]}] \
                       [expr {[tcl::mathop::+ {*}[lmap at $loads { lindex $at 1 }]] / [llength $loads]}]]
        set best ""
        foreach iterm [$net getITerms] {
            if {[is_new [$iterm getInst]]} continue
            set at [centre [$iterm getInst]]
            if {$best eq "" || [distance $at $mean] < [distance $best $mean]} { set best $at }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$best eq "" || [distance $at $mean] < [distance $best $mean]} { set best $at }
            }
        }
        dict set place $name $best
    }
}
set movable [lmap inst $new_insts { if {![dict exists $fixed [$inst getName]] && ![dict exists $taps [$inst getName]]} { set inst } else continue }]
for {set outer 0} {$outer < 3} {incr outer} {
    place_taps
    for {set round 0} {$round < 30} {incr round} {
        set found {}
        foreach inst $movable {
            set at [pull $inst]
            if {$at ne ""} { lappend found [$inst getName] $at }
        }
        set place [dict merge $place $found]
    }
}

foreach inst $new_insts {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {![dict exists $place [$inst getName]]} { error "eco: no place for [$inst getName]" }
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# routing of the changed nets
# the new nets and the release nets whose pins changed lose their wires and are routed again
proc route_changed {stage} {
    global block start_nets changed_nets build_dir
    set rerouted 0
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]] && ![dict exists $changed_nets [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "eco: $rerouted nets routed in the $stage pass"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/6_eco_${stage}_drc.rpt
}

legalize
route_changed first

# a path through new cells keeps a tenth of the period at SS, with some margin for the sign-off's extraction, and a
# new bit of a release bus keeps no less slack than the release bits of that bus: the new gates on a path short of
# its aim take the next faster Vt, and those whose output slew is over new_gate_slew ps grow a size first; a new
# register keeps its size and place and may take a faster Vt
set new_path_slack 90
set new_gate_slew 60
proc faster_master {master grow} {
    global layout_dont_use
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size suffix vt]} { return "" }
    for {set bigger [expr {$size + 1}]} {$grow && $bigger <= $size + 3} {incr bigger} {
        set name ${base}x$bigger${suffix}_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set banned 0
        foreach pattern $layout_dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {!$banned} { return $name }
    }
    if {$vt eq "SL"} { return "" }
    return ${base}x$size${suffix}_ASAP7_75t_[dict get {R L L SL} $vt]
}
# the new gates on a path, each with the slew at its output
proc new_cells_on {path_end} {
    global block start_status
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [db_name [get_full_name [get_property $pin instance]]]]
        if {$inst eq "NULL" || [dict exists $start_status [$inst getName]]} continue
        lappend cells [list $inst [get_property $pin slew_max]]
    }
    return $cells
}
proc speed_up_new_paths {} {
    global block start_status new_path_slack new_flops new_gate_slew
    set pins {}
    foreach pin [get_pins *] { dict set pins [get_full_name $pin] $pin }
    set aims {}
    set bus_aims {}
    foreach flop $new_flops {
        set name [string map {\\ {}} [$flop getName]]
        set aim $new_path_slack
        if {[regexp {^(.*)\[\d+\]} $name -> bus]} {
            if {![dict exists $bus_aims $bus]} {
                set slacks {}
                dict for {pin_name pin} $pins {
                    if {[string first $bus\[ $pin_name] != 0 || ![string match */D $pin_name]} continue
                    set inst [string range $pin_name 0 [string last / $pin_name]-1]
                    if {[dict exists $start_status [db_name $inst]]} { lappend slacks [get_property $pin slack_max] }
                }
                dict set bus_aims $bus [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : $new_path_slack}]
                puts [format "eco: %d release bits of %s, worst slack %.1f ps" [llength $slacks] $bus [dict get $bus_aims $bus]]
            }
            set aim [expr {max($new_path_slack, [dict get $bus_aims $bus])}]
        }
        dict set aims [dict get $pins $name/D] $aim
    }
    for {set round 0} {$round < 8} {incr round} {
        set changes {}
        set short 0
        set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $new_path_slack]
        dict for {pin aim} $aims {
            if {[get_property $pin slack_max] < $aim} { lappend ends {*}[find_timing_paths -to $pin -path_delay max] }
        }
        foreach path_end $ends {
            set cells [new_cells_on $path_end]
            if {[llength $cells] == 0} continue
            incr short
            foreach cell $cells {
                lassign $cell inst slew
                set grow [expr {$slew > $new_gate_slew && ![[$inst getMaster] isSequential]}]
                set master [faster_master [[$inst getMaster] getName] $grow]
                if {$master ne ""} { dict set changes [$inst getName] $master }
            }
        }
        puts "eco: round $round, $short paths through new cells short of their aim, [dict size $changes] cells sized or to a faster Vt"
        if {[dict size $changes] == 0} break
        dict for {name master} $changes { [$block findInst $name] swapMaster [[ord::get_db] findMaster $master] }
    }
    dict for {pin aim} $aims {
        set slack [get_property $pin slack_max]
        if {$slack < $aim} { puts [format "eco: %s keeps %.1f ps, short of %.1f" [get_full_name $pin] $slack $aim] }
    }
}

# repair of the new nets on extracted wires
# every release cell and net is held, so the repair buffers and sizes only what the patch added
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
speed_up_new_paths
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize
route_changed second

filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final
write_verilog $build_dir/6_final.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area
