Release 1.4: the figures of release 1.3 restored on both revisions
==================================================================

Release 1.4's first layouts of the mended netlist (run records 33 and 34) lost figures that release
1.3 had met or given as its best: revision A's clk_dsp insertion (4.009 ns against 3.89), revision
B's setup (+0.204 ns against 0.3), its insertion and skew (4.473 and 0.714 ns), its power (112.14 mW)
and its notch corner (147%), and revision B's north-east band failed its own floorplan check at
60.0%. This record finds the causes, mends them in the flow, and lays both revisions out once more.
Figures are the flow's own at ss at 8 layout threads, unless marked as sign-off's or as a trial's.
The trials ran on copies of release 1.4's databases or of the trial layout of revision B described
under its routing, and each says which.

Revision A's insertion
----------------------

The balance pads every tap to the latest tap with its pads off, and on revision A only one tap set
that aim: the rotator's tap along the north edge, at 4.209 ns, with the next at 3.860 ns. Its chain
from the hub (1,594 um, two clkbuf_16) was no slower than the others; the extra time was in its tap
and leaf tree. The tree builder puts a root clkbuf_16 of its own beside every tap (3 to 431 um away,
median 86 um), and the tap drives nothing else, so the pair is one stage too many. On this tap that
stage cost 0.352 ns at ss.

The tree step now merges the pair on the latest tap, so that the tap drives the builder's first
level itself, and then looks at the next latest, until the latest drives gates or is merged already
(``flow/clock_trunk.tcl``). A merged tap keeps a size whose edge at its loads stays within the
balance's 0.3 ns. On revision A it merges one tap:

.. code-block:: text

   FLW-0103 clock_tap_u_cg_rotator_north_edge_1, the latest tap at 3.761 ns, drives its leaf tree without the builder's root buffer
   FLW-0073 balance round 0: taps 1.885 to 3.546 ns, 181 pads added
   FLW-0099 clk_dsp clock pins at ss: 8576, 3.787 to 4.060 ns, mean 3.910 ns

The pads at the tree step fell from 241 to 181 and the clock pins' mean from 4.210 to 3.910 ns.
Merging every tap (48 on revision A), in a trial from release 1.4's placed revision A, gave a mean
of 3.941 ns but took setup to +0.154 ns, since the repairs on the global routes then turned one net
ahead of the pilot tracker's gate into a chain of ten small buffers; that variant was not kept.

Revision B's north-edge taps
----------------------------

Revision B's placement puts a soft blockage over the strip along the north edge, so that its
placer leaves the strip to the cells of revision A that stay there. The blockage stayed in the
placed database, and the setup repair after the clock tree then moved 1,076 of the strip's 1,171
cells out of it, the taps and 127 leaf buffers among them, up to 240 um down into the channels
between the SRAMs, away from the registers they clock. The root's second north-edge tap was built
with a spread of 0.023 ns and left the tree step at 0.323 ns, and 0.712 ns after routing. With the
blockage gone, no clock cell moves more than 11 um in that repair. The blockage is now destroyed at
the end of revision B's placement step (``eco/place.tcl``); revision A has none.

Revision B's north-east band
----------------------------

Revision B's north-east band is 290,351 um2, and 60% of it allows 174,211 um2 of cells; release
1.4's placement held 174,322. Of that, 4,007 um2 were inverters that revision A's repairs left in
trees whose first inverter also drives loads of its own, which the step that takes inverter pairs
back does not reach (2,567 such inverters, 12,563 um2, over the die). After global placement these
trees are now taken back, loads behind an even number of inverters onto the tree's input and the
others onto its first inverter, except trees with pins on both sides of the notch's corner, and the
repair then buffers the nets for revision B's wires (``eco/place.tcl``). Taken back before global
placement, in trials on release 1.4's revision B, the trees changed the placement itself, and the
corner rose to 154% or a bin to 76%.

.. code-block:: text

   FLW-0082 1036 inverters of 439 repeater trees taken back, 63 trees round the notch's corner kept
   PASS band north-east: 59.2% of 290351 um2, at most 60%
   PASS band elbow: 58.6% of 417527 um2, at most 60%
   PASS bins: 82 bins of 100 um, fullest 68.6% at 600 900 um, 0 over 72%

The figures are those of this record's placement, with the port buffers below; without them the
north-east band was at 59.1%.

Revision B's setup
------------------

