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
=====================  =======

Times are read from the log files' last writes. The clock tree and global
routing traces ran beside the flow.

State when this was written
---------------------------

The trunk repair's pass 3 had started at 16:11. The cleanup routing run,
the check for faults against the trunk, filler and the final stage, the
ECO, the views, the project's checks and ``signoff`` had not run, so no
sign-off figure of route 19 is given here.
