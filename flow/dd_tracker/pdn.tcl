source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch over the partitions
# Each partition's own IR analysis is fed only where the M8 straps land on its M5 pins, so the straps of
# each net are at most 20 um apart and fit a whole number of times into the partition's height.
set part_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        set part_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set part_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        break
    }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_pitch [expr {floor($part_height / ceil($part_height / 20.0) / 0.08) * 0.08}]
set strap_width 1.6
set strap_offset [expr {$part_bottom + $strap_pitch / 4 - $strap_width / 2 - $core_bottom}]
utl::report [format "M8 straps: pitch %.2f um from %.2f um" $strap_pitch [expr {$core_bottom + $strap_offset}]]

# standard cell grid, with M8 and M9 over the whole die
# M6 and M7 carry no supply at the top, so the clock tree and the signals keep both layers.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Each M8 strap is drawn as four pieces about its centre, so that the M6 pads of the via stacks below stay
# under M6's 640 nm width limit. Four pieces keep at least the cuts of one 1.6 um strap, for the IR drop.
# pdngen drops pieces that are 0.08 um apart, or wider than 0.5 um at 0.12 um apart.
set piece_width 0.46
set piece_gap 0.11
foreach piece {-1.5 -0.5 0.5 1.5} {
    add_pdn_stripe -grid top_grid -layer M8 -width $piece_width -spacing [expr {$strap_pitch / 2 - $piece_width}] \
        -pitch $strap_pitch -offset [expr {$strap_offset + $piece * ($piece_width + $piece_gap)}] -starts_with POWER
}

add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing [expr {12.5 - $strap_width}] \
    -pitch 25 -offset 2 -starts_with POWER
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}

# Default via arrays above M5 break the cut spacing of V6 and V8, so the cuts get an explicit pitch.
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# partitions: via stacks from M8 onto their M5 supply pins
define_pdn_grid -name partition_grid -macro -cells corr_part -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition_grid -layers {M5 M8} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram_grid -macro -cells {fakeram.*} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch 0.078

pdngen
check_supplies

write_stage 2_pdn
