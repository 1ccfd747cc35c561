Packet port
===========

The packet port (``trk_port``) joins the 50 MHz packet streams on the west
edge to the clk_dsp side of the block. Configuration packets come in on
``pkt_in_*``, cross to clk_dsp through an asynchronous FIFO and are checked
whole before any word is applied. Reports from the tracker, the correlator
and the port's own read responses are arbitrated on clk_dsp, cross back
through a second FIFO and leave on ``pkt_out_*``. Packet formats, targets,
report types and the register map are those of the interface specification.

.. list-table:: Parts of the port
   :header-rows: 1

   * - module
     - clock
     - reset
     - job
   * - trk_port_framer
     - clk_sys
     - rst_sys_n, ready by the FIFO reset
     - pin registers of ``pkt_in_*``, packet framing, ``pkt_in_ready``
   * - trk_port_fifo (input)
     - clk_sys to clk_dsp
     - FIFO resets
     - 16 words of 33 bits, Gray-coded pointers
   * - trk_port_collect
     - clk_dsp
     - rst_dsp_n
     - gathers a packet into a 16-word buffer and checks it
   * - trk_port_apply
     - clk_dsp
     - rst_dsp_n
     - register writes, memory writes and read responses
   * - trk_port_regs
     - clk_dsp
     - rst_dsp_n
     - the register file, ``REPORT_DROPS`` and ``PACKET_ERRORS``
   * - trk_port_arbiter
     - clk_dsp
     - rst_dsp_n
     - round-robin choice of whole reports, drops
   * - trk_port_fifo (output)
     - clk_dsp to clk_sys
     - FIFO resets
     - 16 words of 33 bits, Gray-coded pointers
   * - trk_port_outbuf
     - clk_sys
     - rst_sys_n
     - 16-word output buffer, pin registers of ``pkt_out_*``, ``irq``

The FIFO resets are ``fifo_dsp_rst_n`` and ``fifo_sys_rst_n``, the AND of
both reset pins released through each domain's own synchronizer. Both ends
of each FIFO and their pointer synchronizers use them, so a reset of either
domain clears both pointers of both FIFOs together.

Configuration path
------------------

``pkt_in_valid``, ``pkt_in_data`` and ``pkt_in_last`` go straight into flops
at the pins, and ``pkt_in_ready`` comes straight from a flop. A word is taken
when valid and ready are both high at a clk_sys edge. Because ready is
decided a cycle ahead, the framer keeps ``pkt_in_ready`` high only while the
input FIFO has room for the word in the pin registers, one on the pins and
one more, so ready may fall with two free words left.

The framer writes each word into the input FIFO with its ``last`` bit. A
packet ends at its last word or at its 16th word, whichever comes first, and
only then does the FIFO publish the packet to clk_dsp. A packet longer than
16 words is cut after its 16th word, which the collector counts as an error,
and the framer discards the rest of it up to and including its last word.

The FIFO publishes by moving its Gray-coded write pointer up to the end of the
packet one step each clk_sys cycle, so the synchronized pointer never changes
in more than one bit, and the tail of a packet becomes visible within 16
cycles of its head. The read end moves each word into an output register
before it goes to the collector.

The collector gathers words into its own 16-word buffer until the packet
ends, and then checks it. A good packet is held for the applier, and the
collector takes no further word until the applier is done with it. A packet
that fails a check is dropped whole and counted in ``PACKET_ERRORS``, once
for each packet.

.. list-table:: Packet errors
   :header-rows: 1

   * - condition
     - example
   * - OPCODE is neither 1 (write) nor 2 (read)
     - header 0x3100_0010
   * - COUNT is 0
     - a write or read of no words
   * - a read of a target other than the registers
     - a read of the replica
   * - ``pkt_in_last`` is not on word COUNT of a write
     - COUNT 5 with last on the 4th data word, or on the 7th
   * - a read is more than its header
     - a read header without ``pkt_in_last``
   * - the packet is longer than a header and 15 words
     - 20 words with last on the 20th, counted once

Header bits 21:16 are not checked. A good packet is applied in the order in
which it arrived, after every earlier packet.

