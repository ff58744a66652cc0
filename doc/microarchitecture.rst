Microarchitecture
=================

The top level ``doppler_engine`` holds the two reset synchronizers, the seven
memory wrappers and five units. Every unit runs on ``core_clk`` with the
synchronous active-high reset ``core_rst``, except ``engine_control``, which also
runs the ring domain. Each unit gates its own clock through ``clock_gate`` with
``scan_enable`` on the test enable, and keeps the gate open while ``core_rst`` is
high.

=================  ===========================  ===============================================
Unit               Module (file in rtl/)        Contents
=================  ===========================  ===============================================
Kasai front end    kasai_front                  A-scan input, line-buffer control, two Kasai
                                                lanes, two CORDICs, magnitude codes
Bulk phase         bulk_phase                   phase histogram, mode search, delay buffer
                                                control, bulk-phase removal
Unwrapper          unwrapper                    flood fill, quality queue, seeding, resume scan
Tile store         tile_store                   band cropper, tile-bank arbitration, pair
                                                flags, readout, output stream
Control            engine_control               ring node, registers, commit and flow-table
                                                crossings, entry copy, vessel integration, irq
=================  ===========================  ===============================================

Memory ports
------------

Each wrapper has ``request``, ``write``, ``address``, ``write_data`` and
``read_data`` (see Memories in the specification: read data three cycles after
the request, held). The top connects:

================  ==========================  ====================================
Wrapper           Driven by                   Port prefix on the unit
================  ==========================  ====================================
u_line_buffer     kasai_front                 line_buffer\_
u_delay_buffer    bulk_phase                  delay_buffer\_
u_tile_bank0..3   tile_store                  bank\_ (bit or field *n* for bank *n*)
u_queue           unwrapper                   queue\_
================  ==========================  ====================================

The tile banks' packed buses are ``bank_request[3:0]``, ``bank_write[3:0]``,
``bank_address[31:0]`` (bank *n* in bits 8\ *n* + 7 to 8\ *n*),
``bank_write_data[511:0]`` and ``bank_read_data[511:0]`` (bank *n* in bits
128\ *n* + 127 to 128\ *n*). ``bank_read_data`` also goes to the unwrapper.

Unit boundaries
---------------

Kasai front end to bulk phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ======  =================================================================
Signal                  Width   Meaning
======================  ======  =================================================================
px_valid                1       a pair of window results; no back-pressure
px_pair                 9       pair index *k*: depths 2\ *k* (lane 0) and 2\ *k* + 1 (lane 1)
px_phase0, px_phase1    12      phases of depths 2\ *k* and 2\ *k* + 1
px_code0, px_code1      4       magnitude codes
px_offset               10      band offset of the A-scan, already limited to 768
px_last                 1       with *k* = 511
ascan_reserve           1       pulse when a phase-giving A-scan takes its first beat
bscan_close             1       pulse when the open B-scan ends; after its last px_last
slot_available          1       from bulk phase: a delay-buffer slot can be reserved
======================  ======  =================================================================

Pairs come in order 0 to 511, possibly with gaps. Between ``px_last`` of one
A-scan and pair 0 of the next there are at least 12 cycles. The front end admits a
phase-giving A-scan only while ``slot_available`` is high. Bulk phase counts
reserved and filled slots, so ``slot_available`` is low once eight are taken.

Bulk phase to tile store
~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ==============================================================
Signal              Width   Meaning
==================  ======  ==============================================================
col_valid           1       a band word or a close marker
col_ready           1       from tile store
col_word            128     eight pixels {code 4, corrected phase 12}, band pixel 8\ *w* + *j*
                            in bits 16\ *j* + 15 to 16\ *j*
col_word_index      5       *w*, 0 to 31 within a column
col_close           1       a marker with no data: the B-scan has ended
==================  ======  ==============================================================

Columns come in A-scan order, 32 words each in order, and a close marker follows
the last column of every B-scan (also one with no column).

