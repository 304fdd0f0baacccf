Route 6: the frozen RTL to GDS
==============================

Route 6 takes the frozen RTL (commit 32723c1) from its synthesis to GDS with
the flow of commit c6abe36. Its synthesis is that of the ``frozen`` row, whose
inputs have not changed since. The flow changes answer four findings of route 5.

SRAM pins off the M4 tracks
---------------------------

Route 5's detailed routing left 24,024 faults after two iterations. Binned on
a 13 um grid, 7,000 of them lay in the 1 um wide columns at the SRAM pin
edges, at x 7, 14, 43, 51, 79, 87, 116 and 123 um: M5 end-of-line keep-out
(2,294), M4 rect-only (1,732), M4 spacing (555), V4 cut shorts (508) and more.
The macro pins are 24 nm squares at twice the M4 pitch from the macro's
origin. With the macros on the core's edge (y 1.080 um), every pin centre lay
halfway between two M4 tracks, so the only way out was an off-track M4 stub
that touched the wires on both neighbouring tracks. The macro script now
raises the row by 24 nm (y 1.104 um), which puts every pin on an M4 track, and
the floorplan check fails a macro whose pins are off the tracks.

IR drop in the SRAM row
-----------------------

signoff's ``ir`` check on route 5 read 10.27% on ``VDD``. Every node below
0.68 V lay in the SRAM row (y under 20 um), with the SRAMs themselves lowest
(0.628 V). The M8 straps ran between the M6 straps at twice their pitch, so
current from M8 reached M6 along up to 5 um of minimum-width M7, at about
12.5 ohm per um. The same solver script, with route 5's cell powers, M9
sources and layer resistances, was run on route 5's placement with the grid
changed:

==========================================================  ==============
Grid                                                        VDD drop
==========================================================  ==============
Route 5's grid                                              10.27%
M9 straps every 10.8 um                                     9.44%
M7 straps every 40 tracks                                   5.09%
M8 over M6, both at 5.4 um, M9 every 10.8 um                2.33%
As above, with M7 straps every 80 tracks (now in the flow)  1.92%
==========================================================  ==============

Congestion on M2 and M3
-----------------------

Route 5's iteration 0 left most of its faults on M2 and M3, while global
routing used 57% of their capacity and 30 to 40% on M4 to M7. Global routing
now reduces M2 by 45%, M3 by 35%, M4 by 25% and M5 to M7 by 20%. On the frozen
RTL's clock-tree database, without critical nets, this moved 63,000 of the
258,000 M2 demand units upward for 4% more wire, at overflow 0.

Slew
----

Extracted slews in route 5 reached 0.39 ns on functional nets and 0.55 ns on
the scan-enable tree, against the 0.32 ns limit. Every ``repair_design`` now
keeps 20% of slew and capacitance margin. The scan-enable tree gives each
first-level BUFx4 16 loads and each BUFx12f above it six.

Placement, clock tree and global route
--------------------------------------

=====================================  ==================  ==================
Figure                                 Frozen (route 5's   Route 6
                                       flow)
=====================================  ==================  ==================
Setup WNS after placement (ideal)      +34.0 ps            +41.9 ps
SLVT share after placement             11.4%               11.3%
Hold buffers at the clock tree         3,458               3,633
Global route overflow                  0                   0
Global route wire                      788,474 um          820,601 um
M2 and M3 demand at global route       245,744, 341,674    192,716, 314,158
Setup WNS before global-route repair   −80.9 ps            −27.3 ps
Setup WNS after global-route repair    +10.0 ps            +10.0 ps
Hold WNS after global-route repair     +15.0 ps            +15.0 ps
=====================================  ==================  ==================

Detailed routing
----------------

