# Abstract pin on the wrong edge

# Move flush_valid from the west edge to the middle of the north edge of a copy of the abstract
set channel [open $::env(VIQ_CASE_INPUT)]
set lines [split [read $channel] \n]
close $channel

# Find the macro size
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        break
    }
}
set x [format %.3f [expr {round($width / 2 / 0.048) * 0.048}]]
set top [format %.3f $height]
set bottom [format %.3f [expr {$height - 0.084}]]

# Rewrite the pin's one shape
set pin ""
set moved 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {$pin eq "flush_valid"} {
        if {[regexp {^(\s*)LAYER\s} $line -> indent]} {
            set line "${indent}LAYER M5 ;"
        } elseif {[regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "${indent}RECT  $x $bottom [format %.3f [expr {$x + 0.024}]] $top ;"
            incr moved
        }
    }
    lappend edited $line
}
if {$moved != 1} {
    error "lef_pin_wrong_edge: found $moved shapes of flush_valid, expected 1"
}
set channel [open $::env(VIQ_CASE_OUTPUT) w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "lef_pin_wrong_edge: flush_valid moved to the north edge at x $x um"
