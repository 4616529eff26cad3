source [file join [file dirname [info script]] setup.tcl]

# design
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $file
}
read_verilog $results/synth/$design.v
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# round up or down to a multiple of a grid
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# site grid
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# partitions in part_id order
# part_id is tied at the top, so the tie cell on each bit gives the number; the name decides where no tie is found.
proc tied_value {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[string match TIEHI* [$cell getName]]} {
            return 1
        }
        if {[string match TIELO* [$cell getName]]} {
            return 0
        }
    }
    return ""
}
set ranked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} {
        continue
    }
    set high [tied_value $inst {part_id[1]}]
    set low [tied_value $inst {part_id[0]}]
    if {$high eq "" || $low eq ""} {
        set number [regsub -all {\D} [$inst getName] ""]
    } else {
        set number [expr {2 * $high + $low}]
    }
    lappend ranked [list $number [$inst getName] $inst]
}
set partitions [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] { lindex $entry 2 }]
if {[llength $partitions] != 4} {
    error "expected four corr_part instances, found [llength $partitions]"
}
utl::report "partitions west to east: [lmap inst $partitions { $inst getName }]"

# outline parts
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# top SRAMs and cell area after the scan swap
set code_store ""
set sample_ring ""
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob [$master getName] {
        corr_part {}
        fakeram_256x128 {
            set code_store $inst
            set sram_area [expr {$sram_area + $area}]
        }
        fakeram7_256x32 {
            set sample_ring $inst
            set sram_area [expr {$sram_area + $area}]
        }
        default {
            if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
                set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
                set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
            }
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
if {$code_store eq "" || $sample_ring eq ""} {
    error "the code store (fakeram_256x128) or the sample ring (fakeram7_256x32) is missing"
}
set code_width [microns [[$code_store getMaster] getWidth]]
set code_height [microns [[$code_store getMaster] getHeight]]
set ring_width [microns [[$sample_ring getMaster] getWidth]]
set ring_height [microns [[$sample_ring getMaster] getHeight]]

# margins
# The channel holds the branch buffer and the hold delay cells of the crossing nets, and must stay under 12 um.
set channel 10.8
set halo 1.08
set edge_margin 4.32
set south_margin 8.1
set north_margin 2.16
set core_inset 0.54
set pin_gap 10.8
set centre_utilization 0.5

# centre region
# Its width follows from the top's own cells at the planned utilization, and holds at least both SRAMs
# with the pin gap between them and a column of logic on each side.
set least_height [expr {$part_height + $south_margin + $north_margin + 2 * $core_inset}]
set least_height [snap_up $least_height $row_height]
set core_height [expr {$least_height - 2 * $core_inset}]
set centre_area [expr {$cell_area / $centre_utilization + $sram_area}]
set centre_width [expr {max($centre_area / $core_height, 2 * ($pin_gap / 2 + $code_width + $pin_gap))}]
set fixed_width [expr {4 * $part_width + 2 * $channel + 2 * $edge_margin + 2 * $core_inset}]

# outline at 5:1
set die_height [snap_up [expr {max($least_height, ($fixed_width + $centre_width) / 5.0)}] $row_height]
set die_width [expr {5 * $die_height}]
set centre_width [expr {$die_width - $fixed_width}]
utl::report [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.2f um, centre %.3f um" \
    $die_width $die_height $part_width $part_height $channel $centre_width]
utl::report [format "top cells %.1f um2, SRAMs %.1f um2, centre utilization %.2f" \
    $cell_area $sram_area [expr {($cell_area + $sram_area) / ($centre_width * ($die_height - 2 * $core_inset))}]]

set core_right [expr {$die_width - $core_inset}]
set core_top [expr {$die_height - $core_inset}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# partitions in one row
# The two western copies are mirrored so that every inner edge faces the centre.
set part_bottom [snap_down [expr {$core_inset + $south_margin}] $row_height]
set part_left [expr {$core_inset + $edge_margin}]
set centre_left [expr {$part_left + 2 * $part_width + $channel}]
set centre_right [expr {$centre_left + $centre_width}]
set lefts [list $part_left [expr {$part_left + $part_width + $channel}] \
    $centre_right [expr {$centre_right + $part_width + $channel}]]
foreach inst $partitions left $lefts orientation {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $left $part_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# SRAMs in the centre
# Their pins are on one edge, so the ring is mirrored to face the code store across a gap of logic
# that holds the broadcast sequencer. The code store sits against the partitions' top edge.
# The ring is centred on the die's middle line, between the centre column's VDD bump in the north row
# and its VSS bump in the south row. At the north edge its VSS current crossed 30 um of M8 to a bump.
set middle [expr {$die_width / 2}]
set part_top [expr {$part_bottom + $part_height}]
set code_left [snap_down [expr {$middle + $pin_gap / 2}] $site_width]
set code_bottom [snap_down [expr {$part_top - $code_height}] $row_height]
place_macro -macro_name [$code_store getName] -location [list $code_left $code_bottom] -orientation R0
set ring_left [snap_down [expr {$middle - $pin_gap / 2 - $ring_width}] $site_width]
set ring_bottom [snap_down [expr {($die_height - $ring_height) / 2}] $row_height]
place_macro -macro_name [$sample_ring getName] -location [list $ring_left $ring_bottom] -orientation MY
$code_store setPlacementStatus FIRM
$sample_ring setPlacementStatus FIRM

# pins as released
# The top keeps the pins of releases 2.0 and 2.1, so that the SoC's wiring and the abstract stay as they
# were in both speed grades. A port without a row, or a row without a port, stops the floorplan.
set table [open [file join [file dirname [info script]] pins.txt]]
set placed {}
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins.txt places $name, which is no port of the top"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
}
close $table
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a row in pins.txt: $unplaced"
}

# rows, taps and keep-outs around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

check_macros
write_stage 1_floorplan
