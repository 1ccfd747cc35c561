# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is release 1.4. It mends five faults of the RTL that were seen at the
block's ports (the TRACK registers' ignored bits, the timing discriminator
with pilots in one half of the band, the pull-in gap after a host's clear,
a TRACK write racing an update, and a pull-in from a t after the symbol
start) and lays both revisions out again on the mended netlist, on release
1.3's outline of 2,531.84 by 1,708.16 um (`runs/33_fault_mends_layout.rst`,
`runs/34_routed_slew.rst`), with the flow's mends that bring back the
figures release 1.3 met (`runs/35_restored_figures.rst`). Both revisions
sign off with `--record`, and every own check of both passes (Status).

The block holds two revisions. Revision A is for the current stepping.
Revision B is for the next one, whose filter grows by a second subband path:
the notch's top edge stands 100.64 um higher, and the layout is made by an
ECO on revision A's final database, with the same RTL, scan chains, SRAM
places and west and north pins.

Release 1.3 (commit `a2fd6cf`) and release 1.2 (commit `50897d5`) sign off
both revisions on the RTL before the mends; release 1.1 (commit `b42a774`)
signs both off without the bank gates. Each builds from its commit (`git
checkout a2fd6cf`, then `make signoff`). Release 1.2's and 1.1's die of
4,421,200 um2 is over the die_area_um2 goal that the limits now set
(4,338,600 um2), and every earlier commit's netlist fails today's locked
testbench on the TRACK registers, so sign-off of those commits against
today's lock fails. The release notes are in `doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

