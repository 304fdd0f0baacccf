# Placement padding and keep-out on the final database

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc give_up {reason} {
    puts "FAIL setup: $reason"
    puts "check_final_placement: FAIL"
    exit 1
}

# Read the database
if {![info exists ::env(VIQ_FINAL_ODB)] || ![file readable $::env(VIQ_FINAL_ODB)]} {
    give_up "VIQ_FINAL_ODB names no readable database"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VIQ_FINAL_ODB)
set block [[$db getChip] getBlock]
if {$block eq "NULL"} {
    give_up "$::env(VIQ_FINAL_ODB) holds no block"
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Database: $::env(VIQ_FINAL_ODB)"

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Sort the masters into the padded kinds
# The rule pads flip-flops, clock gates and 4-input AOI, OAI and mux cells.
# Masters are told by the kit's family names and their signal inputs, apart
# from the flow's own padding script, which reads the Liberty arcs.
proc padded_kind {master} {
    set name [$master getName]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        return flop
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(AOI|OAI)[0-9]} $name] && $inputs == 4} {
        return complex
    }
    if {[regexp {^MUX} $name]} {
        return mux
    }
    return ""
}

# File every cell but the fill cells under the rows that it covers
set rows {}
set site_width 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list]
    set site_width [[$row getSite] getWidth]
}
if {[dict size $rows] == 0 || $site_width == 0} {
    give_up "the database has no placement rows"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set kind_of {}
set padded_counts {flop 0 gate 0 complex 0 mux 0}
set cells 0
set fillers 0
# Fill cells are the kit's FILLER and DECAP masters. The filler stage places
# both after detailed routing, when every pin's access is already routed, and
# no other stage places a DECAP.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr fillers
        continue
    }
    if {![$inst isPlaced]} {
        give_up "[$inst getName] is not placed"
    }
    incr cells
    if {![dict exists $kind_of [$master getName]]} {
        dict set kind_of [$master getName] [padded_kind $master]
    }
    set kind [dict get $kind_of [$master getName]]
    if {$kind ne ""} {
        dict incr padded_counts $kind
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] $inst $kind]
    if {[$box getDY] == $row_height && [dict exists $rows [$box yMin]]} {
        dict lappend rows [$box yMin] $entry
        continue
    }
    dict for {y members} $rows {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend rows $y $entry
        }
    }
}
puts "Cells: $cells without $fillers fill cells; padded: $padded_counts"
if {[tcl::mathop::+ {*}[dict values $padded_counts]] == 0} {
    give_up "no flop, clock gate or 4-input complex gate found"
}

# Count padded cells with another cell closer than one site
# Fillers are left out of the rows, so the gap between two listed neighbours
# is the free and filled space between them.
set crowded {}
set neighbours {}
set offenders {}
dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members [expr {$index - 1}]] left_min left_max left left_kind
        lassign [lindex $members $index] right_min right_max right right_kind
        set gap [expr {$right_min - $left_max}]
        if {$gap >= $site_width} {
            continue
        }
        foreach {inst kind other} [list $left $left_kind $right $right $right_kind $left] {
            if {$kind eq "" || [dict exists $crowded $inst]} {
                continue
            }
            dict set crowded $inst $kind
            dict incr neighbours [[$other getMaster] getName]
            if {[llength $offenders] < 5} {
                lappend offenders "[$inst getName] ([[$inst getMaster] getName]) at x [um [lindex [$inst getLocation] 0]] um, y [um $y] um, [um $gap] um from [$other getName] ([[$other getMaster] getName])"
            }
        }
    }
}
set crowded_counts {flop 0 gate 0 complex 0 mux 0}
dict for {inst kind} $crowded {
    dict incr crowded_counts $kind
}
set top_neighbours {}
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $neighbours] 0 9] {
    lappend top_neighbours "$name $count"
}
verdict [expr {[dict size $crowded] == 0}] "placement padding" \
    "[dict size $crowded] padded cells with another cell within [um $site_width] um on a side ($crowded_counts); neighbours: [join $top_neighbours {, }]"
foreach offender $offenders {
    puts "    $offender"
}

# Keep-out: no cell, and no M1 to M4 shape, in the 20 um square at the core's northeast corner
set size [expr {round(20.0 * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
proc inside {x1 y1 x2 y2} {
    lassign $::keepout left bottom right top
    return [expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}]
}
set keepout_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend keepout_cells "[$inst getName] ([[$inst getMaster] getName])"
    }
}
verdict [expr {[llength $keepout_cells] == 0}] "keep-out cells" \
    "[llength $keepout_cells] cells, fillers and taps included, in x [um [lindex $keepout 0]] to [um [lindex $keepout 2]] um, y [um [lindex $keepout 1]] to [um [lindex $keepout 3]] um [lrange $keepout_cells 0 4]"

source [file join [file dirname [file normalize [info script]]] net_shapes.tcl]
set low_layers {M1 M2 M3 M4}
set keepout_shapes {routed 0 special 0 pin 0 fill 0}
set offenders {}
foreach net [$block getNets] {
    for_each_shape $net {
        if {[$layer getName] ni $low_layers || ![inside {*}$box]} {
            continue
        }
        dict incr keepout_shapes $wire
        if {[llength $offenders] < 5} {
            lassign $box x1 y1 x2 y2
            lappend offenders "[$net getName] $wire $kind [$layer getName] x [um $x1] to [um $x2], y [um $y1] to [um $y2]"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                dict incr keepout_shapes pin
            }
        }
    }
}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[[$fill getTechLayer] getName] in $low_layers && [inside [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        dict incr keepout_shapes fill
    }
}
set shape_total [tcl::mathop::+ {*}[dict values $keepout_shapes]]
verdict [expr {$shape_total == 0}] "keep-out metal" \
    "$shape_total M1 to M4 shapes in the keep-out (signal and clock wiring [dict get $keepout_shapes routed], supply wiring [dict get $keepout_shapes special], pins [dict get $keepout_shapes pin], fill [dict get $keepout_shapes fill])"
foreach offender $offenders {
    puts "    $offender"
}

puts "check_final_placement counts: padding [dict size $crowded] keepout_cells [llength $keepout_cells] keepout_shapes $shape_total"

if {$failures > 0} {
    puts "check_final_placement: FAIL"
    exit 1
}
puts "check_final_placement: PASS"
