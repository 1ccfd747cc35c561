# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

This is release 1.3. It derives the outline again from the
frozen netlist at the specification's 42% starting utilization: 2,531.84 by
1,708.16 um in place of 2,531.84 by 1,746.24 um (`runs/29_outline_1_3.rst`).
Both revisions are signed off on the new outline: sign-off with `--record`
gave SIGNOFF PASS on revision A (`runs/31_release_1_3_closure.rst`) and on
revision B (`runs/32_clock_slew_leaf_clusters.rst`). Five of the release's
targets stay open with their figures and causes (Status, Open): revision B's
clk_dsp insertion and skew, revision B's notch corner, and power and cell
area on both revisions. The release run (`make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of commit `a2fd6cf`) gave
SIGNOFF PASS on both revisions with every own check passing, and the views
made on its build pass their check.

The block holds two revisions. Revision A is for the current stepping.
Revision B is for the next one, whose filter grows by a second subband path:
the notch's top edge stands 100.64 um higher, and the layout is made by an
ECO on revision A's final database, with the same RTL, scan chains, SRAM
places and west and north pins.

Release 1.2 (commit `50897d5`) signs off both revisions with the bank clock
gates on the earlier outline; release 1.1
(commit `b42a774`) signs both off without the gates. Each builds from its
commit (`git checkout 50897d5`, then `make signoff`). Their die of 4,421,200
um2 is over the die_area_um2 goal that the limits now set (4,338,600 um2),
so sign-off of those commits fails that goal against today's limits. The
release notes are in `doc/release.rst`.

![Routed layout of revision A](runs/layout.png)

## Targets and results

Release 1.3's targets, on the outline of 2,531.84 by 1,708.16 um. Revision
A's figures come from its sign-off with `--record` on the layout of commit
`f5798e9`'s flow, whose layouts `2343c11` leaves byte for byte the same
(`runs/signoff.csv`, run record `runs/31_release_1_3_closure.rst`).
Revision B's come from its sign-off with `--record` on the layout of commit
`07c7f00`'s flow, whose revision A is the same byte for byte. The release
run of commit `a2fd6cf` built the same two layouts and read the same figures
(`runs/signoff.csv`, run record `runs/32_clock_slew_leaf_clusters.rst`). Release 1.2's
figures are in the release notes. Slack that involves an SRAM rests on the
kit's typical-only view with a 10% derate and is an estimate, and so are
power and IR drop, where each SRAM counts as 2.5 mW.

| target | specification | revision A | revision B | status |
|---|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns, and at least 0.3 ns of setup slack | setup slack +0.545 ns (func) | +0.452 ns (func) | met |
| hold at ff, 0.05 ns uncertainty | positive in both modes | +0.063 ns | +0.075 ns | met |
| samples, mark and packet streams | 4.3 ns and 10 ns port budgets | budget and slack checks pass | the same | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 unit gates and 81 bank gates | the same chains, in revision A's order | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,338,600 | 2,531.84 by 1,708.16 um, 1.48:1, 4,324,788 um2 | the same box, notch 100.64 um taller | met |
| starting utilization | 42% on A (at least 41.5%), about 47% on B (at least 46%) | 41.9% at the floorplan | 46.6% at the outline | met |
| band density at placement | at most 60%; fullest 100 um bin on B at most 72% | 53.3% north-east, 54.3% elbow | 59.9% north-east, 60.0% elbow; fullest bin 71.1% | met, B within 0.1 point |
| global routing, detailed routing | no gcell edge short of free tracks; clean | none short in any route; clean | none short in any route; clean | met |
| notch corner | at most 100% of what detailed routing can fill | no spot of the die over 100% | the corner is the fullest spot, 140% | open on B (`runs/30_notch_corner_region.rst`) |
| static IR drop | 3% per rail | 0.62% | 0.66% | met |
| power on the workload at tt | at most 1% over release 1.2 (106.50 mW on A, 107.05 mW on B) | 108.48 mW, 25.92 mW of it clock | 111.55 mW, 28.17 mW of it clock | open on both |
| cell area | at most 1% over release 1.2 (648,995 um2 on A, 661,706 um2 on B) | 660,371 um2 | 681,669 um2 | open on both |
| clk_dsp insertion delay and skew at ss | at most 3.89 and 0.37 ns on A, 3.92 and 0.38 ns on B | 3.872 ns, 0.220 ns | 4.085 ns, 0.634 ns | met on A, open on B |
| cycles per channel update, per acquisition hypothesis | at most 2,304 | 2,304, 2,304 | the same RTL | met |
| testbench coverage | at least 99.5% of lines and 99.4% of branches | 99.69% of lines, 99.63% of branches | the same RTL and testbench | met |
| mutants | at least 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | the same | met |
| sign-off | SIGNOFF PASS, own checks, the comparison of the revisions | SIGNOFF PASS (`--record`, then the release run); own checks pass | SIGNOFF PASS (`--record`, then the release run), the slowest register clock pin at 127.7 ps at tt; own checks and the comparison pass | met |
| release run | `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, then the views | SIGNOFF PASS with the release bars, 31 checks; own checks, views and their check pass | SIGNOFF PASS with the release bars, 32 checks; own checks, the comparison, views and their check pass | met, from a fresh clone of `a2fd6cf` |

Synthesis gives 43,727 cells with the bank gates, mostly for the flops of
the packet port and the tracker (`runs/place_twiddle_width.rst`); half the
cell area is registers. The clk_dsp tree reaches the registers through a
trunk of its own (`runs/10_clock_trunk.rst`), with the five unit gates at
its hub; each bank gate drives one level of buffers among its registers
(`runs/23_bank_clock_gates.rst`) and hangs on a tap of gates beside its
column's tap, and a stage after routing evens out the drive buffers, gates
and taps on OpenRCX's extraction (`runs/25_clock_balance.rst`).

## Status

Release 1.3's release run is made, and five of its targets stay open
(below). Both revisions on the new outline pass every
check of the sign-off command, with `--record` and then with the release
bars, and every own check. The release run from a fresh clone of commit
`a2fd6cf` took 64 minutes at 8 cores, and 67 with the views and their
check; both layouts it built are those of the record runs, byte for byte.
`signoff/pending` is empty, since no row was added for checks that were not
run. The RTL is frozen (the
specification, section RTL freeze), and so is the new outline, which is a
locked goal of sign-off: die_area_um2, the bounding box, at most 4,338,600
um2. The whole testbench (`tb/`, `tests/cases/bench/`) stands in the locked
files beside the limits, and sign-off's lock check compares it.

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
  (`make compare-revisions`). On the new outline revision B's bands at
  placement stand at 59.9% and 60.0%, its fullest bin at 71.1%, and each of
  its global routes ends with no short edge, since its placement keeps the
  north edge strip free of its own cells and keeps revision A's there.
- The 81 bank clock gates (the specification, section Clocks, resets and
  crossings), reviewed before their layout (`doc/design_review.rst`, G1 to
  G4), and `make clock-power`, which gives the clock power by part and the
  register banks of a signed-off layout.
- clk_dsp insertion delay and skew within the bounds on revision A (3.872
  and 0.220 ns against 3.89 and 0.37 on the new outline, with tap columns
  of 450 um over the notch and in the west leg): each column's bank gates on
  a tap of their own (`runs/25_clock_balance.rst`), and `make balance`, which evens out the
  drive buffers, gates and taps on OpenRCX's extraction of the routed
  layout, each group aimed at its latest point's fastest size, in two
  rounds and a third of sizes alone, and then extracts the balanced layout
  again and repairs hold to the 0.1 ns margin, and setup to its margin
  where it misses (`runs/26_balance_hold.rst`).
- Revision B's clock slew: the balance's last step sizes up a register's
  clock driver where its clock pin sees more than 0.21 ns at ss, which took
  revision B's slowest register clock pin from 151.5 ps at tt to 127.7 ps
  (limit 150) and left revision A's layout byte for byte the same
  (`runs/32_clock_slew_leaf_clusters.rst`).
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

- Revision B's clock tree: insertion 4.085 ns and skew 0.634 ns at ss
  against 3.92 and 0.38 ns. One bank gate (`u_sched.g_entry[3]`) makes the
  skew: the repairs put two levels of buffers between it and its register
  groups, which then arrive from 3.98 to 4.65 ns, and the balance does not
  see inside a gate's net. The insertion follows the latest taps, the
  acquisition gate's tap in the west leg and the rotator's tap along the
  north edge, which stands at one end of its column's two register groups.
  Six attempts are recorded (`runs/31_release_1_3_closure.rst`,
  `runs/32_clock_slew_leaf_clusters.rst`); the best skew, 0.320 ns with leaf
  clusters of 100 um, came with a setup miss on revision B, and a trial made
  after the release run that replaces that gate's repair buffers with one
  clock buffer took the skew to 0.426 ns with setup and hold met.
- Revision B's notch corner asks for 140% of what detailed routing can fill,
  against the 100% aimed at. Holding the pilot datapath over the notch cleared
  revision A's corner but overfilled revision B's elbow
  (`runs/30_notch_corner_region.rst`).
- Power and cell area are 1.9% and 1.8% over release 1.2's on revision A
  (108.48 mW, 660,371 um2), and 4.2% and 3.0% on revision B (111.55 mW,
  681,669 um2), against 1%. Of three attempts, leaf clusters of 100 um met
  both on revision A (106.28 mW, 652,349 um2 at sign-off) but took revision
  B's setup to -0.769 ns, so the flow does not use them
  (`runs/32_clock_slew_leaf_clusters.rst`).

Release 1.2's release run (`make signoff SIGNOFF_FLAGS=--release` from a
fresh clone of commit `50897d5`) gave SIGNOFF PASS on both revisions with
every own check passing, on the earlier outline (`runs/28_bench_runs.rst`).

