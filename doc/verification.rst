Verification
============

The reference model (``model/doppler_model.py``) computes every output of the
engine from its stimulus. ``model/make_cases.py`` writes each test case into
``tests/cases/NAME/``, and the self-checking testbench (``tb/doppler_engine_tb.v``)
plays the stimulus into the RTL or a netlist and compares every output beat and
every flow table with the model's.

Case files
----------

All files are hexadecimal text for ``$readmemh``, one word a line.

``params.hex`` (32-bit words):

=====  ====================================================================
Word   Meaning
=====  ====================================================================
0      line period in core cycles from one A-scan's beat 0 to the next's
       (0: each A-scan follows as soon as the engine accepts it)
1      number of words in ascan.hex
2      number of words in vel.hex
3      number of flow tables in flow.hex
4      number of words in ring.hex
5      vel_ready: 0 always high, N from 1 to 15 high with probability N/16
6      number of words in reset.hex
7      number of B-scans in the stimulus
=====  ====================================================================

``ascan.hex`` (64-bit words), one beat each, presented in order:
bits 47:0 ``ascan_data``, 48 ``ascan_first``, 58:49 ``ascan_offset``,
59 ``ascan_bscan_start``, 60 ``ascan_bscan_end``. The bench presents a word with
``ascan_first`` no earlier than the line period after the previous one.

``ring.hex`` (64-bit words), one ring frame each, issued in order: bits 63:48 the
number of the A-scan (counting words with ``ascan_first`` from 0) before whose
beat 0 the frame is issued, bit 32 set when the response data must equal bits
15:0, bits 31:16 the header word, bits 15:0 the data word.

``vel.hex`` (48-bit words), one output beat each: bits 31:0 ``vel_phase``, 33:32
``vel_mask``, 34 ``vel_first``, 35 ``vel_last``, 47:36 the B-scan number (counting
``ascan_bscan_start`` words from 0).

``flow.hex`` (32-bit words), 24 for each flow table: flow[0] to flow[15],
FLOW_SEQUENCE, STATUS, QUEUE_DROPS, CLAMP_COUNT, INPUT_ERRORS, the B-scan number,
and two zero words. After each ``vel_last`` the bench waits for ``irq``, reads
the published registers through the ring, compares them, and clears ``irq``.

``reset.hex`` (64-bit words), one reset each: bits 63:48 the A-scan number at
whose beat 0 the reset is timed, bits 47:32 a delay in core cycles after that
beat, bits 31:16 the length in ns (at least 100), bit 0 core reset, bit 1 ring
reset. The model applies a core reset as follows: every B-scan whose output had
not ended at the reset is lost, the counters and ``FLOW_SEQUENCE`` restart from
0, and processing resumes at the first A-scan with ``ascan_bscan_start`` that is
presented after the reset ends. The bench checks the output of a lost B-scan only
as a prefix. After a core reset the ring re-sends the committed set, so later
B-scans use it.

Figures
-------

The workload run prints two figures. ``ascan_samples_per_cycle`` is, over all
A-scans, the lowest ratio of the samples taken from an A-scan's first to its last
beat to the cycles between them. ``unwrap_cycles_per_pixel`` is measured at the
ports, since the unwrapper's busy time is internal: for each full tile, the
cycles from the last accepted beat of its last column to its first output beat,
divided by 4,096. This is an upper bound on the unwrapper's own figure, because
it also holds about 100 cycles of histogram, delay-buffer and readout latency.
The workload fails when this figure exceeds the unwrap budget of 3.5 cycles a
pixel. Every run prints ``bscan_wait_cycles``, the longest time that
``ascan_ready`` was low between beat 0 and beat 1 of a B-scan's first A-scan, over
the B-scan starts that it checks.

Flow control
------------

The bench holds ``ascan_ready`` to the specification's flow-control limits,
measured at the ports:

- At each B-scan start before any core reset, the wait for the entry copy stays
  within the limit for the run's line period, plus the cycles in which an output
  beat waited for ``vel_ready``. Beat 1 is never taken before the previous
  B-scan's first output beat, and it is taken within 8 cycles of that beat or of
  beat 0, whichever is later.
- After an A-scan's last beat, ``ascan_ready`` is high again within the flush
  time. This is checked at the line rate after a B-scan's 17th and later A-scans.
- In a case at the line rate whose B-scans all have lengths that never hold the
  input, with ``vel_ready`` high and no output beat held back, it is checked after
  every A-scan, and no B-scan waits at its start. The workload is such a case.

Runs
----

==============  ================================================================
Run             Contents
==============  ================================================================
workload        three B-scans at the line rate with vessels, bulk motion and a
                speckled tile; gives the figures and the activity for power
samebin         both lanes on one bin for whole A-scans, alternating bins, and
                an A-scan whose mode only the full weight of code 15 decides
boundaries      last tiles of one, three and eleven new columns, a one-A-scan
                B-scan, a commit between two B-scans and one during a first
                tile, then a B-scan of 17 A-scans, which gives the longest
                entry wait at the line rate
boundaries_b2b  the same boundaries back to back, with output back-pressure
queue           a frontier that drains, refills past 1,100 entries, then overflows
darklayer       a turn ramp past four turns, a dark band across every column and a
                blank A-scan, then B-scans of eight and two A-scans back to back,
                which find the unwrapper behind
malformed       short A-scans, stray beats, offsets 768, 769 and 1,023, a B-scan
                without an end, an A-scan outside a B-scan, and a B-scan left
                open when the input stops, whose full first tile is output
                without ``vel_last``
ring            back-to-back writes, every register read back, read-only and
                unused addresses, other nodes' frames, a commit during a commit
resets          each reset alone in mid traffic, a sweep of core and ring resets
                across the commit handshake with both toggle parities, both resets
                together at 100 ns, and an access in the first cycle after each
twice           one line-buffer depth written with different data three times
==============  ================================================================
