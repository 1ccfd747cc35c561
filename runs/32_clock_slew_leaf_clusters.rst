Release 1.3: revision B's clock slew, and the attempts on its clock, power and area
==================================================================================

Run record Release 1.3: closing both revisions on the new outline left revision B unsigned, with
sign-off's clocks group failing on 8 register clock pins at 151.5 ps of slew at tt (limit 150), and
left open four targets: revision B's clk_dsp insertion (4.085 ns against 3.92) and skew (0.634 ns
against 0.38), and power and cell area on both revisions, 1.9% and 1.8% over release 1.2 on revision
A against 1%. This record fixes the clock slew, gives the causes of revision B's insertion and skew,
and records each attempt of this release on those targets, failed ones too. Unless a line says
otherwise, figures are the flow's own at ss after the routed balance, at 8 layout threads, and
sign-off figures come from ``signoff run ... --only timing`` or ``--only power`` on the layout named.

Revision B's clock slew
-----------------------

The 8 pins are the clk_sys registers of the input FIFO's read pointer synchronizer and the framer's
ready flag, all behind one leaf buffer of clk_sys (``clkbuf_leaf_17_clk_sys``, a clkbuf_4 with 8
loads): 151.5 ps at tt, 0.243 ns at ss on sign-off's extraction. Revision A's slowest register clock
pin had 120.6 ps at tt and 0.187 ns at ss. The balance's last step (``flow/balance_hold.tcl``, commit
``07c7f00``) now sizes up any clock driver of a register whose clock pin sees more than 0.21 ns at ss
on the balance's extraction (150 ps at tt at those pins' ratio of 1.6, less an eighth), along the
balance's clock buffer sizes, and warns where the largest size is not enough.

- Revision A: no pin over the bound; its final layout is byte for byte that of run record 31.
- Revision B: two leaves of clk_sys go from clkbuf_4 to clkbuf_8. Sign-off's timing groups on that
  layout pass, with the slowest register clock pin at 127.7 ps at tt. Setup +0.452 ns, hold +0.075
  ns, insertion 4.085 ns and skew 0.634 ns are as before.

Causes of revision B's insertion and skew
-----------------------------------------

An own scratch script read every clk_dsp register clock pin of run record 31's revision B at ss on
sign-off's extraction, with the clock tap and bank gate above it: 8,660 pins from 3.981 to 4.647
ns, mean 4.289 ns (the flow read 3.981 to 4.646 ns).

- **Skew.** One bank gate, ``u_sched.g_entry[3]``, holds both ends: its 39 registers sit from 3.981
  to 4.647 ns. Its gate stands 185 um from its farthest group, under the 200 um at which the tree
  step gives a gate a drive buffer, so the gate drives its five clkbuf_16 group buffers itself. The
  repairs of the tree step and of the global routes then put five buffers (buf_2, buf_6, buf_2 and
  two buf_1) in two levels between the gate and those groups, and the groups' arrivals came to 3.98,
  4.28, 4.28, 4.62 and 4.65 ns. The balance evens out gates and taps but does not see inside a
  gate's net. On revision A the same gate has one buf_8 beside it from the same repairs, and its
  groups arrive within 0.03 ns. Without that gate revision B's pins span 4.093 to 4.541 ns: the
  rotator's rate gate (4.374 to 4.541 ns) and the tap of the root's second column along the north
  edge (from 4.093 ns).
- **Insertion.** Sign-off's insertion is the mean arrival, and the balance pads every tap up to the
  latest tap's earliest middle. On revision B that aim was 4.275 ns in the first round, against
  4.049 ns on revision A. The taps that set it are the acquisition gate's second column of the west
  leg (55 registers from y = 188 to 938 um) and the rotator's second column along the north edge.
  That column's 109 registers lie in two groups from x = 1,708 to 2,517 um, and the tap stands at
  the register nearest the middle of their extent, which is at the south-west end, 1,090 um from the
  farthest one.

Attempts on revision B's clock
------------------------------

Earlier ones are in run record 31: tap columns of 450 um (kept), and the trunk path search that
counts the notch (kept). The column of gaps east of the west leg's second row (not kept) is in that
record's closing figures.

