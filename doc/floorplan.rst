Floorplan, clocks and constraints
=================================

The block is an L whose notch, the south-east quarter, holds the decimation filter. Eight SRAMs
line the outer edges in three rows, and the logic fills two bands between them: the north-east band
over the notch and the elbow at the inner corner. The floorplan script computes the outline from the
synthesized netlist on every run, so the figures below are those of the current RTL and will move
until the outline is frozen with it.

Outline
-------

The width is set by the north row of macros (review finding R12). The row holds ``u_bank0`` and
``u_bank1`` standing upright (397.5 um wide) and ``u_sb0`` and ``u_sb1`` lying flat (683.1 um wide),
with 70 um gaps between them and at both ends, and a 10 um halo beyond each end gap. That makes
2,531.2 um, which the script rounds up to a whole number of site pairs, 2,531.84 um, so that the
notch's west edge falls on the site grid.

The height follows from the 42% rule. The free area is the L's area less the macros and a 10 um
halo round each, and the scan-inserted standard-cell area must be 42% of it. The script sums the
netlist's cells with each flip-flop counted at the area of its scan twin, since the scan swap comes
after the floorplan. With the L taking three quarters of the bounding box,

  H = (A_cells / 0.42 + A_macros + A_halos) / (0.75 W)

which is then rounded up to a whole number of row pairs, so that the notch's top edge falls on a row
boundary. If the macro rows did not fit in that height, the script would raise it and warn, and the
floorplan check would then fail on utilization.

.. list-table:: Outline of the frozen netlist (release 1.3)
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after the scan swap
     - 530,827 um2 (43,735 cells from synthesis, with the bank gates)
   * - macro area, eight SRAMs
     - 1,819,739 um2
   * - halo area
     - 157,396 um2
   * - height by the rule
     - 1,706.80 um, rounded up to 1,708.16 um
   * - bounding box W by H
     - 2,531.84 by 1,708.16 um, 1.48:1, 4,324,788 um2
   * - notch
     - 1,265.92 by 854.08 um
   * - free area
     - 1,266,456 um2
   * - utilization at the floorplan
     - 41.9%
   * - revision B strip
     - 100.04 um, 37 rows of 100.64 um

Release 1.0's netlist (43,631 cells, 558,267 um2 after the scan swap) set an outline of 2,531.84 by
1,746.24 um, which releases 1.0 to 1.2 kept. Area recovery and the bank gates then took the netlist
down to 39.7% of that outline's free area, so release 1.3 derives the outline again from the frozen
RTL's netlist. The width does not change, since the north row sets it. The 38.08 um of height that
the rule takes back comes out of the elbow, between row B and the north row, and half of it out of
the band over the notch, whose top edge moves down by 19.04 um.

For revision B the notch's top edge moves north by a tenth of the free area over W/2, 100.04 um at
these figures, which revision B rounds up to 37 whole rows. Its strip ends at y = 954.72 um, and the
lowest macro over the notch, ``u_sb0``, starts 291.9 um higher with its halo, so no SRAM sits in it. The floorplan script stops with an error
if a macro or its halo reaches into the notch or the strip.

A non-rectangular die
~~~~~~~~~~~~~~~~~~~~~

OpenROAD takes the L as a polygon die and core (``initialize_floorplan -die_area`` and
``-core_area`` with six corners). It cuts the rows out of the notch, writes the polygon to the DEF's
``DIEAREA``, and the tap, power grid, placement and pin steps all respect it. Sign-off's early run
reads that DEF and passes its placement check on it. We found two details on the way. The met1
rails of a row that starts exactly on the notch's top edge were dropped as lying partly outside the
die, so the core keeps two row heights and twelve sites inside every die edge. The detailed router
counts the notch as an obstruction, so a pin touching the notch edge is a short, and the sample
pins stand 0.3 um back from it. A small test layout routed clean that way.

Macros
------

Each SRAM is found by query, as the one macro under its wrapper instance, and placed on the site
and row grid with its position computed from the outline. The banks' port edges face the gaps of
the north row, with both read ports in the gap between the banks, where the butterfly takes one
element from each. The symbol buffers turn their read edges south, towards the rotator. In the west
leg the lane 1 edges of row A and the busy edges of row B face north.

.. list-table:: Macro placement (lower left corner, um)
   :header-rows: 1

   * - instance
     - macro
     - place
     - x
     - y
     - orientation
   * - u_bank0
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - north row
     - 80.50
     - 1,232.16
     - MXR90
   * - u_bank1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - north row
     - 547.86
     - 1,232.16
     - R90
   * - u_sb0
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - north row
     - 1,015.22
     - 1,294.72
     - MX
   * - u_sb1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - north row
     - 1,768.24
     - 1,294.72
     - MX
   * - u_replica
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - west leg, row A
     - 34.96
     - 35.36
     - R0
   * - u_sync
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - west leg, row A
     - 758.08
     - 35.36
     - R0
   * - u_pilot_map
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - west leg, row B
     - 34.96
     - 492.32
     - R0
   * - u_chan_state
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - west leg, row B
     - 530.38
     - 492.32
     - MX

