# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is release 1.2, which gates the register banks that
rarely load: 81 clock gates in the RTL hold 3,233 flops that took every
clock edge before (`runs/23_bank_clock_gates.rst`), the layout changes
that closed revision B with them (`runs/24_release_1_2_closure.rst`), the
clk_dsp tree's gates taps and balance on the routed layout
(`runs/25_clock_balance.rst`), and the hold repair after that balance with
its last round of sizes (`runs/26_balance_hold.rst`), what crowds
revision B's notch corner (`runs/27_notch_corner.rst`), and three
testbench runs that catch the gates' new survivor and reach four more
branches (`runs/28_bench_runs.rst`). The
block holds two revisions. Revision A is for the current stepping. Revision
B is for the next one, whose filter grows by a second subband path: the
notch's top edge stands 106.08 um higher, and the layout is made by an ECO
on revision A's final database, with the same RTL, scan chains, SRAM places
and west and north pins. Both revisions are signed off: the release run
from a fresh clone of commit `50897d5` gave SIGNOFF PASS on both, and every
own check passes (see Status). Release 1.1 (commit `b42a774`) signs both off without the
bank gates and builds from its commit. The release notes are in
`doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

The layout, timing and power figures come from the sign-off runs recorded in
`runs/signoff.csv` (sources of commit `b64c5da`, at 8 layout threads; run
record `runs/26_balance_hold.rst`), and the release run from a fresh clone
of commit `50897d5` gave the same figures. The testbench's figures come from
the function run of commit `50897d5` (run record `runs/28_bench_runs.rst`),
and the release run gave the same. Slack that involves an SRAM rests on the
kit's typical-only view with a 10% derate and is an estimate, and so are
power and IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack | setup slack +0.595 ns (func), +16.25 ns (shift) | setup slack +0.399 ns (func), +18.65 ns (shift) | met |
| clk_sys, asynchronous, 0.6 ns uncertainty | 20 ns | within the same slack | within the same slack | met |
| scan shift | 50 ns on both clocks | shift mode timed at every corner | the same | met |
| hold at ff, 0.05 ns uncertainty | 0 ns | +0.083 ns, both modes | +0.080 ns, both modes | met |
| samples and mark | 4.3 ns input delay | budget and slack checks pass | the same | met |
| packet streams | 10 ns input and output delay | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 unit gates and 81 bank gates | the same chains, in revision A's order | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,421,300 | 2,531.84 by 1,746.24 um, 1.45:1, 4,421,200 um2 | the same box, notch 106.08 um taller | met |
| starting utilization | 42%, and about 47% for revision B; the frozen outline is kept | 39.7% at the floorplan (the bank gates took out the enable multiplexers) | 44.1% at the outline | under the 42% that set the outline |
| band density at placement | at most 60% (the floorplan's own limit); 59% on revision B, fullest 100 um bin 69% | 51.0% north-east, 51.4% elbow | 56.1% north-east, 57.2% elbow; fullest bin 65.6% | met |
| global routing | no gcell edge short of free tracks | none | none, in each of the stage's three routes | met |
| static IR drop | 3% per rail | 0.61% | 0.64% | met |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| power on the workload at tt | lower than release 1.1's (122.49 mW on A, 123.21 mW on B), within 20% of the predicted saving | 106.50 mW, 24.53 mW of it clock (release 1.1: 122.49, 29.38); predicted 109.88 | 107.05 mW, 24.34 mW of it clock (release 1.1: 123.21, 29.68) | lower on both; the saving on A is 27% over the prediction (cause in the run record Bank clock gates, `runs/23_bank_clock_gates.rst`) |
| cell area | no larger than release 1.1's (674,451 um2 on A, 686,487 um2 on B) | 648,995 um2, 59,458 cells | 661,706 um2, 58,000 cells | met |
| clk_dsp insertion delay and skew at ss | at most 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 3.74 ns, 0.25 ns | 3.75 ns, 0.25 ns | met |
| SRAM address and mask pin slew | 0.08 ns, what the inv_16 at the pin gives | own check passes on all 167 pins | the same | met |
| revision comparison | no SRAM moved, no kept pin moved | | passes, and fails on a seeded bad copy | met |
| testbench coverage | at least 99.5% of lines and 99.4% of branches, no exclusion | 99.69% of lines, 99.63% of branches | the same RTL and testbench | met |
| mutants | at least 26 of 30 over all modules and 14 of 20 in control logic | 26 of 30, 16 of 20 | the same | met |
| sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS with the release bars (`50897d5`); own checks pass | SIGNOFF PASS with the release bars (`50897d5`); own checks pass | met |

Synthesis gives 43,727 cells with the bank gates, mostly for the flops of
the packet port and the tracker (`runs/place_twiddle_width.rst`); half the
cell area is registers. The clk_dsp tree reaches the registers through a
trunk of its own (`runs/10_clock_trunk.rst`), with the five unit gates at
its hub; each bank gate drives one level of buffers among its registers
(`runs/23_bank_clock_gates.rst`) and hangs on a tap of gates beside its
column's tap, and a stage after routing evens out the drive buffers, gates
and taps on OpenRCX's extraction (`runs/25_clock_balance.rst`).

## Status

Both revisions with the bank gates pass every check of the sign-off command
with the release bars, so sign-off gives SIGNOFF PASS on both, and
`signoff/pending` is empty. Every own check passes on both. The RTL and the outline are frozen (the specification,
section RTL freeze); the bank gates are a clock gating change under that
rule, with the power report of the run record as its reason. The outline is
a locked goal of sign-off: die_area_um2, the bounding box, at most
4,421,300 um2. The testbench's shared parts, its first six runs and their
cases (`tb/`, `tests/cases/bench/`) stand in the locked files beside the
limits, and sign-off's lock check compares them; the top module, the three
runs of this release and their cases are the project's.

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the verification plan (`doc/verification.rst`), the integration notes
  (`doc/integration.rst`) and the release notes (`doc/release.rst`).
- The full RTL, the bit-accurate reference model and its tests, five unit
  testbenches and the top-level testbench, whose nine runs pass with both
  throughput figures at 2,304 cycles, in 29.9 s together. Coverage is
  99.69% of lines and 99.63% of branches (this release asks 99.5% and
  99.4%), and the mutant check catches 26 of 30 over all modules and 16 of
  20 in control logic (bars 26 and 14). The runs `reads`, `queue` and
  `edges` are this release's (`runs/28_bench_runs.rst`): `reads` catches
  the output buffer's word-5 gate held open, and `edges` reaches a pull-in
  ended by the host, a 256-symbol frame, the lock count at 15 and resets in
  scan mode.
- Revision A's flow from synthesis to GDS: scan chains, a planned scan_en
  tree, the clk_dsp trunk, timing repair with a setup margin taken from the
  gap between the flow's estimate and sign-off, clock nets routed first,
  fill, equivalence of the placed netlist with the RTL, the scan shift
  simulation and the four-state check after reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`). Revision B's bands at placement stand at
  56.1% and 57.2%, under 59%, its fullest bin at 65.6%, and each of its global
  routes ends with no short edge, since its placement keeps the north edge
  strip free.
