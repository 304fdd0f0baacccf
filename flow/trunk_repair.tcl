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
file copy -force $results/5_2_route.odb $results/5_2_route_drt.odb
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

# Find the trunk nets with shapes on M1 to M5 away from their pins
source $::env(VIQ_FLOW)/wire_shapes.tcl
set repair {}
set low_shapes 0
dict for {name net} $trunk {
    set count [low_trunk_shapes $net]
    if {$count > 0} {
        incr low_shapes $count
        dict set repair $name 1
    }
}
utl::info FLW 1050 "[dict size $trunk] trunk nets, $low_shapes shapes below M6 away from pins on [dict size $repair] of them"
if {[dict size $repair] == 0} {
    utl::info FLW 1051 "No trunk net needs routing again"
    exit
}

# Hand the database and the nets to the scratch session
set held_def $results/5_2_route_held.def
write_def $held_def
set names [open $results/trunk_repair_nets.txt w]
puts $names [join [dict keys $repair] \n]
close $names

# Route the trunk nets again in scratch sessions
# Pass 1 routes every trunk net found, with M2 to M5 open only in windows
# around their pins. A net may still run low through another net's window,
# so pass 2 routes those nets again with only their own windows open. In
# each pass, a round that ends with faults takes the other nets in them out,
# or the held nets around a fault against a supply wire, and the next of at
# most 4 rounds starts again from the pass's input. Pass 3 routes the
# nets taken out, with the trunk held and no blockages, and any faults that it
# leaves go to the last routing run below, which can move every net but the
# trunk. When pass 1 or 2 has no clean round, or the last routing run leaves
# faults, the detailed router's database stays as it is, and the routed check
# counts what is left.
set neighbour_file $results/trunk_neighbour_nets.txt
file delete -force $neighbour_file
proc scratch {pass round input output nets} {
    set log $::env(LOG_DIR)/5_2_trunk_pass${pass}_round$round.log
    utl::info FLW 1052 "Trunk repair pass $pass, round $round, log in $log"
    set failed [catch {exec env VIQ_TRUNK_PASS=$pass VIQ_TRUNK_ROUND=$round VIQ_TRUNK_ITERATIONS=10 \
        VIQ_INPUT_DEF=$input VIQ_OUTPUT_DEF=$output VIQ_REPAIR_NETS=$nets \
        VIQ_NEIGHBOUR_NETS=$::neighbour_file VIQ_LOW_NETS=$::results/trunk_low_nets_pass$pass.txt \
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
proc route_pass {pass input output nets} {
    for {set round 1} {$round <= 4} {incr round} {
        if {![scratch $pass $round $input $output $nets]} {
            return 0
        }
        set count [faults $::env(REPORTS_DIR)/5_2_trunk_pass${pass}_round$round.rpt]
        utl::info FLW 1074 "Trunk repair pass $pass, round $round: $count faults"
        if {$count == 0} {
            return 1
        }
    }
    return 0
}
proc net_list {file} {
    set names {}
    set in [open $file]
    foreach name [split [string trim [read $in]] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $in
    return $names
}

set trunk_def $results/5_2_route_trunk.def
set own_def $results/5_2_route_own_windows.def
set neighbours_def $results/5_2_route_neighbours.def
if {![route_pass 1 $held_def $trunk_def $results/trunk_repair_nets.txt]} {
    utl::warn FLW 1073 "The trunk repair is dropped, and the detailed router's wiring stays"
    exit
}
set own {}
set last_def $trunk_def
if {[file size $results/trunk_low_nets_pass1.txt] > 1} {
    file copy -force $results/trunk_low_nets_pass1.txt $results/trunk_own_window_nets.txt
    if {[file exists $neighbour_file]} {
        file copy -force $neighbour_file $neighbour_file.pass1
    }
    if {[route_pass 2 $trunk_def $own_def $results/trunk_own_window_nets.txt]} {
        set own [net_list $results/trunk_own_window_nets.txt]
        set last_def $own_def
    } else {
        utl::warn FLW 1075 "Pass 2 left faults, so pass 1's wiring stays for its nets"
        file delete -force $neighbour_file
        if {[file exists $neighbour_file.pass1]} {
            file copy -force $neighbour_file.pass1 $neighbour_file
        }
    }
}

# Route each net that pass 2 leaves low again, alone
# The nets of one pass can run low through each other's windows (route 20:
# two trunk nets, each beside a buffer pin of the other), so each such net
# gets a session of its own with only its own windows open.
set alone {}
if {[dict size $own] > 0 && [file size $results/trunk_low_nets_pass2.txt] > 1} {
    set index 0
    foreach name [dict keys [net_list $results/trunk_low_nets_pass2.txt]] {
        incr index
        set single $results/trunk_alone_net$index.txt
        set out [open $single w]
        puts $out $name
        close $out
        file delete -force $neighbour_file.before
        if {[file exists $neighbour_file]} {
            file copy -force $neighbour_file $neighbour_file.before
        }
        set alone_def $results/5_2_route_alone_net$index.def
        if {[route_pass 2_net$index $last_def $alone_def $single]} {
            dict set alone $name $alone_def
            set last_def $alone_def
        } else {
            utl::warn FLW 1111 "Net $name alone left faults, so pass 2's wiring stays for it"
            file delete -force $neighbour_file
            if {[file exists $neighbour_file.before]} {
                file copy -force $neighbour_file.before $neighbour_file
            }
        }
    }
}

set gave_way {}
if {[file exists $neighbour_file]} {
    set gave_way [net_list $neighbour_file]
}
if {[dict size $gave_way] == 0} {
    set neighbours_def $last_def
} elseif {![scratch 3 1 $last_def $neighbours_def $results/trunk_repair_nets.txt]} {
    utl::warn FLW 1073 "The trunk repair is dropped, and the detailed router's wiring stays"
    exit
} elseif {[faults $::env(REPORTS_DIR)/5_2_trunk_pass3_round1.rpt] > 0} {
    utl::warn FLW 1072 "Pass 3 left [faults $::env(REPORTS_DIR)/5_2_trunk_pass3_round1.rpt] faults for the last routing run"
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

# Take each net's wiring from the last pass that routed it
lassign [read_nets $trunk_def $repair] wiring
set first [dict size $wiring]
set again {}
if {[dict size $own] > 0} {
    lassign [read_nets $own_def $own] again
}
set alone_wiring {}
dict for {name file} $alone {
    lassign [read_nets $file [dict create $name 1]] entry
    set alone_wiring [dict merge $alone_wiring $entry]
}
lassign [read_nets $neighbours_def $gave_way] moved vias
dict for {name entry} [dict merge $wiring $again $alone_wiring $moved] {
    if {![string match "*+ ROUTED*" $entry]} {
        utl::error FLW 1054 "The scratch DEF gives net $name no wiring"
    }
}
if {$first != [dict size $repair] || [dict size $again] != [dict size $own] || [dict size $alone_wiring] != [dict size $alone] ||
        [dict size $moved] != [dict size $gave_way]} {
    utl::error FLW 1065 "The scratch DEFs hold $first of [dict size $repair] trunk nets, [dict size $again] of [dict size $own] in own windows, [dict size $alone_wiring] of [dict size $alone] alone and [dict size $moved] of [dict size $gave_way] others"
}
set wiring [dict merge $wiring $again $alone_wiring $moved]
utl::info FLW 1066 "[dict size $repair] trunk nets ([dict size $own] of them from pass 2, [dict size $alone] alone) and [dict size $moved] nets that gave way to replace"

# Splice the new wiring and vias into the held DEF
# The trunk nets are written as FIXED wiring for the last routing run below.
set in [open $held_def]
set patched_def $results/5_2_route_patched.def
set out [open $patched_def w]
set section ""
set entry ""
set replaced 0
set fixed 0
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
                set entry [dict get $wiring $name]
                incr replaced
            }
            if {[dict exists $trunk $name]} {
                incr fixed [regsub {\+ ROUTED} $entry {+ FIXED} entry]
            }
            puts -nonewline $out $entry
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
if {$fixed != [dict size $trunk]} {
    utl::error FLW 1079 "$fixed of [dict size $trunk] trunk nets written as FIXED wiring"
}
utl::info FLW 1057 "Wiring of $replaced nets replaced in $patched_def"

# Route the whole design once more with every net as regular wiring
# The scratch sessions held the other nets as special wiring, and the router
# does not hold new wires to corner spacing against special wiring (13 faults
# in route 11). This run sees every net as it will be signed off, and removes
# such faults by rerouting the nets around them. The trunk is FIXED wiring,
# which the router checks against but never rips up, so it stays on M6 and M7.
proc cleanup {round input output give_way} {
    set report $::env(REPORTS_DIR)/5_2_trunk_cleanup_round$round.rpt
    set nets {}
    if {$give_way ne ""} {
        set nets [net_list $give_way]
    }
    for {set attempt 1} {1} {incr attempt} {
        set log $::env(LOG_DIR)/5_2_trunk_cleanup_round${round}_attempt$attempt.log
        set names $::results/trunk_give_way_cleanup${round}_attempt$attempt.txt
        set out [open $names w]
        puts $out [join [dict keys $nets] \n]
        close $out
        utl::info FLW 1080 "Detailed routing of the patched design, round $round, attempt $attempt, log in $log"
        if {![catch {exec env VIQ_INPUT_DEF=$input VIQ_OUTPUT_DEF=$output \
                VIQ_GUIDES=$::results/route.guide VIQ_FAULTS_REPORT=$report VIQ_GIVE_WAY_NETS=$names \
                openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                $::env(VIQ_FLOW)/trunk_cleanup.tcl >& $log} message]} {
            break
        }

        # Take out the nets of pins that the router found no access to
        # The router can stop with DRT-1231 on a pin of a net that nothing
        # touched (route 19: an SE pin on a scan-enable leaf net). Routed again
        # from its pins, such a net gets new access points.
        set stuck {}
        set in [open $log]
        while {[gets $in line] >= 0} {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend stuck $pin
            }
        }
        close $in
        if {[llength $stuck] == 0 || $attempt == 3} {
            utl::error FLW 1081 "Detailed routing of the patched design failed: $message"
        }
        set block [ord::get_db_block]
        foreach pin $stuck {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 1109 "No instance for pin $pin"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 1109 "No net on pin $pin"
            }
            set name [[$iterm getNet] getName]
            utl::warn FLW 1110 "Pin $pin has no access point, so net $name is routed again"
            dict set nets $name 1
        }
    }
    set count [faults $report]
    if {$count > 0} {
        utl::warn FLW 1082 "Detailed routing of the patched design left $count faults"
        utl::warn FLW 1073 "The trunk repair is dropped, and the detailed router's wiring stays"
        exit
    }
}

# Check the routed design for faults against the trunk
# That run can pass a fault between two wires that it left as they were, such
# as a scratch session's trunk wire against a held net's (route 14: 2 corner
# spacing faults). The router's checker on the whole design finds them, and
# the other nets in them are routed again in the next round. The checker's
# false faults at its tiles' edges can cost a net a reroute, and no more.
proc trunk_faults {round input} {
    set report $::env(REPORTS_DIR)/5_2_trunk_faults_round$round.rpt
    set log $::env(LOG_DIR)/5_2_trunk_faults_round$round.log
    if {[catch {exec env VIQ_INPUT_DEF=$input VIQ_FAULTS_REPORT=$report \
            openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
            $::env(VIQ_FLOW)/trunk_faults.tcl >& $log} message]} {
        utl::error FLW 1104 "Checking the patched design failed: $message"
    }
    set block [ord::get_db_block]
    set others {}
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set names {}
        set on_trunk 0
        # Split by hand, since a net name keeps the escapes of its brackets
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
                if {[dict exists $::trunk $name]} {
                    incr on_trunk
                }
            }
        }
        if {$on_trunk == 0 || [llength [lsort -unique $names]] < 2} {
            continue
        }
        incr count
        foreach name $names {
            if {[dict exists $::trunk $name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 1105 "The checker's fault names an unknown net $name"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set others $name 1
            }
        }
    }
    close $in
    utl::info FLW 1106 "Round $round: $count faults between the trunk and other nets, [dict size $others] nets to route again"
    return $others
}

