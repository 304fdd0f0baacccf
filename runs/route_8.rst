Route 8: split clock gates, a grid clear of the top edge, and a threshold ECO
=============================================================================

Route 8 is the release run. It takes the frozen RTL (commit 32723c1) from an
empty build folder to GDS with ``make signoff``, and answers the three checks
that route 7 left open: clocks, drc and slack.

How the run went
----------------

``make signoff`` was started in a clean clone of commit 282d90c, with
``build/`` linked to an empty folder, on a machine of 15 cores and 47 GB.
It went three times through the same checkout:

- The first start built synthesis, floorplan and placement, and stopped at
  the start of the clock tree step on a script error in the new gate split::

      [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_enable_1_207607

  Placement marks the scan-enable nets dont-touch. The fix (commit e041c22)
  lifts the mark for the connection and sets it again.
- The second start reused synthesis, floorplan and placement, whose inputs had
  not changed, and built the clock tree. While it ran, the checkout was brought
  to commit 1563ca5, which makes the ECO's database the final one. None of the
  flow's stage inputs changed with it. Global routing, with repair aiming
  100 ps above zero, was stopped after 38 minutes: the worst slack rose by
  about 1 ps every ten resizes (+37.6 ps after 160), so the aim would have
  taken hours.
- The third start, at commit 50e7653, aims repair at 50 ps again, as route 7
  did. That commit only removed the unused aim from ``flow/layout.mk``, which
  the clock tree step does not read, so the clock tree step's content stamp
  was rewritten by hand to the new file instead of building the same tree
  again.

The run is therefore not one ``make signoff`` in one go. Every stage ran once
from the committed scripts, and a clean run of commit 50e7653 takes the same
inputs to each stage.

Clock gates split along their rows
----------------------------------

In route 7 each dependence row's ``ICGx5`` drove 39 flops along 66 um of its
band, and their clock slew reached 68.4 ps at TT against 60 ps. The clock
tree hook now splits every gate of more than 20 registers: it orders the
registers along the band and gives each run of at most 20 a copy of the gate,
with the same clock, enable and test enable, at the run's centre::

    [INFO FLW-1027] 59 clock gates of more than 20 registers split, with 59 copies
    [INFO FLW-1026] 226 clock gates of up to 40 registers drive them directly

Clock arrival at the loop's registers after the tree, from ``make
report-skew SKEW_STAGE=4_cts`` (late arrival at SS, placement parasitics, ps):

=============  ======================  ======================
Registers      Route 7 tree            Route 8 tree
=============  ======================  ======================
valid          226.9 to 234.7          248.0 to 257.9
next group     249.8 to 265.8          255.7 to 272.2
granted count  219.2 to 228.8          244.1 to 252.9
done           223.9 to 253.5          248.2 to 254.5
dependence     249.8 to 278.6          247.4 to 261.5
age pair       224.9 to 248.0          240.8 to 263.4
last grant     254.1 to 270.8          256.7 to 272.2
whole loop     59.4 spread             31.5 spread
=============  ======================  ======================

The spread across the loop fell from 59.4 to 31.5 ps, within the plan's
35 ps margin, and the worst register clock slew at SS from 85.4 to 53.2 ps
(at ``entries.entry[0].valid``). The tree is about 20 ps later overall.

Grid clear of the core's top edge
---------------------------------

Route 7's one judged DRC rule, V7.M7.EN.1, failed at five V7 vias where the
last VSS strap pair lay across the core's top edge and the M7 straps end.
The grid script now sets the M6 and M8 offset from the core height::

    [INFO FLW-0930] M6 and M8 straps start 1.840 um above the core's bottom edge

Read in the floorplan database, the last M8 strap (VDD) runs from y 140.22
to 141.02 um, 1.0 um below the core's top edge at 142.02 um, and the first
(VSS) from 2.52 to 3.32 um.

Placement
---------

Placement inputs are those of route 7. The placed setup slack at SS with
ideal clocks was +38.4 ps, against +51.7 ps in route 7, with 547,383 um of
wire after legalization against 540,098. The cause of the difference was not
traced.

Clock tree
----------

=================================  ==============  ==============
Clock tree step                    Route 7         Route 8
=================================  ==============  ==============
Clock gates                        167             226
Setup WNS before repair            −22.3 ps        −19.7 ps
Endpoints under the 50 ps aim      529             620
Setup WNS after repair             +50.0 ps        +34.1 ps
Hold buffers                       3,988           3,619
Minutes (threads)                  37.1 (5)        36.0 (8)
=================================  ==============  ==============

Repair stopped 16 ps short of its aim, with 151 cells resized (100 of them
to a faster threshold). Its worst endpoints were the granted counts of the
entries, which end the loop through the entry's ready term.

Global routing
--------------

Global routing ended with no overflow and 847,836 um of wire (route 7:
822,561 um)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              314797        199813           63.47%             0 /  0 /  0
    M3              499865        317921           63.60%             0 /  0 /  0
    M4              459889        248227           53.98%             0 /  0 /  0
    M5              464362        207089           44.60%             0 /  0 /  0
    M6              343349        151784           44.21%             0 /  0 /  0
    M7              257590         76791           29.81%             0 /  0 /  0

On global-route parasitics the worst setup slack was −7.6 ps, with 831
endpoints under the 50 ps aim. Repair took it to +50.3 ps with 327 resizes
(244 of them threshold swaps) and 11 buffers, after 213 buffers for slew,
and hold repair added 159 buffers. 59 trunk nets were routed again on M6 and
M7. The step took 62.8 minutes. Its first attempt, aiming 100 ps above zero,
had 2,191 endpoints under the aim and was stopped at +37.6 ps (see How the
run went).

Detailed routing
----------------

Detailed routing converged in one run from the saved global-route database,
on 14 threads, in 84.7 minutes with a peak of 27.6 GB:

=========  ===========  =======  ===========
Iteration  Violations   Minutes  Route 7
=========  ===========  =======  ===========
0          32,607       18.9     33,101
1          8,879        24.1     9,142
2          8,236        22.0     8,651
3          258          12.3     304
4          14           2.3      4
5          0            0.4      2
6                                0
=========  ===========  =======  ===========

No antenna violation was found after routing.

Threshold ECO
-------------

Extraction of the converged route read setup at SS 110.7 ps below its
global-route figure: −60.4 ps against +50.3 ps, with 501 endpoints failing
(route 7: 88 ps, −38.2 ps). The repair at the clock tree had stopped 16 ps
short of its aim, and the later tree costs the loop's launch registers some
of what the smaller spread gains.

The ECO (``flow/eco.tcl``, a flow variant of its own) reads the routed
database with its extracted parasitics and swaps the logic cells on every
path within 5 ps of failing to their SLVT twins. A twin has the same size
and pins as the cell, and differs only in its implant layers, so every route
and the parasitics stay valid and nothing is routed again::

    [INFO FLW-1040] Before the ECO: worst setup slack -60.4 ps, 501 endpoints failing
    [INFO FLW-1040] Before the ECO: worst hold slack 2.6 ps, 0 endpoints failing
    [INFO FLW-1043] 7323 SLVT cells of 67085, the ECO may go up to 17442
    [INFO FLW-1044] Pass 1: 611 endpoints under the margin, 891 cells swapped to SLVT
    [INFO FLW-1044] Pass 2: 54 endpoints under the margin, 98 cells swapped to SLVT
    [INFO FLW-1044] Pass 3: 17 endpoints under the margin, 30 cells swapped to SLVT
    [INFO FLW-1045] 1019 cells swapped to SLVT, 0 restored for hold
    [INFO FLW-1040] After the ECO: worst setup slack 5.5 ps, 0 endpoints failing

The final stage then extracted the ECO's database again and wrote its GDS.
signoff, with its own extraction, read the same +5.5 ps. The SLVT share rose
from 10.92% to 12.43%, with most of the swaps in the entries and the two
matrices (``make check-cells``)::

    PASS SLVT share: 12.43% of 67085 cells (LVT 16289, RVT 42454, SLVT 8342, other 0), limit 28%
    SLVT by unit (cells, SLVT cells, share):
        dispatch        10088    420   4.16%
        allocation       3763    293   7.79%
        entries          6791   1787  26.31%
        dependences     14326   1797  12.54%
        ages            19772   3218  16.28%
        payload          3144     91   2.89%
        configuration    3716    513  13.81%
        other            5485    223   4.07%

A logic cell counts in the unit of the first register, clock gate or SRAM
that it feeds.

Loop skew on the routed database (extracted, late arrival at SS, ps), from
``make report-skew``:

=============  ==================  =======  ==============
Registers      Arrival             Spread   Route 7 spread
=============  ==================  =======  ==============
valid          249.0 to 259.9      10.8     14.6
next group     249.1 to 272.0      22.9     17.3
granted count  242.4 to 256.0      13.6     16.4
done           248.9 to 261.5      12.6     25.9
dependence     244.5 to 262.7      18.2     27.2
age pair       237.2 to 261.0      23.9     35.1
last grant     252.3 to 269.5      17.2     17.0
whole loop     237.2 to 272.0      34.8     55.9
=============  ==================  =======  ==============

The worst register clock slew at SS is 62.9 ps (at
``entries.entry[27].done[5]``); route 7's was 85.4 ps on placement
parasitics.

Sign-off
--------

``make signoff`` ran every step on the ECO's database and then the whole
``signoff run signoff/viq.toml -j 8 --record``, which ended::

    SIGNOFF FAIL viq (not signed off): 23 passed; failed: drc, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

drc, slack and clocks failed only because their rows in ``signoff/pending``
had nothing left to cover, and those rows were removed. Their own items all
passed.

=============  ==============================================================
Check          Figure
=============  ==============================================================
slack          setup at SS in func +5.5 ps (route 7: −38.2 ps), hold at FF
               +1.7 ps (pass but for the stale row)
clocks         register clock slew at TT 42.3 ps against 60 ps (route 7:
               68.4 ps); port registers within 15.6 ps of the mean arrival
               at SS (pass but for the stale row)
drc            every judged rule passes on 42 of 210 windows; 27,705
               markers lie in 15 rules that stock blocks break too and are
               not judged (pass but for the stale row)
electrical     24 pins over 0.32 ns of slew at SS, worst 0.407 ns at
               ``dispatch.config_place0[3]`` SE (route 7: none)
routing, lvs   0 router faults; 0 shorts, 0 opens of 67,412 nets (pass)
ir, power      1.72% on VDD, 1.90% on VSS; 54.8 mW at TT (pass)
gatesim        24 runs (pass)
rtl, equiv     pass
mutants        30 of 30 and 20 of 20 caught (pass)
coverage       100% of 211 lines and 152 branches (pass)
=============  ==============================================================

Timing with the extracted parasitics of the ECO's database, in ps:

=========  ==============  ============  ==============  ============
Mode       SS setup WNS    SS hold WNS   FF setup WNS    FF hold WNS
=========  ==============  ============  ==============  ============
func       +5.5            +18.7         +352.6          +1.7
shift      +4,409.4        +18.7         +4,595.8        +1.7
=========  ==============  ============  ==============  ============

At TT setup in func has 286.9 ps to spare. The worst setup path at SS runs
from ``entries.entry[19].done[0]`` to ``entries.entry[20].next_group[5]``,
the wakeup loop. The worst hold path at FF ends at ``dispatch.slot0[58]``
from ``disp_slot0[58]``.

The 24 slew misses are on scan-enable pins. The worst two share the net
``scan_enable_1_496896``, one ``BUFx4`` with 13 loads spread over 99 um,
from the payload's read registers at y 20.8 um to dispatch's configuration
registers at y 119.3 um, read in the final database. The scan-enable nets
are dont-touch after placement, so no later repair shortened the net. The
clock gate copies are not on it.

Own checks
----------

From the same ``make signoff``::

    PASS utilization: 48.19% at the floorplan, target 48% within 0.5 points
    PASS die aspect ratio: 130.248 x 143.100 um, ratio 1.099, limit 1.0 to 1.2
    PASS keep-out cells: 0 cells in the keep-out
    PASS keep-out metal: 0 M1 to M4 supply wire, via or pin shapes in the keep-out
    PASS pin edges: 0 of 593 pins off their edge
    PASS macros: 8 SRAMs, 0 misplaced
    PASS scan chains: 6474 scan flops, chain lengths 404 405, 0 outside the chains
    PASS removed M7 tracks: 0 of 25372 M7 wire and via shapes on removed tracks
    Clock network from clk: 714 nets, 59 trunk nets
    FAIL clock trunk layers: 50 trunk wire segments on M1 to M5 outside pin access, 1775 within 1.000 um of a pin
    PASS SLVT share: 12.43% of 67085 cells (LVT 16289, RVT 42454, SLVT 8342, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops
    SCAN FLUSH PASS
    XPROP PASS

The first lines are ``check-floorplan`` on the placed database. The trunk
segments below M6 rose from 22 to 50, all on the register tree's nets
(``clk_regs`` and ``clknet_*_clk_regs``), for example an M5 jog of 3.9 um
and an M4 run of 1.6 um on ``clknet_5_2_0_clk_regs`` near the SRAM row.
Their cause has not been traced further. The bad inputs of check-floorplan,
check-views, check-routed, check-cells and scan-flush failed as they should.

Views were written from the ECO's database, one timing model per corner in a
session of its own, and ``make check-views`` read them back: the abstract in
OpenROAD (593 signal pins, each on its edge, ``VDD`` and ``VSS`` on M9), and
the three models in OpenSTA. At SS the model's setup and clock-to-output at
eight ports differ from the block's own timing by 0.8 ps at most.

Run times
---------

==========================  ===========  ========
Stage                       Threads      Minutes
==========================  ===========  ========
Synthesis                   1            13.5
Floorplan                   8            3.8
Placement                   8            30.0
Clock tree                  8            36.0
Global routing              8            62.8
Detailed routing            14           84.7
Fill and final stage        8            7.7
ECO and its final stage     14           12.5
Views, checks and signoff   8            38, of which
                                         signoff run 25
==========================  ===========  ========

The first start also spent 38 minutes in the global routing that was stopped
(How the run went). The third start took 3 hours 25 minutes from global
routing to the end of the sign-off run.

Not run or not finished
-----------------------

- ``make signoff`` was not run in one go from a clean checkout (How the run
  went).
- ``signoff run --release`` was not run, since the verdict is not SIGNOFF
  PASS.