The north row stands 35 um below the north edge, and both west leg rows start 35 um from the west
edge, with row A 35 um above the south edge and row B 40 um above row A. The west leg uses 40 um
gaps, because row A with 70 um gaps would reach into the notch. That leaves the elbow band 293 um
deep between row B and the north row, and the north-east band 422 um deep between the symbol
buffers and the notch.

Every macro has a 10 um halo, in which the tap step cuts the rows. The gaps between the macros of a
row, and the channel between rows A and B, carry soft placement blockages, which keep global
placement out of them. They hold the pin cells, which the placement step puts there itself before
global placement: the inv_16 at each address and mask pin (review finding R11), the register behind
it, and every register that loads from a read data pin or drives a write data pin directly. The
strips along the die edges take logic as well. In a trial on an earlier netlist with them closed,
the bands of logic reached 61% and 66% at the first placement, over the 60% of review finding R10.

Row A ends 28 um short of the notch. Logic that global placement put into the strip beyond
``u_sync`` could leave it only northwards through the strip's own 12 um of rows, and global routing
then failed there with 247 nets against 124 tracks. The strips between the west leg and the south
and west die edges had a milder form of the same fault: their logic reached the elbow only round a
macro, by detours of over a millimetre that broke the slew limit at ss. These three strips are kept
for pin cells as well. With them closed the bands stand at 52.5% (north-east) and 54.3% (elbow) at
placement, under the 60% of review finding R10.

Pins
----

.. list-table:: Pin placement
   :header-rows: 1

   * - interface
     - ports
     - edge and place
   * - clocks
     - clk_dsp, clk_sys
     - north edge at x = 960.3 and 1,000.3 um, above the gap between u_bank1 and u_sb0
   * - resets, scan, interrupt
     - rst_dsp_n, rst_sys_n, scan_en, scan_mode, scan_in, scan_out, irq
     - north edge, within 200 um either side of the clock gap
   * - packet streams
     - pkt_in_* and pkt_out_*
     - west edge between row B and the north row (y = 949 to 1,222 um)
   * - samples
     - smp_mark, smp_valid, smp_data[0] to smp_data[31]
     - notch top edge, in that order from west to east, 8 um apart from x = 1,767.1 um

The clock pins stand above the north-row gap nearest the elbow, so the clock trunks drop straight
into the elbow band without crossing a macro. The sample pins are placed at fixed x positions, which
revision B keeps when their edge moves north. Pins are on met2 for the north edge and the notch,
and met3 for the west edge.

Power grid
----------

VPWR and VGND run as met1 rails along the rows, 1.6 um met4 stripes every 27.14 um over the
standard cells, and 1.6 um met5 straps over the whole block. The met5 straps come in pairs 3.4 um
apart every 27.56 um. The upright banks turn their met4 rings east-west, parallel to the straps,
so that pitch and an offset computed from the banks' position lay one pair on the lower vssd1 and
vccd1 lines of every bank and another strap on its upper vccd1 line. Over the flat macros the straps
cross the vertical ring sides. A macro grid over each SRAM puts the met4 to met5 vias on its rings,
and the SRAMs' vccd1 and vssd1 join VPWR and VGND.

The grid is fed only where met5 straps meet an outer edge, which is every strap at the west edge and
the straps north of the notch at the east edge. Each feed is a 3.2 um pin at the strap's end. The
straps south of the notch's top edge stop at the notch's west edge, which carries no pin. The grid
step stops if a supply pin of any instance is left off its net or any part of the grid is cut off.

Sign-off's static drop analysis feeds each net at those strap ends, 95 points for each, which the
grid step writes to ``build/grid/power_sources.toml`` for the sign-off configuration. They move with
the outline until it is frozen. Each SRAM draws 2.5 mW besides the cells' power from the workload,
113.5 mW in all, and the drop is 0.61% (11 mV) on the worse rail, well under the specification's 3%.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - clk_dsp
     - 12.207 ns
     - 50 ns
     - 0.35 ns
     - 0.05 ns
   * - clk_sys
     - 20 ns
     - 50 ns
     - 0.6 ns
     - 0.05 ns

One SDC serves both modes. It reads ``SIGNOFF_MODE`` and sources the mode's file, which sets the
periods and the case analysis (``scan_en`` and ``scan_mode`` at 0 in func, at 1 in shift). The
layout steps run in func. Cells and nets carry a 5% derate early and late, and the SRAMs 10%
because they have only a typical view, so every figure that rests on them is an estimate.

