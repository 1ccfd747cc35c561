Verification
============

The top-level testbench ``tb_mouflon_trk`` drives the block through its
ports only and checks what comes out of them. It was written from the
specification, the interface specification and the unit sections, by an
engineer who did not write the RTL. Each run is chosen by ``+test=NAME``, and
the sign-off command runs the twelve runs listed in ``design.json``, each with
``+period_ns`` for clk_dsp. A run prints ``BENCH PASS`` as its last line only
when every check passed, and ``BENCH FAIL`` with the first failure otherwise.

Testbench
---------

clk_dsp runs at ``+period_ns`` (12.207 ns by default) and clk_sys at 20 ns,
started 7.31 ns later so that the two clocks slide past each other. Both
reset pins fall before the first clock edge, so every flop starts in reset
whatever its state at time 0, and each run then releases them. Every run has
a watchdog that ends it with ``BENCH FAIL`` when it overruns its time.

.. list-table:: Testbench parts
   :header-rows: 1

   * - module
     - job
   * - tb_sample_source
     - one sample every 8 clk_dsp cycles from a vector file, 4.3 ns after the
       edge, with ``smp_mark`` at each frame start, and a mark off the frame
       on request. It can replay the file in a loop, which keeps the marks
       in place when the file holds whole frames
   * - tb_packet_source
     - configuration words on ``pkt_in`` with random idle cycles and random
       data while idle, inputs changing 2 ns after the clk_sys edge. It
       counts every word taken while either reset pin is low as an error
   * - tb_report_sink
     - random back-pressure on ``pkt_out``. It checks that a word stays on
       the stream until it is taken, that ``pkt_out_valid`` is low in the
       clk_sys reset, and that every report carries COUNT words with
       ``pkt_out_last`` on the last
   * - tb_test_NAME
     - the sequence and checks of each run
   * - tb_mouflon_trk
     - clocks, resets, the block as ``dut``, register and packet tasks, and
       the comparison of channel reports with the model

The expected values come from the reference model. The script
``tests/cases/bench/generate.py`` builds each case's signals with the
model's signal generator, runs the whole-block model on them and writes the
parameters, the configuration packets, the sample stream and the expected
reports into ``tests/cases/bench``. The files are regenerated after any
change of the model with ``python3 tests/cases/bench/generate.py``, which
also prints how many sync windows of each case complete during a channel
transform. ``+verbose`` makes a run print every word taken on either
stream.

Channel update reports are matched to the model's by channel and period, and
compared word for word where the model fixes every word. Detection reports
are compared word for word in order. Reports of different kinds interleave
in an order that the specification leaves free, so each kind is compared on
its own. Where a run disturbs a channel on purpose, or the model cannot
place an event to the cycle, the run checks what the specification
guarantees instead, as the table of runs says.

Runs
----

The run times are the simulator's wall-clock seconds as the sign-off command
measured them on the RTL of commit ``50897d5``, 29.9 s for the nine runs
together (``rtl_simulation_s``), while a release build ran beside it. The six
earlier runs took 11.3 s on an idle machine in release 1.1 and 25.9 s in the
recorded run of release 1.2's layouts. The gap run was timed in a run of
all twelve, 30.3 s together, and the races run in another, 31.9 s
together. The limit is 40 s, and we keep clear of it because the load moves
the figure that much.

