Symbol capture and rotator
==========================

Capture (``trk_capture``) counts the filter's samples into symbol periods and
frames, cuts the windows that the sequencer asks for and the frame's sync
window, and writes them into the two symbol buffers ``u_sb0`` and ``u_sb1``.
The rotator (``trk_rotator``) reads a window back for the engine's stage 0,
removes the carrier from every sample, and during a channel readout removes
the fractional timing from the bins. Capture runs on a clock gated by
``RUN`` or its own ``busy``, the rotator on one gated by ``engine_active`` or
its own ``busy``.

Time base
---------

``smp_valid``, ``smp_data`` and ``smp_mark`` go straight into flops at the
pins, so the whole input budget of 7.55 ns (12.2 ns less 4.3 ns of input
delay and 0.35 ns of uncertainty) is wire. The data flops load only with
``smp_valid`` and then hold the sample until the next one, which is at least
8 cycles later and long after its last buffer write.

In the cycle after the pins, the time base counts the sample. It keeps the
position of the last counted sample in its period (0 to 287), ``tb_symbol``
and ``tb_period``. A sample is counted while ``RUN`` is set and the time base
is locked, or when it carries the mark. The mark is expected with the sample
after position 287 of the last symbol of a frame, so a mark there changes
nothing. A mark anywhere else, and the first mark after reset or after
``RUN`` was low, makes its sample position 0 of period 0 and symbol 0, sets
``tb_locked``, and drops every window that is open or still waiting for its
first sample. Without a mark the time base runs on. Samples are ignored while
the unit is in reset, and ``RUN`` low clears ``tb_locked`` and drops every
window that is not finished.

``tb_period_tick`` is high for one cycle, two cycles after the first sample
of each period is on the pins, and ``tb_period`` and ``tb_symbol`` show the
new period from that cycle on. The following example uses a frame of 5
symbols (1,440 samples) and counts samples from the first mark.

.. list-table:: Mark handling, frame of 5 symbols
   :header-rows: 1

   * - sample
     - mark
     - effect
     - tb_period, tb_symbol
   * - 0
     - yes
     - lock, tick
     - 0, 0
   * - 288
     - no
     - tick
     - 1, 1
   * - 1,440
     - yes
     - expected place, time base kept, tick
     - 5, 0
   * - 2,880
     - no
     - missing mark, time base runs on, tick
     - 10, 0
   * - 3,000
     - yes
     - position 120 of period 10, restart, windows dropped, tick
     - 0, 0
   * - 3,288
     - no
     - tick
     - 1, 1

A mark at the start of a period that is not the start of a frame also
restarts the time base.

Windows
-------

During period j the sequencer asks for channel c's window of period j + 1
with ``win_req_chan`` and the channel's integer timing t on
``win_req_offset``, and holds the request until ``win_req_ready``. The window
belongs to the period after the one shown on ``tb_period`` when the request
is taken, and holds samples 288 (j + 1) + t + 32 + n, for n = 0 to 255,
counted from the lock. Capture keeps three channel window handlers. A taken
request waits in a free handler as a count of the samples to its first one,
319 + t less the position of the last counted sample. ``win_req_ready`` is
high while the time base is locked, ``RUN`` is set and a handler is free, except
in the four cycles in which the time base and the channel handlers work on a
sample, so a request is taken within 5 cycles. Three handlers are enough for one request each period, since
the windows of periods j and j + 1 can both still be waiting or open when the
request for j + 2 comes.

The sync window of a frame holds frame samples ``SYNC_OFFSET`` + n for
n = 0 to 255 and has a handler of its own.

After the time base counts a sample, the four handlers act on it in turn,
one a cycle, and each writes the sample into its window when the window is
open. Every write goes out registered, so ``u_sb0`` and ``u_sb1`` see at most
one write a cycle and at most four for each sample.

.. list-table:: Handling of one sample, in cycles after it is on the pins
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - pin registers hold the sample, the time base counts it
   * - 2
     - channel handler 0, ``tb_period_tick`` if the sample starts a period
   * - 3
     - channel handler 1
   * - 4
     - channel handler 2
   * - 5
     - sync window handler
   * - 3 to 6
     - each handler's buffer write presented, ``win_done_*`` for a window
       that took its last sample

