===============================
Mouflon-TRK block specification
===============================

Mouflon-TRK tracks up to 16 LEO OFDM signals at once. It takes complex
samples from the decimation filter, turns stored symbols into spectra, and
runs carrier and delay loops on the pilot bins of each channel, while an
acquisition search looks for new signals in the sync symbol. Reports of
pseudorange, Doppler and carrier phase leave over a 32-bit packet port, which
also brings configuration in. What is seen at the ports and registers is in
the interface specification, and this document covers
how the block works inside.

The block is built in sky130 with the sky130_fd_sc_hd cells and the kit's
SRAM macros, as one flat level named ``mouflon_trk``.

Rates
=====

``clk_dsp`` runs at 81.92 MHz (12.207 ns). The filter gives one sample every
8 cycles (10.24 Msps). A symbol is 288 samples, a 32-sample cyclic prefix
followed by 256 useful samples, so one symbol period lasts 2,304 cycles. A
frame of F symbols starts with its sync symbol, and F is at least 5.

Every symbol period yields one channel window and one acquisition
hypothesis, and every frame yields one sync window. The transform engine
works through a queue of 256-point transforms, each of 8 stages of 128
butterflies at one butterfly a cycle.

.. list-table:: Engine jobs
   :header-rows: 1

   * - job
     - stage 0 inputs
     - result
     - issue slots
   * - channel forward
     - symbol buffer through the rotator, carrier and Doppler rate removed
     - readout through the rotator (fractional timing removed) to the pilot tracker
     - 1,024, then 128 of readout
   * - sync forward
     - sync window through the rotator, the frame's rate hypothesis removed
     - ``u_sync``, written by a half-rate last stage, one bin a cycle
     - 1,152
   * - hypothesis inverse
     - correlator lanes, sync bin times the conjugate of the shifted replica
     - readout to the peak search
     - 1,024, then 128 of readout

A frame needs 2F x 1,024 + 1,152 cycles of engine time against 2,304 F
available, so the engine keeps up for F of 5 or more (11,392 of 11,520
cycles at F = 5).

Engine queue rules
------------------

The sequencer starts the next job when the engine can take it, by these
rules, in order:

1. A channel job is followed by a hypothesis job if one is due. Otherwise
   the next job waits until the channel's readout has left the rotator,
   because sync and channel jobs feed stage 0 through the rotator too.
2. A hypothesis job that directly follows a sync job starts no earlier than
   24 slots after the sync job's last issue slot, so that the correlator's
   first ``u_sync`` read comes after the last sync write.
3. Otherwise the order is sync, then channel, then hypothesis, oldest first.

A hypothesis becomes due once per symbol period while acquisition is enabled
and a sync spectrum exists.

Time base and windows
=====================

Capture registers the sample pins and counts samples. The sample that
arrives with ``smp_mark`` is sample 0 of a frame and of symbol period 0 of
that frame. Symbol period j covers samples 288 j to 288 j + 287 counted from
lock, and ``tb_period`` counts periods from lock. A mark at the expected
place keeps the time base; a mark elsewhere restarts it, and windows in
progress are dropped. Without a mark the time base runs on.

Channel c has an integer timing t_c of 0 to 287 samples, the position of
its symbol start inside the receiver's symbol period. Its window in period
j holds the useful samples 288 j + t_c + 32 + n for n = 0 to 255, so it ends
within period j + 1. The sequencer asks capture for the window of period
j + 1 during period j. The sync window of a frame holds frame samples
``SYNC_OFFSET`` + n for n = 0 to 255.

Windows may overlap by up to 255 samples, and then capture writes the
sample into every open window. Capture keeps four window slots and takes
the lowest free one at a window's first sample. With no free slot the window
is dropped and counted. Sample n of slot s is written to ``u_sb0`` at word
128 s + n for n below 128, and to ``u_sb1`` at word 128 s + n - 128
otherwise. The rotator frees a slot once stage 0 has read it.

Update slots and pull-in
------------------------

The channel served in period j is taken from the slot map at update slot
j mod 16. An update slot that is not valid, or whose channel is not active,
gives no channel window, and the engine is idle in its place. Because the
slot map is configured, a frame of 8 or 16 symbols can still give every
channel symbols with pilots: the host assigns each channel a slot whose
symbol carries pilots.

