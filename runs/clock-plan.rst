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
