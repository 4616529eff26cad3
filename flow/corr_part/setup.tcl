set design $::env(DESIGN)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]

# corners
# Placement is timed at the slow corner alone. From the clock tree on, a stage sets corners to SS and FF
# first, so that hold is repaired at the fast corner; the memories' one typical view serves both.
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
        set file [string map [list _SS_ _${corner}_] $file]
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# cells for layout steps
# Flops other than DFFHQN have no scan twin, and the xp sizes crowd the pins of the rows. SLVT is
# placed by the Vt stage alone, which keeps its share, so no repair may pick it.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL
}

# signals stay on M2 to M5, which the partition owns
proc read_stage {stage} {
    global results design platform
    read_db $results/$stage.odb
    read_constraints $::env(SDC)
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M5 -clock M2-M5
}

proc write_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# worst setup and hold slack at each corner, and setup TNS over both
proc write_slacks {file} {
    global corners
    set stream [open $file w]
    foreach corner $corners {
        foreach {side key} {max wns min hold_wns} {
            with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
            set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
            set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
            puts $stream "${key}_${corner}_ps [format %.1f $worst]"
        }
    }
    puts $stream "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    close $stream
}
