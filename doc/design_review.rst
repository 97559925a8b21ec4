Stanger-ET design review
========================

The plan was reviewed before design work from the requirements and the plan alone, and again later from the plan and
the requirements. Each row is a case that failed on the plan, the fix that the specification now carries, and the
test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pupil edge through the image centre with F fixed: the constant term of the conic is 0, A and D pass through
       infinity as the centre moves by 10 pixels, and the step saturates.
     - serious
     - The conic is normalized by A + C = 1 (parameters a, B, D, E, F), 11 products a point.
     - reference model self-check (circle across the centre); bench run ``filter``
   * - 2
     - A sweep read-modify-write meets an event on the same word: the sweep reads before the event's merged word is
       queued and then queues its stale copy, so the event's timestamp is lost; in the other order the clear is lost.
     - serious
     - The own tile is gathered in the first cycle, the merge clears an expired other half, and a sweep write is
       dropped when an event write to the same word entered the queue after the sweep's read.
     - time-surface pipeline model; bench run ``sweep``
   * - 3
     - A membrane gap near 2^14 us: with a leak constant of 2^12 us, u = 1600 and an 18 ms gap, the result is 76 or 0
       depending on whether the sweep has visited the group.
     - serious
     - m is limited to 4 to 10 and k to 4 to 11, and ages of 2^14 or more count as expired, so the sweep changes no
       result.
     - bench run ``sweep`` (gaps of 16 to 24 ms at two time-base offsets); reference model
   * - 4
     - Latency through the FIFO: SRAM write, read and register add 3 cycles, and a fixed slot grid adds up to 3 more,
       20 in all against the limit of 18.
     - serious
     - A skid register carries the word past the SRAM when the FIFO is empty, a slot starts ``slot`` cycles after the
       previous one or at once, and decode shares a cycle with the neighbour addresses: 14 idle, 17 worst.
     - bench run ``latency`` (``event_latency_cycles``)
   * - 5
     - An APB write caught by a core reset: the request is already high when ``rst_n`` falls, and after the clear
       the core applies the write, which ends OKAY.
     - serious
     - The core acts only on a request that it has seen low since reset; the APB side ends a waiting access with an
       error when it sees the core enter reset; sticky status bit.
     - handshake model; bench run ``core_reset`` (reset edge across every phase)
   * - 6
     - The discontinuity clear overtakes the previous event: its own-tile write still waits in the queue and lands
       after the clear, so the tile reads as 64 us old.
     - serious
     - The clear starts only after the time-surface stages and the queue have drained.
     - time-surface pipeline model; bench run ``discontinuity``
   * - 7
     - The first APB access after ``presetn`` rises is failed or lost, because the slave is still in reset and the
       core-ready synchronizer reads 0.
     - serious
     - ``apb_pready`` is held low through the reset and until the synchronizers have refilled; an access already in
       its setup or access phase is then served.
     - handshake model; bench run ``apb_reset``
   * - 8
     - ``scan_en`` held by case analysis in both modes: sign-off does not accept an inserted enable that keeps one
       value in every mode, and the enable tree across the die is never timed.
     - serious
     - In ``shift`` the enable is live with its 40% budget; only ``test_mode`` is set by case analysis there.
     - ``signoff run --only timing`` (item constrained) in both modes
   * - 9
     - A core reset between the two beats of a record under backpressure: the receiver pairs the stale low beat with
       the next record.
     - serious
     - ``res_tvalid`` falls at reset and the receiver keeps the last two beats before ``res_tlast``; stated in the
       interface document.
     - bench run ``core_reset``
   * - 10
     - SRAM data pins sit on the south (port 0) and north (port 1) edges and the plan had no channel between macro
       rows; ``dout`` drives at most 27.6 fF.
     - serious
     - Channels of at least 60 um under and over every macro row, repeaters and interface registers there, columns at
       least 60 um from the bands.
     - floorplan check in CI; global-route overflow; sign-off capacitance on ``dout``
   * - 11
     - The leak stage at ss: register, 12 x 8 multiply, adder, shift and clamp come to about 13.9 ns with OCV, setup
       and uncertainty, worse with enable flops.
     - serious
     - The leak is split over two stages and register groups are held by clock gates.
     - placed setup at ss in ``func``; bench run ``forward`` (one position in consecutive slots)
   * - 12
     - Rows beside the east column inside the east band have met1 rails and no met4 to reach met5.
     - minor
     - Columns stay at least 60 um off the bands with met4 straps in the gap; no row segment without a strap.
     - sign-off grid check; early tap check
   * - 13
     - The SRAM input pins carry a 0.04 ns transition limit that no cell meets; repair stops and the electrical check
       fails on about 456 pins.
     - minor
     - Listed macro pins, an SDC maximum transition, a run-time copy of the view without the limit, hold buffers at
       ff.
     - sign-off timing, items electrical and hold at ff
   * - 14
     - APB budgets of 20 ns in and out at 40 ns leave nothing for a path from an APB input to an APB output.
     - minor
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from registers.
     - timing at the ``pclk`` ports in ``func``
   * - 15
     - Clock pins on met2 put met2 on the root nets of ``clk`` and ``pclk`` and break the clock-layer rule.
     - minor
     - ``clk`` and ``pclk`` pins on met4 outside the bands; via stacks and access stubs inside the outline of the cell
       whose pin they reach are allowed by the rule.
     - clock-layer rule script on the routed design
   * - 16
     - A queued write that leaves the queue in the cycle the SRAM takes it: a read of that word on the other port in
       that cycle gets undefined data and no forward match.
     - serious
     - Entries stay in the queue one cycle after the write.
     - time-surface pipeline model; bench run ``forward`` (consecutive events on one tile)
   * - 17
     - Unscaled pixel coordinates with one step size: the squared length of the feature vector is about 10^8 at the image edge, so a stable step needs
       s of 26 or more, which gives F a time constant of 67 million points; the filter cannot follow the pupil.
     - serious
     - Coordinates are centred and scaled, u = (x - 160) / 128 and v = (y - 160) / 128, so every feature is of order
       1 and s from 2 to 15 is stable.
     - reference model self-check (tracking error); bench run ``filter``
   * - 18
     - A short core reset is missed by the APB side: ``rst_n`` low for 8 ns between two ``pclk`` edges leaves the
       core-ready synchronizer high, the old request is ignored and ``apb_pready`` never rises.
     - serious
     - The core holds its ready status low and takes no request for 32 ``clk`` cycles after every reset, so the APB
       side always sees the reset and withdraws the old request.
     - handshake model; bench run ``core_reset`` (8 ns pulse during a write)

