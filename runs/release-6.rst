release-6 and release-7: the delay-balanced clock tree, routed and signed off
=============================================================================

The build folder of grt-d11 (record clock-plan: the delay-balanced tree, global route done, commit fd3bd7d, whose
files up to that stage equal those of main) was copied, and ``make signoff NUM_CORES=13`` went on from its global
route in a clone of commit 6a1ed3b, on 24 December 2026 from 11:04 UTC on a machine of 15 cores. So this run did
not start from an empty folder. When the route stage had written ``5_2_route.odb`` (15:45), the run was stopped
in the ECO stage of that commit and the finishing stages were started again (``make final NUM_CORES=13``) at commit
6e3251a, whose ECO stage sizes by the route's extraction (record eco-6). That ECO stage listed five SRAM inputs over
their limits after its sizing, which it had left out by design; it was stopped in its route, the stage was changed
to size their drivers too (commit d436e7b), and the finishing stages were started once more at 15:59. Nothing
before the ECO stage differs between these commits. That session ended in the ECO stage's antenna rounds. The build
folder was kept, and on 24 December from 17:10 UTC ``make signoff NUM_CORES=13 SIGNOFF_CORES=13`` in a clone of
commit 88c4905 (whose flow files equal d436e7b's) redid the ECO stage on the kept ``5_2_route.odb`` and went on
through the views, sign-off and the project's own checks; ``signoff run --record`` then ran once more on the same
database (19:10 to 20:00 UTC) with the pending rows that it had found empty removed.

=========================  ============  ==========================================================================
stage                      ended (UTC)   result (a dash: the log has no time for it)
=========================  ============  ==========================================================================
detailed route             12:50         6387 s; 71,877 violations at the first pass, 3 met1 shorts left at
                                         pass 16, the bound (DETAILED_ROUTE_END_ITERATION); release-5 reached 0
                                         at pass 15
antenna round 1            --            158 nets over the ratio to 15; its route ended at 69 violations
antenna round 2            --            15 to 4; its route ended at 76 violations
antenna round 3            15:45         4 to 1; its route ended at 83 violations (58 met1 and 7 met2 shorts, 15 met1
                                         and 3 met2 spacing); the three rounds took 10,436 s
ECO stage (6e3251a)        stopped       before: setup +0.350 ns, hold +0.054 ns (the flow's mode), 83 pins over
                                         their transition limits; 17 resizings in three rounds, one buf_16 left at
                                         0.953 ns (no stronger cell); after sizing 5 pins over, all SRAM inputs
                                         (``u_ts.u_bank_3.u_sram/web0`` 1.18 ns against 1.0, four address pins
                                         0.26 to 0.34 ns against 0.25); 38 nets to reroute
ECO stage (d436e7b)        17:43         22 resizings in three rounds (place16528, a buf_16 at 0.953 ns, has no
                                         stronger cell), after sizing 0 pins over their limits, setup +0.349 ns and
                                         hold +0.054 ns in the flow's mode; 48 nets rerouted, and the route, 24
                                         passes at most, also cleared the 83 violations left by the antenna rounds
                                         (0 at its sixth pass); antenna nets 2, 1, then 0 after two rounds; after:
                                         setup +0.335 ns, hold +0.054 ns, 0 transition and 0 load violations in the
                                         flow's view; 1,947 s
filler, fill, final, GDS   17:52         the final report and GDS merge took 9 minutes
views                      18:06         abstract, SPEF at min, nom and max, both SDCs, six Liberty models
sign-off                   19:04         SIGNOFF FAIL: every check passed but electrical, whose only failures were
                                         the two pending rows under which nothing failed any longer
own checks                 19:50         scan shift, four-state, padding, bands, floorplan and view checks pass;
                                         clock layers and core-clock skew miss
sign-off, recorded         20:00         SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record
                                         not applicable), figures written to runs/signoff.csv
=========================  ============  ==========================================================================

Sign-off and own checks
-----------------------

The recorded run's verdict line::

    SIGNOFF PASS stanger_et: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ========================  =================================================
figure                                 release-5 (93cb7d4)       release-6
=====================================  ========================  =================================================
setup, ss, ``func``                    +0.446 ns                 +0.335 ns (``u_filter.step_phase[6]`` to
                                                                 ``u_filter.u_multiplier_0.partial_low[31]``)
setup, ss, ``shift``                   +13.436 ns                +12.606 ns
hold, ss / tt / ff                     +0.308 / -- / +0.084 ns   +0.367 / +0.146 / +0.073 ns
clock transition at tt                 142 ps                    114 ps, 0 of 5,168 register clock pins over 150
port skew, ``clk`` at ss               passes                    0.255 ns (at most 0.5)
``clk`` mean at the port registers     --                        4.319 ns ss, 2.450 tt, 1.632 ff
transitions and loads                  36 transitions, 1 load    0 at every corner (worst transition an SRAM
                                                                 address, 0.243 ns at ss)
antenna, routing, drc, lvs             pass                      pass (0 nets over, 0 router violations)
power (estimate)                       116.7 mW                  120.4 mW
IR drop (estimate)                     0.108%                    0.107% VDD, 0.108% VSS (1.95 mV)
wire length                            3,572,207 um              3,582,331 um
core-clock skew (own)                  2.222 ns ss               0.794 ns ss, 0.541 tt, 0.424 ff (missed at ss)
clock layers (own)                     1,514 shapes              1,755 shapes on 392 nets (missed)
scan shift, four-state, padding,       pass                      pass (0 misses over eight chains, 0 unknown
bands, floorplan, views                                          outputs, 0, 0)
=====================================  ========================  =================================================

The worst setup paths at ss in ``func`` (sign-off's ``setup.rpt``, path group and slack in ns)::

     0.335  clk   u_filter.step_phase[6]$_DFF_PN0_ -> u_filter.u_multiplier_0.partial_low[31]$_DFF_P_
     0.457  clk   u_filter.step_phase[6]$_DFF_PN0_ -> u_filter.u_multiplier_0.partial_high[27]$_DFF_P_
     0.513  clk   u_filter.step_phase[6]$_DFF_PN0_ -> u_filter.u_multiplier_0.partial_high[19]$_DFF_P_
     2.853  path  rst_n (input port clocked by clk) -> _111391_/A

Core-clock skew comes from two SRAM read clocks. ``scripts/clock_skew.tcl`` at ss puts the register clock pins
between 4.349 and 4.809 ns, 0.460 ns apart, while ``u_ts.u_bank_1.u_sram/clk1`` arrives at 4.077 ns and
``u_ts.u_bank_3.u_sram/clk1`` at 4.167 ns, and ``u_membrane.u_ram_2.u_sram/clk1`` is the latest sink at 4.870 ns.
Both early pins are driven by ``clkinv_16`` leaves whose upstream inverter also drives the same SRAM's port-0
leaf, which arrives 0.57 ns later on a longer wire. A probe on the final block showed that a smaller leaf makes the
pin earlier still (``clkinv_4``: 3.896 ns), because the upstream stage then sees less load; a clock delay cell
ahead of the leaf, unrouted, moved the pin to 4.323 ns (``clkbuf_1``), 4.593 ns (``clkdlybuf4s15_1``) or 4.714 ns
(``clkdlybuf4s25_1``). Commit abce8f1 adds that step to the ECO stage with ``clkdlybuf4s15_1`` for any SRAM clock
pin more than 0.1 ns ahead of the earliest register; on this block it picks exactly these two pins and the spread
at ss falls to 0.527 ns before routing. The read paths out of those SRAMs keep 3.2 ns of setup slack at ss and
the holds into them 0.46 ns, so the delay costs no path. Sign-off's own clock checks (port skew, transition) pass
either way, since they read the port registers and the register clock pins.

The patch of route violations
-----------------------------

75 of the 76 violations left by round 2 (``5_route_antenna_drc.rpt``) lie in one patch of about 60 x 60 um at x
1,580 to 1,640 um, y 460 to 520 um, in the centre channel. The global-route database holds 365 cells in the 70 x 50
um around it: 106 ``o21ai_0``, 71 ``nand2_1``, 48 ``buf_2``, 60 taps, 16 ``a21oi_1``, 15 ``o22ai_1``, and no cell of
the clock tree. The same cells stand there from global placement on (318 cells in the window at ``3_3_place_gp``,
327 at ``5_1_grt``), so the repairs after the tree did not make the spot. It is not dense in cells or pins: its
cells fill 37% of the window, and no 20 um tile there holds more than 127 signal pins, where the block's 99th
percentile is 133. It is dense in wires. Counting the global route's guides per 6.9 um cell against the tracks of
each layer, the patch's mean is 1.19 on met1, 1.04 on met2 and 0.80 on met3, where the block's 90th percentiles
are 1.08, 0.93 and 0.69. The cells are the forwarding and write logic of the time-surface write queue: tracing
eight levels from them reaches ``u_ts.u_queue.entry_data``, ``entry_word``, ``entry_valid`` and
``u_ts.sampled_word`` backwards and ``u_ts.gathered``, ``u_ts.din0`` and ``u_ts.u_sweep.buffer`` forwards, whose
registers lie spread over 300 um of the channel around it. A RUDY map of the placement (each net's half-perimeter
spread over its bounding box, in 34.5 um tiles against met1 to met4 less the layer adjustment) puts its highest
tiles on the same spot (0.90 of the tracks, seven tiles over 0.7).

Attempt screen-1 (a clone of commit 88c4905 with the hook of ``runs/congestion_screen_attempt.tcl`` added, from
release-6's ``3_2_place_iop.odb``, ``make grt NUM_CORES=2``): after global placement, tiles of that map over 0.7 got
a partial placement blockage with 60% of their sites open, global placement was run again with the flow's own
arguments, and the blockages were removed. An incremental placement in their place, tried first in a session of its
own on release-6's ``3_3_place_gp.odb``, stopped at once and moved nothing, since seven screened tiles hardly raise
the block's overflow. The second placement moved the spot one tile south (worst tile 0.86, nine tiles over 0.7;
against met1 to met3 alone, the legalized placement's worst tile is 1.01 at x 1,622, y 414 um, where release-6's was
1.07 at x 1,622, y 448 um), its timing repair after global routing started from 607 failing endpoints where
release-6 had 133, and the incremental global route after that repair stopped with congestion (GRT-0116). The screen
is not in the flow.

The antenna rounds inside the route stage spent 10,436 s on this patch, while the ECO stage's route, a fresh
session on the same database, cleared all 83 violations in six passes; why the rounds' routes stalled at 69 to 83
violations was not found. Each antenna round after the first took 15 nets to 4 and 4 to 1 for about an hour,
which the ECO stage's own rounds (2 to 1 to 0) would have done.

Sources: the run's logs (``rel6`` make logs, lines ``Took 6387 seconds: detailed_route`` and ``Took 10436 seconds:
source flow/antenna_round.tcl``, ``antenna_round FIGURE`` and ``eco FIGURE`` lines), sign-off's ``report.json`` and
``timing/func/ss_100C_1v60/setup.rpt``, the own checks' logs, the route's DRC report, OpenDB counts of the
instances, pins and guides in the window, and the probe sessions described above.

release-7: the SRAM read clocks delayed by the ECO stage
--------------------------------------------------------

Release-6's build folder was copied after its sign-off, its ECO and finishing results were deleted, and in a clone
of commit abce8f1 ``make views NUM_CORES=13`` redid the ECO stage on release-6's ``5_2_route.odb`` (20:08 to
20:49 UTC), followed by ``signoff run --record -j 13`` (to 21:42) and ``make own-checks``. Everything up to the route
is release-6's, so this run did not start from an empty folder either. The ECO stage's log::

    eco FIGURE clock_spread_before_ns 0.793
    eco: eco_clock_delay_0 (sky130_fd_sc_hd__clkdlybuf4s15_1) ahead of clk_l1_623 for u_ts.u_bank_1.u_sram/clk1
         at 4.077 ns (earliest register 4.349 ns)
    eco: eco_clock_delay_1 (sky130_fd_sc_hd__clkdlybuf4s15_1) ahead of clk_l1_746 for u_ts.u_bank_3.u_sram/clk1
         at 4.167 ns (earliest register 4.349 ns)
    eco FIGURE clock_spread_after_ns 0.526
    eco FIGURE rerouted_nets 52
    eco FIGURE detailed_route_violations 0
    antenna_round FIGURE antenna_nets_after_round_1 0
    eco FIGURE after_setup_slack_ns 0.339

