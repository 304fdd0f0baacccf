# Global routing set-up

# Reserve more of M2 and M3
# Detailed routing of route 5 left most of its faults on M2 and M3 (end-of-line
# keep-out and shorts), where the global route had put 57% of the capacity to
# use against 30 to 40% on M4 to M7. A larger reduction low down moves about
# a quarter of the M2 demand upward, for 4% more wire (measured on the frozen
# RTL's clock-tree database, with overflow 0).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.2

source $::env(VIQ_FLOW)/clock_trunk.tcl

# Pad flops, clock gates and complex gates for the legalization after repair
source $::env(VIQ_FLOW)/padding.tcl

# Repair slew to 60% of the limit on global-route parasitics
# Route 17 reached 0.345 ns of extracted slew against the 0.32 ns limit on 27
# pins, which repair at a 20% margin on these parasitics had passed: a
# placement buffer driving 61 loads over 22 x 26 um, another driving 21 over
# 31 x 47 um, and a scan flop whose output runs 63 um. Only this stage's
# repair takes the larger margin.
set ::env(SLEW_MARGIN) 40
