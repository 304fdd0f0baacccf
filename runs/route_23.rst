Route 23: make signoff with the clock trunk routed first
========================================================

Route 23 runs ``make signoff`` at commit e3b1348 in one go, in a fresh clone
with an empty ``build/`` folder and an empty HOME, from 16:14:43 on a
machine with 15 cores. It is the release run of release 1.2, with two
mends of route 20's sign-off misses:

- The scan-enable tree is driven from one ``BUFx12f`` beside the ``scan_en``
  pin (commit 924a541).
- The route stage routes the 59 clock trunk nets first, alone, and then the
  whole design once around them as FIXED wiring (commit e3b1348), in place
  of the repair after detailed routing.

Every step passed: ``signoff`` gave ``SIGNOFF PASS`` with 28 checks passed,
and every project check passed, the trunk and removed-track counts and the
padding count among them. The run ended at 21:56:14, 5 hours 41 minutes
after it started, and ``signoff run --release`` on its build then passed as
well.

Synthesis to global routing
---------------------------

The synthesized netlist equals route 20's but for the source paths in
attributes, and the clock tree and global routing databases equal route
22's but for three net names that carry the clone's path (run record
*Route 22*). The flow's own setup slack at the end of global routing was
+50.286 ps, against route 20's +50.338 ps.

=====================================  =========  =========
Stage                                  Route 20   Route 23
=====================================  =========  =========
synthesis, minutes                     24.5       19.4
floorplan                              5.0        4.3
placement                              32.4       26.2
clock tree                             7.1        6.6
global routing                         59.4       78.6
=====================================  =========  =========

Global routing ran beside ``make ci`` at commit 2dc37fe for most of its
time.

Clock trunk
-----------

The stage wrote the placed design as DEF at 18:32:30 and routed the trunk
in scratch sessions at 14 threads::

    [INFO FLW-1121] 59 trunk nets to route first
    [INFO FLW-1125] 5 trunk nets run below M6 away from their pins
    [INFO FLW-1130] Trunk wiring of 59 nets spliced as FIXED into .../5_2_route_trunk_fixed.def

The session of all 59 nets ended with 0 faults (66, 2, 2 and 0 by
iteration) after 9.5 minutes of detailed routing, at a peak of 14.3 GB by
the router's count. Each of the 5 nets then routed alone ended with 0
faults and 0 shapes below M6 away from its pins. The trunk took 13 minutes
from the DEF to the splice, against about 3.3 hours for the repair in
route 20.

Detailed routing around the trunk
---------------------------------

The run of the whole design started at 18:45 with the 59 trunk nets as
FIXED wiring, found an access point on every pin, and ended with 0 faults
after iteration 8, in 90.4 minutes of detailed routing at 14 threads
(route 20: 130.7 minutes without the trunk held)::

    [INFO FLW-1086] 0 shapes below M6 away from pins on the FIXED nets
    [INFO FLW-1131] Detailed routing, round 1: 0 faults left

=========  ==================  ===================  ==================
Iteration  Route 20 faults     Route 23 faults      Route 23 minutes
=========  ==================  ===================  ==================
0          37,990              38,250               24.1
1          12,802              7,550                29.1
2          13,119              5,421                21.6
3          1,305               463                  9.4
4          312                 57                   2.9
5          160                 11                   1.8
6          131                 1                    0.5
7          92                  1                    0.1
8          75                  0                    0.7
=========  ==================  ===================  ==================

Route 20 went on to iteration 21 before it reached 0.

The router's checker on the whole die, with the trunk as regular wiring,
then found one fault between the trunk and another net, which the router
had passed::

    violation type: Corner Spacing
        srcs: net:clknet_5_6_0_clk_regs net:net13253
        bbox = (30.5070, 23.9680) - (30.5170, 24.0000) on Layer M6
    [INFO FLW-1106] Round 1: 1 faults between the trunk and other nets, 1 nets to route again

Its other 177 markers name one net each, at the checker's tile edges, and
are not faults against the trunk. Round 2 took ``net13253`` out and routed
the design again. Its first attempt stopped on a pin without access point,
as route 19's and route 20's last routing runs had, on a scan-enable leaf
net that nothing had touched, and the stage routed that net again as
well::

    [WARNING FLW-1110] Pin ages.row\[14\].column\[18\].genblk1.pair.first_older$_SDFFCE_PN0P_/SE has no access point, so net scan_enable_1_238_net is routed again

