# spare cell clusters
# Each cluster takes two rows, the wide cells in the lower one. Every input is tied low by the cluster's
# own TIELO and every output stays open, except the flop's, which scan stitches into a chain. The cells
# are fixed, so placement, repair and the tree work around them.
set spare_rows {
    {flop SDFHx1 xor2 XOR2xp5 ao22 AO22x1}
    {tie TIELOx1 inv0 INVx1 inv1 INVx1 buf BUFx2 nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33
        aoi21 AOI21xp5 oai21 OAI21xp5}
}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "no master $cell for the spare cells"
    }
    return $master
}

proc spare_width {} {
    global spare_rows
    set widest 0
    foreach row $spare_rows {
        set width 0
        foreach {role cell} $row {
            incr width [[spare_master $cell] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# free spans of each row pair
# Rows come from the floorplan, and anything placed or blocked on them (macros and their halos, taps,
# placement blockages, earlier clusters) takes its x span out of every row that it touches.
proc spare_spans {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box dy] [[$row getSite] getWidth]]
    }
    set taken {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach y [dict keys $rows] {
        set height [lindex [dict get $rows $y] 0 3]
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y2 <= $y || $y1 >= $y + $height} continue
            lappend spans [list $x1 $x2]
        }
        dict set taken $y $spans
    }
    return [list $rows $taken]
}

# nearest free spot to a point, for a box of two rows
proc spare_spot {spans x y width {limit 1e9}} {
    lassign $spans rows taken
    set ys [lsort -integer [dict keys $rows]]
    set best ""
    for {set index 0} {$index < [llength $ys] - 1} {incr index} {
        set lower [lindex $ys $index]
        set upper [lindex $ys [expr {$index + 1}]]
        set height [lindex [dict get $rows $lower] 0 3]
        if {$upper != $lower + $height} continue
        set dy [expr {abs($lower + $height - $y)}]
        if {$dy > $limit} continue
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach low [dict get $rows $lower] {
            foreach high [dict get $rows $upper] {
                set left [expr {max([lindex $low 0], [lindex $high 0])}]
                set right [expr {min([lindex $low 1], [lindex $high 1])}]
                set site [lindex $low 4]
                set edges [list $left $right]
                foreach span [concat [dict get $taken $lower] [dict get $taken $upper]] {
                    lassign $span x1 x2
                    if {$x2 <= $left || $x1 >= $right} continue
                    lappend edges $x1 $x2
                }
                # candidate left edges: the target, and each side of every obstacle
                set candidates [list [expr {$x - $width / 2}]]
                foreach edge $edges {
                    lappend candidates $edge [expr {$edge - $width}]
                }
                set snapped {}
                foreach candidate $candidates {
                    set steps [expr {double($candidate - $left) / $site}]
                    lappend snapped [expr {$left + int(floor($steps)) * $site}] [expr {$left + int(ceil($steps)) * $site}]
                }
                foreach candidate $snapped {
                    if {$candidate < $left || $candidate + $width > $right} continue
                    set clear 1
                    foreach span [concat [dict get $taken $lower] [dict get $taken $upper]] {
                        lassign $span x1 x2
                        if {$x1 < $candidate + $width && $x2 > $candidate} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    set distance [expr {abs($candidate + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $candidate $lower $upper]
                    }
                }
            }
        }
    }
    if {$best ne "" && [lindex $best 0] > $limit} {
        return ""
    }
    return $best
}

# staggered grid over a region
# Alternate rows of the grid are offset by half a pitch. A point over a macro, a halo or a keep-out moves
# to the nearest free spot within half a pitch, or is dropped.
proc staggered_spots {spans region pitch_x pitch_y} {
    lassign $region x_min y_min x_max y_max
    set width [spare_width]
    set limit [expr {min($pitch_x, $pitch_y) / 2}]
    set spots {}
    set seen {}
    for {set row 0} {$y_min + ($row + 0.5) * $pitch_y < $y_max} {incr row} {
        set y [expr {$y_min + ($row + 0.5) * $pitch_y}]
        set x [expr {min($x_min + $width / 2 + ($row % 2) * $pitch_x / 2, $x_max - $width / 2)}]
        for {} {$x <= $x_max - $width / 2} {set x [expr {$x + $pitch_x}]} {
            set spot [spare_spot $spans [expr {round($x)}] [expr {round($y)}] $width $limit]
            if {$spot eq "" || [dict exists $seen [lrange $spot 1 2]]} continue
            dict set seen [lrange $spot 1 2] 1
            lappend spots $spot
        }
    }
    return $spots
}

# one cluster on a spot
# The flop's clock pin goes on the clock net given, its enable on the scan enable, and its output gets a
# net of its own for the chain.
proc place_spare_cluster {spans_var number clock spot clock_net enable_net} {
    upvar $spans_var spans
    global spare_rows
    set block [ord::get_db_block]
    set width [spare_width]
    lassign $spot distance left lower upper
    set planned [list $left $lower]
    set spot [spare_spot $spans [expr {$left + $width / 2}] $upper $width]
    if {$spot eq ""} {
        error "no free spot left for spare cluster $number"
    }
    lassign $spot distance left lower upper
    set label [format "spare_%02d_%s" $number $clock]
    if {[list $left $lower] ne $planned} {
        puts [format "%s: its grid spot was taken, placed %.2f um from it" $label [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
    set low [odb::dbNet_create $block ${label}_low]
    set cells {}
    foreach row $spare_rows row_y [list $lower $upper] {
        set orient [lindex [dict get [lindex $spans 0] $row_y] 0 2]
        set cell_x $left
        foreach {role cell} $row {
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master ${label}_$role]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            incr cell_x [$master getWidth]
            dict set cells $role $inst
        }
    }
    [[dict get $cells tie] findITerm L] connect $low
    dict for {role inst} $cells {
        if {$role in {tie flop}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }
    set flop [dict get $cells flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm QN] connect [odb::dbNet_create $block ${label}_q]
    dict for {role inst} $cells {
        $inst setPlacementStatus LOCKED
    }

    # the cluster's box is taken on both rows
    set right [expr {$left + $width}]
    lassign $spans rows taken
    foreach row_y [list $lower $upper] {
        dict lappend taken $row_y [list $left $right]
    }
    set spans [list $rows $taken]
    return $label
}

# supplies and protection of the spare cells
# Repair must neither buffer the tie nets nor size or remove the open-ended cells. The flops stay free
# of the flag, since scan and the clock tree connect them later.
proc finish_spares {} {
    set block [ord::get_db_block]
    add_global_connection -net VDD -inst_pattern {^spare_.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {^spare_.*} -pin_pattern {^VSS$} -ground
    global_connect
    set count 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr count
        if {[string match *_flop [$inst getName]]} continue
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $count
}
