# constraints that match nothing
# The timer only warns when a name in the SDC finds no object, and then drops the constraint.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|nothing is named|does nothing).*$} $log]
    if {[llength $unmatched]} {
        error "$file: [llength $unmatched] constraints match nothing: [join $unmatched {; }]"
    }
}

# endpoints without a constraint
# A forwarded clock's port carries a generated clock and no data, so it is no endpoint.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set stream [open $report]
    set listed [regexp -all -inline -line {^\s+\S+$} [read $stream]]
    close $stream
    set untimed [lmap name [lmap line $listed { string trim $line }] {
        if {$name in $sources} continue
        set name
    }]
    if {[llength $untimed]} {
        error "[llength $untimed] unconstrained endpoints or unclocked registers, such as [lrange $untimed 0 9]; see $report"
    }
}

# macros placed apart, inside the core, with their signal pins on the routing tracks
proc on_track {value grid direction} {
    set count [expr {$direction eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    for {set index 0} {$index < $count} {incr index} {
        if {$direction eq "x"} {
            lassign [$grid getGridPatternX $index] origin lines step
        } else {
            lassign [$grid getGridPatternY $index] origin lines step
        }
        if {$value >= $origin && ($value - $origin) % $step == 0 && ($value - $origin) / $step < $lines} {
            return 1
        }
    }
    return 0
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box

        # pins against the tracks across their direction
        set off 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set layer [$shape getTechLayer]
            set tracks [$block findTrackGrid $layer]
            if {$tracks eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set fits [on_track [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $tracks y]
            } else {
                set fits [on_track [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $tracks x]
            }
            if {!$fits} {
                incr off
            }
        }
        if {$off} {
            lappend faults "$name has $off pin shapes off the tracks"
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    utl::report "macros: [expr {[llength $boxes] / 2}] placed apart, inside the core and on the tracks"
}

# supply pins left unconnected
proc check_supply_pins {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] unconnected supply pins, such as [lrange $floating 0 9]"
    }
}

# The grid check follows pins to the rails, so it needs legal rows.
proc check_supplies {} {
    check_supply_pins
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "supply grid of $net is broken: $message"
        }
    }
}
