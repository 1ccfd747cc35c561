=====================================
Mouflon-TRK interface specification
=====================================

Mouflon-TRK takes samples from the decimation filter on ``smp_*``,
configuration packets on ``pkt_in_*`` and sends reports on ``pkt_out_*``.
This document gives everything that is seen at these ports and in the
registers, and is written to verify from.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk_dsp
     - in
     - 1
     -
     - 81.92 MHz processing clock
   * - clk_sys
     - in
     - 1
     -
     - 50 MHz packet clock, asynchronous to clk_dsp
   * - rst_dsp_n
     - in
     - 1
     - asynchronous
     - reset of the clk_dsp domain, active low
   * - rst_sys_n
     - in
     - 1
     - asynchronous
     - reset of the clk_sys domain, active low
   * - scan_en, scan_mode
     - in
     - 1
     - static
     - scan shift enable and scan mode, low in normal operation
   * - scan_in, scan_out
     - in, out
     - 8
     - shift
     - scan chains 0 to 7
   * - irq
     - out
     - 1
     - clk_sys
     - a report waits on pkt_out and ``IRQ_EN`` is set
   * - smp_valid
     - in
     - 1
     - clk_dsp
     - a sample is on smp_data, at most once every 8 cycles
   * - smp_data
     - in
     - 32
     - clk_dsp
     - I in bits 31:16, Q in bits 15:0, two's complement
   * - smp_mark
     - in
     - 1
     - clk_dsp
     - with smp_valid, this sample is sample 0 of a frame
   * - pkt_in_valid, pkt_in_ready, pkt_in_data, pkt_in_last
     - in, out, in, in
     - 1, 1, 32, 1
     - clk_sys
     - configuration stream
   * - pkt_out_valid, pkt_out_ready, pkt_out_data, pkt_out_last
     - out, in, out, out
     - 1, 1, 32, 1
     - clk_sys
     - report stream

Both streams transfer a word in a cycle where valid and ready are both high,
and ``last`` marks the final word of a packet. Once valid is high it stays
high with the same word until the transfer.

Configuration packets
=====================

A packet is a header word followed by its data words.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - OPCODE
     - 1 write, 2 read
   * - 27:24
     - COUNT
     - data words that follow (write) or words to read (read), 1 to 15
   * - 23:22
     - TARGET
     - 0 registers, 1 replica, 2 pilot map, 3 channel state
   * - 21:16
     - reserved
     - 0
   * - 15:0
     - ADDRESS
     - first word, incremented for each following word

A write packet carries COUNT data words and its last word has
``pkt_in_last``. A read packet is its header alone, with ``pkt_in_last``, and
reads registers only. A packet with another opcode, a read of another
target, a COUNT of 0 or a ``pkt_in_last`` in the wrong place is dropped whole
and counted in ``PACKET_ERRORS``. A packet is applied only once all its words
have arrived, so it takes effect whole or not at all. A register packet is
written one register a clk_dsp cycle, or slower where a TRACK register
waits for a tracker update (the specification, section Pilot tracker,
Registers), so for those cycles the block can act on it in part.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - words
     - data word
   * - registers
     - see the register map
     - the register value
   * - replica
     - 512, word 256 q + m is bin m of sync sequence q
     - I in bits 31:16, Q in bits 15:0
   * - pilot map
     - 1,024, word 256 p + m is bin m of pattern p
     - the entry in bits 7:0
   * - channel state
     - 256, word 16 c + w is word w of channel c
     - the word, laid out in the specification, section Pilot tracker

Reports
=======

Reports use the same header layout with bits 31:28 giving the type and
bits 27:24 the number of words that follow.

.. list-table:: Report types
   :header-rows: 1

   * - type
     - report
     - layout
   * - 1
     - channel update, one for every update, coasted ones included
     - the specification, section Pilot tracker, Reports
   * - 2
     - detection, after the detecting hypothesis and its two neighbours
     - the specification, section Acquisition correlator, Detection report
   * - 3
     - read response
     - the read request's header with 3 in bits 31:28, then COUNT register
       values

