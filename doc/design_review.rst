=============
Design review
=============

The plan was reviewed twice before and during design. Each reviewer had
only the requirements and the plan, worked concrete cases through it, and
reported faults with a failing case. The first review's findings are R1 to
R13, a second review added cases S1 to S6, a review of revision B's
floorplan gave B1 to B11, a review of the register bank clock gates gave
G1 to G4, and a review of release 1.3's outline gave O1 to O6, at the end. The tables give each case, the
fix, and the test or run that covers it. Test runs are those of the
verification plan, and unit tests are named by their folder under
``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The sync transform took a channel's forward slot, so a frame gave F - 1
       updates (2,458 cycles each at F = 16) and one channel was never served.
     - high
     - The engine runs a queue of jobs not tied to the symbol boundary, and
       the channel comes from an update counter. F is at least 5.
     - bench workload (2,304 cycles per update and per hypothesis, 16-period
       interval), engine load test
   * - R2
     - A circular read offset into a window cut at the mark shifts the
       symbol only within the prefix, so a channel at timing 100 read 68
       samples of the previous symbol.
     - high
     - Capture cuts each window at the channel's own symbol boundary and
       writes overlapping samples into every open slot.
     - bench workload and tracking (255-sample overlap, boundary crossing),
       frontend unit test
   * - R3
     - Acquisition bins are 40 kHz apart, and the FLL pulls in about 1.1 kHz,
       so a hand-over 8.9 kHz off looked locked and wrong.
     - high
     - Detections report both neighbour shifts for interpolation, and a new
       channel pulls in on consecutive periods.
     - bench acquisition (0, 9 and 19 kHz, within 500 Hz)
   * - R4
     - Lane 1's phase followed its read count, so after the circular wrap it
       turned samples from 256 samples earlier.
     - medium
     - The lanes read in capture order, each sample gets its own time's
       phase, and fractional timing is a ramp over the bins.
     - frontend unit test (bit for bit), bench tracking (240 kHz, rates to 3 LSB)
   * - R5
     - Stage-0 writes of the next job met the last stage's write-backs on
       bank port 0, and a correlator read met the last sync write.
     - medium
     - Every bank write lands exactly 8 cycles after its issue slot, and
       sources start their pipelines early.
     - engine assertions in every run, engine unit test
   * - R6
     - With the FIFOs reset by one domain, a cleared write pointer crossed
       ahead of its status and stale words were parsed as a packet.
     - high
     - Both FIFO ends reset from the AND of both resets, each released by
       its own synchronizer, and the port refuses transfers in reset.
     - bench resets, port unit test
   * - R7
     - A reset in a long packet left a replica neither old nor new, and a
       report cut at word 2 joined the next one.
     - medium
     - Packets are at most 16 words and cross whole, and reports cross only
       when complete.
     - bench resets, port unit test
   * - R8
     - A configuration write inside a channel's read-modify-write window was
       lost, and a pattern rewritten mid-scan could overfill the pilot
       buffer.
     - medium
     - Writes to a channel in flight are held and merged at its write-back,
       and patterns are switched by index.
     - tracker unit test (a write in each of 1,404 cycles), bench tracking
   * - R9
     - A full-scale corner sample after a 45 degree twiddle reached 46,340
       and wrapped to -19,196.
     - medium
     - The rotator, the butterfly's round-and-scale stage and the
       correlator's products saturate.
     - engine and frontend unit tests, bench tracking
   * - R10
     - The elbow held 28,400 cells at 81% density while the north-east band
       sat at 30%.
     - high
     - The pilot tracker moves to the north-east band, and no band may
       exceed 60% at placement.
     - floorplan check in CI (bands at 52.6% and 52.5%)
   * - R11
     - SRAM address and mask pins allow 0.04 ns of slew, which only an
       inverter of drive 16 at the pin meets, so 159 pins failed.
     - high
     - An inv_16 inside the wrapper drives each such pin, placed beside it,
       and the pins are listed as macro pins with that reason.
     - floorplan check (driver distance), electrical check at sign-off
   * - R12
     - The north row fitted the box only at exactly 0.50 mm2 of cells, and
       choosing the twiddle width after the outline was circular.
     - medium
     - The width comes from the north row and the height from the 42% rule,
       and TWIDDLE_WIDTH is set before the outline is frozen.
     - floorplan script, floorplan check
   * - R13
     - A loop using all 8 cycles left half a cycle for the SRAM read.
     - medium
     - Add and subtract share the carry stage, which leaves a spare cycle.
     - placed timing of every SRAM read path (runs)
   * - S1
     - A channel's readout and the next sync or channel job's stage 0 both
       need the rotator.
     - high
     - A channel job is followed by a hypothesis, or the queue waits until
       the readout has left the rotator.
     - engine unit test (queue rules), bench workload and tracking
   * - S2
     - A pull-in that never converges took every forward slot, so the other
       channels coasted until they lost lock.
     - high
     - Pull-in ends after at most 16 updates and drops an unconverged
       channel, and the next pull-in waits until the displaced channels
       have been served.
     - bench acquisition (a hand-over with no signal), tracker unit test
   * - S3
     - A hypothesis directly after a sync job read ``u_sync`` port 0 while
       the last sync writes landed.
     - medium
     - Such a hypothesis starts at least 24 slots after the sync job's last
       slot.
     - engine unit test (exact start cycle), correlator assertion
   * - S4
     - A clk_dsp reset in mid-packet made the rest of the packet a header,
       and a clk_sys reset split a packet that was crossing.
     - high
     - The clk_sys framer keeps framing through a clk_dsp reset, and the
       clk_dsp side applies only whole packets.
     - bench resets, port unit test
   * - S5
     - A clk_dsp reset cut a report already on ``pkt_out``.
     - medium
     - Each report is copied whole into a clk_sys output buffer, reset by
       ``rst_sys_n`` alone.
     - bench resets, port unit test
   * - S6
     - At F = 8 or 16 a channel could always land on a symbol without pilots.
     - medium
     - Update slots map to channels through the configured slot map.
     - bench workload (F = 16)

