Second full sign-off
====================

After the fixes of the first full run we ran ``make clean`` and ``make signoff`` again, with the
same trial configuration and the grid's new feed points (95 for each net). The layout took 2.2
minutes from synthesis to GDS, and sign-off 19.6 minutes at 8 cores.

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 1090 crossings with no [[crossing]] entry ...
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL mouflon_trk_layout (not signed off): 28 passed; failed: crossings, record
  pass  check-floorplan
  pass  check-scan
  FAIL  sram-pin-slew
          167 pins, worst slew 0.095 ns, 4 over the flow's 0.08 ns, 167 over the kit's 0.04 ns

Every check that the layout answers for passed. What fails is configuration: the crossings have no
entries yet, and ``runs/signoff.csv`` has no row. The project's SRAM pin check fails on four address
pins, each the bit 0 pin of its port, which reach 0.080 to 0.095 ns; the other 163 lie between
0.067 and 0.077 ns.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, ss
     - 0.676 ns
     - 1.117 ns
   * - hold slack, ff (func and shift)
     - 0.088 ns
     - 0.076 ns
   * - slew misses at ss
     - 16
     - 0
   * - ports without a buffer
     - 3
     - 0
   * - DRC markers
     - 5 (npc.2)
     - 0
   * - router violations
     - 0
     - 0
   * - static IR drop
     - 0.60%
     - 0.61% (10.96 mV)
   * - power
     - 116.5 mW
     - 113.5 mW
   * - clock latency, skew, slew (clk_dsp at ss, slew at tt)
     - 5.17 ns, 0.57 ns, 105 ps
     - 4.86 ns, 0.46 ns, 123 ps
   * - cell area
     - 696,033 um2
     - 667,605 um2
   * - wire length
     - 3.80 m
     - 3.47 m

The worst setup path at ss runs from ``u_pilot.u_datapath.f_valid`` to
``u_pilot.u_datapath.dfreq[23]`` with 1.12 ns to spare, so no RTL path needs another pipeline stage
at this corner. Both runs rest on the SRAMs' typical view with a 10% derate, so every slack that
touches an SRAM is an estimate. The RTL changed between the runs (the pilot scan's address reset),
so the two columns compare two netlists as well as two flows.

Not covered by sign-off and not checked here: the chains in shift at speed on extracted wires (the
shift mode's timing passed, the simulation has no delays), and the SRAM pins' slew against the
kit's 0.04 ns, which no cell meets.
