Sign-off of revision B
======================

Revision B was built by ``make revision-b`` at 8 layout threads on revision A's final database of
run 13, with the ECO's scripts of the second round (run 15), and the sign-off command ran in full on
revision B's configuration at 8 cores with ``--record``. The project's own checks ran on the same
layouts. The sources are those of the commit that adds this record.

::

  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        3 of 3 items passed
  figures: synth_cells=43623 die_area_um2=4.4212e+06 cell_area_um2=7.0466e+05 power_mw=122.89
    period_ns=12.207 setup_slack_ns=0.91232 hold_slack_ns=0.090157
  SIGNOFF PASS mouflon_trk_b: 31 passed; not applicable: levels, faults, record

  FAIL check-floorplan-b
  pass check-scan-b
  pass check-x-netlist-b
  pass sram-pin-slew-b: 167 pins, worst slew 0.075 ns, 0 over the flow's 0.08 ns
  pass compare-revisions: 142 items passed
  pass compare-revisions-bad

The frozen check found no change to the logic, the ports, the pins outside the sample and mark
pins, or the pin order, against revision A's final layout. It counted 4,908 cells added, 883 removed
and 12,710 resized, since the ECO builds the tree again and repairs after it. The comparison of the
two databases found every SRAM in place and turned as before, every west and north pin with the same
layer, shape and position, and the 34 sample and mark pins at revision A's x, in its order, 106.08 um
higher. It failed, as it should, on a copy of revision B with one SRAM moved by a site and one west
pin moved.

The floorplan check on revision B's placement fails only on its density items, which stand open in
the pending list with their cause (run 15)::

  FAIL band north-east: 62.8% of 307568 um2, at most 60%
  FAIL band elbow: 63.1% of 465733 um2, at most 60%
  FAIL bins: 95 bins of 100 um, fullest 71.4% at 0 1300 um, 17 over 69%
  PASS utilization: 54.9% of 1204477 um2 free, between 46% and 60%
  PASS chain order: 0 of 8 chains differ from chains.txt

.. list-table:: Revision A (run 13) and revision B (sign-off's figures unless marked)
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack at ss, func and shift (recovery included)
     - +1.046 ns, +14.89 ns
     - +0.912 ns, +15.81 ns
   * - hold slack at ff, both modes
     - +0.064 ns
     - +0.090 ns
   * - clk_dsp insertion delay at ss, skew, port skew
     - 3.89 ns, 0.37 ns, 0.21 ns
     - 3.98 ns, 0.39 ns, 0.16 ns
   * - placed cells, cell area
     - 60,166, 683,871 um2
     - 64,286, 704,661 um2
   * - utilization of the free area at placement (floorplan check)
     - 47.2%
     - 54.9%
   * - power on the workload at tt, of it clock
     - 122.90 mW, 29.57 mW
     - 122.89 mW, 29.33 mW
   * - static IR drop, VGND and VPWR
     - 0.65%, 0.48%
     - 0.68%, 0.52%
   * - feed points on each rail
     - 95
     - 91
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

Revision B carries 4,120 more cells than revision A: its repairs after the new tree buffer the
wires round the raised notch corner, which the strip's cells now reach from both sides. Slack that
touches an SRAM, power and IR drop rest on the SRAMs' typical views and are estimates. Not run here:
a fourth placement for the bands, and the release bars, which the fresh-clone sign-off of both
revisions runs.
