# SRAM row along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the payload SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 930 "Expected 8 fakeregfile_32x46 instances, found [llength $srams]"
}

# Find the issue payload bit that each SRAM feeds
# Follow rdata_out[0] forward through the bank mux and the output register to
# a port, whose name gives the copy (issue port) and the half of the word.
proc issue_bit {inst} {
    set nets [list [[$inst findITerm {rdata_out[0]}] getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^issue([01])_payload\[([0-9]+)\]$} [$bterm getName] -> port bit]} {
                    return [list $port $bit]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    utl::error FLW 931 "[$inst getName] feeds no issue payload port"
}

# Group the SRAMs into pairs that share a bank mux
# A pair holds the even and the odd bank of one half word of one copy.
set pairs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    lassign [issue_bit $inst] port bit
    dict lappend pairs [list $port [expr {$bit / 46}]] $inst
}
if {[dict size $pairs] != 4} {
    utl::error FLW 932 "The SRAMs form [dict size $pairs] pairs, not 4"
}

# Place the pairs west to east: port 0 low and high half, then port 1
# In each pair the west SRAM is mirrored (MY) and the east one is not (R0),
# so both pin edges face the channel between them. The outer SRAMs sit on
# the core's west and east edges, and the rest of the width is split evenly.
# Every origin is snapped to the site grid of the rows.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set channel [expr {round($::env(VIQ_MACRO_CHANNEL) * $dbu)}]
set pair_width [expr {2 * $sram_width + $channel}]
set gap [expr {([$core dx] - 4 * $pair_width) / 3.0}]
if {$gap < 0} {
    utl::error FLW 935 "The core is too narrow for four SRAM pairs"
}
proc on_site {x origin step} {
    return [expr {$origin + round(($x - $origin) / double($step)) * $step}]
}
# Keep M5 tracks off the SRAM pin columns
# The pins are 24 nm squares on M4 at the macro's edge. The detailed router
# found no path to pins with an M5 track centred 12 to 20 nm inside the edge
# (routes 1 to 3), and routed macros whose nearest track inside the edge lay
# 30 nm or more in. Each SRAM is moved by whole sites,
# away from the core's edge, until that track lies at least one and a half pin
# widths inside its pin edge.
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set pin_width [expr {round(0.024 * $dbu)}]
proc track_over_pins {edge inward origin step width} {
    if {$inward < 0} {
        set inside [expr {($edge - $origin) % $step}]
    } else {
        set inside [expr {($step - ($edge - $origin) % $step) % $step}]
    }
    return [expr {2 * $inside < 3 * $width}]
}

# Raise the row until the SRAM pins lie on M4 tracks
# The pins sit at a pitch of two M4 tracks from the macro's origin. On the
# row grid they fall half a pitch between tracks, and the router can then
# reach them only with off-track M4 stubs that break spacing to both
# neighbouring tracks (route 5: most faults in the SRAM band).
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set first_pin [lindex [[[[lindex $srams 0] getMaster] findMTerm {rdata_out[0]}] getMPins] 0]
set pin_box [lindex [$first_pin getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y [$core yMin]
while {($y + $pin_centre - $m4_origin) % $m4_step != 0} {
    incr y
}
utl::info FLW 936 [format "SRAM row at y %.3f um, %.3f um above the core's edge" \
    [expr {double($y) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}]]

set index 0
foreach key [lsort [dict keys $pairs]] {
    set pair [dict get $pairs $key]
    if {[llength $pair] != 2} {
        utl::error FLW 933 "Pair $key has [llength $pair] SRAMs"
    }
    lassign $pair west east
    set west_x [on_site [expr {[$core xMin] + $index * ($pair_width + $gap)}] [$core xMin] $site_width]
    set east_x [on_site [expr {$west_x + $sram_width + $channel}] [$core xMin] $site_width]
    if {$index == 3} {
        set east_x [expr {[$core xMax] - $sram_width}]
        set east_x [expr {$east_x - ($east_x - [$core xMin]) % $site_width}]
    }
    while {[track_over_pins [expr {$west_x + $sram_width}] -1 $m5_origin $m5_step $pin_width]} {
        incr west_x $site_width
    }
    while {[track_over_pins $east_x 1 $m5_origin $m5_step $pin_width]} {
        incr east_x -$site_width
    }
    place_macro -macro_name [$west getName] -orientation MY -exact \
        -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]]
    place_macro -macro_name [$east getName] -orientation R0 -exact \
        -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]]
    utl::info FLW 934 [format "Port %d half %d: %s MY at x %.3f, %s R0 at x %.3f um" \
        {*}$key [$west getName] [expr {double($west_x) / $dbu}] \
        [$east getName] [expr {double($east_x) / $dbu}]]
    incr index
}

# Fix the SRAMs so that no later step moves them
foreach inst $srams {
    $inst setPlacementStatus FIRM
}
