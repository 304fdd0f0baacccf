Route 9: the scan-enable tree on the final placement, and slew in the ECO
=========================================================================

Route 9 answers the electrical check that route 8 left open. It reuses route
8's synthesis, floorplan and placement, whose inputs have not changed, and
runs every later stage again from the committed flow. Its final netlist
named 682 buffers and nets alike; with those names mended by hand, every
check of ``signoff`` passed but for a stale pending row, and the project's
trunk count is 38.

How the run went
----------------

``make finish`` was started at commit eb2cbec in route 8's build folder, whose
content stamps showed synthesis, floorplan and placement unchanged, so the run
began at the clock tree. The ECO's slew section (commit 8c7d21b) was committed
while the tree was built. It changes only ``flow/eco.tcl``, which no earlier
stage reads, and the checkout was brought to it once ``make finish`` had
ended. ``make signoff`` then ran the ECO, the views, the checks and the whole
sign-off run at commit 8c7d21b.

The run found a fault of the new scan-enable script: each rebuilt buffer and
its output net had the same name (``scan_enable_1_0``, and so on). SPEF and
Verilog give instances and nets one name space, so the final netlist declares
682 names twice, and every reader of it stopped::

    ERROR: Cannot add cell `\scan_enable_1_0' because a signal with the same name was already created at .../final.v:63125
    error: 'scan_enable_1_103' has already been declared in this scope.
    fail SS: 682 of 67338 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_5_1, ...

Commit 77a57af names each net ``NAME_net``. On route 8's clock tree database
the rebuild then leaves no net with an instance's name. It has not yet been
through a run.

Scan-enable slew
----------------

Route 8 failed electrical on 24 pins over the 0.32 ns slew limit at SS. Read
in ``signoff``'s own report, only 7 of them are scan-enable pins::

    dispatch.config_place0[3]$_DFF_P_/SE        0.320000    0.406890   -0.086890 (VIOLATED)
    payload.copy[1].read_entry[3]$_DFF_P_/SE    0.320000    0.406620   -0.086620 (VIOLATED)
    cmpl1_group_q[2]$_DFF_P_/SE                 0.320000    0.351013   -0.031013 (VIOLATED)
    _087696_/A1                                 0.320000    0.343470   -0.023470 (VIOLATED)

The scan-enable pins sit on two leaf nets, each one ``BUFx4`` with 13 loads
spread over 115 and 94 um (x plus y). The tree is built after the first
global placement, before the pins and the matrix registers are placed, and
the second placement moved its loads apart. The clock tree hook now takes the
tree apart and builds it again from the placed cells (``flow/scan_enable.tcl``),
with the same grouping, buffers and fanouts::

    [INFO FLW-1041] 682 scan-enable buffers removed, 6700 pins back on scan_en
    [INFO FLW-1042] Scan enable level 1: 512 buffers of at most 16 loads, widest group 48.654 um (x plus y)
    [INFO FLW-1042] Scan enable level 2: 128 buffers of at most 6 loads, widest group 45.181 um (x plus y)
    [INFO FLW-1042] Scan enable level 3: 32 buffers of at most 6 loads, widest group 52.929 um (x plus y)
    [INFO FLW-1042] Scan enable level 4: 8 buffers of at most 6 loads, widest group 66.412 um (x plus y)
    [INFO FLW-1042] Scan enable level 5: 2 buffers of at most 6 loads, widest group 117.239 um (x plus y)

The widest leaf group fell from 115 to 49 um. A first version used
``insert_buffer``, which re-estimates the whole scan-enable net at every call
once parasitics exist, and took 528 s on route 8's clock tree database; the
committed one edits the database directly and takes 3 s.

Logic slew
----------

The other 17 pins are logic pins on long nets, for example ``net13787``, one
``BUFx5`` from placement repair with 21 loads over 78 um, routed with 176 um
of wire on M2 to M6. Repair at global routing, with a 20% slew margin, did not
flag these nets; extracted, they read 0.32 to 0.34 ns at SS. The flow's own
timing on the extracted parasitics agrees with signoff's (0.3435 ns at
``_087696_/A1`` against 0.3435). Why the global-route estimate is so much
lower was not traced.

The ECO now swaps the driver of every pin within 20 ps of the limit to its
SLVT twin, which has the same size and pins, so nothing is routed again. On
route 8's routed database it swapped 12 drivers, which left 6 logic pins over
the limit, all on ``net13787`` (0.343 ns became 0.334 ns), since a stronger
threshold gains little on a wire-bound net. Buffering them needs the ECO to
route again (Not run or not finished).

Clock trunk below M6
--------------------

The 50 trunk segments of route 8 lie on 26 of the 59 trunk nets: 34 on M5,
8 on M4, 6 on M3 and 2 on M2. 30 are shorter than 1 um and 6 longer than
2 um, and 8 lie in the SRAM row. 39 are on the register tree. The typical
case is ``clk_regs``, from the root buffer at the east edge to
``clkbuf_0_clk_regs``: its guide climbs to M7 in the load pin's gcell, runs
south on M7 into the driver's gcell row and east on M6 to the root buffer.
The router took an M5 run of 1.3 um in place of the M7 one, which needs two
vias fewer::

    clk_regs
    (
    63840 70680 64410 71250 M5
    63840 70680 64410 71250 M6
    63840 68970 64410 71250 M7
    63840 68970 125970 69540 M6
    ...
    clk_regs routed M5 x 64.368 to 64.392, y 69.444 to 70.776

A repair on the routed database was tried on route 8's final database: each
such run was covered by a routing obstruction on its own layer and footprint,
the 25 nets' wires were removed, and the nets were routed again. In a fresh
session the global router routed every net again (800,000 guides) in about
7 minutes, and detailed routing, with the routes of all 67,000 nets loaded,
reached 24 GB on 4 threads and had not ended after 30 minutes. A second test,
with slew buffers from ``repair_design`` on the extracted parasitics (9
buffers on 11 nets), ran beside it and was stopped by the kernel when memory
ran out. Both were stopped, since a routing ECO of this size would not have
fitted the run, and the ECO in this run changes thresholds only. No fix for the trunk went into
this run. Its count fell from 50 to 38 with the new tree and route, on the
same kind of runs::

    PASS removed M7 tracks: 0 of 23976 M7 wire and via shapes on removed tracks
    FAIL clock trunk layers: 38 trunk wire segments on M1 to M5 outside pin access, 1781 within 1.000 um of a pin
        clknet_5_2_0_clk_regs routed M5 x 45.312 to 45.336, y 18.820 to 19.420
        clknet_5_2_0_clk_regs routed M5 x 63.024 to 63.048, y 16.004 to 19.868

Clock tree
----------

=================================  ==============  ==============
Clock tree step                    Route 8         Route 9
=================================  ==============  ==============
Setup WNS before repair            −19.7 ps        −19.8 ps
Setup WNS after repair             +34.1 ps        +50.3 ps
Hold buffers                       3,619           3,618
Minutes (threads)                  36.0 (8)        38.0 (8)
=================================  ==============  ==============

With the same placement, repair now reached its 50 ps aim with 150 cells
resized (99 to a faster threshold). The scan-enable buffers are the only new
difference, and why repair went further was not traced.

Global routing and detailed routing
-----------------------------------

Global routing ended with no overflow and 839,009 um of wire (route 8:
847,836 um). On global-route parasitics setup read −13.4 ps; repair took it
to +50.0 ps with 387 resizes (282 of them threshold swaps) and 3 buffers,
after 181 buffers for slew, and hold repair added 196 buffers. The step took
64.2 minutes.

Detailed routing converged in one run from the saved global-route database,
on 14 threads, in 85.7 minutes with a peak of 27.1 GB:

=========  ===========  =======  ===========
Iteration  Violations   Minutes  Route 8
=========  ===========  =======  ===========
0          32,375       18.7     32,607
1          8,981        23.5     8,879
2          8,056        21.5     8,236
3          251          12.6     258
4          1            2.0      14
5          1            1.8      0
6          0            1.8
=========  ===========  =======  ===========

ECO
---

Extraction of the route read setup at SS −58.3 ps against +50.0 ps on
global-route parasitics (route 8: −60.4 against +50.3)::

    [INFO FLW-1040] Before the ECO: worst setup slack -58.3 ps, 535 endpoints failing
    [INFO FLW-1040] Before the ECO: worst hold slack 5.4 ps, 0 endpoints failing
    [INFO FLW-1044] Pass 1: 615 endpoints under the margin, 851 cells swapped to SLVT
    [INFO FLW-1044] Pass 2: 16 endpoints under the margin, 49 cells swapped to SLVT
    [INFO FLW-1044] Pass 3: 2 endpoints under the margin, 9 cells swapped to SLVT
    [INFO FLW-1044] Pass 4: 1 endpoints under the margin, 9 cells swapped to SLVT
    [INFO FLW-1046] Slew pass 1: 27 pins over 300 ps, 9 drivers swapped to SLVT
    [INFO FLW-1046] Slew pass 2: 5 pins over 300 ps, 0 drivers swapped to SLVT
    [INFO FLW-1045] 927 cells swapped to SLVT, 0 restored for hold
    [INFO FLW-1040] After the ECO: worst setup slack 5.3 ps, 0 endpoints failing

The SLVT share is 12.34% of 67,081 cells (``check-cells``).

Sign-off
--------

The whole ``signoff run signoff/viq.toml -j 8 --record`` ended::

    SIGNOFF FAIL viq (not signed off): 18 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics, electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

gatesim, equiv, rtl, structure, crossings, power and ir stopped on the
doubled names of the final netlist, and parasitics failed on the same 682
nets. They ran on route 8's database and passed there. electrical failed only
on its pending row: every slew, capacitance and fanout item passed, with the
worst slew at SS 0.311 ns at ``_091021_/A`` against 0.320 ns. Since the 682
scan-enable nets had partial parasitics in that reading, the scan-enable
figures are not a basis yet.

=========  ==============  ============  ==============  ============
Mode       SS setup WNS    SS hold WNS   FF setup WNS    FF hold WNS
=========  ==============  ============  ==============  ============
func       +5.3            +21.9         +374.7          +4.9
shift      +4,414.6        +21.9         +4,624.7        +4.9
=========  ==============  ============  ==============  ============

At TT, setup in func has 302.4 ps to spare. The worst setup path at SS runs
from ``entries.entry[19].done[6]`` to ``entries.entry[5].next_group[8]``, on
the wakeup loop, and the worst hold path at FF ends at ``dispatch.slot0[61]``.

Loop skew on the routed database (extracted, late arrival at SS, ps), from
``make report-skew``:

=============  ==================  =======  ==============
Registers      Arrival             Spread   Route 8 spread
=============  ==================  =======  ==============
valid          246.8 to 262.0      15.2     10.8
next group     249.5 to 272.3      22.8     22.9
granted count  242.1 to 253.4      11.2     13.6
done           247.4 to 258.6      11.2     12.6
dependence     247.1 to 261.2      14.1     18.2
age pair       239.1 to 261.5      22.4     23.9
last grant     251.5 to 270.3      18.8     17.2
whole loop     239.1 to 272.3      33.2     34.8
=============  ==================  =======  ==============

The worst register clock slew at SS is 63.0 ps, at
``entries.entry[24].done[5]``.

slack, clocks, drc, routing, lvs, corners, sdc, exceptions, constrained,
bench, coverage and mutants passed. Own checks on the ECO's database:
removed M7 tracks 0, trunk 38 (both above), SLVT 12.34%, chains 16 of 16 at
404 to 405 flops. scan-flush and xcheck-netlist could not compile the
netlist (doubled names), and so failed. check-views passed, with the slow
model within 0.8 ps of the block at eight ports. The bad inputs of
check-floorplan, check-views, check-routed, check-cells and scan-flush
failed as they should; scan-flush's bad input failed in its chain trace,
before the compile that the good netlist could not pass.

Second sign-off with the names mended
-------------------------------------

To judge the rest of the database, the ECO was run once more by hand on the
same routed database, outside ``make``, with one step added ahead of it that
renames each net sharing an instance's name to ``NAME_net``, as commit
77a57af now does when it builds them::

    [INFO FLW-1049] 682 nets renamed apart from their instances

The ECO then swapped the same 927 cells, and the final stage extracted and
wrote the database again. The whole ``signoff run signoff/viq.toml -j 8
--record`` on it ended::

    SIGNOFF FAIL viq (not signed off): 26 passed; failed: electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

electrical failed only on its pending row, which is now removed: 0 pins over
the slew limit at any corner in either mode, worst 0.311 ns at SS, with every
net annotated (parasitics passed). gatesim (the 12 bench runs on the
synthesized and the final netlist), equiv, rtl, structure, crossings, power
(54.8 mW at TT on the workload) and ir (1.72% on ``VDD``, 1.90% on ``VSS``)
passed, as did every check that passed in the first reading, with the same
timing. On the renamed netlist ``make scan-flush`` and ``make
xcheck-netlist NETLIST=...eco/6_final.v`` passed::

    SCAN FLUSH PASS
    XPROP PASS

This database is not a run of the committed flow, since the rename was done
by hand, and the hand-off views were not written again from it: those of the
first reading carry the doubled names in their netlist. Commit 77a57af gives
the nets these names from the clock tree on, and a run of it is the next
step. ``runs/signoff.csv`` holds this second reading's figures.

Run times
---------

==========================  ===========  ========
Stage                       Threads      Minutes
==========================  ===========  ========
Clock tree                  8            38.0
Global routing              8            64.2
Detailed routing            14           85.7
Fill and final stage        8            7.3
ECO and its final stage     14           about 14
Views, checks and signoff   8            about 41
==========================  ===========  ========

Not run or not finished
-----------------------

- The scan-enable naming fix (commit 77a57af) has not been through a run of
  the flow. The checks that the doubled names stopped passed only on the
  database renamed by hand (Second sign-off with the names mended).
- The clock trunk count is 38, against 0.
- A repair of the trunk's low runs and a buffering ECO for slew, both of which
  route again on the routed database, were tried on route 8's database and
  stopped (Clock trunk below M6).
- ``make signoff`` in one go from a clean checkout, and ``signoff run
  --release``, were not run.

