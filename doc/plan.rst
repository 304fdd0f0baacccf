Coolabah-VIQ plan
=================

Coolabah-VIQ is the issue queue of one core's vector unit in a 64-core server
processor, with one instance in each core. It takes up to two cracked vector
micro-ops a cycle from rename over a credit-based dispatch link, holds them in
``DEPTH`` entries (40 in this design), and issues one 512-bit element group a
cycle on each of two issue ports. A micro-op writes one vector register of eight
element groups, so it issues eight times. Group *g* of a consumer may issue once
every producer of that consumer has completed its own group *g*, so a chain of
dependent micro-ops overlaps group by group.

Readiness is kept in a dependence matrix of flip-flops, with an eight-bit done
thermometer for each producer. Order is kept in an age matrix of pair bits, with
one select plane for each issue port. The wakeup-select loop runs in one cycle
from the registered progress of every entry, through ready and the oldest-ready
pick, to the advance of the granted entry's next group. The 92-bit payload of a
micro-op stays out of the matrices. It is written at allocation into eight
``fakeregfile_32x46`` SRAMs and read after select.

The block is one flat level, ``viq``, written in Verilog and closed with
OpenROAD-flow-scripts on ASAP7 at 800 MHz (1.25 ns) at SS, 0.63 V and 100 C with
5% OCV. Its synthesized netlist has 52,679 logic cells (60,972 with buffers)
and the eight macros, and the block has full scan and clock gating on entry
state. What is seen at the ports, cycle by cycle, is specified in the
Coolabah-VIQ interface, and this plan does not repeat it.

Synthesis has been run at 40, 42 and 48 entries, and ``DEPTH`` was set from those
counts (section DEPTH). The sizes and margins below are derived from the
synthesized netlist at 40 entries where it gives them, and otherwise from the
unit estimates and the installed kit's Liberty and LEF files. A figure that rests
on an estimate says so, and the run that will replace it is named. This plan
gives no placement or timing result. Those are kept in the run records.

Units
-----

=================  ================================================================  ======  ======
Module             Contents                                                          Cells   Flops
=================  ================================================================  ======  ======
``viq_dispatch``   input registers of both slots, decode, micro-op buffer of 10,     6,580   1,346
                   configuration queue of 2, credit return
``viq_alloc``      free-entry pick (one even and one odd a cycle), port steering     7,600   448
                   with counts of the valid entries in all and on port 1 (0 to 40),
                   producer table (64 x valid and entry), source lookup,
                   flushed-writer match, dependence-row and age-row build
``viq_entry``      for each entry valid, port, either-port flag, destination and     4,500   1,520
                   its valid bit, wait-all, whole-result flag, next group (0 to 8),
                   done thermometer, granted count and flushed, with ready and the
                   completion match
``viq_depmatrix``  40 x 39 dependence bits (the diagonal is not stored), done mux    17,100  1,561
                   and blocking reduction for each row, column clear
``viq_agematrix``  40 x 39 / 2 pair bits, two oldest-ready select planes, flush       8,500   860
                   younger set
``viq_payload``    eight SRAM wrappers, write registers, read address, bank mux,     3,200   420
                   issue output registers
``viq_config``     configuration registers, throttles and phase counter, four        3,900   290
                   48-bit event counters, status replies with the occupancy
                   (0 to 40)
``viq``            port registers, reset register, wiring                            1,300   29
Total                                                                                52,679  6,474
=================  ================================================================  ======  ======

The flops are counted by instance name in the netlist of the flow's synthesis at
40 entries, the RTL's default (variant ``base``), and the total of cells is that
netlist's logic cell count as signoff's size check gives it, buffers and ties
aside. The cells of each unit are estimates. The first estimates at 48 entries
are scaled to 40 by the rule of section DEPTH and then raised in proportion to the
measured total, since the count at 48 entries came out 29% above them. The
oldest-ready select of commit 5457d5a, which dropped the last-grant term,
took 1,356 cells from the total, and they are taken from the age matrix's
estimate. The RTL holds 6,490 flops at 40 entries, and synthesis removes the 16 bits of the status
reply register that are always zero (63:48). The netlist also holds 167 clock
gates.

The SRAM and the clock gate sit behind the wrappers ``viq_sram_2p`` (the kit's
``fakeregfile_32x46``) and ``viq_clock_gate`` (an ``ICG*_ASAP7_75t_L`` cell).

The total leaves out the 8,293 buffers and ties of the synthesized netlist,
which holds 60,972 cells in all, and the hold buffers and clock tree that come later. Every
SRAM input needs 50 ps of hold at every corner, which takes up to five buffers an
input on about 460 inputs, and the scan shift paths need about 1,700 more (both
estimates). The routed count may therefore reach about 65,000 cells (see the
Coolabah-VIQ design review, finding 14). The matrices make up about 25,600 of the
52,679 logic cells (estimate) and grow with the square of ``DEPTH``, which is why
``DEPTH`` was set from the first synthesis (section DEPTH).

Pipeline
--------

The table follows one micro-op that rename sends in cycle *n*.

======  ===================  ===========================================================================
Stage   Cycle                Work
======  ===================  ===========================================================================
D       *n* + 1              The slot is held in the input register at the north pins and decoded. A
                             micro-op enters the buffer at the end of the cycle, and a configuration
                             packet the configuration queue.
B       *n* + 2 and later    The micro-op waits in the buffer. It can take an entry in its first cycle
                             there.
A       the cycle in which   Up to two micro-ops take one even and one odd free entry. Producer lookup
        it leaves the        and the row builds run, and entry state, dependence row, age bits and
        buffer               producer table are written at the end of A. The payload enters the write
                             register at the end of A and both copies' SRAMs at the end of A+1.
