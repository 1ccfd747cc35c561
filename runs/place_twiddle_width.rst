Twiddle width from the first placements
=======================================

The first synthesis and placement of the full RTL ran at TWIDDLE_WIDTH = 16,
the plan's value. The placed count was far above the planned 38,000, so the
same RTL was synthesized and placed again at 12, the smallest width the
specification accepts. Both runs used the flow through placement at ss,
timing-driven, with ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - TWIDDLE_WIDTH
     - cells after synthesis
     - cells after placement
     - WNS ns
     - TNS ns
     - hold ns
   * - 16
     - 47,367
     - 60,094
     - -1.17
     - -4.33
     - +0.14
   * - 12
     - 43,992
     - 56,244
     - -1.76
     - -22.14
     - +0.14

Taps are not counted. Width 12 is nearest the plan, so it was set, and the
tables and unit cases were regenerated from it. The count stays about 18,000
cells over the plan at every width. The flops explain most of it: 10,370 of
them at width 12, with 2,968 in the packet port and 2,806 in the tracker,
and placement's repair adds about 12,000 buffers and inverters.

The worst paths at both widths end in the correlator's first product stage,
so the slack difference between the runs is placement noise on that one
stage and not an effect of the width (next record).

Not checked: the counts after the clock tree and routing, which later runs
give.
