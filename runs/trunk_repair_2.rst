Trunk repair on route 10's database
===================================

The first trial of the clock trunk repair, on route 9's database, left a
short, two M3 DRC markers and 35 routing rule faults whose cause was not
found (run record *Trunk repair on route 9's routed database*). This record
traces them, gives the changes that followed, and covers the second trial, on
route 10's routed database rebuilt from commit 2a94cb0 (route 10's flow) in
a clean clone. The rebuild repeated route 10: detailed routing went 32,375,
8,981, 8,056, 251, 1, 1, 0 faults, as in route 10.

Counting patches
----------------

The routed check walked each net's wire paths, which skip the router's
patches (``RECT`` in DEF). ``flow/wire_shapes.tcl`` now decodes the patches
from the wire's opcodes, and the check counts segments, the metal of vias and
patches for both rules. On a small routed database it found the 507 patches
that the DEF lists, with the same boxes. Its bad inputs gained a patch on a
removed M7 track and a trunk patch on M3, and each rule's count rose by one.

On the rebuilt route 10 database (``5_route.odb``)::

    PASS removed M7 tracks: 0 of 24469 M7 segment, via and patch shapes on removed tracks, 493 of the shapes patches
    FAIL clock trunk layers: 106 trunk shapes on M1 to M5 outside pin access (38 segments, 60 via metal, 8 patches), 8036 within 1.000 um of a pin

The 38 segments are route 10's count; 60 via shapes and 8 patches of the same
22 nets come on top.

Causes of the first trial's faults
----------------------------------

The scratch session held every other net as special wiring made from its wire
paths, so it held no patch. The rebuilt database places route 9's shapes
again, so the first trial's fault locations can be read in it.

- **Short** ``clknet_2_0_0_clk`` to ``clknet_2_1_0_clk`` on M4 at (45.016,
  67.260). The wire path of ``clknet_2_0_0_clk`` (held) ends at x 44.952 um,
  and two patches extend it on M4 from x 44.940 to 45.001 and from 45.001 to
  45.019 um, y 67.248 to 67.272 um. The short's box, x 45.013 to 45.019 um,
  lies inside the second patch. The patch was absent from the scratch
  session, and the rerouted ``clknet_2_1_0_clk`` crossed its end.
- **Routing rule faults** (corner spacing on M2 to M4, end-of-line keep-out
  and spacing on M3 and M4). The first trial kept their counts and net pairs
  but not their locations, so they cannot be matched to shapes one by one.
  With the patches held and nothing else in the held wiring changed, the
  second trial's routing check found none of these classes (below), on
  another set of rerouted wires. The router does hold new wires to these
  rules against special wiring, so the shapes that the faults met were most
  likely absent patches, like the short's.
- **M3.S.6 markers** at (97.88, 84.72) and (4.06, 82.45). No held net has a
  patch within 0.1 um of either in the rebuilt database. The shapes there are
  segments and vias of signal nets (``net10258``, ``ages.older_than[708]``,
  ``_044232_``, ``net14994``), which the conversion did hold. The markers'
  other shapes were the first trial's rerouted wires, which are gone, so this
  class stays untraced. The second trial's DRC found no marker.
- **The two segments left** ran through the pin window of another trunk net
  (``clknet_5_13_0_clk_regs``) and between two dummy loads of other nets
  (``clknet_3_6_0_clk_regs``). Pass 2 below routes such nets again with only
  their own windows open, and it left none.

Where the buffers sit is not the cause. Of the 570 trunk pins, 232 have no
supply strap or removed M7 track above them, 40 lie under an M5 strap, 122
under an M6 strap and 176 under a removed M7 track. Of the 30 pins nearest to
one of route 10's 106 low shapes, the shares are the same: 14, 2, 6 and 8
(``make report-trunk``).

Changes
-------

- Held nets keep every shape of their wiring, patches included.
- Pass 1 routes the trunk nets with low shapes, with M2 to M5 open only in
  windows around their pins; a round with faults takes the other nets in
  them out, as before. Pass 2 routes the nets that pass 1 left low, with only
  their own windows open. Pass 3 routes the nets taken out, with the trunk
  held and no blockages.