Budgets at the ports
--------------------

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), so they stay
right once the clock tree exists. Every input is driven by a ``sky130_fd_sc_hd__buf_4``, the clock
ports too, and every output drives 20 fF, a buffer input and about 100 um of wire in the
neighbouring block.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - left for the block
   * - smp_*
     - clk_dsp
     - 4.3 and 0 ns
     -
     - 7.56 ns to the first register
   * - pkt_*
     - clk_sys
     - 10 and 0 ns
     - 10 and 0 ns
     - 9.4 ns to the first or from the last register
   * - irq
     - clk_sys
     -
     - 10 and 0 ns
     - 9.4 ns from its register
   * - scan_in, scan_out
     - clk_dsp (chains 0 to 6), clk_sys (chain 7)
     - 40% of the period and 0
     - 40% of the period and 0
     - 60% of the period

In shift the same delays hold for the sample and packet ports, and the scan ports get 20 ns.

.. list-table:: Budgets inside the block (ss, 1.60 V, 100 C, 5% OCV)
   :header-rows: 1

   * - path
     - budget
   * - clk_dsp register to register
     - 12.207 ns less 0.35 ns
   * - SRAM read port to its register at the pin
     - half a cycle less the SRAM's clock to output, or a full cycle with the spare loop cycle
   * - SRAM address and mask pins
     - 0.10 ns of setup, slew held by the inv_16 at the pin
   * - samples to their first register
     - 12.2 less 4.3 less 0.35 ns
   * - packet pins to the first register, last register to the pins
     - 20 less 10 less 0.6 ns

Timing exceptions
-----------------

.. list-table:: Exceptions, each with its reason
   :header-rows: 1

   * - constraint
     - reason
   * - ``set_case_analysis`` on scan_en and scan_mode, per mode
     - each mode times one setting of the scan muxes and of the reset synchronizers' bypass
   * - ``set_max_delay -ignore_clock_latency`` of one clk_dsp period from each clock to the other
     - the clocks are asynchronous, and data crosses only as Gray-coded pointers, through two-flop
       synchronizers, or as FIFO words held still until their pointer has crossed, so the bound
       keeps pointer skew under one cycle
   * - ``set_false_path -hold`` between the two clocks, both ways
     - a crossing between unrelated clocks has no hold relation
   * - ``set_max_delay -ignore_clock_latency`` of half a clk_dsp period from rst_dsp_n and rst_sys_n
     - both resets assert asynchronously and are released through the reset synchronizers (in shift
       straight to the flops), so the pins are bounded rather than timed against a clock
   * - ``set_false_path -hold`` from rst_dsp_n and rst_sys_n
     - the same asynchronous pins have no hold relation to either clock

The SRAM address and mask pins ask for 0.04 ns of slew, which no kit cell meets through a wire. The
layout steps read run-time SRAM views in which those pins ask for 0.08 ns, what the inv_16 beside
each pin gives at ss with 0.22 ns at its input and 20 fF of pin and wire. The SDC sets a limit of
0.75 ns on the design, since OpenSTA takes slew limits on the design, ports and clocks but not on
single pins, and sign-off holds the listed macro pins to that limit. On the routed layout the pins
show 0.067 to 0.075 ns at ss (``make sram-pin-slew``), with the inv_16 inputs at 0.28 to 0.33 ns
rather than 0.22 ns.

Scan chains
-----------

The scan step swaps every flip-flop for its scan twin after the floorplan, with each scan input
held on the flop's own output. The chains are stitched in the placement step, right after global
placement, when every flop has its place. Each flop is assigned to the clock port behind its clock
pin, through the clock gates. The flops are then ordered along a Hilbert curve over the die, which
keeps neighbours on the curve close on the die, and each clock's flops are cut into its chains by
count along that order.

A register at an SRAM address or mask pin passes the chain on through a buffer of its own beside it
when the next flop stands more than 25 um away (37 registers in the current run). Without it the
scan wire hangs on the net into the pin's inv_16. At four bit 0 address registers that wire ran 110
to 480 um, and their pins reached 0.080 to 0.095 ns of slew.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 6
     - clk_dsp
     - 1,237 (chain 6: 1,238)
   * - 7
     - clk_sys
     - 1,261

A synchronizer's first stage (29 of them, in the reset synchronizers, the FIFO pointer
synchronizers and the single-bit ones) is stitched right ahead of its second stage. So no chain can
end on it, and even in shift its output reaches only the second stage. A chain runs either way
along its stretch of the curve, whichever keeps its ends nearer its pins. Each scan input gets a
buffer at its pin, and the buffer that synthesis left on each scan output (driven low by the RTL)
is moved onto the chain's last flop. ``scan_en`` is under case analysis in both modes, so
``repair_design -case_ports`` builds its buffer tree. The chain list is written to
``build/place/chains.txt``.

Chains need no lockup latch, since each chain has one clock. The longest chain shifts in 1,261
cycles, 63 us at 20 MHz.

