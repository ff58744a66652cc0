Unwrapper rate on a full tile whose queue overflows
===================================================

Test tile
---------

The tile is the first of a B-scan of 47 A-scans with ``QUALITY_FLOOR`` 1 at the
line rate, in which every third A-scan is dim outside band depths -8 to 15.
Columns 0, 3, 6 and so on are of quality 7 and the rest of quality 4, so the
flood takes the quality-7 lattice first and its queue reaches 2,048 entries with
390 pushes dropped. On the RTL of commit c5a4050 the unwrapper was busy 14,766
cycles on it, 14,332 of them in the flood and 413 in the resume scan.

Cause
-----

The flood was slow while it took the lattice, at about 4.7 cycles a pop. Its
front runs down six columns at once and each pop reads the words of its own
column and of both neighbours, so about 16 words are in use and the 12-line word
cache misses two to three of them a pop. These misses are fetched in time only
when the look-ahead over the queue heads reaches them through the cache's second
lookup port. That port served the hint for each pop's first push first. In the
lattice that push is mostly the pixel below, whose words the pop already holds.
In the first 6,000 cycles of the flood the push hints held the port in 1,357
cycles and found a missing word in 336 of them. The resume scan was long because
the scan behind the flood stopped at a dropped push in column 1 near depth 224
that was queued again only at the end of the flood.

Mend
----

A pop's pushes give no hint, so the second lookup port serves the heads. The
cache keeps 12 lines, and its victims are the lowest and the highest open line in
place of a rotating pointer with used bits, which keeps most lines in place while
the words in use outnumber the lines. While the resume position waits on an open
pixel, the scan behind the flood goes on through the later columns and keeps for
each column the first word that it has not yet seen closed, which the resume scan
then skips. The resume scan ends at once when every pixel of the tile has been
popped. The lattice now takes about 4.3 cycles a pop. Every output beat, flow
table, ``QUEUE_DROPS`` and ``CLAMP_COUNT`` is unchanged, and
``model/unwrap_trace.py`` models the new structure.

=====================================  =======  ======
Figure                                 c5a4050  now
=====================================  =======  ======
Test tile, unwrapper busy              14,766   13,582
Test tile, flood                       14,332   13,562
Test tile, resume scan                 413      1
Test tile, port time                   14,897   13,713
Later tiles of that B-scan, busy       13,876   12,938
Entry-copy wait after 17 A-scans       14,348   13,164
Queue case, tile 2 (490 drops), busy   14,763   13,667
Test tile, 32 pixels below the floor   14,634   13,574
=====================================  =======  ======

A first tile of random phase and amplitude at floor 1 goes from 11,887 to 12,108
cycles and its second tile from 12,193 to 12,465, against the 12-line cache with
the old victim order and push hints. Tiles of uniform quality go from 11,751 to
11,317.

Area
----

Synthesis gives 15,249.4 um2 of cells, where the same tree with the unwrapper
and cache of commit 3546fde gives 15,145.2 um2 (+104.2 um2). The unwrapper
grows from 6,189.0 to 6,308.3 um2, which is the 114 flip-flops of scan and pop
state with their selects, less the pointer, used bits and push hint.

Measurement
-----------

The unwrapper's busy time per tile comes from a probe in a scratch copy of the
top-level bench, from ``tile_start`` to ``tile_done``, built with the Verilator
command of ``make tile-cycles`` and run with ``+test=NAME +case=NAME
+tiles=off`` on cases that ``model/make_cases.py``'s helpers wrote outside the
tree. The port time is the bench's ``INFO tile time``, from a tile's last input
beat to its first output beat, and the wait is ``bscan_wait_cycles`` for the
B-scan after one of 17 A-scans of the same content. The areas are the ``cells``
and per-unit lines that the floorplan stage prints after ``make synth``.

The workload's timed tiles, renewed in ``tests/cases/workload/tiles.hex`` by
``make tile-cycles`` and read from its log, moved as follows. Runs with
Verilator seeds 1, 2 and 3 give the same counts.

====================  ======  ======  ======  ======  ======  ======
Tile (B-scan, tile)   0, 0    0, 1    1, 0    1, 1    2, 0    2, 1
====================  ======  ======  ======  ======  ======  ======
c5a4050               12,732  10,193  11,713  9,868   13,251  10,360
now                   11,748  10,004  11,459  9,624   12,170  10,142
====================  ======  ======  ======  ======  ======  ======

``signoff run signoff/doppler_engine.toml --only design,bench`` passes both
levels (14 of 14 and 16 of 16 items, all 12 bench runs) with
``bench_unwrap_cycles_per_pixel`` 2.9712, where it was 3.2351. No mutant proof
covers the unwrapper or its cache.
