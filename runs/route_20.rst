Route 20: make signoff of the mended select with padding after placement
========================================================================

Route 20 runs ``make signoff`` at commit 8c32b3c in one go, in a fresh clone
beside the locked limits, with an empty ``build/`` folder and an empty HOME,
from 23:50:30, on a machine with 15 cores. It is the first layout of two
mends on release 1.1:

- The select grants the oldest ready entry of each port (commit 5457d5a).
  Release 1.1 granted a port's last grant again while that entry stayed
  ready, so an older dependent waited for every group of a younger op on its
  port. With release 1.1's select and the bench of commit 5457d5a, whose
  model grants the oldest ready entry, ``signoff run --only
  lock,design,bench`` failed 11 bench runs on the issue ports' entry
  compare, the wakeup run in its phase "wakeup behind a younger op on the
  consumer's port" (4 of 15 items passed). With the
  mend, ``signoff run --only lock,design,bench`` passes 15 of 15 items with
  ``wakeup_cycles`` 5, and ``make ci`` at commit 8c32b3c passed with 30 of
  30 mutants, 20 of 20 control mutants and 100% of 211 lines and 152
  branches.
- The clock tree and global routing stages set the placement padding before
  they legalize (commit 8c32b3c). ``set_placement_padding -masters`` is not
  written to the database, so both stages had legalized with no padding.

Synthesis
---------

Signoff's size check on the synthesized netlist gave 52,679 logic cells,
60,972 cells with buffers and 6,474 registers, against route 12's 54,035,
61,922 and 6,474. The select without the last-grant term is 1,356 logic cells
smaller.

Clock tree stage
----------------

The padding script now runs in the stage's first hook::

    [INFO FLW-0971] Padding one site each side of 186 masters: flop 51 gate 30 complex 39 mux 0 wide 66

``check-final-placement`` counts the padded cells (flops, clock gates and
4-input AOI, OAI and mux cells) that have a cell other than a filler closer
than one site on either side. On the clock tree database of route 20, and on
a second clock tree database built from the same placement with the hooks of
commit 5457d5a, which set no padding:

=================================  ===============  ==============
Figure at the clock tree stage     Without padding  Route 20
=================================  ===============  ==============
Padded cells crowded               748              0
of them flops                      548              0
of them clock gates                158              0
of them 4-input AOI and OAI        42               0
Hold buffers                       1,063            1,065
=================================  ===============  ==============

Without the padding, the crowding neighbours were mostly hold buffers
(``BUFx2_ASAP7_75t_R``, 144), inverters (63) and clock buffers (``BUFx12``,
55). The placed database of ``make ci`` at commit 8c32b3c had 0 of its 7,215
padded cells crowded, so the padding of the placement stage held until the
clock tree stage's first legalization.

On a copy of route 20's clock tree database, ``check-cells`` passed (SLVT
11.57% of 61,353 cells, 16 chains of 404 to 405 flops), ``scan-flush``
passed, ``check-final-placement`` passed, and the bad inputs of all three
failed as expected. ``make report-chain-hold`` gave 1,065 hold buffers: 220 on
SRAM inputs, 207 on scan chains only and 638 on other paths (route 12 at the
same stage: 188, 2,733 and 697), every one a ``BUFx2_ASAP7_75t_R``. The chain
links fell from 33,604.3 um to 19,901.0 um when the chains were ordered by
clock branch. Hold at FF on placement parasitics was +11.2 ps.

Global routing
--------------

The first global route of the stage stopped make signoff at 01:36 after its
30 rounds of overflow removal::

    M2              312408        184452           59.04%             1 /  0 /  1
    M4              456836        246936           54.05%             1 /  0 /  1
    Total          2323754       1208981           52.03%             2 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

The two gcells lie at (71.25, 25.65) to (71.82, 27.36) um, above the SRAM
row at the west edge of port 1's even macros, each over by one track with 15
to 20 nets through it. A 5 x 5 um window around them holds 147 cells at
92.5% of its area, 26 of them scan flops. The regions left after every 5
rounds were 467, 132, 13, 5, 3 and 2.