Iteration 0 ran 36 minutes on 14 threads and left 38,720 violations, against
54,344 for route 5. The M4 rect-only faults are gone, and the M5 end-of-line
keep-out fell from 3,957 to 600. M2 end-of-line keep-out did not move (13,935
against 13,530), although global routing put 22% less demand on M2, so it is
not a matter of M2 capacity::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    445      0    406      0    223      0    148      0
    EOL                  0      0   2466      0    460      0    482      0    104      0     32      0     15
    Metal Spacing       42      0    845      0   1806      0    653      0    240      0    352      0     97
    Recheck              9      0   2742      0   2020      0    905      0    389      0    182      0     43
    Short                0      1   2344     90    669     17    779     23    364     21    562     17    101
    eolKeepOut           0      0  13935      0   1562      0   2284      0    600      0    200      0     45

Iteration 1 took the count to 13,861 (route 5: 25,634), with 43 left in the
SRAM row (about 7,000 in route 5)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    327      0    286      0     49      0     60      0
    EOL                  0   1006      0    257      0    328      0     71      0     18      0      9
    Metal Spacing       25    279      0   1186      0    310      0     92      0     58      0     19
    Recheck              6    118      0     88      0     12      0      0      0      0      0      0
    Short                0    835     27    419      7    396      8     94      2     50      4      8
    eolKeepOut           0   4479      0    881      0   1567      0    378      0     75      0     27

