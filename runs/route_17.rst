Route 17: make signoff with the check for faults against the trunk
==================================================================

Route 17 ran ``make signoff`` at commit 6c68724 in one go, in a fresh clone
beside the locked limits, with an empty ``build/`` folder and an empty HOME,
from 08:14:40 to 10:18:11 (123.5 minutes). Its flow is route 15's, with the
scan chains ordered by clock branch and the fixed tail walk, plus the
whole-die check for faults against the trunk after the trunk repair's last
routing run (run record *Trunk repair: faults that the last routing run
passed*). It failed twice over: ``signoff`` gave ``SIGNOFF FAIL`` with 27
checks passed and ``electrical`` failed, and the trunk repair was dropped,
so ``check-routed`` failed on the trunk count.

What failed
-----------

``electrical`` found 27 pins over the 0.32 ns slew limit at SS, the worst
``_113349_/A2`` at 0.3452 ns, with 18 pins over at TT and 23 at FF. Route
12's worst was 0.311 ns with none over. The pins lie on three kinds of net:

- ``net12215``, driven by the placement buffer ``place12232``
  (``BUFx5_SL``), with 61 ``AO32`` A2 loads spread over 22 x 26 um.
- ``net13787``, driven by ``place13804`` (``BUFx5_SL``), with 21 loads over
  31 x 47 um.
- ``ages.older_than[307]``, the QN of an ``SDFHx1`` that runs 63 um to 6
  pins.

The global routing stage's ``repair_design`` found 117 slew violations and
inserted 208 buffers, at the flow's 20% slew margin on global-route
parasitics. Extraction then put these nets above the limit, and the ECO's
slew pass (75 pins over 300 ps, 9 drivers swapped to SLVT) could close only
what a swap closes. The chain order changes which flops share a band's
wiring, so the nets differ from route 12's, and no net of route 12 came as
close.

The trunk repair found 101 shapes below M6 on 24 trunk nets, ``clk_regs``
among them. Round 1 of pass 1 ended with 2 faults: metal spacing on M6
between ``clk_regs`` and the VDD strap at y 70.276 to 70.564 um, and one
against ``_022087_``. ``_022087_`` gave way in round 2, which still left the
fault against VDD. A supply net cannot give way, so the pass had no clean
round, ``FLW-1071`` stopped it, and the stage kept the detailed router's
wiring. ``check-routed`` then failed on 101 trunk shapes below M6, and
``make signoff`` with it.

Fix
---

- Commit a36599f lets the held nets give way around a fault against a
  supply wire. When a round's faults name no new net to take out and one of
  them names a supply net, every held net with M5 to M7 wiring within 1 um of
  the fault is taken out (``FLW-1108``), so that the trunk net can be routed
  past the strap on another track. A pass now has up to 4 rounds. The
  fault's net names are split by hand, since escaped brackets in names such
  as ``ages.older_than\[305\]`` broke Tcl's list parsing.
- Commit f46f538 keeps clock nets out of that search, and sets the slew
  margin of the global routing stage's ``repair_design`` to 40%, so that it
  repairs to 60% of the limit on global-route parasitics. The other stages
  keep 20%.

A trial of a36599f's trunk repair on a copy of route 17's routed results,
at 14 threads, took 72 held nets out in round 2 (``clknet_0_clk_regs``
among them, which f46f538 now keeps), ended round 3 with 0 faults and pass 2
with 0 faults. The trial was cut off in pass 3, when the machine stopped,
and its copy was lost, so its last routing run and fault checks have no
result.

What passed
-----------

The clock tree stage was route 15's: 983 hold buffers and 64,066 cells.
``make cts-checks`` passed on its netlist (SLVT 11.14%, 16 chains of 404 to
405 flops, ``scan-flush`` with 0 mismatches), and both bad inputs failed as
expected. Global routing added 67 hold buffers (route 14: 66). In
``signoff``, equivalence, the RTL and gate-level benches, routing (0
violations), DRC, LVS, power, IR drop, clocks and slack (36 of 36) passed.
The ECO took setup at SS from −40.7 ps to +5.6 ps with 879 swaps to SLVT
(route 12: 970).

=================================  ======================  ======================
Figure                             Route 12                Route 17
=================================  ======================  ======================
Cells without fill and taps        67,081                  64,354
Cell area                          8,444.7 um2             8,250.4 um2
Power at TT, workload              54.84 mW                54.77 mW
Clock power                        4.94 mW                 4.92 mW
IR drop, worst rail                1.90%                   1.90%
Setup func at SS / TT / FF         +5.1 / +301.0 / +373.9  +5.6 / +300.5 / +371.5
Setup shift at SS                  +4,413.2 ps             +4,413.8 ps
Hold at SS / TT / FF               +25.0 / +14.9 / +6.4    +24.0 / +14.5 / +6.2
Clock skew (signoff)               30.3 ps                 32.4 ps
Port register skew                 17.3 ps                 16.3 ps
Clock slew                         42.4 ps                 41.7 ps
Signal wire                        697,170 um              695,554 um
SLVT share                         12.40%                  12.88%
Slew pins over at SS               0                       27
Trunk shapes below M6              0                       101
=================================  ======================  ======================

Timing is in ps, from ``signoff`` on the ECO's database.

Not run and unchecked
---------------------

- Stage times were not read before the build folder was lost with the
  machine, so only the whole run's time is given.
- ``make report-skew``, ``make report-chain-hold`` and the pictures were not
  run on this build.
- The slew margin of 40% at global routing has not been tried on route 17's
  database. Route 19 is its first run.
