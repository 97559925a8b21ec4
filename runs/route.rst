Global and detailed route
=========================

grt-2: the overflow of grt-1 located
------------------------------------

grt-1 had been stopped in its third round of overflow passes, and its record blamed the clock nets. That was
wrong: the global router keeps only the nets above the leaf buffers on the clock layers, and routes leaf nets on the
signal layers. grt-2 routed the database of cts-1 again from a session of its own, with the tree's non-default rules
taken off and no constraints read, so that every net was a signal net on met1 to met4. It still overflowed::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            928752        201405           21.69%             2 /  1 / 25
    met2            864794        186550           21.57%             0 /  3 / 151
    met3            616974         74365           12.05%             2 /  0 / 59
    met4            288386         45779           15.87%             0 /  1 / 12
    Total          2698906        508099           18.83%             4 /  5 / 247

At 19% usage the overflow had to be local. Of the 160 congestion markers, 103 are on routing cells with no capacity
at all, and all but 17 lie in the row of routing cells that holds the top edge of an SRAM (y = 531.3, 1055.7, 1587.0
and 2111.4 um). The SRAM's obstruction covers the lowest 0.8 um of that row, so no upright track crosses it, and
the placer had put cells right against the SRAMs: the project places its own macros, and the flow's
``MACRO_PLACE_HALO`` only reaches the flow's macro placer, so the rows ran up to each SRAM edge. The remaining
markers (capacity 15 to 19, overflow 1 or 2) lie at the inner mouth of the channel between the first two rows of the
west column (x = 1283 to 1318 um), just outside the 30 um soft blockage there.

The tree's upper nets also carried a double-spacing rule, and the router spends a full round of 30 overflow passes
on each net before it drops that rule (``GRT-0273``), which is why grt-1 never ended.

Fixes, all in the floorplan and the tree step:

* ``flow/tapcell.tcl`` cuts the rows 10 um (``MACRO_PLACE_HALO``) short of every SRAM side, so no cell sits in a
  routing cell that an SRAM edge crosses.
* The soft blockage at the inner channel mouths is 60 um wide in place of 30 (``CHANNEL_MOUTH``).
* ``flow/clock_tree.tcl`` removes the non-default rule from every net of the tree before its own step.

grt-4: global route with the fixes
----------------------------------

With the rows cut short of the SRAMs (place-4 and cts-4 from commit 5d137f7), global routing ended without overflow
in its extra passes::

    [INFO GRT-0096] Final congestion report:
    met1            941109        189826           20.17%             0 /  0 /  0
    met2            868069        163828           18.87%             0 /  0 /  0
    met3            617787         70442           11.40%             0 /  0 /  0
    met4            288972         46762           16.18%             0 /  0 /  0
    Total          2715937        470858           17.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4376925 um

Repair on global-route parasitics then took setup from -1.55 ns to +0.002 ns (21 cells resized, 4 buffers moved) and
inserted hold buffers up to +0.055 ns, short of the 0.1 ns margin (``RSZ-0064``). The first attempt, grt-3, stopped
in the antenna hook: the diodes that ``repair_antennas`` placed broke the padding of a neighbour
(``DPL-0033`` on ``u_ingest.word_count[2]``). The hook now legalizes with padding inside an incremental global route.
With a 30% ratio margin the repair found 1,297 nets and placed 3,480 diodes in its first round and fewer in each of
the four that followed, after which ``check_antennas`` found no violation.

Detours remain. Of the 856 nets on SRAM pins, 21 have guides that span more than 100 um beyond their pins' bounding
box, 14 of them on ``dout1`` pins of the top edges; the worst, ``u_ts.u_bank_0.dout1[7]``, runs 460 um west along
the edge on met3 before it turns up. The routing cell row that holds a top edge has almost no vertical capacity.
grt-5 routed the same database with the routing grid moved up by 0.8 um (``-grid_origin {0 800}``), so that the top
edges lie on cell boundaries: the overflow stayed 0 but the detoured nets rose to 52, so the grid stays where it is
and the 0.8 um offset of the top edges is kept.

route-1: detailed route after grt-4, stopped
--------------------------------------------

Detailed routing of grt-4 (14 threads) took 16 minutes for its first pass and 12 for each of the next two, and the
violations fell slowly::

    [INFO DRT-0199]   Number of violations = 76439.
    [INFO DRT-0199]   Number of violations = 60427.
    [INFO DRT-0199]   Number of violations = 57404.
    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0   9914      0   1227      0    256      1
    Short                0  41495      8   4015      0    359     15

Nearly all of them are on met1, which held 1.38 of the 3.37 m of wire, while global routing had left met3 at 11% and
met4 at 16% of their capacity. The platform derates every layer by 0.2 for global routing, which counts met1 as if
the cell pins and rails took little of it. The run was stopped after the third pass. ``flow/pre_global_route.tcl``
now derates met1 by 0.6, met2 by 0.45, met3 by 0.2 and met4 by 0.15 ahead of global routing only (the placer does
not read them), so that global routing moves wire to the upper layers.

grt-6 and grt-7: layer derates on the same placement
----------------------------------------------------

Both routed the tree database of cts-4 again, with the lower layers derated more ahead of global routing. Neither
ended without overflow, and the flow stopped after its 30 extra passes:

=======================  ======================  ==============  ===========  ===========
run                      derates met1 to met4    total overflow  met3         wirelength
=======================  ======================  ==============  ===========  ===========
grt-4                    0.2, 0.2, 0.2, 0.2      0               0            4.38 m
grt-6                    0.6, 0.45, 0.2, 0.15    7,612           2,207        5.49 m
grt-7                    0.45, 0.35, 0.1, 0.1    339             230          --
=======================  ======================  ==============  ===========  ===========

