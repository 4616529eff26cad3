source [file dirname [info script]]/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_verilog $results/synth/$design.v
link_design $design
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after the scan swap
# Each DFFHQNxN becomes SDFHxN, so the outline is sized for the scan flops.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "netlist: %.1f um2 of cells with %d scan flops, %.1f um2 of macros" $cell_area $flops $macro_area]

# outline
# Frozen with the RTL of release 1.0, where 54% utilization of cells, taps and macros over the core and
# the aspect of the first estimate (99 x 86 um) gave a core of 109.458 x 95.04 um. Side margins make the
# die width 0.018 + 0.072 k, so that pins mirrored about the centre line fall on M3 and M4 tracks in
# both orientations.
set core_width 109.458
set core_height 95.04
set site_width 0.054
set row_height 0.27
set core_origin 1.08
set tap_distance 25

# macros
# Along the north edge in data-flow order from the inner (west) edge: the map RAMs, the spectrum buffer
# and the delay-line RAMs. Within a kind they go by instance name, descending, which puts the low map
# bank first and the second FFT stage's line beside the spectrum buffer. Pins are on the master's left
# edge (M4), so the pairs that share logic face each other.
set macro_order {
    fakeregfile_128x64 {MY R0}
    fakeram7_256x32 {MY}
    fakeregfile_64x64 {MY R0}
}
set macros {}
foreach {master orients} $macro_order {
    set found [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    if {[llength $found] != [llength $orients]} {
        error "expected [llength $orients] instances of $master, found [llength $found]: $found"
    }
    foreach name $found orient $orients {
        lappend macros [$block findInst $name] $orient
    }
}
set pin_halo 4.32
set back_gap 1.08
set channel 5.4

# A macro back stands close to another back and flush with the core edge. A pin edge that faces a back
# gets a channel without rows, and two pin edges that face each other enclose a pocket of rows for
# their logic, which takes the spare width in proportion to its pins.
proc place_macros {} {
    global block dbu macros pin_halo back_gap channel core
    lassign $core core_lx core_ly core_ux core_uy

    set width 0.0
    set gaps {}
    set weights {}
    set east_pins -1
    set east_count 0
    foreach {inst orient} [concat $macros {{} {}}] {
        if {$inst eq ""} {
            set west_pins -1
            set count 0
        } else {
            set master [$inst getMaster]
            set width [expr {$width + [$master getWidth] / double($dbu)}]
            set count [llength [lmap term [$master getMTerms] {
                if {[$term getSigType] ne "SIGNAL"} continue
                set term
            }]]
            set west_pins [expr {$orient eq "R0"}]
        }
        if {$east_pins == 1 && $west_pins == 1} {
            lappend gaps [expr {2 * $pin_halo}]
            lappend weights [expr {$east_count + $count}]
        } elseif {$east_pins == 1 || $west_pins == 1} {
            lappend gaps $channel
            lappend weights 0
        } elseif {$east_pins == 0 && $west_pins == 0} {
            lappend gaps $back_gap
            lappend weights 0
        } else {
            lappend gaps 0
            lappend weights 0
        }
        set east_pins [expr {$orient eq "R0" ? 0 : 1}]
        set east_count $count
    }
    set spare [expr {$core_ux - $core_lx - $width - [tcl::mathop::+ {*}$gaps]}]
    set total_weight [tcl::mathop::+ {*}$weights]
    if {$spare < 0 || $total_weight == 0} {
        error "the macros do not fit the core width ([expr {$core_ux - $core_lx}] um)"
    }

    # flush with the north edge, on the M4 grid of the pins
    set x $core_lx
    set index 0
    foreach {inst orient} $macros {
        set master [$inst getMaster]
        set x [expr {$x + [lindex $gaps $index] + $spare * [lindex $weights $index] / $total_weight}]
        set site_x [expr {$core_lx + floor(($x - $core_lx) / 0.054 + 1e-6) * 0.054}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {floor(($core_uy - $height) / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $site_x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM

        # keep-outs
        # A halo holds its left margin at or below its right one, so both sides get the pin side's.
        odb::dbBox_create $inst [expr {round($pin_halo * $dbu)}] [expr {round($back_gap * $dbu)}] \
            [expr {round($pin_halo * $dbu)}] [expr {round($back_gap * $dbu)}]
        set x [expr {$x + [$master getWidth] / double($dbu)}]
        incr index
    }
}

proc build_core {} {
    global core_width core_height core_origin core die platform tap_distance
    set die_width [expr {0.018 + 0.072 * ceil(($core_width + 2 * $core_origin - 0.018) / 0.072)}]
    set die_height [expr {$core_height + 2 * $core_origin}]
    set core [list $core_origin $core_origin [expr {$core_origin + $core_width}] [expr {$core_origin + $core_height}]]
    set die [list 0 0 $die_width $die_height]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    place_macros
    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
}

proc tap_area {} {
    global block dbu
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

build_core
set taps [tap_area]
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%% with %.1f um2 of taps" \
    [lindex $die 2] [lindex $die 3] [expr {[$core_box dx] / double($dbu)}] [expr {[$core_box dy] / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area + $taps) / $core_area}] $taps]
set utilization [expr {100 * ($cell_area + $macro_area + $taps) / $core_area}]
if {abs($utilization - 54) > 3} {
    error [format "utilization %.2f%% at the floorplan is outside 54 +- 3%%" $utilization]
}

# pins
# Inner-edge ports go west and outer-edge ports east, each east pin at the height of the west pin that
# it meets across a channel, so R0 and MY share one abstract. They sit below the macros.
proc partner {name} {
    foreach {pattern replacement} {
        {^bc_in_} bc_out_
        {^rc_out_} rc_in_
        {^nxi_(\w+)_in} nxo_\\1_out
        {^nxi_(\w+)_out} nxo_\\1_in
    } {
        if {[regsub $pattern $name $replacement result]} {
            return $result
        }
    }
    error "no east partner for $name"
}

set west {}
foreach group {bc_in_* nxi_* rc_out_*} {
    set names [lmap term [$block getBTerms] {
        if {![string match $group [$term getName]]} continue
        $term getName
    }]
    lappend west {*}[lsort -dictionary $names]
}
set lowest_macro [tcl::mathfunc::min {*}[lmap {inst orient} $macros { [$inst getBBox] yMin }]]
set pin_bottom [expr {[lindex $core 1] + 2.0}]
set pin_top [expr {$lowest_macro / double($dbu) - 2 * $pin_halo}]
set pin_step [expr {($pin_top - $pin_bottom) / ([llength $west] - 1)}]
set die_width [lindex $die 2]
set y $pin_bottom
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [partner $name] -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pin_step}]
}

# south edge
# The clock sits at the centre. Chain c has its ports near the foot of the c-th of 12 strips, where
# stitching by location starts and ends it. Offsets from the centre are whole M3 pitches, so the pairs
# stay mirror images on the tracks.
set centre [expr {$die_width / 2}]
lassign $core core_lx core_ly core_ux core_uy
set strip [expr {($core_ux - $core_lx) / 12.0}]
set south [list clk 0]
for {set chain 0} {$chain < 12} {incr chain} {
    lappend south "scan_in\[$chain\]" [expr {($chain - 5.7) * $strip}]
    lappend south "scan_out\[$chain\]" [expr {($chain - 5.3) * $strip}]
}
lappend south rst_n [expr {-0.1 * $strip}] scan_en [expr {0.1 * $strip}]
lappend south {part_id[0]} [expr {-0.2 * $strip}] {part_id[1]} [expr {0.2 * $strip}]
foreach {name offset} $south {
    set x [expr {$centre + round($offset / 0.036) * 0.036}]
    place_pin -pin_name $name -layer M3 -location [list $x 0] -force_to_die_boundary
}
set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# spare cells
# 24 clusters take 0.3% of the core, which the routed utilization can afford. The grid keeps the 27:13
# aspect of its pitch, and the pitch is the largest that still finds 24 free spots, so the clusters spread
# over the whole core, the outer columns by the pins.
source [file join [file dirname [info script]] .. common spares.tcl]
set spare_clusters 24
set spans [spare_spans]
set region [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set spots {}
for {set pitch_y [expr {20 * $dbu}]} {$pitch_y > 8 * $dbu} {set pitch_y [expr {$pitch_y - 0.05 * $dbu}]} {
    set spots [staggered_spots $spans $region [expr {$pitch_y * 27.0 / 13.0}] $pitch_y]
    if {[llength $spots] >= $spare_clusters} break
}
if {[llength $spots] != $spare_clusters} {
    error "the spare grid gives [llength $spots] clusters at a pitch of [expr {$pitch_y / $dbu}] um, not $spare_clusters"
}
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set number 0
foreach spot [lsort -integer -index 1 [lsort -integer -index 2 $spots]] {
    place_spare_cluster spans $number clk $spot $clock_net $enable_net
    incr number
}
puts [format "spares: %d clusters, %d cells, grid pitch %.2f x %.2f um" $number [finish_spares] \
    [expr {$pitch_y * 27.0 / 13.0 / $dbu}] [expr {$pitch_y / $dbu}]]

write_stage 1_floorplan
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/1_floorplan.v
