source [file join [file dirname [info script]] eco2_wires.tcl]
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# routed top of release 2.0
read_db $::env(RELEASE_TOP)/6_route.odb
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in the 2.0 top"
    }
    return $inst
}

# the change's map
# Spare cells and their tie nets are kept from repair by dont_touch, which the change lifts for those it uses
# and puts back once they are wired.
# Rows name the spare cells that the change takes and each pin that it connects. A pin leaves the net it was on,
# and its branch of that net's wire goes with it.
set map [open $::env(ECO_MAP)]
set rows {}
foreach line [split [read $map] \n] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend rows [split $line \t]
    }
}
close $map
set used {}
set left [dict create]
set joined [dict create]
foreach row $rows {
    switch [lindex $row 0] {
        cell {
            lassign $row kind name master group signal
            set inst [find_inst $name]
            if {[[$inst getMaster] getName] ne $master || ![string match spare_* $name]} {
                error "$name is not a spare $master"
            }
            regexp {^(spare_\d+_\w+?)_[a-z]+\d*$} $name whole cluster
            foreach iterm [$inst getITerms] {
                if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
                if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${cluster}_low"} {
                    error "$name/[[$iterm getMTerm] getName] is off its cluster's tie net"
                }
            }
            $inst setDoNotTouch 0
            lappend used [list $name $master $group $signal]
        }
        connect {
            lassign $row kind name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict lappend left [$old getName] [pin_shapes $iterm]
                $iterm disconnect
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                if {![string match eco2_* $net_name]} {
                    error "$net_name is not in the 2.0 top"
                }
                set net [odb::dbNet_create $block $net_name]
            }
            $iterm connect $net
            dict lappend joined [$net getName] $iterm
        }
        net {}
        default {
            error "map row [lindex $row 0] is not known"
        }
    }
}
foreach cell $used {
    [find_inst [lindex $cell 0]] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
utl::report "[llength $used] spare cells taken, [dict size $left] nets lose pins"

# branches to pins that left
# Only wire in M1 to M5 may go, the wire left must still join every pin that stays, and no drawn shape of it
# may touch a pin that left. Pins that the change joins to the net are wired later.
set trim [open $reports/eco2_trim.txt w]
dict for {name pins} $left {
    set net [$block findNet $name]
    set elements [wire_elements $net]
    set new_pins [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}]
    set kept_pins {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            lappend kept_pins [pin_shapes $iterm]
        }
    }
    set dead [dead_branch $elements $pins $kept_pins]
    set kept {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        set element [lindex $elements $i]
        if {$i ni $dead} {
            lappend kept $element
        } elseif {![in_change_layers $element]} {
            error "$name: the branch to remove has wire above M5 or V4, at $element"
        }
    }
    foreach element $kept {
        foreach pin $pins {
            if {[element_meets_pin $element $pin 1]} {
                error "$name: wire still meets a pin that left it, at $element"
            }
        }
    }
    if {![wire_joins_pins $kept $kept_pins]} {
        error "$name: the trimmed wire no longer joins the pins that stay"
    }
    if {[llength $kept] && [llength $dead]} {
        encode_elements $net $kept
    } elseif {[llength $dead]} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[wire_elements $net] ne $kept} {
        error "$name: the trimmed wire reads back otherwise"
    }
    puts $trim [format "%-22s %3d pins removed, %3d of %3d wire elements removed: %s" $name [llength $pins] \
        [llength $dead] [llength $elements] [lmap i $dead { lindex $elements $i }]]
}
close $trim

# changed nets, before routing
# Every existing net that the change touches must lie in M1 to M5 alone, since routing stays there.
set changed [open $reports/eco2_changed_nets.txt w]
set count 0
foreach row $rows {
    if {[lindex $row 0] ne "net"} continue
    lassign $row kind name what
    set net [$block findNet $name]
    set layers [lsort -unique [lmap element [wire_elements $net] { lindex $element 1 }]]
    foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5}} {
            error "$name runs on $layer, above the layers that the change may route"
        }
    }
    puts $changed [format "%-22s %-28s %s" $name $what $layers]
    incr count
}
close $changed
utl::report "$count changed nets listed in $reports/eco2_changed_nets.txt"

set spares [open $results/spares_used.csv w]
puts $spares "instance,cell,group,signal"
foreach cell $used {
    puts $spares [join $cell ,]
}
close $spares
write_db $results/7_1_rewire.odb
