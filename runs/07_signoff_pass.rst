Sign-off pass of revision A
===========================

With the crossings listed by scheme, the SRAM views, scan, power and feed
points configured in the sign-off configuration, the layout was rebuilt from
synthesis to GDS and the sign-off command run in full at 8 cores, with
``--record``. The layout's sources are those of the commit that adds this
record. It took about 21 minutes.

::

  PASS  crossings    7 of 7 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_symbol_cycles=2304 bench_hypothesis_cycles=2304 synth_cells=43623
    die_area_um2=4.4212e+06 cell_area_um2=6.6761e+05 power_mw=113.51 period_ns=12.207
    setup_slack_ns=1.1172 hold_slack_ns=0.076384
  SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same layout:

::

  pass check-floorplan
  pass check-scan
  pass check-scan-bad
  pass check-x
  pass check-x-netlist
  FAIL sram-pin-slew
  167 pins, worst slew 0.095 ns, 4 over the flow's 0.08 ns, 167 over the kit's 0.04 ns

The layout was then rebuilt once more with the outline frozen in the flow's
settings, and the final DEF came out identical to the signed-off one (same
SHA-256), so the runs repeat exactly at 8 threads.

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ss, both modes
     - +1.117 ns
   * - hold slack, ff, both modes
     - +0.076 ns
   * - clk_dsp latency, skew at ss, clock slew at tt
     - 4.86 ns, 0.46 ns, 123 ps
   * - skew of the port registers
     - 0.28 ns
   * - placed cells, cell area
     - 60,356, 667,605 um2
   * - utilization in sign-off's terms (cells, taps and macros over the core)
     - 57.4%
   * - static IR drop
     - 0.61% (10.96 mV)
   * - power on the workload
     - 113.5 mW, an estimate because the SRAMs count only their 2.5 mW each
   * - DRC markers, router violations
     - 0, 0

Open after this run: the four SRAM address pins over 0.08 ns. The SRAM
timing is typical-only with a 10% derate, so slack that touches an SRAM is an
estimate.

Frozen outline
--------------

The RTL was frozen at this run, and the outline with it. The width is set by
the north row: the two upright banks (397.5 um) and the two flat symbol
buffers (683.1 um) with 70 um gaps between them and at both ends and a
10 um halo beyond each end gap make 2,531.2 um, rounded up to a whole site
pair, 2,531.84 um. The height follows from the 42% rule: 558,267 um2 of
scan-inserted cells over 0.42 gives 1,329,206 um2 of free area, and with the
macros (1,819,739 um2) and their halos (157,396 um2) the L needs
3,306,341 um2, so H = 3,306,341 / (0.75 x 2,531.84) = 1,741.2 um, rounded up
to a whole row pair, 1,746.24 um. The macro rows alone would need only
1,472.8 um.

.. list-table:: Frozen outline
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 2,531.84 by 1,746.24 um (1.45:1)
   * - die_area_um2 (sign-off's, the bounding box)
     - 4,421,200
   * - area of the L
     - 3,315,900 um2
   * - notch
     - 1,265.92 by 873.12 um, from x = 1,265.92 um and up to y = 873.12 um
   * - free area, utilization at the floorplan
     - 1,338,765 um2, 41.7%
   * - revision B strip
     - 105.8 um
