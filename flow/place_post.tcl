# Placement checks and reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins of cells added since the grid, and check them
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 990 "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} {
    utl::error FLW 991 "$open supply pins are unconnected"
}

# Check that cells are placed legally, padding included
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 992 "Placement is not legal: $message"
}

# Check that the SRAMs sit legally in the south row
# The row may sit up to one M4 pitch above the core's edge, to put the pins on
# M4 tracks.
set core [$block getCoreArea]
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_step [lindex [[$block findTrackGrid $m4] getGridPatternY 0] 2]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout_x [expr {[$core xMax] - round($::env(VIQ_KEEPOUT) * $dbu)}]
set keepout_y [expr {[$core yMax] - round($::env(VIQ_KEEPOUT) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        utl::error FLW 993 "$name has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        utl::error FLW 994 "$name is [$inst getPlacementStatus], not fixed"
    }
    set raise [expr {[$box yMin] - [$core yMin]}]
    if {$raise < 0 || $raise >= $m4_step || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        utl::error FLW 995 "$name is off the south row of the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        utl::error FLW 996 "$name is off the site grid"
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        utl::error FLW 997 "$name overlaps the keep-out"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            utl::error FLW 998 "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every endpoint is constrained
utl::redirectStringBegin
check_setup -verbose
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
    puts $messages
    utl::error FLW 999 "check_setup found unconstrained or unclocked logic"
}

# Report timing at the slow corner
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $timing
