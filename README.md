# Stanger-ET

Stanger-ET is the event-camera pupil tracker of the eye-tracking sensor chip. It takes 32-bit AXI4-Stream event words
from the readout of a 320 x 320 event array, keeps a decaying time surface of 40 x 40 tiles, convolves each event's
3 x 3 tile neighbourhood with eight 3 x 3 x 2 kernels, integrates the results into leaky integrate-and-fire neurons at
20 x 20 positions, and fits an ellipse to the spikes of the pupil-edge channels, which leaves the block as 128-bit
records on a 64-bit AXI4-Stream. An APB slave on its own 25 MHz clock sets kernels, thresholds and time constants.
It is one flat sky130hd block at 75 MHz with eight 512 x 32 SRAMs, built with OpenROAD-flow-scripts and the project's
own floorplan, power-grid, scan, clock-tree and repair hooks.

![Routed block of run release-3: eight SRAMs in two columns, the FIFO in row 3 west, logic in the centre channel and the channel over the FIFO, met4 and met5 straps](runs/routed_release-3.png)

*Routed block of run release-3 (`make signoff` from empty, commit 891202a), drawn by `make picture-routed` (scripts/layout_picture.py) from the flow's final DEF. Purple: SRAMs; blue: logic; grey: signal metal; orange: met4 and met5 straps. The keep-out is the empty lower left corner.*

The design is **not signed off**. Run release-5 (`make signoff` at commit 93cb7d4, continued from release-4's global
route; runs/, record release-5) is the last whole sign-off: routing, antennas, drc, lvs, setup and hold in both
modes at every corner, power, IR drop, structure, equivalence, crossings and the gate-level simulation pass.
Sign-off leaves electrical open (36 transitions on antenna diodes at ss, one SRAM output load), and the project's
own checks miss core-clock skew (2.222 ns at ss against 0.6) and clock layers (1,514 shapes). Release-6, the first
routed run of the delay-balanced clock tree, left 83 route violations in one dense patch of logic after its antenna
rounds; its ECO stage (commit d436e7b) resized 22 drivers by the route's extraction and its route cleared all 83,
and the session ended in that stage's antenna round (runs/, record release-6); it has no sign-off figures.

## Targets and results

