# Deliberate bad input for check_final_placement
# VIQ_CASE_RULE is padding (a buffer set against the east side of a scan
# flop) or keepout (a buffer and an M3 supply wire in the northeast keep-out).

read_db $::env(VIQ_CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rule [expr {[info exists ::env(VIQ_CASE_RULE)] ? $::env(VIQ_CASE_RULE) : "padding"}]
if {$rule ni {padding keepout}} {
    error "VIQ_CASE_RULE must be padding or keepout, not $rule"
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Abut a buffer on the east side of the first scan flop
if {$rule eq "padding"} {
    set flop ""
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set flop $inst
            break
        }
    }
    set box [$flop getBBox]
    set inst [odb::dbInst_create $block $buffer case_abutting_buffer]
    $inst setOrient [$flop getOrient]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    puts "final_placement_breaks: case_abutting_buffer at x [expr {double([$box xMax]) / $dbu}] um against [$flop getName]"
}

# Put a buffer and two microns of M3 supply wire in the keep-out
if {$rule eq "keepout"} {
    set x [expr {[$core xMax] - 10 * $dbu}]
    set y [expr {[$core yMax] - 10 * $dbu}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set inst [odb::dbInst_create $block $buffer case_keepout_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [$block findNet VDD]
    set m3 [$tech findLayer M3]
    set swire [odb::dbSWire_create $net ROUTED]
    set half [expr {[$m3 getWidth] / 2}]
    odb::dbSBox_create $swire $m3 [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + 2 * $dbu}] STRIPE
    puts "final_placement_breaks: case_keepout_buffer and an M3 VDD wire at x [expr {double($x) / $dbu}] um, y [expr {double($y) / $dbu}] um"
}

write_db $::env(VIQ_CASE_OUTPUT)
