=================
Release 1.4 notes
=================

Release 1.4 mends five faults of the RTL that were seen at the block's
ports with input that the interface specification allows, and lays both
revisions of Mouflon-TRK out again on the mended netlist. The outline, the
pins, the SRAM places, the constraints and their limits, the number of
scan chains and the margins are those of release 1.3. The first layouts
of the mended netlist lost figures that release 1.3 had met, and the flow's
mends of run record 35 bring them back. Both revisions sign off with
``--record``, and every own check of both passes (Figures and what is
open). The release run from a fresh clone of commit ``962a63e`` built both
recorded layouts byte for byte and gave SIGNOFF PASS on both revisions
with the release bars, with every own check, the comparison of the
revisions and the views' check passing. Earlier release runs of release
1.4, from commits ``89feda5`` and ``74608d2``, built its first layouts.

What changed for the host
=========================

- TRACK_GAINS, TRACK_AIDING, TRACK_LOCK and TRACK_PULLIN keep their fields
  alone, so their other bits read 0, as the interface specification's
  Registers section states.
- The timing discriminator is 0 unless both halves of the band hold pilots,
  so a channel whose pilots lie in one half keeps its timing instead of
  moving it by its carrier phase error.
- A new pull-in starts 17 period ticks of the time base after the last one
  ended, with its first window at the 18th. A host's clear of ACTIVE, or a
  restart or new lock of the time base, no longer lets the next pull-in
  start at once.
- A write to a TRACK register that arrives while a tracker update uses the
  registers waits until the update has passed them, and the packet's later
  writes wait behind it, so each update uses one value of each register.
- tau in TIMING, in the NCO answer and in reports is signed, -32,768 to
  32,767, so the symbol start is t + tau / 2^16. A pull-in reaches a start
  within half a sample on either side of the handed t, so the hand-over
  values that the Pilot tracker's Hand-over section gives, t from the
  detection's peak position and tau 0, pull in. Hosts that read tau as
  unsigned must read it as signed.

What changed in the layout
==========================

- Synthesis gives 42,909 cells with 9,821 registers, against 43,727 and
  9,921: the TRACK registers lose 40 flops, and the pull-in gap's count
  takes 60 fewer than the period compare it replaces.
- A small group of clock sinks shares a neighbouring column's clk_dsp tap
  only within that column's tap width. On the mended netlist a bank gate
  alone in the north edge strip had otherwise shared a tap 750 um below it,
  and every tap was padded to its arrival, 0.65 ns later.
- After a step routes some nets again, the nets left in routing violations
  are routed again, for up to three rounds. Revision B's notch corner had
  kept 52 and then 25 violations after the detoured and the near-slew nets
  were routed again, and then 3 after the balance's hold repair. Revision
  A's layout does not change with this step.
- The balance's clock slew step leaves the SRAMs' clock pins out, since
  sign-off's limit is on registers and the buffers beside the SRAMs are
  held; on revision B it had stopped on one of them.
- A last step after the balance's repairs sizes up the driver of every
  signal net with a pin over 0.70 ns of slew at ss on OpenRCX's extraction,
  splits a net whose driver has no larger size with a buffer beside the
  driver, and routes the changed nets again without priority, in three
  passes, each on the extraction of the last one's routes. Revision A's
  layout does not change with it (run records Release 1.4: slew on the
  routed layout, and the figures of release 1.3 restored on both
  revisions).
- The tree step lets the latest clk_dsp tap drive its leaf tree without
  the tree builder's own root buffer, a stage that did no work, and so on
  for the next latest tap until the latest drives gates or was merged. On
  revision A every other tap was padded to that tap, and its insertion at
  sign-off fell from 4.009 to 3.723 ns.
- Revision B's placement destroys its north strip's soft blockage once it
  has placed. Left in, it made the setup repair after the tree move the
  strip's cells, the north-edge taps and leaf buffers among them, up to
  240 um away from their registers.
