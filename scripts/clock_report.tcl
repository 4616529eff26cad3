source [file join [file dirname [info script]] .. flow dd_tracker corners.tcl]
source [file join [file dirname [info script]] .. flow dd_tracker clock_figures.tcl]
set stage $::env(STAGE)
set ::clock_tree_built 1
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $results/reports
file mkdir $reports

# extracted parasitics where the stage has them
if {[file exists $results/$stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $results/$stage.spef
    }
    set parasitics "extracted ($stage.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# limits of the specification, in ps
set limits {tap_spread 15 partition_insertion 595 axi_insertion 420 skew 100}
set axi_window 80
set htree_match 0.02

# The partition views give the earliest and latest flop's clock path with the early and late derates.
# Dividing them out gives the nominal path, which is compared with the top's midway arrivals.
set ocv 0.05

set rows {}
set failures {}
proc check {name corner value limit {sense max}} {
    global rows failures
    set failed [expr {$sense eq "max" ? $value > $limit : $value < $limit}]
    set relation [expr {$sense eq "max" ? "at most" : "at least"}]
    lappend rows [format "%-24s %-3s %8.1f ps  %s %.1f ps  %s" $name $corner $value $relation $limit \
        [expr {$failed ? "FAIL" : "pass"}]]
    if {$failed} {
        lappend failures [format "%s %.1f ps at %s, %s %.1f" $name $value $corner $relation $limit]
    }
}

foreach corner $corners {
    # partition taps and the flops behind them
    set arrivals {}
    set earliest {}
    set latest {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == corr_part" *] -filter "name == clk"] {
        set arrival [clock_arrival $pin $corner]
        lassign [view_tree_paths $corner [get_property $pin slew_max]] shortest longest
        lappend arrivals $arrival
        lappend earliest [expr {$arrival + $shortest / (1 - $ocv)}]
        lappend latest [expr {$arrival + $longest / (1 + $ocv)}]
        lappend rows [format "%-24s %-3s %8.1f ps  flops %.1f to %.1f ps" [get_full_name $pin] $corner $arrival \
            [lindex $earliest end] [lindex $latest end]]
    }
    set core [lmap pin [register_clock_pins clk] { clock_arrival $pin $corner }]
    set axi [lmap pin [register_clock_pins axi_clk] { clock_arrival $pin $corner }]
    set partition_mean [expr {([mean $earliest] + [mean $latest]) / 2}]
    lappend rows [format "%-24s %-3s %8.1f ps  %.1f to %.1f ps over %d registers" "core registers" $corner [mean $core] \
        [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [llength $core]]
    lappend rows [format "%-24s %-3s %8.1f ps  %.1f to %.1f ps over %d registers" "AXI registers" $corner [mean $axi] \
        [tcl::mathfunc::min {*}$axi] [tcl::mathfunc::max {*}$axi] [llength $axi]]

    check tap_spread $corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        [dict get $limits tap_spread]
    check partition_insertion $corner [tcl::mathfunc::max {*}$latest] [dict get $limits partition_insertion]
    check axi_insertion $corner [tcl::mathfunc::max {*}$axi] [dict get $limits axi_insertion]
    check axi_window_low $corner [tcl::mathfunc::min {*}$axi] [expr {$partition_mean - $axi_window}] min
    set all [concat $earliest $latest $core $axi]
    check skew $corner [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [dict get $limits skew]
}

# port registers of each interface
# Ports are walked on the timer's arcs in func mode. Ports held constant in operation (scan_en, test_mode
# and the top's own scan outputs) reach no register, and the partitions' scan ports end on a partition.
set interfaces [dict create \
    sample [list clk [get_ports sample_*]] \
    nco [list clk [get_ports nco_*]] \
    meas [list clk [get_ports meas_*]] \
    axi [list axi_clk [lsearch -all -inline -not -exact [get_ports axi_*] [get_ports axi_aclk]]] \
    reset_scan [list clk [get_ports {por_n rst_n scan_en test_mode scan_in[*] scan_out[*]}]]]

proc port_registers {ports clock} {
    set registers {}
    foreach pin [register_clock_pins $clock] {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    set partitions [lmap cell [get_cells -filter "ref_name == corr_part" *] { get_full_name $cell }]
    set found {}
    set on_partition 0
    set unreached {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -flat -endpoints_only]
        } else {
            set ends [get_fanin -to $port -flat -startpoints_only]
        }
        set hits 0
        set partition 0
        foreach pin $ends {
            set cell [get_full_name [$pin instance]]
            if {[dict exists $registers $cell]} {
                dict set found $cell [dict get $registers $cell]
                incr hits
            } elseif {$cell in $partitions} {
                set partition 1
            }
        }
        if {$hits} continue
        if {$partition} {
            incr on_partition
        } else {
            lappend unreached [get_full_name $port]
        }
    }
    list [dict values $found] [llength $ports] $on_partition [lsort -dictionary $unreached]
}

set port_pins {}
foreach {name interface} $interfaces {
    lassign $interface clock ports
    lassign [port_registers $ports $clock] pins count on_partition unreached
    dict set port_pins $name $pins
    lappend rows [format "port_registers %-10s %d ports, %d end on a partition, %d reach no %s register%s" $name $count \
        $on_partition [llength $unreached] $clock [expr {[llength $unreached] ? " ([join $unreached { }])" : ""}]]
    if {![llength $pins]} {
        lappend failures "port_insertion $name: its ports reach no $clock register"
    }
}
foreach corner $corners {
    dict for {name pins} $port_pins {
        if {![llength $pins]} continue
        set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
        lappend rows [format "port_insertion %-10s %-3s %6.1f ps (%.1f to %.1f) over %d registers" $name $corner \
            [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    lappend rows [format "port_insertion %-10s %-3s %6.1f ps at the pin" axi_aclk $corner \
        [clock_arrival [get_ports axi_aclk] $corner]]
}

# routed wire of one net as a graph
# Segment ends and vias are nodes, and T-joins split the segments.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "[$net getName] is not routed"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set segments {}
    set vias {}
    set previous ""
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            1 {
                set layer [[$decoder getLayer] getName]
                set previous [dict get $points [$decoder getJunctionValue]]
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                set node [list $x $y $layer]
                if {$previous ne "" && [lrange $previous 0 1] ne [list $x $y]} {
                    lappend segments [list $previous $node]
                }
                set previous $node
                dict set points [$decoder getJunctionId] $node
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lassign $previous x y
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set node [list $x $y $layer]
                lappend vias [list [list $x $y $bottom] [list $x $y $top]]
                set previous $node
                dict set points [$decoder getJunctionId] $node
            }
            12 {
                break
            }
        }
    }

    # nodes inside a segment of their layer split it
    set nodes [lsort -unique [concat {*}$segments {*}$vias]]
    set edges {}
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1 layer
        lassign $to x2 y2
        set inside [list $from $to]
        foreach node $nodes {
            lassign $node x y other
            if {$other ne $layer} continue
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend inside $node
            }
        }
        set inside [lsort -unique $inside]
        set inside [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $inside]
        for {set i 1} {$i < [llength $inside]} {incr i} {
            lassign [lindex $inside [expr {$i - 1}]] ax ay
            lassign [lindex $inside $i] bx by
            lappend edges [list [lindex $inside [expr {$i - 1}]] [lindex $inside $i] [expr {abs($bx - $ax) + abs($by - $ay)}] $layer]
        }
    }
    foreach via $vias {
        lappend edges [list {*}$via 0 via]
    }
    return $edges
}

