# wire elements of a net
# The router writes every wire segment and via as a path of its own, so a net's wire reads as a list of
# elements: {segment LAYER X1 Y1 X2 Y2 EXT1 EXT2}, {via LAYER VIA X Y} and {rect LAYER X1 Y1 X2 Y2}, in
# database units, a segment under a non-default rule with its width last. Junctions, block vias and short or
# virtual paths never occur in it, and stop the stage.
proc wire_elements {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set elements {}
    set point {}
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch $op {
            0 {
                set layer [[$decoder getLayer] getName]
                set point {}
                set width ""
                if {[$decoder getWireType] ne "ROUTED"} {
                    error "[$net getName]: a path of type [$decoder getWireType]"
                }
            }
            4 - 5 {
                if {$op == 5} {
                    lassign [$decoder getPoint_ext] x y ext
                } else {
                    lassign [$decoder getPoint] x y
                    set ext ""
                }
                if {[llength $point]} {
                    lassign $point x0 y0 ext0
                    lappend elements [concat [list segment $layer $x0 $y0 $x $y $ext0 $ext] $width]
                }
                set point [list $x $y $ext]
            }
            7 {
                lassign $point x y
                set via [$decoder getTechVia]
                lappend elements [list via $layer [$via getName] $x $y]
                set layer [[$decoder getLayer] getName]
                set point [list $x $y ""]
            }
            8 {
                lassign $point x y
                lassign [$decoder getRect] x1 y1 x2 y2
                lappend elements [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            9 - 10 {}
            11 {
                set width [[$decoder getRule] getWidth]
            }
            default {
                error "[$net getName]: wire opcode $op is not read here"
            }
        }
    }
    return $elements
}

# write elements as paths of a wire, after what it holds with -append
proc encode_elements {net elements {mode begin}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach element $elements {
        if {[llength $element] > 8} {
            error "[$net getName] has wire under a non-default rule, which is not written here"
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        set mode begin
    }
    set encoder [odb::dbWireEncoder]
    $encoder $mode $wire
    foreach element $elements {
        set layer [$tech findLayer [lindex $element 1]]
        switch [lindex $element 0] {
            segment {
                lassign $element kind name x1 y1 x2 y2 ext1 ext2
                $encoder newPath $layer ROUTED
                if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
                if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
            }
            via {
                lassign $element kind name via x y
                $encoder newPath $layer ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $via]
            }
            rect {
                lassign $element kind name x1 y1 x2 y2
                $encoder newPath $layer ROUTED
                $encoder addPoint $x1 $y1
                $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
            }
        }
    }
    $encoder end
}

# layers an element touches, each with its footprint {X1 Y1 X2 Y2} along the wire's centre
proc element_footprints {element} {
    set tech [[ord::get_db] getTech]
    switch [lindex $element 0] {
        segment {
            lassign $element kind layer x1 y1 x2 y2
            return [list $layer [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
        }
        via {
            lassign $element kind layer via x y
            set via [$tech findVia $via]
            return [list [[$via getBottomLayer] getName] [list $x $y $x $y] [[$via getTopLayer] getName] [list $x $y $x $y]]
        }
        rect {
            lassign $element kind layer x1 y1 x2 y2
            return [list $layer [list $x1 $y1 $x2 $y2]]
        }
    }
}

proc boxes_meet {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc elements_meet {a b} {
    foreach {layer box} [element_footprints $a] {
        foreach {other_layer other_box} [element_footprints $b] {
            if {$layer eq $other_layer && [boxes_meet $box $other_box]} {
                return 1
            }
        }
    }
    return 0
}

# a pin's shapes, each {LAYER {X1 Y1 X2 Y2}}
proc pin_shapes {iterm} {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $shapes
}

proc element_meets_pin {element shapes {drawn 0}} {
    set footprints [expr {$drawn ? [drawn_footprints $element] : [element_footprints $element]}]
    foreach {layer footprint} $footprints {
        foreach shape $shapes {
            lassign $shape pin_layer box
            if {$layer eq $pin_layer && [boxes_meet $footprint $box]} {
                return 1
            }
        }
    }
    return 0
}

# ends of an element, each {LAYER {X1 Y1 X2 Y2}}: a segment's two ends and the body between them, a via's
# two layers, a patch whole
proc element_ends {element} {
    set footprints [element_footprints $element]
    if {[lindex $element 0] ne "segment"} {
        return [lmap {layer box} $footprints { list $layer $box }]
    }
    lassign $element kind layer x1 y1 x2 y2
    set ends [list [list $layer [list $x1 $y1 $x1 $y1]] [list $layer [list $x2 $y2 $x2 $y2]]]
    lassign [lindex $footprints 1] left bottom right top
    if {$right - $left > 2} {
        lappend ends [list $layer [list [expr {$left + 1}] $bottom [expr {$right - 1}] $top]]
    } elseif {$top - $bottom > 2} {
        lappend ends [list $layer [list $left [expr {$bottom + 1}] $right [expr {$top - 1}]]]
    }
    return $ends
}

proc end_meets {end element} {
    lassign $end layer box
    foreach {other_layer other_box} [element_footprints $element] {
        if {$layer eq $other_layer && [boxes_meet $box $other_box]} {
            return 1
        }
    }
    return 0
}

# elements of the branch that led only to pins that left the net
# An element goes once at most one of its ends meets wire or a pin that stays, so a branch ends at a junction
# or at a pin that stays. Two joints along a segment's body keep it.
proc dead_branch {elements left_pins kept_pins} {
    set count [llength $elements]
    set waiting {}
    for {set i 0} {$i < $count} {incr i} {
        foreach pin $left_pins {
            if {[element_meets_pin [lindex $elements $i] $pin]} {
                lappend waiting $i
            }
        }
    }
    set dead {}
    while {[llength $waiting]} {
        set i [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$i in $dead} continue
        set element [lindex $elements $i]
        set live_ends 0
        set neighbours {}
        set ends [element_ends $element]
        foreach end $ends {
            set live 0
            foreach pin $kept_pins {
                if {[element_meets_pin [list rect {*}[lindex $end 0] {*}[lindex $end 1]] $pin]} {
                    incr live
                }
            }
            for {set j 0} {$j < $count} {incr j} {
                if {$j == $i || $j in $dead} continue
                if {[end_meets $end [lindex $elements $j]]} {
                    incr live
                    lappend neighbours $j
                }
            }
            set body [expr {[lindex $element 0] eq "segment" && $end eq [lindex $ends 2]}]
            incr live_ends [expr {min($live, $body ? 2 : 1)}]
        }
        if {$live_ends > 1} continue
        lappend dead $i
        lappend waiting {*}$neighbours
    }
    return [lsort -integer $dead]
}

# drawn shapes of an element, each layer with its box
proc drawn_footprints {element} {
    if {[lindex $element 0] ne "via"} {
        return [list [lindex $element 1] [drawn_box $element]]
    }
    lassign $element kind layer via x y
    set footprints {}
    foreach box [[[[ord::get_db] getTech] findVia $via] getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
        lappend footprints [$box_layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $footprints
}

# drawn box of a segment or patch
proc drawn_box {element} {
    set tech [[ord::get_db] getTech]
    lassign $element kind layer_name x1 y1 x2 y2 ext1 ext2 width
    if {$kind eq "rect"} {
        return [list $x1 $y1 $x2 $y2]
    }
    if {$width eq ""} {
        set width [[$tech findLayer $layer_name] getWidth]
    }
    set half [expr {$width / 2}]
    if {$ext1 eq ""} { set ext1 $half }
    if {$ext2 eq ""} { set ext2 $half }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
        return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
    }
    list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]
}

proc box_inside {inner outer} {
    lassign $inner ix1 iy1 ix2 iy2
    lassign $outer ox1 oy1 ox2 oy2
    expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}
}

# whether the wire of ELEMENTS covers ELEMENT
# The router splits a segment where a branch joins it and may draw a patch as part of a segment, so a
# segment counts as covered by collinear segments that together span it, and a patch by one drawn box.
proc covered {element elements} {
    set kind [lindex $element 0]
    set layer [lindex $element 1]
    if {$kind eq "via"} {
        return [expr {$element in $elements}]
    }
    if {$kind eq "rect"} {
        foreach other $elements {
            if {[lindex $other 0] ne "via" && [lindex $other 1] eq $layer && [box_inside [drawn_box $element] [drawn_box $other]]} {
                return 1
            }
        }
        return 0
    }
    lassign $element kind layer x1 y1 x2 y2 ext1 ext2 width
    set horizontal [expr {$y1 == $y2}]
    set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
    set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
    set spans {}
    foreach other $elements {
        lassign $other other_kind other_layer ox1 oy1 ox2 oy2 oext1 oext2 owidth
        if {$other_kind ne "segment" || $other_layer ne $layer || $owidth ne $width} continue
        if {$horizontal && $oy1 == $oy2 && $oy1 == $y1} {
            lappend spans [list [expr {min($ox1, $ox2)}] [expr {max($ox1, $ox2)}]]
        } elseif {!$horizontal && $ox1 == $ox2 && $ox1 == $x1} {
            lappend spans [list [expr {min($oy1, $oy2)}] [expr {max($oy1, $oy2)}]]
        }
    }
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reach} break
        set reach [expr {max($reach, $end)}]
    }
    expr {$reach >= $high}
}

# whether the wire joins every pin of a net into one piece
proc wire_joins_pins {elements pins} {
    set count [llength $elements]
    if {[llength $pins] < 2} {
        return 1
    }
    set reached {}
    set waiting {}
    for {set i 0} {$i < $count} {incr i} {
        if {[element_meets_pin [lindex $elements $i] [lindex $pins 0]]} {
            lappend waiting $i
        }
    }
    while {[llength $waiting]} {
        set i [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$i in $reached} continue
        lappend reached $i
        for {set j 0} {$j < $count} {incr j} {
            if {$j ni $reached && [elements_meet [lindex $elements $i] [lindex $elements $j]]} {
                lappend waiting $j
            }
        }
    }
    foreach pin [lrange $pins 1 end] {
        set joined 0
        foreach i $reached {
            if {[element_meets_pin [lindex $elements $i] $pin]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            return 0
        }
    }
    return 1
}

# whether an element lies in the layers that the change may draw: M1 to M5 and V1 to V4
proc in_change_layers {element} {
    if {[lindex $element 0] eq "via"} {
        return [expr {[lindex $element 2] in {VIA12 VIA23 VIA34 VIA45}}]
    }
    expr {[lindex $element 1] in {M1 M2 M3 M4 M5}}
}
