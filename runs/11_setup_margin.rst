Setup margin and the last repair on the global routes
=====================================================

Run 09 added 37 chain buffers beside SRAM address registers, on scan paths that the functional mode
holds off by case analysis, and still sign-off's setup slack at ss fell from +1.117 ns (run 07) to
+0.533 ns. We rebuilt run 07 from its sources. It repeated the record to the last digit (sign-off
1.1172 ns of setup and 0.0764 ns of hold, the flow's own 0.981 ns after extraction), and both runs
gave the same final DEF at 4 threads as at 8. We then timed the worst 20 functional endpoints at ss
on each stage's database with the flow's own estimate: placement wires for placement and the tree,
the global routes, and the flow's extraction for the final layout.

.. list-table:: Functional setup at ss before the change (ns)
   :header-rows: 1

   * - stage
     - run 07 worst
     - run 07 mean of worst 20
     - run 09 worst
     - run 09 mean of worst 20
   * - placement, ideal clocks
     - +0.304
     - +0.627
     - +0.304
     - +0.627
   * - clock tree, after repair
     - +0.434
     - +0.572
     - +0.350
     - +0.456
   * - global routing
     - +0.977
     - +1.077
     - +0.402
     - +0.589
   * - final, flow's extraction
     - +0.981
     - +1.125
     - +0.504
     - +0.805
   * - sign-off
     - +1.117
     -
     - +0.533
     -

Placement is the same in both, and the slack went at global routing. We ran that step again on each
tree database with the slack printed after every command. Its repair tables came out identical to
the recorded runs' up to the second slew repair. Printing refreshes the parasitics after
legalization, and the timing-driven router then takes other routes, so the last two rows differ from
the records (which end at +0.977 and +0.402 ns).

.. list-table:: Global routing step on the recorded tree databases (worst setup on the estimate, ns)
   :header-rows: 1

   * - after
     - run 07
     - run 09
   * - first global route
     - -0.103
     - -0.319
   * - slew and load repair
     - -0.551
     - -0.402
   * - setup repair, margin 0
     - +1.112
     - +1.099
   * - hold repair
     - +1.112
     - +1.099
   * - slew and load repair once more, for the hold cells
     - +0.923
     - +0.045
   * - legalization
     - +0.847
     - -0.025
   * - a fresh global route
     - +0.960
     - +0.149

The setup repair ran in both layouts (15 and 19 failing ends) and lifted both to about 1.1 ns, so
it was not skipped, as runs 08 and 09 supposed. Two steps that ignore timing follow it. In run 09
the second slew repair found the wire from ``u_acq.u_lane1.sync_q[9]``, a register at the read pins
of ``u_sync``, over the 40% slew margin on a net that setup repair had just buffered, and cut it with
four buffers, a clkbuf_1 among them. That path is sign-off's worst in run 09:

::

  1   36.6992    0.1084    0.3270    6.3274 v rebuffer20539/X (sky130_fd_sc_hd__buf_4)
  1   23.6891    0.0851    0.3255    6.6528 v load_slew22613/X (sky130_fd_sc_hd__buf_4)
  1    6.9076    0.0922    0.2155    6.8684 v load_slew22641/X (sky130_fd_sc_hd__clkbuf_1)
  1   62.6063    0.0963    0.2906    7.1590 v load_slew22646/X (sky130_fd_sc_hd__buf_8)
  2   78.0481    0.1356    0.3311    7.4901 v load_slew22614/X (sky130_fd_sc_hd__buf_6)
                                        0.5328   slack (MET)

The fresh global route then moves wires that setup repair had judged. In a trial it took a layout
from +0.97 to +0.40 ns. Nothing repairs setup after these steps, so the critical net that they
happen to touch sets the result. The chain buffers changed the tree's repair by 0.08 ns, and that
was enough for the blind steps to land elsewhere. Hold repair took nothing here, but with no setup
margin it may take any end down to zero.

Fix
---

Every repair after the tree and on the global routes keeps a setup margin of 0.3 ns, and the hold
repairs keep it too (``repair_timing -hold`` leaves setup slack above the margin that it is given).
On the global routes, after the second slew repair and the fresh route, setup is repaired once more
on the new routes, and only the nets that this touches are routed again (``global_route
-start_incremental`` and ``-end_incremental``). The limits are repaired after it without their
margins, because in one trial its sizing left a driver at 0.92 ns of slew. With the margins, that
last slew repair buffered 560 nets that the fresh route had lengthened, and left the estimate at
0.42 ns where the same step without it ended at 1.15 ns.

The margin comes from the gap between the flow's estimate on the global routes and the slack on
sign-off's ss parasitics, end by end, over the two signed-off layouts. Both were timed by the flow's
own commands, which on sign-off's parasitics repeat its worst slack within 1.3 ps. The estimate reads
low on average, but the margin takes no credit for that. Three standard deviations of the gap, 0.27
ns, round up to 0.3 ns. That also covers the most optimistic end seen (0.16 ns) together with what the
steps after the last setup repair now take (0.03 ns on the worst end, 0.06 ns on the mean of the
worst 20).

.. list-table:: Estimate on the global routes less slack on sign-off's parasitics, ends within 2 ns of failing
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - ends
     - 631
     - 754
   * - mean gap
     - -0.128 ns
     - -0.143 ns
   * - standard deviation, without the few ends on detoured wires (gap under -0.5 ns)
     - 0.090 ns
     - 0.090 ns
   * - most optimistic end
     - +0.156 ns
     - +0.089 ns
   * - worst end, estimate and sign-off
     - +0.977 and +1.117 ns
     - +0.402 and +0.533 ns

Results
-------

Both sources were built again with the change at 4 threads, and sign-off was run on each with
``--only slack,electrical``. Rebuilt from the floorplan with the change in its final form, both gave
the same final DEFs again.

.. list-table:: Functional setup at ss, worst end (ns)
   :header-rows: 1

   * - stage
     - run 07 sources, before
     - run 09 sources, before
     - run 07 sources, after
     - run 09 sources, after
   * - clock tree, after repair
     - +0.434
     - +0.350
     - +0.849
     - +1.394
   * - global routing
     - +0.977
     - +0.402
     - +1.229
     - +1.123
   * - final, flow's extraction
     - +0.981
     - +0.504
     - +1.253
     - +1.175
   * - sign-off
     - +1.117
     - +0.533
     - +1.321
     - +1.252
   * - sign-off hold, ff
     - +0.076
     - +0.059
     - +0.049
     - +0.087
   * - area with macros
     - 2,509,221 um2
     - 2,510,209 um2
     - 2,518,060 um2
     - 2,514,730 um2

The two sources now differ by 0.069 ns at sign-off and by 0.078 ns on the flow's extraction, where
they differed by 0.584 and 0.477 ns. The mean of the worst 20 ends after extraction is 1.490 and
1.365 ns. The estimate after global routing reads 0.09 and 0.13 ns below sign-off's figure, as it did
before (0.140 and 0.131 ns), and end by end its gap has a mean of -0.12 and -0.11 ns, a standard
deviation of 0.085 and 0.074 ns, and its most optimistic end at +0.09 and +0.13 ns.

::

  figures: period_ns=12.207 setup_slack_ns=1.321 hold_slack_ns=0.048719
  figures: period_ns=12.207 setup_slack_ns=1.2518 hold_slack_ns=0.086973
  PASS  electrical   19 of 19 items passed

Detailed routing ended with no violation and no antenna fault on both. Global routing now ends with
7,761 gcell edges over the adjusted capacity on the run 09 sources, all with free tracks, where run
08 had 6,516 with one short of tracks. The routing step took up 6 and 4 detoured nets again (run 07
and run 09 sources), where the recorded runs had 1 and 2. The cost is 0.2% of area and about 15 s more in global routing.

On the run 09 sources ``make check-floorplan`` passed, and ``make sram-pin-slew`` gave 167 pins
with the worst at 0.075 ns. Not checked: the full sign-off and the other own checks on the new
layouts, the flow at 8 threads after the change, and other scan-only changes. The clock tree step still leaves the two
sources 0.55 ns apart, which the global routing step now absorbs. Hold at ff fell to 0.049 ns on the
run 07 sources. On the run 07 sources the flow's own report still lists the four SRAM address pins
over 0.08 ns that run 08 mended.