# shortest wire from the nodes on one pin to those on another, in microns
proc pin_nodes {edges iterm} {
    global dbu
    set box [$iterm getBBox]
    set margin [expr {round(0.05 * $dbu)}]
    set found {}
    foreach edge $edges {
        foreach node [lrange $edge 0 1] {
            lassign $node x y
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                lappend found $node
            }
        }
    }
    if {![llength $found]} {
        error "no routed wire reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort -unique $found
}
proc wire_between {edges from to} {
    global dbu
    set next {}
    foreach edge $edges {
        lassign $edge a b length
        dict lappend next $a [list $b $length]
        dict lappend next $b [list $a $length]
    }
    set distance {}
    set open {}
    foreach node [pin_nodes $edges $from] {
        dict set distance $node 0
        dict set open $node 0
    }
    set targets [pin_nodes $edges $to]
    while {[dict size $open]} {
        set best ""
        dict for {node value} $open {
            if {$best eq "" || $value < $best_value} {
                set best $node
                set best_value $value
            }
        }
        dict unset open $best
        if {$best in $targets} {
            return [expr {$best_value / double($dbu)}]
        }
        foreach pair [dict get $next $best] {
            lassign $pair node length
            set value [expr {$best_value + $length}]
            if {![dict exists $distance $node] || $value < [dict get $distance $node]} {
                dict set distance $node $value
                dict set open $node $value
            }
        }
    }
    error "the routed wire does not join [[$from getInst] getName] to [[$to getInst] getName]"
}

