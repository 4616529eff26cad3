source [file join [file dirname [info script]] setup.tcl]
read_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock entry and the partitions' clock pins, west to east
set entry [centre_of [[$block findBTerm clk] getBBox]]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        lappend taps [concat [centre_of [[$inst findITerm clk] getBBox]] [$inst getName]]
    }
}
set taps [lsort -real -index 0 $taps]
set part_bottom [lindex $taps 0 1]
set core_bottom [microns [[$block getCoreArea] yMin]]

# levels of the tree in the south margin
# The trunk runs low in the margin, the branches just under the partitions, both on M6, joined by M7 risers.
set corridor 0.64
set buffer_box {3.24 0.81}
set trunk_y [expr {$core_bottom + ($part_bottom - $core_bottom) / 3}]
set branch_y [expr {$part_bottom - 1.5}]
set branches {}
foreach {west east} $taps {
    lappend branches [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] $part_bottom]
}

# The root sits above the clock entry, at the midpoint of the branches, which is within a track of the pin.
set root [list [expr {([lindex $branches 0 0] + [lindex $branches 1 0]) / 2}] [expr {$core_bottom + 0.81}]]
if {abs([lindex $root 0] - [lindex $entry 0]) > 0.5} {
    error "the clock entry is [lindex $entry 0] um, off the middle of the taps"
}

# The grid's via stacks from M5 to M8 have pads on M6 and M7, so a corridor also takes out every stack
# that it overlaps, with the stack's patches. The M8 straps there stay joined through M9.
set cleared_stacks 0
proc obstruct {layer x1 y1 x2 y2} {
    global block tech dbu cleared_stacks
    set left [expr {round(min($x1, $x2) * $dbu)}]
    set bottom [expr {round(min($y1, $y2) * $dbu)}]
    set right [expr {round(max($x1, $x2) * $dbu)}]
    set top [expr {round(max($y1, $y2) * $dbu)}]
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set stack [expr {[[$via getBottomLayer] getName] in {M5 M6 M7}}]
                } else {
                    set stack [expr {[[$box getTechLayer] getName] in {M6 M7}}]
                }
                if {$stack} {
                    odb::dbSBox_destroy $box
                    incr cleared_stacks
                }
            }
        }
    }
}
proc keep_free {centre size} {
    global block dbu
    lassign $centre x y
    lassign $size width height
    odb::dbBlockage_create $block [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
        [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]
}

# buffer sites
keep_free $root $buffer_box
foreach branch $branches {
    keep_free $branch $buffer_box
}

# M6 corridors: trunk between the branch buffers, one branch under each pair of partitions
set half [expr {$corridor / 2}]
obstruct M6 [lindex $branches 0 0] [expr {$trunk_y - $half}] [lindex $branches 1 0] [expr {$trunk_y + $half}]
foreach {west east} $taps {
    obstruct M6 [lindex $west 0] [expr {$branch_y - $half}] [lindex $east 0] [expr {$branch_y + $half}]
}

# M7 risers: root to trunk, trunk to each branch buffer, branch to each tap
obstruct M7 [expr {[lindex $root 0] - $half}] [lindex $root 1] [expr {[lindex $root 0] + $half}] $trunk_y
foreach branch $branches {
    obstruct M7 [expr {[lindex $branch 0] - $half}] $trunk_y [expr {[lindex $branch 0] + $half}] [lindex $branch 1]
}
foreach tap $taps {
    obstruct M7 [expr {[lindex $tap 0] - $half}] $branch_y [expr {[lindex $tap 0] + $half}] [lindex $tap 1]
}

utl::report "supply shapes taken out of the clock corridors: $cleared_stacks"
check_power_grid -net VDD
check_power_grid -net VSS

# planned wire from the root to each tap
set lengths {}
foreach tap $taps branch [list [lindex $branches 0] [lindex $branches 0] [lindex $branches 1] [lindex $branches 1]] {
    set trunk [expr {abs([lindex $branch 0] - [lindex $root 0])}]
    set leg [expr {abs([lindex $tap 0] - [lindex $branch 0])}]
    set risers [expr {($trunk_y - [lindex $root 1]) + ([lindex $branch 1] - $trunk_y) + ([lindex $tap 1] - $branch_y)}]
    set length [expr {$trunk + $leg + $risers}]
    lappend lengths $length
    utl::report [format "%s: trunk %.2f um, branch %.2f um, risers %.2f um, total %.2f um" \
        [lindex $tap 2] $trunk $leg $risers $length]
}
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
utl::report [format "root to tap spread %.2f %%" [expr {100 * $spread}]]

# The tree script reads the plan from the block, so it needs no copy of these figures.
odb::dbStringProperty_create $block clock_tree_plan [list root $root trunk_y $trunk_y branch_y $branch_y \
    branches $branches taps $taps corridor $corridor]

# spare cells
# The centre gets a staggered grid whose reach from any cell stays under 15 um at its edges, each channel
# a column that alternates between the two partitions' pins, and the margins south and at the ends of the
# partition row, which take the top's logic that spills out of the centre and the partitions' port
# buffers, a single row. The top's seven chains on the core clock take 500 flops each, which leaves room
# for about 80 spare flops on that clock.
# Clusters within 20 um of the AXI pins alternate between the core clock and the AXI clock, the flop of
# the second kind behind the AXI clock gate.
source [file join [file dirname [info script]] .. common spares.tcl]
set spans [spare_spans]
set core_box [$block getCoreArea]
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
lassign [lindex $partitions 0] part_left - row_bottom row_top
lassign [lindex $partitions 3] - part_right
proc gap_between {west east} {
    global core_box
    list [lindex $west 1] [$core_box yMin] [lindex $east 0] [$core_box yMax]
}
set centre [gap_between [lindex $partitions 1] [lindex $partitions 2]]
set channels [list [gap_between [lindex $partitions 0] [lindex $partitions 1]] \
    [gap_between [lindex $partitions 2] [lindex $partitions 3]]]
set margins [list \
    [list [$core_box xMin] [$core_box yMin] [lindex $centre 0] $row_bottom] \
    [list [lindex $centre 2] [$core_box yMin] [$core_box xMax] $row_bottom] \
    [list [$core_box xMin] $row_bottom $part_left [$core_box yMax]] \
    [list $part_right $row_bottom [$core_box xMax] [$core_box yMax]]]

set centre_spots [staggered_spots $spans $centre [expr {18 * $dbu}] [expr {11 * $dbu}]]

# Beside the pins that face a channel its clusters alternate between the two sides, 12 um apart. Above
# them, where only repair buffers land, one column runs up the middle of the channel, 22 um apart.
set pin_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < $dbu || [$box xMax] - [$pin xMax] < $dbu} {
            set pin_top [expr {max($pin_top, [$pin yMax])}]
        }
    }
}
set width [spare_width]
set channel_spots {}
foreach channel $channels {
    lassign $channel x_min y_min x_max y_max
    set split [expr {min($y_max, $pin_top + 12 * $dbu)}]
    lappend channel_spots {*}[staggered_spots $spans [list $x_min $y_min $x_max $split] \
        [expr {2 * ($x_max - $x_min - $width)}] [expr {12 * $dbu}]]
    set middle [expr {($x_min + $x_max - $width) / 2}]
    lappend channel_spots {*}[staggered_spots $spans [list $middle $split $x_max $y_max] \
        [expr {2 * ($x_max - $x_min)}] [expr {22 * $dbu}]]
}
set margin_spots {}
foreach margin $margins {
    lassign $margin x_min y_min x_max y_max
    set height [expr {$y_max - $y_min}]
    set width [expr {$x_max - $x_min}]
    if {$width > $height} {
        lappend margin_spots {*}[staggered_spots $spans $margin [expr {24 * $dbu}] $height]
    } else {
        lappend margin_spots {*}[staggered_spots $spans $margin $width [expr {24 * $dbu}]]
    }
}