- The DEF round trip drops the global connection rules, the dont-touch
  marks, the properties (the block's bus order for netlists among them) and
  the LOCKED status of taps and macros. The load copies each from the
  detailed router's database.
- ``check-metal-only`` compares the database before the repair with the one
  after it, and runs in ``make signoff`` with its bad input (one cell moved,
  one resized and one pin moved to another net, 3 differences reported).

Second trial
------------

The stage ran on a copy of the rebuilt database at 14 threads, beside the
release run's early stages, from commit 9089774. It took 16.8 minutes, with
18.4 GB at most.

====================  ===========================  =======  =========
Pass, round           Router faults by iteration   Minutes  Peak (GB)
====================  ===========================  =======  =========
1, round 1 (22 nets)  260, 48, 16, 16, 5, 5, 5, 5  9.1      17.9
1, round 2 (5 out)    251, 37, 7, 7, 0             5.5      15.8
2 (2 nets)            38, 5, 0                     1.0      5.7
3 (5 nets)            60, 18, 4, 0                 1.9      6.7
====================  ===========================  =======  =========

Round 1 stopped at 5 faults between ``clknet_1_1_0_clk_regs`` and five signal
nets, as in the first trial, and left 4 low shapes on 2 nets. The nets taken
out were ``net12798``, ``_042046_``, ``disp_slot0[27]``, ``net13048`` and
``_042464_``. Pass 2 left 0 low shapes on ``clknet_5_13_0_clk_regs`` and
``clknet_3_6_0_clk_regs``.

=====================================  ===================  ===================
Figure                                 Route 10 (rebuilt)   After the repair
=====================================  ===================  ===================
Trunk shapes below M6 outside access   106 on 22 nets       0
Trunk wire length, M6 / M7             1,720.3 / 1,430.0    1,754.2 / 1,472.7
Trunk wire length, M2 to M5            287.6                286.2
Trunk wire length, total               3,438.0 um           3,513.0 um
M7 shapes on removed tracks            0 of 24,469          0 of 24,895
Router faults                          0                    0
Instances, masters, places, nets       (before)             no difference
=====================================  ===================  ===================

The trunk's wire on M2 to M5 is now pin access only. The ECO took setup from
−58.1 to +5.1 ps with 970 cells swapped to SLVT (route 10: −58.3 to +5.3
ps, 927 cells).

``make TRUNK_REPAIR=1 signoff`` then ran on the trial's copy. Every project
step passed, ``check-routed`` among them::

    PASS removed M7 tracks: 0 of 24895 M7 segment, via and patch shapes on removed tracks, 483 of the shapes patches
    PASS clock trunk layers: 0 trunk shapes on M1 to M5 outside pin access (0 segments, 0 via metal, 0 patches), 8173 within 1.000 um of a pin
    PASS placement and connections: no difference in instances, masters, locations, orientations, connections, ports or power wiring

``signoff`` passed LVS (the short is gone), equivalence, slack, clocks and
16 other checks, and failed four::

    FAIL  grid         6 of 7 items passed, 33 s
            fail pins: 184546 supply pins are on no net of their kind (global_connect ties cells that were added late): hold15508/VDD, ...
    FAIL  drc          3 of 4 items passed, 780 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (91.43, 85.76) in viq, (4.06, 82.45) in viq; stock blocks have none
    FAIL  routing      5 of 9 items passed, 966 s
            fail rules/Corner_Spacing/M2: 2 ...
            fail rules/Corner_Spacing/M3: 9 ...
            fail rules/Corner_Spacing/M5: 1 ...
            fail rules/Corner_Spacing/M6: 1 ...
    SIGNOFF FAIL viq (not signed off): 23 passed; failed: grid, routing, ir, drc

``grid`` and ``ir`` failed because the global connection rules had not come
through the DEF, which led to the load's copying (Changes, above). The
extended ``check-metal-only`` reports 1,541 differences on that database and
none on the one that the new load writes from the same DEF, on which
``signoff run --only grid,ir,power`` then passed ``grid`` (7 of 7).

The end-of-line faults and the short of the first trial are gone. The 13
corner-spacing faults remain, each between a rerouted net (a trunk net or
one that gave way) and a held one, and the two DRC markers are two of them
(the deck's M3.S.6 is the same 20 nm rule as the LEF's M3 corner spacing).
At (4.06, 82.45) a new patch of ``clknet_5_16_0_clk_regs`` (x 4.032 to
4.050, y 82.448 to 82.459 um) faces the via of the held ``_044232_`` (x
4.068 to 4.086, y 82.417 to 82.445 um) corner to corner, 18 nm across and 3
nm apart. At (91.43, 85.76) a new patch of ``_042464_``, routed in pass 3,
faces a via of the held ``_001149_`` the same way. Both held vias were in
the scratch session as special wiring. So this class is not a missing
shape: the scratch router does not hold new wires to the corner-spacing rule
against special wiring, while it does hold them to spacing, end-of-line and
shorts. The same marker at (4.06, 82.45) appeared in the first trial.

Two later experiments ran ``detailed_route`` again on the whole repaired
database, with the global route's guides read back, at 14 threads. The
router counted 23 faults after its first iteration and none after the
fourth (12.6 to 14.7 minutes of routing, 27.1 GB at most). It also
routed three trunk nets again (``clk_regs`` and ``clknet_0_clk_regs``, which
the repair had not touched, and the repaired ``clknet_3_3__leaf_clk``), which
left 9 shapes below M6, and the first experiment, without a layer range, put
58.9 um of trunk on M8. With ``set_routing_layers`` it stayed on M2 to M7.
Neither database went through the checks.

What is left
------------

The full run with the repair, route 11, carries the load's fixes and gives
the same wiring. The corner-spacing class needs a change of method, either
held nets that the scratch router checks as it checks its own, or a final
pass of the router over the whole database that keeps the trunk where the
repair put it.
