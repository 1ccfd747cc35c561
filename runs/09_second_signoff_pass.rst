Sign-off pass with every own check
==================================

After the chain buffers of run 08, the layout was rebuilt from synthesis to
GDS and the sign-off command run in full at 8 cores with ``--record``. The
project's own checks then ran on the same layout. The sources are those of
the commit that adds this record.

::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          12 of 12 items passed
  PASS  rtl          7 of 7 items passed
  figures: synth_cells=43623 die_area_um2=4.4212e+06 cell_area_um2=6.6859e+05
    power_mw=113.85 period_ns=12.207 setup_slack_ns=0.53284 hold_slack_ns=0.058915
  SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record

  pass check-floorplan
  pass check-scan
  pass check-scan-bad
  pass check-x
  pass check-x-netlist
  pass sram-pin-slew: 167 pins, worst slew 0.075 ns, 0 over the flow's 0.08 ns

The hand-off views were built from this layout, and ``make check-views``
passed every item, with the port paths through a stub top positive at all
three corners.

.. list-table:: Before and after the chain buffers (sign-off figures)
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - setup slack, ss
     - +1.117 ns
     - +0.533 ns
   * - hold slack, ff
     - +0.076 ns
     - +0.059 ns
   * - worst SRAM pin slew
     - 0.095 ns
     - 0.075 ns
   * - clk_dsp latency, skew at ss, clock slew at tt
     - 4.86 ns, 0.46 ns, 123 ps
     - 5.06 ns, 0.51 ns, 121 ps
   * - placed cells, cell area
     - 60,356, 667,605 um2
     - 60,361, 668,592 um2
   * - static IR drop, power
     - 0.61%, 113.5 mW
     - 0.61%, 113.9 mW

Setup slack fell by 0.58 ns although the buffers sit only on scan paths,
which functional timing does not see. Run 08 gives the cause: setup repair
after global routing runs only when the estimate fails, and in this run it
did not, so the hold buffers added afterwards took their share. Slack that
touches an SRAM rests on its typical-only view and is an estimate.

``make signoff`` was then run from a fresh clone of this commit's
successor, with an empty build folder. It rebuilt every stage, gave SIGNOFF
PASS with 31 checks (the run record now compared and within its bounds) and
the same figures to the last digit, and every own check passed.
