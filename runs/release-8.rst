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
reroute), and its route fell from 664 violations at the first pass to 9 by the fourteenth (04:45), far slower than
release-7's, which started from release-6's route with 83 violations and reached 0 at its sixth pass.
