set design $::env(DESIGN)
set mode $::env(MODE)
set routed [info exists ::env(DB)]
set inputs [list $::env(SPEF) $::env(SDC) [expr {$routed ? $::env(DB) : $::env(NETLIST)}]]
foreach file $inputs {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# slow and fast corners, or one of them
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
        read_liberty -corner $corner [regsub {_SS([_.])} $file "_${corner}\\1"]
    }
}

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(SPEF)
    }
}

# Both levels are routed, so an SDC that measures its budgets' reference does so on the built tree.
set ::clock_tree_built 1

# routed database with the committed constraints, as the sign-off reads them
# The budgets' reference is measured on the annotated tree, and the SDC's output loads come after the
# parasitics, so these are read once more.
if {$routed} {
    source [file join [file dirname [info script]] .. flow common checks.tcl]
    read_db $::env(DB)
    read_parasitics
    read_constraints $::env(SDC)
    read_parasitics
    set session "routed database $::env(DB) with $::env(SDC)"
    if {[info exists ::env(GRADE)]} {
        append session " in speed grade $::env(GRADE)"
    }
}

# netlist with the stand-alone constraints, as a plain timer reads them
# The timer only warns when a name finds nothing and drops the constraint, so any message fails here.
if {!$routed} {
    read_verilog $::env(NETLIST)
    link_design $design
    if {[info commands utl::teeStringBegin] ne ""} {
        utl::teeStringBegin
        set failed [catch { read_sdc $::env(SDC) } result]
        set log [utl::teeStringEnd]
    } else {
        set failed [catch { with_output_to_variable log { read_sdc $::env(SDC) } } result]
    }
    set messages [regexp -all -inline -line -nocase {^.*(?:warning|error)[ -]\S*\d+\]?:?.*$} "$log\n$result"]
    if {$failed || [llength $messages]} {
        error "$::env(SDC) did not read cleanly: [join [concat $messages [list $result]] {; }]"
    }
    read_parasitics
    set session "netlist $::env(NETLIST) with $::env(SDC)"
}

# worst slack of the paths from an input or to an output
proc worst_slack {port direction side corner} {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $ends $port -path_delay $side -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.2f $worst
}

set clock_sources [lmap pin [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $pin }]
set ports {}
foreach port [all_inputs] {
    lappend ports [list [get_full_name $port] input $port]
}
foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] output $port]
}

# annotation
# Drivers without parasitics are counted, so that a netlist that the SPEF does not fit shows here.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "no annotation figures in: $annotation"
}

set rows {}
foreach entry [lsort -index 0 $ports] {
    lassign $entry name direction port
    foreach corner $corners {
        if {$name in $clock_sources} {
            lappend rows "$name $direction $corner clock clock"
        } else {
            set setup [worst_slack $port $direction max $corner]
            set hold [worst_slack $port $direction min $corner]
            lappend rows "$name $direction $corner $setup $hold"
        }
    }
}

# clock periods
# OpenSTA sets a generated clock's period only when it times paths, so the periods are read after the slacks.
set periods [lsort [lmap clock [all_clocks] { format {%s %.2f} [get_name $clock] [get_property $clock period] }]]

set stream [open $::env(OUT) w]
puts $stream "# port slacks of $design in $mode, $session"
puts $stream "# annotation $unannotated unannotated, $partial partially annotated drivers"
puts $stream "# clocks [join $periods]"
puts $stream "port direction corner setup_ps hold_ps"
foreach row $rows {
    puts $stream $row
}
puts $stream "end [llength $rows]"
close $stream
puts "port slacks: [llength $rows] lines in $::env(OUT)"
