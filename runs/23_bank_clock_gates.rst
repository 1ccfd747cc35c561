Bank clock gates
================

Release 1.1 signed both revisions off at 122.49 mW (A) and 123.21 mW (B) on the workload at tt, with
29.38 mW of it in the clock tree on A. The design had five clock gates, one a unit, open about 86% of
the time, and 4,759 of its 9,921 flops were enable flip-flops (``sedfxtp`` after scan) that take
every clock edge and hold their value inside the cell. This record measures where the clock power
goes on release 1.1's layout, predicts what gating the register banks saves, gates 3,233 flops behind
81 bank gates in the RTL, and builds the clock tree for them.

Where the clock power goes
--------------------------

``make clock-power`` reads a final layout with the workload's activity and the typical extraction of
its sign-off run, and splits the power of the clock. A register's clock pin power is its internal
power with every other pin of it still (a second pass of the timer), and each cell's figure holds the
switching of the net that it drives. On release 1.1's revision A (sign-off run of the release, commit
``f9946d1``), without the 2.5 mW that sign-off adds for each SRAM:

.. list-table:: Clock power by part, release 1.1, revision A, tt, workload
   :header-rows: 1

   * - part
     - cells
     - mW
   * - trunk (buffers, taps, pads, SRAM clock buffers)
     - 314
     - 4.90
   * - tree buffers
     - 1,698
     - 24.43
   * - clock gates
     - 5
     - 0.05
   * - register clock pins
     - 9,921
     - 32.45
   * - all registers, clock pins included
     - 9,921
     - 34.15

The tree and the gates make sign-off's clock figure (29.38 mW), and the register clock pins are 95%
of sign-off's sequential figure (34.21 mW). A flop's clock pin takes about 3.3 uW whether or not it
loads. The five unit gates were open 86% (correlator, engine, rotator), 88% (pilot tracker) and 95%
(capture) of the workload, so they saved little.

A bank is the set of registers that load under one enable: the flops whose enable pin, or whose
two-input multiplexer with their own output fed back, hangs on one select net, traced through repair
buffers. Its load rate is the fraction of workload time in which the select picks the new data. The
report found 4,759 flops in 217 banks (a bank that repair buffers split shows as several). Summed by
register:

.. list-table:: Register banks by saving, release 1.1, revision A (power in mW, load as a fraction
   of the workload, centre in um)
   :header-rows: 1

   * - registers
     - banks
     - flops
     - load
     - clock pins
     - tree share
     - predicted saving
     - centre
   * - u_port.u_fifo_out.storage
     - 16
     - 528
     - 0.000
     - 2.13
     - 0.42
     - 2.50
     - 343, 1138
   * - u_port.u_collect.buffer
     - 23
     - 512
     - 0.001
     - 2.07
     - 0.41
     - 2.40
     - 493, 1025
   * - u_port.u_fifo_in.storage (clk_sys)
     - 20
     - 528
     - 0.002
     - 1.30
     - 0.26
     - 1.49
     - 111, 1050
   * - u_port.u_outbuf.buffer (clk_sys)
     - 23
     - 512
     - 0.000
     - 1.26
     - 0.24
     - 1.44
     - 77, 1530
   * - u_pilot.u_buffer.present
     - 2
     - 254
     - 0.097
     - 0.90
     - 0.17
     - 0.96
     - 2481, 960
   * - u_sched.entry_chan and the entries' other fields
     - 4
     - 156
     - 0.001
     - 0.63
     - 0.14
     - 0.76
     - 1027, 1204
   * - u_acq.u_search.record_period and the records' other fields
     - 2
     - 98
     - 0.000
     - 0.34
     - 0.07
     - 0.41
     - 877, 1155
   * - u_sched.held_freq, held_rate, held_tau
     - 1
     - 75
     - 0.000
     - 0.30
     - 0.06
     - 0.36
     - 1558, 1043
   * - u_acq.u_search.detection_noise_sum and the detection fields
     - 2
     - 86
     - 0.000
     - 0.30
     - 0.07
     - 0.36
     - 1486, 1170
   * - u_pilot.u_buffer.sum_u_i and the other sums
     - 1
     - 88
     - 0.049
     - 0.31
     - 0.06
     - 0.36
     - 2320, 949
   * - u_rotator.u_lane1.freq, phase
     - 2
     - 64
     - 0.056
     - 0.22
     - 0.05
     - 0.25
     - 1653, 1029
   * - u_rotator.u_lane0.freq, phase
     - 2
     - 64
     - 0.056
     - 0.22
     - 0.05
     - 0.25
     - 1628, 1004
   * - u_fft.ro_hi, ro_lo
     - 1
     - 64
     - 0.097
     - 0.22
     - 0.04
     - 0.24
     - 2047, 1196
   * - 70 more registers, mostly 16 to 40 bits of the pilot tracker's datapath
     - 118
     - 1,730
     - under 0.02 for most
     - 6.30
     - 1.39
     - 6.71
     -
   * - all banks
     - 217
     - 4,759
     -
     - 16.52
     - 3.44
     - 18.49
     -

