# Shapes of routed wires

# Walk the patches of a net's routed wire
# The detailed router adds small rectangles (RECT in DEF) to meet minimum
# area. They sit in the wire's encoding as offsets from the last point, on the
# layer of the path at that point, and the wire path iterator skips them, so
# they are decoded here from the opcodes. The body runs with layer and box
# (xmin ymin xmax ymax) set, once per patch.
proc for_each_patch {tech wire body} {
    upvar 1 layer layer box box
    set block [$wire getBlock]
    set x 0
    set y 0
    set layer NULL
    set places {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        set opcode [$wire getOpcode $i]
        set data [$wire getData $i]
        switch -- [expr {$opcode & 0x1f}] {
            0 - 1 - 13 {
                set layer [odb::dbTechLayer_getTechLayer $tech $data]
            }
            2 {
                if {![dict exists $places $data]} {
                    error "wire of [[$wire getNet] getName] has a junction to $data ahead of it"
                }
                lassign [dict get $places $data] x y layer
            }
            4 {
                set x $data
            }
            5 {
                set y $data
            }
            7 - 8 {
                if {($opcode & 0x1f) == 7} {
                    set via [odb::dbVia_getVia $block $data]
                } else {
                    set via [odb::dbTechVia_getTechVia $tech $data]
                }
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            14 {
                if {$i + 3 >= $length} {
                    error "wire of [[$wire getNet] getName] ends inside a patch"
                }
                set x1 [expr {$x + $data}]
                set y1 [expr {$y + [$wire getData [expr {$i + 1}]]}]
                set x2 [expr {$x + [$wire getData [expr {$i + 2}]]}]
                set y2 [expr {$y + [$wire getData [expr {$i + 3}]]}]
                set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                dict set places $i [list $x $y $layer]
                incr i 3
                uplevel 1 $body
                continue
            }
        }
        dict set places $i [list $x $y $layer]
    }
}

# Walk the shapes of a net's wiring
# The body runs with layer, box and via (the via, or NULL for a segment or a
# patch), and x and y at a via. Patches come last.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc for_each_shape {wire body} {
    upvar 1 layer layer box box via via x x y y
    set tech [[[$wire getBlock] getDataBase] getTech]
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
                set box [list [expr {$x + [[$via getBBox] xMin]}] [expr {$y + [[$via getBBox] yMin]}] \
                    [expr {$x + [[$via getBBox] xMax]}] [expr {$y + [[$via getBBox] yMax]}]]
            } else {
                set via NULL
                set layer [$shape getTechLayer]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            uplevel 1 $body
        }
    }
    set via NULL
    for_each_patch $tech $wire {
        uplevel 1 $body
    }
}

# Count a trunk net's shapes on M1 to M5 more than 1 um from its pins
# Segments, patches and the metal of vias count, as in the routed check.
proc low_trunk_shapes {net {boxes_name ""}} {
    if {$boxes_name ne ""} {
        upvar 1 $boxes_name low_boxes
        set low_boxes {}
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set access [expr {round(1.0 * [[$net getBlock] getDbUnitsPerMicron])}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set count 0
    for_each_shape $wire {
        set boxes {}
        if {$via eq "NULL"} {
            lappend boxes [list $layer {*}$box]
        } else {
            foreach via_box [$via getBoxes] {
                set metal [$via_box getTechLayer]
                if {[$metal getType] eq "ROUTING"} {
                    lappend boxes [list $metal [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                }
            }
        }
        foreach entry $boxes {
            lassign $entry metal x1 y1 x2 y2
            if {[$metal getName] ni {M1 M2 M3 M4 M5}} {
                continue
            }
            set near 0
            foreach pin $pins {
                if {$x1 >= [$pin xMin] - $access && $x2 <= [$pin xMax] + $access &&
                    $y1 >= [$pin yMin] - $access && $y2 <= [$pin yMax] + $access} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                incr count
                lappend low_boxes [list $x1 $y1 $x2 $y2]
            }
        }
    }
    return $count
}
