# Last detailed routing run of the clock trunk repair

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(VIQ_INPUT_DEF)
read_guides $::env(VIQ_GUIDES)
set block [ord::get_db_block]

# List the nets with FIXED wiring
# The wire type sits in the top three bits of the first path opcode, and
# FIXED is 0x40.
set fixed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ([$wire getOpcode 0] & 0xe0) == 0x40} {
        lappend fixed $net
    }
}
utl::info FLW 1085 "[llength $fixed] nets with FIXED wiring"

# Repair the faults left between rerouted and held wiring
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(VIQ_FAULTS_REPORT) -droute_end_iter 64 -verbose 1

# Check that the trunk stayed where the repair put it
source $::env(VIQ_FLOW)/wire_shapes.tcl
set low_shapes 0
foreach net $fixed {
    incr low_shapes [low_trunk_shapes $net]
}
utl::info FLW 1086 "$low_shapes shapes below M6 away from pins on the FIXED nets"
write_def $::env(VIQ_OUTPUT_DEF)
