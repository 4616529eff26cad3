set design $::env(DESIGN)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. common checks.tcl]

# slow corner
foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $file
}

# cells for layout steps
# Flops other than DFFHQN have no scan twin, and the xp sizes crowd the pins of the rows. SLVT is
# placed by the Vt stage alone, which keeps its share, so no repair may pick it.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SL
}

# The partitions own M1 to M5 inside their outlines, so the top routes to M7 and keeps M8 and M9 for power.
proc read_stage {stage} {
    global results
    read_db $results/$stage.odb
    read_constraints $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc write_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}
