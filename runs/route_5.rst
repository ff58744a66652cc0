Run route-5
===========

The frozen RTL (c5a4050) through the flow of commit 9b3ef18, which adds a
balancing step to the clock tree stage, in ``build/run6``. The build area of
the earlier runs was gone at the start of the session, so synthesis,
floorplan and placement were run again (``build/run5``, eight threads) and
route-5 starts from that placed database. The same placed database also went
through the unchanged flow of route-4 to global routing (run route-4b) as the
comparison.

The clock tree
--------------

Route-4's tree missed the clock targets at their cause in the tree builder:
it balances gated branches against the free one only coarsely. A dump of
every leaf of route-4b's tree (placement estimates, clock wires on M5 as the
tree builder assumes them) showed at SS:

============================================  =======  ======  ===================
Branch of core_clk                            Leaves   Sinks   Arrival at SS (ps)
============================================  =======  ======  ===================
free branch (port registers, 178 of them)     277      3,072   469 to 550
unwrapper's gate                              526      6,216   470 to 495
vessel integrator's gate                      129      1,479   445 to 492
front end's CORDIC and window gates           4 each   35-51   511 to 553
A-scan input gate (60 port registers)         8        60      548 to 550
cropper's held-data gate                      16       145     460 to 494
============================================  =======  ======  ===================

Leaves spread over 109 ps, and the port registers lay from 25 ps before the
mean to 51 ps after it. The slew outliers were the cropper's held-data leaves
(116 ps at SS), whose sinks lie up to 90 um apart, and single registers hung
on an upper level of the tree.

The new step (``flow/scripts/clock_balance.tcl``, run in the tree stage
before the port registers are moved) splits every leaf whose slew at SS is
over 40 ps into groups of four sinks behind a BUFx4 each, except the leaves
that carry a macro; then puts BUFx2 delay buffers ahead of each clock gate
whose branch lies early, and ahead of each early leaf driver, until every leaf
lies within 44 ps under the latest 99.5% of sinks. A first form that gave
each macro a buffer of its own at its clock pin put the macro's clock 65 ps
after its port registers, and was dropped.

.. code-block:: text

   clock balance: core_clk latest leaf 552.4 ps, 42 buffers ahead of 56 clock gates
   clock balance: core_clk round 1, 63 leaves early, 73 buffers
   clock balance: ring_clk latest leaf 424.1 ps, 0 buffers ahead of 2 clock gates
   clock balance: 38 split buffers, 99 delay buffers
   core_clk: 239 port registers, mean arrival 539.1 ps, 16 moved to other leaves

On the same estimates the leaves then spread over 51 ps at SS (510 to
561 ps) and 40 ps at FF, the port registers lie from 26 ps before the mean
to 11 ps after it at SS, and the worst clock-pin slew is 59.7 ps at SS.

``make clock-report`` on route-5's tree database (placement estimates, clock
wires on M5 as the tree builder and the flow's stages take them; the report
now sets that layer too, where it took the platform's default of 51 ohm/um
before):

.. code-block:: text

   core_clk slow flops:  insertion 508.4 to 570.2 ps
   PASS skew_core_clk_slow: register to register 61.8 ps, limit 94.1 ps
   PASS skew_core_clk_fast: register to register 41.8 ps, limit 94.1 ps
   PASS port_window_core_clk_slow: 0 of 239 port registers over 47.0 ps from the mean of 539.2 ps, worst +31.0 ps
   PASS port_window_core_clk_fast: 0 of 239 port registers over 47.0 ps from the mean of 328.8 ps, worst -15.0 ps
   clock pin slew, worst corner: 67.3 ps at u_kasai_front/u_ascan_input.input_errors[7], 14 pins over 60 ps
   clock report: PASS

With the platform's default clock wire the same tree reads 114.4 ps of skew
at SS, since the unwrapper's wide branch is mostly wire; only the extracted
wires of the routed database decide between the two.

Global routing
--------------

=========================  ===================  ==================
Stage                      route-4b             route-5
=========================  ===================  ==================
placed, setup at SS        +3.4 ps              +3.4 ps (same)
tree, setup before repair  -174.0 ps            -219.3 ps
tree, setup after repair   -0.3 ps              -0.3 ps
hold buffers (placement)   8,104                9,507
hold after repair          +5.6 ps              +8.5 ps
global route, setup        -93.4 ps             -79.7 ps
global route, hold         -0.7 ps              -2.3 ps
global route, TNS          -15,881 ps           -15,384 ps
global route, overflow     0                    0
global route, wire         1,172,431 um         1,173,820 um
design area                29,694 um2 (62%)     29,808 um2 (62%)
=========================  ===================  ==================

