# Floorplan, pin and scan rules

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

# Read the flow's settings
foreach name {VIQ_SETTINGS VIQ_FLOORPLAN_ODB VIQ_PLACE_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL setup: $name names no readable file"
        exit 1
    }
}
set settings {}
set file [open $::env(VIQ_SETTINGS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+): *(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $file
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V VIQ_UTILIZATION VIQ_KEEPOUT} {
    if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
        puts "FAIL setup: the flow's settings lack $name"
        exit 1
    }
}
puts "Settings: $settings"

# Read the databases
proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        puts "FAIL setup: $path holds no block"
        exit 1
    }
    return $block
}
set floorplan [load $::env(VIQ_FLOORPLAN_ODB)]
set block [load $::env(VIQ_PLACE_ODB)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Floorplan: $::env(VIQ_FLOORPLAN_ODB)"
puts "Placed: $::env(VIQ_PLACE_ODB)"

# Utilization at the floorplan: cells, taps and macros over the core
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
set target [dict get $settings VIQ_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 0.005}] utilization \
    [format "%.2f%% at the floorplan, target %.0f%% within 0.5 points" [expr {100 * $utilization}] [expr {100 * $target}]]

# Outline aspect ratio of the die and the core
foreach {item box} [list die $die core $core] {
    set ratio [expr {double(max([$box dx], [$box dy])) / min([$box dx], [$box dy])}]
    verdict [expr {$ratio >= 1.0 && $ratio <= 1.2}] "$item aspect ratio" \
        [format "%.3f x %.3f um, ratio %.3f, limit 1.0 to 1.2" \
            [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $ratio]
}

# Keep-out: no cell, and no M1 to M4 shape, in the northeast corner of the core
set size [expr {round([dict get $settings VIQ_KEEPOUT] * $dbu)}]
set keepout [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
proc inside {x1 y1 x2 y2} {
    lassign $::keepout left bottom right top
    return [expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc layer_shapes {box} {
    if {![$box isVia]} {
        return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    lassign [$box getViaXY] x y
    set shapes {}
    foreach part [$via getBoxes] {
        lappend shapes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
    return $shapes
}
set low_layers {M1 M2 M3 M4}
set cells {}
foreach inst [$block getInsts] {
    if {[inside {*}[corners [$inst getBBox]]]} {
        lappend cells [$inst getName]
    }
}
verdict [expr {[llength $cells] == 0}] "keep-out cells" "[llength $cells] cells in the keep-out [lrange $cells 0 4]"
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach shape [layer_shapes $box] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer in $low_layers && [inside $x1 $y1 $x2 $y2]} {
                    incr shapes
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [inside {*}[corners $box]]} {
                incr shapes
            }
        }
    }
}
verdict [expr {$shapes == 0}] "keep-out metal" "$shapes M1 to M4 supply wire, via or pin shapes in the keep-out"

# Pins on their edges
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round(5.0 * $dbu)}]
set edges {
    {^(disp_valid|disp_slot0|disp_slot1|credit_uop|credit_cfg)\y} north
    {^issue0_} south_west
    {^(cmpl0|cmpl1)_} south_middle
    {^issue1_} south_east
    {^(flush_valid|flush_all|flush_entry|status_valid|status_data)\y} west
    {^(clk|rst_n|scan_en|scan_in|scan_out)\y} east
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    foreach {pattern side} $edges {
        if {[regexp $pattern $name]} {
            set edge $side
            break
        }
    }
    set bpins [$bterm getBPins]
    if {$edge eq "" || [llength $bpins] != 1} {
        lappend misplaced "$name (no edge rule or [llength $bpins] pins)"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    switch $edge {
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        south_west { set ok [expr {[$box yMin] == [$die yMin] && $x < $middle - $band}] }
        south_middle { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $middle) <= $band}] }
        south_east { set ok [expr {[$box yMin] == [$die yMin] && $x > $middle + $band}] }
    }
    if {[inside {*}[corners $box]]} {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name (not $edge)"
    }
    incr pins
}
verdict [expr {[llength $misplaced] == 0}] "pin edges" "[llength $misplaced] of $pins pins off their edge [lrange $misplaced 0 4]"

