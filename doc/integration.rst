=================
Integration notes
=================

Mouflon-TRK is a hard block for the receiver SoC's top level. It abuts the
decimation filter, which sits in the notch of its L, and talks to the fabric
over two 32-bit packet streams on its west edge. These notes give what the
top level needs to place, connect, time and test it. The ports and their
behaviour are in the interface specification, and the floorplan, budgets and
exceptions in the specification, section Floorplan, clocks and constraints.

Outline and abutment
====================

The block is an L in a bounding box of 2,531.84 by 1,746.24 um, with the
notch, 1,265.92 by 873.12 um, in the south-east corner. The filter fills the
notch. The outline is frozen with the RTL. No block signal or supply crosses
a notch edge, and no pin but the sample pins sits on one.

The revision for the next stepping moves the notch's top edge north by about
106 um across its full width, for the filter's second subband path. The
west and north pins then stay where they are, the sample pins move north with
their edge at the same x positions, and no SRAM lies in the strip, so the top
level's floorplan changes only at the notch.

Pins
====

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - notes
   * - clk_dsp, clk_sys
     - north, x = 960.3 and 1,000.3 um
     - met2
     - above the gap between the banks and the symbol buffers
   * - rst_dsp_n, rst_sys_n, scan_en, scan_mode, scan_in, scan_out, irq
     - north, within 200 um of the clock pins
     - met2
     -
   * - pkt_in_*, pkt_out_*
     - west, y = 949 to 1,222 um
     - met3
     - between the west leg and the north row of macros
   * - smp_mark, smp_valid, smp_data[0] to [31]
     - notch top edge, in that order from x = 1,767.1 um, 8 um apart
     - met2
     - 0.3 um back from the edge

Every signal input meets a buffer right behind its pin, and every output
leaves a register through a buffer. The block was timed with a
``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output.

Power
=====

The block's grid is VPWR and VGND, with met4 stripes and met5 straps; the
SRAMs' vccd1 and vssd1 are joined to them inside. It is fed only where its
met5 straps meet the outer edges: every strap pair at the west edge and those
north of the notch at the east edge, each through a 3.2 um pin at the strap's
end. The top level's grid must reach those pins, and nothing is fed across
the notch edges or the north and south edges. The block uses met5 for its
grid only, so top-level signals may not cross it on met5.

The block's own static drop was 0.61% per rail on the workload, with each
SRAM counted at 2.5 mW. The 3% of the specification is shared between the
levels: the top level's grid may add up to 2.39% at the block's feed pins.

Clocks and resets
=================

clk_dsp (81.92 MHz) and clk_sys (50 MHz) are asynchronous, and the block
crosses between them only through its own synchronizers and Gray-pointer
FIFOs. The top level times them as unrelated clocks and needs no exception
inside the block. The clk_dsp tree inside the block has an insertion delay
of about 4.9 ns at ss, and the port budgets count from the mean clock
arrival at the block's port registers, whose spread is 0.28 ns. The top
level's tree must therefore clock the filter's and the fabric's registers at
that arrival, about 4.9 ns after the block's clock pin at ss, for the 4.3 ns
and 10 ns budgets to hold.

Each reset pin is asynchronous, held low at least 40 ns, and released in
either order. The filter's samples count from the first mark after RUN is
set, so the filter may run while the block is in reset.

Test
====

The block has 8 scan chains: chains 0 to 6 on clk_dsp (1,237 or 1,238 flops)
and chain 7 on clk_sys (1,261 flops), each from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 20 MHz on both clocks with ``scan_en`` and
``scan_mode`` high, and takes 1,261 cycles. ``scan_mode`` bypasses the reset
synchronizers, so the reset pins must be held high while shifting. The SRAMs
are deselected while ``scan_en`` is high and are not tested by the chains.

Hand-off views
==============

``make views`` builds the views that the top level reads, from the final
layout, into ``build/views``. It takes well under a minute once ``make gds``
has run.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``mouflon_trk.lef``
     - the abstract: pins on their layers, obstructions over the L, antenna
       figures of every signal pin
   * - ``mouflon_trk__ss_100C_1v60.lib``, ``__tt_025C_1v80.lib``,
       ``__ff_n40C_1v95.lib``
     - timing models of the functional mode, one corner each
   * - ``mouflon_trk__ss_100C_1v60.spef``, ``__tt_025C_1v80.spef``,
       ``__ff_n40C_1v95.spef``
     - parasitics of all 63,100 nets, with the kit's maximum, nominal and
       minimum extraction rules respectively
   * - ``mouflon_trk.sdc``
     - the block's constraints on its own ports, for both modes
   * - ``mouflon_trk.v``
     - the final netlist, without fill and tap cells (antenna diodes stay)
   * - ``mouflon_trk.gds``
     - the final layout, with the pins also drawn as metal, since the flow's
       GDS has them on the pin datatype only and its wires end short of
       their outer ends