- The 81 bank clock gates (the specification, section Clocks, resets and
  crossings), reviewed before their layout (`doc/design_review.rst`, G1 to
  G4), and `make clock-power`, which gives the clock power by part and the
  register banks of a signed-off layout.
- clk_dsp insertion delay and skew within this release's bounds on both
  revisions (3.74 and 0.25 ns on A against 3.89 and 0.37; 3.75 and 0.25 ns
  on B against 3.92 and 0.38): each column's bank gates on a tap of their
  own (`runs/25_clock_balance.rst`), and `make balance`, which evens out the
  drive buffers, gates and taps on OpenRCX's extraction of the routed
  layout, each group aimed at its latest point's fastest size, in two
  rounds and a third of sizes alone, and then extracts the balanced layout
  again and repairs hold to the 0.1 ns margin, and setup to its margin
  where it misses (`runs/26_balance_hold.rst`).
- The cell area by cause, band and slack (`make area-causes`,
  `make area-causes-b`) and by the step that added it (`make cell-causes`),
  and the crowded gcell edges at the notch's inner corner with the units
  whose nets cross them (`make corner-nets`, `make corner-nets-b`).
- The hand-off views' flow (`make views`, checked by `make check-views`):
  GDS, abstract, Liberty at ss, tt and ff for the functional and scan shift
  modes, each corner in a run of its own, SPEF at each corner, an SDC for
  each mode, the netlist and a pin table; `scripts/model_figures.py` reads
  the models' clock figures for the integration notes.

