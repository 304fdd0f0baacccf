Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV and 35 ps of setup
uncertainty. Placement rows use ideal clocks and parasitics estimated from
placement, and their hold figure, at the fast corner, is only an indication.
Route rows give the flow's own figures after repair on global-route
parasitics, with the built tree, and hold at the fast corner.

============  ======  ==================  ==========  ==========  =========  ========  ======  ===================
Run           DEPTH   Stage reached       WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC     Cell area (um2)
============  ======  ==================  ==========  ==========  =========  ========  ======  ===================
synth-depth   40-48   synthesis           not timed   not timed   not timed  none      none    see synth_depth.txt
place-48      48      detailed place      −28.2       −1.08       −14        none      none    11,048 (51%)
place-40      40      detailed place      +8.7        0           −14.0      none      none    7,702 (48.5%)
route-1       40      global route        +10.1       0           +15.0      0         none    not recorded
route-2       40      global route        +10.5       0           +15.0      0         none    not recorded
route-3       40      global route        +1.5        0           +15.0      0         none    not recorded
route-4       40      global route        −12.8 [#]_  not read    not read   0         none    not recorded
route-5       40      GDS [#]_            −91.9       −27.41      +8.7       0         25,634  9,608 (52%)
frozen        40      global route        +10.0       0           +15.0      0         none    8,691 (48%)
route-6       40      GDS [#]_            −95.4       −37.75      +7.9       0         13,861  9,489 (53%)
route-7       40      GDS [#]_            −38.2       −4.70       +4.9       0         0       8,420 (51.6%)
route-8       40      GDS and ECO [#]_    +5.5        0           +1.7       0         0       8,451 (51.7%)
route-9       40      GDS and ECO [#]_    +5.3        0           +4.9       0         0       8,445
route-10      40      GDS and ECO [#]_    +5.3        0           +4.9       0         0       8,445
route-11      40      GDS and ECO [#]_    +5.1        0           +6.4       0         2       8,445
route-12      40      GDS and ECO [#]_    +5.1        0           +6.4       0         0       8,445
route-13      40      global route        not read    not read    not read   0         none    not recorded [#]_
route-14      40      GDS and ECO [#]_    +5.7        0           +5.2       0         2       8,254
route-15      40      global route        not read    not read    not read   not read  none    not recorded [#]_
route-16      40      global route        not read    not read    not read   not read  none    not recorded [#]_
route-17      40      GDS and ECO [#]_    +5.6        0           +6.2       0         0       8,250
route-18      40      placement [#]_      not read    not read    not read   none      none    not recorded
route-19      40      trunk [#]_          +49.9       not read    not read   0         none    8,308
route-20      40      GDS and ECO [#]_    +5.8        0           +8.5       0         0       8,165
route-21      40      global route [#]_   +50.3       not read    not read   0         none    8,165
route-22      40      global route [#]_   +50.3       not read    not read   0         none    8,168
route-23      40      GDS and ECO [#]_    +7.2        0           +7.2       0         0       8,168
============  ======  ==================  ==========  ==========  =========  ========  ======  ===================

.. [#] Stopped during setup repair on global-route parasitics, which started
   from −198.6 ps.
.. [#] Detailed routing cut after iterations 0 and 1. Timing from signoff
   with extracted parasitics, setup at SS and hold at FF.
.. [#] The frozen RTL. Detailed routing cut after iterations 0 and 1. Timing
   from signoff with extracted parasitics, setup at SS and hold at FF.
.. [#] The frozen RTL, with matrix bands, gates without trees and detailed
   routing run to convergence (0 violations after iteration 6). Timing from
   signoff with extracted parasitics, setup at SS and hold at FF. The area
   column counts the cells without fill and taps, and the utilization adds
   taps and SRAMs.
.. [#] The frozen RTL through ``make signoff``, with split clock gates, the
   grid clear of the core's top edge, detailed routing run to convergence
   (0 violations after iteration 5) and the threshold ECO. Timing from
   signoff on the ECO's database, setup at SS and hold at FF. Before the ECO
   the routed database read −60.4 ps.
.. [#] Route 8's placement with the scan-enable tree built again after the
   clock tree, and slew swaps in the ECO. Timing from signoff on the ECO's
   database, setup at SS and hold at FF. The final netlist gave 682
   scan-enable buffers and their nets the same names, which stopped the
   netlist checks. With the names mended by hand, every check passed but
   for a stale pending row.
.. [#] ``make signoff`` in one go from a clean checkout at commit b9e99cf,
   the release run. ``signoff`` gave SIGNOFF PASS, and ``check-routed``
   failed on 38 trunk segments below M6. Timing from signoff on the ECO's
   database, setup at SS and hold at FF.
.. [#] ``make signoff`` in one go from a clean checkout at commit bddcf86,
   with the clock trunk repair after detailed routing. The trunk count fell
   to 0, and ``signoff`` failed its routing and DRC checks on 13
   corner-spacing faults between rerouted and held wires. The DRC column
   counts the deck's markers. Timing from signoff on the ECO's database,
   setup at SS and hold at FF.
.. [#] ``make signoff`` in one go from a clean checkout at commit 3d81aaf,
   the release run of release 1.1, with the trunk repair and its last
   routing run on the whole design. Every step passed, ``signoff`` with
   SIGNOFF PASS. Timing from signoff on the ECO's database, setup at SS and
   hold at FF.
.. [#] ``make signoff`` from a clean checkout at commit 3561221, the scan
   chains ordered by clock branch, stopped in global routing because 8
   chains ended short of the east edge.
.. [#] ``make signoff`` in one go from a clean checkout at commit 73913d0.
   ``signoff`` gave SIGNOFF FAIL: the reorder had moved functional pins in 6
   chains' tails (equivalence, gate-level bench, power and IR), 7 slew
   misses, and 2 corner-spacing faults after the trunk repair. Timing from
   signoff on the ECO's database, setup at SS and hold at FF.
.. [#] ``make signoff`` from a clean checkout at commit 96e5b17, with the
   fixed tail walk. Its clock tree stage passed the pin driver proof and
   ``cts-checks`` (run record *Scan chains ordered by clock branch*). The
   run was cut off during global routing and not restarted.
.. [#] ``make signoff`` from a clean checkout at commit 2f8b915, the same
   flow as route 15, stopped during global routing so that the release run
   would carry the check for faults against the trunk (run record *Trunk
   repair: faults that the last routing run passed*).
.. [#] ``make signoff`` in one go from a clean checkout at commit 6c68724,
   with the check for faults against the trunk. ``signoff`` gave
   ``SIGNOFF FAIL`` on 27 slew pins over the limit, and the trunk repair was
   dropped on a fault against a VDD strap, so ``check-routed`` failed on 101
   trunk shapes below M6. Timing from signoff on the ECO's database, setup at
   SS and hold at FF.
.. [#] ``make signoff`` from a clean checkout at commit a36599f, stopped
   during placement so that the release run would carry the slew margin at
   global routing of commit f46f538.
.. [#] ``make signoff`` in one go from a clean checkout at commit f46f538,
   the release 1.2 candidate, stopped in the trunk repair's last routing run
   by a pin without access point (DRT-1231). Its figures are the flow's own
   at global routing, with the cell area of that stage's database.
.. [#] ``make signoff`` from a clean checkout at commit 8c32b3c, the mended
   select with the padding set at the clock tree and global routing stages.
   Global routing stopped on 2 overflowing gcells, and the run went on from
   the clock tree stage at commit 0ffdad6, which allows 60 rounds of
   overflow removal. Detailed routing ended with 0 violations. The trunk
   repair was started again at commit dc805d4, stopped in its pass 3, and
   run again from pass 3 at commit 70c8bfb as a trial that took passes 1
   and 2 from that run. ``check-routed`` passed on the final database, and
   ``signoff`` gave ``SIGNOFF FAIL`` on slew alone (18 pins at SS, worst
   0.464 ns). Timing from signoff on the ECO's database, setup at SS and
   hold at FF.
.. [#] ``make signoff`` in one go from a clean checkout at commit dc805d4,
   stopped at the start of detailed routing. Its netlist, clock tree and
   global routing databases equal route 20's but for names that carry the
   clone's path, so its figures are route 20's at global routing.
.. [#] Route 20's placement, copied with its stamps into a fresh clone at
   commit 924a541, through the clock tree and global routing stages, with
   the scan-enable tree driven from one buffer beside the pin. The flow's
   own figures at global routing.
.. [#] ``make signoff`` in one go from a clean checkout at commit e3b1348,
   the release run of release 1.2, with the clock trunk routed first and
   the whole design routed once around it. Every step passed, ``signoff``
   with SIGNOFF PASS. Timing from signoff on the ECO's database, setup at
   SS and hold at FF.

The records below give the cause and the decision of each run.

- ``synth_depth.txt``: logic cells for DEPTH 40, 42 and 48, which set DEPTH
  to 40.
- ``place_48.rst``: the first placement at DEPTH 48, the wakeup-select loop's
  path, and why no fallback was needed.
- ``place_40.rst``: the placement at DEPTH 40 that this commit's flow gives,
  with ``place_timing.txt``, ``place_loop.txt``, ``place_area.txt`` and the
  picture ``place.png``.
- ``route_1.rst``: the first run past placement, which stopped in detailed
  routing at the pins of two SRAMs, and the clock trunk guides on M4 and M5.
- ``route_2.rst``: the same SRAM pins failing with the rows cut back, the M5
  track rule that followed, and the tree without its spacing rule.
- ``route_3.rst``: the mirrored macros routing, an unmirrored one failing, and
  the M5 track rule applied to both macros of each pair.
- ``signoff_whole_1.txt``: the whole sign-off run of this state, which could
  judge only what needs no routed database. Design, bench, coverage, mutants,
  size and the lock passed, and so did the bench on the synthesized netlist.
- ``route_4.rst``: every SRAM clear of M5 tracks over its pins, placement
  (``place_route4.png``), and a global route whose loop timing fell to
  −198.6 ps before repair; stopped in repair.
- ``route_5.rst``: the first pass to GDS, with the global-route layer
  settings that removed route 4's timing drop, detailed routing cut after
  two iterations, and the sign-off figures of the routed database. Its RTL is that of commit bc2b48e. The
  ``frozen`` row is the RTL of commit 32723c1 taken through global routing
  in a build of its own.
- ``route_6.rst``: the frozen RTL to GDS, with the SRAM pins on M4 tracks,
  M8 supply straps over the M6 ones, less of M2 and M3 offered to global
  routing and slew margins. Detailed routing again cut after two iterations,
  with 13,861 violations left. It holds the whole sign-off run's figures, and
  ``route_6_paths.txt`` the worst setup and hold paths at SS and FF.
- ``signoff.csv``: the figures of the last whole sign-off run, written by
  ``signoff run --record`` in ``make signoff``.
- ``route_7.rst``: the frozen RTL to GDS with the matrix bands of the plan,
  clock gates that drive their registers without a tree, repair aiming 50 ps
  above zero, and detailed routing run to convergence. It holds the whole
  sign-off run's figures, and ``route_7_paths.txt`` the worst setup and hold
  paths. The pictures ``place_route7.png`` (banded placement),
  ``place_unbanded.png`` (the same density without bands) are of this run.
- ``route_8.rst``: the release run, ``make signoff`` from an empty build
  folder: clock gates split along their rows, the supply grid clear of the
  core's top edge, the threshold ECO on the routed database, and the whole
  sign-off run's figures.
- ``route_9.rst``: route 8's placement with the scan-enable tree built again
  on the final placement and slew swaps in the ECO, the doubled names that
  stopped the netlist checks, and the trunk and slew repairs that route
  again, tried on route 8's database.
- ``route_10.rst``: the release run of release 1.0, ``make signoff`` in one
  go from a clean checkout, which gave the same figures as route 9 with the
  scan-enable names apart.
- ``trunk_repair.rst``: the clock trunk repair after detailed routing, tried
  on route 9's routed database after route 10: 38 trunk segments became 2,
  and the checks on the repaired database found one short in LVS.
- ``trunk_repair_2.rst``: the routed check extended to patches and via
  metal, the causes of the first trial's faults, and the repair tried again
  on route 10's rebuilt database: 0 trunk shapes below M6, and 13
  corner-spacing faults against held wiring.
- ``route_11.rst``: ``make signoff`` in one go from a clean checkout with the
  trunk repair, the run that decided to keep the repair off.
- ``trunk_repair_3.rst``: the repair with one more detailed routing run on the
  whole patched design, the trunk held as FIXED wiring, tried on route 11's
  database: 0 trunk shapes below M6 and ``SIGNOFF PASS`` on the copy.
- ``route_12.rst``: the release run of release 1.1, ``make signoff`` in one
  go from a clean checkout with the trunk repair on by default, in which
  every step passed.
- ``scan_order.rst``: the trace of route 12's chain hold buffers, the chain
  order by clock branch, its clock tree and global routing trials, route 13
  and the chain ends, and the functional fault that route 14 found, with
  ``scan_order_trace.txt``.
- ``route_14.rst``: ``make signoff`` in one go with the chains ordered by
  clock branch, which failed on the reorder's functional fault.
- ``trunk_repair_4.rst``: the 2 corner-spacing faults that route 14's last
  routing run passed, and the check of the routed design for faults against
  the trunk that now follows it, tried on route 14's database.
- ``route_17.rst``: ``make signoff`` with the check for faults against the
  trunk, which failed on slew misses after extraction and on a trunk fault
  against a supply strap, and the two fixes that followed.
- ``route_19.rst``: ``make signoff`` with both fixes of route 17, the release
  1.2 candidate: hold buffers by kind at the clock tree and global routing
  stages against route 12, the trunk repair's rounds, and the pin without
  access point that stopped its last routing run.
- ``route_20.rst``: ``make signoff`` of the mended select with the padding
  set at every stage that legalizes: the padding count with and without it
  at the clock tree stage, the overflow that it caused at global routing and
  the 60 rounds that cleared it, hold buffers by kind against routes 12
  and 19, the trunk repair's faults after pass 2 and in pass 3 and the
  trial of their fixes, the ECO, the sign-off that failed on slew, and
  route 21, which repeated it from a clean checkout up to global routing.
- ``trunk_first.rst``: the clock trunk routed before the other nets, tried
  on route 20's global routing database: the trunk alone from DEF, the
  attempt in the detailed routing session that crashed, and the route
  stage up to its run of the whole design.
- ``route_22.rst``: route 20's placement through the clock tree and global
  routing with the scan-enable tree driven from the pin.
- ``route_23.rst``: the release run of release 1.2, ``make signoff`` in one
  go with the clock trunk routed first, in which every step passed: the
  trunk, the routing run around it and the fault it left, the ECO, the
  sign-off and the figures against route 12. ``signoff.csv`` holds its
  figures. ``route.png`` (the final database as the flow's last stage draws
  it), ``clock.png`` (the clock nets by layer, the tree's buffers and the
  gates) and ``scan_chain.png`` (chain 8, its flops by clock tree, links
  within a branch in grey and hops between branches in orange, hold buffers
  in red) are of its final database, drawn by ``make report-route`` and
  ``make report-pictures``.
