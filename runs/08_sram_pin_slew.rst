Slew at the bit 0 address pins
==============================

The sign-off pass of revision A left ``make sram-pin-slew`` failing on four pins, each the bit 0
address pin of its port. The other 163 pins met the run-time views' 0.08 ns.

::

  167 pins, worst slew 0.095 ns, 4 over the flow's 0.08 ns, 167 over the kit's 0.04 ns

Each inv_16 stood where it should, 11 to 14 um of wire from its pin, with four vias and no detour,
and the nets into the pins held the inverter alone. What set the four apart was their input. It came
at 0.32 to 0.43 ns, where the median over all pins is 0.28 ns, because the net from the pin register
to the inverter also carried the register's scan output. The wire to the next flop on the chain ran
110 to 480 um (to ``u_bank0.p1_addr_n_q[1]`` from the ``u_bank1`` port 1 bit 0 register, for one),
and the repairs had put one buffer in front of both the inverter and that long wire.

The chain stitching now gives such a register a buffer of its own beside it, which drives the rest
of the chain, whenever the next flop stands more than 25 um away. That took 37 buffers. A first try
buffered all 167 pin registers and fixed the slew as well, but most of those buffers served no
purpose.

.. list-table:: Before and after (flow's own figures at ss on its extraction)
   :header-rows: 1

   * - figure
     - before
     - all 167 buffered
     - beyond 25 um (kept)
   * - worst SRAM pin slew
     - 0.095 ns
     - 0.076 ns
     - 0.075 ns
   * - pins over 0.08 ns
     - 4
     - 0
     - 0
   * - setup WNS, func, ss
     - +0.981 ns
     - +0.240 ns
     - +0.504 ns
   * - hold, worst over corners and modes
     - +0.077 ns
     - +0.105 ns
     - +0.054 ns
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0

The scan paths are held off in func by case analysis, so the setup change does not come from the
buffers themselves. The worst paths moved to other units (``u_acq.u_lane1.qq_high[23]``, and
``u_pilot.u_datapath.u_mult.product[34]`` in the first try). The setup repair on the global routes
runs only when some endpoint fails on that estimate. In the baseline 15 did, and the repair lifted
the whole design to about 1.1 ns, while in the first try none did, so no repair ran and the hold
buffers that followed cost about 0.4 ns. The final slack therefore moves by several tenths of a
nanosecond with any small change ahead of global routing. Global routing of the kept run ends with
one gcell edge over its free tracks near (2428.8, 1711.2) um, which detailed routing cleared.
``make check-floorplan`` and ``make check-scan`` pass. Sign-off was not run on this layout.
