Coolabah-VIQ integration notes
==============================

Coolabah-VIQ (level ``viq``) is the issue queue of a core's vector unit, one
instance in each core. It sits between the vector unit's rename, which feeds it
from the north, and the vector lanes, which take its issue ports and return
completions on the south. Flushes come in on the west, where the status link
leaves. It is one flat block with 40 entries and eight ``fakeregfile_32x46``
SRAMs, and it runs at 800 MHz at SS with 5% OCV. Route 23's synthesized
netlist has 52,679 logic cells, 60,972 cells with buffers and 6,474 flops
(signoff's size check), and the core derived from that netlist is 127.8 x
140.7 um, in a die of 129.9 x 142.8 um (Coolabah-VIQ plan, sections DEPTH and
Floorplan). Its behaviour at the ports, cycle by cycle,
is given in the Coolabah-VIQ interface, and its implementation in the
Coolabah-VIQ plan.

The views come from route 23's final database (the run records), which
``make signoff`` built in one go from a clean checkout, with the clock trunk
routed first, the rest of the design routed around it and the ECO applied.
That database is release 1.2. ``signoff`` passes every check on it, setup
and hold are met at every corner and mode, and the project's own checks
pass, among them the layout rules below.

Views
-----

``make views`` builds every view from the final database, and ``make
signoff`` builds them too, into ``build/views``. ``make check-views`` reads
them back with the tools that will use them.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - View
     - Contents
     - Read back
   * - GDS (``viq.gds``)
     - The routed block. The eight SRAMs are empty cells, since the kit ships
       no layout of ``fakeregfile_32x46``, so your flow must merge their
       layout or allow them empty.
     - by signoff's drc and lvs
   * - LEF abstract (``viq.lef``)
     - Outline of 129.924 x 142.830 um, 593 signal pins on M4 and M5 on their
       edges, ``VDD`` and ``VSS`` as 12 M9 straps each, obstructions over the
       used layers
     - OpenROAD: read with the kit's LEFs and placed once in a small top;
       every pin on its edge
   * - Liberty timing model (``viq_slow.lib``, ``viq_typical.lib``,
       ``viq_fast.lib``)
     - One file for each corner (SS, TT, FF), each written in a session of its
       own, with an SDC that sets no driving cell, so that no corner takes
       another's clock-to-output and no arc carries the clock driver's delay.
       The clock pin is ``clk``.
     - OpenSTA: each corner read, pins matched to the abstract
   * - Netlist (``viq.v``)
     - Final Verilog with the scan chains, the clock tree and the hold buffers
     - by signoff's gate-level runs and the scan flush
   * - SPEF (``viq.spef``)
     - Parasitics extracted from the final layout (ASAP7 has one RC set)
     -
   * - SDC (``viq.sdc``)
     - One file for both modes, ``func`` and ``shift``, chosen by the variable
       ``VIQ_MODE``
     - by signoff in both modes

At SS the models agree with the block's own timing, read from the routed
database with derates and uncertainty left out as the models leave them out,
within 1.9 ps at the eight ports compared (``make check-views`` in route
23's ``make signoff``):

=====================  ================  ==========  ==========
Port                   Arc               Block (ps)  Model (ps)
=====================  ================  ==========  ==========
``disp_valid[0]``      setup             −97.1       −97.1
``disp_slot0[0]``      setup             −74.0       −74.0
``cmpl0_valid``        setup             −55.1       −55.1
``flush_valid``        setup             −55.8       −55.7
``issue0_valid``       clock-to-output   333.2       333.0
``issue0_payload[0]``  clock-to-output   343.5       342.8
``credit_uop[0]``      clock-to-output   351.8       351.5
``status_valid``       clock-to-output   381.6       379.7
=====================  ================  ==========  ==========

The same ports in the typical and fast models:

=====================  ================  ============  =========
Port                   Arc               Typical (ps)  Fast (ps)
=====================  ================  ============  =========
``disp_valid[0]``      setup             −82.0         −71.6
``disp_slot0[0]``      setup             −69.5         −62.4
``cmpl0_valid``        setup             −48.0         −42.7
``flush_valid``        setup             −48.4         −42.7
``issue0_valid``       clock-to-output   244.1         193.8
``issue0_payload[0]``  clock-to-output   251.2         199.2
``credit_uop[0]``      clock-to-output   256.8         201.9
``status_valid``       clock-to-output   275.9         217.8
=====================  ================  ============  =========

The models carry no OCV derate and no uncertainty, so your timing of the
chip adds its own. Take every view from the routed block. An abstract taken
before routing would carry a clock latency that differs from the routed
block's, and a chip balanced to it can miss hold on the final views.

Clocks and modes
----------------

The block has one clock pin, ``clk``, and no other clock.

==========  ============  ======================  =============================
Mode        Clock         Period                  ``scan_en``
==========  ============  ======================  =============================
``func``    ``core_clk``  1.25 ns (800 MHz)       held low
``shift``   ``scan_clk``  10 ns (100 MHz)         high while the chains shift
==========  ============  ======================  =============================

Uncertainty is 35 ps for setup and 8 ps for hold in both modes. The block is
timed for setup and hold at SS (0.63 V, 100 C) and for hold also at FF, with 5%
OCV on cells and nets and 10% on the SRAMs, which have only a typical view.

Every port budget counts from the mean clock arrival at the block's registers.
The block's insertion delay from ``clk`` to its registers averages 237.7 ps at
SS, 177.6 ps at TT and 143.6 ps at FF on route 23's extracted parasitics (the
mean over the 6,474 register clock pins in signoff's timing runs), and the
registers on port paths lie within 18.3 ps of that mean at SS. Your tree must
deliver ``clk`` early by that delay, so that the block's registers and your
registers on the other side of each port see the same mean arrival. The
registers on the block's port paths are held close to that mean by signoff's
clocks check. Hold inside the block can read a few picoseconds worse in flat
timing than in the block's own run, so time the chip flat at least once with the
block's netlist and SPEF.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, with a 500 ps input budget.
It must be the vector unit's reset, asserted together with the reset of rename's
credit counters and of the lanes' outstanding groups, so that no completion from
before a reset arrives after it.

No port takes a transfer in a cycle at whose end ``rst_n`` is low, and every
output is zero in the two cycles after it. After the last reset cycle *L* the
block returns all its credits, 2 micro-op credits a cycle in *L* + 3 to *L* + 7
and one configuration credit in *L* + 3 and *L* + 4 (Coolabah-VIQ interface,
section Reset). Rename's counters, cleared by the same reset, fill from these
returns to 10 and 2.

Ports, budgets and pin edges
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 10 16 8 16

   * - Interface
     - Ports
     - Dir
     - Edge
     - Layer
     - Budget in ``func``
   * - Dispatch
     - ``disp_valid[1:0]``, ``disp_slot0[127:0]``, ``disp_slot1[127:0]``
     - in
     - north
     - M5
     - 500 ps
   * - Credits
     - ``credit_uop[1:0]``, ``credit_cfg``
     - out
     - north
     - M5
     - 450 ps
   * - Issue port 0
     - ``issue0_valid``, ``issue0_entry[5:0]``, ``issue0_group[2:0]``,
       ``issue0_payload[91:0]``
     - out
     - south, west half
     - M5
     - 625 ps
   * - Completion
     - ``cmpl0_valid``, ``cmpl0_entry[5:0]``, ``cmpl0_group[2:0]``, and the
       same for ``cmpl1``
     - in
     - south, middle
     - M5
     - 650 ps
   * - Issue port 1
     - ``issue1_*``, as port 0
     - out
     - south, east half
     - M5
     - 625 ps
   * - Flush
     - ``flush_valid``, ``flush_all``, ``flush_entry[5:0]``
     - in
     - west
     - M4
     - 550 ps
   * - Status
     - ``status_valid``, ``status_data[63:0]``
     - out
     - west
     - M4
     - 450 ps
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
     - in
     - east
     - M4
     - 500 ps
   * - Test
     - ``scan_out[15:0]``
     - out
     - east
     - M4
     - 450 ps

A budget is the time that your side of the port may use, counted from the mean
clock arrival at the block's registers. The minimum is zero, so your data may
change right at that arrival. The block is timed with a ``BUFx2_ASAP7_75t_R``
driving each input and 5 fF on each output. In ``shift`` every input and output
has 5 ns. Every port is registered at the boundary, inputs on their first flop
and outputs straight from a flop.

The north pins lie west of the keep-out (x below about 106 um from the core's
west edge), and the east pins south of it (y below about 118.6 um from the
core's south edge). The block has 593 ports besides its supply pins.

Keep-out
--------

The northeast 20 x 20 um of the block's core is kept for the core's process
monitor and thermal sensor, which you place there. The block puts no cell and no
metal on M1 to M4 in it, rails included. Block signals on M5 to M7 and its grid
from M5 up may cross above it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M9 straps, 1.6 um wide, one of each
net every 10.8 um, and M8 and M9 carry power only. The block's static IR drop
must stay within 3% of the supply on each rail, at the power of its workload
run and with 1 mW counted for each SRAM, measured from its M9 pins as ideal
sources. Your package and grid down to those pins add their own drop to the
block's, so the block uses 3% of the chip's budget from bump to cell, and your
part must stay within what is left. On route 23's final database, signoff read
55.4 mW at TT with the workload's activity, and a drop of 1.62% on ``VDD`` and
1.76% on ``VSS``, so the block uses 59% of its 3% on the worse rail. The SRAMs' power is the 1 mW a macro that the specification
counts, so these figures are estimates.

Scan
----

The block has full scan in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``
on the east edge, shifted by ``scan_clk`` at 100 MHz with ``scan_en`` high.
``scan_en`` is also the test enable of every clock gate, so every gate is open
during shift. Hold ``scan_en`` low in function.

The 6,474 flops are split into chains of 404 or 405. The scan flop has only an
inverted output, so every stage inverts, and a chain returns a pattern
inverted once for each flop in it. A chain of 404 flops gives its pattern back
true, and one of 405 gives it back inverted.

=======================  ======  ==============
Chains                   Flops   ``scan_out``
=======================  ======  ==============
0, 2, 5, 8, 10, 13       404     true
the other ten            405     inverted
=======================  ======  ==============

Each chain holds the flops of one horizontal band of the block, grouped by the
clock gate or leaf buffer that clocks them, so the order within a chain
follows the clock tree rather than the rows. The order is set when the clock
tree is built and changes with every layout build, so always take
``scan_chains.txt`` from the flow's reports together with the netlist that it
came with (chain number and instance name, scan-in end first). There is no
lockup latch, since the block has one clock.

Layout rules the block honours
------------------------------

- One site of placement padding on each side of every flop, clock gate and
  4-input AOI, OAI and mux cell, and also of every AND-OR and OR-AND gate of
  five or more inputs. The flow pads at every stage that legalizes. Release
  1.1 did not honour this rule after placement, since its clock tree and
  global routing stages legalized without the padding.
- One M7 track in four, evenly spaced, is removed from the block's routing
  grid, and no block wire, signal or supply, lies on one. These tracks are free
  for your own routes across the block.
- Clock trunks, from the root to the last branching buffer, run on M6 and M7
  only, apart from pin access at the buffers.
- Signals use M1 to M7. M8 and M9 carry power.

From the routed database, ``make check-routed`` counts the block wires on
removed tracks and the clock trunk wires below M6 outside pin access. Both
must be zero. Both counts take in every shape of a net's wiring: segments,
the metal of vias and the router's patches. On route 23's database the first
is 0 of 46,875 M7 shapes, and the second is 0 on the 59 trunk nets. The trunk
runs 1,770.9 um on M6 and 1,523.4 um on M7, and its 227.4 um on M2 to M5 all
lie within 1 um of a pin.

``make check-final-placement`` counts, on the final database, the padded
cells that have a cell other than fill closer than one site, and the cells
and M1 to M4 shapes in the northeast keep-out. Every count must be zero.
Fill is the kit's FILLER and DECAP cells, which the filler stage places after
detailed routing. On route 23's final database every count is zero, over
7,274 padded cells.

The scripts that apply the rules from the installed kit, for reuse:

=======================================  =====================================================
Script                                   What it does
=======================================  =====================================================
``flow/tracks.tcl``                      makes the routing tracks and leaves every fourth M7
                                         track out of the grid
``flow/padding.tcl``                     finds flops, clock gates, 4-input AOI and OAI
                                         cells and AND-OR gates of five inputs or more by
                                         their Liberty arcs and names, and pads each
                                         by one site on each side, in the placement,
                                         clock tree and global routing stages
``flow/clock_trunk.tcl``                 gives the clock nets that drive no register the
                                         M6 to M7 range in global routing
``flow/trunk_route.tcl``                 routes those nets again, alone, on M6 and M7, and
                                         replaces their guides
``flow/detail_route.tcl``                routes the trunk nets first, alone, with M2 to M5
                                         blocked away from their pins
                                         (``flow/trunk_reroute.tcl``), then routes the
                                         whole design around the trunk as FIXED wiring
                                         (``flow/trunk_cleanup.tcl``) and reroutes
                                         the nets in faults against the trunk that
                                         the router's checker finds
                                         (``flow/trunk_faults.tcl``)
``scripts/check_routed.tcl``             counts wire, via and patch shapes on removed M7
                                         tracks and trunk shapes below M6 on a routed
                                         database
``scripts/check_final_placement.tcl``    counts crowded padded cells and the
                                         cells and M1 to M4 shapes in the keep-out
=======================================  =====================================================

What the chip must provide
--------------------------

- A clock on ``clk`` at 800 MHz in function and 100 MHz in shift, delivered
  early by the block's insertion delay, as described in section Clocks and
  modes.
- ``rst_n`` from the vector unit's reset, which also clears rename's credit
  counters and the lanes' outstanding groups.
- A rename that keeps the credit protocol (Coolabah-VIQ interface, section
  Dispatch and credits), sends the two micro-ops of a cycle in program order with
  slot 0 older, sends a micro-op only once no older scalar instruction can
  redirect it, sets ``wait_all`` for every micro-op that reads a source group
  other than its own (Coolabah-VIQ interface, section Wait-all classes), and
  gives a register to a new writer only once every entry that reads or writes
  it, and is not flushed, has completed its group 7 (section Dependences). The
  block cannot check the class or the reuse, and a missing ``wait_all`` or an
  early reuse makes the lanes read stale data.
- Lanes that return one completion for every group issued, in group order for
  each entry and on the bus of the port that issued it, and that name in a flush
  the entry whose group raised the event, at the latest in the cycle of that
  entry's last completion (sections Completion and free, and Flush).
- ``VDD`` and ``VSS`` on the M9 pins, with your share of the drop held as in
  section Power.
- ``scan_en`` low in function, and the chains connected to your test access.
- The process monitor and thermal sensor in the keep-out.
