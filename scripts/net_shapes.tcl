# Net shape walker

# Walk every shape of a net: wire segments, wire vias, patches and special wires
# The body runs with layer, box, kind (segment, via or patch) and wire (routed
# or special) set, once per box; a via gives one box per metal layer. The
# caller sets tech to the database's technology first.
source [file join [file dirname [file normalize [info script]]] .. flow wire_shapes.tcl]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc for_each_shape {net body} {
    upvar 1 layer layer box box kind kind wire wire
    set wire routed
    set routing [$net getWire]
    if {$routing ne "NULL"} {
        $::path_iterator begin $routing
        while {[$::path_iterator getNextPath $::path]} {
            while {[$::path_iterator getNextShape $::path_shape]} {
                set shape [$::path_shape cget -shape]
                if {[$shape isVia]} {
                    set kind via
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    foreach via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {[$layer getType] ne "ROUTING"} {
                            continue
                        }
                        set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                        uplevel 1 $body
                    }
                } else {
                    set kind segment
                    set layer [$shape getTechLayer]
                    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    uplevel 1 $body
                }
            }
        }
        set kind patch
        for_each_patch $::tech $routing {
            uplevel 1 $body
        }
    }
    set wire special
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set kind via
                lassign [$sbox getViaXY] x y
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set box [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    uplevel 1 $body
                }
            } else {
                set kind segment
                set layer [$sbox getTechLayer]
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                uplevel 1 $body
            }
        }
    }
}