A newly activated channel runs pull-in. It takes the window of every
symbol period, displacing the slot map's channel, which gets a coasted
update in its place. A pull-in of 16 updates and the windows already
requested for it when it ends take up to 19 successive periods (P to
P + 18), so one pull-in can displace the same slot's channel twice, in
periods P and P + 16. Pull-in ends when the frequency error falls below the
configured bound, or after at most 16 updates, when a channel that has not
converged is dropped. A new pull-in starts only once 17 periods of the
time base have begun since the last one ended, and its first window is
that of the period after the 18th, so every displaced channel has had a
real update first.

Arithmetic
==========

Samples, bins and products are complex pairs of 16-bit two's-complement
numbers, packed as I in bits 31:16 and Q in bits 15:0.

Rounding is round half up: a right shift by s adds 2^(s-1) first.
Saturation limits a result to -32,768 and 32,767.

Tables
------

The twiddle and phasor tables hold, for a table of N points and a
twiddle width TW (``TWIDDLE_WIDTH``, 12 in this revision, see Twiddle width below),

::

  C(p) = sign(cos x) floor(|cos x| (2^(TW-1) - 1) + 0.5)
  S(p) = sign(sin x) floor(|sin x| (2^(TW-1) - 1) + 0.5)

with x = 2 pi p / N. The twiddle table has N = 256 and p = 0 to 127, and the
phasor table has N = 1,024. Both are symmetric under quarter-turn folding,
so the RTL stores a quarter wave.

Twiddle width
-------------

The width was chosen from trial synthesis and placement of the full RTL, to
bring the placed cell count nearest the planned 38,000. Every width from
12 to 18 leaves the count well above it, so the smallest, 12, was taken.

.. list-table:: Trial counts (slow corner, timing-driven placement)
   :header-rows: 1

   * - TWIDDLE_WIDTH
     - cells after synthesis
     - cells after placement
   * - 16
     - 47,367
     - 60,094
   * - 12
     - 43,992
     - 56,244

Taps are not counted. Most of the gap to the plan comes from the flops. At a
width of 12 the synthesized netlist holds 10,370 of them, of which the packet
port has 2,968 (its four 16-word stores) and the pilot tracker 2,806, against
1,285 in the correlator and 1,083 in the rotator. A 12-bit table keeps the quantization noise of
a twiddle near -66 dB, well below the noise of the samples.

Cell count
----------

The block is planned at about 38,000 cells as placed, taps and fill aside,
and sign-off bounds the synthesized netlist at 1.5 times that, 57,000
cells. The plan allowed about 3,000 cells for the layout, but the layout
adds about 18,000, two thirds of them to hold the 0.75 ns slew limit and
the load limits at ss, so the placed block holds about 60,000 and misses
the plan. A buf_4 reaches that slew limit after about 750 um of wire at ss,
and scan_en alone reaches 9,942 loads through about 1,160 buffers.
Synthesis gives 43,623 cells at a width of 12. The routed layout of the
closure sign-off holds 60,166, as ``make cell-causes`` counts them:

.. list-table:: Cells of the routed layout, closure sign-off
   :header-rows: 1

   * - cells
     - count
   * - synthesized, kept by the repairs
     - 42,005
   * - slew and load limits, wire-length cut included
     - 11,613
   * - setup repair, repeaters and rebuilt logic
     - 3,399
   * - clock trees, the clk_dsp trunk included
     - 2,026
   * - hold buffers
     - 715
   * - port, chain and antenna cells, diodes, tie cells
     - 408
   * - total
     - 60,166

Rotator
-------

A channel's carrier is held as a 32-bit phase in cycles times 2^32, a
32-bit frequency in cycles per sample times 2^32, and a 32-bit rate in
cycles per sample squared times 2^32, all wrapping. For a window with start
values phi_0, f_0 and r, sample n gets

  phi(n + 1) = phi(n) + f(n),  f(n + 1) = f(n) + r

modulo 2^32. Lane 0 takes samples 0 to 127 and starts from phi_0 and f_0.
Lane 1 takes samples 128 to 255 and starts from phi(128) = phi_0 + 128 f_0
+ 8,128 r and f(128) = f_0 + 128 r.

