Trunk repair: faults that the last routing run passed, on route 14's database
==============================================================================

Route 14's trunk repair ended its last routing run with 0 violations, and
``signoff`` then found 2 corner-spacing faults between trunk nets and other
nets::

    FAIL  routing      fail rules/Corner_Spacing/M3: 1, clknet_3_6__leaf_clk and net12265 at 80.199 64.974 um
                       fail rules/Corner_Spacing/M6: 1, ages.older_than[305] and clknet_3_5__leaf_clk at 108.996 46.768 um

Cause
-----

Both trunk nets were among the 23 that the scratch passes routed again, and
both faulty shapes are theirs. ``clknet_3_6__leaf_clk`` got a new M2 and M3
stack at a buffer pin (M3 at x = 80.217 um up to the via at y = 64.956 um)
one track from an M3 via of ``net12265``, whose wiring is the same in the
held DEF, the patched DEF and the final DEF. The scratch sessions held
``net12265`` as special wiring, so they could not see the fault, as in route
11. The last routing run then saw both wires and still reported 0.

Three probes on route 14's files, at 8 threads:

- The router's checker (``drt::check_drc``) on a 20 x 20 um box around the
  M3 fault of the cleaned DEF reported it with the trunk as FIXED wiring and
  again with every net as ROUTED.
- The last routing run repeated on the cleaned DEF with its gcell grid moved
  by half a gcell (285 nm in x and y) ended iteration 0 with 0 violations
  and left both faults. So the grid's edges were not the cause.
- The checker on the whole die, with tiles of about 20 um, took 53 s with
  the reading of the DEF, at 14.6 GB resident at most. It gave 190 markers, and exactly 2 of them name a trunk net: the 2 that ``signoff``
  found. The others are the checker's false markers at its tiles' edges,
  which ``signoff`` leaves out.

So the router leaves a fault between a FIXED trunk wire and a wire that it
has no reason to rip up. Which of the router's rules skips it was not read.

Fix
---

Commit 6c68724 checks the routed design after the last routing run, with the
router's checker on the whole die (``flow/trunk_faults.tcl``). Each marker
that names a trunk net and another net, not a supply, puts the other net on
a list. That list loses its wiring in the next routing run
(``flow/trunk_cleanup.tcl`` with ``VIQ_GIVE_WAY_NETS``), so the router must
route it again around the FIXED trunk. Up to 3 checks run. A false marker at
a tile edge can cost a net one reroute, and no more. If faults against the
trunk are still listed after the third check, the stage says so
(``FLW-1107``) and keeps the repaired wiring, since dropping the repair
brings back trunk shapes below M6, and ``signoff`` judges.

Trial
-----

The loop's procedures, taken from the committed ``flow/trunk_repair.tcl``,
ran on route 14's routed database and its cleaned DEF, at 8 threads::

    [INFO FLW-1106] Round 1: 2 faults between the trunk and other nets, 2 nets to route again
    [INFO FLW-1103] 2 nets taken out to route again
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1086] 0 shapes below M6 away from pins on the FIXED nets
    [INFO FLW-1106] Round 2: 0 faults between the trunk and other nets, 0 nets to route again

The 2 nets were ``net12265`` and ``ages.older_than[305]``. Iteration 0 of
the second routing run made 61 violations while routing them, and the next
iterations removed them all. That run took 14.9 minutes (route 14's last
run: 7.2) at 24.6 GB at most, and each check took about a minute. The
whole-die marker count fell from 190 to 188.

============================================  ============  ============
Figure                                        Route 14      This trial
============================================  ============  ============
Faults against the trunk (checker)            2             0
Trunk shapes below M6 outside pin access      0             0
Markers of the whole-die check                190           188
Time added to the stage                       none          17.4 min
============================================  ============  ============

Not run
-------

``signoff`` was not run on the trial's DEF, and the trial's DEF did not go
on to filler, the ECO or the views. The whole stage runs in route 17, the
``make signoff`` of commit 6c68724.
