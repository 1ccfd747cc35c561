Reference model
===============

The reference model in ``model/`` is a Python description of Mouflon-TRK
written from the specification, the interface specification and the unit
sections. The RTL and the top-level testbench are checked against it. Every
datapath step (rotator, transform, correlator products, peak search, pilot
sums, arctangent and loop arithmetic) is bit-accurate, so the model and the
RTL must agree word for word on every bin, product and report. The control
around the datapath (capture, sequencer, engine queue and tracker updates)
is followed at job granularity on a cycle time line.

The model is plain Python 3.11 with NumPy. It is deterministic, and a few
frames of a 16-channel workload are predicted in well under a second. Its
own tests run with ``python3 -m pytest tests/model``.

Modules
-------

Import the modules as ``from model import fft`` with the repository root on
``sys.path``. Samples, bins and products are lists of 256 ``(i, q)`` pairs of
signed integers in natural order, and packed 32-bit words are accepted
wherever pairs are.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``arith``
     - ``round_shift``, ``saturate``, ``pack``, ``unpack``, and the twiddle
       and phasor tables as arrays
   * - ``fft``
     - ``forward`` and ``inverse`` (bins in natural order), ``stages`` (the
       256 elements before stage 0 and after each stage, in element order),
       ``butterfly``, ``butterfly_elements``, ``bank_location``,
       ``readout_order`` and ``readout_positions``
   * - ``rotator``
     - ``rotate_window`` (carrier and rate removal with the two lanes'
       accumulators), ``carrier_phases``, ``lane_start`` and ``ramp`` (the
       fractional timing ramp over the bins)
   * - ``correlator``
     - ``products``, ``magnitude``, ``peak_search``, ``detects``,
       ``run_hypothesis``, the search order (``Search``), detection with
       neighbour hypotheses (``Acquisition``) and ``detection_report``
   * - ``capture``
     - window positions (``channel_window``, ``sync_window``), buffer
       addresses of a window slot, the time base and the slot pool
   * - ``tracker``
     - pilot scan and sums, ``arctangent``, NCO extrapolation and answer,
       ``update`` (one tracking, pull-in or coasted update with its
       write-back words and report), the ``Tracker`` that holds 16
       channels and the pull-in control, and ``handover_words``
   * - ``packets``
     - header and packet encoders, field encoders for the registers, packet
       checks, the register file and report framing
   * - ``system``
     - the whole block: ``predict`` and ``Block``
   * - ``signals``
     - test signals: OFDM frames with cyclic prefix, sync symbols from two
       sync sequences, pilots per pattern, QPSK data, carrier offset,
       Doppler rate, fractional delay and seeded noise

Whole-block model
-----------------

``system.configuration_packets(registers, replica, pilot_map, channels)``
gives the configuration packets in the order the block should get them:
the replica, the pilot map, each channel's words 1 to 10 and then its
CONTROL word, and the register writes in the order listed.
``system.predict`` takes the same arguments with a stream of
``(i, q, mark)`` samples (one every 8 cycles) and optional ``writes``,
applies those packets, runs the stream and returns the ``Block``. Its
``results`` hold the channel update reports keyed by ``(channel, period)``,
the detection reports in order, every report with its model time, the jobs
the engine ran and the status counters (``PERIOD``, ``UPDATES``, ``HYPOTHESES``, ``DETECTIONS``,
``WINDOW_DROPS``, ``PACKET_ERRORS``). ``writes`` applies single
configuration writes or whole packets just before a given sample, and the
responses to read packets are kept in ``results.read_responses``.

Inside, capture follows the time base sample by sample, opens each channel
and sync window at its first sample in the lowest free slot, and queues it
when its last sample is in. The sequencer asks for the next period's window
at each period tick, from the slot map or for the channel in pull-in, sends
the coast request of a displaced channel and adds a hypothesis credit. The
engine takes jobs by the queue rules of the specification, with the
transform lengths in issue slots, and a channel job starts only after the
tracker's NCO answer. Each job computes its result at its start from the
state at that moment (window samples, NCO values, the sync spectrum that is
current, the pilot pattern chosen by CONTROL), and applies it at the cycle
where the block would: the slot release, the end of the sync writes, the
hypothesis result and the tracker's write-back.

A bench uses the model this way. It builds a stream with ``signals``, sends
the block the packets of ``configuration_packets`` before the first mark,
runs the same stream through the model and the block, and compares the
channel update reports of each ``(channel, period)`` and the detection
reports in order, word for word, and the counters after the run. Reports of
different kinds interleave on ``pkt_out`` in an order that the model does
not fix, so they are compared per kind.

What is not cycle accurate
--------------------------

The model places events with the offsets in ``system.Timing``, in cycles
from the event that causes them. Most are the unit sections' own figures:
the period tick 2 cycles after a sample, ``win_done`` 4 cycles after a
channel window's last sample and 6 after a sync window's, slot 0 at 10
cycles after ``job_start``, jobs back to back every 1,024 or 1,152 cycles,
the readout, the ramp, the last ``u_sync`` write, the slot release, the
24-cycle gap after a sync job, the detection result 23 cycles after the
readout and the NCO answer 24 cycles after the tracker takes up the
request. The tracker's other latencies are estimates within the bounds of
its section: the take-up 2 cycles after the request, the read of the
channel's words 16 cycles after the readout, the write-back of an update
300 cycles after the readout (at most 1,000) and of a coast 150 cycles after
its request is taken. A job is chosen a cycle ahead and starts in the next
cycle, as the sequencer does. A channel is in flight from the take-up to
the write-back, and configuration writes to it wait until then.

So the model predicts the order of jobs and the state that each job sees,
but it is not a cycle model of any port. It does not reproduce:

* the cycle of any port event, and the order in which reports of different
  kinds leave on ``pkt_out``,
* the packet port's FIFOs, back-pressure on ``pkt_out``, ``REPORT_DROPS``,
  the interrupt and the resets, since configuration packets are applied
  whole at a chosen sample,
* a configuration write held by a busy memory port, other than the
  tracker's hold of writes to a channel in flight.

Results depend on the estimated offsets only where two events fall within
a few hundred cycles of each other, which a test should avoid or compare
loosely:

* a configuration write close to the job or update that reads it,
* a window request made while the update that moves its channel's integer
  timing, or ends its pull-in, is being written back, which decides the
  timing of that window or whether the channel in pull-in still takes it.