The phasor index is p = (phi + 2^21) >> 22, modulo 1,024. Carrier removal
multiplies the sample by C(p) - j S(p):

  I' = sat(round((I C + Q S) >> (TW - 1)))

  Q' = sat(round((Q C - I S) >> (TW - 1)))

A sync job uses phi_0 = 0, f_0 = 0 and the frame's rate hypothesis.

During a channel readout, bin m (with m_s = m for m below 128 and m - 256
otherwise) is turned by the timing ramp. With the fractional timing tau in
samples times 2^16 (``job_tau``, signed), its phase is
theta = (m_s tau) << 8 modulo 2^32, its index is p = (theta + 2^21) >> 22,
and the bin is multiplied by C(p) + j S(p):

  I' = sat(round((I C - Q S) >> (TW - 1)))

  Q' = sat(round((Q C + I S) >> (TW - 1)))

Transform
---------

The transform is radix 2, decimation in frequency, with every stage halving
its outputs, so a forward result is X(m) / 256 of the DFT. Stage s (0 to 7)
has span h = 128 >> s. Butterfly b (0 to 127) of stage s joins elements
i = ((b >> (7 - s)) << (8 - s)) + (b mod h) and i + h, with twiddle index
k = (b mod h) << s:

  A' = (A + B + 1) >> 1 for each component

  D = A - B (17 bits a component)

  B' = sat(round((D W) >> TW)) for each component

where W = C(k) - j S(k) for a forward job and C(k) + j S(k) for the
inverse. The product uses D_I W_I - D_Q W_Q and D_I W_Q + D_Q W_I, and the
shift by TW combines the table scale with the stage's halving. After stage
7, element position q holds bin bitrev8(q).

Element i lives in bank parity(i) at word {half, i[7:1]}, where parity is
the exclusive OR of the bits of i and half alternates between successive
jobs, so both elements of every butterfly sit in different banks. Readout
word w (0 to 127) gives bins k = bitrev7(w) and k + 128 in one cycle.

Correlator
----------

Hypothesis (q, s) uses sync sequence q (0 or 1) of the replica and bin
shift s (signed, -128 to 127). Lane 0 forms product n and lane 1 product
n + 128, for n = 0 to 127:

  P(n) = S(n) conj(R(q, (n - s) mod 256))

  P_I = sat(round((S_I R_I + S_Q R_Q) >> 15)),
  P_Q = sat(round((S_Q R_I - S_I R_Q) >> 15))

where S is the sync spectrum in ``u_sync`` and R(q, m) is replica word
256 q + m.

The inverse transform of P is read out in readout order. Each output gets
the magnitude estimate ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, 17 bits. The
peak is the largest magnitude, and among equal magnitudes the lowest
position wins. The noise sum is the sum of all 256 magnitudes. A hypothesis
detects when peak x 65,536 > ``ACQ_THRESHOLD`` x noise sum.

Search order
------------

Hypotheses step the shift from ``SHIFT_MIN`` through ``SHIFT_COUNT`` values,
then move to the next sequence enabled in ``SEQ_MASK``, and then wrap. The
rate hypothesis for a sync job is ``RATE_START`` + i x ``RATE_STEP`` for
rate index i, which steps by one at every sync job and wraps at
``RATE_COUNT``. After a detection at (q, s) with peak position p, the next
two hypotheses are (q, s - 1) and (q, s + 1), each recording its magnitude at
p, and the detection report then goes out. The search resumes after the
detecting hypothesis.

``ACQ_SHIFT`` can be written while the search runs. The search keeps its
step k, and its next hypothesis takes shift ``SHIFT_MIN`` + k and the
sequence given by the new value, so at most one hypothesis after the write
lies outside the new range before the search wraps.

Unit interfaces
===============

Units other than the sequencer and the port run on gated clocks. A unit's
gate is enabled by its ``busy`` output or by the activity that can send it
work (see the top level), so a unit holds ``busy`` while it has anything in
flight. Requests into a gated unit are either held until accepted or are
pulses sent only while ``engine_active`` is high.

Memory wrapper
--------------

``trk_sram`` registers each request at the macro pins. A request presented
in cycle c reaches the macro in cycle c + 1, and its read data is valid from
cycle c + 3 (``SRAM_READ_LATENCY``) until the next read on that port returns.
A write presented in cycle c is seen by a read presented in cycle c + 1 or
later on the other port. A read and a write of the same word presented in
the same cycle give undefined read data, and the schedule never does that.