S       A+1 at the earliest  Wakeup and select: ready, the pick for each port, the next-group advance.
                             The grant is registered.
R       S+1                  The grant is encoded to an entry index, and the read address goes to the
                             port's copy of the payload.
O       S+2                  The read data passes the bank mux into the issue output register.
issue   S+3                  The group is on the issue port.
======  ===================  ===========================================================================

=========================================  ============================================  ====================
From                                       To                                            Cycles
=========================================  ============================================  ====================
Micro-op on the dispatch pins (*n*)        Earliest allocation                           *n* + 2
Allocation (A)                             Earliest select                               A+1
Allocation (A)                             Earliest issue                                A+4
Payload write (edge at the end of A+1)     Earliest read of that word (end of A+2)       one edge apart
Completion on the pins (C)                 Done bit set                                  end of C+1
Completion on the pins (C)                 Dependent granted                             C+2
Completion on the pins (C)                 Same group of the dependent on its port       C+5 (required C+6)
Allocation (*a*)                           ``credit_uop`` for that micro-op              *a* + 1
Allocation (*a*)                           Allocation of the micro-op sent on it         *a* + 4
Configuration packet on the pins (*n*)     Takes effect, read reply                      *n* + 2, *n* + 3
Flush on the pins (*n*)                    Takes effect                                  *n* + 1
=========================================  ============================================  ====================

Wakeup latency. A completion in cycle C is registered at the end of C, judged
and written into the producer's done thermometer at the end of C+1, and a
dependent is selected in C+2. R, O and the issue cycle follow, so the group is on
the port in C+5, one cycle inside the requirement of six. Each port grants its
oldest ready entry, so a younger micro-op that is issuing its groups on the
dependent's port does not hold the dependent back.

Credit loop. A micro-op that leaves the buffer by allocation in cycle *a* owes a
credit, which is on ``credit_uop`` in *a* + 1. Rename sends a new micro-op on it
in *a* + 2, the slot is decoded in *a* + 3, and it can be allocated in *a* + 4.
Each credit therefore goes round in four cycles, and eight credits carry two
micro-ops a cycle. The buffer holds 10, twice a loop of five, so the rate also
holds when rename registers a credit before it spends it.

Payload order. An entry allocated in A is selected in A+1 at the earliest, and
its word is read at the edge that ends A+2. The write lands at the edge that
ends A+1, so the read always sees the new payload.

Wakeup-select loop
------------------

The loop starts at registered state and ends one cycle later at the next-group
register of each entry and the last-grant register of each port. Its steps are
these:

1. The next group *g* of entry *i* (or 7 when ``wait_all`` is set) is decoded to
   one of eight lines that run along row *i*.
2. Each dependence bit (*i*, *j*) blocks entry *i* unless producer *j* has
   completed group *g*. The 39 blocking terms of the row are reduced to one.
   One gate at the start of each column shows a free producer as complete,
   since its column is cleared a cycle after the free, and hides every group of
   a producer with ``whole_result`` set until it frees. This adds one gate to
   the first segment of the loop.
3. Entry *i* is ready when it is valid, not flushed, *g* is below 8, its port is
   enabled and that port's throttle allows a grant, and nothing blocks it. Port
   enables and throttle decisions are registered, so they add one gate at the
   loop input. The ready line crosses the entry-state column into both age
   planes.
4. In each plane, entry *i* is granted when it is ready and no older entry that
   is steered to the same port is ready. This is a 40-way reduction for each row.
5. The granted entry's next group advances and the grant is written to the
   port's last-grant register, which addresses the payload read.

Both endpoints are plain flops with recirculating enables. No path of the loop
ends on a clock-gate enable, whose setup is about 52 ps at SS against 29 to 36 ps for
the data input of a scan flop.

The budget below is for SS with LVT scan flops. The flop figures are read from
the kit's ``asap7sc7p5t_SEQ_LVT_SS`` Liberty file.

===========================================================================  =====  ==========
Step                                                                         ps     Left
===========================================================================  =====  ==========
Clock period                                                                 1,250  1,250
Setup uncertainty                                                            35     1,215
Setup of the capturing ``SDFHx1`` (160 ps data slew, 60 ps clock slew)       36     1,179
Clock-to-output of the launching ``SDFHx1`` (60 ps clock slew, 11.5 fF)      128    1,051
5% late derate on that clock-to-output                                       6      1,045
5% on launch and capture clock paths below their common point (estimate)     10     1,035
5% late derate on the logic, from 1.05 *L* = 1,035 ps                        49     986
Logic budget *L*                                                                    about 985
===========================================================================  =====  ==========

The clock-path line assumes about 100 ps of each clock path below the last
buffer that launch and capture share. The register overhead is about 170 ps, and
the derates take about 65 ps. A plain ``DFFHQNx1`` has 126 ps of clock-to-output
and 14 to 17 ps of setup under the same conditions, so the scan mux costs about
20 ps of setup. At SS an LVT two-input gate with a fan-out of about three takes
35 to 60 ps, so the logic budget is about 20 gate levels (estimate).

==========================================================================  ====
Planned split of the logic budget                                           ps
==========================================================================  ====
Next-group register through the group decode, the done mux and the 40-way   380
blocking reduction
Ready across the entry-state column into both age planes                    120
40-way oldest-ready reduction in each plane                                 300
Grant fan-out and next-group update                                         110
Margin                                                                      75
Total                                                                       985
==========================================================================  ====

The split was first made for 48 entries. A 40-way reduction still takes three
levels of four-input gates, as a 48-way one does, so the split is kept at 40
entries.