set cleaned_def $results/5_2_route_cleaned_round1.def
cleanup 1 $patched_def $cleaned_def ""
for {set round 1} {1} {incr round} {
    set others [trunk_faults $round $cleaned_def]
    if {[dict size $others] == 0} {
        break
    }
    if {$round == 3} {
        utl::warn FLW 1107 "Faults against the trunk are left after 3 rounds"
        break
    }
    set give_way $results/trunk_give_way_round$round.txt
    set names [open $give_way w]
    puts $names [join [dict keys $others] \n]
    close $names
    set next_def $results/5_2_route_cleaned_round[expr {$round + 1}].def
    cleanup [expr {$round + 1}] $cleaned_def $next_def $give_way
    set cleaned_def $next_def
}

# Give the trunk back its ROUTED wiring type
# FIXED would hide faults between two trunk nets from any later router check.
set in [open $cleaned_def]
set final_def $results/5_2_route_final.def
set out [open $final_def w]
set section ""
set entry ""
set restored 0
while {[gets $in line] >= 0} {
    if {$section eq "" && [regexp {^NETS } $line]} {
        set section NETS
    } elseif {$section eq "NETS" && [regexp {^END NETS} $line]} {
        set section ""
    } elseif {$section eq "NETS"} {
        append entry $line \n
        if {[string match {*;} [string trimright $line]]} {
            regexp {^\s*-\s+(\S+)} $entry -> name
            if {[regsub -all {\+ FIXED} $entry {+ ROUTED} entry] > 0} {
                if {![dict exists $trunk $name]} {
                    utl::error FLW 1083 "Net $name has FIXED wiring and is not a trunk net"
                }
                incr restored
            }
            puts -nonewline $out $entry
            set entry ""
        }
        continue
    }
    puts $out $line
}
close $in
close $out
if {$restored != [dict size $trunk]} {
    utl::error FLW 1084 "$restored of [dict size $trunk] trunk nets given back ROUTED wiring"
}

# Make the final DEF the routed database
set log $::env(LOG_DIR)/5_2_trunk_load.log
if {[catch {exec env VIQ_PATCHED_DEF=$final_def VIQ_ROUTED_ODB=$results/5_2_route.odb \
        VIQ_ORIGINAL_ODB=$results/5_2_route_drt.odb \
        openroad -exit -no_init -no_splash $::env(VIQ_FLOW)/trunk_load.tcl >& $log} message]} {
    utl::error FLW 1058 "Loading the patched DEF failed: $message"
}
utl::info FLW 1059 "Routed database rewritten from the final DEF"
