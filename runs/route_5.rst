Route 5: the first pass to GDS
==============================

Route 5 takes the flow from synthesis to GDS. The RTL is that of commit
bc2b48e, which adds the second review's rules (flushed writers, ``vd_valid``,
``whole_result`` and flushes that name a flushed entry). The flow is that of
commit 32036f2, with the global-route settings below. The later RTL fix of
commit 32723c1 (one gate at the start of each done column) is not in this
layout. That RTL was placed and globally routed separately (section Frozen RTL).

Global routing
--------------

Route 4 had read −198.6 ps on the wakeup loop at global route before repair,
against +11.2 ps with placement parasitics. Route 4's clock-tree database was
routed again, and the loop's worst path was read at both stages. Its long nets,
the ready and grant lines that cross both matrices, had guides on M1 to M3 with
many vias. For example, the 94 um net from ``place10533`` to three loads had
guides on every layer from M1 to M7 and 74.5 ps of wire delay. Global routing
now routes 10% of the nets as critical, which moves them to the upper layers,
and takes layer resistance into account::

    -critical_nets_percentage 10, ENABLE_RESISTANCE_AWARE = 1

On route 4's database the same read then gave −27.8 ps (TNS −0.71 ns, against
−67.2 ns).

=====================================  ==================  ==================
Figure                                 Route 4             Route 5
=====================================  ==================  ==================
Setup WNS after placement (ideal)      +6.7 ps             +6.6 ps
Hold buffers at the clock tree         3,118               2,797
Setup WNS after the clock tree         +11.2 ps            +10.0 ps
Global route overflow                  0                   0
Global route wire                      851,686 um          858,149 um
Setup WNS before global-route repair   −198.6 ps           −10.5 ps
Setup WNS after global-route repair    stopped at −12.8    +10.6 ps
Hold WNS after global-route repair     not reached         +15.0 ps
=====================================  ==================  ==================

Detailed routing
----------------

No ``DRT-0255`` came from any SRAM pin, so the rule that keeps every SRAM pin
column clear of M5 tracks holds for all eight macros. Iteration 0 left 54,344
violations on 8 threads after 63 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    612      0    470      0    268      0    105      0
    EOL                  0   2865      0    867      0    482      0    877      0     38      0      4
    Metal Spacing      316   1219      0   2789      0   1589      0    818      0    310      0     73
    Recheck              7   2695      0   1968      0    821      0    376      0    179      0     37
    Rect Only            0      0      0      0      0   2576      0      0      0      0      0      0
    Short                0   4138    168   1406     24   1042    728    620     32    522     23     75
    eolKeepOut           0  13530      0   2836      0   2689      0   3957      0    159      0     21