The first segment needs LVT or SLVT cells throughout. The platform bars its
``*xp*`` cells, and the flow may free them for this segment, where their low
input load shortens the decode lines. The budget assumes that the tree keeps the
loop's launch and capture flops balanced. Any skew between them comes out of the
35 ps margin, and the clock tree report must show it.

On the routed and extracted block of route 8 (the run records), the loop's
registers see 34.8 ps of clock skew at SS, inside the 35 ps margin. Setup
read 60.4 ps short after routing, about 110 ps worse than on global-route
parasitics, and the threshold ECO closed it with 1,019 more SLVT cells, which
left 5.5 ps to spare and 12.4% of the cells SLVT. The fallback was therefore
not needed.

The first placed timing report at SS, with scan flops, clock gates, OCV and
uncertainty in place, must name the loop's worst path and its slack. A miss of
up to 62 ps (5% of the period) is closed with sizing and with SLVT inside the
budget of section SLVT budget. If the loop is more than 62 ps short, the
fallback is taken.

Fallback. A blocking vector for each group, one bit for each entry and each of
the eight groups (320 flops at 40 entries), is registered ahead of the loop. The
loop then holds only an 8-way mux for each row in place of the done mux and the
40-way reduction, about 300 ps shorter (estimate). The logic hardly grows,
because the same 8 x 40 x 39 terms are reduced group by group instead of being
selected pair by pair. The vector sees the done bits one cycle later, so the done
bits are set straight from the completion pins at the end of C, and a dependent
still reaches its port in C+5. This costs two things that you must check. The
completion pins then feed logic before their first register, with about 530 ps
left after the 650 ps budget. A new entry's vector must be built in A from its
new row, so that the entry can still be selected in A+1. The fallback changes the
architecture, so it is reviewed before it is built, and the bench runs
``test=wakeup``, ``test=entry_reuse`` and ``test=flush_timing`` must pass on it
unchanged.

Memories
--------

The payload is kept in two copies, one for each issue port, so each port reads
its own copy every cycle. Each copy has an even bank and an odd bank, and each
bank is two ``fakeregfile_32x46`` macros side by side for 92 bits. The macro
holds 32 words of 46 bits and has one write port and one read port, with their
own clock pins (``wclk`` and ``rclk``), both on ``core_clk``.

=====================  ======  ============  ==============================
Copy                   Bank    Macro bits    Entries (word = entry / 2)
=====================  ======  ============  ==============================
0, read by port 0      even    45:0, 91:46   0, 2, 4, ... 38
0, read by port 0      odd     45:0, 91:46   1, 3, 5, ... 39
1, read by port 1      even    45:0, 91:46   0, 2, 4, ... 38
1, read by port 1      odd     45:0, 91:46   1, 3, 5, ... 39
=====================  ======  ============  ==============================

At 40 entries each bank uses words 0 to 19, 20 of its 32. At the largest
accepted depth, 56, it would use 28.

Every allocated payload is written into both copies. The two micro-ops of one
cycle always take entries of opposite parity (Coolabah-VIQ interface, section
Allocation), so they use the write ports of the even and the odd bank of each
copy, and no bank ever sees two writes in a cycle. The write masks are held at
all ones. Port P reads the bank of the granted entry's parity in copy P, and the
bank mux, selected by the registered parity, takes that bank's data. The issue
output register loads zero in a cycle with no group, so no word that was never
written can reach a port.

The macro has only a typical Liberty view (0.7 V, 25 C). It is timed at every
corner with that view and a 10% derate, as signoff requires for a cell with only
a typical view, so every figure on an SRAM path is an estimate. The view gives
218 ps from clock to read data, 50 ps of setup and 50 ps of hold on every input,
25 fF on each clock pin and 5 fF on each signal input. The macro's pins all lie
on one 16.8 um edge, on M4.

====================================================================  =====
Read path from the macro to the issue output register, at SS          ps
====================================================================  =====
``rclk`` to ``rdata_out``, 218 ps with the 10% derate                 240
Read data through the channel and the bank mux (LVT ``AO22x1``)       50
Buffer and about 15 um of wire to the issue output register           45
5% late derate on the mux, buffer and wire                            5
Setup of the ``SDFHx1`` output register (80 ps data slew)             29
Setup uncertainty                                                     35
Total, of 1,250                                                       404
====================================================================  =====

The read path keeps about 850 ps of slack (estimate). The read address path in
R, from the grant register through the 40-to-6 encoder and about 60 um of
buffered wire down to the SRAM row, takes about 520 ps with the macro's 50 ps
setup and keeps about 730 ps (estimate). The payload write data crosses the
block from the dispatch buffer in the north band to the SRAM row in cycle A,
about 100 um, and the write register sits beside the row, so the crossing has a
whole cycle.

Hold is the harder side. Every macro input needs 50 ps of hold at every corner,
and a scan flop next to the row launches in about 40 ps at FF. The channels
leave room for up to five buffers on each of the about 460 address, data and
enable inputs (estimate).

The shipped Verilog model of the macro has the wrong ports, so the project keeps
its own model, written from the LEF's pins. The kit ships no layout of the
macro, so it is an empty cell in the block's GDS.

Clocking, modes and port budgets
--------------------------------

The block has one clock pin, ``clk``, and one clock in each mode.

==========================  ==================================  ==============================
Mode                        ``func``                            ``shift``
==========================  ==================================  ==============================
Clock on ``clk``            ``core_clk``, 1.25 ns (800 MHz)     ``scan_clk``, 10 ns (100 MHz)
``scan_en``                 held at 0 by case analysis          live
Uncertainty, setup, hold    35 ps, 8 ps                         35 ps, 8 ps
Port budgets                by interface, below                 5 ns on every input and output
Setup and hold at           SS, 0.63 V, 100 C                   SS, 0.63 V, 100 C
Hold also at                FF                                  FF
Clock slew and power        TT                                  TT
Derates                     5% on cells and nets, 10% on SRAMs  the same
==========================  ==================================  ==============================

