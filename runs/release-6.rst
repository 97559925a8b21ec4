release-6: the delay-balanced clock tree routed (stopped before sign-off)
=========================================================================

The build folder of grt-d11 (record clock-plan: the delay-balanced tree, global route done, commit fd3bd7d, whose
files up to that stage equal those of main) was copied, and ``make signoff NUM_CORES=13`` went on from its global
route in a clone of commit 6a1ed3b, on 24 December 2026 from 11:04 UTC on a machine of 15 cores. So this run did
not start from an empty folder. When the route stage had written ``5_2_route.odb`` (15:45), the run was stopped
in the ECO stage of that commit and the finishing stages were started again (``make final NUM_CORES=13``) at commit
6e3251a, whose ECO stage sizes by the route's extraction (record eco-6). That ECO stage listed five SRAM inputs over
their limits after its sizing, which it had left out by design; it was stopped in its route, the stage was changed
to size their drivers too (commit d436e7b), and the finishing stages were started once more at 15:59. Nothing
before the ECO stage differs between these commits. The session ended before views and sign-off, so this run has
no sign-off figures.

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
ECO stage (d436e7b)        --            before as above; 22 resizings in three rounds (place16528, a buf_16 at
                                         0.953 ns, has no stronger cell), after sizing 0 pins over their limits
                                         and no hold violation in the flow's mode, setup +0.349 ns; 48 nets
                                         rerouted, and the route, 24 passes at most, also cleared the 83
                                         violations left by the antenna rounds: 0 at its sixth pass; its
                                         antenna rounds took 2 nets to 1 in the first, and the second was
                                         running when the session ended (16:30)
=========================  ============  ==========================================================================

75 of the 76 violations left by round 2 (``5_route_antenna_drc.rpt``) lie in one patch of about 60 x 60 um at x
1,580 to 1,640 um, y 460 to 520 um, in the centre channel. The global-route database holds 365 cells in the 70 x 50
um around it: 106 ``o21ai_0``, 71 ``nand2_1``, 48 ``buf_2``, 60 taps, 16 ``a21oi_1``, 15 ``o22ai_1``, and no cell of
the clock tree. That is a pin-density spot of the placement, which each antenna round's diodes made worse (3, then
69, 76 and 83 violations). The global route reported no overflow (record clock-plan, grt-d11), so the spot was not
seen before the detailed route; release-5 (the old tree, 440 hold buffers in place of 196) routed to 0 at pass 15.
Whether the spot comes from the placement or from the repairs after the new tree was not looked into. The ECO
stage's route works on every violation of the block and cleared them (581, 85, 68, 40, 40, 0 over its six passes);
the cause is still to be taken out at placement (a density limit or padding over that logic), since three antenna
rounds of about an hour each were spent on it.

Sources: the run's log (``rel6`` make log, lines ``Took 6387 seconds: detailed_route`` and ``Took 10436 seconds:
source flow/antenna_round.tcl``, ``antenna_round FIGURE`` lines), the route's DRC report
``reports/.../5_route_antenna_drc.rpt`` and an OpenDB count of the instances in the window on ``5_1_grt.odb``.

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
