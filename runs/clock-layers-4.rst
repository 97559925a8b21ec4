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

Not run or not checked
----------------------

* The variant with pin shapes in place of cell outlines for the displaced nets was not routed.
* No sign-off has run on a layout of this ECO stage; release-10, the flow from release-9's route stage with it, is
  the run that judges it.
