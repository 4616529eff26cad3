source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow dd_tracker clock_figures.tcl]
foreach file [list $::env(DB) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        error "$file is missing: route the level first"
    }
}

set stream [open $::env(SDC)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set code [lmap line $lines {
    if {[regexp {^\s*#} $line]} continue
    set line
}]

# {first last text} of each command, with the comments between commands left out
proc commands_of {lines} {
    set commands {}
    set text ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$text eq ""} {
            if {[string trim $line] eq "" || [regexp {^\s*#} $line]} continue
            set first $index
            set text $line
        } else {
            append text \n $line
        }
        if {[info complete $text\n]} {
            lappend commands [list $first $index $text]
            set text ""
        }
    }
    if {$text ne ""} {
        error "$::env(SDC) line [expr {$first + 1}]: the command there never ends"
    }
    return $commands
}

# speed grade block
# The committed func constraints set their grade's figures in a switch on GRADE, whose arms set numbers alone. The
# stand-alone text drops the block and puts the numbers of this run's grade where the variables are read.
set grade ""
set grade_values {}
set grade_lines {}
set switches 0
foreach command [commands_of $lines] {
    lassign $command first last body
    if {![regexp {GRADE|env\(} $body]} continue
    set where "$::env(SDC) line [expr {$first + 1}]"
    set words [expr {[string is list $body] ? $body : {}}]
    if {[llength $words] == 4 && [lindex $words 0] eq "switch" && [lindex $words 1] eq "--" &&
            [lindex $words 2] eq {$::env(GRADE)}} {
        if {[incr switches] > 1} {
            error "$where: a second switch on GRADE"
        }
        if {![info exists ::env(GRADE)]} {
            error "GRADE is not set, and $::env(SDC) has a speed grade block: name the grade of this run"
        }
        set arms [lindex $words 3]
        if {![string is list $arms] || [llength $arms] % 2} {
            error "$where: can't read the arms of the speed grade block"
        }
        foreach {pattern script} $arms {
            set steps [lmap line [split $script \n] {
                if {[string trim $line] eq ""} continue
                string trim $line
            }]
            if {$pattern eq "default"} {
                if {[llength $steps] != 1 || ![regexp {^error\s} [lindex $steps 0]]} {
                    error "$where: the speed grade block's default arm does more than fail"
                }
                continue
            }
            set values {}
            foreach step $steps {
                if {![regexp {^set\s+(\w+)\s+(-?\d+(?:\.\d+)?)$} $step -> name value]} {
                    error "$where: grade $pattern's arm holds '$step', which the stand-alone SDC can't resolve to a number"
                }
                dict set values $name $value
            }
            if {$pattern eq $::env(GRADE) && $grade eq ""} {
                set grade $pattern
                set grade_values $values
            }
        }
        if {$grade eq ""} {
            error "$::env(SDC) has no arm for GRADE $::env(GRADE)"
        }
    } elseif {![regexp {^if \{!\[info exists ::env\(GRADE\)\]\} \{\s*error "[^"]*"\s*\}$} $body]} {
        error "$where: can't resolve this reading of the speed grade: [lindex [split $body \n] 0]"
    }
    for {set index $first} {$index <= $last} {incr index} {
        lappend grade_lines $index
    }
}
dict for {name value} $grade_values {
    set others [lmap index [lsearch -all -regexp $lines "^\\s*set\\s+$name\\s"] {
        if {$index in $grade_lines} continue
        set index
    }]
    if {[llength $others]} {
        error "$::env(SDC) line [expr {[lindex $others 0] + 1}]: $name is set outside the speed grade block"
    }
}
if {$grade ne ""} {
    utl::report "grade $grade: $grade_values"
}

# slow and fast corners
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
        read_liberty -corner $corner [regsub {_SS([_.])} $file "_${corner}\\1"]
    }
}

# routed database and its parasitics
read_db $::env(DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# committed constraints on the built tree
# The SDC runs at global level, so its variables keep what it resolved in this session.
set ::clock_tree_built 1
read_constraints $::env(SDC)
dict for {name value} $grade_values {
    if {![info exists ::$name] || [set ::$name] != $value} {
        error "$::env(SDC) does not leave $name at grade $grade's $value"
    }
}

# budget references
set references {}
set unreferenced {}
set arrival_notes {}
foreach line $code {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
    if {[llength [lsearch -all -regexp $code "^\\s*set\\s+$name\\s"]] != 1} {
        error "$::env(SDC): $name is set more than once, so its budgets' reference is unclear"
    }
    set words [set ::$name]
    if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || [llength $words] ni {2 4}} {
        error "$::env(SDC): at_mean_arrival $clock gave '$words'"
    }
    if {[llength $words] == 2} {
        dict set references $name "-clock $clock"
        lappend unreferenced $clock
        utl::report "$name: -clock $clock, no register on the clock"
        continue
    }
    set pin [get_full_name [lindex $words 3]]
    if {[regexp {[\{\}\\\s&]} $pin] || [get_full_name [get_pins $pin]] ne $pin} {
        error "$::env(SDC): the reference pin of $name, $pin, can't be named in the SDC"
    }
    dict set references $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
    set arrivals [lmap corner $corners { format %.1f [clock_arrival [get_pins $pin] $corner] }]
    set means [lmap corner $corners { format %.1f [mean_clock_arrival $clock $corner] }]
    lappend arrival_notes [format "# %s's reference arrives at %s ps at SS and FF, against means of %s ps." \
        $clock [join $arrivals " and "] [join $means " and "]]
    utl::report "$name: -clock $clock -reference_pin $pin, arrival $arrivals ps, mean $means ps at $corners"
}
if {![dict size $references]} {
    error "$::env(SDC) sets no budget from at_mean_arrival"
}

# cells found by type, or by type and instance
# A lookup is one line, set NAME [get_cells ... -filter "ref_name == TYPE" ...], or a list that starts empty,
# set NAME {}, and a foreach over get_cells with a ref_name filter that appends the cells it keeps. Either is
# written out as the cells that it found in the routed database.
set lookups {}
set lookup_lines {}
foreach command [commands_of $lines] {
    lassign $command first last text
    if {[regexp {^\s*set\s+(\w+)\s+\[get_cells\s[^\]]*-filter\s+"ref_name == (\w+)"} $text -> name type]} {
        set how ", the one $type of the routed database"
    } elseif {[regexp {^\s*foreach\s+\w+\s+\[get_cells\s[^\]]*-filter\s+"ref_name} $text] &&
              [regexp {\mlappend\s+(\w+)\s} $text -> name]} {
        set start [lsearch -regexp $lines "^\\s*set\\s+$name\\s+\\{\\}\\s*$"]
        if {$start < 0 || $start > $first || [llength [lsearch -all -regexp $lines "^\\s*set\\s+$name\\s"]] != 1} {
            error "$::env(SDC) line [expr {$first + 1}]: $name is not set once to an empty list before the loop"
        }
        set types [lsort -unique [lmap cell [set ::$name] { get_property $cell ref_name }]]
        if {[llength $types] != 1} {
            error "$::env(SDC): the cells that $name finds are not of one type: $types"
        }
        set type [lindex $types 0]
        set how " in the routed database, a cell of type $type"
        for {set index $first} {$index <= $last} {incr index} {
            lappend lookup_lines $index
        }
    } else {
        continue
    }
    set names [lmap cell [set ::$name] { get_full_name $cell }]
    if {![llength $names] || [regexp {[\{\}\\]} $names]} {
        error "$::env(SDC): the $type that $name finds can't be named in the SDC"
    }
    dict set lookups $name [list $type $names $how]
    utl::report "$name: $type $names"
}

# clock gate inputs held at 1
# The kit's clock gates pass the rising edge of CLK in an unconditional arc alone. OpenSTA disables such an arc
# once a conditional arc between the same pins is true, which a 1 on the enable or test pin makes so.
set held {}
foreach type [lsort -unique [lmap cell [get_lib_cells -quiet */* -filter "is_clock_gate == 1"] { get_name $cell }]] {
    set clock_pins [lmap pin [get_lib_pins -quiet */$type/* -filter "is_clock == 1"] { get_name $pin }]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $type" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $pin] ni $clock_pins && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held [get_full_name $pin]
            }
        }
    }
}

# ports whose case analysis holds them
set freed {}
foreach line $code {
    if {![regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+(\w+)\]\s*$} $line -> port]} continue
    unset_case_analysis [get_ports $port]
    set pins [lmap pin $held {
        if {[sta::pin_sim_logic_value [get_pins $pin]] eq "1"} continue
        set pin
    }]
    set_case_analysis 1 [get_ports $port]
    if {[llength $pins]} {
        dict set freed $port $pins
        utl::report "$port holds $pins at 1"
    }
}
foreach pin $held {
    if {$pin ni [concat {*}[dict values $freed]]} {
        error "$::env(SDC) holds clock gate input $pin at 1 other than by case analysis on a port"
    }
}

# stand-alone text, paragraph by paragraph
proc is_comment {line} {
    regexp {^\s*#} $line
}

# Arithmetic on numbers alone is worked out, so that no expression is left for the timer.
proc evaluated {line} {
    while {[regexp -indices {\[expr \{([-+*/().\s\d]*)\}\]} $line whole inner]} {
        set line [string replace $line {*}$whole [expr [string range $line {*}$inner]]]
    }
    return $line
}

set paragraphs {{}}
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[string trim [lindex $lines $index]] eq ""} {
        lappend paragraphs {}
    } else {
        lset paragraphs end [concat [lindex $paragraphs end] $index]
    }
}

set written {}
foreach paragraph $paragraphs {
    if {![llength $paragraph]} continue
    set kept {}
    set removed 0
    foreach index $paragraph {
        set line [lindex $lines $index]
        if {$index in $grade_lines} {
            if {$grade ne "" && $index == [lindex $grade_lines 0]} {
                lappend written [join [list "# speed grade $grade" \
                    "# The numbers below are this grade's. The other grade's constraints stand in a file of their own."] \n]
            }
            incr removed
            continue
        }
        if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
            if {$file ne "/opt/signoff/sdc.tcl"} {
                error "$::env(SDC) sources $file, which the stand-alone SDC can't hold"
            }
            # The helper propagates every clock once the tree is built, before it measures.
            set block [list "# budget references" \
                "# Each budget counts from the register clock pin nearest the clock's mean arrival over SS and FF" \
                "# on the built tree, so every clock is propagated."]
            lappend block {*}$arrival_notes
            foreach clock $unreferenced {
                lappend block "# $clock clocks no register, so its budgets count from the clock at its own source."
            }
            lappend written [join [concat $block {{set_propagated_clock [all_clocks]}}] \n]
            incr removed
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s} $line -> name] && [dict exists $references $name]} {
            incr removed
            continue
        }
        if {$index in $lookup_lines} {
            incr removed
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s} $line -> name] && [dict exists $lookups $name]} {
            lassign [dict get $lookups $name] type names how
            set stem [lindex [split $type _] 0]
            set kept [lmap comment $kept {
                if {[is_comment $comment] && [string first $stem $comment] >= 0} continue
                set comment
            }]
            lappend kept "# It is named by its instance$how."
            lappend kept "set $name \[get_cells {$names}\]"
            continue
        }
        if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+(\w+)\]\s*$} $line -> port] && [dict exists $freed $port]} {
            set pins [dict get $freed $port]
            set count [llength $pins]
            set noun [expr {$count > 1 ? "the test pins of $count clock gates" : "the test pin of one clock gate"}]
            lappend kept $line
            lappend kept "# $port also holds $noun at 1 in this mode. OpenSTA would then drop each gate's only arc"
            lappend kept "# for the rising edge and leave the registers behind it without a clock, so those pins are"
            lappend kept "# set to 0 here. With its enable free, a gate keeps that arc, whose delay does not depend"
            lappend kept "# on the test pin; every other load of $port still sees it at 1."
            lappend kept "set_case_analysis 0 \[get_pins {$pins}\]"
            continue
        }
        dict for {name words} $references {
            regsub -all "\\{\\*\\}\\\$$name\\M" $line $words line
        }
        if {![is_comment $line]} {
            dict for {name value} $grade_values {
                regsub -all "\\\$$name\\M" $line $value line
            }
            set line [evaluated $line]
        }
        lappend kept $line
    }
    if {$removed && ![llength [lsearch -all -inline -not -regexp $kept {^\s*#}]]} continue
    lappend written [join $kept \n]
}
set text [join $written \n\n]

# nothing left of the helper, the lookups or the speed grade
set defined [lmap {whole name} [regexp -all -inline -line {^\s*set\s+(\w+)\s} $text] { set name }]
foreach line [split $text \n] {
    if {[string first /opt/signoff $line] >= 0} {
        error "the stand-alone SDC still names the sign-off install: $line"
    }
    if {[regexp {GRADE|env\(} $line]} {
        error "the stand-alone SDC still names the speed grade's variable: $line"
    }
    if {[is_comment $line]} continue
    if {[regexp {at_mean_arrival|mean_clock_arrival|ref_name|^\s*source\M|\{\*\}} $line]} {
        error "the stand-alone SDC still depends on the sign-off helper: $line"
    }
    foreach name [concat [dict keys $references] [dict keys $grade_values]] {
        if {[regexp "\\\$$name\\M" $line]} {
            error "the stand-alone SDC still reads \$$name: $line"
        }
    }
    # A braced word is taken as it stands, so a $ in a braced pin name reads no variable.
    set unbraced $line
    while {[regsub -all {(^|[^$])\{[^\{\}]*\}} $unbraced {\1} unbraced]} {}
    foreach {whole name} [regexp -all -inline {\$(\{[^\}]*\}|[\w:]*)} $unbraced] {
        if {$name ni $defined} {
            error "the stand-alone SDC reads $whole, which it does not set: $line"
        }
    }
    if {[regexp {\[expr\M} $line]} {
        error "the stand-alone SDC still holds an expression: $line"
    }
}

file mkdir [file dirname $::env(OUT)]
set stream [open $::env(OUT) w]
set origin [expr {$grade eq "" ? $::env(SDC) : "$::env(SDC) in speed grade $grade"}]
puts $stream "# generated by scripts/handoff_sdc.tcl from $origin and the routed database $::env(DB)"
puts $stream $text
close $stream
utl::report "wrote $::env(OUT)"
