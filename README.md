# Stanger-ET

Stanger-ET is the event-camera pupil tracker of the eye-tracking sensor chip. It takes 32-bit AXI4-Stream event words
from the readout of a 320 x 320 event array, keeps a decaying time surface of 40 x 40 tiles, convolves each event's
3 x 3 tile neighbourhood with eight 3 x 3 x 2 kernels, integrates the results into leaky integrate-and-fire neurons at
20 x 20 positions, and fits an ellipse to the spikes of the pupil-edge channels, which leaves the block as 128-bit
records on a 64-bit AXI4-Stream. An APB slave on its own clock of 10 to 25 MHz sets kernels, thresholds and time constants.
It is one flat sky130hd block at 75 MHz with eight 512 x 32 SRAMs, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, clock-tree and repair hooks.

![Routed block of run release-9: eight SRAMs in two columns, the FIFO in row 3 west, logic in the centre channel and the channel over the FIFO, met4 and met5 straps](runs/routed_release-9.png)

*Routed block of run release-9 (record release-9), drawn by `make picture-routed` (scripts/layout_picture.py) from the flow's final DEF. Purple: SRAMs; blue: logic; grey: signal metal; orange: met4 and met5 straps.*

Run release-9 (`make signoff` from an empty build folder, whose stages ran with the content of commit aa2a4e4;
runs/, record release-9) ends with
**SIGNOFF PASS**: every check of the `signoff` command passes, with each supply fed only at the two ends of every
met5 strap, and of the project's own checks only clock layers misses (1,755 shapes). Its figures equal release-7's
but for the supply drop, now 0.58%, and the ECO stage's one extra sizing for the SRAM read-data budget.
`signoff run --release` on the same database also passes (SIGNOFF PASS with the release bars). The clock-layer miss is listed below, so the
block goes to the chip with that miss named.

Since release-9 the ECO stage has a step that routes the clock nets above the leaf buffers again on met3 and met4
(`flow/clock_route.tcl`, `CLOCK_ROUTE = 1`; runs/, record clock-layers-4). It is off in the flow, since on release-10
its route on every layer left two met1 shorts in the time-surface patch, so `make signoff` at this commit runs the
flow of release-9 and every figure on this page is release-9's. `make signoff` at 9bb86e9, started from release-9's
route-stage database, ran the ECO stage and every later stage again and ended with SIGNOFF PASS; all 95 figures of
sign-off's report equal release-9's but the RTL simulation's run time, and its own checks gave release-9's figures
(clock layers 1,755, the one miss; core-clock skew 0.526 ns at ss).

## Targets and results

