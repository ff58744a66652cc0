Release 1.1
===========

Release 1.1 is the block of release 1.0 (the same RTL, outline, macro
places, pins, constraints and locked limits) with the new clock trees of
runs tree-1.1 to route-11, built by the flow of commit 445eb42. Its build is
run eco-11: route-11's databases up to the routed one (runs/route_11.rst)
and the ECO stage that reads its parasitics once for each corner. Its views
are committed at commit cf427ae and its sign-off record at commit bd6abad.
Release 1.1 is commit 095ff82, the commit that adds this record (the
repository keeps no tags); against cf427ae it changes only documents and
the sign-off record.

This record holds three runs on that build: ``make signoff
RECORD=--record``, the floorplan check and the layout picture beside it, and
``signoff run --release``. The clean rebuild of the release commit is
recorded under Clean rebuild below.

The build
---------

The flow of commit 445eb42 differs from route-11's (commit fcbf2a7) only in
flow/scripts/eco.tcl, which no stage before the ECO reads. Route-11's
synthesis, global and placed databases equal route-10's byte for byte, so
the flow repeats at twelve threads, and route-11's databases up to
``route.odb`` are those that a clean checkout of 445eb42 builds. Eco-11 is
the ECO stage and the stages after it (``make final.gds final.spef views`` at
twelve threads) in a build folder of its own, whose earlier databases link
to route-11's. Its ECO read the routed database at -45.9 ps of setup and
+0.3 ps of hold, and swapped 2,905 cells to SLVT and 62 to RVT (route-11:
2,905 and 166):

.. code-block:: text

   eco round 1: 2851 cells to SLVT, 0 back to LVT, 62 to RVT, setup -17.3 ps, hold 7.1 ps
   eco round 2: 54 cells to SLVT, 0 back to LVT, 0 to RVT, setup 7.7 ps, hold 7.1 ps
   eco: 2905 cells to SLVT, 62 to RVT, 0 back to LVT, setup 7.7 ps, hold 7.1 ps

The abstract that eco-11 wrote equals route-11's and release 1.0's byte for
byte, and both timing models differ from route-11's by at most a few
hundredths of a picosecond an arc (commit cf427ae).

Sign-off, --record
------------------

``make signoff RECORD=--record`` ran on a clean checkout of commit cf427ae
whose ``build/flow`` is eco-11's build folder. Make found every database and
view up to date (``make -n`` listed no flow stage), so the command ran
sign-off and then the own checks. Sign-off took 41 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 85 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        14 of 14 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    7 of 7 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  grid         7 of 7 items passed, 507 s
   PASS  macros       11 of 11 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  electrical   13 of 13 items passed, 975 s
   PASS  parasitics   3 of 3 items passed, 980 s
   PASS  lvs          7 of 7 items passed, 982 s
   PASS  corners      11 of 11 items passed, 989 s
   PASS  slack        36 of 36 items passed, 991 s
   PASS  gatesim      20 of 20 items passed, 1809 s
   PASS  exceptions   3 of 3 items passed, 1920 s
   PASS  constrained  19 of 19 items passed, 1921 s
   PASS  clocks       16 of 16 items passed, 1922 s
   PASS  sdc          21 of 21 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 1947 s
   PASS  power        4 of 4 items passed, 2014 s
   PASS  ir           2 of 2 items passed, 2332 s
   PASS  routing      5 of 5 items passed, 2414 s
   PASS  rtl          6 of 6 items passed, 2489 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doppler_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against route-11's record, runs/signoff.csv changes in two figures: hold
slack 0.007132 ns (route-11: 0.003272) and power 67.0929 mW (67.091). The
figures of report.json:

=====================================  ==================  ==================
Figure                                 Eco-11 (1.1)        Route-8 (1.0)
=====================================  ==================  ==================
``clock_arrival_core_clk_func_SS_ns``  0.3283 (FF 0.2125)  0.4797 (FF 0.2956)
``clock_arrival_ring_clk_func_SS_ns``  0.2901 (FF 0.1927)  0.3521
``clock_power_mw``                     7.55                10.56
``power_mw``                           67.09               70.35
``sequential_power_mw``                11.20               11.18
``combinational_power_mw``             5.33                5.60
``ir_drop``, VDD and VSS               0.684%, 0.732%      0.73%, 0.91%
``port_skew_ns``                       0.0222              0.0338
``clock_slew_ps`` (TT)                 49.8                50.3
``setup_slack_ns``                     0.007693            0.005958
``hold_slack_ns``                      0.007132            0.005162
``wire_length_um``                     920,977             929,197
``cell_area_um2``                      17,408              17,820
=====================================  ==================  ==================