# AXI region
set axi_x {}
foreach bterm [$block getBTerms] {
    if {[string match axi_* [$bterm getName]] && [$bterm getName] ne "axi_aclk"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend axi_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set axi_region [list [tcl::mathfunc::min {*}$axi_x] [$core_box yMin] [tcl::mathfunc::max {*}$axi_x] \
    [expr {[$core_box yMin] + 20 * $dbu}]]
set axi_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_axi_clock_gate* [$inst getName]]} {
        lappend axi_gate $inst
    }
}
if {[llength $axi_gate] != 1} {
    error "expected one AXI clock gate, found [llength $axi_gate]"
}
set nets [dict create clk [[$block findBTerm clk] getNet] axi_clk [[$axi_gate findITerm GCLK] getNet]]
set enable_net [[$block findBTerm scan_en] getNet]


# clocks of the AXI region's clusters, alternating row by row from the south
set clocks {}
set axi_count 0
lassign $axi_region x_min y_min x_max y_max
foreach spot [lsort -integer -index 2 [lsort -integer -index 1 $centre_spots]] {
    lassign $spot distance left lower
    set x [expr {$left + $width / 2}]
    if {$x >= $x_min && $x <= $x_max && $lower <= $y_max && $lower >= $y_min} {
        if {[incr axi_count] % 2 == 0} {
            dict set clocks $spot axi_clk
        }
    }
}

set number 0
foreach spot [lsort -integer -index 1 [lsort -integer -index 2 [concat $centre_spots $channel_spots $margin_spots]]] {
    set clock [expr {[dict exists $clocks $spot] ? "axi_clk" : "clk"}]
    place_spare_cluster spans $number $clock $spot [dict get $nets $clock] $enable_net
    incr number
}
utl::report [format "spares: %d clusters (%d in the centre, %d in the channels, %d in the margins), %d cells" \
    $number [llength $centre_spots] [llength $channel_spots] [llength $margin_spots] [finish_spares]]

write_stage 3_reserve
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_reserve.v
