source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
set ::clock_tree_built 1

# released routed top
set results $::env(RELEASE)
read_stage 6_route
set results $::env(RESULTS)
foreach corner $corners {
    read_spef -corner $corner $::env(RELEASE)/6_route.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

set htree_names [lmap net [$block getNets] {
    if {![string match clk_htree_* [$net getName]]} continue
    $net getName
}]
keep_net_layers $htree_names M6-M7

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
remove_fillers
set released [$block getInsts]
global_route -start_incremental

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the released layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# new cells, each with its pins and nets
set added {}
proc add_cell {name master connections} {
    global added
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        if {$net eq "new"} {
            set net [odb::dbNet_create $block ${name}_out]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    return $inst
}

proc output_of {inst} {
    [$inst findITerm Y] getNet
}

# the loads of a net move to another net, its driver stays
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# lost count saturates
# lost[i] counts while losing is high, and the count's logic reads losing only through the losing flop's QN
# and the buffers behind it. For the count alone that QN is replaced by QN or all ones, so the count holds
# at 65,535. The scan link that shares the buffers stays on them, or shift would pass through the gate.
set losing_n [pin_net [register {u_meas_out.losing$_SDFF_PP0_}] QN]
set lost_n [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    pin_net [register "u_meas_out.lost\[$bit\]\$_SDFFE_PP0P_"] QN
}]
set count_loads {}
set nets [list $losing_n]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [pin_net [$iterm getInst] Y]
        } else {
            lappend count_loads $iterm
        }
    }
}
utl::report "[llength $count_loads] loads of losing in the count"

set zero_low [add_cell eco1_lost_zero_0 OR5x1_ASAP7_75t_R [list \
    A [lindex $lost_n 0] B [lindex $lost_n 1] C [lindex $lost_n 2] D [lindex $lost_n 3] E [lindex $lost_n 4] Y new]]
set zero_middle [add_cell eco1_lost_zero_1 OR5x1_ASAP7_75t_R [list \
    A [lindex $lost_n 5] B [lindex $lost_n 6] C [lindex $lost_n 7] D [lindex $lost_n 8] E [lindex $lost_n 9] Y new]]
set zero_high [add_cell eco1_lost_zero_2 OR5x1_ASAP7_75t_R [list \
    A [lindex $lost_n 10] B [lindex $lost_n 11] C [lindex $lost_n 12] D [lindex $lost_n 13] E [lindex $lost_n 14] Y new]]
set low_full [add_cell eco1_lost_low_full NOR3x1_ASAP7_75t_R [list \
    A [output_of $zero_low] B [output_of $zero_middle] C [output_of $zero_high] Y new]]
set top_bit [add_cell eco1_lost_top INVx1_ASAP7_75t_R [list A [lindex $lost_n 15] Y new]]
set count_hold [odb::dbNet_create $block eco1_lost_count_hold]
foreach iterm $count_loads {
    $iterm disconnect
    $iterm connect $count_hold
}
add_cell eco1_lost_hold AO21x1_ASAP7_75t_R [list \
    A1 [output_of $low_full] A2 [output_of $top_bit] B $losing_n Y $count_hold]

# MEAS_LOST flag
# The flag shares the clear and reset terms of BLOCK_OVERRUN, the flag beside it in STATUS, taken from that
# flag's next-state gate: D = !(A1 A2 A3 + B1 B2 B3 + C), with B3 the STATUS clear and C the core reset.
set neighbour [register {u_reg_file.status_block_overrun$_SDFF_PP0_}]
set inverter [[pin_net $neighbour D] getFirstOutput]
set next_gate [[[$inverter getInst] findITerm A] getNet]
set next_gate [[$next_gate getFirstOutput] getInst]
if {[[$next_gate getMaster] getName] ne "AO331x1_ASAP7_75t_R"} {
    error "BLOCK_OVERRUN's next state is no longer formed by one AO331 gate"
}
set status_clear [pin_net $next_gate B3]
set core_reset [pin_net $next_gate C]

