route-2: the frozen RTL through the tree, the chains, hold and global route
=============================================================================

route-2 continues place-2's database (commit c5a4050) with the committed
stages at eight threads: ``make cts``, ``make stitch``, ``make hold`` and the
global route, with setup repair on.

Tree. With propagated clocks the placed margin of +2.6 ps became -146.7 ps on
274 endpoints, the worst at the cropper's clock-gate enable. Repair in LVT took
it to -12.1 ps on 36 endpoints, and SLVT to +0.013 ps. The macros hang on
their own port registers' leaves.

.. code-block:: text

   0* | 0 |  0 |  0 | 0 |  0 | +0.0% | -146.726 | -845.3 | -2177.2 | 274 | u_tile_store/u_cropper.u_held_gate.u_icg/ENA
   40* | 0 |  5 |  0 | 0 |  0 | +0.0% |    0.013 |    0.0 |     0.0 |  36 | u_unwrapper/u_cache.tag\[3\]\[7\]$_DFFE_PP_/D

Chains. Eight chains of 2,440 to 2,445 flops, stitched leaf by leaf.
``make scan-shift`` on the stitched netlist passes:

.. code-block:: text

   shift simulation: PASS, 8 chains shifted for 2701 cycles
   chain structure: PASS
   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445

Hold. ``repair_design`` gave scan_enable its tree (350 buffers on 11 nets), and
hold repair in the scan-free constraints met 4,132 failing endpoints (worst
-79.7 ps) with 11,696 buffers, to +9.3 ps at FF. The design area rose from
29,100 to 30,102 um2 (63% of the core).

Global route. No overflow, with the raised adjustments on M2 and M3 (the
demand still sits there, and M6 and M7 carry 7%). Timing on the global routes'
parasitics, before the repair of this stage:

.. code-block:: text

   M2              442913        248005           55.99%             0 /  0 /  0
   M3              852487        529177           62.07%             0 /  0 /  0
   M4             1099029        304204           27.68%             0 /  0 /  0
   M5             1216135        390700           32.13%             0 /  0 /  0
   M6             1003508         67959            6.77%             0 /  0 /  0
   M7             1033475         71822            6.95%             0 /  0 /  0
   Total          5647547       1611867           28.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1178068 um
   worst slack max -49.7
   worst slack min -2.6
   0* | ... | -49.697 | -2121.3 | -10073.9 | 677 | u_kasai_front/u_ascan_input.band_offset\[9\]$_SDFFCE_PN1P_/D

=====================  =============  ==========  ==========  ============
Stage                  Setup WNS      Hold WNS    Hold bufs   Area (um2)
=====================  =============  ==========  ==========  ============
placed (place-2)       +2.6 ps        not run     0           28,393 (59%)
tree, setup repaired   +0.013 ps      -79.7 ps    0           29,100 (61%)
chains, hold repaired  not read       +9.3 ps     11,696      30,102 (63%)
global route           -49.7 ps       -2.6 ps     11,696      30,102 (63%)
=====================  =============  ==========  ==========  ============

At global route 677 endpoints fail setup. The worst is the A-scan input's
offset register, which takes ``ascan_offset`` from its port budget through the
limit to 768; the others were not read. The stage's own repair on the global
routes' parasitics was still in its first pass after 20 minutes when the run
was ended, so the stage's database was not written and detailed routing was
not started.

Not run on this database: detailed routing, extraction, the GDS and every
sign-off check that needs them. ``make clock-report`` on the hold-repaired
database (estimated wires) gives a register-to-register spread of 152.7 ps at
SS and 113.5 ps at FF, over the project's limit of 94.1 ps; the queue's port
registers, behind the unwrapper's clock gate, are the latest (626 ps at SS).
The synthesized netlist of this run passes all ten bench runs in sign-off's
gate-level simulation.

Next. Hold buffers cost 1,000 um2 here, most of them on the macros' inputs
(50 ps of hold in their Liberty) and on register-to-register copies between
leaves far apart in the tree. A flatter tree for the gated branches and the
repair of setup at global route with margin come before detailed routing.
