Release sign-off after revision B's new placement
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran again from a fresh clone of commit ``6b99667`` with an
empty build folder, at 8 layout threads and 8 cores, after revision B was placed on revision A's
placed cells (run 20) and the views' parasitics moved to OpenROAD (run 19). It rebuilt revision A
from synthesis to GDS and revision B by its ECO on that layout, ran the sign-off command with the
release bars on both configurations, and then the project's own checks on both layouts. It took
47 minutes.

::

  figures: ... cell_area_um2=6.8387e+05 power_mw=122.9 period_ns=12.207 setup_slack_ns=1.0455
    hold_slack_ns=0.064389
  SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
  figures: ... cell_area_um2=6.9019e+05 power_mw=122.36 period_ns=12.207 setup_slack_ns=1.0355
    hold_slack_ns=0.080692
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

Both records compared within their bounds, and every figure equals runs 13 and 20 to the last digit,
so both layouts rebuild exactly. The floorplan check of revision B failed on the elbow band alone,
which stands in the pending list::

  PASS band north-east: 59.6% of 307568 um2, at most 60%
  FAIL band elbow: 60.5% of 465733 um2, at most 60%
  PASS bins: 95 bins of 100 um, fullest 68.9% at 700 900 um, 0 over 69%

Not run here: the views and their check, which ``make signoff`` does not build. They were built and
checked on the layouts of runs 13 and 20 (run 19 and ``make check-views``).
