Clock tree: a planned tree for the core clock
=============================================

Release-2's tree (the stock builder, then clock buffers padded onto early branches) reached about 7 ns of insertion
at ss, with chains of delay buffers and pads, and the 5% derate on its unshared part cost about 0.6 ns of every path.
In its place, ``flow/clock_plan.tcl`` builds the core clock's tree in the post-tree hook, ahead of the repair in
``flow/post_cts.tcl``. The stock builder builds the ``pclk`` tree only: ``flow/apb_tree.tcl`` (the pre-tree hook)
finds the ``pclk`` net and the nets behind its two gates and hands them to the builder as ``-clk_nets``. The core tree
cannot be built in the pre-tree hook, because the flow clones every clock inverter next to each of its loads
(``repair_clock_inverters``) between that hook and the builder. A first run built there gave 5,810 clock inverters and
3.1 ns of skew at ss.

The tree is built from the registers up. Every clock gate's own tree is built first and the gate is placed beside its
top buffer, so the gate joins its parent's tree at the level above that buffer. A subtree of a level holds 14 x 4^(n-1)
registers, and the nodes of a level are grouped by bisection along the longer side until each group's estimated load
is within 0.10 pF on the leaves and 0.25 pF above them. Every register and SRAM clock pin therefore ends at the same
depth. The levels that no gate takes carry ``clkinv`` cells in even numbers, and the others ``clkbuf`` cells. A last
pass downsizes the drivers of early subtrees from the top down while the subtree stays within the latest sink.

Results
-------

Run cplan-1 is ``make cts NUM_CORES=4`` on release-2's placement (``3_place.odb`` and the flow folder copied, then
touched), commit 8c946e4, 4 min 7 s. Skew, latest arrival and transitions are from
``make clock-skew-cts`` (``scripts/clock_skew.tcl`` with ``PARASITICS=placement``) on ``4_cts.odb``. Slack is from
``flow/report_timing.tcl`` in ``func`` at placement parasitics after the repair of ``flow/post_cts.tcl``. The "before"
column is release-2's ``4_cts.odb`` read the same way.

===========================================  =================  =================
figure                                       release-2          cplan-1
===========================================  =================  =================
latest clock arrival at ss (ns)              7.150              3.680
skew at ss (ns), limit 0.6                   0.555              0.728
skew at tt (ns)                              0.387              0.492
clock pins over 150 ps at tt                 134                0
clock cells (``clkbuf`` and ``clkinv``)      1,357              836
hold buffers of the repair                   844                343
setup WNS, ss (ns)                           +0.24              +0.17
hold WNS, ss (ns)                            +0.13              +0.35
setup WNS, ff (ns)                           +3.99              +4.07
hold WNS, ff (ns)                            +0.09              +0.10
===========================================  =================  =================

``make clock-skew-cts-fails`` puts four delay cells in front of one clock pin of the same database and expects the
script to refuse it: it read 2.576 ns of skew at tt and exited with 1.

The clock-cell counts include the 94 cells that synthesis and placement put in the logic. Of cplan-1's 836, 718 are the
core tree's own (nine levels: one trunk inverter at the port, eight levels down to the leaves, ``clkinv`` on levels
1, 2 and 6 to 9, ``clkbuf`` on 3 to 5 where the gates sit), and the rest are the ``pclk`` tree and the logic's.

::

    clock_plan: clk tree of 9 levels, 718 buffers
    clock_plan: inverting levels 1 2 6 7 8 9
    clock_plan: latest sink 3.831 ns, 1173 size steps
    clock_skew: latest 3.680 ns at u_ingest.unrequested[6]$_DFF_PN0_/CLK
    clock_skew: earliest 2.953 ns at u_ts.u_sweep.pointer[8]$_DFF_PN0_/CLK

Open
----

