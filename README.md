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

Routed layout of route 7 (`runs/route_7.rst`), as the final stage draws it:
the M8 and M9 supply straps over the whole block, the eight SRAMs in facing
pairs along the south edge, and the keep-out in the northeast corner, where
only the M5 and higher grid crosses. Detailed routing left no violation.

**Status: not signed off.** The RTL is frozen at commit 32723c1. After the
freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Route 7 takes the frozen RTL, with the flow of
commit 6f18acf, from synthesis to
GDS with detailed routing run to convergence. Its whole `signoff run` ended
with `SIGNOFF FAIL`. routing, lvs and electrical failed only on their stale
rows in `signoff/pending`, which are now removed, and each passed its own
items. Three checks stay open, each listed in `signoff/pending`: slack
(setup at SS −38.2 ps), clocks (register clock slew 68.4 ps at TT against
60 ps) and drc (one rule, at five V7 vias of the supply grid on the north
edge). The figures are in `runs/signoff.csv`.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Targets and results

Figures marked route-7 come from the whole sign-off run or the project's own
checks on route 7's final database (`runs/route_7.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | WNS −38.2 ps, TNS −4.70 ns (427 of 13,579 endpoints); +50.1 ps on global-route parasitics | route-7, signoff slack |
| Wakeup-select loop in one cycle | 1.25 ns | −38.2 ps (the worst path is on the loop); +51.7 ps after placement with ideal clocks | route-7 |
| Clock skew across the loop's registers | within the plan's 35 ps margin | 55.9 ps spread of late arrival at SS over 3,460 registers | route-7, `make report-skew` |
| Setup at TT and FF | no miss | +284.4 ps at TT, +388.2 ps at FF | route-7, signoff slack |
| Hold at SS and FF | no miss | +18.2 ps at SS, +4.9 ps at FF | route-7, signoff slack |
| Port register clock skew | within 62.5 ps of the mean | 28.7 ps at SS | route-7, signoff clocks |
| Clock slew | at most 60 ps at TT | 68.4 ps, 1,296 of 6,474 register clock pins over | route-7, signoff clocks |
| Group issue rate, sustained | 2.0 a cycle | 2.000 | bench `test=workload`, route-7 whole run |
| Completion to dependent issue | at most 6 cycles | 5 | bench `test=wakeup`, route-7 whole run |
| Size | about 50,000 cells | 54,035 logic cells at DEPTH 40, 61,922 in the synthesized netlist, 67,114 routed without fill and taps | signoff size, route-7 |
| Queue depth | 40 to 56 | 40 | `runs/synth_depth.txt` |
| SLVT share | at most 28% | 10.92% of 67,114 cells | route-7, `check-cells` |
| Starting utilization | 48% | 48.19% at the floorplan, 51.6% routed with taps and SRAMs | route-7, `check-floorplan` |
| Outline | aspect ratio 1.0 to 1.2, die 18,540 to 18,730 um2 | 1.099, 130.248 x 143.100 um, 18,638 um2 | route-7, signoff goals |
| Northeast keep-out, 20 x 20 um | no cells, no M1 to M4 | 0 cells, 0 shapes | `check-floorplan` in every CI run |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants, route-7 whole run |
| Line and branch coverage | 90% | 100% of 211 lines, 100% of 152 branches | signoff coverage, route-7 whole run |
| Static IR drop per rail | at most 3% | 1.71% VDD, 1.59% VSS (54.6 mW at TT with the workload's activity, 1 mW per SRAM) | route-7, signoff ir and power |
| Wires on removed M7 tracks, clock trunk below M6 | 0 and 0 | 0 of 19,584 M7 shapes, and 22 segments on 53 trunk nets | route-7, `check-routed` |
| Detailed routing | no violation | 0 after iteration 6 | route-7 |
| DRC | no class beyond a stock block's | V7.M7.EN.1 at 5 places | route-7, signoff drc |
| LVS | clean | 0 shorts, 0 opens | route-7, signoff lvs |
| Slew at SS | at most 0.32 ns | no pin over | route-7, signoff electrical |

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
on the placed database with their bad inputs. Its placement leaves out the
timing-driven and routability-driven passes and setup repair, which none of
these checks judges. `.ci/run` in a clean clone with an empty HOME took 44.8
minutes (commit da73519, with a flow run beside it): about 4 for the sign-off
checks and four-state runs, 12 for synthesis, 4 for the floorplan, 18 for
placement and 7 for the placed checks. That is still over the 20 minutes
aimed at.

Other targets, each saving its database under `build/flow` and redone only
when its inputs' content changes: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish` (final database,
extraction and GDS), `make eco` (the timing ECO on the routed database, as a
flow variant of its own, not yet finished once) and `make views` (GDS,
abstract, one timing model per corner, netlist, SPEF and SDC in
`build/views`). `make signoff` runs the flow to GDS, the views and their
read-back (`check-views`), the project's own checks on the final layout
(`check-routed`, `check-cells`, `scan-flush`, `xcheck-netlist`, each with its
bad input where it has one) and the whole `signoff run`, whose figures go to
`runs/signoff.csv`. `make report-skew` gives the clock skew across the wakeup
loop's registers.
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

- Setup at SS misses by 38.2 ps on the wakeup loop (427 endpoints), against
  +50.1 ps on global-route parasitics after repair. Extraction of the
  converged route still costs 88 ps. The ECO stage (`flow/eco.tcl`) repaired
  setup on the routed database but stopped in its detailed routing with
  DRT-1231, on a pin whose neighbour the ECO had changed. A second run that
  also reroutes the neighbours' nets had not finished its detailed routing,
  so no ECO database has been judged.
- Register clock slew is 68.4 ps at TT against 60 ps, on the dependence rows
  and the long age rows, whose clock gates drive up to 39 flops along 66 um
  of a band without a buffer tree. The ECO resizes those gates.
- The clock skew across the loop's registers is 55.9 ps, against the plan's
  35 ps margin. The entries' gated registers arrive about 30 ps before the
  free ones, and the dependence rows last.
- drc fails V7.M7.EN.1 at five places on the core's north edge, where the M7
  supply straps end under their V7 vias.
- The routed check finds 22 clock trunk segments on M1 to M5 outside pin
  access, all on the register tree's nets (94 in route 6).
- Hold at FF is +4.9 ps, with 4,267 hold buffers, 3,262 of them on scan
  chains alone and 190 on SRAM inputs.
- The SRAMs have only a typical Liberty view, derated by 10%, so SRAM timing
  and power figures are estimates.
- `make ci` takes about 45 minutes, against an aim of 20 minutes.
- `make signoff` has not been run in one go from a clean checkout, and no
  release has been made.
- Weaknesses found: `scan_out` is not compared by the bench, since the netlist
  carries chains there; the plan's output registers between the SRAMs and the
  pins do not fit the SRAM row on the core's south edge, and they sit in the
  gaps and above the row instead.
