# Router faults against the clock trunk

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(VIQ_INPUT_DEF)
set block [ord::get_db_block]

# Check the trunk as regular wiring
# With FIXED wiring on both sides of a fault, the checker would pass it.
foreach net [$block getNets] {
    $net setWireType ROUTED
}

# Check the whole die in tiles of about 20 um
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {round(20.0 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -output_file $::env(VIQ_FAULTS_REPORT)
