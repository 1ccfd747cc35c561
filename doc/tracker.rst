Pilot tracker
=============

The pilot tracker closes the carrier and delay loops of up to 16 channels.
For each channel window that the engine transforms, it scans the pilot
pattern of the symbol in that window, picks the pilot bins out of the
readout and sums them, and then runs one sequential update: three
arctangents give the carrier phase, the frequency change since the last
update and the phase slope across the band, an FLL-aided PLL corrects the
carrier NCO, and a carrier-aided DLL corrects the timing. The update ends
by advancing the channel's NCO to its next window, writing its state back
to ``u_chan_state`` and sending a channel update report. The sequencer asks
the tracker for a channel's NCO values before each of its jobs.

Every number below is an integer. ``x >> s`` is an arithmetic right shift
(floor), and round(x, s) is the rounding shift of the Arithmetic section,
floor((x + 2^(s-1)) / 2^s), with round(x, 0) = x. wrap16(x) is x reduced
to the signed 16-bit range, ((x + 2^15) mod 2^16) - 2^15. Values read from
32-bit words are taken as unsigned unless the text says signed, and
signed(x, b) is the b-bit two's-complement value of the low b bits of x.

Pilot map
---------

``u_pilot_map`` holds four patterns of 256 entries. Entry m of pattern q
is word 256 q + m and describes bin m of a symbol (bin m is at signed
frequency m_s = m for m below 128 and m - 256 otherwise).

.. list-table:: Pilot map entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - PRESENT
     - 1 if the bin carries a pilot
   * - 2:1
     - VALUE
     - the pilot is j^VALUE (1, j, -1 or -j) times the pilot amplitude
   * - 7:3
     -
     - ignored, write 0

BPSK pilots use VALUE 0 and 2. QPSK pilots rotated by 45 degrees can be
written as the nearest quarter turn, which only adds a fixed eighth of a
cycle to the reported carrier phase.

A pattern with no pilot is allowed, and a window whose pattern has no pilot
gives a coasted update.

Symbol type and pattern index
-----------------------------

A channel's window holds one symbol of its satellite's frame. The tracker
knows which one from two fields of the channel's CONTROL word, FRAME_LEN (L,
where 0 means 256) and OFFSET. The window of period p holds symbol

  s = (p mod L) + OFFSET, less L if that is L or more

and its symbol type is 0 for s = 0 (the sync symbol), 1 for s = 1, 2 for
an even s of 2 or more and 3 for an odd s of 3 or more. PATTERN field t of
CONTROL gives the pattern index of symbol type t.

The tracker reads CONTROL once at the start of each channel job and takes
the pattern index from that read. This is the only point where a pattern
is selected, so the host switches a channel to a new pattern by loading it
into an unused pattern slot and then writing the new index. A pattern that
is rewritten while it is being scanned gives a mixture of old and new
entries for that one update, and never more than 32 pilots.

Channel state
-------------

``u_chan_state`` holds 16 words for channel c at addresses 16 c + w. The
tracker reads and writes them only through port 0, and port 1 is unused.

.. list-table:: Channel state words
   :header-rows: 1

   * - w
     - name
     - contents
     - written back by an update
   * - 0
     - CONTROL
     - see below
     - yes
   * - 1
     - PHASE
     - carrier phase at the first sample of the reference window, cycles x 2^32, low word
     - yes
   * - 2
     - CYCLES
     - carrier phase, high word: accumulated whole carrier cycles, signed
     - yes
   * - 3
     - FREQ
     - carrier frequency at that sample, cycles per sample x 2^32, signed
     - yes
   * - 4
     - RATE
     - Doppler rate, cycles per sample squared x 2^32, signed
     - no
   * - 5
     - TIMING
     - 24:16 integer timing t (0 to 287), 15:0 fractional timing tau (signed, samples x 2^16)
     - yes
   * - 6
     - REF_PERIOD
     - the period of the reference window
     - yes
   * - 7
     - DLL_RATE
     - delay loop integrator, samples x 2^16 per update, signed
     - yes
   * - 8
     - PREVIOUS
     - 31:16 PREV_PHASE (signed, cycles x 2^16), 15:0 PREV_PERIOD
     - yes
   * - 9
     - LOCK
     - 3:0 LOCK_COUNT, 4 LOCKED, 5 PREV_VALID
     - yes
   * - 10
     - AMPLITUDE
     - 23:0 amplitude, 29:24 pilot count of the last update with pilots
     - yes, by updates with pilots
   * - 11 to 15
     -
     - free for the host, never touched by the tracker
     - no

