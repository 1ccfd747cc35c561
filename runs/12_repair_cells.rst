Cells added by the layout
=========================

Synthesis gives 43,623 cells and the signed-off layout of run 09 holds 60,361, against the
specification's plan of about 38,000 as placed. We wrote a report that sorts every cell of a final
layout by the step that added it (``make cell-causes``). It finds a repair's cells by the
names that each repair gives them, diodes and ties by their masters, and the synthesized cells by
their names in the synthesis netlist. The placed netlist of the same run tells the placement's
repair cells from the later ones.

Where the cells come from
-------------------------

On the run 09 database the layout adds 18,380 cells and takes out 1,642 synthesized ones (buffers
that placement drops and logic that setup repair rebuilds). Nearly two thirds of the added cells serve the
0.75 ns slew limit and the capacitance limits at ss. Most of those (9,052) go in while global
placement spreads the cells. Without that repair, the repair after placement found 3,341 slew and
1,190 capacitance violations and put in 5,514 larger buffers, and the layout came out with 3,197
fewer cells but 11,225 um2 more cell area (run A below), so it stays.

No limit asks for fanout. Neither the SDC nor the cells' Liberty sets one, and only the SRAMs' read
data pins carry a limit of 4, which their pin registers meet. The tie cells of synthesis (two)
drove 71 loads across the die through 39 repeaters.

What no limit needed
--------------------

Hold. Before the hold repair on the global routes of run 09, counted over both modes, 4 hold checks
failed at ff, 96 had under 0.05 ns and 508 under 0.1 ns. The repair then brought every end to 0.11 ns with 1,181 buffers,
past the 0.1 ns margin, because it also pads ends that already meet the margin. At a margin of
0.06 ns it still ended at 0.113 ns, with 1,301 buffers, and at 0.05 ns in both stages (run D below)
the layout held 1,369 hold buffers in all. Sign-off's hold slack has come out 0.015 to 0.073 ns
below the level that the repair reached:

.. list-table:: Hold at ff, the repair's end against sign-off
   :header-rows: 1

   * - run
     - repair ended at
     - sign-off hold
   * - 05, 06, 07
     - not kept (margin 0.1 ns)
     - +0.088, +0.076, +0.076 ns
   * - 09
     - 0.113 ns
     - +0.059 ns
   * - slew margin 30% (run C below)
     - 0.113 ns
     - +0.040 ns
   * - margin 0.08 ns, no padding, global routes only
     - 0.081 ns
     - +0.066 ns
   * - margin 0.08 ns, no padding, without the tie cells
     - 0.080 ns
     - +0.050 ns
   * - margin 0.08 ns, no padding (kept)
     - 0.080 ns
     - +0.060 ns

In these runs the margin was 0.08 ns, which covers the largest gap seen, and the repair stopped there. Of the
1,329 hold buffers of run 09, 739 sat on scan chain hops between flops of different clock leaves,
where the tree's skew (0.40 ns for clk_dsp) works against hold. Hops within one leaf needed 7.

Tie cells. The timing holds a tie net constant, so no repair sees its slew, while sign-off measures
it. Run C failed there::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew18628/A 0.8025 ns (at most 0.75)

That pin sits on a tie net carried 748 um by one buf_4, for which the flow's own extraction reads
0.115 ns. Placement now puts a tie cell beside each constant input, shared only by close
neighbours. That took 30 more tie cells, and no tie net carries a repeater now.

What stays
----------

The 800 um wire cut stays. Of its 103 buffers in run 09, 45 sit in the scan_en tree (1,162
repeaters for 9,942 loads), which the timing holds constant in both modes, so after placement only
the cut bounds those wires. With the cuts taken out and scan_en timed, 26 of the 96 nets behind
them went over 0.75 ns on placement wires, up to 3.0 ns (1.9 ns on scan_en). A layout built without the cut
failed global routing in the north channel above ``u_sb0``, although that may be the run's own
scatter.

The 40% slew margin on the global routes stays. On the 46,637 nets of run 09 with over 0.15 ns of
slew, the flow's extraction after detailed routing read within 1.06 times the global estimate on 90%
of them, 1.30 on 99.9% and up to 1.97, and sign-off's slow corner takes the kit's worst wires,
about 11% above nominal. A 30% margin allows a ratio of 1.43 only. It took 1,121 buffers out in run C, which
then failed only on the tie net, where no margin reaches, so that run does not settle the margin.

