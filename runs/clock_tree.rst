Clock tree: branch padding after the stock tree
===============================================

The stock tree (cts-1, commit dd1af9d) missed the skew target of 0.6 ns. Read per branch, every branch was tight
in itself (most within 30 ps), but the branches were spread over 1.35 ns without wire parasitics. The clock gates'
own clock pins arrived anywhere from 0.48 to 2.94 ns, so the gated branches landed between 2.36 ns (``u_ts``) and
3.71 ns (``u_membrane``), while the free register tree spread from 3.30 to 3.63 ns. The tree builder had put the
SRAM clock pins and the 74 clock gates on one macro tree and balanced it only coarsely against the register tree.
With placement parasitics the spread was 2.43 ns at ss::

    stock, ss, placement parasitics: earliest 4.318 u_ts.value_a4[4][5]$_SDFF_PP0_/CLK
                                     latest   6.751 u_ts.u_bank_3.u_sram/clk1

``flow/clock_tree.tcl`` runs as ``POST_CTS_TCL`` on the stock tree and ends by sourcing ``flow/post_cts.tcl``. It
moves each SRAM clock pin onto the nearest leaf net of the free register tree and removes the delay buffers that
drove it. It then pads every branch that is early by at least 0.18 ns with ``clkbuf_1`` cells at the highest point
of the tree where the whole branch is early, and repeats until no branch qualifies. Arrivals are read at ss with
placement parasitics. On the placed block it took 9 rounds and 105 pad buffers::

    clock_tree: 5081 register sinks, 128 free leaf nets, 16 sram clock pins
    clock_tree: round 0, latest sink 6.164 ns, 57 branches padded
    clock_tree: round 8, latest sink 6.172 ns, 1 branches padded
    clock_tree: round 9, latest sink 6.172 ns, 0 branches padded

Results
-------

