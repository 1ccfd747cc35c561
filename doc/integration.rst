=================
Integration notes
=================

Mouflon-TRK is a hard block for the receiver SoC's top level. It abuts the
decimation filter, which sits in the notch of its L, and talks to the fabric
over two 32-bit packet streams on its west edge. These notes give what the
top level needs to place, connect, time and test it. The ports and their
behaviour are in the interface specification, and the floorplan, budgets and
exceptions in the specification, section Floorplan, clocks and constraints.

The block is delivered in two revisions. Revision A ships with the current
stepping. Revision B is for the next stepping, whose filter grows by a second
subband path, and its notch is taller to make room. Both have the same RTL,
netlist and scan chains, so everything below holds for both unless a
paragraph says otherwise. The outline, pins and feeds below are those of
release 1.3, whose outline is derived again from the frozen netlist (see
Changes from release 1.2). The clock arrivals under Clocks and resets come
from the recorded sign-off of both revisions in release 1.4, and the timing
models' figures from the views made on release 1.4's release run, whose
layouts are those of run records Release 1.4: both revisions laid out again
on the mended RTL (revision A) and Release 1.4: slew on the routed layout
(revision B). Both layouts are signed off. The other figures come from release 1.0's
layouts (runs 13, 16 and 19) unless a paragraph names a later run.

Changes from release 1.3
========================

Release 1.4 mends five faults of the RTL and lays both revisions out again.
The outline, the pins and their order, the feeds and the SRAM places do not
change. The netlist has 100 flops fewer, so the scan chains are shorter, and
the clock trees are built again: the arrivals under Clocks and resets and
the timing models are new. Against release 1.3, clk_dsp arrives about 0.15
ns earlier at ss on revision A and 0.17 ns earlier on revision B, and clk_sys
0.27 ns earlier on revision A and 0.04 ns later on revision B. Software on the host reads tau in TIMING and in
reports as signed (the specification, section Pilot tracker, Channel
state).

Changes from release 1.2
========================

Release 1.3 takes the block's height from 1,746.24 to 1,708.16 um, since the
frozen netlist fills 42% of the free area of the smaller outline. The width,
the west edge and the south edge stay where they were. For the top level:

- The die is 4,324,788 um2 in place of 4,421,200 um2, and the north edge
  with every north pin moves 38.08 um south, at the same x positions.
- The notch's top edge moves 19.04 um south on revision A, to y = 854.08 um,
  and 24.48 um on revision B, to y = 954.72 um, whose strip is now 37 rows
  (100.64 um) in place of 39. The filter's outline must follow it.
- The sample pins keep their x positions and order, at y = 854.88 um (A) and
  955.52 um (B).
- The packet pins keep their order on the west edge, now from y = 1,038.02
  to 1,183.54 um.
- Each revision has two east and two west supply feeds fewer.

Release 1.3's timing models and abstracts were made on its release run's
layouts. Against release 1.2, clk_dsp arrived about 0.13 ns later at ss on
revision A and 0.33 ns later on revision B, and clk_sys 0.10 ns later on
revision A.

Outline and abutment
====================

The block is an L in a bounding box of 2,531.84 by 1,708.16 um, with the
notch in the south-east corner. The filter fills the notch. No block signal
or supply crosses a notch edge, and no pin but the sample pins sits on one.

.. list-table:: What differs between the revisions
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - notch
     - 1,265.92 by 854.08 um
     - 1,265.92 by 954.72 um
   * - notch top edge
     - y = 854.08 um
     - y = 954.72 um, moved north by the strip's 100.64 um across the
       notch's full width
   * - sample pins
     - 0.3 um north of the notch top edge
     - moved north with the edge, at the same x positions and in the same
       order
   * - SRAMs, west and north pins
     - as placed
     - exactly as in revision A
   * - east supply feeds
     - 62
     - 54, since four strap pairs now lie south of the notch top edge
   * - standard cells, clock trees, routing
     - as placed
     - placed, buffered and routed again by the ECO

The strip is a tenth of the block's free standard-cell area spread over the
notch's width (100.04 um) and rounded up to whole placement rows, 37 rows of
2.72 um. The top level's floorplan therefore changes only at the notch: the
filter's outline and the abutment line along the notch top edge move north
by the strip, and the sample wires grow by the same length.

