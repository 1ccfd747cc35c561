First ECO run of revision B
===========================

Revision B was built by ``make revision-b`` on revision A's final database of commit ``181d5b3``
(the integrator's build, copied into the ECO's build folder), with the ECO's scripts on that commit,
at 4 layout threads. The outline step raised the notch's top edge by 39 rows, 106.08 um, cut the 39
rows of the strip at the notch's west edge and moved the 34 sample and mark pins north at their x.
Every other pin kept its shape exactly, which sign-off's frozen check confirmed on the placed layout.

::

  [INFO FLW-0073] 0 rows removed and 39 cut at the notch's west edge
  [INFO FLW-0074] 1922 taps removed from the strip and 46 added along the new edge
  [INFO FLW-0020] VPWR is fed at 91 strap ends
  [INFO FLW-0080] 1643 clock tree buffers removed
  [INFO FLW-0081] 7588 cells displaced from the strip

The first placement found no cell in the strip, because the core polygon that the script read for
the strip's corner is kept only as its bounding box. Detailed placement then pushed the strip's
cells into the nearest rows. The script now takes the corner from the die polygon and the core
margins, and 7,588 cells were placed again from among the cells they connect to.

The floorplan check then failed on its scan chains, since revision A's repairs after placement had
left double buffers and hold delay cells on them, which the chain trace did not look through. The
check now traces through every buffer and delay cell, which changes nothing on revision A's placed
layout. With that, every item passes but the two bands:

::

  PASS utilization: 54.7% of 1204477 um2 free, between 46% and 60%
  FAIL band north-east: 62.0% of 307568 um2, at most 60%
  FAIL band elbow: 63.1% of 465733 um2, at most 60%

The bands stand where the floorplan's estimate put them. The netlist is revision A's final one less
its tree, with about 21,000 um2 of revision A's later repairs in it, and the placement's own repair
of the limits added 951 buffers. The flow went on to the GDS from this placement.

.. list-table:: Revision A and B, flow's own figures at ss and ff on its extraction
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS, func and shift, ss
     - +0.504 ns
     - +0.233 ns
   * - hold, both modes, ff
     - +0.054 ns
     - +0.103 ns
   * - setup WNS on the global routes, ss
     - +0.402 ns
     - -0.517 ns (u_pilot rounding sum)
   * - clock tree buffers, clk_dsp levels
     - 1,643, 12
     - 1,693, 11
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - nets routed again for detours
     - 2
     - 5
   * - standard-cell area (design area less macros)
     - 668,600 um2
     - 677,900 um2
   * - band over the notch, elbow at placement
     - 52.5%, 54.3%
     - 62.0%, 63.1%
   * - slew over the limit in the flow's report
     - none
     - 3 pins at 0.76 to 0.77 ns, 2 SRAM pins at 0.08 to 0.09 ns

The project's own checks on revision B's final netlist:

::

  SCAN SHIFT PASS          (chains 0 to 7 at 1,237 to 1,261 flops, as recorded)
  XCHECK PASS              (0 unknown values after reset)
  167 pins, worst slew 0.089 ns, 2 over the flow's 0.08 ns, 167 over the kit's 0.04 ns

Two misses remain besides the bands. Two nets from the elbow's strip beside the notch's west edge
(drivers at x = 1,236 to 1,258 um, y = 745 to 764 um) to cells just above the new edge route 767 and
828 um for 400 and 478 um of pin span, round the notch corner, and reach 0.76 and 0.77 ns of slew.
The inv_16 inputs of ``u_sb0`` addr1[1] and addr1[6] come at 0.40 and 0.37 ns (0.31 on revision A)
from buf_2 repair buffers 60 um away, so those pins show 0.089 and 0.080 ns.

Not yet run on this layout: the equivalence proof of the ECO netlist, and a check that the chain
order equals revision A's (the scan shift checks each chain's length only).

Sign-off of this layout
-----------------------

The sign-off command ran once in full on this layout with revision B's configuration, at 4 cores,
in about 30 minutes.

::

  FAIL  electrical   17 of 19 items passed, 446 s
        fail slew/func/ss_100C_1v60: 6 pins over; worst _61978_/A1 0.7806 ns (at most 0.75),
          ANTENNA_80/DIODE 0.7802 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 6 pins over; worst _61978_/A1 0.7806 ns (at most 0.75), ...
  PASS  frozen       5 of 5 items passed, 287 s
  PASS  slack        45 of 45 items passed, 447 s
  PASS  drc          3 of 3 items passed, 1215 s
  PASS  ir           2 of 2 items passed, 1248 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for mouflon_trk_b: run once with --record, and commit it
  figures: ... die_area_um2=4.4212e+06 cell_area_um2=6.802e+05 power_mw=114.22
    setup_slack_ns=0.27647 hold_slack_ns=0.10028
  SIGNOFF FAIL mouflon_trk_b (not signed off): 29 passed; failed: electrical, record;
    not applicable: lock, levels, faults

The slew failure is the two nets round the notch corner named above, and the record has no row for
revision B yet. Every other check passed, the frozen check (logic, ports, pins with the sample and
mark pins excepted, pin order) and the goal on the bounding box included. The frozen check's pins
item was seen to fail on exactly the 34 sample and mark pins when they were not excepted.

What follows: repair the two corner nets (a buffer at the corner, or the drivers placed above the
edge), give the two ``u_sb0`` address drivers a stronger buffer in front, and bring the bands under
60% by taking revision A's post-placement repair cells out before the placement and repairing again
after the tree.