The same global route on the clock tree database built without the padding
(section Clock tree stage) ended with overflow 0 within its 30 rounds, at
830,291 um of wire. The padding at the clock tree stage therefore made the
spot, since the cells that legalization moved away from flops and gates
went into the space around them.

Commit 0ffdad6 allows 60 rounds. With ``make signoff`` started again in the
same clone, which redid the clock tree stage (``layout.mk`` is one of its
inputs) to the same figures and global routing, the router reached overflow
0 in round 32, with 831,509 um of wire::

    Total          2323754       1166218           50.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 831509 um

The rest of the stage ran as in route 19. Slew repair at 60% of the limit
found 593 violations (route 19: 376) and inserted 988 buffers (589). Setup
repair started at −30.8 ps against its 50 ps aim (route 19: −2.7 ps) and
reached +50.1 ps in 590 seconds, with 131 cells swapped to a faster
threshold, 58 sized up and 3 buffers, and hold repair added 63 buffers. The
stage ended with the flow's slack at +50.3 ps and overflow 0::

    [INFO RSZ-0034] Found 593 slew violations.
    [INFO RSZ-0038] Inserted 988 buffers in 496 nets.
    [INFO RSZ-0094] Found 1091 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 50.338

``check-final-placement`` on the stage's database passed (0 of 7,274 padded
cells crowded, 0 cells and 0 shapes in the keep-out), so the padding held
through the stage's two legalizations. ``make report-chain-hold`` on it,
against route 12 and route 19 at the same stages:

==============================  ==============  ==============  ==============
Stage and figure                Route 12        Route 19        Route 20
==============================  ==============  ==============  ==============
Clock tree, all hold buffers    3,618           983             1,065
Clock tree, chains only         2,733           291             207
Clock tree, SRAM inputs         188             181             220
Clock tree, other paths         697             511             638
Global route, all hold buffers  3,814           1,052           1,128
Global route, chains only       2,867           306             219
Global route, SRAM inputs       188             181             220
Global route, other paths       759             565             689
Global route, cells             67,081          64,736          62,407
Global route, cell area         8,444.7 um2     8,307.5 um2     8,165.1 um2
==============================  ==============  ==============  ==============

Every hold buffer is a ``BUFx2_ASAP7_75t_R``. Against route 12 at the same
stage, the chain-only buffers fell by 92.4% at the clock tree stage and by
92.4% at global routing.

Detailed routing
----------------

Detailed routing took 130.7 minutes at 14 threads, against route 19's 67.1,
and ended with 0 violations after 21 iterations (37,990 after the first,
12,802 after the second, 1,305 after the fourth, then 131, 92, 75, 39 and 14,
and 1 from the 19th). ``check-final-placement`` on its database, before
filler, passed: 0 of 7,274 padded cells crowded, and 0 cells and 0 M1 to M4
shapes, routed wiring counted, in the keep-out. The trunk repair then found
more to do than in route 19::

    [INFO FLW-1050] 59 trunk nets, 283 shapes below M6 away from pins on 31 of them

Route 19 had 112 shapes on 19 nets.

Stage times
-----------

=====================================  =======
Stage                                  Minutes
=====================================  =======
synthesis                              24.5
floorplan                              5.0
placement                              32.4
clock tree                             7.0
global route, stopped on overflow      27.3
clock tree, again at commit 0ffdad6    7.1
global route                           59.4
detailed route                         130.7
=====================================  =======

Times are read from the log files' last writes. Synthesis and placement
ran beside ``make ci``, and global and detailed routing beside a second
``make ci``.

Not run and unchecked
---------------------

- Route 20 is not a run in one go: it went on from the clock tree stage at
  commit 0ffdad6 in the same clone, after the first global route stopped.
- The run was cut off during the trunk repair's first pass. Filler, the
  final stage, the ECO, the views, the project's checks on the final
  database and ``signoff`` did not run, so route 20 has no sign-off figure
  and no final database.
- Setup and hold at every corner and mode after extraction, the loop and
  port register skew, the SLVT share, slew, power, IR drop, the trunk and
  removed-track counts, DRC and LVS were not measured for the mended RTL.
