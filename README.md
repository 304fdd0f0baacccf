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

Routed layout of route 8 (`runs/route_8.rst`), the final database as the
flow's last stage draws it: the M8 and M9 supply straps over the whole block,
the eight SRAMs in facing pairs along the south edge, and the keep-out in the
northeast corner, where only the M5 and higher grid crosses.

**Status: not signed off.** The RTL is frozen at commit 32723c1. Route 8
takes it from an empty build folder to GDS with `make signoff` (flow of
commit 50e7653, see the release section), with detailed routing run to
convergence and a threshold ECO on the routed database. Its whole `signoff
run` ended with `SIGNOFF FAIL`. Setup at SS now has 5.5 ps to spare, the register
clock slew and the loop's clock skew are within their limits, and the judged
DRC rules pass, so the slack, clocks and drc checks failed only on their
stale rows in `signoff/pending`, which are now removed. Two checks stay open,
each listed in `signoff/pending`: electrical (24 scan-enable pins over the
slew limit at SS) and the project's routed check (50 clock trunk segments
below M6). The figures are in `runs/signoff.csv`.

The block is one flat level, so flat timing across a hierarchy has nothing to
judge.

## Targets and results

Every figure comes from route 8 (`runs/route_8.rst`): the whole `signoff run`
of `make signoff`, or the project's own checks in the same run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with OCV | 1.25 ns | WNS +5.5 ps, no endpoint failing | signoff slack |
| Wakeup-select loop in one cycle | 1.25 ns | +5.5 ps (the worst path is on the loop), after 1,019 cells were swapped to SLVT by the ECO; −60.4 ps on the routed database before it | signoff slack, ECO log |
| Clock skew across the loop's registers | within the plan's 35 ps margin | 34.8 ps spread of late arrival at SS over 3,460 registers | `make report-skew` |
| Setup at TT and FF | no miss | +286.9 ps at TT, +352.6 ps at FF | signoff slack |
| Setup in shift | no miss | +4,409 ps at SS | signoff slack |
| Hold at SS and FF | no miss | +18.7 ps at SS, +1.7 ps at FF | signoff slack |
| Port register clock skew | within 62.5 ps of the mean | 15.6 ps at SS | signoff clocks |
| Clock slew | at most 60 ps at TT | 42.3 ps, no register clock pin over | signoff clocks |
| Group issue rate, sustained | 2.0 a cycle | 2.000 | bench `test=workload` |
| Completion to dependent issue | at most 6 cycles | 5 | bench `test=wakeup` |
| Size | about 50,000 cells | 54,035 logic cells at DEPTH 40, 62,320 in the synthesized netlist, 67,085 routed without fill and taps | signoff size, `check-cells` |
| Queue depth | 40 to 56 | 40 | `runs/synth_depth.txt` |
| SLVT share | at most 28% | 12.43% of 67,085 cells | `check-cells` |
| Starting utilization | 48% | 48.19% at the floorplan | `check-floorplan` |
| Outline | aspect ratio 1.0 to 1.2, die 18,540 to 18,730 um2 | 1.099, 130.248 x 143.100 um, 18,638 um2 | `check-floorplan`, signoff goals |
| Northeast keep-out, 20 x 20 um | no cells, no M1 to M4 | 0 cells, 0 shapes | `check-floorplan` |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Line and branch coverage | 90% | 100% of 211 lines, 100% of 152 branches | signoff coverage |
| Static IR drop per rail | at most 3% | 1.72% VDD, 1.90% VSS (54.8 mW at TT with the workload's activity, 1 mW per SRAM) | signoff ir and power |
| Wires on removed M7 tracks | 0 | 0 of 25,372 M7 wire and via shapes | `check-routed` |
| Clock trunk below M6 outside pin access | 0 | 50 segments on 59 trunk nets | `check-routed` |
| Detailed routing | no violation | 0 after iteration 5 | route log |
| DRC | no class beyond a stock block's | every judged rule passes (42 of 210 windows) | signoff drc |
| LVS | clean | 0 shorts, 0 opens | signoff lvs |
| Slew at SS | at most 0.32 ns | 24 scan-enable pins over, worst 0.407 ns | signoff electrical |
| Hand-off views read back | readable, model against block | abstract and three models read; model within 0.8 ps of the block at SS | `check-views` |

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
timing-driven and routability-driven passes, setup repair and the flow's
metrics reports, which none of these checks reads. `.ci/run` in a clean clone
with an empty HOME took 31.7 minutes (commit ffd165c, at low priority beside
the release run): 10.5 for synthesis, of which ABC's mapping of the flat
netlist takes 9, 1.8 for the floorplan, 6.9 for placement, and the rest for
the sign-off checks, the four-state runs and the placed checks. That is still
over the 20 minutes aimed at.

Other targets, each saving its database under `build/flow` and redone only
when its inputs' content changes: `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make finish` (final database,
extraction and GDS), `make eco` (the threshold ECO on the routed database, a
flow variant of its own, whose database is the final one) and `make views`
(GDS, abstract, one timing model per corner, netlist, SPEF and SDC in
`build/views`). `make signoff` runs the flow to GDS with the ECO, and then
every step below even when one fails, and fails at the end if any did: the
floorplan check, the views and their read-back (`check-views`), the
project's own checks on the final layout (`check-routed`, `check-cells`,
`scan-flush`, `xcheck-netlist`, each with its bad input where it has one) and
the whole `signoff run`, whose figures go to `runs/signoff.csv`. `make
report-skew` gives the clock skew across the wakeup loop's registers, and
`make report-route` copies the picture that the final stage draws to
`runs/route.png`. Settings through placement are in `flow/config.mk`, and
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

No release has been made. Route 8 is the run that a release would report,
but two checks that it failed (scan-enable slew and the clock trunk layers)
have not yet had the fixes that their causes call for, and the run was not
one `make signoff` in one go: it was started three times in the same
checkout, and each later start reused the stages whose inputs had not
changed (route 8 record, How the run went). The hand-off views that `make
views` builds from route 8's final database (GDS with empty SRAM cells, LEF
abstract, Liberty models at SS, TT and FF, netlist, SPEF and the SDC of both
modes) are described in the integration notes, and are not signed off.

## Open items

- Slew at SS: 24 scan-enable pins are over 0.32 ns, worst 0.407 ns. The
  worst pins share one scan-enable leaf net, a `BUFx4` with 13 loads spread
  over 99 um from the payload's read registers in the south to dispatch's
  configuration registers in the north. The scan-enable nets are dont-touch
  after placement, so no repair shortened it. Route 7, from the same
  placement inputs, had no pin over.
- Clock trunk: 50 segments of the register tree's trunk nets lie on M4 and M5
  outside pin access (22 in route 7), where the detailed router left the
  M6 and M7 guides near the SRAM row and in the matrices.
- Hold at FF is +1.7 ps.
- The SRAMs have only a typical Liberty view, derated by 10%, so SRAM timing
  and power figures are estimates.
- `make ci` takes about 32 minutes, against an aim of 20 minutes.
- Weaknesses found: `scan_out` is not compared by the bench, since the netlist
  carries chains there; the plan's output registers between the SRAMs and the
  pins do not fit the SRAM row on the core's south edge, and they sit in the
  gaps and above the row instead.