.. list-table:: CONTROL word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ACTIVE
     - the channel is tracked
   * - 1
     - PULLIN
     - the channel waits for or runs its pull-in
   * - 7:2
     -
     - write 0
   * - 15:8
     - PATTERN
     - pattern index of symbol type t in bits 9 + 2t : 8 + 2t
   * - 23:16
     - FRAME_LEN
     - symbols in the satellite's frame, 0 means 256
   * - 31:24
     - OFFSET
     - satellite symbol of receiver period 0, less than FRAME_LEN

The 64-bit carrier phase is CYCLES:PHASE. Its low word is what the rotator
uses, and its high word counts whole cycles, so the host gets accumulated
carrier phase without unwrapping. The reference window is the window of
period REF_PERIOD at the channel's timing, whose first sample is sample
288 REF_PERIOD + t + 32. PHASE, CYCLES and FREQ hold the NCO at that
sample, and the tracker moves the reference forward at every update.

Memory contents are not reset. After a reset every channel is inactive
until the host writes its CONTROL word.

Hand-over
---------

To start a channel after a detection, the host writes words 1 to 10 and
then CONTROL, in a packet of its own, since the channel becomes active
when word 0 is written.

.. list-table:: Hand-over values
   :header-rows: 1

   * - word
     - value
   * - PHASE, CYCLES
     - any start phase, usually 0
   * - FREQ
     - Doppler interpolated by the host from the detection and its two neighbouring bin shifts
   * - RATE
     - predicted Doppler rate, or 0
   * - TIMING
     - t = (SYNC_OFFSET + p - 32) mod 288 and tau 0, with p the detection's peak position taken as a signed 8-bit number
   * - REF_PERIOD
     - a period within 255 periods of every window the channel will get before its first update, normally the period of the detection
   * - DLL_RATE, PREVIOUS, LOCK
     - 0
   * - AMPLITUDE
     - any
   * - CONTROL
     - ACTIVE 1, PULLIN 1, PATTERN, FRAME_LEN that of FRAME, and OFFSET 0, or 1 when SYNC_OFFSET + p - 32 is negative and FRAME_LEN - 1 when it is 288 or more, since the sync symbol then starts in the period before or after the frame's first

The useful part of the satellite's sync symbol starts p samples into the
sync window, so the symbol with its prefix starts at frame sample
SYNC_OFFSET + p - 32. The peak gives that start only to the nearest sample,
and since tau is signed, the pull-in, which keeps t, reaches a symbol start
within half a sample on either side of t.

A channel should appear in at most one update slot.

Configuration writes
--------------------

``cfgw_ready`` is a registered answer: a write presented in cycle c is
taken at the earliest in cycle c + 1 (``cfgw_ready`` high for one cycle),
so the tracker takes at most one write every two cycles.

Writes with ``cfgw_target`` equal to ``TARGET_PILOT_MAP`` go to
``u_pilot_map`` port 0 at address ``cfgw_addr`` with data
``cfgw_data[7:0]``, and are always taken in the cycle after they are
presented.