Run cts-2 is the stock call (``-sink_clustering_enable -repair_clock_nets``) from ``run3_3_place.odb`` in a session
of its own (slow and fast Liberty, the SRAM's typical view, the constraints in ``flow`` mode, ``setRC.tcl``, padding),
then the padding step, legalization, and the repair of ``post_cts.tcl``. Skew is the spread of late arrivals over the
5,081 registers and the 16 SRAM clock pins. Slack is from ``flow/report_timing.tcl`` in ``func`` with placement
parasitics.

==============================================  ==============  ==============
figure                                          cts-1 (stock)   cts-2 (padded)
==============================================  ==============  ==============
skew ss, placement parasitics                   2.433           0.590
skew ff, placement parasitics                   not measured    0.277
skew ss, ``scripts/clock_skew.tcl``             1.345           0.907
skew ff, ``scripts/clock_skew.tcl``             0.517           0.313
latest sink ss, placement parasitics (ns)       6.751           6.266
hold buffers                                    1,117           661
setup slack ss (ns)                             +0.01           +0.38
hold slack ss (ns)                              +0.12           +0.28
hold slack ff (ns)                              -0.07           +0.01
==============================================  ==============  ==============

The target is met at both corners with placement parasitics, at ss only just (0.590 ns), and setup and hold are
closed at ss and hold at ff. It is not met by ``scripts/clock_skew.tcl`` at ss (0.907 ns). That script reads no wire
parasitics on an unrouted block, and the padding was balanced with the clock wires on met3, so the two disagree
where a branch is early only by its wire delay (its worst pair is ``u_ts.u_sweep.pointer[0]`` against
``u_ts.now[11]``). Which of the two is right can only be judged after routing, with extracted parasitics.

``report_clock_skew`` in the timing reports still shows 3.08 ns at ss, because it takes the clock pin of the
filter's clock gate (``u_filter.u_clock_gate.u_gate/CLK``) as a target. That is a gating check, not a register.

A second run with ``-balance_levels`` added to the stock call gave the same tree, round for round.

Open
----

* The padding step ran in the experiments from a script of its own, with the padding file named directly. The
  committed form, sourced as the hook inside a procedure, was started on the placed block but had not finished
  when this record was written.
* Skew after global routing and with extracted parasitics is not measured.
* The clock nets above the leaves are left to the router's layer setting (met3 and met4); no non-default rule is
  set on the trunk, and the rule of the specification is not checked here.
* Closer balancing needs a pad cell with a smaller step than ``clkbuf_1``, or a threshold below one pad delay with a
  check that no pad overshoots the latest sink. Neither was tried.

Experiments on route-8's placement (ck-1 to ck-4)
-------------------------------------------------

Scratch variants of the tree stage from route-8's placed database (the flow of commit ae89c90 otherwise, 2 to 4
threads), each with a changed ``flow/clock_tree.tcl`` that was not committed. Figures are read after the stage
(``4_1_cts.odb``) with placement parasitics, one corner a session: the spread of late arrivals over the core
clock's register and SRAM clock pins, and the count of clock pins whose transition is over 150 ps. The stage as
committed (cts-8, route-8's tree) gives the first row.

========  ==========================================================  ==========  ==========  ============
run       change                                                      spread ss   spread tt   over 150 ps
                                                                      (ns)        (ns)        at tt
========  ==========================================================  ==========  ==========  ============
cts-8     committed step                                              0.555       0.387       134
ck-1      pad wherever a branch is one pad early, target fixed        0.574       0.366       38
ck-2      ck-1, with the spread printed at each step                  0.574       --          --
ck-3      target follows the latest sink, several pads a round        stopped     --          --
ck-4      leaf splitting only, with cts-8's padding                   0.715       0.485       38
========  ==========================================================  ==========  ==========  ============

* Leaf splitting (in ck-1 to ck-4): a leaf net whose loads spread over more than 200 um (half-perimeter) is cut in
  halves along its longer side until each part is within 200 um; the part nearest the leaf buffer keeps it, and
  every other part gets a copy of the leaf buffer at its centre, fed from the leaf buffer's input. It split 91
  leaves with 177 copies and took the clock pins over 150 ps at tt from 134 to 38. The worst leaves of route-8 were
  ``clknet_leaf_141_clk_regs`` (three SRAM clock pins 1,056 um apart, which the step had all put on one free leaf:
  the free register tree has few leaves near the SRAM columns) and gated leaves that the tree builder clusters by
  load, not distance (``clknet_3_6__leaf__067634_``, six sinks over 797 x 536 um).
* Padding rule: cts-8 pads a branch only where its slack exceeds its parent's by one pad delay, so a branch under
  a parent less than one pad early is never padded. ck-1 padded any branch at least one pad early against the first
  round's latest sink, in front of buffers and clock gates only. The loop ended at 6.631 to 7.048 ns; legalizing
  the pads moved the sinks to 6.667 to 7.231 ns, and the repair after the tree to 6.719 to 7.293 ns (ck-2 printed
  each step). The pads are placed unlegalized while the loop reads their arrivals, so the loop does not see what
  legalization adds.
* ck-1's first form let the target follow the latest sink each round and padded single sinks too: the latest sink
  rose from 6.959 to 7.831 ns in 15 rounds with over 200 branches padded a round, and was stopped. ck-3 legalized
  the pads in every round and gave a branch several pads at once: the latest sink still rose by about 0.08 ns a
  round (6.959 to 7.756 ns in 11 rounds) and was stopped. Pads on one branch move the latest sinks of others.
* ck-4 kept cts-8's padding with the leaf splitting: the copies shorten the leaves but make the parents' loads
  uneven, and the spread grew to 0.715 ns.

What the tree is made of, read on route-8 (``6_final.odb``): 813 ``clkbuf_16`` of the tree builder, 82 delay
buffers (``clkbuf_16``), 483 dummy loads and 137 ``clkbuf_1`` pads. The latest sink's path at ss has 24 stages and
7.06 ns: four and then three delay buffers that the tree builder put in front of the free register tree to match
the gated branches, a chain of ten pads, the leaf, the clock gate and two levels under it. The SRAM clock pins have
twelve delay buffers ahead of them. A sink sees between 1 and 14 pads on its path (979 sinks see 6, 938 see 9). The
tree builder balances the clock gates' subtrees against the free register tree with chains of delay buffers and
leaves the rest to the pads; a tree with fewer stages, pads with a finer step, or pads legalized inside the loop
with a target that cannot move, are the open choices. None of these changes is in the flow.

Clock layers (clkl, scratch on route-8's routed database): the wires of the 463 clock nets above the leaf buffers
were destroyed and their met1 and met2 guides kept only where they overlap a cell of the net (165 of 4,465 removed).
The detailed router stopped at once with DRT-0218 ("guide is not connected to design", ``delaynet_100_clk``) and
DRT-0229: the removed guides were needed to join the pins. 447 of the 463 nets carry met1 or met2 outside their
cells on route-8, most of them pad nets (126) and the clock gates' output nets.

c1: SRAM clock pins off the net before the tree builder (scratch, not in the flow)
-----------------------------------------------------------------------------------

From release-1's placement (``3_place.odb``, the same file as release-2's), a PRE_CTS hook that disconnected the 16
SRAM clock pins before ``clock_tree_synthesis``, and the committed tree step otherwise (it joins each SRAM clock pin
to the nearest free leaf). The tree builder then saw 60 macro sinks on ``clk`` (the clock gates) in place of 76 and
placed 78 delay buffers in place of 125; the pad step ended after 8 rounds at a latest sink of 6.444 ns (7.051 ns in
the committed stage), and the hold repair placed 724 buffers (844). Read with placement parasitics
(a scratch OpenSTA script, not committed):

==================  ==============  ==============
figure              committed       c1
==================  ==============  ==============
spread ss (ns)      0.555           0.680
spread tt (ns)      0.387           0.448
latest sink ss      7.150           6.488
==================  ==============  ==============

Lower latency did not give a lower spread: the branches that the pad step cannot reach (early sinks in a branch
with a late one) set it. Not in the flow.
