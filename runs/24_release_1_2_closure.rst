Release 1.2: closing revision B with the bank gates, and the release run
=========================================================================

The run record of the bank gates (``runs/23_bank_clock_gates.rst``) left revision B with three
failed checks beyond the mutant bar: the clock slew at the output buffer's bank buffers, one npc.2
marker, and, as read again here, 15 gcell edges short at the notch's inner corner at the end of
global routing. This record finds their causes, gives the changes and the trials that failed, and
then the sign-off of both revisions from one commit, the release run and the views.

All trials ran at 8 layout threads from the sources named, and were judged at global routing or by
sign-off's slack, clocks, electrical, power, routing and drc checks (``--only``) where they reached
a routed layout.

The clock slew behind the output buffer's word gates
----------------------------------------------------

On revision B of commit ``d670eca`` the inputs of the output buffer's bank buffers reached 0.98 ns
at ss (limit 0.75) on 81 pins. Each word gate stands at the port's corner by the west edge and drives,
through one clkbuf_16 beside it, 11 to 13 group buffers spread over about 1,000 um. The nets'
spanning trees were not much longer than on revision A, but their routes were:

.. list-table:: The longest nets behind a bank gate's driver (``d670eca``)
   :header-rows: 1

   * - net
     - revision
     - spanning tree um
     - routed um
   * - output buffer word 9
     - B
     - 1,080
     - 2,425
   * - engine readout
     - B
     - 1,151
     - 2,404
   * - output buffer word 12
     - B
     - 974
     - 1,045
   * - sequencer held values
     - B
     - 1,250
     - 1,478
   * - sequencer held values
     - A
     - 1,256
     - 1,181
   * - output buffer word 9
     - A
     - 748
     - 755

The cause is the routes' detours in revision B's crowded north-west corner, and the flow routed
clock nets with the others. Two changes followed:

- The groups of a far bank are split in halves by place until each driver's spanning tree from the
  gate is at most 800 um, each part with its own clkbuf_16 beside the gate (``bank_drive_wire``).
  A first trial split every far bank into drivers of at most 5 groups within 300 um; revision A
  passed the four checks with it, but the trial's revision B did not reach routing (below).
- Revision B's reroute of nets within a tenth of the slew limit takes clock nets too.

The npc.2 marker
----------------

The router's antenna repair placed a buf_1 against an and2_0 at (1224.60, 703.25) um, without the
padding that the flow gives and2_0 and conb_1 before every other legalization. The groute stage now
legalizes once more after the repair, with the pads, and routes the moved cells' nets again. No
npc.2 marker was left on revision B's trial layouts that followed (sign-off's drc check).

Revision B's global routing
---------------------------

With these changes revision A's layout changed a little, and revision B's placement, an ECO that
starts from revision A's final database, changed with it. Its first global route then failed:

.. list-table:: Revision B's global routing trials, all on the same revision A layout
   :header-rows: 1

   * - trial
     - global routing
     - bands at placement, fullest bin
   * - as the flow stood, with the split drivers
     - failed at the first route: 407 gcell edges short, up to 220% of the target near
       (1656, 1684) um, in the strip between the north row and the north edge
     - 
   * - the same placement with ``d670eca``'s clock tree
     - failed at the first route: 653 edges short near (1656, 1684) um
     - 
   * - routability-driven incremental placement
     - failed at the first route: 653 edges short near (1656, 1684) um
     - 53.9%, 55.2%, 63.1%
   * - soft blockage over that strip east of the notch's west edge (55 cells placed again)
     - first route: no short edge (the fullest spot 134% near (138, 1697) um); after the repairs
       49 short at the notch's inner corner near (1242, 1007) um, 40 after the last incremental
       route
     - 55.0%, 56.4%, 63.2%
   * - the same, and a whole global route after the last incremental one
     - 55 short near (1242, 952) um
     - 55.0%, 56.4%, 63.2%
   * - the same, and a partial blockage (30% of the sites) of 300 by 300 um at the inner corner
     - failed at the first route: 218 short near (442, 1684) um, the strip's west part
     - 55.6%, 54.7%, 67.2%
   * - the strip blockage and routability-driven placement
     - as the strip blockage alone
     - 55.0%, 56.4%, 63.2%
   * - soft blockage over the whole strip (529 cells placed again), kept
     - no short edge after any of the stage's three routes (fullest spot 139% near (1242, 966) um)
     - 56.2%, 57.4%, 65.9%

