Route 7: matrix bands, gates without trees, and a converging route
==================================================================

Route 7 takes the frozen RTL (commit 32723c1) from its synthesis, which is
unchanged, through a new placement and clock tree to GDS. It answers three
readings of route 6: the placement left the matrices as two dense blobs with
empty rows along the west and north edges, the clock gates' buffer trees made
most of the clock trunk below M6, and repair stopped 10 ps above zero on
global-route parasitics while extraction cost about 105 ps.

Placement
---------

Route 6 placed at a target density of 0.62 against a free-core utilization of
51.7%, so the placer packed the cells into about 83% of the core and left the
rest empty. Its picture (``place.png`` of route 6's record, and ``route.png``)
shows the dependence and age matrices as two round blobs with the registers on
their rims and the read-out logic inside, and the router's faults sat in the
blob centres.

The placement now locks each entry's registers on a band of its own during
global placement (``flow/matrix_place.tcl``), as the plan's Floorplan section
describes: dependence bit (*i*, *j*) at band *i*, column *j* of the west part,
entry *i*'s state and last-grant registers in the middle strip, and pair bit
(*i*, *j*) at band *i*, column *j* of the east part. The registers are found
by name and released before legalization. The target density is 0.56. Three
placements of the same floorplan were run side by side, each on 5 threads::

    [INFO FLW-1031] Matrix bands of 2.30 um from y 21.9 to 113.9 um: dependence 1560 age 780 entry 1520 grant 80
    [INFO GPL-0008] Fixed instances:                  6903
    [INFO FLW-1033] 3940 matrix and entry registers released

===================================  ==========  ==========  ==========  ==========
Placement (ideal clocks, SS)         Route 6     No bands    Bands,      Bands,
                                                             80 um       92 um
===================================  ==========  ==========  ==========  ==========
Target density                       0.62        0.56        0.56        0.56
Setup WNS                            +41.9 ps    +23.0 ps    +31.4 ps    +51.7 ps
Worst loop path slack                not read    +28.1 ps    +35.0 ps    +51.7 ps
Wire length after legalization (um)  not read    504,926     576,316     540,098
Largest legalization move            not read    8.2 um      5.2 um      4.7 um
Routability congestion at the end    not read    1.174       1.194       1.187
===================================  ==========  ==========  ==========  ==========

The bands of 92 um were kept, and are the committed setting. Without bands
the cells spread over the whole core, but the matrices still formed blobs
(``place_unbanded.png``). With them, the dependence rows run east to west
over the west half, the entry state forms a dense column in the middle, and
the select logic gathers between the entry state and the east rows
(``place_route7.png``). Each band is 2.3 um, about eight placement rows. The
loop's worst placed path is in ``place_route7_loop.txt``.

Clock gates without trees
-------------------------

In route 6 the tree builder put a tree of two ``BUFx24`` levels under every
clock gate, also under the 90 gates of eight registers, and matched those
levels with delay buffers on the free branches. 66 of the 94 trunk segments
below M6 lay on those trees' nets. The clock tree hook now sizes each gate for
its registers and has the builder skip its net, so that the gate drives its
registers directly. Three clock trees were built on the banded placement, with
repair aiming 50 ps above zero (next section):

===============================  =============  ==============  ==============
Clock tree                       Trees under    Gates of up to  Every gate
                                 every gate     12 direct       direct
===============================  =============  ==============  ==============
Setup WNS before repair          −24.2 ps       −37.5 ps        −22.3 ps
Endpoints under the 50 ps aim    806            822             529
===============================  =============  ==============  ==============

The tree with every gate direct was kept. The other two were stopped in setup
repair. Its log::

    [INFO FLW-1026] 167 clock gates of up to 40 registers drive them directly
    [INFO RSZ-0032] Inserted 3988 hold buffers.

Repair reached +50.0 ps of setup on placement parasitics. The clock tree step
took 37 minutes, against 14 in route 6, for the longer setup repair.

Skew across the loop's registers, from ``make report-skew`` (late clock
arrival at SS, ps):

=============  ===================  ======================
Registers      Route 6, extracted   Route 7 tree, placed
=============  ===================  ======================
valid          291.5 to 297.2       226.9 to 234.7
next group     271.2 to 310.6       249.8 to 265.8
granted count  276.8 to 295.1       219.2 to 228.8
done           276.0 to 295.8       223.9 to 253.5
dependence     255.2 to 299.1       249.8 to 278.6
age pair       274.6 to 301.2       224.9 to 248.0
last grant     271.2 to 286.3       254.1 to 270.8
whole loop     55.4 spread          59.4 spread
=============  ===================  ======================

