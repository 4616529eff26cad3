set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
source [file join [file dirname [info script]] .. flow common checks.tcl]

foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        error "$file is missing: build both levels through routing first"
    }
}

# one corner a session
read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $file
}
foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty [regsub {_SS([_.])} $file "_${corner}\\1"]
}

# both levels' netlists, the partition as a module of the top
# The hierarchy is kept, because the partition's parasitics are read at each of its instances.
set stream [open $::env(PART_NETLIST)]
set modules [regexp -all -inline -line {^module\s+(\S+)} [read $stream]]
close $stream
if {[lmap {line name} $modules { set name }] ne "corr_part"} {
    error "$::env(PART_NETLIST) should define corr_part alone, and defines [lmap {line name} $modules { set name }]"
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier dd_tracker

# The link gives each instance a copy of the module, named after the instance.
set partitions [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] {
    if {![regexp {^corr_part(_\w+)?$} [get_property $cell ref_name]]} continue
    get_full_name $cell
}]]
if {[llength $partitions] != 4} {
    error "expected four corr_part instances in the top, found [llength $partitions]: $partitions"
}

# parasitics of each level
proc read_parasitics {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PART_SPEF)
    }
}
read_parasitics

# constraints of the mode, on the built tree
# The port budgets count from the registers' mean arrival, which the SDC measures on the annotated tree.
# Its output loads come after the parasitics, so these are read once more.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# The top's constraints derate only its own memories. The partition's register files have a typical view
# only as well, so they get the partition's wider derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# annotation
# Drivers whose net has no load (unused sum outputs, memory outputs and loose buffers) carry no parasitics,
# and are counted apart from those that drive something.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
set loaded_unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
        incr loaded_unannotated
    }
}

# whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/hold.rpt

# levels of the registers, and the top's ports
proc level_of {name} {
    global partitions
    set head [lindex [split $name /] 0]
    expr {$head in $partitions ? $head : "top"}
}
set levels [concat top $partitions]
foreach level $levels {
    set registers($level) {}
}
foreach cell [all_registers -cells] {
    lappend registers([level_of [get_full_name $cell]]) $cell
}
foreach level $levels {
    set starts($level) $registers($level)
    set ends($level) $registers($level)
}
set clock_sources [lmap pin [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $pin }]
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend starts(top) $port
    }
}
lappend ends(top) {*}[all_outputs]

# hold across levels: every endpoint of each pair, with its worst path
set crossing [open $out/cross_hold.rpt w]
puts $crossing [format "%-10s %-10s %9s  %-60s %s" from to slack_ps endpoint startpoint]
set pairs {}
foreach from $levels {
    foreach to $levels {
        if {$from eq $to} continue
        set paths [find_timing_paths -path_delay min -from $starts($from) -to $ends($to) \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            # The pins run from the endpoint back through the launching clock's tree.
            set pins [[$path path] pins]
            set start [lindex $pins end]
            foreach pin $pins {
                if {[get_property $pin is_register_clock]} {
                    set start $pin
                    break
                }
            }
            puts $crossing [format "%-10s %-10s %9.1f  %-60s %s" $from $to $slack \
                [get_full_name [lindex $pins 0]] [get_full_name $start]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {[llength $paths]} {
            dict set pairs "$from>$to" [list [llength $paths] $worst]
        }
    }
}
close $crossing

# setup of named register groups of the top, each by a pattern of its registers' names
# GROUPS holds name and pattern pairs. A group that finds no register is an error, not a pass.
set group_figures {}
if {[info exists ::env(GROUPS)] && $::env(GROUPS) ne ""} {
    set top_registers [lmap cell $registers(top) { get_full_name $cell }]
    foreach {group pattern} $::env(GROUPS) {
        set members [lsearch -all -inline -regexp $top_registers $pattern]
        if {![llength $members]} {
            error "register group $group: no register of the top matches $pattern"
        }
        set pins [get_pins -of_objects [get_cells $members] -filter "direction == input"]
        set worst ""
        set count 0
        foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path slack]]
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "register group $group: no timed path ends at its [llength $members] registers"
        }
        lappend group_figures [format "group_setup %s %d %.1f" $group $count $worst]
        report_checks -path_delay max -to $pins -group_path_count 3 -fields {fanout cap slew} -digits 1 \
            > $out/group_$group.rpt
    }
}

# figures
set stream [open $out/figures.txt w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "unannotated_drivers $unannotated"
puts $stream "unannotated_loaded_drivers $loaded_unannotated"
puts $stream "partially_annotated_drivers $partial"
puts $stream [format "setup_wns_ps %.1f" $setup_wns]
puts $stream [format "setup_tns_ps %.1f" $setup_tns]
puts $stream [format "hold_wns_ps %.1f" $hold_wns]
puts $stream [format "hold_tns_ps %.1f" $hold_tns]
dict for {pair figures} $pairs {
    lassign $figures count worst
    puts $stream [format "cross_hold %s %d %.1f" $pair $count $worst]
}
foreach line $group_figures {
    puts $stream $line
}
close $stream
utl::report [exec cat $out/figures.txt]