Writes with ``cfgw_target`` equal to ``TARGET_CHAN_STATE`` address word
``cfgw_addr[3:0]`` of channel ``cfgw_addr[7:4]``. The tracker owns the
state memory's only port, so a taken write waits in a one-word buffer
until the port is free, which is within 16 cycles. A channel is in flight
from the cycle in which the tracker takes up an NCO request for it, which
is exactly 24 cycles before its ``nco_rsp_valid``, until the write-back of
the update for that job, or until that job is dropped because the channel
is inactive. A coast request puts its channel in flight from the cycle of
``coast_ready`` until the coast's write-back. A write to a channel in
flight is held (``cfgw_ready`` low) until that write-back and is written
right after it, before the tracker reads the channel again, so the host's
value wins over the update's result for that word. The update itself
works on the values it read, so the held write takes effect from the
channel's next window on. The tracker never takes up a request for a
channel while a write to it is presented or buffered, so a write presented
in the take-up cycle or earlier is always used by the update. A write to an
inactive channel, or to an active one that is not in flight, is written
within a few cycles.

The tracker keeps copies of ACTIVE, PULLIN and t, which drive
``chan_active`` and ``chan_offset``. A write to CONTROL updates the copies of
ACTIVE and PULLIN, and a write to TIMING the copy of t. Clearing
ACTIVE of the channel in pull-in ends its pull-in at once (see Pull-in).

Registers
---------

All four registers reset to 0, and a field of 0 selects the default in the
table. Shift fields K give a gain of 2^-K.

.. list-table:: TRACK_GAINS
   :header-rows: 1

   * - bits
     - field
     - default
     - meaning
   * - 3:0
     - KP
     - 1
     - PLL phase gain shift
   * - 7:4
     - KI
     - 3
     - PLL frequency (integral) gain shift
   * - 11:8
     - KF
     - 2
     - FLL gain shift while tracking
   * - 15:12
     - KFP
     - 1
     - FLL gain shift in pull-in
   * - 19:16
     - KD
     - 2
     - DLL gain shift
   * - 23:20
     - KDI
     - off
     - DLL integrator gain shift, 0 leaves DLL_RATE unchanged
   * - 31:24
     -
     -
     - ignored

.. list-table:: TRACK_AIDING
   :header-rows: 1

   * - bits
     - field
     - default
     - meaning
   * - 15:0
     - AIDING
     - off
     - sample rate over carrier frequency, x 2^22 (3,670 at 11.7 GHz), 0 turns carrier aiding off
   * - 31:16
     -
     -
     - ignored

.. list-table:: TRACK_LOCK
   :header-rows: 1

   * - bits
     - field
     - default
     - meaning
   * - 7:0
     - LOCK_PHASE
     - 32
     - phase threshold in 1/256 cycle (32 is 45 degrees)
   * - 11:8
     - LOCK_UPDATES
     - 4
     - good updates in a row that declare lock
   * - 15:12
     -
     -
     - ignored
   * - 31:16
     - LOCK_AMPLITUDE
     - none
     - least amplitude / 256 of a good update, 0 means no amplitude test

.. list-table:: TRACK_PULLIN
   :header-rows: 1

   * - bits
     - field
     - default
     - meaning
   * - 15:0
     - PULLIN_BOUND
     - 922
     - pull-in ends when the frequency discriminator magnitude is below this (922 is about 500 Hz)
   * - 19:16
     - PULLIN_LIMIT
     - 16
     - most pull-in updates before the channel is dropped
   * - 31:20
     -
     -
     - ignored

The registers are read in the steps of an update that use them. A register
write to one of the four that arrives between the first of those steps and
the last waits in the packet port until the update has passed them, and the
port's later register writes wait behind it, so every update uses one value
of each register.

NCO extrapolation
-----------------

The NCO state at a sample N samples after a sample with 64-bit phase
Phi, frequency f and rate r (f and r as signed 32-bit numbers) is

  T(N) = N (N - 1) / 2

  Phi(N) = (Phi + N f + T(N) r) mod 2^64

  f(N) = (f + N r) mod 2^32

which is exactly what the rotator's recursion gives for N samples, so the
tracker and the rotator agree bit for bit. N may be negative, and the
tracker only uses N between -2^17 and 2^17.

The advance from the reference window to the window of period p is
delta = signed(p - REF_PERIOD, 9) periods, N = 288 delta. The NCO at the
window of period p is therefore Phi(288 delta) and f(288 delta) from the
stored PHASE, CYCLES, FREQ and RATE. Because the difference is taken in
9 bits, a window more than 255 periods away from the reference gets a
wrong phase.

