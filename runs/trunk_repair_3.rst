Trunk repair with a last routing run, on route 11's database
============================================================

Route 11 met the clock trunk rule, but 13 of the repair's new wires broke the
corner spacing rule against wires that the scratch sessions held as special
wiring. The router checks corner spacing between regular wires, not between a
new wire and special wiring, so the scratch sessions ended with 0 faults and
``signoff`` found the 13 afterwards. This trial, at commit 3d81aaf, adds one
more detailed routing run to the repair, on the whole patched design with
every net as regular wiring. The trunk nets go into it as FIXED wiring, which
the router checks other wires against but never rips up.

What changed
------------

- When the new wiring is spliced into the held DEF, the 59 trunk nets are
  written as ``+ FIXED`` instead of ``+ ROUTED``. The splice fails unless
  every trunk net is marked.
- ``flow/trunk_cleanup.tcl`` reads that DEF and the global route's guides,
  runs ``detailed_route`` with signals on M2 to M7 and the clock on M6 and
  M7, and counts the FIXED nets' shapes below M6.
- The stage drops the repair, as before, if that run leaves a fault. The
  trunk nets then get back ``+ ROUTED``, since FIXED would hide faults
  between two trunk nets from a later router check, and the DEF becomes the
  routed database as before.

The trial ran the committed stage on a copy of route 11's build, with route
11's detailed routing database as input, at 14 threads.

Results
-------

The scratch passes repeated route 11's exactly (faults 5 and 0 in pass 1,
0 in pass 2, the same 5 nets taken out). The last run::

    [INFO FLW-1085] 59 nets with FIXED wiring
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:49:05, elapsed time = 00:04:19, memory = 21679.66 (MB), peak = 25924.60 (MB)
    [INFO FLW-1086] 0 shapes below M6 away from pins on the FIXED nets

Its wiring differs from the patched DEF's in 13 nets, and they are exactly
the 13 non-trunk nets of route 11's faults (``_000366_``, ``_001149_``,
``_034728_``, ``_041430_``, ``_041880_``, ``_044232_``, ``_045150_``,
``_046609_``, ``net11871``, ``net12246``, ``net12783``, ``net12798`` and
``scan_enable_1_126_net``). So the router saw each fault and rerouted one net
of it, and no trunk net moved.

On the copy, ``check-routed`` and ``check-metal-only`` passed on the repaired
database::

    PASS removed M7 tracks: 0 of 24895 M7 segment, via and patch shapes on removed tracks, 483 of the shapes patches
    PASS clock trunk layers: 0 trunk shapes on M1 to M5 outside pin access (0 segments, 0 via metal, 0 patches), 8173 within 1.000 um of a pin
    PASS placement and connections: no difference in instances, masters, locations, orientations, dont-touch marks, properties, connections, ports, power wiring or global connection rules

Filler, the final stage, the ECO (970 cells to SLVT, −58.1 to +5.1 ps) and
``signoff run`` (without ``--record``) followed on the copy::

    PASS  routing      6 of 6 items passed, 799 s
    PASS  drc          3 of 3 items passed, 1046 s
    SIGNOFF PASS viq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================================  ===============  ===============
Figure                                        Route 11         This trial
============================================  ===============  ===============
Trunk shapes below M6 outside pin access      0                0
Router faults after the repair (signoff)      13               0
DRC markers (signoff)                         2                0
Setup at SS / TT / FF, func                   +5.1 / +301.0 /  +5.1 / +301.0 /
                                              +373.9 ps        +373.9 ps
Hold at SS / FF                               +25.0 / +6.4 ps  +25.0 / +6.4 ps
Repair stage                                  15.6 min         21.2 min
============================================  ===============  ===============

The repair stage took 21.2 minutes, of which the last run took 5.9 (pin
access, 0.7, and one routing iteration, 4.3). It ran alone on the machine.

Not run on the copy
-------------------

The views, ``check-views``, ``check-routed-bad``, ``check-metal-only-bad``,
``check-cells``, ``scan-flush`` and ``xcheck-netlist`` were not run on the
copy, since the copy is not a ``make`` build. ``make signoff`` from a clean
checkout runs them all (run record *Route 12*).
