Release 1.3: the notch corner on the new outline
=================================================

The outline of release 1.3 (run record Release 1.3: the outline) takes 38.08 um out of the elbow
and 19.04 um out of the band over the notch, so the notch's inner corner gets fuller. Run record 27
found its cause: the pilot tracker's datapath lies across the corner, between the channel state
memory in the west leg and the units over the notch, and its own nets make most of the crossings
there. This record tries to keep the datapath on one side of the corner, and also records how
revision B's bands were brought back under their limit on the smaller outline. The figure that
the target names is the router's own: the warning after a global route that gives how much of the
die asks for more than detailed routing can fill, and the fullest spot. The router gives only the
fullest spot of the die, so the corner's figure is known only where the corner is that spot, and a
route with no such warning has no spot over 100%.

All runs are of the flow at 8 layout threads (4 or 5 where two ran side by side), on the frozen
netlist. ``make corner-nets`` and ``make corner-nets-b`` read each global routing stage as run
record 27 describes.

The region
----------

Flat synthesis names only the datapath's 1,064 registers. ``hold_pilot_datapath`` (commit
``5642dc1``, ``flow/common.tcl``) also finds its logic as the fan-in cones of those registers, less
every cell that also feeds another register, a macro or a port: 7,390 cells and 77,252 um2 at the
placement. A region and group hold them through global placement, and the region is taken away
before the repairs and the clock tree, whose buffers join no group and would be legalized out of
it. The placer treats the region as a fence, so its size sets the datapath's own density.

.. list-table:: Trials at global routing (revision A, and revision B on that revision A)
   :header-rows: 1

   * - trial
     - region
     - A: crossings, edges over capacity (H / V), fullest spot
     - B: crossings, edges over capacity (H / V), fullest spot
     - B's bands and fullest bin at placement
   * - release 1.2 (run record 27)
     - none
     - 6,141, 289 / 107, no spot over 100%
     - 13,842, 379 / 438, 135% near (1242, 966)
     - 56.1%, 57.2%, 65.6%
   * - new outline, no region
     - none
     - 7,843, 339 / 146, no spot over 100%
     - 19,089, 539 / 488, 149% near (1255.8, 924.6)
     - 60.8%, 61.4%, 70.3%
   * - F1
     - elbow, x 563 to 1,160 um, sized at 0.55
     - 14,755, 410 / 421, 150% near (869.4, 910.8), 44 edges short of free tracks
     - not built
     - not built
   * - F2
     - over the notch, x 1,366 to 1,993 um, y 960 to 1,184 um, sized at 0.55
     - 212, 13 / 3, 161% near (1766.4, 1255.8)
     - 15,818, 440 / 422, 138% near (1297.2, 952.2), then 161% near (1766.4, 1255.8)
     - not read
   * - F3
     - over the notch, x 1,366 to 2,133 um, sized at 0.45
     - 109, 7 / 1, no spot over 100%
     - 5,944, 272 / 84, 143 to 165% near (1766.4, 1255.8)
     - 54.3%, 66.4%, 76.8%
   * - F3, B holds the region at 0.60
     - as F3
     - as F3
     - 270% near (1766.4, 1255.8), 1,442 edges short; stopped
     - not read
   * - F3, B holds the region at 0.45 and keeps A's north strip
     - as F3
     - as F3
     - 364% near (1656.0, 1255.8), 2,413 edges short; stopped
     - 52.8%, 62.7%, 72.3%

F1 put the datapath in the elbow, where it pushed the port's registers and the correlator's lane 0
towards the corner instead, and the crossings there doubled. F2 and F3 keep the datapath over the
notch, clear of the corner by 100 um and above revision B's strip, and revision A's corner is then
almost empty: 109 crossings against 7,843, and with F3 no spot of the die asks for more than
detailed routing can fill. Sign-off's timing, layout and deck groups passed on F3's revision A with
setup +0.325 ns and hold +0.054 ns, 106.00 mW (25.15 mW of it clock) and 657,354 um2 of cells.

Revision B is where F3 fails. Its band over the notch is 290,351 um2, and the region takes 172,000
um2 of it. The cells that revision B moves out of its strip are then the other units' cells of
revision A's band under the region, and the incremental placement can put them only into the
elbow, which came to 66.4% at placement against 60%. Holding the region on revision B as well
packed the band over the notch round the gap between the symbol buffers until global routing failed
there. The region also moved the latest tap of the clk_dsp trunk: the clock pins' mean arrival at
ss came to 4.722 ns in the flow's own measure against 4.246 ns without it, and sign-off read an
insertion of 4.496 ns (bound 3.89 ns).

