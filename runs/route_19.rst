Route 19: make signoff of the release 1.2 candidate
===================================================

Route 19 runs ``make signoff`` at commit f46f538 in one go, in a fresh clone
beside the locked limits, with an empty ``build/`` folder and an empty HOME,
from 11:48:40, on a machine with 15 cores at 2.0 GHz. Its flow is route 17's
with the two fixes of the run record *Route 17*: held nets give way around a
trunk fault against a supply wire, and the global routing stage repairs slew
to 60% of the limit.

Clock tree stage
----------------

The stage gave the same counts as routes 15 and 17 (983 hold buffers,
64,066 cells)::

    [INFO FLW-1097] Every pin but SI and the 16 scan_out path pins keeps its driver (176427 pins compared)
    [INFO FLW-1093] Reordered 6474 scan flops in 582 clock branches into 16 chains, 524 of 578 hops between groups over the allowance by the estimate, 2 idle buffers removed
    [INFO FLW-1094] Chain links from QN to SI: 24421.2 um before, 19898.1 um after (Manhattan)
    [INFO RSZ-0032] Inserted 983 hold buffers.

On a copy of that database, ``check-cells`` passed (SLVT 11.14% of 64,066
cells, 16 of 16 chains of 404 to 405 flops), ``scan-flush`` passed, and both
bad inputs failed as expected. ``make report-chain-hold`` gave, against route
12 at the same stages (run record *Scan chains ordered by clock branch*):

==============================  ==============  ==============
Stage and figure                Route 12        Route 19
==============================  ==============  ==============
Clock tree, all hold buffers    3,618           983
Clock tree, chains only         2,733           291
Clock tree, SRAM inputs         188             181
Clock tree, other paths         697             511
Global route, all hold buffers  3,814           1,052
Global route, chains only       2,867           306
Global route, SRAM inputs       188             181
Global route, other paths       759             565
Global route, cells             67,081          64,736
Global route, cell area         8,444.7 um2     8,307.5 um2
==============================  ==============  ==============

Every hold buffer is a ``BUFx2_ASAP7_75t_R`` in both runs, so the counts by
master and by name agree. The chain-only buffers fell by 89.4% at the clock
tree stage and by 89.3% at global routing. At the clock tree stage, 287 of
the 6,474 links were short of the 15 ps margin without their buffers (191 by
skew and 96 by margin), against 2,095 (1,927 by skew) in route 12. The
trace's forecast on route 12's clock tree database, with the fixed tail walk,
was 315 (199 by skew, 116 by margin). The links by clock relation at the
clock tree stage (met, skew, margin):

==================  =====  ====  ======
Relation            Met    Skew  Margin
==================  =====  ====  ======
Gated and free      12     9     0
Two gates           178    36    0
Two leaves          251    92    0
Same gate           2695   53    79
Same leaf           3051   1     1
Scan port           0      0     16
==================  =====  ====  ======

Global routing
--------------

The stage's ``repair_design`` at the new margin found 376 slew violations
(route 17: 117) and inserted 589 buffers (route 17: 208)::

    repair_design -verbose -cap_margin 20 -slew_margin 40
    [INFO RSZ-0034] Found 376 slew violations.
    [INFO RSZ-0039] Resized 115 instances.
    [INFO RSZ-0038] Inserted 589 buffers in 298 nets.

Setup repair then started at −2.7 ps against its 50 ps aim and took 51
minutes to reach it (443 cells swapped to a faster threshold, 96 sized up,
12 buffers), and hold repair added 69 buffers. The stage ended at +49.9 ps
with overflow 0.

Trunk repair
------------

Detailed routing ended with 0 violations after 67 minutes. The repair found
112 shapes below M6 on 19 of the 59 trunk nets. Pass 1 met the same fault as
route 17, a trunk wire of ``clk_regs`` on M6 beside the VDD strap, but each
round named a signal net as well, so each round took one out, and the third
round ended clean::

    [INFO FLW-1074] Trunk repair pass 1, round 1: 2 faults
    [INFO FLW-1074] Trunk repair pass 1, round 2: 1 faults
    [INFO FLW-1070] 0 faults left, 0 more nets to take out
    [INFO FLW-1074] Trunk repair pass 2, round 1: 0 faults

