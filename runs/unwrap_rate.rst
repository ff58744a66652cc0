Unwrapper rate on a full tile whose queue overflows
===================================================

The tile of the test input is the first of a B-scan of 47 A-scans with
``QUALITY_FLOOR`` 1 at the line rate, in which every third A-scan is dim outside
band depths -8 to 15. Columns 0, 3, 6 and so on are of quality 7 and the rest of
quality 4, so the flood takes the quality-7 lattice first and its queue
reaches 2,048 entries with 390 pushes dropped. On the RTL of commit c5a4050 the
unwrapper was busy 14,766 cycles on it, 14,332 of them in the flood and 413 in
the resume scan.

The queue held 2,040 entries or more for only about 840 cycles of the flood,
and the pops ran no slower then. The flood was slow while it took the lattice, at
about 4.7 cycles a pop against 3.0 afterwards. Its front runs down six columns
at once, and each pop reads the words of its own column and of both
neighbours, about 16 words in turn, so the 12-line word cache missed two to
three words a pop and wrote back as many. The resume scan was long because the
scan behind the flood stopped at the first open pixel, a dropped push in
column 1 near depth 224 that was queued again only at the end of the flood. The
rest of the tile, about 410 words, was then scanned at one word a cycle.

The word cache now has 14 lines. While the resume position waits on an open
pixel, the scan behind the flood goes on through the later columns and keeps
for each column the first word that it has not yet seen closed, which the
resume scan then skips. The resume scan ends at once when every pixel of the
tile has been popped. Every output beat, flow table, ``QUEUE_DROPS`` and
``CLAMP_COUNT`` is unchanged, and ``model/unwrap_trace.py`` models the new
structure. The cost is two cache lines (128 data, 8 open and 9 tag bits each,
and a bit more in each line-select register) and 114 flip-flops of scan and pop
state. A 13-line cache with the same scan leaves the test tile at 13,948
cycles.

The unwrapper's busy time per tile comes from a probe in a scratch copy of the
top-level bench, from ``tile_start`` to ``tile_done``, built with the
Verilator command of ``make tile-cycles`` and run with ``+test=NAME +case=NAME
+tiles=off`` on cases that ``model/make_cases.py``'s helpers wrote outside the
tree. The port time is the
bench's ``INFO tile time``, from a tile's last input beat to its first output
beat, and the wait is ``bscan_wait_cycles`` for the B-scan after one of 17
A-scans of the same content.

=====================================  =============  ======
Figure                                 c5a4050        now
=====================================  =============  ======
Test tile, unwrapper busy              14,766         13,406
Test tile, flood                       14,332         13,384
Test tile, resume scan                 413            1
Test tile, port time                   14,897         13,537
Later tiles of that B-scan, busy       13,876         12,439
Entry-copy wait after 17 A-scans       14,348         12,988
Queue case, tile 2 (490 drops), busy   14,763         13,094
Test tile, 32 pixels below the floor   14,634         13,367
=====================================  =============  ======

The workload's timed tiles, renewed in ``tests/cases/workload/tiles.hex`` by
``make tile-cycles`` and read from its log, moved as follows. Runs with Verilator seeds 1, 2 and 3
give the same counts.

====================  ======  ======  ======  ======  ======  ======
Tile (B-scan, tile)   0, 0    0, 1    1, 0    1, 1    2, 0    2, 1
====================  ======  ======  ======  ======  ======  ======
c5a4050               12,732  10,193  11,713  9,868   13,251  10,360
now                   11,872  9,898   11,294  9,635   12,241  10,066
====================  ======  ======  ======  ======  ======  ======

``signoff run signoff/doppler_engine.toml --only design,bench`` passes both
levels (14 of 14 items each) with ``bench_unwrap_cycles_per_pixel`` 2.9885,
where it was 3.2351. Its mutants level passes (2 of 2 items) with the
survivors of the source checks, and the four-state reset check passes. No
mutant proof covers the unwrapper or its cache.