Pins
====

Places are the pin centres from each revision's pin table.

.. list-table:: Pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place in revision A
     - place in revision B
   * - clk_dsp, clk_sys
     - north
     - met2
     - x = 960.25 and 1,000.27 um, above the gap between the banks and the
       symbol buffers
     - as in revision A
   * - rst_dsp_n, rst_sys_n, scan_en, scan_mode, scan_in, scan_out, irq
     - north
     - met2
     - x = 780.39 to 1,179.67 um
     - as in revision A
   * - pkt_in_*, pkt_out_*
     - west
     - met3
     - y = 1,038.02 to 1,183.54 um, between the west leg and the north row of
       macros
     - as in revision A
   * - smp_mark, smp_valid, smp_data[0] to [31]
     - notch top
     - met2
     - in that order from x = 1,767.09 to 2,030.67 um, 7.82 to 8.28 um apart
       on the met2 tracks, at y = 854.88 um
     - the same x and order, at y = 955.52 um

Each sample pin is 1 um long and starts 0.3 um back from the notch top edge,
so its centre stands 0.8 um north of the edge in both revisions. Revision B
keeps every north and west pin exactly, in layer, shape and place. The pin
table of each revision gives every pin shape with its edge, layer and
centre, supply feeds included.

Every signal input meets a buffer right behind its pin, and every output
leaves a register through a buffer. The block was timed with a
``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output.

Power
=====

The block's grid is VPWR and VGND, with met4 stripes and met5 straps. The
SRAMs' vccd1 and vssd1 are joined to them inside. It is fed only where its
met5 straps meet the outer edges: every strap at the west edge, and at the
east edge those north of the notch, each through a 3.2 um pin at the strap's
end. The top level's grid must reach every feed of its revision, and nothing
is fed across the notch edges or the north and south edges. The block uses
met5 for its grid only, so top-level signals may not cross it on met5.

.. list-table:: Feed pins, VPWR and VGND together
   :header-rows: 1

   * - edge
     - revision A
     - revision B
   * - west
     - 124
     - 124, the same pins as revision A's
   * - east
     - 62, from y = 865.59 um up
     - 54, from y = 975.83 um up
   * - north, south and notch edges
     - none
     - none

The 3% drop of the specification is shared between the levels, since their
drops add. Sign-off's static analysis feeds the grid at these pins, runs the
workload at tt and counts each SRAM at 2.5 mW. The top level's grid may add
at most what is left at the feed pins, 3% less the block's own drop on each
rail.

.. list-table:: Static IR drop
   :header-rows: 1

   * - rail
     - revision A, block
     - revision A, left to the top level
     - revision B, block
     - revision B, left to the top level
   * - VPWR
     - 0.44%
     - 2.56%
     - 0.47%
     - 2.53%
   * - VGND
     - 0.61%
     - 2.39%
     - 0.65%
     - 2.35%

Clocks and resets
=================

clk_dsp (81.92 MHz) and clk_sys (50 MHz) are asynchronous, and the block
crosses between them only through its own synchronizers and Gray-pointer
FIFOs. The top level times them as unrelated clocks and needs no exception
inside the block.

The port budgets count from the mean clock arrival at the block's port
registers. The top level's tree must therefore clock the filter's and the
fabric's registers at that arrival after the block's clock pin, for the
4.3 ns and 10 ns budgets to hold. At ss the filter's registers must see
clk_dsp at the revision's arrival in the table below. Before the block's
clk_dsp trunk this was about 4.9 ns.
Revision B's trees are built again by its ECO, so a top level balanced for
one revision is checked again for the other.

.. list-table:: Mean clock arrival at the port registers, at sign-off (ns)
   :header-rows: 1

   * - corner
     - clk_dsp, revision A
     - clk_dsp, revision B
     - clk_sys, revision A
     - clk_sys, revision B
   * - ss_100C_1v60
     - 3.72
     - 3.92
     - 2.52
     - 2.66
   * - tt_025C_1v80
     - 2.05
     - 2.15
     - 1.40
     - 1.47
   * - ff_n40C_1v95
     - 1.35
     - 1.42
     - 0.93
     - 0.97

