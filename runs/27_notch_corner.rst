Release 1.2: the nets at the notch's inner corner
==================================================

Release 1.1 left gcell edges short of free tracks at the inner corner of revision B's notch, near
(1256, 938) um, and more rounds of the same reroute did not remove them. In this release every
global route of revision B ends with no edge short of free tracks (the run records Release 1.2:
closing revision B with the bank gates, and Release 1.2: hold after the balance), but the fix that
did it, the soft blockage over the strip between the north row and the north edge, is not at the
corner, and the records did not say what crowds the corner. This record reads the corner's
congestion and the nets that cross it. No layout was built for it; it changes no stage of the flow.

Method
------

``make corner-nets-b`` (and ``make corner-nets`` for revision A) reads the congestion report of the
global routing stage, written by the stage's second whole global route, after the repairs on the
routes and before the incremental routes and the antenna repair. It takes the gcell edges whose
centre lies within 100 um of the inner corner in x and in y and that carry more than their
adjusted capacity, and the nets that the report lists on each. ``scripts/corner_nets.tcl`` traces
each such net on the stage's database back through buffers and inverters to the first other cell,
and from there through up to four levels of logic to the named cells behind it (registers, macros
and the RTL's wrappers keep their units' names in the flat netlist); forward the same way. It also
lists every register with its place. ``scripts/corner_nets.py`` sums the crossings (a net on an
edge counts once for that edge) by the pair of units at the two ends, and counts the registers of
each unit by side of the corner. A report line that the script does not understand, an outline
report without the corner, or a net of the report that was not traced ends it with an error; each
of these three was seen to fail on an input changed to break it.

Both runs read the layouts of the recorded sign-off and the release run (the sources of
``b64c5da``); revision B's global routing database is byte for byte the release build's.

The corner
----------

Revision B's corner is at (1265.9, 979.2) um, revision A's at (1265.9, 873.1) um. Excerpts of the
two reports:

.. code-block:: text

   revision B
   Inner corner of the notch at (1265.9, 979.2) um; gcell edges within 100 um of it
   in x and y that carry more than their adjusted capacity:
     horizontal   379 edges,  1154 tracks used over it, capacity 9 to 18
     vertical     438 edges,  1000 tracks used over it, capacity 7 to 19
     1824 nets cross them, 13842 net crossings in all
     crossings by nets that a buffer or inverter drives: 10806 (78.1%)

     crossings  share cumul.  from -> to
          5056  36.5%  36.5%  u_pilot.u_datapath -> u_pilot.u_datapath
          1179   8.5%  45.0%  u_acq.u_lane1 -> u_acq.u_lane1
          1026   7.4%  52.5%  u_acq.u_lane0 -> u_acq.u_lane0
           825   6.0%  58.4%  - -> u_pilot.u_datapath
           696   5.0%  63.4%  u_pilot.u_datapath -> u_sched
           632   4.6%  68.0%  u_pilot.u_datapath -> -
           558   4.0%  72.0%  u_acq.u_search, u_sched -> u_rotator
           522   3.8%  75.8%  u_replica -> u_acq.u_lane1
           421   3.0%  78.9%  u_fft -> u_sync

     unit                          near south-west north-west north-east
     u_pilot.u_datapath             715        489        341        234
     u_pilot.u_channels             177          0        114        137
     u_sched                        128         21        140         91

   revision A
   Inner corner of the notch at (1265.9, 873.1) um; gcell edges within 100 um of it
     horizontal   289 edges,   619 tracks used over it, capacity 8 to 18
     vertical     107 edges,    90 tracks used over it, capacity 7 to 18
     1046 nets cross them, 6141 net crossings in all
     crossings by nets that a buffer or inverter drives: 5030 (81.9%)

          2001  32.6%  32.6%  u_pilot.u_datapath -> u_pilot.u_datapath
           699  11.4%  44.0%  u_acq.u_lane0 -> u_acq.u_lane0
           622  10.1%  54.1%  u_replica -> u_acq.u_lane1

     unit                          near south-west north-west north-east
     u_pilot.u_datapath             686        188        315        561
     u_acq.u_lane0                   91        292          0         32
     u_acq.u_lane1                   21         23          1        300

("-" is a net with no named cell within four levels of logic on that side; "near" counts the
registers within 250 um of the corner in x and y; south-west is the west leg below the notch's top
edge, north-east the band over the notch.)

The cause
---------

The pilot tracker's datapath lies across the corner. Its 1,064 registers sit on all three sides of
it, 715 of them within 250 um, because it works between units on both sides: it reads and writes
the channel state memory in the west leg's row B for every update, reads the pilot buffer's sums,
whose registers sit in the north-east band, and sends its NCO answers to the sequencer's held values
(north-west and north-east of the corner) and its reports to the report unit (north-west). Its own
nets, and its nets to the sequencer and the report, make more than half of the crossings at
revision B's corner. The acquisition correlator's two lanes add the next 16%: by the same run's list
of registers, lane 0 sits in the west leg (293 registers south-west of the corner, 31 over the
notch) and lane 1 over the notch (278 against 46), and both take the replica from the west leg's
row A.

Revision B's raised notch edge takes 106 um off the north-east band, and the placement put the
datapath's registers further into the west leg: 489 south-west of the corner against 188 on
revision A, and 234 over the notch against 561. The crossings at the corner went from 6,141 to
13,842, the vertical edges over capacity from 107 (90 tracks over) to 438 (1,000 tracks over), and
the horizontal ones from 289 to 379. Nearly four in five crossings are on nets that a buffer or an
inverter drives.

What holds it
-------------

With the north strip kept free of cells (the run record Release 1.2: closing revision B with the
bank gates), revision B's global routes end with no gcell edge short of free tracks, and its
detailed routing is clean. The corner is still the fullest spot of revision B's die: the router
reports it asking for 135% of what detailed routing can fill near (1242, 966) um, with no edge
short. A partial blockage of 30% of the sites over 300 by 300 um at the corner (the same record)
only moved the shortage into the north strip's west part. A fix at the corner itself would have to
keep the pilot datapath on one side of it, which lengthens its nets to the units on the other side;
no such trial was made, since the release's target for revision B's global routing is met.