On sign-off's extraction of release 1.4's revision B, the worst path (``u_acq.u_lane0.sync_i[1]``
to ``iq_low[23]``) was 0.42 ns worse than on revision A, of which 0.04 ns was the clock. The same
start and end pairs lost 0.4 to 2.8 ns each against revision A, the clock 0.02 to 0.09 ns of it.
The repairs on the global routes round the notch had left runs of up to eight buffers 100 to 250 um
apart on long nets (2.04 ns of the worst path, where revision A has one inv_12), and the setup repair
after the balance takes buffers out one at a time, which never pays, so it stopped with 18 ends
under the margin. Where setup misses the margin, the inner buffers of each run of three or more
single-load buffers on the paths up to 0.1 ns over it are now taken out together before that
repair (``flow/balance_hold.tcl``). On release 1.4's revision B this took out 20 buffers and gave
+0.355 ns on the flow's extraction after the balance (was +0.203). On this record's revision B the
balance's extraction read +0.554 ns before the repairs, above the margin, so the step did not act
there; the global-route step had left +0.416 ns on its own estimate. The 0.1 ns band is there because
one such path lost 0.06 ns to the step's own new routes.

Revision B's routing and its port buffers
-----------------------------------------

On a trial layout of revision B with these mends, the first detailed route had no violation, but
routing its 67 detoured nets again ahead of the others left 24 shorts at the notch's inner corner,
between (1,250, 953) and (1,268, 962) um, the three rounds of routing the nets in violations again
left 20, and the extraction refused the layout. Other ways were tried at 4 threads on that layout's
global routes:

.. list-table::
   :header-rows: 1

   * - trial
     - violations left at the corner
   * - detoured nets and violation rounds routed without priority
     - 12 after the detoured nets, not closed
   * - no second routing of the detoured nets, near-slew nets routed again ahead of the others
     - 2 after two rounds
   * - violation rounds that also take up every net with a pin within 5 um of a violation, routed
       without priority
     - 0 after one round for the detoured nets; then 35, 16 and 19 after the near-slew nets
   * - a hard blockage of 30 or 50 um round the corner during revision B's placement
     - not routed: the fullest spot rose to 149 to 155% and setup to -0.03 and -0.39 ns at global
       routing

Keeping revision B's first routes altogether (8 threads) closed the routing, but left detours that
no size could mend: 1,716 um of wire for a span of 662 um, 1,265 um for 209 um, and pins at 0.78 to
0.81 ns after the routed slew step's four rounds. It also showed that the placement had moved the
port buffers of the sample pins, displaced by the notch's new edge, far from their pins: on
release 1.4's revision B smp_mark's buffer stood 721 um from the pin, and on that layout the
repair's buffer on its net stood at the corner behind 963 um of wire, 0.97 ns at the port, where no
driver can be sized.

So revision B's routing step now routes its detoured nets again, as revision A's does, and the
violation rounds take up the nets with a pin within 5 um of a violation as well, without priority
(``flow/route_violations.tcl``). Revision B's own step that routed its nets near the slew limit
again ahead of the others (``eco/reroute.tcl``) no longer runs, and those nets are left to the
routed slew step. Revision B's placement puts every port buffer more than 50 um from its pin back
beside it (43 buffers, ``eco/place.tcl``). On the layout of this record the 94 detoured nets left 21
violations after the router's rounds, and the first violation round (159 nets) cleared them.

Revision B's slew after routing
-------------------------------

On that layout the routed slew step sized 22 drivers, but routing their nets again without priority
took some of them round the notch's corner (one net that sizing had brought to 0.70 ns came to 1.20
ns at sign-off), and routing them ahead of the others pushed their neighbours round it instead (up
to 1.74 ns): sign-off's electrical group found 12 and 14 pins over 0.75 ns. A scan flop already at
sdfxtp_4 drove a load across the corner at 0.753 ns. The step now runs three times, each pass on
OpenRCX's extraction of the last pass's routes, and splits a net whose driver has no larger size
with a buf_8 beside the driver for its loads over the limit more than 50 um away
(``flow/routed_slew.tcl``).

.. code-block:: text

   slew   FLW-0111 round 1: 49 pins over 0.7 ns at ss, 14 drivers sized up
          FLW-0111 round 4: 4 pins over 0.7 ns at ss, 0 drivers sized up
          FLW-0116 1 nets whose driver has no larger size split by a buffer beside it
          FLW-0115 15 cells added or resized, 30 nets to route again
   slew2  FLW-0111 round 1: 27 pins over 0.7 ns at ss, 7 drivers sized up
          FLW-0111 round 3: 0 pins over 0.7 ns at ss, 0 drivers sized up
          FLW-0115 7 cells added or resized, 14 nets to route again
          FLW-0051 round 1: 177 nets in and beside routing violations are routed again
   slew3  FLW-0111 round 1: 11 pins over 0.7 ns at ss, 3 drivers sized up
          FLW-0111 round 3: 0 pins over 0.7 ns at ss, 0 drivers sized up
          FLW-0115 3 cells added or resized, 6 nets to route again
          FLW-0051 round 1: 55 nets in and beside routing violations are routed again

