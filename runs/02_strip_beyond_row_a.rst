Global routing beside u_sync
============================

Once repairs cut every wire over 800 um, global routing stopped with overflow east of ``u_sync``,
the last SRAM of row A.

::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 212% near (1214.4, 400.2) um.
  [WARNING GRT-1285] 247 nets must cross the edge of the area from (848.7, 41.4) to (2531.8, 420.9) um,
    but at these settings the router counts 124 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

Row A ends 28 um short of the notch, and after the halo only 12 um of rows are left between
``u_sync`` and the notch's west edge. Global placement had filled that strip with logic, besides
the pin cells of the SRAM's east edge, and every net of that logic had to leave northwards through
the strip's own width. The run before had squeezed through with 7,935 gcell edges over their
adjusted capacity. The buffers that the wire length limit added tipped it over.

The floorplan now puts a soft blockage over the strip beyond the last macro of row A, as over the
gaps between macros, so that it holds pin cells alone.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - global routing
     - detailed routing
     - setup WNS at ss (flow's extraction)
   * - without the blockage
     - failed, 247 nets on 124 tracks
     - not reached
     - not reached
   * - with the blockage
     - routed, hot spot 143% near (1256, 400) um
     - 0 violations, 0 antenna faults
     - +0.12 ns

The area east of ``u_sync`` is still the most crowded on the die. The blockage is soft, so the
detailed placer may still put repair cells there.
