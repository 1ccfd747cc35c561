A scan-only change on the closure flow
======================================

Run 11 showed on the flow before the clk_dsp trunk that a change to scan paths alone moved
functional setup by 0.069 ns at sign-off, where it had moved it by 0.584 ns. Run 13 joined the
trunk, the setup margin and the new hold repair, and the scan-only change had not been made on
that flow. We made it here. The change is the one between runs 07 and 09: the 37 chain buffers that
SRAM address and mask registers get when the next flop of their chain stands more than 25 um away.
We built revision A on the sources of run 13 with that hop limit raised to 1,000,000 um, so that
no register gets such a buffer, from the power grid's database to the final layout at 8 layout
threads. Sign-off then ran on it with ``--only slack,electrical``. Run 13, with the 37 buffers, is
the reference.

::

  [INFO FLW-0042] 0 SRAM pin registers pass the chain on through a buffer
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  figures: period_ns=12.207 setup_slack_ns=1.0512 hold_slack_ns=0.072726

.. list-table:: Functional setup at ss, worst end (ns), and hold at ff
   :header-rows: 1

   * - stage
     - run 13, 37 chain buffers
     - without the chain buffers
   * - clock tree, after repair
     - +0.891
     - +0.762
   * - global routing
     - +0.799
     - +0.066
   * - final, flow's extraction
     - +0.885
     - +1.072
   * - sign-off
     - +1.046
     - +1.051
   * - sign-off hold, ff
     - +0.064
     - +0.073
   * - area with macros
     - 2,525,487 um2
     - 2,529,267 um2

At sign-off the two layouts differ by 0.005 ns of functional setup, well inside the 0.1 ns that
the closure asked for.

The stages before sign-off still move by more. On the global routes the layout without the chain
buffers read +0.066 ns, below the 0.3 ns margin, on a path from ``u_rotator.u_lane1.sample[29]``
into the rotator's multiplier. Two of its inverters took 1.54 and 1.23 ns there, on wires that
the incremental routing at the end of the step had taken round a congested area. It reports
"Incremental routing of 105 nets left an overflow of 795" and reroutes the nets around that area,
after the last setup repair of the step. The detailed router found shorter ways, and the path
ended at +1.07 ns. So the estimate on the global routes can still read low where that reroute
detours a net, and that costs nothing at sign-off here. The flow's own extraction reads 0.16 ns
below sign-off on run 13 and 0.02 ns above it here. It uses the router's extraction, which reads long
wires with less coupling capacitance than OpenRCX (run record, Extraction for the hand-off views).

Not run: the other sign-off checks on the layout without the chain buffers, which is a trial and
not a delivered layout. Slack that touches an SRAM rests on the SRAMs' typical views with a 10%
derate and is an estimate.
