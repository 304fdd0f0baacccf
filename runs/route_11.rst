Route 11: make signoff with the clock trunk repair
==================================================

Route 11 ran ``make signoff`` at commit bddcf86 in one go, in a fresh clone
beside the locked limits, with an empty ``build/`` folder and an empty HOME,
from synthesis to the whole ``signoff run``, in 148.0 minutes. That commit
turned the clock trunk repair after detailed routing on by default. The trunk
rule was met (0 shapes below M6 outside pin access, patches and via metal
counted) and every project check passed, but ``signoff`` failed its routing
and DRC checks on corner spacing between rerouted and held wires. The
repair is therefore off by default again, and release 1.0 stays current.

How the run went
----------------

Every stage up to detailed routing repeated route 10: the same router fault
counts (32,375, 8,981, 8,056, 251, 1, 1, 0). The repair found 106 shapes
below M6 on 22 trunk nets and went as in its second trial on route 10's
rebuilt database (run record *Trunk repair on route 10's database*)::

    [INFO FLW-1050] 59 trunk nets, 106 shapes below M6 away from pins on 22 of them
    [INFO FLW-1074] Trunk repair pass 1, round 1: 5 faults
    [INFO FLW-1074] Trunk repair pass 1, round 2: 0 faults
    [INFO FLW-1074] Trunk repair pass 2, round 1: 0 faults
    [INFO FLW-1066] 22 trunk nets (2 of them from pass 2) and 5 nets that gave way to replace
    [INFO FLW-1077] Placement status of 2955 instances restored, 1364 dont-touch marks, 380 properties and 2 global connection rules copied

The project's checks on the final layout::

    PASS removed M7 tracks: 0 of 24895 M7 segment, via and patch shapes on removed tracks, 483 of the shapes patches
    PASS clock trunk layers: 0 trunk shapes on M1 to M5 outside pin access (0 segments, 0 via metal, 0 patches), 8173 within 1.000 um of a pin
    PASS placement and connections: no difference in instances, masters, locations, orientations, dont-touch marks, properties, connections, ports, power wiring or global connection rules
    PASS SLVT share: 12.40% of 67081 cells (LVT 16324, RVT 42438, SLVT 8319, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops
    SCAN FLUSH PASS
    XPROP PASS
    check_views: PASS

The floorplan check passed, and each bad input (``check-floorplan-bad``,
``check-views-bad``, ``check-routed-bad`` with segments and with patches,
``check-cells-bad``, ``scan-flush-bad``, ``check-metal-only-bad``) failed as
expected. The views' slow model is within 0.8 ps of the routed block.

``signoff``::

    PASS  lock, placement, grid, size, macros, structure, design, crossings, equiv,
          parasitics, electrical, slack, corners, lvs, bench, rtl, coverage, power,
          gatesim, ir, exceptions, constrained, clocks, sdc, mutants, goals
    FAIL  drc          3 of 4 items passed, 676 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (91.43, 85.76) in viq, (4.06, 82.45) in viq; stock blocks have none
    FAIL  routing      5 of 9 items passed, 790 s
            fail rules/Corner_Spacing/M2: 2 ... _041880_ and clknet_5_13_0_clk_regs at 87.474 58.185 um, clknet_3_6_0_clk_regs and net12246 at 79.081 80.793 um
            fail rules/Corner_Spacing/M3: 9 ... _000366_ and clknet_5_26_0_clk_regs at 69.975 71.076 um, _001149_ and _042464_ at 91.431 85.758 um, _044232_ and clknet_5_16_0_clk_regs at 4.059 82.446 um and 6 more
            fail rules/Corner_Spacing/M5: 1 ... _034728_ and clknet_3_7__leaf_clk at 91.140 70.595 um
            fail rules/Corner_Spacing/M6: 1 ... _041430_ and _042046_ at 90.087 79.152 um
    SIGNOFF FAIL viq (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: signoff

Each of the 13 faults pairs a net that the repair routed again (a trunk net
or one that gave way) with a held one, and the two DRC markers are two of
them. The cause is traced in the trunk repair record: the scratch router does
not hold new wires to the corner spacing rule against special wiring.
``signoff run --release`` was not run, since the run is not a release.

Figures
-------

===========================================  =========================  =========================
Figure                                       Route 10                   Route 11
===========================================  =========================  =========================
Trunk shapes below M6 outside pin access     106 on 22 nets             0
Trunk wire length, M6 / M7 / M2 to M5        1,720.3 / 1,430.0 / 287.6  1,754.2 / 1,472.7 / 286.2
Setup, func, SS / TT / FF                    +5.3 / +302.4 / +374.7 ps  +5.1 / +301.0 / +373.9 ps
Setup, shift, SS                             +4,414.6 ps                +4,413.2 ps
Hold, SS / FF, both modes                    +21.9 / +4.9 ps            +25.0 / +6.4 ps
TNS, every corner and mode                   0                          0
Loop register skew, SS                       33.2 ps                    28.6 ps
Register clock latency, SS (report-skew)     239.1 to 280.5, median     242.6 to 281.8, median
                                             254.1 ps                   256.4 ps
Mean register clock latency, SS / TT / FF    236.3 / 176.8 / 143.1 ps   237.7 / 177.9 / 144.2 ps
ECO                                          −58.3 to +5.3 ps, 927      −58.1 to +5.1 ps, 970
                                             cells to SLVT              cells to SLVT
SLVT share                                   12.34%                     12.40%
Power at TT, workload                        54.83 mW                   54.84 mW
Wire length                                  697,141 um                 697,170 um
Routing and DRC                              pass                       13 corner-spacing faults
===========================================  =========================  =========================

Route 10's trunk figures come from its database rebuilt at commit 2a94cb0,
which repeated it, and its loop skew and latency range from ``make
report-skew`` on that rebuild. The mean latencies are signoff's, over the
6,474 register clock pins. The repair moved the trunk's insertion delay by
about 1 ps at each corner, and the loop skew stayed within the plan's 35 ps.

Stage times
-----------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis              6.3
floorplan              1.9
placement              16.7
clock tree             15.1
global route           28.8
detailed route         32.0
trunk repair           15.6
filler and final       4.4
ECO                    5.1
views                  3.1
project checks         5.9
signoff                13.2
=====================  =======

Global routing and placement ran beside other jobs on the same machine (a
second layout and the CI run), so their times are high for this machine,
which is about twice as fast as the one that ran route 10 in 258 minutes.

Not run
-------

- ``signoff run --release``, since the run failed ``signoff``.
- A repair of the corner-spacing faults. The first try, the router run again
  over the whole repaired database, is in the trunk repair record.
