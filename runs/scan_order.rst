Scan chains ordered by clock branch
===================================

Route 12 carried 3,814 hold buffers, 2,867 of them on scan chains alone. The
chains were stitched by location after the first global placement, before
the clock gates were split and before the clock tree existed, so neighbouring
flops of a chain often sat on different clock gates, on different leaf
buffers, or on different trees. This record traces where those buffers come
from, and gives the clock tree and global routing trials of the fix.

Trace on route 12
-----------------

``scripts/trace_chain_hold.tcl`` (``make report-chain-hold``) counts hold
buffers by what their chain of buffers ends at, and by master, and then
classes each of the 6,474 chain links (a scan port or a QN to the next SI).
It takes the chain-only hold buffers out, times each bare link to its SI pin
at FF in ``func`` (where ``scan_en`` is held at 0 and the SI hold arc still
applies), and splits the slack into skew and the slack that the link would
have at zero skew. Skew is the capture clock's late arrival less the launch
clock's early arrival and the common-path credit. A link is *met* when its
bare slack reaches the flow's 15 ps hold margin, *skew* when it would reach
it at zero skew, and *margin* when it would not even then.

The same script gives these counts on route 12's databases (all buffers are
``BUFx2_ASAP7_75t_R``, so the counts by master and by name agree):

=================  ======  ====  =====  =====  ========  =============
Route 12 stage     Total   SRAM  Chain  Other  Cells     Area (um2)
=================  ======  ====  =====  =====  ========  =============
Clock tree         3,618   188   2,733  697    66,701    8,396.8
Global routing     3,814   188   2,867  759    67,081    8,444.7
Final (after ECO)  3,814   188   2,867  759    67,081    8,444.7
=================  ======  ====  =====  =====  ========  =============

At the clock tree stage, 2,095 of the 6,474 links needed a buffer at FF, and
skew set 1,927 of them. By clock relation:

==================  =====  ====  ======
Relation            Met    Skew  Margin
==================  =====  ====  ======
Gated and free      472    1267  145
Two gates           1408   278   0
Two leaves          897    380   2
Same gate           420    0     0
Same leaf           1182   2     5
Scan port           0      0     16
==================  =====  ====  ======

The buffers on those links split 2,511 on skew-set links, 315 on margin-set
links and 254 on links that the trace finds met (these counts include
buffers that also drive functional pins). Skew dominates, and it comes mostly
from links between the register tree and the tree behind the clock gates.
The two trees part at the clock port, so such a link gets no common-path
credit and carries the derate of its whole clock path. At FF the gated
flops' early arrival averaged 131.7 ps and the free flops' 139.5 ps, with
late arrivals about 1.165 times the early ones, so a hop from a free flop to
a gated one had 7 to 20 ps of skew, and the reverse hop about 30 ps. Links
within one gate or one leaf had −0.4 to +0.8 ps. The skew histogram of the
links with and without buffers is in ``scan_order_trace.txt``.

Before anything changed, the new order was tried on route 12's clock tree
database with its chain-only hold buffers taken out. The trace then forecast
281 links that would still need a buffer (190 by skew and 91 by margin),
against 2,095, with the chain links 19.8 mm long in place of 24.4 mm
(Manhattan, QN to SI).

Fix
---

``flow/scan_order.tcl`` runs in the clock tree hook, after the tree is built
and the SDC is read again, and before timing repair. It groups the flops by
the clock gate (after the split into runs of at most 20) or leaf buffer that
drives them, and cuts the groups into 16 chains of 404 or 405 flops by the
height of their centre, splitting a group at a chain boundary. Each chain
leaves the east edge westward through the groups of the register tree, whose
clock arrives later, and comes back eastward through those of the gated
tree, so the one hop between the trees runs from the later clock to the
earlier. The group order is then improved by reversing short runs and moving
single groups a few places, against chain wire plus an estimate of each hop's
skew: the capture group's latest early arrival times 1.165 less the launch
group's earliest, both taken from their deepest shared clock driver. Skew
beyond 3 ps counts as 10 um of wire a picosecond. Within a group the flops
run by location from the previous group toward the next.

The chain ends are found from the scan ports through their buffers, not from
the order file, and the script writes ``scan_chains.txt`` again in place. It
is one of the clock tree stage's inputs. No hop needed a lockup latch, since
there is one clock.

Ordering the flops of each group by clock arrival instead of location cut the
links that need buffers from 281 to 174 in the same forecast, but made the
chain wire 30.9 mm. The longer wires did the work of the buffers, and since a
chain link carries the flop's functional toggles, the shorter order was kept.
Changing the skew estimate (ratio 1.11, allowance 0, weight 30) moved the
forecast between 278 and 305 links.