The arrivals are the same in both modes. Sign-off's port skew at ss is
0.06 ns for clk_dsp and 0.07 ns for clk_sys on revision A, and 0.06 and
0.09 ns on revision B. The clk_sys arrival at ss has
moved between the recorded sign-offs, from 2.44 to 2.69 ns on revision A
in release 1.2, 2.79 ns in release 1.3 and 2.52 ns now, with the tree
builder's own clk_sys tree of seven levels; what moves it is not known.

Each reset pin is asynchronous, held low at least 40 ns, and released in
either order. The filter's samples count from the first mark after RUN is
set, so the filter may run while the block is in reset.

Test
====

The block has 8 scan chains: chains 0 to 6 on clk_dsp (1,222 or 1,223 flops)
and chain 7 on clk_sys (1,261 flops), each from ``scan_in[i]`` to
``scan_out[i]``. Revision B keeps the same chains in the same order. Shift
runs at 20 MHz on both clocks with ``scan_en`` and ``scan_mode`` high, and
takes 1,261 cycles. ``scan_mode`` bypasses the reset synchronizers, so the
reset pins must be held high while shifting. The SRAMs are deselected while
``scan_en`` is high and are not tested by the chains. ``scan_en`` opens
every clock gate, the 81 bank gates included, so shift needs no enable
from the top level.

Hand-off views
==============

``make views`` builds the views that the top level reads from each
revision's final layout, into ``build/views/a`` and ``build/views/b``, under
the same file names. Revision B's final layout is the one that its ECO
writes. ``make views-a`` and ``make views-b`` build one revision.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``mouflon_trk.lef``
     - the abstract: pins on their layers, obstructions over the L, antenna
       figures of every signal pin
   * - ``mouflon_trk__func_ss_100C_1v60.lib`` and the same for tt_025C_1v80
       and ff_n40C_1v95
     - timing models of the functional mode, one corner each
   * - ``mouflon_trk__shift_ss_100C_1v60.lib`` and the same for the other
       two corners
     - timing models of scan shift, one corner each
   * - ``mouflon_trk__ss_100C_1v60.spef`` and the same for the other two
       corners
     - parasitics of every net (62,669 in revision A, 61,976 in revision B),
       with the kit's maximum, nominal and minimum extraction rules
       respectively
   * - ``mouflon_trk.func.sdc``, ``mouflon_trk.shift.sdc``
     - the block's constraints on its own ports, one file for each mode
   * - ``mouflon_trk.v``
     - the final netlist, without fill and tap cells (antenna diodes stay)
   * - ``mouflon_trk.gds``
     - the final layout, with the pins also drawn as metal, since the flow's
       GDS has them on the pin datatype only and its wires end short of
       their outer ends
   * - ``mouflon_trk.pins.csv``
     - the pin table: one row for each pin shape (313 in revision A, 305 in
       revision B), with its pin, edge (north, west, notch top, east), layer
       and the x and y of its centre in um

The abstract and the L
----------------------

A LEF macro has a rectangular ``SIZE``, so the abstract gives the bounding
box and the L appears only in the obstructions. LEF could mark the outline
itself on an overlap layer, but the kit's technology LEF defines none. The
router writes the abstract with every layer in use (nwell, pwell, li1, met1
to met5) blocked over the whole box, notch included. The views step then
finds the notch from the layout's die polygon and cuts it out of every
obstruction, so that each layer is blocked by two rectangles that together
form the L of that revision. The sample pins stand 0.3 um back from the notch
edge, and under a full obstruction the top level's router found no way onto
them. So on met2 the step also opens each sample pin, from the notch edge to
its far end with one track pitch round it. The notch holds nothing of the
block on any layer, and the filter and the top level's wires may use all of
it. The block's pins lie on its own routing tracks, so the block must be
placed on the top level's met2 and met3 track grids, at an x that is a
multiple of 0.46 um and a y that is a multiple of 0.68 um.

A tool that checks instance overlap by ``SIZE`` will find the filter
overlapping the block. That overlap is intended, and must be checked against
the obstructions instead. met5 is blocked over the whole L, since the
block's grid takes it there, and the supply pins are the met5 strap ends
described under Power.