The second attempt ended with 0 faults (24, 1, 1 and 0 by iteration), with
the trunk still at 0 shapes below M6, and the second check found no fault
against the trunk::

    [INFO FLW-1106] Round 2: 0 faults between the trunk and other nets, 0 nets to route again
    [INFO FLW-1059] Routed database written from the final DEF

The route stage took 146 minutes, from 18:31 to 20:57: the trunk 13, the
first routing run 93 with its load, and round 2, with the failed attempt,
36.


Final stage and ECO
-------------------

The filler and final stages took 12 minutes. The final database read
−68.9 ps at SS before the ECO, against route 12's −58.1 ps, and the
threshold ECO took it to +7.2 ps in four passes of SLVT swaps::

    [INFO FLW-1040] Before the ECO: worst setup slack -68.9 ps, 667 endpoints failing
    [INFO FLW-1044] Pass 1: 746 endpoints under the margin, 930 cells swapped to SLVT
    [INFO FLW-1044] Pass 4: 1 endpoints under the margin, 8 cells swapped to SLVT
    [INFO FLW-1046] Slew pass 1: 0 pins over 300 ps, 0 drivers swapped to SLVT
    [INFO FLW-1045] 1138 cells swapped to SLVT, 0 restored for hold
    [INFO FLW-1040] After the ECO: worst hold slack 7.5 ps, 0 endpoints failing

No pin was over the ECO's slew threshold, so the slew pass swapped nothing.
In route 20 the same pass found 31 pins over 300 ps and left 20 of them,
with no driver left to swap.

Project checks
--------------