In both, the congestion markers gather in x = 1,000 to 1,800 um and y = 400 to 800 um: the time-surface logic
between the first two SRAM rows, where the pins of the four time-surface banks enter from the centre-facing edges
(in the congestion report of grt-6, 6,585 of the 6,933 units of overflow that it lists). The placer had packed that logic at its target density of 0.55 while the standard
cells fill about an eighth of the free core. place-5 spreads the placement with a target density of 0.40, and
keeps the derates of grt-7 for its global route.

place-5 and cts-5: the spread placement
---------------------------------------

place-5 (commit a9d6aeb, with the ``test_mode`` input buffer of the next commit added at the resize stage) placed the
netlist at a target density of 0.40. The centre channel between the SRAM columns is now filled over its whole
height, and more logic sits in the channels between rows (the picture in the README). The resize hook placed the
``test_mode`` buffer at its pin and repaired 13 slew misses on its nets; ``test_mode`` no longer appears among the
slew violators after the tree. The spread cost setup margin:

=========  ===================  =================  ==============  ==============
run        setup ss (ns)        hold ss (ns)       setup ff (ns)   hold ff (ns)
=========  ===================  =================  ==============  ==============
place-4    +0.72                +0.46              --              --
place-5    +0.24                +0.45              --              --
cts-4      +0.05                +0.19              +4.12           +0.07
cts-5      +0.10                +0.06              +3.87           +0.04
=========  ===================  =================  ==============  ==============

All figures are in ``func`` with placement parasitics. The latest clock sink of cts-5 arrives at 7.20 ns at ss (6.67
ns in cts-4).

grt-8: the spread placement overflows in the channels
-----------------------------------------------------

The global route of cts-5, with the derates of grt-7, ended its 30 extra passes with more overflow than grt-7, not
less::

    met1            621967        218334           35.10%             2 /  1 / 802
    met2            668954        220422           32.95%             1 /  2 / 1050
    met3            698078        152603           21.86%             2 /  1 / 188
    met4            337128         78129           23.17%             0 /  2 / 445
    Total          2326127        669488           28.78%             5 /  6 / 2485
    [INFO GRT-0018] Total wirelength: 6071517 um

The wire grew from 4.38 m (grt-4) to 6.07 m, and the overflow moved from the centre to the channels of the west
column between rows 2 and 4 (x = 600 to 1,200 um, y = 1,200 to 2,000 um), where the spread placement had put more
logic. At a density of 0.40 the centre channel alone holds about all of the logic, so the rest went into the
channels, whose tracks the SRAM pin nets need: the SRAMs' data pins are on their south and north edges, and the 60 um
blockages at the channel mouths covered only a tenth of each channel. place-6 goes back to a density of 0.55 and
puts soft blockages over the whole of every channel between rows.

place-6: channels kept free
---------------------------

With soft blockages over every channel between rows and the density back at 0.55, the channels are empty and the
logic fills the centre channel (the picture in the README). Setup at placement fell to -2.21 ns (TNS -12.10 ns) at
ss, on the leak products of the membrane unit (``u_membrane.product[97]`` and its neighbours), whose SRAMs are at
rows 3 and 4 of both columns and whose logic now sits further from their pins. Hold at ss is +0.44 ns.
After the tree and its repair (cts-6, 870 hold buffers), setup at ss is -0.20 ns (TNS -0.22 ns) and hold +0.18 ns at
ss and +0.09 ns at ff, with placement parasitics.

grt-9: global route of place-6
------------------------------

With the derates of grt-7, the global route of cts-6 ended its extra passes with 404 overflow, so the flow stopped::

    met1            621882        165168           26.56%             1 /  0 / 11
    met2            668954        163114           24.38%             0 /  3 / 69
    met3            698078        131618           18.85%             2 /  1 / 93
    met4            337128         81451           24.16%             0 /  2 / 231
    Total          2326042        541351           23.27%             3 /  6 / 404
    [INFO GRT-0018] Total wirelength: 4986388 um

The channels no longer overflow. What remains lies mostly over the north channel above row 4 (x = 800 to 1,400 um,
y = 2,000 to 2,200 um), where the filter and APB logic sit under the north pins, and in the routing cells on the
top edges of the row-4 SRAMs, with a little left in the time-surface logic. Against grt-7 (339) on the placement with
60 um mouth blockages, keeping the channels free did not lower the overflow at these derates and cost setup, so
neither placement is yet a route: grt-4's settings (commit 5d137f7) route globally without overflow but leave the
detailed router with met1 shorts, and the derates that move wire off met1 overflow elsewhere.

Not run in this series: detailed routing after grt-4 beyond three passes, fill, the GDS, the views and sign-off on a
routed design.

grt-10: a smaller met1 derate
-----------------------------

A global route of cts-4 from a session of its own, with derates of 0.3, 0.25, 0.2 and 0.2 on met1 to met4 and the
flow's other settings (``-allow_congestion``, so that it reports where the flow would stop), ended with 138
overflow, 101 of it on met3, at 4.51 m of wire. met1 demand fell from 189,826 (grt-4) to 177,184::

    met1            805632        177184           21.99%             0 /  0 /  0
    met2            807233        165620           20.52%             0 /  1 /  1
    met3            617787         89640           14.51%             2 /  1 / 101
    met4            288972         54627           18.90%             0 /  1 / 36
    Total          2519624        487071           19.33%             2 /  3 / 138