Reports of different types interleave in an order that is not fixed, and
reports of one type leave in the order they were made. When the output FIFO
has no room for a whole report for 256 clk_dsp cycles, the report is dropped
and counted in ``REPORT_DROPS``, so the block never waits on the host.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0 RUN, 1 ACQ_EN, 2 IRQ_EN
   * - 0x01
     - FRAME
     - rw
     - 7:0 FRAME_LEN (5 to 255), 24:16 SYNC_OFFSET (0 to 287)
   * - 0x02
     - SLOT_VALID
     - rw
     - 15:0, one bit an update slot
   * - 0x03
     - SLOT_MAP_LO
     - rw
     - channel of update slots 0 to 7, 4 bits each, slot 0 in 3:0
   * - 0x04
     - SLOT_MAP_HI
     - rw
     - channel of update slots 8 to 15
   * - 0x08
     - ACQ_SHIFT
     - rw
     - 7:0 SHIFT_MIN (signed), 15:8 SHIFT_COUNT (0 means 256), 17:16 SEQ_MASK
   * - 0x09
     - ACQ_RATE_START
     - rw
     - first rate hypothesis
   * - 0x0A
     - ACQ_RATE_STEP
     - rw
     - rate step
   * - 0x0B
     - ACQ_RATE_COUNT
     - rw
     - 5:0 rate hypotheses (0 means 1)
   * - 0x0C
     - ACQ_THRESHOLD
     - rw
     - 15:0 detection threshold
   * - 0x10
     - TRACK_GAINS
     - rw
     - the specification, section Pilot tracker, Registers
   * - 0x11
     - TRACK_AIDING
     - rw
     - the specification, section Pilot tracker, Registers
   * - 0x12
     - TRACK_LOCK
     - rw
     - the specification, section Pilot tracker, Registers
   * - 0x13
     - TRACK_PULLIN
     - rw
     - the specification, section Pilot tracker, Registers
   * - 0x20
     - STATUS
     - ro
     - 0 time base locked
   * - 0x21
     - PERIOD
     - ro
     - symbol periods since lock, held while the time base is not locked
       until the next lock starts it again from 0
   * - 0x22
     - UPDATES
     - ro
     - channel updates, coasted ones included
   * - 0x23
     - HYPOTHESES
     - ro
     - acquisition hypotheses completed
   * - 0x24
     - DETECTIONS
     - ro
     - 15:0 detections
   * - 0x25
     - WINDOW_DROPS
     - ro
     - 15:0 windows dropped for want of a slot
   * - 0x26
     - REPORT_DROPS
     - ro
     - 15:0 reports dropped for want of output space
   * - 0x27
     - PACKET_ERRORS
     - ro
     - 15:0 configuration packets dropped
   * - 0x28
     - ID
     - ro
     - 0x4D54524B

Every register resets to 0. Writes to read-only registers and to unused
addresses are ignored, and reads of unused addresses and of bits that a
register does not store return 0. A packet's address wraps at 2^16, and
inside each memory at its size. ``WINDOW_DROPS`` stops at 65,535, and the
other counters wrap. ``DETECTIONS`` counts detections taken, one dropped by
clearing ``ACQ_EN`` included.

The TRACK registers and the channel state words are laid out in the
specification, section Pilot tracker (Registers and Channel state), and the
pilot map entries in its section Pilot map.

Operating rules
===============

* ``RUN`` cleared must stay clear for at least 256 clk_dsp cycles before it
  is set again, so that a job already started has read its window slot.
* ``FRAME`` is written while ``RUN`` is clear.
* ``ACQ_RATE_START``, ``ACQ_RATE_STEP`` and ``ACQ_RATE_COUNT`` are written
  while ``ACQ_EN`` is clear. Clearing ``ACQ_EN`` restarts the search.
* A channel is handed over by writing its state words with ACTIVE set, as
  the specification's section Pilot tracker, Hand-over describes. A write to
  a channel whose update is in flight is held and applied right after that
  update's write-back, where it wins.
* The slot map assigns each channel a symbol period within every 16. With
  frames of 8 or 16 symbols the host picks a slot whose symbol carries
  pilots for the channel's satellite.

Resets
======

Each reset pin is asserted asynchronously and must stay low for at least
40 ns, alone or with the other. The pins may be released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_dsp_n
     - Every register, counter and unit of the clk_dsp domain clears, and the
       time base locks again at the first mark after ``RUN`` is set. Samples
       are ignored meanwhile. A packet still arriving keeps its framing and
       is discarded up to its last word. A report already on ``pkt_out`` or
       wholly in the output buffer is finished. Memories keep their contents,
       but a memory packet being applied may be left in part, so the host
       loads the memories again.
   * - rst_sys_n
     - ``pkt_in_ready``, ``pkt_out_valid`` and ``irq`` go low at once, a
       report on ``pkt_out`` is cut, and the next word on ``pkt_in`` starts a
       packet. The clk_dsp domain keeps tracking. Registers keep their values.
   * - both
     - both of the above

No word is taken on ``pkt_in`` while either pin is low. ``pkt_in_ready``
returns at most 110 ns after the later pin is released, and a packet or
report in a FIFO when either reset falls is lost without a count. The
specification's section Packet port, Resets gives the detail.
