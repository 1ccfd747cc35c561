Release sign-off of both revisions
==================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit ``977329d`` with an empty
build folder, at 8 layout threads and 8 cores. It rebuilt revision A from synthesis to GDS and
revision B by its ECO on that layout, ran the sign-off command with the release bars on both
configurations, and then the project's own checks on both layouts. It took 50 minutes.

::

  figures: ... cell_area_um2=6.8387e+05 power_mw=122.9 period_ns=12.207 setup_slack_ns=1.0455
    hold_slack_ns=0.064389
  SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
  figures: ... cell_area_um2=7.0466e+05 power_mw=122.89 period_ns=12.207 setup_slack_ns=0.91232
    hold_slack_ns=0.090157
  SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults

  pass  check-floorplan
  pass  check-scan
  pass  check-x
  pass  check-x-netlist
  pass  sram-pin-slew
  FAIL  check-floorplan-b
  pass  check-scan-b
  pass  check-x-netlist-b
  pass  sram-pin-slew-b
  pass  compare-revisions
  pass  compare-revisions-bad

Both records compared within their bounds, and every figure equals runs 13 and 16 to the last digit,
so both layouts rebuild exactly. The floorplan check of revision B failed on its density items
alone, as in run 16, and stands in the pending list::

  FAIL band elbow: 63.1% of 465733 um2, at most 60%
  FAIL band north-east: 62.8% of 307568 um2, at most 60%
  FAIL bins: 95 bins of 100 um, fullest 71.4% at 0 1300 um, 17 over 69%
