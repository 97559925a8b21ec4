Stanger-ET interface
====================

Stanger-ET is the pupil tracker of the eye-tracking sensor. It takes AXI4-Stream event words from the readout of a
320 x 320 event array on its west edge, and sends ellipse records on a 64-bit AXI4-Stream on its north edge. An APB
slave on a separate clock sets the kernels, thresholds and time constants. This document is what is seen at the
ports and in the registers. The internal algorithm, with its exact arithmetic, is in the specification (Stanger-ET
specification).

Ports
-----

======================  =====  ======  ==========================================================
port                    dir    clock   function
======================  =====  ======  ==========================================================
``clk``                 in     --      core clock, 75 MHz (13.333 ns)
``rst_n``               in     async   core reset, active low, asynchronous assertion
``pclk``                in     --      APB clock, 10 to 25 MHz, asynchronous to ``clk``
``presetn``             in     async   APB reset, active low, asynchronous assertion
``evt_tdata[31:0]``     in     clk     event word
``evt_tvalid``          in     clk     event word valid
``evt_tready``          out    clk     event word accepted in a cycle with ``evt_tvalid`` high
``res_tdata[63:0]``     out    clk     record beat
``res_tvalid``          out    clk     record beat valid
``res_tlast``           out    clk     high on the second (high) beat of a record
``res_tready``          in     clk     receiver takes the beat in a cycle with ``res_tvalid`` high
``apb_paddr[11:0]``     in     pclk    byte address; bits 1:0 are ignored
``apb_psel``            in     pclk    select
``apb_penable``         in     pclk    access phase
``apb_pwrite``          in     pclk    1 for a write
``apb_pwdata[31:0]``    in     pclk    write data
``apb_prdata[31:0]``    out    pclk    read data, valid with ``apb_pready``
``apb_pready``          out    pclk    ends the access phase
``apb_pslverr``         out    pclk    error response, valid with ``apb_pready``
``scan_en``             in     --      scan shift enable; 0 in functional operation
``test_mode``           in     --      1 bypasses the reset synchronizers for scan; 0 in functional operation
``scan_in[7:0]``        in     --      scan chain inputs
``scan_out[7:0]``       out    --      scan chain outputs; driven low until the chains are stitched
======================  =====  ======  ==========================================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` with valid and ready both high, and
``res_tvalid`` and ``res_tdata`` never change while ``res_tvalid`` is high and ``res_tready`` is low, except at a core
reset. ``evt_tvalid`` may fall without a transfer; the block does not require the AXI4-Stream rule that valid stays
up.

Event words
-----------

======  ================================  ============================
bits    event (type 0x0 or 0x1)            time-high (type 0x8)
======  ================================  ============================
31:28   type: 0x0 polarity 0, 0x1 pol. 1   0x8
27:22   timestamp bits 5:0, in us          timestamp bits 33:6 (27:0)
21:11   x, 0 to 319                        (part of 27:0)
10:0    y, 0 to 319                        (part of 27:0)
======  ================================  ============================

An event's time is the last time-high value joined to its own six bits. The readout sends a time-high word whenever
timestamp bits 33:6 change.

Every accepted word is processed in order. Words are handled as follows.

================================================  ======================================================
word                                              handling
================================================  ======================================================
event, x and y below 320                          processed
event, x or y of 320 or more                      dropped, ``EVENT_DROPS`` counts it
type other than 0x0, 0x1, 0x8                     dropped, ``EVENT_DROPS`` counts it
time-high, first after a core reset               sets the time base
time-high, equal to the current value              no effect
time-high, current value plus 1 (mod 2^28)         advances the time base by 64 us
time-high, any other value                         discontinuity: sets the time base and clears the time
                                                   surface before the next event is processed
================================================  ======================================================

The event FIFO holds 512 words. ``evt_tready`` is low while the FIFO is full, and from a core reset until the time
surface has been cleared (see Resets). It never depends combinationally on
``evt_tvalid``.

Sustained rate
--------------

The block takes one event every ``ceil(8 / LANES)`` cycles (4 cycles at the delivered ``LANES`` of 2) while the
FIFO holds words, so 18.75 Mevents/s. Time-high words, dropped words and sweep steps take no event slot while fewer
than 33 sweep steps are pending. A discontinuity stops processing for the drain of the pipeline and the 400-cycle
clear; words are still accepted into the FIFO meanwhile.

Latency
-------

An event that meets an empty FIFO and an idle pipeline is written back to the membrane memory 14 cycles after the
edge that accepted it. An event that meets an empty FIFO while the previous event still holds the slot waits up to
``slot - 1`` more cycles, so the worst case is 17 cycles (LANES = 2). Its point, if it makes one, enters the point
queue at the same edge as the membrane write; with the queue empty, the filter idle and the output buffer empty, the
record's low beat is valid from the 11th edge after that (``FILTER_LATENCY`` = 11 cycles). The bench reads the
write-back time at the ports as the first record beat minus ``FILTER_LATENCY``.

Records
-------

Each point that the filter takes produces one record of 128 bits, sent as two beats, low beat first, with
``res_tlast`` on the high beat. Parameters are signed, in units of 2^-12 (the top 16 of the 24 bits that the filter
keeps, see the specification).

=========  ============  ===============================================================
bits       field         meaning
=========  ============  ===============================================================
15:0       ``a``         conic parameter a (A = 1/2 + a, C = 1/2 - a)
31:16      ``B``         conic parameter B
47:32      ``D``         conic parameter D
63:48      ``E``         conic parameter E
79:64      ``F``         conic parameter F
95:80      point count   points taken since reset or restart, this one included, mod 2^16
111:96     drop count    points dropped since reset or restart, mod 2^16
119:112    spikes        the spike vector of the event that made the point (bit c = channel c)
120        saturated     a parameter or the distance d saturated in this step
127:121    0
=========  ============  ===============================================================

The coordinates u = (x - 160) / 128 and v = (y - 160) / 128 are used throughout, so parameters refer to the centred,
scaled frame. A circle of radius r pixels around (160, 160) is a = B = D = E = 0 and F = -(r / 128)^2 / 2.

Records wait in an output buffer of two records. The filter starts a step only when the buffer, counting the step in
progress, has room for its record. A record's place in the buffer counts as taken up to and including the cycle in
which its high beat transfers. While ``res_tready`` is held low, two records wait in the buffer and four points in the
queue. A point that arrives at a full queue is dropped and counted in the drop count and ``POINT_DROPS``, but a point
that arrives in the cycle in which the filter takes a point from a full queue takes the freed place. Events are never
dropped for backpressure.

Registers
---------

The registers are in the ``clk`` domain and reached through the APB slave, so every access takes several ``pclk``
cycles: with the core idle, six (the setup phase, four wait states and the cycle with ``apb_pready``). An access is
taken in its setup or access phase, and the next one waits until the crossing of the previous one has closed. Addresses are byte addresses; bits 1:0 of ``apb_paddr`` are ignored. Unused bits read 0 and ignore writes. An
address not in the table ends with ``apb_pslverr`` = 1, read data 0 and no effect; so does a write to a read-only
register.

========  =================  ======  =============  ====================================================
address   name               access  reset          fields
========  =================  ======  =============  ====================================================
0x000     ``ID``             RO      0x5354_4554    block identifier
0x004     ``CONTROL``        W       --             bit 0 filter restart: parameters, point count and drop
                                                    count to 0; a read returns 0 with OKAY
0x008     ``STATUS``         R/W1C   0x0000_0001    bit 0 core was reset (sticky, write 1 to clear);
                                                    bit 1 clear in progress (RO)
0x00C     ``TIME_CONST``     RW      0x0000_0808    3:0 k, time-surface half-life 2^k us, 4 to 11;
                                                    11:8 m, membrane leak constant 2^m us, 4 to 10.
                                                    A value outside the range is stored as the nearest
                                                    end of it.
0x010     ``SHIFTS``         RW      0x0000_0604    3:0 S, right shift of the channel sums, 0 to 15;
                                                    11:8 s, filter step shift, 2 to 15 (stored as the
                                                    nearest end of the range)
0x014     ``EDGE_MASK``      RW      0x0000_0000    7:0 channels whose spikes make points
0x018     ``EVENT_DROPS``    RO      0              15:0 words dropped (reserved type, coordinate out of
                                                    range), mod 2^16
0x01C     ``POINT_DROPS``    RO      0              15:0 points dropped, mod 2^16, as in the records
0x020     ``POINT_COUNT``    RO      0              15:0 points taken, mod 2^16, as in the records
0x040+4c  ``THRESHOLD[c]``   RW      0x0000_07FF    11:0 threshold of channel c (0 to 7), signed
0x080+4i  ``PARAM[i]``       RO      0              23:0 filter parameter i (a, B, D, E, F for i = 0..4),
                                                    signed, units of 2^-20, sign-extended to 32 bits
0x100     ``WEIGHT[c][w]``   RW      0              address 0x100 + 16c + 4w, w = 0 to 3: five weights of
 +16c+4w                                            channel c, weight 5w + i at bits 6i+5:6i (word 3
                                                    holds weights 15 to 17 only); each signed 6 bits
========  =================  ======  =============  ====================================================

Weight n of channel c, n = 9p + 3(dy + 1) + (dx + 1), multiplies the polarity-p value of the tile at offset (dx, dy)
from the event's own tile.

Configuration and events
~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at one ``clk`` edge, before the core answers the APB side. Each pipeline stage reads the
configuration when it works on an event, so an event that is in the pipeline while a write takes effect can see the
old value at one stage and the new one at a later stage; which one it sees is free. Every event accepted after the APB
write has completed sees the new value at every stage, and every event whose record was sent before the write began
saw the old value throughout. In the one filter step that a ``SHIFTS`` write meets, each parameter can be updated
with the old or the new s. A restart through ``CONTROL`` lets a step in progress complete with the old parameters
and send its record with the old counts, as the last record before the restart. The parameters and both counts then
start again from 0 for the next point. Reads of the counters and parameters return a value taken at one ``clk``
edge.

Resets
------

The two resets are independent. Each is asserted asynchronously and released through a two-stage synchronizer in
its own domain; ``test_mode`` = 1 bypasses the synchronizers.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

* All core state is cleared, the configuration returns to its reset values and ``STATUS`` bit 0 is set.
* ``res_tvalid`` falls at once. A record whose low beat has been sent and whose high beat has not is lost. A receiver
  must pair a high beat only with the beat immediately before it, and so keeps the last two beats before
  ``res_tlast``.
* ``evt_tready`` is low during reset and until the time surface has been cleared, which takes 400 cycles and ends
  no later than 410 cycles after the release of ``rst_n``. Words offered meanwhile are not taken.
* The core answers no configuration request for the first 32 ``clk`` cycles after the release of its synchronized
  reset, and holds its ready status low over that time, so the APB side always sees the reset (see below). Requests
  are served after that, while the clear is still running.
* An APB access that starts while the APB side sees the core in reset, or that is waiting when the APB side sees the
  core enter reset, ends with ``apb_pslverr`` = 1 and has no effect. The core acts only on a request that it has seen
  low since it left reset. An access that starts within the 32-cycle hold after the release therefore also ends with
  an error.
* A write whose acknowledge reaches the APB side in the same cycle as the news of a core reset ends OKAY; it took
  effect before the reset, which then restores the reset value. This can only happen to an access that ends within
  about five ``pclk`` cycles after ``rst_n`` falls.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

* Only the ``pclk`` side is reset. The configuration, the counters and the event and result streams keep running.
* ``apb_pready`` is low during reset and until the synchronizers of the core's ready and acknowledge have refilled
  and no old acknowledge is seen; it can first be high in the cycle after the fifth ``pclk`` edge that follows the
  release (two edges for the reset synchronizer, two for the refill, one for the registered answer). An access that is
  then in its setup or access phase is served normally.
* When both resets overlap, an access is answered once the APB side has left its reset. It ends with an error while
  the APB side still sees the core's ready status low, and is served normally otherwise.
* An access that was in progress when ``presetn`` fell may or may not have taken effect; which one is free.

Requests that meet
------------------

=============================================  =====================================================================
case                                           outcome
=============================================  =====================================================================
two events on one tile, one slot apart          the second sees the first's timestamp (write forwarding)
two events on one membrane position, one or     the second integrates onto the first's result (bypass)
two slots apart
an event and the sweep on one word              the event's timestamp is kept; the sweep write is dropped
a discontinuity and events before it            those events complete and write back first; the clear follows
an event right after a discontinuity            sees an empty surface (all values 0, potentials taken as 0)
APB write and events                            free for events in flight (see Configuration and events)
APB access and a core reset                     error response, no effect (see Resets)
APB access and an APB reset                     the access in progress is lost; the next one is served
result backpressure and a core reset            the record in flight is lost (see Resets)
=============================================  =====================================================================
