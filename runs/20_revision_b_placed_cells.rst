Revision B placed on revision A's placed cells
==============================================

Revision B's placement carried every cell of revision A's final layout but the clock tree: the
placed cells and also what revision A's steps after placement had added or resized, namely setup,
hold, slew and antenna repairs on the tree and on the global routes. Revision B's own steps from the
tree on run the same repairs again for its new places. So its placed layout held 660,900 um2 of
cells against the 631,900 um2 of revision A's placement, and its bands stood at 62.8% and 63.1%
(runs 15 and 16). This run is the fourth attempt at the bands.

The dump of both databases showed where the difference lay. After its placement, revision A gained
8,398 cells (67,221 um2, of which 28,176 um2 are the clock tree), lost 4,509 cells (25,957 um2,
mostly cones that repair rebuilt) and resized 10,457 cells (+10,707 um2).

Change
------

The placement step of the ECO now reads revision A's placed DEF and, before it places anything,
takes back what revision A's later steps added:

- every buffer that is not in revision A's placement, except those in front of the SRAM pin
  inverters, which stay fixed at revision A's places (run 15): 3,514 buffers
- every inverter pair that is not in it, a first inverter with the inverters that it alone drives:
  203 pairs
- the antenna diodes: 69
- the size of each cell that those steps resized, back to its placed size: 7,732 cells

The cones that revision A's repair rebuilt stay, since the ECO must keep the logic. The placed
layout then holds 632,100 um2, the area of revision A's placement. The placer reports that these
cells need 0.62 of the sites that it may fill, above the 0.55 that the flow asks for, so it stops at
its default 10% overflow with some bins fuller than the rest. The incremental placement of revision
B now stops at 5% overflow, which took the fullest bin from 69.2% to 68.9%. Both figures are of the
same build before and after the overflow setting, with everything else equal.

::

  [INFO FLW-0088] revision A's later repairs taken back: 3514 buffers, 203 inverter pairs,
    69 diodes, 7732 cells to their placed size
  [INFO FLW-0081] 7126 cells displaced from the strip
  [INFO GPL-1004] Minimum Feasible Density        0.6190 (cell_area / free_area)
  [INFO GPL-1019] Final overflow: 0.0495

  PASS utilization: 52.5% of 1204477 um2 free, between 46% and 60%
  PASS band north-east: 59.6% of 307568 um2, at most 60%
  FAIL band elbow: 60.5% of 465733 um2, at most 60%
  PASS bins: 95 bins of 100 um, fullest 68.9% at 700 900 um, 0 over 69%

The band over the notch and the bins now pass, and the elbow misses by half a point. The miss
follows from the floorplan. The two bands hold 465,100 um2 of cells on 773,300 um2, so even spread
evenly between them they would stand at 60.1%. The rest of the free area is the channels beside the
SRAMs and along the edges, which soft blockages keep for routing. Revision A's elbow held 54.3% of
its area, and revision B has nine tenths of it, which gives 60.3% for the same cells. The item
stays open with these figures.

A first trial without the inverter pairs and the overflow setting gave 59.9% and 60.5%, with two
bins over, and ended at +0.41 ns of setup and -0.014 ns of hold on the flow's extraction. The
second, with the pairs taken back as well, ended at -0.114 ns of hold on scan hops in the
correlator. The global routing step had left them at +0.100 ns in its last hold repair, and lost it
in the slew repair, the incremental reroute round the notch's corner (3 gcell edges short of tracks)
and the antenna repair's 113 repeaters that follow. The third is this run, and its routing step
ended at +0.085 ns of hold.

Results
-------

The ECO ran at 8 layout threads on revision A's final database of run 13, and sign-off ran in full
on revision B's configuration with ``--record``, since the cell area moved by more than the record
allows (704,661 to 690,192 um2). The project's own checks ran on the same layout.

::

  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  figures: cell_area_um2=6.9019e+05 power_mw=122.36 period_ns=12.207 setup_slack_ns=1.0355
    hold_slack_ns=0.080692

  pass check-scan-b, check-x-netlist-b
  pass sram-pin-slew-b: 167 pins, worst slew 0.076 ns, 0 over the flow's 0.08 ns
  pass compare-revisions: 142 items passed
  pass compare-revisions-bad

.. list-table:: Revision B before (run 16) and after (sign-off's figures unless marked)
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - band over the notch, elbow, fullest bin (floorplan check at placement)
     - 62.8%, 63.1%, 71.4%
     - 59.6%, 60.5%, 68.9%
   * - utilization of the free area at placement
     - 54.9%
     - 52.5%
   * - setup slack at ss, func and shift (recovery included)
     - +0.912 ns, +15.81 ns
     - +1.036 ns, +15.87 ns
   * - hold slack at ff, both modes
     - +0.090 ns
     - +0.081 ns
   * - clk_dsp insertion at ss, skew, port skew
     - 3.98 ns, 0.39 ns, 0.16 ns
     - 3.92 ns, 0.38 ns, 0.17 ns
   * - clk_sys arrival at its port registers at ss
     - 2.72 ns
     - 2.46 ns
   * - placed cells, cell area
     - 64,286, 704,661 um2
     - 60,770, 690,192 um2
   * - power on the workload at tt, of it clock
     - 122.89 mW, 29.33 mW
     - 122.36 mW, 28.94 mW
   * - static IR drop, VGND and VPWR
     - 0.68%, 0.52%
     - 0.68%, 0.52%
   * - flow's setup and hold after routing, ss and ff
     - +0.804 ns, +0.074 ns
     - +0.937 ns, +0.076 ns
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Global routing ended with 6 gcell edges short of free tracks near (1766, 1297) um, under the north
row, where run 16 had none, and detailed routing finished with no violation after routing 39
detoured nets again. Revision B now has 604 more cells than revision A instead of 4,120, because its repairs no longer
sit on top of revision A's. The clk_sys tree, built again for the moved sinks, reaches its port
registers 0.26 ns earlier than before. Slack that touches an SRAM, power and IR drop rest on the
SRAMs' typical views and are estimates.