The worst setup path is still the A-scan input ``ascan_bscan_start`` into
``u_ascan_input.count[5]`` through six hold buffers. Its hold path at FF
showed the cause: the reference register of the port budgets
(``u_cropper.held_data[10]``) arrived 57 ps before the capturing register at
FF, while the mean lies near the capturing register. The flow's stages read
the constraints right after the database, before any parasitics, so
``at_mean_arrival`` picked the register nearest the mean of wireless clock
arrivals. Sign-off reads the parasitics first. From commit fcb86e2 on, every
stage that times the tree loads its parasitics before the constraints
(``open_stage`` takes them), the Liberty views are written the same way,
and the routed hold stage takes the hold buffers off input paths that miss
setup before its repair, which puts back only those that hold needs on the
extracted wires. Route-5's hold stage ran before that fix, so its input
paths carry those buffers into detailed routing.

Detailed routing
----------------

Twelve threads, 112 minutes, peak 43.8 GB. Violations by iteration: 33,833,
4,057, 2,822, 104, 8, 0. Antenna check: 0 nets, 0 pins. 929,465 um of wire
(M2 136,247 um, M3 318,563 um, M4 183,573 um, M5 215,812 um, M6 37,685 um,
M7 37,584 um) and 1,350,970 vias, within 0.1% of route-4. Twelve threads took
longer than route-4's ten (82 minutes): iterations 1 and 2 took 40 and 25
minutes against the memory of a machine that the run filled to 44 of 48 GB.

Sign-off on the routed database
-------------------------------

``signoff run signoff/doppler_engine.toml -D flow=build/run6 -D layout=route
--only clocks,electrical,slack``, on the routed and filled database before
any ECO stage (its own extraction, both modes, every corner):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 939 s
           fail slew/func/SS: 4 pins over; worst u_tile_store/place17862/A 0.3545 ns (at most 0.32), u_unwrapper/place17863/A 0.3545 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; (the same pins)
   OPEN  slack        33 of 36 items passed, 942 s
           fail setup/func/SS: -0.10037 ns (at least 0), ascan_bscan_start to u_kasai_front/u_ascan_input.band_offset[9]$_SDFFCE_PN1P_/D; 847 of 39958 endpoints miss, by 13.65 ns in all
           fail hold/func/FF: -0.003572 ns (at least 0), u_engine_control/u_config_commit.committed_set[55]$_DFF_P_/QN to u_engine_control/u_ring_registers.span[10].factor[8]$_SDFFE_PP0P_/SI; 7 of 39948 endpoints miss, by 0.01881 ns in all
           fail hold/shift/FF: (the same 7 endpoints)

The port buffers pass: no port meets logic without a buffer, the miss of
route-3. The four slew misses are inputs of repair buffers behind one net
each in the tile store and the unwrapper, 35 ps over the limit at SS. Hold
misses only 3.6 ps, on 7 chain inputs in the ring domain, before the routed
hold stage. Setup misses by 100 ps on the A-scan inputs that carry the hold
buffers of the hold stage, as read at global routing; sign-off's reference
register sits nearer the mean than the flow's did, which makes the input
paths 20 ps worse than the flow read them.

``make clock-report`` on the routed database (its own extraction):

.. code-block:: text

   core_clk slow flops:  insertion 480.0 to 549.3 ps
   PASS skew_core_clk_slow: register to register 69.3 ps, limit 94.1 ps
   PASS skew_core_clk_fast: register to register 48.3 ps, limit 94.1 ps
   PASS port_window_core_clk_slow: 0 of 239 port registers over 47.0 ps from the mean of 516.2 ps, worst +33.0 ps at u_kasai_front/u_ascan_input.input_errors[7]
   PASS port_window_core_clk_fast: 0 of 239 port registers over 47.0 ps from the mean of 311.0 ps, worst -16.2 ps at u_tile_store/u_readout.vel_phase[7]
   clock pin slew, worst corner: 65.4 ps at u_kasai_front/u_ascan_input.input_errors[7], 16 pins over 60 ps
   clock report: PASS

Route-3's final database read 127.7 ps of skew at SS, 89.7 ps at FF, 227 of
239 port registers outside the window at SS and 135.5 ps of slew at the worst
pin, on the same report. The slew figure is the slow corner's; sign-off holds
60 ps at TT.

Not run on route-5: the routed hold stage with the new removal step, the
setup swaps, the final database, its GDS and views, and every sign-off check
other than clocks, electrical and slack. Its detailed route, which ended at
03:20 of a session that had to land by 04:00, left no time for them.
