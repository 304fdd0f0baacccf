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

Routed layout of route 5 (`runs/route_5.rst`): dependence matrix west, age
matrix and select east, the eight SRAMs in facing pairs along the south edge,
and the keep-out in the northeast corner. The white crosses mark the
violations left by detailed routing.

**Status: not signed off.** Route 5 is the first pass from synthesis to GDS,
but its detailed routing was cut after two iterations with 25,634 violations
left, so the routed database is not clean, and every check that judges it is
listed in `signoff/pending`. Its RTL is that of commit bc2b48e. The RTL is
frozen at commit 32723c1, which adds one gate at the start of each done column
to bc2b48e's RTL. The frozen RTL has been taken through global routing but not
through detailed routing. After the freeze, an RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | WNS −91.9 ps, TNS −27.41 ns (780 of 13,579 endpoints) with extracted parasitics of the cut routing; +10.6 ps on global-route parasitics | route-5, signoff slack |
| Wakeup-select loop in one cycle | 1.25 ns | at least +34.0 ps after placement with ideal clocks, since the worst placed path (+34.0 ps) is not on the loop; −91.9 ps on route 5's routed parasitics | frozen RTL placement, ddaba88; route-5 |
| Hold at FF | no miss | +8.7 ps with extracted parasitics (+29.9 ps at SS); FF setup +359.2 ps | route-5, signoff slack |
| Clock arrival at registers | port registers near the mean | 231 to 262 ps at SS, 139 to 162 ps at FF, every register within 30 ps of the mean, placement parasitics | route-1 |
| Group issue rate, sustained | 2.0 a cycle | 2.000 | bench `test=workload`, 3adab9f |
| Completion to dependent issue | at most 6 cycles | 5 | bench `test=wakeup`, 3adab9f |
| Size | about 50,000 cells | 54,035 logic cells at DEPTH 40 | signoff size on the synthesized netlist, RTL of 32723c1 |
| Queue depth | 40 to 56 | 40 | `runs/synth_depth.txt` |
| SLVT share | at most 28% | 11.4% after placement | frozen RTL placement, ddaba88 |
| Starting utilization | 48% | 48.2% | frozen RTL placement, ddaba88 |
| Outline aspect ratio | 1.0 to 1.2 | 1.099 (130.248 x 143.100 um die) | frozen RTL placement, ddaba88 |
| Northeast keep-out, 20 x 20 um | no cells, no M1 to M4 | checked by `make check-floorplan` in CI | every CI run |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants, default draw, 3adab9f |
| Line and branch coverage | 90% | 100% of 211 lines, 100% of 152 branches | signoff coverage, 3adab9f |
| Clock trunk guides on M6 and M7 | every trunk net | 393 trunk nets routed again on M6 and M7 | route-5 |
| Static IR drop per rail | at most 3% | 10.7% VDD, 7.5% VSS by the flow's own estimate (101 mW, default activity); signoff ir not finished | route-5 final stage |
| Wires on removed M7 tracks, clock trunk below M6 | 0 and 0 | 0 and 122 segments | route-5, `check-routed` |
| Detailed routing | no violation | 25,634 violations after iterations 0 and 1 | route-5 |

## Building and testing

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off, OpenROAD-flow-scripts at `$FLOW_HOME`, `openroad`,
`yosys`, `verilator`, `iverilog` and `klayout`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs, in order: `signoff run signoff/viq.toml --only
lock,design,bench,mutants,coverage`; the four-state reset run on the RTL and on
its bad input; the flow through placement (`make place`), which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply; the floorplan check and its bad input; `signoff run
--early` on the placed database; and the SLVT, chain-count and scan-flush checks
on the placed database with their bad inputs. It took 38 to 48 minutes on
6 cores in a clean clone with an empty HOME, most of it in global placement,
which is over the 20 minutes aimed at.

Other targets, each saving its database under `build/flow` and redone only
when its inputs' content changes: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish` (final database,
extraction and GDS), `make eco` (the timing ECO on the routed database, as a
flow variant of its own) and `make views` (GDS, abstract, one timing model per
corner, netlist, SPEF and SDC in `build/views`). `make signoff` runs the flow to
GDS, the views, the project's own checks on the final layout (`check-routed`,
`check-cells`, `scan-flush`, `xcheck-netlist`, each with its bad input where it
has one) and the whole `signoff run`, whose figures go to `runs/signoff.csv`.
`make report-route` copies the picture that the final stage draws to `runs/route.png`. Settings through placement are in
`flow/config.mk`, and those of the later stages in `flow/layout.mk`, which
includes it.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, loop budget, memories, clocking,
  floorplan and power grid.
- `doc/interface.rst`: ports, registers and every cycle-level rule, enough to
  verify from.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and their records.

## Open items

- Detailed routing does not converge in the time of one pass. Iteration 0
  leaves 54,344 violations, most of them end-of-line keep-out, shorts and
  spacing on M2 to M5, and iteration 1 takes about 70 minutes on 12 threads.
  Route 5 was cut after iteration 1 (`runs/route_5.rst`). The cause, whether
  congestion in the matrices (M2 and M3 at about 60% use at global route),
  pin access inside the padded rows or the critical-net layer assignment, has
  not been found.
- The routed layout is of the RTL of bc2b48e, not of the frozen RTL
  (32723c1). The gate-level bench runs and the check of the final netlist
  against the RTL compare that layout with the frozen RTL and the bench that
  expects it, so some of their misses come from that difference alone.
- No SRAM pin stopped detailed routing in route 5, so the M5 track rule holds
  for all eight macros.
- The whole `signoff run` of route 5 had not ended when this state was
  recorded, so there is no verdict or `runs/signoff.csv` yet. Of the checks
  that ended, structure, gatesim (12 of 24 runs), rtl, slack, electrical,
  lvs (1,065 shorts) and drc miss, and the others pass (`runs/route_5.rst`).
  ir, exceptions, goals and record had not ended.
- The ECO stage (`flow/eco.tcl`) has not run, since the routed database is
  not clean enough for an ECO to mean anything.
- On route 5's final netlist the scan flush and the four-state run pass.
- The routed check finds 122 clock trunk segments on M1 to M5 outside pin
  access, added by detailed routing near the trunk buffers, and the clock
  port's net among them.
- Setup at SS misses by 91.9 ps on the wakeup loop with the routed
  parasitics, and the scan-enable tree is over the slew limit at 173 pins.
- The flow's own IR-drop estimate is 10.7% on VDD, over the 3% limit.
- The SRAMs have only a typical Liberty view, derated by 10%, so SRAM timing
  figures are estimates.
- `make ci` takes 38 to 48 minutes, against an aim of 20 minutes.
- Weaknesses found: `scan_out` is not compared by the bench, since the netlist
  carries chains there; the plan's output registers between the SRAMs and the
  pins do not fit the SRAM row on the core's south edge, and they sit in the
  gaps and above the row instead.
