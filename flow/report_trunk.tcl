# Clock trunk wiring report

source [file join [file dirname [file normalize [info script]]] wire_shapes.tcl]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VIQ_TRUNK_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(VIQ_TRUNK_REPORT) w]
proc say {text} {
    puts $::out $text
    puts $text
}
say "Clock trunk wiring of $::env(VIQ_TRUNK_ODB)"

# List the trunk nets, as the routed check defines them
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            dict set trunk [$net getName] $net
            break
        }
    }
}

# Sum the trunk's drawn wire length by layer
set lengths {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set lengths [$layer getName] 0
    }
}
set low_nets {}
set low_boxes {}
dict for {name net} $trunk {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    for_each_shape [$net getWire] {
        if {$via ne "NULL"} {
            continue
        }
        lassign $box x1 y1 x2 y2
        dict incr lengths [$layer getName] [expr {max($x2 - $x1, $y2 - $y1)}]
    }
    set count [low_trunk_shapes $net boxes]
    if {$count > 0} {
        dict set low_nets $name $count
        dict set low_boxes $name $boxes
    }
}
set total 0
set line "Trunk wire length (um):"
dict for {layer length} $lengths {
    if {$length > 0} {
        append line [format " %s %.1f" $layer [expr {double($length) / $dbu}]]
        incr total $length
    }
}
say "Trunk nets: [dict size $trunk]"
say [format "%s, total %.1f" $line [expr {double($total) / $dbu}]]
say "Shapes on M1 to M5 more than 1 um from a pin: [tcl::mathop::+ 0 {*}[dict values $low_nets]] on [dict size $low_nets] nets"

# Collect the supply straps on M5 and M6
set straps {M5 {} M6 {}}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M5 M6}} {
                dict lappend straps [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# Removed M7 tracks, from the kit's M7 pitch and the database's kept grid
# The kept tracks form three patterns of four pitches, and the fourth pitch of
# each period is the removed one.
set grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$grid getGridPatternX 0] origin count step
set pitch [expr {$step / 4}]
set first_removed [expr {$origin + 3 * $pitch}]
set half_width [expr {[[$tech findLayer M7] getWidth] / 2}]

# Find the pin nearest to each low shape
set next_to_low {}
dict for {name boxes} $low_boxes {
    set net [dict get $trunk $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set best ""
        set best_distance 0
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set dx [expr {max(0, max([$pin xMin] - $x2, $x1 - [$pin xMax]))}]
            set dy [expr {max(0, max([$pin yMin] - $y2, $y1 - [$pin yMax]))}]
            if {$best eq "" || $dx + $dy < $best_distance} {
                set best [$iterm getId]
                set best_distance [expr {$dx + $dy}]
            }
        }
        dict set next_to_low $best 1
    }
}

# Sort the trunk pins by what lies straight above them
# A pin under a strap cannot take a via stack straight up past that layer.
set classes {free 0 m5_strap 0 m6_strap 0 removed_m7 0}
set low_classes $classes
set nearest_classes $classes
dict for {name net} $trunk {
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set class free
        foreach layer {M5 M6} {
            foreach strap [dict get $straps $layer] {
                lassign $strap x1 y1 x2 y2
                if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
                    set class [string tolower $layer]_strap
                    break
                }
            }
            if {$class ne "free"} {
                break
            }
        }
        if {$class eq "free"} {
            set k [expr {max(0, ([$pin xMin] - $half_width - $first_removed) / (4 * $pitch))}]
            foreach x [list [expr {$first_removed + $k * 4 * $pitch}] [expr {$first_removed + ($k + 1) * 4 * $pitch}]] {
                if {$x - $half_width < [$pin xMax] && $x + $half_width > [$pin xMin]} {
                    set class removed_m7
                }
            }
        }
        dict incr classes $class
        if {[dict exists $low_nets $name]} {
            dict incr low_classes $class
        }
        if {[dict exists $next_to_low [$iterm getId]]} {
            dict incr nearest_classes $class
        }
    }
}
say "Trunk pins by what lies above them: $classes"
say "Pins of the nets with low shapes: $low_classes"
say "Pins nearest to a low shape: $nearest_classes"
say ""
say [format "%-32s %6s" net shapes]
dict for {name count} $low_nets {
    say [format "%-32s %6d" $name $count]
}
close $out
