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

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size up the clock gates of slow rows
# A gate drives its registers directly, and on the longest bands the routed
# slew at its registers can pass what the typical corner's 60 ps allows
# (about 82 ps at SS). Each gate over 70 ps at SS takes the strongest gate.
set strong [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set resized_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $strong} {
        continue
    }
    set worst 0.0
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "name==GCLK"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 70.0} {
        $inst swapMaster $strong
        lappend resized_gates $inst
    }
}
utl::info FLW 1042 "[llength $resized_gates] clock gates resized for their registers' clock slew"

# Repair on the routed database
# Placed cells are locked, so only new and resized cells move. The
# extracted parasitics are the final ones, so setup repair aims 10 ps above
# zero instead of the flow's 50.
set ::env(SETUP_SLACK_MARGIN) 10
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_gates} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Find the new, resized or moved cells by row
set changed_cells {}
set spans [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend changed_cells $inst
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Add the unchanged cells beside them
# A cell added or widened next to a routed pin can take that pin's access
# points, and the router then stops with DRT-1231 on a net that it was not
# asked to touch. The nets of every cell within two sites of a changed cell in
# its row are routed again too.
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set neighbours {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    foreach span [dict get $spans [$box yMin]] {
        lassign $span low high
        if {[$box xMax] >= $low - $reach && [$box xMin] <= $high + $reach} {
            lappend neighbours $inst
            break
        }
    }
}

# Rip up every net of those cells
set changed {}
foreach inst [concat $changed_cells $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 1041 "[dict size $changed] nets of [llength $changed_cells] changed cells and [llength $neighbours] neighbours rerouted"
global_route -end_incremental

# Route the changed nets and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Hand the database to the final report
estimate_parasitics -global_routing
report_slack "After the ECO, global-route parasitics"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
