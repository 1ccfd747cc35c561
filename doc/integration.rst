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

Hand-off
========

``make gds`` builds the layout and the final netlist in ``build/final``
(``mouflon_trk.gds``, ``mouflon_trk.def``, ``mouflon_trk.v``), and sign-off
extracts the parasitics of every corner. The abstract (LEF), the timing
models (Liberty at each corner), the SPEF and the hand-off SDC are not built
yet, so the top level cannot yet read this block as a macro.