set flag_name {u_reg_file.status_meas_lost$_SDFF_PP0_}
set flag_n [odb::dbNet_create $block eco1_meas_lost_n]
set data_bit [add_cell eco1_clear_bit INVx1_ASAP7_75t_R [list \
    A [pin_net [register {u_reg_file.write_slot_data[3]$_DFFE_PP_}] QN] Y new]]
set flag_keep_n [add_cell eco1_meas_lost_keep_n AO21x1_ASAP7_75t_R [list \
    A1 $status_clear A2 [output_of $data_bit] B $flag_n Y new]]
set flag_next [add_cell eco1_meas_lost_next AOI21x1_ASAP7_75t_R [list \
    A1 $losing_n A2 [output_of $flag_keep_n] B $core_reset Y new]]
set flag [add_cell $flag_name SDFHx1_ASAP7_75t_R [list D [output_of $flag_next] QN $flag_n]]

# STATUS read
# A read of STATUS loads read_result with register_value, whose bit 3 was 0 there. The flag is ORed into
# that flop's next state under the read of address 0x14, so every other read is left as it was.
set read_bit [register {u_reg_file.read_result[3]$_DFFE_PP_}]
set address_n [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    pin_net [register "u_reg_file.read_slot_address\[$bit\]\$_DFFE_PP_"] QN
}]
set upper_zero [add_cell eco1_status_upper_0 AND5x1_ASAP7_75t_R [list \
    A [lindex $address_n 9] B [lindex $address_n 10] C [lindex $address_n 11] D [lindex $address_n 12] \
    E [lindex $address_n 13] Y new]]
set middle_zero [add_cell eco1_status_upper_1 AND5x1_ASAP7_75t_R [list \
    A [lindex $address_n 4] B [lindex $address_n 5] C [lindex $address_n 6] D [lindex $address_n 7] \
    E [lindex $address_n 8] Y new]]
set odd_pair [add_cell eco1_status_bits_0_2 NOR2x1_ASAP7_75t_R [list \
    A [lindex $address_n 0] B [lindex $address_n 2] Y new]]
set status_address [add_cell eco1_status_address AND5x1_ASAP7_75t_R [list \
    A [output_of $upper_zero] B [output_of $middle_zero] C [lindex $address_n 3] D [lindex $address_n 1] \
    E [output_of $odd_pair] Y new]]
set read_waiting [add_cell eco1_read_pending INVx1_ASAP7_75t_R [list \
    A [pin_net [register {u_reg_file.read_pending$_SDFFE_PP0P_}] QN] Y new]]
set read_start [add_cell eco1_read_start AND3x1_ASAP7_75t_R [list \
    A [output_of $read_waiting] B [pin_net [register {u_reg_file.write_pending$_SDFFE_PP0P_}] QN] \
    C [pin_net [register {u_reg_file.write_code_wait$_SDFFE_PP0P_}] QN] Y new]]
set flag_value [add_cell eco1_meas_lost INVx1_ASAP7_75t_R [list A $flag_n Y new]]
set released_next [pin_net $read_bit D]
[$read_bit findITerm D] disconnect
add_cell eco1_status_read AO31x2_ASAP7_75t_R [list \
    A1 [output_of $status_address] A2 [output_of $read_start] A3 [output_of $flag_value] B $released_next \
    Y [odb::dbNet_create $block eco1_read_result_3]]
[$read_bit findITerm D] connect [$block findNet eco1_read_result_3]

global_connect
utl::report "[llength $added] cells added"
write_db $results/7_1_netlist.odb

# placement on free sites
# Every released cell is locked, so legalization moves only the new cells, each from the centre of the
# released pins that it connects to.
set locked [lmap inst $released { expr {[$inst isFixed] ? [continue] : $inst} }]
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
set positioned {}
proc connected_centre {inst} {
    global added positioned
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($other_inst in $added && $other_inst ni $positioned)} continue
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# New cells that reach only new cells take the centre of those placed before them.
set waiting $added
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set centre [connected_centre $inst]
        if {![llength $centre]} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        lappend positioned $inst
    }
    if {[llength $left] == [llength $waiting]} {
        error "[llength $left] new cells connect to no placed cell"
    }
    set waiting $left
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    set box [$inst getBBox]
    utl::report "placed [$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
