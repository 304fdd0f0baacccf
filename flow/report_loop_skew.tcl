# Clock skew across the wakeup loop's registers

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIQ_SKEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIQ_SKEW_SPEF)] && $::env(VIQ_SKEW_SPEF) ne ""} {
    read_spef $::env(VIQ_SKEW_SPEF)
    set parasitics "extracted ($::env(VIQ_SKEW_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Group the loop's registers by role
set roles {
    valid      {^entries\.entry\[\d+\]\.valid}
    next_group {^entries\.entry\[\d+\]\.next_group\[}
    granted    {^entries\.entry\[\d+\]\.granted\[}
    done       {^entries\.entry\[\d+\]\.done\[}
    dependence {^dependences\.row\[\d+\]\.column\[\d+\]\.}
    age        {^ages\.row\[\d+\]\.column\[\d+\]\.}
    last_grant {^ages\.last_grant[01]\[}
}
set arrivals [dict create]
foreach inst [all_registers -cells] {
    set name [get_full_name $inst]
    foreach {role pattern} $roles {
        if {[regexp $pattern $name]} {
            set pin [get_pins -of_objects $inst -filter "name==CLK"]
            set arrival [get_property $pin arrival_max_rise]
            dict lappend arrivals $role [list $arrival $name]
            break
        }
    }
}

# Report each role and the whole loop
set out [open $::env(VIQ_SKEW_REPORT) w]
puts $out "Clock arrival at the wakeup loop's registers, slow corner, func mode, late rise, parasitics $parasitics"
puts $out "Database: $::env(VIQ_SKEW_ODB)"
puts $out ""
puts $out [format "%-12s %6s %9s %9s %9s" role count "min (ps)" "max (ps)" "spread"]
set all {}
foreach {role pattern} $roles {
    if {![dict exists $arrivals $role]} {
        utl::error FLW 1040 "No $role registers found"
    }
    set list [lsort -real -index 0 [dict get $arrivals $role]]
    set low [lindex $list 0 0]
    set high [lindex $list end 0]
    puts $out [format "%-12s %6d %9.1f %9.1f %9.1f" $role [llength $list] \
        $low $high [expr {$high - $low}]]
    lappend all {*}$list
}
set all [lsort -real -index 0 $all]
puts $out [format "%-12s %6d %9.1f %9.1f %9.1f" loop [llength $all] \
    [lindex $all 0 0] [lindex $all end 0] \
    [expr {[lindex $all end 0] - [lindex $all 0 0]}]]
puts $out ""
puts $out "Earliest: [lindex $all 0 1]"
puts $out "Latest:   [lindex $all end 1]"

# Worst clock slew and the clock latency at every register
set worst 0.0
set worst_pin ""
set latencies {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    lappend latencies [get_property $pin arrival_max_rise]
}
puts $out [format "Worst register clock slew: %.1f ps at %s" $worst $worst_pin]
set latencies [lsort -real $latencies]
puts $out [format "Clock latency at %d register clock pins: %.1f to %.1f ps, median %.1f ps" \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
    [lindex $latencies [expr {[llength $latencies] / 2}]]]
close $out
puts [exec cat $::env(VIQ_SKEW_REPORT)]
