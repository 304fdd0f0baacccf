# Reserved M7 tracks and clock trunk layers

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
    puts "check_routed: FAIL"
    exit 1
}

# Read the routed database
if {![info exists ::env(VIQ_ROUTED_ODB)] || ![file readable $::env(VIQ_ROUTED_ODB)]} {
    give_up "VIQ_ROUTED_ODB names no readable database"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VIQ_ROUTED_ODB)
set block [[$db getChip] getBlock]
if {$block eq "NULL"} {
    give_up "$::env(VIQ_ROUTED_ODB) holds no block"
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Database: $::env(VIQ_ROUTED_ODB)"

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Refuse a database without detailed routing
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
if {$routed == 0 || [llength $unrouted] > 0} {
    give_up "$routed nets routed, [llength $unrouted] without routing [lrange $unrouted 0 4]"
}
puts "Routed signal and clock nets: $routed"

# Walk every shape of a net
source [file join [file dirname [file normalize [info script]]] net_shapes.tcl]

# Derive the removed M7 tracks from the kit, as the flow's track script does
# The platform places M7 tracks from its own offset and pitch, and the flow
# keeps three in four of them. The removed ones come from the kit's figures,
# not from the database's grid, so a database built without the rule still
# shows its wires on them.
set kit_tracks [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
    platforms asap7 openRoad make_tracks.tcl]
if {![file readable $kit_tracks]} {
    give_up "no track file $kit_tracks"
}
set file [open $kit_tracks]
set text [read $file]
close $file
if {![regexp -line {^\s*make_tracks\s+M7\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)} $text -> offset_um pitch_um]} {
    give_up "no M7 line with -x_offset and -x_pitch in $kit_tracks"
}
set m7 [$tech findLayer M7]
if {$m7 eq "NULL" || [$m7 getDirection] ne "VERTICAL"} {
    give_up "M7 is missing or not vertical"
}
set pitch [expr {round($pitch_um * $dbu)}]
set offset [expr {round($offset_um * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
if {$offset == 0} {
    set offset $pitch
}
set origin [expr {[$die xMin] + $offset}]
if {$origin - $half_width < [$die xMin]} {
    incr origin $pitch
}
set first_removed [expr {$origin + 3 * $pitch}]
set period [expr {4 * $pitch}]
set removed_count [expr {[$die xMax] < $first_removed ? 0 : ([$die xMax] - $first_removed) / $period + 1}]
puts "M7 tracks from the kit: pitch [um $pitch] um from x [um $origin] um; $removed_count removed, every [um $period] um from x [um $first_removed] um"

# Compare with the database's own M7 grid
set grid [$block findTrackGrid $m7]
set grid_removed 0
set grid_tracks 0
if {$grid ne "NULL"} {
    foreach x [$grid getGridX] {
        incr grid_tracks
        if {$x >= $first_removed && ($x - $first_removed) % $period == 0} {
            incr grid_removed
        }
    }
}
if {$grid_removed > 0} {
    puts "M7 grid in the database: $grid_tracks tracks, $grid_removed of them on removed positions, so the grid lacks the rule"
} else {
    puts "M7 grid in the database: $grid_tracks tracks, none on removed positions"
}

# Find the removed track that a box overlaps, or none
proc removed_track {xmin xmax} {
    set low [expr {$xmin - $::half_width - $::first_removed}]
    set k [expr {$low < 0 ? 0 : $low / $::period + 1}]
    set x [expr {$::first_removed + $k * $::period}]
    if {$x - $::half_width < $xmax && $x + $::half_width > $xmin && $x <= [$::die xMax]} {
        return $x
    }
    return ""
}

# Count M7 shapes on removed tracks, every net
set on_removed 0
set m7_shapes 0
set m7_patches 0
set removed_patches 0
set offenders {}
foreach net [$block getNets] {
    for_each_shape $net {
        if {$layer ne $m7} {
            continue
        }
        incr m7_shapes
        if {$kind eq "patch"} {
            incr m7_patches
        }
        lassign $box x1 y1 x2 y2
        set x [removed_track $x1 $x2]
        if {$x ne ""} {
            incr on_removed
            if {$kind eq "patch"} {
                incr removed_patches
            }
            if {[llength $offenders] < 5} {
                lappend offenders "[$net getName] $wire $kind x [um $x1] to [um $x2], y [um $y1] to [um $y2] on the track at x [um $x]"
            }
        }
    }
}
verdict [expr {$on_removed == 0}] "removed M7 tracks" "$on_removed of $m7_shapes M7 segment, via and patch shapes on removed tracks, $m7_patches of the shapes patches"
foreach offender $offenders {
    puts "    $offender"
}

# Collect the clock network from the clock port
set clock_port [expr {[info exists ::env(VIQ_CLOCK_PORT)] ? $::env(VIQ_CLOCK_PORT) : "clk"}]
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $clock_port"
}

# Mark a clock net as trunk when it drives a clock buffer or inverter
# Clock gates are sinks of the net above them, and the net below a gate is
# trunk again when it drives buffers. The tree builder's dummy loads drive
# nothing and do not count as buffers.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

set clock_nets {}
set frontier [list [$bterm getNet]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output NULL
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [loads $output] > 0} {
                set drives_buffer 1
            }
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        }
        if {$output ne "NULL"} {
            lappend frontier $output
        }
    }
    dict set clock_nets [$net getName] [list $net $drives_buffer]
}
set trunk_nets {}
dict for {name entry} $clock_nets {
    if {[lindex $entry 1]} {
        lappend trunk_nets [lindex $entry 0]
    }
}
puts "Clock network from $clock_port: [dict size $clock_nets] nets, [llength $trunk_nets] trunk nets"
if {[llength $trunk_nets] == 0} {
    give_up "the clock port reaches no clock buffer, so there is no trunk to check"
}