The first pass's routes came out clean. The router left 24 violations after the second pass's
routes and 7 after the third's, and in each pass one round of routing the nets in and beside them
again (177 and 55 nets) cleared them.

Sign-off
--------

Sign-off with ``--record`` of both layouts (``signoff run signoff/mouflon_trk.toml --record`` and
``signoff run signoff/mouflon_trk_b.toml --record``), at the flow of commit ``79934c0``. Revision
A's final DEF has md5 ``47fddb17…``, revision B's ``0f7e8776…``.

.. code-block:: text

   SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS mouflon_trk_b: 31 passed; not applicable: levels, faults, record

.. list-table:: Sign-off figures: release 1.3, release 1.4's first layouts, this record
   :header-rows: 1

   * - figure
     - A, 1.3
     - A, run 33
     - A, now
     - B, 1.3
     - B, run 34
     - B, now
   * - setup slack at ss, ns
     - +0.545
     - +0.627
     - +0.664
     - +0.452
     - +0.204
     - +0.554
   * - hold slack at ff, ns
     - +0.063
     - +0.066
     - +0.078
     - +0.075
     - +0.071
     - +0.074
   * - clk_dsp insertion and skew at ss, ns
     - 3.872, 0.220
     - 4.009, 0.281
     - 3.723, 0.300
     - 4.085, 0.634
     - 4.473, 0.714
     - 3.916, 0.573
   * - power on the workload, mW (clock)
     - 108.48 (25.92)
     - 107.84 (25.45)
     - 107.20 (24.94)
     - 111.55 (28.17)
     - 112.14 (28.83)
     - 108.94 (26.29)
   * - cell area, um2
     - 660,371
     - 656,583
     - 647,532
     - 681,669
     - 672,151
     - 666,552
   * - placed cells, taps and fill aside
     - not read
     - 61,311
     - 59,933
     - not read
     - 60,211
     - 59,285
   * - IR drop
     - 0.62%
     - 0.62%
     - 0.61%
     - 0.66%
     - 0.67%
     - 0.65%
   * - north-east band at placement (own check)
     - not read
     - 53.8%
     - 53.8%
     - 59.9%
     - 60.0%
     - 59.2%
   * - notch corner, fullest of the four global routes
     - none over 100%
     - none over 100%
     - none over 100%
     - 140%
     - 147%
     - 146%

Revision A's own floorplan check passes as before (its placement does not change). Revision B's
own floorplan check passes: north-east band 59.2% of 290,351 um2, elbow 58.6%, fullest 100 um bin
68.6%, so its row leaves ``signoff/pending``. The other own checks of both revisions were run on
these layouts and pass: the scan shift, the four-state checks, the SRAM pin slew, and the comparison
of the revisions with its bad case.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``962a63e``, then ``make views
check-views``, at 8 cores, took 111 and 115 minutes. Both final DEFs came out byte for byte as
recorded: revision A's md5 ``47fddb17…``, revision B's ``0f7e8776…``.

::

  SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults
  pass  check-floorplan, check-scan, check-x, check-x-netlist, sram-pin-slew, check-floorplan-b,
        check-scan-b, check-x-netlist-b, sram-pin-slew-b, compare-revisions, compare-revisions-bad
  signoff rc 0 6659 s
  views rc 0 6886 s

The notch corner
----------------

On this record's layout the four global routes of revision B's global-route step read 132, 137, 143
and 146% at the notch's inner corner (release 1.4: 137, 142, 142 and 147%; release 1.3: up to 140%).
The trials on the corner ran at 4 threads on a copy of the trial layout of revision B from the
section on its routing (this record's clock, band and strip mends, before the port buffers were put
back), built again from its placement, whose four routes read 132, 134, 143 and 143%. On that layout
the rise from the second route to the third comes from the repairs between them, each of which adds
a net or two on a gcell edge of 13 tracks there: without the repair of slew and length the last two
routes read 140 and 145%, without the setup repair 142 and 146%, and the antenna repair alone takes
the last route from 134 to 143%. Routing all nets again after the repairs without timing gave 137
and 139%, but took setup to -0.404 ns, and once setup was repaired on those routes the corner came
back to 144 to 147%. A soft blockage of 60 um round the corner changed nothing, in a trial whose
layout and log were not kept, and a hard one is above. The nets that cross the corner are long
two-pin nets between the west leg and the band over the notch, as run records 27 and 30 found, and
the corner stays open.
