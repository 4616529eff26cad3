source [file dirname [info script]]/setup.tcl
read_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# SDFHxN has the pins of DFFHQNxN and SE and SI, with the same QN, so the swap keeps the function and
# the polarity of every register. The master can't be swapped in place across unlike pins, so each
# flop is made anew under its own name.
set scan_en [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets [lmap pin {CLK D QN VDD VSS} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN VDD VSS} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    lappend flops $inst
}
set unswapped [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match SDFH* [$master getName]] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    $inst getName
}]
if {[llength $unswapped]} {
    error "flops without a scan twin: [lrange $unswapped 0 9]"
}

# spare flops join the chains like the rest
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        lappend flops $inst
    }
}
puts "scan flops: [llength $flops]"

# first placement, for stitching by location
global_placement -density 0.65 -skip_io

# chains
# Flops are split by x into 12 strips of equal count, west to east. Each chain runs up the west half of
# its strip and back down the east half, so it starts and ends beside its own ports on the south edge.
set chain_count 12
set chain_limit 500
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A chain visits the flops of one clock gate in one run. Each step from a flop to the next on another
# gate's branch is a shift path between two branches of the tree, and needs hold buffers where the
# second branch is the later, so the runs are kept few: the gates' groups follow each other by their
# mean height, and each group is walked in a serpentine.
proc clock_group {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
proc serpentine {members upward} {
    global dbu
    set bin [expr {2 * $dbu}]
    set groups {}
    foreach inst $members {
        dict lappend groups [clock_group $inst] $inst
    }
    set heights [lmap {group insts} $groups {
        set sum 0
        foreach inst $insts {
            incr sum [lindex [centre $inst] 1]
        }
        list $group [expr {($upward ? 1 : -1) * $sum / [llength $insts]}]
    }]
    set order {}
    foreach entry [lsort -integer -index 1 $heights] {
        set keyed [lmap inst [dict get $groups [lindex $entry 0]] {
            lassign [centre $inst] x y
            set row [expr {$y / $bin}]
            list $inst [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}]
        }]
        lappend order {*}[lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
    }
    return $order
}
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]] { lindex $entry 0 }]
set total [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $by_x $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]

    # chain end
    # The scan output gate is held at 0 in operation, so no repair times its input. On a flop with other
    # loads the gate is left on whatever leaf of the net's repeaters the repair gives it (on the reset
    # register, four repeaters down and 31 um from its pin), and the views carry that delay to the top.
    # So the chain ends on the flop nearest its end whose QN has one load inside the partition, and never
    # on the first stage of a synchroniser, whose capture may be metastable.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set last [lindex $order $index]
        set net [[$last findITerm QN] getNet]
        if {[string match -nocase *sync* [$last getName]] || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] == 2} break
    }
    if {$index < 0} {
        error "chain $chain has no flop with a single load to end on"
    }
    lappend chains [concat [lreplace $order $index $index] [list $last]]
    set start $end
}

# stitching
# SDFH has QN alone, so each flop shifts in the complement of the one before it.
set ends {}
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    lappend ends $net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] }
    }
    $port disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        odb::dbNet_destroy $old
    }
    puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# tie cells that drove the scan outputs before stitching
foreach inst [lsort -unique $ties] {
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} { odb::dbNet_destroy $net }
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# scan enable tree
# Case analysis holds scan_en in both modes, so repairs see no slew on it. The tree is built here by
# location, with a leaf buffer for every 32 flops along each chain, a branch buffer for each chain and
# a root beside the pin, and is kept from later repairs.
set leaf_size 32
proc add_buffer {name master loads} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $loads {
        lassign [centre [$load getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $load connect $net
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return [$inst findITerm A]
}
set branches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set leaves {}
    for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
        set group [lmap inst [lrange $order $first [expr {$first + $leaf_size - 1}]] { $inst findITerm SE }]
        lappend leaves [add_buffer scan_en_leaf_${chain}_[expr {$first / $leaf_size}] BUFx4_ASAP7_75t_R $group]
    }
    lappend branches [add_buffer scan_en_branch_$chain BUFx6f_ASAP7_75t_R $leaves]
}

# test enable of the clock gates
# The RTL's gates take scan_en, and synthesis ties the SE pin of the gates that it adds low, which would
# stop their registers in shift. Each gate takes scan_en from the nearest leaf of the flops' enable
# tree, since the gates lie scattered among the flops, and the ties left without a load go.
set enable_leaves [lmap inst [$block getInsts] {
    if {![string match scan_en_leaf_* [$inst getName]]} continue
    set inst
}]
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $scan_en} {
        lappend ties $net
    }
    lassign [centre $inst] x y
    set best ""
    foreach leaf $enable_leaves {
        lassign [centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect [[$best findITerm Y] getNet]
    incr gates
}
foreach net [lsort -unique $ties] {
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength [$net getITerms]] == [llength $drivers]} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}
puts "clock gates on scan_en: $gates, of them tied low by synthesis: [llength [lsort -unique $ties]] nets"

set root [add_buffer scan_en_root BUFx12f_ASAP7_75t_R $branches]
foreach iterm [$scan_en getITerms] {
    if {[$iterm getInst] ne [$root getInst]} {
        $iterm disconnect
    }
}
$root connect $scan_en
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
[$root getInst] setLocation [$pin xMin] [[$block getCoreArea] yMin]

# chain outputs
# Each scan output is the chain's last QN gated by scan_en, so it stays low in operation as the RTL
# has it, and the outputs need no exception in an equivalence check with scan_en at 0. The gate drives
# the port through a buffer of its own, because port buffering passes over a net that case analysis
# holds at 0.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx3_ASAP7_75t_R] scan_out_buffer_$chain]
    [$gate findITerm A] connect [lindex $ends $chain]
    [$gate findITerm B] connect [[[[lindex $branches $chain] getInst] findITerm Y] getNet]
    set net [odb::dbNet_create $block scan_out_gate_${chain}_out]
    [$gate findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [odb::dbNet_create $block scan_out_buffer_${chain}_out]
    [$buffer findITerm Y] connect $net
    $port connect $net
    set pin [[lindex [$port getBPins] 0] getBBox]
    foreach inst [list $gate $buffer] {
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        $inst setLocation [$pin xMin] [[$block getCoreArea] yMin]
        $inst setPlacementStatus PLACED
    }
}

# the tree stays as built
$scan_en setDoNotTouch 1
foreach inst [$block getInsts] {
    if {![string match scan_en_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# check
foreach chain $chains {
    if {[llength $chain] > $chain_limit} {
        error "a chain holds [llength $chain] flops, over the limit of $chain_limit"
    }
}
detailed_placement
write_stage 3_scan