Clock trees
-----------

The clk_dsp pin stands on the north edge, while its sinks fill the L down to the far corner of the
west leg, 2.6 mm away. The tree builder's own tree from that pin went through its first branch point
near the centre of the sinks and then ran back north and west, so it came out 10 to 12 levels deep
with 5.06 ns of insertion delay at ss (run record on the clock trunk). The clock step therefore
builds a trunk of its own for clk_dsp, and the builder grows only the leaf trees below it.

The sinks are counted by region, and the north row is split at half its height, since a leaf tree
that served both sides of an SRAM would run round its ends.

.. list-table:: clk_dsp sinks by region
   :header-rows: 1

   * - region
     - registers
     - SRAM clock pins
   * - north edge, the strip above the north row
     - 543
     - 4
   * - north row, gaps and south-facing edges
     - 868
     - 4
   * - north-east band
     - 2,997
     - 0
   * - elbow
     - 3,034
     - 0
   * - west leg
     - 1,218
     - 8

A clkbuf_16 at the pin drives a hub 20 um below the north row's halo, under the pin's gap, which is
the only north-row gap that opens into the elbow. The five clock gates move to the hub. Each gate,
and one buffer for the free registers, starts a chain of clkbuf_16 about 800 um apart to a tap at
the sink nearest the centre of each column of each region that holds its registers. Columns are
650 um wide, and 1,300 um in the strip along the north edge, where only met3 carries clock wires
east and west. Since release 1.3 the columns over the notch and in the west leg are 450 um wide,
since on the smaller outline their widest leaf trees set the latest tap (run record Release 1.3:
closing both revisions on the new outline). Chains climb to the north edge at the gap nearest their tap, and chains to the bands
turn south at the hub and run at their tap's height, which spreads their wires over the band. This
gives 112 trunk buffers and 45 taps. The builder gives no tap a balance against another, so the
script evens them out by hand: early taps get clkbuf_4 pads of about 0.2 ns at ss in series, and
then a smaller tap size where that brings them nearer. Each SRAM clock pin gets a clkbuf_8 beside
it, fed from the nearest leaf buffer of its own source, because a tree of their own from the builder
clocked them up to 1.5 ns early. clk_sys keeps a tree from the builder, with the same leaf settings.

Leaf clusters hold at most 24 sinks within 60 um. A coarser tree (40 sinks within 100 um) came out
two levels deeper with 280 ps of slew at registers, so the finer one stays. The clock pins did not
move: the best north-edge x for the far corner of the west leg would shorten its path by 84 um only.

.. list-table:: clk_dsp at ss, routed, sign-off's figures (run records on the clock trunk and on
   the closure sign-off)
   :header-rows: 1

   * - figure
     - builder's tree
     - own trunk
   * - insertion delay
     - 5.06 ns
     - 3.90 ns
   * - skew
     - 0.51 ns
     - 0.33 ns
   * - clock buffers
     - 1,460
     - 1,842
   * - clock power at tt, default activity
     - 23.1 mW
     - 32.7 mW

The trunk costs clock power, since every gate needs a chain to every region that holds its
registers, and the leaf trees below 45 taps take more and larger buffers. We keep it for the shorter
insertion delay that the filter has to match and for the smaller skew. The 5% derate on the unshared
part of the trunk gains less, about 0.1 ns.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that every port budget
counts from the register nearest the mean arrival of its clock.

Release 1.2's bank gates changed two things (run record on the clock balance). Each column's bank
gates hang on a tap of their own beside the column's tap, on the same chain, since below a shared
tap the builder deepened the free registers' tree to match the gates' and made that tap the latest
by 0.33 ns; a tap of at most four gates within 800 um of wire drives them without a tree. And after
routing, ``make balance`` evens the tree out on OpenRCX's extraction with the kit's slow rules: the
drive buffers behind a bank gate, the gates below a tap of gates, then the taps, each group aimed at
the latest middle its members reach without pads and at their fastest size, by pads and sizes, in two
rounds, and then a third round by sizes alone, which makes no new net and so is timed on wires that
the extraction holds. A last step extracts the balanced layout again and repairs hold to the 0.1 ns
margin, and setup to its own where needed (run record on hold after the balance). The far column of
the west leg, whose chain runs round the west leg's SRAMs, then sets the aim on both revisions. A
chain up to 5% over a whole number of 800 um steps keeps that number of buffers: one more clkbuf_16
costs 0.40 to 0.50 ns at ss, and on revision B the far column's chain had reached 1,600 um.

Timing repair
-------------

