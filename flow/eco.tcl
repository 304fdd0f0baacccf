# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(VIQ_BASE_RESULTS)

# Load the routed database with its extracted parasitics
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
read_spef $base/6_final.spef
set block [ord::get_db_block]

proc report_slack {stage} {
    foreach side {max min} {
        utl::info FLW 1040 [format "%s: worst %s slack %.1f ps, %d endpoints failing" $stage \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::endpoint_violation_count $side]]
    }
}
report_slack "Before the ECO"

# Count the standard cells and the SLVT ones
# The SLVT twin of an RVT or LVT cell has the same size and pins, and differs
# only in its implant layers, so a swap leaves every route and the extracted
# parasitics as they are. The ECO therefore changes thresholds only, and the
# routed database needs no routing again.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
# Stop at 26% SLVT, under the specification's 28% cap
set slvt_cap [expr {int($cells * 0.26)}]
utl::info FLW 1043 "$slvt SLVT cells of $cells, the ECO may go up to $slvt_cap"

# Find the SLVT twin of a logic cell
# Registers, clock gates and the clock tree's buffers keep their threshold.
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

# Swap the cells on the failing setup paths to SLVT
# Each pass takes the worst path to every endpoint less than 5 ps above zero,
# setup at SS in func with OCV, and swaps every logic cell on its data path.
set margin 5.0
set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set count 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set twin [slvt_twin $inst]
            if {$twin eq "NULL" || $slvt >= $slvt_cap} {
                continue
            }
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            incr slvt
            incr count
        }
    }
    utl::info FLW 1044 "Pass $pass: [llength $paths] endpoints under the margin, $count cells swapped to SLVT"
    if {$count == 0} {
        break
    }
}
report_slack "After the SLVT swaps"

# Swap the drivers of nets near the slew limit to SLVT
# Repair buffers long nets against global-route parasitics, and some read
# over the limit once extracted: route 8 had 17 logic pins at 0.32 to
# 0.34 ns at SS that the global-route estimate put far below it. The
# driver's twin drives the same wire harder, with no new routing. The search
# runs 20 ps under the limit, since the gain on a wire-bound net is small.
set slew_limit 320
set_max_transition [expr {$slew_limit - 20}] [current_design]
for {set pass 1} {$pass <= 5} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        }
    }
    set count 0
    foreach name [dict keys $pins] {
        # Find the driver, through the port's net for an output port
        set drivers {}
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                }
            }
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend drivers [sta::sta_to_db_inst [$pin instance]]
            }
        }
        if {![llength $drivers]} {
            utl::warn FLW 1047 "$name has no cell driving it"
        }
        foreach inst $drivers {
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set twin [slvt_twin $inst]
            if {$twin eq "NULL" || $slvt >= $slvt_cap} {
                continue
            }
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            incr slvt
            incr count
        }
    }
    utl::info FLW 1046 "Slew pass $pass: [dict size $pins] pins over [expr {$slew_limit - 20}] ps, $count drivers swapped to SLVT"
    if {$count == 0} {
        break
    }
}
set_max_transition $slew_limit [current_design]

# Undo the swaps on failing hold paths
# A faster cell can break hold on a short path through it. Hold was met
# before the ECO, so every swapped cell on a failing hold path goes back.
set restored 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set count 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
            dict unset swapped [$inst getName]
            incr slvt -1
            incr count
        }
    }
    incr restored $count
    if {$count == 0} {
        break
    }
}
utl::info FLW 1045 "[dict size $swapped] cells swapped to SLVT, $restored restored for hold"
report_slack "After the ECO"

# Hand the database to the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
