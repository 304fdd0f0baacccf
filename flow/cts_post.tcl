# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# Move the root buffers next to the clock pin
# The trunk then starts at the east edge, and runs from there on M6 and M7.
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend roots [$iterm getInst]
    }
}
if {![llength $roots]} {
    utl::error FLW 1022 "The clock pin drives no root buffer"
}
set y [expr {$pin_y - [llength $roots] * $row_height / 2}]
foreach root $roots {
    set x [expr {[$core xMax] - round(2.0 * $dbu) - [[$root getMaster] getWidth]}]
    $root setLocation $x $y
    set y [expr {$y + $row_height}]
}

# Find the driver instance of a net, or NULL at the clock port
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Tell whether a clock net lies behind a clock gate
proc is_gated {net} {
    while {[set inst [driver_inst $net]] ne "NULL"} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# List the ungated register clock pins with their positions
set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [is_gated $net]} {
        continue
    }
    lassign [$clock_pin getAvgXY] found x y
    lappend registers [list $x $y $net]
}
utl::info FLW 1023 "[llength $registers] ungated registers can lend their tree to the SRAMs"

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own, of the same cell as the leaf buffer of
# the nearest ungated register and driven from the same net, so that the SRAM
# is clocked with the registers around it. The buffer sits in the channel in
# front of the pin, clear of the strip kept free of cells.
set count 0
foreach entry $::viq_sram_clocks {
    lassign $entry inst_name pin_name
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach register $registers {
        lassign $register x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [driver_inst $best]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
        utl::error FLW 1024 "The register nearest $inst_name/$pin_name has no leaf buffer"
    }
    set parent [[$leaf findITerm A] getNet]
    set name "sram_clock_${count}"
    set buffer [odb::dbInst_create $block [$leaf getMaster] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {[$sram getOrient] eq "MY"} {
        set x [expr {$pin_x + round(2.0 * $dbu)}]
    } else {
        set x [expr {$pin_x - round(2.0 * $dbu) - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - $row_height / 2}]
    $buffer setPlacementStatus PLACED
    incr count
}
utl::info FLW 1025 "$count SRAM clock pins hung on leaf buffers of their own"

# Build the scan enable tree again on the placed cells
source $::env(VIQ_FLOW)/scan_enable.tcl
global_connect
detailed_placement

# Time against the built tree
# The SDC measures the port budgets from the registers' mean clock arrival
# once the tree is built, so it is read again here.
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock branch before hold repair
source $::env(VIQ_FLOW)/scan_order.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