* Insertion is 3.68 ns at ss against the target of 3.5 ns (0.18 ns over), and skew is 0.728 ns at ss against the
  target of 0.5 ns and the limit of 0.6 ns (missed). The upper levels are grouped by load only, so nodes far apart in
  the channel are joined late and some branches cross the channel twice. The sizing pass can only slow early
  subtrees, and it stops where a leaf would pass 0.20 ns at ss; the earliest sinks (``u_ts.u_sweep``) are early by
  their short upper branches. A geometric split of the upper levels along the channel (an H-tree over the trunk's
  end) is the next step; it was not tried.
* The trunk is one inverter from the port to the top of the tree; whether it runs down the centre channel is left
  to the router. Clock layers (``rules/clock_layers.py``) were not judged: no global or detailed route was run.
* Skew and slack with extracted parasitics are not measured; only the flow's CTS stage was run.

On the new floorplan (fp-3 and release-3)
-----------------------------------------

On fp-3's placement (the floorplan by data flow, fitted RC) the tree stopped twice in the flow before it was built:

* The pre-tree hook handed the builder ``-repair_clock_nets`` with the ``pclk`` nets, and the builder's wire repair
  also buffered the core clock's unbuilt net. The core tree then took each of that chain's buffers for a clock gate
  and nested ten gate trees (``clock_plan: clk tree of 26 levels, 884 buffers``). The option is left out since
  commit 3392e1e; the ``pclk`` tree is small.
* Where no group of a level joined two nodes, the single buffers just made were left in with open inputs when the
  nodes were joined in pairs instead, and the inverter step stopped on one of them
  (``[ERROR ODB-0440] Attempt to connect iterm clk_l9_730/A to a null net``). They are taken out again since commit
  891202a.

With both, the same placement gave::

    clock_plan: clk tree of 10 levels, 732 buffers
    clock_plan: inverting levels 1 2 7 8 9 10
    clock_plan: latest sink 4.641 ns, 1164 size steps

and release-3 built the identical tree (4_cts.odb, ``make clock-skew-cts``, placement parasitics):

=====================================  ==============  ==============
figure                                 ss              tt
=====================================  ==============  ==============
latest clock arrival (ns)              4.491           2.795
earliest (ns)                          2.456           1.504
skew (ns), limit 0.6                   2.035           1.291
clock pins over 150 ps                 2,326           0
=====================================  ==============  ==============

The earliest pin is ``u_ts.u_bank_3.u_sram/clk1``, 1.1 ns before the median register (3.92 ns). Its leaf hangs on a
branch of single ``clkbuf_2`` cells from level 7 down, which is balanced in levels but passes no clock gate, while
most registers sit behind a gate (``sdlclkp_4``, about 0.4 ns at ss, and two inverter levels). Without that pin the
registers spread from 3.26 to 4.49 ns (1% to 99%: 3.29 to 4.44 ns). The tree is balanced by levels, not by delay:
a gate counts as one level and costs two to three levels' delay. The repair after the tree met setup (+0.027 ns) with
440 hold buffers. The skew stays a miss; delay-balanced levels (a gate counted by its delay) are the next step.

Delay balance attempts on release-3's placement (cts-g3, cts-r0, cts-bal-1, cts-bal-2)
------------------------------------------------------------------------------------

