clk_dsp trunk
=============

The builder's clk_dsp tree of revision A (run 09) was 10 to 12 levels deep and reached the registers
5.06 ns after the clock at ss, with 0.51 ns of skew. Run 01 found that most of that time is the run
from the north edge to the far ends of the L. The builder put its first branch point near the centre
of the sinks, at (1,063, 1,001) um, and then ran back north and west. So the path to the far corner
of the west leg went through twelve buffers and about 3.8 mm of wire, although that corner lies 2.6 mm
from the pin. On the global routes those detours grew, and the tree reached 6.18 ns.

The layouts of this record were built at four layout threads from the sources of run 09 with the
trunk added, the repair steps as they were then, and the sign-off command run with ``--only``.

Sinks and pins
--------------

We counted the clk_dsp sinks by region. The north row is split at half its height, because a leaf
tree that serves both sides of an SRAM has to run round its ends.

.. list-table:: clk_dsp sinks by region
   :header-rows: 1

   * - region
     - registers
     - SRAM clock pins
     - centre (um)
   * - north row, north half (the strip along the north edge)
     - 543
     - 4
     - 1,527, 1,689
   * - north row, south half (gaps and south-facing edges)
     - 868
     - 4
     - 1,632, 1,286
   * - north-east band
     - 2,997
     - 0
     - 1,903, 1,060
   * - elbow
     - 3,034
     - 0
     - 673, 1,090
   * - west leg
     - 1,218
     - 8
     - 937, 643

Two thirds of the registers (5,813 of 8,660) sit behind the five clock gates, and each gate has
registers in three to five regions. The clock pins stay where they are. The sink farthest from the
north edge is the west leg's far corner, 2,592 um from clk_dsp at x = 960 um. The best place on the
north edge for that sink, x = 876 um, would save 84 um, and the present pin stands over the only
north-row gap that opens into the elbow, right above the hub. Revision B can keep both clock pins.

The trunk
---------

``flow/clock_trunk.tcl`` builds the tree part of the clock step. A clkbuf_16 at the pin drives the
hub, 20 um below the north row's halo under the pin gap. The five gates move to the hub. Each gate
drives one clkbuf_16 there, and the free registers get one as well, and these start the chains. Each
chain runs to a tap at the sink nearest the centre of one column of one region, with a clkbuf_16
every 800 um at most, along a path that keeps off the macros. Columns are 650 um wide, and 1,300 um
in the strip along the north edge, where only met3 carries clock wires east and west. That gives
112 trunk buffers and 45 taps. The builder then grows a leaf tree below each tap with the leaf
settings of run 01, and the script evens the taps out by hand, because the builder balances none of
them against another. Early taps get clkbuf_4 pads in series (199 of them, 0.214 ns each at ss), and
then a smaller tap where that brings them nearer. The builder gave the SRAM clock pins a tree of their
own, which came out up to 1.5 ns early, so each SRAM clock pin gets a clkbuf_8 beside it instead. That
buffer takes its input from the nearest leaf buffer of its own source.

::

  [INFO FLW-0071] clk_dsp trunk: 112 buffers, 45 taps
  [INFO FLW-0073] balance round 0: taps 2.105 to 3.778 ns, 199 pads added
  [INFO FLW-0075] a pad adds 0.214 ns
  [INFO FLW-0073] balance round 1: taps 3.700 to 3.934 ns, 0 pads added

Three layouts failed on the way. When every north-row tap, and later every north-edge chain, climbed
the pin gap and ran along the 35 um strip above ``u_sb0``, global routing stopped with 270 to 279 nets
to cross 165 tracks (GRT-1285). The chains now climb at the gap nearest their tap, and the strip has
half as many columns. The next layout routed, but sign-off's electrical check found a buf_1 repair
buffer that drove an a22o_1 53 um away through 224 um of detoured wire, at 0.83 ns of slew. All chains
to the bands below the hub had run east and west along the hub's own height. They now turn south at
the hub and run at their taps' height, which spreads them over the band, and that layout passed.

Results
-------

.. list-table:: Before and after, clk_dsp. Sign-off figures are marked, the others are our own
   measurement on the flow's estimates and extraction, at the stage named.
   :header-rows: 1

   * - figure
     - builder's tree
     - own trunk
   * - latency at ss, after the tree
     - 4.63 to 4.84 ns
     - 3.73 to 4.01 ns
   * - latency at ss, on the global routes
     - 5.45 to 6.18 ns
     - 4.05 to 4.62 ns
   * - latency at ss, routed (sign-off)
     - 5.06 ns
     - 3.90 ns
   * - latency at ff, routed
     - 1.81 to 2.03 ns
     - 1.46 to 1.62 ns
   * - skew at ss, routed (sign-off)
     - 0.51 ns
     - 0.33 ns
   * - port skew (sign-off)
     - 0.21 ns
     - 0.14 ns
   * - clock slew at registers, tt (sign-off)
     - 121 ps
     - 103 ps
   * - depth
     - 10 to 12
     - 10 to 15
   * - clock buffers and their area
     - 1,460, 13,732 um2
     - 1,842, 26,195 um2
   * - clock group power, tt, default activity, routed
     - 23.1 mW
     - 32.7 mW
   * - setup WNS at ss, after the tree
     - +0.350 ns
     - +0.963 ns
   * - hold at ff, after the tree
     - +0.101 ns
     - +0.100 ns
   * - setup WNS at ss, routed (sign-off)
     - +0.533 ns
     - +1.066 ns
   * - hold at ff, routed (sign-off)
     - +0.059 ns
     - +0.033 ns
   * - setup from an SRAM read port, ss, routed
     - +4.41 ns
     - +3.96 ns
   * - hold into an SRAM, ff, routed
     - +0.075 ns
     - +0.138 ns

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=12.207 setup_slack_ns=1.0662 hold_slack_ns=0.033142

The own trunk reaches the registers 1.16 ns sooner at sign-off, with 0.18 ns less skew, and the SRAM
clock pins arrive among their registers (3.77 to 4.14 ns at ss, against 3.77 to 4.16 ns for all
sinks). Its price is power and area. Every gate needs its own chain to every region that holds its
registers, and the leaf trees below 45 taps take more and larger buffers than those below the
builder's six roots. The clock group draws 9.6 mW more (42%), and the clock cells take twice the
area. We keep the own trunk for its timing and for the shorter latency that the filter has to match.
The OCV it saves is small, though: 5% of 1.16 ns is about 0.1 ns on a path whose branches part at
the root. Setup slack moves by several tenths of a nanosecond with any change ahead of global
routing (run 08), so the 0.53 ns gained in setup is not all the trunk's. The worst hold at ff, on
``u_fft.bank0_p0_addr[1]`` from ``u_bank0.p0_en_q``, is 26 ps lower and stays positive.

Not checked
-----------

Sign-off ran with ``--only slack,clocks,electrical`` alone, so the workload's power, IR drop, DRC,
LVS, equivalence and the scan checks were not run on this layout, nor ``make check-floorplan``.
The power figures use the timer's default activity, not the workload's. clk_sys, which the builder
now builds in the same call, reaches its registers 0.54 ns later than before (2.72 ns at ss, one level
deeper), which we did not look into. A rebuild of the run 09 sources at four threads gave the same
flow figures as the build measured here.