The stage took 1,395 s, against release-6's 1,947 s, since one antenna round sufficed. Sign-off's verdict::

    SIGNOFF PASS stanger_et: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============================  ==============================
figure                          release-6                       release-7
==============================  ==============================  ==============================
setup, ss, ``func``             +0.335 ns                       +0.339 ns
setup, ss, ``shift``            +12.606 ns                      +12.606 ns
hold, ss / tt / ff              +0.367 / +0.146 / +0.073 ns     +0.367 / +0.146 / +0.073 ns
core-clock skew (own), ss       0.794 ns                        0.526 ns (4.344 to 4.870 ns)
core-clock skew, tt / ff        0.541 / 0.424 ns                0.343 / 0.272 ns
port skew, ``clk`` at ss        0.255 ns                        0.255 ns
clock transition at tt          114 ps                          114 ps
transitions and loads           0                               0
power, IR drop (estimates)      120.4 mW, 0.108%                120.4 mW, 0.108%
wire length                     3,582,331 um                    3,582,444 um
clock layers (own)              1,755 shapes                    1,755 shapes on 394 nets
==============================  ==============================  ==============================

The earliest sink is now ``u_ts.u_bank_3.u_sram/clk0`` at 4.344 ns, 5 ps ahead of the earliest register, and the
latest is still ``u_membrane.u_ram_2.u_sram/clk1`` at 4.870 ns. The project's own checks on release-7: core-clock
skew passes at every corner (``scripts/clock_skew.tcl``: 0.526 ns at ss, 0.343 at tt, 0.272 at ff), scan shift 0
misses over the eight chains and its cut-chain failure, four-state 0 unknown outputs and its lost-reset failure,
cell padding 0, band wires 0, the floorplan check and the rule-script failures pass, view checks pass (abstract, SDC
in plain STA, models within 0.01 ns, each with its bad input refused); clock layers miss with 1,755 shapes, two of
them met2 pieces of the delay cells' new nets, which come out of each delay cell below met3 to its leaf (the other
shapes shifted with the reroute).