Review of the changed floorplan
-------------------------------

The floorplan was changed for closure (the FIFO from row 4 west to row 3 west and turned half round, membrane bank 0
to row 3 east, the event pins moved, a fixed buffer beside every SRAM output), and the changed plan was reviewed
from the requirements and the plan alone. No case failed a timing, routing-capacity or power target. The busiest
channel mouth carries 119 nets against 158 met3 tracks, the worst 256-bit gather path was estimated at 2.5 ns
against 5.7 ns, and the worst event input path at 3.0 ns against 7.6 ns. These are hand estimates; the runs named
below give the tools' figures. Six statements of the plan failed against the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The FIFO's read port turned R180: only ``dout1``, ``clk1`` and ``addr1[1:0]`` face the banks; ``addr1[6:2]``
       and ``csb1`` lie on the west side, 592 to 683 um from the centre channel, and ``addr1[8:7]`` on the north
       edge, so a read pointer in the channel under the FIFO reaches them over about 1,280 um (1.4 ns).
     - minor
     - The specification names each pin group's edge; the path fits a full cycle.
     - floorplan check (orientation); setup at placement and global route, run fp-2
   * - 20
     - Event pins at the FIFO's height: the FIFO obstructs met1 to met4 over that whole span, its write port lies on
       the north edge of the turned macro 1,025 to 1,321 um from the pins, and every event net detours by up to
       416 um (pin to ``csb0`` about 1,885 um).
     - minor
     - The event pins sit in the channel over the FIFO, where its write data and low address bits lie, so event
       nets run straight east.
     - floorplan check (pin sides); input paths at placement, run fp-2
   * - 21
     - The plan put the skid register both beside the west pins and between the FIFO's read pins and the
       time-surface logic; a register beside the pins adds about 1,356 um to the FIFO-to-time-surface path.
     - minor
     - Only the ingest output registers are placed by the plan, between the FIFO's read pins and the time-surface
       logic.
     - setup at global route, run fp-2
   * - 22
     - The timing budget said read data leaves about 3 ns after the falling edge, leaving roughly 5 ns: the
       arithmetic gives 3.3 ns, and the typical view gives 0.38 to 0.53 ns (5.7 ns left).
     - minor
     - The specification gives both: 5.7 ns in static timing, and the ``dout`` paths kept short enough to pass with
       3 ns.
     - setup at ss on the routed block (sign-off); ``make sram-read-margin`` (read data annotated at 3 ns, ss,
       sign-off's extraction) on the routed block
   * - 23
     - Membrane banks 1 and 2 in row 4 without a column: with bank 1 west, the potentials of channels 2 and 5 both
       span the two columns (1,170 to 1,300 um between their bits).
     - minor
     - Bank 1 sits in row 4 east over bank 0, so only channel 5 spans the columns.
     - floorplan check (macro rows); run fp-2
   * - 24
     - The padding row counted 91 masters with six or more signal pins; the library has 90 (``conb_1`` makes the 91
       that the flow pads).
     - minor
     - The count is corrected; the flow selects the masters by query.
     - floorplan check (padded masters)
