place-1: first placement of the full design
===========================================

The first synthesis of the full RTL (as of commit 32fe4fa, before the queue's
functions were made automatic) went through floorplan, pins, grid, scan-flop
swap, timing-driven global placement, repair and legalization with
``make place`` at eight threads. The stage took 85 minutes, most of it in
``repair_timing``.

.. code-block:: text

   cells 16218.8 um2, macros 11813.9 um2
   core 182.682 x 274.050 um
   scan flops: 19583
   [INFO GPL-0106] Timing-driven: worst slack -1.2219742e-09
   final |  13 | 3569 | 201 | 24 | 347 | +0.1% | -912.746 | -940060.8 | -3280978.0 | 4377 | u_unwrapper/u_cache.write_back_address1
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -915.4
   tns max -3290256.5
   Design area 30328 um^2 61% utilization.

Synthesis gave 126,246 cells. By unit: unwrapper 52,621 (6,350 um2), control
28,522 (4,040 um2), Kasai front end 26,231 (3,330 um2), tile store 6,218,
phase histogram 4,246 and the rest of bulk phase 3,195.

Diagnosis. All 4,377 failing endpoints are in the unwrapper. The worst path
runs from the unwrapper's floor register through the neighbour check, the push
decision and the queue's write-slot choice into its write buffer: 60 cells and
1,794 ps at SS. The cache's victim choice and write-back capture are the next
group, about 35 levels. The unwrapper was written for the cycle count of its
trace, and these decisions sit in one cycle. Repair cannot recover a path of
twice the period.

The histogram's accumulate loop is not the limit: its worst path into a count
has 321.7 ps of slack (``make hist-report``). The other units meet timing at
this stage except 18 ps of hold into the macros' pins at FF, which the hold
repair after the clock tree is to take.

Fix that follows. The unwrapper's push path and the cache's victim choice are
to be split over more stages: register the neighbour-check result and the
eviction mask, and choose the victim and the write slot a cycle ahead. The pop
rate has room, since the workload measures 3.20 cycles a pixel against 3.5.
The queue's three chains a level and the twelve-line cache also set most of the
unwrapper's area, and are to be reconsidered with the trace.

Not run: clock tree, routing, extraction and every sign-off check beyond
``--early``. The early run passed lock, placement (taps), constrained,
exceptions and sdc on this database.
