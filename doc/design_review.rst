=============
Design review
=============

The plan was reviewed twice before and during design. Each reviewer had
only the requirements and the plan, worked concrete cases through it, and
reported faults with a failing case. The first review's findings are R1 to
R13, and a second review added cases S1 to S6. The table gives each case, the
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