- Revision B's placement takes back the inverter trees that revision A's
  repairs left after global placement, which brings its north-east band
  from 60.0% to 59.2%, and puts every port buffer more than 50 um from its
  pin back beside it (smp_mark's had stood 721 um away).
- Where setup misses its margin after the balance, runs of three or more
  single-load buffers on the late paths are taken out before the setup
  repair, which took them out one at a time and stopped short.
- The rounds that route nets left in violations again also take up every
  net with a pin within 5 um of a violation, without priority. Revision B
  no longer routes its nets near the slew limit again after its detailed
  route (``eco/reroute.tcl``, which stays in the tree and runs at commit
  ``8450c13``), since that left shorts at the notch's inner corner; the
  routed slew step takes those nets.

Figures and what is open
========================

Revision A signs off with ``--record``: setup +0.664 ns, hold +0.078 ns,
107.20 mW on the workload (24.94 mW of it clock), 647,532 um2 of cells,
clk_dsp insertion 3.723 ns and skew 0.300 ns at ss, all within their
targets. Revision B signs off with ``--record``: setup +0.554 ns, hold
+0.074 ns, 108.94 mW (26.29 mW of it clock), 666,552 um2,
insertion 3.916 ns and skew 0.573 ns, with its north-east band at 59.2%
at placement. Revision B's skew, its notch corner (146% of what detailed
routing can fill), its power, the starting utilization on both
revisions and the planned cell count are over their targets (the
README, Status; run record Release 1.4: the figures of release 1.3
restored on both revisions).

=================
Release 1.3 notes
=================

Release 1.3 gives Mouflon-TRK the outline that the floorplan's rule gives
for the frozen netlist, 2,531.84 by 1,708.16 um, in place of release 1.0's
2,531.84 by 1,746.24 um, which the netlist filled to only 39.7% once the
bank clock gates were in. The RTL, the function, the constraints and their
limits, the scan chains, the margins, the macro rows and the pins' sides
and order are those of release 1.2. Both revisions sign off on the new
outline with ``--record``, and the release run from a fresh clone of commit
``a2fd6cf`` gave SIGNOFF PASS on both with the release bars, with every own
check and the views' check passing. Revision B's clk_dsp insertion and
skew, revision B's notch corner, and power and cell area on both revisions
stay over their targets (the README, Status).

What changed
============

- The outline is frozen at 2,531.84 by 1,708.16 um, 4,324,788 um2, 1.48:1,
  with 41.9% of the free area filled at the floorplan (run record Release
  1.3: the outline). The north edge and the north row move 38.08 um south,
  and the notch's top edge 19.04 um, to y = 854.08 um. Revision B's strip is
  37 rows, 100.64 um, so its notch's top edge stands at y = 954.72 um. The
  integration notes give what changes for the chip.
- The clk_dsp tap columns over the notch and in the west leg are 450 um
  wide in place of 650 um, since on the smaller outline their widest leaf
  trees set the latest tap: revision A's insertion at ss is 3.872 ns
  against about 4.06 ns with the old columns.
- A trunk chain no longer runs through the notch: the path search counts
  the notch like a macro.
- Revision B's placement keeps revision A's cells in the north edge strip,
  from 50 um east of ``u_bank0``'s west edge to the gap between the symbol
  buffers, where release 1.2 placed all of them again. On the new outline
  that took revision B's bands over their 60% limit.
- Revision B's bin limit follows its rule, nine tenths of revision A's
  fullest bin, from 64.6% to 72%.
- The committed feed points are those of the new grids.
- The review of the new outline (the design review, O1 to O6).
- The balance's last step sizes up a register's clock driver where its
  clock pin sees more than 0.21 ns of slew at ss. Revision B had 8 clk_sys
  register clock pins at 151.5 ps at tt, over sign-off's 150 ps; two of its
  leaf buffers now go from clkbuf_4 to clkbuf_8, and its slowest pin is at
  127.7 ps. Revision A's layout does not change (run record Release 1.3:
  revision B's clock slew, and the attempts on its clock, power and area).

