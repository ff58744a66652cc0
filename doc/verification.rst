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
8      vel_ready pattern, 0 for none: bits 31:16 a period in cycles and bits
       15:0 the cycles at the start of each period in which it is high
9      number of words in nowait.hex
=====  ====================================================================

``ascan.hex`` (64-bit words), one beat each, presented in order:
bits 47:0 ``ascan_data``, 48 ``ascan_first``, 58:49 ``ascan_offset``,
59 ``ascan_bscan_start``, 60 ``ascan_bscan_end``. The bench presents a word with
``ascan_first`` no earlier than the line period after the previous one.

``ring.hex`` (64-bit words), one ring frame each, issued in order: bits 63:48 the
number of the A-scan (counting words with ``ascan_first`` from 0) before whose
beat 0 the frame is issued, bit 32 set when the response data must equal bits
15:0, bits 31:16 the header word, bits 15:0 the data word. A frame with bit 33
set is timed within a core reset instead. Bits 63:48 then give the reset
(counting reset.hex words from 0) and bits 47:36 the time in ns after
``core_reset_n`` falls at which the bench starts to send the frame. The bench
fails the run when such a frame has not been sent whole before the reset ends.
The model applies these frames in order right after the reset.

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
as a prefix. Every ``COMMIT`` commits the registers as they stand at its own
write, also when it is written during a core reset. After a core reset the ring
sends the committed set again, and every later B-scan uses it, also one whose
beat 0 waits at the port from the first core_clk edge after the reset ends.

A reset must come before the next A-scan's beat 0 can be taken. From the start and
from each core reset until a beat 0 with ``ascan_bscan_start`` is taken, beats are
taken at full rate, so the delay must be below 508 cycles. After that the flush
follows each A-scan's last beat, and a delay of up to 519 cycles puts the reset in
the flush, so that the next beat 0 waits at the port throughout the reset.

``nowait.hex`` (32-bit words) lists B-scans, numbered as in ``vel.hex``, whose
first A-scan may find ``ascan_ready`` low between its beat 0 and beat 1 only in as
many cycles as an output beat waited for ``vel_ready`` meanwhile.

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

The budget alone cannot see a change that only moves the unwrapper's rate, so
each timed tile is also held to an exact count. A run prints ``INFO tile time``
for every full tile that it times, and where the case folder holds
``tiles.hex`` (64-bit words: bits 63:48 the B-scan, 47:32 the tile in it, 31:0
the cycles), every timed tile must match its word in order, and the number of
timed tiles must equal the number of words. The counts are those of the RTL in
the tree. Workload runs from two other random start states under Verilator gave the
same counts. ``make tile-cycles`` builds the bench, runs the
workload with ``+tiles=off`` and writes ``tests/cases/workload/tiles.hex`` with
``scripts/tile_cycles.py``. It must be run again, with a reason in runs/, after
any RTL change that moves the rate. The cycle trace of the plan
(``doc/unwrap_trace.txt``) models the planned structure on tiles of its own,
so it cannot give these counts. Only the workload holds a ``tiles.hex``.

===========  ======  ======  ======  ======  ======  ======
Workload     B0 T0   B0 T1   B1 T0   B1 T1   B2 T0   B2 T1
===========  ======  ======  ======  ======  ======  ======
Tile cycles  11,748  10,004  11,459  9,624   12,170  10,142
===========  ======  ======  ======  ======  ======  ======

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
- At the B-scan starts of ``nowait.hex``, the wait is no longer than the cycles
  in which an output beat waited for ``vel_ready``. A run fails unless every
  listed start is checked.
- In a case at the line rate with ``vel_ready`` high and no resets, the
  unwrapper is idle when a full tile's last column arrives. Its first output beat
  must then come within 14,486 cycles of its last input beat, which is the
  unwrap budget of 14,336 cycles and the 150 cycles of pipeline that the
  specification allows. Cycles in which an output beat waited, as while the bench
  reads a flow table, are added to the limit.

Runs
----

A run with ``+next=NAME`` plays a second case after both resets, with the checks
of a fresh start.

==============  ================================================================
Run             Contents
==============  ================================================================
workload        three B-scans at the line rate with vessels, bulk motion and a
                speckled tile; gives the figures and the activity for power
samebin         both lanes on one bin for whole A-scans, alternating bins, an
                A-scan whose mode only the full weight of code 15 decides, and
                a quality 1 patch with a steep ramp, walled off on its left, that
                fills level 1 with entries whose turn counts are not zero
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
twice           one line-buffer depth written with different data three times,
                then eight one-column B-scans whose best pixel is in place 0 to
                7 of its eight-pixel word in turn: quality 7 at that one depth
                (40 to 47) and at depths 187 to 193, on a phase ramp of 40
                counts a depth, so that a seed at any other quality 7 pixel
                gives every pixel of the column another turn count
