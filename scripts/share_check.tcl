set out $::env(OUT)
if {![file exists $::env(DB)]} {
    error "$::env(DB) is missing: build the level through routing first"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares that a change has taken, with the group of logic that each serves
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set listing [open $::env(USED)]
    foreach line [lrange [split [read $listing] \n] 1 end] {
        if {$line ne ""} {
            lassign [split $line ,] name cell group signal
            dict set used $name $group
        }
    }
    close $listing
    if {![dict size $used]} {
        error "$::env(USED) lists no spare cell"
    }
}

# Cells are the functional standard cells, tie cells included. Macros, taps, spares and fill are counted apart, and a
# hold buffer is a cell that hold repair named holdN. Fill is the fillers and the decoupling cells, which are found by
# name as well as by class because the SRAM-cell LEF classes DECAPx* as plain CORE. A spare that a change has taken
# is a functional cell, and a hold buffer where it repairs hold.
set figures [dict create cells 0 slvt_cells 0 hold_cells 0 cell_area 0.0 slvt_area 0.0 hold_area 0.0 \
    tap_cells 0 tap_area 0.0 spare_cells 0 spare_area 0.0 decap_cells 0 decap_area 0.0 filler_cells 0 filler_area 0.0 \
    macro_cells 0 macro_area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock]} {
        set class macro
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set class tap
    } elseif {[string match DECAP* [$master getName]]} {
        set class decap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        set class filler
    } elseif {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
        set class spare
    } else {
        set class cell
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr figures slvt_cells
            dict set figures slvt_area [expr {[dict get $figures slvt_area] + $area}]
        }
        if {[regexp {^hold\d+$} [$inst getName]] || ([dict exists $used [$inst getName]] && [dict get $used [$inst getName]] eq "hold")} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
    }
    dict incr figures [expr {$class eq "cell" ? "cells" : "${class}_cells"}]
    dict set figures ${class}_area [expr {[dict get $figures ${class}_area] + $area}]
}
dict set figures fill_cells [expr {[dict get $figures decap_cells] + [dict get $figures filler_cells]}]
dict set figures fill_area [expr {[dict get $figures decap_area] + [dict get $figures filler_area]}]

set core [$block getCoreArea]
dict set figures core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set stream [open $out w]
puts $stream "level [$block getName]"
puts $stream "source $::env(DB)"
dict for {key value} $figures {
    puts $stream "$key $value"
}
close $stream
utl::report [exec cat $out]