Update
------

An update is done for each channel job (``job_start`` with ``job_kind``
equal to ``JOB_CHANNEL``) on channel c = ``job_chan`` for period
P = ``job_period``, and for each coast request. The steps below are in
order, and each uses the results of the earlier ones.

Scan
~~~~

At the job's start the tracker reads CONTROL of channel c, forms the
pattern index q of the window as above, and reads pattern q through
``u_pilot_map`` port 1 in readout order: for w = 0 to 127, with
k = bitrev7(w), entry k and then entry k + 128. The first 32 entries with
PRESENT set, in this order, form the pilot list of the update, each with
its bin and VALUE. Later pilots are ignored. The scan ends before the
job's readout starts.

Capture
~~~~~~~

During the readout the tracker takes each listed pilot's bin (I, Q) from
``bin_lo`` (bins below 128) or ``bin_hi`` (bins 128 and above) of the
cycle whose ``bin_k`` matches, and removes the pilot value by multiplying
by conj(j^VALUE):

.. list-table:: Pilot removal
   :header-rows: 1

   * - VALUE
     - y_I
     - y_Q
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

It sums y separately over the pilots in bins 0 to 127 (the positive half,
giving U and its count n_U) and over the pilots in bins 128 to 255 (the
negative half, giving V and n_V). Each sum is exact (22 bits a component).
The prompt is Z = U + V, and n = n_U + n_V.

Kind of update
~~~~~~~~~~~~~~

When the readout has ended, the tracker reads the channel's words. If
ACTIVE is 0 the job is dropped without an update, a report or a
write-back. Otherwise the update is

* a pull-in update if channel c is the channel in pull-in,
* coasted if PULLIN is set and c is not the channel in pull-in, or if n
  is 0,
* a tracking update otherwise.

A pull-in update with n = 0 is both a pull-in update and coasted. The
steps for a coasted update are in the section Coasted updates.

Arctangent
~~~~~~~~~~

The arctangent of a pair (X, Y) gives an angle a in cycles x 2^16 (signed
16 bits) and a magnitude m. It first scales the pair: e is the least
e >= 0 for which both X >> e and Y >> e lie in -2^14 to 2^14 - 1, and
x = X >> e, y = Y >> e, z = 0. If x < 0, then x = -x, y = -y and z = 2^15.
Then for i = 0 to 13:

* if y >= 0: x' = x + (y >> i), y' = y - (x >> i), z' = z + A(i)
* otherwise: x' = x - (y >> i), y' = y + (x >> i), z' = z - A(i)

with both shifts using the old x and y, and

  A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

(A(i) = atan(2^-i) / 2 pi x 2^16, rounded to nearest). The results are
a = wrap16(z) and m = x << e, which is about 1.6468 times the magnitude of
(X, Y). The arctangent of (0, 0) is a = 0, m = 0.

Discriminators
~~~~~~~~~~~~~~

Of a pull-in or tracking update:

* Carrier phase: (a_phi, m_Z) = arctangent of Z. The amplitude is
  AMP = m_Z, limited to 2^24 - 1.
* Timing: if n_U and n_V are both above 0,
  e_tau = wrap16(a_U - a_V), with a_U and a_V the arctangent angles of U
  and V. Otherwise e_tau = 0. The delay error estimate is
  d = -2 e_tau in samples x 2^16. A residual delay of delta samples turns
  bin m_s by -delta m_s / 256 cycles, so with pilots spread over the band
  (centroids of the two halves 128 bins apart) d is delta, and other
  spreads scale the DLL gain.
* Frequency: D = (P - PREV_PERIOD) mod 2^16. The discriminator is valid if
  PREV_VALID is 1 and D is 1, 2 or 16, and then
  a_f = wrap16(a_phi - PREV_PHASE), with the scale S(1) = 58,254,
  S(2) = 29,127, S(16) = 3,641 (2^24 / 288 D rounded). a_f S(D) / 2^8 is
  the frequency error in FREQ units. Otherwise a_f = 0 and the FLL term
  below is 0.