reset_commit    a ``COMMIT`` written during a core reset and followed by writes
                before the reset ends, then a B-scan whose beat 0 waits at the
                port through a core reset and is taken as the reset ends, each
                with the committed set checked in its output and flow table
full_queue      at the line rate, a B-scan of 17 A-scans whose first tile fills
                the queue and drops 390 pushes, which gives the longest tile time
                and entry wait, then B-scans of 20, 1 without an end and 3
                A-scans, where the last may not wait at its start; then
                ``close_held``, B-scans of 45, 1 without an end and 3 A-scans
                back to back with ``vel_ready`` high 300 cycles in every 1,800
==============  ================================================================

Own checks
----------

Four scripts check what the sign-off command does not: that no control output
or control register is unknown after reset, that every scan chain shifts, how
well the clock trees are balanced, and whether the mutants that survive the
sign-off mutant check change any output. Each prints one PASS or FAIL line,
exits non-zero on failure, and fails when an input is missing, a tool stops, a
proof is undecided or a report line cannot be read. Each has a bad input on
which it must fail.

======================  ==========================================  ==================================
Target                  Input                                       Bad input (target with ``-bad``)
======================  ==========================================  ==================================
``reset-xcheck``        the RTL of ``design.json``                  ``irq_without_reset``;
                                                                    ``clear_without_reset`` and
                                                                    ``ring_decode_unqualified``
                                                                    (``reset-xcheck-bad-registers``)
``scan-shift``          ``stitched.v`` and ``scan_chains.txt``      ``scan_chain_broken``, made from
                        from the scan stitching stage               the stitched netlist at check time
``clock-report``        the database after clock tree synthesis     the placed database, which has
                        (``CLOCK_ODB``, later the routed one)       ideal clocks
``mutant-proofs``       the RTL modules of the surviving mutants    a ``mode_valid`` raised after the
                        and ``tests/proofs/``                       third group of bins
======================  ==========================================  ==================================

The bad inputs are kept in ``tests/cases/`` and ``tests/proofs/mutants.json``.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_xcheck.sh`` simulates the design in Icarus with
``tb/reset_xcheck_tb.v``, the memory models of ``tb/models/`` and a behavioural
model of the clock-gate cell (``tb/models/ICGx1_ASAP7_75t_L.v``, for simulation
only). Every register and memory word starts unknown. Both clocks run from time 0
at their functional periods, and ``core_reset_n`` and ``ring_reset_n`` are held low
together for 100 ns, the minimum length of the specification, and then released.
The inputs stay idle: ``ascan_valid``, ``ring_in_valid`` and ``scan_enable`` are
low, ``vel_ready`` is high, and every data and sideband input and ``scan_in`` is
unknown. For 2.5 us after the release (2,654 core_clk and 250 ring_clk edges)
every rising edge samples the outputs of its own clock:

===========================================  ==========  ==================================
Output                                       Clock       Must be 0 or 1
===========================================  ==========  ==================================
``ascan_ready``, ``vel_valid``, ``irq``      core_clk    at every edge
``vel_first``, ``vel_last``                  core_clk    at every edge
``scan_out`` (``scan_enable`` low)           core_clk    at every edge
``ring_out_valid``                           ring_clk    at every edge
``vel_phase``, ``vel_mask``                  core_clk    only while ``vel_valid`` is high
``ring_out_data``                            ring_clk    only while ``ring_out_valid`` is high
===========================================  ==========  ==================================

