Trunk repair on route 9's routed database
=========================================

The clock trunk rule counted 38 segments below M6 on route 9, on 22 of the 59
trunk nets. This record covers a repair stage after detailed routing
(``flow/trunk_repair.tcl``), tried on route 9's routed database
(``5_2_route.odb``, before filler cells) after route 10 had started. It
lowered the count from 38 to 2 with no fault left by the router, and the
database then went through filler cells, the final stage and the ECO. The
checks on it found one short in LVS, two M3 DRC markers and 35 routing rule
faults, so the stage is
off by default (``TRUNK_REPAIR=1`` turns it on) and no full run has used it.

Method
------

Route 8's test had shown that routing a few nets again inside the routed
database loads all 67,000 routes into the router, which ran out of time and
memory. The stage therefore writes the routed database as DEF and works in a
scratch session read from it:

- Every net but the 22 trunk nets is held as special wiring, which the
  detailed router keeps as it is. Converting 67,384 nets (1.78 million
  shapes) takes about a minute.
- M2 to M5 are blocked everywhere outside a window around each pin of the 22
  nets, 0.9 um wide, or narrower where two pins of one net more than 0.8 um
  apart would have windows that meet. The nets can then leave a pin only by a
  via stack to M6.
- The trunk nets are routed again. If the router leaves faults, the other
  nets named in them are taken out, and the next round starts again from the
  held DEF, for at most three rounds.
- A second session routes the nets that were taken out, with the trunk held
  and no blockages.
- The new wiring of both sets replaces the old in the DEF, which becomes the
  routed database. When no round is clean, the detailed router's database
  stays as it is.

Trials
------

Each trial ran in a scratch copy of the flow, beside route 10, at 6 to 14
threads.

==========================================  ================================  ===========================
Trial                                       Router faults by iteration        Result
==========================================  ================================  ===========================
all other nets held, 0.9 um windows         267, 45, 16, 16, 5, 5, ...        5 faults stuck, stopped
nets within 0.9 um of a trunk pin taken     75, 2, 1, 0                       1 segment left, but 11,658
out (11,658), 0.9 um windows                                                  nets to route again; their
                                                                              pass read 54,045 faults at
                                                                              60% of iteration 0, stopped
as above, windows of one net never meet     188, 181, 148, 104                stopped
committed: whole windows for pins within    round 1: 266, 45, 16, 16, 5, 5,   2 segments left, 0 faults
0.8 um, faulted nets taken out by rounds    5, 5; round 2 (5 nets out): 257,
                                            31, 7, 7, 0; second pass: 74,
                                            23, 5, 2, 2, 0
==========================================  ================================  ===========================

The five faults of round 1 were all between ``clknet_1_1_0_clk_regs`` and
five signal nets (``_029624_``, ``_042464_``, ``_046640_``, ``net12798`` and
``net13049``), whose wires sat where the trunk's via stack had to go. A first
run of the committed version stopped in the splice, since the scratch DEF
lists every net in its NETS section and only the rerouted ones with wiring
(FLW-1054); the splice now takes only the nets it rerouted, and the splice
and load were run again on the same scratch output.

Result
------

``scripts/check_routed.tcl`` on the repaired database::

    Routed signal and clock nets: 67338
    PASS removed M7 tracks: 0 of 24380 M7 wire and via shapes on removed tracks
    Clock network from clk: 714 nets, 59 trunk nets
    FAIL clock trunk layers: 2 trunk wire segments on M1 to M5 outside pin access, 1894 within 1.000 um of a pin
        clknet_5_13_0_clk_regs routed M5 x 81.168 to 81.192, y 46.340 to 46.620
        clknet_3_6_0_clk_regs routed M3 x 77.292 to 77.310, y 97.956 to 99.288

=====================================  ===============  ==================
Figure                                 Route 9          After the repair
=====================================  ===============  ==================
Trunk segments below M6                38               2
Trunk nets with such segments          22               2
Nets routed again                      none             22 trunk, 5 others
Router faults                          0                0
M7 shapes on removed tracks            0 of 23,976      0 of 24,380
=====================================  ===============  ==================

