# Scan chains by clock branch

# The chains were stitched by location after the first global placement,
# before the clock tree existed, so that neighbouring links joined flops on
# different trees, gates and leaf buffers, and hold repair then buffered
# those links. Here the flops are grouped by the gate or leaf buffer that
# clocks them, each chain runs through whole groups, and each hop between
# groups goes from the later clock to the earlier one where it can.
set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]
set chains 16
set ::scan_paths [dict create]
set ::scan_old_nets {}
set ::scan_removed {}

# Late over early clock arrival at the fast corner
# Only early arrivals are read, since pin arrivals mix the corners when both
# are loaded. On route 12's tree the late arrival at the fast corner was 1.16
# to 1.17 times the early one, at the registers of both trees.
set ::scan_late_ratio $::env(VIQ_SCAN_LATE_RATIO)

# Weigh each picosecond of skew beyond the allowance against this many
# microns of chain wire
set ::scan_skew_weight $::env(VIQ_SCAN_SKEW_WEIGHT)
set ::scan_skew_allowance $::env(VIQ_SCAN_SKEW_ALLOWANCE)

# Find the driver instance of a net, or NULL at a port
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Give the early arrival at a pin, in ps
proc scan_early {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

# Count the loads of a net, output ports included
proc scan_loads {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Find each chain's head net and the pin that its last flop drives
# Both are found from the ports through the port buffers, so that a rerun
# of this stage does not depend on the order file. A buffer is passed only
# while its net carries the chain alone: a buffer that placement repair put on
# a flop's QN also drives that flop's functional loads, and moving its input
# to the new last flop would change the function.
proc scan_through_buffers {net} {
    while {[scan_loads $net] == 1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    return $net
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lappend heads [scan_through_buffers [$port getNet]]

    # Walk back from scan_out to the net of the last flop's QN
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set net [$tail getNet]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 1090 "scan_out\[$chain\] has no driver"
        }
        if {[string match SDFH* [[$driver getMaster] getName]] || [scan_loads $net] > 1} {
            break
        }
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
    lappend tails $tail
    if {![string match SDFH* [[$driver getMaster] getName]]} {
        utl::info FLW 1095 "scan_out\[$chain\] leaves [$net getName], which also drives [expr {[scan_loads $net] - 1}] functional loads"
    }
}

# Record the driver of every pin but SI, to prove the function unchanged
proc scan_pin_drivers {block} {
    set drivers [dict create]
    foreach net [$block getNets] {
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $source
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set drivers "port [$bterm getName]" $source
            }
        }
    }
    return $drivers
}
set drivers_before [scan_pin_drivers $block]

# Collect the flops by clock branch
# A branch is the gate or leaf buffer that drives the flop's clock pin. Its
# path is the list of clock drivers from there to the clock port.
set groups [dict create]
set flop_count 0
set old_length 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flop_count
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set early [scan_early "[$inst getName]/CLK"]
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {[set driver [scan_driver $net]] ne "NULL"} {
        lappend path [$driver getName]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    set key [lindex $path 0]
    dict lappend groups $key [list $inst $x $y $early]
    if {![dict exists $::scan_paths $key]} {
        dict set ::scan_paths $key [lreverse $path]
    }

    # Measure the old chain link into this flop
    set source [scan_driver [[$inst findITerm SI] getNet]]
    while {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]]} {
        set source [scan_driver [[$source findITerm A] getNet]]
    }
    if {$source ne "NULL"} {
        lassign [[$source findITerm QN] getAvgXY] found source_x source_y
        incr old_length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    }
}
if {$flop_count < $chains} {
    utl::error FLW 1091 "Only $flop_count scan flops for $chains chains"
}

# Early arrival at each clock driver's output, and at the clock port
set ::scan_driver_early [dict create]
dict for {key path} $::scan_paths {
    foreach name $path {
        if {![dict exists $::scan_driver_early $name]} {
            set inst [$block findInst $name]
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            dict set ::scan_driver_early $name [scan_early "$name/$output"]
        }
    }
}
# Branches of two trees share only the clock net, so their common point is
# taken at the input of the launch side's root buffer.
set ::scan_root_early [dict create]
dict for {key path} $::scan_paths {
    set root [lindex $path 0]
    if {![dict exists $::scan_root_early $root]} {
        dict set ::scan_root_early $root [scan_early "$root/A"]
    }
}

