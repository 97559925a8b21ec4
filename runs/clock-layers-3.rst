Clock layers, cl-3: clock gates on leaves of their own
======================================================

The global router binds a clock net to the block's clock layers (met3 and met4) only when no pin on it is a
register clock in the timing library, and the ``CLK`` of a clock gate (``sky130_fd_sc_hd__sdlclkp``) is one. In the
planned tree a gate joins the grouping of its parent's level like any buffer, so it shares a net above the leaves
with buffer inputs. On the release run release-9, 22 of the 392 nets that ``rules/clock_layers.py`` traces carry a gate's
``CLK`` (record clock-layers counted the same 22 on release-7). Run cl-3 takes the gates off those nets and judges
the change at global route.

Change
------

``flow/clock_plan.tcl`` groups the nodes of every level in two kinds, clock gates and the rest, and each new buffer
drives one kind only. A buffer that drives only gates has no buffer load, so it is a leaf in the rule's sense and its
net is no longer traced. The same split holds where the nodes of a level are joined in pairs, and the folding of
lone branches hangs a gate only on a buffer that drives gates, and any other node only on a buffer that drives none.
Levels, polarity and the sizing passes are unchanged.

The change costs the filter's gate one level. Its own tree holds nested gates, which now need buffers of their own,
so its top buffer moved from level 6 to level 7 and the gate from level 7 to level 8. Levels 8 and 9 therefore lost
their inverters, since an inverted run above the highest gate level must be even::

    release-9: clock_plan: inverting levels 1 2 8 9 10 11 12 13
    cl-3:  clock_plan: clk tree of 13 levels, 897 buffers
    cl-3:  clock_plan: inverting levels 1 2 10 11 12 13
    cl-3:  clock_plan: pass 1, clock pins from 3.513 to 5.106 ns
    cl-3:  clock_plan: sizes of pass 6 kept, spread 0.371 ns

How it was run
--------------

release-9 is ``make place`` and then ``make signoff`` in a clone of its own, started from an empty build folder. Commits
up to c9c2f32 were pulled into its clone while it ran, and none of them changes a setting or script of the stages up
to the global route. Its ``4_cts.odb``, ``5_1_grt.odb``, ``route.guide`` and stage logs serve as the baseline, read
in place and not run again. Its tree stage printed the same lines as cts-d11 (record clock-plan).

cl-3 is ``make cts`` and ``make grt`` with ``NUM_CORES=4`` under ``nice -n 10``, in a clone at c9c2f32 with the
change above applied and not yet committed. ``runs/clock_gate_leaves_attempt.patch`` holds that change (``git apply`` at c9c2f32), with two
comments reworded after the run. The flow does not carry it. The build folder received copies of release-9's
results up to ``3_place.odb`` and ``3_place.sdc``, its platform folder, its objects and its checkout record, so
``make -n`` left only the tree stage and what follows to run. Cell counts and gate levels come from a scratch walk
of each ``4_cts.odb`` from the ``clk`` port. The tree stage took 5 min 27 s and the global route stage 17 min 18 s.

Skew and latest arrival come from ``make clock-skew-cts`` (``scripts/clock_skew.tcl`` with
``PARASITICS=placement``), and for release-9 from the same target pointed at its ``4_cts.odb``. Slack is read from the
flow's own repair in each stage log (both corners), where the first figure is before the repair and the second
after it. The guide figures come from ``runs/clock_guides_figures.py``, which traces the nets with the rule's own
trace and counts the met1 and met2 guides whose longer side is more than one gcell (6.9 um). It reads
``route.guide``, written before the hook's antenna repair, or with no guide file the guides kept in the database
after it, which the detailed router uses.

Results
-------

=======================================================  ====================  ====================
figure                                                   release-9             cl-3
=======================================================  ====================  ====================
traced clock nets above the leaves                       392                   388
traced nets with a clock gate's ``CLK``                  22                    0
nets with long met1 or met2 guides (``route.guide``)     22                    24
of them with a clock gate, driving only buffers          4, 18                 0, 24
long met1 and met2 guides (``route.guide``)              99                    96
nets and long guides in ``5_1_grt.odb``                  27, 136               26, 106
core-clock cells on the walk from ``clk``                832                   840
buffers that drive only gates                            4                     16
skew at ss, tt (ns), limit 0.6                           0.328, 0.276          0.382, 0.327
latest clock pin at ss, tt (ns)                          4.870, 2.990          5.240, 3.184
clock pins over 150 ps at ss, tt                         162, 0                109, 0
setup WNS of the tree stage's repair (ns)                -0.664, +0.006        -0.630, +0.019
hold WNS of the tree stage's repair (ns)                 -0.049, +0.100        -0.043, +0.100
hold buffers of the tree stage                           196                   283
global route overflow                                    0                     0
global route wirelength, first route (um)                4,637,289             4,638,994
setup WNS of the global route stage's repair (ns)        -1.449, -0.209        -1.569, -0.103
hold WNS after the global route stage's repair (ns)      +0.100                +0.101
antenna diodes after the global route stage              3,066                 2,998
=======================================================  ====================  ====================

Four of the counted nets in each run (``clk``, ``pclk``, ``delaynet_0_`` and the trunk inverter's net) have only
guides of 12.8 um, the height of the last gcell row at the top edge, where the clock ports lie. Without them the
nets with long guides are 18 in release-9 and 20 in cl-3. By a scratch count, 41 of the 99 long guides in release-9 and 24
of the 96 in cl-3 lie in the horizontal channels between the SRAM rows, and the others lie along the SRAM columns or
in the logic. Net names are numbered anew by each tree, so a net of one run is not the net of the same name in the
other. Two of cl-3's nets that drive only buffers::

    long guides clk_l2_652_out (buffers only): met2 172.5, met2 13.8, met1 41.4, met2 200.1
    long guides clk_l11_893_out (buffers only): met1 158.7, met2 34.5, met2 20.7, met2 13.8, met1 82.8

Verdict
-------

The clock gates are off every net above the leaves, but the global router still puts long met1 and met2 guides on
as many traced nets as before. The change therefore does not bind the traced nets to met3 and met4, and the gate's
register-clock pin is not what lowers most of them. The cause for nets that drive only buffers is still not found.
The change also moves the latest clock pin 0.37 ns later at ss and adds 0.054 ns of skew and 87 hold buffers at
the tree stage. It is not adopted.

Not run or not checked
----------------------

* No detailed route was run, so ``rules/clock_layers.py`` (shapes on the routed block) was not run on cl-3.
* The unchanged clone's own tree and global route were not run, and the baseline rests on release-9's files.
* Skew with extracted parasitics, the ECO stage, antennas after routing and sign-off were not run.
* The flow's "cts final" report is written before the tree hook, so its slack (-18.90 ns) does not describe either
  tree and is not used.