Both segments left pass through the window of another trunk net's pin, since
the blockages cannot tell the nets apart. The M5 run of
``clknet_5_13_0_clk_regs`` lies within 1 um of ``clkbuf_leaf_48_clk/A`` on
``clknet_3_4__leaf_clk``, and the M3 run of ``clknet_3_6_0_clk_regs`` joins
its own pins at ``clkbuf_5_25_0_clk_regs/A`` and ``clkbuf_5_24_0_clk_regs/A``,
1.13 um apart, across the windows of two dummy loads (``clkload39`` and
``clkload40``) of other nets that fill the gap between its own windows.
Routing such nets in separate rounds, with only their own windows open, is
the next change.

Times are not representative: round 1 took 67.9 minutes and round 2 22.9
minutes on 6 threads at low priority beside route 10's detailed routing, and
the second pass 4.7 minutes. Peak memory was 16.6 GB in round 1.

After the repair
----------------

Filler cells, the final stage and the ECO ran on the repaired database in a
scratch copy of the flow. The ECO took setup from −58.0 to +5.7 ps with 976
cells swapped to SLVT (route 9: −58.3 to +5.3 ps, 927 cells), and the flow's
hold read +7.5 ps. ``check_routed`` on the ECO's database gave the same 2
segments. ``signoff run --only
slack,routing,drc,lvs,electrical,parasitics,clocks`` on it gave::

    FAIL  lvs          6 of 7 items passed, 332 s
            fail shorts: 1 shorts: clknet_2_0_0_clk to clknet_2_1_0_clk
    PASS  electrical   13 of 13 items passed, 832 s
    FAIL  parasitics   0 of 3 items passed, 839 s
    PASS  slack        36 of 36 items passed, 839 s
    FAIL  drc          3 of 4 items passed, 1185 s
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (97.88, 84.72) in viq, (4.06, 82.45) in viq; stock blocks have none
    PASS  clocks       10 of 10 items passed, 1481 s
    FAIL  routing      4 of 13 items passed, 1761 s
            fail rules/Corner_Spacing/M2: 2
            fail rules/Corner_Spacing/M3: 10
            fail rules/Corner_Spacing/M4: 2
            fail rules/Lef58EolKeepOut/M3: 3
            fail rules/Lef58EolKeepOut/M4: 15
            fail rules/Lef58SpacingEndOfLine/M3: 1
            fail rules/Lef58SpacingEndOfLine/M4: 1
            fail rules/Short/M4: 1
            fail shorts: 1 shorts: clknet_2_0_0_clk to clknet_2_1_0_clk on M4 at 45.016 67.260 um

The parasitics failure is route 9's own: its netlist gives 682 scan-enable
buffers and nets one name, which commit 77a57af fixed in the flow. The short
lies on M4 at x 45.013 to 45.019 um, y 67.248 to 67.272 um, between the
drivers of ``clknet_2_0_0_clk`` (held) and ``clknet_2_1_0_clk`` (rerouted),
which sit in adjacent rows. The routing check's own rule deck reports it
there too, with end-of-line keep-out faults. In the database the two nets'
wire and via shapes, read through their wire paths, neither overlap nor
touch, and the scratch router reported no fault, so the cause was not found.
The routing check's 35 rule faults each pair a rerouted net, a trunk net or
one that gave way (``_029624_``, ``net13049``), with a held one, so the
scratch router did not hold the rerouted nets to corner-spacing and
end-of-line rules against the special wiring. That, or shapes that the
conversion left out since they lie on no wire path (such as patch
rectangles), is the first thing to trace; the held nets may have to stay
regular wiring that the router cannot move instead.

Not run
-------

- A full run of the flow with the stage, and the rest of ``signoff`` on the
  repaired database.
- The DEF round trip drops what DEF does not hold, such as the dont-touch
  marks. The later stages ran without them, but the effect was not read
  further.