Its congestion report kept only the last pass, so where the overflow lies was not read. No repair, antenna step or
detailed route followed.

route-2: the detailed route of grt-4 past its third pass
---------------------------------------------------------

route-1 had been stopped after three passes. route-2 ran the detailed router again on the database of grt-4
(commit 5d137f7) in a session of its own, 10 threads, with a violation report after every pass. The first three
passes gave the same counts as route-1 with 14 threads (76,439, 60,427, 57,404), so the thread count does not change
the result. The fourth pass, the first that reroutes only around violations, fell to 17,765::

    Viol/Layer        mcon   met1    via   met2   via2   met3
    Cut Spacing         17      0      6      0      1      0
    Metal Spacing        0   5112      0    808      0     48
    Min Hole             0      5      0      1      0      0
    Short                0  10519      1   1186      0     61

The report after the second pass placed the met1 violations over all of the logic, in proportion to its density,
with the most (up to 620 in a 100 um square) in the time-surface logic at y = 400 to 700 um; the channels and
the SRAM edges held few. The stall of route-1 was the router's first passes, not a route that could not close,
and route-2 was meant to be stopped after its fourth pass. The stop reached only the wrapper, and the router ran
on beside route-3 and route-4 for 6 h 43 min (sharing the cores) until it was found and stopped in its 25th pass.
It kept converging::

    passes 0-7    76,439  60,427  57,404  17,765  7,044  4,243  3,171  2,585
    passes 8-15   1,962   1,443   808     483     390    336    303    284
    passes 16-23  245     245     193     171     115    113    93     92

So the placement of grt-4 does route to under a hundred violations without a pass limit, given time; its tail
slows to a few violations a pass.

place-7, cts-7 and grt-11: the flow of grt-4 again
---------------------------------------------------

Commit e6b304d returns the flow to the settings of grt-4: soft blockages only 60 um into the channel mouths and an
even 0.2 derate on met1 to met4, with what was added since (the ``test_mode`` buffer, slew and capacitance margins
of 20%). Rebuilt from the floorplan (own report script, ``func``, ss, placement parasitics unless said):

=======  ================  ===============  ===============  ===============
run      setup ss (ns)     hold ss (ns)     setup ff (ns)    hold ff (ns)
=======  ================  ===============  ===============  ===============
place-7  +0.57             +0.45            --               --
cts-7    +0.08             +0.20            +4.00            +0.06
=======  ================  ===============  ===============  ===============

``shift`` after the tree: +9.79 ns at ss. The latest clock sink at ss arrives at 6.73 ns.

Global routing (grt-11) ended its extra passes without overflow at 4.40 m of wire::

    met1            941119        190278           20.22%             0 /  0 /  0
    met2            868069        164625           18.96%             0 /  0 /  0
    met3            617787         71123           11.51%             0 /  0 /  0
    met4            288972         47289           16.36%             0 /  0 /  0
    Total          2715947        473315           17.43%             0 /  0 /  0