Later review of the design found one more fault in the RTL, which the
reference model's random runs showed: when ``RUN`` fell after the tracker had
answered an NCO request, the channel stayed in flight and its updates
stopped. The sequencer now hands such an answer back, as the
specification's sections Pilot tracker and Transform engine and sequencer
describe, and the bench's loops run clears ``RUN`` twelve times in mid-traffic.

Revision B
----------

The floorplan of revision B (the floorplan document, section Revision B) was
reviewed in the same way, by a reviewer who had only the requirements and
that section. Its findings are B1 to B11.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The core loses 39 rows (878.56 to 984.64 um), but the plan counted the
       37 rows between the two die edges, so about 400 cells of the two rows
       along the old core edge had no destination.
     - high
     - The strip is taken in core coordinates. The placement step displaces
       every cell east of the notch's west edge below the new core edge
       (7,588 cells on revision A's final database).
     - revision B placement log (FLW-0081), ``make check-floorplan-b``
   * - B2
     - The rows span both legs, so removing whole rows would remove the
       elbow's sites west of the notch as well.
     - medium
     - The outline step cuts the 39 rows at x = 1,260.40 um and puts taps at
       their new ends.
     - revision B outline log (FLW-0073, FLW-0074), ``make check-floorplan-b``
   * - B3
     - With the tree and hold buffers out, the band over the notch and the
       elbow come to about 60% and 62% at placement, before the tree and the
       repairs add about 22,000 um2.
     - high
     - Closed in release 1.1. Revision A's repairs after its placement are
       taken back before revision B is placed, and the placement runs to 5%
       overflow; release 1.0 left the band over the notch at 59.6% and the
       elbow at 60.5%. Revision B now also takes back the repeaters of
       revision A's placement and buffers its own wires after placing, and
       revision A's scan_en tree is planned: the bands stand at 56.8% and
       57.9%, the fullest 100 um bin at 66.7%.
     - ``make check-floorplan-b``, records of the second ECO round, of
       revision B placed on revision A's placed cells and of the area
       recovery
   * - B4
     - About 31,000 um2 of displaced logic had no checked destination, and a
       band average hides full spots.
     - high
     - The floorplan check of revision B also measures the cells in 100 um
       bins over the whole core against their free sites, at most 69%
       (revision A's fullest bin, 62%, over nine tenths).
     - ``make check-floorplan-b`` (bins item, seen to fail at a 60% limit)
   * - B5
     - The band measure counts the rowless margin along the die edge and
       taps in its area, which flatters it by about two points.
     - medium
     - The bins item counts the free row sites, taps excluded. The band
       items stay as revision A measures them, so that both revisions are
       held to the same rule.
     - ``make check-floorplan-b``
   * - B6
     - The routing height along the notch's west edge falls by 31%, and the
       elbow's congestion was not checked before the tree.
     - medium
     - Measured. Global routing leaves 9,988 gcells over the router's target
       (revision A 6,291) and no edge short of free tracks. Capping the
       placer's room for routes at 60% failed global routing round
       ``u_sb0``. The nets round the corner are counted at placement, and
       revision B's routing ends by routing again every net within a tenth
       of the slew limit, the scan enable nets included.
     - revision B placement log (FLW-0086), routing log (FLW-0088), sign-off
       electrical
   * - B7
     - Antenna diodes are not among the changes that the ECO rule allows,
       and a cloned register would break the frozen chains.
     - medium
     - Sign-off's frozen logic item takes diodes as physical cells. It
       refused the setup repair's rebuilt logic (``remap``), so revision B's
       repairs run with ``-skip_pin_swap`` and the check passes. No step
       copies registers, and every scan flop of revision B is in revision
       A's chains, in order.
     - sign-off frozen, ``make check-floorplan-b`` (chain order, chained flops)
   * - B8
     - The sample capture registers stand 106 um closer to their pins and
       get a new tree, so their hold and latency were not derived again.
     - medium
     - The sample port's slack of both revisions is compared in the
       floorplan document (hold at ff 0.229 ns on A, 0.161 ns on B, with a
       minimum input delay of 0). Sign-off gives a clock latency of 3.92 ns
       and a port skew of 0.17 ns on B against 3.89 ns and 0.21 ns on A, and
       its clocks check holds the port registers to the mean arrival.
     - sign-off slack and clocks, floorplan document (revision B, pins)
   * - B9
     - Figures were rounded loosely (53.6% stated as 53.7%), and the
       utilization of 46.35% was called about 47% with no tolerance.
     - low
     - The document gives 46.3% and the check's range of 46% to 60%.
     - ``make check-floorplan-b`` (utilization)
   * - B10
     - The scan check counted each chain's flops but not their order.
     - low
     - The floorplan check compares each traced chain with revision A's
       chain list, flop by flop.
     - ``make check-floorplan-b`` (chain order, seen to fail on a swapped
       pair)
   * - B11
     - The plan gave no reason why straps cut at the notch keep the drop.
     - low
     - A strap fed from one end has the worst drop of one twice as long fed
       from both ends, and the cut straps are half the die wide.
     - sign-off ir

Register bank clock gates
-------------------------

The clock gates of release 1.2 (the specification, section Clocks, resets
and crossings) were reviewed before their layout by a reviewer outside the
change, who had the requirements, the specification and the change. The
review worked six cases through the RTL, ran the unit testbenches, the
top-level testbench, the four-state check and the scan shift simulation on
the changed design, and timed the gates' enables at the clock tree stage. It
found two serious faults and two minor ones. The six cases held: every enable
is a registered bit or a short decode of one (at least 3.05 ns of setup slack
at the gates at ss), each enable is the old load condition of its bank from
registers of the bank's own domain, no configuration write reaches a gated
bank, a closed gate holds its bank exactly where the multiplexer held it in
capture, the four-state check finds no unknown output with every gate latch
unknown at power-up, and revision B's ECO rebuilds the tree through every
gate.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The FIFO crossing entry of both sign-off configurations named
       ``u_port.u_fifo_in.storage``, which is a wire once each word stands
       behind its own gate, so sign-off found 1,056 crossings with no entry.
     - high
     - The entry names the word registers ``g_word*.stored`` of both FIFOs.
     - sign-off crossings on both revisions
   * - G2
     - The bank gates had no tree behind them, so a gate drove up to 256
       clock pins, with slews of up to 3.1 ns at ss against 0.75 ns.
     - high
     - Each gate drives one level of clkbuf_16, one for each group of at
       most 24 of its registers within 100 um, and a gate whose groups stand
       farther than 200 um away drives them through a clkbuf_16 beside it.
       The tree builder's own trees behind the gates had up to four levels
       and left registers 1.2 ns late. The gated registers stand within
       0.1 ns of their neighbours, and the clock slew passes on revision A.
       On revision B the output buffer's word gates, whose registers lie far
       apart, then broke the slew limit at their buffers' inputs, on routes
       detoured round the port's corner. A gate now drives through one
       clkbuf_16 beside it for each part of its groups whose spanning tree
       is at most 800 um, and clock nets are routed first; the slew passes
       on both revisions.
     - sign-off electrical and clocks on both revisions, run records Bank
       clock gates and Release 1.2 closure
   * - G3
     - Without the enable multiplexers the netlist fills 39.7% of the frozen
       outline's free area (44.1% on revision B), below the 42% that the
       outline was derived from, and the floorplan accepted any smaller
       netlist with a warning.
     - low
     - The floorplan keeps the frozen outline for a smaller netlist but
       stops below 38%, and the specification and revision B's
       configuration give the new figures.
     - ``make floorplan``, ``make check-floorplan-b`` (utilization)
   * - G4
     - The specification and the review record did not describe the gates,
       and no record gave the power report that the RTL freeze rule asks
       for as the reason for the change.
     - low
     - The specification lists the 81 gates with their enables, and the run
       record Bank clock gates gives the report before and after.
     - document

Outline of release 1.3
----------------------

Release 1.3 derives the outline again from the frozen netlist, at 2,531.84 by
1,708.16 um (the specification, section RTL freeze). A reviewer who had no
part in the change worked it through the new revision A's placed and routed
databases and release 1.2's layouts of both revisions, before revision B was
built on the new outline, and stopped at six findings. The cases that came
out fine were the macro rows and halos, revision B's strip against
``u_sb0`` (291.9 um clear), the 70 packet pins in a west window of 235.3 um,
the grid and its drop, the trunk's regions and hub, and the setup margin,
whose basis was measured at 41.7% of the free area.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The notch shrinks by 19.04 um on revision A and 24.48 um on
       revision B (2.5% of the area for the filter's second path), and the
       north, packet and sample pins move, while the specification still
       kept the outline for any netlist above 38% and the integration notes
       gave the old figures.
     - high
     - The specification's RTL freeze section freezes the new outline with
       its figures. The integration notes give the new notch, pins and
       feeds, and what changes for the chip against release 1.2.
     - ``make views`` and ``make check-views`` on the release build
   * - O2
     - Revision B's elbow, which takes the whole height cut, was predicted
       at 60.7 to 61.8% against 60%, and the fullest bin at 68.6 to 70.4%
       against 69%, whose written reason (revision A's fullest bin over
       0.9) no longer gave 69%. Built, it came to 60.8%, 61.4% and 70.3%.
     - high
     - Revision B keeps revision A's cells in the north strip west of the
       gap between the symbol buffers (run record on the notch corner), and
       the bin limit follows its rule from revision A's new fullest bin,
       64.6%, to 72%.
     - ``make check-floorplan-b`` (bands 59.7% and 59.8%, fullest bin
       69.6% on the trial)
   * - O3
     - Revision A's global routes carry twice release 1.2's overflow, the
       north strip more than forced revision B's blockage in release 1.2,
       and revision B's corner was predicted at 145 to 150% of what detailed
       routing can fill.
     - high
     - Measured: no global route of either revision ends with an edge
       short of free tracks, and detailed routing is clean. Revision B's
       corner asks 148%. Keeping the pilot datapath over the notch cleared
       revision A's corner but broke revision B's bands and routes, so the
       corner target stays open.
     - global routing and ``make corner-nets-b``, run record on the notch
       corner
   * - O4
     - The frozen height leaves 1.36 um, about 1,100 um2 of cells, before
       the floorplan stops.
     - medium
     - Kept, since any growth of the frozen RTL needs a reason of its own.
       The specification states the headroom.
     - ``make floorplan``
   * - O5
     - The committed feed points are those of the old outline, up to
       25.7 um above the new die.
     - medium
     - Copied again from the grid steps of both revisions.
     - sign-off rebuilt and drop items on both revisions
   * - O6
     - The documents and comments keep release 1.2's figures.
     - low
     - The specification, the floorplan document, the integration notes and
       revision B's configuration give the new ones.
     - document