==============  ==============================================  ================  ===========  ===========
Interface       Ports                                           Edge              Budget (ps)  Left (ps)
==============  ==============================================  ================  ===========  ===========
Dispatch        ``disp_valid``, ``disp_slot0``, ``disp_slot1``  north             input 500    715
Credits         ``credit_uop``, ``credit_cfg``                  north             output 450   765
Issue port 0    ``issue0_valid``, ``issue0_entry``,             south, west half  output 625   590
                ``issue0_group``, ``issue0_payload``
Issue port 1    ``issue1_*``, as port 0                         south, east half  output 625   590
Completion      ``cmpl0_*``, ``cmpl1_*``                        south, middle     input 650    565
Flush           ``flush_valid``, ``flush_all``,                 west              input 550    665
                ``flush_entry``
Status          ``status_valid``, ``status_data``               west              output 450   765
Reset, test     ``rst_n``, ``scan_en``, ``scan_in``             east              input 500    715
Test            ``scan_out``                                    east              output 450   765
==============  ==============================================  ================  ===========  ===========

The table holds the budgets in ``func``. A budget is the delay outside the
block, counted from the mean clock arrival at the block's registers. The last
column is what is left of the period after the budget and the setup
uncertainty, for the wire, the buffer and the register's setup or
clock-to-output. Every port is registered at the boundary, inputs on their first
flop and outputs straight from a flop, so each budget is met by one wire and a
buffer. The tightest is the issue output, where about 130 ps of clock-to-output
and about 100 ps of buffer and wire leave about 360 ps (estimate). The drivers
are ``BUFx2_ASAP7_75t_R`` and the loads 5 fF on every port. The minimum budgets
are zero, so every input must hold against data that changes at the mean clock
arrival. The registers on port paths must see the clock close to its mean
arrival, within the window of signoff's clocks check.

Reset
-----

``rst_n`` is the vector unit's reset, active low and synchronous to ``clk``. The
same reset clears rename's credit counters and the lanes' outstanding groups, so
no completion from before a reset arrives after it.

The pin feeds two things. It drives the reset register and, directly, the input
valid registers and every output register, so no transfer in the last reset
cycle *L* is taken and every output is zero in *L* + 1. Everything else takes
reset from the reset register, holds its reset value from the start of *L* + 2,
and keeps the outputs at zero in *L* + 2 (Coolabah-VIQ interface, section
Reset). The credit counters then return 10 micro-op credits in *L* + 3 to
*L* + 7 and 2 configuration credits in *L* + 3 and *L* + 4.

ASAP7's scan flop has no reset pin, so reset is synchronous, a gate in the data
path of each register that needs it. Control state is reset: valid bits, next
groups, done thermometers, flushed bits, buffer pointers, credit counters,
producer-table valid bits, configuration registers, counters, flags, the phase
counter and the output registers. Matrix bits, buffered payloads and SRAM words
are written before they are read, and take no reset. Every clock gate is open
while the registered reset is asserted, so that the reset reaches gated
registers.

The reset register's tree has a whole cycle, about 1,050 ps after clock-to-output
and setup, for its fan-out of about 1,800 registers and the enables of the 167
clock gates (counted in the RTL at 40 entries). The pin's own path crosses the
block from the east edge to the port registers on the other three edges, up to
about 250 um, within its 715 ps.

A four-state Icarus run checks that no control output is unknown after reset.
Data outputs are zero whenever their valid is low.

Scan
----

Every flop becomes an LVT ``SDFHx1``. The flow bars ``DFFHQx4``, which has no
scan twin, so synthesis maps to ``DFFHQNx1``, and a script swaps each one for an
``SDFHx1`` after the floorplan.

There are 16 chains of 404 or 405 flops, from ``scan_in[k]`` to ``scan_out[k]``
on the east edge, since the synthesized netlist has 6,474 flops. ``SDFHx1`` has
only an inverted output, so each stage of a chain inverts, and a pattern leaves
a chain inverted once for each flop it passed. With one clock there is no
lockup latch. A load takes about 405 shift cycles, 4.1 us at 100 MHz.

The chains are first stitched by location after global placement, and ordered
again by clock branch in the clock tree stage, before hold repair. The flops of
one clock gate (after the split into runs of at most 20) or of one leaf buffer
are consecutive, by location. The branches are cut into the 16 chains by the
height of their centre. Each chain runs west from the east edge through the
branches of the register tree and back east through those behind the clock
gates, because the two trees part at the clock port and the register tree's
clock arrives about 8 ps later at FF, so the one hop between them runs from
the later clock to the earlier. The order of the branches is then improved
against chain wire plus each hop's estimated skew at FF, measured from the
deepest clock driver that the two branches share. Skew beyond 3 ps counts as
10 um of wire a picosecond.

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, so every gate is open during shift. Its load, about 6.5 pF on 6,297
pins (estimate), is buffered, and it has 5 ns in ``shift``. The buffer tree
groups its loads by location, 16 to a ``BUFx4`` leaf and 6 to each
``BUFx12f`` above. It is first built after the first global placement, and
built again on the final placement after the clock tree, since the second
placement moves the registers that a leaf was built for. The second build
adds one ``BUFx12f`` at the east edge beside the pin, which drives the top
level, because the port's ``BUFx2`` driving cell cannot drive the wire to the
far side of the core within the slew limit. In ``func`` it is held at 0 by
case analysis.

