Slew on the routed wires
========================

The first routed layouts met timing on the flow's own extraction but broke the 0.75 ns slew limit
of the SDC at ss on a few dozen pins. Sign-off's trial on one of them counted 36:

::

  fail slew/func/ss_100C_1v60: 36 pins over; worst rebuffer18302/A 1.272 ns (at most 0.75), hold22231/X 1.272 ns (at most 0.75)

The worst nets were of two kinds. Some were simply long, up to 2.1 mm behind one inv_8, which the
repairs had judged on global routes and passed. Others were short nets with long detours: a net
whose pins spanned 302 by 185 um was routed over 2,488 um. All such detours ran along the narrow
strips between the SRAMs' short edges and the die edges or the notch, where the SRAMs' control pins
and their pin cells stand.

We tried these in turn, on the same netlist, and counted the slew violations of the flow's own
report at ss (SRAM pins aside, which sign-off holds to the SDC's limit). Where a count reads "10 or
more", only the first ten lines of the report were kept.

.. list-table:: Slew violations after routing
   :header-rows: 1

   * - repairs on global routes
     - after detailed routing
     - violations
     - worst
     - setup WNS
   * - 20% slew and load margin
     - nothing
     - 22
     - 1.34 ns
     - +0.12 ns
   * - 40% and 30% margin, repair again after hold
     - nothing
     - 8
     - 0.93 ns
     - +0.51 ns
   * - the same, wires cut at 500 um
     - nothing
     - 10 or more
     - 1.97 ns
     - +0.19 ns
   * - the same, wires cut at 800 um
     - repair_design on extracted wires, incremental routing
     - 10 or more
     - 2.63 ns
     - -0.17 ns
   * - the same, wires cut at 800 um
     - detoured nets routed again, ahead of all others
     - 5
     - 0.85 ns
     - +0.51 ns

A round of repair after detailed routing made it worse: its new buffers went into the same strips,
and the second route detoured again. Routing the detoured nets again first (a wire over 400 um and
over three times the half perimeter of its pins) removed every detour. The flow keeps the 40% and
30% margins, the 800 um limit and the second route of detoured nets.

A handful of violations stays, around 0.8 to 0.9 ns on nets near the pin cells of ``u_pilot_map``
and of the FIFOs. Every run so far left some; the full sign-off run lists them.
