First full sign-off
===================

The first full run of ``make signoff`` took the layout from a clean build to GDS in 4.6 minutes and
ran sign-off in 22 minutes at 8 cores, with a trial configuration that adds the DEF, the GDS, the
SRAMs' run-time LEFs, the scan ports as inserted, 2.5 mW in each SRAM and the 95 and 94 feed points
of the grid.

::

  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 1090 crossings with no [[crossing]] entry: rst_dsp_n (asynchronous) to u_rst_fifo_dsp.meta ...
  FAIL  electrical   16 of 19 items passed
          fail slew/func/ss_100C_1v60: 16 pins over; worst rebuffer23530/A 1.032 ns (at most 0.75)
          fail port_buffers: 3 ports meet logic with no buffer or pad between: pkt_out_data[19], rst_dsp_n, rst_sys_n
  FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ...' at (1126.46, 1108.27) in mouflon_trk ...
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for mouflon_trk_layout
  figures: setup_slack_ns=0.67566 hold_slack_ns=0.088149 ir_drop_pct=0.604 power_mw=116.53

Timing, clocks, routing, antennas, grid, power, IR drop, LVS, equivalence, the RTL match and the
bench on the netlists passed. Four classes failed.

- Crossings: the configuration lists no ``[[crossing]]`` yet. Sign-off drafted entries for the
  FIFO pointers, the single-bit synchronizers and both resets.
- Slew: 16 pins at ss, all on nets from the strip between ``u_sync`` and the south edge up to the
  elbow, routed over 1.3 mm for a span of 64 by 446 um. That is a detour round the macro, under the
  ratio of three that the routing step reroutes.
- Port buffers: the reset pins still met logic, because repairs after placement had put the reset
  AND gate and the scan mode mux back onto the pins, and ``pkt_out_data[19]`` fed a scan input and
  rebuilt logic besides its pin.
- DRC: five npc.2 markers, each between an and2_0 and its neighbour (buf_1, o21ai_0, o21ai_1).
- Record: no row in ``runs/signoff.csv``, which only the integration writes.

The project's own checks ran after sign-off, but the RTL had changed during the run (the pilot
scan's address reset), and each check's make target rebuilt the whole layout under it. Their
results (floorplan and scan shift passed, two SRAM pins at 0.088 ns) belong to that rebuilt layout,
not to the one that sign-off judged.

Fixes, all in the flow:

- the strips between the west leg and the south and west die edges hold pin cells alone, and
  detours over 2.5 times the half perimeter are routed again
- a buffer goes onto every signal port that lacks one, in placement and again after the last repair
  on the global routes
- and2_0 keeps a free site on either side at every legalization, as conb_1 does
- ``make signoff`` runs its own checks with the placed and final layouts taken as they stand
