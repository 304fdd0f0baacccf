# Routed block timing at the view ports

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed database as the views were written
read_db $::env(VIQ_VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIQ_VIEWS_SPEF)
set_clock_latency -source 0 [all_clocks]

# Drop derates and uncertainty
# write_timing_model leaves both out of the model, and the top level applies
# its own, so the block is compared without them.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Measure each port
# The setup a port must meet is its path delay to the first register less the
# register's required time after the clock edge. Input delays are kept, so
# their arrival at the port is taken off again. Read a path's properties
# before any pin arrival, since the arrival query frees the path.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set out [open $::env(VIQ_VIEWS_BLOCK) w]
puts [format "%-20s %-16s %9s" port arc block]
foreach port $::env(VIQ_VIEW_PORTS) {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set path [lindex [find_timing_paths -from $object -path_delay max] 0]
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set value [expr {$period - [get_property $start arrival_max_rise] - $slack}]
        set kind setup
    } else {
        set path [lindex [find_timing_paths -to $object -path_delay max] 0]
        set end [get_property $path endpoint]
        set value [expr {max([get_property $end arrival_max_rise], [get_property $end arrival_max_fall])}]
        set kind clock-to-output
    }
    puts $out [list $port $kind [format %.3f $value]]
    puts [format "%-20s %-16s %9.1f" $port $kind $value]
}
close $out
puts "Wrote $::env(VIQ_VIEWS_BLOCK)"
