Release 1.4: both revisions laid out again on the mended RTL
=============================================================

Five faults of the RTL were seen at the block's ports with input that the interface specification
allows: the TRACK registers stored their ignored bits, the timing discriminator was the carrier
angle with pilots in one half of the band, a pull-in ended by clearing ACTIVE let the next one start
at once, an update could use two values of one TRACK register, and a channel handed over with t
after the symbol start could not pull in. The mends are in commits ``3bc74db`` and ``842f157``, the
model's in ``ed6fa40``, the bench's runs timing, gap and races in ``9352f07`` and ``70ff18f``. This
record lays both revisions out again on the mended netlist, once, from synthesis for revision A and
by revision B's ECO on revision A's new database. Figures are the flow's own at ss after the routed
balance at 8 layout threads, unless marked as sign-off's.

The netlist
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - mended RTL
   * - synthesized cells
     - 43,727
     - 42,909
   * - cells counted by sign-off's size check (buffers and ties aside), bound 57,000
     - 43,479
     - 42,699
   * - registers
     - 9,921
     - 9,821

The TRACK registers lose 40 flops. The pull-in gap's 5-bit count of period ticks takes the place of
the 32-bit period E, the latest job's period and their compare, 60 flops fewer. The hold of a TRACK
write, the timing discriminator's test and the signed tau add gates only.

Revision A's clk_dsp taps
-------------------------

The first layout of the mended RTL, made while the gap's count was still 18 ticks, came to clk_dsp
clock pins from 4.490 to 4.947 ns, mean 4.765 ns,
against 3.942 to 4.173 ns in release 1.3. Every tap had been padded to one late tap, the pilot
tracker's bank gates of the north-east band's second column (middle 4.724 ns, its pins from 4.563 to
4.885 ns). The bank gate ``u_pilot.u_buffer.u_cg_present`` stood at its registers in the north edge
strip, at (2,200, 1,691) um, a group of one sink in the north edge region. The tree step lets a group of fewer than 10 sinks share the tap of its source's nearest
column, and that column's tap stood at (1,897, 1,077) um, so the gate hung on 1,100 um of wire.

A group now shares only with a column whose centre lies within that column's tap width, and
otherwise keeps a tap of its own (``flow/clock_trunk.tcl``, commit ``67028be``, FLW 84). On the final
RTL two groups of revision A keep their own taps, the rotator's in the elbow (796 um from the nearest
column) and the capture's along the north edge (731 um), and the clock pins come to 4.075 to 4.309
ns, mean 4.210 ns.

.. code-block:: text

   FLW-0084 u_cg_rotator_elbow_1 keeps a tap of its own, 796 um from the nearest column
   FLW-0084 u_cg_capture_north_edge_0 keeps a tap of its own, 731 um from the nearest column
   FLW-0099 clk_dsp clock pins at ss: 8576, 4.075 to 4.309 ns, mean 4.210 ns

Sign-off reads an insertion of 4.009 ns and a skew of 0.281 ns, against 3.872 and 0.220 ns in
release 1.3 and bounds of 3.89 and 0.37 ns, so the insertion target is missed by 0.12 ns. The taps
that set the aim are four at about 4.21 ns in the balance's first round, against a median tap of
4.061 ns: the rotator's tap along the north edge (164 sinks over 780 um of the strip, behind a chain
of 1,594 um and two trunk buffers, where release 1.3's chain was 1,071 um), the rotator's second
column of the north-east band (1,598 um, two buffers), the root's second column of the west leg,
and the acquisition gate's first column of the north-east band. The mended netlist moved the
rotator's north edge registers further from the hub. Narrower tap columns along the north edge,
which would split that tap, were tried in release 1.3 (run record Release 1.3: revision B's clock
slew, and the attempts on its clock, power and area, trial e20) and cost 7,406 um2 and revision B's
routing, so they were not tried again.

Revision B's routing
--------------------

Revision B's first layout on the mended netlist stopped in the routing step. Its global routes ask
up to 147% of what detailed routing can fill at the notch's inner corner (140% in release 1.3), with
no gcell edge short. The first detailed route was clean, but routing the 84 detoured nets again
left 52 violations (47 shorts, 5 spacing) between (1,242, 950) and (1,267, 968) um, and the
extraction refused the layout with them. The incremental global route of those 84 nets had left an
overflow of 497 before the detailed router started on them.

After a step routes some nets again, the nets left in violations are now taken up and routed again,
ahead of all others, for up to three rounds (``flow/route.tcl``, ``eco/reroute.tcl``). One round
cleared the 52 (58 nets). Revision B's own step that routes again the 57 nets within a tenth of the
slew limit then left 25 violations, and one round cleared those too (37 nets). The balance's hold
and setup repair, which routes its changed nets again, then left 3 shorts at the same corner, so the
rounds follow it too (``flow/route_violations.tcl``, sourced by the three steps); they cleared them.
Revision A, whose routes have no violations at any of these steps, is byte for byte the same with the
rounds.

The balance's last step sizes up the clock drivers of register clock pins over 0.21 ns of slew at
ss. On revision B an SRAM's clock pin was over it, and its buffer, which the tree step holds beside
the SRAM, could not be resized, which stopped the step. The SRAMs' clock pins are now left
out, since sign-off's limit is on registers (``flow/balance_hold.tcl``). Revision A's layout does not
change.