Hold on the chain links is repaired at FF. A link needs a buffer where its
capture clock arrives later than its launch clock, after the 5% derate on the
unshared part of the two clock paths, or where ``SDFHx1``'s clock-to-QN at FF
falls short of the SI hold time plus the 8 ps hold uncertainty plus the flow's
15 ps margin even at zero skew. Stitched by location, 2,095 of the 6,474 links
needed buffers at the clock tree stage of route 12, skew set 1,927 of them,
and 2,733 buffers served chains alone there, against about 1,700 estimated
before layout. Ordered by branch, 255 links needed buffers in the clock tree
trial on the same placement, and 259 buffers served chains alone (run record
*Scan chains ordered by clock branch*).

The scan ports stand in the RTL, with ``scan_out`` tied to zero until the
chains are stitched. A shift simulation through every chain, with the
inversion counted, checks the stitching.

Clock gating
------------

Each gate is an ``ICG`` cell behind ``viq_clock_gate``. Its test enable is
``scan_en``, and its enable includes the registered reset.

==============================================  =====  ==========  ===============================================  ==============
Gate                                            Count  Flops each  Opened by                                        Cell
==============================================  =====  ==========  ===============================================  ==============
Valid bits of eight entries                     5      8           an allocation or a free among them               ``ICGx2``
Flushed bits of eight entries                   5      8           an allocation among them, a flush taking effect  ``ICGx2``
Done thermometer of an entry                    40     8           allocation, a completion that takes effect       ``ICGx2``
Granted count of an entry                       40     up to 8     allocation, the entry's ready term               ``ICGx2``
Dependence row                                  40     39          allocation of the row, any free                  ``ICGx4``,
                                                                                                                    split in two
Age pair bits of a row (short rows share one)   37     4 to 39     any allocation                                   ``ICGx2`` to
                                                                                                                    ``ICGx4``
==============================================  =====  ==========  ===============================================  ==============

That is 167 gates, the count of the synthesized netlist. The three rows of
fewer than four pair bits (rows 36 to 38) share one gate over their six bits. A
free clears one bit in every dependence row and an allocation rewrites one pair
bit in every age row, so those gates open in about a quarter of the cycles at
full rate, not only for their own entry. Inside an
open cycle a dependence bit loads only when its row is allocated or its
producer frees, and a pair bit only when one of its two entries is allocated.
An entry's port, either-port flag, destination, its valid bit, wait-all and
whole-result flag change only at
allocation or a port move, and are held by load enables. Gating outside entry
state is not planned.

The next-group register and the last grant are the loop's endpoints and sit on
free branches. The granted count is written at the same edge as the next group.
Its gate opens on the entry's ready term, which is known well before the select,
and the grant itself is a load enable inside the open cycle, so no loop path
ends on a gate enable. A granted count written a cycle later from the registered
grant would miss a group granted in the flush cycle, and would free a flushed
entry while that group is still on its way to the port.

Each gate drives its registers directly, with no buffer tree under it. A gate
of more than 20 registers (the 40 dependence rows and the 19 age rows of 21 to
39 pair bits) is first split: the clock tree hook orders its registers along
the band and gives each run of at most 20 a copy of the gate, with the same
clock, enable and test enable, placed at the run's centre. That makes 226
gates. The hook then sizes each gate for its load (``ICGx2`` up to 8 registers,
``ICGx3`` up to 16 and ``ICGx4`` up to 20) and has the tree builder skip its
output net. A tree under a gate added two buffer levels, which the builder
matched with delay buffers on the free branches, and its nets were clock trunk
that had to stay on M6 and M7 (66 of route 6's 94 trunk segments below M6).
The matrix bands keep the registers of each gate within one row, or within one
group of eight entries. The gate's own clock pin is a sink of the register
tree, like a flop. Without the split, the ``ICGx5`` of a dependence row drove
39 flops along 66 um of its band, and their clock slew reached 68.4 ps at TT
against the 60 ps limit (route 7 in the run records).

Each of the 16 SRAM clock pins (``rclk`` and ``wclk`` of eight macros, 25 fF
each) gets its own leaf buffer on the register tree, with its latency matched to
the flops around it. The clock tree hook detaches the SRAM clock pins before the
tree is built, since the builder would otherwise give them a macro tree of their
own. After the tree, each pin gets a buffer of the leaf buffers' cell
(``BUFx12``), driven from the same net as the leaf buffer of the nearest ungated
register, and placed in the channel in front of the pin.

The tree is built of LVT ``BUFx12`` with a ``BUFx24`` root, which the hook
moves next to ``clk`` at the middle of the east edge, below the keep-out. The
builder's default strategy gives the nets near the root a double-spacing rule,
which keeps the kit's wire width and doubles its spacing on M2 to M7. In route
20's clock tree database these are 7 of the 715 clock nets (``clk``,
``clk_regs``, ``clknet_0_clk``, the delay buffer's net and the three nets of
the register tree's first two levels), and the other clock nets take the kit's
rule. Clock trunks, from the root to the last branching buffer, run on M6 and
M7 only, apart from pin access at the buffers. The global router
gives the clock layer range to every clock net that drives no register, but
moves some of them to M4 and M5 when it removes overflow, so a hook after
global routing routes those nets again, alone and on M6 and M7 only, and
replaces their guides (route 2 in the runs).

Left to itself, detailed routing puts short M3 to M5 runs on some trunk nets
next to a buffer's pin, where the M7 guide would cost two more vias (106
shapes on 22 nets in route 10, counting segments, via metal and patches).
The route stage (``flow/detail_route.tcl``, on by default, and left out with
``TRUNK_FIRST=0``, which routes every net in one run as release 1.0 did)
therefore routes the trunk nets before any other net. It writes the global routing database as
DEF, and a scratch session holds every other net, none of which has wiring
yet, and blocks M2 to M5 outside a window of at most 0.9 um around each
trunk pin. The windows of one net never meet, so a net can leave a pin only
by a via stack to M6. A net can still run low through the window of another
trunk net (route 20: two nets, each beside a buffer pin of the other), so
each such net is then routed alone, with only its own windows open. A fault
left by these sessions stops the stage.

