Clock layers: where the shapes below met3 come from
===================================================

The specification keeps the clock nets above the leaf buffers on met3 and met4. ``rules/clock_layers.py`` traces
those nets from ``clk`` and ``pclk`` and counts every met1 or met2 segment, and every via with met1 or met2, whose
centre lies outside the cells of its own net. Release-7 has 1,755 such shapes on its 394 traced nets. This record
reads where they come from and keeps the attempts at removing them. Neither attempt is in the flow.

Analysis on release-7 and release-6
-----------------------------------

The global router binds a net to the clock layers (the block's clock range, met3 to met4, stored by the floorplan
stage) only when the net is a clock net and no pin on it is a register clock in the timing library. The clock
gate ``sdlclkp`` holds a latch, so its ``CLK`` is such a pin. Of the 394 traced nets, 22 carry a clock gate's
``CLK`` beside buffer inputs, and the router gives them every layer. They hold 274 of the shapes, among them long
runs (``clk_l8_861_out``, a leaf inverter's net to two ``clkbuf_16`` and the filter's clock gate, has met2 runs
of 56 and 95 um and a met1 run of 44 um). The other 370 nets drive only buffers and inverters and hold 1,479 shapes.

In the flow's guides (release-6's global route, which release-7 kept), 22 of the 394 traced nets carry a met1 or
met2 guide longer than one gcell (6.9 um): 4 of the mixed nets and 18 that drive only buffers, such as
``clk_g_l3_501_out`` with met1 guides of 27.6 and 69 um. A global route of release-6's ``4_cts.odb`` in a session of
its own, with the flow's constraints, layer derates and RC, put that net on met3 and met4 without the flow's
``pin_access`` step before it and on met1 again with it; over all traced nets the count barely moves (25 without,
22 with), so which step lowers a net that drives only buffers is not found.

Most shapes are short and lie beside the pins: 1,058 of the 1,755 lie in gcells that hold a pin of their own net,
and of the 1,013 met1 and met2 segments, 112 are longer than 10 um. The detailed router reaches a li1 pin from met3
through met2 and met1 and has no layer range for a single net, so a net whose access does not stack straight up
inside its cell leaves such pieces.

cl-1: guides cut to the cells (route-8)
---------------------------------------

Kept in record clock_tree (clkl): the met1 and met2 guides of the 463 clock nets above the leaves on route-8 were
kept only where they overlap a cell of the net. The detailed router stopped at once with DRT-0218 (guide not
connected to the design), since the removed guides were needed to reach the pins.

cl-2: guides lifted to met3 and met4 (release-7's ECO database)
---------------------------------------------------------------

On a copy of release-7's ``5_2_eco.odb``, on 25 December 2026, the guides of the 394 traced nets were written again
by ``runs/clock_guides_attempt.tcl``: every met1 or met2 guide that leaves the gcells of the net's own pins was
lifted to met3 (from met1) or met4 (from met2), each pin gcell got a li1 to met3 stack, and the nets' wires were
destroyed. A detailed route on 6 threads in a session of its own (24 passes at most) then routed them::

    reguide: 394 nets, 315 guides lifted to met3/met4, 11088 pin-stack guides
    [INFO DRT-0199]   Number of violations = 709.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

=================================================  ==================  ==================
figure (``rules/clock_layers.py``)                 release-7           cl-2
=================================================  ==================  ==================
shapes                                             1,755               1,900
shapes in gcells of the net's own pins             1,058               1,308
met1 and met2 segments                             1,013               1,042
segments longer than 10 um                         112                 45
=================================================  ==================  ==================

The long pieces fell, but the pin stacks, each a whole gcell on li1 to met3, gave the router more room below met3
than the global route's own guides had, and the count rose. Not adopted. Timing, antennas and sign-off were not run
on this database.

Open
----

A third attempt should remove the mixed nets at their source: in the clock plan, hang each clock gate that sits on
a net above the leaves on a leaf of its own, so that the global router binds every traced net to met3 and met4.
That changes the tree, so it needs the flow from the tree stage and is judged at global route first.