The strip between the north row of SRAMs and the north edge is 19 um high. Revision B's placement put
registers of the rotator, engine and capture there with their repeaters, and their nets run east and
west along it to the channels between the SRAMs, where only a few tracks lead down. The congestion
there moved with small changes of the placement, which is why earlier trials (run record 23) saw 40
to 600 short edges there or none. With the whole strip kept free of the placer's cells, the inner
corner of the notch also ended with no short edge, where ``d670eca`` had 15 and release 1.1 had 9.

The clk_dsp trunk on revision B's routes
----------------------------------------

The kept placement, routed, failed three checks on revision B: hold at ff on the sample inputs
(-0.123 ns, ``smp_data[30]`` to ``u_capture.pin_data[30]``), the clk_dsp port skew (0.58 ns against
0.5, 16 of 48 port registers), and the slew at a trunk pad and an antenna load (0.771 ns). All three
came from the capture's north-row tap, 0.6 ns late at sign-off: the trunk net ahead of its pads was
routed in 2,721 um for 934 um of pin span, and another trunk net in 2,242 um for 537 um, through the
crowded band under the north row. The routing stage now routes the clock nets first and applies its
detour rule to clock nets too. On the same global routes, revision B's two trunk nets then ran with
no detour (the longest clock net left over 1.5 times its pin span is a trunk net of 1,340 um for 703
um), and the router reported no violation.

The clk_dsp insertion delay
---------------------------

A fourth attempt at the insertion delay ran on revision A's tree step. Below each tap the tree
builder balanced the bank gates' branches against the rest of the tap's registers: it hung a gate
near the tap's output and delayed the tap's other registers to match it, and the pilot tracker's
second north-east tap came out 0.28 ns later than the next (a single-fanout buffer in its tree). Built
without that balance and with the gates moved up their trees afterwards, as far as their tap's input
with the tap's pads, the latest tap before balancing fell from 3.97 to 3.72 ns, but the gated
registers stood -0.56 to +0.32 ns from their taps' median (the kept tree: -0.10 to +0.09), and the
pads overshot the latest tap by 0.27 ns. It was not routed.

Results
-------

Sign-off runs of both revisions from the sources of commit ``c3f6dfd`` at 8 layout threads, with
``make signoff SIGNOFF_FLAGS=--record`` (44 minutes 43 seconds for both and the own checks), recorded
in ``runs/signoff.csv``. Release 1.1's figures are its release run's; the middle columns are the
first recorded runs with the bank gates (``d670eca``, run record 23).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - A, release 1.1
     - A, ``d670eca``
     - A, ``c3f6dfd``
     - B, release 1.1
     - B, ``d670eca``
     - B, ``c3f6dfd``
   * - verdict
     - PASS
     - OPEN (mutants)
     - OPEN (mutants)
     - PASS
     - FAIL (mutants, npc.2, clock slew)
     - OPEN (mutants)
   * - power on the workload at tt, of it clock (mW)
     - 122.49, 29.38
     - 106.73, 24.53
     - 106.80, 24.47
     - 123.21, 29.68
     - 108.85, 25.85
     - 107.73, 24.93
   * - sequential power (mW)
     - 34.21
     - 23.34
     - 23.33
     - 
     - 23.37
     - 23.37
   * - setup at ss, func and shift (ns)
     - +0.484, +15.90
     - +0.618, +15.76
     - +0.399, +17.11
     - +0.368, +16.40
     - +0.384, +15.91
     - +0.519, +15.07
   * - hold at ff, both modes (ns)
     - +0.013
     - +0.074
     - +0.067
     - +0.053
     - +0.005
     - +0.033
   * - clk_dsp insertion, skew at ss (ns)
     - 3.86, 0.39
     - 4.06, 0.41
     - 4.10, 0.35
     - 3.88, 0.47
     - 4.43, 0.73
     - 3.97, 0.47
   * - port skew (ns), clock slew at tt (ps)
     - 0.114, passed
     - 0.121, 109
     - 0.156, 108
     - 0.189, passed
     - 0.169, 118
     - 0.187, 114
   * - cell area (um2), placed cells
     - 674,451
     - 651,680, 59,583
     - 656,466, 60,531
     - 686,487
     - 677,853, 60,271
     - 671,777, 59,265
   * - bands at placement, fullest bin
     - 52.3%, 54.1%
     - 51.0%, 51.4%
     - 51.0%, 51.4%
     - 56.8%, 57.9%, 66.7%
     - 53.8%, 55.0%, 62.7%
     - 56.2%, 57.4%, 65.9%
   * - gcell edges short at the end of global routing
     - none
     - none
     - none
     - 9
     - 15
     - none
   * - static IR drop
     - 0.65%
     - 0.61%
     - 0.61%
     - 0.68%
     - 0.64%
     - 0.64%