# Estimate a hop's skew from the flops of one branch to those of another
# The capture side's late arrival less the launch side's early arrival, both
# measured from their deepest shared driver, as the common-path credit gives.
proc scan_hop_skew {launch capture} {
    set launch_path [dict get $::scan_paths [dict get $launch branch]]
    set capture_path [dict get $::scan_paths [dict get $capture branch]]
    set common [dict get $::scan_root_early [lindex $launch_path 0]]
    foreach a $launch_path b $capture_path {
        if {$a ne $b || $a eq ""} {
            break
        }
        set common [dict get $::scan_driver_early $a]
    }
    return [expr {$::scan_late_ratio * ([dict get $capture late_source] - $common) - ([dict get $launch early] - $common)}]
}

# Cut the branches into chains of equal length by the height of their centre
# A branch that straddles two chains is split by the height of its flops.
set parts {}
dict for {key members} $groups {
    set members [lsort -integer -index 2 $members]
    set ys [lmap member $members {lindex $member 2}]
    lappend parts [list $key [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
}
set parts [lsort -integer -index 1 $parts]
set chain_parts {}
set chain 0
set filled 0
set current {}
proc chain_size {chain count chains} {
    return [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
}
foreach part $parts {
    lassign $part key centre members
    while {[llength $members]} {
        set room [expr {[chain_size $chain $flop_count $chains] - $filled}]
        set taken [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        lappend current [list $key $taken]
        incr filled [llength $taken]
        if {$filled == [chain_size $chain $flop_count $chains]} {
            lappend chain_parts $current
            set current {}
            set filled 0
            incr chain
        }
    }
}

# Describe a group of one chain: its centre, earliest and latest arrival
proc scan_group {key members} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set earlies [lmap member $members {lindex $member 3}]
    return [dict create branch $key members $members \
        x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        early [tcl::mathfunc::min {*}$earlies] late_source [tcl::mathfunc::max {*}$earlies]]
}

# Cost of a hop: wire in microns, and the uphill skew weighed as wire
proc scan_hop_cost {from to} {
    set wire [expr {double(abs([dict get $from x] - [dict get $to x]) + abs([dict get $from y] - [dict get $to y])) / $::scan_dbu}]
    if {[dict exists $from branch] && [dict exists $to branch]} {
        set skew [scan_hop_skew $from $to]
        return [expr {$wire + $::scan_skew_weight * max(0.0, $skew - $::scan_skew_allowance)}]
    }
    return $wire
}
proc scan_sequence_cost {sequence} {
    set cost 0.0
    for {set i 1} {$i < [llength $sequence]} {incr i} {
        set cost [expr {$cost + [scan_hop_cost [lindex $sequence [expr {$i - 1}]] [lindex $sequence $i]]}]
    }
    return $cost
}

# Tell which tree a branch hangs from
proc scan_root {key} {
    return [lindex [dict get $::scan_paths $key] 0]
}

# Mean early arrival of each tree, so that the later tree leads each chain
set tree_sum [dict create]
set tree_count [dict create]
dict for {key members} $groups {
    foreach member $members {
        dict incr tree_count [scan_root $key]
        dict set tree_sum [scan_root $key] [expr {([dict exists $tree_sum [scan_root $key]] ? [dict get $tree_sum [scan_root $key]] : 0.0) + [lindex $member 3]}]
    }
}
set trees [lsort -real -decreasing -index 1 [lmap tree [dict keys $tree_count] {
    list $tree [expr {[dict get $tree_sum $tree] / [dict get $tree_count $tree]}]
}]]
set tree_order [lmap tree $trees {lindex $tree 0}]
utl::info FLW 1092 "Clock trees by mean early arrival: [join [lmap tree $trees {format {%s %.1f ps} {*}$tree}] {, }]"

# Order each chain
# The chain leaves the east edge westward through the groups of the later
# tree, returns eastward through those of the earlier tree, and then the
# order is improved by reversing short runs of groups and moving single
# groups a few places, against wire plus weighed uphill skew.
set window 6
set core [$block getCoreArea]
set order_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set new_length 0
set uphill 0
set hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set legs [dict create]
    foreach part [lindex $chain_parts $chain] {
        lassign $part key members
        dict lappend legs [scan_root $key] [scan_group $key $members]
    }
    set first {}
    set second {}
    foreach tree $tree_order {
        if {[dict exists $legs $tree]} {
            if {![llength $first]} {
                set first [dict get $legs $tree]
            } else {
                set second [concat $second [dict get $legs $tree]]
            }
        }
    }
    # A chain within one tree splits it by height, as a plain serpentine
    if {![llength $second]} {
        set first [lsort -integer -index 1 [lmap group $first {list $group [dict get $group y]}]]
        set half [expr {[llength $first] / 2}]
        set second [lmap item [lrange $first $half end] {lindex $item 0}]
        set first [lmap item [lrange $first 0 [expr {$half - 1}]] {lindex $item 0}]
    }
    set first [lmap item [lsort -integer -decreasing -index 1 [lmap group $first {list $group [dict get $group x]}]] {lindex $item 0}]
    set second [lmap item [lsort -integer -index 1 [lmap group $second {list $group [dict get $group x]}]] {lindex $item 0}]

    # Keep both ends at the east edge
    # Each end is the eastmost branch of its own tree, unless that stops
    # more than VIQ_SCAN_END_REACH short of the chain's eastmost branch. The
    # chain then starts or ends on the eastmost branch of either tree, at the
    # cost of one hop from the earlier tree to the later.
    set reach [expr {round($::env(VIQ_SCAN_END_REACH) * $::scan_dbu)}]
    set east [tcl::mathfunc::max {*}[lmap group [concat $first $second] {dict get $group x}]]
    if {[dict get [lindex $first 0] x] >= $east - $reach} {
        set lead [lindex $first 0]
        set first [lrange $first 1 end]
    } else {
        set lead [lindex $second end]
        set second [lrange $second 0 end-1]
    }
    if {![llength $first] || ([llength $second] && [dict get [lindex $second end] x] >= $east - $reach)} {
        set trail [lindex $second end]
        set second [lrange $second 0 end-1]
    } else {
        set trail [lindex $first 0]
        set first [lrange $first 1 end]
    }

    # Both ends sit at the east edge, at the chain's height
    set ys [lmap group [concat $first $second] {dict get $group y}]
    set end_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set start [dict create x [$core xMax] y $end_y]
    set finish [dict create x [$core xMax] y $end_y]
    set sequence [concat [list $start $lead] $first $second [list $trail $finish]]

    # Improve the order between the two end branches
    set last [expr {[llength $sequence] - 3}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 2} {$i <= $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= min($last, $i + $window)} {incr j} {
                set old [lrange $sequence [expr {$i - 1}] [expr {$j + 1}]]
                set new [concat [list [lindex $old 0]] [lreverse [lrange $old 1 end-1]] [list [lindex $old end]]]
                if {[scan_sequence_cost $new] < [scan_sequence_cost $old] - 1e-6} {
                    set sequence [lreplace $sequence [expr {$i - 1}] [expr {$j + 1}] {*}$new]
                    set improved 1
                }
            }
            for {set j [expr {max(2, $i - $window)}]} {$j <= min($last, $i + $window)} {incr j} {
                if {$j == $i} {
                    continue
                }
                set low [expr {min($i, $j) - 1}]
                set high [expr {max($i, $j) + 1}]
                set old [lrange $sequence $low $high]
                set moved [lindex $sequence $i]
                set trial [lreplace $sequence $i $i]
                set trial [linsert $trial $j $moved]
                set new [lrange $trial $low $high]
                if {[scan_sequence_cost $new] < [scan_sequence_cost $old] - 1e-6} {
                    set sequence $trial
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    set groups_in_chain [lrange $sequence 1 end-1]

    # Order the flops of each group from the previous group toward the next
    set flops {}
    for {set g 0} {$g < [llength $groups_in_chain]} {incr g} {
        set group [lindex $groups_in_chain $g]
        set before [lindex $sequence $g]
        set after [lindex $sequence [expr {$g + 2}]]
        set dx [expr {[dict get $after x] - [dict get $before x]}]
        set dy [expr {[dict get $after y] - [dict get $before y]}]
        set keyed [lmap member [dict get $group members] {
            list [lindex $member 0] [expr {double([lindex $member 1]) * $dx + double([lindex $member 2]) * $dy}]
        }]
        foreach item [lsort -real -index 1 $keyed] {
            lappend flops [lindex $item 0]
        }
        if {$g > 0} {
            incr hops
            if {[scan_hop_skew [lindex $groups_in_chain [expr {$g - 1}]] $group] > $::scan_skew_allowance} {
                incr uphill
            }
        }
    }

    # Connect the head, each QN to the next SI, and the last QN to the tail
    set previous [lindex $heads $chain]
    set previous_inst ""
    foreach inst $flops {
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect $previous
        if {$old_net ne "NULL"} {
            lappend ::scan_old_nets $old_net
        }
        if {$previous_inst ne ""} {
            lassign [[$previous_inst findITerm QN] getAvgXY] found qx qy
            lassign [$si getAvgXY] found sx sy
            incr new_length [expr {abs($qx - $sx) + abs($sy - $qy)}]
        }
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        puts $order_file "$chain [$inst getName]"
    }
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $previous} {
        $tail disconnect
        $tail connect $previous
    }
}
close $order_file

# Remove buffers left driving nothing by the old chain links
set removed 0
set work [lsort -unique $::scan_old_nets]
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [scan_driver $net]
    if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        lappend ::scan_removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend work $input
        incr removed
    }
}
# Check that only SI pins and the pins that carry scan_out alone moved
# Every other pin must keep its driver, and only the removed idle buffers'
# pins may be gone.
# A moved pin other than SI must lead through buffers of one load each to
# a scan_out port and to nothing else.
set allowed {}
foreach tail $tails {
    if {[$tail getObjectType] eq "dbBTerm"} {
        lappend allowed "port [$tail getName]"
        continue
    }
    set net [[[$tail getInst] findITerm Y] getNet]
    while {[scan_loads $net] == 1 && ![llength [$net getBTerms]]} {
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        if {![string match BUF* [[$load getMaster] getName]]} {
            break
        }
        set net [[$load findITerm Y] getNet]
    }
    if {[scan_loads $net] != 1 || ![string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
        utl::error FLW 1098 "[[$tail getInst] getName]/[[$tail getMTerm] getName] moved to the last flop, but it drives more than a scan_out port"
    }
    lappend allowed "[[$tail getInst] getName]/[[$tail getMTerm] getName]"
}
set drivers_after [scan_pin_drivers $block]
set moved {}
dict for {pin source} $drivers_before {
    if {![dict exists $drivers_after $pin]} {
        if {[lindex [split $pin /] 0] ni $::scan_removed} {
            lappend moved "$pin lost"
        }
    } elseif {[dict get $drivers_after $pin] ne $source && $pin ni $allowed} {
        lappend moved "$pin from $source to [dict get $drivers_after $pin]"
    }
}
if {[llength $moved]} {
    utl::error FLW 1096 "The reorder moved [llength $moved] pins other than SI and the scan_out paths, first [lrange $moved 0 2]"
}
utl::info FLW 1097 "Every pin but SI and the [llength $allowed] scan_out path pins keeps its driver ([dict size $drivers_after] pins compared)"
utl::info FLW 1093 "Reordered $flop_count scan flops in [dict size $groups] clock branches into $chains chains, $uphill of $hops hops between groups over the allowance by the estimate, $removed idle buffers removed"
utl::info FLW 1094 [format "Chain links from QN to SI: %.1f um before, %.1f um after (Manhattan)" \
    [expr {double($old_length) / $::scan_dbu}] [expr {double($new_length) / $::scan_dbu}]]
