Acquisition correlator
======================

The correlator (``trk_acq``) searches the sync symbol for new signals. Once
a frame the engine turns the sync window into a spectrum and writes it into
``u_sync``. Once a symbol period the engine runs a hypothesis job, for which
the correlator feeds stage 0 with the sync spectrum times the conjugate of a
bin-shifted replica. The inverse transform of that product comes back on the
readout, where the correlator finds the peak, its position and the noise sum
and decides whether the hypothesis detects. A detection is followed by its
two neighbouring shifts, and then by a detection report.

The unit is built from a product lane for each half of the spectrum
(``trk_acq_lane``), the peak search (``trk_acq_peak`` with two
``trk_acq_magnitude``), the detection test (``trk_acq_detect``), the
hypothesis and rate stepping (``trk_acq_search``) and the report output
(``trk_acq_report``). It runs on its own clock gate and keeps ``busy`` high
while a request, a product, a readout word, a test or a report is in flight,
and for one cycle after ACQ_EN changes.

Product lanes
-------------

For each stage-0 request n of a hypothesis job (q, s), lane 0 forms product n
and lane 1 product n + 128 as the specification's Correlator section defines
them. Lane 0 reads ``u_sync`` word n and ``u_replica`` word
256 q + ((n - s) mod 256) on port 0. Lane 1 reads ``u_sync`` word n + 128 and
``u_replica`` word 256 q + ((n + 128 - s) mod 256) on port 1, whose bin is
lane 0's with bit 7 inverted. Requests of channel and sync jobs are ignored,
and the memories are not read for them.

A 16 x 16 product takes two stages. The replica component is split into a
signed high byte and an unsigned low byte. The first stage sums the pairs of
16 x 8 products that belong to the real and to the imaginary part, and the
second stage joins the two halves with an 8-bit shift, adds the rounding half
(2^14) and drops 15 bits. The sum spans 33 bits, so the scaled value spans 18
bits and is saturated to 16 in the last stage. For example, S = R =
(-32,768, -32,768) gives a real part of 2^31, which scales to 65,536 and
saturates to 32,767.

The request is delayed by four registers so that the products reach the
engine exactly ``SRC_LATENCY`` cycles after ``s0_req``. A delay on the 7-bit
index costs far fewer flops than one on the 64-bit products.

.. list-table:: Lane pipeline, for a request in cycle r
   :header-rows: 1

   * - cycle
     - stage
   * - r
     - ``s0_req`` and ``s0_index`` arrive
   * - r + 1 to r + 4
     - request delay
   * - r + 5
     - memory requests registered and presented to both wrappers
   * - r + 8
     - read data at the wrapper outputs (``SRAM_READ_LATENCY``)
   * - r + 9
     - read registers
   * - r + 10
     - first multiply stage, sums of 16 x 8 products
   * - r + 11
     - second multiply stage, rounded and scaled
   * - r + 12
     - saturated products on ``s0_a`` (n) and ``s0_b`` (n + 128)

Memory ports
------------

.. list-table::
   :header-rows: 1

   * - memory
     - port 0
     - port 1
   * - ``u_sync``
     - sync job writes, lane 0 reads
     - lane 1 reads
   * - ``u_replica``
     - replica configuration writes, lane 0 reads
     - lane 1 reads

The engine's sync writes (``sync_wr_en``, one word a cycle) reach ``u_sync``
port 0 in the cycle they arrive, muxed with lane 0's registered read. The
engine's queue rules keep every hypothesis read clear of a sync job's writes,
and an assertion in the unit checks that the two never meet in one cycle.

Replica writes arrive on ``cfgw_*`` with the replica target. ``cfgw_ready``
is low in every cycle whose next cycle holds a lane 0 read, so a write is
accepted only when port 0 is free in the next cycle, where the write reaches
the wrapper. A hypothesis job reads for 128 consecutive cycles, so a write
waits at most 128 cycles. Lane 1 reads in the same cycles as lane 0, so a
write never meets a port 1 read of the same word. A replica write with
address bit 9 set is accepted and dropped. ``cfgw_ready`` does not depend on
the target, and the port reads it only for the replica.

Peak search
-----------

The readout gives outputs k and k + 128 in each of 128 cycles, with k in
bit-reversed order. Each output's magnitude is
``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``. Because an absolute value is at most
32,768 the magnitude is at most 49,152 and takes 16 bits, and the noise sum
of 256 magnitudes is at most 12,582,912 and takes 24 bits.

Words arrive out of natural order, so a tie is settled by position, never by
arrival. Of k and k + 128 the larger wins, and k on a tie. Against the
running peak, a word wins if its magnitude is larger, or equal with a lower
position. The peak search also keeps the magnitude at the detected position
of the last detection, which is what a neighbour hypothesis records.

.. list-table:: Readout pipeline, for a readout word in cycle c
   :header-rows: 1

   * - cycle
     - stage
   * - c + 1
     - readout registers, words of hypothesis jobs only
   * - c + 2
     - absolute values
   * - c + 3
     - magnitudes
   * - c + 4
     - larger of the pair, pair sum, neighbour position match
   * - c + 5
     - running peak, position, noise sum and neighbour magnitude

Detection test
--------------

A hypothesis detects when peak x 65,536 > ``ACQ_THRESHOLD`` x noise sum. The
16 x 24 bit product is formed one threshold bit a cycle with a 25-bit adder,
and then compared with the peak shifted by 16 bits. The outcome is ready 23
cycles after the readout's last word, which is long before the next readout.

For example, a threshold of 2,048 asks the peak to exceed 1/32 of the noise
sum. A peak of 20,000 over a noise sum of 640,000 gives 1,310,720,000 on both
sides and does not detect. With a noise sum of 639,999 it detects. With a
threshold of 65,535 only a readout whose other 255 outputs are all zero can
detect.