.. list-table:: Attempts of this record on the clock
   :header-rows: 1

   * - trial
     - change
     - revision A
     - revision B
     - outcome
   * - e15
     - tap at the register from which the farthest register of the column is nearest
     - pins 3.951 to 4.248 ns, mean 4.124 ns (4.066 ns kept)
     - the rotator's north-edge tap moved east and its trunk chain grew to 2,017 um with three
       buffers; taps' middles before the balance 4.667 to 5.488 ns (3.964 to 4.459)
     - rejected, stopped before B's balance
   * - e16
     - e15 and a gap column east of the west leg's second row
     - pins 4.031 to 4.284 ns, mean 4.162 ns
     - not finished, stopped once e15 had shown B
     - rejected
   * - e19
     - leaf clusters within 100 um in place of 60 um (at most 24 sinks, as before)
     - pins 3.915 to 4.261 ns, mean 4.047 ns; sign-off: insertion 3.854 ns, skew 0.330 ns
     - pins 4.256 to 4.593 ns, mean 4.402 ns; sign-off: insertion 4.192 ns, skew 0.320 ns (within
       0.38), but setup -0.769 ns (below)
     - rejected for revision B's setup
   * - e20
     - e19, and columns of 650 um along the north edge in place of 1,300 um
     - pins 3.911 to 4.157 ns, mean 4.036 ns; 7,406 um2 more cell area than e19, setup +0.356 ns
     - detailed routing left 34 shorts, which stopped the flow's extraction after routing
     - rejected
   * - e21
     - in each balance round but the last, where repairs left two or more levels of their own
       buffers between a bank gate and its group buffers, those buffers give way to one clkbuf_16
       beside the gate (a trial copy of ``flow/balance.tcl``, on the flow of commit ``f1dc155``)
     - no such gate; the final layout is byte for byte the released one
     - only ``u_sched.g_entry[3]`` (5 buffers); pins 4.094 to 4.541 ns, mean 4.294 ns; sign-off's
       timing groups pass: insertion 4.089 ns, skew 0.426 ns (0.634 released), setup +0.453 ns, hold
       +0.064 ns
     - better, still over 0.38 ns; made after the release run, so not in this release

Attempts on power and cell area
-------------------------------

The cell causes (``make cell-causes``) of run record 31's revision A, against the same script run on
release 1.2's final revision A, give the largest parts of the 11,376 um2: 13,015 um2 more of slew and
load buffers while spreading (46,558 against 33,543), 2,510 um2 more at placement, 1,335 um2 more hold
buffers and 868 um2 more clock tree, less 8,436 um2 of setup repeaters and 3,593 um2 of rebuilt logic. Sign-off's power by
instance gives the clock tree's leaf buffers 12.83 mW, 1,147 of them for 8,660 registers (7.5 a
buffer, where a cluster may take 24), against 1.39 mW for all 274 balance pads.

.. list-table:: Attempts on power and cell area, revision A
   :header-rows: 1

   * - trial
     - change
     - cell area (flow, design area with macros)
     - power, timing
     - outcome
   * - kept flow
     - 
     - 2,500,795 um2; sign-off 660,371 um2 of cells
     - sign-off 108.48 mW, 25.92 mW of it clock; setup +0.545 ns
     - power and area 1.9% and 1.8% over release 1.2
   * - e18
     - global placement keeps only its second repair pass (``-keep_resize_below_overflow 0.2``)
     - 2,499,625 um2 (-1,170)
     - flow's setup -0.862 ns on the global routes (+0.431 kept) and +0.172 ns at the end (+0.411);
       clock pins mean 4.359 ns
     - rejected
   * - e19
     - leaf clusters within 100 um
     - 2,492,773 um2 (-8,022); sign-off 652,349 um2 of cells, within 655,485
     - sign-off 106.28 mW, 23.95 mW of it clock, within 107.57; 744 leaf buffers; setup +0.501 ns,
       hold +0.063 ns
     - met both targets on revision A; rejected for revision B
   * - e20
     - e19 with north-edge columns of 650 um
     - 2,500,179 um2
     - not run at sign-off
     - rejected (above)

