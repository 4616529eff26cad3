source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# outlines
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        set part_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
        set part_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        break
    }
}

# bump columns
# The SoC's bumps form an area array on a 50 um pitch centred on the die, on a 0.1 um grid, with each
# 16 um pad inside the die.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {round(($die_width - $bump_pitch * ($bump_columns - 1)) / 2 * 10) / 10.0}]

# Wide straps on M8 and M9 are drawn as sets of narrow pieces, because the deck allows no wire over 2 um
# and the pieces keep the M6 pads of the via stacks below M6's 640 nm width limit. pdngen keeps pieces of
# 0.46 um at 0.11 um apart.
# Offsets place the centre lines of the pieces.
set piece_width 0.46
set piece_step 0.57

# M9 over each bump column
# A VDD set lies to the west of the column's centre line and a VSS set to the east, 1 um apart, so the
# straps of both nets pass under every bump. Each set is 42 pieces (23.8 um) wide.
set m9_pieces 42
set m9_gap 1.0

# M8 over the partitions
# Each net has sets of eight pieces (4.45 um), repeating every tenth of the partition's height (9.72 um)
# from a quarter step above its bottom edge, with VSS half a step above VDD. Each piece lands on the
# partition's M5 supply pins.
set m8_pieces 8
set m8_pitch [expr {$part_height / 10}]
set m8_set [expr {$m8_pieces * $piece_step - ($piece_step - $piece_width)}]
set m8_first [expr {$part_bottom + $m8_pitch / 4 - $m8_set / 2 + $piece_width / 2}]
utl::report [format "M8: %d pieces every %.2f um from %.3f um; M9: %d columns from %.1f um" \
    $m8_pieces $m8_pitch $m8_first $bump_columns $first_column]

# standard cell grid, with M8 and M9 over the whole die
# M6 and M7 carry no supply at the top, so the clock tree and the signals keep both layers.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins

# M5 pairs every 2.7 um
# At 5.4 um the rails and M5 from the clock buffers west of the code store to the M8 pieces took 7.2 mV
# of the top's own drop.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

for {set piece 0} {$piece < $m8_pieces} {incr piece} {
    set vdd_offset [expr {fmod($m8_first + $piece * $piece_step - $core_bottom, $m8_pitch)}]
    set vss_offset [expr {fmod($vdd_offset + $m8_pitch / 2, $m8_pitch)}]
    add_pdn_stripe -grid top_grid -layer M8 -width $piece_width -pitch $m8_pitch -offset $vdd_offset -nets VDD
    add_pdn_stripe -grid top_grid -layer M8 -width $piece_width -pitch $m8_pitch -offset $vss_offset -nets VSS
}

for {set piece 0} {$piece < $m9_pieces} {incr piece} {
    set vdd_centre [expr {$first_column - $m9_gap / 2 - $piece_width / 2 - $piece * $piece_step}]
    set vss_centre [expr {$first_column + $m9_gap / 2 + $piece_width / 2 + $piece * $piece_step}]
    set vdd_offset [expr {fmod($vdd_centre - $core_left + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top_grid -layer M9 -width $piece_width -pitch $bump_pitch -offset $vdd_offset -nets VDD
    add_pdn_stripe -grid top_grid -layer M9 -width $piece_width -pitch $bump_pitch -offset [expr {$vss_centre - $core_left}] -nets VSS
}

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}

# Default via arrays above M5 break the cut spacing of V6 and V8, so the cuts get an explicit pitch.
# Two by two cuts at each M8 and M9 crossing hold the via drop far below the straps' own.
# Over the top's own logic and the SRAMs, each stack from M5 to M8 is one row of cuts, so its M6 and M7 pads
# leave tracks between the M8 pieces for the signals over the centre.
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114 -max_rows 2 -max_columns 2

# via stacks from M8 onto the partitions' M5 supply pins
define_pdn_grid -name partition_grid -macro -cells corr_part -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partition_grid -layers {M5 M8} -cut_pitch 0.078

# M5 straps across the code store's M4 supply pins
define_pdn_grid -name sram_grid -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 1

# M5 straps across the sample ring's M4 supply pins
# The ring draws as much as the code store on a quarter of its area. At a 2.16 um pitch its pins, their
# cuts to M5 and the one-cut stacks to M8 took about 2.3 mV of the top's own VSS drop.
define_pdn_grid -name ring_grid -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid ring_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid ring_grid -layers {M4 M5}
add_pdn_connect -grid ring_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 1

pdngen
check_supplies

write_stage 2_pdn
