# Deliberate bad input for check_routed: one signal shape on a removed M7 track and one clock trunk shape on M3
# VIQ_CASE_SHAPE is segment (a two micron wire, the default) or patch (a
# rectangle in the wire's encoding, as the router adds for minimum area).

read_db $::env(VIQ_CASE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Add a straight segment to a net's routing
# The segment is encoded on a scratch net and appended to the net's wire,
# which keeps the net's existing routing as it is.
proc add_segment {net layer x1 y1 x2 y2} {
    set scratch [odb::dbNet_create [ord::get_db_block] case_scratch_wire]
    set wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
    odb::dbNet_destroy $scratch
}

# Add a patch to a net's routing
# The patch hangs off a one-point path, which is how DEF writes a lone RECT.
proc add_patch {net layer x y width height} {
    set scratch [odb::dbNet_create [ord::get_db_block] case_scratch_wire]
    set wire [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {-$width / 2}] 0 [expr {$width / 2}] $height
    $encoder end
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
    odb::dbNet_destroy $scratch
}

set shape [expr {[info exists ::env(VIQ_CASE_SHAPE)] ? $::env(VIQ_CASE_SHAPE) : "segment"}]
if {$shape ni {segment patch}} {
    error "VIQ_CASE_SHAPE must be segment or patch, not $shape"
}

# Find a removed M7 track near the centre from the grid's kept patterns
# The kept tracks form three patterns of four pitches, so the removed one is
# the fourth pitch after the first pattern's origin.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
set pitch [expr {[$grid getNumGridPatternsX] == 3 ? $step / 4 : $step}]
set period [expr {4 * $pitch}]
set track [expr {$origin + 3 * $pitch + (($centre_x - $origin) / $period) * $period}]

# Put two microns of a signal net on that track
set signal ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        set signal $net
        break
    }
}
if {$shape eq "segment"} {
    add_segment $signal $m7 $track $centre_y $track [expr {$centre_y + 2 * $dbu}]
} else {
    add_patch $signal $m7 $track $centre_y [$m7 getWidth] [expr {$dbu / 2}]
}
puts "routed_rule_breaks: [$signal getName] has an M7 $shape at x [expr {double($track) / $dbu}] um"

# Put two microns of the clock root net on M3, away from its pins
set clock [[$block findBTerm clk] getNet]
set m3 [$tech findLayer M3]
set pins {}
foreach iterm [$clock getITerms] {
    lappend pins [$iterm getBBox]
}
foreach bterm [$clock getBTerms] {
    lappend pins [$bterm getBBox]
}
set clear [expr {round(1.5 * $dbu)}]
set spot ""
foreach fraction_x {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    foreach fraction_y {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1} {
        set x [expr {round([$die xMin] + $fraction_x * [$die dx])}]
        set y [expr {round([$die yMin] + $fraction_y * [$die dy])}]
        set free 1
        foreach pin $pins {
            if {$x > [$pin xMin] - $clear && $x < [$pin xMax] + $clear && $y > [$pin yMin] - $clear && $y < [$pin yMax] + $clear} {
                set free 0
            }
        }
        if {$free && $spot eq ""} {
            set spot [list $x $y]
        }
    }
}
if {$spot eq ""} {
    error "no spot clear of the clock root net's pins"
}
lassign $spot x y
if {$shape eq "segment"} {
    add_segment $clock $m3 $x $y $x [expr {$y + 2 * $dbu}]
} else {
    add_patch $clock $m3 $x $y [$m3 getWidth] [expr {$dbu / 2}]
}
puts "routed_rule_breaks: [$clock getName] has an M3 $shape at x [expr {double($x) / $dbu}] um, y [expr {double($y) / $dbu}] um"

write_db $::env(VIQ_CASE_OUTPUT)
