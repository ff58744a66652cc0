Run route-4
===========

The frozen RTL (c5a4050) through the flow of commit 378dee6, from synthesis
to detailed routing in ``build/run4`` (``make ... FLOW_BUILD=build/run4``, eight
threads to placement, ten from global routing on). It takes up each class of
sign-off miss of route-3 at its cause.

Changes from route-3
--------------------

==========================  ==================================================
Miss in route-3             Change
==========================  ==================================================
routing: 2 M4 markers       lower tile bank of each column 2.16 um below the
                            upper one, a channel that the halos fill
drc: M6.W.2 (378 in the     M5-to-M8 supply stacks limited to four cut rows,
windows drawn)              an M6 landing 0.396 um tall instead of 1.536 um
lvs, routing, other DRC     none: the final database keeps the router's
classes                     patches (route-3, second check)
electrical: scan ports      a buffer at each scan port, made in the global
                            placement stage, which the stitch stage finds
clocks: slew                leaf clusters of at most 12 sinks within 20 um
clocks: port registers      clock gates at their sinks' centre before the
                            tree; port registers more than 23.5 ps from the
                            mean arrival moved to a leaf of the same branch
                            nearer it
slack: hold                 hold repaired again after detailed routing on
                            extracted wires, with buffers, rerouted
                            incrementally; then the setup swaps
outline                     die and core fixed at the freeze's figures, the
                            stage stops if the synthesis no longer fits 56%
==========================  ==================================================

Global routing no longer repairs timing, since hold is repaired on the routed
wires and setup by flavor swaps after that.

Figures up to global routing
----------------------------

=========================  ===================  ==================
Stage                      route-3              route-4
=========================  ===================  ==================
placed, setup at SS        +2.6 ps              +3.4 ps
tree, setup after repair   +0.013 ps            -0.3 ps
hold buffers (placement)   11,696               8,145
hold after repair          +9.3 ps              +5.6 ps
global route, setup        -49.7 ps             -93.2 ps
global route, hold         -2.6 ps              -2.5 ps
global route, overflow     0                    0
global route, wire         1,178,068 um         1,172,984 um
design area                30,102 um2 (63%)     29,697 um2 (62%)
=========================  ===================  ==================

The tree with gates at their sinks and smaller clusters reads, on placement
estimates (``make clock-report`` on the tree's database):

.. code-block:: text

   core_clk slow flops:  insertion 503.2 to 613.5 ps
   FAIL skew_core_clk_slow: register to register 117.1 ps, limit 94.1 ps
   PASS skew_core_clk_fast: register to register 94.0 ps, limit 94.1 ps
   clock pin slew, worst corner: 115.9 ps at u_tile_store/u_cropper.held_data[81]$_DFF_P_/CLK, 54 pins over 60 ps

The same report on route-3's final database, with extracted wires, read an
insertion of 412.2 to 533.8 ps, 127.7 ps of skew and 135.5 ps of slew at the
worst pin, and (with the mean taken over every register, as sign-off takes
it) 227 of 239 core port registers outside the window at the slow corner,
worst +86.7 ps at ``u_ascan_input.beat_index[6]``. The two are on different
parasitics, so only the routed run can compare them.

The worst setup path at global routing runs from ``ascan_bscan_start``
through six hold buffers into ``u_ascan_input.band_offset[9]``. The port's
input delay counts from the mean arrival, which here is a register behind a
clock gate (``u_config_core.entry_set[129]``, 520.9 ps at SS), while the
capturing register is on the free register tree (479.6 ps). At FF the order
turns, so hold repair put buffers on the path that setup needs at SS. The
A-scan registers hang on a branch behind seven delay buffers, whose delay
scales with the corner unlike the wires of the gated branches. Moving port
registers between leaves cannot cure that; the tree's top levels need to
balance the free branch against the gated ones by wire as well as by buffer.

Detailed routing
----------------

Ten threads, 82 minutes (the CI check of commit 378dee6 ran beside it for the
first 40), peak 41.9 GB. Violations by iteration: 33,328, 4,386, 2,755, 95, 8,
6, 6, 0. Antenna check: 0 nets, 0 pins. 929,438 um of wire and 1,345,703 vias
as sign-off counts them (M3 318,736 um, M5 214,622 um, M4 182,845 um, M2
137,047 um, M6 37,349 um, M7 38,839 um).

``signoff run signoff/doppler_engine.toml -D flow=build/run4 -D layout=route
--only routing,drc,lvs`` on the routed and filled database and its GDS:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 302 s
           fail pending/*: nothing fails under the pending row doppler_engine:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 837 s
           fail pending/*: nothing fails under the pending row doppler_engine:drc: remove the row
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 38285 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  routing      5 of 6 items passed, 1224 s
           fail pending/*: nothing fails under the pending row doppler_engine:routing: remove the row
   figures: wire_length_um=9.2944e+05

Every item of the three checks passes: no open, short, router rule or net
above M7, no object of the database missing from the GDS, no judged DRC
marker in the windows drawn (M6.W.2 is gone), and no open or short in the
traced layout. Only the stale pending rows failed, and they were removed. The
check ran on the database before the hold repair of the next stage, whose
incremental route must be checked again.

Hold repair on the routed wires
-------------------------------

The first attempt of the stage inserted 6 buffers and left 239 endpoints
failing. In the scan-free constraints the scan ports carry the shift mode's
4.5 ns budgets against the 941 ps period, so setup read -4,667 ps and the
repair, which keeps setup, refused every path that shares them. The stage now
takes setup from the scan ports out of its own session (the shift mode judges
them with its 10 ns clock). Then, on the extracted wires:

.. code-block:: text

   worst slack max -76.6
   worst slack min -12.6
   [INFO RSZ-0046] Found 239 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   worst slack min 8.0
   route hold: 224 cells added or resized, 442 nets to reroute

The incremental global route joined the 442 touched nets, and the detailed
route that followed did not keep to them: its first iteration worked through
the whole design (30% done after 5 minutes, 38.0 GB, 339 violations), as the
first detailed route had. It was stopped there, since it needed a session
slot of its own, so route-4 has no hold-repaired, setup-swapped or final
database yet. Next: keep the routes of the untouched nets (route only the
touched nets from the DEF, or a detailed route limited to the changed
region), or give the stage its full routing time at the start of a session;
then the setup swaps (-76.6 ps before them, against -45.2 ps in route-3) and
the whole sign-off run.

Not run on route-4: ``make scan-shift`` on its final netlist, ``make
hist-report`` and ``make clock-report`` on a routed database, the views, and
every sign-off check other than routing, drc and lvs. ``make scan-shift`` on a
netlist written the way the final stage now writes it (route-3's final
database, fill, decap and tap cells left out) passes on all eight chains.
