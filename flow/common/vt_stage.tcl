# threshold voltage stage
# Cells on setup paths under the target move RVT to LVT, then LVT to SLVT, best first by the slack that each
# swap is expected to recover, until every path's need is covered. The flavours share footprints, so a swap
# moves no cell and costs no area. Clock tree cells, clock gates and spare cells keep their flavour, and
# launch flops are left as they are, since their clock-to-output is not a stage of the path as it is read
# here. SLVT stays within its budget. Times are in ps throughout.

source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]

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

proc vt_ps {time} {
    expr {[sta::time_sta_ui $time]}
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

# cells that carry a clock keep theirs: tree buffers, clock gates and anything driving a clock net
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

# worst path of each endpoint in the scene, under the given slack
# An endpoint that several path groups reach keeps only its worst path.
proc vt_scene_options {scene} {
    expr {$scene eq "" ? {} : [list -scenes $scene]}
}

proc vt_paths {scene slack_max} {
    global vt_endpoints
    set worst [dict create]
    set options [vt_scene_options $scene]
    if {[llength $vt_endpoints]} {
        lappend options -to $vt_endpoints
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $slack_max {*}$options] {
        set endpoint [get_full_name [$path_end pin]]
        set slack [vt_ps [$path_end slack]]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack $path_end]
        }
    }
    return $worst
}

# unit of an endpoint: the first level of its instance name, spare flops and the level's own registers apart
proc vt_unit {endpoint} {
    if {[string match spare_* $endpoint]} {
        return spares
    }
    if {[regexp {^(u_\w+)[./]} $endpoint -> unit]} {
        return $unit
    }
    if {[string first / $endpoint] < 0} {
        return ports
    }
    return level
}

# WNS, TNS and endpoints under the target and under 0 by unit, in the scene
# WNS is that of the paths read; with none under the target it is given as above the target.
proc vt_figures {scene target} {
    set paths [vt_paths $scene $target]
    set wns ""
    set tns 0.0
    set under [dict create]
    set failing [dict create]
    dict for {endpoint entry} $paths {
        set slack [lindex $entry 0]
        set unit [vt_unit $endpoint]
        dict incr under $unit
        if {$slack < 0} {
            dict incr failing $unit
            set tns [expr {$tns + $slack}]
        }
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
    }
    if {$wns eq ""} {
        set wns "above $target"
    } else {
        set wns [format %.1f $wns]
    }
    return [list $wns $tns $under $failing]
}

# one round: every path under the target needs target minus slack. Candidates are scored by their expected
# recovery over the paths that still need it, and the best is swapped first, until no path needs more or
# the budget is spent.
proc vt_round {from to target scene budget clock_cells} {
    global vt_speedup
    set speedup [dict get $vt_speedup $from]
    set block [ord::get_db_block]

    # needs of the paths and the gain of each candidate on each
    set need [dict create]
    set gains [dict create]
    set paths_of [dict create]
    dict for {endpoint entry} [vt_paths $scene $target] {
        lassign $entry slack path_end
        dict set need $endpoint [expr {$target - $slack}]
        set previous_arrival ""
        set previous_inst ""
        foreach point [$path_end points] {
            set pin [$point pin]
            set arrival [vt_ps [$point arrival]]
            set inst_name [get_name [get_cells -of_objects $pin]]
            if {$inst_name eq $previous_inst && [get_property $pin direction] eq "output"} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [vt_counted $inst] && ![dict exists $clock_cells $inst_name] \
                    && [vt_flavour [[$inst getMaster] getName]] eq $from} {
                    dict set gains $inst_name $endpoint [expr {($arrival - $previous_arrival) * $speedup}]
                    dict lappend paths_of $inst_name $endpoint
                }
            }
            set previous_arrival $arrival
            set previous_inst $inst_name
        }
    }
    set failing [dict size $need]

    # greedy by expected recovery, capped by each path's remaining need
    set chosen {}
    while {[dict size $gains] && ($budget eq "" || [llength $chosen] < $budget)} {
        set best ""
        set best_score 0.0
        dict for {name on_paths} $gains {
            set score 0.0
            dict for {endpoint gain} $on_paths {
                set score [expr {$score + min($gain, max(0.0, [dict get $need $endpoint]))}]
            }
            if {$score > $best_score} {
                set best $name
                set best_score $score
            }
        }
        if {$best eq ""} break
        dict for {endpoint gain} [dict get $gains $best] {
            dict set need $endpoint [expr {[dict get $need $endpoint] - $gain}]
        }
        dict unset gains $best
        lappend chosen $best
    }

    # swaps, each checked
    set failed {}
    foreach name $chosen {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" new_master
        set library_cell [get_lib_cells -quiet */$new_master]
        if {$library_cell eq "" || [catch { replace_cell [get_cells $name] $library_cell }] \
            || [[$inst getMaster] getName] ne $new_master} {
            lappend failed $name
        }
    }
    return [list $failing [expr {[llength $chosen] - [llength $failed]}] $failed]
}