The placement of the run rel4 (``make signoff`` from empty at commit 44915d2; its placement and tree equal
release-3's, and its global route placed the same 2,959 diodes) was copied into scratch clones, and the tree hook
was run on the database that the tree stage hands to ``flow/post_cts.tcl`` (written out at the hook's start), 2 to
4 threads. Skew and latest arrival are ``scripts/clock_skew.tcl`` with ``PARASITICS=placement`` at ss, as
``make clock-skew-cts`` runs it.

Where the skew comes from (release-3's tree, by a scratch script that walks each register's clock path up to its
gate): the registers behind one clock gate lie within 0.02 to 0.16 ns of each other, but the 72 gates' groups lie
between 3.26 ns (gates of 16 and 17 registers) and 4.46 ns (the two lane gates of 290 registers and the gates of 43),
and the 1,194 registers and SRAM pins on no gate spread from 2.46 to 4.49 ns. The earliest sink is still
``u_ts.u_bank_3.u_sram/clk1`` (a leaf of its own with 0.06 ns below its input).

==========  ===========================================================  =========  ==========  ==================
run         change                                                       skew (ns)  latest (ns) verdict
==========  ===========================================================  =========  ==========  ==================
release-3   the planned tree (a gate counts as one level)                2.035      4.491      the reference
cts-g3      a gate counts as three levels in its parent's tree           --         6.301 (1)  insertion; dropped
cts-r0      sizing pass reads the registers behind each gate (2)         2.085      4.486      no gain; dropped
cts-bal-1   clusters moved to nets of the same domain and polarity       2.561      4.975      worse; dropped
            within 400 um, toward the median cluster arrival (3)
cts-bal-2   as cts-bal-1, within 300 um, toward the latest cluster,      2.911      5.310      worse; dropped
            never past it (4)
==========  ===========================================================  =========  ==========  ==================

(1) The plan's own estimate of its latest sink (``clock_plan: latest sink 6.301 ns``, against 4.641 for the
reference): counting a gate as three levels gave every free-running branch two more ``clkbuf`` levels (15 levels, 751
buffers), so the tree grew later everywhere instead of the gated branches growing earlier; the run was stopped
before the skew check. (2) After the tree is built a gate's output drives only its top buffer, whose input is no
clock pin, so ``clock_plan::is_gate`` no longer knows it, and the sizing pass took the gate's clock pin for a sink;
reading through the gates changed the sizing little (1,164 size steps either way). (3) and (4): the pass is in
``runs/clock_balance_attempt.tcl`` (cts-bal-2's form; cts-bal-1 had no "never past the target" rule). A cluster is a
clock gate or a leaf buffer of the free-running domain (194); three rounds moved 91, 64 and 55 clusters (cts-bal-1)
and 66, 44 and 30 (cts-bal-2). The cluster arrivals widened from 2.75-4.64 ns to 2.79-4.74 and 2.75-5.40 ns. Each
move adds a wire and a pin to one net and takes them from another, which moves every cluster under both nets and
under the buffers above them, while the moves of a round are all chosen on the arrivals from before it; the
clusters on nets that gained loads came out late, and the pass can only make a late cluster earlier by moving it
up, which overshoots in turn.

Not tried: a construction that carries each subtree's latency up as it merges (zero-skew merging of the kind the
stock builder does, with gates counted by their delay), or a move pass that times each move before it keeps it.
The core-clock skew stays a miss.

Balance by delay (cts-d0 to cts-d17)
------------------------------------

The planned tree balanced its branches by level count, while a level cost 0.08 to 0.65 ns at ss, set by its load and
by the size that the old sizing pass left. The tree is now balanced by measured delay. Its construction changed in
three places first:

* A net above the leaves counts each new stage at the input of a ``clkinv_16`` (0.038 pF), because the inverter step
  picks the cell only after the levels are grouped. Counted at the ``clkbuf_16`` input (0.007 pF), the nets that
  drive inverter levels were estimated at a fifth of their pin load.
* SRAM clock pins are sinks like the registers and no longer get a leaf of their own. With the load above, the tree
  grew from 10 to 13 levels.
* Lone branches are folded. Where a run of single-load buffers leads down to a node, the run is taken out and the
  node hangs on the nearest node one level up in the same gate's domain, within 700 um and 0.35 pF. Depth and
  polarity stay as they were, since every level has one cell type. The chains that stay are spread evenly between
  parent and load, so that each stage drives a share of the wire.

The balance then sizes the tree in passes from the top down. Each pass starts from a full arrival update at
placement parasitics, which finds the earliest and latest clock pin below every buffer and gate. A node whose pins
reach outside a band 0.2 ns wide below the first pass's latest pin tries every size of its family (``clkbuf`` and
``clkinv`` 1 to 16, ``sdlclkp`` 1 to 4) and keeps the one that leaves its pins least outside. The two pins are read
again after every trial, and the node's loads come after it and take up what it could not mend. A gate is sized and
measured like any other node, so it counts by its delay, nested gates included. Its top buffer's input load counts
too: in cts-d2 a ``sdlclkp_2`` took 0.42 ns driving a ``clkinv_4`` and 0.60 ns driving a ``clkinv_16``. The sizes of
the pass with the smallest spread are kept.