.. list-table::
   :header-rows: 1
   :widths: 12 40 40 8

   * - run
     - drives
     - checks
     - time
   * - workload
     - 16 channels handed over exactly, every slot valid, acquisition
       enabled with a search that never detects. First 45 periods at F = 5
       with SYNC_OFFSET 40, then after a reset 52 periods at F = 16 with
       SYNC_OFFSET 130 and a slot map that gives every channel a symbol
       with pilots. Channel timings lie across the whole symbol, and slots
       1 and 2 (t = 287 and 0) make windows that overlap by 255 samples.
       Back-pressure on ``pkt_out`` 30% of cycles
     - Every report is compared with the model word for word. Every
       channel updates every 16 periods, and at F = 16 no update is
       coasted. UPDATES and HYPOTHESES read at the same point of two frames
       give ``FIGURE symbol_cycles`` and ``FIGURE hypothesis_cycles``, which
       must be at most 2,304, and the worse of the two cases is printed.
       WINDOW_DROPS, REPORT_DROPS and PACKET_ERRORS stay 0.
     - 4.4 s
   * - registers
     - reads of the whole map after reset, writes of four patterns to every
       read-write register, writes to read-only and unused addresses, a
       five-register packet, every packet error, 2,040 one-word bad packets
       back to back, 40 memory packets as fast as the stream goes, the
       interrupt, and a stalled host
     - Reset values, read-back under each register's field mask and ID are
       checked, and unused addresses read 0. PACKET_ERRORS counts each bad
       packet once (opcodes 0, 3, 7 and 15, reads of targets 1 to 3, COUNT
       0, last early, on the header or late, a read with a data word, a
       20-word packet), and none of them changes a register. The one-word
       packets carry PACKET_ERRORS from 16 to 2,056, across its bit 11.
       ``irq``
       follows a waiting report only with IRQ_EN set. A stalled host keeps
       two responses, and REPORT_DROPS counts the next two.
     - 0.2 s
   * - resets
     - started from a random state (``+verilator+rand+reset+2`` with seed
       7). Each reset alone and both together, held for the minimum 40 ns,
       at 110 offsets 3.7 ns apart across a four-register write packet
       crossing in, while one read response waits on ``pkt_out`` and a
       second crosses the output FIFO. Both pins are released in either
       order. A read is offered in the first cycle after each reset. Then
       a clk_dsp reset of a block that runs on samples, and a mark off the
       frame
     - No word is taken on ``pkt_in`` while either pin is low, and
       ``pkt_in_ready`` is back within 110 ns. The four registers read all
       old, all new or, after a clk_dsp reset, all zero values. A response
       on ``pkt_out`` is finished through a clk_dsp reset and cut by a
       clk_sys reset, and no report leaves in part. PACKET_ERRORS stays 0,
       so no stale word is taken for a packet. ``irq`` falls as the clk_dsp
       reset clears IRQ_EN. STATUS and PERIOD clear, the time base locks
       again at the first mark after RUN, and a mark off the frame restarts
       it.
     - 1.6 s
   * - acquisition
     - three satellites whose sync symbols fall in the sync window, 0, 9 and
       19 kHz from a bin centre (shifts 1, -2 and 3) on both sync sequences,
       a search over shifts -3 to 4 and both sequences with three rate
       hypotheses, and a tracking channel outside the search. After the
       first detection of each, the host's hand-over (Doppler interpolated
       from the peak and its two neighbour shifts, timing from the peak
       position) is sent at the sample where the model applies it, with a
       fourth hand-over where no signal is
     - Every detection report (peak, position, noise sum, both neighbours,
       rate index, period) and every channel report is compared with the
       model word for word. Each detection lies within one bin of a
       satellite's shift and within one sample of its symbol position.
       Pull-in takes consecutive periods and at most 16 updates. Channels 0
       to 2 end within 500 Hz of the true Doppler, and channel 3 is dropped
       at its 16th pull-in update. Outside pull-in every channel updates
       every 16 periods, and DETECTIONS matches the reports.
     - 5.7 s
   * - tracking
     - 160 periods at F = 5, SYNC_OFFSET 250. Channels 0 to 3 have 47 to
       240 kHz of Doppler and rates of 1 to 3 LSB. Channels 4 and 5 are
       handed over 0.75 sample to either side of the symbol boundary, so
       that the delay loop pulls them across it. A period of full-scale
       corner samples falls in the windows of channels 8 and 9. CONTROL of
       8 channels is rewritten with other pattern indices at 32 points
       across their updates in flight, and pattern 2 is rewritten with 256
       pilots while channels scan it.
     - Channels 0 to 5, 8 and 9 are compared with the model word for word
       up to the rewrite, both boundary crossings included. Every channel
       updates every 16 periods. The report after a CONTROL write shows the
       written pattern's pilot count, and the update in flight shows the
       old or the new one. No report has more than 32 pilots, and the
       coasted flag is set exactly when there are none.
     - 6.3 s
   * - loops
     - 45 periods at F = 5 with 16 channels, carrier aiding (AIDING
       3,670), the DLL integrator (KDI 4), a lock amplitude and a search
       over sync sequence 1 alone. Channels 0 and 8 send nothing but
       pilots, strong enough that the arctangent scales its sums down by 1
       or 2 bits, and the window of channel 9 in period 25 holds only
       zeros. A clk_dsp reset falls in the middle of a scan in period 20,
       after which the host loads the case again and it is replayed from
       its first sample. Then RUN is cleared for 320 cycles and set again
       12 times, once in steady traffic and then once a frame around the
       end of channel 3's window: six times while the sequencer waits for
       the tracker's NCO answer, four times while it holds the answer for
       the job, and once with no request open
     - Every report before the reset and every report of the replay is
       compared with the model word for word. Between the reset and the new
       hand-over no channel report leaves, and CTRL and STATUS read 0.
       After the last time RUN is set, every channel updates at least twice,
       16 periods apart, with no report dropped or in pull-in, and
       WINDOW_DROPS, REPORT_DROPS and PACKET_ERRORS stay 0.
     - 6.8 s
   * - reads
     - the read-write registers written with distinct values and CTRL
       with ACQ_EN and IRQ_EN, RUN clear. Reads of every COUNT from 1 to
       15 at five start addresses, one of them 0xFFFD so that the address
       wraps. Two bursts of 15 reads, every COUNT once in random order,
       all sent before the first response, with the host ready 35% and
       65% of cycles. Then 18 periods of the workload case at F = 5 with
       about 600 reads of every COUNT in random bursts of one to four,
       the host ready half the cycles
     - Every response is compared word for word, header and length
       included, with the written values, the reset values, ID, and 0 at
       unused addresses, and responses come in request order. Every
       channel report is compared with the model and comes in the order of
       its period, and channel reports come while reads are open. With RUN
       clear no other report comes. REPORT_DROPS and PACKET_ERRORS stay 0
     - 1.0 s
   * - queue
     - 34 periods at F = 5, SYNC_OFFSET 130, 16 channels handed over
       exactly, every slot valid, acquisition enabled with a search that
       never detects. Slots 4 to 8 have t = 287 and slots 9 and 10 t = 0,
       so the sync windows of the frames at periods 10 and 25 complete
       while an older channel window waits for the engine. Back-pressure
       30% of cycles
     - Every report is compared with the model word for word and must come
       in the order in which the model starts the jobs, so each of the two
       sync windows is served ahead of the older channel window (engine
       queue rule 3), by at least 786 cycles in the model. The passed
       window's report comes. No detection report, and WINDOW_DROPS,
       REPORT_DROPS and PACKET_ERRORS stay 0
     - 1.6 s
   * - edges
     - 51 periods at F = 5 with 9 channels. Channel 0 is in pull-in and the
       host clears its ACTIVE during its update of period 3, while channel
       1 waits for its own pull-in. Channel 2 has FRAME_LEN 0 in CONTROL,
       a 256-symbol frame. Channels 3 to 5 are handed over with their lock
       count at 13, 14 and 15, LOCK_UPDATES 15 and LOCK_PHASE 255. Then,
       with ``scan_mode`` high, each reset pin alone and both together are
       pulsed for 40 ns, once with a read response held on ``pkt_out``
     - Every channel report is compared with the model word for word.
       Channel 0 reports its pull-in updates up to period 3 and nothing
       after. Channel 1 coasts in its slot, starts its pull-in no earlier
       than 19 periods after that end, and converges, and the other
       channels get their own windows in between. Channel 2's pilot counts
       follow the 256-symbol frame, and the LOCKED flag of channels 3 to 5
       follows a count that stops at 15. STATUS, PERIOD, UPDATES and the
       drop and error counters are read. In scan mode ``pkt_in_ready``
       falls at once and is back within 110 ns, sooner than in the
       functional mode, ``rst_sys_n`` drops ``pkt_out_valid`` and ``irq``
       at once and cuts the response, and only ``rst_dsp_n`` clears the
       registers
     - 2.2 s
   * - timing
     - two cases, each from a reset. First 40 periods at F = 5 with two
       tracking channels and the default TRACK registers, whose patterns
       hold 32 pilots in bins 156 to 249 and, for the other channel, in
       bins 7 to 100, so that one half of the band has none. Both are
       handed over at their exact timing with a carrier phase error of
       0.15 cycle. Then 58 periods at F = 6 with pattern 1 (pilots at
       bins +20 to +100 every 5 and -100 to -20 every 10) for symbol types
       0 and 2 and its mirror for types 1 and 3, and two signals whose
       symbols start 170.58 and 60.58 samples into the period. They are
       handed over with PULLIN set, tau 0, t 171 and 60, and 200 Hz of
       Doppler error
     - Every report is compared with the model word for word. In the first
       case every report gives the handed timing, so the carrier phase error
       never moves it. In the second neither channel is dropped, each
       pull-in converges and is followed by at least two tracking updates,
       and the last timing lies within 0.1 sample of the symbol start.
       WINDOW_DROPS, REPORT_DROPS and PACKET_ERRORS stay 0
     - 2.3 s
   * - gap
     - three cases of 36 periods at F = 5, each from a reset, with the
       acquisition enabled, so that hypothesis jobs come between the channel
       jobs and a job of an older window can start after the latest one.
       Channel 2 is handed over with PULLIN set and 9 kHz of Doppler error,
       so its pull-in runs long, channel 6 with PULLIN set waits for it, and
       four tracking channels hold update slots. The host clears channel 2's
       ACTIVE during its second, third or fourth pull-in update
     - Every report is compared with the model word for word. Channel 2
       reports its pull-in updates up to the clear and nothing after.
       Channel 6 starts its pull-in in the period that the model gives
       (19 periods after the one in which the pull-in ended), never before
       a period 18 after channel 2's last, and leaves its pull-in
     - 3.1 s
   * - races
     - six cases, each from a reset, in which a TRACK register write is
       aimed at a clk_dsp cycle of each raced update. 83 periods at F = 16
       of 16 coasting channels, each with its own f' (channel 0 has
       0xFFC119CE and TIMING 0x003C4A3D), with TRACK_AIDING written 0xFFFF
       and 0 by turns, then 83 periods of 16 tracking channels with
       TRACK_GAINS written with KP 4 and KP 1 by turns. Each write lands one
       cycle later than the one before, in two passes of 32 cycles over the
       part of the update that takes its TRACK fields. Then 51 periods of 16
       tracking channels with TRACK_LOCK written 0x000001FF (LOCK_PHASE 255
       and LOCK_UPDATES 1, so every update sets LOCKED) and 0xFFFF0F01
       (LOCK_AMPLITUDE 65,535, which no update reaches) by turns, one write a
       cycle later than the one before in one pass of 32 cycles across the
       step that compares the lock fields. Then three cases of
       one pull-in with a bound of 1 and a limit of 15, in which pull-in
       updates 2 to 15 are raced by a write of a bound of 65,535 and a limit
       of 1, written back after each update. There each write lands one
       cycle earlier than the one before, from after the limit test back to
       before the carrier loop
     - The generator runs the model once for each combination of the old
       and the new value that the raced updates can use. Every report must
       equal the report of a model run that agrees with all earlier reports
       of its channel (of the whole case for the pull-in), so an update that
       takes one value in one step and the other in a later step fails. The
       coasts, the tracking updates and the last pull-in case must show both
       outcomes
     - 7.8 s