From the tree on, each step times both modes at two corners: ss_100C_1v60 and ff_n40C_1v95, with
the SRAMs' typical view in both. The shift mode is loaded beside func because ``scan_en`` is a
constant in each mode, so only the shift mode shows the hold paths along the chains. Setup is
repaired with a margin of 0.3 ns after the tree and again on the global routes, and hold repair keeps
that margin. The margin is three standard deviations of the gap, end by end, between the estimate on
the global routes and sign-off's slack (run record on the setup margin). On the global routes setup
is repaired once more after the second slew repair and the fresh route, since that buffering ignores
timing, and only the nets it touches are routed again.

Routing
-------

Signals are routed on met1 to met4, and the clock trunks on met3 and met4. met5 carries only the
grid. Global routing holds back 45%, 35%, 15% and 15% of the tracks of met1 to met4 from its estimate.
Detailed routes come out longer than the global ones, so the repairs on the global routes keep 40% of
each slew limit and 30% of each load limit in hand, and cut every wire over 800 um. Even so a few
nets leave the narrow strips beside the SRAMs by long detours, up to five times their span. The
routing step takes up the wires of every net over 400 um and twice its half perimeter, and routes
those nets again ahead of all others (17 nets in the closure sign-off). At 2.5 times, a net under
the north row kept 1,444 um of wire for a 595 um span and failed sign-off's slew limit at 0.84 ns.

Every signal port meets a buffer of its own, which sign-off asks for. Placement buffers most inputs
by itself, and repairs can put logic straight onto a port again, so the placement step and, after
its last repair, the global routing step give a buffer to every port that lacks one (100 and 48
ports in the current run). The cells conb_1 and and2_0 keep a free site on either side at every
legalization, since beside some neighbours they break the npc spacing rule.

The SRAMs' LEFs state no antenna figures, so the flow reads run-time copies in which every input pin
has a gate area of 0.06 um2, and the antenna repair on the global routes, with a 30% margin,
protects the wires into them as well. The current run needed 141 diodes, 104 repeaters and 2 load
gates, and detailed routing ended with no violations and no antenna fault.

Fill is plain filler cells, because decap cells added after routing can break spacing to wires.
The GDS is the final DEF streamed by KLayout with the kit's cell and SRAM layouts in place of the
LEF abstracts.

Flow checks
-----------

The layout steps stop on any constraint that matches nothing or does nothing, on any endpoint or
port that the constraints leave untimed (the reset pins, which only ``set_max_delay`` bounds, aside),
on a macro outside the L, in the notch or the revision B strip, off the manufacturing grid or
within another's halo, on an illegal placement, and on a supply pin off its net. The floorplan check
(``make check-floorplan``) then holds the placed design to the outline, the macro orientations and
edges, the halos, utilization, the density of each band, the pin sides and order, the supply feeds,
the drivers' distance to their SRAM pins, the routing layers and the scan flops. It also traces every chain from its scan
output to its scan input: only scan flops of the chain's own clock, no inverting hop, no flop in
two chains, every scan flop in one, chains of one clock within two flops of each other, and no chain
that ends on a synchronizer's first stage. It fails on a small layout with known faults
(``make check-floorplan-bad``), and on a placed layout whose chain 7 was made to end on
``u_rst_sys.meta``.

``make check-scan`` shifts a random pattern through every chain of the final netlist, with the
kit's cell and SRAM models, and fails unless each scan output repeats its input after exactly the
recorded number of flops. ``make check-scan-bad`` plants two faults in a copy of the netlist (a
scan input tied low in chain 2, and a flop skipped in chain 5), and passes only if the bench finds
exactly those two chains broken and miscounted. ``make sram-pin-slew`` reads the slew at every
SRAM address and mask pin on the routed layout at ss, and fails where one is over the run-time
views' 0.08 ns.

Revision B
----------

Revision B makes room for the filter's second subband path. The notch's top edge moves north across
the notch's full width, and everything else of the outline stays: the bounding box, the notch's west
edge, the eight SRAMs with their orientations, and every pin on the west and north edges. The RTL
and the scan chains are those of revision A. Revision B is an ECO on revision A's final database, so
the figures below were measured on that database and on revision A's placed one.

The strip
~~~~~~~~~

The strip is a tenth of revision A's free area spread over the notch's width. The free area of the
frozen outline is 1,266,456 um2, a tenth of it is 126,646 um2, and over the notch's 1,265.92 um that
makes 100.04 um, or 36.78 rows of 2.72 um. We round it up to 37 whole rows, 100.64 um, so that the
strip takes at least the tenth and its edge falls on a boundary of the existing rows, which then
stay where they are. A row pair is not needed here: the outline's height was rounded to row pairs
only because the notch sits at half of it. On release 1.0's outline the strip was 39 rows, 106.08
um.

.. list-table:: Outline of revision B
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - bounding box
     - 2,531.84 by 1,708.16 um
     - unchanged, so die_area_um2 stays 4,324,788
   * - notch corner (x, y)
     - 1,265.92, 854.08 um
     - 1,265.92, 954.72 um
   * - core corner at the notch
     - 1,260.40, 859.52 um
     - 1,260.40, 960.16 um
   * - free area
     - 1,266,456 um2
     - 1,139,054 um2
   * - utilization at the floorplan (530,827 um2 of scan cells)
     - 41.9%
     - 46.6%

