Route 12: make signoff with the trunk repair's last routing run
===============================================================

Route 12 is the release run of release 1.1. ``make signoff`` ran at commit
3d81aaf in one go, in a fresh clone beside the locked limits, with an empty
``build/`` folder and an empty HOME, from synthesis to the whole ``signoff
run``, in 158.6 minutes. That commit adds one more detailed routing run to
the clock trunk repair, with the trunk held as FIXED wiring, and turns the
repair on by default (run record *Trunk repair with a last routing run, on
route 11's database*).
Every step passed: ``signoff`` gave ``SIGNOFF PASS``, and every project check
passed, the trunk count among them.

How the run went
----------------

Every stage up to detailed routing repeated routes 10 and 11, with the same
router fault counts (32,375, 8,981, 8,056, 251, 1, 1, 0). The repair found the
same 106 shapes below M6 on 22 trunk nets, and its scratch passes repeated
route 11's. The last routing run rerouted the nets at route 11's faults::

    [INFO FLW-1050] 59 trunk nets, 106 shapes below M6 away from pins on 22 of them
    [INFO FLW-1074] Trunk repair pass 1, round 1: 5 faults
    [INFO FLW-1074] Trunk repair pass 1, round 2: 0 faults
    [INFO FLW-1074] Trunk repair pass 2, round 1: 0 faults
    [INFO FLW-1066] 22 trunk nets (2 of them from pass 2) and 5 nets that gave way to replace
    [INFO FLW-1085] 59 nets with FIXED wiring
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1086] 0 shapes below M6 away from pins on the FIXED nets
    [INFO FLW-1059] Routed database rewritten from the final DEF

Each round at 14 threads, with the router's faults after each iteration:

=======================  ==================================  =======  ============
Round                    Faults by iteration                 Minutes  Peak memory
=======================  ==================================  =======  ============
pass 1, round 1          260, 48, 16, 16, 5, 5, 5, 5         7.6      18.0 GB
pass 1, round 2          251, 37, 7, 7, 0                    7.4      16.5 GB
pass 2, round 1          38, 5, 0                            1.4      5.7 GB
pass 3, round 1          60, 18, 4, 0                        2.1      6.7 GB
last run, whole design   0                                   6.9      26.2 GB
=======================  ==================================  =======  ============

The minutes run from the end of one round's log to the end of the next, so
they include writing and reading the DEF. The ECO then took the routed
database from −58.1 to +5.1 ps with 970 cells swapped to SLVT.

The project's checks on the final layout::

    PASS removed M7 tracks: 0 of 24895 M7 segment, via and patch shapes on removed tracks, 483 of the shapes patches
    PASS clock trunk layers: 0 trunk shapes on M1 to M5 outside pin access (0 segments, 0 via metal, 0 patches), 8173 within 1.000 um of a pin
    PASS placement and connections: no difference in instances, masters, locations, orientations, dont-touch marks, properties, connections, ports, power wiring or global connection rules
    PASS SLVT share: 12.40% of 67081 cells (LVT 16324, RVT 42438, SLVT 8319, other 0), limit 28%
    SCAN FLUSH PASS
    XPROP PASS

The floorplan check and ``check-views`` passed, and each bad input
(``check-floorplan-bad``, ``check-views-bad``, ``check-routed-bad`` with a
segment and with a patch, ``check-cells-bad``, ``scan-flush-bad``,
``check-metal-only-bad``) failed as expected.

``signoff``::

    PASS  routing      6 of 6 items passed, 610 s
    PASS  drc          3 of 3 items passed, 676 s
    SIGNOFF PASS viq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed

``signoff run --release`` on the same build, from the same checkout, ended::

    SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Besides the 28 checks of the first run, it passed the record check (17 of 17
items), which compares the run's figures with ``runs/signoff.csv`` as the
first run wrote it. The ``check_routed`` row was then taken out of
``signoff/pending``, which is now empty.

Figures
-------

===========================================  =========================  =========================
Figure                                       Route 10                   Route 12
===========================================  =========================  =========================
Trunk shapes below M6 outside pin access     106 on 22 nets             0
Wires on removed M7 tracks                   0 of 24,469                0 of 24,895
Trunk wire length, M6 / M7 / M2 to M5        1,720.3 / 1,430.0 / 287.6  1,754.2 / 1,472.7 / 286.2
Setup, func, SS / TT / FF                    +5.3 / +302.4 / +374.7 ps  +5.1 / +301.0 / +373.9 ps
Setup, shift, SS / TT / FF                   +4,414.6 ps at SS          +4,413.2 / +4,551.0 /
                                                                        +4,623.9 ps
Hold, SS / FF, both modes                    +21.9 / +4.9 ps            +25.0 / +6.4 ps
TNS, every corner and mode                   0                          0
Loop register skew, SS                       33.2 ps                    28.6 ps
Register clock latency, SS (report-skew)     239.1 to 280.5, median     242.6 to 281.8, median
                                             254.1 ps                   256.4 ps
Mean register clock latency, SS / TT / FF    236.3 / 176.8 / 143.1 ps   237.7 / 177.9 / 144.2 ps
Port register skew, SS                       15.6 ps                    17.3 ps
ECO                                          −58.3 to +5.3 ps, 927      −58.1 to +5.1 ps, 970
                                             cells to SLVT              cells to SLVT
SLVT share                                   12.34%                     12.40%
Power at TT, workload                        54.83 mW                   54.84 mW
IR drop, VDD / VSS                           1.72% / 1.90%              1.72% / 1.90%
Worst slew at SS                             0.311 ns                   0.311 ns
Wire length                                  697,141 um                 697,170 um
Router faults and DRC markers                0 and 0                    0 and 0
===========================================  =========================  =========================

Route 10's trunk figures come from its database rebuilt at commit 2a94cb0,
which repeated it. The M2 to M5 trunk wire of route 12 lies within 1 um of a
pin. Route 12's timing figures equal route 11's to the tenth of a picosecond,
although its last routing run moved 13 nets. The trunk's insertion delay
grew by about 1 ps at each corner against route 10, and the loop skew stays
within the plan's 35 ps.

Stage times
-----------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis              6.2
floorplan              1.9
placement              15.2
clock tree             17.9
global route           27.8
detailed route         33.0
trunk repair           25.7
filler and final       4.7
ECO                    5.1
views                  3.4
project checks         6.1
signoff                11.7
=====================  =======

Placement and the clock tree ran beside the last stages and the ``signoff
run`` of the trial on route 11's database, so their times are high for this
machine.

Not run and unchecked
---------------------

- Each repair round's memory is the router's own peak figure, not the
  session's.
- The DRC deck ran on 42 of the die's 210 windows, the ones that ``signoff``
  draws, as in every earlier run.
- Whether any of the 13 rerouted nets lies on a timed path near the worst
  slack was not looked at.
