# Matrix registers on their entry rows

# Each entry owns one horizontal band of the matrix area. Its dependence bits
# lie in the west part of the band, one column per producer, its state
# registers in the middle strip, and the age pair bits that it owns in the
# east part, one column per younger-or-older entry. The registers are locked
# during global placement, so that the read-out and select logic gathers
# along the rows and the producer columns, and they are released before
# legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count the entries from the last-grant registers
set depth 0
foreach inst [$block getInsts] {
    if {[regexp {^ages\.last_grant0\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> row]} {
        set depth [expr {max($depth, $row + 1)}]
    }
}
if {$depth == 0} {
    utl::error FLW 1032 "No last-grant registers found"
}

# Find the top of the SRAM row
set sram_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
}

# Size the matrix area
# The south gap leaves room for the completion decode and the done
# thermometers above the SRAM row, and the north band above the matrices
# holds dispatch, allocation and configuration.
set bottom [expr {$sram_top + round($::env(VIQ_MATRIX_SOUTH_GAP) * $dbu)}]
set top [expr {$bottom + round($::env(VIQ_MATRIX_HEIGHT) * $dbu)}]
set west [expr {[$core xMin] + round(1.0 * $dbu)}]
set east [expr {[$core xMax] - round(1.0 * $dbu)}]
set width [expr {$east - $west}]
set dependence_east [expr {$west + round($width * $::env(VIQ_DEPENDENCE_SHARE))}]
set entry_east [expr {$dependence_east + round($width * $::env(VIQ_ENTRY_SHARE))}]
set band [expr {($top - $bottom) / double($depth)}]
set dependence_step [expr {($dependence_east - $west) / double($depth)}]
set age_step [expr {($east - $entry_east) / double($depth)}]

# Snap a point to the placement grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap {value step origin} {
    return [expr {$origin + int(($value - $origin) / $step) * $step}]
}

# Place one register and lock it
proc anchor {inst x y} {
    upvar site_width site_width row_height row_height core core
    set x [snap $x $site_width [$core xMin]]
    set y [snap $y $row_height [$core yMin]]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Lock each matrix and entry register in its band
set counts {dependence 0 age 0 entry 0 grant 0}
set entry_slots [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^dependences\.row\[(\d+)\]\.column\[(\d+)\]\.} $name -> row column]} {
        set x [expr {$west + ($column + 0.5) * $dependence_step}]
        set y [expr {$bottom + ($row + 0.5) * $band}]
        anchor $inst $x $y
        dict incr counts dependence
    } elseif {[regexp {^ages\.row\[(\d+)\]\.column\[(\d+)\]\.} $name -> row column]} {
        set x [expr {$entry_east + ($column + 0.5) * $age_step}]
        set y [expr {$bottom + ($row + 0.5) * $band}]
        anchor $inst $x $y
        dict incr counts age
    } elseif {[regexp {^entries\.entry\[(\d+)\]\.} $name -> row] ||
              [regexp {^ages\.last_grant[01]\[(\d+)\]} $name -> row]} {
        dict lappend entry_slots $row $inst
        dict incr counts [expr {[string match ages.* $name] ? "grant" : "entry"}]
    }
}

# Spread each entry's state registers over its band in the middle strip
# They take three rows of the band, in name order.
dict for {row insts} $entry_slots {
    set per_row [expr {([llength $insts] + 2) / 3}]
    set step [expr {($entry_east - $dependence_east) / double($per_row)}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set x [expr {$dependence_east + ($index % $per_row + 0.5) * $step}]
        set y [expr {$bottom + ($row + 0.2 + 0.3 * ($index / $per_row)) * $band}]
        anchor $inst $x $y
        incr index
    }
}

set expected [dict create dependence [expr {$depth * ($depth - 1)}] age [expr {$depth * ($depth - 1) / 2}] grant [expr {2 * $depth}]]
dict for {kind count} $expected {
    if {[dict get $counts $kind] != $count} {
        utl::error FLW 1030 "Found [dict get $counts $kind] $kind registers for the matrix bands, expected $count"
    }
}
utl::info FLW 1031 "Matrix bands of [format %.2f [expr {$band / $dbu}]] um from y [format %.1f [expr {$bottom / double($dbu)}]] to [format %.1f [expr {$top / double($dbu)}]] um: $counts"