Every project check passed on the final database, and each bad input
failed as expected (``check-floorplan-bad``, ``check-views-bad``,
``check-routed-bad`` with a segment and with a patch, ``check-cells-bad``,
``check-final-placement-bad`` with a crowded flop and with a cell in the
keep-out, ``scan-flush-bad``, ``check-metal-only-bad``)::

    PASS removed M7 tracks: 0 of 46875 M7 segment, via and patch shapes on removed tracks, 954 of the shapes patches
    PASS clock trunk layers: 0 trunk shapes on M1 to M5 outside pin access (0 segments, 0 via metal, 0 patches), 8126 within 1.000 um of a pin
    PASS SLVT share: 13.43% of 62402 cells (LVT 15494, RVT 38530, SLVT 8378, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops
    Cells: 65361 without 87131 fill cells; padded: flop 6474 gate 226 complex 574 mux 0
    PASS placement padding: 0 padded cells with another cell within 0.054 um on a side (flop 0 gate 0 complex 0 mux 0); neighbours:
    PASS keep-out cells: 0 cells, fillers and taps included, in x 108.844 to 128.844 um, y 121.750 to 141.750 um
    PASS keep-out metal: 0 M1 to M4 shapes in the keep-out (signal and clock wiring 0, supply wiring 0, pins 0, fill 0)
    PASS placement and connections: no difference in instances, masters, locations, orientations, dont-touch marks, properties, connections, ports, power wiring or global connection rules
    SCAN FLUSH PASS
    XPROP PASS

The floorplan check passed on the placed database (48.17% utilization, die
129.924 x 142.830 um, ratio 1.099), and ``check-views`` read back the
abstract and the three timing models, with the slow model within 1.9 ps of
the routed block at the eight ports compared. ``check-metal-only`` compared
the global routing database with the routed one, so it covers the route
stage as a whole.

Sign-off
--------

``signoff run --record``, beside the project checks::

    PASS  slack        36 of 36 items passed, 536 s
    PASS  electrical   13 of 13 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1535 s
    PASS  routing      6 of 6 items passed, 1725 s
    SIGNOFF PASS viq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed
    make signoff exit 0

Its worst setup path at SS runs from an entry's done bit through the
dependence and age reductions to another entry's next-group register
(``entries.entry[2].done[2]`` to ``entries.entry[31].next_group[1]``), the
wakeup-select loop. Hold is worst at FF, +7.2 ps, on the ``disp_valid[1]``
input register. The worst slew at SS is 0.276 ns at ``input1223/A``, with
no pin over 0.32 ns.

``signoff run --release`` on the same build, from the same clone, ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as
the first run wrote it, and that file is committed with this record.
After the run, ``make report-skew``, ``make report-trunk``, ``make
report-route`` and ``make report-pictures`` ran on the same build, and
``runs/route.png``, ``runs/clock.png`` and ``runs/scan_chain.png`` are of
its final database.

Figures
-------

Route 12 is the release run of release 1.1, with the select and padding
faults of that release and the trunk repair after detailed routing.

===========================================  =========================  =========================
Figure                                       Route 12                   Route 23
===========================================  =========================  =========================
Setup, func, SS / TT / FF                    +5.1 / +301.0 / +373.9 ps  +7.2 / +306.1 / +395.3 ps
Setup, shift, SS                             +4,413.2 ps                +4,387.4 ps
Hold, SS / FF, both modes                    +25.0 / +6.4 ps            +22.6 / +7.2 ps
TNS, every corner and mode                   0                          0
Loop register skew, SS                       28.6 ps                    34.0 ps
Register clock latency, SS (report-skew)     242.6 to 281.8, median     228.2 to 281.7, median
                                             256.4 ps                   255.4 ps
Mean register clock latency, SS / TT / FF    237.7 / 177.9 / 144.2 ps   237.7 / 177.6 / 143.6 ps
Port register skew, func, SS                 17.3 ps                    18.3 ps
Clock slew at TT                             42.4 ps                    44.4 ps
ECO                                          −58.1 to +5.1 ps, 970      −68.9 to +7.2 ps, 1,138
                                             cells to SLVT              cells to SLVT
SLVT share                                   12.40% of 67,081 cells     13.43% of 62,402 cells
Cells, synthesized / routed                  61,922 / 67,081            60,972 / 62,402
Cell area                                    8,444.7 um2                8,167.6 um2
Die                                          130.248 x 143.100 um       129.924 x 142.830 um
Worst slew at SS                             0.311 ns                   0.276 ns
Power at TT, workload                        54.84 mW                   55.41 mW
IR drop, VDD / VSS                           1.72% / 1.90%              1.62% / 1.76%
Wire length                                  697,170 um                 679,075 um
Trunk shapes below M6 outside pin access     0                          0
Trunk wire length, M6 / M7 / M2 to M5        1,754.2 / 1,472.7 / 286.2  1,770.9 / 1,523.4 / 227.4
Wires on removed M7 tracks                   0 of 24,895                0 of 46,875
Padded cells closer than one site            not measured               0 of 7,274
Cells and M1 to M4 shapes in the keep-out,   not measured               0 and 0
final database
Router faults and DRC markers                0 and 0                    0 and 0
LVS                                          clean                      clean
===========================================  =========================  =========================

Route 23's netlist has the mended select, which left 950 fewer cells in
synthesis, and its chains are ordered by clock branch, which cut the hold
buffers at global routing from route 12's 3,814 to 1,130 (route 22's count,
which route 23 repeats up to global routing). Together they account for most of the 4,679 fewer routed
cells. The ECO had 10.8 ps more to recover and swapped 168 more cells, and
the loop's register skew rose by 5.4 ps, 1 ps inside the plan's 35 ps
margin. The M7 shapes that the removed-track check reads nearly doubled;
their cause was not examined, and none lies on a removed track. The
trunk's M2 to M5 wire lies within 1 um of a pin in both runs.

Stage times
-----------

=====================================  =======
Stage                                  Minutes
=====================================  =======
synthesis                              19.4
floorplan                              4.3
placement                              26.2
clock tree                             6.6
global routing                         78.6
route stage, trunk first               146
filler and final                       12
ECO, its report and GDS                14
views, checks and ``signoff run``      34
whole run                              341
=====================================  =======

Global routing ran beside ``make ci`` for most of its time. ``signoff run``
started once the ECO's GDS was written and took 29 minutes, beside the
views and the project checks.

Not checked
-----------

- The SRAMs have only a typical Liberty view, derated by 10%, so the SRAM
  paths and power are estimates, as ``signoff`` notes.
- ``signoff``'s DRC deck ran on 39 of the die's 195 windows, and its LVS
  traced metal and vias to the cell pins without extracting devices.
- The bench does not compare ``scan_out``, since the netlist carries chains
  there.
