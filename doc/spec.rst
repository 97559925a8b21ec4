Stanger-ET specification
========================

Stanger-ET keeps a decaying time surface of the events from a 320 x 320 event array, binned to 40 x 40 tiles of
8 x 8 pixels. For every event it reads the 3 x 3 tile neighbourhood, turns the ages of the stored timestamps into
6-bit values, convolves them with eight 3 x 3 x 2 kernels, and integrates the eight results into leaky
integrate-and-fire neurons at 20 x 20 positions. Spikes on the pupil-edge channels become points, and an ellipse
filter takes one gradient step per point and emits its parameters. The event tuple and the neuron equation follow the
reference paper (AceleradorSNN, sections "Event Encoding" and "Neuron Model and Training").

The block is one flat sky130hd partition, ``stanger_et``, with a 75 MHz core clock ``clk`` and a 25 MHz APB clock
``pclk``. It holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports, registers and records are in the
Stanger-ET interface document; this document gives the arithmetic, the pipeline, the memories and their schedules,
the clocking and the floorplan.

Units
-----

==================  =========================================================================  ==============
unit                function                                                                   storage
==================  =========================================================================  ==============
``evt_ingest``      AXI4-Stream slave, 512-word FIFO with a skid register, word decode, time   1 SRAM
                    base, range check, drop counter
``ts_unit``         3 x 3 gather, write queue with forwarding, own-tile merge, sweep, clear,   4 SRAMs
                    age to value, membrane elapsed time
``conv_lane``       ``LANES`` copies; one channel a cycle: 18 products and a two-stage tree    --
``membrane_unit``   read, leak, integrate, threshold, reset and write of one position per      3 SRAMs
                    slot, same-position bypass, spike vector and point
``ellipse_filter``  point queue, gradient step on two shared multipliers, record buffer,       --
                    64-bit stream
``apb_slave``       APB protocol in the ``pclk`` domain                                        --
``cfg_cdc``         request and acknowledge crossing between ``pclk`` and ``clk``              --
``cfg_regs``        configuration and status registers in the ``clk`` domain                   --
``sram_512x32``     wrapper of the SRAM macro                                                  --
``clock_gate``      wrapper of ``sky130_fd_sc_hd__sdlclkp``                                    --
``sync_2ff``        two-stage synchronizer                                                     --
``reset_sync``      reset synchronizer, bypassed by ``test_mode``                              --
==================  =========================================================================  ==============

``LANES`` is 2 or 3. The slot, the number of cycles between event starts at full rate, is ``ceil(8 / LANES)``:
4 for two lanes, 3 for three. Channel c is computed by lane ``c mod LANES`` in slot cycle ``c div LANES``.

The event path is strictly in order. A slot starts ``slot`` cycles after the previous one, or in the cycle after an
event is presented when the previous slot started ``slot`` or more cycles earlier; there is no fixed slot grid. Only
the result stream can stall, and its backpressure fills the point queue and never reaches the events.

Time base
---------

