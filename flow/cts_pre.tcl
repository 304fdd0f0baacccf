# Clock tree preparation

set block [ord::get_db_block]

# Pad flops, clock gates and complex gates again
# The padding set at placement lives only in that session, not in the
# database. This stage legalizes after this hook and twice in its last hook.
source $::env(VIQ_FLOW)/padding.tcl

# Detach the SRAM clock pins
# The tree builder gives macros a tree of their own, clocked far from the
# registers around them. The pins join the register tree after it is built.
set ::viq_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 1020 "[$inst getName]/$pin has no clock net"
        }
        lappend ::viq_sram_clocks [list [$inst getName] $pin]
        $iterm disconnect
    }
}
utl::info FLW 1021 "[llength $::viq_sram_clocks] SRAM clock pins detached before the tree"

# Split the clock gates of long register rows
# In route 7 a dependence row's gate drove 39 flops along 66 um of its band,
# and those flops' clock slew reached 68 ps at TT against 60. Such a gate gets
# copies with the same clock, enable and test enable, so that each drives at
# most VIQ_GATE_SPLIT_SINKS registers that lie next to each other along the
# row, and each copy moves to the centre of its registers.
set split_limit $::env(VIQ_GATE_SPLIT_SINKS)
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set copies 0
set split_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    set count [llength $sinks]
    if {$count <= $split_limit} {
        continue
    }

    # Order the registers along the longer side of their box
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        set sinks [lsort -integer -index 1 $sinks]
    } else {
        set sinks [lsort -integer -index 2 $sinks]
    }
    set parts [expr {($count + $split_limit - 1) / $split_limit}]
    set size [expr {($count + $parts - 1) / $parts}]

    # Give each run of registers a gate at its centre
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {$part == 0} {
            set gate $inst
        } else {
            incr copies
            set gate [odb::dbInst_create $block $master "viq_gate_copy_$copies"]
            # Connect through the scan enable's dont-touch mark
            foreach pin {CLK ENA SE} {
                set pin_net [[$inst findITerm $pin] getNet]
                set kept [$pin_net isDoNotTouch]
                $pin_net setDoNotTouch 0
                [$gate findITerm $pin] connect $pin_net
                $pin_net setDoNotTouch $kept
            }
            [$gate findITerm VDD] connect $vdd
            [$gate findITerm VSS] connect $vss
            set gate_net [odb::dbNet_create $block "viq_gate_copy_${copies}_gclk"]
            $gate_net setSigType [$net getSigType]
            [$gate findITerm GCLK] connect $gate_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $gate_net
            }
        }
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
    incr split_gates
}
utl::info FLW 1027 "$split_gates clock gates of more than $split_limit registers split, with $copies copies"

# Let the clock gates drive their registers directly
# A tree of its own under a gate adds two buffer levels, which the tree
# builder then matches with delay buffers on the free branches, and its nets
# count as clock trunk. Each gate of up to VIQ_GATE_DIRECT_SINKS registers,
# which after the split is every gate, is sized for its load instead, and the
# tree builder skips its net. The matrix bands keep each gate's registers
# within one row or one group of eight entries.
set direct_limit $::env(VIQ_GATE_DIRECT_SINKS)
set gate_sizes {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}
set skipped {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > $direct_limit} {
        continue
    }
    foreach {limit master} $gate_sizes {
        if {$sinks <= $limit} {
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==GCLK"]
    lappend skipped [get_full_name [get_nets -of_objects $pin]]
}
if {[llength $skipped]} {
    set_cts_config -skip_nets [join $skipped]
}
utl::info FLW 1026 "[llength $skipped] clock gates of up to $direct_limit registers drive them directly"
