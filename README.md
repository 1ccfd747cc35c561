# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is release 1.0. It holds two revisions of the block. Revision A is for
the current stepping. Revision B is for the next one, whose filter grows by
a second subband path: the notch's top edge stands 106.08 um higher, and the
layout was made by an ECO on revision A's final database, with the same RTL,
scan chains, SRAM places and west and north pins. The release notes are in
`doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

Revision A's figures come from the sign-off run of `runs/13_closure_signoff.rst`
(sources of commit `3c15a99`), revision B's from
`runs/20_revision_b_placed_cells.rst` (sources of commit `819b712`), both at 8
layout threads. Slack that involves an SRAM rests on the kit's typical-only
view with a 10% derate and is an estimate, and so are power and IR drop,
where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns | setup slack +1.046 ns, both modes | setup slack +1.036 ns, both modes | met |
| clk_sys, asynchronous, 0.6 ns uncertainty | 20 ns | within the same slack | within the same slack | met |
| scan shift | 50 ns on both clocks | shift mode timed at every corner | the same | met |
| hold at ff, 0.05 ns uncertainty | 0 ns | +0.064 ns, both modes | +0.081 ns, both modes | met |
| samples and mark | 4.3 ns input delay | budget and slack checks pass | the same | met |
| packet streams | 10 ns input and output delay | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 clock gates | the same chains, in revision A's order | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,421,300 | 2,531.84 by 1,746.24 um, 1.45:1, 4,421,200 um2 | the same box, notch 106.08 um taller | met |
| starting utilization | 42%, and about 47% for revision B | 41.7% at the floorplan | 46.3% at the outline | met |
| band density at placement | at most 60% (the floorplan's own limit) | 52.5% north-east, 54.3% elbow | 59.6% north-east, 60.5% elbow; fullest 100 um bin 68.9% against 69% | revision B open (elbow) |
| pins | packets west, clocks and test north, samples on the notch top | floorplan check passes | the same pins, the samples moved north at the same x | met |
| layers | signals met1 to met4, grid met4 and met5 | routing and floorplan checks pass | the same | met |
| static IR drop | 3% per rail | 0.65% | 0.68% | met |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| cells | about 60,000 as placed (the first plan's 38,000 left out most of what the layout adds) | 43,623 after synthesis, 60,166 placed | the same 43,623 synthesized, 60,770 placed | as planned |
| clk_dsp insertion delay at ss, skew | none set; the filter must match it | 3.89 ns, 0.37 ns | 3.92 ns, 0.38 ns | |
| power on the workload at tt | none set | 122.9 mW, 29.6 mW of it clock | 122.4 mW, 28.9 mW of it clock | |
| SRAM address and mask pin slew | 0.08 ns, what the inv_16 at the pin gives | at most 0.076 ns on all 167 pins | at most 0.076 ns on all 167 pins | met |
| revision comparison | no SRAM moved, no kept pin moved | | 142 items pass, and the check fails on a seeded bad copy | met |
| sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS; own checks pass | SIGNOFF PASS; own checks pass but for the floorplan check's density items | revision A signed off; revision B not signed off (band density) |

The first plan counted 38,000 cells, about 3,000 of them for the layout.
Synthesis gives 43,623 at a twiddle width of 12, mostly for the flops of the
packet port and the tracker (`runs/place_twiddle_width.rst`), and the layout
adds about 18,000, two thirds of them for the slew and load limits at ss
(`runs/12_repair_cells.rst`). The clk_dsp tree reaches the registers through
a trunk of its own (`runs/10_clock_trunk.rst`).

## Status

Revision A is signed off: the sign-off command gives SIGNOFF PASS on its
routed layout with the locked limits, the outline goal included, and every
own check passes. Revision B is not signed off. The sign-off command gives
SIGNOFF PASS on its layout with the same limits, and the comparison of the
two databases finds no SRAM moved and no pin moved on the kept edges, but
one of the project's own checks fails: revision B's placement stands over
the floorplan's 60% limit on logic band density in the elbow (60.5%). Four
placements missed, so the item stands in `signoff/pending`
with its best figure and cause, and the views and the release go on from
revision B's routed layout. The RTL and the outline are frozen (the
specification, section RTL freeze), and the outline is a locked goal of
sign-off: die_area_um2, the bounding box, at most 4,421,300 um2.
`make signoff` with the release bars (`SIGNOFF_FLAGS=--release`) from a
fresh clone of commit `6b99667` rebuilt both revisions, gave SIGNOFF PASS on
both with the same figures to the last digit, and ran every own check with
the result above (`runs/21_release_signoff.rst`).

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the verification plan (`doc/verification.rst`), the integration notes
  (`doc/integration.rst`) and the release notes (`doc/release.rst`).
- The full RTL, the bit-accurate reference model and its tests, five unit
  testbenches and the top-level testbench, whose six runs pass with both
  throughput figures at 2,304 cycles. Coverage is 99.5% of lines and 99.4%
  of branches, and the mutant check catches 26 of 30 over all modules and 18
  of 20 in control logic.
- Revision A's flow from synthesis to GDS: scan chains, the clk_dsp trunk,
  timing repair with a setup margin taken from the gap between the flow's
  estimate and sign-off, routing, fill, equivalence of the placed netlist
  with the RTL, the scan shift simulation and the four-state check after
  reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`).