# H-tree wire from the root to each tap, and its layers
# A tree that can't be traced fails, and the timing figures above still stand.
proc htree_wire {} {
    global block rows failures htree_match dbu
    set root [$block findInst htree_root]
    set lengths {}
    set off_layers 0.0
    set htree_wire 0.0
    foreach side {west east} {
        set branch [$block findInst htree_$side]
        set root_edges [wire_graph [[$root findITerm Y] getNet]]
        set trunk [wire_between $root_edges [$root findITerm Y] [$branch findITerm A]]
        set branch_edges [wire_graph [[$branch findITerm Y] getNet]]
        foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set leg [wire_between $branch_edges [$branch findITerm Y] $iterm]
            lappend lengths [expr {$trunk + $leg}]
            lappend rows [format "%-24s     %8.2f um  trunk %.2f um, branch %.2f um" "htree [[$iterm getInst] getName]" \
                [expr {$trunk + $leg}] $trunk $leg]
        }
    }
    foreach net_name {clk_htree_root clk_htree_west clk_htree_east} {
        foreach edge [wire_graph [$block findNet $net_name]] {
            lassign $edge from to length layer
            if {$layer eq "via"} continue
            set length [expr {$length / double($dbu)}]
            set htree_wire [expr {$htree_wire + $length}]
            set vertical [expr {[lindex $from 0] == [lindex $to 0]}]
            if {!($layer eq "M6" && !$vertical) && !($layer eq "M7" && $vertical)} {
                set off_layers [expr {$off_layers + $length}]
            }
        }
    }
    set match [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    lappend rows [format "%-24s     %8.2f %%   at most %.1f %%  %s" "htree wire match" [expr {100 * $match}] \
        [expr {100 * $htree_match}] [expr {$match > $htree_match ? "FAIL" : "pass"}]]
    if {$match > $htree_match} {
        lappend failures [format "htree_wire_match %.2f %% between root-to-tap lengths, at most %.1f %%" [expr {100 * $match}] \
            [expr {100 * $htree_match}]]
    }
    # Pin access may leave the layers for a short stub at each end.
    set off_share [expr {$off_layers / $htree_wire}]
    lappend rows [format "%-24s     %8.2f um  of %.2f um, at most 5 %%  %s" "htree off M6/M7" $off_layers $htree_wire \
        [expr {$off_share > 0.05 ? "FAIL" : "pass"}]]
    if {$off_share > 0.05} {
        lappend failures [format "htree_layers %.1f um of %.1f um off horizontal M6 and vertical M7" $off_layers $htree_wire]
    }
}
if {[catch htree_wire message]} {
    lappend rows "htree wire               FAIL: $message"
    lappend failures "htree_wire $message"
}

set stream [open $reports/clock_report.txt w]
puts $stream "clock report of $stage, parasitics $parasitics"
puts $stream "arrivals are midway between early and late; partition flops from the views' clock paths"
foreach row $rows {
    puts $stream $row
}
puts $stream [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
close $stream
utl::report [exec cat $reports/clock_report.txt]
if {[llength $failures]} {
    error "clock report: [llength $failures] limits missed"
}