# the stage
# target: setup slack (ps) that each path is brought to. share: SLVT budget as a share of functional cells.
# scene: the one scene whose paths are read and repaired (func at the slow corner), or "" where the session
# has only that one. endpoints: where given, only the paths to these pins or ports.
proc vt_stage {report target share scene {endpoints {}}} {
    global vt_endpoints
    set vt_endpoints $endpoints
    set rounds {R L 6 L SL 10}
    set stream [open $report w]
    puts $stream "scene [expr {$scene eq "" ? "the only one" : $scene}]"
    puts $stream "target_ps $target"
    puts $stream "slvt_budget_share $share"
    if {[llength $endpoints]} {
        puts $stream "endpoints [llength $endpoints] named"
    }

    # SLVT stays under dont_use for every repair, so each swap here would warn
    quiet_dont_use_swaps 1
    set clock_cells [vt_clock_cells]
    set before [vt_counts]
    lassign [vt_figures $scene $target] wns tns under failing
    puts $stream "before cells [dict get $before cells] RVT [dict get $before R] LVT [dict get $before L] SLVT [dict get $before SL]"
    puts $stream [format "before slvt_share_pct %.2f" [expr {100.0 * [dict get $before SL] / [dict get $before cells]}]]
    puts $stream [format "before wns_ps %s tns_ps %.1f" $wns $tns]
    puts $stream "before under_target_by_unit $under"
    puts $stream "before failing_by_unit $failing"

    set all_failed {}
    foreach {from to limit} $rounds {
        for {set round 1} {$round <= $limit} {incr round} {
            set budget ""
            if {$to eq "SL"} {
                set counts [vt_counts]
                set budget [expr {int($share * [dict get $counts cells]) - [dict get $counts SL]}]
                if {$budget <= 0} {
                    puts $stream "round $from to $to $round: SLVT budget spent"
                    break
                }
            }
            lassign [vt_round $from $to $target $scene $budget $clock_cells] paths swapped failed
            lappend all_failed {*}$failed
            lassign [vt_figures $scene $target] wns tns
            set line [format "round %s to %s %d: %d paths under target, %d cells swapped, %d failed, wns %s ps, tns %.1f ps" \
                $from $to $round $paths $swapped [llength $failed] $wns $tns]
            puts $stream $line
            utl::report "vt stage: $line"
            if {$swapped == 0 || $paths == 0} break
            if {$round == $limit} {
                puts $stream "round $from to $to: stopped at its limit of $limit rounds"
            }
        }
    }
    quiet_dont_use_swaps 0

    set after [vt_counts]
    lassign [vt_figures $scene $target] wns tns under failing
    puts $stream "after cells [dict get $after cells] RVT [dict get $after R] LVT [dict get $after L] SLVT [dict get $after SL]"
    puts $stream [format "after slvt_share_pct %.2f" [expr {100.0 * [dict get $after SL] / [dict get $after cells]}]]
    puts $stream [format "after wns_ps %s tns_ps %.1f" $wns $tns]
    puts $stream "after under_target_by_unit $under"
    puts $stream "after failing_by_unit $failing"
    puts $stream "failed_swaps [llength $all_failed] $all_failed"
    close $stream
    utl::report [exec cat $report]
    if {[llength $all_failed]} {
        error "vt stage: [llength $all_failed] swaps failed, see $report"
    }
}
