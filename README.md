# Coolabah-VIQ

Coolabah-VIQ is the element-group wakeup-matrix issue queue of an out-of-order
long-vector core, one instance in each core's vector unit. It takes two cracked
vector micro-ops a cycle from rename over a credit-based link, holds 40 of them,
and issues one 512-bit element group a cycle on each of two issue ports. Group
*g* of a micro-op may issue once every producer has completed its own group *g*.
Readiness lives in a dependence matrix and order in an age matrix, both in
flip-flops, and the 92-bit payloads sit in eight `fakeregfile_32x46` SRAMs. The
block is one flat level, `viq`, written in Verilog and built on ASAP7 with
OpenROAD-flow-scripts and the project's own Tcl hooks, for 800 MHz at SS with
OCV.

<img src="runs/route.png" width="320" alt="Routed layout of viq">

Routed layout of route 23 (run record *Route 23*), the final database of
release 1.2 as the flow's last stage draws it: the M8 and M9 supply straps
over the whole block, the eight SRAMs in facing pairs along the south edge,
and the keep-out in the northeast corner, where only the M5 and higher grid
crosses.

**Status: release 1.2, signed off.** Release 1.2 is the RTL and testbench
of commit 5457d5a and the flow of commit e3b1348. Its run, route 23, is one
`make signoff` in one go from a clean checkout with an empty build folder
and an empty HOME, from synthesis to the whole `signoff run`, in 5 hours 41
minutes, and commit 5b75fb5 records it. `signoff` gave `SIGNOFF PASS` with
28 checks passed, and every project check passed on the final database:
0 clock trunk shapes below M6 outside pin access, 0 wires on removed M7
tracks, 0 padded cells with a neighbour closer than one site, and 0 cells
and 0 M1 to M4 shapes in the keep-out. `signoff run --release` on the same
build ended `SIGNOFF PASS`. The figures of route 23 are in
`runs/signoff.csv`, and what is still open is listed below.

Release 1.2 mends two faults of release 1.1:

- Release 1.1's select granted a port's last grant again while that entry
  stayed ready, ahead of any older ready entry, so an older dependent could
  wait for all the groups of a younger op on its port. Commit 5457d5a grants
  the oldest ready entry of each port. The bench's wakeup run, with its
  phase "wakeup behind a younger op on the consumer's port", measures 5
  cycles, and 11 bench runs fail on the old select.
- Release 1.1's flow set the placement padding only in the placement stage,
  and the padding is not kept in the database, so the clock tree and global
  routing stages legalized their buffers and gate copies without it. Commit
  8c32b3c sets it in both stages, and `make check-final-placement` counts
  padded cells with a neighbour closer than one site, and cells and M1 to
  M4 shapes in the keep-out, on the final database.

Its flow also routes the clock trunk first, alone, and then the whole
design once around it (commit e3b1348), in place of release 1.1's repair
after detailed routing, and drives the scan-enable tree from one buffer
beside the `scan_en` pin (commit 924a541). Route 20, the first layout of
the mended RTL, failed `signoff` on slew at 18 pins: 3 on the `scan_en`
port's net and 15 on two nets that the trunk repair had routed again on
M3. Route 23 has no pin over the limit, and its route stage took 146
minutes against about 5.5 hours for detailed routing and the repair in
route 20.

<img src="runs/clock.png" width="240" alt="Clock nets of route 23"> <img src="runs/scan_chain.png" width="480" alt="Scan chain 8 of route 23">

Route 23's clock alone (`make report-pictures`): M6 clock wire in blue, M7
in red, lower layers in grey, the tree's buffers in orange and the clock gates
in green. Beside it, scan chain 8 ordered by clock branch: flops of the
register tree in blue and of the gated tree in green, links within one branch
in grey and hops between branches in orange, and hold buffers in red.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Targets and results

