Run route-8
===========

The release build: a clean clone of commit fe596b1 (the RTL frozen at c5a4050
and the flow of route-7), with ``build/`` an empty folder, built by
``make views build/flow/final.spef THREADS=12`` to GDS and the views, then
judged by ``make signoff``'s two steps on that build.

Flow
----

Every stage ran in turn at twelve threads, with nothing else on the machine
but short probes. Stage ends, from the files' times:

==================  =========  ==============================================
Stage               Minutes    Result
==================  =========  ==============================================
Synthesis           10.7       ABC 392 s of 618 s, single-threaded
Floorplan to scan   5.3        floorplan, pins, grid (3.2 minutes), scan flops
Global placement    62         timing-driven
Placement           7          repair and legalization
Clock tree          33         tree, repair after the tree
Chains              2          eight chains stitched
Hold                15         9,372 hold buffers, hold +7.7 ps
Global route        12         1,173,742 um, 0 overflow, setup -61.1 ps
Detailed route      98         0 violations after 6 iterations, peak 43.6 GB
ECO                 13         3,753 SLVT, 578 RVT, 1 back to LVT
Apply, GDS          2
Views, extraction   7          slow, fast and extraction side by side
==================  =========  ==============================================

Synthesis to GDS took 4 hours 20 minutes. The views were first built one
after another; that make was stopped in the slow view after 25 s and started
again with ``-j4``, which rebuilt that view and built the fast view and the
final extraction side by side.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1173742 um
   Total          5673751       1607971           28.34%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:53:43, elapsed time = 01:29:29, memory = 37760.67 (MB), peak = 43586.86 (MB)
   worst slack max -55.7
   worst slack min -6.4
   eco: 3753 cells to SLVT, 578 to RVT, 1 back to LVT, setup -1057.0 ps, hold 5.1 ps

The -1057.0 ps is the ECO session's stale summary, explained in
runs/route_7.rst. The global route's wire length equals route-6's to the
micrometre, and the ECO's swap list, the final DEF, the final netlist, the
abstract and both timing models are byte for byte those of route-7, which ran
the same ECO stage on route-6's routed database at four threads. The flow is
therefore repeatable at a fixed thread count from a clean checkout, and the
committed views (commit cef0dee) are route-8's. The abstract differs from the
one committed before in two obstruction layers, RVTN and RVTP over the whole
outline, since the ECO stage now places RVT cells.

The one signal net without a wire, which the floorplan check on the final
database lists (``u_bulk_phase/_2868_``), is the output of a ``TIELOx1`` cell
with no load.

Sign-off
--------

The built LEF and Liberty views were committed (cef0dee) and pulled into the
checkout. ``make signoff``'s two steps then ran side by side on the build,
each as the recipe gives it: ``signoff run signoff/doppler_engine.toml -D
flow=build/flow --record`` (59 minutes) and the own checks at ``-j4``. A first
try with ``--record --release`` together stopped at once ("CI and releases
compare figures with the record; write it in a run of your own").

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 2105 s
   PASS  clocks       16 of 16 items passed, 2674 s
   PASS  ir           2 of 2 items passed, 2830 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=17820 wire_length_um=9.292e+05 power_mw=70.35 period_ns=0.941 setup_slack_ns=0.005958 hold_slack_ns=0.005162 timed_endpoints=80044 ...
   SIGNOFF PASS doppler_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

From the run's report:

.. code-block:: text

   setup/func/SS   0.005958 ns, u_unwrapper/t_found[1]$_SDFF_PP0_/QN to u_unwrapper/u_cache.victim_line1[3]$_SDFF_PP0_/D
   hold/func/FF    0.005162 ns, u_kasai_front/u_cordic_0.code[0]$_DFF_P_/QN to u_bulk_phase/pair_code0[0]$_DFF_P_/D
   port_skew/func/SS/core_clk  0.033795 ns (at most 0.04705); 0 of 239 port registers over
   slew/func/TT    50.336 ps (at most 60); 0 of 19530 pins over
   drop/VSS        0.90671 % (at most 2), 6.35 mV
   drop/VDD        0.72829 % (at most 2), 5.1 mV
   power           70.35 mW at TT on the workload, 43.0 mW of it the macros' assumed power

Every timing, clock, drop and power figure equals route-7's sign-off run, as
the databases do.

Own checks on the final netlist and database, every one passing, and every
``-bad`` target failing on its bad input as required:

.. code-block:: text

   reset xcheck: PASS, no control output, reset register or clock-gate enable unknown after 100 ns of reset, in the RTL and in its multiplexer form
   mutant proofs: PASS, 7 of 7 checks as expected in 107 s
   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445
   clock report: PASS
   integration check: PASS
   floorplan check: all passed
   PASS vt_mix: 3753 of 122982 cells SLVT (3.1%, at most 25%), taps and fill left out

The histogram file has 4,070 cells (714 registers) and 601.9 um2, with
+263.7 ps on its accumulate loop at SS. The clock report reads 69.7 ps of
register-to-register skew at SS and 49.4 ps at FF, 9,372 hold buffers
(683.2 um2), and 18 clock pins over 60 ps of slew at SS (worst 64.9 ps),
which sign-off judges only at TT.

Not run on this build: ``signoff run --release``, a second whole run, which
did not fit before the landing time. The build folder holds everything that
it reads.
