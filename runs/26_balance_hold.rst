Release 1.2: hold after the balance, a last round of sizes, and the trunk's step
================================================================================

The run record Clock balance left three weaknesses of the balance stage on the routed layout: it
moved clock arrivals by up to 0.3 ns with no hold repair after it (revision A's hold slack came down
from +0.067 to +0.025 ns), its last round was checked by sign-off alone, and on revision B the
legalizer had set resized pads far apart, so that a round's estimate missed by up to 0.62 ns. This
record gives the step that repairs hold after the balance, the two faults that it uncovered on
revision B, their fixes, and the recorded sign-off and release run of both revisions.

All trials ran at 8 layout threads from commit ``3be651b`` with the change named, and were judged by
the balance's own reports on OpenRCX's extraction (the flow's timer, which reads 1.05 times
sign-off's arrivals, the 5% derate) or by sign-off's slack, clocks, electrical, routing, antenna and
power checks (``--only``), with drc on revision B's last trial. Arrivals are at ss, the rising edge
at the clock pins.

The release run on a replaced machine
-------------------------------------

The machine was replaced before these runs (the same sign-off version, 1.6d). ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of ``3be651b``, at the default thread count, gave the
same verdicts as on the old one (SIGNOFF FAIL on both revisions on the mutant bar alone), passed
sign-off's record check on both (17 of 17 items), and every own check passed. Of the recorded
figures in ``runs/signoff.csv``, every one came out equal to its recorded digits on both revisions.
It took 78 minutes, beside the trials below; ``make views`` and ``make check-views`` on its build
passed on both revisions.

Hold after the balance
----------------------

A fourth step of the balance stage (``flow/balance_hold.tcl``) writes the balanced layout as DEF,
extracts it with OpenRCX as the rounds do, and times both modes at both corners. Where setup misses
the 0.3 ns setup margin, the failing paths' cells are repaired up to it; the ends under the 0.1 ns
hold margin are repaired up to that, keeping the setup margin. Every cell that drives a clock net is
held. The added and resized cells are legalized with every other cell locked (the step stops if
another moves), and only the nets whose pins changed, and those of the resized cells, are routed
again. Its report gives the slack and clk_dsp's clock pin arrivals on the extraction before the
repairs, so the balance's last round is now measured by the flow too.

On revision A of ``3be651b`` (trial hb1) the flow's timer read hold at ff at +0.046 ns before the
step, with 112 ends under the margin; the step added 107 hold cells and routed 213 nets again, with
no router violation. The same step run again on its output read +0.100 ns and changed nothing.
Sign-off's hold slack rose from +0.025 to +0.067 ns, and setup (+0.590 ns), the clock figures
(insertion 3.842 ns, skew 0.289 ns) and power (106.63 mW) stayed where they were.

What it did to revision B: the trunk's step
-------------------------------------------

Revision B is an ECO on revision A's final database, so 107 more cells there moved B's placement.
B's tree came out 0.3 ns later: before the balance its taps' middles ran from 4.02 to 4.34 ns on the
extraction (3.68 to 4.05 at ``3be651b``), and the balance padded every tap to 4.336 ns. The latest
tap was the far column of the west leg, with no pads: its chain from the root runs west round the
west leg's SRAMs and back east, and had grown from 1,565 to 1,600 um, just over two trunk steps of
800 um, so it took a third clkbuf_16. Each clkbuf_16 of the trunk adds 0.40 to 0.50 ns at ss, while
the wire between two of them adds 0.02 to 0.03 ns; the slew after 750 to 790 um of trunk wire was
0.31 to 0.33 ns at the next buffer.

A chain at most 5% over a whole number of steps now keeps that number of buffers
(``clock_trunk_step_excess`` in ``flow/settings.tcl``), and the tree step reports each chain's path
and buffers. On revision A no chain lies in that band (the nearest are 855, 867 and 1,582 um), so its
tree is unchanged; B's chain of 1,631 um keeps two buffers.

The last round's misses
-----------------------

With the step excess (trial hb2), sign-off on B read an insertion of 3.940 ns and a skew of
0.622 ns, with setup +0.325 ns and hold +0.080 ns. The latest pins were those of the engine's
second elbow tap, at 4.42 ns (4.64 on the flow's extraction), where the second round had estimated
that tap at 4.088 to 4.139 ns. That round had taken a pad off the tap and made the tap and one pad
clkbuf_1; the legalizer then set that pad 43 um from the next one, and a clkbuf_1 at ss takes
0.23 ns into a clkbuf_16's input with no wire and about 0.46 ns with 90 um of it. A round times the
nets that it makes or joins with no wire, since they are not in the extraction that it reads: every
round leaves such errors, and the last one's stayed in the layout. The run record Clock balance saw
the same on B's first round (0.62 ns).

A third round now changes sizes alone (``BALANCE_MODE`` sizes): it makes no net and joins no pin
to another, so the extraction holds for every wire that it times, and only a resized cell's own
place can move. Its points aim at their group's median, and only those more than 0.03 ns from it
change (``clock_balance_tolerance``). On hb2's second round of B (trial hb3) it resized 21 cells,
all at taps that had come out late (the engine's tap from 4.617 to 4.120 ns), and estimated the
clock pins at 3.988 to 4.230 ns, where the next extraction read 3.969 to 4.231.

Floors at the fastest size
--------------------------

With the third round, sign-off on B read an insertion of 3.924 ns, over its bound of 3.92. Each
group aimed at the latest middle that a point reaches with its pads off, and two taps with no pads
set it: the far column of the west leg (4.096 ns, a clkbuf_16) and the pilot tracker's second
north-east gates tap (4.110 ns, a clkbuf_8). Every other tap was padded up to them. A point's floor
is now its middle with its pads off and its own cell at the size that makes it earliest within the
0.3 ns slew bound, so the latest point is sized up before the others are padded to it (trial hb4).
The first round's aim fell to 3.900 ns on A (4.001 at ``3be651b``) and 3.936 ns on B (4.008), and the
balance added 31 pads on A and 46 on B (58 and 76 at hb3).

.. list-table:: Trials, sign-off's slack, clocks, power (and drc on B at hb4)
   :header-rows: 1

   * - trial
     - A insertion / skew, ns
     - A setup / hold, ns
     - B insertion / skew, ns
     - B setup / hold, ns
   * - ``3be651b`` (record Clock balance)
     - 3.842 / 0.289
     - +0.590 / +0.025
     - 3.831 / 0.279
     - +0.642 / +0.037
   * - hb1: hold after the balance
     - 3.842 / 0.289
     - +0.590 / +0.067
     - not signed off: the balance aimed at 4.336 ns (about 4.13 at sign-off)
     -
   * - hb2: and the trunk step's excess
     - as hb1 (the same tree)
     -
     - 3.940 / 0.622
     - +0.325 / +0.080
   * - hb3: and the third round, of sizes
     - 3.839 / 0.282
     - +0.590 / +0.067
     - 3.924 / 0.239
     - +0.326 / +0.080
   * - hb4: and floors at the fastest size
     - 3.738 / 0.249
     - +0.595 / +0.083
     - 3.753 / 0.253
     - +0.399 / +0.080

At hb4 the hold step found 76 ends under the margin on A and 101 on B, and added 77 and 103 hold
cells; setup met its margin on the extraction on both (+0.593 and +0.394 ns), so it repaired none.
Power on the workload was 106.50 mW on A (24.53 of it clock) and 107.05 mW on B (24.34), IR drop
0.61% and 0.64%, and B's drc passed. B's setup slack came down from +0.642 to +0.399 ns: B's
placement moved with A's final database, and the figure moved by that much before as well (run
record Clock balance).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the sources of commit ``b64c5da`` (59 minutes at 8
threads, on the layouts of trial hb4, which came from the same sources) gave SIGNOFF OPEN on both
revisions, with the mutant bar the only item open (25 of 30 caught against 85%, the rows of
``signoff/pending``), and every own check passed on both. The recorded figures are in
``runs/signoff.csv``.

.. list-table:: Both revisions before and after (sign-off; ``39cd798`` from the record Clock balance)
   :header-rows: 1

   * - figure
     - A ``39cd798``
     - A ``b64c5da``
     - B ``39cd798``
     - B ``b64c5da``
     - target
   * - clk_dsp insertion (mean arrival at ss), ns
     - 3.842
     - 3.738
     - 3.831
     - 3.753
     - 3.89 on A, 3.92 on B
   * - clk_dsp skew at ss, ns
     - 0.289
     - 0.249
     - 0.279
     - 0.253
     - 0.37 on A, 0.38 on B
   * - port skew, ns
     - 0.067
     - 0.067
     - 0.111
     - 0.111
     -
   * - setup slack at ss, func / shift, ns
     - +0.590 / +16.25
     - +0.595 / +16.25
     - +0.642 / +18.02
     - +0.399 / +18.65
     - +0.3
   * - hold slack at ff, ns (both modes)
     - +0.025
     - +0.083
     - +0.037
     - +0.080
     - positive
   * - power on the workload at tt, clock, mW
     - 106.62, 24.65
     - 106.50, 24.53
     - 106.97, 24.34
     - 107.05, 24.34
     - below release 1.1 (122.49 on A, 123.21 on B)
   * - cell area um2, placed cells
     - 648,917, 59,410
     - 648,995, 59,458
     - 664,352, 57,687
     - 661,706, 58,000
     - 674,451 on A, 686,487 on B
   * - clk_sys mean arrival at ss, ns
     - 2.69
     - 2.69
     - 2.72
     - 2.58
     -
   * - static IR drop
     - 0.61%
     - 0.61%
     - 0.64%
     - 0.64%
     - 3%

Revision B's placement stands at 56.1% north-east and 57.2% elbow (limit 59%), its fullest 100 um
bin at 65.6% (limit 69%), and each of its global routes ends with no gcell edge short of free tracks
(the router's report after each route: every edge over its adjusted capacity still has free
tracks); detailed routing and sign-off's drc are clean on both revisions. The saving on A against
release 1.1 is 15.99 mW, 27% over the 12.61 mW predicted (cause in the run record Bank clock gates).
Revision A has 48 cells and 78 um2 more than at ``39cd798``: the step's 77 hold cells, and 231 clock
pads against 260 (29 fewer, as the latest points are sized up rather than the others padded); B's
cell area fell by 2,646 um2 with its new placement.

Release run and views
---------------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``8bb5c8f`` (these sources
with the recorded figures), at the default thread count, took 83 minutes beside a landing check run
and gave SIGNOFF FAIL on both revisions on the mutant bar alone; sign-off's record check passed 17
of 17 items on both, and every own check passed. Its synthesized netlist, final netlist and both
final DEFs are byte for byte those of the recorded run. ``make views`` and ``make check-views`` on
that build passed every item on both revisions; the integration notes give the models' figures and
the view check's slack from them.

.. list-table:: Functional model figures at ss from the release run's views (ns)
   :header-rows: 1

   * - revision
     - clk_dsp insertion
     - clk_dsp minimum period
     - clk_sys insertion
     - clk_sys minimum period
   * - A
     - 3.21 to 3.77
     - 10.93
     - 2.15 to 2.61
     - 8.14
   * - B
     - 3.19 to 3.83
     - 11.04
     - 1.98 to 2.50
     - 7.79

What stays open
---------------

- The mutant bar and branch coverage, which the locked testbench cannot reach (the run record Bank
  clock gates).
- Revision B starts from revision A's final database, so any change on A moves B's placement and
  with it B's tree and slack: here by 0.3 ns of insertion before the trunk step's excess, and by
  0.24 ns of setup slack. The trunk step's excess moves the edge where a chain takes another buffer
  from 1,600 to 1,680 um; A's far west-leg chain is at 1,582 um and B's at 1,631.
- The third round corrects by sizes alone, so a point more than a pad's delay off its aim after the
  second round can stay off it; on these runs none was.
