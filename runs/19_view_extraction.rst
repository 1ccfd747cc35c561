Extraction for the hand-off views
=================================

The integration notes listed the models' clk_sys insertion as 2.17 to 2.38 ns at ss on revision
A, while sign-off put the clk_sys port registers at a mean of 2.72 ns. We timed the final layout
of run 13 in one session at ss with the hand-off constraints of the functional mode, once with the
views' SPEF and once with sign-off's, and read the arrival at every register clock pin and at two
port registers.

.. list-table:: Clock arrival at ss on revision A (ns)
   :header-rows: 1

   * - case
     - ``u_rst_fifo_sys.held``, a clk_sys port register
     - ``u_fft.slot_pipe[0][9]``, a clk_dsp port register
     - mean of the 1,261 clk_sys registers
     - mean of the 8,676 clk_dsp registers
   * - views' parasitics, no driver
     - 2.289
     - 3.994
     - 2.347
     - 3.774
   * - sign-off's parasitics, no driver
     - 2.444
     - 4.038
     - 2.481
     - 3.824
   * - sign-off's parasitics, buf_4 at the clock pins
     - 2.686
     - 4.105
     - not read
     - not read
   * - sign-off's report
     - 2.686
     - 4.103
     - not reported
     - not reported

Two things make up the gap. Sign-off drives every input, the clock pins too, with the buf_4 of the
block's constraints. At clk_sys it drives a clkbuf_16 and a long wire, which adds 0.24 ns, and at
clk_dsp the trunk's hub close to the pin, which adds 0.07 ns. The models leave the driver out on
purpose, because the top level's own driver takes its place. The other 0.13 to 0.16 ns on clk_sys
came from the parasitics. On the trunk nets of clk_sys the views' SPEF had 0.152 and 0.149 pF
where sign-off's had 0.192 and 0.165 pF, and nearly all of that was coupling (0.059 against
0.102 pF on ``clknet_0_clk_sys``).

Both SPEFs come from OpenRCX with the kit's rules for the corner, the views' from the router's
session on the final database and sign-off's from OpenROAD on the final DEF. Extracting the same
DEF with the same rules file in both tools gave sign-off's figures in OpenROAD and the views'
figures in the router, so the difference lies in the router's extraction and not in the database
or the rules. On those nets the router read less coupling and a little more ground capacitance,
and over the whole layout its total was 5.9% higher than OpenROAD's at ss.

Fix
---

The views' parasitics are now extracted by OpenROAD from the final DEF, one corner a session, and
the timing models of both modes read them. With that, the total net capacitance equals sign-off's
at every corner of both revisions, and the mean arrival over all registers at ss comes within 5 ps
of the figure on sign-off's parasitics (2.476 against 2.481 ns on clk_sys, 3.820 against 3.824 ns
on clk_dsp). Via resistances still differ slightly, since sign-off sets its own cut resistances.

.. list-table:: Views of revision A before and after (ss)
   :header-rows: 1

   * - figure
     - before
     - after
   * - total net capacitance, views and sign-off
     - 765.2 and 722.6 pF
     - 722.6 and 722.6 pF
   * - clk_sys insertion in the functional model
     - 2.17 to 2.38 ns
     - 2.28 to 2.50 ns
   * - clk_dsp insertion in the functional model
     - 3.51 to 4.00 ns
     - 3.55 to 4.00 ns
   * - clk_dsp and clk_sys minimum period in the functional model
     - 10.79 and 8.73 ns
     - 10.57 and 8.57 ns

Less the driver, sign-off's clk_sys port registers at ss now lie inside the model's insertion.
``make check-views`` passes every item on both revisions with the new views. Its stub top level
now clocks the filter 4.0 ns after the clock pin, the port register arrival at ss after the clk_dsp
trunk, in place of the 4.9 ns from before the trunk.

The flow's own final figures and ``make sram-pin-slew`` still use the router's extraction. The
SRAM pin check read 0.075 ns on sign-off's parasitics against 0.076 ns on its own, so its result
does not change.
