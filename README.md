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
1.3's outline of 2,531.84 by 1,708.16 um (`runs/33_fault_mends_layout.rst`),
with a last step after routing that sizes up the drivers of nets near the
slew limit (`runs/34_routed_slew.rst`). Both revisions sign off with
`--record`, and with the release bars in the release run from a fresh
clone of commit `74608d2`; revision B's own floorplan check fails on its
north-east band (Status).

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
(`runs/signoff.csv`, run records `runs/33_fault_mends_layout.rst` and
`runs/34_routed_slew.rst`): revision A's layout is that of commits
`89feda5` and `fba3a77`, which build it byte for byte, and revision B's is
that of commit `fba3a77`'s flow. Release 1.3's figures
are in the release notes. Slack that involves an SRAM rests on the kit's
typical-only view with a 10% derate and is an estimate, and so are power and
IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack | setup slack +0.627 ns (func) | +0.204 ns (func), under the 0.3 ns asked | met on A, open on B |
| hold at ff, 0.05 ns uncertainty | positive in both modes | +0.066 ns | +0.071 ns | met |
| samples, mark and packet streams | 4.3 ns and 10 ns port budgets | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,821 scan flops, 5 unit gates and 81 bank gates | the same chains, in revision A's order | met |
| cell count | about 38,000 cells as placed, taps and fill aside; sign-off bounds synthesis at 1.5 times that, 57,000 | 42,909 synthesized (42,699 without buffers and ties), 61,311 placed | 60,211 placed | the bound is met; the plan is missed by 61% on A |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,338,600 | 2,531.84 by 1,708.16 um, 1.48:1, 4,324,788 um2 | the same box, notch 100.64 um taller | met |
| starting utilization | 42% on A (at least 41.5%), about 47% on B (at least 46%) | 41.3% at the floorplan | 45.97% at the outline | missed by 0.2 point on A and 0.03 point on B; the frozen outline stays (the specification, section RTL freeze) |
| band density at placement | at most 60%; fullest 100 um bin on B at most 72% | 53.8% north-east, 53.6% elbow | 60.0% north-east, 59.2% elbow; fullest bin 69.8% | open on B: the north-east band over its limit by less than 0.05 point |
| global routing, detailed routing | no gcell edge short of free tracks; clean | none short in any route; clean | none short in any route; clean after routing the nets in violations again | met |
| notch corner | at most 100% of what detailed routing can fill | no spot of the die over 100% | the corner is the fullest spot, 147% | open on B |
| static IR drop | 3% per rail | 0.62% | 0.67% | met |
| power on the workload at tt | at most 1% over release 1.2 (106.50 mW on A, 107.05 mW on B) | 107.84 mW, 25.45 mW of it clock | 112.14 mW, 28.83 mW of it clock | open on both |
| cell area | at most 1% over release 1.2 (648,995 um2 on A, 661,706 um2 on B) | 656,583 um2 | 672,151 um2 | open on both |
| clk_dsp insertion delay and skew at ss | at most 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 4.009 ns, 0.281 ns | 4.473 ns, 0.714 ns | open on both |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| testbench coverage | at least 99.5% of lines and 99.4% of branches | 99.69% of lines, 99.64% of branches | the same RTL and testbench | met |
| mutants | at least 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | the same | met |
| sign-off | SIGNOFF PASS, own checks, the comparison of the revisions | SIGNOFF PASS with `--record`, 30 checks; every own check passes | SIGNOFF PASS with `--record`, 31 checks; the floorplan check fails on the north-east band, every other own check passes | met; B's own floorplan check open |
| release run | `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, then the views | SIGNOFF PASS with the release bars, 31 checks; own checks pass; views and their check pass | SIGNOFF PASS with the release bars, 32 checks; the floorplan check fails, the other own checks and the comparison pass; views and their check pass | met, from a fresh clone of `74608d2`; B's own floorplan check open |

Synthesis gives 42,909 cells with the bank gates, mostly for the flops of
the packet port and the tracker (`runs/place_twiddle_width.rst`); half the
cell area is registers. The clk_dsp tree reaches the registers through a
trunk of its own (`runs/10_clock_trunk.rst`), with the five unit gates at
its hub; each bank gate drives one level of buffers among its registers
(`runs/23_bank_clock_gates.rst`) and hangs on a tap of gates beside its
column's tap, and a stage after routing evens out the drive buffers, gates
and taps on OpenRCX's extraction (`runs/25_clock_balance.rst`).

## Status

Release 1.4's layouts are made, and both revisions sign off with
`--record`: revision A with 30 checks (SIGNOFF PASS, run 33) and revision B
with 31 (SIGNOFF PASS, run 34, on the layout with the routed slew step).
Revision B's own floorplan check fails on its north-east band, at 60.0%
against 60%, which stands in `signoff/pending` with its figures; every
other own check of both revisions passes. The release run (`make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit `74608d2`) took 107
minutes at 8 cores, built both recorded layouts byte for byte (final DEF
md5 `b3f469be…` and `fb32e6e5…`), and gave SIGNOFF PASS on both revisions
with the release bars (31 checks on A and 32 on B, the record check among
them); every own
check passed but revision B's floorplan check. The views of both revisions
and their check pass (110 minutes with them). The RTL is frozen (the specification, section RTL freeze),
and each change since goes in with the fault that it mends; the five of this
release are in commits `3bc74db` and `842f157`. The frozen outline is a
locked goal of sign-off: die_area_um2, the bounding box, at most 4,338,600
um2. Every ECO script in `eco/` serves revision B's layout of this release,
so none is kept for an earlier layout. The testbench's run files and package stand in the locked files beside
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
  nets left in routing violations routed again, fill, equivalence of the
  placed netlist with the RTL, the scan shift simulation and the four-state
  check after reset.
