Transform engine and sequencer
==============================

The transform engine (``trk_fft``) runs one 256-point job at a time, one
butterfly a cycle, in place on one half of ``u_bank0`` and ``u_bank1``. The
sequencer (``trk_sched``) decides which job comes next. It asks capture for
each period's channel window, queues the windows that capture completes
together with one hypothesis credit a period, fetches a channel's NCO start
values from the tracker and starts the job on the engine. The sequencer runs on
the free-running ``clk_dsp``. The engine runs on a gated clock that is enabled
by its own ``busy`` or by ``engine_active``.

Issue-slot program
------------------

A job is a program of issue slots, one a cycle. Slot 0 comes exactly 10 cycles
after the cycle of ``job_start``. Stage s runs butterflies b = 0 to 127 in
natural order in slots 128 s + b, so the stages follow each other without a
gap and a channel or hypothesis job ends with slot 1,023. A sync job runs its
stage 7 at half rate: butterfly b of stage 7 issues in slot 896 + 2 b, the odd
slots issue nothing, and the job ends with slot 1,151.

Each slot reads the butterfly's two elements on port 1 of both banks, and both
results are written back to the same words on port 0, presented exactly 8
cycles after the slot. Stage 0 reads no bank. Its operands come from the
stage-0 source of the job's kind (the rotator for channel and sync jobs, the
correlator for hypothesis jobs), which is asked for them 9 cycles ahead of the
slot so that they arrive when bank data would. Request n (``s0_req`` with
``s0_index`` = n) is made in cycle c + 1 + n for a job started in cycle c, and
its data are taken in cycle c + 13 + n, which is ``SRC_LATENCY`` after the
request and 3 cycles after slot n. Forward jobs use the twiddle C(k) - j S(k)
and hypothesis jobs use the conjugate.

.. list-table:: Pipeline of the butterfly issued in slot t
   :header-rows: 1

   * - cycle
     - engine
     - memory wrapper
   * - t - 9
     - stage 0 only: ``s0_req`` for element n = b
     -
   * - t - 1
     - program counter holds slot t, bank words are formed
     -
   * - t
     - read request on port 1 of both banks (stages 1 to 7)
     - request registered at the macro pins
   * - t + 1
     -
     - macro samples the request
   * - t + 2
     - twiddle index and operand selects registered
     - read data after the falling edge, registered at the dout pins
   * - t + 3
     - operands from the banks or the source, A + B and A - B, twiddle
       table and conjugation
     - read data valid
   * - t + 4
     - product stage 1, eight partial products of D and W
     -
   * - t + 5
     - product stage 2, the two sums of D W
     -
   * - t + 6
     - round, scale and saturate
     -
   * - t + 7
     - write carry, each result steered to its bank
     -
   * - t + 8
     - write request on port 0 of both banks, or for a sync job's stage 7
       the ``u_sync`` write of bin bitrev8(2 b)
     - request registered at the macro pins
   * - t + 9
     - sync job's stage 7 only: the ``u_sync`` write of bin bitrev8(2 b) + 128
     -

The twiddle is split into an unsigned low half and a signed high half, so each
of the eight multiplies of product stage 1 is 17 by 9 bits. Product stage 2
adds the halves and forms D_I W_I - D_Q W_Q and D_I W_Q + D_Q W_I exactly, and
the round-and-scale stage adds 2^(TW-1), shifts by TW and saturates each
component to 16 bits. A full-scale corner pair at 45 degrees (elements 32 and
160 of stage 0 holding 32,767 + j 32,767 and -32,768 - j 32,768) gives a
real part of 46,339 before saturation and 32,767 after it. The engine itself is about
5,100 cells at a twiddle width of 16 in a first synthesis at the slow corner.

Bank mapping
------------

Element i of a job lives in bank parity(i) at word {half, i[7:1]}, where half
alternates from job to job. The top element of butterfly b in stage s is b
with a 0 inserted at bit 7 - s, and the bottom element has a 1 there, so the
two elements always differ in parity and sit in different banks. The parity
of the top element equals the parity of b, which steers the read data and the
results between the banks.

For example, butterfly 45 (0101101) of stage 2 issues in slot 301. Inserting
0 and 1 at bit 5 gives elements 77 (01001101) and 109 (01101101), with
twiddle index k = (45 mod 32) x 4 = 52. With half 1, element 77 (parity 0) is
read from and written to word 166 of ``u_bank0``, and element 109 (parity 1)
word 182 of ``u_bank1``.

Read-after-write distance
-------------------------

