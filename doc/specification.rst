Doppler velocity engine specification
======================================

The Doppler velocity engine (level ``doppler_engine``) turns the complex A-scans of
an OCT processor's FFT engine into unwrapped Doppler phase and per-vessel flow
sums. Each A-scan has 1,024 samples of 12-bit I and Q and arrives two samples a
beat. Two Kasai lanes multiply every sample by the conjugate of the same depth
one A-scan earlier and sum the products over eight depths. A pipelined CORDIC in
each lane gives phase and magnitude. The bulk phase of the A-scan is the mode of
a magnitude-weighted phase histogram and is subtracted from the retinal band.
The 256-pixel band is cropped into tiles of 16 columns, unwrapped by a
quality-guided flood fill, streamed out column by column and integrated over the
vessel spans that firmware programs.

The engine is one flat block on ASAP7 with a core clock of 941 ps (1.0625 GHz).
The scanner's line rate of 1 MHz gives 1,062.5 core cycles for each A-scan.

The reference model (``model/doppler_model.py``) is the executable form of this
document. Where the two differ, the difference is a fault in one of them.

Processing
----------

Samples and beats
~~~~~~~~~~~~~~~~~

A beat carries two samples, ``ascan_data`` = {Q1, I1, Q0, I0}, each a 12-bit
two's complement value. Beat *b* (0 to 511) of an A-scan carries depth 2\ *b* in
sample 0 and depth 2\ *b* + 1 in sample 1. A sample is the complex value
*s* = I + jQ.

Kasai products and window
~~~~~~~~~~~~~~~~~~~~~~~~~

For each depth *z*, with *c* the sample of the current A-scan and *p* the sample
at the same depth of the previous A-scan, the product is formed exactly and then
shifted right arithmetically by 8 bits (rounding toward minus infinity):

.. code-block:: text

   re(z) = (Ic*Ip + Qc*Qp) >>> 8        17-bit signed
   im(z) = (Qc*Ip - Ic*Qp) >>> 8        17-bit signed

The window at depth *z* sums eight products, with products past depth 1,023
taken as zero:

.. code-block:: text

   X(z) = re(z) + re(z+1) + ... + re(z+7)     20-bit signed
   Y(z) = im(z) + im(z+1) + ... + im(z+7)

Lane 0 computes the windows of even depths and lane 1 those of odd depths, so
the lanes together give two windows a cycle.

The first A-scan of every B-scan has no previous A-scan. It is written to the
line buffer and gives no phase, no histogram update and no band column.

CORDIC
~~~~~~

Phase and magnitude of (X, Y) come from a vectoring CORDIC with a 16-bit angle
(65,536 counts per turn) and 22-bit signed x and y. All shifts are arithmetic.

.. code-block:: text

   if X < 0:  x = -X, y = -Y, a = 32768
   else:      x =  X, y =  Y, a = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + A[i]
       else:       x, y, a = x - (y >>> i), y + (x >>> i), a - A[i]
   phase     = ((a + 8) >> 4) mod 4096, read as 12-bit two's complement
   magnitude = x

The angle *a* wraps modulo 65,536. The angle table is atan(2\ :sup:`-i`) in
counts, rounded to nearest:

===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==
i    0     1     2     3     4    5    6    7   8   9   10  11  12  13
===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==
A    8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
===  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==

Phase is 12-bit signed with 4,096 counts per turn. The magnitude keeps the
CORDIC gain of about 1.647.

The magnitude code is a 4-bit logarithm of the magnitude:

.. code-block:: text

   code = min(15, max(0, bit_length(magnitude) - 4))

where bit_length(0) is 0. A pixel's quality is code >> 1, from 0 to 7. The
largest window magnitude is about 431,700 (bit length 19), so every code from 0 to
15 can occur.

Phase histogram and bulk phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every A-scan that gives phase adds all 1,024 of its phases to a histogram of
``HIST_BINS`` bins (a parameter from 32 to 64), each weighted by its magnitude
code. With *u* the phase read as an unsigned 12-bit code:

.. code-block:: text

   bin    = (u * HIST_BINS) >> 12
   count[bin] += code                      16-bit counts, which cannot overflow
   mode   = the bin with the largest count; ties go to the lower bin
   centre = (4096 * (2*mode + 1)) / (2 * HIST_BINS), rounded down

An A-scan whose weights are all zero therefore has mode 0. The bulk phase is the
centre of the mode, and each band phase becomes (phase - centre) modulo 4,096,
read as 12-bit signed. The histogram is cleared after each A-scan's search.