Figures come from route 23 (run record *Route 23*), the run of release 1.2,
unless the source names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | WNS +7.2 ps, no endpoint failing | signoff slack |
| Wakeup-select loop in one cycle | 1.25 ns | +7.2 ps on the worst path, which runs from an entry's done bit through the blocking and age reductions to another entry's next-group register, after the ECO swapped 1,138 cells to SLVT; −68.9 ps on the routed database before it | signoff slack, ECO log |
| Clock skew across the loop's registers | within the plan's 35 ps margin | 34.0 ps spread of late arrival at SS over 3,460 registers | `make report-skew` |
| Setup at TT and FF | no miss | +306.1 ps at TT, +395.3 ps at FF | signoff slack |
| Setup in shift | no miss | +4,387.4 ps at SS | signoff slack |
| Hold at SS and FF | no miss | +22.6 ps at SS, +7.2 ps at FF (+13.3 ps at TT), both modes | signoff slack |
| Port register clock skew | within 62.5 ps of the mean | 18.3 ps at SS | signoff clocks |
| Clock slew | at most 60 ps at TT | 44.4 ps, no register clock pin over | signoff clocks |
| Group issue rate, sustained | 2.0 a cycle | 2.000 | bench `test=workload` |
| Completion to dependent issue | at most 6 cycles | 5, also behind a younger op issuing on the consumer's port | bench `test=wakeup` |
| Size | about 50,000 cells | 52,679 logic cells at DEPTH 40, 60,972 in the synthesized netlist, 62,402 routed without fill and taps | signoff size, `check-cells` |
| Queue depth | 40 to 56 | 40 | `runs/synth_depth.txt` |
| SLVT share | at most 28% | 13.43% of 62,402 cells | `check-cells` |
| Starting utilization | 48% | 48.17% at the floorplan | `check-floorplan` |
| Outline | aspect ratio 1.0 to 1.2, die 18,540 to 18,730 um2 | 1.099, 129.924 x 142.830 um, 18,557 um2 | `check-floorplan`, signoff goals |
| Northeast keep-out, 20 x 20 um | no cells, no M1 to M4 | 0 cells and 0 shapes on the placed database; 0 cells and 0 M1 to M4 shapes on the final database, with routing, supply and fill counted | `check-floorplan`, `check-final-placement` |
| Placement padding | one site each side of flops, clock gates and 4-input AOI, OAI and mux cells | 0 of 7,274 padded cells with a cell other than fill closer than one site, on the final database | `check-final-placement` |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100% of 211 lines, 100% of 152 branches | signoff coverage |
| Static IR drop per rail | at most 3% | 1.62% VDD, 1.76% VSS (55.4 mW at TT with the workload's activity, 1 mW per SRAM) | signoff ir and power |
| Wires on removed M7 tracks | 0 | 0 of 46,875 M7 segment, via and patch shapes | `check-routed` |
| Clock trunk below M6 outside pin access | 0 | 0 shapes on 59 trunk nets (segments, via metal and patches counted); 106 in route 10, routed with every other net | `check-routed` |
| Detailed routing | no violation | trunk alone 0 faults; the whole design around it 0 after iteration 8, and 0 after one net in a fault against the trunk was routed again | route log, signoff routing |
| DRC | no class beyond a stock block's | every rule of the deck passes (258 rules run) | signoff drc |
| LVS | clean | 0 shorts, 0 opens | signoff lvs |
| Slew at SS | at most 0.32 ns | 0 pins over, worst 0.276 ns | signoff electrical |
| Hand-off views read back | readable, model against block | abstract and three models read; slow model within 1.9 ps of the block at SS | `check-views` |

Against route 12, the run of release 1.1, route 23 has a netlist with the
mended select (950 fewer cells), chains ordered by clock branch (hold
buffers at global routing down from 3,814 to 1,130) and the clock trunk
routed first:

| Figure | Route 12 (release 1.1) | Route 23 (release 1.2) |
|---|---|---|
| Setup at SS / TT / FF, func | +5.1 / +301.0 / +373.9 ps | +7.2 / +306.1 / +395.3 ps |
| Setup at SS, shift | +4,413.2 ps | +4,387.4 ps |
| Hold at SS / FF, both modes | +25.0 / +6.4 ps | +22.6 / +7.2 ps |
| Loop register skew at SS | 28.6 ps | 34.0 ps |
| Port register skew at SS | 17.3 ps | 18.3 ps |
| Mean register clock latency at SS / TT / FF | 237.7 / 177.9 / 144.2 ps | 237.7 / 177.6 / 143.6 ps |
| ECO | −58.1 to +5.1 ps, 970 cells to SLVT | −68.9 to +7.2 ps, 1,138 cells to SLVT |
| SLVT share | 12.40% of 67,081 cells | 13.43% of 62,402 cells |
| Worst slew at SS | 0.311 ns | 0.276 ns |
| IR drop, VDD / VSS | 1.72% / 1.90% | 1.62% / 1.76% |
| Trunk shapes below M6 outside pin access | 0, after the repair stage | 0 |
| Trunk wire length on M6 and M7 | 3,226.9 um | 3,294.3 um |
| Padded cells closer than one site, final database | not measured | 0 |
| `signoff` | `SIGNOFF PASS`, 28 passed | `SIGNOFF PASS`, 28 passed |
| `make signoff` | every step passed | every step passed |

## Building and testing

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME`, `openroad`,
`yosys`, `verilator`, `iverilog` and `klayout`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs, in order: `signoff run signoff/viq.toml --only
lock,design,bench,mutants,coverage`; the four-state reset run on the RTL and on
its bad input; the flow through placement in `build/ci`, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply; the floorplan check and its bad input; `signoff run
--early` on the placed database; and the SLVT, chain-count and scan-flush checks
on the placed database with their bad inputs, and the padding and keep-out
count of `check-final-placement` on it with its bad input. Its placement leaves out the
timing-driven and routability-driven passes, setup repair and the flow's
metrics reports, which none of these checks reads. `.ci/run` in a clean clone
with an empty HOME took 14.4 minutes at commit 290b328, alone on the
machine of routes 11 and 12, 17.5 minutes at commit 2815aed beside a
layout run, 19.7 minutes at commit 96e5b17 beside route 15's synthesis
and placement, and 30.5 minutes at commit f46f538 beside route 19's
synthesis, placement and clock tree, on the 2.0 GHz machine of route 19,
48.0 minutes at commit 2dc37fe beside route 23's global routing, and 47.0
minutes at commit 750e7d5 alone on a machine with 15 EPYC cores.
On the slower machine of route 10 it took 24.9 minutes at commit 75fc315,
beside the checks of another layout, and 31.7 minutes at commit ffd165c: 10.5 for synthesis, of which ABC's mapping
of the flat netlist takes 9, 1.8 for the floorplan, 6.9 for placement, and
the rest for the sign-off checks, the four-state runs and the placed checks.
That is over the 20 minutes aimed at.

Other targets, each saving its database under `build/flow` and redone only
when its inputs' content changes: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` (detailed routing, with the clock trunk
routed first and held while the rest of the design is routed around it,
which `TRUNK_FIRST=0` leaves out),
`make finish` (final database,
extraction and GDS), `make eco` (the threshold ECO on the routed database, a
flow variant of its own, whose database is the final one) and `make views`
(GDS, abstract, one timing model per corner, netlist, SPEF and SDC in
`build/views`). `make signoff` runs the flow to GDS with the ECO, and then
every step below even when one fails, and fails at the end if any did: the
floorplan check, the views and their read-back (`check-views`), the
project's own checks on the final layout (`check-routed`, `check-cells`,
`check-final-placement`, `scan-flush`, `xcheck-netlist`, and
`check-metal-only`, which holds the routed database to the global routing
database's instances and connections, each with its bad input where it has
one) and the whole `signoff run`, whose figures go to `runs/signoff.csv`.
The sign-off command reads only the final database and GDS, so it runs
beside the project's checks, and its output goes to `build/signoff.log`. `make
report-skew` gives the clock skew across the wakeup loop's registers, and
`make report-route` copies the picture that the final stage draws to
`runs/route.png`. `make report-skew` also gives the clock latency at every
register, and `make report-trunk` the trunk's wire length by layer and what
lies above each trunk pin. `make cts-checks` runs the scan flush,
`check-cells` and `check-final-placement`, each with its bad input, on the clock tree stage's netlist,
`make report-chain-hold` counts hold buffers by kind and by master and
classes every chain link by what sets its hold need, and `make
report-pictures` draws `runs/clock.png` and `runs/scan_chain.png` from the
final database. Settings through placement are in `flow/config.mk`, and
those of the later stages in `flow/layout.mk`, which includes it.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, loop budget, memories, clocking,
  floorplan and power grid.
- `doc/interface.rst`: ports, registers and every cycle-level rule, enough to
  verify from.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and their records.

## Release

A release is named by two commits: the flow commit of its run and the commit
that records the run. The repository carries no tags.

| Release | Flow commit | Run | Recorded at | State |
|---|---|---|---|---|
| 1.2, current | e3b1348 | route 23 | 5b75fb5 | `SIGNOFF PASS` and every project check passed; signed off |
| 1.1 | 3d81aaf | route 12 | b2b0510 | `SIGNOFF PASS` and every project check passed; signed off, with the select and padding faults that release 1.2 mends |
| 1.0 | b9e99cf | route 10 | 92732d8 | `SIGNOFF PASS`; not signed off, clock trunk rule missed |

Release 1.2 holds the RTL and testbench of commit 5457d5a, the constraints
of both modes, the flow and its hooks, the sign-off configuration and the
documents. The hand-off views that `make views` builds from its final
database (GDS with empty SRAM cells, LEF abstract, Liberty models at SS, TT
and FF, netlist, SPEF and the SDC of both modes) are described in the
integration notes, and were read back by `check-views` in route 23. The
SRAM timing and power rest on a typical-only model. `signoff run --release`
on route 23's build ended `SIGNOFF PASS viq: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. The commits after e3b1348 change
only comments of the trunk scripts and the Makefile, the documents and the
run records. The layout runs that failed
before it are in the runs table: route 20 failed `signoff` on slew, route 19
stopped in the trunk repair and route 17 failed on slew and the trunk count.