Figures are from release-9 unless the run column names another. Figures on paths through an SRAM, the power and
the IR drop rest on the SRAM's typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 4 cycles an event | 3.9996 cycles (`bench_cycles_per_event`) | sign-off's bench check on release-9 |
| latency, FIFO empty | at most 18 cycles | 17 cycles (`bench_event_latency_cycles`) | sign-off's bench check on release-9 |
| setup, ss 1.60 V 100 C, 5% OCV, `func` | slack at least 0 | +0.339 ns | release-9 (sign-off) |
| hold at ss and ff | slack at least 0 | +0.367 ns at ss, +0.073 ns at ff | release-9 (sign-off) |
| `shift` mode | slack at least 0 | +12.606 ns setup at ss, hold as `func`; scan shift 0 misses over eight chains | release-9 (sign-off, `make scan-shift`) |
| core-clock skew | at most 0.6 ns | 0.526 ns at ss, 0.343 at tt, 0.272 at ff | `scripts/clock_skew.tcl` on release-9 |
| port-register skew | at most 0.5 ns | 0.255 ns at ss for `clk` | release-9 (sign-off) |
| clock transition | at most 150 ps at tt | 114 ps worst | release-9 (sign-off) |
| static IR drop, fed at both ends of every met5 strap | at most 3% a rail | 0.58%, 10.4 mV, on `VDD` and on `VSS` at 120.4 mW (estimate) | release-9 (sign-off) |
| SRAM read data 3 ns after the clock edge at ss | slack at least 0 on every SRAM | +0.123 ns worst (time-surface bank 3), +1.707 ns best | `make sram-read-margin` on release-9 |
| clock nets above the leaves on met3 and met4 | 0 violations | 1,755 shapes on met1 and met2 or their vias outside the cells they reach (missed) | `rules/clock_layers.py` on release-9 |
| empty site beside every cell with six or more signal pins | 0 violations | 0 | `rules/cell_padding.py` on release-9 |
| no met4 of the block in the two bands | 0 violations | 0 | `rules/band_wires.py` on release-9 |
| antenna ratio | 0 nets over | 0 nets over | release-9 (sign-off) |
| transitions and loads | 0 pins over | 0 at every corner | release-9 (sign-off) |
| DRC and LVS | 0 | drc and lvs pass | release-9 (sign-off) |
| starting utilization | 45% | 45.1% of the core after routing (sign-off's `utilisation_pct`) | release-9 (sign-off) |
| die area (frozen at RTL freeze) | at most 6,440,446 um2 | 2,891.10 x 2,227.68 um = 6,440,446 um2 | release-9 (sign-off) |
| line and branch coverage | at least 90% | 99.6% lines, 98.3% branches | release-9 (sign-off) |
| mutants caught | 85% of all, 70% of control | 93.3% of all, 100% of control | release-9 (sign-off) |

## Documents

| document | content |
|---|---|
| doc/spec.rst | the specification: arithmetic, pipeline and latency, memories and their schedules, clocking, floorplan |
| doc/interface.rst | ports, event words, records, registers, resets and the outcome where requests meet |
| doc/design_review.rst | the review table: failing cases of the plan, fixes and the tests or runs that cover them |
| doc/integration.rst | notes for chip integration |
| runs/ | the table of runs and a record of each run that decided something |
| rules/README.rst | the rule scripts of the manufacturability rules, handed over with the block |

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module a file; `stanger_et` is the top |
| tb/ | the self-checking top-level testbench (Verilator) and the SRAM model for simulation |
| model/ | the bit-exact reference model (Python) and the Murphi models |
| tests/ | the case generator and its cases, bad inputs for the project's own checks |
| constraints/ | the SDC, one file for the modes `func` and `shift` and for the flow |
| flow/ | ORFS configuration, platform set-up with the fitted wire and via RC, synthesis, floorplan, pins, grid, scan and clock-tree hooks |
| scripts/ | the floorplan check, the four-state and scan-shift simulations, the clock-skew and SRAM read-margin scripts, the supply feed points for sign-off, the layout picture, the wire and via RC fit |
| rules/ | the rule scripts of requirement 6 |
| signoff/ | the sign-off configuration, the locked limits and the pending list |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. `make model` also needs
Debian's `rumur` package.

## Commands

| command | what it does |
|---|---|
| `make ci` | **the test command**: sign-off's lock, design, bench, coverage and mutant checks, the four-state check and its bad input, and beside them the flow through detailed placement with the constraint, supply and floorplan checks and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow up to that stage, under build/flow |
| `make views` | the hand-off views of the routed block under build/flow/views: GDS, abstract LEF, Liberty at ss, tt and ff (one session a corner), netlist, SPEF and SDC |
| `make signoff` | every stage from a clean checkout to the views, then `signoff run` and the project's own checks on the final database; fails unless all pass |
| `make model` | the Murphi models (outside CI) |
| `make four-state`, `scan-shift`, `rules`, `clock-skew`, `sram-read-margin` | the project's own checks |

`bash .ci/run` runs `make ci` from a clean clone.

## Closed and open

Closed (the history up to release-2 is in runs/history.rst):

- Specification, interface document, design review (with the review of the changed floorplan, rows 19 to 24),
  reference model, Murphi models, RTL (frozen at ab3fb61), testbench, coverage and mutants, constraints by mode.
- Floorplan by data flow: the FIFO in row 3 west turned R180 with its read data facing the banks, membrane banks 0
  and 1 in the east column, event pins in the channel over the FIFO, a fixed `buf_4` beside each of the 384 used
  SRAM outputs (runs/, record floorplan-dataflow). The ingest-to-time-surface paths no longer lead the setup report.
- Wire and via RC fitted to sign-off's extraction (scripts/layer_rc.py, record rc-1): the flow's final report read
  sign-off's -1.18 ns on release-2's database, where it read -0.76 ns before.
- Antennas: repair after global routing and up to three rounds after the route; 0 nets over the ratio on release-3.
- Metal fill removed from the keep-out (179,646 shapes on release-3); the floorplan check counts fill.
- Planned clock tree of the core clock (flow/clock_plan.tcl, record clock-plan): insertion 4.47 ns at ss in place
  of 7.15, no clock pin over 150 ps at tt, port skew within limits.
- Synthesis mapping decided from the logic depth at synthesis: the area script stays (record synth-mapping).
- Hand-off views (`make views`, `make check-views`): abstract LEF with the bands and keep-out open, one SDC per mode
  read in plain STA, Liberty for `func` and `shift` at ss, tt and ff checked against the block's own port timing,
  SPEF for the kit's min, nom and max rules, netlist; integration notes in doc/integration.rst.
- Electrical: 0 transitions and 0 loads over their limits at every corner (release-6 and release-7). The ECO stage
  sizes drivers by the route's own extraction and buffers a macro output over its load limit (records eco-6,
  release-6).