On e19's revision A, ``signoff run signoff/mouflon_trk.toml --record`` passed 27 checks and failed
drc and lvs only because that build had no GDS of revision A (the trial ran the flow to the final
DEF); its power, area and slack figures are the ones above.

Revision B on e19 starts from that revision A. Its bands at placement fell to 59.6% and 59.4% and its
fullest bin to 69.7%, and its clock met the skew bound, but its global routes already missed setup by
0.946 ns, and sign-off's timing groups read setup -0.769 ns on 43 endpoints, all of the acquisition
peak's pair sum, and two pins over the slew limit (0.817 and 0.766 ns against 0.75). The path runs
from ``u_acq.u_peak.u_magnitude_hi.magnitude[1]`` at x = 1,543 um to the pair sum's adder at
x = 680 um, through ten repair buffers (a clkbuf_1 among them) that take 2.7 ns, and its launch clock
is 0.47 ns later than its capture clock before the balance. The same registers stand in the same
places on the kept revision B, whose global routes met setup by +0.171 ns. The flow's setup repair on
the failing paths after the balance changed two cells and left -0.788 ns. An own scratch trial took
out the 141 repair buffers on revision B's paths under 0.3 ns and repaired again on placement
estimates: the estimate came to +0.010 ns, short of the 0.3 ns margin, with 4,645 cells added or
resized, and it was not taken further. So the flow keeps leaf clusters of 60 um (commit ``b8db92e``
reverts ``46f4f37``), and power and cell area stay over their targets on both revisions.

Revision B's sign-off
---------------------

``signoff run signoff/mouflon_trk_b.toml --record`` (8 jobs) on the layout of commit ``07c7f00``'s
flow, whose revision A is run record 31's, passed every check and wrote revision B's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   figures: ... cell_area_um2=6.8167e+05 wire_length_um=3.5182e+06 power_mw=111.55 period_ns=12.207
     setup_slack_ns=0.45155 hold_slack_ns=0.075499 ...
   SIGNOFF PASS mouflon_trk_b: 31 passed; not applicable: levels, faults, record

.. list-table:: Revision B against the release's targets
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - setup at ss, func; hold at ff
     - +0.399 ns; +0.080 ns
     - +0.452 ns; +0.075 ns
     - at least +0.3 ns; positive
   * - clk_dsp insertion and skew at ss
     - 3.753 ns, 0.253 ns
     - 4.085 ns, 0.634 ns
     - at most 3.92 ns and 0.38 ns (open)
   * - slowest register clock pin at tt
     - 
     - 127.7 ps
     - at most 150 ps
   * - power, clock share
     - 107.05 mW, 24.34 mW
     - 111.55 mW, 28.17 mW
     - at most 108.12 mW (open)
   * - cell area
     - 661,706 um2
     - 681,669 um2
     - at most 668,323 um2 (open)
   * - static IR drop
     - 0.64%
     - 0.66%
     - 3%

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``a2fd6cf`` (with the locked
files beside it, 8 layout threads and 8 sign-off jobs) built both layouts from synthesis, byte for
byte those of the record runs (the final DEFs' checksums are equal), and took 64 minutes; ``make
views`` and ``make check-views`` on the same build took 3 minutes more:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults
   pass  check-floorplan
   pass  check-scan
   pass  check-x
   pass  check-x-netlist
   pass  sram-pin-slew
   pass  check-floorplan-b
   pass  check-scan-b
   pass  check-x-netlist-b
   pass  sram-pin-slew-b
   pass  compare-revisions
   pass  compare-revisions-bad

The figures equal the recorded rows of ``runs/signoff.csv``. The views' check passed every item on
both revisions; the integration notes give its slack and the models' clock figures.

Not checked
-----------

The trials e15, e16, e18 and e20 were judged on the flow's figures alone, and e21 on sign-off's
timing groups; its revision B was not run through the rest of sign-off or the own checks. The own checks were not run
on any trial; on the kept layouts they ran in the release run. Revision B of e19 was not run at sign-off beyond its timing groups. The clock figures
of the causes above come from an own scratch script that is not in the repository.