The trunk's wiring then goes into the DEF as FIXED wiring, which the router
checks other wires against but never moves, and the whole design is routed
once around it, on the global router's guides. The router can pass a fault
between a FIXED trunk wire and a wire that it no longer works on (2 corner
spacing faults in route 14), so its checker then reads the whole die with
the trunk as regular wiring. Every other net in a fault against a trunk net
loses its wiring and is routed again, and the check repeats, at most three
times. When the run stops on a pin without access point (route 19), that
pin's net is taken out and the run starts again. The trunk nets then get
back ROUTED wiring, and the DEF becomes the routed database, with the global
connection rules, dont-touch marks, properties and placement status of the
global routing database, and ``check-metal-only`` confirms that routing
changed no instance or connection.

In route 1 the registers' clock arrival at SS ranged from 231 to 262 ps, with a mean
of 247 ps, and at FF from 139 to 162 ps.

Floorplan
---------

=========================  ==================================================  ======
Item                       Basis                                               um2
=========================  ==================================================  ======
Flops                      6,474 ``SDFHx1`` at 0.3645 um2                      2,360
Clock gates                167 ``ICGx1`` at 0.262 um2                          44
Other cells                54,331 cells as synthesized, 8,291 of them buffers  5,332
Cells after scan                                                               7,736
Taps and end caps          about 2,370 ``TAPCELL`` (0.108 x 0.27 um)           69
Macros                     8 x 6.08 x 16.8 um                                  817
Cells, taps and macros                                                         8,622
Core at 48%                                                                    17,963
=========================  ==================================================  ======

The cell areas come from the synthesis report of the netlist at 40 entries,
which gives 7,264 um2 of standard cells besides the macros, with each
``DFFHQNx1`` (0.2916 um2) swapped for its ``SDFHx1`` twin. The macro area is
taken from the LEF, since the macro's Liberty area is smaller. The taps are an
end cap at each end of every row and one cell every 50 um of row. The floorplan
script sizes the core in the same way from the scanned netlist, so that cells,
taps and macros fill 48% of it.

The core is 127.764 x 140.670 um (17,973 um2), 2,366 sites wide and 521 rows
tall, so it is taller than wide by 1.10. The ratio keeps a margin inside the
specification's 1.2. The die adds 1.08 um on every side, to 129.924 x
142.830 um, which brings its own ratio a little closer to 1. Hold buffers, the
clock tree and repair add to the cell area after the floorplan, and the final
utilization is expected between about 50% and 55% (estimate).

Padding. One site (0.054 um) on each side of every flop, clock gate and
4-input AOI or OAI cell adds 0.029 um2 to each. The kit has no mux cells. The
synthesized netlist has 6,474 flops, 167 gates and 574 such 4-input cells,
which give about 210 um2. Padding is not counted in the utilization, but it
raises the placement density outside the macros and the keep-out from 46.6% to
47.8%, and in the dependence matrix from about 47% to 48%.

The AND-OR and OR-AND gates of five or more inputs (AO221, AO222, AO32 and the
like) are padded in the same way, beyond what the technology rules ask,
because route 6 left most of its M2 routing faults on them. The final netlist
of route 6 holds about 6,800 of them, so their padding adds about 200 um2.

Matrix bands. Each entry owns one horizontal band of the matrix area, 2.3 um
(about eight placement rows) tall. The 40 bands fill y 20.8 to 112.8 um, from
4 um above the SRAM row, and are numbered from the south. The placement hooks
lock each entry's registers on its band during global placement, so that the
read-out and select logic gathers along the rows and the producer columns, and
release them for legalization.

==================  ============  ==================================================
Region              x (um)        Registers on band *i*
==================  ============  ==================================================
Dependence matrix   1 to 66.6     dependence bit (*i*, *j*) at column *j* of 40, so
                                  that producer *j*'s done lines and column clear
                                  run north to south
Entry state         66.6 to 89.3  every state register of entry *i* (valid, port,
                                  next group, done thermometer, granted count and
                                  the rest) and its two last-grant bits, on three
                                  rows of the band
Age matrix          89.3 to 127   pair bit (*i*, *j*), *j* > *i*, at column *j* of
                                  40
==================  ============  ==================================================

Coordinates run from the core's southwest corner. The script finds the
registers by name, so it holds for any ``DEPTH``. The rest of the logic,
the matrices' read-out and select logic and every other unit among it, is
placed freely around the locked registers (``place_route7.png`` in the run
records).
The target density of 0.56 sits a few points above the cells' share of the
free core (51.7% at global placement), so that the cells fill the whole core
instead of the 62% blobs of route 6. Legalization moved no cell by more than
4.7 um (route 7 in the run records).

Keep-out. The northeast 20 x 20 um of the core is kept for the core's process
monitor and thermal sensor. It holds no cells and no metal on M1 to M4, rails
included, so it has a hard placement blockage and routing blockages on M1 to M4.
Signals on M5 to M7 and the grid from M5 up may cross it. No pin sits beside
it. The north pins stay west of x = 106 um, and the east pins, which are on M4,
stay south of y = 118.6 um, so both keep 1 um clear of it.

