# Placement and connections kept by a routing stage

set failures 0
proc give_up {reason} {
    puts "FAIL setup: $reason"
    puts "check_metal_only: FAIL"
    exit 1
}

# Read both databases
set blocks {}
foreach which {BEFORE AFTER} {
    set name VIQ_${which}_ODB
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "$name names no readable database"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($name)
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        give_up "$::env($name) holds no block"
    }
    puts "[string tolower $which]: $::env($name)"
    lappend blocks $block
}
lassign $blocks before after

# Describe each instance, port and power net in one line
# An instance line gives master, origin, orientation, placement status and
# the net on every pin. A power net line gives its special wiring's boxes.
proc describe {block} {
    set lines {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set lines "instance [$inst getName]" \
            "[[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]"
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set lines "port [$bterm getName]" "[expr {$net eq "NULL" ? "-" : [$net getName]}] [lsort $boxes]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set lines "net [$net getName]" [$net getSigType]
            continue
        }
        set boxes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
                lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        dict set lines "net [$net getName]" "[$net getSigType] [llength $boxes] [lsort $boxes]"
    }
    return $lines
}

set old [describe $before]
set new [describe $after]
puts "Compared: [dict size $old] objects before, [dict size $new] after"

# List every difference
set differences 0
dict for {key line} $old {
    if {![dict exists $new $key]} {
        set text "$key is gone"
    } elseif {[dict get $new $key] ne $line} {
        set text "$key changed from {[string range $line 0 160]} to {[string range [dict get $new $key] 0 160]}"
    } else {
        continue
    }
    incr differences
    if {$differences <= 20} {
        puts "    $text"
    }
}
dict for {key line} $new {
    if {![dict exists $old $key]} {
        incr differences
        if {$differences <= 20} {
            puts "    $key is new"
        }
    }
}
if {$differences > 0} {
    puts "FAIL placement and connections: $differences differences"
    puts "check_metal_only: FAIL"
    exit 1
}
puts "PASS placement and connections: no difference in instances, masters, locations, orientations, connections, ports or power wiring"
puts "check_metal_only: PASS"