The abstract and the L
----------------------

A LEF macro has a rectangular ``SIZE``, so the abstract gives the bounding
box, 2,531.84 by 1,746.24 um, and the L appears only in the obstructions.
LEF could mark the outline itself on an overlap layer, but the kit's
technology LEF defines none. The router writes the abstract with every layer
in use (nwell, pwell, li1, met1 to met5) blocked over the whole box, notch
included. The views step then cuts the notch, from x = 1,265.92 um and up to
y = 873.12 um, out of every obstruction, so that each layer is blocked by two
rectangles that together form the L. The sample pins stand 0.3 um back from
the notch edge, and under a full obstruction the top level's router found no
way onto them. So on met2 the step also opens each sample pin, from the notch
edge to its far end with one track pitch round it. The notch holds nothing of
the block on any layer, and the filter and the top level's wires may use all
of it. The block's pins lie on its own routing tracks, so the block must be
placed on the top level's met2 and met3 track grids, at an x that is a
multiple of 0.46 um and a y that is a multiple of 0.68 um.

A tool that checks instance overlap by ``SIZE`` will find the filter
overlapping the block. That overlap is intended, and must be checked
against the obstructions instead. met5 is blocked over the whole L, since
the block's grid takes it there, and the supply pins are the 190 met5 strap
ends described under Power. Signal pins lie on met2 (north edge and notch)
and met3 (west edge).

Timing models
-------------

Each model is written in a session of its own with only its corner loaded:
the corner's cell library, the SRAMs' typical views under the 10% derate,
and that corner's extracted parasitics. With several corners loaded, every
model would get the slow corner's clock-to-output. The models read the
hand-off constraints of the functional mode without their
``set_driving_cell`` lines, because the model would otherwise count the
clock port's driver into every arc.

A model holds a setup and a hold arc from each clocked input, a setup arc
from each reset pin to both clocks, the clock-to-output arcs, the insertion
delay of both clocks, and each clock's minimum period and pulse width. The
paths between clk_dsp and clk_sys lie inside the block and are not in the
models. ``scan_en`` and ``scan_mode`` carry no arcs, since the models are of
the functional mode.

.. list-table:: Model figures, at the smallest input slew
   :header-rows: 1

   * - corner
     - clk_dsp insertion
     - clk_dsp minimum period
     - clk_sys insertion
   * - ss_100C_1v60
     - 4.23 to 4.76 ns
     - 10.69 ns
     - 1.93 to 2.02 ns
   * - tt_025C_1v80
     - 2.34 to 2.57 ns
     - 5.51 ns
     - 1.08 to 1.12 ns
   * - ff_n40C_1v95
     - 1.54 to 1.67 ns
     - 3.52 ns
     - 0.72 to 0.75 ns

The SPEF files are extracted by the router with the kit's own rules for each
corner. Sign-off's own extraction of the layout, with the same rules, gives
totals a few percent lower (701 against 742 pF at ss, 567 against 586 pF at
ff). The SRAMs' timing rests on their typical view, so every model figure is
an estimate.

Constraints
-----------

``mouflon_trk.sdc`` is written by hand from the block's constraints and
names only the block's ports. It reads the functional mode unless the Tcl
variable ``handoff_mode`` is set to ``shift`` first. Inside the block the port
budgets count from the mean clock arrival at the port registers. The file
gives them against the clock alone, because a top level that times the block
through its models already sees the insertion delay in their arcs. A
neighbour that is budgeted by hand must take the insertion from the table
above. The exceptions inside the block (the clock crossings) matter only to a
flat analysis.

Checking the views
------------------

``make check-views`` reads the views together in OpenROAD. It reads the
abstract with the kit's technology LEF, checks that no obstruction reaches
into the notch, and compares each model's pins with the abstract's. It then
links a top level that holds the block alone (``tests/cases/views``) against
the three models and times a path from a top-level port into the block and
one out of it at each corner. Last, it places the block by its abstract in a
second top level and routes two sample pins from below the notch and one
packet pin from the west edge. It failed, as it should, on the router's
unaltered abstract (8 obstructions in the notch, and no global route to the
sample pins) and on a model with one pin removed.

.. list-table:: View check on the current layout
   :header-rows: 1

   * - corner
     - top port to block register
     - block register to top port
   * - ss_100C_1v60
     - 5.53 ns of slack
     - 6.62 ns
   * - tt_025C_1v80
     - 4.43 ns
     - 8.21 ns
   * - ff_n40C_1v95
     - 3.97 ns
     - 8.83 ns

The top level of the check clocks the filter as at ss, 4.9 ns after its clock
pin, so the faster corners show less slack on the input path than a real top
level would.
