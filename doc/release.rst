=================
Release 1.0 notes
=================

Release 1.0 delivers Mouflon-TRK in two revisions from one repository.
Revision A is the block for the current stepping. Revision B is the same
netlist for the next stepping, whose filter grows by a second subband path:
its notch's top edge stands 106.08 um higher, and it was made by an ECO on
revision A's final database. Both are built and checked by ``make signoff``
from a clean checkout, and the figures of both stand in the README's targets
table with the run and commit that made them. With the release bars, that
run gave SIGNOFF PASS on both revisions (run record on the release sign-off).
One project target stands open: revision B's logic band density at
placement in the elbow, 60.5% against the floorplan's 60%, listed in the
pending list with its cause. Revision A is signed off. Revision B is not,
since that check of the project's own fails, and it is released from its
best routed layout, which routes clean and passes every sign-off check.

Contents
========

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, and the design's file list
     - ``rtl/``, ``design.json``
   * - bit-accurate reference model and its tests
     - ``model/``, ``tests/model``
   * - top-level testbench, its cases from the model, and five unit
       testbenches
     - ``tb/``, ``tests/cases/bench``, ``tests/unit``
   * - constraints by mode and interface, and the hand-off constraints
     - ``constraints/``, ``constraints/handoff``
   * - revision A's flow, one script per stage
     - ``flow/``, ``Makefile``
   * - revision B's ECO, one script per stage
     - ``eco/``
   * - the project's own checks (floorplan and scan targets, scan shift,
       four-state check after reset, SRAM pin slew, comparison of the two
       revisions, view checks)
     - ``scripts/``, ``tests/cases``
   * - sign-off configurations of both revisions, with the locked limits
     - ``signoff/``
   * - specification, interface specification, floorplan, design review,
       verification plan, integration notes
     - ``doc/``
   * - run records and the table of runs
     - ``runs/``
   * - the tools' layer and their versions
     - ``tools/``

The hand-off views are built, not committed. ``make views`` writes them for
each revision into ``build/views/a`` and ``build/views/b``: the GDS, the LEF
abstract, Liberty timing models at ss, tt and ff for the functional mode and
for scan shift, the final netlist, SPEF at each corner, an SDC for each mode,
and a pin table. The integration notes describe them.

Rebuilding
==========

The machine needs the sky130 PDK with the sky130_fd_sc_hd cells and the
kit's SRAM macros, OpenROAD and its flow scripts, KLayout, Verilator, the
design tools listed in ``tools/README.rst``, and the ``signoff`` command.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check``
     - the landing checks, in about 6 minutes on a clean clone
   * - ``make gds``, ``make revision-b``
     - revision A's layout, then revision B's from it
   * - ``make signoff``
     - both revisions from a clean checkout, the sign-off command on both,
       and the project's own checks on both layouts
   * - ``make views``, ``make check-views``
     - the hand-off views of both revisions and their check

Every run of the layout is repeatable at a fixed thread count, and the
figures in ``runs/`` were made at 8 layout threads.

Known weaknesses
================

The README lists what stands open, with its figure and cause. Apart from
those items:

- Slack that touches an SRAM, power and IR drop rest on the kit's typical-only
  SRAM views, with a 10% derate and 2.5 mW for each SRAM, and are estimates.
- The clk_dsp trunk costs about 9 mW of clock power over the tree builder's
  own tree, which it beats by 1.2 ns of insertion delay.
- The flow's own final slack figures and the SRAM pin slew check read the
  router's extraction, which gives long wires less coupling than sign-off's.
  The views' parasitics are extracted as sign-off extracts them.
- The hand-off SDCs are written by hand and could drift from the flow's
  constraints. The view check times a stub top level through them at every
  corner, which would catch a budget that no longer holds, but not every
  drift.
- The mutant check leaves survivors that the bench cannot reach: two clock
  gate enables of the correlator held at 1, which cost only power, and three
  pieces of redundant logic in the tracker.
- The verification plan lists its gaps: configuration writes sampled, not
  swept, across a channel's read-modify-write window at the top level,
  memory contents seen only through use, no metastability model, and the
  round-robin order of the three report sources.
- The host must keep RUN clear for at least 256 clk_dsp cycles (interface
  specification, Operating rules).