Tile store and unwrapper
~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ======  ===========================================================
Signal              Width   From    Meaning
==================  ======  ======  ===========================================================
tile_start          1       store   pulse: a tile is cropped and its pair holds it
tile_pair           1       store   pair of the tile
tile_width          5       store   *W*, 1 to 16
tile_first          1       store   first tile of a B-scan
best_column         4       store   best pixel's tile column
best_depth          8       store   best pixel's depth
best_quality        3       store   best pixel's quality
tile_done           1       unwr.   pulse: the tile is unwrapped
unw_request         4       unwr.   bank request, one bit a bank
unw_write           4       unwr.   bank write
unw_address         32      unwr.   as bank_address
unw_write_data      512     unwr.   as bank_write_data
==================  ======  ======  ===========================================================

The tile store raises ``tile_start`` only when no tile is being unwrapped. The
unwrapper's bank requests always win, in the cycle that they are made, so its
read data is on ``bank_read_data`` exactly three cycles later. The tile store
keeps cropper writes and readout reads off the banks in those cycles. The
unwrapper touches only its own pair, and the previous pair's column 15 when it
seeds a later tile.

Tile store to control
~~~~~~~~~~~~~~~~~~~~~

The control unit reads the output stream (``vel_*``) as the tile store drives it,
with ``out_column`` (12 bits, the B-scan column of the beat, limited to 4,095)
and ``out_depth_pair`` (7 bits, *d* of the beat). ``bscan_empty`` (pulse) marks a
close marker that ended a B-scan with no column.

Control and the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ========  =====================================================
Signal              Width   From      Meaning
==================  ======  ========  =====================================================
bscan_entry         1       front     pulse: the first A-scan of a B-scan took its first beat
entry_ok            1       control   a new B-scan may enter
entry_floor         3       control   floor of the entry copy
floor_loaded        1       unwr.     pulse: a first tile took entry_floor
input_errors        16      front     saturating count
queue_drops         16      unwr.     saturating count
clamp_count         16      unwr.     saturating count
==================  ======  ========  =====================================================

``entry_ok`` stays low from ``bscan_entry`` until both the unwrapper
(``floor_loaded``) and the vessel integrator (first beat of the B-scan) have
taken the entry copy, or ``bscan_empty``. The front end holds an A-scan with
``ascan_bscan_start`` while ``entry_ok`` is low.

Histogram
---------

Each of the ``HIST_BINS`` counts has its own adder, so an update needs no read
multiplexer. A registered one-hot decode of each lane's bin and weight forms
each count's increment as an AND-OR of the two lanes. When both lanes hit one bin
in the same cycle, the decode stage adds the two weights and drops the lane-1
hit, and a hit on the same bin in the next cycle reads the count that was just
written, so no forwarding is needed. The search port reads eight counts a cycle
through eight multiplexers of eight groups.

Kasai front end
---------------

Each lane's complex product takes two stages: eight partial products of 12 by 6
or 7 bits, then their sum truncated to 17 bits. The windows are built from pair
sums and sums of four. Each CORDIC runs one iteration a stage: the half-plane
turn with iteration 0, iterations 1 to 12, and iteration 13 with the phase
rounding and the magnitude code. The CORDIC's x and y are 20 bits wide; the
largest window magnitude (431,700) fits, so the results equal those of the
22-bit arithmetic in the specification. Four flush beats (beats 512 to 515) end
each A-scan inside the 12-cycle gap, since lane 1's window at depth 1,023 reaches
depth 1,030. Every stage has its own clock gate, opened by its valid bit.

Unwrapper
---------

A pop can start every two cycles. The level select for pop *n* runs before pop
*n* - 1's pushes are appended, which gives the eligibility rule of the
specification. Each quality level has three interleaved chains, each with its
head entry in flip-flops, because a chain refills only once in five cycles
through the queue's registered ports. Free slots form a list linked through the
``next`` field, with a count of never-used slots, so nothing is initialized at
reset. A 12-line cache of tile words serves the neighbour checks; words are
fetched for the next two heads of the top level, for each pop's first push and
for the next word down a column. A push sets only the queued bit and keeps the
quality bits; the turn count is written when the pixel is popped, from the value
that its entry carries. The tile's final bank contents equal the specification's.
When the flood ends, dirty words are written back and the resume scan runs; the
scan also advances on idle bank cycles during the flood. ``doc/unwrap_trace.txt``
is the cycle trace of this structure, written by ``model/unwrap_trace.py``.