# Count trunk shapes on M1 to M5 away from the net's pins
# Segments, the metal of vias and patches all count.
set access [expr {round(([info exists ::env(VIQ_PIN_ACCESS_UM)] ? $::env(VIQ_PIN_ACCESS_UM) : 1.0) * $dbu)}]
set low_layers {M1 M2 M3 M4 M5}
set low_shapes {segment 0 via 0 patch 0}
set pin_access 0
set offenders {}
foreach net $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    for_each_shape $net {
        if {[$layer getName] ni $low_layers} {
            continue
        }
        lassign $box x1 y1 x2 y2
        set near 0
        foreach pin $pins {
            if {$x1 >= [$pin xMin] - $access && $x2 <= [$pin xMax] + $access &&
                $y1 >= [$pin yMin] - $access && $y2 <= [$pin yMax] + $access} {
                set near 1
                break
            }
        }
        if {$near} {
            incr pin_access
            continue
        }
        dict incr low_shapes $kind
        if {[dict get $low_shapes $kind] <= 3} {
            lappend offenders "[$net getName] $wire $kind [$layer getName] x [um $x1] to [um $x2], y [um $y1] to [um $y2]"
        }
    }
}
set low_total [tcl::mathop::+ {*}[dict values $low_shapes]]
verdict [expr {$low_total == 0}] "clock trunk layers" \
    "$low_total trunk shapes on M1 to M5 outside pin access ([dict get $low_shapes segment] segments, [dict get $low_shapes via] via metal, [dict get $low_shapes patch] patches), $pin_access within [um $access] um of a pin"
foreach offender $offenders {
    puts "    $offender"
}

puts "check_routed counts: removed_m7 $on_removed removed_m7_patches $removed_patches trunk_segments [dict get $low_shapes segment] trunk_vias [dict get $low_shapes via] trunk_patches [dict get $low_shapes patch]"

if {$failures > 0} {
    puts "check_routed: FAIL"
    exit 1
}
puts "check_routed: PASS"