The model places the sequencer's and the tracker's events at estimated
cycles, so the runs keep host writes clear of the period boundaries: the
hand-overs land about 110 samples into a period, and configuration before
the first sample goes in while RUN is clear.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - finding
     - how it is covered
     - run
   * - R1
     - every channel's reports come exactly 16 periods apart, at F = 5 and
       at F = 16, and the cycles per update and per hypothesis over whole
       frames are at most 2,304 (both measure 2,304.0)
     - workload, acquisition, tracking
   * - R2
     - timings across the whole symbol, windows overlapping by 255 samples,
       and two timings pulled across the symbol boundary in both directions,
       compared with the model, with no window dropped
     - workload, tracking
   * - R3
     - hand-over at 0, 9 and 19 kHz from a bin centre from the detection and
       its neighbours, pull-in, and Doppler within 500 Hz at the end
     - acquisition
   * - R4
     - Doppler up to 240 kHz with rates of up to 3 LSB, every report
       compared with the model, which computes each sample's phase from its
       own time
     - tracking
   * - R5
     - indirectly: every report depends on transforms that start while the
       previous one reads out, and the engine's own assertions run in every
       run
     - all
   * - R6
     - resets alone and together, at 40 ns, swept across a packet and two
       reports crossing, from a random start state. No transfer is taken in
       reset and no stale word is taken for a packet
     - resets
   * - R7
     - packets land whole or not at all, a report on ``pkt_out`` finishes
       through a clk_dsp reset, no report leaves in part
     - resets
   * - R8
     - CONTROL written at 32 points across updates in flight, and a pattern
       rewritten during its scans
     - tracking
   * - R9
     - a period of full-scale corner samples turning through every octant.
       The model saturates 141 values in this case, and the reports match
       it word for word
     - tracking
   * - R10 to R13
     - placement, electrical and timing findings, not visible to a
       testbench
     - none
   * - cases S1 and S3
     - sync windows that complete while a channel transform runs: 8 and 3 in
       the workload's cases, 16 in tracking and 6 in acquisition, as the
       generator counts them from the model's job list
     - workload, tracking, acquisition
   * - case S2
     - pull-in ended by convergence (three channels) and by its 16-update
       limit (one channel)
     - acquisition
   * - cases S4 and S5
     - a read response on ``pkt_out`` finished through each clk_dsp reset of
       the sweep, and cut by each clk_sys reset
     - resets
   * - case S6
     - F = 16 with a slot map that gives every channel a symbol with pilots,
       and no coasted update
     - workload
   * - RUN in mid-traffic
     - RUN cleared while the sequencer waits for an NCO answer and while it
       holds one, so that the answer is handed back with ``nco_cancel``.
       Without that pulse the channel stays in flight and the run fails with
       no update from any channel after RUN is set again (seen once on a
       copy of the sequencer with the pulse removed)
     - loops
   * - reset in a scan
     - a clk_dsp reset in the middle of a scan, followed by a new hand-over
       that gives the model's reports word for word
     - loops