Band and delay buffer
~~~~~~~~~~~~~~~~~~~~~

The band of an A-scan is depths *offset* to *offset* + 255, where *offset* is
``ascan_offset`` of its first beat, and any offset above 768 is taken as 768. Band
pixel *j* is depth *offset* + *j*. The delay buffer holds each band pixel as
{code 4, phase 12} while the histogram of its A-scan is completed, eight pixels a
word (pixel *j* in word *j* >> 3, bits 16 (*j* mod 8) upward), in eight slots
of 32 words.

Tiles
~~~~~

The phase-giving A-scans of a B-scan are its columns, numbered from 0. With *C*
columns, tile 0 holds columns 0 to min(15, *C* - 1), and tile *t* > 0 holds
columns 15\ *t* to min(15\ *t* + 15, *C* - 1) when 15\ *t* + 1 < *C*. A tile's
width *W* is its number of columns, and its tile column *i* is B-scan column
(first column + *i*). Column 0 of a later tile is the last column of the tile
before it. A pixel of a tile is addressed by (tile column, band depth).

A tile-bank pixel is 16 bits:

=========  ================================================
State      Bits
=========  ================================================
Written    {0, quality 3, corrected phase 12}
Queued     {1, k 3, corrected phase 12}, k from -4 to 3
=========  ================================================

The best pixel of a tile is the first in column order (tile column, then depth)
among those of the highest quality.

Flood-fill unwrapper
~~~~~~~~~~~~~~~~~~~~

The unwrapper gives each pixel that it reaches an unwrapped phase
*U* = 4096\ *k* + phase, a 16-bit signed value from -18,432 to 14,335. The quality
floor *F* (register ``QUALITY_FLOOR``) excludes every pixel of quality below *F*.

*Queue.* Entries are {tile column, depth, quality, U}. There are eight FIFO
lists, one a quality level. The queue holds at most 2,048 entries. A push that
finds 2,048 entries live is dropped: the pixel stays unqueued, may be reached
again from another neighbour, and the drop is counted (``QUEUE_DROPS``) and
recorded in a sticky status bit. A dropped push is not counted in
``CLAMP_COUNT``, even where its turn count would have been clamped.

*Push.* Pushing pixel *q* with value *U* marks it queued at once (stores
{1, k, phase} with U = 4096k + phase) and appends the entry to the list of its
quality.

*Pop order.* Pops are numbered in order. Pop *n* takes the head of the highest
non-empty list, considering only entries pushed before pop *n* - 1 made its
pushes. When no such entry exists but pop *n* - 1's pushes do, pop *n* considers
all entries. Seeds count as pushed before every pop that follows them.

*Neighbours.* Pop of pixel *p* with value *Up* visits its neighbours in the
order depth - 1, depth + 1, tile column - 1, tile column + 1, skipping those
outside the tile (depths 0 to 255, tile columns 0 to *W* - 1). A neighbour *q*
that is unqueued and of quality at least *F* is pushed with

.. code-block:: text

   d  = ((phase_q - Up + 2048) mod 4096) - 2048
   U  = Up + d
   k  = (U - phase_q) / 4096
   if k > 3:   k = 3,  counted (CLAMP_COUNT)
   if k < -4:  k = -4, counted
   U  = 4096k + phase_q

*Seeding.* A tile that is not the first of its B-scan is seeded from its column
0. Each pixel that the previous tile queued in its last column is pushed, in
depth order, with the U that the previous tile gave it (its quality as stored in
the new tile). A first tile, and a later tile whose column 0 gives no seed, is
seeded with its best pixel at k = 0 (U = phase) when that pixel's quality is at
least *F*, and with nothing otherwise.

*Resume scan.* When the queue is empty, the unwrapper scans the tile in column
order (tile column, then depth) from where the previous scan stopped, for a
pixel that is unqueued and of quality at least *F*. The first one found is
pushed at k = 0 and the flood continues. The tile ends when the queue is empty
and the scan has passed the last pixel. This keeps a region that a band of
low-quality pixels cuts off from the seed from being masked.

*Masking.* A pixel never queued is output masked.

Readout
~~~~~~~

Each tile is read out after it is unwrapped, in tile order. The first tile of a
B-scan gives tile columns 0 to *W* - 1, and a later tile gives tile columns 1 to
*W* - 1, so every B-scan column is output once. A column is 128 beats, in depth
order, two pixels a beat:

================  ==========================================
Field             Value
================  ==========================================
vel_phase[15:0]   U of depth 2\ *d*, or 0 when masked
vel_phase[31:16]  U of depth 2\ *d* + 1, or 0 when masked
vel_mask[0]       1 when depth 2\ *d* is masked
vel_mask[1]       1 when depth 2\ *d* + 1 is masked
vel_first         first beat of the B-scan's first column
vel_last          last beat of the B-scan's last column
================  ==========================================

Vessel integration and flow table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware programs ``SPAN_COUNT`` spans (0 to 16). Span *i* covers B-scan columns
``SPAN_COL_FIRST`` to ``SPAN_COL_LAST`` and band depths ``SPAN_DEPTH_FIRST`` to
``SPAN_DEPTH_LAST``, inclusive; an empty range covers nothing. For each output
beat, each active span adds the unmasked pixels of the beat that it covers:

.. code-block:: text

   sum[i] = sat32(sum[i] + p0 + p1)

where p0 and p1 are the beat's two values, or 0 when masked or outside the span,
and sat32 saturates to the 32-bit signed range. After the B-scan's last beat,
each span's result is

.. code-block:: text

   flow[i] = sat32((sum[i] * SPAN_FACTOR[i] + 8192) >> 14)

with the factor an unsigned 2.14 value and an arithmetic shift, so the product
is rounded half up. Spans at or above ``SPAN_COUNT`` give 0. The sixteen results
form the flow table of the B-scan, which is published to the ring registers and
raises ``irq``. A B-scan without a column gives no output beat and no flow
table, and ``FLOW_SEQUENCE`` does not count it. The published registers change
and ``irq`` is raised at most 30 ring_clk cycles (300 ns) after the B-scan's last
output beat is taken, or after the previous table's publication where that
comes later. B-scan columns above 4,095 take column number 4,095 for the span
comparison.

Configuration
-------------

Configuration registers live in the ring domain. A write to ``COMMIT`` copies the
whole set into a committed copy in the ring domain, and one toggle handshake
moves it into the core's pending copy. Ring writes are accepted at full rate
while the handshake runs, and change only the writable copy. A ``COMMIT`` write
while a commit is in flight is held and started when the first completes. Every
``COMMIT`` commits the registers as they stand at its own write, also when it is
held (with core_clk faster than 300 MHz) or written during a core reset, and
replaces the set of a held ``COMMIT`` that has not started. A held ``COMMIT``
takes the set on the ring_clk edge after the transfer in flight ends. That
transfer's request passes two synchronizer stages and the acknowledge flop at
core_clk, and its acknowledge two synchronizer stages at ring_clk, so the set is
taken on the third ring_clk edge after the transfer starts when the acknowledge
leaves the core within one ring_clk period. A ``COMMIT`` can be held from the
first edge after a transfer starts, and the next register write can land two
edges later, on that third edge, where the copy takes the values from before the
write. So three core_clk periods must fit in one ring_clk period of 10 ns. Where
the transfer in flight was started by a ``COMMIT`` write, the next ``COMMIT``
comes two edges after the start at the earliest, and three core_clk periods must
fit in two ring_clk periods (core_clk faster than 150 MHz). With a slower
core_clk, a register write that lands before the held ``COMMIT`` takes the set
is committed with it.

A B-scan uses one setting throughout. When a B-scan's first A-scan is admitted,
at the end of its entry-copy wait, the core copies its pending copy into an
entry copy. The unwrapper takes its floor from the entry copy when the B-scan's
first tile starts to unwrap, and the vessel integrator takes its spans and
factors when that tile's first beat is output. The first A-scan of the next
B-scan waits (``ascan_ready`` low) until both have taken the entry copy. After a
B-scan without a column it does not wait.

Input stream
------------

An A-scan is 512 beats. The sideband (``ascan_offset``, ``ascan_bscan_start``,
``ascan_bscan_end``) is valid on the beat with ``ascan_first``, which is beat 0.
``ascan_bscan_start`` marks the first A-scan of a B-scan and ``ascan_bscan_end``
the last. A B-scan also ends when an A-scan with ``ascan_bscan_start`` arrives
while it is open. That B-scan is closed as soon as the new first beat is seen,
before the new A-scan waits for admission, because its last tile and its
``vel_last`` wait for the close. A B-scan without a column (a single A-scan)
needs no close, and the new A-scan is admitted with that beat. A-scans outside a B-scan are accepted and discarded.

Malformed input is handled as follows:

===========================================  ============================================================
Case                                         Outcome
===========================================  ============================================================
``ascan_first`` before beat 512              The new first beat is taken. ``ascan_ready`` is then low
                                             before its beat 1 while the current A-scan is completed with
                                             zero samples and flushed, and then, for an A-scan that
                                             continues its B-scan, until a delay-buffer slot is free, or,
                                             for one that starts a B-scan, for its entry-copy wait.
                                             Counted in ``INPUT_ERRORS``.
Beat without ``ascan_first`` after beat 511  Accepted and discarded. Counted once an A-scan.
Offset above 768                             Taken as 768.
First beat after a core reset                Beats are accepted and discarded until one has both
                                             ``ascan_first`` and ``ascan_bscan_start``. Not counted.
===========================================  ============================================================

Flow control
~~~~~~~~~~~~

Within an A-scan ``ascan_ready`` stays high, except after an early
``ascan_first``, so the lanes take two samples a cycle. Between A-scans it is
low for the causes below. The longest times hold with ``vel_ready`` high, and
every cycle in which an output beat waits for ``vel_ready`` can lengthen them
by a cycle.

==================  ==================================================  ================
Cause               Low                                                 Longest
==================  ==================================================  ================
Flush               from the cycle after an A-scan's last beat, while   12 cycles
                    the lanes flush and the histogram is searched and
                    cleared
Delay buffer full   before beat 0 of an A-scan while a B-scan is open   see below
                    and all eight slots are reserved, also when that
                    A-scan starts a new B-scan
Entry copy          from the cycle after beat 0 of a B-scan's first     14,000 cycles at
                    A-scan until at most 8 cycles after the previous    the line rate,
                    B-scan's first output beat is taken, and none       28,000 cycles
                    after a B-scan without a column                     otherwise
Set after reset     from the cycle after beat 0 of the first B-scan     50 ns after
                    after a core reset until the committed set has      ``core_reset_n``
                    arrived from the ring domain                        rises
==================  ==================================================  ================

A slot is reserved when an A-scan that gives a column is admitted, and freed when
its column has been written into a tile pair. The first A-scan of a B-scan takes
no slot.

The first output beat of a B-scan follows the unwrap of its first tile and of
every tile queued before it, and the readout of the tiles before it. The limits
above assume that the unwrapper takes at most 3.5 cycles a pixel on every tile
(14,336 cycles for 16 columns), and that about 150 cycles in all pass from a
tile's last input beat to the start of its unwrap and from its unwrap to its
first output beat. At the line rate the unwrapper is idle when a first tile is
complete, so the wait is longest after a B-scan of 17 A-scans, whose full first
tile ends with it. Its first output beat comes 511 + 150 + 14,336 cycles after
beat 0 of its last A-scan, and beat 0 of the next B-scan one line (1,062.5
cycles) after that beat 0, so the wait is about 13,940 cycles. With input back to back
the unwrapper can still be part way through a full tile of the B-scan before,
with its next tile queued, when a short B-scan ends, and the short B-scan's own
tile follows both. The longest wait is then about 27,700 cycles, for a B-scan of
seven A-scans after one of 48.

At the line rate, a sequence of B-scans of the following lengths never holds
``ascan_ready`` low for more than the flush:

========================  ==========================================================
A-scans in the B-scan     Reason
========================  ==========================================================
1                         No column, so the next B-scan does not wait.
*N* >= 31 with            The first tile is output before the next B-scan starts, and
(*N* - 3) mod 15 >= 4     the last tile has six columns or more.
========================  ==========================================================

A B-scan of 2 to 30 A-scans can make the next one wait at its start, because
its first tile may not be unwrapped and output in the time that remains of its
line. A last tile of five columns or fewer can leave the tile before it
unwrapping when the next B-scan's columns arrive. They go into that tile's pair,
so the slots fill and an A-scan of the next B-scan waits before its beat 0. At the
line rate no such wait comes after a B-scan's 17th A-scan.

Clocks and resets
-----------------

==========  ===========  ======================  ==========================
Clock       Port         Period                  Uncertainty (setup, hold)
==========  ===========  ======================  ==========================
core_clk    north edge   941 ps; 10 ns in shift  28 ps, 8 ps
ring_clk    north edge   10 ns                   300 ps, 8 ps
==========  ===========  ======================  ==========================