Release 1.4's targets, on the outline of 2,531.84 by 1,708.16 um. The
figures come from sign-off with `--record` of both revisions
(`runs/signoff.csv`, run record `runs/35_restored_figures.rst`), on the
layouts of commit `79934c0`'s flow (final DEF md5 `47fddb17…` on A and
`0f7e8776…` on B). Release 1.3's figures are in the release notes. Slack that involves an SRAM rests on the kit's
typical-only view with a 10% derate and is an estimate, and so are power and
IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack | setup slack +0.664 ns (func) | +0.554 ns (func) | met |
| hold at ff, 0.05 ns uncertainty | positive in both modes | +0.078 ns | +0.074 ns | met |
| samples, mark and packet streams | 4.3 ns and 10 ns port budgets | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,821 scan flops, 5 unit gates and 81 bank gates | the same chains, in revision A's order | met |
| cell count | about 38,000 cells as placed, taps and fill aside; sign-off bounds synthesis at 1.5 times that, 57,000 | 42,909 synthesized (42,699 without buffers and ties), 59,933 placed | 59,285 placed | the bound is met; the plan is missed by 58% on A |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,338,600 | 2,531.84 by 1,708.16 um, 1.48:1, 4,324,788 um2 | the same box, notch 100.64 um taller | met |
| starting utilization | 42% on A (at least 41.5%), about 47% on B (at least 46%) | 41.3% at the floorplan | 45.97% at the outline | missed by 0.2 point on A and 0.03 point on B; the frozen outline stays (the specification, section RTL freeze) |
| band density at placement | at most 60%; fullest 100 um bin on B at most 72% | 53.8% north-east, 53.6% elbow | 59.2% north-east, 58.6% elbow; fullest bin 68.6% | met |
| global routing, detailed routing | no gcell edge short of free tracks; clean | none short in any route; clean | none short in any route; clean after routing the nets in and beside violations again | met |
| notch corner | at most 100% of what detailed routing can fill | no spot of the die over 100% | the corner is the fullest spot, 146% (release 1.3: 140%) | open on B |
| static IR drop | 3% per rail | 0.61% | 0.65% | met |
| power on the workload at tt | at most 1% over release 1.2 (106.50 mW on A, 107.05 mW on B) | 107.20 mW, 24.94 mW of it clock | 108.94 mW, 26.29 mW of it clock | met on A; open on B, under release 1.3's 111.55 mW |
| cell area | at most 1% over release 1.2 (648,995 um2 on A, 661,706 um2 on B) | 647,532 um2 | 666,552 um2 | met |
| clk_dsp insertion delay and skew at ss | at most 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 3.723 ns, 0.300 ns | 3.916 ns, 0.573 ns | met on A; B's insertion met, its skew open, under release 1.3's 0.634 ns |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| testbench coverage | at least 99.5% of lines and 99.4% of branches | 99.69% of lines, 99.64% of branches | the same RTL and testbench | met |
| mutants | at least 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | the same | met |
| sign-off | SIGNOFF PASS, own checks, the comparison of the revisions | SIGNOFF PASS with `--record`, 30 checks; every own check passes | SIGNOFF PASS with `--record`, 31 checks; every own check passes | met |
| release run | `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, then the views | SIGNOFF PASS with the release bars, 31 checks; own checks pass; views and their check pass | SIGNOFF PASS with the release bars, 32 checks; own checks and the comparison pass; views and their check pass | met, from a fresh clone of `962a63e` |

Synthesis gives 42,909 cells with the bank gates, mostly for the flops of
the packet port and the tracker (`runs/place_twiddle_width.rst`); half the
cell area is registers. The clk_dsp tree reaches the registers through a
trunk of its own (`runs/10_clock_trunk.rst`), with the five unit gates at
its hub; each bank gate drives one level of buffers among its registers
(`runs/23_bank_clock_gates.rst`) and hangs on a tap of gates beside its
column's tap, and a stage after routing evens out the drive buffers, gates
and taps on OpenRCX's extraction (`runs/25_clock_balance.rst`).

## Status

Release 1.4's layouts are made again with the flow's mends of run 35, and
both revisions sign off with `--record`: revision A with 30 checks and
revision B with 31 (SIGNOFF PASS each). Every own check of both
revisions passes on these layouts, revision B's floorplan check among them,
so `signoff/pending` is empty. The release run (`make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit `962a63e`) took 111
minutes at 8 cores, built both recorded layouts byte for byte (final DEF
md5 `47fddb17…` and `0f7e8776…`), and gave SIGNOFF PASS on both revisions
with the release bars (31 checks on A and 32 on B, the record check among
them), with every own check passing; the views of both revisions and their
check pass (115 minutes with them).
The RTL is frozen (the specification, section RTL freeze),
and each change since goes in with the fault that it mends; the five of this
release are in commits `3bc74db` and `842f157`. The frozen outline is a
locked goal of sign-off: die_area_um2, the bounding box, at most 4,338,600
um2. Every ECO script in `eco/` serves revision B's layout of this release
but `eco/reroute.tcl`, which routed revision B's nets near the slew limit
again ahead of the others after its detailed route; that stays in the tree,
outside the build, and runs at commit `8450c13`. The testbench's run files and package stand in the locked files beside
the limits, and sign-off's lock check compares them; its top module, case
generator and case files are the project's.

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the verification plan (`doc/verification.rst`), the integration notes
  (`doc/integration.rst`) and the release notes (`doc/release.rst`).
- The full RTL, the bit-accurate reference model and its tests, five unit
  testbenches and the top-level testbench, whose twelve runs pass with both
  throughput figures at 2,304 cycles. Coverage is 99.69% of lines and
  99.64% of branches (bars 99.5% and 99.4%), and the mutant check catches 26
  of 30 over all modules and 16 of 20 in control logic (bars 26 and 14).
- The five mends of this release, each with a test that fails on the RTL
  before it: the TRACK registers keep their fields alone (the locked runs
  `registers` and `reads`); the timing discriminator is 0 unless both halves
  of the band hold pilots, and tau is signed so that a pull-in reaches a
  symbol start within half a sample on either side of t (run `timing`); the
  pull-in gap counts 17 period ticks after the end (run `gap`); a TRACK
  write waits while an update uses the registers (run `races`, which moves
  writes of four registers one clk_dsp cycle at a time across updates).