Repair on global-route parasitics started at -1.255 ns (a clock gate's enable) and ended at +0.003 ns, with 410
buffers for transitions and 123 for hold (hold margin 0.1 ns); the flow's report then reads +0.10 ns of hold at ff. Antenna repair placed 4,935 diodes in five rounds
and left one net in violation, for the detailed router's own check. The transition check of the global-route
report still shows a worst slack of -0.26 ns against the 1 ns limit.

route-3: the flow's detailed route of grt-11
--------------------------------------------

The flow's own detailed route of grt-11 (commit e6b304d, 14 threads) ran nine passes in 2 h 12 min before it was
stopped, because at its rate it could not end within the session:

=====  ==========  ========  =====  ==========  ========
pass   violations  minutes   pass   violations  minutes
=====  ==========  ========  =====  ==========  ========
0      77,137      19.6      5      4,416       9.2
1      61,931      18.7      6      3,053       7.5
2      57,987      19.2      7      2,439       7.5
3      18,022      16.2      8      1,862       14.1
4      6,646       9.1       --     --          --
=====  ==========  ========  =====  ==========  ========

From the fourth pass on, each pass removed only a quarter to a third of what was left. The report after the fifth
pass puts 4,100 of its 4,416 violations (met1 shorts and spacing, some met2) in one place: the centre channel at
x = 1,300 to 1,900 um and y = 300 to 800 um, the time-surface logic between the first two SRAM rows, with up to 1,021
in a 100 um square. The nets with the most markers are buffer trees there (one net has 115 pins) and the gathered
tile words (``u_ts.gathered``). The rest of the block was nearly clean.

The route is therefore limited by that region's density, not by the channels or the SRAM edges, and the first full
pass (route-4) bounds the detailed route to five passes so that a GDS and a whole sign-off run exist while the
region is relieved.

route-4: five passes, then the flow's antenna rounds
----------------------------------------------------

route-4 is the flow of commit 608f2d8 (detailed route bounded to passes 0 to 5). The passes repeated route-3
exactly, ending at 4,416 violations after 87 minutes. The flow's antenna repair after detailed routing
(MAX_REPAIR_ANTENNAS_ITER_DRT at its default of 5) then found 149 violations, placed 298 diodes and routed again
with the same bound. Each round reopened the region and ended worse than the first route:

=====  ==================  ======  ===========================
round  antenna violations  diodes  violations, first to last
=====  ==================  ======  ===========================
1      149                 298     17,996 to 7,407
2      --                  124     11,885 to 9,209
3      --                  52      11,336 to 10,940 (stopped)
=====  ==================  ======  ===========================

The run was stopped in its third round, so no 5_2_route.odb, GDS or sign-off run came from it. A bounded route
followed by antenna rounds does not serve while the time-surface region is this crowded: each round reroutes the
diode nets through the same region and its first passes rip up what the earlier route had cleaned.

hot-1: lower density over the time-surface logic
-------------------------------------------------

A trial placement (scratch flow, commit 608f2d8 plus a partial placement blockage of 40% over x = 1,322 to
1,859 um, y = 300 to 800 um, from ``create_blockage -max_density``) lowered the cell density there from 40 to 51%
to 5 to 22% in 100 um squares after global placement, and pushed that logic into the row-1 to row-2 channel of the
west column (13 to 29%) and above y = 800 um. Legalization then failed (DPL-0036), so no timing or global route
of it was read. The blockage as set was far too strong. A milder limit, or cell padding on the gather logic only,
is the next trial.

route-5: the unbounded route of grt-11
--------------------------------------

route-5 is the flow of commit a2a938e: no pass bound and no antenna rounds after detailed routing, on the database
of grt-11, with 13 threads and the machine to itself. Its passes repeated route-3 exactly up to pass 8, and went on:

=====  ==========  ========  =====  ==========  ========
pass   violations  minutes   pass   violations  minutes
=====  ==========  ========  =====  ==========  ========
0      77,137      12.7      7      2,439       8.1
1      61,931      11.6      8      1,862       11.9
2      57,987      12.7      9      1,577       15.2
3      18,022      17.5      10     743         15.4
4      6,646       8.5       11     414         16.4
5      4,416       7.3       12     366         14.0
6      3,053       7.9       13     335         12.6
=====  ==========  ========  =====  ==========  ========

From pass 9 on, each pass spent about ten of its minutes with one thread busy (load average 1.0 on 15 cores):
the passes wait on the workers of the time-surface region. The route was stopped after pass 13 (2 h 52 min),
since at 10% a pass it could not end within the session, and the detailed router cannot hand over a database
before its last pass.

The report after pass 10 (743 violations: met1 shorts 407, met1 spacing 223, met2 shorts 78, met2 spacing 32)
puts all of them in nine 100 um squares at x = 1,300 to 1,700 um, y = 400 to 800 um, with 174 in the square at
x = 1,500, y = 600. Read against the global-route database (scripts under build/, not committed):

* that square holds 250 antenna diodes and 66% cell area; its neighbours at x = 1,600 and 1,700 hold 110 and
  102 diodes. The diodes of the square sit on 50 nets;
* the nets with the most diodes (9 to 15 each) are two-pin nets from repair buffers into single ``o21ai_0``
  inputs of the gather logic, whose drivers sit in or near the west column's channel between the first two SRAM
  rows (x = 1,160 to 1,220 um) and run 360 um east or more, some by a detour (``net19735``: a ``buf_16`` at x = 681, y = 1,072 um into an ``o21ai_0`` at
  x = 1,594, y = 626 um, 15 diodes);
* the repair after global routing found 1,316 violations, put 585 jumpers first and then 3,526 diodes in its
  first round, 4,935 diodes over five rounds (grt-11).

So what the router cannot finish is the pin crowding that the antenna repair leaves at the end of long nets into
tiny gates, not the logic's own density (37% cell area over the whole region). The cure belongs before routing:
buffer the long nets near their sinks, so that no segment needs diodes, and keep the source logic out of the far
channel.

route-6: the first full pass to a GDS and a whole sign-off run
--------------------------------------------------------------

route-6 is the flow of commit 3812960 on the database of grt-11: detailed route bounded to passes 0 to 7 (14
threads, 97 minutes, the same passes as route-3 and route-5, ending at 2,439 violations), no antenna rounds after
it (151 nets left over the ratio, by the flow's own check), filler, metal fill, the final report with extraction
(400 s) and the GDS merge; then ``make views`` (hand-off views, 4 minutes). The flow's final report read setup
-0.60 ns (worst slack over its corners) and a clk period of at least 13.93 ns.

The whole sign-off run (``signoff run signoff/stanger_et.toml -j 8 --record``) on that database passed lock,
design, size, bench, coverage, structure, equiv, crossings, gatesim, grid, placement, parasitics, macros,
corners, mutants, exceptions, constrained, sdc, power, ir and rtl, and failed:

===========  ===============================================================================================
check        what failed
===========  ===============================================================================================
routing      met1 shorts 1,260, met1 spacing 639, met2 shorts 223, met2 spacing 125, met3 16 + 7, cuts 5;
             508 shorted net pairs; all in the time-surface region
lvs          111 shorts, the same region
antenna      151 nets, worst ratio 667 against 400 (met1)
electrical   slew: 197 pins over 1 ns at ss (worst 1.77 ns), 15 at tt; capacitance: 8 to 11 SRAM ``dout1``
             pins over 27.56 fF (worst 91.86 fF at ss)
slack        setup at ss in ``func``: -1.296 ns, 48 of 10,824 endpoints, -9.51 ns in all, worst into a clock
             gate's enable; hold at ff: -0.010 ns on one scan path, in ``func`` and ``shift``
clocks       clock slew at tt: 687 ps against 150 ps at 146 of 5,168 clock pins
drc          the kit's deck: m1.2 436, m2.2 80, m1.7 17, m3.2 5, ct.2 4, m2.1 4, m2.7 2, m1.1 1, via.2 1;
             425 of the 438 m1.2 markers in the time-surface region; density not checked by the run
===========  ===============================================================================================

Every one of these stands in signoff/pending with its figure and cause. The figures are from build/signoff/full
of this run, which took 64 minutes with 8 jobs (drc alone 64 minutes) and ended SIGNOFF FAIL; runs/signoff.csv
holds its figures (setup -1.296 ns, hold -0.010 ns, 123.3 mW on the workload, 3.37 m of wire).

The project's own checks on the same database (``make own-checks`` targets, one at a time): scan shift passes on
all eight chains (725 to 726 flops, 87 on ``pclk``, 5,168 in all, 1,516 shift cycles) and refuses the cut chain;
the four-state check and its bad input pass; cell padding 0 and met4 in the bands 0; the floorplan check holds
(46.4% utilization of the core less the keep-out); clock layers 2,074 shapes (miss); core-clock skew 0.928 ns at
ss, 0.509 at tt, 0.433 at ff (miss at ss).

With the pending rows written, ``signoff run --only antenna,electrical,slack,clocks,routing`` on the same
database (build/signoff/pend) read every one of those checks as OPEN; drc and lvs were not run again (64 and 40
minutes).

grt-12 to grt-17: the diodes after global routing, and what relieves the time-surface region
---------------------------------------------------------------------------------------------

All from the same clock-tree database (cts-8: the flow of commit 8e260b1, rebuilt from an empty build folder with
``make cts``, synthesis to the tree in 21 minutes with 12 threads). The global-route hook now prints the diodes per
100 um square as figures of the stage (``grt FIGURE``). grt-12 is the committed flow; the others are scratch runs
of the same stage with one setting changed. Setup is the worst slack in ``func`` at ss, read with placement
parasitics on the written database (``flow/report_timing.tcl``).

=======  ===========================================  =======  ==========  =============  ========  =========
run      change                                       diodes   most on     most in a      overflow  setup
                                                               one net     100 um square            (ns)
=======  ===========================================  =======  ==========  =============  ========  =========
grt-11   antenna margin 30% (earlier session)         4,935    --          250            0         --
grt-12   margin 10% (commit 8e260b1)                  2,534    39          138            0         +0.18
grt-13   margin 0                                     1,857    34          82             0         --
grt-14   margin 20%                                   3,607    33          197            0         --
grt-15   margin 10%, then ``repair_design``           536      23          64             0         -5.35
         ``-max_wire_length 250`` before the repair
grt-16   margin 10%, met1 derated to 0.6 and met2     --       --          --             11,447    --
         to 0.35 over x 1,330 to 1,850, y 330 to 830
=======  ===========================================  =======  ==========  =============  ========  =========

Each diode after the first raises a gate's allowed side-area ratio by about 174 (the technology LEF's
ANTENNADIFFSIDEAREARATIO at the diode's 0.4347 um2), so the margin multiplies the diodes on every repaired net.
grt-15 split 2,465 long nets with 3,734 buffers and left few diodes, but without timing repair after it setup
fell to -5.35 ns, so it was not taken. grt-16 failed (GRT-0116): the region cannot give up routing capacity.

Read against grt-12 (scripts under build/, not committed): in the 300 x 400 um box x = 1,400 to 1,700, y = 400 to
800 um, 10,010 nets have a pin inside and only 474 pass through; their guides there hold 377,000 um of met1,
254,000 of met2, 117,000 of met3 and 61,000 of met4. The squares of the box hold 48 to 62% cell area and 2,350
to 2,650 pins, mostly ``o21ai``, ``nand2`` and buffers. The demand is the region's own logic, not through-traffic
and not the diodes.

route-7: the detailed route of grt-12
-------------------------------------

route-7 is the detailed route of grt-12 inside ``make signoff`` (commit 8e260b1, 13 threads, bound 16 passes). It
followed route-5 pass for pass, each pass faster:

=====  ==========  ========  =====  ==========  ========  =====  ==========  ========
pass   violations  minutes   pass   violations  minutes   pass   violations  minutes
=====  ==========  ========  =====  ==========  ========  =====  ==========  ========
0      74,824      8.7       6      2,908       3.0       12     509         6.0
1      60,371      9.0       7      2,406       3.4       13     458         7.7
2      55,582      7.5       8      1,942       6.8       14     373         9.2
3      16,902      10.1      9      1,572       13.8      15     310         4.4
4      6,931       5.2       10     831         12.7      16     310         3.7
5      3,827       4.4       11     561         9.6
=====  ==========  ========  =====  ==========  ========  =====  ==========  ========

It ended at the bound with 310 violations (286 on met1: 206 shorts, 103 spacing), all in the box above, after
2 h 5 min. The commit that started it had set two antenna rounds after detailed routing; once its passes followed
route-5, that setting was turned off in the running router (its environment string, which the flow's Tcl reads
when the route ends, was changed in place) and commit 23f136c set the flow back to no rounds, so that the committed
flow repeats the run. 174 nets were left over the antenna ratio.

``make signoff`` then went on through fill, the final report (flow WNS -0.54 ns), the GDS merge, ``make views``,
the whole ``signoff run`` (27 minutes with 6 jobs) and the own checks: 182 minutes from the tree database, 3 h 24 min
from the empty build folder with ``make cts``. Sign-off (build/signoff_route7, not committed): SIGNOFF FAIL. Setup
-0.844 ns at ss in ``func`` (53 endpoints, 9.75 ns in all, worst ``u_ingest.buffer_word[0][3]`` to
``u_ts.din0[2][24]``); hold met (+0.036 ns at ff), so the pending hold row failed as stale; lvs 41 shorts; routing,
antenna, drc, clocks and electrical open under their rows. Own checks: scan shift passes (725 to 726 and 87 flops,
5,168 in all) and refuses the cut chain; four-state 0 unknown outputs, and 3 on its bad input; padding 0; band
met4 0; floorplan holds; clock layers 2,019 shapes (miss); core-clock skew 0.869 ns at ss, 0.507 tt, 0.432 ff
(miss at ss).

place-8 and route-8: placement density 0.48
-------------------------------------------

place-8 is the flow of commit 23f136c with PLACE_DENSITY = 0.48 in place of 0.55 (scratch variant, 8 threads;
placement to global route in 37 minutes). After global routing (grt-17: no overflow, 3,005 diodes, at most 131 in a
100 um square, setup +0.09 ns with placement parasitics) the squares of the box held 40 to 59% cell area and 1,760
to 2,530 pins, and its met1 guides fell from 377,000 to 341,000 um.

Two more global routes of place-8 derated met1 over the whole block: 0.4 on met1 and 0.25 on met2 overflowed by 184
at the SRAMs' top edges (y = 500 and 1,500 um) and failed; 0.3 on met1 routed without overflow (3,292 diodes, met3
use from 12.3 to 14.8%). Neither was routed in detail.

route-8 is the detailed route of grt-17 (8 threads, bound 16, no antenna rounds):

=====  ==========  ========  =====  ==========  ========
pass   violations  minutes   pass   violations  minutes
=====  ==========  ========  =====  ==========  ========
0      74,751      10.0      6      600         1.3
1      57,074      9.6       7      383         1.2
2      53,728      8.1       8      260         2.1
3      12,634      9.3       9      88          1.6
4      3,053       3.0       10-11  26          short
5      1,239       1.7       12-15  2           short
=====  ==========  ========  =====  ==========  ========

Pass 16 ended with 0 violations, the first route of the block without violations, in 55 minutes of detailed
routing; 181 nets were left over the antenna ratio, since no rounds ran after it. Commit 8f89df6 sets
PLACE_DENSITY = 0.48 in the flow, and route-8's databases became the flow's base results.

The final stages of route-8 in the flow (fill, final report with extraction: flow WNS as read there, GDS merge, then
``make views``) took 10 minutes. The whole ``signoff run --record`` on it (27 minutes with 6 jobs, runs/signoff.csv)
ended SIGNOFF FAIL with 22 checks passing. Routing, drc (the kit's deck; density not checked by the run) and lvs
passed their items and failed only on their now stale pending rows, as did the hold row (hold +0.050 ns); those
rows are removed. Setup at ss in ``func`` is -1.227 ns (46 endpoints, 7.50 ns in all; worst
``u_ingest.buffer_word[0][20]`` to ``u_ts.din0[2][15]/D`` with a 2.4 ns transition at the end); antenna 181 nets;
electrical 203 transitions over 1 ns at ss (worst 3.23 ns, an SRAM ``din0`` pin) and 21 SRAM ``dout1`` loads over
27.56 fF (worst 174.9 fF); clock transitions at tt 470 ps against 150 ps on 131 pins. Own checks: scan shift,
four-state, padding, bands and floorplan (46.6%) pass; clock layers 2,078 shapes and core-clock skew 0.810 ns at
ss (0.468 tt, 0.354 ff) are misses.

The ECO stage (flow/eco.tcl as PRE_FILLCELL_TCL, scratch variant of route-8) extracted the route (setup -0.820 ns,
171 transition and 21 load misses by its own count), repaired transitions and loads (172 cells resized, 88
buffers), setup (33 cells resized, 1 cloned: +0.001 ns) and hold (3 buffers), legalized the 284 new and resized
cells with all others locked, and destroyed the wires of the 698 nets whose pins changed or moved. Its detailed
route then stopped on DRT-1010 ("unsupported non-orthogonal wire") on 47 nets that the ECO had not touched and
whose database wires hold no diagonal segment (read with the wire decoder); the router's reading of its own route
is at fault (known from the router's issue tracker). Clearing the wires of the nets that the router names and
starting again found 23, 11, 6 and 5 more nets on the next four starts, and the stage gave up after five. All 92
nets named carry a wire point with an extension (POINT_EXT) in their database wires, as do 1,176 of route-8's
nets. A third try destroyed those wires too (1,114 after the repair) before the route: the router then started
at 753,854 violations (415,000 met2 shorts, 135,000 met2 spacing) and did not fall in its second pass, so the run
was stopped. The ECO stage stays out of the flow; a detailed route that resumes from this router's own database
is the open question; a route of the changed nets in a scratch session read from the DEF, with every other net
held as special wiring, is the next thing to try. flow/eco.tcl keeps the restarts on DRT-1010, not the clearing of
extended wires.

Antenna rounds on route-8 (scratch session, 10 threads): route-8's database read afresh, ``check_antennas`` (181
nets), ``repair_antennas`` (450 diodes), then ``detailed_route`` bounded to passes 0 to 2. The router read its own
route without DRT-1010 here, fell from 2,552 violations to 601 and 421 in the three passes, and left 25 nets over
the antenna ratio. So the router can resume on its own database in a plain session; what in the ECO stage's steps
before it (the incremental global route, the legalization with locked cells, or the repair itself) sets off
DRT-1010 is not yet known.

The same round without the pass bound (12 threads, bound 16) fell from 2,552 to 0 violations in nine passes
(2,552, 601, 421, 97, 77, 47, 40, 40, 0) in 8 min 52 s of detailed routing, and left 28 nets over the antenna ratio
(database under build/, not committed, and not signed off). So on a route without violations the flow's own
antenna rounds after detailed routing (SKIP_ANTENNA_REPAIR_POST_DRT = 0) cost about nine minutes a round; the
committed flow, which route-8 is, does not yet run them.


ECO stage: the cause of DRT-1010 (eco-2, eco-3)
------------------------------------------------

Two scratch sessions on route-8's routed database (``5_2_route.odb``, 6 threads), each ending in
``detailed_route -droute_end_iter 1``:

* read, ``extract_parasitics`` with the platform's extraction rules, written and read back, then the detailed
  route: DRT-1010 ("unsupported non-orthogonal wire") on 52 nets at the start of the first pass, as in the ECO
  stage of route-8;
* read, ``global_route -start_incremental`` and ``-end_incremental`` with nothing changed, then the detailed route:
  no DRT-1010 through track assignment and into the first pass (stopped there).

The count of nets that carry a wire point with an extension (1,176) is the same before and after the extraction,
so the extraction does not add such points, but the router cannot read the wires as the extraction leaves them.
Since commit ae89c90 the ECO stage extracts in a child session on a copy of the database (``5_2_route.odb`` on
entry, ``5_2_eco.odb`` for the figures after the round) and reads the SPEF for each corner.

eco-2 (ae89c90's ECO stage, scratch variant of route-8, 6 threads): before the round, on its own extraction,
setup -0.820 ns, hold +0.046 ns, 171 transition and 21 load misses. ``repair_design`` resized 172 cells and added
88 buffers (255 slew, 30 capacitance and 6 fanout violations found); ``repair_timing`` resized 42 cells and cloned
one; the hold repair added 3 buffers. Legalization with all other cells locked moved the new and resized cells by
1,523 um in all (at most 151 um). The wires of 702 nets were destroyed. The detailed route started without
DRT-1010 and fell from 12,787 violations after pass 0 to 52 after pass 16 (6,367, 5,915, 3,404, 2,257, 1,739,
1,371, 1,331, 1,145, 949, 463, 333, 196, 181, 100, 87, 52), all in the time-surface logic around x 1,538 to
1,591 um, y 393 to 406 um (26 met1 shorts, 26 metal spacing). The first antenna round then found 190 nets, placed
466 diodes, and its detailed route began again at 3,166 violations; the run was stopped in that route's third
pass, since each round costs a whole detailed route.

eco-3 (scratch, 4 threads, the stage up to its detailed route with commit c6cdf8c's change): the antenna repair of
the nets that keep their wires, before the one detailed route, found 159 nets and placed 418 diodes (one net
with diodes already could not be repaired, GRT-0243). The stage up to that point took 2 min 33 s.

In eco-2 the repair before the route read, with the flow's constraints at the slow corner, on its own extraction
with estimates for the changed nets: -0.965 ns after the transition and load repair, +0.054 ns after the setup
repair (42 cells resized, one cloned, two pin swaps; margin 0.05 ns), and hold +0.052 ns after 3 hold buffers.

release-1: ``make signoff`` from an empty build folder
-------------------------------------------------------

A clean clone of commit ae89c90 with build/ linked to a new, empty folder, ``make signoff NUM_CORES=8`` beside
other runs (15 cores; scratch runs of 2 to 6 threads at the same time), 23 December 2026 from 04:05 UTC. The flow
stages took, by the flow's own table (seconds): synthesis 88, floorplan 53, placement 849 (global placement 552),
tree 236, global route 555, detailed route 3,286, fill cells 12, metal fill 24, final report with extraction 195
(and 226 for the report's second reading of the routed block), then the GDS merge 15. The detailed route followed
route-8 pass for pass (74,751, 57,074, 53,728, 12,634, 3,053, 1,239, 600, 383, 260, 88, 26, 26, 2, 2, 2, 2, 0), and
its database is byte for byte route-8's (``5_2_route.odb``, SHA-1 e5dd7cd4...).

The command was started four times on the same build folder; each start went on from the stage that had not
ended, and only the ECO stage's file and its hook setting changed between them:

1. commit ae89c90, with the clone moved on to c6cdf8c at 05:23 UTC, before the detailed route ended (the two differ
   only in flow/eco.tcl, which no stage before filler placement reads): from synthesis to the ECO stage in 1 h 30
   min; the ECO's figures before its route equalled eco-2's (setup -0.820 ns, 702 changed nets), its antenna
   repair before the route placed 418 diodes on 159 nets, and its detailed route stopped with DRT-1231 ("pin
   ``_098953_/S`` does not have access point") in the first pass. Exit 2.
2. commit 067698d (the route started again with the named pin's net cleared): DRT-1231 on
   ``delaybuf_103_clk/X`` and then ``_103225_/X``, one new pin on each start; the stage gave up after three.
3. commit f0d870a (on each DRT-1231 the nets of the named instance and of its row neighbours cleared, up to ten
   starts): after two starts the third began its first pass at 407,649 violations, where eco-2's route began at
   12,787, and met DRT-1231 again; it was stopped by hand. A fresh session on the same database (eco-3's state
   written out before its route) stopped on ``_098953_/S`` too, and with the wires around the three named pins
   cleared it ended its first pass at 178,454 violations and was stopped. Both broken routes had the antenna
   repair before the route (c6cdf8c); eco-2, without it, began at 12,787 and met no DRT-1231, which points to that
   repair in the ECO session.
4. commit b38ccba (the ECO stage out of the flow, filler placement with the padding hook only, as in 8f89df6): fill,
   final report, GDS, ``make views``, the whole ``signoff run`` (-j 6, 32 minutes, drc the longest at 1,902 s) and
   all own checks in 48 min 21 s. Exit 2 on the misses.

So the commit that the figures belong to is b38ccba: from synthesis to the route its stages read the same inputs
as ae89c90's, and the route is route-8's. A run of b38ccba from empty would take about 2 h 15 min on 8 threads
(flow stages 89 minutes, views 2, sign-off 32, own checks 10), by the stage times above.

Sign-off (``signoff run signoff/stanger_et.toml -j 6``, not recorded in runs/signoff.csv, since its 18 figures equal
route-8's recorded ones): SIGNOFF OPEN, 25 checks passing, open antenna, slack (setup at ss in ``func``), clocks and
electrical, each under its pending row; lock not applicable there, since the clone has no locked limits beside it.
Own checks: scan shift 725 to 726 and 87 flops in eight chains, 5,168 in all, and the cut chain refused; four-state
0 unknown outputs, 3 on the bad input; padding 0; bands 0; floorplan and scan plan held; test-rules pass; clock
layers 2,078 shapes (miss); core-clock skew 0.810 ns at ss, 0.468 tt, 0.354 ff (miss).

Antenna round after the route (ant-1 to ant-3)
-----------------------------------------------

Scratch sessions on route-8's routed database (release-1's is the same file), 8 threads:

* ant-1: the database of the earlier plain round (450 diodes, 28 antenna nets, written in the previous session)
  put in place of ``5_2_route.odb`` in a scratch clone: the filler stage's placement check refused it (DPL-0033,
  six padding misses next to padded cells).
* ant-2: the same round with the padding hook sourced first: ``repair_antennas`` still placed its 450 diodes
  without the padding, and ``check_placement`` found five misses.
* ant-3: the round with the new diodes legalized under the padding while every other cell was locked (2.3 um of
  movement in all, at most 0.5 um), then ``detailed_route`` bounded to 16 passes: 2,552, 601, 421, 99, 77, 47,
  40, 40, 0 violations, nine passes, and 28 nets over the antenna ratio after it (181 before). Since commit
  d8bfcbf this round is the flow's POST_DETAIL_ROUTE_TCL (flow/antenna_round.tcl); ``make signoff`` has not yet
  run with it.

eco-5: eco-2's form of the ECO stage (extraction in a child session, repair, legalization with locked cells, the
changed nets routed again; no antenna repair before the route) with the pass bound raised from 16 to 24, scratch
variant of route-8, 6 threads, run beside other work: the first 16 passes repeated eco-2's exactly (52 violations
after pass 16), and the route then fell to 12, 9, 6, 6 and 0 violations at pass 21. The session stopped after the
route, without antenna rounds (1 h 28 min for the stage, partly at the lowest priority).

Sign-off of ant-3 and eco-5
---------------------------

Each database went through the rest of the flow in a scratch clone whose build folder held release-1's results
up to the route, with the scratch database in place of ``5_2_route.odb`` (``make signoff NUM_CORES=8`` there: fill
cells, metal fill, final report, GDS, views, ``signoff run -j 6``, own checks); neither run was recorded in
runs/signoff.csv. Figures in ``func`` at ss unless named:

==========================  =================  =================  =================
check                       release-1          ant-3              eco-5 with a round
==========================  =================  =================  =================
setup (ns), endpoints       -1.227, 46         -1.2245, 45        -1.604, 204
setup, all misses (ns)      7.50               6.98               79.98
antenna nets                181                28                 27
transitions over, ss/tt/ff  203 / 36 / 3       182 / 36 / 3       156 / 81 / 67
loads over, ss/tt/ff        21 / 15 / 15       20 / 14 / 14       18 / 13 / 8
clock pins over, tt         131                131                148
routing, drc, lvs           pass               pass               pass
==========================  =================  =================  =================

Own checks on ant-3: scan shift, four-state and their bad inputs pass, padding 0, bands 0, floorplan held; clock
layers 2,144 shapes (2,078 on release-1) and core-clock skew 0.752 ns at ss, 0.455 at tt, 0.359 at ff (0.810,
0.468, 0.354 on release-1): the round's detailed route also moved clock wires. eco-5's own checks were not awaited.

ant-3 keeps every figure of release-1 within a few endpoints and takes the antenna misses from 181 to 28 nets; its
sign-off ended SIGNOFF FAIL only because the record check compares its figures with route-8's recorded run
(excepted endpoints 13,308 against 13,306). eco-5's sign-off ended SIGNOFF FAIL on the record check too (the same
endpoint count, and setup -1.604 ns against the recorded -1.227 ns, beyond the check's 0.267 ns). eco-5, whose repair had read +0.054 ns on its own extraction before
its route, is worse at sign-off than the route it started from: its worst path now ends at a clock gate's enable
(``u_ingest.buffer_word[0][3]`` to ``_136179_/GATE``), its worst transitions are at ``u_membrane.u_ram_0`` data
pins (3.70 ns), and it adds transition misses at tt and ff. The 702 changed nets and the 21 further passes around
the time-surface logic route differently from the global routes that the repair was judged on, so the ECO stage
in this form is not taken; it needs a repair that holds after the route (more margin, or buffering that does not
send nets through the crowded region), judged by sign-off, not by the stage's own figures.
