# Scan chains by location

set block [ord::get_db_block]
set chains 16

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 980 "Only $count scan flops for $chains chains"
}

# Cut the flops into horizontal bands of equal count, one chain each
# Each chain runs west along the lower half of its band and back east along
# the upper half, so that both ends lie near the east edge with the scan pins.
set flops [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $band $half end]]
    set order [concat $west $east]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # Remove the constant driver that scan_out had, once it drives nothing
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
}
close $report
utl::info FLW 981 "Stitched $count scan flops into $chains chains of [expr {$count / $chains}] or [expr {($count + $chains - 1) / $chains}]"

# Scan enable tree by location
# Case analysis holds scan_en low in the functional mode, so repair leaves
# its net of every scan flop and clock gate alone, and one net of thousands
# of pins stalls the resizer. Split the loads into compact clusters by
# halving the longer side, give each cluster a buffer at its centre, and
# repeat on the buffers until the port drives a few. The tree is kept out of
# later buffer removal and repair. Above the first level the buffers are
# strong and drive few loads, since their nets span much of the block (route
# 5 read 0.44 ns of slew at the first level's inputs with 24 loads a buffer).
set enable [[$block findBTerm scan_en] getNet]
set level 0
set tree {}
while {1} {
    if {$level == 0} {
        set fanout 16
        set buffer BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)
    } else {
        set fanout 6
        set buffer BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)
    }
    set loads {}
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] <= $fanout} {
        break
    }
    set clusters {}
    set work [list $loads]
    while {[llength $work]} {
        set group [lindex $work 0]
        set work [lrange $work 1 end]
        if {[llength $group] <= $fanout} {
            lappend clusters $group
            continue
        }
        set xs [lsort -integer [lmap load $group {lindex $load 1}]]
        set ys [lsort -integer [lmap load $group {lindex $load 2}]]
        set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set group [lsort -integer -index $index $group]
        set half [expr {[llength $group] / 2}]
        lappend work [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
    incr level
    set count 0
    foreach group $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set pins {}
        foreach load $group {
            set iterm [lindex $load 0]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set name "scan_enable_${level}_$count"
        insert_buffer -buffer_cell $buffer -net [get_nets [$enable getName]] -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name $name
        lappend tree [[lindex $group 0 0] getNet]
        incr count
    }
    utl::info FLW 982 "Scan enable level $level: $count buffers of at most $fanout loads"
}

# Keep the tree out of later buffer removal and repair
# global_connect skips cells marked do-not-touch, so connect the supply first.
global_connect
foreach net $tree {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