The saving on revision A is 15.69 mW against the 12.61 mW predicted in step 1, 24% more, for the
cause given in run record 23. Revision A's setup slack fell from +0.618 to +0.399 ns, its worst path
now from bank 0's read data to the engine's butterfly: the split drivers changed two of revision A's
bank nets, and the clock nets' first place in routing changed the routes, and the flow's slack has
moved by tenths of a nanosecond with such changes before (run record 22). It stays over the 0.3 ns
that this release asks.

Sign-off's report on revision B, from the run above:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 182 s
   PASS  slack        45 of 45 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 266 s
   PASS  frozen       5 of 5 items passed, 273 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  lvs          12 of 12 items passed, 821 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1068 s
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN mouflon_trk_b (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Revision A's run gave SIGNOFF OPEN with 29 checks passed and the mutant bar open, the same five
survivors as run record 23. The own checks passed on both layouts: ``make check-floorplan check-scan
check-x check-x-netlist sram-pin-slew`` on revision A, and ``make check-floorplan-b check-scan-b
check-x-netlist-b sram-pin-slew-b compare-revisions compare-revisions-bad`` on revision B.

Open: the mutant bar on both revisions (rows of ``signoff/pending``), the clk_dsp insertion delay on
both and revision B's skew (the row ``clk-dsp-skew``), and the branch coverage (99.34% against
99.4%). A balance of the taps on the routed layout's extraction, which the release asked for, is not
part of the flow: the one trial (below) left sign-off's skew and insertion where they were.

Where revision B's skew sits. On the recorded layout of revision B, the flow's timer with sign-off's
ss extraction (``build/signoff/mouflon_trk_b/parasitics``) and without sign-off's clock pin driver
puts the clk_dsp registers at 3.93 to 4.43 ns. The middles of the taps' own spreads run from 3.94
ns (the engine's north-edge tap, 11 registers) to 4.37 ns (the capture's third north-row tap, 16
registers, behind 6 pads), and three taps spread 0.33 to 0.36 ns within themselves (the pilot
tracker's second north-east and second west-leg taps, the root's second west-leg tap).

A trial of a balance on the routed layout then took pads off the late taps of that layout: the taps
whose middle on the flow's extraction stood over half a pad (0.21 ns) after the median tap lost that
many pads, 3 in all, and their nets were routed again with no violation. On the flow's extraction the
taps' middles went from 3.88 to 4.33 ns to 3.88 to 4.18 ns. Sign-off's slack, clocks and electrical
checks on the trial (not recorded) passed, with the clk_dsp skew still 0.471 ns and the insertion
3.971 ns, the port skew down from 0.187 to 0.138 ns and hold at ff up from +0.033 to +0.069 ns. So
sign-off's skew figure is not the spread of the taps' middles, and a balance of the taps alone did not
move it; the trial was not kept.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit ``f9c1eb6`` (the sources of
``c3f6dfd`` with the recorded figures), at the default thread count (8 layout threads, 8 sign-off
cores), in 57 minutes. Its synthesized netlist and both final DEF files are byte for byte those of
the recorded runs. With the release bars an open item fails, so both verdicts are SIGNOFF FAIL, on
the mutant bar alone; sign-off's record check found every main figure within 2% of
``runs/signoff.csv`` on both, and every own check passed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1369 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mouflon_trk (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mouflon_trk_b (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults
   pass  check-floorplan ... compare-revisions-bad (11 own checks)

The mutant bar cannot be met while the testbench is locked and the design may not change to remove a
mutant, so the release verdict stays FAIL on it.

``make views`` and ``make check-views`` then ran on the layouts of that same build (4 minutes). Every
item of the view check passed on both revisions, and ``scripts/model_figures.py`` read the models'
clock figures that the integration notes now give:

.. code-block:: text

   a func ss_100C_1v60: 3.52 to 4.19, 10.93; 1.97 to 2.41, 8.15
   a func tt_025C_1v80: 1.96 to 2.36, 5.79; 1.11 to 1.32, 4.19
   a func ff_n40C_1v95: 1.31 to 1.57, 3.73; 0.75 to 0.88, 2.74
   b func ss_100C_1v60: 3.43 to 4.14, 10.89; 1.86 to 2.37, 7.80
   b func tt_025C_1v80: 1.91 to 2.32, 5.65; 1.04 to 1.30, 4.01
   b func ff_n40C_1v95: 1.29 to 1.54, 3.58; 0.70 to 0.87, 2.63

(clk_dsp insertion, minimum period; clk_sys insertion, minimum period, in ns; the shift models give
the same figures.)