Trials
------

Both trials started from route 12's placement at commit 3561221, the clock
tree stage at 8 threads and global routing at 6. On the clock tree trial's
netlist, ``scan-flush`` passed (16 chains of 404 or 405 flops, 1,251 shifts,
0 mismatches), its bad input failed as expected, and ``check-cells`` passed
(SLVT 11.17%, 16 of 16 chains complete) with its bad input failing.

==========================  ===========  =======  ===========  =======
Hold buffers                Clock tree            Global route
--------------------------  --------------------  --------------------
Kind                        Route 12     Trial    Route 12     Trial
==========================  ===========  =======  ===========  =======
On scan chains only         2,733        259      2,867        270
On SRAM inputs              188          181      188          181
On other paths              697          509      759          556
All                         3,618        949      3,814        1,007
Cells                       66,701       64,032   67,081       64,318
Cell area (um2)             8,396.8      8,202.6  8,444.7      8,246.9
==========================  ===========  =======  ===========  =======

The trials ran the reorder of commit 3561221, whose walk from ``scan_out``
had the functional fault described at the end of this record. It touched the
tails of 6 chains, so the counts below are those of that netlist, not of a
correct one.

At the clock tree stage, 255 links still needed a buffer (182 by skew, 73 by
margin) against the forecast's 281. The chain-only buffers fell by 90.5%,
and those on skew-set links by 92.6%. Hold at FF with placement parasitics
was +11.9 ps in both modes, as on route 12's clock tree database, with no
violating endpoint. The clock tree stage's repair ended at +50.1 ps of setup
against its 50 ps margin and inserted 949 hold buffers. Global routing
inserted 58 more (route 12: 196) and ended at +50.0 ps.

What remains is 90 links between two leaf buffers, 37 between two gates and
48 within one gate set by skew, about 73 links set by the margin (16 of them
the scan ports, whose input delay sets them), and 14 hops between the trees.
A delay cell with more delay for its area than ``BUFx2`` would serve the
margin-set links, but the kit's ``HB*xp67`` cells are barred with every
``xp`` cell, and freeing them was not tried.

Chain ends
----------

Route 13, a ``make signoff`` of commit 3561221 from a clean clone, repeated
the clock tree trial exactly (949 hold buffers) and was stopped during global
routing, because 8 of its 16 chains started or ended 29 to 43 um short of the
east edge, against at most 4 um in route 12 outside the keep-out's bands. In a
band whose eastmost branches all sit behind clock gates, the register tree's
leg began at its own eastmost branch, well inside the block. Commit 73913d0
pins each end to a branch within 10 um of the band's eastmost one, taking a
branch of the other tree where a chain's own stops short. On route 12's clock
tree database, that put every chain end within 4 um of the edge except in the
two bands below the keep-out (103.5 to 125.9 um of 129.2, against 44.8 to
126.6 in route 12), with the forecast at 317 links that need buffers (200 by
skew, 117 by margin) and 19.9 mm of chain links.


Functional fault in the reorder
-------------------------------

Route 14, the ``make signoff`` of commit 73913d0, failed equivalence on 104
registers (run record *Route 14*). The walk back from ``scan_out`` passed
through a buffer on the old last flop's QN that also drove functional pins,
in 6 of the 16 chains, and the reorder moved that buffer's input. Neither
``scan-flush`` nor ``check-cells`` can see this, since the chains themselves
were right. Commit 96e5b17 fixes the walk, and the stage now compares every
pin's driver before and after the reorder and fails on any change but SI and
the pins that lead only to a ``scan_out`` port. The check failed as expected
with the old walk on route 12's clock tree database (``FLW-1098``) and passed
with the new one (``FLW-1097``, 177,312 pins). With the new walk, the forecast
on that database is 315 links that need buffers (199 by skew, 116 by margin),
against 317 with the old walk.

Route 15, the ``make signoff`` of commit 96e5b17 in a clean clone, passed the
new check at its clock tree stage (``FLW-1097``, 176,427 pins) and inserted
983 hold buffers there, 291 of them on scan chains only (route 12: 2,733),
with 64,066 cells and 8,205.1 um2. On that stage's netlist ``scan-flush`` and
``check-cells`` passed and their bad inputs failed as expected, and hold at FF
with placement parasitics was +11.9 ps in ``func``. The later stages of route
15 had not run when this record was written.
