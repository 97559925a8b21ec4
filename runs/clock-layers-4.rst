Clock layers, cl-4: the trunk routed again on met3 and met4 in the ECO stage
============================================================================

The detailed router has one layer range for the whole block. With met1 to met4 it reaches the li1 pins of the clock
buffers through met1 and met2 runs that leave the cell, which gave release-9 its 1,755 shapes against the rule that
clock nets above the leaf buffers route on met3 and met4 only (record clock-layers). Its grid graph, however, keeps
the via edges of the layers below the range and drops only their wire edges, and it stacks vias from an access point
up to the first layer of the range. A route whose range starts at met3 therefore climbs from every pin on a via
stack over its access point, which lies inside the cell, and needs no met1 or met2 wire.

Experiment on release-9's ECO database
--------------------------------------

All runs below used a copy of release-9's ``5_2_eco.odb`` in a scratch folder, 14 threads, in sessions of their own.
The 394 trunk nets were traced as ``rules/clock_layers.py`` traces them, their met1 and met2 guides lifted to met3
and met4 with a li1-to-met3 stack of guides in each pin gcell (cl-2's guide script, ``runs/clock_guides_attempt.tcl``),
and their wires destroyed.

=========================================================  ==========================================================
run                                                        result
=========================================================  ==========================================================
range met3 to met4, every other net in place                3,571, 2,840 and 2,868 violations after three passes,
                                                           nearly all shorts and spacing on met3 between a trunk net
                                                           and a signal net; stopped
range met3 to met4, the 950 nets with met3 over a trunk     1,035, 78 and 54 violations in 3 min 50 s; a fourth pass
cell without wire or guides                                ran over 20 minutes in one window; ``rules/clock_layers.py``
                                                           on the result: 0
the 950 nets' guides back, range met1 to met4, new         11,303, 3,627, 3,019, 756 ... 155 violations after ten
session                                                    passes (stopped, to start the flow run)
=========================================================  ==========================================================

A net is displaced when it has met3 metal, or a via to met3, over the outline of a cell on a trunk net. With the
pin shapes in place of the outlines it would be 570 nets of the 5_2_route database against 919; that variant was not
routed.

Change
------

``flow/clock_route.tcl`` runs first in the ECO stage (``flow/eco.tcl``), on the route stage's database, and again
for the trunk nets that the timing round's route takes below met3. ``flow/clock_trunk.py`` lists the trunk nets, the
ones with met1 or met2 outside their cells, and the displaced nets. The met3-only pass stops after three passes
(``CLOCK_ROUTE_END_ITERATION = 2``) and runs in an openroad session of its own; its trunk wires are written back
into the stage's database from DEF, and a route on every layer (the ECO stage's own, 24 passes at most) then routes
the displaced nets and clears the rest.

The first form ran both passes in the stage's session. The router keeps the layer range of its first route for
every later route of a session, so the route on every layer ran with met3 and met4 only and started from 70,219
violations against 11,303; it was stopped. The DEF transfer was checked on the experiment's database: all 392 trunk
wires written back read identically in DEF.

Release-10: the ECO stage with the clock route
----------------------------------------------

Release-10 is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` in a clone of its own whose build folder was a copy of
release-9's, with the ECO stage's results and all later ones deleted, so that the flow started again at the ECO
stage from release-9's ``5_2_route.odb``. ``make -n`` left only the ECO stage and the later stages to run.

The first start (commit 7bcadd7) ran both passes in the stage's session and was stopped after the first pass of the
route on every layer (70,219 violations, against 11,303 in the experiment). The second start (5ade8fa) ran the
met3-only pass in a session of its own::

    clock_route FIGURE clock_route_trunk_nets 392
    clock_route FIGURE clock_route_offending_nets 366
    clock_route FIGURE clock_route_displaced_nets 947
    clock_route FIGURE clock_route_vias_and_patches 5586
    met3-only pass: 1,039, 79 and 56 violations
    route on every layer: 11,307, 3,439, 2,932, 876 ... 20, 12, 3, 2 (pass 18), 2 at pass 24
    eco FIGURE before_setup_slack_ns 0.355
    eco FIGURE before_hold_slack_ns 0.069
    eco FIGURE clock_spread_before_ns 0.764
    eco FIGURE clock_spread_after_ns 0.482
    eco FIGURE rerouted_nets 48
    timing round's route: 1,231, 355, 256, 29, 5, 4 ... 3 at pass 24
    clock_route FIGURE clock_repair_offending_nets 47
    clock_route FIGURE clock_repair_displaced_nets 166
    repair's route on every layer: 2,053, 453, 403, 154 ... 19, 4 (pass 11), 4 at pass 24
    antenna_round FIGURE antenna_nets_before 19

The violations left by each of the three routes lie in the time-surface patch (x 1,600 to 1,608 um, y 491 to 493
um), met1 shorts between ``net18609`` and ``net18646`` and between ``net18648`` and ``VDD``. On release-9 the ECO
stage's own route cleared the 76 violations that the route stage's antenna rounds had left there. The timing round
rerouted 48 nets, two of them clock nets at the new SRAM clock delay cells, and its route took 45 more clock nets
below met3 again, so the repair step had 47 nets to route.

Commit a5f8250 then destroyed the wires of the nets named by the violations left at the end of a route and routed
again, up to twice. On a third start it did not help: after the clock route's route on every layer ended at 2
violations, the three nets were routed again and ended at the same 2 violations after 24 passes (142 at the first),
and a second attempt was at 46 after five passes when the run was stopped at 01:53 UTC on 26 December, since the
stage would not have ended in time for sign-off. The commit was reverted (81a99d8).

=====================================================  ===================  ====================================
figure                                                 release-9            release-10 (stopped in the ECO stage)
=====================================================  ===================  ====================================
trunk nets with met1 or met2 outside their cells       366 (of 392)         0 after the met3-only pass; 47 after
                                                                            the timing round's route
violations after the ECO stage's first route           0                    2 (time-surface patch)
core-clock pin spread at ss after the delay cells     0.526 ns             0.482 ns
setup, hold at the ECO stage's start (ns)              +0.350, +0.054       +0.355, +0.069
ECO stage time                                         14 min               over 80 min to the timing round's end
=====================================================  ===================  ====================================

The first column's ECO figures are those of release-9's ECO stage log. Slack and spread are the ECO stage's own
figures on the extraction of its input, not sign-off's.

Verdict
-------

The met3-only pass does what the rule asks: every trunk net climbs to met3 on a via stack inside its cells, with no
met1 or met2 wire. What blocks the change is the route that restores the moved signal nets, which leaves two met1
shorts in the time-surface patch that neither further passes nor a new route of the three nets clears, and the
timing round's route, which takes 45 clock nets below met3 again. The step stays in the flow behind
``CLOCK_ROUTE = 1`` and is off, so the flow reproduces release-9. A next attempt would start the step on a route
stage whose patch has been relieved at placement, displace only the nets over the trunk pins (570 nets on
release-9's ``5_2_route.odb`` against 947), and keep the timing round's route off the trunk nets.

Not run or not checked
----------------------

* Release-10 did not reach the end of the ECO stage, so no clock-layer count, antenna check, extraction or sign-off
  exists for a layout with the step. The experiment's count of 0 is on a database with 54 violations left.
* The variant with pin shapes in place of cell outlines for the displaced nets was not routed.
* Whether the two shorts in the patch come from the displaced nets, from the trunk's via stacks nearby or from the
  route stage's own 76 violations there was not traced.
