First sign-off of the layout checks
===================================

Before the full run we ran sign-off's layout and timing groups alone on a routed layout (20% slew
margin on the global routes), with a trial configuration that names the DEF, the GDS, the SRAMs'
run-time LEFs, the scan ports and the power feeds. It took 4.5 minutes at 8 cores.

::

  PASS  slack        45 of 45 items passed, 127 s
  PASS  clocks       16 of 16 items passed, 265 s
  PASS  routing      6 of 6 items passed, 263 s
  FAIL  electrical   14 of 19 items passed, 124 s
          fail slew/func/ss_100C_1v60: 36 pins over; worst rebuffer18302/A 1.272 ns (at most 0.75)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_dsp_n, rst_sys_n
  figures: setup_slack_ns=0.22038 hold_slack_ns=0.091958 cell_area_um2=6.7376e+05

Timing passed in every mode and corner on sign-off's own extraction, 0.22 ns of setup against the
flow's +0.12 ns, and the trees passed the clock checks. The grid, placement, macros, antennas and
routing passed too.

Two faults were the flow's. The slew misses are the subject of the run record on slew after
routing. The reset pins went straight to the reset synchronizers: placement buffers most inputs on
its own, but not these. The placement step now puts a buffer behind every input port whose net
reaches anything but a buffer, which in this netlist means the two reset pins.

Not run here: function, logic, power, drop and the decks.
