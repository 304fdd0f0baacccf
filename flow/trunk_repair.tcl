# Clock trunk repair after detailed routing

# The detailed router leaves short M4 and M5 runs on some trunk nets next to a
# buffer's pin, where the M7 guide would cost two more vias. Those nets are
# routed again in a scratch session read from DEF, in which every other net
# is held as special wiring and M2 to M5 are blocked outside the trunk pins.
# Their new wiring then replaces the old in the DEF, which becomes the routed
# database. Rerouting them in the routed database itself loads every route
# into the router, which ran out of memory on this block.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the trunk nets
# A clock net is trunk when it drives a clock buffer or inverter with loads,
# which is the routed check's definition.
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

# Find the trunk nets with wire segments on M1 to M5 away from their pins
set access [expr {round(1.0 * $dbu)}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set repair {}
set low_segments 0
dict for {name net} $trunk {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5}} {
                continue
            }
            set near 0
            foreach pin $pins {
                if {[$shape xMin] >= [$pin xMin] - $access && [$shape xMax] <= [$pin xMax] + $access &&
                    [$shape yMin] >= [$pin yMin] - $access && [$shape yMax] <= [$pin yMax] + $access} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                incr low_segments
                dict set repair $name 1
            }
        }
    }
}
utl::info FLW 1050 "[dict size $trunk] trunk nets, $low_segments segments below M6 away from pins on [dict size $repair] of them"
if {[dict size $repair] == 0} {
    utl::info FLW 1051 "No trunk net needs routing again"
    exit
}

# Hand the database and the nets to the scratch session
file copy -force $results/5_2_route.odb $results/5_2_route_drt.odb
set held_def $results/5_2_route_held.def
write_def $held_def
set names [open $results/trunk_repair_nets.txt w]
puts $names [join [dict keys $repair] \n]
close $names

# Route the trunk nets again in a scratch session
# Each round that ends with faults takes the other nets in them out, and
# the next round starts again from the held DEF. When no round is clean, or
# the second pass leaves faults, the detailed router's database stays as it
# is, and the routed check counts what is left.
set routed_def $results/5_2_route_trunk.def
set neighbours_def $results/5_2_route_neighbours.def
set neighbour_file $results/trunk_neighbour_nets.txt
file delete -force $neighbour_file
proc scratch {pass round input output} {
    set log $::env(LOG_DIR)/5_2_trunk_pass${pass}_round$round.log
    utl::info FLW 1052 "Trunk repair pass $pass, round $round, log in $log"
    set failed [catch {exec env VIQ_TRUNK_PASS=$pass VIQ_TRUNK_ROUND=$round VIQ_TRUNK_ITERATIONS=10 \
        VIQ_INPUT_DEF=$input VIQ_OUTPUT_DEF=$output \
        VIQ_REPAIR_NETS=$::results/trunk_repair_nets.txt VIQ_NEIGHBOUR_NETS=$::neighbour_file \
        openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(VIQ_FLOW)/trunk_reroute.tcl >& $log} message]
    if {$failed} {
        utl::warn FLW 1053 "Trunk repair pass $pass, round $round failed: $message"
    }
    return [expr {!$failed}]
}
proc faults {file} {
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}
set clean 0
for {set round 1} {$round <= 3 && !$clean} {incr round} {
    if {![scratch 1 $round $held_def $routed_def]} {
        break
    }
    set clean [expr {[faults $::env(REPORTS_DIR)/5_2_trunk_drc_round$round.rpt] == 0}]
}
if {$clean} {
    set clean [scratch 2 1 $routed_def $neighbours_def]
}
if {$clean && [faults $::env(REPORTS_DIR)/5_2_trunk_neighbours_drc.rpt] > 0} {
    utl::warn FLW 1072 "The second pass left [faults $::env(REPORTS_DIR)/5_2_trunk_neighbours_drc.rpt] faults"
    set clean 0
}
if {!$clean} {
    utl::warn FLW 1073 "The trunk repair is dropped, and the detailed router's wiring stays"
    exit
}

