Release 1.2: three testbench runs for the bank gates' survivors
==============================================================

The recorded sign-off of release 1.2's layouts (run record Release 1.2: hold after the balance)
gave SIGNOFF OPEN on both revisions on the mutant bar alone, 25 of 30 caught against 26. Two
survivors of the bank gates changed outputs on requests that the testbench never sent: the output
buffer's gate of word 5 held open (mutant 29 of the draw over all modules) and the sequencer's gate
of queue entry 3 held closed (mutant 100 of the control draw). Branch coverage had also fallen to
99.34%, under this release's 99.4%, because the gates took out enable branches that the runs
covered. This record adds three runs to the testbench. The RTL, the constraints and the layouts
are those of ``b64c5da``'s sources, and the draw of mutants is the same.

The runs
--------

``reads`` sends read packets of every COUNT from 1 to 15 over registers written with distinct
values, one at a time, then in two bursts sent before the first response under back-pressure,
and then among the channel reports of 18 periods of the workload case. Every response is compared
word for word and in request order. No earlier run read more than five registers in one packet
whose values differ, so a word 5 that each later word overwrote went unseen.

``queue`` was meant to fill the sequencer's queue with four windows, so that entry 3 is used. No
input that the interface specification allows does that, with this RTL. Once the oldest channel
window has completed, the engine can only finish its job, run one hypothesis and serve sync
windows, which leave the queue as they start, and the window's NCO answer comes within about 1,340
cycles of its channel's previous job start. The window then waits at most about 2,100 cycles, in
which at most two channel windows and one sync window complete. Writes to the channel's free
words do not hold the answer back, since the port leaves 9 idle cycles between two packets, and
the tracker answers in them. The model's sequencer agreed over about 1,900 cases with varied
timings, sync offsets, pull-ins and a restart mark: three windows in five cases, for one cycle each,
and never four. The run kept is the deepest ordering case we found: sync windows that complete
while an older channel window waits, and are served first (engine queue rule 3), with every report
checked against the model and in served order. The verification plan gives the argument in full.

``edges`` reaches four of the nine branches that no run reached: a pull-in ended by the host
clearing ACTIVE, a channel CONTROL with FRAME_LEN 0 (a 256-symbol frame), the lock count at 15,
and ``scan_mode`` high at a reset. Each part has its own checks at the ports, and each check was
seen to fail on a copy of the RTL or of the run changed to break it.

The run ``queue`` and the run ``edges`` have cases of their own, written by
``tests/cases/bench/case_queue.py`` and ``tests/cases/bench/case_edges.py`` from the model. Both
generators give the same files again when run twice. ``tests/cases/bench/generate.py`` is
unchanged, and run on a clean copy it still writes every earlier case file byte for byte (all 21
compared equal).

Mutants against the new runs
----------------------------

Each command is the mutant's ``.cmd`` line from the function run of ``50897d5``, with the run
named.

.. code-block:: text

   +test=reads +signoff_mutant=29
   ERROR 13787000 word 5 of the response to 26000000 (register 0004) is 00000000, expected 13116499
   ERROR 14407000 word 5 of the response to 2600fffd (register 0001) is 00006f29, expected 011d00c7
   BENCH FAIL: 285 errors in run reads, first: word 5 of the response to 26000000 (register 0004) is 00000000, expected 13116499

   +test=edges +signoff_mutant=29
   ERROR 1550207000 register 00000024 after rst_dsp_n in scan mode is 4d54524b, expected 00000000
   BENCH FAIL: 2 errors in run edges, first: register 00000024 after rst_dsp_n in scan mode is 4d54524b, expected 00000000

   +test=queue +signoff_mutant=100
   NOTE 1085027000 the model queues at most 2 windows and serves 2 sync windows ahead of an older channel window, the first channel 10 period 10, each by at least 786 cycles
   NOTE 1085027000 32 reports compared with the model word for word, 0 differ, 32 in served order
   BENCH PASS

   +test=queue +signoff_mutant=95
   BENCH PASS

The edges run targets branches, not mutants. It catches mutant 29 too, through a 9-register
read.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - six runs (``b64c5da``)
     - nine runs (``50897d5``)
   * - mutants over all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%), bar 85%
   * - mutants in control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%), bar 70%
   * - lines
     - 99.54% (2,583 of 2,595)
     - 99.69% (2,587 of 2,595)
   * - branches
     - 99.34% (1,352 of 1,361)
     - 99.63% (1,356 of 1,361)
   * - the runs' time on the RTL
     - 25.9 s
     - 29.9 s, with a release build running beside it

Survivors before: 4, 9, 11, 25 and 29 over all modules, 95, 100, 102 and 112 in control logic.
After: 4, 9, 11 and 25, and 95, 100, 102 and 112. Mutant 29 is caught by ``reads``. Each
survivor's reason stands in the verification plan, section Coverage and mutants. Mutants 95 and
100 change outputs only with four windows in the queue.

The branches still uncovered are a window dropped for want of a slot and the drop count stopping
at 65,535 (both need four held windows), the two tables' ``default`` items (every selector value
has its own item) and the pilot datapath's ``default`` state (no transition makes an unused
code). No exclusion was added.

The figures come from ``signoff run signoff/mouflon_trk.toml --only
design,bench,gatesim,coverage,mutants`` on the working tree of ``50897d5`` with the recorded
layouts: design, bench, gatesim (18 items), coverage and mutants pass. ``--record --only
design,bench`` on both configurations wrote ``runs/signoff.csv`` again with the same figures
(2,304 cycles a symbol and a hypothesis), so the file did not change.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of ``50897d5``, at the default thread
count, with the lock compared, took 72 minutes beside other runs. Its synthesized netlist and both
final DEFs are byte for byte those of the recorded layouts. Excerpt:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        13 of 13 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  gatesim      18 of 18 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mouflon_trk: 31 passed; not applicable: frozen, levels, faults
   PASS  mutants      2 of 2 items passed, 1408 s
   SIGNOFF PASS mouflon_trk_b: 32 passed; not applicable: levels, faults
   pass  check-scan-b
   pass  check-x-netlist-b
   pass  sram-pin-slew-b
   pass  compare-revisions
   pass  compare-revisions-bad

Both revisions give the same function figures: 26 of 30 and 16 of 20 mutants, 99.692% of lines and
99.633% of branches, and the nine runs took 30.6 s (A) and 27.8 s (B) on the RTL. All 11 own checks
pass. ``make views`` and ``make check-views`` on that build pass all 56 items of the view check.

What stays open
---------------

- Mutants 95 and 100 survive, and the bench cannot reach them with allowed inputs. The argument
  that no allowed input fills the queue rests on this RTL's tracker answering within about 1,340
  cycles and on a search of the model, not on a proof.
- The lock count's stop at 15 cannot be seen at the ports: once LOCKED is set, a count that wraps
  to 0 gives the same reports. The edges run checks LOCKED around the top of the count, and a
  copy of the RTL whose count wraps passes it.
- The design's own assertions at ``trk_acq.sv`` line 170 and ``trk_pilot_atan.sv`` line 184 do
  not wait for reset, and on some random start states (``+verilator+rand+reset+2`` with seeds 13
  and 21) they stop every run at 6 ns. The seeds that sign-off uses pass. The four-state check
  switches the assertions off until the reset pins fall for the same reason.
