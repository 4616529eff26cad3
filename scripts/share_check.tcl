set out $::env(OUT)
if {![file exists $::env(DB)]} {
    error "$::env(DB) is missing: build the level through routing first"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells are the standard cells and tie cells. Taps, fill and macros are counted apart, and a hold
# buffer is a cell that hold repair named holdN.
set figures [dict create cells 0 slvt_cells 0 hold_cells 0 cell_area 0.0 slvt_area 0.0 hold_area 0.0 \
    tap_area 0.0 fill_area 0.0 macro_area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock]} {
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {$type eq "CORE_SPACER"} {
        dict set figures fill_area [expr {[dict get $figures fill_area] + $area}]
    } else {
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr figures slvt_cells
            dict set figures slvt_area [expr {[dict get $figures slvt_area] + $area}]
        }
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict incr figures hold_cells
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
    }
}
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