Coverage and mutants
--------------------

The twelve runs reach 99.69% of the RTL's lines (2,590 of 2,598) and
99.64% of its branches (1,368 of 1,373) in a coverage run on commit
``70ff18f`` (``signoff run signoff/mouflon_trk.toml --only coverage``). The
five branches left are these, and no input reaches any of them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - branch
     - why no input reaches it
   * - capture, a window dropped for want of a slot (``trk_capture.sv``
       line 253)
     - All four slots must be held by windows whose jobs have not started,
       which is a queue of four windows (see below).
   * - capture, the drop count stopping at 65,535 (line 397)
     - It needs 65,535 dropped windows, and no window can be dropped.
       Even then it would take at least 33,000 symbol periods, far beyond
       the bench's 40 s.
   * - the phasor and twiddle tables' ``default`` items
       (``trk_phasor_rom.sv`` line 269, ``trk_twiddle_rom.sv`` line 77)
     - The case selects on a point of the quarter wave, 0 to 256 and 0 to
       64, and every one of these values has an item of its own.
   * - the pilot datapath's ``default`` state (``trk_pilot_datapath.sv``
       line 528)
     - Each of the nine state codes has its own item. Reset gives the idle
       state and no transition makes any other code.

The mutant check catches 26 of the 30 mutants drawn over all modules (87%,
the bar is 85%) and 16 of the 20 drawn in control logic (80%, the bar is
70%), in a run on the RTL of commit ``842f157`` with every run but the
TRACK_LOCK case of races. The survivors are the same mutants as on the RTL
before it.
The reads run catches mutant 29, the output buffer's gate of word 5 held
open, which overwrites word 5 of a report with each later word: before it,
no run read more than five registers in one packet with values that differ.
The survivors below change no output under the inputs that the interface
specification allows. The check leaves them as survivors because its proof
or its memory pin analysis did not finish on a design of this size, or, for
95 and 100, because inputs that the specification forbids do reach them.