The hold logic of an enable flop sits inside the cell, and its own power beyond the clock pin (0.20
mW over all banks) stays after gating, so the prediction gives it nothing. A bank's saving is its
clock pins and its share of the leaf net's switching times the fraction of time that it does not
load, less the gate's own power (2.27 + 4.24 x open fraction uW, a line through the five unit gates)
and the gate's clock pin on the leaf net (0.77 uW). With the mean figures, a gate pays from 1 flop at
a load rate of 0.05, 3 at 0.5, 7 at 0.75 and 17 at 0.9, and never at 1. Two banks do not pay: the
collector's and the output buffer's input word registers, which load on nearly every cycle.

Which banks were gated
----------------------

The banks were gated in the RTL, each behind ``trk_clock_gate`` with its test enable on scan_en.
Synthesis with clock gating turned on, tried on the release 1.1 RTL with at least 2 and 4 bits a
gate, gated 320 to 323 of the 6,279 register bits with an enable (the SRAM read registers), left 820
as late, and gated none of the registers behind the unit gates, which hold most of the banks. Gates
in the RTL also give each bank one gate for exactly its enable, which the review and the equivalence
proof read directly.

The RTL gates the 13 largest groups above and the smaller ones that share their modules (list in the
specification, section Clocks, resets and crossings): 3,233 flops behind 81 gates, 2,080 of them in
the port's four word stores (one gate a word). Summed over those flops, the per-bank prediction is
a saving of 12.61 mW, 109.88 mW on revision A. The rest of the banks (1,526 flops, 5.9 mW predicted)
sit in many small registers of the pilot tracker's datapath and are left for a later change.

The clock tree
--------------

A bank gate is a sink of its leaf tree. The trials ran on revision A at 8 layout threads, the first
with the port's 64 gates alone and the others with all 81 from the same netlist and placement, and
were measured by sign-off's slack, clocks, electrical and power checks:

.. list-table:: Clock tree trials, revision A (sign-off figures; skew and latency of clk_dsp at ss)
   :header-rows: 1

   * - trial
     - power mW
     - setup, hold ns
     - latency, skew ns
     - result
   * - port gates only, no tree behind a gate
     - 114.08
     - +0.441, +0.066
     - 4.38, 0.45
     - clock slew 603 ps at tt (limit 150): a gate drove 33 pins
   * - 81 gates, the tree builder behind each gate
     - 106.33
     - +0.736, +0.077
     - 3.84, 1.22
     - up to 27 buffers in four levels behind a gate, its registers 1.2 ns late; clk_sys port
       registers 0.93 ns apart
   * - the same, and each gate moved up its tree to its registers' best net, clk_sys too
     - 106.42
     - +0.478, +0.064
     - 3.84, 1.23
     - passes the four checks; five gates still 1.0 to 1.2 ns late at the top of their tap
   * - one level of clkbuf_16 behind each gate, for groups of at most 40 registers within 150 um,
       and a clkbuf_16 beside a gate whose groups stand over 200 um away
     - 106.67
     - +0.606, +0.082
     - 4.04, 0.35
     - gated registers within 0.1 ns of their neighbours; clock slew 161 ps on 124 pins
   * - the same with clkbuf_8 for groups of at most 24 within 100 um
     - 106.33
     - +0.645, +0.080
     - 4.00, 0.30
     - clock slew 163 ps on 82 pins
   * - clkbuf_16 for groups of at most 24 within 100 um, and a tap padded only up to the latest
       tap (rounding the pads up had put taps up to 0.15 ns after it)
     - see Results
     - +0.618, +0.074
     - 4.06, 0.41
     - passes; kept

The last trial is the one kept. Its gated registers stand within 0.1 ns of their tap's median. The
tree builder's trees behind the gates (second and third trials) held the insertion delay at 3.84 ns
but left the registers of five gates (the sequencer's NCO values and queue entries, and the rotator's
rate register) 1.0 to 1.2 ns after the other registers of their tap, since such a tree had up to 27
buffers in four levels and a gate moves no higher than its tap's output. With one level of buffers
the latest tap before balancing is the pilot tracker's second north-east column, at 3.97 ns against
3.72 ns, and the insertion delay ends 0.17 ns over the 3.89 ns bound.

