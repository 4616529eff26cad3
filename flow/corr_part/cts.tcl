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

# memory clock gates off the net
# Each macro clock pin is driven by its own strong gate in the memory wrapper. The tree builder would put
# the gates on a branch of their own, balanced apart from the flops, so their clock pins are taken off
# here and join the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set memory_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICGx4* [[$inst getMaster] getName]]} {
        lappend memory_gates $inst
        $iterm disconnect
    }
}
set memory_clocks {}
foreach gate $memory_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend memory_clocks $iterm
        }
    }
}
if {[llength $memory_clocks] != [llength $memory_gates]} {
    error "[llength $memory_gates] memory clock gates drive [llength $memory_clocks] memory clock pins"
}
puts "memory clock gates taken off the tree: [llength $memory_gates]"

# tree
# LVT buffers and a slew aim that keeps the typical corner under 60 ps at the flops. The trees behind
# the gates drive from eight flops to a few hundred, so the small BUFx4 and BUFx6f are offered beside
# BUFx8 and BUFx12f, and each tree's root is sized by its load: a BUFx16f root for every tree put
# 0.3 um2 behind each gate of eight flops.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -max_skew 30 -max_sink_slew 60 -apply_ndr none

# memory clock gates onto the register tree
# A memory's clock pin loads 25 fF, as much as 60 flops, so each pin gets a BUFx12f of its own behind its
# gate. The gate is driven from the input of the leaf buffer nearest to it, so that the pin is clocked
# with the registers around it and the leaf keeps its slew.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Leaves behind a unit's gate are passed over, since their clock stops with that unit.
proc ungated {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        return [ungated [[$driver findITerm A] getNet]]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]
                && [ungated [[[$iterm getInst] findITerm A] getNet]]} {
            dict set leaves $net [$iterm getInst]
        }
    }
}
if {![dict size $leaves]} {
    error "no leaf buffer of the free clock for the memory clock gates"
}
set index 0
foreach gate $memory_gates pin $memory_clocks {
    lassign [centre [$gate getBBox]] gate_x gate_y
    set best ""
    foreach {net driver} $leaves {
        lassign [centre [$driver getBBox]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    lassign [centre [$pin getBBox]] pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s clocked by %s behind %s, from the input of %s, %.1f um away" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$buffer getName] [$gate getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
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

# memory clock pins against the registers around them
# Behind its gate and buffer a memory pin comes about 45 ps after the flops of the leaf that feeds the gate.
# The gate is moved up the tree to the net whose arrival at SS, with the delay through gate and buffer,
# comes nearest to those flops.
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach gate $memory_gates pin $memory_clocks {
    set clock_pin [$gate findITerm CLK]
    set delay [expr {[rise_arrival [pin_of $pin]] - [rise_arrival [pin_of $clock_pin]]}]
    set net [$clock_pin getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        rise_arrival [pin_of $iterm]
    }]
    set target [expr {[tcl::mathfunc::max {*}$sinks] / 2 + [tcl::mathfunc::min {*}$sinks] / 2}]
    set best $net
    set best_error [expr {abs([rise_arrival [pin_of $clock_pin]] + $delay - $target)}]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        if {[llength [$net getBTerms]]} break
        set error [expr {abs([rise_arrival [pin_of $input]] + $delay - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {[$best getName] ne [[$clock_pin getNet] getName]} {
        $clock_pin connect $best
    }
    puts [format "%s: %.1f ps through gate and buffer, clocked from %s, %.1f ps from its leaf's flops" \
        [$gate getName] $delay [$best getName] $best_error]
}
estimate_parasitics -placement
report_tree $reports/cts_tree_balanced.rpt

# threshold voltage on the built tree, then timing repair at both corners
# The swaps aim at 20 ps of setup: the top times the partition by its views, whose minimum period is read
# on the router's extraction, and with the gates' trees the partition signed off at +6.1 ps while the top
# read its minimum period 2.3 ps short. Setup repair changes only the cells of failing paths, since the core
# has room for little more area and a repair of every path undoes the Vt stage for area's sake. Hold is
# repaired after the swaps, which shorten paths too, and gets 10 ps over its target, because the block is 4
# to 6 ps worse in flat timing than alone.
source [file join [file dirname [info script]] .. common vt_stage.tcl]
vt_stage $reports/vt_cts.txt 20 0.20 SS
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
