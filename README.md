# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is the work towards release 1.2, which gates the register banks that
rarely load: 81 clock gates in the RTL hold 3,233 flops that took every
clock edge before (`runs/23_bank_clock_gates.rst`). The block holds two
revisions. Revision A is for the current stepping. Revision B is for the
next one, whose filter grows by a second subband path: the notch's top edge
stands 106.08 um higher, and the layout is made by an ECO on revision A's
final database, with the same RTL, scan chains, SRAM places and west and
north pins. At this commit revision A passes every sign-off check but the
mutant bar, whose new survivors the locked testbench cannot reach; revision
B also misses the clock slew at the output buffer's bank buffers and has one
npc.2 marker; and the clk_dsp insertion delay and skew stand over this
release's bounds on both (see Status). Release 1.1 (commit `b42a774`) signs both off without the bank
gates and builds from its commit. The release notes are in `doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

The figures come from the sign-off runs recorded in `runs/signoff.csv`
(sources of commit `d670eca`, at 8 layout threads; run record
`runs/23_bank_clock_gates.rst`). Slack that involves an SRAM rests on the
kit's typical-only view with a 10% derate and is an estimate, and so are
power and IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack | setup slack +0.618 ns (func), +15.76 ns (shift) | setup slack +0.384 ns (func), +15.91 ns (shift) | met |
| clk_sys, asynchronous, 0.6 ns uncertainty | 20 ns | within the same slack | within the same slack | met |
| scan shift | 50 ns on both clocks | shift mode timed at every corner | the same | met |
| hold at ff, 0.05 ns uncertainty | 0 ns | +0.074 ns, both modes | +0.005 ns, both modes | met |
| samples and mark | 4.3 ns input delay | budget and slack checks pass | the same | met |
| packet streams | 10 ns input and output delay | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 unit gates and 81 bank gates | the same chains, in revision A's order | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,421,300 | 2,531.84 by 1,746.24 um, 1.45:1, 4,421,200 um2 | the same box, notch 106.08 um taller | met |
| starting utilization | 42%, and about 47% for revision B; the frozen outline is kept | 39.7% at the floorplan (the bank gates took out the enable multiplexers) | 44.1% at the outline | under the 42% that set the outline |
| band density at placement | at most 60% (the floorplan's own limit); 59% on revision B, fullest 100 um bin 69% | 51.0% north-east, 51.4% elbow | 53.8% north-east, 55.0% elbow; fullest bin 62.7% | met |
| global routing | no gcell edge short of free tracks | none | none | met |
| static IR drop | 3% per rail | 0.61% | 0.64% | met |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| power on the workload at tt | lower than release 1.1's (122.49 mW on A, 123.21 mW on B), within 20% of the predicted saving | 106.73 mW, 24.53 mW of it clock (release 1.1: 122.49, 29.38); predicted 109.88 | 108.85 mW, 25.85 mW of it clock (release 1.1: 123.21, 29.68) | lower on both; saving 25% over the prediction (cause in the run record) |
| cell area | no larger than release 1.1's (674,451 um2 on A, 686,487 um2 on B) | 651,680 um2, 59,583 cells | 677,853 um2, 60,271 cells | met |
| clk_dsp insertion delay and skew at ss | at most 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 4.06 ns, 0.41 ns | 4.43 ns, 0.73 ns | open |
| SRAM address and mask pin slew | 0.08 ns, what the inv_16 at the pin gives | own check passes on all 167 pins | the same | met |
| revision comparison | no SRAM moved, no kept pin moved | | passes, and fails on a seeded bad copy | met |
| sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF OPEN (mutants 25 of 30 against 85%, listed); own checks pass | SIGNOFF FAIL on mutants (25 of 30), one npc.2 marker and the clock slew at the output buffer's bank buffers (0.98 ns on 81 pins), each now a row of signoff/pending; own checks pass | open |

Synthesis gives 43,727 cells with the bank gates, mostly for the flops of
the packet port and the tracker (`runs/place_twiddle_width.rst`); half the
cell area is registers. The clk_dsp tree reaches the registers through a
trunk of its own (`runs/10_clock_trunk.rst`), with the five unit gates at
its hub and each bank gate in its leaf tree, driving one level of buffers
among its registers (`runs/23_bank_clock_gates.rst`).

## Status

Revision A with the bank gates passes every check of the sign-off command
but the mutant bar (25 of 30 caught against 85%), which stands in
`signoff/pending`, so sign-off gives SIGNOFF OPEN. Revision B's recorded run
failed the mutant bar, one npc.2 marker and the clock slew at the output
buffer's bank buffers; each is now a row of `signoff/pending`, and the slew
and the marker are the next work. Every own check passes on both. The RTL and the outline are frozen (the specification,
section RTL freeze); the bank gates are a clock gating change under that
rule, with the power report of the run record as its reason. The outline is
a locked goal of sign-off: die_area_um2, the bounding box, at most
4,421,300 um2. The testbench (`tb/`, `tests/cases/bench/`) stands in the
locked files beside the limits, and sign-off's lock check compares it.

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the verification plan (`doc/verification.rst`), the integration notes
  (`doc/integration.rst`) and the release notes (`doc/release.rst`).
- The full RTL, the bit-accurate reference model and its tests, five unit
  testbenches and the top-level testbench, whose six runs pass with both
  throughput figures at 2,304 cycles. Coverage is 99.54% of lines and
  99.34% of branches (this release asks 99.5% and 99.4%), and the mutant
  check catches 25 of 30 over all modules (open, below).
- Revision A's flow from synthesis to GDS: scan chains, a planned scan_en
  tree, the clk_dsp trunk, timing repair with a setup margin taken from the
  gap between the flow's estimate and sign-off, routing, fill, equivalence of
  the placed netlist with the RTL, the scan shift simulation and the
  four-state check after reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`). Revision B's bands at placement stand at 53.8%
  and 55.0%, under 59%, and its global routes have no short edge.