- Revision B's ECO (`eco/`, `make revision-b`), its sign-off configuration
  with a frozen table, and the comparison of the two final layouts
  (`make compare-revisions`). Its sign-off passes with `--record`.
- The 81 bank clock gates (the specification, section Clocks, resets and
  crossings), reviewed before their layout (`doc/design_review.rst`, G1 to
  G4), and `make clock-power`, which gives the clock power by part and the
  register banks of a signed-off layout.
- The clk_dsp trunk with each column's bank gates on a tap of their own
  (`runs/25_clock_balance.rst`), small groups sharing a neighbouring
  column's tap only within its tap width (`runs/33_fault_mends_layout.rst`),
  and `make balance`, which evens out the drive buffers, gates and taps on
  OpenRCX's extraction of the routed layout, each group aimed at its latest
  point's fastest size, in two rounds and a third of sizes alone, and then
  extracts the balanced layout again, sizes up the clock drivers of register
  clock pins over 0.21 ns of slew at ss, and repairs hold to the 0.1 ns
  margin and setup to its margin where it misses, and last, on the repaired
  layout's extraction, sizes up the driver of each signal net with a pin
  over 0.70 ns of slew at ss and routes the changed nets again
  (`runs/26_balance_hold.rst`, `runs/32_clock_slew_leaf_clusters.rst`,
  `runs/34_routed_slew.rst`).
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

- clk_dsp insertion on revision A is 4.009 ns at ss against 3.89 ns (skew
  0.281 ns, met). The mended netlist put the rotator's north-edge registers
  and its second north-east column further from the hub, behind trunk
  chains of 1,594 and 1,598 um, and four taps at about 4.21 ns in the
  flow's measure set the aim that every other tap is padded to, against a
  median tap of 4.06 ns (`runs/33_fault_mends_layout.rst`). On revision B
  insertion is 4.473 ns and skew 0.714 ns against 3.92 and
  0.38 ns: its north-edge taps came out with leaf trees that reach from x =
  1,073 to 2,483 um and down into the north row, whose registers arrive over
  0.7 ns (the root's second north-edge tap from 4.229 to 4.941 ns in the
  flow's measure), and the balance pads the other taps towards them. On
  run 34's layout that tap (a clkbuf_8 at x = 1,952 um) drives 72 sinks
  from x = 1,073 to 2,483 um, some in the channel between the symbol
  buffers down to y = 1,237 um, through a tree whose first buffer stands
  at x = 2,392 um, 440 um east of the tap, and whose westmost leaves hang
  on a second-level buffer at x = 1,770 um; revision A's first buffer of
  the same tap stands 7 um from it, and its sinks arrive within 0.05 ns in
  the flow's measure.
  The tree step put that buffer at x = 2,265 um, 370 um east of the tap,
  and the repairs on the global routes moved both; why the tree step put
  it there was not found. The north-edge columns are 1,300 um wide on both
  revisions.
- Revision B's setup slack is +0.204 ns, under the 0.3 ns asked; the
  setup repair after the balance leaves 18 ends under its 0.3 ns margin on
  the extraction.
- Revision B's north-east band holds 60.0% of its area at placement against
  at most 60%, over by less than 0.05 point, with the elbow at 59.2% and the
  fullest bin at 69.8%. The cells that revision B keeps in the north strip
  hold its bands near the limit (`runs/30_notch_corner_region.rst`). A
  placement with the placer's target density capped at 0.60 took the
  north-east band to 59.5% and the elbow to 60.0% (`runs/34_routed_slew.rst`).
- Revision B's notch corner asks for 147% of what detailed routing can fill,
  against the 100% aimed at (140% in release 1.3); detailed routing closes
  there only after the nets left in violations are routed again.
- Power and cell area are 1.3% and 1.2% over release 1.2's on revision A
  (107.84 mW, 656,583 um2), and 4.8% and 1.6% on revision B (112.14 mW,
  672,151 um2), against 1%.
- The cell count: the specification plans about 38,000 cells as placed,
  and revision A holds 61,311 (synthesis 42,909), 61% over. Sign-off's
  size check, which bounds the synthesized netlist at 1.5 times the plan,
  passes. The layout's slew and load repairs, scan_en's tree and the clock
  trees add about 18,000 cells (the specification, section Cell count).
- Starting utilization on revision A is 41.3% of the free area at the
  floorplan, under the 41.5% asked, since the mends took 100 flops out; the
  specification's RTL freeze section keeps the frozen outline for a netlist
  down to 38%.

Other weaknesses:

- Revision B starts from revision A's final database and moves with any
  change on it: on the mended netlist its routing needed the rounds that
  route nets in violations again, and its clock tree came out later than
  revision A's (`runs/33_fault_mends_layout.rst`).
- The routed slew step sizes drivers only and does not measure the nets
  again after routing them: a driver at its largest size, a net that its
  new route makes slower, and clock nets (revision B's output of one bank
  gate stands at 0.72 ns at ss) are left for sign-off to find
  (`runs/34_routed_slew.rst`).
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
6 minutes 34 seconds on a clean clone of commit `74608d2`, at 8 threads,
while a release run used 8 more.
`.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS (`make balance` is the clock balance on the routed layout, between routing and fill) |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (107 minutes at 8 cores in release 1.4's release run from `74608d2`; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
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
