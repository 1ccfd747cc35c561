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

.. list-table:: Outline of the current netlist
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area after the scan swap
     - 600,935 um2 (46,817 cells from synthesis)
   * - macro area, eight SRAMs
     - 1,819,739 um2
   * - halo area
     - 157,396 um2
   * - bounding box W by H
     - 2,531.84 by 1,795.20 um, 1.41:1
   * - notch
     - 1,265.92 by 897.60 um
   * - free area
     - 1,431,735 um2
   * - utilization at the floorplan
     - 42.0%
   * - revision B strip
     - 113.1 um

The bounding box is 1.41:1 rather than the plan's 1.51:1 because synthesis gives 0.60 mm2 of cells
against the plan's 0.50 mm2. TWIDDLE_WIDTH is the setting that brings the area
back before the outline is frozen.

For revision B the notch's top edge moves north by a tenth of the free area over W/2, 113.1 um at
these figures. Its strip ends at y = 1,010.7 um, and the lowest macro over the notch, ``u_sb0``,
starts 323 um higher with its halo, so no SRAM sits in it. The floorplan script stops with an error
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
     - 1,281.12
     - MXR90
   * - u_bank1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - north row
     - 547.86
     - 1,281.12
     - R90
   * - u_sb0
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - north row
     - 1,015.22
     - 1,343.68
     - MX
   * - u_sb1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - north row
     - 1,768.24
     - 1,343.68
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
gaps, because row A with 70 um gaps would reach into the notch. That leaves the elbow band 322 um
deep between row B and the north row, and the north-east band 436 um deep between the symbol
buffers and the notch.

Every macro has a 10 um halo, in which the tap step cuts the rows. The gaps between the macros of a
row, and the channel between rows A and B, carry soft placement blockages, which keep global
placement out of them. They hold the pin cells, which the placement step puts there itself before
global placement: the inv_16 at each address and mask pin (review finding R11), the register behind
it, and every register that loads from a read data pin or drives a write data pin directly. The
strips along the die edges take logic as well. In a trial on an earlier netlist with them closed,
the bands of logic reached 61% and 66% at the first placement, over the 60% of review finding R10.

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
     - west edge between row B and the north row (y = 962 to 1,271 um)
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
single pins, and sign-off holds the listed macro pins to that limit.

Flow checks
-----------

The layout steps stop on any constraint that matches nothing or does nothing, on any endpoint or
port that the constraints leave untimed (the reset pins, which only ``set_max_delay`` bounds, aside),
on a macro outside the L, in the notch or the revision B strip, off the manufacturing grid or
within another's halo, on an illegal placement, and on a supply pin off its net. The floorplan check
(``make check-floorplan``) then holds the placed design to the outline, the macro orientations and
edges, the halos, utilization, the density of each band, the pin sides and order, the supply feeds,
the drivers' distance to their SRAM pins, the routing layers and the scan flops. It fails on a small
layout with known faults (``make check-floorplan-bad``). Chains are stitched after global placement
and are not judged yet.