The die polygon keeps its six corners, with the notch's top edge at y = 954.72 um and the core two
row heights inside it, at y = 960.16 um. Revision B's utilization is revision A's over 0.9, which
the requirements round to about 47%. The lowest macro over the notch, ``u_sb0``, still stands 291.9
um above the new edge with its halo.

The band over the notch
~~~~~~~~~~~~~~~~~~~~~~~

The figures of this subsection up to the table of revision B's placement are those of release 1.0's
outline, on which the ECO's rules were found. On the outline of release 1.3 the band is 330.0 um tall
on revision A and 229.4 um on revision B as the floorplan check measures it, and revision B's
placement also keeps revision A's cells in the north strip west of the gap between the symbol
buffers (run record Release 1.3: the notch corner on the new outline). Below the symbol buffers the
band between the notch and the north row was 411.6 um tall on revision A and 305.5 um on revision
B. The floorplan check measures the band only up to 10 um below the
lowest north-row macro (the banks, at y = 1,232.16 um), which gives 349.0 um and 441,857 um2 on
revision A and 243.0 um and 307,568 um2 on revision B.

In core coordinates the strip runs from revision A's core edge at y = 878.56 um to the new one at
984.64 um, which is 39 rows. On revision A's final database those rows hold 7,485 cells east of the
notch's west edge (7,588 on the database of the first run) and 1,922 taps. The
rows are cut at x = 1,260.40 um rather than removed, since they run on into the elbow, where their
cells keep their places. The cells that stay in the band give it 56.7% on revision B before any of
the strip's cells come back, and 79.7% if all of them came back into it. So the displaced cells
cannot simply move north: the band and the elbow must share them, and the logic of the band must
spread towards the strip under the symbol buffers, the channel along the north edge and the end gap
east of ``u_sb1``, which take logic but lie outside both measured bands.