Other weaknesses:

- Revision B's bands stand within 0.1 point of their 60% limit, so a small
  change on revision A can take them over it. The cells that revision B
  keeps in the north strip are what holds them there
  (`runs/30_notch_corner_region.rst`).
- Revision B starts from revision A's final database and moves with any
  change on it: a trunk chain on revision B ran through the notch until the
  path search counted it (`runs/31_release_1_3_closure.rst`), and leaf
  clusters of 100 um, which changed only revision A's clock tree and
  repairs, left revision B's global routes 0.95 ns short of setup on a path
  that met it before (`runs/32_clock_slew_leaf_clusters.rst`).
- The balance evens out taps, gates and a gate's drive buffers, but not the
  group buffers behind a gate, so buffers that the repairs put into a gate's
  net can spread that gate's registers unseen
  (`runs/32_clock_slew_leaf_clusters.rst`).
- The frozen height leaves 1.36 um, about 40 scan flops, before the
  floorplan stops on a larger netlist (the design review, O4).
- The balance's third round corrects by sizes alone, so a point more than a
  pad off its aim after the second round can stay off it
  (`runs/26_balance_hold.rst`).
- The measured saving of the bank gates on release 1.2's revision A was 27%
  over the prediction, because the prediction gave each register only its
  share of the leaf net's switching (`runs/23_bank_clock_gates.rst`).
- The flow's own final figures and the SRAM pin slew check use the router's
  extraction, which reads long wires with less coupling than sign-off's
  (`runs/19_view_extraction.rst`).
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
5 minutes 16 seconds on a clean clone of commit `747971c`, at 8 threads.
`.ci/run` installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | revision A, every stage to the GDS (`make balance` is the clock balance on the routed layout, between routing and fill) |
| `make revision-b` | revision B, the ECO's stages on revision A's final layout, to the GDS |
| `make signoff` | both revisions from a clean checkout, the sign-off command on each, then the project's own checks on both (64 minutes at 8 cores in release 1.3's release run; `SIGNOFF_FLAGS=--release` adds the release bars, and `--record` must run on its own) |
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
