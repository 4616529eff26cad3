# rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2}
}

# clock pins of the top's own registers on a clock, memories and partitions left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# the partition view's shortest and longest clock path inside, at the slew at its pin
proc view_tree_paths {corner slew} {
    set file [regsub {_SS\.lib$} [lindex $::env(MACRO_LIBERTY) 0] "_${corner}.lib"]
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$file has no clk pin"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$file has no $kind on clk"
        }
        set values [split $values ,]
        if {[llength $values] == 1} {
            lappend delays [lindex $values 0]
            continue
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        regexp $pattern $text -> index
        set index [split $index ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
                set low [lindex $index [expr {$i - 1}]]
                set high [lindex $index $i]
                set share [expr {($slew - $low) / ($high - $low)}]
                set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend delays $delay
    }
    return $delays
}

# the partition's own tree, midway between its shortest and longest path
proc view_tree_delay {corner slew} {
    expr {[tcl::mathop::+ {*}[view_tree_paths $corner $slew]] / 2}
}

# {name arrival internal} at each partition clock pin
proc partition_insertions {corner} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == corr_part" *] -filter "name == clk"] {
        set slew [get_property $pin slew_max]
        set arrival [clock_arrival $pin $corner]
        lappend found [list [get_full_name $pin] $arrival [view_tree_delay $corner $slew]]
    }
    lsort -index 0 $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
