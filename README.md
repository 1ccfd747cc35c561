# Mouflon-TRK

Mouflon-TRK is the LEO OFDM Doppler and pseudorange tracker of an
opportunistic positioning receiver. It takes 16-bit complex samples from the
decimation filter at 10.24 Msps, transforms stored symbols on a 256-point
radix-2 engine, tracks up to 16 channels with carrier and delay loops on
their pilot bins, searches the sync symbol for new signals, and reports
pseudorange, Doppler and carrier phase over a 32-bit packet port. It is one
flat sky130 block, `mouflon_trk`, with eight SRAM macros in an L-shaped
outline, running at 81.92 MHz.

![Routed layout of revision A](runs/layout.png)

## Targets and results

Figures come from the sign-off run recorded in
`runs/13_closure_signoff.rst`, made on the sources of the commit that adds that record,
and from the bench of that run.
Slack that involves an SRAM rests on the kit's typical-only view with a 10%
derate and is an estimate, and so are power and IR drop, where each SRAM
counts as 2.5 mW.

| target | specification | measured | status |
|---|---|---|---|
| clk_dsp at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns uncertainty | 12.207 ns | setup slack +1.046 ns, both modes | met |
| clk_sys, asynchronous, 0.6 ns uncertainty | 20 ns | within the same run's slack | met |
| scan shift | 50 ns on both clocks | shift mode timed at every corner | met |
| hold at ff, 0.05 ns uncertainty | 0 ns | +0.064 ns, both modes | met |
| samples and mark | 4.3 ns input delay | budget and slack checks pass | met |
| packet streams | 10 ns input and output delay | budget and slack checks pass | met |
| modes | func and shift, full scan, clock gating | 8 chains, 9,921 scan flops, 5 clock gates | met |
| outline | L, bounding box about 3:2; locked goal die_area_um2 at most 4,421,300 | 2,531.84 by 1,746.24 um, 1.45:1, frozen, 4,421,200 um2 | met |
| starting utilization | 42% | 41.7% at the floorplan | met |
| band density at placement | at most 60% | 52.5% north-east, 54.3% elbow | met |
| pins | packets west, clocks and test north, samples on the notch top | floorplan check passes | met |
| layers | signals met1 to met4, grid met4 and met5 | routing and floorplan checks pass | met |
| static IR drop | 3% per rail | 0.65% | met |
| cycles per channel update | at most 2,304 | 2,304 | met |
| cycles per acquisition hypothesis | at most 2,304 | 2,304 | met |
| cells | about 60,000 as placed (the first plan's 38,000 left out most of what the layout adds) | 43,623 after synthesis, 60,166 placed | as planned |
| SRAM address and mask pin slew | 0.08 ns, what the inv_16 at the pin gives | at most 0.076 ns on all 167 pins | met |
| sign-off | SIGNOFF PASS and the project's own checks | SIGNOFF PASS, 30 checks; own checks pass | met |

The first plan counted 38,000 cells, about 3,000 of them for the layout.
Synthesis gives 43,623 at a twiddle width of 12, mostly for the flops of the
packet port and the tracker (`runs/place_twiddle_width.rst`), and the layout
adds about 18,000, two thirds of them for the slew and load limits at ss
(`runs/12_repair_cells.rst`). The clk_dsp tree reaches the registers 3.89 ns
after the pin at ss, with 0.37 ns of skew, through a trunk of its own
(`runs/10_clock_trunk.rst`), and power on the workload is 122.9 mW.

## Status

Revision A is **signed off**: the sign-off command gives SIGNOFF PASS on the
routed layout, and the project's own checks (floorplan and scan targets,
scan shift, the four-state check after reset on RTL and netlist, SRAM pin
slew) pass on the same layout. `make signoff` from a fresh clone gave the
same result and the same figures. The RTL and the outline are frozen (the
specification, section RTL freeze), and the outline is a locked goal of
sign-off: die_area_um2, the bounding box, at most 4,421,300 um2.

Closed:

- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the verification plan (`doc/verification.rst`) and the integration notes
  (`doc/integration.rst`).
- The full RTL, the bit-accurate reference model and its tests, five unit
  testbenches and the top-level testbench, whose six runs pass with both
  throughput figures at 2,304 cycles. Coverage is 99.5% of lines and 99.4%
  of branches, and the mutant check catches 26 of 30 over all modules and 18
  of 20 in control logic.
- The flow from synthesis to GDS: scan chains, clock trees, routing, fill,
  equivalence of the placed netlist with the RTL, the scan shift simulation
  and the four-state check after reset.
- The hand-off views (`make views`, checked by `make check-views`): abstract,
  Liberty at ss, tt and ff, SPEF at each corner, hand-off SDC, netlist and
  GDS, described in the integration notes.

Open:

- Revision B, the moved notch edge.
- The timing models cover the functional mode only.

## Using the repository

The landing checks are run by

    make check

which runs the reference model's tests, sign-off's function checks (lock,
design, bench, coverage, mutants), the flow through placement, the floorplan check on
the placed layout and on a seeded bad one, the equivalence proof,
sign-off's early run and the four-state check after reset with its bad case,
and ends with one line that counts them. `.ci/run`
installs what they need and calls it.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains |
| `make gds` | every stage to the GDS |
| `make signoff` | every stage from a clean checkout, the sign-off command, then the project's own checks (about 25 minutes) |
| `make views`, `make check-views` | the hand-off views and their check |
| `make unit` | the five unit testbenches |
| `python3 tests/cases/bench/generate.py` | regenerates the bench's expected values from the model |

Sign-off is the installed `signoff` command, configured in
`signoff/mouflon_trk.toml` with the specification's limits in
`signoff/mouflon_trk.limits.toml`; the project needs it and writes none of
its checks. The design tools and which step each runs are listed in
`tools/README.rst`. The runs that decided something are recorded in `runs/`.