- The 81 bank clock gates (the specification, section Clocks, resets and
  crossings), reviewed before their layout (`doc/design_review.rst`, G1 to
  G4), and `make clock-power`, which gives the clock power by part and the
  register banks of a signed-off layout.
- The cell area by cause, band and slack (`make area-causes`,
  `make area-causes-b`) and by the step that added it (`make cell-causes`).
- The hand-off views' flow (`make views`, checked by `make check-views`):
  GDS, abstract, Liberty at ss, tt and ff for the functional and scan shift
  modes, each corner in a run of its own, SPEF at each corner, an SDC for
  each mode, the netlist and a pin table. They were last built and checked
  on release 1.1's layouts.

Open, each a row of `signoff/pending`:

- Mutants: 25 of 30 caught against 85% on both revisions (release 1.1: 26
  of 30). A stuck-open word gate of the output buffer survives, and so does
  a stuck-closed entry gate of the sequencer in the control draw, which
  still passes its bar. Each changes an output only on a case that the
  locked testbench never sends (a report of more than 6 words, a queue of
  four windows).
- clk_dsp insertion delay and skew: 4.06 and 0.41 ns on revision A, 4.43
  and 0.73 ns on revision B, against 3.89 and 0.37 ns (3.92 and 0.38 on B). The bank
  gates' registers stand within 0.1 ns of their neighbours; the latest tap
  (the pilot tracker's second north-east column, 990 um wide) sets the
  insertion. The tree builder's own trees behind the gates held the
  insertion at 3.84 ns but gave a skew of 1.23 ns.

- Revision B's clock slew: the output buffer's word gates each drive up to
  13 clkbuf_16 spread over the port's corner, and those buffers' inputs see
  0.98 ns at ss on 81 pins against 0.75 ns. Revision A passes.
- Revision B's DRC: one npc.2 marker, where the router's antenna repair put
  a buffer against an and2_0 without the padding that the flow gives it.
- Branch coverage: 99.34% (1,352 of 1,361) against this release's 99.4%
  (release 1.1: 99.4%). The gates took out the enable branches of the
  banks, which the testbench covered, and the 9 branches left uncovered are
  release 1.1's; the locked testbench cannot add any.

Not done for release 1.2 yet: the release run from a fresh clone, and the
views of release 1.2's layouts with the model figures of
`doc/integration.rst` (its model figures are release 1.0's).

Other weaknesses: revision B's hold at ff is +0.005 ns, positive but close
to zero; the measured saving is 25% over the prediction, because
the prediction gave each register only its share of the leaf net's
switching (`runs/23_bank_clock_gates.rst`); the netlist fills 39.7% of the
frozen outline's free area, under the 42% it was derived from; revision B's
global routes had short edges in the north edge strip in earlier trees and
none with this one, with no change made there; the flow's own final figures
and the SRAM pin slew check use the router's extraction, which reads long
wires with less coupling than sign-off's (`runs/19_view_extraction.rst`).

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), revision A's flow through placement, the
floorplan check on the placed layout and on a seeded bad one, the
equivalence proof, sign-off's early run and the four-state check after reset
with its bad case, and ends with one line that counts them. It took
7 minutes 17 seconds on a clean clone of commit `d670eca`, at 8 threads. `.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (55 minutes at 8 cores in release 1.1; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
| `make views`, `make check-views` | the hand-off views of both revisions and their check |
| `make compare-revisions` | the comparison of the two final layouts |
| `make cell-causes` | revision A's cells by the step that added them |
| `make clock-power` | revision A's clock power by part and its register banks, after a sign-off run |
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