- Revision A's flow from synthesis to GDS: scan chains, a planned scan_en
  tree, the clk_dsp trunk, timing repair with a setup margin taken from the
  gap between the flow's estimate and sign-off, clock nets routed first,
  nets in and beside routing violations routed again, fill, equivalence of the
  placed netlist with the RTL, the scan shift simulation and the four-state
  check after reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`). Its placement removes its north strip's
  blockage once it has placed, takes back the inverter trees that revision
  A's repairs left, and puts port buffers back beside their pins
  (`runs/35_restored_figures.rst`). Its sign-off passes with `--record`.
- The 81 bank clock gates (the specification, section Clocks, resets and
  crossings), reviewed before their layout (`doc/design_review.rst`, G1 to
  G4), and `make clock-power`, which gives the clock power by part and the
  register banks of a signed-off layout.
- The clk_dsp trunk with each column's bank gates on a tap of their own
  (`runs/25_clock_balance.rst`), small groups sharing a neighbouring
  column's tap only within its tap width (`runs/33_fault_mends_layout.rst`),
  the latest taps driving their leaf trees without the tree builder's root
  buffer (`runs/35_restored_figures.rst`), and `make balance`, which evens out the drive buffers, gates and taps on
  OpenRCX's extraction of the routed layout, each group aimed at its latest
  point's fastest size, in two rounds and a third of sizes alone, and then
  extracts the balanced layout again, sizes up the clock drivers of register
  clock pins over 0.21 ns of slew at ss, and repairs hold to the 0.1 ns
  margin and setup to its margin where it misses, after taking runs of
  buffers out of the late paths, and last, in three passes each on the
  extraction of the last one's routes, sizes up the driver of each signal
  net with a pin over 0.70 ns of slew at ss, splits a net whose driver has
  no larger size, and routes the changed nets again
  (`runs/26_balance_hold.rst`, `runs/32_clock_slew_leaf_clusters.rst`,
  `runs/34_routed_slew.rst`, `runs/35_restored_figures.rst`).
- The cell area by cause, band and slack (`make area-causes`,
  `make area-causes-b`) and by the step that added it (`make cell-causes`),
  and the crowded gcell edges at the notch's inner corner with the units
  whose nets cross them (`make corner-nets`, `make corner-nets-b`).
- The hand-off views' flow (`make views`, checked by `make check-views`):
  GDS, abstract, Liberty at ss, tt and ff for the functional and scan shift
  modes, each corner in a run of its own, SPEF at each corner, an SDC for
  each mode, the netlist and a pin table; `scripts/model_figures.py` reads
  the models' clock figures for the integration notes.

Open:

- Revision B's clk_dsp skew is 0.573 ns at ss against 0.38 ns (release
  1.3: 0.634 ns), with insertion 3.916 ns (met). In the flow's measure
  after the balance its clock pins run from 3.80 to 4.41 ns; the balance
  evens out taps, gates and drive buffers but not the spread inside a
  leaf tree (`runs/35_restored_figures.rst`).
- Revision B's notch corner asks for 146% of what detailed routing can fill
  in the last of its four global routes (132%, 137%, 143% and 146%),
  against the 100% aimed at and release 1.3's 140%. The repairs between the
  second and third route each add a net or two on the corner's gcell edges
  of 13 tracks, and the antenna repair alone adds as much. On a trial
  layout routing all nets again without timing brought it to 139% but setup
  to -0.404 ns, and soft and hard blockages round the corner did not help
  (`runs/35_restored_figures.rst`). Detailed routing closes there after
  the nets in and beside violations are routed again.
- Revision B's power on the workload is 108.94 mW (26.29 mW of it clock),
  1.8% over release 1.2's 107.05 mW against 1% (release 1.3: 111.55 mW);
  its cell area, 666,552 um2, is within 1% of release 1.2's.
- The cell count: the specification plans about 38,000 cells as placed,
  and revision A holds 59,933 (synthesis 42,909), 58% over. Sign-off's
  size check, which bounds the synthesized netlist at 1.5 times the plan,
  passes. The layout's slew and load repairs, scan_en's tree and the clock
  trees add about 17,000 cells (the specification, section Cell count).
- Starting utilization on revision A is 41.3% of the free area at the
  floorplan, under the 41.5% asked, and 45.97% on revision B, under 46%,
  since the mends took 100 flops out; the specification's RTL freeze
  section keeps the frozen outline for a netlist down to 38%.

Other weaknesses:

- Revision B starts from revision A's final database and moves with any
  change on it, and its routing at the notch's inner corner is fragile:
  each step that routes nets again there left shorts that only the rounds
  routing the nets in and beside violations again cleared, and routing
  some nets again pushed others round the corner
  (`runs/35_restored_figures.rst`).
- The routed slew step runs a fixed three passes and does not measure the
  routes of its last pass: on revision B the third pass routed 6 nets
  again and then 55 nets in and beside the 7 violations those left, and
  sign-off then found no pin over the limit, but a layout whose
  last pass pushes a net round the corner is left for sign-off to find.
  Clock nets are left to the balance.
- The buffer runs taken out before the balance's setup repair are taken
  from paths up to 0.1 ns over its margin, a band set by one path of
  release 1.4's revision B that lost 0.06 ns to the step's own routes.
- The tap merge of the tree step follows the tree step's estimate; on
  revision A two taps now share the aim within 0.01 ns after routing, and
  the merge stops at the first latest tap that drives its gates directly.
- The balance evens out taps, gates and a gate's drive buffers, but not the
  group buffers behind a gate, so buffers that the repairs put into a gate's
  net can spread that gate's registers unseen
  (`runs/32_clock_slew_leaf_clusters.rst`).
- The frozen height leaves 1.36 um, about 40 scan flops, before the
  floorplan stops on a larger netlist (the design review, O4).
- The balance's third round corrects by sizes alone, so a point more than a
  pad off its aim after the second round can stay off it
  (`runs/26_balance_hold.rst`).
- The flow's own final figures and the SRAM pin slew check use the router's
  extraction, which reads long wires with less coupling than sign-off's
  (`runs/19_view_extraction.rst`).
- The run `races` depends on the update's timing: its write offsets come
  from the cycles in which the RTL takes the TRACK fields, so a datapath
  that moves them by more than about 10 cycles leaves its both-outcomes
  check failing until the offsets in the case generator move. Its TRACK_LOCK
  case passes on the RTL before the hold too, since that RTL takes the
  three lock fields in one cycle, and a lost held write is seen only for
  the last write of each case (the port's unit testbench checks that no
  held write is lost).
- A pull-in reaches a start within half a sample of t, as the hand-over
  asks; a t handed over more than half a sample before the start (a peak
  rounded down by more) is not promised to pull in. The run `timing` has
  one such channel (0.58 sample), which converges there, and a model test
  with another signal drops it.
- The reference model reads PERIOD as 0 while the time base is not locked,
  where the block holds the last count, as the interface specification
  says; no run reads PERIOD then.
- Two mutants of the control draw (95 and 100) change outputs only with
  four windows in the sequencer's queue, which no allowed input reaches with
  this RTL by an argument and a model search, not a proof
  (`doc/verification.rst`, Coverage and mutants).
- The lock count's stop at 15 cannot be seen at the ports, so a count that
  wrapped would pass the testbench (`runs/28_bench_runs.rst`).
- The design's own assertions in the correlator and the arctangent do not
  wait for reset, so some random start states, not sign-off's, stop a run
  before the reset acts (`runs/28_bench_runs.rst`).

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), revision A's flow through placement, the
floorplan check on the placed layout and on a seeded bad one, the
equivalence proof, sign-off's early run and the four-state check after reset
with its bad case, and ends with one line that counts them. It took
6 minutes 51 seconds on a clean clone of commit `962a63e`, at 8 threads,
while a release run used 8 more.
`.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS (`make balance` is the clock balance on the routed layout, between routing and fill) |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (111 minutes at 8 cores in release 1.4's release run from `962a63e`; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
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
with revision B in `runs/layout_b.png`.
