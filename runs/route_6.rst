Run route-6
===========

The frozen RTL (c5a4050) through the flow of commit b4f3c28, in
``build/run7``, from route-5's placed database (the placement stages are
unchanged since). The clock tree stage repeats route-5's exactly (38 split
and 99 delay buffers, setup -219.3 ps before its repair and -0.3 ps after).
Every later stage reads the constraints after the parasitics (commit fcb86e2),
so the port budgets count from a register near the mean of the wired clock
arrivals, and the slew repair keeps a margin for the step to extracted wires.
Detailed routing ran at twelve threads, the other stages at twelve as well.

Hold stage and global route
---------------------------

Route-5 read 310 ps of slew at placement on a net (``bank_read_data[32]``, an
INVx1 driving 21 fF of wire to two repair buffers 90 um away) that sign-off's
extraction put at 354.5 ps, over the library's 320 ps at SS. The hold stage
now repairs slew with a 20% margin and the routed hold stage with 10% on its
own extraction.

.. code-block:: text

   [INFO RSZ-0038] Inserted 420 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 9372 hold buffers.
   worst slack min 7.7
   Design area 29826 um^2 62% utilization.

Global route: no overflow, 1,173,742 um, setup -61.1 ps (TNS -13,942.9 ps),
hold -2.0 ps. Route-5's worst path at this stage ran from ``ascan_bscan_start``
through six hold buffers (-79.7 ps); route-6's starts at no port, and on the
routed wires no input path that misses setup carries a hold buffer (the routed
hold stage below found none to take off). The worst path is now inside the
unwrapper, from
``hint_count[1]`` through the level select into the cache's tag
``u_cache.tag[7][7]`` (938 ps of data path, 21 cells).

Detailed route
--------------