Carrier loop
~~~~~~~~~~~~

The NCO of the window is (Phi_P, f_P) = Phi(N), f(N) with
N = 288 signed(P - REF_PERIOD, 9), from the stored words, exactly as the
NCO answer for this window.

A tracking update computes

  dphi = a_phi x 2^(16 - KP)

  dfreq = round(a_phi x 3,641, 8 + KI) + round(a_f S(D), 8 + KF)

and a pull-in update computes dphi = 0 and dfreq = round(a_f S(D), 8 + KFP).
Then

  Phi' = (Phi_P + dphi) mod 2^64, with dphi sign-extended

  f' = (f_P + dfreq) mod 2^32

  PREV_PHASE' = wrap16(a_phi - round(a_phi, KP) - round(dfreq, 9)) for a
  tracking update, wrap16(a_phi - round(dfreq, 9)) for a pull-in update

  PREV_PERIOD' = P mod 2^16, PREV_VALID' = 1

PREV_PHASE' is the phase that this prompt would have shown after the
corrections. The dfreq term moves the middle of the next window, where the
prompt's phase is measured, by dfreq x 128 samples, so the FLL does not
see its own correction.

Delay loop
~~~~~~~~~~

With G = 1 for a pull-in update and G = 16 otherwise, and T = t x 2^16 +
tau from TIMING, with tau signed:

  dtau = round(d, KD)

  w' = DLL_RATE + round(d, KDI) if KDI is not 0, DLL_RATE otherwise,
  then limited to -2^20 to 2^20 - 1 (DLL_RATE signed)

  aid = round(-9 G ((f' A) >> 16), 17) with A = AIDING and f' signed,
  and aid = 0 if AIDING is 0

  T_u = T + dtau + w' + aid

aid is the change of delay over G periods (288 G samples) that the carrier
frequency predicts, 288 G f' A / 2^54 samples x 2^16.

The integer timing may change only in a tracking update that found
PREV_VALID set and D of 8 or more. This keeps t fixed while windows of the channel
may already be cut with it (pull-in, and the few windows that follow a
pull-in). If the change is allowed, t_u = (T_u + 2^15) >> 16, the integer
timing nearest T_u with ties up, and

* if t_u < 0: T' = T_u + 288 x 2^16, wrap = -1
* if t_u >= 288: T' = T_u - 288 x 2^16, wrap = +1
* otherwise T' = T_u, wrap = 0

and dt = t_u - t. If it is not allowed, T' = t x 2^16 + tau' with tau' =
T_u - t x 2^16 limited to -32,768 to 32,767, wrap = 0 and dt = 0. Either
way TIMING' holds t' = (T' + 2^15) >> 16 and tau' = T' - t' x 2^16, which
lies in -32,768 to 32,767.

A wrap of +1 moves the satellite's symbols one period later, so OFFSET' =
OFFSET - 1, or L - 1 if OFFSET is 0. A wrap of -1 gives OFFSET' = OFFSET +
1, or 0 if that reaches L.

Advance
~~~~~~~

The NCO is advanced from the first sample of this window to the first
sample of the channel's next window, G periods later at the new timing:

  N' = 288 G + dt

  (PHASE, CYCLES)', FREQ' = Phi(N'), f(N') from Phi', f' and RATE

  REF_PERIOD' = P + G + wrap

  TIMING' = T'

  DLL_RATE' = w'

The next window is the next period in pull-in and 16 periods later
otherwise. Windows at other periods are served by the extrapolation of the
NCO answer, so after a pull-in, or when a window was dropped, nothing else
is needed.

Lock
~~~~

A tracking update is good when the magnitude of a_phi is below LOCK_PHASE x 256 and
(AMP >> 8) >= LOCK_AMPLITUDE. A good update sets LOCK_COUNT' =
min(LOCK_COUNT + 1, 15). It sets LOCKED when LOCK_COUNT' is LOCK_UPDATES or
more, and leaves a set LOCKED set. An update that is not good clears both.
A pull-in update with pilots clears both, and a coasted update, in pull-in
too, leaves them.

Write-back
~~~~~~~~~~

The update writes back the words marked in the state table, with
CONTROL' = CONTROL with the new OFFSET and the pull-in outcome below, and
AMPLITUDE' = n << 24 | AMP for an update with pilots. The write-back ends
the channel's time in flight, and any held configuration writes follow.

Coasted updates
---------------

A coasted update advances the NCO and the timing without measurements.
It takes (Phi_P, f_P) as above with Phi' = Phi_P, f' = f_P, d = 0 (so
dtau = 0, and w' is DLL_RATE limited), never changes t, and uses
G = 1 if the channel is in pull-in and G = 16 otherwise. PREVIOUS, LOCK
and AMPLITUDE are left as they were, so the next frequency discriminator
sees a gap D other than 1, 2 or 16 unless the coast was a single pilotless
symbol in pull-in (D = 2).

The sequencer asks for a coasted update of a channel that a pull-in
displaced from its slot with ``coast_valid``, ``coast_chan`` and
``coast_period``. It is handled exactly as a coasted channel job of that
period, with G = 16, and a coast request for an inactive channel is
accepted and does nothing.

Pull-in
-------

One channel at a time runs pull-in. Its windows are in every symbol
period, so its frequency discriminator has the range of one period (about
+/-17.8 kHz at D = 1) instead of one slot cycle (about +/-1.1 kHz).

Pull-in of channel c starts when no pull-in runs, ACTIVE and PULLIN of c
are set, c is the lowest such channel, and the gap since the last pull-in
has passed. The tracker then raises ``pullin_valid`` with ``pullin_chan`` =
c and clears its pull-in count. The gap starts in the cycle in which the
last pull-in ended and has passed at the 17th ``period_tick`` after that
cycle, so ``pullin_valid`` can rise two cycles after that tick and the
window requested at the 18th tick is the first of the next pull-in. Only
ticks count, so neither the periods of jobs nor a restart or new lock of
the time base end the gap early or hold it. After a reset no gap is
pending. The gap covers the few windows that were already requested for the pull-in
channel when it ended, so that every slot then gets a window of its own
before the next pull-in displaces it.

Every update of the channel in pull-in (coasted ones too) adds one to the
pull-in count, and then:

* if the frequency discriminator was valid and the magnitude of a_f is below PULLIN_BOUND, the
  pull-in has converged: PULLIN' = 0 and the channel tracks from its next
  window on;
* otherwise, if the count has reached PULLIN_LIMIT, the channel is dropped:
  ACTIVE' = 0, PULLIN' = 0, and its report has the dropped flag;
* otherwise pull-in goes on.

In the first two cases the pull-in ends at the write-back, and
``pullin_valid`` falls. A channel with PULLIN set that is waiting for its
pull-in gets coasted updates in its slot.

NCO answer
----------

The sequencer asks for the NCO of channel c for the window of period p
with ``nco_req_valid``, ``nco_req_chan`` = c and ``nco_req_period`` = p,
and holds them until the tracker answers with a one-cycle pulse of
``nco_rsp_valid``. In that cycle

.. list-table:: NCO answer
   :header-rows: 1

   * - output
     - value
   * - nco_phase
     - low 32 bits of Phi(288 signed(p - REF_PERIOD, 9))
   * - nco_freq
     - f(288 signed(p - REF_PERIOD, 9))
   * - nco_rate
     - RATE
   * - nco_tau
     - tau of TIMING, signed

all from the stored words of channel c. The window itself is cut at
sample 288 p + t + 32 with t from ``chan_offset``, and the rotator's ramp
uses ``nco_tau``. The answer comes at most 48 cycles after
``nco_req_valid`` rises, unless channel c is in flight, in which case it
comes at most 48 cycles after that update's write-back, and unless
configuration writes to channel c are presented, which go first. The
tracker never takes up a request in the cycle of an earlier answer, so the
sequencer may present its next request in the cycle after
``nco_rsp_valid``.

The sequencer starts the job for (c, p) after the answer. When it drops an
answer instead, because ``RUN`` fell or the time base lost lock, it pulses
``nco_cancel`` with ``nco_cancel_chan`` = c, and channel c leaves flight in
the next cycle, so its next NCO request and held configuration writes go
ahead.

Reports
-------

Every update that is not dropped at its start sends one channel update
report of a header and five words on ``rpt_data``, with ``rpt_last`` on the
fifth word. ``rpt_valid`` stays high with each word until ``rpt_ready``
takes it.

.. list-table:: Channel update report header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - 1 (``REPORT_CHANNEL``)
   * - 27:24
     - 5, the words that follow
   * - 23:20
     - channel
   * - 19
     - dropped
   * - 18
     - pull-in update
   * - 17
     - LOCKED after the update
   * - 16
     - coasted
   * - 15:0
     - P mod 2^16, the window's period

.. list-table:: Channel update report words
   :header-rows: 1

   * - word
     - contents
   * - 1
     - timing: T + dtau as a signed 32-bit number, the symbol start in the window's period in samples x 2^16 (the pseudorange in receiver time)
   * - 2
     - Doppler: f', the carrier frequency at the window's first sample
   * - 3
     - accumulated carrier cycles: high word of Phi'
   * - 4
     - carrier phase: low word of Phi'
   * - 5
     - 29:24 pilot count n, 23:0 AMP. Both 0 for a coasted update

For a coasted update dtau = 0, f' = f_P and Phi' = Phi_P. Together with
the window's period, the timing word gives the symbol's arrival time
288 P + timing / 2^16 in receiver samples.

Unit interface
--------------

.. list-table:: Tracker ports
   :header-rows: 1

   * - port
     - direction
     - behaviour
   * - period_tick
     - in
     - the time base's one-cycle tick at the start of each symbol period, which counts the pull-in gap
   * - job_start, job_kind, job_chan, job_period
     - in
     - a channel job starts a scan. Taken in any cycle
   * - bin_valid, bin_k, bin_lo, bin_hi
     - in
     - the readout of the latest channel job, bin k on bin_lo and bin k + 128 on bin_hi
   * - chan_active
     - out
     - ACTIVE of each channel, from flops
   * - chan_offset
     - out
     - t of channel c in bits 9c + 8 : 9c, from flops
   * - pullin_valid, pullin_chan
     - out
     - level, the channel in pull-in
   * - coast_valid, coast_ready, coast_chan, coast_period
     - in, out, in, in
     - coast request, transferred when valid and ready are both high
   * - nco_req_*, nco_rsp_valid, nco_phase, nco_freq, nco_rate, nco_tau
     - in, out
     - NCO request and answer as above
   * - cfgw_valid, cfgw_target, cfgw_addr, cfgw_data, cfgw_ready
     - in, out
     - configuration writes, transferred when valid and ready are both high
   * - rpt_valid, rpt_ready, rpt_data, rpt_last
     - out, in, out, out
     - reports
   * - stat_updates
     - out
     - reports sent since reset, coasted ones included, wrapping at 2^32
   * - track_busy
     - out
     - high from the first cycle in which an update uses a TRACK register field (KI in the carrier loop, or AIDING in an update without pilots) to the last (PULLIN_LIMIT in the delay loop), from gates
   * - busy
     - out
     - the tracker has work in flight, a report waiting or a pull-in about to start

The tracker's clock runs while ``engine_active``, ``busy``,
``nco_req_valid``, ``coast_valid``, ``period_tick`` or a configuration write
to one of its memories is high. Its flops ``chan_active``, ``chan_offset``, the pull-in
state and ``stat_updates`` hold while the clock is stopped.

Budgets
-------

A channel ``job_start`` is taken in any cycle, also while an earlier
update is still in progress. The update of a job is written back and its
report is presented within 1,000 cycles of its last readout cycle,
provided earlier reports have been taken. A coast request is taken within
1,000 cycles. The NCO answer times are in the section NCO answer.
