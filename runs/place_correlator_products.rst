Correlator product stage at placement
=====================================

Every failing path of the first placements ended in the first product stage
of the correlator's lane 0, which summed two 16 x 9 products in one cycle::

  u_acq.u_lane0.imaginary_low[24]$_DFF_P_/D   11.40   12.57   -1.17 (VIOLATED)
  u_acq.u_lane0.imaginary_low[22]$_DFF_P_/D   11.29   12.18   -0.88 (VIOLATED)

The RTL was changed to register the eight partial products alone and to
move their sums into the second stage, which has room for all four terms.
The lane's latency is unchanged, and its unit bench and the top-level bench
pass. The next placement (the landing checks' run) moved the worst path to
the product register itself::

  u_acq.u_lane0.qq_low[22]$_DFF_P_/D          11.27   12.47   -1.19 (VIOLATED)
  u_acq.u_lane0.iq_low[21]$_DFF_P_/D          11.38   11.98   -0.60 (VIOLATED)

The path report shows why. A 16 x 9 product should take about 6 ns at ss,
but an ``o22ai_1`` on it drives 0.05 pF with a 1.76 ns slew (1.51 ns of
delay) and the full adders behind it see that slew. Placement repairs
slew, capacitance and fanout only, so the stage is not yet sized. Lane 1,
with the same logic, meets the period.

.. list-table::
   :header-rows: 1

   * - run
     - cells after placement
     - WNS ns
     - TNS ns
     - hold ns
   * - before, width 12
     - 56,244
     - -1.76
     - -22.14
     - +0.14
   * - after
     - 55,811
     - -1.19
     - -6.60
     - +0.14

The clock tree stage, which repairs timing, took the same path to +0.44 ns
(record ``01_clock_tree``), so the fix that remains is sizing at
placement, not more pipelining.
