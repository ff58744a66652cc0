place-2: the re-pipelined RTL placed at 941 ps
===============================================

Commit c5a4050 (front end and unwrapper re-pipelined) went through
``make place`` at eight threads, with setup repair, from an empty build
folder. Synthesis, floorplan, pins, grid, scan-flop swap and global placement
took about 40 minutes, and repair and legalization 6 minutes, against an hour
for repair alone in place-1.

.. code-block:: text

   cells 15083.1 um2, macros 11813.9 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 181.116 270.540 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 180.036 269.460 ) um
   scan flops: 19530
   [INFO GPL-0106] Timing-driven: worst slack -4.4061588e-11
       0* | 0 |  0 |  0 | 0 |  0 | +0.0% | -61.616 | -582.8 | -9065.6 | 272 | u_unwrapper/u_cache.tag\[2\]\[8\]$_DFFE_PP_/D
    final | 2 | 69 | 20 | 3 | 19 | +0.0% |   0.284 |    0.0 |     0.0 |   0 | u_unwrapper/u_cache.tag\[3\]\[7\]$_DFFE_PP_/D
   worst slack max 2.6
   tns max 0.0
   Design area 28393 um^2 59% utilization.

Synthesis gave 113,878 cells (place-1: 126,246). By unit: unwrapper 49,598
(6,182 um2), control 28,164 (4,002 um2), Kasai front end 17,244 (2,406 um2),
tile store 6,218, phase histogram 4,246 and the rest of bulk phase 3,195.

Setup at SS with ideal clocks is met with 2.6 ps to spare. Repair in LVT
alone took the 272 failing endpoints (worst -61.6 ps) to none, so the SLVT
step had nothing to do and no SLVT cell is placed. The worst path now runs
from the queue's look-ahead register through the cache's tag compare into a
tag register, 23 cells and 888 ps. The histogram's accumulate loop has
303.2 ps of slack (4,025 cells, 598.8 um2).

``make check-floorplan`` passes every item: 56.0% at the start and 59.1%
placed, the core 178.96 by 268.38 um (1.500), the seven macros in their drawn
places and orientations with their keep-outs clear, 157 pins on their edges,
no signal above M7, every supply pin connected, and all 19,530 flops scan
flops.

=======================  ==========================  ==========================
Figure                   place-1 (32fe4fa)           place-2 (c5a4050)
=======================  ==========================  ==========================
Cells at synthesis       126,246                     113,878
Cell area at synthesis   16,219 um2                  15,083 um2
Core                     182.68 x 274.05 um          178.96 x 268.38 um
WNS at SS, placed        -915.4 ps                   +2.6 ps
TNS at SS, placed        -3,290,256 ps               0
Failing endpoints        4,377                       0
SLVT cells               2.3%                        0%
Design area              30,328 um2 (60.6%)          28,393 um2 (59.1%)
=======================  ==========================  ==========================

The margin is thin. The tree of run cts-3 spread the flops' insertion over
112 ps at SS, which the propagated clocks will add to some of these paths, so
setup is repaired again after the tree. Not run on this database in this run:
hold (no tree), routing and extraction.
