# Cell mix and scan chain rules

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Read the database
if {![info exists ::env(VIQ_CELLS_ODB)] || ![file readable $::env(VIQ_CELLS_ODB)]} {
    puts "FAIL setup: VIQ_CELLS_ODB names no readable database"
    puts "check_cells: FAIL"
    exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VIQ_CELLS_ODB)
set block [[$db getChip] getBlock]
if {$block eq "NULL"} {
    puts "FAIL setup: $::env(VIQ_CELLS_ODB) holds no block"
    puts "check_cells: FAIL"
    exit 1
}
puts "Database: $::env(VIQ_CELLS_ODB)"

# Count standard cells by threshold flavour, without fill, taps and decaps
set slvt_limit 0.28
set physical {^(FILLER|TAPCELL|DECAP)}
set cells 0
set slvt 0
set flavours {L 0 R 0 SL 0 other 0}
set units {dispatch allocation entries dependences ages payload configuration}
set flavour_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp $physical $name]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
        set flavour other
    }
    dict set flavour_of $inst $flavour
}
if {$cells == 0} {
    verdict 0 "SLVT share" "no standard cells in the database"
} else {
    set share [expr {double([dict get $flavours SL]) / $cells}]
    verdict [expr {$share <= $slvt_limit}] "SLVT share" [format "%.2f%% of %d cells (LVT %d, RVT %d, SLVT %d, other %d), limit %.0f%%" \
        [expr {100 * $share}] $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
        [dict get $flavours other] [expr {100 * $slvt_limit}]]
}

# Give the SLVT share of each unit
# Registers, clock gates and SRAMs keep their unit in the first part of their
# name, but synthesis flattened the logic. Each logic cell therefore counts in
# the unit of the first register, gate or SRAM whose data input it feeds, found by a walk
# back from those inputs. Cells that reach none (clock tree, scan-path hold
# buffers) and the top level's port registers count as other.
set unit_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        continue
    }
    set unit other
    if {[regexp {^([a-z]+)[.]} [$inst getName] -> first] && $first in $units} {
        set unit $first
    }
    dict set unit_of $inst $unit
    set frontier {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($pin in {D ENA} || [$master isBlock])} {
            lappend frontier [$iterm getNet]
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set cell [$driver getInst]
            if {[dict exists $unit_of $cell] || ![dict exists $flavour_of $cell]} {
                continue
            }
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$cell getMaster] getName]]} {
                continue
            }
            dict set unit_of $cell $unit
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend frontier [$input getNet]
                }
            }
        }
    }
}
set unit_cells {}
set unit_slvt {}
dict for {inst flavour} $flavour_of {
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "other"}]
    dict incr unit_cells $unit
    if {$flavour eq "SL"} {
        dict incr unit_slvt $unit
    }
}
puts "SLVT by unit (cells, SLVT cells, share):"
foreach unit [concat $units other] {
    if {![dict exists $unit_cells $unit]} {
        continue
    }
    set count [dict get $unit_cells $unit]
    set fast [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
    puts [format "    %-14s %6d %6d %6.2f%%" $unit $count $fast [expr {100.0 * $fast / $count}]]
}

# List the registers: scan flops and any other flip-flop or latch
set scan_flops {}
set other_registers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict set scan_flops [$inst getName] -1
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend other_registers "[$inst getName] ($name)"
    }
}

# Trace each chain from scan_in through SI and QN to scan_out
# Port and repair buffers may sit anywhere on a chain, so the trace walks
# through buffers and inverters between one flop and the next.
proc next_stops {net} {
    set stops {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend stops [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend frontier $output
                }
            }
        }
    }
    return $stops
}

set chains 16
set broken {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "chain $chain has no scan_in net"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set stops [next_stops $net]
        if {[llength $stops] == 0} {
            lappend broken "chain $chain ends after $length flops at net [$net getName]"
            break
        } elseif {[llength $stops] > 1} {
            lappend broken "chain $chain forks after $length flops at net [$net getName]"
            break
        }
        lassign [lindex $stops 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on $target"
            } else {
                lappend lengths $length
            }
            break
        }
        set name [$target getName]
        if {[dict get $scan_flops $name] >= 0} {
            lappend broken "chain $chain meets $name of chain [dict get $scan_flops $name]"
            break
        }
        dict set scan_flops $name $chain
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at $name, whose QN is open"
            break
        }
    }
}
set chained 0
dict for {name chain} $scan_flops {
    if {$chain >= 0} {
        incr chained
    }
}
set length_range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
verdict [expr {[llength $lengths] == $chains && [llength $broken] == 0}] "scan chains" \
    "[llength $lengths] of $chains chains complete, lengths $length_range"
foreach problem [lrange $broken 0 4] {
    puts "    $problem"
}
verdict [expr {[dict size $scan_flops] > 0 && $chained == [dict size $scan_flops] && [llength $other_registers] == 0}] "scan flops" \
    "$chained of [dict size $scan_flops] SDFH flops on a chain, [llength $other_registers] other registers"
foreach register [lrange $other_registers 0 4] {
    puts "    $register"
}

if {$failures > 0} {
    puts "check_cells: FAIL"
    exit 1
}
puts "check_cells: PASS"