What was tried and not kept
===========================

A region that held the pilot tracker's datapath over the notch during
global placement cleared revision A's notch corner (109 crossings against
7,843) but took revision B's elbow to 66.4%, and the flow does not use it
(run record Release 1.3: the notch corner on the new outline).

Leaf clusters of 100 um in place of 60 um met revision A's power and cell
area targets (106.28 mW and 652,349 um2 at sign-off, against at most 107.57
mW and 655,485 um2) and revision B's skew bound (0.320 ns), but revision B,
which starts from that revision A, then missed setup by 0.769 ns, so the
flow keeps 60 um. A tap placed to bring its farthest register nearest, a
gap column east of the west leg's second row, narrower tap columns along
the north edge and fewer repairs while spreading were each worse, and are
in the same record.

=================
Release 1.2 notes
=================

Release 1.2 cuts the clock power of both revisions of Mouflon-TRK by gating
the register banks that rarely load. The constraints and their limits, the
outline, the SRAM places, the pins, the scan chains and their 9,921 flops,
the setup margin of 0.3 ns and the floorplan's bands are those of release
1.1, and the function does not change. The run record Bank clock gates holds
the power report that gave the reason for the RTL change, the prediction,
the trials and the figures before and after.

What changed
============

- 81 clock gates hold 3,233 flops in the RTL, each behind
  ``trk_clock_gate`` with its test enable on scan_en: one for each word of
  the port's two FIFOs, collector and output buffer, and one for each bank
  of the sequencer, pilot buffer, correlator search, rotator and engine
  readout that the power report showed loading on under a tenth of the
  cycles. The flops behind them lost their enable multiplexers. The
  specification lists each gate and the condition that opens it.
- The clock tree takes the five unit gates as its sources as before. Each
  bank gate stands at the centre of its registers, joins its leaf tree as a
  sink, and drives one level of clkbuf_16 placed among its registers.
- A tap stands at the sink nearest the middle of its own sinks' extent, and
  takes only the pads that keep it at or before the latest tap.
- The floorplan keeps the frozen outline for the smaller netlist and stops
  below 38% of its free area.
- ``make clock-power`` gives the clock power by part and the register banks
  with their load rate and predicted saving, on a signed-off layout.
- The unit testbenches tie scan_en low and use a behavioural model of the
  gate cell.
- A bank whose buffers lie far apart is driven by more than one clkbuf_16
  beside its gate, each for a part whose spanning tree is at most 800 um.
- The clock nets are routed first, and the router's detour rule takes clock
  nets too; revision B's reroute of nets near the slew limit takes them as
  well.
- After the antenna repair the cells are legalized once more with the pads
  of and2_0 and conb_1.
- Revision B's placement keeps the strip between the north row of SRAMs and
  the north edge free of the placer's cells (a soft blockage, which lets the
  repairs' buffers in).
- Each column's bank gates hang on a tap of their own beside the column's
  tap, on the same chain; a tap of at most four gates within 800 um of wire
  drives them without a tree.
- A new stage between routing and fill (``make balance``) evens out the
  clk_dsp tree on OpenRCX's extraction of the routed layout with the kit's
  slow rules, in two rounds: the drive buffers behind each bank gate, the
  gates below each gates tap, and the taps, by pads taken off or put on
  and by sizes, each group aimed at the latest point with its pads off and
  its own cell at its fastest size. A third round changes sizes alone.
  Only the changed cells move.
- The same stage ends by extracting the balanced layout again and
  repairing hold to the 0.1 ns margin, and setup to the 0.3 ns margin
  where it misses, with the clock trees' cells held.
- A trunk chain up to 5% over a whole number of 800 um steps keeps that
  number of clkbuf_16.
- ``make corner-nets`` and ``make corner-nets-b`` give the gcell edges over
  capacity at the notch's inner corner after global routing, and the units
  whose nets cross them.
