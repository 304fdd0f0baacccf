Route 10: make signoff in one go from a clean checkout
======================================================

Route 10 is the release run. ``make signoff`` ran at commit b9e99cf in a
fresh clone with an empty ``build/`` folder and an empty HOME, from synthesis
to the whole ``signoff run``, in 258.3 minutes. ``signoff`` gave SIGNOFF PASS
with 27 checks passed. ``make signoff`` failed on one step of the project's
own, ``check-routed``, since 38 clock trunk segments lie below M6. Every other
project check passed. The block is therefore not signed off.

How the run went
----------------

The run started at 23:51 and ended at 04:10. Synthesis, floorplan and
placement ran again from the RTL, and from the clock tree on the run gave the
same figures as route 9, which had reused route 8's placement: the same
router fault counts, ECO swaps and slack. It is the first run of commit
77a57af, which names each rebuilt scan-enable net apart from its buffer. Every
check that reads the final netlist, which route 9's doubled names had
stopped, now passed on the committed flow::

    PASS  structure    7 of 7 items passed, 69 s
    PASS  crossings    4 of 4 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  electrical   13 of 13 items passed, 437 s
    PASS  slack        36 of 36 items passed, 439 s
    PASS  gatesim      24 of 24 items passed, 1025 s
    PASS  routing      6 of 6 items passed, 1240 s
    SIGNOFF PASS viq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: check-routed

``lock`` was not applicable in the clone, which has no locked copy beside
it. ``record`` wrote the 15 figures to ``runs/signoff.csv``, and they equal
the committed ones.

The project's checks on the final layout::

    PASS removed M7 tracks: 0 of 23976 M7 wire and via shapes on removed tracks
    FAIL clock trunk layers: 38 trunk wire segments on M1 to M5 outside pin access, 1781 within 1.000 um of a pin
    PASS SLVT share: 12.34% of 67081 cells (LVT 16334, RVT 42471, SLVT 8276, other 0), limit 28%
    PASS scan chains: 16 of 16 chains complete, lengths 404 to 405 flops
    SCAN FLUSH PASS
    XPROP PASS
    check_views: PASS

Each bad input (``check-floorplan-bad``, ``check-views-bad``,
``check-routed-bad``, ``check-cells-bad``, ``scan-flush-bad``) failed as
expected.

Figures
-------

=========================================  =========================
Figure                                     Route 10
=========================================  =========================
Setup, func, SS / TT / FF                  +5.3 / +302.4 / +374.7 ps
Setup, shift, SS                           +4,414.6 ps
Hold, SS / FF, both modes                  +21.9 / +4.9 ps
Port register skew, SS                     15.6 ps
Clock slew, TT                             42.5 ps, 0 pins over
Slew, SS                                   0 pins over, worst 0.311 ns
IR drop, VDD / VSS                         1.72% / 1.90%
Power, TT, workload                        54.8 mW
SLVT share                                 12.34% of 67,081 cells
Trunk segments below M6                    38 on 59 trunk nets
M7 shapes on removed tracks                0 of 23,976
DR faults by iteration (14 threads)        32,375, 8,981, 8,056, 251, 1, 1, 0
CTS hold buffers / GRT hold buffers        3,618 / 196
GRT wire length, overflow                  839,009 um, 0
ECO                                        −58.3 to +5.3 ps, 927 cells to SLVT (9 for slew)
Die, core                                  130.248 x 143.100 um, 18,053 um2 core
Utilization at the floorplan               48.19%
Model against block, SS                    within 0.8 ps at 8 ports
Loop register skew, SS                     33.2 ps over 3,460 registers
=========================================  =========================

``make report-skew`` ran on this build after the run::

    loop           3460     239.1     272.3      33.2
    Worst register clock slew: 63.0 ps at entries.entry[24].done[5]$_SDFF_PP0_/CLK

Stage times
-----------

==========================  ===========  ========
Stage                       Threads      Minutes
==========================  ===========  ========
Synthesis                   8            11.8
Floorplan                   8            3.7
Placement                   8            25.9
Clock tree and repair       8            35.5
Global routing and repair   8            65.4
Detailed routing            14           67.6
Fill and final stage        8            6.5
ECO and its final stage     14           8.8
Views                       8            5.9
Project checks              8            about 6
``signoff run``             8            20.8
Whole run                                258.3
==========================  ===========  ========

Detailed routing took 67.6 minutes against route 9's 85.7, for the same
result; route 9 ran beside other runs.

Not run or not met
------------------

- The clock trunk count is 38 against 0. Three attempts have missed it:
  routing the trunk nets again alone on M6 and M7 in global routing (routes
  2 to 6), clock gates with no tree under them (route 7), and a repair inside
  the routed database (route 9's record, stopped). It stays in
  ``signoff/pending``.
- ``signoff run --release`` was run on this build after the run, from the
  project's own checkout, where the locked limits can be compared. It
  passed the lock and record checks too, and ended::

      SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  The release bars of ``signoff`` do not read the project's own pending
  row, so this line does not cover the trunk count.
- The SRAMs have a typical-only Liberty view, so their timing and power are
  estimates.