.. list-table:: Density against the 60% band limit (cell area, taps aside)
   :header-rows: 1

   * - region
     - area on B
     - revision A placed
     - revision A final
     - B, strip cells added where they are
   * - band over the notch (check's rectangle)
     - 307,568 um2
     - 52.5% (on A's 441,857 um2)
     - 55.5%
     - 79.7%
   * - elbow
     - 465,733 um2
     - 54.3%
     - 57.3%
     - unchanged
   * - whole free area
     - 1,204,477 um2
     - 47.2% (on A's free area)
     - 49.9% (on A's free area)
     - 55.5%

The clock tree (2,026 buffers and 28,176 um2 with the clk_dsp trunk in run 13) is taken out before
the placement, since it must be built again for the moved sinks. Revision A's repairs after its
placement (setup, hold, slew and antenna repairs on the tree and the global routes) were made for
its own places, and revision B's steps from the tree on repeat them, so their buffers, inverter
pairs and diodes are taken out too and the cells that they resized get their placed size back. The
cones that they rebuilt stay, since the ECO keeps the logic.

Until release 1.0 the repeaters of revision A's own placement stayed. They are the largest part
that the layout adds at placement (62,100 um2 on data nets, most of them on nets with 3 ns of slack
or more at the end of placement, run record on area recovery), and they were sized for revision A's
wires. Kept, they left 632,100 um2 on revision B's placement, and its bands came to 59.6% and 60.5%
(run 20): the two bands held 465,100 um2 of cells on 773,300 um2, 60.1% even if spread evenly,
because the rest of the free area is the channels beside the SRAMs and along the edges, which soft
blockages keep for routing.

Since release 1.1 the placement step takes back revision A's placement repeaters as well (8,288
buffers and 1,265 inverter pairs in all, with revision A's later repairs), and after the placement
revision B's own repair buffers for its own wires (3,953 buffers in 2,921 nets). The placed layout
then needs 0.575 of the sites that the placer may fill, against 0.619, and the bands stand at 56.8%
and 57.9% with the fullest bin at 66.7% (run record on area recovery). The placement of revision A
is the same as in release 1.0 but for the scan_en tree.

We tried three other ways round the bands on the revision A database of the first run, before
release 1.0. Taking every repair cell of revision A out (11,095 buffers and 1,898 inverter pairs,
90,946 um2) and spreading all cells evenly from revision A's places, instead of the incremental
placement, brought the band over the notch to 52.1% at placement, but the elbow stayed at 61.3%,
because the placer keeps room round the notch's corner for the wires between the west leg and the
band over the notch and fills the elbow's rows instead. Holding that room to 60% brought the elbow
to 59.9%, but global routing then failed round ``u_sb0`` (2,464 nets across 2,103 tracks). Without
the cap, the repairs after the tree added about 120,000 um2 to a placement that timing had not
shaped (the elbow came to 70.1% before routing), and 14 pins broke the slew limit on wires that
detoured round the corner. Keeping every repair of revision A and taking out only the tree gave
62.8% and 63.1%. Release 1.1 also tried a denser placement of revision A (0.60 instead of 0.55):
revision B's bands then passed, but its global routing failed with 1,947 nets across a cut for 1,764
tracks.

Placement of the displaced cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells in the strip are unplaced, and global placement runs in its incremental mode from revision
A's places: the unplaced cells start among the cells they connect to, and the others move only as
far as the density needs. The placer found in release 1.0 that the cells need 0.62 of the sites
that it may fill (0.575 in release 1.1), above the density that the flow asks for, so it runs to 5%
overflow instead of its usual 10%, which spreads the fullest bins a little further. The repair
after it then buffers revision B's own wires for the slew and load limits. The SRAM pin cells stay fixed where they are. Detailed placement then
legalizes every cell in the rows, which now end at the new core edge. The first row above the new
edge has no row below it east of the notch, so like the row on revision A's edge it takes a tap
between each two of its own (46 taps).

Revision A's repairs had put buffers between some SRAM pin registers and their inv_16. Those
buffers are not fixed, so revision B's placement moved them up to 60 um away, and two address pins
of ``u_sb0`` broke the 0.08 ns limit. The placement step therefore fixes the buffers in front of
the SRAM pin inverters at revision A's places, which lie outside the strip. Taking them out instead
left three registers driving their inverter at 0.40 ns. Where the next flop of the chain now stands
more than 25 um from the cell that drives an inverter's net, the chain leaves through a buffer of
its own, as revision A's chain stitching does. In release 1.1 that fixes 167 buffers and adds 49.

Since release 1.2 the strip between the north row of SRAMs and the north edge, 19 um high, has a
soft blockage on revision B for the whole width of the die, and its cells are unplaced with the
displaced ones. The placer had put registers of the rotator, engine and capture there, whose nets
run along the strip to the channels between the SRAMs; small changes of revision A's layout then
made revision B's first global route fail there with 400 to 650 gcell edges short, or left short
edges at the notch's inner corner after the repairs. With the strip free, the bands at placement
stand at 56.2% and 57.4% and the fullest bin at 65.9%, and no global route of the stage ends with a
short edge (run record Release 1.2 closure). The repairs' buffers may still stand in the strip.

The step also counts the nets of up to eight pins that run round the notch's corner, with a pin in
the west leg below the new core edge and another east of the notch's west edge. There are 185, and
the longest spans 871 um of pins (release 1.1).

.. list-table:: Revision B's placement against the floorplan check
   :header-rows: 1

   * - figure
     - revision A placed
     - revision B placed, release 1.0 (run 20)
     - revision B placed, release 1.1
     - limit
   * - utilization of the free area
     - 47.2% (47.0% in release 1.1)
     - 52.5%
     - 50.3%
     - 46% to 60%
   * - band over the notch
     - 52.5% (52.3%)
     - 59.6%
     - 56.8%
     - 60%
   * - elbow
     - 54.3% (54.1%)
     - 60.5%
     - 57.9%
     - 60%
   * - fullest bin of 100 um, of its free sites
     - 62.1%
     - 68.9%
     - 66.7%
     - 72% on revision B (69% on the earlier outline)

For revision B the floorplan check also measures the cells in bins of 100 um over the whole core,
against the free row sites of each bin (taps aside), since a band's average hides full spots and
the regions outside both bands. Revision A's fullest bin holds 62% and revision B has nine tenths of
the free area, so a bin of revision B may hold 69%. On the outline of release 1.3 revision A's
fullest bin holds 64.6%, and the same rule gives 71.8%, which rounds to 72% as 68.9% rounded to 69%. The check also compares each traced chain, flop
by flop, with revision A's chain list. Both items were seen to fail on a bad input (a 60% bin limit,
and two flops of chain 3 swapped in the list).

Pins
~~~~

The sample and mark pins move north by the strip's depth and keep their x positions and their
order (``smp_mark``, ``smp_valid``, then ``smp_data[0]`` to ``smp_data[31]``, 8 um apart from
x = 1,767.1 um). Each pin keeps its 0.3 um setback, so its met2 shape spans y = 979.50 to 980.50 um
instead of 873.42 to 874.42 um. The pins of the west and north edges are not touched.

The sample capture registers stand closer to their pins and hang on a new tree, so their port
timing was compared with revision A's (layouts of release 1.0, runs 13 and 20). The input delay
is 4.3 ns at most and 0 at least, and
revision B keeps 0.16 ns of hold at ff against 0.23 ns on revision A. At sign-off, clk_dsp reaches
the port registers of revision B at 3.92 ns on average against 3.89 ns on revision A, with a port
skew of 0.17 ns against 0.21 ns.

.. list-table:: Sample port, worst slack from smp_* (flow's extraction, one corner a session)
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - setup at ss
     - 3.914 ns
     - 3.477 ns
   * - hold at ss
     - 0.765 ns
     - 0.532 ns
   * - setup at ff
     - 6.282 ns
     - 6.130 ns
   * - hold at ff
     - 0.229 ns
     - 0.161 ns

Power grid and feeds
~~~~~~~~~~~~~~~~~~~~

The grid is built again with revision A's rules on the new core, and only the parts along the moved
edge change. The met1 rails go with the 39 rows in the strip, and the met4 stripes over the
north-east band begin at y = 984.64 um instead of 878.56 um. Four met5 strap pairs (VPWR at y =
879.5, 907.1, 934.6 and 962.2 um, VGND 3.4 um below each) now lie south of the notch's top edge, so
like the straps below them they end at the notch's west edge and lose their feeds at the east edge.
A strap fed from one end only has the same worst drop as one twice as long fed from both ends, and
the cut straps are about half the width of the die, so they are no worse than the full straps. Each
net keeps 91 feed points instead of 95, 28 of them at the east edge instead of 32, which the grid
step writes for sign-off's drop analysis as before. With an eighth fewer feeds on the east side, the
drop is expected to stay under 1%, against revision A's 0.61% and the specification's 3%.

ECO steps
~~~~~~~~~

Each step reads the previous step's database and writes its own under ``build/revb``:

#. Outline: the fill and the wires of revision A's final database are removed, the die and core take
   the raised notch edge, the rows and taps in the strip are removed, and the sample pins move.
#. Power grid: revision A's grid is removed and built again, with the feed points of the new edge.
#. Placement: the buffers in front of the SRAM pin inverters are fixed, the tree is removed, the
   strip's cells re-placed, far chain hops from the pin registers buffered, the bare ports buffered
   again, the limits repaired, and the design legalized. The floorplan check runs here.
#. Clock tree, then setup and hold repair at both corners, with the flow's own step.
#. Global routing with repair and antenna diodes, and detailed routing, with the flow's own steps.
#. Second routing of the nets that come within a tenth of the slew limit (see below).
#. Fill and the final database, DEF, netlist and GDS, with the flow's own step.

Only sizes, buffers, inverter pairs, clones of gates and swaps of like pins may change the netlist,
which sign-off's frozen check holds revision B to. The flow's setup repair also rebuilds small cones
of logic (``remap`` cells), which the rule does not allow, and on the second ECO runs the frozen
check refused 1,064 to 3,324 such changes. The steps that repair timing (the tree and global
routing) therefore run through ``eco/flow_step.tcl``, which gives every ``repair_timing`` of the
flow's script ``-skip_pin_swap``, so that it neither swaps pins nor rebuilds logic. The frozen
check then passes, with the antenna diodes, which its logic item takes as physical cells. No step
copies registers, and the floorplan check finds every scan flop of revision B in revision A's
chains, in the same order, so no register was cloned. The scan shift simulation then checks the
chains on the final netlist.

Routing round the corner
~~~~~~~~~~~~~~~~~~~~~~~~

The routing height along the notch's west edge falls from 343.6 um to 237.5 um, and the wires
between the west leg and the band over the notch pass there. Global routing of revision B leaves
9,988 gcells over the router's target, against 6,291 on revision A, and no gcell edge short of its
free tracks. The fullest spot is not at the notch but at the north-east corner (133% of the target
near 2,415, 1,711 um).

Two nets of revision B's first run, from cells beside the notch's west edge at y = 745 to 764 um to
cells just above the new edge, were routed round the corner in 767 and 828 um and broke the 0.75 ns
slew limit at ss. The drivers stood where revision A had left them, and their loads had been in the
strip just east of them. The incremental placement put the loads above the new edge, and the router
went round the crowding at the corner. We found no placement that keeps such pairs together without
filling the elbow further. So they are left to the routing: the repairs on the global routes keep
40% of each slew limit in hand, and the routing step routes again every net whose wire runs far
beyond its span (94 nets on revision B's present layout).

A later layout failed sign-off's slew check on a net that the flow's timing never saw: a buffer
beside the notch's west edge drove eight scan enable pins through 332 um of wire for 104 um of span,
and sign-off read 0.770 ns at ss against the 0.75 ns limit, while the scan enable is a constant in
each mode and its nets carry no transition. The balance's last step therefore lifts the constants on
``scan_en`` and ``scan_mode``, reads the routed layout's extraction, and sizes up the driver of every
net with a pin over 0.70 ns at ss. Revision B's routing step routes its detoured nets again, as
revision A's does, but not its nets near the slew limit, which had left shorts at the notch's inner
corner that rounds of routing again did not clear (run record Release 1.4: the figures of release
1.3 restored on both revisions).
