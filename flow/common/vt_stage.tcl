# threshold voltage stage
# Cells on failing setup paths move RVT to LVT, then LVT to SLVT, best first by the slack that each swap
# is expected to recover. The flavours share footprints, so a swap moves no cell and costs no area.
# Clock tree cells, clock gates and spare cells keep their flavour, and SLVT stays within its budget.

# delay saved by a flavour against the one below it, at the slow corner, keyed by the flavour swapped from
# Medians over INV, NAND2, NOR2, AO22, AOI21, XOR2 and BUF of the kit's SS tables at mid slew and load:
# LVT runs at 0.78 of RVT's delay and SLVT at 0.82 of LVT's.
set vt_speedup {R 0.22 L 0.18}

proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

# functional cells only: macros, taps, fill and spares are left out
proc vt_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[string match spare_* [$inst getName]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        return 0
    }
    return 1
}

proc vt_counts {} {
    set counts [dict create cells 0 R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![vt_counted $inst]} continue
        dict incr counts cells
        set flavour [vt_flavour [[$inst getMaster] getName]]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# cells that carry a clock keep theirs: tree buffers, clock gates and anything on a clock net
proc vt_clock_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set cells [$inst getName] 1
        }
    }
    return $cells
}

# failing endpoints by unit, the first level of the instance name
proc vt_failing_units {target scene} {
    set units [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target {*}$scene] {
        set name [get_full_name [$path_end pin]]
        set unit [lindex [split $name ./] 0]
        if {[string match {*\[*} $unit] || $unit eq $name} {
            set unit ports
        }
        dict incr units $unit
    }
    return $units
}

# one round: rank the candidates of every failing path and swap the best until each path's need is met
proc vt_round {from to target scene budget_left clock_cells} {
    global vt_speedup
    set speedup [dict get $vt_speedup $from]
    set block [ord::get_db_block]
    set paths {}
    set score [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target {*}$scene] {
        set need [expr {$target - [$path_end slack]}]
        set gains {}
        set previous_arrival ""
        set previous_inst ""
        foreach point [$path_end points] {
            set pin [$point pin]
            set arrival [$point arrival]
            set inst_name [get_name [get_cells -of_objects $pin]]
            if {$inst_name eq $previous_inst && [get_property $pin direction] eq "output"} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [vt_counted $inst] && ![dict exists $clock_cells $inst_name] \
                    && [vt_flavour [[$inst getMaster] getName]] eq $from} {
                    set gain [expr {($arrival - $previous_arrival) * $speedup}]
                    lappend gains $inst_name $gain
                    if {![dict exists $score $inst_name]} {
                        dict set score $inst_name 0.0
                    }
                    dict set score $inst_name [expr {[dict get $score $inst_name] + min($gain, $need)}]
                }
            }
            set previous_arrival $arrival
            set previous_inst $inst_name
        }
        lappend paths [list $need $gains]
    }

    # greedy cover, best expected recovery first
    set chosen [dict create]
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $score]]
    set rank [dict create]
    set position 0
    foreach {name value} $ranked {
        dict set rank $name $position
        incr position
    }
    foreach path $paths {
        lassign $path need gains
        set ordered [lsort -integer -stride 2 -index 0 [concat {*}[lmap {name gain} $gains { list [dict get $rank $name] [list $name $gain] }]]]
        set covered 0.0
        foreach {position entry} $ordered {
            if {$covered >= $need} break
            lassign $entry name gain
            if {![dict exists $chosen $name]} {
                if {$budget_left ne "" && [dict size $chosen] >= $budget_left} break
                dict set chosen $name 1
            }
            set covered [expr {$covered + $gain}]
        }
    }

    foreach name [dict keys $chosen] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" new_master
        replace_cell [get_cells $name] [get_lib_cells */$new_master]
    }
    return [list [llength $paths] [dict size $chosen]]
}

# the stage: RVT to LVT until no path gains, then LVT to SLVT within the budget
# target is the setup slack that each path is brought to (ps), share the SLVT budget of functional cells,
# scene the options that restrict timing to one scene.
proc vt_stage {report target share {scene {}}} {
    # SLVT stays under dont_use for every repair, so each swap here would warn
    suppress_message LPN 157
    set clock_cells [vt_clock_cells]
    set before [vt_counts]
    set stream [open $report w]
    puts $stream "target_ps $target"
    puts $stream "before cells [dict get $before cells] RVT [dict get $before R] LVT [dict get $before L] SLVT [dict get $before SL]"
    puts $stream "before wns_ps [format %.1f [sta::worst_slack -max]] tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $stream "before failing_units [vt_failing_units $target $scene]"

    foreach {from to rounds} {R L 6 L SL 10} {
        for {set round 1} {$round <= $rounds} {incr round} {
            set budget ""
            if {$to eq "SL"} {
                set counts [vt_counts]
                set budget [expr {int($share * [dict get $counts cells]) - [dict get $counts SL]}]
                if {$budget <= 0} break
            }
            lassign [vt_round $from $to $target $scene $budget $clock_cells] failing swapped
            set line [format "round %s to %s %d: %d failing paths, %d cells swapped, wns %.1f ps, tns %.1f ps" \
                $from $to $round $failing $swapped [sta::worst_slack -max] [sta::total_negative_slack -max]]
            puts $stream $line
            utl::report "vt stage: $line"
            if {$swapped == 0} break
        }
    }

    set after [vt_counts]
    puts $stream "after cells [dict get $after cells] RVT [dict get $after R] LVT [dict get $after L] SLVT [dict get $after SL]"
    puts $stream "after wns_ps [format %.1f [sta::worst_slack -max]] tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $stream "after failing_units [vt_failing_units $target $scene]"
    puts $stream [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $after SL] / [dict get $after cells]}]]
    close $stream
    utl::report [exec cat $report]
}