Figures name the run that made them; release-5 is `make signoff` at commit 93cb7d4, continued from the global route
of release-4, a run from an empty build folder whose stages up to there have the same inputs (runs/, record
release-5). Figures on paths through an SRAM, the power and the IR drop rest on the SRAM's
typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate | at most 4 cycles an event | 3.9996 cycles (`bench_cycles_per_event`) | bench run `workload` on RTL, commit 70d1154; sign-off's bench check on release-5 |
| latency, FIFO empty | at most 18 cycles | 17 cycles (`bench_event_latency_cycles`) | bench run `latency` on RTL, commit 70d1154 |
| setup, ss 1.60 V 100 C, 5% OCV, `func` | slack at least 0 | +0.446 ns; release-2: -1.180 ns, 39 endpoints | release-5 (sign-off) |
| hold at ss and ff | slack at least 0 | +0.308 ns at ss, +0.084 ns at ff | release-5 (sign-off) |
| `shift` mode | slack at least 0 | +13.436 ns setup at ss, hold as `func`; scan shift 0 misses over eight chains | release-5 (sign-off, `make scan-shift`) |
| core-clock skew | at most 0.6 ns | 2.222 ns at ss, 1.420 at tt, 1.067 at ff (missed); the new tree: 0.328 ns at ss, 0.276 at tt at the tree stage; its routed run (release-6) was not extracted | `scripts/clock_skew.tcl` on release-5; cts-d11 |
| clock transition | at most 150 ps at tt | 142 ps worst (sign-off); release-2: 131 pins over | release-5 (sign-off) |
| static IR drop | at most 3% a rail | 0.108%, 1.95 mV, worst rail (estimate) | release-5 (sign-off) |
| clock nets above the leaves on met3 and met4 | 0 violations | 1,514 shapes on met1 and met2 or their vias outside the cells they reach (missed) | `rules/clock_layers.py` on release-5 |
| empty site beside every cell with six or more signal pins | 0 violations | 0 | `rules/cell_padding.py` on release-5 |
| no met4 of the block in the two bands | 0 violations | 0 | `rules/band_wires.py` on release-5 |
| antenna ratio | 0 nets over | 0 nets over (sign-off); 121 after the route, 0 after three rounds | release-5 (sign-off) |
| transitions and loads | 0 pins over | 36 transitions at ss on antenna diodes (49 without the ECO stage), 0 at tt and ff; one SRAM `dout1` pin at 113 fF (missed) | release-5 (sign-off) |
| DRC and LVS | 0 | drc and lvs pass | release-5 (sign-off) |
| starting utilization | 45% | 46.2% of the core less the keep-out after routing | `scripts/check_floorplan.py` on release-3 |
| die area (frozen at RTL freeze) | at most 6,440,446 um2 | 2,891.10 x 2,227.68 um = 6,440,446 um2 | release-5 (sign-off) |
| line and branch coverage | at least 90% | 99.3% lines, 97.5% branches | `signoff run --only coverage`, commit 0c7ff6b |
| mutants caught | 85% of all, 70% of control | 28 of 30, 20 of 20 | `signoff run --only mutants`, commit 1ccad3c |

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
| scripts/ | the floorplan check, the four-state and scan-shift simulations, the clock-skew script, the layout picture, the wire and via RC fit |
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
| `make four-state`, `scan-shift`, `rules`, `clock-skew` | the project's own checks |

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
- CI (`make ci`) passed on a clean clone of 55a7783 with an empty HOME (flow through placement, 57 minutes run
  at low priority beside a routing run); later commits change the ECO stage (not in CI's flow), run records,
  documents and the pending list. The project's CI failed on 6a1ed3b after 227 s with the flow's make at exit 2;
  the likely cause, reproduced here (8 of 20 paired runs failed), is that the two makes that `make ci` starts side
  by side both rewrote scripts/keep_dates.py's record through one temporary file. Since a80f811 a lock orders
  them, and the keep_dates test starts eight runs at once (it failed on the old script).

Open, each in signoff/pending with its figure:

- Electrical: 36 transitions at ss on antenna diodes and one SRAM output (`u_membrane.u_ram_0.u_sram/dout1[11]`,
  113 fF) on release-5. Since commit 55a7783 the ECO stage sizes drivers by the route's own extraction and buffers
  a macro output over its load limit (record eco-6, on release-5n's routed block); no sign-off has read a block
  made with it yet.
- Core-clock skew: 2.222 ns at ss on release-5 (old tree). The delay-balanced tree (record clock-plan) reads
  0.328 ns at ss at the tree stage and 0.338 ns after global routing, with insertion 4.87 ns at ss against its
  3.5 ns target; its routed run, release-6, did not reach extraction.
- Route of release-6: 83 shorts and spacing faults on met1 and met2 in a patch of about 60 x 60 um at x 1,580 to
  1,640 um, y 460 to 520 um (365 small cells in 70 x 50 um), grown by the diodes of each antenna round from 3 after
  the detailed route; the ECO stage's route cleared them, but the three rounds spent about an hour each on them, so
  the spot is to be taken out at placement.
- Clock layers: 1,514 shapes on 274 nets (release-5). By the global router's source, its clock layer range binds
  only clock nets without a clocked pin; 255 of the 274 nets have none, so that rule does not explain them; the
  cause is open.
- `signoff run --record` on a clean run (runs/signoff.csv still holds release-2's figures), logic guided out of the
  centre channel, and release 1.0.
- A whole run needs about 6 hours on 13 threads of this machine (release-6's route stage took 4 h 40 min). Make
  keeps a build folder across checkouts (scripts/keep_dates.py), so a run can go on from its last finished stage.
