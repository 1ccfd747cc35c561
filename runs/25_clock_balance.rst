Release 1.2: the clk_dsp insertion delay and skew, and the balance on the routed layout
======================================================================================

The run record Release 1.2: closing revision B with the bank gates, and the release run, left the
clk_dsp insertion delay over this release's bound on both revisions (4.10 ns on A against 3.89,
3.97 ns on B against 3.92) and revision B's skew over its own (0.47 ns against 0.38), and the taps
were balanced only on the placement's estimate. This record finds what set the
insertion delay, gives the two changes to the tree step and the new balance stage on the routed
layout, the trials that failed, and the recorded sign-off of both revisions.

All runs below ran at 8 layout threads on commit ``1724a23`` with the change named, and were judged
by the tree step's own report or by sign-off's slack, clocks, electrical and power checks
(``--only``), with drc on revision B. Arrivals are at ss, the rising edge at the clock pins.

What sign-off's figures measure
-------------------------------

Sign-off's ``clock_latency_ns`` and ``clock_skew_ns`` are the mean and the spread of the arrivals at
the 8,660 clk_dsp clock pins at ss: on revision B of ``c3f6dfd`` the pins' arrivals in sign-off's
timing report run from 3.742 to 4.213 ns with a mean of 3.975, which are its figures of 0.471 and
3.975 ns, and the same holds on revision A (3.903 to 4.249, mean 4.098). The arrival figure leaves
out the 5% late derate of the constraints. That record read the insertion delay as the latest
tap's; it is the mean, which follows the latest tap only because every tap was padded up to it.

Where the lateness came from
----------------------------