Revision B's clock
------------------

Revision B's clk_dsp clock pins came to 4.359 to 5.113 ns at ss in the flow's measure before the
balance's repairs, mean 4.696 ns, against 4.075 to 4.309 ns on revision A. Its taps' middles in the
balance's first round run from 4.145 to 4.790 ns, median 4.371 ns (revision A: median 4.061 ns). The
latest are four taps along the north edge, each with a wide spread inside it: the root's second
north-edge tap from 4.229 to 4.941 ns, the root's first from 4.457 to 4.867 ns, and the transform
gate's two from 4.546 to 4.780 and 4.580 to 4.741 ns. At the tree step the root's two north-edge
taps were estimated at 3.285 and 3.280 ns, against 3.382 and 2.996 ns on revision A. The root's second north-edge tap stands at (1,952, 1,697) um,
and its leaf tree, built by the tree step on revision B's placement, reaches from x = 1,073 to
2,483 um and down to y = 1,237 um, well into the north row. Why revision B's north-edge columns take
in sinks that far was not found in this release; on revision A the same tap's registers arrive
within 0.05 ns.

Sign-off
--------

Sign-off with ``--record`` of both layouts (``signoff run signoff/mouflon_trk.toml --record`` and
``signoff/mouflon_trk_b.toml --record``, 6 cores each):

.. code-block:: text

   SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst rebuffer16930/A 0.9357 ns (at most 0.75)
   SIGNOFF FAIL mouflon_trk_b (not signed off): 30 passed; failed: electrical

.. list-table:: Sign-off figures, release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - A, 1.3
     - A, 1.4
     - B, 1.3
     - B, 1.4
   * - setup slack at ss, ns
     - +0.545
     - +0.627
     - +0.452
     - +0.203
   * - hold slack at ff, ns
     - +0.063
     - +0.066
     - +0.075
     - +0.071
   * - clk_dsp insertion and skew at ss, ns
     - 3.872, 0.220
     - 4.009, 0.281
     - 4.085, 0.634
     - 4.473, 0.716
   * - power on the workload, mW (clock)
     - 108.48 (25.92)
     - 107.84 (25.45)
     - 111.55 (28.17)
     - 112.13 (28.82)
   * - cell area, um2
     - 660,371
     - 656,583
     - 681,669
     - 672,121
   * - placed cells, taps and fill aside
     - not read
     - 61,311
     - not read
     - 60,210
   * - IR drop
     - 0.62%
     - 0.62%
     - 0.66%
     - 0.67%
   * - slowest register clock pin at tt, ps
     - 120.6
     - 102.9
     - 127.7
     - 127.2

Revision A's own floorplan check passes (utilization 47.0% at placement, bands 53.8% and 53.6%).
Revision B's fails on its north-east band, 60.0% of 290,351 um2 against at most 60%, with the elbow
at 59.2% and the fullest 100 um bin at 69.8%. The starting utilization is 41.3% of the free area on
revision A (523,568 um2 after the scan swap) and 45.97% on revision B, under the 41.5% and 46% asked,
since the mends took 100 flops out; the specification's RTL freeze section keeps the frozen outline
for a netlist down to 38%.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``89feda5``, then ``make views
check-views``, took 93 and 96 minutes at 8 cores beside other runs. It built both layouts byte for
byte as recorded (final DEF md5 ``b3f469be`` on revision A, ``bbb0d5b3`` on revision B).

.. code-block:: text

   SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL mouflon_trk_b (not signed off): 30 passed; failed: electrical, record; not applicable: levels, faults
   FAIL  check-floorplan-b
   pass  check-floorplan, check-scan, check-x, check-x-netlist, sram-pin-slew, check-scan-b,
         check-x-netlist-b, sram-pin-slew-b, compare-revisions, compare-revisions-bad

Revision B's record check failed too, because that commit still held release 1.3's figures for
revision B; its recorded figures were committed after it. The views of both revisions pass their
check: the functional models give clk_dsp insertion at ss of 3.54 to 4.06 ns on revision A and 3.56
to 4.57 ns on revision B, and the check's slack into ``smp_data[0]`` at ss is 6.318 and 6.026 ns.

Left open
---------

- Revision B is not signed off: 11 pins over the slew limit at ss (pending row
  ``mouflon_trk_b:electrical:slew/*``), and its north-east band over 60% (pending row
  ``check-floorplan-b``). Its setup slack, +0.203 ns, is under the 0.3 ns asked.
- clk_dsp insertion: 4.009 ns on revision A against 3.89 ns, and 4.473 ns with a skew of 0.716 ns
  on revision B against 3.92 and 0.38 ns, for the causes above.
- Revision B's notch corner at 147% of what detailed routing can fill.
- Power and cell area: 1.3% and 1.2% over release 1.2 on revision A, 4.7% and 1.6% on revision B,
  against 1%.
- The cell count: 61,311 placed cells on revision A against the planned 38,000.
- Not tried: a slew repair after routing for revision B, and the cause of revision B's wide
  north-edge leaf trees.