=====  ===============================================================  ====  =====  ========================
Edge   Interfaces                                                       Pins  Layer  Span (um)
=====  ===============================================================  ====  =====  ========================
North  dispatch (258 in), credits (3 out)                               261   M5     x 0 to 106
South  issue port 0 (102 out), completion (20 in), issue port 1 (102)   224   M5     x 0 to 58.5, 58.5 to
                                                                                     68.5, 68.5 to 127
West   flush (8 in), status (65 out)                                    73    M4     the whole edge
East   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``       35    M4     y 0 to 118.6
=====  ===============================================================  ====  =====  ========================

The pin script starts the spans 1 um from the die's corners, leaves the west
edge whole, and gives the completion pins the 10 um around the middle of the
south edge. The north edge is the densest, with 261 pins in 106 um, about one
every eight and a half M5 tracks.

SRAM row and channels. Every macro's pins lie on one long edge, so the macros
stand in pairs that face each other across a channel of 8 um. The macro west of
a channel is mirrored (MY) and the one east of it is not (R0), and no other
orientation is used. Each channel joins the even and the odd bank of one half of
one copy, so the bank mux for those 46 bits sits in it, beside the address
buffers and the hold buffers of its two macros (about 50 um2 of cells in
134 um2, estimate). The rows stop 2 um short of each macro's sides, because
every pin is a small M4 square at the macro's edge that must drop through M3
beside it. With rows up to 0.5 um from the edge, detailed routing found no path
to some of those pins (route 1 in the runs). That leaves rows 4 um wide in each
channel.

===================  ==================  ====================  ==================
Copy and bits        West macro, MY      Channel               East macro, R0
===================  ==================  ====================  ==================
Copy 0, bits 45:0    even, x 0           x 6.08 to 13.82       odd, x 13.82
Copy 0, bits 91:46   even, x 35.80       x 41.88 to 49.68      odd, x 49.68
Copy 1, bits 45:0    even, x 71.23       x 77.31 to 85.10      odd, x 85.10
Copy 1, bits 91:46   even, x 107.08      x 113.16 to 120.91    odd, x 120.91
===================  ==================  ====================  ==================

All eight macros lie at y 0.024 to 16.824 um, on the core's south edge, and x
gives a macro's west edge. The macro pins sit at twice the M4 pitch from the
macro's origin, so on the row grid they fall halfway between M4 tracks. The
row is therefore raised by 24 nm, which puts every pin on an M4 track. Off
the tracks, the router could reach the pins only with M4 stubs that broke
spacing to both neighbouring tracks (route 6 in the run records). The macro script finds the macros by query, and tells the
copy and the half word of each by tracing its read data to an issue port. It
puts the outer macros on the core's west and east edges, spaces the four pairs
evenly between them and snaps every origin to the placement grid. It then moves
each macro by whole sites, away from the core's edge, until the nearest M5
track lies at least 36 nm inside its pin edge, since detailed routing found no
path to pins with a track over them (routes 1 to 3 in the runs). That moves
five of the eight macros by 0.054 to 0.270 um and leaves the channels 7.74 to
7.80 um wide. Port 0's copy lies west and port 1's east, each above its own
issue pins, with gaps of about 15.9 um between the pairs of a copy. The gap
between the copies, x 55.76 to 71.23, carries the completion path from the
middle pins up to the matrices. The payload write data, 184 bits,
crosses from the north band to the SRAM row over the dependence matrix on M5
and M7.

M7 track removal. M7 has a pitch of 0.064 um, so the core's width of 127 um
holds 1,984 M7 tracks. One in four, evenly spaced, is removed for the core's own
routes, which leaves 1,488, and about 47 of those carry the M7 supply straps.
Over the 65 um of the dependence matrix, the vertical signal tracks on M3
(0.036 um), M5 (0.048 um) and M7 number 1,805, 1,354 and 1,015, or 4,174. The
removal takes 254 of them, 6.1%. The wires that cross the matrix vertically are
the 320 done lines, 80 bits of the two new rows, 40 column clears and the 184
payload write bits, 624 in all, or 16% of what remains. The rows run on M2, M4
and M6, which the removal does not touch. In the matrix, the removal thus costs
about 6% of the vertical capacity and padding about one point of placement
density, and the starting utilization of 48% pays for both.

Power grid
----------

======  ==========  ========================================================  ==========================
Layer   Direction   Use                                                       Width, pitch (um)
======  ==========  ========================================================  ==========================
M1, M2  along rows  rails on every row                                        0.018 (stock)
M5      vertical    straps, and straps across each SRAM's M4 supply pins      0.12, 5.4 (stock)
M6      horizontal  straps, VDD and VSS 2.7 um apart                          0.288, 5.4
M7      vertical    minimum-width straps on kept tracks, joining M6 to M8     0.032, 5.12 for each net
M8      horizontal  straps, each over the M6 strap of its net                 0.8, 5.4
M9      vertical    straps, which are the block's supply pins                 1.6, 10.8
======  ==========  ========================================================  ==========================

M6 and M8 both run horizontally, so without M7 straps the M9 pins would reach no
cell (design review, finding 12). A wide M7 strap would cover a removed track,
and no block wire may lie on one, so the M7 straps are minimum width on kept
tracks. Counting from the track script's origin, the first three tracks of
every four are kept. ``VDD`` takes the first of a group and ``VSS`` the second,
and the pair repeats every 80 tracks (5.12 um). Since 80 is a multiple of
four, neither net ever lands on a removed track.