Release 1.1 differs from release 1.0 only in metal after detailed routing,
the trunk repair stage. Release 1.2 routes the trunk first instead. The
repair's own scripts, `flow/trunk_repair.tcl` and
`flow/trunk_neighbours.tcl`, stay in the tree outside the build and CI, and
run with the flow of commit 4d54d18, the last that called them.

## Open items

- Release 1.1 breaks the padding rule after placement, and the size of the
  breach on its final database is not known. On a clock tree database built
  from route 20's placement with release 1.1's hooks, 748 padded cells had a
  neighbour closer than one site.
- The router can pass a fault between a FIXED trunk wire and a wire it no
  longer works on. In route 23 its checker then found one corner-spacing
  fault on M6, and the stage routed the signal net again with 0 faults
  left. A fault left by the trunk's own sessions stops the stage, and a
  fault against the trunk after three rounds of rerouting leaves
  `check-routed` and `signoff` to fail.
- The loop's register skew at SS is 34.0 ps in route 23, 1 ps inside the
  plan's 35 ps margin (28.6 ps in route 12).
- Hold at FF is +7.2 ps.
- Margin-set chain links (about 73 to 116 of them, 16 the scan ports) keep
  one or more `BUFx2` hold buffers. A delay cell with more delay for its
  area would serve them, but the kit's `HB*xp67` cells are barred with
  every `xp` cell, and freeing them was not tried.