The worst paths:

.. code-block:: text

   setup/func/SS  0.007693 ns, u_unwrapper/u_queue.return_chain[3][3]$_DFF_P_/QN to u_unwrapper/u_queue.lookahead_pixel0[10]$_DFF_P_/D
   hold/func/FF   0.007132 ns, u_bulk_phase/u_phase_histogram/bin[17].count[14]$_SDFF_PP0_/QN to u_bulk_phase/u_phase_histogram/search_counts[30]$_DFF_P_/D
   hold/shift/FF  0.007132 ns, the same path
   output_hold/func/FF  0.040234 ns, u_engine_control/u_ring_node.ring_out_data[0]$_DFF_P_/QN to ring_out_data[0]
   drop/VDD 0.68443 % (at most 2), 4.79 mV at u_tile_bank0.u_macro (141.308, 227.328)
   drop/VSS 0.73171 % (at most 2), 5.12 mV at u_tile_bank0.u_macro (141.308, 227.328)
   slew/func/TT 49.794 ps (at most 60), u_tile_bank2.read_data[2]$_DFFE_PP_/CLK; 0 of 19530 pins over
   port_skew/func/SS/core_clk 0.022238 ns (at most 0.04705); 0 of 239 port registers over

Own checks
----------

The own checks that ``make signoff`` runs after sign-off, on the final
netlist and database, all passed, and each ``-bad`` target failed on its bad
input as required (44 minutes):

.. code-block:: text

   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445
   reset xcheck: PASS, no control output, reset register or clock-gate enable unknown after 100 ns of reset, in the RTL and in its multiplexer form
   mutant proofs: PASS, 7 of 7 checks as expected in 128 s
   clock report: PASS
   integration check: PASS

The clock report (``make clock-report`` on the final database with
extracted wires):

.. code-block:: text

   core_clk: 1052 clock buffers, 17085 flops, 7 macros, 56 clock gates
   ring_clk: 130 clock buffers, 2445 flops, 0 macros, 2 clock gates
   PASS skew_core_clk_slow: register to register 63.0 ps, limit 94.1 ps
   PASS skew_core_clk_fast: register to register 56.8 ps, limit 94.1 ps
   hold buffers: 7151, 521.3 um2
   hold repair, register to register: 3425 buffers, 249.7 um2, 17 RVT swaps, 1.5 um2 swapped
   hold repair, scan: 1766 buffers, 128.7 um2, 35 RVT swaps, 11.9 um2 swapped
   hold repair, port inputs: 143 buffers, 10.4 um2, 3 RVT swaps, 0.2 um2 swapped
   hold repair, port outputs: 0 buffers, 0.0 um2, 0 RVT swaps, 0.0 um2 swapped
   hold repair, macro inputs: 1817 buffers, 132.5 um2, 7 RVT swaps, 1.6 um2 swapped
   hold repair, total: 7151 buffers, 521.3 um2, 62 RVT swaps
   hold repair: 62 of the 62 RVT swaps in build/flow/eco_swaps.txt stand in this database

Register and scan paths take 5,191 hold buffers and 52 RVT swaps, against
the target of at most 2,405; that target stays open (runs/route_9.rst). The
histogram file has 4,091 cells (714 registers) and 603.5 um2, with +260.9 ps
on its accumulate loop at SS.

The integration check passed every item on the committed views, the
comparison with release 1.0's abstract included. Its slacks equal
route-11's to 0.1 ps; at release 1.0's insertion its ``REPORT`` lines give
-72.1 ps of setup on the A-scan inputs and -62.3 ps on ``vel_ready`` at SS,
and -5.4 ps of hold on the ring outputs at FF (doc/integration.rst).

Beside sign-off, ``make check-floorplan CHECK_ODB=build/flow/final.odb`` at
four threads passed every item, with ``vt_mix: 2910 of 119089 cells SLVT
(2.4%, at most 25%)``. ``make picture`` on eco-11's final database wrote an
image equal byte for byte to route-11's (runs/layout_route_11.png), since
the ECO swaps flavors and moves no cell or wire; that picture stands for
release 1.1.

Reading: the velocity outputs' setup
-------------------------------------

The integration check's setup slack of the ``vel_*`` outputs on the models
at SS fell from 122.4 ps (release 1.0) to 63.5 ps (route-10) and 31.9 ps
(route-11 and eco-11). A session on each final database with its extracted
wires (``report_checks -to vel_mask[0]`` at SS, the functional constraints)
shows why on the worst port, ``vel_mask[0]``:

.. code-block:: text

   route-8 (1.0):  CLK 495.5 ps, QN 593.9, INVx1 616.0, BUFx2 673.7, BUFx2 782.5, port 784.6: 289.1 ps from the clock pin
   eco-11 (1.1):   CLK 345.1 ps, QN 413.6, HB2xp67 459.7, HB2xp67 536.1, INVx1 557.8, BUFx2 613.7, BUFx2 719.6, port 721.6: 376.5 ps

Two hold cells (hold23986 and hold19488, 122.4 ps at SS) stand between the
register's output and the port's inverter in 1.1, where release 1.0 had
none. A further session on the same database (loads of each net, and
``report_checks -through`` each hold cell at FF) shows what they serve:
hold19488 drives the port's inverter and the scan input of
``u_unwrapper/u_queue.head_entry[15][10]``, the next register of the chain,
clocked 53 ps later at FF, and that scan link reads +21.3 ps of hold through
both cells. ``vel_valid`` has one hold cell on its port's stem (hold23528,
53.3 ps at SS), which serves the functional path into
``u_engine_control/u_vessel_integrator.beat_valid`` (+38.2 ps at FF). The register's
clock is 150 ps earlier in 1.1, so the model's clock-to-output arc shortens
by only 60 ps (781.5 to 721.5 ps at 20 fF) while the middle of the models'
tree range, against which the integration check clocks the outside
register, moves 150 ps. With the block's own constraints, whose budgets
count from the reference register near the mean arrival, the same sessions
read 170.2 ps of setup on this port for route-8 and 76.5 ps for eco-11
(sign-off's ``output_setup/func/SS`` on eco-11: 77.4 ps, the same path). The
budget is met either way; a hold cell on the
common stem of a register that drives a port costs that port's setup, and
the hold stage does not keep its cells off such stems. Hold cells on the
scan input's own branch would leave the port's path as release 1.0 had it;
that is not tried.

Sign-off, --release
-------------------

``signoff run signoff/doppler_engine.toml -D flow=build/flow --release``
with its own ``--out``, on the same build, from a checkout of commit bd6abad
(whose runs/signoff.csv is the record above and whose views are eco-11's).
Nothing else ran on the build folder beside it. It took 48 minutes:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 692 s
   PASS  slack        36 of 36 items passed, 1040 s
   PASS  gatesim      20 of 20 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  clocks       16 of 16 items passed, 2274 s
   PASS  power        4 of 4 items passed, 2291 s
   PASS  ir           2 of 2 items passed, 2627 s
   PASS  routing      5 of 5 items passed, 2794 s
   PASS  rtl          6 of 6 items passed, 2880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=17408 wire_length_um=9.2098e+05 power_mw=67.093 period_ns=0.941 setup_slack_ns=0.007693 hold_slack_ns=0.007132 timed_endpoints=80044 exceptions=9 excepted_endpoints=5960 ...
   SIGNOFF PASS doppler_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The lines left out above are the N/A lines of frozen and antenna, as in the
``--record`` run, and the passes of the other checks (size, placement,
structure, design, bench, coverage, crossings, equiv, grid, macros, lvs,
electrical, parasitics, corners, exceptions, constrained, sdc). With the
release bars every check passes, the outline goals pass, and the record
check finds each of the 19 figures equal to runs/signoff.csv. The three
mutant survivors are the listed ones (runs/source_checks.rst).

Clean rebuild
-------------

A clean build of commit cf427ae (``git clone`` into a new folder, an empty
build folder, ``make`` at the default of twelve threads) ran beside the two
sign-off runs above, to check that the flow repeats eco-11. Its synthesis
netlist and its global, placed, tree, chain, hold and global-route
databases equal route-11's byte for byte. The make stopped after global
route until the ``--release`` run had ended, so that detailed routing (peak
42.6 GB) would not run beside sign-off, and then went on with ``make views``.
Its results against eco-11's:

===============================  =============================================
File                             Against eco-11
===============================  =============================================
``route.odb``, ``route.def``     equal byte for byte
``eco_swaps.txt``                equal byte for byte (2,905 SLVT, 62 RVT)
``final.odb``, ``final.def``,    equal byte for byte
``final.v``
``final.gds``                    no difference in ``strmcmp`` (the stream
                                 headers' dates differ)
views: abstract, both models,    equal byte for byte, and equal to the
netlist, both constraints        committed views
views: both parasitics files     equal but for the date line
===============================  =============================================

So a clean checkout of cf427ae, and of the release commit, which adds only
documents and the sign-off record to it, builds eco-11 at twelve threads,
and the sign-off runs above stand for that build; they were not run again
on it. From synthesis to GDS the build took 3 hours 56 minutes, with the two
sign-off runs beside it and the ten-minute stop after global route (route-11
alone: 3 hours 15 minutes).
