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
bscan_close             1       pulse when an open B-scan with a column ends; after its last px_last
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
the last column of every B-scan. A B-scan without a column sends no close marker,
so the cropper never sees one.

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
and ``out_depth_pair`` (7 bits, *d* of the beat).

Control and the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  ========  =====================================================
Signal              Width   From      Meaning
==================  ======  ========  =====================================================
bscan_entry         1       front     pulse: the first A-scan of a B-scan took its first beat
bscan_empty         1       front     pulse: a B-scan of one A-scan ended by its own end flag
entry_ok            1       control   a new B-scan may enter
entry_floor         3       control   floor of the entry copy
floor_loaded        1       unwr.     pulse: a first tile took entry_floor
input_errors        16      front     saturating count
queue_drops         16      unwr.     saturating count
clamp_count         16      unwr.     saturating count
==================  ======  ========  =====================================================

``entry_ok`` stays low from ``bscan_entry`` until both the unwrapper
(``floor_loaded``) and the vessel integrator (first beat of the B-scan) have
taken the entry copy, or ``bscan_empty``. After a core reset it also stays low
until the pending copy has been loaded from the ring domain, or until a ring
reset reaches the core. The front end holds an A-scan with
``ascan_bscan_start`` while ``entry_ok`` is low. A B-scan without a column has
only one A-scan, and no close marker goes down the pipeline for it. The front
end pulses ``bscan_empty`` during that A-scan's flush when it carries
``ascan_bscan_end``, before the port reopens. When a new start ends it
instead, the new A-scan enters in the cycle that its first beat is seen, since
the wait still open is the empty B-scan's own.

The committed copy in the ring domain loads at the ``COMMIT`` write, or, where
a transfer is in flight, on the edge after its acknowledge returns, which at
the rated clocks is no later than the data word of the next write frame. Only
the request toggle waits for a core reset to end, and every core reset raises
a request of its own.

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

The front end is a pipeline of 22 register stages after the input register,
ending at the pair stream, and every stage has its own clock gate, opened by its
valid bit. Four flush beats (beats 512 to 515) end each A-scan inside the
12-cycle gap, since lane 1's window at depth 1,023 reaches depth 1,030.

==========  ===================================================================
Stage       Work
==========  ===================================================================
1 to 3      current samples wait for the line-buffer read
4           read data aligned with the current samples, previous sample
            recoded into radix-4 Booth digits {negative, double, single}
5           13 Booth rows each for re and im, reduced to a carry-save pair
6           carry-propagate sum, bits 24 to 8 kept as the 17-bit product
7           pair sums and sums of four
8           eight-depth window X, Y and its one-hot quadrant selects
9           half-plane turn with iteration 0
10 to 21    CORDIC iterations 1 to 12, one a stage
22          iteration 13 with the phase rounding and the magnitude code
==========  ===================================================================

Each real product has six Booth rows, and the Ic Qp product of im is subtracted
by negating its digits. A row is stored as its inverted sign bit over its low 12
bits, with its negate bit in the free low position of the next row. A constant
row (0x1556000) returns the sign weights and also takes the two last negate
bits. Five levels of three-to-two compressors reduce the 13 rows to two before
the stage register.

The turn and iteration 0 give x = \|X\| + \|Y\| and y = (+-Y) + (+-X), so the first
CORDIC stage forms X + Y, X - Y, Y - X and -X - Y and picks x and y among them
with the selects registered in stage 8. In iterations 1 to 12 both results of
each add-subtract are formed and the sign of y picks one, so the sign drives
only the final multiplexers. Iteration 13 adds one to x or nothing, so the
magnitude code compares x with the thresholds 2\ :sup:`k` - 1 and needs no carry
chain. Its angle step of one count is folded into the phase rounding.

The CORDIC's registers are only as wide as the arithmetic needs, and the results
are bit-exact against the 22-bit arithmetic of the specification. A windowed
product has a magnitude of at most 32,768 plus the truncation, so the window
magnitude is at most 262,156. x never decreases and ends near 1.647 times that,
so it stays below 432,000 and is held in 19 bits without a sign. Each truncating
shift adds less than one to the bound of the exact rotation, so after iteration
i - 1

.. code-block:: text

   |y| <= x / 2^(i-1) + (i - 1) < 2^(20 - i)      for i = 1 to 13

and y entering iteration i is a (21 - i)-bit signed value, one bit narrower at
each stage.

==========  ===========  ==========================================================
Iteration   y (bits)     x update
==========  ===========  ==========================================================
i, 1 to 9   21 - i       \|y >>> i\| of 20 - 2i bits into the low bits, and a carry
                         into the upper bits
10 to 13    11 to 8      one when y is negative
==========  ===========  ==========================================================

Unwrapper
---------

A pop can start every two cycles and passes four stages. Pop *n* is selected
before pop *n* - 1's pushes are appended, which gives the eligibility rule of the
specification, and all of pop *n* - 2's pushes are appended by then.

=========  ==========================================================================
Stage      Work
=========  ==========================================================================
Select     highest eligible level, then that level's next head, which is chosen
           among its three chains ahead of the level
Tag        cache lookup of the pop's words, in two places with the older first
Line       neighbour state and own phase read from the cache, candidates, push
           order, and the step of the turn count
Check      marks, turn count and status counts in the first cycle, then one pair of
           appends a cycle from a registered append command
=========  ==========================================================================

Each quality level has three interleaved chains, each with its head entry in
flip-flops, because a chain refills only once in five cycles through the queue's
registered ports. The select uses no counts. A level holds entries when one of its
chains does, and a flag per level, set as each pop reaches the check stage,
records whether the level held entries older than that pop's pushes. Each chain
also keeps a flag for a tail that is the only entry past the head and a flag for
a write of its first entry in the macro that still waits in the write buffer, so
a refill is chosen without comparing slots. The write buffer is a ring of ten
entries. Free slots form a list linked through the ``next`` field, with a count
of never-used slots, so nothing is initialized at reset.

A 12-line cache of tile words serves the neighbour checks. Words are fetched for
the next two heads of the top level and for the next word down a column. A pop's
pushes are not fetched ahead, since those lookups would take the second lookup
port from the heads. The look-ahead is a register that steps on with a pop from the
top level and takes a refill's entry as it lands. Each line holds an open bit for
every pixel, set when the pixel is unqueued and at or above the floor, so a
candidate needs no compare after the read. Victims are chosen a cycle ahead, and
one that a lookup hits in the cycle of its use waits. The victims are the lowest
and the highest line that is neither in use nor being filled. This fixed order
keeps most lines in place when more words are in use than there are lines, as
when the flood runs down several columns at once, where a rotating order would
replace every line in turn. A dirty victim's word is
copied to the write-back register in the next cycle, and that word is not fetched
again until it has been written.

A push sets only the queued bit and keeps the quality bits; the turn count is
written when the pixel is popped, from the value that its entry carries. The
tile's final bank contents equal the specification's. When the flood ends, dirty
words are written back and the resume scan runs.

The scan also runs behind the flood on idle bank cycles. While the resume
position waits on an open pixel, this scan moves on to the later columns in turn
and keeps, for each column, the first word that it has not yet seen closed. A
pixel never opens again in a tile, so the resume scan starts each later column at
that word. A count of the tile's pops ends the resume scan at once when every
pixel of the tile has been popped, since no pixel can then be open. The cycle
trace of this structure is written by ``model/unwrap_trace.py``.