Timing models
-------------

Each model is written in a session of its own with only its corner loaded:
the corner's cell library, the SRAMs' typical views under the 10% derate,
and that corner's extracted parasitics. With several corners loaded, every
model would get the slow corner's clock-to-output. The models read the
hand-off constraints of their mode without the ``set_driving_cell`` lines,
because the model would otherwise count the clock port's driver into every
arc from the clock pins.

A model holds a setup and a hold arc from each clocked input, a setup arc
from each reset pin to both clocks, the clock-to-output arcs, the insertion
delay of both clocks, and each clock's minimum period and pulse width. The
paths between clk_dsp and clk_sys lie inside the block and are not in the
models. The two modes differ in the reset arcs, because in shift the reset
pins reach the flops straight, and in the periods that the top level gives
the clocks. Clock insertion and the arcs of the other ports are the same in
both, since the scan flops keep their data and scan arcs in either mode.

.. list-table:: Functional model figures, at the smallest input slew (ns), release 1.4
   :header-rows: 1

   * - corner
     - revision
     - clk_dsp insertion
     - clk_dsp minimum period
     - clk_sys insertion
     - clk_sys minimum period
   * - ss_100C_1v60
     - A
     - 3.28 to 3.79
     - 10.90
     - 2.03 to 2.50
     - 8.12
   * - ss_100C_1v60
     - B
     - 3.37 to 4.12
     - 11.10
     - 2.18 to 2.58
     - 7.76
   * - tt_025C_1v80
     - A
     - 1.82 to 2.09
     - 5.86
     - 1.15 to 1.39
     - 4.19
   * - tt_025C_1v80
     - B
     - 1.86 to 2.24
     - 5.65
     - 1.22 to 1.40
     - 4.00
   * - ff_n40C_1v95
     - A
     - 1.21 to 1.40
     - 3.91
     - 0.78 to 0.93
     - 2.73
   * - ff_n40C_1v95
     - B
     - 1.24 to 1.47
     - 3.67
     - 0.82 to 0.92
     - 2.66

The insertion runs from the earliest to the latest clock arrival that the
model gives for either edge. The shift models give the same insertion, and
minimum periods up to 0.09 ns shorter. The
figures are read from the models by ``scripts/model_figures.py``.

The mean arrivals at the port registers under Clocks and resets are
sign-off's, which times the block with a buf_4 driving each input pin. At
the clock pins that driver adds 0.24 ns to clk_sys at ss, which has a
clkbuf_16 and a long wire on its pin, and 0.07 ns to clk_dsp, whose pin
drives the trunk's hub close by. On revision B the driver adds 0.32 ns to
clk_sys. The models leave the driver out, so the top level's own clock
driver adds its delay on top of the model's insertion. Less that driver
(0.24 and 0.32 ns as measured in release 1.0), sign-off's mean arrival at
clk_sys in release 1.4 is about 2.28 ns at ss on revision A and 2.34 ns on
revision B, inside each model's range.

The SPEF files are extracted by OpenROAD from the final DEF with the kit's
rules for each corner, as sign-off extracts the layout. The router's own
extraction gave long wires about 40% less coupling capacitance, which put
the models' clk_sys insertion 0.13 ns early at ss, so it is not used for
the views. In release 1.2's views the total net capacitance equalled
sign-off's at every corner, via resistances differed slightly, and the mean
clock arrival over all registers came within 5 ps of the figure on
sign-off's parasitics.

.. list-table:: Total net capacitance (pF), release 1.2's views
   :header-rows: 1

   * - corner
     - revision A
     - revision B
   * - ss_100C_1v60
     - 722.6
     - 722.3
   * - tt_025C_1v80
     - 661.2
     - 661.0
   * - ff_n40C_1v95
     - 583.3
     - 581.5

The SRAMs' timing rests on their typical view, so every model figure is an
estimate.

Constraints
-----------