- The testbench has three more runs, with cases from the model: ``reads``
  (read packets of every COUNT, back to back, under back-pressure and among
  channel reports), ``queue`` (sync windows served ahead of older channel
  windows) and ``edges`` (a pull-in ended by the host, a 256-symbol frame,
  the lock count at 15 and resets in scan mode). The earlier runs, their
  cases and the testbench's shared parts are unchanged.

Why
===

On release 1.1's workload, the clock took 29.4 mW and the registers' own
clock pins 32.5 mW of revision A's 122.5 mW. 4,759 flops held their value
with an enable and took every clock edge, and most of them load on under
one cycle in a hundred. Gating a bank pays from one flop at such a rate.

The layout changes came from revision B's first layouts with the gates
(run record Release 1.2 closure): the output buffer's bank nets, detoured
round the crowded port corner, broke the clock slew limit; the antenna
repair left one npc.2 marker; the placement put registers into the narrow
north edge strip, and global routing failed there or ended with short
edges at the notch's inner corner; and detoured trunk nets under the north
row made the capture's taps 0.6 ns late. What crowds the inner corner is
the pilot tracker's datapath, which lies across it between its units on
both sides; revision B's raised edge put more of it into the west leg, and
the crossings there are 13,842 against revision A's 6,141 (run record The
nets at the notch's inner corner). The corner ends with no short edge, but it stays
revision B's fullest spot.