write_db $results/7_2_place.odb

# clock
# The flag hangs on the leaf of the nearest released flop of the core clock, whose tree it then shares.
proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}
}
set nearest ""
foreach inst $released {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]]} continue
    set gap [distance $inst $flag]
    if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $inst
        set nearest_gap $gap
    }
}
if {$nearest eq ""} {
    error "no flop of the core clock tree is placed in the top"
}
[$flag findITerm CLK] connect [pin_net $nearest CLK]
utl::report "clock of $flag_name from [[pin_net $nearest CLK] getName], leaf of [$nearest getName],\
    [expr {$nearest_gap / 1000.0}] um away"

# scan
# The top's chains start at scan_in[0] to scan_in[7]. Each is walked from its port, from flop to flop
# through the buffers that repair put on the links, and the flag goes in between the nearest core flop of
# a chain with room and the flop after it, sharing the first one's scan enable.
proc scan_inputs {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst Y]
            }
        }
    }
    return $found
}
set chain_limit 500
set chain_of [dict create]
set chain_length [dict create]
set successor [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous ""
    set length 0
    while {1} {
        set inputs [scan_inputs $net]
        if {[llength $inputs] > 1} {
            error "chain $index forks after [llength $length] flops"
        }
        if {![llength $inputs]} break
        set flop [[lindex $inputs 0] getInst]
        dict set chain_of [$flop getName] $index
        if {$previous ne ""} {
            dict set successor [$previous getName] [lindex $inputs 0]
        }
        set previous $flop
        incr length
        set net [pin_net $flop QN]
    }
    dict set chain_length $index $length
}
utl::report "top chains before the ECO: [dict values $chain_length] flops"

set nearest ""
foreach inst $released {
    set name [$inst getName]
    if {![dict exists $successor $name]} continue
    if {[dict get $chain_length [dict get $chain_of $name]] >= $chain_limit} continue
    if {![string match clknet_leaf_*_clk_core [[pin_net $inst CLK] getName]]} continue
    set gap [distance $inst $flag]
    if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $inst
        set nearest_gap $gap
    }
}
if {$nearest eq ""} {
    error "no top chain of the core clock has room"
}
set next_input [dict get $successor [$nearest getName]]
set link [$next_input getNet]
$next_input disconnect
$next_input connect $flag_n
[$flag findITerm SI] connect $link
[$flag findITerm SE] connect [pin_net $nearest SE]
set index [dict get $chain_of [$nearest getName]]
utl::report "$flag_name in chain $index between [$nearest getName] and [[$next_input getInst] getName],\
    [expr {$nearest_gap / 1000.0}] um away, [expr {[dict get $chain_length $index] + 1}] flops"
write_db $results/7_3_scan.odb

# incremental routing
# Only nets whose pins changed lose their wires, and the router takes the rest as it is.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net [list $losing_n $released_next $link] {
    if {$net ni $touched} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $results/reports/eco1_route_drc.rpt -verbose 1

# fill
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
write_db $results/7_4_route.odb
write_def $results/7_4_route.def
file copy -force $results/7_4_route.def $results/final.def
write_verilog -remove_cells $fillers $results/final.v
detailed_route -check_only -output_drc $results/reports/eco1_route_drc_final.rpt

# extracted timing at both corners
# The port budgets count from the mean clock arrival, so the constraints are read again on the new parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_4_route.spef
foreach corner $corners {
    read_spef -corner $corner $results/7_4_route.spef
}
read_modes
write_slacks $results/reports/eco1_route_summary.txt
set new_pins [get_pins eco1_*/Y]
set scan_ends [list [get_full_name [get_pins -of_objects [get_cells $flag_name] -filter "name == SI"]] \
    [[$next_input getInst] getName]/SI]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -through $new_pins -group_path_count 10 -digits 1 \
        > $results/reports/eco1_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -through $new_pins -group_path_count 10 -digits 1 \
        > $results/reports/eco1_hold_$corner.rpt
    report_checks -path_delay min -scenes ${corner}_shift -to [get_pins $scan_ends] -group_path_count 2 -digits 1 \
        > $results/reports/eco1_scan_hold_$corner.rpt
}
