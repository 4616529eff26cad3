source [file join [file dirname [info script]] eco2_wires.tcl]
set results $::env(RESULTS)
set reports $results/reports

# scratch session on the rewired top
# Only the changed nets stay routable here. Every other net keeps its wire as special wiring, so the router
# can neither move it nor route over it, and this session's database serves only to read the new wire from.
read_db $results/7_1_rewire.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Nets that only lost pins are held with the rest.
set changed {}
set listed [open $reports/eco2_changed_nets.txt]
foreach line [split [read $listed] \n] {
    if {[regexp {^(\S+)\s+.*(load added|new)} $line whole name]} {
        lappend changed $name
    }
}
close $listed
set before [dict create]
foreach name $changed {
    dict set before $name [wire_elements [$block findNet $name]]
}

# other nets held as special wiring
# Each segment and patch keeps its drawn box, and each via its place.
proc hold_as_special {net} {
    set tech [[ord::get_db] getTech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach element [wire_elements $net] {
        if {[lindex $element 0] eq "via"} {
            lassign $element kind layer via x y
            odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
        } else {
            odb::dbSBox_create $swire [$tech findLayer [lindex $element 1]] {*}[drawn_box $element] NONE
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    hold_as_special $net
    $net setSpecial
    incr held
}
utl::report "$held nets held as special wiring, [llength $changed] left to route"
write_db $results/7_2_scratch_held.odb

# new connections on M1 to M5
set_routing_layers -signal M1-M5 -clock M1-M5
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -no_timing -skip_antennas \
    -output_drc $reports/eco2_scratch_drc.rpt -verbose 1
write_db $results/7_2_scratch.odb

# new wire of each changed net
# The wire that a net had must still be covered, and what was added must lie in M1 to M5. The router may drop
# a min-area patch that its new wire makes needless; the splice keeps it, as wire of the same net.
set new_wire [open $results/eco2_new_wire.tsv w]
set added 0
foreach name $changed {
    set after [wire_elements [$block findNet $name]]
    foreach element [dict get $before $name] {
        if {[lindex $element 0] eq "rect" && ![covered $element $after]} {
            utl::report "$name: patch $element left out by the router, kept"
        } elseif {![covered $element $after]} {
            error "$name: the router changed its wire at $element"
        }
    }
    foreach element $after {
        if {[covered $element [dict get $before $name]]} continue
        if {![in_change_layers $element]} {
            error "$name: new wire outside M1 to M5 at $element"
        }
        puts $new_wire "$name\t$element"
        incr added
    }
}
close $new_wire
utl::report "$added new wire elements on [llength $changed] changed nets"