Search order
------------

Each hypothesis job takes its hypothesis when it starts. Regular hypotheses
step the shift from ``SHIFT_MIN`` through ``SHIFT_COUNT`` values and then move
to the next sequence in ``SEQ_MASK``. Shifts are 8-bit two's complement and
wrap. A detection is known 23 cycles after its readout, and the next two
hypothesis jobs to start after that take the lower neighbour (q, s - 1) and
the upper neighbour (q, s + 1). Each records its magnitude at the detected
position p. The regular search then resumes where it left off.

A regular hypothesis that detects is taken only while no other detection is
in progress, that is from its result until its report is accepted. Neighbour
hypotheses are not tested for detection. A hypothesis job can start before
the previous hypothesis's readout, so a regular hypothesis may already run
when a detection is taken, and the neighbours then follow it. The unit keeps
records of two hypotheses in flight, which is enough because a readout ends
during the next job's stage 0.

.. list-table:: Example with SHIFT_MIN = -2, SHIFT_COUNT = 3, SEQ_MASK = 3
   :header-rows: 1

   * - job
     - hypothesis (q, s)
     - outcome
   * - 1
     - (0, -2)
     -
   * - 2
     - (0, -1)
     -
   * - 3
     - (0, 0)
     - detects with its peak at position 125
   * - 4
     - (0, -1), lower neighbour
     - records its magnitude at 125
   * - 5
     - (0, 1), upper neighbour
     - records its magnitude at 125, the report goes out
   * - 6
     - (1, -2)
     - detects with its peak at position 3
   * - 7
     - (1, -1)
     - had started before job 6's result, detects but is not taken
   * - 8
     - (1, -3), lower neighbour
     -
   * - 9
     - (1, -1), upper neighbour
     - the report goes out
   * - 10
     - (1, 0)
     -

With both sequences disabled (``SEQ_MASK`` of 0) the correlator never reports
``acq_ready``.

Rate hypotheses
---------------

The correlator gives the sequencer the rate of the next sync job on
``sync_rate``, which is ``RATE_START`` + i x ``RATE_STEP`` for rate index i.
At each sync job's start, i becomes the rate index of the new spectrum and
steps by one, wrapping at ``RATE_COUNT`` (0 counts as 1). While ACQ_EN is
low, i stays 0.

``sync_rate`` comes from a register, so that the sequencer and the rotator
have the whole cycle for it. It changes two cycles after a sync job's
``job_start``, and it is brought up to date in the cycle after ACQ_EN is set.
The product i x ``RATE_STEP`` is kept as a running sum, so the three rate
registers must be written while ACQ_EN is low.

A sync job that starts between a detecting hypothesis and its upper
neighbour replaces the spectrum, and the neighbours then see the next
frame's sync symbol with the next rate hypothesis. The report marks this
case, since the neighbour magnitudes are then not comparable with the peak.

Enable and readiness
--------------------

``acq_ready`` is high while ACQ_EN is set, at least one sequence is enabled,
and a sync spectrum is complete. A spectrum is complete after the 256th write
of a sync job that started while ACQ_EN was set, so ``acq_ready`` is low from
a sync job's start until the cycle after its last write. Clearing ACQ_EN
opens the clock gate through ``busy`` and clears the search: the spectrum
becomes incomplete, the rate index and the search position go back to the
start, a detection in progress is dropped, and hypotheses still in flight
complete without being counted. A report already started is still sent.

``stat_hypotheses`` counts hypotheses that complete while acquisition stays
enabled, neighbours included. ``stat_detections`` is the ``DETECTIONS``
count (see the interface specification, Registers).

Detection report
----------------

The report (type 2) is a header and five words on ``rpt_*``. Each word stays
on ``rpt_data`` until ``rpt_ready`` takes it, and ``rpt_last`` marks the
fifth word.

.. list-table:: Detection report
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - 31:28
     - 2, detection report
   * -
     - 27:24
     - 5, words that follow
   * -
     - 23
     - 1 when a sync job started between the detecting hypothesis and its
       upper neighbour
   * -
     - 22
     - sequence q
   * -
     - 21:16
     - rate index of the detecting hypothesis's sync spectrum
   * -
     - 15:8
     - shift s, two's complement
   * -
     - 7:0
     - peak position p
   * - 1
     - 15:0
     - peak magnitude
   * - 2
     - 23:0
     - noise sum
   * - 3
     - 15:0
     - magnitude at p of hypothesis (q, s - 1)
   * - 4
     - 15:0
     - magnitude at p of hypothesis (q, s + 1)
   * - 5
     - 31:0
     - symbol period of the detecting hypothesis (``job_period``)

Bits not listed are 0. For example, a detection of (1, -2) on a spectrum of
rate index 0 with its peak at position 3, with a sync job before its upper
neighbour, has the header 0x25C0FE03.

Verification
------------

The unit testbench drives the correlator as the engine and the port would,
with the kit's SRAM models behind ``trk_sram`` and the clock gate built as
the top level builds it, while the engine's activity is kept to the cycles
in which it sends requests, readout words or sync writes. It checks every
product bit for bit against the reference model at exactly
``SRC_LATENCY``, the cycle of every memory read, each peak search result, the
reports word by word under random back-pressure, ``sync_rate`` at every sync
job, ``acq_ready``, the statistics and the final replica contents. Its cases
cover saturating corners and products of exactly half an LSB, ties in both
orders of arrival, the threshold at its edge, a detection while another is in
progress, a sync job between neighbours, replica writes held during reads and
mixed with writes for other targets, ACQ_EN cleared with a hypothesis in
flight, and the rate index wrapping.