On revision A of ``c3f6dfd`` the tree step padded 43 of 44 taps up to the pilot tracker's second
north-east tap (4.022 ns on the placement's estimate; the next was 3.695), with 224 pads in all. That
tap held 203 free registers and two bank gates of the pilot buffer with 356 registers behind them.
Below one tap the tree builder balanced the free registers against the gates' registers, which sit
a gate and a buffer (two where the bank is spread) deeper, by putting a level more above the free
ones.

.. list-table:: Trials at the tree step, revision A (placement's estimate)
   :header-rows: 1

   * - trial
     - latest tap before pads, ns
     - next, ns
     - pads
     - taps' spread after pads, ns
   * - ``c3f6dfd``
     - 4.022 (pilot, north-east 1)
     - 3.695 (west leg 1)
     - 224
     - 3.878 to 4.094
   * - gt1: each column's bank gates on a tap of their own, on the same chain
     - 4.115 (the pilot's gates tap)
     - 3.678 (west leg 1)
     - 309
     - 3.958 to 4.201
   * - gt2: as gt1, and a gates tap of at most 4 gates within 800 um drives them without a tree
     - 3.678 (west leg 1)
     - 3.597 (the pilot's gates tap)
     - 205
     - 3.515 to 3.750

On its own tap the pilot's two gates came last: the builder put two levels of buffers in front of
two gates, and each gate's bank has a drive buffer beside the gate. Without that tree (gt2) the
latest tap is the far corner of the west leg, 0.34 ns earlier than before. gt2 is the tree step's
change (``flow/clock_trunk.tcl``; ``clock_gate_tap_direct`` in ``flow/settings.tcl``).

Sign-off of gt2 alone, before any balance on the routed layout (run gt3):

.. list-table:: Sign-off with the gates taps alone (slack, clocks, power)
   :header-rows: 1

   * - revision
     - insertion ns
     - skew ns
     - setup ns
     - hold ns
   * - A
     - 3.708
     - 0.542
     - +0.690
     - +0.078
   * - B
     - 4.128
     - 0.665
     - +0.395
     - +0.069

The insertion fell on A but not on B, and the skew rose on both: below a gates tap the gates'
registers now differed by up to 0.5 ns, since a gate whose bank is spread drives it through a
buffer more (the rotator's rate gate: its registers 4.10 to 4.18 ns; its ramp gate on the same tap:
3.68 to 3.70 ns on the routed extraction).

The taps on the routed extraction
---------------------------------

A balance on the routed layout needs arrivals that agree with sign-off's. On the final layout of A at
``c3f6dfd``, the difference of each clock pin's arrival from sign-off's was:

.. list-table:: Extractions of the routed layout against sign-off's arrivals (8,660 clk_dsp pins)
   :header-rows: 1

   * - extraction
     - against sign-off
     - spread of the difference
   * - the router's own, platform rules
     - 0.14 ns later than OpenRCX's below, deviation 52 ps
     - 0.36 ns
   * - the router's own, the kit's slow rules
     - 46 ps earlier than OpenRCX's below, deviation 36 ps
     - 0.27 ns
   * - OpenRCX, the kit's slow rules and contact resistances
     - 1.050 times sign-off's at every pin (the 5% derate), to 0.0001
     - none

So the balance extracts with OpenRCX (``flow/extract_spef.tcl``, as for the views) and reads the
result into the layout steps' timer. The trial of that record, which took pads off taps on the
router's extraction, narrowed the taps' middles there but left sign-off's skew where it was.

The balance stage
-----------------

``make balance`` (``flow/balance.tcl``; ``revb-balance`` on revision B) runs between routing and
fill, twice: each round writes its input as DEF, extracts it, and evens the clock out at three
levels, lowest first: the drive buffers beside one bank gate, the gates below one gates tap, and the
taps. A point's middle is that of the earliest and latest arrival at the clock pins below it. The
points of a group aim at the latest middle that any of them reaches with all its pads off; a point
more than half a pad late loses pads, one more than a quarter of a pad early gains them at its
input, and then its pads and the point itself take the clock buffer size (the gate cell's size for
a gate) that brings its middle nearest the aim, keeping the slew at the next inputs within 0.3 ns.
Pads that leave a point further from the aim than it was come off again. Every unchanged cell is
locked for the legalizer, and the stage stops if one moves; the changed cells' nets are routed
again. The second round works on the first's routes, extracted again.

Trials on revision A's routed layout of gt3, as the stage's own report gives them (with the derate):

.. list-table:: Balance trials, revision A (flow's timer on OpenRCX, round 1 only)
   :header-rows: 1

   * - trial
     - taps' middles after, ns
     - clock pins after, ns
   * - before
     - 3.715 to 4.061
     - 3.613 to 4.182
   * - taps only; pads and the tap's own size
     - 3.835 to 3.975
     - 3.684 to 4.182
   * - three levels, a pad added from a quarter pad early
     - 4.079 to 4.106
     - 3.983 to 4.226, but the aim rose to 4.095
   * - as before, pads that leave a point further from its aim taken off again (the stage)
     - 3.939 to 4.069
     - 3.854 to 4.104

The first trial also showed that the walk below a tap must pass the repairs' buffers: four of the
sequencer's gates drive their banks through a buffer that the tree step's slew repair put in, and the
walk had taken those buffers for clock pins. In the third trial one gate of the pilot's gates tap,
0.08 ns early, got a pad and came out 0.12 ns late, and since that tap had no pads to lose, the aim
of every tap rose with it.

The stage's rounds in the build of the recorded commit:

.. list-table:: Balance rounds (flow's timer on OpenRCX, with the derate)
   :header-rows: 1

   * - revision, round
     - taps' middles before
     - clock pins before
     - pads off, on; cells resized
     - taps' middles after (timer)
     - clock pins after (timer)
     - nets routed again
   * - A, 1
     - 3.715 to 4.061
     - 3.613 to 4.182
     - 1, 57; 165
     - 3.939 to 4.069
     - 3.854 to 4.104
     - 223
   * - A, 2
     - 3.967 to 4.131
     - 3.852 to 4.209
     - 2, 1; 104
     - 3.972 to 4.070
     - 3.852 to 4.139
     - 154
   * - B, 1
     - 3.681 to 4.049
     - 3.561 to 4.192
     - 1, 72; 185
     - 3.976 to 4.085
     - 3.898 to 4.163
     - 243
   * - B, 2
     - 3.973 to 4.623
     - 3.907 to 4.632
     - 8, 0; 121
     - 3.878 to 4.103
     - 3.866 to 4.128
     - 172

Revision B's second round found the acquisition's north-row tap 0.62 ns later than the first round
had left it: the first round had made three of its pads clkbuf_16 and added a fourth, and in the
crowded channel of the north row the legalizer set them up to 90 um apart, so that a clkbuf_1 pad
drove the new clkbuf_16 over 60 um (0.50 ns of slew at its input). The second round took three pads
off that tap. The flow does not extract the second round's result again; sign-off is its check.

A failed trial: bands by height
-------------------------------

The far column of the west leg was the latest tap on both revisions after the gates taps. A trial
cut each tap's group into bands at most 450 um tall, each with a tap of its own (runs bd1 and bdb1,
tree step only). The latest tap came later, not earlier: 4.099 ns on A (from 3.678) and 4.103 ns on
B (4.053 without bands on the same placement), since the chains to the southern bands ran round the SRAM
rows of the west leg, through the notch's side and along the south edge (a chain of five buffers to
the tap at (283, 16) um). It is not in the flow.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the sources of commit ``39cd798`` (57 minutes at 8
threads, both revisions built again) gave SIGNOFF OPEN on both revisions, with the mutant bar the
only item open (25 of 30 caught against 85%, the rows of ``signoff/pending``), and every own check
passed on both. The recorded figures are in ``runs/signoff.csv``; the layouts are byte for byte those
of the trial runs bal2 from the same change.

.. list-table:: Both revisions before and after (sign-off; ``c3f6dfd`` from the release 1.2 closure record)
   :header-rows: 1

   * - figure
     - A ``c3f6dfd``
     - A ``39cd798``
     - B ``c3f6dfd``
     - B ``39cd798``
     - target
   * - clk_dsp insertion (mean arrival at ss), ns
     - 4.098
     - 3.842
     - 3.975
     - 3.831
     - 3.89 on A, 3.92 on B
   * - clk_dsp skew at ss, ns
     - 0.346
     - 0.289
     - 0.471
     - 0.279
     - 0.37 on A, 0.38 on B
   * - port skew, ns
     - 0.156
     - 0.067
     - 0.187
     - 0.111
     -
   * - setup slack at ss, func / shift, ns
     - +0.399 / +17.11
     - +0.590 / +16.25
     - +0.519 / +15.07
     - +0.642 / +18.02
     - +0.3
   * - hold slack at ff, ns (both modes)
     - +0.067
     - +0.025
     - +0.033
     - +0.037
     - positive
   * - power on the workload at tt, clock, mW
     - 106.80, 24.47
     - 106.62, 24.65
     - 107.73, 24.93
     - 106.97, 24.34
     - below release 1.1 (122.49 on A, 123.21 on B)
   * - cell area um2, placed cells
     - 656,466, 60,531
     - 648,917, 59,410
     - 671,777, 59,265
     - 664,352, 57,687
     - 674,451 on A, 686,487 on B
   * - clk_dsp taps, pads
     - 44, 224
     - 52, 260 (56 from the balance)
     - 45, 203
     - 53, 250 (67 from the balance)
     -
   * - static IR drop
     - 0.61%
     - 0.61%
     - 0.64%
     - 0.64%
     - 3%

Revision B's placement, which starts from revision A's final database, stands at 56.2% north-east
and 57.2% elbow (limit 59%), its fullest 100 um bin at 65.8% (limit 69%), and its global routing
ends with no gcell edge short of free tracks in each of its routes; detailed routing and sign-off's
drc are clean on both revisions.

The saving on revision A against release 1.1 is now 15.87 mW, 26% over the 12.61 mW that the power
report predicted (the run record Bank clock gates gives the cause: the prediction gave each register only its share of
the leaf net's switching). The hold slack on revision A fell from +0.067 to +0.025 ns: the balance
moves the clock at registers by up to 0.3 ns, and no hold repair follows it; hold stays positive in
both modes.

Release run and views
---------------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``05d50de`` (these sources
with the recorded figures), at the default thread count, took 55 minutes and gave SIGNOFF FAIL on
both revisions on the mutant bar alone; sign-off's record check passed 17 of 17 items on both, and
every own check passed. Its synthesized netlist and both final DEFs are byte for byte those of the
recorded run. ``make views`` and ``make check-views`` on that build passed every item on both
revisions; the integration notes give the models' figures and the view check's slack from them.

.. list-table:: Functional model figures at ss from the release run's views (ns)
   :header-rows: 1

   * - revision
     - clk_dsp insertion
     - clk_dsp minimum period
     - clk_sys insertion
     - clk_sys minimum period
   * - A
     - 3.36 to 3.90
     - 10.93
     - 2.15 to 2.61
     - 8.14
   * - B
     - 3.33 to 3.96
     - 10.72
     - 2.35 to 2.80
     - 8.01

The clk_sys mean arrival at ss rose from 2.44 to 2.69 ns on revision A and from 2.40 to 2.72 ns on
revision B against the closure record's sign-off. clk_sys keeps the tree builder's own tree (seven
levels on A), which the balance does not touch; the rise came with the gates taps (run gt3: 2.69 ns
on A) and its cause was not found. No limit binds it: the port budgets count from it.

What stays open
---------------

- The mutant bar and branch coverage, which the locked testbench cannot reach (the run record Bank clock gates).
- The balance's last round is checked only by sign-off: the flow does not extract it again, and on
  revision B the first round's changes came out up to 0.62 ns off its own figure where the legalizer
  set resized pads far apart. A third round, or pads no larger than clkbuf_8, were not tried.
- The far column of the west leg sets the aim on both revisions; its tree spans about 0.24 ns from
  its earliest to its latest clock pin.
