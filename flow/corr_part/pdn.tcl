source [file dirname [info script]]/setup.tcl
read_stage 1_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M5 straps run north-south, so every M8 strap of the top crosses every pair and lands on it through
# a via stack; their M5 shapes are the partition's supply pins.
# The grid is fed only where the top's M8 straps land, about 19.4 um apart, and each memory draws
# its current through the few straps across its 8.36 um width. Straps of 0.408 um every 2.16 um hold
# the drop at the delay-line memories near 1.1%, where 0.12 um every 5.4 um gave 6%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.16 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories
# Their supply pins are M4 rails across the whole macro, taken up by the M5 straps that pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# pads of the vias onto memory rails
# The grid makes the M4 pad of a via onto a memory's supply rail as tall as the rail (96 nm), and the
# deck forbids M4 of an even multiple of the 24 nm minimum width. Cut pitch, array limits and fixed vias
# leave that pad as it is, so each such via is redrawn with its pad cut to the height of its cuts.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set step [expr {2 * [$m4 getWidth]}]
set trimmed {}
foreach via [$block getVias] {
    set pad ""
    set cuts {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
            set pad $box
        } elseif {[$box getTechLayer] eq $v4} {
            lappend cuts [$box yMin] [$box yMax]
        }
    }
    if {$pad eq "" || [llength $cuts] == 0 || [$pad getDY] % $step != 0} continue
    set copy [odb::dbVia_create $block [$via getName]_trimmed]
    foreach box [$via getBoxes] {
        if {$box eq $pad} {
            odb::dbBox_create $copy $m4 [$box xMin] [tcl::mathfunc::min {*}$cuts] [$box xMax] [tcl::mathfunc::max {*}$cuts]
        } else {
            odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set trimmed [$via getName] $copy
}
set count 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        set vias [lmap box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {![dict exists $trimmed [[$box getBlockVia] getName]]} continue
            set box
        }]
        foreach box $vias {
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire [dict get $trimmed [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr count
        }
    }
}
puts "grid vias with trimmed M4 pads: $count"
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
