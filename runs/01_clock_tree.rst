Clock tree leaf size
====================

The first clock tree step was run on the netlist with TWIDDLE_WIDTH = 12, on placement only. We
built the tree with leaf clusters of at most 24 sinks within 60 um, and once more with 40 sinks
within 100 um, everything else equal. The figures are the builder's own, at ss on estimated wires.

::

  [INFO CTS-0102]  Path depth 11 - 13
  [INFO CTS-0901]  Latency 4442.2 - 4793.7 ps, skew 351.5 ps, largest slew at a register 163.9 ps
  (40 sinks within 100 um)
  [INFO CTS-0102]  Path depth 12 - 15
  [INFO CTS-0901]  Latency 4399.2 - 4699.9 ps, skew 300.8 ps, largest slew at a register 279.9 ps

.. list-table:: clk_dsp tree
   :header-rows: 1

   * - leaf clusters
     - depth
     - latency
     - skew
     - slew at a register
     - setup WNS after repair
     - hold buffers
   * - 24 sinks, 60 um
     - 11 to 13
     - 4.44 to 4.79 ns
     - 0.35 ns
     - 164 ps
     - +0.44 ns
     - 307
   * - 40 sinks, 100 um
     - 12 to 15
     - 4.40 to 4.70 ns
     - 0.30 ns
     - 280 ps
     - +0.76 ns
     - 333

The larger clusters saved nothing in latency, since most of it is the trunk from the north edge to
the far ends of the L, and they almost doubled the slew at the registers. Sign-off allows 150 ps at
typical, which the 280 ps at ss would have strained, so we kept 24 sinks within 60 um. The 0.3 ns
of setup that the larger clusters gained lies within what repair varies from run to run.

The same run placed placement's worst path, 1.86 ns short in the correlator's first lane, at +0.44 ns
after the tree, because the builder spends skew on the data paths. That figure rests on estimated
wires and was not taken as closure. Not checked: the tree at typical, and the figures on routed
wires, which later runs give.
