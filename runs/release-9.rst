release-9: the whole flow from an empty build folder
====================================================

``make place NUM_CORES=14`` and then ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` ran in a fresh clone with
``build/`` linked to a new, empty folder, from 13:21 UTC on 25 December 2026, on a machine of 15 cores. The clone
started at e0bd567, and commits were pulled into it while it ran: 937cd9b (three antenna rounds in the route stage
again) during synthesis, 8417699 (sign-off's supply feed points and the SRAM read-margin check) and c9c2f32 (the
ECO stage's setup repair times SRAM read data at 3 ns) while the tree stage ran. Each changes only a later stage,
the sign-off configuration or the own checks, so every stage ran with the content that it has at c9c2f32, and the
run is that commit's ``make signoff`` from an empty folder.

The stages up to the global route wrote release-6's results: 3,066 diodes on 665 nets at the global route, and the
detailed route's passes ran through 71,877, 53,624, 49,585 and 12,351 violations to 3 at pass 16, as in release-6
and release-8. This machine ran them in about 55 to 70% of release-8's time.

=========================  ============  ==========================================================================
stage                      ended (UTC)   result
=========================  ============  ==========================================================================
synthesis                  13:22         57 s
floorplan                  13:23         macros, pins, taps and grid
placement                  13:41         global placement 11 min 19 s
clock tree                 13:52         3 min 53 s
global route               14:01         9 min 6 s; 3,066 diodes on 665 nets
detailed route             15:18         1 h 19 min 12 s; 71,877 violations at the first pass, 3 left at pass 16
antenna rounds             17:54         158 nets over the ratio to 15 (250 diodes), 15 to 4 (38) and 4 to 1 (19); the
                                         last round's route ended at 76 violations; the route stage took 3 h 53 min
ECO stage, first start     18:06         stopped with STA-0103 (below)
ECO stage                  18:29         14 min 19 s from the second start (below); route and antennas clean
fill and final report      18:34         metal fill 37 s, final report 3 min 52 s
views                      18:42         GDS, abstract, netlist, SPEF, SDC, Liberty at three corners in two modes
sign-off                   19:19         ``signoff run -j 14`` from 18:49, SIGNOFF PASS (30 min 30 s)
=========================  ============  ==========================================================================

The ECO stage's first start sized as release-7's did (22 resizings, no macro output buffer, two clock delay cells
ahead of the leaves of ``u_ts.u_bank_1.u_sram/clk1`` and ``u_ts.u_bank_3.u_sram/clk1``, core-clock spread at ss
from 0.793 to 0.526 ns in its own estimate) and then stopped at the annotation of the SRAM read data arcs that
c9c2f32 had added, since with the flow's two corners loaded the command needs a scene::

    eco FIGURE sized_setup_slack_ns 0.349
    eco FIGURE sized_hold_slack_ns 0.054
    [ERROR STA-0103] -scene keyword required with multi-scene analysis.
    Error: fillcell.tcl, 16 STA-0103

The annotation had been tried in a session with one corner only. Commit aa2a4e4 annotates each scene, and was tried
on the placed database with both corners loaded before it was pulled into the clone. ``make signoff`` was started
again at 18:15 and went on from the route stage's ``5_2_route.odb``, which the stopped session had not written.

The second start repeated the sizing and the clock delay cells, and then timed the SRAM read data at 3 ns. One
path missed the round's 0.05 ns setup margin, from ``u_ts.u_bank_3.u_sram/dout1[14]`` to
``u_ts.u_sweep.buffer[3][14]`` at 0.032 ns, and one cell was sized up for it, so this stage differs from release-7's
by that cell (55 nets rerouted against 52). Its log::

    eco FIGURE resized_by_extraction 22
    eco FIGURE clock_spread_after_ns 0.526
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    eco FIGURE rerouted_nets 55
    eco FIGURE detailed_route_violations 0
    antenna_round FIGURE antenna_nets_before 2
    antenna_round FIGURE antenna_nets_after_round_1 0

Sign-off
--------

``signoff run`` passed every check on the first run. Its configuration now feeds each supply at the two ends of
every met5 strap (44 points a rail, ``[power] sources``), so the drop check no longer takes each strap as an ideal
source along its length::

    PASS  ir           2 of 2 items passed, 810 s
            note: static, with ideal supplies: VDD at the 44 points of power.sources; VSS at the 44 points of power.sources
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stanger_et: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own check of the SRAM read data, run on sign-off's extraction at ss with read data 3 ns after the clock edge
(``make sram-read-margin``), passes on every SRAM, and refuses read data at 6 ns (``make sram-read-margin-fails``,
worst -2.877 ns)::

    sram_read_margin: 512 read data arcs at 3.00 ns, ss_100C_1v60, extracted parasitics
    ok u_ts.u_bank_3.u_sram worst slack 0.123 ns, u_ts.u_bank_3.u_sram/dout1[23] to u_ts.u_sweep.buffer[3][23]$_SDFF_PP0_/D
    ok u_ts.u_bank_1.u_sram worst slack 0.243 ns, ...
    ok u_membrane.u_ram_0.u_sram worst slack 1.707 ns, ...
    FIGURE sram_read_slack_ns 0.123

========================================  ===================  ===================
figure                                    release-7            release-9
========================================  ===================  ===================
setup at ss, ``func``                     +0.339 ns            +0.339 ns
hold at ss / tt / ff                      +0.367 / +0.146 /    +0.367 / +0.146 /
                                          +0.073 ns            +0.073 ns
setup at ss, ``shift``                    +12.606 ns           +12.606 ns
core-clock skew at ss / tt / ff           0.526 / 0.343 /      0.526 / 0.343 /
                                          0.272 ns             0.272 ns
port-register skew, ``clk`` at ss         0.255 ns             0.255 ns
clock transition at tt                    114 ps               114 ps
power                                     120.4 mW             120.4 mW
static drop, worst rail                   0.108%, 1.95 mV      0.58%, 10.4 mV
                                          (every strap fed     (strap ends only)
                                          along its length)
SRAM read data at 3 ns, worst slack       not checked          +0.123 ns
cell area                                 547,184 um2          547,186 um2
clock layers (own rule)                   1,755 shapes         1,755 shapes
========================================  ===================  ===================

The drop rose five times once the straps' own resistance counts. The specification's estimate of I x R / 8 along a
met5 strap, scaled to 120.4 mW, gives 9.8 mV, and sign-off reads 10.4 mV with the grid below met5.

``make signoff`` then ran the own checks (to 19:36). Every one passed but the clock-layer rule, the known miss (1,755
shapes, exit 1 of the script), so ``make signoff`` ended with exit 1: scan shift 0 misses over eight chains and the
cut chain refused, four-state 0 unknown outputs and the lost reset found, cell padding 0, band wires 0, clock skew as
above, the SRAM read margin as above, each bad database of ``make test-rules`` refused, the floorplan and view checks
passed. The same checks had also been started by hand beside the sign-off command once the final database was
written, with the same figures.

``signoff run signoff/stanger_et.toml --release -j 12 --out build/signoff_release`` on the same database, from 19:20
to 19:54, passed too::

    SIGNOFF PASS stanger_et: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not done: the views are not committed, and the run's build folder is kept only on this machine. The route stage's
antenna rounds again spent most of its time in the time-surface patch (2 h 36 min of 3 h 53 min).
