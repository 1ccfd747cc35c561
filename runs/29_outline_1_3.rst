Release 1.3: the outline
========================

Releases 1.0 to 1.2 kept the outline that release 1.0's netlist set, 2,531.84 by 1,746.24 um. Area
recovery and the bank clock gates took the netlist down to 39.7% of that outline's free area, against
the 42% that the floorplan's rule starts from. This release derives the outline again by that rule
(the floorplan document, section Outline) on the frozen RTL's netlist, and freezes the result in the
specification. The width stays, since the north row of SRAMs sets it.

The derivation
--------------

``make floorplan`` on the synthesized netlist of the frozen RTL writes ``build/floorplan/outline.rpt``:

.. code-block:: text

   die_width_um           2531.840
   die_height_um          1708.160
   aspect_ratio           1.482
   notch_x_um             1265.920
   notch_y_um             854.080
   cell_area_um2          530826.605
   macro_area_um2         1819738.860
   halo_area_um2          157396.000
   free_area_um2          1266456.001
   utilization            0.419
   rule_height_um         1706.800
   fit_height_um          1472.780
   revision_b_depth_um    100.042

.. list-table:: Outline before and after
   :header-rows: 1

   * - figure
     - releases 1.0 to 1.2
     - release 1.3
   * - cells after the scan swap
     - 558,267 um2 (release 1.0), 530,827 um2 (release 1.2)
     - 530,827 um2
   * - height by the rule, H = (A_cells / 0.42 + A_macros + A_halos) / (0.75 W)
     - 1,741.2 um (release 1.0's netlist)
     - 1,706.80 um
   * - height, rounded up to row pairs of 5.44 um
     - 1,746.24 um
     - 1,708.16 um
   * - die area (the bounding box), aspect
     - 4,421,200 um2, 1.45:1
     - 4,324,788 um2, 1.48:1
   * - notch
     - 1,265.92 by 873.12 um
     - 1,265.92 by 854.08 um
   * - free area, utilization at the floorplan
     - 1,338,765 um2, 39.7% (release 1.2)
     - 1,266,456 um2, 41.9%
   * - revision B's strip
     - 105.75 um, 39 rows, 106.08 um
     - 100.04 um, 37 rows, 100.64 um
   * - revision B's free area, utilization
     - 1,204,477 um2, 44.1% (release 1.2)
     - 1,139,054 um2, 46.6%
   * - north row's lowest edge (banks)
     - y = 1,232.16 um
     - y = 1,194.08 um

The die is 2.2% smaller and within the limits' goal of 4,338,600 um2. The exact area rounds to
1,708.16 um, the lower of the two heights that the goal allows. The north row moves down 38.08 um
with the north edge, the west leg stays, and the notch's top edge moves down 19.04 um. The 38.08 um
come out of the elbow between row B and the north row (from 273.4 to 235.3 um), and 19.04 um out of
the band over the notch (from 349.0 to 330.0 um as the floorplan check measures it). The floorplan
check's bands on revision A's placement come to 53.3% and 54.3%, against 51.0% and 51.4% on the
earlier outline, and revision A's fullest 100 um bin to 64.6% (61.6%).

Everything that the floorplan computes from the outline moved with it: the notch, the north row,
the north pins, the packet pins' window on the west edge (between row B's halo and the north row's,
now y = 948.78 to 1,184.08 um), the sample pins on the notch's top edge at their x positions and in
order, revision B's strip, and the grid's feed points, which the grid step writes and the committed
copies in ``signoff/`` repeat (93 a net on revision A).

Review
------

The change was reviewed before revision B was built on it, with six findings (the design review
table, O1 to O6). The two that concern the layout, revision B's bands and the routing at the
notch's corner, are followed in run record Release 1.3: the notch corner on the new outline.
