set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock entry, partition clock pins and centre
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] entry_x entry_y
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    set pin [$inst findITerm clk]
    lappend taps [concat [box_centre [$pin getBBox]] [list $inst $pin]]
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] != 4} {
    error "expected four partition clock pins, found [llength $taps]"
}
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($entry_x - $centre_x) > 1.0} {
    error [format "the clock entry is at %.3f um, %.3f um off the centre" $entry_x [expr {$entry_x - $centre_x}]]
}
set part_bottom [tcl::mathfunc::min {*}[lmap tap $taps { microns [[[lindex $tap 2] getBBox] yMin] }]]

# levels of the tree from the reserved plan
set property [odb::dbStringProperty_find $block clock_tree_plan]
if {$property eq "NULL"} {
    error "no clock_tree_plan on the block: the reserve stage plans the levels"
}
set plan [$property getValue]
set trunk_y [dict get $plan trunk_y]
set branch_y [dict get $plan branch_y]
foreach tap $taps planned [dict get $plan taps] {
    if {abs([lindex $tap 0] - [lindex $planned 0]) > 0.01} {
        error "the plan has [lindex $planned 2] at [lindex $planned 0] um, the floorplan at [lindex $tap 0] um"
    }
}

# The reserved corridors would also keep the tree's own wires out, and the buffer sites are filled here.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box yMax]] <= $part_bottom + 0.5 && [[$box getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    if {[microns [[$blockage getBBox] yMax]] <= $part_bottom + 0.5} {
        odb::dbBlockage_destroy $blockage
    }
}

# every load off the entry net
set former_loads [$clock_net getITerms]
foreach iterm $former_loads {
    $iterm disconnect
}

# a buffer in the row that starts at y, with its output pin (or its middle) at x
proc place_buffer {name master_name x y {pin ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    set row_found ""
    foreach row [$block getRows] {
        if {abs([[$row getBBox] yMin] - round($y * $dbu)) < 2} {
            set row_found $row
        }
    }
    if {$row_found eq ""} {
        error "no row starts at $y um for $name"
    }
    set site [[$row_found getSite] getWidth]
    lassign [$row_found getOrigin] row_x row_y
    set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
    $inst setOrient [$row_found getOrient]
    $inst setLocation $left $row_y
    if {$pin ne ""} {
        set box [[$inst findITerm $pin] getBBox]
        set left [expr {$left - ([$box xMin] + [$box xMax]) / 2 + round($x * $dbu)}]
    }
    set left [expr {$row_x + round(double($left - $row_x) / $site) * $site}]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    return $inst
}
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a branch buffer between each pair, one row under the partitions' edge
set root_master BUFx24_ASAP7_75t_L
set branch_master BUFx16f_ASAP7_75t_L
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set branches {}
foreach side {west east} {west_tap east_tap} [list [lindex $taps 0] [lindex $taps 1] [lindex $taps 2] [lindex $taps 3]] {
    set x [expr {([lindex $west_tap 0] + [lindex $east_tap 0]) / 2}]
    set buffer [place_buffer htree_$side $branch_master $x [expr {$part_bottom - $row_height}] Y]
    set net [new_clock_net clk_htree_$side]
    [$buffer findITerm Y] connect $net
    [lindex $west_tap 3] connect $net
    [lindex $east_tap 3] connect $net
    lappend branches $buffer $net [list $west_tap $east_tap]
}

# root above the entry, in the lowest row that the plan leaves free, its output midway between the branches
set root_x [mean [lmap {buffer net pair} $branches { lindex [box_centre [[$buffer findITerm A] getBBox]] 0 }]]
if {abs($root_x - $entry_x) > 1.0} {
    error [format "the branches' midpoint %.3f um is off the clock entry at %.3f um" $root_x $entry_x]
}
set root_y [lindex [dict get $plan root] 1]
set root [place_buffer htree_root $root_master $root_x $root_y Y]
[$root findITerm A] connect $clock_net
set root_net [new_clock_net clk_htree_root]
[$root findITerm Y] connect $root_net
foreach {buffer net pair} $branches {
    [$buffer findITerm A] connect $root_net
}

# wires
# M6 and M7 at twice the spacing, as normal nets that the router may still move.
set htree_nets [list $root_net {*}[lmap {buffer net pair} $branches { set net }]]
set htree_names [lmap net $htree_nets { $net getName }]
create_ndr -name htree_spacing -spacing *2 -width *1
foreach name $htree_names {
    assign_ndr -ndr htree_spacing -net $name
}
keep_net_layers $htree_names M6-M7
set htree_cells [concat [list [$root getName]] [lmap {buffer net pair} $branches { $buffer getName }]]

# planned wire from the root to each tap
# Risers on M7 from each driver to its level on M6, across, then up to the load.
proc pin_point {iterm} {
    box_centre [$iterm getBBox]
}
set lengths {}
foreach {buffer net pair} $branches {
    lassign [pin_point [$root findITerm Y]] root_x root_pin_y
    lassign [pin_point [$buffer findITerm A]] in_x in_y
    lassign [pin_point [$buffer findITerm Y]] out_x out_y
    set trunk [expr {abs($trunk_y - $root_pin_y) + abs($in_x - $root_x) + abs($in_y - $trunk_y)}]
    foreach tap $pair {
        lassign $tap tap_x tap_y inst
        set leg [expr {abs($out_y - $branch_y) + abs($tap_x - $out_x) + abs($tap_y - $branch_y)}]
        lappend lengths [expr {$trunk + $leg}]
        utl::report [format "htree %s: trunk %.2f um, branch %.2f um, total %.2f um" [$inst getName] $trunk $leg \
            [expr {$trunk + $leg}]]
    }
}
set htree_spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
utl::report [format "htree: root %s, branches %s, root to tap %.2f to %.2f um, spread %.2f %%" $root_master \
    $branch_master [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $htree_spread}]]
if {$htree_spread > 0.02} {
    error [format "root to tap wire lengths differ by %.2f %%, over 2 %%" [expr {100 * $htree_spread}]]
}

# the top's own loads, for the caller to clock
set top_loads [lmap iterm $former_loads {
    if {[[[$iterm getInst] getMaster] getName] eq "corr_part"} continue
    set iterm
}]
