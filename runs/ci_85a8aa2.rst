ci-85a8aa2: the CI flow on a clean checkout
===========================================

``.ci/run`` ran on a clean clone of commit 85a8aa2 with an empty HOME and six
threads, and passed in 38 minutes: the source checks of sign-off, synthesis,
floorplan, pins, grid, scan-flop swap, timing-driven global placement,
``repair_design`` and legalization without setup repair, the floorplan and scan
check, the same check on the bad floorplan of tests/cases (16 items failed, as
it must), and ``signoff run --early`` on the placed database.

.. code-block:: text

   cells 15899.1 um2, macros 11813.9 um2
   core 181.656 x 272.430 um
   scan flops: 19254
   [INFO GPL-0106] Timing-driven: worst slack -1.362566e-09
   worst slack max -1511.6
   tns max -3575419.2
   Design area 29785 um^2 60% utilization.
   floorplan check: all passed
   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 97 s
   PASS  constrained  19 of 19 items passed, 97 s
   PASS  sdc          21 of 21 items passed, 98 s

Synthesis gave 124,404 cells, 1,800 fewer than place-1, with the unwrapper at
51,059. The outline follows from the smaller area: 181.66 by 272.43 um.

The worst path, from the queue's level count through the level select, the
look-ahead and the cache's victim choice into its write-back data, has 61
cells, all in the unwrapper, and misses by 1,512 ps before setup repair (915 ps
after repair in place-1). The diagnosis of place-1 stands.

The floorplan check then reported scan chains as passed although none was
stitched. It now reports them as not checked until the chains exist.
