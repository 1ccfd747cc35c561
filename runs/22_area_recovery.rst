Cell area recovery
==================

Release 1.0 signed revision A off with 683,871 um2 of cells and +1.046 ns of setup slack at ss
against a repair margin of 0.3 ns, and revision B's elbow band stood at 60.5% at placement against
the floorplan's 60% (runs 13 and 20). This record finds where the cell area sits, tries to recover
it at its causes, and keeps three changes. The trials below were built at 4 layout threads, each
from the sources of release 1.0 (commit ``8af48cc``) with the change named; built so, the release
1.0 flow gave the same 683,871 um2 and the same bands of 59.6% and 60.5% as runs 13 and 20. The
figures marked as sign-off come from the release run at the end of this record.

Where the area sits
-------------------

``make area-causes`` sorts the cells of a placed layout by the step or the unit that they belong to,
by the logic band that holds their centre, and by the setup slack at their output at the end of
placement (functional mode, ss, ideal clocks, the placement's wire estimate). Synthesis writes its
logic flat, so a logic cell is counted with the unit of the first register or SRAM pin whose input
cone holds it. On release 1.0's placement of revision A, the netlist that revision B starts from:

.. list-table:: Cell area at placement, release 1.0, revision A (um2). Slack: near under 1 ns, mid
   1 to 3 ns, far 3 ns and more; untimed cells are constant in the mode.
   :header-rows: 1

   * - cause
     - cells
     - area
     - north-east band
     - elbow band
     - rest
     - slack near, mid, far, untimed
   * - registers (scan flip-flops)
     - 9,921
     - 317,600
     - 90,900
     - 144,000
     - 82,700
     - 900, 48,300, 268,300, 0
   * - of them u_port, u_pilot, u_acq, u_rotator, u_fft, u_sched
     - 8,955
     - 287,900
     - 90,200
     - 140,000
     - 57,700
     -
   * - synthesized logic
     - 33,369
     - 242,400
     - 118,900
     - 80,700
     - 42,800
     - 6,900, 115,400, 120,100, 40
   * - of it u_pilot, u_acq, u_rotator, u_fft, u_port
     - 31,435
     - 227,100
     - 117,900
     - 75,200
     - 34,000
     -
   * - of it at drive 0 and 1, 2, 4 and up
     - 30,126, 2,554, 689
     - 207,900, 26,500, 8,100
     -
     -
     -
     -
   * - of it sized by placement's repairs, up and down
     - 4,102, 701
     - +6,400, -1,900
     -
     -
     -
     -
   * - placement's slew, load and timing repeaters on data nets
     - 11,513
     - 62,100
     - 19,000
     - 23,800
     - 19,300
     - 500, 16,500, 45,000, 150
   * - placement's repeaters on the reset trees
     - 177
     - 1,500
     - 100
     - 700
     - 600
     - 0, 0, 1,500, 0
   * - placement's repeaters on scan_en, with its wire-length cuts
     - 1,006
     - 6,400
     - 1,700
     - 2,700
     - 2,100
     - 0, 0, 0, 6,400
   * - wire-length cuts on other nets, port and chain buffers, tie cells
     - 290
     - 1,900
     - 500
     - 750
     - 650
     -
   * - all cells, taps aside
     - 56,277
     - 631,900
     - 231,200
     - 252,500
     - 148,200
     - 8,400, 180,400, 436,400, 6,700

Release 1.0's revision B placed the same cells and also kept the logic that revision A's setup
repair had rebuilt (1,631 cells, 10,800 um2); its bands held 182,600 um2 (north-east) and 281,100 um2
(elbow). After placement, revision A's steps added the clock tree (28,200 um2), slew and load repairs
with their margins on the global routes (13,200), setup repeaters (9,600) and rebuilt logic (10,800),
hold buffers (3,500) and antenna cells (1,400), and sized about 10,000 cells up (``make cell-causes``,
run 13).

Half the area is registers, which the frozen RTL fixes, and four fifths of the logic sits in the
four datapath units. The placement's repeaters are the largest part that the layout adds: global
placement buffered and sized for the limits and for timing twice while it spread the cells, at
overflows of 0.35 and 0.2, for 68,300 um2 (12.9% of the placed area). At the end of placement
45,000 um2 of its repeaters sat on nets with 3 ns or more of slack, and 500 um2 on nets with less
than 1 ns. The scan_en net, constant in both timed modes, took 1,006 repeaters, one for every ten
loads. After the tree, the setup repair on the global routes sized all cells together before
detailed routing, whichever ends failed, and upsized thousands of cells on paths that already met
the margin.

Trials
------

.. list-table:: Trials from the release 1.0 sources, one change each unless named; revision A
   to the GDS, revision B to placement. Setup and hold are the flow's own after routing.
   :header-rows: 1

   * - trial
     - A cells, cell area um2
     - A setup, hold ns
     - B bands north-east, elbow; fullest bin
     - result
   * - release 1.0 flow, at 4 threads
     - 60,166, 683,871
     - +0.885, +0.053
     - 59.6%, 60.5%; 68.9%
     - the base
   * - repairs give slack beyond the margin for area (a setting of the router's own)
     - 62,323, 699,867
     - +0.528, +0.032
     - 60.6%, 61.5%; 71.2%
     - more area
   * - power and area recovery after placement
     - 60,396, 680,989
     - +0.374, +0.074
     - 60.1%, 60.7%; 68.3%
     - did nothing at placement, where the worst end stands under the margin
   * - a lower price of period in area for the repairs (the router's own)
     - 60,246, 679,669
     - +0.715, +0.083
     - 59.8%, 60.7%; 68.8%
     - B fails
   * - global placement keeps no repair of its own (``-keep_resize_below_overflow 0``)
     - 58,575, 691,052
     - +1.001, +0.043
     - 58.2%, 58.9%; 67.1%
     - B passes, A grows: the repair after the tree upsized 13,000 cells
   * - global placement keeps only its second repair (0.2)
     - 59,518, 676,943
     - +0.712, +0.071
     - 59.0%, 60.2%; 67.8%
     - B fails
   * - placement's buffers taken out after spreading, and the repair after it
     - 58,312, 677,127
     - +0.425, +0.079
     - 58.8%, 59.3%; 67.6%
     - B fails
   * - the same with placement's inverter pairs
     - 58,550, 688,630
     - +1.222, +0.069
     - 58.7%, 59.3%; 67.6%
     - B fails, A grows
   * - power and area recovery after the tree's setup repair
     - 60,051, 684,034
     - +0.363, +0.066
     - 59.8%, 60.5%; 68.5%
     - 0.1% of area for 0.5 ns of slack; dropped
   * - synthesis at high effort (1,817 fewer cells, 5,500 um2 less)
     - not reached
     - not reached
     - not reached
     - global routing failed, up to 225% near (2415, 1684) um; the same on a second build
   * - planned scan_en tree
     - 60,151, 687,393
     - +1.282, +0.065
     - 59.9%, 60.4%; 69.1%
     - tree kept (2,200 um2 against 6,400); this build's repair on the global routes sized 9,000
       cells up
   * - no repair while spreading, planned scan_en tree, recovery after the tree
     - 58,292, 677,575
     - +0.365, +0.059
     - 58.0%, 58.7%; 66.2%
     - sign-off: setup +0.486, hold +0.075, clk_dsp insertion 4.08 ns; revision B's detailed
       routing left 25 shorts at the notch's inner corner
   * - the same with clk_dsp columns of 900 um along the north edge
     - 58,697, 685,364
     - +0.432, +0.062
     - 58.3%, 58.9%; 67.3%
     - revision B's detailed routing failed at the same corner
   * - the same with setup repair on failing paths, after the tree and on the routes
     - 60,749, 681,014
     - +0.269, -0.004
     - 57.2%, 57.9%; 68.8%
     - hold missed
   * - placement density 0.62, planned scan_en tree
     - 59,137, 672,918
     - +0.755, +0.082
     - 57.6%, 61.9%; 68.2%
     - A gains 14,500 um2 against the same flow at 0.55; B's elbow fails
   * - density 0.60, revision B takes back revision A's placement repeaters
     - 59,298, 668,221
     - +0.430, +0.036
     - 55.2%, 59.0%; 66.2%
     - revision B's global routing failed: 1,947 nets across a cut at x = 938 to 1,532 um for
       1,764 tracks
   * - density 0.55, planned scan_en tree, revision B takes back revision A's placement repeaters
     - as the planned tree
     - as the planned tree
     - 57.2%, 58.3%; 66.1%
     - revision B routes with no violation
   * - the last, with setup repair on failing paths on the global routes (kept for revision A)
     - 59,870, 674,451
     - +0.346, +0.017
     - 56.8%, 57.9%; 66.7%
     - kept for revision A; with clk_dsp columns of 900 um it gave 674,971 um2 but 3.95 ns of
       insertion by the flow's estimate. Revision B, built the same way to the GDS, ended its global
       routes 2.3 ns under the margin on the rotator's multiplier (``u_rotator.u_lane1.u_cmul``)
       and came out at +0.176 ns of setup and +0.000 ns of hold on the flow's extraction
   * - revision B repairs setup on its global routes with all cells, as in release 1.0 (kept)
     - as the last
     - as the last
     - as the last
     - revision B's global routes end at -0.084 ns against the margin, and the routed layout at
       +0.234 ns of setup and +0.039 ns of hold on the flow's extraction

Across these builds, a change ahead of the tree moved the area that the repairs after it add by up
to 9,000 um2 either way, mostly in the sizes that the setup repair gave to synthesized cells. A
single trial's area is therefore judged against that scatter, and a change is kept only where its
mechanism is plain in the logs: the planned scan_en tree, the repair limited to failing paths, and
revision B's own repeaters.

What is kept
------------

- **Planned scan_en tree** (``flow/scan_enable_tree.tcl``). The placement's repeaters on scan_en go,
  and the loads are split in halves across the longer side of their box until each group has at
  most 64 loads within 300 um of half perimeter; each group gets a buf_6 at its centre, and the
  buffers are grouped the same way, at most 12 within 800 um per level, under buf_8, up to the port's
  buffer. Sixteen loads that the placement's repair had made read scan_en inverted get four inv_4.
  The tree holds 380 cells against the repair's 1,006, and the repairs after it size its buffers
  down: 2,300 um2 at the final layout against 6,400.
- **Setup repair on revision A's global routes limited to the failing paths** (``flow/groute.tcl``,
  with a procedure in ``tools/layout.tcl``). Both setup repairs on the global routes now change only
  the cells of the paths that miss the margin, a few at a time, each change timed. The margin stays
  at 0.3 ns, and the repair after the tree is unchanged. Revision B's ECO asks the same step for the
  repair with all cells (``eco/flow_step.tcl``), since the limited one left its global routes 2.3 ns
  under the margin; revision B's area after placement is bound by no target.
- **Revision B's own placement repeaters** (``eco/place.tcl``). Revision B's placement took back
  what revision A's steps after placement had added; it now also takes back the repeaters that
  revision A's placement put in (8,288 buffers and 1,265 inverter pairs in all), and its own repair
  after placement buffers for its wires. Inverter pairs are taken back until none is left, since
  placement chains several on one net.

Left as they were: the RTL and synthesis, the constraints, the outline, SRAM places, pins, chains,
the floorplan's bands, channels and blockages, the setup margin of 0.3 ns, the slew and capacitance
margins on the global routes, the placement density of 0.55 and the clk_dsp trunk.

Sign-off
--------

Revision A's layout was built from a fresh clone of the commit that adds the recovery and its
record of figures (``65d16c8``; the flow of revision A is the same in later commits), and revision
B's from the same sources with its all-cells setup repair on the global routes (``0cbfda7``), both
at 8 layout threads. The sign-off command ran in full on each with ``--record``::

  revision A
  figures: synth_cells=43623 die_area_um2=4.4212e+06 cell_area_um2=6.7445e+05 power_mw=122.49
    period_ns=12.207 setup_slack_ns=0.48383 hold_slack_ns=0.013182
  SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record

  revision B
  figures: synth_cells=43623 die_area_um2=4.4212e+06 cell_area_um2=6.8649e+05 power_mw=123.21
    period_ns=12.207 setup_slack_ns=0.36843 hold_slack_ns=0.052735
  SIGNOFF PASS mouflon_trk_b: 30 passed; not applicable: lock, levels, faults, record

The project's own checks passed on both layouts of the first build (``65d16c8``), revision B's
floorplan check included; revision B's placement is the same in both builds::

  PASS utilization: 50.3% of 1204477 um2 free, between 46% and 60%
  PASS band north-east: 56.8% of 307568 um2, at most 60%
  PASS band elbow: 57.9% of 465733 um2, at most 60%
  PASS bins: 95 bins of 100 um, fullest 66.7% at 0 1300 um, 0 over 69%

.. list-table:: Before and after, sign-off figures unless marked. Release 1.0 is runs 13 (A) and 20
   (B).
   :header-rows: 1

   * - figure
     - A, release 1.0
     - A, release 1.1
     - B, release 1.0
     - B, release 1.1
   * - placed cells (sign-off)
     - 60,166
     - 59,870
     - 60,770
     - 59,577
   * - cell area
     - 683,871 um2
     - 674,451 um2
     - 690,192 um2
     - 686,487 um2
   * - bands at placement, north-east and elbow (floorplan check)
     - 52.5%, 54.3%
     - 52.3%, 54.1%
     - 59.6%, 60.5%
     - 56.8%, 57.9%
   * - fullest 100 um bin at placement (floorplan check)
     - 
     - 
     - 68.9%
     - 66.7%
   * - setup slack at ss, func; shift
     - +1.046 ns; +14.89 ns
     - +0.484 ns; +15.90 ns
     - +1.036 ns; +15.87 ns
     - +0.368 ns; +16.40 ns
   * - hold slack at ff, both modes
     - +0.064 ns
     - +0.013 ns
     - +0.081 ns
     - +0.053 ns
   * - clk_dsp insertion, skew, port skew at ss
     - 3.89, 0.37, 0.21 ns
     - 3.86, 0.39, 0.11 ns
     - 3.92, 0.38, 0.17 ns
     - 3.88, 0.47, 0.19 ns
   * - power on the workload at tt, of it clock
     - 122.90, 29.57 mW
     - 122.49, 29.38 mW
     - 122.36, 28.94 mW
     - 123.21, 29.68 mW
   * - static IR drop, VGND and VPWR
     - 0.65%, 0.48%
     - 0.65%, 0.49%
     - 0.68%, 0.52%
     - 0.68%, 0.52%
   * - global routing, gcell edges short of free tracks at the end (flow)
     - 0
     - 0
     - 6, near (1766, 1297) um
     - 9, near (1256, 938) um
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

By the step that added them (``make cell-causes``), revision A's layout holds 2,221 um2 in the
scan_en tree (6,429 um2 of repeaters in release 1.0), 10,101 um2 of setup repeaters and 9,936 um2
of rebuilt logic (9,634 and 10,783), and 553,676 um2 in synthesized cells with their sizes
(558,764): the cells that the layout adds come to 120,775 um2 against 125,107.

Revision A's cell area fell by 9,420 um2 (1.4%) and its power by 0.4 mW. Revision B's placement
holds less area than release 1.0's, so its bands pass with a point of room, and its final area fell
by 3,700 um2; its power rose by 0.9 mW, 0.7 mW of it in the clock, whose tree is built again for the
new places. Setup slack at ss came down to +0.48 ns and +0.37 ns, over the 0.3 ns that this release
targets, since the repairs no longer upsize cells on paths that meet the margin.

Open
----

- clk_dsp skew. Revision A's is 0.39 ns against release 1.0's 0.37 ns, and revision B's 0.47 ns
  against 0.38 ns; the insertion delays are lower (3.86 and 3.88 ns against 3.89 and 3.92 ns). The
  trunk balances its taps with pads of 0.21 ns on the placement's estimate. On the trial layout the
  tap arrivals at sign-off differed from the estimate on the global routes by -0.38 ns on average,
  with a spread of 0.066 ns from tap to tap, so a balance on estimates does not hold to sign-off;
  the earliest tap (``clock_tap_root_north_edge_0``) and the latest
  (``clock_tap_u_cg_pilot_west_leg_1``) set revision A's skew. A balance on the routed layout's
  extraction, as an ECO stage, is not built.
- Revision B's global routing ends with 9 gcell edges short of free tracks at the notch's inner
  corner after its last incremental reroute (8 after the second full route), against 6 elsewhere in
  release 1.0. Detailed routing closes them with no violation, and sign-off's routing and DRC
  checks pass. More congestion rounds on the incremental reroute changed nothing.
- Revision A's hold slack at ff is +0.013 ns, positive but closer to zero than release 1.0's
  +0.064 ns.
- Synthesis at high effort would save 5,500 um2 more, but its netlist failed global routing twice
  near the north-east corner; not pursued.

The routed layouts are in ``layout.png`` and ``layout_b.png``. Slack that touches an SRAM, power and
IR drop rest on the SRAMs' typical views and are estimates.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of ``f9946d1`` with the sign-off's
files beside it, at 8 layout threads and 8 cores, in 55 minutes. It rebuilt both revisions from
synthesis; both layouts equal those of the runs above (the same DEF of revision B, byte for byte,
and the same figures of revision A). The record check compared the figures with
``runs/signoff.csv``::

  figures: ... cell_area_um2=6.7445e+05 power_mw=122.49 period_ns=12.207 setup_slack_ns=0.48383
    hold_slack_ns=0.013182
  SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
  figures: ... cell_area_um2=6.8649e+05 power_mw=123.21 period_ns=12.207 setup_slack_ns=0.36843
    hold_slack_ns=0.052735
  SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults
  pass  check-floorplan
  pass  check-scan
  pass  check-x
  pass  check-x-netlist
  pass  sram-pin-slew          (167 pins, worst slew 0.075 ns against the flow's 0.08 ns)
  pass  check-floorplan-b
  pass  check-scan-b
  pass  check-x-netlist-b
  pass  sram-pin-slew-b        (167 pins, worst slew 0.075 ns)
  pass  compare-revisions      (142 items)
  pass  compare-revisions-bad

``make views`` and ``make check-views`` ran on the same layouts (built again at 6 layout threads in
another clone from the same sources) and every one of the view check's 56 items passed.
