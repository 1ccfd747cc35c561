Runs
====

Each run that decided something has a record beside this table. Figures are the flow's own at ss on
its extraction with the platform's rules, unless the run was a sign-off, whose figures are marked.
Slack figures rest on the SRAMs' typical view with a 10% derate, so every figure that involves an
SRAM is an estimate. WNS and TNS are setup at ss, hold is the worst hold slack over both corners and
both modes. Overflow is what global routing reported, and DRC is the detailed router's count.

.. list-table:: Runs
   :header-rows: 1

   * - record
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
   * - ``place_twiddle_width``, width 16
     - placement
     - -1.17
     - -4.33
     - +0.14
     - not routed
     - not routed
     - 60,094 cells
   * - ``place_twiddle_width``, width 12
     - placement
     - -1.76
     - -22.14
     - +0.14
     - not routed
     - not routed
     - 56,244 cells
   * - ``place_correlator_products``
     - placement
     - -1.19
     - -6.60
     - +0.14
     - not routed
     - not routed
     - 55,811 cells
   * - ``01_clock_tree``
     - clock tree
     - +0.44 (estimated wires)
     - 0
     - +0.10
     - not routed
     - not routed
     - 2,500,499 with macros
   * - ``02_strip_beyond_row_a``, before
     - global routing, failed
     - not reached
     - not reached
     - not reached
     - 247 nets on 124 tracks east of u_sync
     - not reached
     - not reached
   * - ``02_strip_beyond_row_a``, after
     - GDS
     - +0.12
     - 0
     - +0.08
     - hot spot 143%
     - 0
     - not kept
   * - ``03_slew_after_routing``
     - GDS
     - +0.51
     - 0
     - +0.01
     - hot spot 143%
     - 0
     - not kept
   * - ``04_trial_signoff``
     - sign-off, layout and timing groups
     - +0.22 (sign-off)
     - 0
     - +0.09 (sign-off)
     - hot spot 143%
     - 0 (sign-off)
     - 673,760 of cells (sign-off)
   * - ``05_first_full_signoff``
     - full sign-off
     - +0.676 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 12,017 gcell edges over the adjusted capacity
     - 0 (5 npc.2 in the GDS)
     - 696,033 of cells (sign-off)
   * - ``06_second_full_signoff``
     - full sign-off
     - +1.117 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 6,245 gcell edges over the adjusted capacity, all with free tracks
     - 0 (0 in the GDS)
     - 667,605 of cells (sign-off)

   * - ``07_signoff_pass``
     - full sign-off, SIGNOFF PASS
     - +1.117 (sign-off)
     - 0
     - +0.076 (sign-off)
     - as run 06
     - 0 (0 in the GDS)
     - 667,605 of cells (sign-off)
   * - ``08_sram_pin_slew``
     - GDS
     - +0.504
     - 0
     - +0.054
     - 6,516 gcell edges over the adjusted capacity, 1 without free tracks
     - 0
     - 2,510,209 with macros
   * - ``09_second_signoff_pass``
     - full sign-off, SIGNOFF PASS, own checks pass
     - +0.533 (sign-off)
     - 0
     - +0.059 (sign-off)
     - see run 08
     - 0 (0 in the GDS)
     - 668,592 of cells (sign-off)
   * - ``10_clock_trunk``
     - GDS; sign-off slack, clocks and electrical
     - +1.066 (sign-off)
     - 0
     - +0.033 (sign-off)
     - all gcell edges with free tracks
     - 0
     - not recorded
   * - ``11_setup_margin``
     - GDS; sign-off slack and electrical
     - +1.252 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 7,761 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 2,514,730 with macros
   * - ``12_repair_cells``
     - GDS; sign-off slack, electrical and power
     - +0.995 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 6,279 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 667,864 of cells
   * - ``13_closure_signoff``
     - full sign-off, SIGNOFF PASS, own checks pass
     - +1.046 (sign-off)
     - 0
     - +0.064 (sign-off)
     - all gcell edges with free tracks
     - 0 (0 in the GDS)
     - 683,870 of cells (sign-off)
   * - ``14_revision_b_first_eco``, revision B
     - full sign-off, failed on slew
     - +0.276 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 8,454 gcells over the router's target
     - 0
     - 680,200 of cells (sign-off)
   * - ``15_revision_b_second_eco``, revision B
     - GDS; sign-off electrical, frozen and slack
     - +0.912 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 9,988 gcells over the router's target, none short of tracks
     - 0
     - 704,663 of cells (sign-off, the run before the last)
   * - ``16_revision_b_signoff``, revision B
     - full sign-off, SIGNOFF PASS; own checks pass but the floorplan check's density items
     - +0.912 (sign-off)
     - 0
     - +0.090 (sign-off)
     - as run 15
     - 0 (0 in the GDS)
     - 704,661 of cells (sign-off)
   * - ``17_release_signoff``, both revisions from a fresh clone
     - full sign-off with the release bars, SIGNOFF PASS on both; own checks as run 16
     - +1.046 (A), +0.912 (B), sign-off
     - 0
     - +0.064 (A), +0.090 (B), sign-off
     - as runs 13 and 16
     - 0 (0 in the GDS)
     - 683,870 (A), 704,661 (B) of cells
   * - ``18_scan_change_on_closure_flow``, revision A without the 37 chain buffers
     - GDS, sign-off's slack and electrical checks
     - +1.051, sign-off (run 13: +1.046)
     - 0
     - +0.073, sign-off
     - not read
     - 0
     - 2,529,267 with macros
   * - ``19_view_extraction``, views of both revisions
     - views from run 13's and run 16's layouts
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - total net capacitance 722.6 pF (A) at ss, equal to sign-off's
   * - ``20_revision_b_placed_cells``, revision B
     - full sign-off, SIGNOFF PASS; own checks pass but for the elbow band
     - +1.036, sign-off
     - 0
     - +0.081, sign-off
     - 6 gcell edges short of free tracks near (1766, 1297) um
     - 0 (0 in the GDS)
     - 690,192 of cells (sign-off)
   * - ``21_release_signoff``, both revisions from a fresh clone
     - full sign-off with the release bars, SIGNOFF PASS on both; own checks pass but for the elbow band
     - +1.046 (A), +1.036 (B), sign-off
     - 0
     - +0.064 (A), +0.081 (B), sign-off
     - as runs 13 and 20
     - 0 (0 in the GDS)
     - 683,870 (A), 690,192 (B) of cells
   * - ``22_area_recovery``, both revisions, release 1.1
     - full sign-off of both with ``--record``, SIGNOFF PASS on both; every own check passes; the
       release run from a fresh clone
     - +0.484 (A), +0.368 (B), sign-off
     - 0
     - +0.013 (A), +0.053 (B), sign-off
     - A none; B 9 gcell edges short of free tracks near (1256, 938) um
     - 0 (0 in the GDS)
     - 674,451 (A), 686,487 (B) of cells (sign-off)
   * - ``23_bank_clock_gates``, both revisions with 81 bank clock gates
     - full sign-off of both with ``--record``: A SIGNOFF OPEN (mutants 25 of 30); B failed the
       mutant bar, one npc.2 marker and the clock slew at the port's bank buffers (pending rows);
       own checks pass on both
     - +0.618 (A), +0.384 (B), sign-off
     - 0
     - +0.074 (A), +0.005 (B), sign-off
     - A none; B 15 gcell edges short of free tracks near (1256, 938) um
     - A 0; B 1 npc.2 marker in the GDS
     - 651,680 (A), 677,853 (B) of cells (sign-off)
   * - ``24_release_1_2_closure``, both revisions, recorded sign-off
     - full sign-off of both with ``--record``: SIGNOFF OPEN on both (mutants 25 of 30); own checks
       pass on both
     - +0.399 (A), +0.519 (B), sign-off
     - 0
     - +0.067 (A), +0.033 (B), sign-off
     - none on either
     - 0 on both
     - 656,466 (A), 671,777 (B) of cells (sign-off)
   * - ``25_clock_balance``, gt3: the gates taps alone
     - sign-off's slack, clocks, power: insertion 3.708 (A), 4.128 (B); skew 0.542 (A), 0.665 (B)
     - +0.690 (A), +0.395 (B), sign-off
     - 0
     - +0.078 (A), +0.069 (B), sign-off
     - none on either
     - B: drc passes
     - not read
   * - ``25_clock_balance``, both revisions, recorded sign-off
     - full sign-off of both with ``--record``, gates taps and the routed balance: SIGNOFF OPEN on
       both (mutants 25 of 30); insertion 3.842 (A), 3.831 (B), skew 0.289 (A), 0.279 (B); own checks
       pass on both
     - +0.590 (A), +0.642 (B), sign-off
     - 0
     - +0.025 (A), +0.037 (B), sign-off
     - none on either
     - 0 on both
     - 648,917 (A), 664,352 (B) of cells (sign-off)
   * - ``26_balance_hold``, hb1: hold repair after the balance
     - A: sign-off's slack, clocks, power: insertion 3.842, skew 0.289; B: balance only, aim 4.336
       on the flow's extraction
     - +0.590 (A), sign-off
     - 0
     - +0.067 (A), sign-off
     - none
     - 0
     - not read
   * - ``26_balance_hold``, hb2: and the trunk step's 5% excess
     - B: sign-off's slack, clocks: insertion 3.940, skew 0.622
     - +0.325 (B), sign-off
     - 0
     - +0.080 (B), sign-off
     - none
     - 0
     - not read
   * - ``26_balance_hold``, hb3: and a third round of sizes alone
     - sign-off's slack, clocks, power: insertion 3.839 (A), 3.924 (B); skew 0.282 (A), 0.239 (B)
     - +0.590 (A), +0.326 (B), sign-off
     - 0
     - +0.067 (A), +0.080 (B), sign-off
     - none on either
     - 0 on both
     - not read
   * - ``26_balance_hold``, hb4: and floors at the fastest size
     - sign-off's slack, clocks, power, ir, drc (B): insertion 3.738 (A), 3.753 (B); skew 0.249 (A),
       0.253 (B)
     - +0.595 (A), +0.399 (B), sign-off
     - 0
     - +0.083 (A), +0.080 (B), sign-off
     - none on either
     - 0 on both; B's drc passes
     - not read
   * - ``26_balance_hold``, both revisions, recorded sign-off
     - full sign-off of both with ``--record``, the hold step, the third round and the fastest-size
       floors: SIGNOFF OPEN on both (mutants 25 of 30); insertion 3.738 (A), 3.753 (B), skew 0.249
       (A), 0.253 (B); own checks pass on both
     - +0.595 (A), +0.399 (B), sign-off
     - 0
     - +0.083 (A), +0.080 (B), sign-off
     - none on either
     - 0 on both
     - 648,995 (A), 661,706 (B) of cells (sign-off)
   * - ``27_notch_corner``, both revisions' recorded layouts, read only
     - global routing: gcell edges over their adjusted capacity within 100 um of the notch's inner
       corner, 817 on B (2,154 tracks over) and 396 on A (709); over half of B's crossings are the
       pilot datapath's nets
     - not timed
     - not timed
     - not timed
     - none short of free tracks on either
     - not routed again
     - unchanged
   * - ``28_bench_runs``, both revisions' recorded layouts, three testbench runs added
     - function checks of ``50897d5``: mutants 26 of 30 and 16 of 20, coverage 99.69% of lines
       and 99.63% of branches; release run from a fresh clone of ``50897d5``: SIGNOFF PASS on
       both, own checks pass
     - +0.595 (A), +0.399 (B), sign-off, unchanged
     - 0
     - +0.083 (A), +0.080 (B), sign-off, unchanged
     - the release build's layouts are the recorded ones
     - 0 on both
     - unchanged
   * - ``29_outline_1_3``, the outline derived again
     - floorplan and placement of revision A on 2,531.84 by 1,708.16 um, 41.9% at the floorplan;
       bands 53.3% and 54.3%
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 530,827 of cells after the scan swap
   * - ``30_notch_corner_region``, the pilot datapath held over the notch (trials F1 to F3) and
       revision B's north strip
     - global routing of both revisions; F3's revision A signed off in the timing, layout and deck
       groups; corner crossings on A from 7,843 to 109, on B from 19,089 to 5,944, but B's elbow
       66.4%; released flow without the region, B keeps A's strip cells
     - +0.325 (F3, A, sign-off)
     - 0
     - +0.054 (F3, A, sign-off)
     - none short in the kept runs; B's corner 135 to 149%
     - 0 where routed
     - 657,354 (F3, A)
   * - ``31_release_1_3_closure``, both revisions on the new outline, tap columns of 450 um
     - revision A: full sign-off with ``--record``, SIGNOFF PASS; insertion 3.872, skew 0.220;
       revision B: routed, floorplan check passes, sign-off's timing and layout groups fail on clock
       slew (8 pins at 151.5 ps), insertion 4.085, skew 0.634; not signed off
     - +0.545 (A), +0.452 (B), sign-off
     - 0
     - +0.063 (A), +0.075 (B), sign-off
     - none short on either; B's fullest spot 140% at the corner
     - 0 on both
     - 660,371 (A, sign-off)
   * - ``32_clock_slew_leaf_clusters``, revision B's clock slew, and trials e15 to e20 on the clock,
       power and area
     - revision B: full sign-off with ``--record``, SIGNOFF PASS, slowest register clock pin 127.7 ps
       at tt, insertion 4.085, skew 0.634; trial e19 (leaf clusters of 100 um): revision A 106.28 mW
       and 652,349 um2 at sign-off, revision B setup -0.769 (sign-off), not kept; release run from a
       fresh clone of ``a2fd6cf``: SIGNOFF PASS on both with the release bars, own checks and views
       pass
     - +0.452 (B), sign-off
     - 0
     - +0.075 (B), sign-off
     - as run 31
     - 0
     - 681,669 (B) of cells, sign-off
   * - ``33_fault_mends_layout``, both revisions on the mended RTL, small groups' taps within the
       tap width, nets in routing violations routed again
     - revision A: full sign-off with ``--record``, SIGNOFF PASS, insertion 4.009, skew 0.281;
       revision B: full sign-off with ``--record``, SIGNOFF FAIL on electrical (11 pins over the
       slew limit at ss, worst 0.936 ns), north-east band 60.0%, insertion 4.473, skew 0.716;
       release run from a fresh clone of ``89feda5``: SIGNOFF PASS on A with the release bars,
       B fails, views and their check pass
     - +0.627 (A), +0.203 (B), sign-off
     - 0
     - +0.066 (A), +0.071 (B), sign-off
     - none short on either; B's fullest spot 147% at the corner
     - 0 on both, B after one round of routing the nets in violations again at each step
     - 656,583 (A), 672,121 (B), sign-off
   * - ``34_routed_slew``, drivers of nets near the slew limit sized up after the balance's hold
       repair, changed nets routed without priority
     - revision B: full sign-off with ``--record``, SIGNOFF PASS (31 checks), no pin over the slew
       limit, north-east band 60.0% (placement unchanged); revision A's final DEF unchanged;
       release run from a fresh clone of ``74608d2``: SIGNOFF PASS on both with the release bars,
       own checks pass but B's floorplan check, views and their check pass
     - +0.204 (B), sign-off
     - 0
     - +0.071 (B), sign-off
     - as run 33
     - 0 on both; B's step left none after routing its 41 nets
     - 672,151 (B), sign-off
   * - ``35_restored_figures``, latest taps without the builder's root buffer, revision B's strip
       blockage removed after placement, inverter trees taken back, port buffers beside their
       pins, buffer runs taken out before the setup repair, violation rounds with neighbours,
       three passes of the routed slew step
     - both revisions: full sign-off with ``--record``, SIGNOFF PASS (A 30 checks, B 31);
       A insertion 3.723, skew 0.300; B insertion 3.916, skew 0.573; B's north-east band 59.2%;
       release run from a fresh clone of ``962a63e``: SIGNOFF PASS on both with the release bars,
       every own check passes, views and their check pass
     - +0.664 (A), +0.554 (B), sign-off
     - 0
     - +0.078 (A), +0.074 (B), sign-off
     - none short on either; B's fullest spot 146% at the corner
     - 0 on both, B after one round of routing the nets in and beside violations again in its
       routing step and in the routed slew step's second and third passes
     - 647,532 (A), 666,552 (B), sign-off

The routed layouts of the last runs are in ``layout.png`` (revision A, run 35's signed-off layout)
and ``layout_b.png`` (revision B, run 35's signed-off layout), both on release 1.3's outline and
drawn without the power grid. The placement rows count
cells without taps and time the placement with ideal clocks.
