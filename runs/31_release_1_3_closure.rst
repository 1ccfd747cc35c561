Release 1.3: closing both revisions on the new outline
======================================================

This record takes both revisions through the flow on the outline of release 1.3 (run record Release
1.3: the outline), with revision B's placement keeping revision A's north strip cells (run record
Release 1.3: the notch corner on the new outline), and gives the sign-off figures. The RTL, the
constraints, the scan chains, the margins, the macro rows and the pins' sides and order are those
of release 1.2.

The clk_dsp taps
----------------

On the new outline the flow's own measure of the clk_dsp clock pins at ss, after the routed
balance, came to a mean of 4.246 ns, against 3.926 ns on release 1.2's layout, where sign-off read
3.738 ns. The balance pads every tap to the latest floor, and the latest taps were now two with
wide leaf trees: the west leg's second column (235 sinks from y = 5 to 935 um, whose tree got a
sixth level, 54 leaf buffers where release 1.2 had 45) and the tap of bank gates in the band over
the notch's second column (a middle of 4.251 ns, its gates from 4.087 to 4.324 ns). Narrower tap
columns give each tap fewer sinks and a smaller spread.

.. list-table:: Tap columns against the clock on revision A (flow's measure at ss after the balance)
   :header-rows: 1

   * - column widths, um
     - taps
     - clock pins, ns
     - mean, ns
     - sign-off insertion and skew, ns
   * - 650 in every band (release 1.2)
     - 54
     - 4.123 to 4.364
     - 4.246
     - not run
   * - 450 over the notch and in the west leg
     - 59
     - 3.942 to 4.173
     - 4.066
     - 3.872, 0.220
   * - 420 over the notch, in the elbow and in the west leg
     - 61
     - 3.669 to 4.093
     - 3.930
     - not run

At 420 um the second balance round left two taps 0.1 ns off their aim, which the round of sizes
could not take back, so the pins spread over 0.42 ns, over the skew bound of 0.37 ns. The release
uses 450 um over the notch and in the west leg. Sign-off's insertion of 3.872 ns is 0.018 ns under
revision A's bound.

Revision A's sign-off
---------------------

``signoff run signoff/mouflon_trk.toml --record`` on this layout (8 layout threads, 6 sign-off
jobs) passed every check and wrote revision A's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=6.6037e+05 wire_length_um=3.5389e+06 power_mw=108.48 period_ns=12.207
     setup_slack_ns=0.54495 hold_slack_ns=0.063099 ...
   SIGNOFF PASS mouflon_trk: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Revision A against the release's targets
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target
   * - setup at ss, func
     - +0.595 ns
     - +0.545 ns
     - at least +0.3 ns
   * - hold at ff
     - +0.083 ns
     - +0.063 ns
     - positive
   * - static IR drop
     - 0.61%
     - 0.62%
     - 3%
   * - power on the workload at tt, clock share
     - 106.50 mW, 24.53 mW
     - 108.48 mW, 25.92 mW
     - at most 107.57 mW (1% over release 1.2)
   * - cell area
     - 648,995 um2
     - 660,371 um2
     - at most 655,485 um2
   * - clk_dsp insertion and skew at ss
     - 3.738 ns, 0.249 ns
     - 3.872 ns, 0.220 ns
     - at most 3.89 ns and 0.37 ns
   * - wire length
     - 3.34 m
     - 3.54 m
     -

Power and cell area miss their targets by 1.9% and 1.8%. The die is 2.2% smaller, so the same
logic has longer wires between its bands (3.54 m against 3.34 m), which the repairs buffer, and the
narrower tap columns add five taps with their pads: the clock takes 1.39 mW more, and the
combinational cells 0.59 mW. No attempt was made on these two targets.

Revision B
----------

Revision B's ECO runs on this revision A unchanged but for the north strip (run record Release
1.3: the notch corner on the new outline). Its placement passes the floorplan check: bands of 59.9%
and 60.0% against 60%, and the fullest bin at 71.1% against 72%. None of its four global routes
ends with an edge short of free tracks, the fullest spot being 131 to 140% of what detailed routing
can fill (the last one at the notch's corner, near (1255.8, 924.6) um), and detailed routing ends
with no violation.

Its clock tree is not closed. On the first build the tap of the acquisition gate's registers in
the west leg's second column (55 registers, from y = 179 to 935 um, the tap at (815, 446) um) took
a trunk chain of 2,449 um with four buffers, and every other tap was padded to it: the clock pins at
ss came to 5.07 to 6.26 ns in the flow's measure. Every other path from the hub to that tap ran over
a macro, and the path search did not count the notch, so the chain ran through it and the
legalizer put its buffers back into the rows. The search now counts the notch like a macro (commit
``2343c11``). Revision A's trunk is unchanged by it, byte for byte, and revision B's chain is back
to two buffers, but the routed balance still leaves revision B's pins from 3.98 to 4.65 ns, mean
4.289 ns: its third round, of sizes alone, found taps up to 5.63 ns and brought them back only to
4.41 ns, and the rotator's rate gate stays 0.3 ns after the aim.

Sign-off of revision B on that layout, groups timing and layout (``--only``, so not a verdict):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 151.5 ps (at most 150), u_port.u_fifo_in.u_sync_read.q[3]$_DFF_PP0_/CLK; 8 of 9921 pins over
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=6.8166e+05 wire_length_um=3.5182e+06 power_mw=111.54 period_ns=12.207
     setup_slack_ns=0.45159 hold_slack_ns=0.075499 ...

.. list-table:: Revision B against the release's targets
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 so far
     - target
   * - setup at ss, func; hold at ff
     - +0.399 ns; +0.080 ns
     - +0.452 ns; +0.075 ns
     - at least +0.3 ns; positive
   * - clk_dsp insertion and skew at ss
     - 3.753 ns, 0.253 ns
     - 4.085 ns, 0.634 ns
     - at most 3.92 ns and 0.38 ns
   * - power, clock share
     - 107.05 mW, 24.34 mW
     - 111.54 mW, 28.16 mW
     - at most 108.12 mW
   * - cell area
     - 661,706 um2
     - 681,656 um2
     - at most 668,323 um2
   * - static IR drop
     - 0.64%
     - 0.66%
     - 3%

Revision B is not signed off on the new outline, and its rows of ``runs/signoff.csv`` are still
release 1.2's.

Not checked
-----------

The project's own checks of ``make signoff`` (floorplan, scan shift, four-state check after reset
and SRAM pin slew on both revisions, and the comparison of the revisions with its bad case) pass on
the layouts of this record, with revision B's bands at 59.9% and 60.0%, its fullest bin at 71.1%,
every chain in revision A's order and 142 items of the comparison. Revision B's function, logic and
deck groups, the views of both revisions and the release run were not run on the new outline. The
tap columns were judged on revision A alone.
