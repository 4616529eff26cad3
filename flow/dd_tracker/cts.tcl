source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
read_stage 5_place
set reports $results/reports
file mkdir $reports

# clock wires
# The platform's clock estimate takes about 2.7 times M5's resistance and would grow the tree for wires it
# never gets.
set_wire_rc -clock -layer M5

# H-tree from the entry to the four partitions
source [file join [file dirname [info script]] htree.tcl]

# the top's own taps on the root
# Core registers, the units' clock gates and the memories' gates hang on one tap, the AXI clock gate on
# another, so that each branch can be delayed to the partitions' insertion on its own. The divider's gate
# is found by its instance, since the units' gates are the same cell.
set memory_gates {}
set gate_clocks {}
set core_clocks {}
foreach iterm $top_loads {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        error "memory clock pin [$inst getName] on clk: every memory clock is behind its gate"
    } elseif {[string match ICGx4* [$master getName]]} {
        lappend memory_gates $inst
    } elseif {[string match ICG* [$master getName]] && [string match *u_axi_clock_gate* [$inst getName]]} {
        lappend gate_clocks $iterm
    } else {
        lappend core_clocks $iterm
    }
}
if {[llength $gate_clocks] != 1} {
    error "expected one AXI clock gate on clk, found [llength $gate_clocks]"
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
set tap_master BUFx4_ASAP7_75t_L
set core_tap [place_buffer clk_core_tap $tap_master [expr {$entry_x - 6}] $root_y]
set axi_tap [place_buffer clk_axi_tap $tap_master [expr {$entry_x + 6}] $root_y]
foreach tap [list $core_tap $axi_tap] {
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $root_net
}
set core_net [new_clock_net clk_core]
[$core_tap findITerm Y] connect $core_net
foreach iterm $core_clocks {
    $iterm connect $core_net
}
set gate_net [new_clock_net clk_axi_gate]
[$axi_tap findITerm Y] connect $gate_net
[lindex $gate_clocks 0] connect $gate_net
set axi_gate [[lindex $gate_clocks 0] getInst]
set axi_net [[$axi_gate findITerm GCLK] getNet]
utl::report "taps: [llength $core_clocks] core registers, [llength $memory_clocks] memory clocks, AXI gate [$axi_gate getName]"

# memory clock gates off the net
# The tree builder would give the memories' gates a tree of their own, balanced apart from the registers,
# so they join the register tree once it stands.
foreach gate $memory_gates {
    [$gate findITerm CLK] disconnect
}

# trees behind the unit gates, then below the taps
# Only listed nets get a tree. The builder balances a tree against the delay behind the gates that it
# reaches, so the trees behind the gates are built first, the innermost first, and the taps' last. LVT
# buffers of one family. The gates are kept single, because the constraints find the AXI clock by its
# gate.
proc gate_above {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        return [gate_above [[$driver findITerm A] getNet]]
    }
    return ""
}
set axi_name [$axi_gate getName]
set gate_nets {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] || [string match ICGx4* $name] || [$inst getName] eq $axi_name} {
        continue
    }
    set depth 0
    for {set above [gate_above [[$inst findITerm CLK] getNet]]} {$above ne "" && $above ne $axi_name} \
            {set above [gate_above [[[$block findInst $above] findITerm CLK] getNet]]} {
        incr depth
    }
    dict lappend gate_nets $depth [[[$inst findITerm GCLK] getNet] getName]
}
set tree_options [list -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30 \
    -max_sink_slew 60 -apply_ndr none -no_gate_clones]
foreach depth [lsort -integer -decreasing [dict keys $gate_nets]] {
    utl::report "trees behind [llength [dict get $gate_nets $depth]] gates at depth $depth"
    clock_tree_synthesis -clk_nets [dict get $gate_nets $depth] {*}$tree_options
}
clock_tree_synthesis -clk_nets [list [$core_net getName] [$axi_net getName]] {*}$tree_options

# memory clock gates onto the register tree
# Each memory clock pin gets a BUFx12f behind its gate, and the gate is driven from the input of the core
# leaf buffer nearest to it, so that the pin is clocked with the registers around it and the leaf keeps
# its slew. Leaves behind a unit's gate are passed over, since their clock stops with that unit.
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
foreach iterm $core_clocks {
    set net [$iterm getNet]
    if {[dict exists $leaves $net]} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match ICG* [[[$driver getInst] getMaster] getName]]
                && [ungated [[[$driver getInst] findITerm A] getNet]]} {
            dict set leaves $net [$driver getInst]
        }
    }
}
set index 0
foreach gate $memory_gates iterm $memory_clocks {
    lassign [box_centre [$gate getBBox]] gate_x gate_y
    set best ""
    dict for {net driver} $leaves {
        lassign [box_centre [$driver getBBox]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no core leaf buffer for [$gate getName]"
    }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_memory_$index]
    set net [new_clock_net clknet_memory_$index]
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    utl::report [format "%s clocked by %s behind %s, from the input of %s, %.1f um away" \
        [[$iterm getInst] getName] [$buffer getName] [$gate getName] [$best getName] $best_distance]
    incr index
}

# supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# delay on a tap
# Buffers go in ahead of the tap, beside the root, and stay as placed.
set delay_master BUFx2_ASAP7_75t_L
set delay_cells {}
proc lengthen {tap count} {
    global block db dbu delay_master
    set input [$tap findITerm A]
    lassign [box_centre [$tap getBBox]] x y
    for {set i 0} {$i < $count} {incr i} {
        set name [$tap getName]_delay_[incr ::delay_count([$tap getName])]
        set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
        set net [new_clock_net ${name}_net]
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend ::delay_cells $name [$net getName]
        set input [$buffer findITerm A]
    }
    global_connect
}

# branch arrivals at the slow corner
proc branch_figures {} {
    set partition [mean [lmap entry [partition_insertions SS] { expr {[lindex $entry 1] + [lindex $entry 2]} }]]
    set core [mean [lmap pin [register_clock_pins clk] { clock_arrival $pin SS }]]
    set axi [mean [lmap pin [register_clock_pins axi_clk] { clock_arrival $pin SS }]]
    list $partition $core $axi
}

# core registers to the partitions' insertion, the AXI registers to it as well
# One delay cell measures the step, then the rest of the gap is filled in whole cells.
lassign [branch_figures] partition core axi
utl::report [format "before balancing at SS: partitions %.1f ps, core %.1f ps, AXI %.1f ps" $partition $core $axi]
foreach tap [list $core_tap $axi_tap] {
    set key [expr {$tap eq $core_tap ? 1 : 2}]
    set gap [expr {$partition - [lindex [branch_figures] $key]}]
    if {$gap < 10} continue
    lengthen $tap 1
    estimate_parasitics -placement
    set step [expr {$gap - ($partition - [lindex [branch_figures] $key])}]
    set count [expr {int(round(($gap - $step) / $step))}]
    utl::report [format "%s: %.1f ps short, %.1f ps a cell, %d more" [$tap getName] $gap $step $count]
    if {$count > 0} {
        lengthen $tap $count
        estimate_parasitics -placement
    }
}
detailed_placement
estimate_parasitics -placement

# The repairs leave the H-tree, the taps and their delay cells as built.
set_dont_touch [concat [list [$clock_net getName]] $htree_names $htree_cells [list [$core_tap getName] \
    [$axi_tap getName] [$gate_net getName]] $::delay_cells]

set stream [open $reports/cts_clock.txt w]
foreach corner $corners {
    set core [lmap pin [register_clock_pins clk] { clock_arrival $pin $corner }]
    set axi [lmap pin [register_clock_pins axi_clk] { clock_arrival $pin $corner }]
    set partitions [partition_insertions $corner]
    set arrivals [lmap entry $partitions { lindex $entry 1 }]
    foreach entry $partitions {
        puts $stream [format "%s %s arrival %.1f ps, inside %.1f ps" $corner {*}$entry]
    }
    puts $stream [format "%s tap spread %.1f ps" $corner \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    puts $stream [format "%s partitions %.1f ps, core %.1f to %.1f ps (mean %.1f), AXI %.1f to %.1f ps (mean %.1f)" \
        $corner [mean [lmap entry $partitions { expr {[lindex $entry 1] + [lindex $entry 2]} }]] \
        [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [mean $core] \
        [tcl::mathfunc::min {*}$axi] [tcl::mathfunc::max {*}$axi] [mean $axi]]
}
close $stream
utl::report [exec cat $reports/cts_clock.txt]

# threshold voltage on the built tree, then timing repair at both corners
# Hold is repaired after the swaps, which shorten paths too.
repair_design -slew_margin 5
source [file join [file dirname [info script]] .. common vt_stage.tcl]
vt_stage $reports/vt_cts.txt 25 0.20 SS

# Output budgets count from the mean arrival of clk at its registers. Timed flat, the partitions' registers
# count too, and put that mean about 75 ps ahead of the top's own registers', which this session measures,
# so the paths to output ports are brought 80 ps further.
vt_stage $reports/vt_cts_outputs.txt 105 0.20 SS [all_outputs]
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
write_stage 6_cts

# reports
estimate_parasitics -placement
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
write_slacks $reports/cts_summary.txt