None of the three trials meets the corner target on revision B without breaking its bands, its
global routing or the clock, so the release flow places the datapath freely, as before, and the
region stays in the history (commit ``5642dc1``, taken out again in the next commit). The corner
target stays open: revision B's fullest spot is the corner, at 140% of what detailed routing
can fill, with no gcell edge short of free tracks in any route and clean detailed routing (figures
of the release layout are in the README). A fix at the cause needs room over the notch for the
datapath on revision B as well, which the new outline's band over the notch no longer has.

Revision B's north strip
------------------------

Revision B's placement blocks the strip between the north row and the north edge and places its
cells again (run record Release 1.2: closing revision B with the bank gates). On the new outline
revision A's own placement puts 1,237 cells, about 25,000 um2, into that strip, against 13,784 um2
on the earlier outline. Placed again, they took revision B's bands over their limit even without
the region. Revision B now keeps revision A's cells in the strip where they stand, fixed through
its global placement, and the blockage keeps out what revision B places.

.. list-table:: Revision B's north strip, without the region
   :header-rows: 1

   * - strip cells of revision A kept
     - bands at placement, fullest 100 um bin
     - global routes
   * - none (release 1.2's rule)
     - 60.8%, 61.4%, 70.3%
     - no edge short; fullest 149% near (1255.8, 924.6)
   * - all 1,237
     - 58.6%, 59.7%, 68.6%
     - first route clean, then 221% near (2401.2, 1504.2) and 1,775 edges short after the repairs
   * - 617, west of the notch's west edge
     - 60.0%, 60.2%, 69.7%
     - no edge short in any route; fullest 139 to 148% near (1255.8, 924.6)
   * - 838, west of the gap between the symbol buffers (x = 1,733.3 um)
     - 59.7%, 59.8%, 69.6%
     - no edge short in any route; fullest 136 to 148% near (1255.8, 924.6)

These four ran on the revision A of the trials, with the clk_dsp tap columns of release 1.2. On the
release layout, whose revision A has narrower tap columns (run record Release 1.3: closing both
revisions on the new outline), the same rules gave:

.. list-table:: Revision B's north strip on the release layout's revision A
   :header-rows: 1

   * - strip cells of revision A kept
     - bands at placement, fullest 100 um bin
     - global routes
   * - 834, west of the gap between the symbol buffers
     - 59.8%, 60.0%, 69.3%
     - 496% near (82.8, 1200.6) and 2,736 edges short after the repairs, beside ``u_bank0``'s west
       edge; stopped
   * - 526, from x = 512 um (the first gap of the north row) to the gap between the symbol buffers
     - 60.0%, 60.8%, 70.4%
     - no edge short; fullest 144 to 150% near the corner
   * - 668, from x = 280 um
     - 60.0%, 60.1%, 70.1%
     - no edge short; fullest 135 to 146% near the corner
   * - 722, from x = 200 um
     - 59.9%, 60.2%, 70.6%
     - no edge short; fullest 132 to 143%
   * - 760, from x = 100 um
     - 60.0%, 60.0% (over by less than 0.05), 70.2%
     - no edge short; fullest 134 to 146% near the corner
   * - 793, from x = 71 um (``u_bank0``'s halo)
     - 59.9%, 60.0% (over), 69.7%
     - edges short after the repairs; stopped
   * - 746, from x = 130.5 um (50 um east of ``u_bank0``'s west edge), the release rule
     - 59.9%, 60.0%, 71.1%
     - no edge short; fullest 135 to 143%, last near (1255.8, 924.6)

At both ends the strip reaches the band only through the narrow channels beside the row's end
macros, and the repairs on kept cells there filled those channels. The flow keeps the cells from 50
um east of ``u_bank0``'s west edge to the gap between the symbol buffers. Two runs of incremental
placement to 3% and 2% overflow, in place of 5%, gave the same bands. Revision A's fullest bin is
now 64.6% of its free sites (61.6% on the earlier outline), so the bins' rule of review finding B4,
nine tenths of revision A's fullest, gives 71.8%, which the check rounds to 72% as it rounded 68.9%
to 69%. Revision B's bands stand within 0.1 point of their limit, so any change on revision A can
take them over it.

Not checked
-----------

The F trials were judged at global routing, and only F3 was routed and read by sign-off (revision
A, groups timing, layout and decks). The corner's figure on revision A is not given by the router
when no spot passes 100%, and on revision B only where the corner is the fullest spot.