The full detailed route (up to 64 iterations) was started first and stopped
25 minutes into iteration 0, since at route 5's pace it could not end within
this pass. It was run again with ``DETAILED_ROUTE_END_ITERATION=1`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on 14 threads, which ends after iterations 0
and 1, in 97 minutes. The first run's counts were the same at each step it
reached. The faults now lie in two areas of the matrices, x 0 to 39 um and
x 65 to 117 um at y 26 to 78 um, where a 13 um bin holds about 700
combinational cells at 44 to 59% cell density. The densest bins (67%) are not
the worst, so the cause is the wiring pattern of the matrix read-out logic,
not cell density. ``route.png`` is the final stage's picture of this
database.

Routed-rule counts
------------------

``make check-routed`` and ``make check-cells`` on route 6's
final database::

    PASS removed M7 tracks: 0 of 34506 M7 wire and via shapes on removed tracks
    FAIL clock trunk layers: 94 trunk wire segments on M1 to M5 outside pin access, 4231 within 1.000 um of a pin
        clknet_0_clk routed M5 x 85.632 to 85.656, y 65.924 to 66.076
        clknet_0_clk routed M5 x 53.952 to 53.976, y 59.616 to 61.276
    PASS SLVT share: 10.83% of 66500 cells (LVT 16189, RVT 43112, SLVT 7199, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops

Both checks failed on their bad inputs as they should. The scan flush (1,251
shifts, 13,558 bits, 0 mismatches) and the four-state run passed on the final
netlist, and the scan flush failed on its broken-chain input.

Sign-off
--------

``signoff run signoff/viq.toml -j 8 --record`` on route 6's final database
and the working tree of commit c6abe36 ended with ``SIGNOFF FAIL``. Seven
checks (gatesim, rtl, structure, ir, exceptions, goals and record) failed only
because their rows in ``signoff/pending`` had nothing left to cover, so those
rows were removed. The run's last line::

    SIGNOFF FAIL viq (not signed off): 17 passed; failed: gatesim, rtl, structure,
    ir, exceptions, goals, record; open: routing, drc, lvs, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

A second whole run on the same database with the updated list (``-j 12``,
without ``--record``) gave the same figures and ended::

    SIGNOFF OPEN viq (not signed off): 24 passed; open: routing, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=============  ==============================================================
Check          Figure
=============  ==============================================================
routing        13,861 router faults (M2 end-of-line keep-out 4,482 and more)
drc            3 of 16 items on 42 of 210 windows: M4 spacing 92 and 246,
               M4 bends 94, V4 spacing 63, M5 spacing 58, V6 spacing 22,
               M6 and M7 spacing, M3 width 4
lvs            556 shorts
slack          setup at SS in func −95.4 ps, 777 of 13,579 endpoints, TNS
               −37.75 ns
electrical     19 scan-enable pins over 0.32 ns of slew at SS, worst 0.354 ns
ir             1.71% on VDD, 1.59% on VSS, at the SRAMs (pass)
gatesim        12 bench runs on each of the synthesized and final netlists (pass)
rtl            6,490 registers, 272 outputs and 848 macro inputs of the final
               netlist proved equal to the frozen RTL (pass)
=============  ==============================================================

Timing with the extracted parasitics, in ps, from the run's reports (worst
paths in ``route_6_paths.txt``):

=========  ==============  ============  ==============  ============
Mode       SS setup WNS    SS hold WNS   FF setup WNS    FF hold WNS
=========  ==============  ============  ==============  ============
func       −95.4           +23.3         +394.3          +7.9
shift      +4,278.0        +23.3         +4,505.7        +7.9
=========  ==============  ============  ==============  ============

At FF no endpoint misses, so TNS is 0. At TT setup has 237.1 ps to spare.
The worst path runs from ``entries.entry[12].valid`` through the ready and
select logic to ``entries.entry[0].granted[1]``. Its stages carry large wire
delays, such as 121 ps for a BUFx2 driving 12 fF and 144 ps for a NAND2 behind
a 40-load net. On global-route parasitics the same database had 10.0 ps to
spare after repair, so extraction of the unfinished routing costs about
105 ps, as in route 5 (about 100 ps). Whether finished routing closes that gap
has not been seen.

The scan-enable tree, rebuilt with strong upper levels, now misses the slew
limit at 19 pins by at most 34 ps, against 173 pins by up to 230 ps in
route 5. signoff's hint for the 22 V6 spacing faults names the supply grid's
via arrays. Six of them were looked up in the final database, and none lies on
an M6 or M7 supply shape, so they come from signal vias of the unfinished
routing.

The hand-off views were built from this database, one timing model per corner
in a session of its own. They are not signed off.

Run times
---------

==========================  ================================  ===========
Stage                       Threads                           Minutes
==========================  ================================  ===========
Synthesis                   1                                 12.4 (frozen row's)
Floorplan                   8                                 3.6
Placement                   8                                 25.7
Clock tree                  8                                 13.9
Global routing              8                                 39.6
Detailed routing            14, iterations 0 and 1            97.0
Fill and final stage        14                                6.8
==========================  ================================  ===========

Placement includes a second run of detailed placement (5.4 minutes), after
its hook's SRAM row check was changed to accept the raised row.

Not run: the ECO stage, and detailed routing past iteration 1.

Cells under the M2 faults
-------------------------

1,500 of the 4,479 M2 end-of-line keep-out faults left after iteration 1 were
drawn at random and matched to the cell under each. 626 lay on AO221, 333 on
AO32 and 259 on AO222, against 74 on AO21, 71 on OA211 and 14 on the padded
scan flops. Scaled to the whole count and divided by the number of instances
in the final netlist, that is about one fault for each AO221 (1,963), one for
two AO222 (1,633) and one for three AO32 (3,195), but one for 30 AO21 (6,996)
and one for 50 OA211 (3,348). These five- and six-input AND-OR gates have the
densest M1 pins of the cells in use and no placement padding. The padding
script now pads the AND-OR and OR-AND gates of five or more inputs (66 more
masters) by one site on each side. The frozen RTL's placement with it has a
setup WNS of +36.2 ps with ideal clocks (route 6: +41.9 ps) and 8,796 um2 of
cells (8,766), and passes the floorplan check, ``signoff run --early`` and the
SLVT and chain checks. It has not been routed.

The 94 trunk segments below M6 lie mostly on the first nets under the clock
gates (66 of them, on the nets of the dependence-row, age-row, done and
granted gates' subtrees and on the gates' own outputs). Of the rest, 21 are on
the register tree's nets (``clknet_*_clk_regs``), 5 on the root's second
level (``clknet_2_*_clk``) and 2 on the root's net ``clknet_0_clk``. They are on M2 (11), M3 (30), M4 (17) and M5
(36).