A queue of four windows needs four windows completed and not yet started.
Once the oldest channel window has completed, the engine can only finish
its current job, run the one hypothesis that follows a channel job, and
serve sync windows, which leave the queue as they start, because the
channel window's NCO answer comes within about 1,340 cycles of its
channel's previous job start (seen on the RTL in a throwaway copy of the
queue run). The oldest window then waits at most about
2,100 cycles (262 samples), and in any 288 samples at most two channel
windows complete, since the windows of periods j and j + 2 end at least
289 samples apart. With the one sync window of a frame that makes three.
A restart mark could give a second sync window, but no earlier than 2,056
cycles after the first. The model's sequencer agrees: in about 1,900 cases
with varied timings, sync offsets, pull-ins and a restart mark, its queue
reached three windows in five cases, each for one cycle, and never four.
This is an argument and a search, not a proof. Samples faster than one in
8 cycles, which the interface specification forbids, or an NCO answer held
for about one more symbol period, would fill the queue. The specification
bounds the answer only from the previous update's write-back, whose time it
does not bound, so the argument rests on this RTL's tracker and not on the
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no output changes
   * - 4, 9
     - the correlator's clock gate enable held at 1, through its
       configuration write term or through ``busy``
     - The correlator's clock then runs in every cycle. Every register of
       the correlator changes only on a job, a stage-0 request, a readout,
       a sync write, a configuration write, a report or a change of
       ACQ_EN, and each of these opens the gate already. The one register
       loaded in every cycle, the sync job's rate, is used only in the
       cycle of a sync job's start. The gate opens as the window enters the
       sequencer's queue, at least one edge before that, and stays open
       until the job has started, so the rate holds the same value either
       way. Only power changes.
   * - 11
     - ``entry_valid`` held at 1 in the pilot buffer's ``shift_in``
     - ``pair_half`` changes only with an entry, and the entries of a scan
       come in one unbroken run of 256. A new scan starts only with the
       next channel job, at least 1,024 cycles later, and a reset clears
       ``pair_half``. So ``pair_half`` is never high without
       ``entry_valid``, which a throwaway check over release 1.1's six runs
       confirmed.
   * - 25
     - the scan's ``map_addr`` without reset
     - The address reaches only the pilot map's read port, which is read
       only while ``map_en`` is high. ``map_en`` is reset, and the address
       is loaded at every edge of the tracker's clock together with it, so
       the address is right whenever a read is made. Only the memory's idle
       address pins change between a reset and the next edge.
   * - 102
     - the pilot buffer's ``done`` without reset
     - ``done`` is part of the tracker's ``busy``, so while it is high the
       tracker's clock runs, also in reset, and at its first edge ``done``
       takes the reset value of ``add_last``. The reset synchronizer holds
       the reset for at least two clk_dsp edges after any pulse on the pin.
   * - 112
     - ``add_last`` taken out of the pilot buffer's ``busy``
     - ``add_last`` is high two cycles after the last readout word, and the
       sequencer's ``engine_active`` stays high for 32 cycles after the
       engine goes idle, so the tracker's clock runs then anyway. A
       throwaway check over release 1.1's six runs found ``add_last`` high
       445 times, never without ``engine_active``.
   * - 100
     - the sequencer's gate of queue entry 3 held closed
     - Entry 3 is written only when four windows wait in the queue, which
       no allowed input brings about (see above). The queue run serves
       sync windows ahead of older channel windows with every report
       checked, and passes with this mutant on.
   * - 95
     - the queue's shift held on for entry 2 (``i >= pop_index`` held at
       1 for i = 2)
     - Entry 2 then takes entry 3 at every job start. That is the right
       move whenever the job is taken from entries 0 to 2, and it differs
       only when a job is taken from entry 3, which needs four windows in
       the queue again. The queue run takes jobs from entry 1 twice and
       passes with this mutant on.