Slots
-----

A window takes the lowest free of the four slots at its first sample, and
when no slot is free it is dropped and ``stat_window_drops`` counts it. The
count stops at 65,535. Sample n of slot s is written to ``u_sb0`` word
128 s + n for n below 128 and to ``u_sb1`` word 128 s + n - 128 otherwise.
When windows start on the same sample, channel windows take their slots
before the sync window.

``win_done_valid`` pulses in the cycle in which the write of a window's
sample 255 is presented to the buffer, so every read presented after it sees
the whole window. It carries the slot, ``win_done_sync``, the channel (0 for the sync window) and
the window's period. For a channel window that is the period it was asked
for, and for the sync window it is the first period of its frame. The slot
is then held until the rotator names it on ``slot_release_*``. A dropped
window gives no ``win_done``, and neither does a window cut by a restart or by
``RUN`` low. Held slots stay held across a restart. ``RUN`` low frees them,
because the sequencer clears its queue then and would never start their jobs.
A job already started still reads its slot to the end, so ``RUN`` must stay
low for at least 256 cycles before it is set again.

As an example of overlap, take a frame of 5 symbols, a sync offset of 40,
and slot 0 held by a window that the engine has not yet read. The sequencer
has asked for channel windows of period 9 with t = 287 and of period 10 with
t = 0, so they overlap by 255 samples, and the frame that starts at period 10 opens
its sync window 8 samples later.

.. list-table:: Three open windows, samples counted from the lock
   :header-rows: 1

   * - window
     - samples
     - slot
     - sample 2,950 goes to
   * - channel, period 9, t = 287
     - 2,911 to 3,166
     - 1
     - ``u_sb0`` word 167 (n = 39)
   * - channel, period 10, t = 0
     - 2,912 to 3,167
     - 2
     - ``u_sb0`` word 294 (n = 38)
   * - sync, frame at period 10
     - 2,920 to 3,175
     - 3
     - ``u_sb0`` word 414 (n = 30)

A timing that drifts up through the symbol boundary gives such a pair of
windows once, and a timing that drifts down skips a symbol once. In both
cases each window holds whole useful samples of the channel's own symbol.

Rotator lanes
-------------

Lane 0 serves samples 0 to 127 and ``u_sb0``, lane 1 samples 128 to 255 and
``u_sb1``. Each lane has a 32-bit phase and frequency accumulator, the phasor
table and a complex multiplier. On ``job_start`` of a channel or sync job the
rotator takes the slot, the rate, and, for a channel job, ``job_tau``, which it
keeps for that job's readout. Both lanes load ``job_phase`` and ``job_freq``.
In the next cycle lane 1 skips its first 128 samples, adding 128 f0 +
8,128 r to its phase (8,128 r is formed when the job starts) and 128 r to
its frequency. Requests of hypothesis jobs are ignored.

Each ``s0_req`` goes through a short delay, so that the buffer read, the
phasor lookup and the multiply end exactly ``SRC_LATENCY`` cycles after the
request. Each accumulator add is a single 32-bit add between flops with only
a load multiplexer after it.

.. list-table:: Lane pipeline, in cycles after ``s0_req`` for sample n
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - request at the ports
   * - 1 to 4
     - request delay
   * - 5
     - read of word 128 slot + n presented to ``u_sb0`` and ``u_sb1``
   * - 7
     - accumulator holds phi(n), index p = (phi + 2^21) >> 22 registered,
       phase += frequency, frequency += rate
   * - 8
     - phasor table read for p, read data valid and registered
   * - 9
     - eight products of the sample by the upper and lower halves of C and S
   * - 10
     - the products summed with the rounding constant 2^(TW-2), shifted
       right by TW - 1
   * - 11
     - saturation to -32,768 and 32,767
   * - 12
     - ``s0_a`` (sample n) and ``s0_b`` (sample n + 128) valid

