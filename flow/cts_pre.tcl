# Clock tree preparation

set block [ord::get_db_block]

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

# Let the clock gates drive their registers directly
# A tree of its own under a gate adds two buffer levels, which the tree
# builder then matches with delay buffers on the free branches, and its nets
# count as clock trunk. Each gate of up to VIQ_GATE_DIRECT_SINKS registers,
# which is every gate at 40 entries, is sized for its load instead, and the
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