- Slew on logic nets: the ECO swaps the drivers of pins near the limit to
  SLVT, and the global routing stage repairs to 60% of the limit. Route 23
  has no pin over 0.32 ns (worst 0.276 ns at SS), and route 20 had 18, on
  the `scan_en` port's net and on two nets that the trunk repair had routed
  again. Only a buffering ECO that routes again would mend a miss left
  after extraction.
- The SRAMs have only a typical Liberty view, derated by 10%, so SRAM timing
  and power figures are estimates.
- `make ci` took 14.4 minutes at commit 290b328 in a clean clone with an
  empty HOME, alone on a machine about twice as fast as the
  one that took 24.9 minutes at commit 75fc315, and 30.5 minutes at commit
  f46f538 beside a layout run on a 2.0 GHz machine, and 47.0 minutes at
  commit 750e7d5 alone on a machine with 15 EPYC cores. It misses the 20
  minutes aimed at on every machine but the first.
- Weaknesses found: `scan_out` is not compared by the bench, since the netlist
  carries chains there; the plan's output registers between the SRAMs and the
  pins do not fit the SRAM row on the core's south edge, and they sit in the
  gaps and above the row instead. Each stage's content stamp names the stamp
  before it by its absolute path, so a build folder copied to another
  checkout runs every stage again.
