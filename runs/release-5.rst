release-5: the first whole sign-off without the naming fault, with the ECO stage
==================================================================================

Release-4's build folder (commit 44915d2, whose stages up to global routing have the same inputs as later commits)
was copied, and ``make signoff NUM_CORES=13`` went on from its global route in a clone of commit 93cb7d4, on
24 December 2026 from 04:46 UTC on a machine of 15 cores. The tree is the old planned tree (levels, not delays). A
copy of the routed database ran the finishing stages with ``ECO_STAGE=0`` (release-5n), for the figures without the
ECO stage.

=====================  =================  ================================================================
stage                  ended (UTC)        result
=====================  =================  ================================================================
detailed route         06:25              0 violations at pass 15, pass for pass as release-4 (70,886 first)
antenna round 1        07:33              121 nets to 10, its route 6,291 to 0 in 16 passes
antenna round 2        about 08:05        16 diodes, 1 net left; the route stood at 133 for four passes (as
                                          release-4 did when it was stopped), then fell to 0 at pass 15
antenna round 3        08:12              1 diode, 0 nets left, route clean; route stage 3 h 25 min
ECO stage              08:28              49 nets rerouted, 0 violations, no antenna net; 15 min 50 s
final, GDS, views      08:50
signoff run            09:40              20 passed; the eight naming-fault rows now fail as stale
own checks             10:20              see below
=====================  =================  ================================================================

The ECO stage printed::

    eco FIGURE before_setup_slack_ns 0.446
    eco FIGURE before_max_slew_violations 52
    eco FIGURE before_max_cap_violations 1
    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 15 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco FIGURE rerouted_nets 49
    eco FIGURE detailed_route_violations 0
    eco FIGURE after_max_slew_violations 38

Its repair warned ``EST-0027 no estimated parasitics. Using wire load models``: repair_design judged the nets on
wire-load models, not on the extraction read into timing, so it found 20 of the 52 transitions and not the SRAM
load. The stage's own "after" setup figure (0.045 ns) is in the flow's mode, where ``scan_en`` is free and a new hold
buffer sits on its fanout; sign-off's modes hold ``scan_en`` constant and read +0.446 ns.

Sign-off (``signoff run signoff/stanger_et.toml -j 6``)::

    OPEN  electrical   11 of 19 items passed, 975 s
            fail slew/func/ss_100C_1v60: 36 pins over; worst ANTENNA_2566/DIODE 1.104 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_membrane.u_ram_0.u_sram/dout1[11] 113 fF
    PASS  drc          3 of 3 items passed, 3057 s
    SIGNOFF FAIL stanger_et (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, parasitics; open: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every failed check failed only on its pending row ("nothing fails under the pending row ... remove the row"): the
rows of the naming fault are removed from signoff/pending since this run.

=======================================  ====================  ====================
figure                                   release-5n (no ECO)   release-5
=======================================  ====================  ====================
setup slack, ss, func (ns)               --                    +0.446
hold slack, ss / ff (ns)                 --                    +0.308 / +0.084
setup slack, ss, shift (ns)              --                    +13.436
transitions over 1 ns at ss              49 (worst 1.526 ns)   36 (worst 1.104 ns)
SRAM pins over their load limit          1                     1 (113 fF)
clock transition, worst (ps)             --                    142
power (mW, estimate)                     --                    116.7
static IR drop (estimate)                --                    0.108% (1.95 mV)
antenna nets, DRC, LVS                   --                    0, pass, pass
cell area (um2), wire (um)               --                    536,682, 3,572,207
=======================================  ====================  ====================

Release-5n's sign-off was read only for its electrical check, where it equals release-3; a dash is a figure not
read. The project's own checks on release-5: scan shift 0 misses over eight chains (725, 726 x 6, 87 flops), and its
cut-chain failure; four-state 0 unknown outputs, and its lost-reset failure; cell padding 0; band wires 0; floorplan
check and the rule-script failures pass; view checks pass (abstract, SDC read, models). Misses: core-clock skew
2.222 ns at ss, 1.420 at tt, 1.067 at ff (``scripts/clock_skew.tcl``, 13 pins over 150 ps at tt by its count), clock
layers 1,514 shapes. ``signoff run --record`` was not run, so runs/signoff.csv still holds release-2's figures.