The insertion delay fell by about 30 ps, but the spread did not. The gated
registers of an entry (valid, granted count, done) now arrive about 30 ps
before the free ones (next group, last grant), since the builder counts a
gate's clock pin as a sink and does not add the gate's delay. The dependence
rows arrive last: each ``ICGx5`` drives 39 flops along 66 um of its band. The
same rows give the worst register clock slew, 85.4 ps at SS and 62.1 ps at
TT against the 60 ps limit at TT, on placement parasitics. Skew is well above
the plan's 35 ps margin, and repair, which sees it, had to cover it.

Global routing
--------------

Repair now aims 50 ps above zero (``SETUP_SLACK_MARGIN``), from routes 5
and 6, whose extracted setup read about 100 ps below their global-route
figure. Global routing itself took 9.6 minutes, against 19 in route 6, and
ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              314710        196665           62.49%             0 /  0 /  0
    M3              499865        311481           62.31%             0 /  0 /  0
    M4              459889        238622           51.89%             0 /  0 /  0
    M5              464235        200579           43.21%             0 /  0 /  0
    M6              342665        149061           43.50%             0 /  0 /  0
    M7              257444         71873           27.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 822561 um

Repair took setup to +50.1 ps (736 endpoints had been under the aim) and hold
to +15.0 ps with 279 more hold buffers. 53 trunk nets were routed again on M6
and M7 (route 6: 393, most of them under the clock gates).

Detailed routing
----------------

Detailed routing ran to convergence in one run from the saved global-route
database, on 14 threads, with the committed settings (up to 64 iterations):

=========  ===========  =======
Iteration  Violations   Minutes
=========  ===========  =======
0          33,101       17.7
1          9,142        23.3
2          8,651        19.7
3          304          10.0
4          4            1.8
5          2            0.2
6          0            0.1
=========  ===========  =======

The whole step, with pin access, took 78 minutes and 27.7 GB at its peak.
Route 6's iteration 0 left 38,720 and its iteration 1 13,861. The mix after
iteration 0 was much as in route 6, with 13,413 M2 end-of-line keep-out
faults against 13,935, so the padding of the wide AND-OR gates did not lower
that class by itself. The cells no longer sat in dense blobs, though, and
iteration 3 cleared all but 304. No antenna violation was found after
routing.

Sign-off
--------

``signoff run signoff/viq.toml -j 8 --record`` on route 7's final database
(``base`` variant) and the working tree of commit e229005 with this record's
flow changes ended::

    SIGNOFF FAIL viq (not signed off): 22 passed; failed: routing, lvs, clocks,
    electrical; open: drc, slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

routing, lvs and electrical failed only because their rows in
``signoff/pending`` had nothing left to cover, and those rows were removed.
Their own items all passed: the router left no fault, lvs found no short or
open, and no pin is over the slew, capacitance or fanout limits (route 6: 19
scan-enable pins over the slew limit; the scan-enable buffers now follow
their loads after the second global placement).

=============  ==============================================================
Check          Figure
=============  ==============================================================
routing        0 router faults (pass but for the stale row)
lvs            0 shorts, 0 opens (pass but for the stale row)
electrical     no slew, capacitance or fanout miss (pass but for the stale row)
drc            one judged rule fails: V7.M7.EN.1 at 5 places on the core's
               north edge (y 142.01 um, 5.12 um apart, the M7 strap pitch),
               where the M7 supply straps end under their V7 vias; 26,265
               markers lie in 15 rules that stock blocks break too and are
               not judged (42 of 210 windows)
               Read in the database, the last VSS M8 strap (y 141.59 to
               142.39 um) lies across the core's top edge (142.02 um), where
               the M7 straps end, so its V7 vias sit at the very ends of the
               M7 straps. The grid's offsets must keep every strap clear of
               that edge.
slack          setup at SS in func −38.2 ps, 427 of 13,579 endpoints, TNS
               −4.70 ns
clocks         register clock slew at TT 68.4 ps against 60 ps, at 1,296 of
               6,474 register clock pins
ir             1.71% on VDD, 1.59% on VSS (pass)
clocks, ports  port registers within 28.7 ps of the mean arrival (pass);
               mean register arrival 229.1 ps at SS, 171.3 at TT, 138.8 at FF
gatesim        24 runs (pass)
rtl, equiv     pass
=============  ==============================================================

Timing with the extracted parasitics, in ps:

=========  ==============  ============  ==============  ============
Mode       SS setup WNS    SS hold WNS   FF setup WNS    FF hold WNS
=========  ==============  ============  ==============  ============
func       −38.2           +18.2         +388.2          +4.9
shift      +4,368.2        +18.2         +4,638.2        +4.9
=========  ==============  ============  ==============  ============

