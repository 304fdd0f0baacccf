# Timing view and abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(VIQ_VIEWS_DIR)
file mkdir $views

# Load the final database with the SDC as committed
# VIQ_VIEWS leaves out the input driver, which the model would count into
# every arc.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(VIQ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
puts "Writing $views/viq_$view_corner.lib"
write_timing_model -library_name viq_$view_corner $views/viq_$view_corner.lib

# Write the abstract once, from the slow session
if {$view_corner eq "slow"} {
    puts "Writing $views/viq.lef"
    write_abstract_lef -bloat_occupied_layers $views/viq.lef
}