Before and after
----------------

Both layouts were built from the same sources but the changed flow files, at 4 threads (the
baseline reproduced run 09's DEF exactly). Sign-off ran slack, electrical and power alone for the
new layout, and the run 09 figures are from its full run.

.. list-table:: Cells by cause (cell report)
   :header-rows: 1

   * - cause
     - run 09
     - now
   * - synthesized cells taken out
     - -1,642
     - -1,746
   * - slew and load, while spreading
     - 9,052
     - 8,956
   * - slew and load, repair after placement
     - 593
     - 596
   * - slew and load with margins, tree and global routes
     - 1,858
     - 1,982
   * - wire-length cut
     - 103
     - 101
   * - setup repeaters and rebuilt logic
     - 3,432
     - 3,458
   * - clock tree
     - 1,643
     - 1,783
   * - hold buffers
     - 1,329
     - 345
   * - port and chain buffers
     - 188
     - 182
   * - antenna repeaters and diodes
     - 182
     - 185
   * - tie cells
     - 0
     - 30
   * - fanout
     - 0
     - 0
   * - added after synthesis
     - 18,380
     - 17,618
   * - placed cells
     - 60,361
     - 59,495

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - run 09
     - now
   * - cell area, design area with macros
     - 668,592 um2, 2,510,209 um2
     - 667,864 um2, 2,509,480 um2
   * - setup slack at ss, flow, sign-off
     - +0.504 ns, +0.533 ns
     - +0.936 ns, +0.995 ns
   * - hold slack at ff, flow, sign-off
     - +0.054 ns, +0.059 ns
     - +0.030 ns, +0.060 ns
   * - power on the workload (sign-off)
     - 113.85 mW
     - 115.05 mW
   * - sign-off electrical, slack, power
     - pass
     - pass
   * - worst SRAM pin slew
     - 0.075 ns
     - 0.075 ns

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=115.05 period_ns=12.207 setup_slack_ns=0.99456 hold_slack_ns=0.059712
  167 pins, worst slew 0.075 ns, 0 over the flow's 0.08 ns, 167 over the kit's 0.04 ns

The hold buffers fell by 984. Every other row moves by a few hundred cells with any change ahead of
the tree: the tie cells shifted the placement, the tree came out with 140 more buffers, and those
cost the 1.2 mW of clock power by which the total rose. Without the tie cells the same hold change
gave 58,825 cells, 238 hold buffers and +1.024 and +0.050 ns at sign-off, with 2,328 um2 more cell
area from setup repair's sizing. Setup slack moves by several tenths of a nanosecond from run to
run for the reason given in run 08.

.. list-table:: Runs tried, each from the run 09 sources with one change
   :header-rows: 1

   * - run
     - change
     - placed cells
     - cell area um2
     - result
   * - A
     - no repair while spreading
     - 57,164
     - 679,817
     - more area, not kept
   * - B
     - no wire cut
     - not reached
     - not reached
     - global routing failed above ``u_sb0``
   * - C
     - slew margin 30%
     - 58,703
     - 662,868
     - a tie net over the slew limit at sign-off
   * - D
     - hold margin 0.05 ns, padding left on
     - 60,202
     - 668,614
     - 1,369 hold buffers, no saving

The equivalence proof of the placed netlist against the RTL, ``make check-floorplan`` and
``make sram-pin-slew`` passed on the new layout, and a second build from the final sources gave the
same layout. Not checked: the full sign-off (DRC and LVS decks, IR drop, clocks, antennas), the scan
shift simulation and the four-state check on the new layout. The gap between the flow's hold and
sign-off's rests on eight layouts, and a larger one would call for a larger margin. Scan hops between
clock leaves and setup repair's sizing of paths that already meet are the largest groups left, and
both belong to other steps.

Margin in the combined flow
---------------------------

The runs above were built at four layout threads from the sources of run 09 with this change alone.
When it joined the clock trunk of run 10, which gave sign-off's hold 0.067 ns under the flow's level
with the old repair, the margin went back to 0.1 ns, with the repair still stopping there and keeping
the setup margin of run 11. A margin of 0.08 ns would have left about 0.013 ns at sign-off on that
gap. The combined flow's figures are in the next sign-off record.
