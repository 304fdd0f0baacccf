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

# List an object's properties as name=value
proc properties {object} {
    set list {}
    foreach property [odb::dbProperty_getProperties $object] {
        set name [$property getName]
        set kind [lindex {String Bool Int Double} [$property getType]]
        lappend list "$name=[[odb::db${kind}Property_find $object $name] getValue]"
    }
    return $list
}

# Describe each instance, port and net in one line
# An instance line gives master, origin, orientation, placement status, the
# dont-touch mark and the net on every pin. A power net line gives its special
# wiring's boxes. The global connection rules, which tie supply pins, and the
# block's properties make two lines more.
proc describe {block} {
    set lines {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set lines "instance [$inst getName]" \
            "[[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus] dont_touch=[$inst isDoNotTouch] [lsort $pins] [lsort [properties $inst]]"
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
            dict set lines "net [$net getName]" "[$net getSigType] dont_touch=[$net isDoNotTouch]"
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
    set rules {}
    foreach rule [$block getGlobalConnects] {
        set region [$rule getRegion]
        lappend rules [list [[$rule getNet] getName] [expr {$region eq "NULL" ? "-" : [$region getName]}] \
            [$rule getInstPattern] [$rule getPinPattern]]
    }
    dict set lines "global connection rules" [lsort $rules]
    dict set lines "block properties" [lsort [properties $block]]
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
puts "PASS placement and connections: no difference in instances, masters, locations, orientations, dont-touch marks, properties, connections, ports, power wiring or global connection rules"
puts "check_metal_only: PASS"