``evt_ingest`` keeps the time-high value ``th[27:0]``, 0 after reset, and a flag that one has been seen since reset.
Events before the first time-high word take ``th`` = 0. Time-high values wrap, so 0 after 0xFFFFFFF is an advance. An event's time
is ``{th, ts[5:0]}``; only its low 15 bits, ``t[14:0]``, are kept further on. ``now[14:0]`` is the time of the latest
item: an event sets it to its own time and a time-high item to ``{th[8:0], 6'b0}``.

Each time-high word is handled as in the interface document. The first one after reset and any repeated value give
no sweep steps; an advance by 1 gives four sweep steps (64 us at one step per 16 us); any other value is a
discontinuity. A discontinuity zeroes the pending sweep steps, waits until every event before it has been written
to the time surface and the write queue is empty, and then clears the surface.

Ages are taken modulo 2^15: ``age = (t_ref - t_stored) mod 2^15``. A half (one polarity of one tile) is expired when
its valid bit is 0 or its age is 2^14 or more. An event that is older than a stored timestamp (out of order) thus
sees that half as expired. The sweep measures ages against ``{now[14:6], 6'h3f}``, the end of the latest 64 us window, because ``now`` can
step back by up to 63 us when events inside one window come out of order, and a half written a moment before would
then look almost 2^15 us old. A half whose age against an event lies between 2^14 - 63 and 2^14 - 1 may therefore
already have been cleared; its value and its leak are 0 either way, and only the elapsed time can differ.

Time surface
------------

Tile ``(tx, ty) = (x >> 3, y >> 3)`` lives in bank ``{ty[0], tx[0]}`` at word ``(ty >> 1) * 20 + (tx >> 1)``; each bank
uses words 0 to 399. Bits 31:16 hold polarity 1 and bits 15:0 polarity 0, each as ``{valid, time[14:0]}``.

Gather
~~~~~~

The 3 x 3 neighbourhood hits the four banks 4, 2, 2 and 1 times. Tiles outside 0 to 39 are not read and give value 0.
The nine reads go on both ports of the four banks over two cycles (set A and set B); the own tile is always in set A.
The bank that holds four of the nine tiles reads the row that lies inside the membrane group in set A, so the elapsed
time needs set A only; set B reads its other row. The other two cycles of a four-cycle slot are free for writes on
port 0 and sweep reads on port 1.

Write queue and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to the banks wait in a queue of four entries, each holding bank, word and data. The own-tile merge is queued
at edge 4. In each free cycle every bank writes its oldest queued entry, the four banks in parallel. An entry leaves
the queue at the edge after its SRAM write. A sweep write is queued only when the entries kept, an event write due in
the same cycle, the sweep write itself and a reserve of one (while an event has been accepted but not yet queued) fit
in the four entries. When a gathered word is registered, its bank and word are compared with all four
entries, and the data of the newest matching entry replaces the SRAM data. A word read while the other port writes it
is therefore never used. Forwarding is one cycle: the compare against four entries and the 32-bit select sit between
``dout`` and the gather register. Sweep reads pass the same select, since a sweep read can meet a write of the
same word on port 0.

Own-tile merge
~~~~~~~~~~~~~~

The own tile is written back as a whole word. Its polarity's half becomes ``{1, t}``. The other half is kept when it
is unexpired with respect to ``t``, and written as 0 when it is expired. The merge uses the forwarded set-A word.

Values
~~~~~~

A half that is expired, or belongs to a tile outside the array, has value 0. Otherwise, with the half-life
``T = 2^k`` us (``k`` from ``TIME_CONST``, 4 to 11), ``e = age >> k`` and ``j = (age >> (k - 4)) mod 16``:

``value = (D[j] + 2^(7 + e)) >> (8 + e)``

where ``D[j] = round(63 * 2^(8 - j / 16))``, rounding halves up:

==  =====  ==  =====  ==  =====  ==  =====
j   D[j]   j   D[j]   j   D[j]   j   D[j]
==  =====  ==  =====  ==  =====  ==  =====
0   16128  4   13562  8   11404  12  9590
1   15444  5   12987  9   10921  13  9183
2   14789  6   12436  10  10458  14  8794
3   14162  7   11909  11  10014  15  8421
==  =====  ==  =====  ==  =====  ==  =====

The value is 0 for ``e`` of 7 or more. This is ``round(63 * 2^(-age / T))`` with the fraction of ``age / T`` cut to
4 bits. At k = 11 an age of 2^14 gives e = 8 and value 0, so the expiry cut changes no value.

The 18 values are indexed ``n = 9p + 3(dy + 1) + (dx + 1)`` for polarity p and offset (dx, dy) from the own tile.

Sweep
~~~~~

A pointer ``w`` runs over words 0 to 399 of all four banks together. Each sweep step reads word ``w`` of every bank
on port 1 in a free cycle, clears each half that is valid and has an age of 2^14 or more against ``now``, and queues
a write for each bank whose word changed; then ``w`` advances. A pass takes 400 steps, 6.4 ms of time-base advance.
A half written at time t is expired from t + 16.384 ms and cleared by t + 22.8 ms, well before its age could wrap at
32.768 ms.

A sweep write is dropped when an event write to the same word is queued at or after the edge that registers the
sweep's read data; the event's merge has already cleared the expired half. Pending sweep steps are counted; while
more than 32 are pending, no item is taken, time-high items included, so the count stays at 36 or below. A step is
done only when all its writes are queued. Its read waits for a free cycle and its writes for room in the write queue,
so the step rate is free. The limit of 32 pending steps keeps the sweep up with the time base. The pointer is 0 after
reset and keeps its place across a discontinuity.

Clear
~~~~~

After reset, and after a discontinuity once the pipeline and queue have drained, all 1,600 words are written to 0:
400 cycles, the four banks in parallel on port 0. No item is taken during the drain or the clear, and
``clear_busy`` (``STATUS`` bit 1) covers both. After reset ``evt_tready`` stays low until the edge that clears word 399.

Convolution
-----------

Channel c's sum is ``sum[c] = sum over n of value[n] * W[c][n]``, with the weights signed 6-bit and the values
unsigned 6-bit; the sum is signed 17-bit. A lane registers the 18 products, then two adder-tree stages, one channel
a cycle. The lanes run behind a clock gate that is open only while they have work.

Membrane
--------

Position ``(px, py) = (tx >> 1, ty >> 1)`` of the 20 x 20 grid lives at word ``py * 20 + px`` of the three membrane
SRAMs, which hold eight signed 12-bit potentials side by side (channel c at bits ``12c + 11 : 12c`` of the 96-bit
word). The position's 2 x 2 tile group lies inside the event's neighbourhood.

The elapsed time is the least age, against the event's time, of the unexpired halves of the group's four tiles, as
gathered and forwarded (before the event's own write). With no unexpired half, the potentials read are replaced by
0 and no leak applies. With ``Tm = 2^m`` us (``m`` from ``TIME_CONST``, 4 to 10), ``e = elapsed >> m`` and
``j = (elapsed >> (m - 4)) mod 16``:

``leaked = trunc((u * L[j]) / 2^(8 + e))``

rounded toward zero, with ``L[j] = round(256 * 2^(-j / 16))``:

==  ====  ==  ====  ==  ====  ==  ====
j   L[j]  j   L[j]  j   L[j]  j   L[j]
==  ====  ==  ====  ==  ====  ==  ====
0   256   4   215   8   181   12  152
1   245   5   206   9   173   13  146
2   235   6   197   10  166   14  140
3   225   7   189   11  159   15  134
==  ====  ==  ====  ==  ====  ==  ====

Then ``u1 = sat12(leaked + (sum[c] >>> S))``, with an arithmetic shift by ``S`` from ``SHIFTS`` and saturation to
-2048 and 2047. Channel c spikes when ``u1 >= THRESHOLD[c]`` (signed), and its potential is then written as 0;
otherwise ``u1`` is written. At m = 10 an elapsed time of 2^14 gives e = 16 and a leaked potential of 0, so the
expiry cut changes no result.

The read-update-write of a position is finished within one slot. The read of the next event can come before the
previous event's write, so an event on the same position as the event before it, whose slot started 5 or fewer
cycles after that event's slot, takes its potentials from the previous event's integrate register. The leak product
is forced to 0 when there is no unexpired half or when e is 12 or more; the +1 of the rounding toward zero is added
at the integrate stage. Sums are shifted by S as they arrive from the lanes, and the spike compare uses the saturated
potential.

Points
------

An event whose spike vector has a bit set in ``EDGE_MASK`` makes one point at its own (x, y). Points enter a queue of
four; a point that meets a full queue is dropped and counted.

Ellipse filter
--------------

The filter fits the conic ``A u^2 + B uv + C v^2 + D u + E v + F = 0`` under ``A + C = 1``, with ``A = 1/2 + a`` and
``C = 1/2 - a``. The pixel coordinates are centred and scaled, ``u = (x - 160) / 128`` and ``v = (y - 160) / 128``,
so that every feature is of order 1. (Unscaled pixels make the step either unstable or far too slow to follow the
pupil; fixing F instead of A + C fails when the pupil edge crosses the image centre.)

Integers: ``U = x - 160`` and ``V = y - 160`` (signed 9-bit; u = U / 2^7). The parameters ``a, B, D, E, F`` are kept as
signed 24-bit integers in units of 2^-20, and reset to 0. Per point:

* ``UU = U*U``, ``VV = V*V``, ``UV = U*V``; ``f1 = UU - VV``, ``f2 = UV`` (units 2^-14).
* ``d = ((UU + VV) << 5) + ((a*f1) >>> 14) + ((B*f2) >>> 14) + ((D*U) >>> 7) + ((E*V) >>> 7) + F``, the sum exact,
  then saturated to signed 24 bits (units 2^-20). This is ``(u^2 + v^2) / 2 + a (u^2 - v^2) + B uv + D u + E v + F``.
* ``a -= (d*f1) >>> (14 + s)``, ``B -= (d*f2) >>> (14 + s)``, ``D -= (d*U) >>> (7 + s)``, ``E -= (d*V) >>> (7 + s)``,
  ``F -= d >>> s``, each result saturated to signed 24 bits, with ``s`` from ``SHIFTS`` (2 to 15).

``>>>`` is an arithmetic shift (rounding toward minus infinity). These are 11 products per point (``UU``, ``VV``,
``UV``, four for d and four for the update), shared over two multipliers. The gain of a step on d is
``2^-s * |f|^2`` with ``|f|^2`` at most about 7.2, so every s from 2 upwards is stable along the directions that the
points excite, and d settles with a time constant of about ``2^s`` points. Parameters that the points excite weakly,
as for an ellipse far from the centre, settle over many times that. Because every shift rounds toward minus infinity,
a parameter along a direction that the points do not excite (a few repeated points, for example) creeps by less than
one unit a point until it saturates.

Each step produces a record (see the interface document) with the parameters' bits 23:8. The record's drop count
is the count when the filter takes the point. Its saturated bit is set when d, or any updated parameter, was
changed by saturation. The filter takes at most
one point every 8 cycles and takes one every 8 cycles while points wait and the output buffer has room. It runs
behind a clock gate that is open while it has work.

Latency
-------

Edges are counted from the one that accepts the word into the skid register, with the FIFO empty and the pipeline
idle (LANES = 2).

====  =================================================================================================
edge  step
====  =================================================================================================
0     handshake; word in the skid register
1     decode, tile, nine neighbour addresses and port schedule registered
2, 3  SRAM samples gather sets A and B
3, 4  gathered words registered through the forward select
5     ages, 18 values and membrane elapsed time registered
6-8   products and two tree stages for channels 0 and 1; channels 2 to 7 follow on edges 9 to 11
9     membrane SRAM samples the read
10    potentials registered, or taken from the bypass
11    leak, first stage (product)
12    leak, second stage (shift toward zero); channel sums aligned
13    integrate, threshold and reset of all channels; spike vector registered
14    membrane SRAM samples the write; the point enters the queue
25    first record beat valid (``FILTER_LATENCY`` = 11)
====  =================================================================================================

An idle pipeline gives 14 cycles from acceptance to write-back, and an event that waits for the previous slot up to
17. The membrane loop (bypass, two leak stages, integrate) is 4 cycles. With LANES = 3 the slot is 3 cycles and
channels come on edges 8 to 10. The bypass select then moves from the potential register to the input of the leak
product stage, so the loop is bypass and product, shift, integrate: 3 cycles. The write stays at edge 14, and the
sums are taken from their capture registers at edge 12, because the next event's first channels are already on the
lane outputs then.

Unit boundaries
---------------

Signals between units are named as below; all are in the ``clk`` domain and registered at their source unless noted.

``evt_ingest`` to ``ts_unit`` (combinational decode of the skid register; a transfer when valid and ready are high):
``item_valid``, ``item_ready``, ``item_kind[1:0]`` (0 event, 1 time-high, 2 discontinuity), ``item_advance`` (time-high
that gives four sweep steps), ``item_x[8:0]``, ``item_y[8:0]``, ``item_pol``, ``item_time[14:0]``.
``ts_unit`` gives ``accept_enable``, high once the clear after reset is done, which gates ``evt_tready``.

``ts_unit`` to lanes and membrane (registered at edge 5, held until the next ``slot_valid``): ``slot_valid`` (one cycle),
``slot_values[107:0]`` (value n at bits ``6n+5:6n``), ``slot_x[8:0]``, ``slot_y[8:0]``, ``slot_position[8:0]``,
``slot_elapsed_valid``, ``slot_elapsed[13:0]``.

Lane to membrane: ``sum_valid``, ``sum_channel[2:0]``, ``sum[16:0]``; channel ``LANE + LANES*i`` is registered at edge
``8 + i``.

Membrane to filter (registered at edge 14): ``point_valid``, ``point_x[8:0]``, ``point_y[8:0]``, ``point_spikes[7:0]``.

``cfg_regs`` outputs: ``cfg_weights[863:0]`` (channel c, weight n at bits ``6(18c + n) + 5 : 6(18c + n)``),
``cfg_thresholds[95:0]``, ``cfg_k[3:0]``, ``cfg_m[3:0]``, ``cfg_sum_shift[3:0]``, ``cfg_step_shift[3:0]``,
``cfg_edge_mask[7:0]``, ``cfg_filter_restart`` (one cycle).

Clocks, resets and crossings
----------------------------

All core registers are on the rising edge of ``clk`` (13.333 ns) and all APB registers on the rising edge of ``pclk``
(40 ns); the two are asynchronous. The only crossings are:

=============================================  ==================================================================
signal                                         crossing
=============================================  ==================================================================
configuration request, ``pclk`` to ``clk``     ``sync_2ff``
acknowledge, ``clk`` to ``pclk``               ``sync_2ff``
core ready status, ``clk`` to ``pclk``         ``sync_2ff``
address, write flag, write data                held in ``pclk`` registers while the request is high, taken by the
                                               core only behind the synchronized request
read data and error                            held in ``clk`` registers while the acknowledge is high, taken only
                                               behind the synchronized acknowledge
``rst_n``, ``presetn``                         ``reset_sync`` in each domain, asynchronous assertion, release after
                                               two edges, bypassed by ``test_mode``
=============================================  ==================================================================

The handshake is four-phase. The APB side takes an access in its setup or access phase, raises the request once the
previous acknowledge has fallen, and ends the access with ``apb_pready`` when it sees the acknowledge; with the core
idle an access takes six ``pclk`` cycles. The core takes a request at the edge where the synchronized request, its
ready status and its "seen low since reset" flag are all high; the write takes effect and the acknowledge rises at
the next edge. The "seen low" flag counts from the third cycle after reset, when the request synchronizer holds a
real sample. After a core reset the ready status stays low for 32 ``clk`` cycles. The hold must cover the time the
APB side needs to see the reset and drop its request plus the time the core needs to see that, about four ``pclk``
periods and four ``clk`` cycles; the handshake model fails with a hold of 16 and passes from 17, so 32 leaves twice
the margin at 25 MHz and covers any ``pclk`` of 10 MHz or more. If the acknowledge and a seen core reset reach the APB
side in the same cycle, the acknowledge wins and the access ends OKAY; the reset then restores the default.

A write therefore takes effect exactly when its access ends OKAY, with two exceptions that leave no visible
difference: a write that ends with an error because of a core reset may have been applied just before the reset,
which restores the default, and an access cut by an APB reset and then repeated by the master may be applied twice.

The handshake is model-checked in Murphi (``model/murphi/cfg_handshake.m``, ``make model``). The model runs both
clocks at two to four ``clk`` edges per ``pclk`` period, up to two resets of each kind asserted and released at any
time, synchronizers that take a change at the first or second receiving edge, and a master that keeps or drops its
access through an APB reset. It checks ownership of the held registers, the write rule above, tags on request and
acknowledge, and that every access ends within 24 ``pclk`` edges of the last reset; at the real hold of 32 it explores
24.6 million states in about a minute. It leaves out metastable values (a synchronizer input that changes at the
sampling edge is taken as either value) and data widths (one register of one bit).

Time-surface pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time-surface pipeline is model-checked in Murphi (``model/murphi/ts_pipeline.m``, ``make model``), one rule
firing a ``clk`` edge. It holds the SRAM ports with undefined reads on collision, the gather sets, the four-entry write
queue with newest-match forwarding, the own-tile merge, the sweep with its drop rule, the drained clear and the
membrane bypass, and checks one source per port per cycle, every gathered half and every membrane read against a
sequential surface, queue overflow and progress. It runs on 4 x 3 tiles with two event tiles, in two sizes at
LANES = 2 and 3, each in under 80 s and at most about 1.7 million states. It does not model out-of-order events, the
2^15 wrap or the membrane arithmetic, and at this size a sweep step changes one bank only, so the sweep drop rule and
the queue reserve are not exercised at the full queue of four; the bench run ``sweep`` covers them. The model found
that sweep reads must pass the forward select, and that an entry must stay in the queue for the cycle after its
write.

Modes
-----

=======  ===============================================================================================
mode     settings
=======  ===============================================================================================
func     ``clk`` 13.333 ns, ``pclk`` 40 ns; ``scan_en`` = 0 and ``test_mode`` = 0 by case analysis
shift    both clocks 40 ns; ``test_mode`` = 1 by case analysis; ``scan_en`` live, with 40% of the period
=======  ===============================================================================================

The flow runs a third set of the same constraints, with the functional clocks, ``test_mode`` held at 0 and
``scan_en`` free and timed, so that placement and repair see the functional and the shift paths together. Crossings
between the clocks are bounded by ``set_max_delay -ignore_clock_latency`` at the smaller period (13.333 ns in
``func``, 40 ns in ``shift``) with ``set_false_path -hold``; each reset is bounded by its own clock's period, because
the 40% budget of ``presetn`` (16 ns) does not fit under 13.333 ns. OpenSTA takes no transition limit on a pin, so
the constraints set 1.0 ns on the whole block and the flow's copy of the SRAM view holds the SRAM inputs to 0.25 ns.

Timing budgets
--------------

SRAM read data leaves after the falling edge of the clock. The typical view, the only one there is, gives 0.38 to
0.53 ns from that edge to ``dout`` (0.58 ns with the 10% derate), so static timing leaves 5.7 ns from ``dout`` to
the next register after the 0.4 ns of uncertainty. A macro at the slow corner is slower by an amount that no view
gives, so the ``dout`` paths are kept short enough to pass with read data 3 ns after the edge (3.0 ns left), and
only the forward select sits on them. The SRAMs have a typical Liberty only, so their delays and checks
carry a 10% derate. At the slow corner (ss, 1.60 V, 100 C) a full adder takes about 1.2 ns and scan adds about 0.18 ns
to a path, so the 18-input adder tree and the leak multiply each take two stages. Output ports are driven from
registers. Every other path has the period less 0.4 ns of setup uncertainty and 5% derates on cells and nets.

Wire and via parasitics
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with OpenRCX and the kit's Calibre-derived rules (max at ss, nominal at tt, min at ff) and sets the
cut resistances to 9.3 ohm (mcon), 4.5 ohm (via), 3.41 ohm (via2 and via3) and 0.38 ohm (via4). The flow's estimates
must see the same wires, so their per-layer figures are fitted to sign-off's extraction of a routed block by
``scripts/layer_rc.py`` (``make layer-rc``). For every signal and clock net with at least 5 um of wire, the routed
length on each layer is taken from the database, and the net's total resistance and capacitance (ground and coupling)
from sign-off's SPEF. A least-squares fit over the nets then gives each layer's resistance and capacitance per unit
length, with the cuts at sign-off's values. The wire figures used for placement are the layer figures weighted by the
routed length of the signal and of the clock nets.

The figures below come from release-2 (commit 49ae9fd): 51,904 nets, with 1,430,514 um of met1, 1,258,507 um of met2,
634,566 um of met3 and 326,062 um of met4. Resistance fits within 3.2% rms of a net's total and lies 1.6 to 2.7% above
the rule file's value at minimum width, because of the line-end extensions. Capacitance scatters by 20 to 24% rms from
net to net, since it depends on the neighbours, and its sum over the nets is within 2.3% of sign-off's. A free fit of
the cut resistances returns 9.4 to 9.5, 4.7 to 4.8, 3.5 to 3.6 and 3.4 ohm for mcon to via3, which confirms the values
set before extraction. No signal wire runs on met5 (signals stop at met4), so its resistance is the rule file's at
minimum width and its capacitance the kit's.

===============  ===============  ===============  ===============
layer            ss               tt               ff
===============  ===============  ===============  ===============
met1             1.692 / 0.196    1.258 / 0.188    0.952 / 0.167
met2             1.691 / 0.177    1.257 / 0.153    0.951 / 0.139
met3             0.238 / 0.227    0.175 / 0.216    0.130 / 0.190
met4             0.236 / 0.189    0.174 / 0.178    0.129 / 0.165
met5             0.024 / 0.154    0.019 / 0.154    0.014 / 0.154
signal wire      1.315 / 0.194    0.977 / 0.180    0.739 / 0.161
clock wire       1.079 / 0.197    0.802 / 0.183    0.606 / 0.164
===============  ===============  ===============  ===============

Figures are in ohm/um and fF/um. The signal nets lie 40% on met1, 35% on met2, 17% on met3 and 9% on met4, and the
clock nets 28%, 30%, 25% and 17%. The flow's platform takes the ss figures for every corner and the ff figures for
its fast corner, and its final report extracts with the max rules and sign-off's cut resistances, so on the same
database it writes the same parasitics as sign-off at ss.

Floorplan
---------

The outline is derived by ``flow/outline.tcl`` from the synthesized netlist, with every flip-flop counted as its scan
twin: the core area is (cells + macros) / (0.45 x (1 - 0.2 x 0.25)), the core is 1.3 times as wide as it is high, and
the die adds ten sites and two rows on each side. For the netlist at LANES = 2 of run place-3 (449,611 um2 of cells
after scan and 2,276,308 um2 of SRAM) this gives a core of 2,881.90 x 2,216.80 um and a die of 2,891.10 x 2,227.68 um
(6,440,446 um2). This outline was frozen at RTL freeze (see RTL freeze below): from then on ``FROZEN_CORE`` holds the
core at 2,881.90 x 2,216.80 um, and ``flow/outline.tcl`` only reports the core that a changed netlist would ask for.

=====================  ==================================================================================
item                   plan
=====================  ==================================================================================
keep-out               x < 0.2 W, y < 0.25 H: no rows, cells, macros, or wires and vias below met4
reserved bands         x in [0.10 W, 0.20 W] and [0.90 W, 1.00 W]: no met4 wire or strap and no macro;
                       cells and met1 to met3 allowed
macros                 two columns of four, 683.1 x 416.54 um each, between the bands, in data-flow order
                       from the west pins to the north pins: rows 1 and 2 (south) the time-surface banks,
                       row 3 the FIFO (west) and membrane bank 0 (east), row 4 membrane bank 2 (west) and
                       bank 1 (east, over bank 0, so that only the potential of channel 5 spans the two
                       columns); west column at x = 638.48 um, mirrored (MY) so that both columns face the
                       centre with their port-0 side pins; east column at x = 1,858.86 um (R0). The FIFO is
                       turned half round (R180): its read data, ``clk1`` and ``addr1[1:0]`` then face the
                       banks across one channel, ``addr1[6:2]`` and ``csb1`` lie on its west side and
                       ``addr1[8:7]`` on its north edge, and its port-0 side pins still face the centre. Its
                       supply pins are upright met4 stripes over the macro's height, so the grid reaches it as
                       it reaches the others
channels               107.9 to 114.8 um under and over every macro row (at least 60 um), since the data pins are
                       on the south (port 0) and north (port 1) edges; each macro's top edge 0.8 um above a
                       multiple of 6.9 um; soft placement blockages 60 um into each channel's inner mouth,
                       where global routing crowds (blockages over whole channels cost 2.9 ns of setup)
halo                   rows stop 10 um short of every SRAM side, because the routing cell that an SRAM edge
                       crosses has no vertical tracks and a cell placed in it could not be reached
logic                  the centre channel between the columns: time-surface logic at rows 1 and 2, lanes
                       between rows 2 and 3, membrane at rows 3 and 4, filter and APB under the north edge;
                       the ingest output registers, which hold the FIFO's or the skid register's word, in the
                       channel between the FIFO's read pins and the time-surface logic
SRAM outputs           every used ``dout`` bit (384: both ports of the four banks, port 1 of the membrane
                       banks and of the FIFO) gets a ``buf_4`` on the nearest row beside its pin, placed and
                       fixed before global placement and kept from buffer removal, so that the pin (27.6 fF
                       at most) drives only a stub of about 10 to 17 um
pins                   events on the west edge in the channel over the FIFO (y = 1,592.8 to 1,690.7 um), where
                       the FIFO's write data and low address bits lie on its north edge, so that event nets
                       run straight east to it; results, APB, clocks and resets on the north edge; test pins
                       on the south edge east of the keep-out; ``clk`` and ``pclk`` on met4 outside the bands,
                       other pins on met2 and met3
routing                signals met1 to met4; clock nets above the leaf buffers on met3 and met4 only, apart
                       from via stacks and access stubs inside the outline of the cell whose pin they reach
padding                every cell with six or more signal pins (90 masters of the library) keeps one empty
                       site on each side, re-applied before every legalization and repair; ``conb_1`` is
                       padded too, since it breaks npc.2 beside some cells
=====================  ==================================================================================

Clock tree
~~~~~~~~~~

``clk`` enters on met4 at the north edge, over the centre channel. One ``clkinv_16`` beside the port drives the trunk
down the channel to the top of the tree, and the levels below it reach every register and SRAM clock pin at the same
depth (13 stages from the port on the release-3 placement). The tree is built from the registers up by
``flow/clock_plan.tcl`` after the stock builder, which builds the ``pclk`` tree only. Each clock gate is placed beside
the top buffer of its own registers' tree, which it drives alone, and joins its parent's tree one level above that
buffer. SRAM clock pins are grouped with the registers around them.

=============  ==============================================================================================
levels         cells and loads
=============  ==============================================================================================
leaves         ``clkinv``; a leaf carries about 14 registers and at most 0.10 pF (estimated, met3)
middle         ``clkbuf`` and the clock gates (``sdlclkp``); at most 0.25 pF a net, each new stage counted at
               the input load of a ``clkinv_16`` (0.038 pF), since the cell is chosen after grouping
top            ``clkinv``; the last is the trunk inverter at the port
=============  ==============================================================================================

Inverters take every level that no gate takes, in even numbers between gate levels, so that every register and gate
sees the clock upright. A run of buffers that each drive a single load is taken out, and the node below it hangs on
a nearby node one level up in the same gate's domain (within 700 um and 0.35 pF), which keeps depth and polarity.

The tree is then balanced by delay, not by level count. Up to eight passes from the top down each start from a full
arrival update at ss with placement parasitics. A node, clock gates included, whose earliest or latest clock pin lies
outside a band 0.2 ns wide below the first pass's latest pin tries every size of its cell family and keeps the size
that leaves its pins least outside the band. The sizes of the pass with the smallest spread are kept. Register pins
stay within 0.20 ns of transition at ss. Clock nets above the leaf buffers are meant for met3 and met4 only.

Power grid
~~~~~~~~~~

The grid has met1 rails under the rows, met4 vertical straps of 1.6 um at a 40 um pitch, kept out of the bands, and
met5 horizontal straps of 3.2 um at a 100 um pitch, fed at their west and east ends. Each SRAM gets its own macro grid
onto its ``vccd1`` and ``vssd1`` pins. The met4 pitch is set by the rule that every row segment has a strap: the gap
between a band and a macro column is 60 um or more, so a pitch of 40 um puts at least one strap in every gap.

The static drop estimate takes the logic at 168 mW (a vectorless estimate at placement: 147 mW combinational,
21 mW sequential) and each SRAM at 5 mW, 208 mW in all, so about 116 mA a rail at 1.8 V. A met5 strap fed at both
ends with a uniform load drops I x R / 8; 22 straps of 3.2 um (0.0285 ohm a square) across 2,888 um carry 5.3 mA and
have 25.7 ohm each, so each drops about 17 mV, 0.9% of the supply, against the limit of 3% (54 mV).
The met4 straps and the met1 rails add well under 1 mV. This is an estimate by hand. Sign-off feeds each strap at its
two ends only and reads a worst drop of 10.4 mV (0.58%) on each rail at 120.4 mW (run release-9), where the
estimate scaled to that power gives 9.8 mV along met5.

RTL freeze
----------

The RTL is frozen at commit ab3fb61, the last change to rtl/, and the freeze was declared with the commit that added
this section. From then on the outline and the reserved bands below are fixed, and a change to the RTL needs a reason
from a report, a row of the review table or a failing test. Coverage is checked in CI.

==========  ===========================================================
item        frozen value
==========  ===========================================================
die         2,891.10 x 2,227.68 um (6,440,446 um2)
core        2,881.90 x 2,216.80 um, lower left corner at (4.60, 5.44) um
west band   x = 289.11 to 578.22 um (0.10 to 0.20 of the die width)
east band   x = 2,601.99 to 2,891.10 um (0.90 to 1.00 of the die width)
keep-out    x < 578.22 um and y < 556.92 um
==========  ===========================================================