X check
-------

A short four-state simulation shows that no control output of the block is
unknown once it leaves reset. The bench ``xcheck_bench`` starts with every
register and memory word unknown, runs clk_dsp at 12.207 ns and clk_sys at
20 ns from time 0, and pulls both reset pins low together for 40 ns, the
minimum that the interface specification gives in its section Resets. The
design's own assertions are switched off until the pins fall, because they
fail on the unknown state before any reset.

After the release the block idles for 400 clk_dsp cycles with ``smp_valid``,
``pkt_in_valid``, ``scan_en`` and ``scan_mode`` low and ``pkt_out_ready``
high. The data pins (``smp_data``, ``smp_mark``, ``pkt_in_data``,
``pkt_in_last`` and ``scan_in``) are driven unknown whenever their valid is
low, so nothing in the block may depend on them then. The bench then writes
CTRL with IRQ_EN set and reads ID, and the read response must be exactly
``31000028`` and ``4D54524B``, with ``pkt_out_last`` on the second word. This
shows that the path from ``pkt_in`` through both FIFOs to ``pkt_out`` carries
known values.

Each reset synchronizer releases at the second rising edge of its own clock
after the pins rise. From the first rising edge of either clock after the
later of these two edges, ``pkt_in_ready``, ``pkt_out_valid``,
``pkt_out_last`` and ``irq`` must be 0 or 1 at every rising edge of both
clocks, and so must every bit of ``pkt_out_data`` where ``pkt_out_valid`` is
high. The outputs are sampled as they stood just before each edge, so the
zero-delay flops of a netlist cannot race the check. In this bench the first
checked edges are the fourth clk_dsp edge and the third clk_sys edge after the
release (189.2 ns and 197.3 ns).