* A register write makes one register write per clk_dsp cycle, at ADDRESS,
  ADDRESS + 1 and so on, modulo 2^16. Writes to read-only and unused
  addresses are ignored. A write to one of the four TRACK registers waits
  while the tracker's ``track_busy`` is high and is made in the first cycle
  in which it is low. The packet's later words and every later packet wait
  behind it, so the order is kept, and the packet stays in the collector
  meanwhile, as during a slow memory write.
* A memory write sends one word on ``cfgw_valid``, ``cfgw_target``,
  ``cfgw_addr`` and ``cfgw_data`` per handshake, in address order, and holds
  each word until ``cfgw_ready_acq`` (replica) or ``cfgw_ready_pilot`` (pilot
  map, channel state) is high. The address wraps inside the memory, so the
  port sends the low 9, 10 or 8 bits of ADDRESS + i for the replica, the pilot
  map and the channel state.
* A register read returns a read-response report. Its header is the request's
  header with 3 in bits 31:28, and its COUNT words are the registers at
  ADDRESS, ADDRESS + 1 and so on, modulo 2^16, read one per cycle as the
  report is sent.

Register file
-------------

Every register resets to 0 with ``rst_dsp_n``. Only the fields of the
interface specification are stored, so the other bits of a writable register
read as 0. Addresses are decoded on all 16 bits, so 0x0100 does not alias
CTRL. ``REPORT_DROPS`` and ``PACKET_ERRORS`` count by one per event and wrap
at 2^16. The status registers read the status inputs of their units in the
cycle of the read.

Report path
-----------

The arbiter serves the tracker (``trk_rpt_*``), the correlator
(``acq_rpt_*``) and the read responses in that round-robin order, starting
after the source served last. It takes whole reports, so a report is never
interleaved with another. A report is written into the output FIFO only when
the FIFO has room for 16 words, which with a depth of 16 means that the FIFO
is empty. A report waits for room at most 256 clk_dsp cycles, long enough for
the host to take a whole report at full rate. A report that has waited that
long, or that finds the FIFO being reset, is taken from its source at one word
per cycle, discarded and counted in ``REPORT_DROPS``, so that no source waits
long for a stalled host. The FIFO publishes each report at its last word, in the
same way as on the input side.

The output buffer copies each report whole from the FIFO before it offers its
first word on ``pkt_out``. It copies the next report in while the last word of
the previous one waits on the pins. ``pkt_out_valid``, ``pkt_out_data`` and
``pkt_out_last`` come straight from flops. ``pkt_out_ready`` passes through a
single gate to the enables of those flops and of the buffer's read counter,
because the next word must be chosen in the cycle that the current one is
taken. With a stalled host the port holds two whole
reports of three words or more (one on the pins and in the buffer, one in
the FIFO), and more when they are shorter.

``irq`` is a clk_sys flop. It is high while ``IRQ_EN`` is set and a report is
in the output FIFO, in the output buffer or on ``pkt_out``. ``IRQ_EN`` reaches
clk_sys through a two-flop synchronizer, so ``irq`` follows it within three
clk_sys cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - reports from two or three sources in the same cycle
     - served one whole report at a time in round-robin order, each source
       waiting for at most two other reports
   * - a report and a full output FIFO
     - the report waits up to 256 cycles, then is dropped and counted
   * - a register write and a status update
     - never the same register, since status registers are read-only and
       writes to them are ignored
   * - a write to a TRACK register and a tracker update that uses it
     - the write waits until the update has passed the registers
   * - a counter read and its increment in the same cycle
     - the read returns the value before the increment
   * - a packet error and a report drop in the same cycle
     - both are counted
   * - a write packet followed by a read packet
     - the read returns the written values
   * - a memory write and the owning unit's own use of that memory
     - decided by the unit's ready, as its section describes
   * - a transfer on ``pkt_in`` in the cycle that a reset pin falls
     - taken or not, as with any asynchronous reset

Resets
------

