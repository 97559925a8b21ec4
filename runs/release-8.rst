release-8: the whole flow from an empty build folder
====================================================

``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` ran in a fresh clone of commit a4b4552 with ``build/`` linked to a
new, empty folder, from 23:35 UTC on 24 December 2026, on a machine of 15 cores. Commit a4b4552 differs from
release-7's abce8f1 only in the route stage's antenna rounds (one in place of three; the ECO stage keeps three,
``ECO_ANTENNA_ROUNDS``). Every stage up to the global route wrote the same results as release-6: the route guides
have the same checksum, and the global route's diode figures (3,066 diodes on 665 nets) and the first four passes of
the detailed route (71,877, 53,624, 49,585 and 12,351 violations) are the same numbers.

=========================  ============  ==========================================================================
stage                      ended (UTC)   result
=========================  ============  ==========================================================================
synthesis                  23:37         2 min 13 s
floorplan                  23:39         macros, pins, taps and grid
placement                  00:10         global placement 21 min
clock tree                 00:15         5 min 35 s
global route               00:32         16 min 28 s; 3,066 diodes on 665 nets, as release-6
detailed route             02:26         1 h 48 min 39 s; 71,877 violations at the first pass, 3 left at pass 16
antenna round              03:53         158 nets over the ratio to 15 (250 diodes); its route ended at 69
                                         violations; the route stage took 3 h 20 min 38 s
=========================  ============  ==========================================================================

The ECO stage began at 03:53 on the route's 69 violations and 15 antenna nets. Its sizing matched release-7's (22
resizings, two clock delay cells, core-clock spread at ss from 0.793 to 0.526 ns in its own estimate, 52 nets to
reroute). Its log::

    eco FIGURE resized_by_extraction 22
    eco FIGURE clock_spread_after_ns 0.526
    eco FIGURE rerouted_nets 52
    eco FIGURE detailed_route_violations 7
    antenna_round FIGURE antenna_nets_before 16
    [INFO GRT-0015] Inserted 45 diodes.
    antenna_round FIGURE antenna_nets_after_round_1 5
    [INFO GRT-0015] Inserted 21 diodes.
    antenna_round FIGURE antenna_nets_after_round_2 1
    [INFO GRT-0015] Inserted 4 diodes.

=========================  ============  ==========================================================================
ECO step                   ended (UTC)   result
=========================  ============  ==========================================================================
route of the changed nets  by 05:01      664 violations at the first pass, 7 left at pass 24, the bound
                                         (ECO_ROUTE_END_ITERATION); release-7's started from 83 and reached 0 at its
                                         sixth pass
antenna round 1            05:46-06:08   16 nets to 5 (45 diodes); its route ended at 13 violations at pass 16
antenna round 2            about 06:25   5 nets to 1 (21 diodes); its route ended at 19 violations at pass 16
antenna round 3            running       4 diodes; its route at 25 violations at 06:29
=========================  ============  ==========================================================================

The route stage's one round saved 1 h 20 min against release-6's three, but the ECO stage, which in release-6 had
cleared the violations left by three rounds in six passes, did not clear those left by one: its own route and the
first two of its antenna rounds each ran to their bound with violations left, about 2 h 35 min in all by 06:29,
against release-6's 33 min. If the third round's route also ends with violations, the stage hands the filler stage
a route that sign-off's routing and drc checks would refuse. The change therefore did not shorten this run. The
violations that the routes leave (``5_2_eco_drc.rpt``: 7; ``5_route_antenna_drc.rpt`` of the second round: 19) all lie
between x = 1,585 and 1,601 um and y = 477 and 507 um, inside the wire-dense patch of the time-surface write logic
(record release-6).

This record was written at 06:30 UTC, about an hour before the session's end, with the ECO stage in its antenna
rounds, so the run does not reach its final database, views, sign-off or own checks in this session and gives no
target figure. Its build folder is kept with ``5_2_route.odb``. A later session can go on from there
in a checkout of a4b4552 (``scripts/keep_dates.py`` restores the dates): the ECO stage is then run again from its
start, followed by filler, fill, the views and sign-off, about 3 to 4 hours on this machine.

Since the ECO stage did not clear the violations of a one-round route, a run with the route stage's three rounds
(release-6's form, whose ECO stage routed clean) spread over two sessions with the kept build folder is the other
way to a release, as is finding why the rounds' routes stall in the time-surface patch.