Stage-0 sources
---------------

The engine asks for stage-0 inputs with ``s0_req`` and ``s0_index`` (n), once
a cycle for n = 0 to 127 in order. The active source (rotator for channel and
sync jobs, correlator for hypotheses) gives elements n and n + 128 on
``s0_a`` and ``s0_b`` exactly ``SRC_LATENCY`` (12) cycles after the request.

Readout
-------

``ro_valid`` marks 128 consecutive cycles of readout, with ``ro_kind`` the
job's kind, ``ro_k`` the bin index k and ``ro_lo``, ``ro_hi`` bins k and
k + 128. Channel readouts pass through the rotator's timing ramp and reach
the tracker on ``bin_valid``, ``bin_k``, ``bin_lo`` and ``bin_hi`` in the same
order. Hypothesis readouts go to the correlator's peak search.

Jobs
----

``job_start`` is a one-cycle pulse with the job's kind, window slot,
channel, period and rotator start values, sent when ``job_ready`` is high.
``engine_active`` is high from that cycle until every unit has finished
with the job.

.. include:: engine.rst

.. include:: frontend.rst

.. include:: acquisition.rst

.. include:: tracker.rst

.. include:: port.rst

Memories
========

Every SRAM is a sky130 macro of the kit behind ``trk_sram``, which holds its
chip selects inactive while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - owner
     - port 0 (read-write)
     - port 1 (read)
   * - u_sb0, u_sb1
     - 32 x 512
     - capture, rotator
     - capture writes
     - rotator reads
   * - u_bank0, u_bank1
     - 32 x 256
     - engine
     - butterfly and stage-0 writes
     - butterfly and readout reads
   * - u_sync
     - 32 x 256
     - correlator
     - sync spectrum writes, lane 0 reads
     - lane 1 reads
   * - u_replica
     - 32 x 512
     - correlator
     - configuration writes, lane 0 reads
     - lane 1 reads
   * - u_pilot_map
     - 8 x 1,024
     - pilot tracker
     - configuration writes
     - bitmap scan and pilot lookups
   * - u_chan_state
     - 32 x 256
     - pilot tracker
     - loop state and configuration
     - unused

Read data appears after the falling clock edge, so every read port is
registered by flops at its dout pins, and every request is registered at
the macro's input pins. The address and mask pins allow only 0.04 ns of
slew, which no cell meets through a wire, so each is driven by an inverter of
drive 16 placed at the pin. The macros have a typical Liberty view only, so
their timing carries a 10% derate and every figure that rests on it is an
estimate.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - clocks
   * - clk_dsp
     - 81.92 MHz
     - 20 MHz
     - capture, rotator, engine, correlator, tracker, sequencer, the port's
       register side, all SRAMs
   * - clk_sys
     - 50 MHz, asynchronous to clk_dsp
     - 20 MHz
     - packet streams, the FIFOs' clk_sys ends and irq

Each domain has its own reset, ``rst_dsp_n`` and ``rst_sys_n``, asserted
asynchronously and released through a two-flop synchronizer. The two FIFOs
carry Gray-coded pointers across. Both ends of each FIFO and their pointer
synchronizers are reset from the AND of both reset pins, released in each
domain by its own synchronizer, so both pointers clear together. The
clk_sys input framer and output buffer are reset by ``rst_sys_n`` alone, so
that a reset of clk_dsp neither breaks the framing of a packet still
arriving nor cuts off a report already on ``pkt_out``. The packet port
section gives each reset's effect and minimum length.

Each unit but the sequencer and the port runs on its own clock gate, a
``sky130_fd_sc_hd__sdlclkp`` cell behind ``trk_clock_gate`` with its test
enable on ``scan_en``.

Register banks that load rarely have a clock gate of their own as well,
behind the unit's gate where the unit has one. A bank is a set of registers
that load under one enable, and its gate opens in exactly the cycles in
which the bank loads, so the registers behind it need no enable. The banks
hold 3,233 flops behind 81 gates.