- Core-clock skew: 0.526 ns at ss, 0.343 at tt, 0.272 at ff on release-7. The delay-balanced tree keeps the
  registers within 0.460 ns at ss, and the ECO stage puts a clock delay cell ahead of the leaf of an SRAM clock pin
  more than 0.1 ns ahead of the registers (two on release-7).
- Sign-off recorded: `signoff run --record` on release-7 wrote runs/signoff.csv (SIGNOFF PASS), and release-9's
  figures lie within its bounds (sign-off's record check).
- Supply drop judged where the chip feeds the block: sign-off's drop check feeds each rail at both ends of every
  met5 strap (`[power] sources`, written by scripts/power_sources.py), 0.58% on release-9 in place of 0.108% with
  every strap an ideal source.
- SRAM read data at 3 ns (specification, timing budgets): the ECO stage's setup repair and the own check
  `make sram-read-margin` time the read data 3 ns after the clock edge at ss; worst +0.123 ns on release-9, and read
  data at 6 ns is refused (`make sram-read-margin-fails`).
- CI (`make ci`) passed on a clean clone of 4df13ad with an empty HOME (40 minutes at low priority beside a
  sign-off run), and the project's CI passed on 88c4905. `bash .ci/run` passed on a clean clone of 9bb86e9 with an empty HOME (at low
  priority beside a sign-off run); the later commits change only the README.

Open, each own check in signoff/pending with its figure:

- Clock layers: 1,755 shapes on 394 nets (release-7 and release-9). 22 of the nets carry a clock gate's `CLK`, which the global
  router takes as a register clock and so routes on every layer, and 1,058 shapes lie beside the nets' own pins.
  Guides cut to the cells (cl-1) stopped the router, and guides lifted to met3 and met4 (cl-2) gave 1,900 shapes
  (runs/, record clock-layers). Clock gates hung on leaves of their own (cl-3) left no gate on a net above the
  leaves, but the global route kept long met1 and met2 guides on as many nets (runs/, record clock-layers-3). A route
  of the clock nets alone with met3 and met4 as the block's range, the signal nets on met3 over their cells moved
  out of the way (cl-4, `CLOCK_ROUTE = 1`), left 0 shapes on release-9's ECO database, but the route on every layer
  that restores the moved nets ended with two met1 shorts in the time-surface patch on release-10, and 47 clock nets
  went back below met3 in the timing round's route, so the step is off (runs/, record clock-layers-4).
- A wire-dense patch of the time-surface write logic in the centre channel (records release-6 and release-9) costs
  three antenna rounds of 34 to 72 minutes each in the route stage (release-9: 2 h 36 min of its 3 h 53 min), while
  the ECO stage's own route clears what they leave in minutes. A congestion screen at placement (screen-1) moved it
  and made the global route fail, so it is not in the flow.
- Release: release-9 is the first run from an empty build folder to pass sign-off and the release bars. The clock-layer
  rule still misses, after four attempts (cl-1 to cl-4), so no release has been declared free of misses. The
  release-9 database is not kept in the repository; `make signoff` at aa2a4e4 or later rebuilds it, taking about 6 h
  on a 15-core machine.
