# Last pass of the clock trunk repair

# Route the nets that gave way again, with the trunk held and no blockages
# Faults left here lie between these nets and held wiring, which this
# session cannot move, so the pass stops after as many iterations as the
# others and leaves them to the last routing run on the whole design. Run to
# 64 iterations, route 20's pass stalled between 31 and 97 faults for an hour.
# Global routing runs in a session of its own for this pass, since a second
# run in the first session left the new nets' guides unconnected (DRT-0218).
dict for {name net} $repair {
    hold $net
}
dict for {name net} $neighbours {
    $net clearSpecial
}
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_iterations 30
detailed_route -output_drc $reports/5_2_trunk_pass3_round1.rpt -droute_end_iter $::env(VIQ_TRUNK_ITERATIONS) -verbose 1
write_def $::env(VIQ_OUTPUT_DEF)
utl::info FLW 1064 "[dict size $neighbours] nets that gave way routed again"
