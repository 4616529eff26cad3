set design $::env(DESIGN)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. common checks.tcl]

# slow and fast corners
# From the clock tree on, setup is repaired at SS and hold at FF in one session. The partition view and the
# standard cells change with the corner; the memories' one typical view serves both.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
        read_liberty -corner $corner [regsub {_SS([_.])} $file "_${corner}\\1"]
    }
}

# cells for layout steps
# Flops other than DFFHQN have no scan twin, and the xp sizes crowd the pins of the rows. SLVT is
# placed by the Vt stage alone, which keeps its share, so no repair may pick it.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL
}

# both modes
# Shift has paths of its own (the chains, and AXI inputs that count from clk's mean arrival in place of the
# forwarded clock), so the repairs see it in scenes of its own at both corners. Commands without a scene
# stay in func.
proc read_modes {} {
    set_mode func
    read_constraints $::env(SDC)
    read_sdc -mode shift [regsub {_func\.sdc$} $::env(SDC) _shift.sdc]
    set_mode func
}

proc read_stage {stage} {
    global results platform corners
    read_db $results/$stage.odb
    read_modes
    foreach corner $corners {
        set libraries [lmap file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] { regsub {_SS([_.])} $file "_${corner}\\1" }]
        define_scene ${corner}_shift -mode shift -liberty $libraries
    }
    set_mode func
    source $platform/setRC.tcl

    # The partitions own M1 to M5 inside their outlines, so the top routes to M7 and keeps M8 and M9 for
    # power. Clock nets that reach no register, the H-tree's trunk among them, keep to M6 and M7.
    set_routing_layers -signal M2-M7 -clock M6-M7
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
        foreach mode {func shift} scene [list $corner ${corner}_shift] {
            foreach {side key} {max wns min hold_wns} {
                with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only }
                set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
                set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
                puts $stream "${key}_${mode}_${corner}_ps [format %.1f $worst]"
            }
        }
    }
    puts $stream "tns_ps [format %.1f [sta::total_negative_slack -max]]"
    close $stream
}
