# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is release 1.1. It holds two revisions of the block. Revision A is for
the current stepping. Revision B is for the next one, whose filter grows by
a second subband path: the notch's top edge stands 106.08 um higher, and the
layout was made by an ECO on revision A's final database, with the same RTL,
scan chains, SRAM places and west and north pins. Release 1.1 recovers cell
area on both revisions and brings revision B's band density under the
floorplan's limit. The release notes are in `doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

The figures of both revisions come from the sign-off runs of
`runs/22_area_recovery.rst` (sources of commit `f9946d1`, at 8 layout
threads), and the release run of the same record rebuilt both from a fresh
clone with the same figures. Slack that involves an SRAM rests on the kit's
typical-only view with a 10% derate and is an estimate, and so are power and
IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack for this release | setup slack +0.484 ns (func), +15.90 ns (shift) | setup slack +0.368 ns (func), +16.40 ns (shift) | met |
| clk_sys, asynchronous, 0.6 ns uncertainty | 20 ns | within the same slack | within the same slack | met |
| scan shift | 50 ns on both clocks | shift mode timed at every corner | the same | met |
| hold at ff, 0.05 ns uncertainty | 0 ns | +0.013 ns, both modes | +0.053 ns, both modes | met |
| samples and mark | 4.3 ns input delay | budget and slack checks pass | the same | met |
| packet streams | 10 ns input and output delay | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 clock gates | the same chains, in revision A's order | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,421,300 | 2,531.84 by 1,746.24 um, 1.45:1, 4,421,200 um2 | the same box, notch 106.08 um taller | met |
| starting utilization | 42%, and about 47% for revision B | 41.7% at the floorplan | 46.3% at the outline | met |
| band density at placement | at most 60% (the floorplan's own limit); this release 59% on revision B | 52.3% north-east, 54.1% elbow | 56.8% north-east, 57.9% elbow; fullest 100 um bin 66.7% against 69% | met |
| global routing | no gcell edge short of free tracks (this release's target) | none | 9 short at the notch's inner corner after the last incremental reroute; detailed routing clean | revision B open |
| pins | packets west, clocks and test north, samples on the notch top | floorplan check passes | the same pins, the samples moved north at the same x | met |
| layers | signals met1 to met4, grid met4 and met5 | routing and floorplan checks pass | the same | met |
| static IR drop | 3% per rail | 0.65% | 0.68% | met |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| cell area | lower than release 1.0's 683,871 um2 on revision A | 674,451 um2, 59,870 cells | 686,487 um2, 59,577 cells (release 1.0: 690,192) | met |
| clk_dsp insertion delay and skew at ss | no larger than release 1.0's: 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 3.86 ns, 0.39 ns | 3.88 ns, 0.47 ns | insertion met, skew open on both |
| power on the workload at tt | recorded | 122.5 mW, 29.4 mW of it clock (release 1.0: 122.9, 29.6) | 123.2 mW, 29.7 mW of it clock (release 1.0: 122.4, 28.9) | |
| SRAM address and mask pin slew | 0.08 ns, what the inv_16 at the pin gives | own check passes on all 167 pins | the same | met |
| revision comparison | no SRAM moved, no kept pin moved | | 142 items pass, and the check fails on a seeded bad copy | met |
| sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS; own checks pass | SIGNOFF PASS; own checks pass | signed off; two items open (below) |

Synthesis gives 43,623 cells at a twiddle width of 12, mostly for the flops
of the packet port and the tracker (`runs/place_twiddle_width.rst`); half
the cell area is registers. The layout adds about 16,000 cells. Release 1.1
plans the scan_en tree from its loads' places, keeps revision A's setup
repair on the global routes to the paths that miss the margin, and lets
revision B buffer its own placement instead of carrying revision A's
placement repeaters (`runs/22_area_recovery.rst`, with the table of where
the area sits). The clk_dsp tree reaches the registers through a trunk of
its own (`runs/10_clock_trunk.rst`).

## Status

Both revisions are signed off: the sign-off command gives SIGNOFF PASS on
each routed layout with the locked limits, the outline goal included, and
every own check passes on both, revision B's band density included. The RTL
and the outline are frozen (the specification, section RTL freeze), and the
outline is a locked goal of sign-off: die_area_um2, the bounding box, at
most 4,421,300 um2. The testbench (`tb/`, `tests/cases/bench/`) stands in
the locked files beside the limits, and sign-off's lock check compares it.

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
- Revision A's flow from synthesis to GDS: scan chains, a planned scan_en
  tree, the clk_dsp trunk, timing repair with a setup margin taken from the
  gap between the flow's estimate and sign-off, routing, fill, equivalence of
  the placed netlist with the RTL, the scan shift simulation and the
  four-state check after reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`). Revision B's bands at placement stand at 56.8%
  and 57.9%, under the floorplan's 60% with a point of room under 59%.
- The cell area by cause, band and slack (`make area-causes`,
  `make area-causes-b`) and by the step that added it (`make cell-causes`).
- The hand-off views of both revisions (`make views`, checked by
  `make check-views`): GDS, abstract, Liberty at ss, tt and ff for the
  functional and scan shift modes, SPEF at each corner, an SDC for each mode,
  the netlist and a pin table.

Open, each a row of `signoff/pending`:

- clk_dsp skew: 0.39 ns on revision A and 0.47 ns on revision B at sign-off,
  over release 1.0's 0.37 and 0.38 ns. The trunk balances its taps on the
  placement's estimate, and tap arrivals at sign-off differ from the
  estimates by about 0.07 ns from tap to tap; no balance on the routed
  layout is built yet.
- Revision B's global routing ends with 9 gcell edges short of free tracks
  at the notch's inner corner after its last incremental reroute; detailed
  routing closes them with no violation.

Other weaknesses: revision A's hold slack at ff is +0.013 ns, positive but
close to zero; the flow's own final figures and the SRAM pin slew check use
the router's extraction, which reads long wires with less coupling than
sign-off's (`runs/19_view_extraction.rst`); the estimate on the global
routes can read low where the last incremental reroute detours a net
(`runs/18_scan_change_on_closure_flow.rst`).

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), revision A's flow through placement, the
floorplan check on the placed layout and on a seeded bad one, the
equivalence proof, sign-off's early run and the four-state check after reset
with its bad case, and ends with one line that counts them. It took
4 minutes 58 seconds on a clean clone of commit `15dda6e`, at 8 threads. `.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (55 minutes at 8 cores in release 1.1; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
| `make views`, `make check-views` | the hand-off views of both revisions and their check |
| `make compare-revisions` | the comparison of the two final layouts |
| `make cell-causes` | revision A's cells by the step that added them |
| `make area-causes`, `make area-causes-b` | the cell area of a placed layout by cause, logic band and slack at placement |
| `make unit` | the five unit testbenches |
| `python3 tests/cases/bench/generate.py` | regenerates the bench's expected values from the model |

Sign-off is the installed `signoff` command, configured in
`signoff/mouflon_trk.toml` for revision A and `signoff/mouflon_trk_b.toml`
for revision B, both with the specification's limits in
`signoff/mouflon_trk.limits.toml`; the project needs it and writes none of
its checks. The design tools and which step each runs are listed in
`tools/README.rst`. The runs that decided something are recorded in `runs/`,
with revision B's layout in `runs/layout_b.png`.
