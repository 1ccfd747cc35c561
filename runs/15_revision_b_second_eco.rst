Second ECO round of revision B
==============================

The first ECO run of revision B reached the GDS, but sign-off failed on slew at two nets round the
notch's corner, the floorplan check failed on both bands, and two ``u_sb0`` address pins were over
0.08 ns. This round took those misses and the review's findings on the revision B plan. Its first
runs used the revision A database of the first run (the build of commit ``181d5b3``). The last run
used revision A rebuilt on commit ``88c5580``, with the clk_dsp trunk and the new repair margins,
and the ECO's scripts on that commit. Every run was at 4 layout threads.

Bands
-----

The bands are full because the same cells stand on nine tenths of the free sites. Three placements
tried to spread them further:

#. Every repair cell of revision A taken out (11,095 buffers and 1,898 inverter pairs, 90,946 um2)
   and all cells spread evenly from revision A's places, at the least density the cells allow and
   an overflow of 5%. The band over the notch came to 52.1%, the elbow stayed at 61.3%. The placer
   keeps room for the routes round the notch's corner, where rows were left 25% to 45% full, and
   fills the elbow's rows to 68% instead.
#. The same, with that room held to 60%. The bands came to 55.2% and 59.9%, but global routing
   failed:

   ::

     [WARNING GRT-1285] 2464 nets must cross the edge of the area from (1021.2, 876.3) to
       (1690.5, 1746.2) um, but at these settings the router counts 2103 tracks across it
     [ERROR GRT-0116] Global routing finished with congestion.

#. The first, routed to the end. Placement without timing left setup at -1.43 ns, the repairs
   after the tree put in about 120,000 um2 (the elbow stood at 70.1% before routing), 17 nets were
   routed again for detours, and 14 pins broke the 0.75 ns slew limit on wires round the corner.

So revision A's repairs stay, only the tree goes, and the incremental placement of the first run is
kept. On the last run the bands stand at 62.8% and 63.1%, and the new bin item at 71.4% (limit 69%).

Frozen logic
------------

Sign-off's frozen check refused the layouts of this round that the first run's had passed:

::

  FAIL  frozen       4 of 5 items passed, 75 s
        fail logic: 1064 changes: u_acq.u_lane0.iq_low[13] (its logic differs from remap25714.X,
          remap25715.Y on), ...

The flow's setup repair rebuilds small cones of logic, which the ECO rule does not allow, and the
first run had only happened to need none. The ECO's tree and global routing steps now run the
flow's scripts through ``eco/flow_step.tcl``, which adds ``-skip_pin_swap`` to every
``repair_timing``. The frozen check then passed (5 of 5 items), and setup after the tree came out
+0.874 ns instead of +0.506 ns.

SRAM pins and the corner nets
-----------------------------

The two ``u_sb0`` pins were slow because the buffers that revision A's repairs had put in front of
their inv_16 were moved up to 60 um by revision B's placement, and the next flop of a chain moved
away from one of them. Taking those buffers out instead put the bit 0 pins of ``u_sync``,
``u_sb1`` and ``u_bank0`` at 0.087 to 0.096 ns, since their registers then drove the inverter at
0.40 ns. The placement step now fixes the buffers at revision A's places and gives a far chain hop
from the inverter's net a buffer of its own. All 167 pins then came within 0.075 ns.

The two corner nets ran from inverters beside the notch's west edge to loads that the incremental
placement had put above the new edge, round the crowded corner. We found no placement that keeps
such pairs together without filling the elbow further. On the runs that kept revision A's repairs,
no signal pin was over the slew limit on the flow's extraction, with 5, 1 and 18 nets routed again
for detours.

.. list-table:: Revision A and B (flow's own figures at ss and ff; the last two columns on revision
   A of commit ``88c5580``)
   :header-rows: 1

   * - figure
     - B, first run
     - B, all repairs out
     - A, ``88c5580``
     - B, last run
   * - band over the notch, elbow at placement
     - 62.0%, 63.1%
     - 52.1%, 61.3%
     - 52.5%, 54.3%
     - 62.8%, 63.1%
   * - fullest 100 um bin at placement
     - not measured
     - 67.5%
     - 62.1%
     - 71.4%
   * - setup WNS after the tree, ss
     - +0.371 ns
     - not kept
     - not measured
     - +0.795 ns
   * - setup WNS, hold, final
     - +0.233, +0.103 ns
     - +0.288, +0.087 ns
     - +0.903, +0.054 ns
     - +0.810, +0.074 ns
   * - gcells over the router's target
     - 8,454
     - 12,201
     - 6,291
     - 9,988
   * - nets routed again for detours
     - 5
     - 17
     - not measured
     - 18
   * - signal pins over 0.75 ns, SRAM pins over 0.08 ns
     - 3, 2
     - 14, 0
     - 0, 0
     - 0, 0
   * - frozen logic
     - pass
     - fail (3,324)
     - not applicable
     - pass