Open: nothing stands in `signoff/pending`. Two mutants of the control
draw survive that change outputs only with four windows in the sequencer's
queue (95 and 100), and no input that the interface specification allows
fills the queue to four with this RTL: an argument from the queue rules and
a search of the model, not a proof (`doc/verification.rst`, Coverage and
mutants). The saving on A is 27% over the prediction, against the 20% that
this release aimed at (below).

Release run: `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
commit `50897d5`, at the default thread count, gave SIGNOFF PASS on both
revisions, with the lock compared, sign-off's record check passing on both
(17 of 17 items) and every own check passing, in 72 minutes
beside other runs. Its netlist and both final layouts are byte for byte the
recorded ones. `make views` and `make check-views` on that build pass every
item on both revisions (`runs/28_bench_runs.rst`).

Other weaknesses: the measured saving on A is 27% over the prediction,
because the prediction gave each register only its share of the leaf net's
switching (`runs/23_bank_clock_gates.rst`); revision A's setup slack
moves by tenths with small changes ahead of global routing (+0.618,
+0.399, +0.590 and +0.595 ns in this release's recorded runs), and
revision B, which starts from A's final database, moves with any change on
A: the hold cells that the balance's last step adds on A moved B's tree by
0.3 ns before the trunk step's 5% excess and took B's setup slack from
+0.642 to +0.399 ns (`runs/26_balance_hold.rst`); the third round of the
balance corrects by sizes alone, so a point more than a pad off its aim
after the second round could stay off it; the netlist fills 39.7% of the frozen outline's
free area, under the 42% it was derived from; revision B's global routing
in the north edge strip changed from failing to clean with small changes
of its placement until the strip was kept free, and the margin at the
notch's inner corner (135% of what detailed routing can fill, no short
edge) is small: the pilot tracker's datapath lies across that corner
between its units on both sides, and its nets make over half of the
crossings there (`runs/27_notch_corner.rst`); the flow's own final figures and the SRAM pin slew check use the
router's extraction, which reads long wires with less coupling than
sign-off's (`runs/19_view_extraction.rst`); the lock count's stop at 15
cannot be seen at the ports, so a count that wrapped would pass the
testbench; and the design's own assertions in the correlator and the
arctangent do not wait for reset, so that on some random start states
(not those that sign-off uses) they stop a run before the reset acts
(`runs/28_bench_runs.rst`).

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), revision A's flow through placement, the
floorplan check on the placed layout and on a seeded bad one, the
equivalence proof, sign-off's early run and the four-state check after reset
with its bad case, and ends with one line that counts them. It took
6 minutes 8 seconds on a clean clone of commit `646e083`, at 8 threads.
`.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS (`make balance` is the clock balance on the routed layout, between routing and fill) |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (72 minutes at 8 cores in release 1.2's release run, beside other runs; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
| `make views`, `make check-views` | the hand-off views of both revisions and their check |
| `make compare-revisions` | the comparison of the two final layouts |
| `make cell-causes` | revision A's cells by the step that added them |
| `make clock-power` | revision A's clock power by part and its register banks, after a sign-off run |
| `make area-causes`, `make area-causes-b` | the cell area of a placed layout by cause, logic band and slack at placement |
| `make corner-nets`, `make corner-nets-b` | the gcell edges over capacity at the notch's inner corner after global routing, and the units whose nets cross them |
| `make unit` | the five unit testbenches |
| `python3 tests/cases/bench/generate.py` | regenerates the bench's expected values from the model |

Sign-off is the installed `signoff` command, configured in
`signoff/mouflon_trk.toml` for revision A and `signoff/mouflon_trk_b.toml`
for revision B, both with the specification's limits in
`signoff/mouflon_trk.limits.toml`; the project needs it and writes none of
its checks. The design tools and which step each runs are listed in
`tools/README.rst`. The runs that decided something are recorded in `runs/`,
with revision B's layout in `runs/layout_b.png`.
