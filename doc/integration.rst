Stanger-ET integration notes
============================

Stanger-ET is delivered as one flat hard block, ``stanger_et``, with its GDS, abstract LEF, Liberty timing models,
netlist, SPEF and SDC, and with the rule scripts in ``rules/``. These notes list what the chip around it must provide
and what it may assume. The ports and registers are in the Stanger-ET interface document. Figures below come from
run release-9 (``make signoff`` from an empty build folder, with the delay-balanced clock tree and the ECO stage's
delay cells on two SRAM read clocks; runs/, record release-9), which sign-off passed, unless a line names another
run.

Outline, bands and keep-out
---------------------------

The die is 2,891.10 x 2,227.68 um with its origin at the lower left corner. Its regions are fixed from RTL freeze.

==============  ==============================================  ==============================================
region          extent (um)                                     what the block leaves to the chip
==============  ==============================================  ==============================================
west band       x = 289.11 to 578.22, full height               met4: the block has no met4 wire or strap there
east band       x = 2,601.99 to 2,891.10, full height           met4, as the west band
keep-out        x < 578.22, y < 556.92                          every layer below met4: no row, cell, wire, via
                                                                or fill of the block
==============  ==============================================  ==============================================

The chip's array readout bus crosses the block on met4 in the bands, and its process monitor sits in the keep-out
and may use met1 to met3 there. The abstract LEF leaves exactly these openings: its obstructions cover the block on
every layer it occupies except met4 in the bands and the layers below met4 in the keep-out
(``scripts/check_abstract.py`` checks both, with every port on its edge).

Pins
----

================  =====  ======================================================================================
edge              layer  pins
================  =====  ======================================================================================
west              met3   ``evt_tdata[31:0]``, ``evt_tvalid``, ``evt_tready``, at y = 1,592.9 to 1,637.8 um, in the channel over
                         the FIFO SRAM
north             met2   ``res_*``, ``apb_*``, ``rst_n`` and ``presetn``, between the bands
north             met4   ``clk`` at x = 1,604.94 um and ``pclk`` at x = 1,444.86 um
south             met2   ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode``, east of the keep-out
west and east     met5   ``VDD`` and ``VSS``: the ends of the 22 met5 straps of each net, 3.2 um wide at a 100 um
                         pitch
================  =====  ======================================================================================

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's port registers, so the chip's tree must deliver
``clk`` and ``pclk`` to the pins early by that mean. Sign-off's port-register figures on release-9 (extracted, no
derate) are:

======  ==============================  ==============================
corner  ``clk`` mean (spread)           ``pclk`` mean (spread)
======  ==============================  ==============================
ss      4.319 ns (0.255 ns)             1.465 ns (0.163 ns)
tt      2.450 ns (0.162 ns)             0.806 ns (0.070 ns)
ff      1.632 ns (0.109 ns)             0.537 ns (0.041 ns)
======  ==============================  ==============================

Over every register and SRAM clock pin the ``clk`` arrival spreads from 4.344 to 4.870 ns at ss, 0.526 ns against
the specification's 0.6 ns, and by 0.343 ns at tt and 0.272 ns at ff (``scripts/clock_skew.tcl`` on release-9).

================================  ===============  =============================================================
ports                             budget           assumption
================================  ===============  =============================================================
``evt_*`` in and out              5.3 ns           the event readout abuts the west edge
``res_*`` in and out              6.7 ns           the packetizer is across the die
``apb_*`` in and out              20 ns of 40 ns   against ``pclk``; the APB outputs come from registers
every other port, every port in   40% of the       ``rst_n`` against ``clk``, ``presetn`` against ``pclk``; scan and
``shift``                         period           test ports against their chain's clock
================================  ===============  =============================================================

Inputs are driven by ``buf_2`` and the clocks by ``clkbuf_8``; outputs see 10 fF (``evt_tready``) or 20 fF. The
Liberty models carry the arcs of each mode at ss, tt and ff, each written in its own session, and the SDC of each
mode (``stanger_et_func.sdc``, ``stanger_et_shift.sdc``) reads in a plain STA session with the netlist alone. The
models carry no derates, because the model writer drops them: the chip applies its own.

Power
-----

The grid has met1 rails, met4 straps (1.6 um at a 40 um pitch, none in the bands) and met5 straps (3.2 um at a
100 um pitch), fed at the west and east ends of the met5 straps, which the chip must reach. The block's own static
drop from those ends, with each SRAM taken at 5 mW, is 0.58% (10.4 mV) on ``VDD`` and on ``VSS`` in sign-off on
release-9, with every strap fed at its two ends only, against the specification's 3%. The chip's drop up to the strap
ends adds to it, so the chip keeps its own share below 2.4% of the supply. The SRAM power is the typical view's, so these figures are estimates.

Clocks and resets
-----------------

``clk`` is 75 MHz and ``pclk`` 10 to 25 MHz, asynchronous to each other. The configuration crossing holds the core's
ready status low for 32 ``clk`` cycles after a core reset, so that the APB side always sees the reset, and this hold
sets the lower bound of 10 MHz. Both resets are asserted asynchronously and released through synchronizers inside the
block, so the chip may release them at any time; ``test_mode`` bypasses the synchronizers and must be 0 in
functional operation.

A core reset alone drops ``res_tvalid`` at once and holds ``evt_tready`` low until the time surface is cleared. A
record whose low beat has been sent and whose high beat has not is lost, so the receiver must pair a high beat
(``res_tlast`` = 1) only with the beat right before it. An APB reset alone resets only the ``pclk`` side.

Test
----

Eight scan chains, shifted at 25 MHz with ``test_mode`` = 1 and ``scan_en`` = 1, from ``scan_in[i]`` to
``scan_out[i]``. The SRAMs are not scanned. The clock gates take ``scan_en`` on their test enable.

=======  ========  ======================
chain    clock     flops
=======  ========  ======================
0        ``clk``   725
1 to 6   ``clk``   726 each
7        ``pclk``  87
=======  ========  ======================

Views
-----

``make views`` writes every view from the routed database into ``build/flow/views``.

======================================  =====================================================================
view                                    how it is made
======================================  =====================================================================
``stanger_et.gds``                      the flow's final GDS, with the SRAM layouts merged and metal fill on
                                        met1 to met3 outside the keep-out
``stanger_et.lef``                      OpenROAD's abstract, with its obstructions written again from the die
                                        outline and the band and keep-out fractions (``scripts/abstract_lef.py``)
``stanger_et_{min,nom,max}.spef``       OpenRCX with the kit's min, nom and max rules and sign-off's via
                                        resistances (``flow/extract.tcl``)
``stanger_et.v``                        written from the database, with the antenna diodes that the SPEF names
``stanger_et_{func,shift}.sdc``         each mode's constraints written by the timer, then grouped by clock and
                                        interface with their reasons (``scripts/annotate_sdc.py``)
``stanger_et_{corner}_{mode}.lib``      ``write_timing_model`` at ss, tt and ff for ``func`` and ``shift``, one
                                        session each, on the max, nom and min SPEF as sign-off pairs them
                                        (``flow/views.tcl``); checked against the block's own timing of its
                                        ports within 0.01 ns (``scripts/check_model.py``)
======================================  =====================================================================

The SRAMs have a typical Liberty view only. Every timing figure on an SRAM path, the power and the IR drop are
therefore estimates.