.. list-table:: Bank clock gates
   :header-rows: 1

   * - unit
     - registers
     - gates
     - flops
     - gate opens when
   * - port, input FIFO (clk_sys)
     - ``storage``, one gate a word
     - 16
     - 528
     - the word is written
   * - port, output FIFO (clk_dsp)
     - ``storage``, one gate a word
     - 16
     - 528
     - the word is written
   * - port, collector
     - ``buffer``, one gate a word
     - 16
     - 512
     - a packet word is taken into that word
   * - port, output buffer (clk_sys)
     - ``buffer``, one gate a word
     - 16
     - 512
     - a report word is copied into that word
   * - sequencer
     - queue entries, one gate an entry
     - 4
     - 156
     - a window is written into the entry, or a job start moves the entry
       above into it
   * - sequencer
     - ``held_phase``, ``held_freq``, ``held_rate``, ``held_tau``
     - 1
     - 112
     - the tracker answers an NCO request
   * - pilot tracker, buffer
     - ``present``
     - 1
     - 256
     - a pilot pair enters from the scan, or a word leaves to the readout
   * - pilot tracker, buffer
     - half-band sums and counts
     - 1
     - 100
     - a readout word arrives
   * - correlator, search
     - hypothesis records, one gate a record
     - 2
     - 98
     - a hypothesis start writes the record
   * - correlator, search
     - detection fields
     - 1
     - 95
     - a detection is taken
   * - correlator, search
     - ``lower_magnitude``, ``upper_magnitude``
     - 2
     - 32
     - the neighbour's magnitude arrives
   * - rotator, lanes
     - ``phase``, ``freq``, one gate a lane
     - 2
     - 128
     - a job loads the lane, lane 1 skips, or a sample steps the lane
   * - rotator
     - ``rate``, ``rate_skip``
     - 1
     - 64
     - a channel or sync job starts
   * - rotator
     - ``ramp_neg_tau``, ``ramp_base_upper``
     - 1
     - 41
     - a channel job starts
   * - engine
     - readout registers ``ro_lo``, ``ro_hi``, ``ro_k``
     - 1
     - 71
     - a readout word is taken

.. list-table:: Clock gate enables
   :header-rows: 1

   * - unit
     - enabled while
   * - capture
     - RUN is set, or capture is busy
   * - rotator, engine
     - the sequencer has a job queued or running, or the unit is busy
   * - correlator
     - as the engine, or a replica write waits
   * - pilot tracker
     - as the engine, at a period tick, or while an NCO request, a coast
       request or a pilot map or channel-state write waits

Test
====

The design has full scan with 8 chains, stitched in layout. Chains 0 to 6
hold clk_dsp flops and chain 7 holds clk_sys flops, so no chain crosses a
domain, and no chain ends on a synchronizer's first stage. ``scan_mode``
makes the reset synchronizers pass the pin's reset straight through.
In shift, ``scan_en`` opens every clock gate. In capture, a bank behind a
closed gate keeps its value, as its enable multiplexer kept it before the
gates.

.. list-table:: Timing modes
   :header-rows: 1

   * - mode
     - scan_en
     - scan_mode
     - clocks
   * - func
     - 0
     - 0
     - clk_dsp 12.207 ns, clk_sys 20 ns
   * - shift
     - 1
     - 1
     - both 50 ns

.. include:: floorplan.rst

.. include:: model.rst

RTL freeze
==========

The RTL is frozen from the commit that records the first sign-off pass of
revision A (the run record Sign-off pass of revision A). From then on an RTL
change needs a reason from a report, a review or a failing test, and goes in
with that reason. The outline is frozen with it at 2,531.84 by 1,708.16 um,
which the floorplan's rule gives for the frozen RTL's netlist with the bank
clock gates: 530,827 um2 of cells after the scan swap fill 41.9% of the
free area of 1,266,456 um2, and the rule's height of 1,706.80 um rounds up
to the next row pair. The die is 4,324,788 um2, with a bounding box of
1.48:1 and a notch of 1,265.92 by 854.08 um. Releases 1.0 to 1.2 kept
2,531.84 by 1,746.24 um, which release 1.0's larger netlist had set, and
the netlist filled only 39.7% of it once the bank gates took out the enable
multiplexers. The floorplan stops if the netlist no longer fits in the
frozen outline. That leaves 1.36 um of height, about 1,100 um2 of cells or
some 40 scan flops, so any larger netlist needs a new outline with its
reason. A netlist that needs less area keeps the frozen outline, down to
38% of its free area.
