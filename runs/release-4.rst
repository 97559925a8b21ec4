release-4: make signoff from an empty build folder at commit 44915d2 (stopped in its antenna rounds)
=====================================================================================================

``make signoff NUM_CORES=8`` on a clean clone of commit 44915d2 with build/ linked to a new, empty folder, started
on 23 December 2026 at 22:45 UTC on a new machine (15 cores). This is the first whole run with the tree's nets
named apart from their buffers (commit 804dccc). Beside it, on the same machine, ran the tree-stage attempts of
the record clock-plan (2 to 4 threads), one global-route stage in a scratch clone (4 threads) and CI on c45471b
(8 threads, lowered priority).

Stages
------

=====================  ===================  ==================================================================
stage                  ended (UTC)          result
=====================  ===================  ==================================================================
synthesis to placement 23:21                as release-3
tree                   about 23:28          the planned tree as release-3's (10 levels, 732 buffers)
global route           about 23:48          21 min 23 s; 490 slew and 3 load violations repaired (253 buffers),
                                            2,959 diodes on 644 nets, as release-3
detailed route         02:21                0 violations at pass 15: 70,886, 54,695, 51,852, 12,143, 3,303,
                                            1,663, 1,100, 718, 371, 355, 158, 48, 23, 23, 3, 0
antenna round 1        about 03:45          121 nets over the ratio; its route 6,291 to 0 in 16 passes; 10 left
antenna round 2        running at 04:05     its route 659, 335, 281, 174, 144, then 133 in four passes running
=====================  ===================  ==================================================================

The route followed release-3's pass for pass, and the first antenna round left 10 nets as release-3's did. The
second round's route then stood at 133 violations for four passes, where release-3's second round routed clean
(16 diodes, 1 net left); why the two runs part there was not looked into, since the database was not written.
The detailed route alone took 2 h 33 min here, where release-3's route and its three antenna rounds took 2 h 17 min
on the machine before.

Where the run stands
--------------------

The session's time ran out before the run could reach its final report: the antenna rounds alone, which release-3
finished within its 2 h 17 min of routing, were still running at 04:05, 5 h 20 min after the start, and the run
ended with the session. The run is not
finished, so none of its sign-off figures exist, and the pending rows that follow release-3 stay as they are.

The ECO stage (flow/eco.tcl before filler placement, commits 5448a2c and 45db0be) was committed while this run
routed; the plan was to stop the run at the start of its filler stage and go on from there with the ECO, and, in a
copy of the build folder, without it (``ECO_STAGE=0``), for the figures before and after. Neither has run.