Runs cts-d0, cts-d8 and cts-d11 are ``make cts NUM_CORES=2`` on release-3's placement in the scratch clone, judged by
``make clock-skew-cts``. The other runs load the database that the tree stage hands to ``flow/post_cts.tcl`` (written
out at the hook's start in cts-d0) with the flow's two corners, run ``flow/clock_plan.tcl`` on 2 threads and are
judged by ``scripts/clock_skew.tcl`` with ``PARASITICS=placement``, as ``make clock-skew-cts`` runs it, but without the
detailed placement and repair that follow in the hook. cts-d11 (commit 4a3ac54) printed::

    clock_plan: clk tree of 13 levels, 890 buffers
    clock_plan: inverting levels 1 2 8 9 10 11 12 13
    clock_plan: fold round 1, 23 branches hung on a neighbour, 32 buffers removed
    clock_plan: fold round 2, 8 branches hung on a neighbour, 9 buffers removed
    clock_plan: fold round 3, 2 branches hung on a neighbour, 4 buffers removed
    clock_plan: chains spread, 47 buffers moved
    clock_plan: pass 1, clock pins from 3.177 to 4.790 ns
    clock_plan: pass 4, clock pins from 4.431 to 4.887 ns
    clock_plan: pass 8, clock pins from 4.530 to 4.855 ns
    clock_plan: sizes of pass 8 kept, spread 0.326 ns
    clock_skew: latest 4.870 ns at u_regs.cfg_thresholds[41]$_SDFFE_PN1P_/CLK
    clock_skew: earliest 4.542 ns at u_ts.clear_word[4]$_DFF_PN0_/CLK

=================================================  ===============  ===============
figure                                             cts-d0           cts-d11
=================================================  ===============  ===============
skew at ss (ns), target 0.5                        2.035            0.328
skew at tt (ns)                                    1.291            0.276
latest clock pin at ss (ns), target 3.5            4.491            4.870
earliest clock pin at ss (ns)                      2.456            4.542
clock pins over 150 ps at tt                       0                0
core tree cells (walk from ``clk``, no gates)      726              832
single-load stages (72 gates among them)           118              144
setup WNS of the repair, first and last (ns)       -0.622, +0.027   -0.664, +0.006
hold WNS of the repair, first and last (ns)        -0.259, +0.100   -0.049, +0.100
hold buffers of the repair                         440              196
tree stage, elapsed on 2 threads                   7 min 57 s       8 min 29 s
=================================================  ===============  ===============

cts-d0 rebuilt release-3's tree, and its skew figures equal the release-3 table above. The cell counts come from a
scratch walk of ``4_cts.odb`` from the ``clk`` port, in the cts-d0 column from the walk of release-3's database.
cts-d0's stage time includes writing out the hook's input database. The same script at ``ff_n40C_1v95``, run by
hand on cts-d11's database, read 0.240 ns of skew and no pins over 150 ps.

========  ==============================================================  ==============  ===========  =================
run       change                                                          skew ss/tt      latest (ns)  verdict
========  ==============================================================  ==============  ===========  =================
cts-d0    release-3's code (commit f955580)                               2.035 / 1.291   4.491        reference
cts-d1    stage load, sram pins as sinks, chains spread, bottom-up        1.124 / 0.692   4.813        construction kept
          downsizing of each node's loads toward its latest load
cts-d2    folding (400 um, 0.25 pF), what a driver cannot give passed     1.183 / 0.717   5.103        replaced
          to its loads
cts-d3    arrivals read from the port, two rounds a node (744 s)          1.192 / 0.661   5.264        replaced
cts-d4    passes from the top down on output arrivals, target at each     0.658 / 0.461   5.124        replaced
          pass's latest pin, folding within 700 um and 0.35 pF
cts-d5    as cts-d4, target fixed at the first pass                       0.692 / 0.488   5.058        replaced
cts-d6    as cts-d5, end pins read after every trial, every size tried    0.387 / 0.262   4.922        replaced
cts-d7    as cts-d6, upper levels grouped in threes                       --              --           dropped
cts-d8    ``make cts`` with cts-d6's code (commit 4170348)                0.381 / 0.260   4.919        superseded
cts-d9    band of 0.25 ns, nodes within it left alone, 6 passes           0.355 / 0.286   4.851        replaced
cts-d10   band of 0.20 ns, 8 passes                                       0.326 / 0.273   4.855        kept
cts-d11   ``make cts`` with cts-d10's code (commit 4a3ac54)               0.328 / 0.276   4.870        result
cts-d12   as cts-d10, load limit above the leaves 0.18 pF                 --              --           dropped
cts-d13   as cts-d10, load limit above the leaves 0.32 pF                 0.797 / 0.572   4.470        dropped
cts-d14   as cts-d10, load limit 0.28 pF, folding up to 0.40 pF           0.586 / 0.487   4.868        dropped
cts-d15   as cts-d13, folding to 0.45 pF, transitions to 0.50 ns          0.550 / 0.467   4.304        dropped
cts-d16   as cts-d10, no trial may take a node's latest pin later         0.459 / 0.324   4.858        dropped
cts-d17   as cts-d15, with the rule of cts-d16                            0.734 / 0.471   4.299        dropped
========  ==============================================================  ==============  ===========  =================

In cts-d1 to cts-d3 the bottom-up pass left whole regions early: a node sized to match its siblings moved its parent
too, through its input load, and what it passed down to its own loads came out unequal. The west branch of
``u_ingest`` stayed 0.8 ns early behind ``clkinv_1`` cells. Passes from the top down on a full update fixed that. In
cts-d7 the upper levels took 11 levels instead of 13, but the first pass's latest pin rose from 4.790 to 4.884 ns, and
the run was stopped after three passes. The load limit above the leaves sets the depth: at 0.18 pF (cts-d12) the
tree took 17 levels and its first pass's latest pin was 5.695 ns, so the run was stopped there. At 0.32 pF (cts-d13)
it took 9 levels and the latest pin came down to 4.470 ns, but no branch could be folded within 0.35 pF, the passes
stopped with pins from 3.673 ns, and 13 pins were over 150 ps at tt. 0.28 pF (cts-d14) gave 11 levels and neither
gain. With a looser folding load and transition (cts-d15) the 9-level tree still folded no branch, and the registers
behind ``u_filter.u_clock_gate.u_gate`` and a second gate stayed earliest at 3.754 ns. The passes there also slowed the
trunk inverter to ``clkinv_8`` to lift those pins, which moved every pin later. Forbidding a trial to move a node's
latest pin later (cts-d16, cts-d17) stopped the passes early and left more skew in both trees. The limit stays at
0.25 pF.

Open:

* Insertion is 4.870 ns at ss (cts-d11) against the target of 3.5 ns, and later than release-3's 4.491 ns. The band
  hangs below the first pass's latest pin (4.790 ns), found with every cell at its largest size, and no pass brought
  the latest pin below it. The latest path runs through five ``clkbuf_16`` levels of 0.39 to 0.58 ns each, on nets
  of 0.09 to 0.24 pF (``report_net`` at placement parasitics). Every clock pin is 13 stages from the port, against
  the nine of the specification. A shallower construction that the passes can still balance is the next step,
  since cts-d13's tree of 9 levels had its latest pin at 4.185 ns before the passes.
* 144 stages drive a single load. 72 are the gates, which drive their top buffer by construction, and the rest are
  runs that the folding could not place: inside a gate's domain, or with no neighbour in reach that had room.
* The balance reads the slow corner only. tt and ff follow it but are not aimed at.
* No global or detailed route was run. Skew with extracted parasitics and the clock layers
  (``rules/clock_layers.py``) are not checked, and the tree hook now takes about 5 minutes of the stage.
