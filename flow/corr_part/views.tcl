set design $::env(DESIGN)
set results $::env(RESULTS)
set stage $::env(STAGE)
set corner $::env(CORNER)
set views $results/views
file mkdir $views

# one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output.
foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $file
}
read_db $results/$stage.odb

# propagated clocks once the tree is in
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
        set ::clock_tree_built 1
    }
}

# constraints without driving cells or case analysis
# The timing model counts the clock port's driving cell into every arc, so the copy read here drops
# set_driving_cell; the top drives the pins with its own cells. One view serves both of the top's modes,
# so scan_en is left free and the chains keep their arcs.
set source [open $::env(SDC)]
set copy [open $views/${design}_$corner.sdc w]
set skipping 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
        set skipping 1
    }
    if {!$skipping} {
        puts $copy $line
    }
    if {![regexp {\\$} $line]} {
        set skipping 0
    }
}
close $source
close $copy
read_sdc $views/${design}_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