Splitting C and S into a signed upper and an unsigned lower half keeps each
first-stage product at 16 by TW/2 bits, and the second stage adds four of them
for each output. The sums carry SAMPLE_WIDTH + TW + 1 bits, so nothing wraps
before saturation. A full-scale corner (32,767, 32,767) at phi = 2^29
(p = 128, C = S = 23,170) gives I' = 46,339 before saturation and leaves the
lane as (32,767, 0), and (-32,768, -32,768) leaves it as (-32,768, 0).

The rotator frees the slot with a one-cycle ``slot_release_valid`` 9 cycles
after the request for sample 127, the cycle in which the last read data
sits in the lanes' sample registers. Capture may write the slot again from then
on.

Timing ramp
-----------

For every ``ro_valid`` with ``ro_kind`` of a channel job, lane 0 turns bin k
(``ro_lo``) and lane 1 bin k + 128 (``ro_hi``) by the ramp, and ``bin_valid``,
``bin_k``, ``bin_lo`` and ``bin_hi`` follow 6 cycles later in the same order.
Readouts of other kinds pass no bins. Stage 0 and a channel readout never
meet in the rotator, so both share the lanes' multipliers and output
registers. ``ramp_busy`` is high from the cycle after the first ``ro_valid``
of a channel readout until its last bin has left on ``bin_*``.

The ramp multiplies by C(p) + jS(p), which equals C(-p) - jS(-p), so the
lanes use the same multiplier with the index -p modulo 1,024. With
m_s = k in lane 0 and m_s = k - 128 in lane 1, -p is taken exactly, ties
included, as bits 23:14 of -m_s tau + 2^13 - 1 with tau signed. Only bits
23:0 of that sum count, so its terms are sign-extended to 24 bits and added
modulo 2^24. Lane 0 sums 2^13 - 1 and the product k (-tau), and lane 1 adds
128 tau. Both are formed when the job starts: -tau in 17 bits, since
tau = -32,768 gives 32,768, and lane 1's base 2^13 - 1 + 128 tau in 24 bits.

.. list-table:: Ramp pipeline, in cycles after ``ro_valid``
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - bin pair and k at the ports
   * - 1
     - index -p from k and tau
   * - 2
     - phasor table read, bins delayed
   * - 3 to 5
     - multiply, sum and saturate as in stage 0
   * - 6
     - ``bin_*`` valid

Trial synthesis at the slow corner, before placement, gave about 10,900 cells
for the rotator and 1,100 for capture at a twiddle width of 16, against the
plan's estimates of 10,000 and 900. Both are estimates.

Clock gating
------------

Capture's ``busy`` is high while the time base is locked, while a slot is
held, and for one cycle after a sample reaches the pin registers. Every pulse
that capture sends is set only in one of those states, so its clock always
runs one more cycle to clear it, a release from the rotator is never missed,
and no sample is left in the pin registers when the clock stops.
``win_req_ready`` needs the time base locked, so a request can only be taken
while the clock runs.

The rotator's ``busy`` is high from a channel or sync job's start until its
last request, while any request or bin is in its pipeline, and while
``slot_release_valid`` is high. A job may drop ``engine_active`` after its
last request and still gets every output.

Unit tests
----------

The testbenches in ``tests/unit/frontend`` use ``trk_sram`` with the kit's
SRAM and inverter models and the top level's clock gating, and
``run.py`` there builds and runs both in Verilator. The rotator cases in
``tests/cases/frontend`` are written by their generator from the reference
model, and the run fails when the committed cases no longer match the model.

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
   * - rotator
     - every ``s0_a`` and ``s0_b`` in the request's twelfth cycle, bit for
       bit against the model at high Doppler and rate, random words, full-scale
       corners at 45 and -45 degrees, and ramp phases on ties; every bin of
       the ramp with its latency; the release; hypothesis requests and
       readouts that must leave the rotator alone; ``busy`` with
       ``engine_active`` dropped early
   * - capture
     - every window's 256 words against the samples it must hold, its slot,
       ``win_done`` fields and timing; the time base at every tick; windows
       overlapping by 255 samples with the sync window open too; timings
       drifting up and down through the symbol boundary; random timings and
       sample spacing; drops for want of a slot and their count; missing
       marks, marks off the frame start and off the period start; sync
       offsets 0, 32, 33 and 287; ``RUN`` low with slots held and with a
       marked sample in its cycle; reset in mid-traffic
