Closure sign-off of revision A
==============================

The clock trunk (run 10), the setup margin (run 11) and the hold repair that stops at its margin
(run 12) were joined in one flow and the layout rebuilt from synthesis to GDS at 8 layout threads.
Run 12's hold margin of 0.08 ns went back to 0.1 ns, since the trunk's layout gave sign-off's hold
0.067 ns under the flow's figure. The sign-off command then ran in full at 8 cores with
``--record``, and the project's own checks ran on the same layout. The sources are those of the
commit that adds this record.

The first layout of the joined flow ended with 0.019 ns of hold at ff on the flow's extraction, on
chain hops into ``u_sb0.p1_rdata``. The setup repair after the last slew repair on the global routes
had taken hold from 140 ends that the hold repair before it had mended. Hold is now repaired once
more after that setup repair, and the flow's figure rose to 0.053 ns. Sign-off then failed on one
pin::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer1344/A 0.8414 ns (at most 0.75)

The net into ``rebuffer1344`` runs under the north row from x = 830 to 1,421 um, and the router
gave it 1,444 um of wire for a 595 um span. The flow's extraction read 0.72 ns there. The routing
step already takes up and routes again every net over 400 um with more than 2.5 times its half
perimeter, and this one had 2.4 times. At twice the half perimeter it picks up 17 nets, this one
among them, and the next layout passed::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        3 of 3 items passed
  figures: synth_cells=43623 die_area_um2=4.4212e+06 cell_area_um2=6.8387e+05 power_mw=122.9
    period_ns=12.207 setup_slack_ns=1.0455 hold_slack_ns=0.064389
  SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record

  pass check-floorplan
  pass check-scan
  pass check-scan-bad
  pass check-x
  pass check-x-netlist
  pass sram-pin-slew: 167 pins, worst slew 0.076 ns, 0 over the flow's 0.08 ns

The goals check now holds the locked outline goal, die_area_um2 at most 4,421,300.

.. list-table:: Run 09 against this run (sign-off's figures unless marked)
   :header-rows: 1

   * - figure
     - run 09
     - this run
   * - setup slack at ss, func and shift (recovery included)
     - +0.533 ns, not recorded
     - +1.046 ns, +14.89 ns
   * - hold slack at ff, func and shift
     - +0.059 ns, both
     - +0.064 ns, both
   * - setup on the global routes, the flow's estimate
     - +0.402 ns
     - +0.799 ns
   * - setup after routing, the flow's extraction
     - +0.504 ns
     - +0.885 ns
   * - clk_dsp insertion delay at ss (mean at the port registers)
     - 5.06 ns
     - 3.89 ns
   * - clk_dsp skew at ss, port skew
     - 0.51 ns, 0.21 ns
     - 0.37 ns, 0.21 ns
   * - clock slew at registers, tt
     - 121 ps
     - 104 ps
   * - placed cells (``make cell-causes``), cell area
     - 60,361, 668,592 um2
     - 60,166, 683,870 um2
   * - clock tree cells, hold buffers
     - 1,643, 1,329
     - 2,026, 715
   * - power on the workload at tt, of it clock
     - 113.85 mW, not recorded
     - 122.90 mW, 29.57 mW
   * - static IR drop, worst rail
     - 0.61%
     - 0.65%
   * - DRC, LVS
     - clean
     - clean

The estimate on the global routes now reads 0.25 ns below sign-off's slack, and after the flow's
extraction 0.16 ns below, so the 0.3 ns margin of run 11 is kept with room. Power rose by 9 mW, most
of it in the clock trunk and its 45 leaf trees. The cells that the hold repair no longer adds, 614
of them, are about offset by the 383 more clock cells and the repeaters of the setup margin.

Not run on this flow: a scan-only change, which run 11 made on the flow before the trunk (0.069 ns
of functional setup moved at sign-off, where it had been 0.584 ns). Slack that touches an SRAM, power
and IR drop rest on the SRAMs' typical views with a 10% derate and 2.5 mW each, and are estimates.