The two SDC files are written by hand from the block's constraints and name
only the block's ports. Each sets its mode's periods and holds ``scan_en``
and ``scan_mode`` at the mode's value. Inside the block the port budgets
count from the mean clock arrival at the port registers. The files give them
against the clock alone, because a top level that times the block through
its models already sees the insertion delay in their arcs. A neighbour that
is budgeted by hand must take the arrival of the revision it abuts from the
table under Clocks and resets. The exceptions inside the block (the clock
crossings) matter only to a flat analysis. Every exception carries its
reason in the file.

Checking the views
------------------

``make check-views`` reads each revision's views together in OpenROAD, and
``make check-views-a`` or ``check-views-b`` one revision's. The outline it
checks against is the die polygon of that revision's own final layout. It
reads the abstract with the kit's technology LEF, checks that its size is
the outline's bounding box and that no obstruction reaches into the notch,
that the pin table has one row for every pin shape of the abstract, that
each interface sits on its edge and that every sample pin stands 0.8 um
(setback and half its length) north of the notch top edge. It compares each
model's pins with the abstract's. It then links a top level that holds the
block alone (``tests/cases/views``) against the models of both modes at
every corner, times a path from a top-level port into the block and one out
of it in each mode and corner, and checks that the output path gains slack
from ss to tt to ff, which shows that no corner's model took another's
delays. Last, it places the block by its abstract in a second top level,
routes two sample pins from below the notch and one packet pin from the west
edge, and checks that the sample wires end on the pins just north of the
revision's notch top edge.

The check failed, as it should, on the router's unaltered abstract
(obstructions in the notch, and no global route to the sample pins), on a
model with one pin removed, on a pin table with one row removed, on a fast
model replaced by the slow one, and on revision A's views held against an
outline with the notch edge moved north (obstructions in the notch, sample
pins below the edge, sample wires ending short of it).

Both revisions' views of release 1.4's release run pass every item. Each
abstract has 129 pins and 51 obstructions, none of them in the notch, and
every model has all 127 signal pins of the abstract. The routed sample
wires end 0.34 um north of the notch top edge, at y = 854.42 um in revision
A and 955.06 um in revision B.

.. list-table:: View check slack (ns), release 1.4
   :header-rows: 1

   * - corner
     - revision
     - func, smp_data[0] into the block
     - func, the block to pkt_out_data[0]
     - shift, scan_in[0] into the block
     - shift, the block to scan_out[0]
   * - ss_100C_1v60
     - A
     - 6.112
     - 6.458
     - 31.209
     - 23.217
   * - ss_100C_1v60
     - B
     - 6.233
     - 6.518
     - 31.902
     - 23.041
   * - tt_025C_1v80
     - A
     - 5.221
     - 8.084
     - 30.759
     - 26.279
   * - tt_025C_1v80
     - B
     - 5.280
     - 8.118
     - 31.127
     - 26.160
   * - ff_n40C_1v95
     - A
     - 4.823
     - 8.743
     - 30.562
     - 27.566
   * - ff_n40C_1v95
     - B
     - 4.853
     - 8.767
     - 30.793
     - 27.484

The top level of the check clocks the filter 4.0 ns after its clock pin at
every corner, about the block's port register arrival at ss (Clocks and
resets). At tt and ff the block's arrival is earlier, so
the input path there shows less slack than a top level matched to each
corner would.

Comparing the revisions
=======================

``make compare-revisions`` reads both final layouts and fails unless
revision B keeps every SRAM at revision A's place and orientation, every pin
on the west and north edges (supply feeds included) in the same layer, shape
and place, and every sample pin at revision A's x, in revision A's order,
moved north by exactly the strip's depth. It measures the strip between the
two die polygons, checks that the rest of the outline is unchanged and that
the depth is the specification's tenth of the free area over the notch's
width on the row grid, and fails if an SRAM or its 10 um halo reaches into
the strip. It prints one line for each of these items and runs in
``make signoff``. ``make compare-revisions-bad`` moves one SRAM by one site
and one west pin by one track in a copy of revision B, and passes only if
the comparison fails on exactly those two items.

On the layouts of runs 13 and 16 both pass. The comparison finds the strip
106.08 um deep, all eight SRAMs in place, the 93 north and west signal pins
and the 126 west feeds unchanged, and the 34 sample pins moved north by
106.08 um in order. The nearest SRAM (``u_sb0``) stands 305.52 um north of
the strip with its halo.