The two reset pins are asserted asynchronously and released through
two-flop synchronizers. ``pkt_in_ready`` is low from the moment either pin
falls until both domains are out of reset: the FIFO reset clears it at once,
and it rises again only when the framer, both FIFO ends and the collector are
out of reset, the last of these seen through a synchronizer. With both
clocks running it rises at most 110 ns after the later pin is released, and a
word can be sent in that first cycle. A report can be offered in the first
clk_dsp cycle after ``rst_dsp_n`` is released.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - reset
     - clk_sys side
     - FIFOs
     - clk_dsp side
   * - rst_dsp_n alone
     - keeps running. A packet arriving keeps its framing, and the framer
       discards the rest of it up to its last word. A report wholly in the
       output buffer or on ``pkt_out`` is finished, one partly copied into
       the buffer is dropped. ``irq`` falls as ``IRQ_EN`` clears.
     - both cleared, both ends
     - reset. Registers and counters are 0. A packet being collected is
       lost, and a memory packet being applied can be left partly written,
       since memories are not reset. A report being arbitrated is lost.
   * - rst_sys_n alone
     - reset. ``pkt_in_ready``, ``pkt_out_valid`` and ``irq`` are low, a
       report on ``pkt_out`` is cut, and the next word on ``pkt_in`` starts a
       packet.
     - both cleared, both ends
     - keeps running. A packet wholly collected is applied, one partly
       collected is dropped without a count. Reports that meet the output
       FIFO in reset are dropped and counted. Registers keep their values.
   * - both
     - reset
     - both cleared
     - reset

A packet or report in a FIFO when it is cleared is lost without a count. A
host should therefore send the configuration again after either reset, and
load the memories again after a clk_dsp reset.

Each reset pin must be held low for at least 40 ns, alone or with the other,
and the pins can be released in either order. That is two clk_sys cycles and
more than three clk_dsp cycles, so every synchronizer of the block sees the
pin low at a clock edge. The port itself needs the pin low across at least
one rising edge of clk_dsp. The arbiter stops writing into the output FIFO by
the third clk_dsp edge after the FIFO's clk_dsp end is cleared, and a reset
that spans one edge holds that end in reset until then, so no word of a cut
report reaches the FIFO after it comes out of reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - kind
   * - Gray write pointer of each FIFO
     - the read end's ``trk_sync``
     - five bits, at most one changes per source cycle
   * - Gray read pointer of each FIFO
     - the write end's ``trk_sync``
     - five bits, at most one changes per source cycle
   * - FIFO storage
     - the read end's output register
     - read only once the synchronized pointer covers the word
   * - the collector's ``alive`` (clk_dsp)
     - the framer's ``trk_sync``
     - one bit, gates ``pkt_in_ready``
   * - ``IRQ_EN`` (clk_dsp)
     - the output buffer's ``trk_sync``
     - one bit

The skew between the bits of each Gray pointer, and the delay from the
storage to the read end, must stay below one clk_dsp period (12 ns).
A FIFO reset also crosses reset domains, since it can clear the FIFO ends
while the framer, collector, arbiter and output buffer keep running. Each
signal of a FIFO end is therefore sampled by a single flop on the other
side (``cut_q``, ``room_q``, the word-valid flops, ``in_ready_q`` and
``irq``), so a reset that falls close to a clock edge can delay its effect by
a cycle but never splits it between flops.

Verification
------------

The unit testbench, ``tests/unit/port/run.sh``, lints the port and runs it
with both clocks at their periods, at five phases of clk_sys against clk_dsp
and from a random start state. It applies the directed packets of the test
case file (every register, every packet error, memory writes that wrap), then
random traffic with back-pressure on every interface, arbitration and drops,
and resets of each kind at the minimum length. The resets are swept in steps
of 7.3 ns across packets and reports, covering each cycle of the pointer
updates. Its monitors check that no transfer is taken in reset, that every
packet is applied whole or not at all (a memory packet cut by a clk_dsp reset
aside), that every report leaves whole and in order, that a report on
``pkt_out`` is finished through a clk_dsp reset, and that nothing is lost
outside a reset except counted drops. The simulation has no wire delays and
no metastability, so the crossings rest on the structure and constraints
above rather than on the testbench.