``make check-x`` runs the bench on the RTL and ``make check-x-netlist`` on the
final netlist, with the kit's functional cell models and without timing. Both
use run-time copies of the SRAM models that print nothing. ``make
check-x-bad`` runs the RTL again with the interrupt register forced unknown
(``tests/cases/xcheck/irq_unknown.sv``), and passes only when the bench fails
and names ``irq`` alone.

.. list-table:: Results
   :header-rows: 1

   * - target
     - design
     - result
     - time
   * - ``check-x``
     - RTL
     - pass. 387 clk_sys and 634 clk_dsp edges checked with no unknown
       value, the read response is correct and ``irq`` is high for 6 clk_sys
       cycles while it waits
     - 0.3 s
   * - ``check-x-netlist``
     - final netlist
     - pass, with the same figures as the RTL
     - 0.7 s
   * - ``check-x-bad``
     - RTL with ``irq`` forced unknown
     - the bench fails with 1,021 findings, all on ``irq``, the first at
       the fourth clk_dsp edge after the release
     - 0.3 s

The times are wall-clock seconds of each target, compile included. Before the
reset every output is unknown, in the RTL and in the netlist, and the reset
clears each of them at once.

While the block idles, the registers without reset behind closed clock gates
stay unknown, and so do the SRAM address pin registers that they feed. Among
them are the correlator's peak and detection flags and the tracker's loop
flags. The chip selects of every SRAM are known, and none of these registers
reaches an output in this run. The check does not cover traffic on the sample
stream, scan mode, or a reset of one pin alone. The testbench's resets run
takes each pin alone and in traffic, from a random start state rather than an
unknown one.

Not covered
-----------

* A configuration write in every cycle of a channel's read-modify-write
  window. The tracking run places 32 writes 12 samples (96 cycles) apart,
  with 3-cycle offsets between them, across the window, so the window is
  sampled and not swept cycle by cycle.
* The contents of the memories cannot be read through the port. Replica,
  pilot map and channel state writes are checked through their use only,
  and a memory packet cut by a clk_dsp reset, which the specification
  allows to be left in part, is not checked at all.
* The exact cycle of any event inside the block. The model follows jobs at
  job granularity, so the bench compares results and orders, never
  latencies other than those the interface specification states.
* Metastability and wire delays at the crossings. The simulation has none,
  so the crossings rest on their structure and constraints.
* Scan: ``scan_en`` is held low and ``scan_out`` is not checked.
  ``scan_mode`` is raised only in the edges run, around its resets.
* REPORT_DROPS under a host that stalls during tracking. The drop rule is
  checked with read responses only.
* A report path whose arbitration order matters: the runs never present
  three sources at once on purpose, so round-robin order is not checked.
* ``smp_valid`` at intervals other than 8 cycles, and runs at clk_dsp
  periods other than 12.207 ns.
* RUN low for less than its minimum of 256 cycles, which the specification
  forbids.
* A queue of four windows, and windows dropped for want of a capture slot,
  which needs all four slots held. No input that the interface
  specification allows leads there (see Coverage and mutants).
* A lock count that reaches 15 by itself, which takes 15 good updates in a
  row, 240 periods. The edges run hands the channels over with the count
  near its top instead. LOCK_COUNT cannot be read at the ports, and once
  LOCKED is set a count that wrapped to 0 gives the same reports as one
  that stops at 15, so the stop itself is not checked.
* Where RUN is cleared relative to the sequencer's state. The loops run
  places its points by sample count, and they were seen to fall in the
  states that the table of runs names when the run was written. The
  sequencer's discard branch and the tracker's ``nco_cancel`` input are
  reached in coverage, which shows that they still do.