- The hand-off views of both revisions (`make views`, checked by
  `make check-views`): GDS, abstract, Liberty at ss, tt and ff for the
  functional and scan shift modes, SPEF at each corner, an SDC for each mode,
  the netlist and a pin table.
  The parasitics are extracted by OpenROAD as sign-off extracts them, so the
  models' clock insertion agrees with sign-off's arrival once the pin driver
  that sign-off adds is taken off (`runs/19_view_extraction.rst`).
- Slack that does not move with unrelated changes: on the closure flow, a
  change to scan paths alone moves functional setup at sign-off by 0.005 ns
  (`runs/18_scan_change_on_closure_flow.rst`).

Open:

- Revision B's elbow band at placement: 60.5% against the floorplan's 60%.
  The band over the notch (59.6%) and the fullest 100 um bin (68.9%
  against 69%) are met since revision B is placed on revision A's placed
  cells (`runs/20_revision_b_placed_cells.rst`). The two bands hold 60.1% of
  their area even if spread evenly between them, because the rest of the
  free area is channels kept for routing, and four placements missed
  (`runs/15_revision_b_second_eco.rst`, run 20). Revision B routes with no
  violation and passes its sign-off.
- The estimate on the global routes can still read low where the step's
  last incremental reroute detours a net after the last setup repair. A
  trial without the 37 chain buffers read +0.066 ns there and +1.051 ns at
  sign-off (`runs/18_scan_change_on_closure_flow.rst`).
- The flow's own final figures and the SRAM pin slew check use the router's
  extraction, which reads long wires with less coupling than sign-off's. The
  views no longer do (`runs/19_view_extraction.rst`).

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), revision A's flow through placement, the
floorplan check on the placed layout and on a seeded bad one, the
equivalence proof, sign-off's early run and the four-state check after reset
with its bad case, and ends with one line that counts them. It took
4 minutes 25 seconds on a clean clone of commit `6b99667`, at 8 threads. `.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (47 minutes at 8 cores; `SIGNOFF_FLAGS=--release` adds the release bars) |
| `make views`, `make check-views` | the hand-off views of both revisions and their check |
| `make compare-revisions` | the comparison of the two final layouts |
| `make cell-causes` | revision A's cells by the step that added them |
| `make unit` | the five unit testbenches |
| `python3 tests/cases/bench/generate.py` | regenerates the bench's expected values from the model |

Sign-off is the installed `signoff` command, configured in
`signoff/mouflon_trk.toml` for revision A and `signoff/mouflon_trk_b.toml`
for revision B, both with the specification's limits in
`signoff/mouflon_trk.limits.toml`; the project needs it and writes none of
its checks. The design tools and which step each runs are listed in
`tools/README.rst`. The runs that decided something are recorded in `runs/`,
with revision B's layout in `runs/layout_b.png`.