A minimum-width M7 strap has about 12.5 ohm per um on signoff's resistances, so
current must not run along it. Each M8 strap therefore lies exactly over the
M6 strap of its net, and M7 only carries the via stacks between them. The
first grid put the M8 straps between the M6 straps, at twice their pitch, and
the current from M8 ran down up to 5 um of M7, which put the SRAM row over the
limit. The run records give the drop of both grids (route 6).

The M7 straps end at the core's top and bottom edges. An M6 and M8 strap pair
lying across the top edge puts its V7 vias at the very ends of the M7 straps,
which breaks the deck's M7 end-of-line enclosure rule (route 7). The grid
script therefore sets the M6 and M8 offset from the core height, so that the
last strap's centre line lies 1.4 um below the top edge and the first one at
least 0.5 um above the bottom edge. For the 140.94 um core the offset is
1.84 um. The grid script takes
the removed tracks from the track script, places the straps, and gives the M6 to
M7 and M7 to M8 vias a cut pitch that the DRC deck accepts. In the keep-out the
rails and everything on M1 to M4 stop at its edge.

Static IR drop must stay within 3% of the supply on each rail, ``VDD`` and
``VSS``, at the power of the workload run, with 1 mW counted for each SRAM
(8 mW in all). At the typical corner's 0.70 V this is 21 mV a rail. The SRAMs'
current, about 11 mA, enters the south row through the M5 straps over their M4
pins. The rest comes from the workload run.

The block's drop is counted from its own M9 pins, taken as ideal sources. In the
chip, the drop of the package, of the chip's grid down to those pins and of the
block's grid add. This level may therefore use 3% of the chip's budget from bump
to cell, and the chip must hold its own part within what is left.

SLVT budget
-----------

The specification caps SLVT at 28% of the cells. The flops, the clock gates and
the clock buffers are LVT, and the plan spends SLVT on the loop's cells. The
flow names LVT, RVT and SLVT to synthesis, which maps the logic to all three.
An earlier synthesized netlist at 40 entries held 7,465 LVT, 42,995 RVT and
10,292 SLVT cells, so its SLVT share was 16.9%, and 5,461 of its SLVT cells
were buffers.

=================  =====================================================  ======  ======  =====
Unit               Where (estimate at 40 entries)                         Cells   SLVT    Share
=================  =====================================================  ======  ======  =====
``viq_depmatrix``  group decode lines, done muxes, blocking reduction     17,100  4,950   8.1%
``viq_agematrix``  older-and-ready terms, oldest-ready reduction          9,900   3,150   5.2%
``viq_entry``      ready, next-group update, grant fan-out                3,800   1,090   1.8%
Other units        none                                                   22,000  0       0%
Buffers            none                                                   7,994   0       0%
Planned                                                                   60,752  9,190   15.1%
Synthesized                                                               60,752  10,292  16.9%
Cap                                                                               17,010  28%
=================  =====================================================  ======  ======  =====

The unit rows are the estimates of section Units, rounded, and each unit keeps
the share of SLVT that was planned for it at 48 entries. The shares are taken of
all 60,752 cells of that netlist. The plan leaves 7,820 cells below
the cap for the loop, to be spent after the first placed timing report, and the
synthesized netlist leaves 6,718. If the routed share comes near the cap, cells
off the loop go to RVT where their slack allows. Hold buffers and the clock tree
add cells, all LVT, so the share falls as the count grows. A script of the
project counts the SLVT share of the routed netlist by unit.

DEPTH
-----

``DEPTH`` is 40. It was set once, from the first syntheses, to the even depth
from 40 to 56 whose cell count comes nearest 50,000, where the count is
signoff's size check's logic cells, buffers and ties aside. The matrices grow
with the square of ``DEPTH``, entry state and the depth-dependent part of
allocation grow with ``DEPTH``, and the rest stays. By the first unit estimates
at 48 entries these parts are about 59%, 13% and 28% of the count, so the count
at depth *D* is about

    *N*\ (*D*) = *N*\ :sub:`48` x (0.28 + 0.13 *D*/48 + 0.59 (*D*/48)\ :sup:`2`)

where *N*\ :sub:`48` is the count at 48 entries, the depth planned first.
Synthesis at 48 entries gave 65,636 logic cells, 29% more than the first
estimate of 51,000. The rule then gives about 52,400 at 40 entries, the lowest
depth accepted, and 40 and 42 were synthesized from the same RTL to confirm it.

=====  ===========  ===========  =========  ===================
DEPTH  Logic cells  All cells    Registers  *N*\ (*D*) by rule
=====  ===========  ===========  =========  ===================
40     52,641       60,425       6,130      52,400
42     56,653       65,129       6,437      55,500
48     65,636       75,871       7,430      65,636
=====  ===========  ===========  =========  ===================

The counts are those of the run record Synthesis cell counts by DEPTH, taken by
signoff's size check from flat syntheses with the flow's settings. The rule
comes within about 2% of them. A fit to the three counts, about
23,100 + 18.5 *D*\ :sup:`2`, reaches 50,000 only at 38 entries, below the
accepted range, so 40 entries comes nearest. An earlier RTL gave 59,728 logic
cells at 44 entries.

The committed RTL at 40 entries, synthesized by the flow as the RTL's default
(variant ``base``), gives 52,679 logic cells, 60,972 cells in all and 6,474
registers by the same check. This is the netlist from which the unit table, the
floorplan, the clock gates and the scan chains above are derived. Its count is
5.4% above 50,000, and 40 is the lowest depth accepted, so the design stays at
40 entries.

No port width changes within the accepted range, since entry indices stay 6 bits
and a bank holds at most 28 words. The entry count in the Coolabah-VIQ interface
follows ``DEPTH``.