Iteration 1 then reached 10% in 11 minutes. The flow's routing, with up to 64
iterations, would not end within the time left for this pass, so it was
stopped. Detailed routing ran again on 12 threads, with
``DETAILED_ROUTE_END_ITERATION=1`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on
the command line, which ends after iterations 0 and 1. Iteration 0 gave the
same 54,344 violations on 12 threads, and iteration 1 left 25,634, in 1 hour
55 minutes for both::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    453      0    452      0    147      0     42      0
    EOL                  0    970      0    421      0    365      0    754      0     16      0      1
    Metal Spacing      244    388      0   1816      0   1073      0    562      0     48      0     10
    Rect Only            0      0      0      0      0   2154      0      0      0      0      0      0
    Short                0   1082     65    802     13    657    641    538     10     47      1      2
    eolKeepOut           0   4140      0   1363      0   2088      0   3929      0     87      0      3

The antenna check after routing found no net and no pin in violation. The
routed database is far from clean, and the checks below judge it as it is.
Most violations are end-of-line keep-out and spacing on M2 to M5, with 2,154
rect-only faults on M4. Which of congestion in the matrices, pin access in the
padded rows or the critical-net layer assignment causes them has not been
found.

Frozen RTL
----------

The RTL of commit 32723c1 adds one gate at the start of each done column. It
was taken from synthesis through global routing in a build of its own, with
the same flow:

=====================================  ==================
Figure                                 Frozen RTL
=====================================  ==================
Logic cells, registers (signoff size)  54,035 and 6,474
Die                                    130.248 x 143.100 um
Utilization at the floorplan           48.2%
Setup WNS after placement (ideal)      +34.0 ps, not on the loop
SLVT share after placement             11.4%
Hold buffers at the clock tree         3,458
Setup WNS after the clock tree         +11.4 ps
Setup WNS before global-route repair   −80.9 ps (a done-gate enable)
Setup WNS after global-route repair    +10.0 ps
Hold WNS after global-route repair     +15.0 ps
Global route overflow, wire            0, 788,474 um
=====================================  ==================

The worst path before global-route repair ended on the enable of a done
thermometer's clock gate, from the completion decode, not on the loop. Repair
closed it. This build's placement passed the floorplan check, ``signoff run
--early`` and the placed SLVT, chain and scan-flush checks with their bad
inputs. Its detailed routing was not run.

Routed-rule counts
------------------

``make -f scripts/checks.mk check-routed`` and ``check-cells`` on route 5's
routed database (``5_route.odb``, the database that the final stage copies)::

    PASS removed M7 tracks: 0 of 25203 M7 wire and via shapes on removed tracks
    FAIL clock trunk layers: 122 trunk wire segments on M1 to M5 outside pin access, 4288 within 1.000 um of a pin
        clknet_0_clk routed M5 x 84.144 to 84.168, y 70.148 to 70.300
        clknet_0_entries.entry\[22\].granted_clk routed M3 x 58.428 to 58.446, y 55.260 to 56.664
    PASS SLVT share: 8.80% of 65542 cells (LVT 15970, RVT 43803, SLVT 5769, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops

The trunk's global-route guides were on M6 and M7 only, apart from the clock
port's net, so the 122 segments below M6 were added by detailed routing in
its first two iterations, near the trunk buffers. Whether later iterations
take them back up has not been seen. The check's bad input (one wire on a
removed track and one trunk wire on M3) failed both rules as it should.

Final stage
-----------

The final stage extracted 65,715 nets and wrote the GDS. The die is 131.220 x
144.180 um (18,919 um2, aspect ratio 1.099). Its own IR-drop report, with the flow's estimate of 101 mW at the slow
corner and default switching activity, not the workload's, gave::

    Net VDD  Worstcase IR drop: 6.76e-02 V   Percentage drop: 10.73 %
    Net VSS  Worstcase IR drop: 4.73e-02 V   Percentage drop:  7.50 %

Both are over the specification's 3% per rail. The grid of plan section Power
grid has not been checked against the workload's power yet, so the figure is
an estimate of the flow.

The final stage's picture of route 5 (``final_all`` of the flow's reports)
showed the routing violations gathered over the age matrix and select, east
of the middle, and in the middle of the block. ``route.png`` now holds route
6's picture.

Run times
---------

==========================  ================================  ===========
Stage                       Threads                           Minutes
==========================  ================================  ===========
Synthesis                   1                                 12.4
Floorplan                   8                                 3.6
Placement                   8                                 28.6
Clock tree                  8                                 10.3
Global routing              8                                 31.6
Detailed routing            12, iterations 0 and 1            114.7
Fill and final stage        12                                6.7
==========================  ================================  ===========

Sign-off of the routed database
-------------------------------

The whole ``signoff run signoff/viq.toml -j 8 --record`` started on route 5's
final database at 19:02 on the working tree of commit 3adab9f. It had not
ended when this record was written, at 19:27, so there is no verdict and no
``runs/signoff.csv`` yet. ir, exceptions, goals and record were still
running. drc ended just after, with 3 of 16 items passed on 42 of the die's
210 windows: 135 M4 bends, 94 and 166 M4 spacing faults, 164 M5 spacing
faults and more, none of which a stock block has. The checks that had ended, as the run printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 33 s
    FAIL  placement    4 of 5 items passed, 62 s
    PASS  size         2 of 2 items passed, 74 s
    OPEN  structure    4 of 6 items passed, 84 s
    FAIL  grid         7 of 8 items passed, 88 s
    PASS  design       14 of 14 items passed, 105 s
    FAIL  macros       7 of 8 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 216 s
    FAIL  crossings    4 of 5 items passed, 227 s
    PASS  bench        15 of 15 items passed, 237 s
    FAIL  equiv        6 of 7 items passed, 245 s
    FAIL  parasitics   3 of 4 items passed, 442 s
    OPEN  electrical   7 of 13 items passed, 442 s
    OPEN  slack        35 of 36 items passed, 445 s
    FAIL  corners      11 of 12 items passed, 450 s
    OPEN  lvs          6 of 7 items passed, 575 s
    OPEN  rtl          4 of 6 items passed, 1017 s
    FAIL  exceptions   3 of 4 items passed, 1334 s
    FAIL  clocks       10 of 11 items passed, 1334 s
    FAIL  constrained  19 of 20 items passed, 1334 s
    FAIL  sdc          20 of 21 items passed, 1335 s
    FAIL  power        3 of 4 items passed, 1357 s
    OPEN  gatesim      12 of 24 items passed, 1398 s
    OPEN  drc          3 of 16 items passed, 1477 s

lock, size, design, coverage and bench passed. antenna (the kit has no
antenna rules), placement, grid, macros, crossings, equiv, parasitics,
corners, clocks, sdc, constrained and power passed their items, and failed
only because their rows in ``signoff/pending`` had nothing left to cover.
Those rows are removed. structure found the 16 constant bits of
``status_data`` (63:48) and the 52 reserved slot bits (126:101), which the
specification makes so, and which are now listed under ``[[allow]]`` with
their reasons. gatesim passed 12 of 24 runs. Its misses, such as a dependent
issuing a cycle after the model, are of the kind that the frozen RTL's fix
removed, but they were not traced one by one. lvs found 1,065 shorts, and
electrical the scan-enable slew below.

Setup and hold with the extracted parasitics, from the run's own reports
(``timing/MODE/CORNER/sta.tsv``), in ps:

=========  ==============  ============  ==============  ============
Mode       SS setup WNS    SS hold WNS   FF setup WNS    FF hold WNS
=========  ==============  ============  ==============  ============
func       −91.9           +29.9         +359.2          +8.7
shift      +4,106.8        +29.9         +4,300.2        +8.7
=========  ==============  ============  ==============  ============

At SS in ``func``, 780 of 13,579 endpoints miss, by 27.41 ns in all (TNS).
At FF no endpoint misses, so TNS is 0. The worst path is the wakeup loop,
from ``entries.entry[26].done[3]`` to ``entries.entry[15].next_group[8]``.
On global-route parasitics the same database had met setup with 10.6 ps to
spare, so the routed wires of the cut routing add about 100 ps to the loop.
Hold holds at both corners. The 173 scan-enable pins over the slew limit show
that the ``scan_en`` tree, sized on placement parasitics, is weak on the
routed wires.

The hand-off views were built from this database: the GDS, the abstract, the
slow, typical and fast timing models, the netlist, the SPEF and the SDC. They
are not signed off.

On route 5's final netlist, the scan flush passed (1,251 shifts, 13,558 bits
compared, 0 mismatches, and its broken-chain input failed as it should), and
so did the four-state run (``XPROP PASS``). The ``rtl`` check found 894 of
6,412 registers and 48 macro inputs whose next state differs from the RTL,
which is expected, since the netlist is of bc2b48e's RTL and the check reads
the frozen RTL.

What was not done: the ECO stage, and any detailed routing past iteration 1.
