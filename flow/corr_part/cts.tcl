set corners {SS FF}
source [file dirname [info script]]/setup.tcl
read_stage 4_place
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# clock wires
# The tree is estimated and routed on M4 and M5 above its leaf nets. The platform's clock estimate takes
# about 2.7 times M5's resistance and would grow the tree for wires it never gets.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# memory clock pins off the net
# The tree builder would put the macros on a tree of their own, balanced apart from the flops, so
# their clock pins are taken off here and join the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend memory_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "memory clock pins taken off the tree: [llength $memory_clocks]"

# tree
# LVT buffers of one family, a BUFx16f root beside the south pin, and a slew aim that keeps the
# typical corner under 60 ps at the flops.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 30 -max_sink_slew 60 \
    -apply_ndr none

# memory clock pins onto the register tree
# A memory's clock pin loads 25 fF, as much as 60 flops, so each memory gets a BUFx12f of its own at its
# pin, driven from the input of the leaf buffer nearest the pin. It is then clocked with the registers
# around it, and the leaf keeps its slew.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves $net [$iterm getInst]
        }
    }
}
set memories [lsort -unique [lmap iterm $memory_clocks { [$iterm getInst] getName }]]
foreach name $memories {
    set pins [lmap iterm $memory_clocks {
        if {[[$iterm getInst] getName] ne $name} continue
        set iterm
    }]
    lassign [centre [[lindex $pins 0] getBBox]] pin_x pin_y
    set best ""
    foreach {net driver} $leaves {
        lassign [centre [$driver getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set index [lsearch -exact $memories $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from the input of %s, %.1f um away" $name [$buffer getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# supplies of the tree
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# tree figures
# Insertion and skew at each corner, over the flops and the memories' clock pins.
proc report_tree {file} {
    set stream [open $file w]
    foreach corner {SS FF} {
        puts $stream "corner $corner"
        foreach command [list "report_clock_latency -scenes $corner" "report_clock_skew -scenes $corner" \
            "report_clock_skew -hold -scenes $corner"] {
            with_output_to_variable text { eval $command -digits 1 }
            puts $stream $text
        }
        foreach iterm $::memory_clocks {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
            puts $stream "[get_full_name $pin]: $text"
        }
    }
    close $stream
}
report_tree $reports/cts_tree.rpt

# threshold voltage on the built tree, then timing repair at both corners
# Setup repair changes only the cells of failing paths, since the core has room for little more area and a
# repair of every path undoes the Vt stage for area's sake. Hold is repaired after the swaps, which shorten
# paths too, and gets 10 ps over its target, because the block is 4 to 6 ps worse in flat timing than alone.
source [file join [file dirname [info script]] .. common vt_stage.tcl]
vt_stage $reports/vt_cts.txt 10 0.20 SS
repair_failing_setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
write_stage 5_cts

# reports
estimate_parasitics -placement
report_tree $reports/cts_tree_repaired.rpt
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
write_slacks $reports/cts_summary.txt