The new runs came from the mutant check. Two survivors of the gates change
outputs: the output buffer's gate of word 5 held open, which only a report
of more than six words shows, and the sequencer's gate of queue entry 3 held
closed, which only a queue of four windows shows. No run read more than
five registers at once, so ``reads`` was added, and it catches the first.
No allowed input fills the queue to four with this RTL, so the second stays
a survivor, and ``queue`` checks the deepest ordering that the queue rules
allow. The gates had also taken out enable branches that the runs covered,
and ``edges`` reaches four branches that no run reached (run record Release
1.2: three testbench runs for the bank gates' survivors).

The clock changes came from the insertion delay, sign-off's mean arrival
at the clk_dsp clock pins (run record Clock balance): every tap was padded
up to the latest, the pilot tracker's tap whose tree the builder had
deepened to match the pilot buffer's gates, and below a tap of gates a gate
whose bank is spread, with a buffer more, came up to 0.5 ns after the
others. The router's own extraction reads clock arrivals up to 0.24 ns off
sign-off's, so the balance extracts with OpenRCX.

The balance moved clock arrivals by up to 0.3 ns, and nothing after it
repaired hold: revision A's hold slack came down to +0.025 ns. With the
hold repair after it, revision B's placement moved, and two faults showed
(run record Hold after the balance): the trunk chain to the far column of
the west leg, just over two steps long, took a third clkbuf_16 and put
every tap 0.3 ns later, and a round, which times the nets that it makes
with no wire, left one tap 0.5 ns after its aim. Aiming each group at its
latest point's fastest size took 0.1 ns off the insertion delay of both
revisions.

Where it stands
===============

Both revisions give SIGNOFF PASS with the release bars, from a fresh clone
of commit ``50897d5``, and every own check passes. On the workload at tt
revision A draws 106.50 mW (24.53 mW clock) against release 1.1's 122.49
mW (29.38 mW), and revision B 107.05 mW (24.34 mW) against 123.21 mW (29.68
mW). The clk_dsp insertion delay and skew at ss are 3.74 and 0.25 ns on A
(bounds 3.89 and 0.37) and 3.75 and 0.25 ns on B (3.92 and 0.38). Setup
slack at ss is +0.595 ns on A and +0.399 ns on B, and hold slack at ff
+0.083 and +0.080 ns. The testbench's nine runs reach 99.69% of the lines
and 99.63% of the branches, and the mutant check catches 26 of 30 over all
modules and 16 of 20 in control logic. Open: the saving on A is 27% over
its prediction, against the 20% aimed at, and two control mutants survive
that only a queue of four windows would show.

Release 1.1 notes
=================

Release 1.1 recovers cell area on both revisions of Mouflon-TRK and closes
revision B's band density, which release 1.0 left open at 60.5% in the
elbow. The RTL, the constraints and their limits, the outline, the SRAM
places, the pins, the scan chains, the floorplan's bands, channels and
blockages, and the setup margin of 0.3 ns are those of release 1.0. The run
record on area recovery holds the table of where the area sits, the trials
that were not kept, and the figures before and after.

What changed
------------

- The scan_en net gets a tree planned from the places of its loads: groups
  of at most 64 loads within 300 um under a buf_6, and those under buf_8 up
  to the port's buffer. It takes 380 cells and 2,300 um2 at the final
  layout, where the repair's small repeaters took 1,006 and 6,400 um2. The
  timing holds scan_en constant in both modes, so only the slew and load
  limits bound it, and sign-off's electrical check passes.
- Revision A's setup repair on the global routes changes only the cells of
  the paths that miss the margin. Sizing all cells together before
  detailed routing upsized thousands of cells on paths that already met the
  margin. Revision B keeps release 1.0's repair there, since the limited one
  left its global routes 2.3 ns under the margin.
- Revision B's placement takes back revision A's placement repeaters as
  well as its later repairs, and buffers for its own wires after placing.
  Its placed layout needs 0.575 of the sites that the placer may fill,
  against 0.619.
- ``make area-causes`` and ``make area-causes-b`` give the cell area of a
  placed layout by cause, logic band and setup slack at placement.

Why
---

Half of revision A's 683,871 um2 of cells are registers, which the frozen
RTL fixes. The largest part that the layout added was the repeaters that
global placement put in while it spread the cells (about 52,000 um2 at the
final layout), most of them on nets with 3 ns or more of slack at the end of
placement; revision B carried them into its smaller core. The scan_en
repeaters and the setup repair's upsizing on paths that met the margin were
the other causes that the logs showed plainly. A denser placement, a
placement that keeps none of its repairs, and synthesis at high effort were
tried and not kept: revision B's routing failed on each, or revision A's
area rose.

Results
-------

Both revisions give SIGNOFF PASS, with the release bars from a fresh
clone, and every own check passes on both.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - cell area
     - 683,871 um2
     - 674,451 um2
     - 690,192 um2
     - 686,487 um2
   * - bands at placement
     - 52.5%, 54.3%
     - 52.3%, 54.1%
     - 59.6%, 60.5%
     - 56.8%, 57.9%
   * - setup at ss, hold at ff
     - +1.046, +0.064 ns
     - +0.484, +0.013 ns
     - +1.036, +0.081 ns
     - +0.368, +0.053 ns
   * - clk_dsp insertion, skew
     - 3.89, 0.37 ns
     - 3.86, 0.39 ns
     - 3.92, 0.38 ns
     - 3.88, 0.47 ns
   * - power, of it clock
     - 122.9, 29.6 mW
     - 122.5, 29.4 mW
     - 122.4, 28.9 mW
     - 123.2, 29.7 mW

Open in release 1.1: the clk_dsp skew on both revisions (the trunk's taps
are balanced on estimates that do not hold to sign-off's extraction), and
revision B's global routing, which ends with 9 gcell edges short of free
tracks at the notch's inner corner while detailed routing closes clean. Both
stand in the pending list with their figures. Revision A's hold slack at ff
is +0.013 ns. The hand-off views of both revisions were built again from
release 1.1's layouts and their check passes.

Release 1.0 notes
=================

Release 1.0 delivers Mouflon-TRK in two revisions from one repository.
Revision A is the block for the current stepping. Revision B is the same
netlist for the next stepping, whose filter grows by a second subband path:
its notch's top edge stands 106.08 um higher, and it was made by an ECO on
revision A's final database. Both are built and checked by ``make signoff``
from a clean checkout, and the figures of both stand in the README's targets
table with the run and commit that made them. With the release bars, that
run gave SIGNOFF PASS on both revisions (run record on the release sign-off).
One project target stands open: revision B's logic band density at
placement in the elbow, 60.5% against the floorplan's 60%, listed in the
pending list with its cause. Revision A is signed off. Revision B is not,
since that check of the project's own fails, and it is released from its
best routed layout, which routes clean and passes every sign-off check.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, and the design's file list
     - ``rtl/``, ``design.json``
   * - bit-accurate reference model and its tests
     - ``model/``, ``tests/model``
   * - top-level testbench, its cases from the model, and five unit
       testbenches
     - ``tb/``, ``tests/cases/bench``, ``tests/unit``
   * - constraints by mode and interface, and the hand-off constraints
     - ``constraints/``, ``constraints/handoff``
   * - revision A's flow, one script per stage
     - ``flow/``, ``Makefile``
   * - revision B's ECO, one script per stage
     - ``eco/``
   * - the project's own checks (floorplan and scan targets, scan shift,
       four-state check after reset, SRAM pin slew, comparison of the two
       revisions, view checks)
     - ``scripts/``, ``tests/cases``
   * - sign-off configurations of both revisions, with the locked limits
     - ``signoff/``
   * - specification, interface specification, floorplan, design review,
       verification plan, integration notes
     - ``doc/``
   * - run records and the table of runs
     - ``runs/``
   * - the tools' layer and their versions
     - ``tools/``

The hand-off views are built, not committed. ``make views`` writes them for
each revision into ``build/views/a`` and ``build/views/b``: the GDS, the LEF
abstract, Liberty timing models at ss, tt and ff for the functional mode and
for scan shift, the final netlist, SPEF at each corner, an SDC for each mode,
and a pin table. The integration notes describe them.

Rebuilding
----------

The machine needs the sky130 PDK with the sky130_fd_sc_hd cells and the
kit's SRAM macros, OpenROAD and its flow scripts, KLayout, Verilator, the
design tools listed in ``tools/README.rst``, and the ``signoff`` command.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check``
     - the landing checks, in about 6 minutes on a clean clone
   * - ``make gds``, ``make revision-b``
     - revision A's layout, then revision B's from it
   * - ``make signoff``
     - both revisions from a clean checkout, the sign-off command on both,
       and the project's own checks on both layouts
   * - ``make views``, ``make check-views``
     - the hand-off views of both revisions and their check

Every run of the layout is repeatable at a fixed thread count, and the
figures in ``runs/`` were made at 8 layout threads.

Known weaknesses
----------------

The README lists what stands open, with its figure and cause. Apart from
those items:

- Slack that touches an SRAM, power and IR drop rest on the kit's typical-only
  SRAM views, with a 10% derate and 2.5 mW for each SRAM, and are estimates.
- The clk_dsp trunk costs about 9 mW of clock power over the tree builder's
  own tree, which it beats by 1.2 ns of insertion delay.
- The flow's own final slack figures and the SRAM pin slew check read the
  router's extraction, which gives long wires less coupling than sign-off's.
  The views' parasitics are extracted as sign-off extracts them.
- The hand-off SDCs are written by hand and could drift from the flow's
  constraints. The view check times a stub top level through them at every
  corner, which would catch a budget that no longer holds, but not every
  drift.
- The mutant check leaves survivors that the bench cannot reach: two clock
  gate enables of the correlator held at 1, which cost only power, and three
  pieces of redundant logic in the tracker.
- The verification plan lists its gaps: configuration writes sampled, not
  swept, across a channel's read-modify-write window at the top level,
  memory contents seen only through use, no metastability model, and the
  round-robin order of the three report sources.
- The host must keep RUN clear for at least 256 clk_dsp cycles (interface
  specification, Operating rules).
