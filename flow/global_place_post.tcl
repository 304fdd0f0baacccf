# Global placement completion

set block [ord::get_db_block]

# Release the matrix registers for legalization
# Tap cells are locked too, and stay so.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [$inst findITerm CLK] ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 1033 "$released matrix and entry registers released"

# Move each scan-enable buffer to the centre of its loads
# The tree is built after the first global placement, and its loads move in
# the second. Lower levels go first, so that each upper buffer follows the
# buffers that it drives.
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_enable_(\d+)_\d+$} [$inst getName] -> level]} {
        lappend buffers [list $level $inst]
    }
}
if {![llength $buffers]} {
    utl::error FLW 1034 "No scan-enable buffers found"
}
foreach entry [lsort -integer -index 0 $buffers] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
}
utl::info FLW 1035 "[llength $buffers] scan-enable buffers moved to the centres of their loads"