``signoff run signoff/stanger_et.toml --release -j 13`` on the same database (22:00 to 22:55 UTC, with the pending
list of commit 820b622) applied the release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stanger_et: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is not release 1.0, which needs the whole flow from an empty build folder and the own checks clean.


eco-6: the ECO stage sized by the extraction, on release-5n's routed block
--------------------------------------------------------------------------

Release-5n's build folder (release-5's routed block before its ECO stage) was copied, its finishing results
removed, and ``make route NUM_CORES=2`` ran the filler stage with the ECO stage of commit 55a7783 in a clone of
main, from 15:00 UTC. Its log (``eco FIGURE`` lines)::

    eco FIGURE before_setup_slack_ns 0.446
    eco FIGURE before_max_slew_violations 52
    eco FIGURE before_max_cap_violations 1
    eco: sizing round 1, 11 drivers of pins over 0.9 ns
    eco: sizing round 2, 1 drivers of pins over 0.9 ns
    eco: sizing round 3, 0 drivers of pins over 0.9 ns
    eco FIGURE resized_by_extraction 12
    eco: eco_macro_buffer_0 (sky130_fd_sc_hd__buf_4) at u_membrane.u_ram_0.u_sram/dout1[11], which drove
         u_membrane_u_ram_0_u_sram_dout1_11__stub
    eco FIGURE macro_output_buffers 1
    eco FIGURE sized_setup_slack_ns 0.446
    eco FIGURE sized_hold_slack_ns -0.014
    eco FIGURE sized_max_slew_violations 4
    eco FIGURE sized_max_cap_violations 0
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco FIGURE rerouted_nets 41
    eco FIGURE detailed_route_violations 0
    antenna_round FIGURE antenna_nets_before 1
    antenna_round FIGURE antenna_nets_after 0
    eco FIGURE after_setup_slack_ns 0.046
    eco FIGURE after_hold_slack_ns 0.051
    eco FIGURE after_max_slew_violations 4
    eco FIGURE after_max_cap_violations 0

In a session of its own on the same routed block and its extraction (before any reroute), the twelve resizings
left no pin of a cell over 0.9 ns; among them is the SRAM output buffer
``u_membrane_u_ram_1_u_sram_dout1_1__buffer``, whose net carried 26 diodes and 0.223 pF of wire. The four pins that
the stage's own count still held after the sizing were not named by this form of the stage; on release-6 the five
left were all SRAM inputs, which commit d436e7b adds to the sizing. The setup and hold figures are the flow's
mode, where ``scan_en`` is free and the stage's hold buffers sit on its fanout (the "after" setup of +0.046 ns, as in
release-5, where sign-off's modes read +0.446 ns). Sign-off was not run on this database.