Six iterations to 0 violations in 95 minutes at twelve threads (peak 43.0 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33691.
   [INFO DRT-0199]   Number of violations = 4068.
   [INFO DRT-0199]   Number of violations = 2886.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 929197 um.
   Total number of vias = 1349897.
   [INFO ANT-0002] Found 0 net violations.

Routed hold repair
------------------

On its own extraction of the routed wires, in the scan-free constraints:

.. code-block:: text

   worst slack max -55.7
   worst slack min -5.6
   tns max -12957.1
   route hold: 0 hold buffers taken off failing input paths
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 302 hold buffers.
   worst slack min 8.0
   route hold: 307 cells added or resized, 611 nets to reroute

No input path that misses setup carries a hold buffer, so the new removal step
took none off; it has not yet been seen to act on a database.

The incremental global route joined the 611 nets, and the detailed route
worked through the whole block again (462 violations after its first
iteration, 24 minutes, peak 46.9 GB of the 47 GB machine at twelve threads).
Its second iteration stopped on a pin that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_kasai_front/u_cordic_1.iteration\[9\].u_stage.x_out\[14\]$_DFF_P_/D does not have access point
   Error: route_hold.tcl, 124 DRT-1231

The stage was then changed to take the wires off every signal net of each
cell within two rows and 2 um of a changed cell, on the guess that a new cell
beside an unchanged one had left that pin without access. A second attempt of
the stage found 9,243 such nets beside the 611 touched ones; it had not ended
when that session had to land.

Second and third attempts (flow of this record's commit)
---------------------------------------------------------

The routed hold stage is now two sessions: ``route_hold.tcl`` times, repairs,
legalizes, takes the wires off and routes globally (``route_hold_grt.odb``);
``route_hold_drt.tcl`` routes in detail in a session without the timer, which
works out pin access afresh. The timed session repeated the repair exactly
(302 hold buffers, hold +8.0 ps, 611 + 9,243 nets to reroute). The fresh pin
access found an access point on every pin:

.. code-block:: text

   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 452502

and the detailed route stopped again at the start of its third iteration, on
the same pin (12,360 violations after the first iteration, 949 after the
second, 25 minutes, peak 43.1 GB):

.. code-block:: text

   [ERROR DRT-1231] Pin u_kasai_front/u_cordic_1.iteration\[9\].u_stage.x_out\[14\]$_DFF_P_/D does not have access point

The cells within 1.5 um and one row of that flop were read from the routed
database and from the repaired one: they are the same cells at the same
places, fill aside. So no new or moved cell stands beside it, and the
neighbour guess does not explain the stop. The stage now keeps a retry list:
when the detailed route stops on DRT-1231, the Makefile puts the pin's cell
on the list and runs the detailed-route session again, which first takes the
wires off every signal net of the cells on the list (three tries at most).
The third attempt ran with that flop on the list (4 nets). It went through
the same first two iterations (12,367 and 952 violations) and stopped at the
start of the third on another scan flop's D pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tile_bank2.read_data\[54\]$_DFFE_PP_/D does not have access point

Its abutting row neighbours (two AO21x2 to the west, a gap to the east) are
also the same in both databases. Both stopping pins are D pins of SDFHx1
cells that the repair left alone, in rows that it left alone, and pin access
finds no pin without access, so the stop comes from the router's rip-up of
the old wires in its third iteration, not from the placement. Since each try
costs 35 to 50 minutes and may stop on a new pin, the retry list was taken
out again:
the detailed-route session now takes every wire off and routes the whole
block along the kept guides (the repaired nets along the incremental global
route, the rest along the first one), as the first detailed route did from
the global route. That stage has not been run yet; the first detailed route
took 95 minutes at twelve threads.

Sign-off on the routed database before the ECO stages
------------------------------------------------------

``signoff run --only slack,electrical`` on ``build/run7/route.odb`` (the
routed, filled database ahead of the routed hold repair; 16 minutes):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 951 s
           fail pending/*: nothing fails under the pending row doppler_engine:electrical: remove the row
   OPEN  slack        33 of 36 items passed, 956 s
           fail setup/func/SS: -0.055723 ns (at least 0), u_unwrapper/u_queue.tail_valid[21]$_SDFF_PP0_/QN to u_unwrapper/u_queue.tail_entry[4][24]$_DFFE_PP_/D; 907 of 39958 endpoints miss, by 12.99 ns in all
           fail hold/func/FF: -0.005636 ns (at least 0), u_kasai_front/u_line_buffer_control.delay_sample_3[7]$_DFF_P_/QN to u_kasai_front/u_line_buffer_control.current_samples[7]$_DFF_P_/D; 49 of 39948 endpoints miss, by 0.09036 ns in all
           fail hold/shift/FF: -0.005636 ns (at least 0), (the same path); 50 of 39956 endpoints miss, by 0.09262 ns in all

Electrical passes in both modes at every corner: worst slew 297.6 ps at SS,
307.1 ps at FF on ``u_tile_store/_06824_/A1`` (limit 320 ps), worst load
23.01 fF at FF on ``u_unwrapper/_59230_/Y`` (limit 23.04 fF), and every port
meets a buffer. The slew margin of commit b4f3c28 cleared route-5's 354.5 ps
pins, so the electrical pending row is removed.

The shift mode's hold at SS and TT now passes (+4.3 ps at SS from
``scan_in[3]``, route-3 -19.9 ps); at FF both modes miss on the same
functional path as the flow saw. Setup passes at TT and FF and in shift mode.
Sign-off's worst setup (-55.7 ps) and hold (-5.6 ps) equal the flow's own
extraction of the same database to 0.1 ps, so on this database the two
extractions agree at the worst endpoints; the setup swaps keep a margin of
5 ps on the flow's figure all the same. Worst paths, from the run's
``setup.rpt`` (func, SS) and ``hold.rpt`` (func, FF):

.. code-block:: text

   Startpoint: u_unwrapper/u_queue.tail_valid[21]$_SDFF_PP0_
   Endpoint: u_unwrapper/u_queue.tail_entry[4][24]$_DFFE_PP_
                                           1.4534   data arrival time
                                 -0.0189    1.3977   library setup time
                                           -0.0557   slack (VIOLATED)

   Startpoint: u_kasai_front/u_line_buffer_control.delay_sample_3[7]$_DFF_P_
   Endpoint: u_kasai_front/u_line_buffer_control.current_samples[7]$_DFF_P_
                                            0.3093   data arrival time
                                  0.0040    0.3150   library hold time
                                           -0.0056   slack (VIOLATED)

The hold miss is one the routed hold repair fixes on the flow's extraction
(its first endpoint), and the setup misses are what the swap stage is for.

The layout and constraint groups on the same database (``signoff run --only
placement,macros,grid,routing,antenna,corners,parasitics,sdc,constrained,exceptions``,
34 minutes):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  grid         7 of 7 items passed, 636 s
   PASS  macros       11 of 11 items passed, 829 s
   PASS  parasitics   3 of 3 items passed, 1053 s
   PASS  corners      11 of 11 items passed, 1053 s
   PASS  routing      5 of 5 items passed, 1814 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2014 s
   PASS  constrained  19 of 19 items passed, 2014 s
   PASS  sdc          21 of 21 items passed, 2014 s
   figures: die_area_um2=48999 core_area_um2=48028 cell_area_um2=17820 wire_length_um=9.292e+05 timed_endpoints=80044

Not run on route-6: the setup swaps, the final database, GDS and views, every
sign-off check but those above (drc, lvs, clocks, power, ir and the
netlist and source checks were not run on it), and the project's own checks on a
final netlist. The timed session of the routed hold stage was run again with the
flow of commit 586300e (302 hold buffers, hold +8.0 ps, setup -55.7 ps, 307
cells and 611 nets, no neighbour nets), and its database waits in
``build/run7/route_hold_grt.odb``; the whole-block detailed route after it
was not started, since it would not have ended before the session had to
land. Next: that detailed route (about 100 minutes at twelve threads), the
setup swaps, then ``make signoff`` on ``build/run7``.

==========================  =========  ===========  =========  =============
Stage                       Setup WNS  TNS          Hold WNS   Hold buffers
==========================  =========  ===========  =========  =============
route-5, global route       -79.7 ps   -15,384 ps   -2.3 ps    9,507
route-6, global route       -61.1 ps   -13,943 ps   -2.0 ps    9,372
route-6, routed, extracted  -55.7 ps   -12,957 ps   -5.6 ps    9,372
route-6, routed hold        -55.7 ps   not read     +8.0 ps    9,674
repair, before the reroute
==========================  =========  ===========  =========  =============

Whole-block reroute, setup swaps and the whole sign-off run
------------------------------------------------------------

The routed hold stage's detailed route, with every signal wire taken off and
the kept guides routed again (``flow/scripts/route_hold_drt.tcl``, flow of
commit 586300e at twelve threads), from ``build/run7/route_hold_grt.odb``:
eight iterations, 100 minutes, peak 42.6 GB, no DRT-1231 this time.

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0267] cpu time = 17:44:48, elapsed time = 01:40:06, memory = 36075.01 (MB), peak = 42552.70 (MB)
   Total wire length = 929586 um.
   Total number of vias = 1351674.

The setup swap stage on its extraction (5 minutes), with the 5 ps setup
margin:

.. code-block:: text

   worst slack max -58.3
   worst slack min 4.5
   tns max -12744.3
   eco round 1: 3652 cells to SLVT, 0 back to LVT, setup 4.6 ps, hold 4.5 ps
   eco round 2: 15 cells to SLVT, 0 back to LVT, setup 5.6 ps, hold 4.5 ps
   eco round 3: 0 cells to SLVT, 0 back to LVT, setup 5.6 ps, hold 4.5 ps
   eco: 3667 cells in the swap list

The routed hold repair's +8.0 ps on global-route estimates came to +4.5 ps on
the extracted wires of the new route. The swap list was applied in a fresh
session to the routed database (``final.odb``, 3,667 SLVT cells), streamed to
GDS, extracted, and the views were written from it; the committed LEF equals
the new one, and both Liberty views were copied to ``views/``.

``signoff run -D flow=build/run7 --record -j 10`` (62 minutes) passed every
check but two, and those failed only because their pending rows had gone
stale:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 1549 s
           fail pending/*: nothing fails under the pending row doppler_engine:slack: remove the row
   ...
           fail pending/*: nothing fails under the pending row doppler_engine:record: remove the row
   figures: bench_bscan_wait_cycles=0 bench_ascan_samples_per_cycle=2 bench_unwrap_cycles_per_pixel=3.2351 bench_cycles=1.2176e+05 synth_cells=1.1387e+05 die_area_um2=48999 core_area_um2=48028 cell_area_um2=17843 wire_length_um=9.2959e+05 power_mw=70.38 period_ns=0.941 setup_slack_ns=0.005596 hold_slack_ns=0.005664 timed_endpoints=80044 exceptions=9 excepted_endpoints=5960 max_delays_ns=10.941
   SIGNOFF FAIL doppler_engine (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

Sign-off's setup (+5.6 ps) equals the flow's figure after the swaps, and its
hold (+5.7 ps) lies 1.2 ps above the flow's +4.5 ps. This run's figures are
the ones in ``runs/signoff.csv``. Both rows were removed from
``signoff/pending``, which is now empty. A second whole run with the empty
list was started, beside the whole run of route-7 (runs/route_7.rst) and the
project's own checks; the kernel's out-of-memory killer ended it after
equiv, its tenth check (the sign-off process held 16.8 GB). A third, started
once memory allowed, was stopped after 13 minutes, when the machine had 5 GB
left, to let the route-7 run finish. So no whole run has yet printed SIGNOFF
PASS for route-6. Two whole sign-off runs do not fit the 47 GB machine side
by side while both time the design.