# Read some nets and the via definitions of a scratch DEF
# Its NETS section lists every net, and only the nets routed in that pass
# have wiring there, since the others are special.
proc read_nets {file wanted} {
    set in [open $file]
    set section ""
    set vias {}
    set wiring {}
    set entry ""
    while {[gets $in line] >= 0} {
        if {[regexp {^(VIAS|NETS) } $line -> section]} {
            if {$section eq "VIAS"} {
                lappend vias $line
            }
            continue
        }
        if {[regexp {^END (VIAS|NETS)} $line]} {
            if {$section eq "VIAS"} {
                lappend vias $line
            }
            set section ""
            continue
        }
        if {$section eq "VIAS"} {
            lappend vias $line
        } elseif {$section eq "NETS"} {
            append entry $line \n
            if {[string match {*;} [string trimright $line]]} {
                regexp {^\s*-\s+(\S+)} $entry -> name
                if {[dict exists $wanted $name]} {
                    dict set wiring $name $entry
                }
                set entry ""
            }
        }
    }
    close $in
    return [list $wiring $vias]
}

# Take the trunk nets from the first pass, the others from the second
set gave_way {}
set names [open $neighbour_file]
foreach name [split [string trim [read $names]] \n] {
    if {$name ne ""} {
        dict set gave_way $name 1
    }
}
close $names
lassign [read_nets $routed_def $repair] wiring
lassign [read_nets $neighbours_def $gave_way] moved vias
dict for {name entry} [dict merge $wiring $moved] {
    if {![string match "*+ ROUTED*" $entry]} {
        utl::error FLW 1054 "The scratch DEF gives net $name no wiring"
    }
}
if {[dict size $wiring] != [dict size $repair] || [dict size $moved] != [dict size $gave_way]} {
    utl::error FLW 1065 "The scratch DEFs hold [dict size $wiring] of [dict size $repair] trunk nets and [dict size $moved] of [dict size $gave_way] others"
}
set wiring [dict merge $wiring $moved]
utl::info FLW 1066 "[dict size $repair] trunk nets and [dict size $moved] nets that gave way to replace"

# Splice the new wiring and vias into the held DEF
set in [open $held_def]
set patched_def $results/5_2_route_patched.def
set out [open $patched_def w]
set section ""
set entry ""
set replaced 0
set vias_written 0
while {[gets $in line] >= 0} {
    if {$section eq "" && [regexp {^(VIAS|NETS) } $line -> section]} {
        if {$section eq "VIAS"} {
            puts $out [join $vias \n]
            set vias_written 1
            continue
        }
        puts $out $line
        continue
    }
    if {$section eq "VIAS"} {
        if {[regexp {^END VIAS} $line]} {
            set section ""
        }
        continue
    }
    if {$section eq "NETS"} {
        if {[regexp {^END NETS} $line]} {
            set section ""
            puts $out $line
            continue
        }
        append entry $line \n
        if {[string match {*;} [string trimright $line]]} {
            regexp {^\s*-\s+(\S+)} $entry -> name
            if {[dict exists $wiring $name]} {
                puts -nonewline $out [dict get $wiring $name]
                incr replaced
            } else {
                puts -nonewline $out $entry
            }
            set entry ""
        }
        continue
    }
    puts $out $line
}
close $in
close $out
if {$replaced != [dict size $wiring]} {
    utl::error FLW 1055 "Replaced the wiring of $replaced nets, not [dict size $wiring]"
}
if {[llength $vias] > 0 && !$vias_written} {
    utl::error FLW 1056 "The scratch DEF defines vias, and the held DEF has no VIAS section to take them"
}
utl::info FLW 1057 "Wiring of $replaced nets replaced in $patched_def"

# Make the patched DEF the routed database
set log $::env(LOG_DIR)/5_2_trunk_load.log
if {[catch {exec env VIQ_PATCHED_DEF=$patched_def VIQ_ROUTED_ODB=$results/5_2_route.odb \
        openroad -exit -no_init -no_splash $::env(VIQ_FLOW)/trunk_load.tcl >& $log} message]} {
    utl::error FLW 1058 "Loading the patched DEF failed: $message"
}
utl::info FLW 1059 "Routed database rewritten from the patched DEF"