# SRAMs: R0 or MY, on the site grid, in one row on the south edge of the core
# The row may sit up to one M4 pitch above the edge, which puts the pins on
# M4 tracks.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4 [[[$block getDataBase] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set macros 0
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
    set raise [expr {[$box yMin] - [$core yMin]}]
    if {$raise < 0 || $raise >= $m4_step || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        lappend bad "[$inst getName] off the south row"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend bad "[$inst getName] off the site grid"
    }
}
verdict [expr {$macros == 8 && [llength $bad] == 0}] "macros" "$macros SRAMs, [llength $bad] misplaced [lrange $bad 0 3]"

# Scan chains: 16 chains from scan_in to scan_out through every scan flop
# Follow each chain through the buffers and inverters that placement added.
proc scan_hop {net out} {
    set nets [list $net]
    while {[llength $nets]} {
        set next_nets {}
        foreach net $nets {
            if {[lsearch -exact [$net getBTerms] $out] >= 0} {
                return $out
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next_nets [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
}
set broken {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    while {1} {
        set next [expr {$net eq "NULL" ? "" : [scan_hop $net $out]}]
        if {$next eq $out} {
            break
        }
        if {$next eq "" || [dict get $flops [$next getName]] != 0} {
            lappend broken "chain $chain stops after $length flops"
            break
        }
        dict set flops [$next getName] 1
        if {![dict exists $enable_nets [[$next findITerm SE] getNet]]} {
            lappend broken "[$next getName] SE is not driven by scan_en"
        }
        set net [[$next findITerm QN] getNet]
        incr length
    }
    lappend lengths $length
}
set missed [llength [lsearch -all [dict values $flops] 0]]
verdict [expr {[llength $broken] == 0 && $missed == 0}] "scan chains" \
    "[dict size $flops] scan flops, chain lengths [lsort -integer -unique $lengths], $missed outside the chains [lrange $broken 0 3]"

# Removed M7 tracks: three kept patterns at four pitches, and no supply wire
# on a removed track. Signal wires are not routed yet at placement.
set m7 [[[$block getDataBase] getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set origins {}
set steps {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] origin count step
    lappend origins $origin
    lappend steps $step
}
set origins [lsort -integer $origins]
set step [lindex $steps 0]
set pitch [expr {$step / 4}]
set pattern_ok [expr {[llength $origins] == 3 && [llength [lsort -unique $steps]] == 1 && $step % 4 == 0
    && [lindex $origins 1] - [lindex $origins 0] == $pitch && [lindex $origins 2] - [lindex $origins 1] == $pitch}]
set removed [expr {[lindex $origins 0] + 3 * $pitch}]
set on_removed 0
set m7_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            foreach shape [layer_shapes $box] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ne "M7"} {
                    continue
                }
                incr m7_shapes
                set first [expr {$removed + int(ceil(double($x1 - $removed) / $step)) * $step}]
                if {$first <= $x2} {
                    incr on_removed
                }
            }
        }
    }
}
verdict [expr {$pattern_ok && $on_removed == 0 && $m7_shapes > 0}] "removed M7 tracks" \
    "[llength $origins] track patterns at $step dbu from $origins, removed tracks from $removed; $on_removed of $m7_shapes M7 supply shapes on a removed track"

# Signal layers: M2 to M7 in the settings and for the pins
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lowest [lsearch $layers M2]
set highest [lsearch $layers M7]
set wrong {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    set index [lsearch $layers [dict get $settings $name]]
    if {$index < $lowest || $index > $highest} {
        lappend wrong "$name [dict get $settings $name]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set index [lsearch $layers [[$box getTechLayer] getName]]
            if {$index < $lowest || $index > $highest} {
                lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $wrong] == 0}] "signal layers" \
    "routing [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], clock from [dict get $settings MIN_CLK_ROUTING_LAYER], pins on [dict get $settings IO_PLACER_H] and [dict get $settings IO_PLACER_V]; [llength $wrong] outside M2 to M7 [lrange $wrong 0 3]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
