# Placement padding for pin access

# Find the padded masters from the libraries
# Flip-flops have a clock-to-output arc, and clock gates have a setup check
# but no output register or latch. Complex gates are told by their family
# name and input count. The kit has no mux cells.
# AND-OR and OR-AND gates of five or more inputs are padded too. In route 6
# they carried most of the M2 end-of-line faults left by detailed routing
# (AO221 about one a cell, AO222 one in two, AO32 one in three), against
# one in 30 for AO21 and almost none at the padded flops.
set padded {}
set counts {flop 0 gate 0 complex 0 mux 0 wide 0}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set name [$master getName]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            continue
        }
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            lappend roles [$arc_set role]
        }
        set inputs [llength [get_lib_pins -quiet -of_objects $cell -filter "direction==input"]]
        if {"Reg Clk to Q" in $roles} {
            set kind flop
        } elseif {"setup" in $roles && "Latch En to Q" ni $roles} {
            set kind gate
        } elseif {[regexp {^(AOI|OAI)} $name] && $inputs == 4} {
            set kind complex
        } elseif {[regexp {^MUX} $name]} {
            set kind mux
        } elseif {[regexp {^(AO|OA)[0-9]+x} $name] && $inputs >= 5} {
            set kind wide
        } else {
            continue
        }
        lappend padded $name
        dict incr counts $kind
    }
}
if {[dict get $counts flop] == 0 || [dict get $counts gate] == 0 || [dict get $counts complex] == 0} {
    utl::error FLW 970 "Padded masters not found: $counts"
}

# Pad one site on each side
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 971 "Padding one site each side of [llength $padded] masters: $counts"
