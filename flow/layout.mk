# Coolabah-VIQ flow settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# Clock buffers are LVT BUFx12, whose strength keeps the clock slew low on
# wires estimated as M5.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(VIQ_FLOW)/cts_pre.tcl
export VIQ_GATE_SPLIT_SINKS = 20
export VIQ_GATE_DIRECT_SINKS = 40
export POST_CTS_TCL = $(VIQ_FLOW)/cts_post.tcl

# Scan chain order by clock branch
# Hops between branches are weighed by an estimate of their skew at the fast
# corner. Skew beyond 3 ps counts as 10 um of chain wire for each ps.
export VIQ_SCAN_LATE_RATIO = 1.165
export VIQ_SCAN_SKEW_ALLOWANCE = 3
export VIQ_SCAN_SKEW_WEIGHT = 10
# Chain ends stay within 10 um of the band's eastmost branch.
export VIQ_SCAN_END_REACH = 10
export VIQ_SDC = $(VIQ_ROOT)/constraints/viq.sdc

# Timing repair runs in the clock tree hook, after the SDC is read again.
# Routes 5 and 6 read setup about 100 ps worse on extracted parasitics than
# on global-route ones, so repair aims 50 ps above zero.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN = 15

# Global routing
# The wakeup loop's ready and grant lines cross both matrices. Left to the
# congestion-driven layer assignment, they took M1 to M3 with many vias, and
# the loop read about 170 ps worse than with placement parasitics. Critical
# nets go to the upper layers, with the router aware of layer resistance.
# Route 20 still had 2 overflowing gcells after 30 rounds of overflow removal
# (467, 132, 13, 5, 3 and 2 regions every 5 rounds), so the router gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 \
	-critical_nets_percentage 10 -verbose
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(VIQ_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(VIQ_FLOW)/trunk_route.tcl

# Finishing
export SKIP_REPORT_METRICS = 1

# Hand-off views, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