Attempts at that insertion delay, each on revision A's tree step with one level of buffers behind
the gates: taking the gated registers out of each tap's arrival (the gates being balanced on their
own) moved the latest tap before balancing from 3.970 to 3.991 ns; columns of 450 um in place of 650
um in the north-east region moved it to 3.900 ns; padding each tap only up to the latest tap took the
taps after balancing from 3.82 to 4.04 ns down to 3.75 to 3.96 ns with clkbuf_8, and is kept. The
latest tap's 559 sinks span 990 um.

Power against the prediction
----------------------------

On revision A, sign-off's power went from 122.49 to 106.73 mW, a saving of 15.76 mW against the
12.61 mW predicted, 25% more. ``make clock-power`` on the kept layout, with the activity and
extraction of its sign-off run, gives the parts:

.. list-table:: Clock power by part on revision A, release 1.1 and the kept layout (mW, without the
   SRAMs' 2.5 mW each)
   :header-rows: 1

   * - part
     - release 1.1
     - bank gates
     - change
   * - trunk (buffers, taps, pads, SRAM clock buffers)
     - 4.90
     - 4.55
     - -0.35
   * - tree buffers, the 447 behind the bank gates included
     - 24.43
     - 19.77
     - -4.66
   * - clock gates
     - 0.05 (5)
     - 0.21 (86)
     - +0.16
   * - register clock pins
     - 32.45
     - 21.65
     - -10.80
   * - all power of the instances
     - 102.38
     - 86.63
     - -15.75

The register clock pins fell as predicted (10.5 mW of the prediction). The tree fell by 4.66 mW
where the prediction gave 2.5 mW: it counted for each register only its share of the leaf net's
switching (0.77 uW), while a leaf buffer whose registers all went behind a gate stops switching
altogether, internal power and the nets above it included. The tree averages 2.5 uW a register, so
a prediction with the whole tree share would have given about 18 mW. The logic outside the clock did
not change.

Revision B
----------

Revision B is built by its ECO from revision A's final layout with the same flow. Its trials with
the bank gates, each from the revision A of the same flow:

.. list-table:: Revision B trials with the bank gates
   :header-rows: 1

   * - trial
     - global routing
     - result
   * - the tree builder's trees behind the gates (third trial above), 8 layout threads
     - failed: overflow in the north edge strip, rerouting stopped after 20 minutes
     - not routed
   * - the same, 6 layout threads
     - 85 gcell edges short near (1670, 1711) um
     - routed; sign-off slew 1.21 ns at ss on 34 pins of the output buffer's word gates, which had
       moved up to clk_sys nets over 800 um away; setup -0.44 ns, hold -0.022 ns
   * - the same, a clk_sys gate moved only to nets whose driver stands within 300 um, 6 threads
     - 51 gcell edges short near (1670, 1711) um
     - routed; slew, clocks and setup (+0.555 ns) pass, hold -0.032 ns at ff on 3 scan hops
   * - one level of buffers behind each gate, as the fourth and fifth trials above
     - 602 to 608 gcell edges short near (1656, 1684) um or (83, 1670) um
     - not routed
   * - the kept tree (clkbuf_16 for at most 24 registers within 100 um, taps padded up to the latest
       one), 8 threads
     - 15 gcell edges short near (1256, 938) um, at the notch's inner corner, after the last
       incremental route (5 and 12 after the stage's two whole routes); a first version of this
       record said none, from a reading of the whole routes' lines alone
     - routed with no router violation; bands at placement 53.8% and 55.0%, fullest bin 62.7%;
       sign-off in Results

   * - the same with the 300 um limit, and a hold repair on the routed extraction, 8 threads
     - 40 gcell edges short near (1670, 1711) um
     - detailed routing left 24 markers in the north edge strip, and the routed extraction stopped;
       revision A with the same two changes failed sign-off's port skew on clk_sys (0.73 ns against
       0.6: the reset synchronizer of the FIFOs' clk_sys end at 2.24 ns, the mean at 2.97 ns)

A last trial kept revision B's placement out of the strip between the north row and the north edge
east of the notch's west edge (a soft blockage, and the 66 cells there placed again). The bands at
placement stood at 55.3% and 56.5%, the fullest bin at 63.6%, and the first global route had no
short edge; after the setup repair on the global routes, the routes of the port's corner at the west
edge ran short instead (149 gcell edges near (0, 1628) um), and global routing stopped.

The hold repair on the routed layout itself worked on the 6-thread layout of the third trial: the
flow's extraction read -0.30 ns of hold, and the repair touched 112 nets, which routed again with no
marker, to +0.055 ns. Both changes were taken back, since together they cost revision A its port
skew, and the flow stands as in the sign-off below.

The short edges of the earlier trials lay in the strip between the north row of SRAMs and the north
edge, where revision B's placement puts registers of the rotator, engine and capture with their
repeaters and where only met3 carries clock wires, or at the port's corner by the west edge. They
came and went with the clock tree's buffers and the repairs' cells in those places; the kept tree
left none there, but 15 at the notch's inner corner, where release 1.1 had 9. No change was made at
those places themselves, so the margin there is not known (the closing record,
``runs/24_release_1_2_closure.rst``, makes one).

Results
-------

Sign-off runs of both revisions from the sources of commit ``d670eca`` at 8 layout threads, each
recorded in ``runs/signoff.csv``; release 1.1's figures are its release run's.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - A, release 1.1
     - A, bank gates
     - B, release 1.1
     - B, bank gates
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN: every check passes but mutants (25 of 30 against 85%)
     - SIGNOFF PASS
     - SIGNOFF FAIL on mutants (25 of 30), one npc.2 marker and the clock slew at the output buffer's bank buffers (0.98 ns on 81 pins); each is now a row of signoff/pending; own checks pass
   * - power on the workload at tt, of it clock (mW)
     - 122.49, 29.38
     - 106.73, 24.53
     - 123.21, 29.68
     - 108.85 mW, 25.85 mW of it clock (release 1.1: 123.21, 29.68)
   * - sequential power (mW)
     - 34.21
     - 23.34
     - 
     - 23.37
   * - clock gates, flops behind bank gates
     - 5, none
     - 86, 3,233
     - 5, none
     - 86, 3,233
   * - setup at ss (func, shift), hold at ff (ns)
     - +0.484, +15.90; +0.013
     - +0.618, +15.76; +0.074
     - +0.368, +16.40; +0.053
     - +0.384, +15.91; +0.005
   * - clk_dsp insertion, skew at ss (ns)
     - 3.86, 0.39
     - 4.06, 0.41
     - 3.88, 0.47
     - 4.43 ns, 0.73 ns
   * - port skew (ns), clock slew at tt (ps)
     - 0.114, passed
     - 0.121, 109
     - 0.189, passed
     - 0.169, 118
   * - cells after synthesis, placed; cell area (um2)
     - 43,623, 59,870; 674,451
     - 43,727, 59,583; 651,680
     - 59,577 placed; 686,487
     - 677,853 um2, 60,271 cells
   * - bands at placement; global routing
     - 52.3% and 54.1%; no short edge
     - 51.0% and 51.4%; no short edge
     - 56.8% and 57.9%, bin 66.7%; 9 short edges
     - 53.8% and 55.0%, bin 62.7%; 15 short edges at the notch's inner corner
   * - static IR drop
     - 0.65%
     - 0.61%
     - 0.68%
     - 0.64%

Sign-off's report on revision A, from the run above:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        10 of 10 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN mouflon_trk (not signed off): 29 passed; open: mutants

The mutant check on the new RTL left five survivors in its draw over all modules. Four are release
1.1's: a term of the correlator's unit gate enable and the correlator's busy stuck at 1, which change
only power, and the pilot buffer's entry_valid term and the reset of the pilot scan's map address,
which are redundant. One is new: the output buffer's gate of word 5 stuck open, which overwrites word
5 with each later word of a report. The draw over control logic, which passes its bar, has one new
survivor too: the sequencer's gate of entry 3 stuck closed, which leaves the queue's fourth entry
stale. Each new one changes an output, on a report of more than six words or a queue of four windows,
which the locked testbench does not send. They stand in ``signoff/pending``.

The project's own checks on the same layouts pass: ``make check-floorplan check-scan check-x
check-x-netlist sram-pin-slew`` on revision A, and ``make check-floorplan-b check-scan-b
check-x-netlist-b sram-pin-slew-b compare-revisions compare-revisions-bad`` on revision B.

Coverage on the new RTL is 99.54% of lines (2,583 of 2,595) and 99.34% of branches (1,352 of 1,361),
against this release's 99.5% and 99.4%: the gates took out the banks' enable branches, which the
testbench covered, and the 9 branches left uncovered are release 1.1's.

Revision B's run failed three checks beyond the mutant bar's: one npc.2 marker at (1224.60, 703.25)
um, where the router's antenna repair put a buf_1 against an and2_0 without the padding that the
flow gives and2_0 before each legalization, and the clock slew at the inputs of the output buffer's
bank buffers (0.98 ns at ss on 81 pins), whose word gates each drive up to 13 clkbuf_16 spread over
the port's corner. Both are rows of ``signoff/pending`` and the next work. Revision B's hold at ff is
+0.005 ns.

Open: the mutant bar, the branch coverage (99.34% against 99.4%), the clk_dsp insertion delay and
skew over their bounds, and revision B's slew and npc.2 marker (above).
Not done in this record: the release run from a fresh clone, and the views of the new layouts with
the model figures of the integration notes.