Round 1 named VDD and ``_022087_``, round 2 ``net9668``, and round 3, with
both out, had 0. The give-way around a supply fault (``FLW-1108``) was not
needed.

What failed
-----------

Pass 3 routed the two nets taken out, and the repaired wiring of 21 nets went
into the patched DEF. The stage's last routing run on the whole patched
design then stopped 8 minutes in, at 70% of its first iteration, on a pin of
a net that no pass had touched::

    [INFO FLW-1057] Wiring of 21 nets replaced in .../5_2_route_patched.def
    [ERROR DRT-1231] Pin entries.entry\[14\].next_group\[4\]$_DFFE_PP_/SE does not have access point
    [ERROR FLW-1081] Detailed routing of the patched design failed: child process exited abnormally

The pin is the scan enable of a flop at (71.6, 55.9) um, on the scan-enable
leaf net ``scan_enable_1_384_net``, far from the 2 nets taken out and the
``clk_regs`` fault at (64.3, 70.6) um. The error stopped ``make signoff`` at
16:24, after 5 hours 36 minutes, so filler, the final stage, the ECO, the
views, the project's checks and ``signoff`` did not run. Route 19 has no
sign-off figure, and its routed database is not a release.

Why the router found no access point for this pin was not traced. For an
ECO's routing run on a routed block, destroying the wiring of the nets so
named and running again is the known way round this error.

Fix
---

The stage's last routing run now reads the router's log when it fails. Each
pin named in a ``DRT-1231`` error has its net taken out, as a net in a fault
against the trunk is, and the run starts again, at most 3 times
(``FLW-1110``). Any other failure still stops the stage (``FLW-1081``).

Trial
-----

The committed ``cleanup`` and ``trunk_faults`` procedures, taken from
``flow/trunk_repair.tcl`` of commit 7968389, ran on route 19's patched DEF
and routed database at 14 threads, as the stage runs them::

    [INFO FLW-1080] Detailed routing of the patched design, round 1, attempt 1, log in .../5_2_trunk_cleanup_round1_attempt1.log
    [WARNING FLW-1110] Pin entries.entry\[14\].next_group\[4\]$_DFFE_PP_/SE has no access point, so net scan_enable_1_384_net is routed again
    [INFO FLW-1080] Detailed routing of the patched design, round 1, attempt 2, log in .../5_2_trunk_cleanup_round1_attempt2.log
    [INFO FLW-1106] Round 1: 1 faults between the trunk and other nets, 1 nets to route again

The first attempt stopped on the same pin as route 19, about 8 minutes in.
The second, with the scan-enable net's wiring destroyed, ended its first
iteration with 33 violations and the next with 0, and reported 0 shapes
below M6 on the 59 FIXED trunk nets (``FLW-1086``), in 26.8 minutes. The
whole-die check then found 1 fault against the trunk out of 197 markers, a
corner-spacing fault on M4 between ``clknet_5_24_0_clk_regs`` and
``net14613`` at (71.40, 84.79) um, so the stage would run a second cleanup
round with ``net14613`` taken out. Run so on the trial's DEF, that round
ended its first iteration with 12 violations and the next with 0, again
with 0 trunk shapes below M6, in 26.6 minutes, and the check then found no
fault against the trunk among 196 markers::

    [INFO FLW-1106] Round 2: 0 faults between the trunk and other nets, 0 nets to route again

The stage would therefore have ended with the repair kept. ``check-routed``,
``signoff`` and the later stages were not run on the trial's DEF.

Stage times
-----------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis              12.3
floorplan              3.4
placement              23.8
clock tree             17.1
global route           73.4
detailed route         67.1
trunk repair, stopped  78.2
=====================  =======

Times are read from the log files' last writes. The clock tree and global
routing traces ran beside the flow.

Not run and unchecked
---------------------

- Every stage after the trunk repair, and ``signoff``: none ran.
- The hold buffers on the final database, cells, area and power after
  routing, the loop and port register skew, and the trunk and removed-track
  counts were not measured.
