# Scan chain hold trace

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIQ_TRACE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(VIQ_TRACE_REPORT) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
say "Database: $::env(VIQ_TRACE_ODB)"

# Find the driver instance of a net, or NULL at a port
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Name the clock branch of a register: its gate or its leaf buffer
proc branch_of {inst} {
    set driver [driver_inst [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
        return "port"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return "gate [$driver getName]"
    }
    return "leaf [$driver getName]"
}

# Count hold buffers by the pins at the end of their chains
proc chain_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
            lappend ends {*}[chain_ends [[$inst findITerm Y] getNet]]
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}
set kinds [dict create sram 0 chain 0 other 0]
set by_master [dict create]
set chain_buffers {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set found {}
    foreach iterm [chain_ends [[$inst findITerm Y] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend found sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found chain
        } else {
            lappend found other
        }
    }
    if {"sram" in $found} {
        set kind sram
    } elseif {"other" in $found} {
        set kind other
    } else {
        set kind chain
        lappend chain_buffers $inst
    }
    dict incr kinds $kind
    dict incr by_master "$kind [[$inst getMaster] getName]"
}
say "Hold buffers by name: [expr {[dict get $kinds sram] + [dict get $kinds chain] + [dict get $kinds other]}], on SRAM inputs [dict get $kinds sram], on scan chains only [dict get $kinds chain], on other paths [dict get $kinds other]"
foreach key [lsort [dict keys $by_master]] {
    say "  $key: [dict get $by_master $key]"
}

# Count every buffer and delay cell by master, whatever its name
set masters [dict create]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr masters $name
    }
}
say [format "Cells without fill and taps: %d, area %.1f um2" $cells $area]
say "Buffers and delay cells by master:"
foreach name [lsort [dict keys $masters]] {
    say "  $name: [dict get $masters $name]"
}
# Worst hold slack in the mode of the SDC
estimate_parasitics -placement
say [format "Hold, %s mode, %s corner, placement parasitics: worst slack %.1f ps, %d violating endpoints" \
    $::env(VIQ_MODE) $::env(CORNERS) [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
if {![info exists ::env(VIQ_TRACE_LINKS)]} {
    close $report
    exit
}

# Walk each SI back through buffers to the register or port that drives it
proc chain_links {block} {
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    while {1} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        if {[string match hold* [$driver getName]]} {
            incr buffers
        }
        set net [[$driver findITerm A] getNet]
    }
    lappend links [list $inst $driver $buffers]
}
return $links
}
set links [chain_links $block]
say "Links: [llength $links]"

# Take the chain-only hold buffers out, so that each link is timed bare
# remove_buffers takes names, and with none that it finds it strips every
# buffer, so the count is checked before and after.
set names [lmap inst $chain_buffers {$inst getName}]
set before [llength [$block getInsts]]
if {[llength $names]} {
    remove_buffers {*}$names
}
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != [llength $names]} {
    say "FAIL removed $removed buffers for [llength $names] chain-only hold buffers"
    exit 1
}
estimate_parasitics -placement

# Try a new chain order on the bare links
if {[info exists ::env(VIQ_TRACE_REORDER)]} {
    source $::env(VIQ_TRACE_REORDER)
    estimate_parasitics -placement
    set links [chain_links $block]
    say "Links after $::env(VIQ_TRACE_REORDER): [llength $links]"
}

# Time each link at its SI pin
# Skew is the capture clock's late arrival less the launch clock's early
# arrival and the common-path credit, so a positive skew eats hold slack.
set uncertainty 8.0
set margin $::env(HOLD_SLACK_MARGIN)
set classes [dict create]
set histogram [dict create]
set rows {}
foreach link $links {
    lassign $link inst driver buffers
    set pin [get_pins "[$inst getName]/SI"]
    set path [find_timing_paths -path_delay min -to $pin]
    if {$path eq ""} {
        say "FAIL no hold path to [$inst getName]/SI"
        continue
    }
    set slack [expr {[$path slack] * 1e12}]
    set capture_delay [expr {[$path target_clk_delay] * 1e12}]
    set hold_time [expr {[$path margin] * 1e12}]
    set required [expr {[$path data_required_time] * 1e12}]
    set credit [expr {$capture_delay + $uncertainty + $hold_time - $required}]
    if {$driver eq "NULL"} {
        set kind port
        set skew 0.0
    } else {
        # Pin properties come in the library time unit (ps)
        set launch_delay [get_property [get_pins "[$driver getName]/CLK"] arrival_min_rise]
        set skew [expr {$capture_delay - $credit - $launch_delay}]
        set launch [branch_of $driver]
        set capture [branch_of $inst]
        if {$launch eq $capture} {
            set kind "same [lindex $launch 0]"
        } elseif {[lindex $launch 0] ne [lindex $capture 0]} {
            set kind "gated and free"
        } elseif {[lindex $launch 0] eq "gate"} {
            set kind "two gates"
        } else {
            set kind "two leaves"
        }
    }
    set bare [expr {$slack + $skew}]
    if {$slack >= $margin} {
        set class met
    } elseif {$bare < $margin} {
        set class margin
    } else {
        set class skew
    }
    dict incr classes "$kind|$class"
    dict incr classes "all|$class"
    dict incr classes "buffered $buffers|$class"
    set bin [expr {int(floor($skew / 5.0)) * 5}]
    dict incr histogram "[expr {$buffers > 0 ? {buffered} : {bare}}] $bin"
    lappend rows [format "%s %s %d %.2f %.2f %.2f %s" [$inst getName] [expr {$driver eq "NULL" ? "port" : [$driver getName]}] $buffers $slack $skew $bare [string map {{ } _} $kind]]
}

# Classes: met without a buffer, set by skew, set by the margin at zero skew
say "Links by clock relation and class (met, skew, margin), hold margin $margin ps, at the $::env(CORNERS) corner:"
set kinds [lsort -unique [lmap key [dict keys $classes] {lindex [split $key |] 0}]]
foreach kind $kinds {
    set counts {}
    foreach class {met skew margin} {
        lappend counts [expr {[dict exists $classes "$kind|$class"] ? [dict get $classes "$kind|$class"] : 0}]
    }
    say [format "  %-16s %6d %6d %6d" $kind {*}$counts]
}
say "Skew histogram (5 ps bins, lower edge), links without and with hold buffers:"
set bins [lsort -integer -unique [lmap key [dict keys $histogram] {lindex $key 1}]]
foreach bin $bins {
    set counts {}
    foreach side {bare buffered} {
        lappend counts [expr {[dict exists $histogram "$side $bin"] ? [dict get $histogram "$side $bin"] : 0}]
    }
    say [format "  %5d ps %6d %6d" $bin {*}$counts]
}
close $report
if {[info exists ::env(VIQ_TRACE_ROWS)]} {
    set out [open $::env(VIQ_TRACE_ROWS) w]
    puts $out "capture launch buffers slack skew bare relation"
    puts $out [join $rows \n]
    close $out
}
