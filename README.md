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

Routed layout of route 6 (`runs/route_6.rst`): dependence matrix west, age
matrix and select east, the eight SRAMs in facing pairs along the south edge,
and the keep-out in the northeast corner. The white crosses mark the
violations left by detailed routing.

**Status: not signed off.** The RTL is frozen at commit 32723c1. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Route 6 takes the frozen RTL from synthesis to
GDS, but its detailed routing was cut after two iterations with 13,861
violations left. Its whole `signoff run` ended with `SIGNOFF OPEN`: 24 checks
passed, five are not applicable, and routing, drc, lvs, slack and electrical
are open, each listed in `signoff/pending`. The figures are in
`runs/signoff.csv`.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Targets and results

Figures marked route-6 come from the whole sign-off run or the project's own
checks on route 6's final database (`runs/route_6.rst`), whose routing is
unfinished.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | WNS −95.4 ps, TNS −37.75 ns (777 of 13,579 endpoints) with extracted parasitics of the cut routing; +10.0 ps on global-route parasitics | route-6, signoff slack |
| Wakeup-select loop in one cycle | 1.25 ns | −95.4 ps on route 6's routed parasitics (the worst path is on the loop); +41.9 ps after placement with ideal clocks | route-6 |
| Setup at TT and FF | no miss | +237.1 ps at TT, +394.3 ps at FF | route-6, signoff slack |
| Hold at SS and FF | no miss | +23.3 ps at SS, +7.9 ps at FF | route-6, signoff slack |
| Port register clock skew | at most 62.5 ps from the mean | 40.5 ps at SS, 516 port registers | route-6, signoff clocks |
| Clock slew | at most 60 ps | 24.8 ps at TT | route-6, signoff clocks |
| Clock trunk guides on M6 and M7 | every trunk net | 393 trunk nets routed again on M6 and M7 | route-6 |
| Group issue rate, sustained | 2.0 a cycle | 2.000 | bench `test=workload`, route-6 whole run |
| Completion to dependent issue | at most 6 cycles | 5 | bench `test=wakeup`, route-6 whole run |
| Size | about 50,000 cells | 54,035 logic cells at DEPTH 40, 61,922 in the synthesized netlist | signoff size, route-6 whole run |
| Queue depth | 40 to 56 | 40 | `runs/synth_depth.txt` |
| SLVT share | at most 28% | 10.83% of 66,500 cells | route-6, `check-cells` |
| Starting utilization | 48% | 48.19% | route-6, `check-floorplan` |
| Outline aspect ratio | 1.0 to 1.2 | 1.099 (130.248 x 143.100 um die, 18,638 um2) | route-6, `check-floorplan` |
| Northeast keep-out, 20 x 20 um | no cells, no M1 to M4 | 0 cells, 0 shapes | route-6, `check-floorplan`, and every CI run |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants, route-6 whole run |
| Line and branch coverage | 90% | 100% of 211 lines, 100% of 152 branches | signoff coverage, route-6 whole run |
| Static IR drop per rail | at most 3% | 1.71% VDD, 1.59% VSS (workload power, 1 mW per SRAM) | route-6, signoff ir |
| Wires on removed M7 tracks, clock trunk below M6 | 0 and 0 | 0 and 94 segments | route-6, `check-routed` |
| Detailed routing | no violation | 13,861 violations after iterations 0 and 1 | route-6 |
| Slew at SS | at most 0.32 ns | 19 scan-enable pins over, worst 0.354 ns | route-6, signoff electrical |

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

- Detailed routing does not converge in the time of one pass. Route 6's
  iteration 0 took 36 minutes on 14 threads and left 38,720 violations, and
  iteration 1 took 56 minutes and left 13,861, after which the run was cut.
  The SRAM row is now almost clean (43 faults, against about 7,000 in route
  5). What is left lies over the matrices' read-out logic. Its largest group
  is M2 end-of-line keep-out (4,482), which did not fall when global routing offered less
  of M2. A sample puts most of it on the unpadded five- and six-input AND-OR
  gates (AO221, AO222, AO32). The flow now pads those gates too, which has
  been checked through placement but not routed (`runs/route_6.rst`).
- Setup at SS misses by 95.4 ps on the wakeup loop with the extracted
  parasitics of the cut routing, against +10.0 ps on global-route parasitics.
  Whether finished routing closes the gap has not been seen. The ECO stage
  (`flow/eco.tcl`) has not run.
- lvs finds 556 shorts and drc fails 13 of 16 items, from the unfinished
  routing. signoff's hint for the 22 V6 spacing faults names the supply
  grid's via arrays, but none of the six that were looked up lies on an M6
  or M7 supply shape, so they come from signal vias.
- The routed check finds 94 clock trunk segments on M1 to M5 outside pin
  access, added by detailed routing, 66 of them on the subtrees of clock
  gates.
- 19 scan-enable pins are over the slew limit by up to 34 ps.
- The SRAMs have only a typical Liberty view, derated by 10%, so SRAM timing
  and power figures are estimates.
- `make ci` takes 38 to 48 minutes, against an aim of 20 minutes.
- Weaknesses found: `scan_out` is not compared by the bench, since the netlist
  carries chains there; the plan's output registers between the SRAMs and the
  pins do not fit the SRAM row on the core's south edge, and they sit in the
  gaps and above the row instead.
