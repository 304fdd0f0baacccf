# Hold buffers by the pins that they protect

read_db $::env(VIQ_ODB)
set block [ord::get_db_block]

# Follow each hold buffer chain to the pins at its end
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

set counts [dict create sram 0 chain 0 other 0]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set kinds {}
    foreach iterm [chain_ends [[$inst findITerm Y] getNet]] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend kinds sram
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend kinds chain
        } else {
            lappend kinds other
        }
    }
    if {"sram" in $kinds} {
        dict incr counts sram
    } elseif {"other" in $kinds} {
        dict incr counts other
    } else {
        dict incr counts chain
    }
}
puts "Hold buffers: $total, on SRAM inputs [dict get $counts sram], on scan chains only [dict get $counts chain], on other paths [dict get $counts other]"
