source [file join [file dirname [info script]] setup.tcl]
read_stage 3_reserve

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every DFFHQNxN becomes SDFHxN under the same name. The scan flop has two pins more, which a master
# swap refuses, so the flop is made anew on the nets of its data, clock and output pins.
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    lappend flops $flop
}

# spare flops join the chains like the rest
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend flops $inst
    }
}
set chain_count 8
set chain_limit 500
utl::report "[llength $flops] scan flops in $chain_count chains"
if {[llength $flops] > $chain_count * $chain_limit} {
    error "[llength $flops] flops do not fit $chain_count chains of $chain_limit"
}

# enable
set enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
    [$flop findITerm SE] connect $enable
}

# test enable of the clock gates
# Synthesis ties the SE pin of the gates that it adds low, which would stop their registers in shift, so
# every gate but the divider's, whose test enable is test_mode, takes scan_en, and ties left without a
# load go.
set ties {}
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_axi_clock_gate* [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $enable} {
        lappend ties $net
        $pin connect $enable
    }
    incr gate_count
}
foreach net [lsort -unique $ties] {
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength [$net getITerms]] == [llength $drivers]} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}
utl::report "clock gates on scan_en: $gate_count, [llength [lsort -unique $ties]] tie nets moved"

# first placement, to stitch by location
global_placement -skip_io -density 0.6

# clock domains
# Flops behind the AXI clock gate get chains of their own, so no chain crosses from one clock branch to
# the other and shift needs no lockup latch. A flop's clock is traced up through the unit gates, since
# only the divider's gate makes axi_clk.
proc axi_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        if {[string match *u_axi_clock_gate* [$driver getName]]} {
            return 1
        }
        return [axi_domain $driver]
    }
    return 0
}
set gated {}
set free {}
foreach flop $flops {
    if {[axi_domain $flop]} {
        lappend gated $flop
    } else {
        lappend free $flop
    }
}
set gated_chains [expr {[llength $gated] ? max(1, round($chain_count * [llength $gated] / double([llength $flops]))) : 0}]
set groups [list $free [expr {$chain_count - $gated_chains}] $gated $gated_chains]

# chains by location
# Each group is cut into strips of equal count from west to east, one chain a strip. A chain climbs the
# western half of its strip and comes down the eastern half, so both ends lie toward the south edge.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops outside the centre are the spare flops of the channels and margins. A strip at the end of the row
# takes them all, so they go first, in one sweep from the farthest toward the centre, each to its nearest
# neighbour, and the chain's links between them stay short.
set part_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set centre_left [lindex $part_boxes 1 1]
set centre_right [lindex $part_boxes 2 0]
proc sweep {entries} {
    global centre_left centre_right
    set order {}
    set far -1
    foreach entry $entries {
        set reach [expr {max($centre_left - [lindex $entry 0], [lindex $entry 0] - $centre_right)}]
        if {$reach > $far} {
            set far $reach
            set next $entry
        }
    }
    while {[llength $entries]} {
        lappend order $next
        set entries [lsearch -all -inline -not -exact $entries $next]
        lassign $next x y
        set best ""
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set next $entry
            }
        }
    }
    return $order
}

set chains {}
foreach {members count} $groups {
    if {$count == 0} {
        continue
    }
    set ranked [lsort -integer -index 0 [lmap flop $members { concat [centre_of $flop] $flop }]]
    set size [expr {int(ceil([llength $ranked] / double($count)))}]
    for {set first 0} {$first < [llength $ranked]} {incr first $size} {
        set strip [lrange $ranked $first [expr {$first + $size - 1}]]
        set outside {}
        set inside {}
        foreach entry $strip {
            set x [lindex $entry 0]
            if {$x < $centre_left || $x > $centre_right} {
                lappend outside $entry
            } else {
                lappend inside $entry
            }
        }
        set half [expr {[llength $inside] / 2}]
        set up [lsort -integer -index 1 [lrange $inside 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $inside $half end]]
        lappend chains [lmap entry [concat [sweep $outside] $up $down] { lindex $entry 2 }]
    }
}
foreach chain $chains {
    if {[llength $chain] > $chain_limit} {
        error "a chain of [llength $chain] flops is over $chain_limit"
    }
}

# stitching
# SDFH has only QN, so each chain inverts between flops; the shift test allows for it.
set index 0
foreach chain $chains {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    [[lindex $chain 0] findITerm SI] connect $scan_in
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [[lindex $chain [expr {$position - 1}]] findITerm QN]
        set net [$previous getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${index}_$position"]
            $previous connect $net
        }
        [[lindex $chain $position] findITerm SI] connect $net
    }

    # the port leaves its tie for the chain's last flop
    # An AND with scan_en keeps the port low in operation, as the RTL has it, so the port is constant in
    # the functional mode and the netlist stays equal to the RTL there.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    set last [[lindex $chain end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "scan_link_${index}_end"]
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
    [$gate findITerm A] connect [$last getNet]
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    $port disconnect
    $port connect $gated
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    utl::report "chain $index: [llength $chain] flops"
    incr index
}

global_connect
check_supply_pins
write_stage 4_scan