Data ports may be unknown while their valid is low, because the interface does
not define them then. Every core_clk edge also samples, by hierarchical path,
every register that the RTL resets and the enable of every clock gate, 474
register slices and 58 enables. The list is written at check time by
``scripts/reset_registers.py`` from the RTL of ``design.json`` as Yosys reads
it: a register counts when Yosys finds a synchronous reset on it whose signal is
``core_rst`` or ``ring_rst`` of its module, alone or in an OR. Each sample is a
four-state comparison (``^value === 1'bx``), so an unknown or floating bit
fails.

Icarus takes an unknown ``if`` condition as false and an unknown ``case``
selector as matching no item. In the RTL, a register loaded under such a
condition keeps its old value and looks known, where silicon could take either
branch. The check therefore runs twice. The first run simulates the RTL as
written. The second simulates the same design after Yosys has turned every
``if`` and ``case`` into multiplexers (``proc``, ``memory_map``, ``pmuxtree``),
where an unknown select gives an unknown result unless both inputs agree, so the
unknown reaches the register and the register samples fail. Both runs must
pass.

What the check can still miss:

- registers without a reset (data, pipeline payloads, the arrays of the
  quality queue and the word cache) and memory words, which may stay unknown
  and are seen only where they reach a sampled output or register within the
  2.5 us of idle inputs,
- a register reset only by a signal other than ``core_rst`` or ``ring_rst``
  (for example a count cleared by a start pulse alone), which is not in the
  list,
- unknown combinational control that reaches no sampled register or output in
  the window,
- reconvergent unknowns in the multiplexer form (``x & ~x`` stays unknown there
  although silicon gives 0), which can only make it fail falsely; no such
  failure was seen,
- behaviour under traffic, a reset of one domain alone and resets of other
  lengths.

The sign-off gate-level runs from three random starts and from all ones cover
the non-reset state under traffic, and the bench's ``resets`` run covers each
reset alone, resets in mid-traffic and the first access after a reset.

Three bad inputs replace one design file each. ``irq_control.v`` with the reset
of ``irq`` removed (``reset-xcheck-bad``) must leave the output ``irq`` unknown.
``irq_control.v`` with the reset of ``clear_request`` removed
(``reset-xcheck-bad-registers``) leaves every output known, and the register
samples must fail on ``clear_request``. ``ring_node.v`` whose frame decode also
steps on bit 15 of the unqualified ring word, which is unknown while idle,
passes the RTL run, because Icarus takes the unknown condition as false, and
must fail the multiplexer run on ``data_phase``.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` checks the stitched netlist in two ways. The chain list
has one block a chain, a line ``chain N clock CLOCK length L``, the flop
instances from ``scan_in[N]`` to ``scan_out[N]`` one a line, and ``end``.

The first is a walk through the netlist. Cell functions come from the Liberty
files of the slow corner (LVT, SLVT and RVT), and in shift ``scan_enable`` is 1. From
each flop's SI pin the walk goes back through buffers, inverters and gates whose
other inputs are constant in shift, and must reach the flop before it in the list,
or ``scan_in[N]`` for the first. ``scan_out[N]`` must come from the last flop in
the same way. The walk also checks that every SE pin is driven from
``scan_enable``, that every flop of chains 0 to 6 is clocked from core_clk and of
chain 7 from ring_clk, and that every scan flop is on exactly one chain. It counts
the inversions on the way, one for each SDFH flop, which has only QN, and one for
each inverter, and gives each chain its polarity from scan_in to scan_out.

The second is a zero-delay simulation in Icarus with ``tb/scan/scan_shift_tb.v``.
Cell models are written by Yosys from the same Liberty files, clock gates use the
model above, and the macros the models of ``tb/models/``. Both clocks run in
phase at the shift period of 10 ns, the resets are released and the functional
inputs held at 0. In shift every flop takes SI whatever its reset holds, so the
reset synchronizers, which are on the chains too, cannot disturb the shift.
With ``scan_enable`` high, every chain gets its own pseudo-random sequence for
the length of the longest chain plus 256 cycles. Before each rising edge
``scan_out[N]`` must equal the bit sent into ``scan_in[N]`` L cycles earlier,
inverted when the polarity is 1, from the first cycle whose bit has passed the
whole chain. ``scan_enable`` is then held low for 32 cycles while ``scan_in``
changes, and every ``scan_out`` must be 0.

The check does not cover capture, test patterns, or the timing of shift, which
sign-off times in the shift mode. The bad input is written at check time by
``scan_chain_broken/break_chains.py`` from the stitched netlist and chain list:
in chain 3 one flop takes the scan input of the flop before it, which leaves that
flop out, and in the list of chain 5 two neighbours change places.
``scan-shift-bad`` expects the simulation to fail on chain 3 and the walk to fail
on chains 3 and 5.

Clock tree report
~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` opens the database named by ``CHECK_INPUT`` with
both corners, propagated clocks, and parasitics extracted from the routing where
the database is routed, or estimated from placement otherwise. It walks each
clock from its port through buffers, inverters and clock gates, and fails when
the clock has no buffer, when a flop, macro or clock gate is reached without a
buffer, when the clock reaches a pin that is not a clock pin, or when fewer than
the seven macro clock pins are reached. Only then are delays reported, so that a
database without a tree fails rather than reporting ideal figures.

For each clock at the slow and the fast corner it reports the number of clock
buffers, the smallest and largest insertion delay (the late arrival of the rising
edge) at flop clock pins and at macro clock pins, and the register-to-register
skew, the largest minus the smallest insertion delay over every flop and macro
of the clock. The skew must not exceed 10% of the period: 94.1 ps for core_clk
and 1,000 ps for ring_clk, at both corners. The worst setup skew between related
pins from OpenSTA is printed too, but not held to the limit, because it also
counts the enable check of each clock gate, whose clock pin sits above its flops
by design.

Clock slew, the skew of the registers at the ports and all slack are checked by
sign-off and not here. The bad input is the placed database, whose clocks are
still ideal nets and which must fail because there is no tree.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off mutant check counts a mutant as caught only when a bench run fails,
and leaves a mutant that changes no output as a survivor when its own proof does
not finish. ``scripts/mutant_proofs.py`` answers each survivor listed in the run
record "Source checks" with a formal check of the mutated module against the
original, a unit test, or both, as listed in ``tests/proofs/mutants.json``. The
script writes the mutated module under ``build/testwork/proofs/`` from the
frozen RTL by an exact text replacement, which must match once, and renames it
to ``NAME_mutant``. The RTL is never edited.

A sequential check is a miter in ``tests/proofs/`` that drives the original and
the mutated module from the same inputs, read with ``read_slang`` and proved by
SymbiYosys with k-induction (``smtbmc yices``). Every constraint on the inputs is
an ``assume`` with its reason beside it. Assertions on outputs are named
``output_*``, and only their failure counts as not equivalent. The other
assertions are lemmas on the copies' internal state that make the induction
close, and a failing lemma leaves the check undecided. After a pass, a cover run
must reach a cycle in which the outputs are compared, so a pass cannot come
from assumptions that exclude every such cycle. A structural check builds a
Yosys ``equiv_make`` netlist of the two modules from one start state, proves
what it can with ``equiv_simple`` and ``equiv_induct``, and must leave exactly
the listed signals unproven. A unit test in ``tb/unit/`` must pass on the
original module and fail on the mutated one.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Check
     - What is compared
     - Expected
   * - ``mode_search_four_valid``
     - ``search_select``, ``clear`` and ``mode_valid`` in every cycle after the
       first reset edge, and ``mode`` whenever ``mode_valid`` is high, because
       ``bulk_removal``, its only reader, loads it on ``mode_valid`` alone.
       Assumed: the first two cycles are in reset and every later reset lasts two
       cycles or more, since ``core_reset_n`` stays low for at least 100 ns.
       ``HIST_BINS`` is 32, as in the top.
     - equivalent
   * - ``sram_256x128_enable_read``
     - Read data three cycles after each read request, the only cycle in which
       the readout and the unwrapper take a bank's data. One word at a freely
       chosen address stands for every word, both macros hold the same contents
       there, and both copies start in one state.
     - equivalent
   * - ``sram_256x128_enable_hold``
     - Read data in every cycle, which the specification holds until the next
       read's data arrives. All accesses go to one address, so memory contents
       never written cannot make the difference.
     - not equivalent
   * - ``sram_256x128_enable_unit``
     - ``tb/unit/sram_256x128_hold_tb.v``: a read, then idle cycles that present
       another address.
     - the mutant fails
   * - ``quality_queue_ready_one_structure``
     - Every register and output of the two modules.
     - only ``append_ready_one`` unproven
   * - ``quality_queue_ready_one_seed``
     - ``append_ready_one`` against ``write_room``, the mutant's whole expression,
       in every cycle with a one-entry seed append, the only cycle in which the
       unwrapper reads it. Assumed, as the unwrapper's RTL makes its seeds: a seed
       comes with an empty queue, or before the tile's first pop and after fewer
       than 1,024 appends.
     - equivalent
   * - ``quality_queue_ready_one_unit``
     - ``tb/unit/quality_queue_full_tb.v``: one-entry appends until all 2,048
       slots are drawn, then a one-entry append onto an occupied chain.
     - the mutant fails

The assumption of ``quality_queue_ready_one_seed`` restates how the unwrapper
uses the port, read from its RTL: seeds are pushed in the seed phase, when the
flood has not started and the queue has been cleared at the tile's start, and
in the scan phase, which begins only when the flood has emptied the queue and
pushes one seed before the flood resumes. It is not proved on the unwrapper.
Neither is the statement that the readout and the unwrapper take a bank's read
data only three cycles after their own request (``fetch_valid[2]`` in
``tile_readout``, ``return_valid0[3]`` and ``return_valid1[3]`` in ``unwrapper``).

``make mutant-proofs`` runs every check in parallel and prints one line for
each, and a counterexample's inputs step by step. ``make mutant-proofs-bad``
runs the bad input of the same file, ``mode_search`` with ``mode_valid`` raised
after the third group of bins, which must be reported not equivalent on
``output_mode_valid``.