Because every stage runs in natural order, an element written by stage s is
read by stage s + 1 at least 56 cycles after its write request, counted from
the write on port 0 to the read on port 1. The closest case is element 64,
written by butterfly 64 of stage 0 (write in cycle 72 of the job's slots) and
read by butterfly 0 of stage 1 (read in slot 128). The half-rate stage 7 of a
sync job only widens the distance, and the readout reads each word at least
120 cycles after stage 7 wrote it. The wrapper needs one cycle (a write
presented in cycle c is seen by a read from cycle c + 1), so the program has
55 cycles of margin.

Across a job boundary the next job writes the other half. Its stage 0 writes
start 8 cycles after its slot 0, right behind the last stage-7 writes of the
job before, so port 0 of each bank takes at most one write a cycle at every
boundary.

Readout
-------

The readout of a channel or hypothesis job starts in the cycle after its last
slot and reads port 1 while the next job runs stage 0, which reads no bank.
Readout word w (0 to 127) is requested in cycle L + 1 + w, where L is the last
slot, and both banks are read at word {half, w}. For a job started in cycle c,
``ro_valid`` is high for the 128 cycles c + 1,038 to c + 1,165.

.. list-table:: Readout word w
   :header-rows: 1

   * - output
     - value
   * - ``ro_k``
     - k = bitrev7(w), so k runs 0, 64, 32, 96, 16, ...
   * - ``ro_lo``
     - bin k, element 2 w, from the bank of parity(w)
   * - ``ro_hi``
     - bin k + 128, element 2 w + 1, from the other bank
   * - ``ro_kind``
     - the job's kind, held until the next readout

A sync job has no readout. Its stage 7 writes one bin a cycle to ``u_sync``
on ``sync_wr_en``, ``sync_wr_addr`` (the bin index) and ``sync_wr_data``, from
cycle c + 914 to c + 1,169.

Engine status
-------------

.. list-table::
   :header-rows: 1

   * - output
     - definition
   * - ``job_ready``
     - High in cycle c when a ``job_start`` in c is accepted, its slot 0 then
       being c + 10. It is high while the engine is idle, and during a job it
       rises exactly 9 cycles before the job's last slot, so a job started in
       that cycle follows with no idle slot. Once high it stays high until a
       ``job_start``, and it is low from the cycle after one. Back to back,
       jobs start every 1,024 cycles after a channel or hypothesis job and
       every 1,152 cycles after a sync job.
   * - ``ro_busy``
     - High from the cycle after the ``job_start`` of a channel or hypothesis
       job to the cycle after its last ``ro_valid``, which is one cycle of
       overlap with the rotator's ``ramp_busy``.
   * - ``busy``
     - High while a job is launching or issuing, a slot is in the pipeline, a
       bank or ``u_sync`` request is presented, or a readout is pending or in
       progress. Every engine output that pulses is covered, so the gated clock
       always gives the edge that clears it.

Sequencer
---------

At every period tick (``tb_period_tick``, with ``tb_period`` = j already
counting the new period), the sequencer asks capture for the channel window of
period j + 1. That window belongs to update slot u = (j + 1) mod 16, whose
channel is ``cfg_slot_map`` nibble u. It is requested when the slot is valid
in ``cfg_slot_valid`` and the channel is active in ``chan_active``, with the
channel's integer timing from ``chan_offset`` as ``win_req_offset``. A channel
in pull-in (``pullin_valid``) takes the window instead. If the slot map's
channel was valid, active and a different channel, it gets a coast request
(``coast_valid``, ``coast_chan``, ``coast_period`` = j + 1), held until
``coast_ready``. An unanswered window request is replaced at the next tick.

Capture reports each completed window on ``win_done_*``, and the sequencer
keeps it in a queue of four entries, one for each window slot, in completion
order. At each tick while ``cfg_acq_en`` is set, a hypothesis credit is added,
up to three. Credits start once the correlator has shown a spectrum
(``acq_ready``) and go on through the sync jobs that rewrite it, during which
``acq_ready`` is low. A hypothesis is due while there is a credit and
``acq_ready`` is high.

The next job is chosen by these rules, in order:

1. After a channel job, a due hypothesis is next.
2. After a channel job with no hypothesis due, nothing starts until both
   ``ro_busy`` and ``ramp_busy`` are low.
3. Otherwise the oldest sync window is next, then the oldest channel window
   once its NCO values are held, then a due hypothesis.
4. A hypothesis that directly follows a sync job starts no earlier than 24
   cycles after the sync job's last slot.

The choice is registered a cycle ahead as a candidate, and ``job_start`` is the
candidate qualified by ``job_ready``, so a job starts in the first cycle the
engine is ready. For rule 4 the sequencer counts the cycles since
``job_ready`` rose, which is 9 cycles before the sync job's last slot, and
chooses the hypothesis once 32 have passed, so its ``job_start`` comes 24
cycles after that slot at the earliest.

The NCO start values of the oldest queued channel window are fetched ahead of
its job: ``nco_req_valid`` with ``nco_req_chan`` and ``nco_req_period`` is
held until ``nco_rsp_valid``, and the values are held for the job. A request
already made when the queue is cleared still waits for its response, which is
then dropped. The tracker keeps a channel in flight from its answer until the
job's write-back, so a dropped answer, whether it arrives after the clear or
was already held, is handed back with a one-cycle ``nco_cancel`` pulse and its
channel on ``nco_cancel_chan``.

.. list-table:: Job values in the ``job_start`` cycle
   :header-rows: 1

   * - job
     - ``job_period``
     - ``job_phase``, ``job_freq``, ``job_rate``, ``job_tau``
   * - channel
     - the window's period
     - the tracker's NCO values
   * - sync
     - ``tb_period``
     - 0, 0, ``acq_sync_rate``, 0
   * - hypothesis
     - ``tb_period``
     - all 0

``engine_active`` is high while a candidate, a queued window or a due
hypothesis waits, so it is already high in every ``job_start`` cycle. It stays
high from ``job_start`` until the engine is ready again with ``ro_busy`` and
``ramp_busy`` low, and then for 32 more cycles, which covers the last
``u_sync`` writes (17 cycles after ``job_ready`` rises) and the units' own
pipelines after the readout. Nothing starts while ``cfg_run`` is low or
``tb_locked`` is low. Either clears the queue, the credits and a pending
window request, and a job already started runs to its end.

In a first synthesis at the slow corner the sequencer is about 1,600 cells,
of which 426 are flops, mostly the queue's window periods and the held NCO
values.

Queue throughput
----------------

The queue was run with the real capture, sequencer and engine under a
continuous sample stream, with models of the rotator (slot release 8 cycles
after the last stage-0 request, ``ramp_busy`` to 6 cycles after the last
channel bin), the tracker (NCO values 20 cycles after the request) and the
correlator (``acq_ready`` low from a sync job's start to its last write).
Every update slot was valid, so a frame of F periods carries F channel jobs,
F hypotheses and one sync job. Three patterns of channel timing were used:
spread over the symbol, all at 287 samples, and alternating between 287 and 0
so that successive windows overlap by 255 samples.

At F = 5, with the sync window at every 12th offset from 0 to 287 samples and
each timing pattern (75 runs of 16 frames), the engine kept up in every run.
Each frame gave 5 channel updates and 5 hypotheses, 2,304 cycles each. No
window was dropped, at most 3 window slots were in use and at most one credit
waited.

.. list-table:: Worst cases found at F = 5
   :header-rows: 1

   * - figure
     - worst case
     - where
   * - lag of a channel window, from ``win_done`` to ``job_start``
     - 3,219 cycles
     - alternating timing, any sync offset
   * - lag of a sync window
     - 2,054 cycles
     - spread timing, sync offset 192
   * - window slots in use
     - 3
     - spread and alternating timing
   * - hypothesis credits waiting
     - 1
     - every run

The channel lag is longest with alternating timing because two windows then
complete within one sample of each other, once every two periods, and the
second waits for a sync job, the first channel job and its hypothesis. With
evenly spread windows it is at most 2,448 cycles. Runs at F = 6, 8 and 16 gave
no larger figures. The tracker's NCO latency adds directly to the lag of a
channel window when the engine is idle, and during pull-in the tracker may
hold its answer until the previous update of the same channel is done, which
these runs do not model.

Assertions
----------

The RTL carries these assertions. They cover finding R5 of the design review,
and the unit tests check R9.

.. list-table::
   :header-rows: 1

   * - unit
     - assertion
   * - engine
     - ``job_start`` only with ``job_ready``, and a job is loaded only into an
       idle program counter or after the last slot
   * - engine
     - port 1 of the banks never gets a butterfly read and a readout read in
       one cycle, and ``u_sync`` never gets two writes in one cycle
   * - engine
     - every bank write is presented exactly 8 cycles after an issue slot, to
       the words that slot read, and every ``u_sync`` write 8 or 9 cycles after
       a stage-7 slot of a sync job
   * - engine
     - no word is read in the cycle of its write, nor in the 7 cycles before
       it by a later slot
   * - sequencer
     - a completed window always finds a free queue entry
   * - sequencer
     - ``nco_rsp_valid`` only answers a request, and a channel job starts only
       with the NCO values of its own window
   * - sequencer
     - the tracker takes a coast request before the next one is due

Unit tests
----------

``make -C tests/unit/engine`` lints both units and runs three simulations built
with Verilator, each well under a minute. The transform test runs the engine
on its gated clock against the real memory wrappers with the kit's SRAM and
inverter models, with a stage-0 source model that drives noise outside its
data cycles. It checks 20 jobs bit for bit against the model's transform
(model/fft.py), including the 45-degree corner pair in both directions, random
corner inputs, every pair of job kinds back to back, a 3,000-cycle idle gap
and a reset in the middle of a job. It checks the cycle of every request,
readout word and ``u_sync`` write, and measures the closest re-read at 56
cycles. The sequencer test drives the queue rules, the credits, the NCO fetch,
the window and coast requests and the clearing of the queue against the real
engine, and checks that ``engine_active`` is high whenever the engine or the
rotator sends anything. The load test runs eight of the throughput cases
above. Each check was seen to fail on a deliberately broken copy of the RTL.
The inputs and expected results of the transform test are written by
tests/cases/engine/gen_fft_cases.py.
