Route 14: make signoff with the scan chains ordered by clock branch
===================================================================

Route 14 ran ``make signoff`` at commit 73913d0 in one go, in a fresh clone
beside the locked limits, with an empty ``build/`` folder and an empty HOME,
in 157.6 minutes. Its flow is release 1.1's with the scan chains ordered by
clock branch in the clock tree stage (run record *Scan chains ordered by clock
branch*). It failed: ``signoff`` gave ``SIGNOFF FAIL`` with 21 checks passed,
and the reorder had changed the function.

What failed
-----------

``signoff``::

    FAIL  equiv        fail registers: 104 of 6474 registers' next states differ from the synthesised netlist: ages.last_grant0[10], ages.last_grant0[25], ages.last_grant0[30], ages.last_grant0[33] ...
    FAIL  rtl          fail registers: 100 of 6490 registers' next states differ from the RTL
    FAIL  gatesim      fail final/test=workload: BENCH FAIL cycle 502: output issue1_valid dut=0 model=1
    ERROR power        the workload test=workload fails on the final netlist
    ERROR ir           the workload test=workload fails on the final netlist
    FAIL  electrical   fail slew/func/SS: 7 pins over; worst _087696_/A1 0.3424 ns (at most 0.32)
    FAIL  routing      fail rules/Corner_Spacing/M3: 1, clknet_3_6__leaf_clk and net12265 at 80.199 64.974 um
                       fail rules/Corner_Spacing/M6: 1, ages.older_than[305] and clknet_3_5__leaf_clk at 108.996 46.768 um
    SIGNOFF FAIL viq (not signed off): 21 passed; failed: gatesim, equiv, rtl, routing, power, ir, electrical

The registers that differ belong to entries 10, 25, 30, 33 and 39. In 6 of the
16 chains, ``scan_out`` left the old last flop through a buffer that
placement repair had put on its QN, and that buffer also drove 4 to 7
functional pins. The reorder walked back from ``scan_out`` through that
buffer and moved the buffer's input to the new last flop, so those pins then
saw another flop. The same moved nets are the likely cause of the slew
misses, since they now run from a flop elsewhere in the band. Commit 96e5b17
stops the walk at the first net that drives anything else, and makes the
stage fail unless every pin but SI keeps its driver and every moved pin leads
only to a ``scan_out`` port. With the old walk, that check fails on route
12's clock tree database (``FLW-1098 place13378/A moved to the last flop, but
it drives more than a scan_out port``), and with the new one it passes on
177,312 pins.

The two corner-spacing faults lie between clock nets and signal nets after
the trunk repair, whose last routing run reported 0 violations (``FLW-1086 0
shapes below M6 away from pins on the FIXED nets``). That run holds the trunk
as FIXED wiring, and route 12 ended it with 0 faults. Whether the router
leaves corner spacing against FIXED wiring unchecked, as it does against
special wiring, was not traced. This is the weakness listed in the README:
the repair's last run can leave faults that only ``signoff`` finds.

What passed
-----------

``scan-flush`` (16 chains, 0 mismatches), ``check-cells`` (SLVT 13.18% of
64,370 cells, 16 of 16 chains), ``check-routed`` (0 trunk shapes below M6, 0
of 25,091 M7 shapes on removed tracks), ``check-metal-only``,
``check-floorplan``, ``check-views`` and ``xcheck-netlist`` passed, and each
bad input failed as expected. In ``signoff``, slack (36 of 36), drc, lvs,
clocks, bench and coverage passed. Setup at SS was +5.7 ps after the ECO,
which swapped 1,124 cells to SLVT (route 12: 970), and hold at FF +5.2 ps.
These figures rest on a netlist whose function is wrong in 6 chains' tails.

Hold buffers
------------

The function is wrong in 6 small cones, so these counts are those of the
reorder as committed in 73913d0, not of a release. ``scripts/trace_chain_hold.tcl``
gives, against route 12 at the same stage:

==============================  ==============  ==============
Stage and figure                Route 12        Route 14
==============================  ==============  ==============
Clock tree, all hold buffers    3,618           985
Clock tree, chains only         2,733           293
Global route, all hold buffers  3,814           1,051
Global route, chains only       2,867           309
Global route, cells             67,081          64,370
Global route, cell area         8,444.7 um2     8,254.0 um2
==============================  ==============  ==============

Hold at FF with placement parasitics was +11.9 ps at the clock tree stage
and +11.0 ps at global routing, in both modes, with no violating endpoint.
``scan-flush``, its bad input and ``check-cells`` passed on the clock tree
stage's netlist, and every chain end lay within 4 um of the east edge except
in the two bands below the keep-out.

Stage times
-----------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis              6.1
floorplan              1.9
placement              15.0
clock tree             9.9
global route           32.5
detailed route         38.9
trunk repair           16.9
filler and final       4.7
ECO                    5.3
views                  3.8
project checks         6.7
signoff                16.1
=====================  =======

Times are read from the log files' last writes.

Not run and unchecked
---------------------

- Power at TT and IR drop were not measured, since the workload failed on
  the final netlist.
- Per-corner setup and hold figures were not read out beyond the worst
  slacks that ``signoff`` records.
- The loop register skew (``make report-skew``) was not run on this build.
