Release 1.4: slew on the routed layout, and revision B signed off
=================================================================

Run 33 left revision B's layout of the mended netlist with 11 signal pins over sign-off's 0.75 ns
slew limit at ss, on five nets (run 33 counted six), and no step after routing that repaired slew.
This record adds such a step as the balance's last round and signs revision B off. Figures are sign-off's unless marked as
the flow's, at 8 layout threads.

The five nets
-------------

Read on revision B's final layout with sign-off's ss extraction (OpenRCX, the kit's max rules and
contact resistances), each net's driver, pins and capacitance:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - span of the pins
     - wire and pin capacitance
     - slew at ss
   * - into rebuffer16930/A
     - load_slew30490, buf_1
     - 12 by 196 um, two pins
     - 48 fF
     - 0.936 ns
   * - into load_slew38656/A
     - load_slew30169, clkbuf_1
     - 0 by 188 um, two pins
     - 46 fF
     - 0.897 ns
   * - into u_acq.u_lane1.product[18]/D
     - load_slew26280, clkbuf_4
     - 162 by 191 um, two pins
     - 178 fF, a route of about 900 um
     - 0.866 ns
   * - scan_en_tree_0_259's net
     - scan_en_tree_0_259, clkbuf_1
     - 146 by 20 um, three pins
     - 37 fF
     - 0.810 ns
   * - into u_fft.twiddle_index[2]/SCD
     - load_slew38649, buf_1
     - 28 by 133 um, two pins
     - not read
     - 0.78 ns

The report counts a net's driver and its loads as pins, which gives the 11. Four are short nets
behind the smallest drivers, which the repairs at placement sized for a global route, and one is a
detour. The last row's slew was read with the scan enable free, as the step reads it. Of the drivers, load_slew38656's was
added by the setup repair after the balance (``flow/balance_hold.tcl``) and load_slew30169 was
swapped from a buf_1 to a clkbuf_1 by its hold repair; both repairs judge the new cells without their
new wires. The net of the scan enable tree is constant in each mode, so the flow's timing, with the
modes' case analysis, shows no slew on it at all.

The step
--------

``flow/routed_slew.tcl`` runs as the balance's last round on both revisions, on OpenRCX's extraction
of the layout after the hold repair, as the balance reads it. scan_en and scan_mode are free while
slew is measured. The driver of every signal net with a pin over 0.70 ns at ss (sign-off's limit
less 0.05 ns, for the new routes of the changed nets) takes the next size up of its own kind, one
size a round; where the larger drivers take hold under the margin, the hold repair runs with the
sized cells and the clock tree held. Clock nets are left to the balance and only reported. The
changed cells alone move, and their nets are routed again.

.. list-table:: The step on revision B (flow's figures on the extraction)
   :header-rows: 1

   * - run
     - pins over the step's limit
     - drivers sized up
     - nets routed again
     - routing violations left
   * - limit 0.675 ns (a tenth in hand), nets routed first and giving way last
     - 61
     - 26
     - 80
     - 5 after three rounds of routing the nets in violations again, all beside (1,260, 955) um;
       one cell legalized 38 um away
   * - limit 0.70 ns, nets routed first and giving way last
     - 41
     - 15
     - 41
     - 2 shorts at (1,260, 950) um after three rounds; the finishing step stopped on them
       (extraction refused the layout)
   * - limit 0.70 ns, nets routed without priority (kept)
     - 41
     - 15
     - 41
     - 0, and no antenna violation

Every pin over 0.70 ns needed one size up. One clock net stays at 0.72 ns at ss, the output of the
bank gate of u_port.u_fifo_in's word 14 into its seven drive buffers, under sign-off's limit. The
violations of the first two runs stood north of load_slew26280, whose net to the acquisition lane's
product register had been routed round that crowded column: routed ahead of its neighbours it took
the column and left them short of room, while routed as any other net it went round again, now
behind a clkbuf_8.

Revision A has no pin over 0.70 ns on its extraction, and its final DEF is the same byte for byte as
run 33's (md5 ``b3f469be…``). The hold repair of ``flow/balance_hold.tcl`` was also tried with sizes
kept (no cell sized down): revision B's hold step came out the same cell for cell, since its 16
cells sized down were the setup repair's, so that change was not kept.

Sign-off
--------

Revision B, full sign-off with ``--record`` on this flow's layout (final DEF md5 ``fb32e6e5…``):

::

  PASS  electrical   19 of 19 items passed, 162 s
  PASS  slack        45 of 45 items passed, 172 s
  PASS  drc          3 of 3 items passed, 936 s
  figures: ... cell_area_um2=6.7215e+05 wire_length_um=3.6225e+06 power_mw=112.14 period_ns=12.207
    setup_slack_ns=0.20422 hold_slack_ns=0.07133 timed_endpoints=46860 ...
  SIGNOFF PASS mouflon_trk_b: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - this run
   * - setup slack (func, ss)
     - +0.203 ns
     - +0.204 ns
   * - hold slack (ff)
     - +0.071 ns
     - +0.071 ns
   * - power on the workload at tt
     - 112.13 mW (28.82 clock)
     - 112.14 mW (28.83 clock)
   * - cell area
     - 672,121 um2
     - 672,151 um2
   * - placed cells
     - 60,210
     - 60,211
   * - clk_dsp insertion and skew at ss
     - 4.473 ns, 0.716 ns
     - 4.473 ns, 0.714 ns
   * - static IR drop
     - 0.67%
     - 0.67%
   * - worst signal slew at ss
     - 0.936 ns, 11 pins over 0.75 ns
     - none over 0.75 ns

Revision B's placement is unchanged, so its north-east band still holds 60.0% of its area at
placement against at most 60%. A trial of the placement with the placer's target density capped at
0.60 (it raises its target to 0.635 for routability) brought the north-east band to 59.5% but took
the elbow band to 60.0%, so it was not kept; the band stays open.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit ``74608d2``, then ``make views
check-views``, at 8 cores (a landing-check run shared the machine for its first 7 minutes). Both
final DEFs came out byte for byte as recorded: revision A's md5 ``b3f469be…``, revision B's
``fb32e6e5…``.

::

  SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults
  FAIL  check-floorplan-b, see build/check/check-floorplan-b.log
  pass  check-scan-b
  pass  check-x-netlist-b
  pass  sram-pin-slew-b
  pass  compare-revisions
  signoff rc 2 6413 s
  views rc 0 6600 s

Every own check of revision A passed, as did the bad-input comparison. The views' check passed on
both revisions; revision B's models changed only in the last digit of a few figures (the clk_dsp
insertion at ff now reaches 1.65 ns, and the scan input's view-check slack moved by up to 4 ps).