On the last run ``make sram-pin-slew-b``, ``check-scan-b`` and ``check-x-netlist-b`` pass:

::

  167 pins, worst slew 0.075 ns, 0 over the flow's 0.08 ns, 167 over the kit's 0.04 ns
  SCAN SHIFT PASS
  XCHECK PASS

``make check-floorplan-b`` fails on the bands and the bins, and passes every other item, the new
chain order item included:

::

  FAIL band north-east: 62.8% of 307568 um2, at most 60%
  FAIL band elbow: 63.1% of 465733 um2, at most 60%
  FAIL bins: 95 bins of 100 um, fullest 71.4% at 0 1300 um, 17 over 69% {600 900} {700 900} ...
  PASS chain order: 0 of 8 chains differ from chains.txt

The chain order item failed on a chain list with two flops of chain 3 swapped, and the bin item
on a 60% limit. The bands are a target that three well-founded attempts have missed, and stay open
with the figures above.

Sign-off of the last run
------------------------

The sign-off command ran once in full on the last run's layout (revision A of ``88c5580``), with
revision B's configuration, at 4 cores, in 31 minutes:

::

  PASS  frozen       5 of 5 items passed, 236 s
  FAIL  electrical   17 of 19 items passed, 390 s
        fail slew/func/ss_100C_1v60: 8 pins over; worst u_pilot.u_datapath.previous[23]$_DFFE_PP_/SCE
          0.7697 ns (at most 0.75), u_pilot.u_datapath.previous[19]$_DFFE_PP_/SCE 0.7697 ns (at most 0.75)
        fail slew/shift/ss_100C_1v60: 8 pins over; (the same pins)
  PASS  slack        45 of 45 items passed, 394 s
  PASS  clocks       16 of 16 items passed, 516 s
  PASS  lvs          12 of 12 items passed, 918 s
  PASS  ir           2 of 2 items passed, 1005 s
  PASS  drc          3 of 3 items passed, 1494 s
  ERROR record       0 of 1 items passed, 0 s
  figures: setup_slack_ns=0.770054 hold_slack_ns=0.089883 clock_latency_ns=3.982 clock_skew_ns=0.395
    port_skew_ns=0.167 ir_drop_pct=0.679 cell_area_um2=704663 power_mw=122.91
  SIGNOFF FAIL mouflon_trk_b (not signed off): 29 passed; failed: electrical, record; not applicable:
    lock, levels, faults

Every other check passed. The eight pins hang on one net: ``load_slew26920``, a buf_2 that the
repairs after placement put beside the notch's west edge (1,043, 857 um), drives eight scan enable
pins through 332 um of wire for 104 um of span. The routing step's detour rule takes only nets over
400 um, and the flow's timing shows no slew on the net at all, since the scan enable is a constant
in each mode. The record has no row for revision B yet.

Against revision A's closure sign-off (latency 3.89 ns, skew 0.37 ns, port skew 0.21 ns), revision
B's clock comes to 3.98 ns, 0.40 ns and 0.17 ns, and sign-off's clocks check holds its port
registers within its bound of the mean.

The routing step of revision B now ends with a step of its own (``eco/reroute.tcl``) that lifts the
constants on ``scan_en`` and ``scan_mode``, extracts the routes and routes again, ahead of all
others, every net within a tenth of the 0.75 ns limit. On the signed-off layout it picked that net
and one other.

The final layout
----------------

Revision A was then rebuilt on commit ``e1eeba4``, whose routing step routes again every net with
more than twice its span of wire, and revision B was built on it with the new step. The placement
and global routing came out as on the last run. The flow's detour rule routed 45 nets again and
the new step 3 more:

::

  [INFO FLW-0050] 45 nets with detours are routed again
  [INFO FLW-0088] 3 nets within a tenth of the slew limit are routed again
  [INFO FLW-0089] 1 nets stay within a tenth of the slew limit

The remaining net (``rebuffer11950`` into ``antbuf29170``) reads 0.70 ns on the flow's extraction.
The full sign-off was not run again on this layout. The checks that failed or depend on the change
were, at 4 cores:

::

  PASS  frozen       5 of 5 items passed, 89 s
  PASS  electrical   19 of 19 items passed, 164 s
  PASS  slack        45 of 45 items passed, 164 s
  figures: period_ns=12.207 setup_slack_ns=0.91232 hold_slack_ns=0.090157

``make sram-pin-slew-b`` (worst 0.075 ns), ``check-scan-b`` and ``check-x-netlist-b`` pass on it,
and ``make check-floorplan-b`` fails on the bands (62.8%, 63.1%) and the bins (71.4%) alone.
Routing ended with no violation, and the flow's own figures are setup +0.804 ns and hold +0.074 ns.