The clocks are asynchronous. ``core_reset_n`` and ``ring_reset_n`` are
asynchronous, active low, and each passes a two-stage synchronizer into a
synchronous reset of its own domain. Each domain's synchronized reset reaches the
other domain through a synchronizer as a level. Every clock gate is open while its
domain is in reset. Each reset must stay low for at least 100 ns, which covers
two ring_clk edges for the synchronizer, two more for the other domain to see it,
and the realignment of every handshake.

A core reset alone clears every core register, the histogram and the queue
lists, and drops all A-scans, tiles and output beats in flight. ``ascan_ready`` and
``vel_valid`` are low during it. The ring's registers keep their values, and
after every core reset the ring domain sends the committed set again, which
holds the reset values where no ``COMMIT`` has been made since the last ring
reset. Input resumes at the next beat with ``ascan_first`` and
``ascan_bscan_start``. The first A-scan of that B-scan waits in its entry-copy
wait until the committed set has arrived, at most 50 ns after
``core_reset_n`` rises, or until a ring reset has made the reset values the
committed set. A core
reset also clears ``irq``, and the last published table stays readable.

A ring reset alone returns every ring register to its reset value and stops the
ring output. ``irq`` keeps its level, so ``IRQ`` can read 1 while the published
registers hold their reset values. The core keeps its pending, entry and
working copies and goes on processing. Handshakes in either direction realign
while either domain is in reset, and no transfer is made or lost because of the
toggle's level. A flow table that completes during a ring reset, or whose
transfer to the ring registers is under way when one starts, is dropped.

Modes and scan
--------------

========  ================  ==========================
Mode      Case analysis     Clocks
========  ================  ==========================
func      scan_enable = 0   core 941 ps, ring 10 ns
shift     none              both 10 ns
========  ================  ==========================

In the shift mode ``scan_enable`` is 1 while the chains shift. It is timed as an
input of that mode, with the 4.5 ns budget against both clocks, to every flop
and clock gate that it reaches. Scan has eight chains. Chains 0 to 6 hold core
flops and chain 7 the ring-domain flops. Each ``scan_out`` bit is gated by
``scan_enable``. ``scan_enable`` also drives every clock gate's test enable.

Memories
--------

========================  ================  ====================================================
Instance                  Macro             Contents
========================  ================  ====================================================
u_line_buffer             fakeram_256x128   previous A-scan, four samples a word (96 of 128 bits)
u_delay_buffer            fakeram_256x128   eight band slots of 32 words
u_tile_bank0 to 3         fakeram_256x128   two pairs of banks, one tile a pair
u_queue                   fakeram7_2048x39  queue entries and the free list
========================  ================  ====================================================

Each macro sits behind a wrapper (``sram_256x128``, ``sram_2048x39``) with its
inputs and its read data registered beside its pins. A request in cycle *n*
reaches the macro in cycle *n* + 1, and its read data appears at the wrapper's
output in cycle *n* + 3 and is held until the next read's data arrives. A read
of a word written in an earlier cycle returns the new value. The macros have no
write mask.

Line buffer word *w* holds the samples of depths 4\ *w* to 4\ *w* + 3 as
{Q3, I3, Q2, I2, Q1, I1, Q0, I0} in bits 95 to 0.

In tile bank pair *P* (banks 2\ *P* and 2\ *P* + 1), tile column *i* lies in bank
2\ *P* + (*i* mod 2) at word address 32 (*i* >> 1) + (depth >> 3), and depth
*d* occupies bits 16 (*d* mod 8) to 16 (*d* mod 8) + 15. Tiles alternate between
pair 0 and pair 1, across B-scan boundaries too, and start again at pair 0 after
a core reset. The last column of every full tile is written into both pairs, as
column 15 of its own tile and column 0 of the next, whether or not a next tile
follows. Both copies are written in the same cycle, and only when both pairs
allow it, so the column that a tile seeds from is never overwritten while it is
read.

The cropper writes column *i* of a pair only when the pair's previous tile has
been unwrapped and the readout has passed column *i* of it.

Status
------

=============  ================================================================
Counter        Counts
=============  ================================================================
QUEUE_DROPS    pushes dropped because the queue was full
CLAMP_COUNT    pushes whose turn count was clamped to -4 or 3
INPUT_ERRORS   A-scans ended early, and A-scans of stray beats discarded
=============  ================================================================

Each is a 16-bit saturating count since the last core reset, published with
every flow table. The core also counts the flow tables that it completes
(``FLOW_SEQUENCE``, 16 bits, wrapping, cleared by a core reset) and publishes the
count with each table, so a table dropped during a ring reset shows as a gap.