At TT, setup in func has 284.4 ps to spare. The worst setup path
(``route_7_paths.txt``) runs from ``entries.entry[13].done[7]`` through the
done mux, the row's blocking reduction and the select to
``entries.entry[3].next_group[6]``. Its data take 1,112 ps. Its launch clock,
behind the entry's done gate, arrives at 226.5 ps and its capture clock at
211.5 ps, so skew costs it 15 ps. Setup on global-route parasitics was
+50.1 ps after repair, so extraction of the converged route still costs
88 ps, against about 105 ps for the unfinished routes 5 and 6. The ORFS
extraction of the same database gave the same −38.2 ps and 427 endpoints.

The clock slew misses are the price of the gates without trees. Each
dependence-row gate drives 39 flops spread along 66 um of its band, and the
long age rows do the same. The same rows also arrive last in the loop skew
table below.

Loop skew on the routed database (extracted, late arrival at SS, ps), from
``make report-skew``:

=============  ==================  =======
Registers      Arrival             Spread
=============  ==================  =======
valid          227.3 to 241.9      14.6
next group     241.4 to 258.6      17.3
granted count  218.1 to 234.5      16.4
done           223.8 to 249.8      25.9
dependence     246.8 to 274.0      27.2
age pair       221.8 to 256.9      35.1
last grant     247.3 to 264.4      17.0
whole loop     218.1 to 274.0      55.9
=============  ==================  =======

Routed-rule counts and own checks
---------------------------------

``make check-routed``, ``make check-cells``, ``make scan-flush`` and
``make xcheck-netlist`` on the final database::

    PASS removed M7 tracks: 0 of 19584 M7 wire and via shapes on removed tracks
    Clock network from clk: 632 nets, 53 trunk nets
    FAIL clock trunk layers: 22 trunk wire segments on M1 to M5 outside pin access, 1716 within 1.000 um of a pin
    PASS SLVT share: 10.92% of 67114 cells (LVT 16228, RVT 43555, SLVT 7331, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops
    SCAN FLUSH PASS
    XPROP PASS

The trunk segments below M6 fell from 94 to 22. All 22 are on the register
tree's nets (``clknet_*_clk_regs``), some where a trunk net drops to an SRAM
clock buffer in a channel. The bad inputs of check-routed, check-cells and
scan-flush failed as they should. The hold buffers of the final netlist
(``scripts/report_hold_buffers.tcl``)::

    Hold buffers: 4267, on SRAM inputs 190, on scan chains only 3262, on other paths 815

Route 6 had 3,889 (175, 2,394, 1,320). Hold at FF is +4.9 ps, against +7.9 ps.

Views were written from this database, one timing model per corner in a
session of its own, and ``make check-views`` read them back: the abstract
in OpenROAD (593 signal pins, each on its edge, ``VDD`` and ``VSS`` on M9),
and the three models in OpenSTA. At SS, setup and clock-to-output at eight
ports differ from the block's own timing, with derates and uncertainty left
out of both, by 0.3 ps at most. The bad abstract (one pin moved to the north
edge) failed the check.

Run times
---------

==========================  =================  ========
Stage                       Threads            Minutes
==========================  =================  ========
Synthesis                   1                  12.4 (frozen row's)
Floorplan                   8                  4.1
Placement                   5                  28.9
Clock tree                  5                  37.1
Global routing              8                  44.1
Detailed routing            14, to convergence 77.9
Fill and final stage        14                 6.6
Views, three corners        8                  about 5
Whole sign-off run          8                  27.2
==========================  =================  ========

Setup repair aiming 50 ps above zero took most of the clock tree and global
routing steps (about 20 minutes each).

Not run or not finished
-----------------------

- The ECO stage (``make eco``) ran on this database while the sign-off run
  went on. Before it, its own session read −38.2 ps and 427 endpoints, like
  signoff. It resized 42 clock gates for their registers' clock slew, repaired
  setup to +10.1 ps on its parasitics with 192 resizes and 55 buffers, added
  644 hold buffers (hold aimed at 15 ps), and rerouted the nets of 2,018
  changed cells. Its detailed routing went from 12,385 violations after
  iteration 0 to 1,280 after iteration 1, and then stopped in iteration 2::

      [ERROR DRT-1231] Pin entries.entry\[2\].next_group\[1\]$_DFFE_PP_/D does not have access point

  That pin's cell was not changed, so a neighbour added or resized by the
  ECO took its access. The ECO now also reroutes the nets of every cell
  within two sites of a changed cell (4,789 nets in all). Its second run
  left 27,780 violations after iteration 0 and had not finished detailed
  routing when this record was written. The ECO's database has not been
  written or judged, the final database stays the routed one, and the ECO
  is not yet a stage of ``make signoff``.
- ``make signoff`` has not been run in one go from a clean checkout. The
  stages ran one by one in build folders of their own, and the synthesis and
  floorplan were those of earlier builds with unchanged inputs.
