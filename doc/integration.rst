Integration
===========

``doppler_engine`` is handed to the processor's top level as one hard macro on
ASAP7, with its supply on M8 and M9 and its signal pins on M4 and M5. The
views under ``views/`` are those of run route-14, a build of the RTL of
commit 052c1d6, which repairs four faults of release 1.1 at its ports. That
build is laid out, its own checks pass, and its sign-off prints SIGNOFF OPEN:
every check passes but the rtl check's registers item, which the sign-off
command cannot judge on this layout and which stands on the pending list
with the project's stand-in (see the README), so it is not released. The
figures below are route-14's where they name no release. Route-14's abstract
equals release 1.1's and 1.0's byte for byte, and its timing models differ
from release 1.1's by a few picoseconds of insertion delay (see Clocks).
Release 1.1's views (commit 095ff82), the
last signed-off release, are kept unchanged in ``views/release_1_1`` and
release 1.0's in ``views/release_1_0``. A top that took release 1.0 must
rebalance its clock to the shorter insertion delay of release 1.1 and later
(see Change of the clock interface from release 1.0).

Views
-----

``make views`` builds every view from the routed database of the flow's build
folder (``FLOW_BUILD``, by default ``build/flow``). The stream stays in that
folder, and the other views go into its ``views`` folder.
The abstract and the two timing models are committed under ``views/``, each
with its generator named in its first line, and sign-off compares the
committed copies with the ones just built.

===================  =====================================  ==========================
View                 File                                   Committed
===================  =====================================  ==========================
Stream               ``final.gds``                          no
Abstract             ``doppler_engine.lef``                 ``views/``
Timing model, SS     ``doppler_engine_slow.lib``            ``views/``
Timing model, FF     ``doppler_engine_fast.lib``            ``views/``
Netlist              ``doppler_engine.v``                   no
Parasitics           ``doppler_engine_slow.spef``,          no
                     ``doppler_engine_fast.spef``
Constraints          ``doppler_engine_func.sdc``,           no
                     ``doppler_engine_shift.sdc``
===================  =====================================  ==========================

The stream holds the fakeram macros as empty cells, since the kit has no
layout for them. The netlist leaves out fill, decap and tap cells, which have
no function. The kit has one set of extraction rules, so the two parasitics
files come from the same extraction and differ only in their date line. The constraints
of each mode are the block's sign-off constraints as OpenROAD reads them and
``write_sdc`` writes them, with the input drivers and the output loads of the
specification. Their port delays count from the clock pin of one register near
the mean clock arrival (``-reference_pin``), so they follow the tree's delay
at every corner.

Outline and placement
---------------------

The macro is 181.116 um wide and 270.540 um tall (49,000 um\ :sup:`2`), with
its origin at its lower-left corner. It is placed R0, never mirrored or turned,
since the pin sides below are part of the floorplan of the processor. Its
origin should lie on a multiple of 8.64 um from the top's die origin in x and
in y. That
point is on the kit's row grid (0.27 um), site grid (0.054 um) and on every
routing track pitch from M1 to M9, so every signal pin falls on a track of the
top's grid when the top's tracks start where the kit's track script starts
them.

Pins
----

Every signal pin is a rectangle on the block's edge, 0.084 um deep and
0.024 um wide. Coordinates are from the block's origin, at the pins' centers.

==================================  =====  ======  ======  =========================
Ports                               Pins   Edge    Layer   Span (um)
==================================  =====  ======  ======  =========================
``ascan_*``                         63     west    M4      y = 132.252 to 138.204
``vel_*``, ``irq``                  39     east    M4      y = 97.116 to 100.764
``ring_in_*``, ``ring_out_*``,      51     south   M5      x = 88.188 to 92.988
``scan_*``
``core_clk``, ``core_reset_n``,     4      north   M5      x = 43.260 to 43.548
``ring_clk``, ``ring_reset_n``
==================================  =====  ======  ======  =========================

The pins of each edge lie two tracks apart. The block's obstructions cover
M1 to M8 over the whole outline, so the top routes no wire over the block
below M9 and reaches each pin from outside the edge.

Power
-----

The block's grid has followpin rails on M1 and M2, straps on M5, a mesh on M8
and vertical straps on M9. The M9 straps are the supply pins, and nothing else
of the block is on M9, so the abstract has no obstruction there. Each strap is
1.6 um wide and runs from y = 1.071 um to y = 269.469 um.

====  ======  =====  ============================  ======
Pin   Use     Layer  Strap left edges (um)         Straps
====  ======  =====  ============================  ======
VDD   power   M9     7.48 + 21.6 k, k = 0 to 7     8
VSS   ground  M9     4.28 + 21.6 k, k = 0 to 8     9
====  ======  =====  ============================  ======

The top connects the pins with ``global_connect`` (pins ``VDD`` and ``VSS`` to
its nets of those names) and lands its own M9 straps on them. A strap of the
top that crosses the block lies on the center of a block strap of its own net,
and overlaps it across the north or south edge, since the pins stop 1.071 um
inside those edges. Any other M9 shape of the top over the outline must keep
the M9 spacing from the straps.

The specification allows a static drop of 2% on each rail, counted from the
top's supply to every cell of the block, so the block's own drop from its M9
pins and the top's drop to those pins must add up to at most 2%. The block's
share was measured by sign-off with ideal supplies on the M9 pins, at the
power of the workload below. It rests on the assumed power of the SRAM macros
and is an estimate.

====  ===========================  ===========================  ================================
Rail  Release 1.0 (route-8)        Release 1.1 (eco-11)         Left to the top, release 1.1
====  ===========================  ===========================  ================================
VDD   0.73% (5.10 mV)              0.68% (4.79 mV)              1.32% (9.2 mV)
VSS   0.91% (6.35 mV)              0.73% (5.12 mV)              1.27% (8.9 mV)
====  ===========================  ===========================  ================================

Route-14's drop is release 1.1's on both rails (VDD 0.68%, VSS 0.73%, at tile bank 0's macro). Release 1.1's drop is below release 1.0's on both rails, so a top sized to
release 1.0's share keeps its margin. Eco-11 has route-11's cells and wires,
and its drop equals route-11's. Its worst point on each rail is tile
bank 0's macro, at (141.3, 227.3) um. Run route-10, with the same tree but
clock cells at the ends of rows beside the macros, read 1.12% and 1.03%
there; the tree stage now keeps clock cells at least 6 um from the ends of
rows (runs/route_11.rst).

Clocks
------

Both clocks enter on the north edge and are asynchronous to each other. Each
has its own tree inside the block, and the timing models give its insertion
delay as the range of the tree's arcs from the clock pin to the registers
(rising edge, without a driver at the pin). The sign-off columns give the mean
clock arrival at the registers that sign-off reports, with the specification's
driver (``BUFx4_ASAP7_75t_L``) at the clock pin. The port budgets count from
that mean.

=========  ===============  ===================  ===================  =============  =============
Clock      Period           Models, SS (ps)      Models, FF (ps)      Sign-off, SS   Sign-off, FF
=========  ===============  ===================  ===================  =============  =============
core_clk   941 ps; 10 ns    280.5 to 351.0       183.9 to 244.2       335.0 ps       217.0 ps
           in shift
ring_clk   10 ns            257.7 to 383.2       173.9 to 269.9       307.4 ps       203.9 ps
=========  ===============  ===================  ===================  =============  =============

The clock pins load the top's tree with 10.72 fF (``core_clk``) and 11.62 fF
(``ring_clk``) at SS, and 11.18 fF and 11.85 fF at FF. The top's registers
that exchange data with the block should see each clock at the block's
insertion delay, which the integration check takes as the middle of the
models' range: 315.8 ps at SS and 214.1 ps at FF for ``core_clk``, 320.4 ps
and 221.9 ps for ``ring_clk``. Against release 1.1's models (310.5, 207.8,
284.3 and 198.2 ps) that is 5.3 and 6.3 ps later on ``core_clk`` and 36.1
and 23.7 ps later on ``ring_clk``. The integration check on route-14's
views passes every port group at that insertion; at release 1.0's insertion
it reports -63.7 ps of setup on the A-scan inputs and -69.6 ps on
``vel_ready`` at SS, and +12.7 ps of hold on the ring outputs at FF.

Change of the clock interface from release 1.0
----------------------------------------------

Release 1.1's trees are shorter than release 1.0's. By the middle of the
models' ranges, as the integration check takes it:

=========  ==========================  ==========================
Clock      SS: 1.0, 1.1, change        FF: 1.0, 1.1, change     
=========  ==========================  ==========================
core_clk   460.9, 310.5, -150.5        290.3, 207.8, -82.6
ring_clk   383.1, 284.3, -98.7         251.7, 198.2, -53.5
=========  ==========================  ==========================

A top whose tree was balanced to release 1.0 clocks the block's neighbours
that much late for release 1.1. The integration check times release 1.1's
models with the outside registers at release 1.0's insertion, and on
release 1.1's views three port groups then fail their budgets (the
``REPORT`` lines of ``make integration-check``):

==========================  ========================  ===================
Ports                       At release 1.0's          At release 1.1's
                            insertion (ps)            insertion (ps)
==========================  ========================  ===================
``ascan_*`` inputs, setup   -72.1 at SS               78.4 at SS
``vel_ready``, setup        -62.3 at SS               88.2 at SS
``ring_out_*``, hold        -5.4 at FF                48.1 at FF
==========================  ========================  ===================

Every other group keeps a positive slack at release 1.0's insertion. The top
must therefore rebalance its own trees: the registers that exchange data with
the block on ``core_clk`` (the FFT engine's A-scan outputs and ``ascan_ready``
input, the DMA writer's ``vel_*`` inputs and ``vel_ready`` output) move
150.5 ps earlier at SS and 82.6 ps earlier at FF, and those on ``ring_clk``
(the register ring's neighbours) 98.7 ps and 53.5 ps earlier, to the middle
of release 1.1's models. The block's pins, outline and supply straps are
release 1.0's, so nothing else of the top changes.

Resets
------

``core_reset_n`` and ``ring_reset_n`` are asynchronous and active low. Each
passes a two-stage synchronizer into a synchronous reset of its own domain,
and each domain's synchronized reset reaches the other domain as a
synchronized level. Each reset must stay low for at least 100 ns, which covers
two ``ring_clk`` edges for its synchronizer, two more for the other domain to
see it, and the realignment of every handshake. Both are asynchronous to
either clock, so they have no port budget, and either may be asserted alone or
both together. Inside the block the path from each reset pin to its
synchronizer's first stage is bounded to one core period. What a reset of one
domain alone does is given in the specification under Clocks and resets.

Modes and scan
--------------

==========  ===================  ==============================
Mode        Case analysis        Clocks
==========  ===================  ==============================
func        ``scan_enable`` = 0  core 941 ps, ring 10 ns
shift       none                 both 10 ns
==========  ===================  ==============================

Scan has eight chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chains 0
to 6 hold the core flops and shift on ``core_clk``, and chain 7 holds the
ring-domain flops and shifts on ``ring_clk``, so no chain changes clock. The
kit's scan flop has only an inverted output, so each flop inverts the bit that
it passes on, and on release 1.1's build the chains of odd length invert while those
of even length do not. ``scan_enable`` also drives every clock gate's test
enable. Each ``scan_out`` bit is gated by ``scan_enable`` and is 0 in the functional
mode. The stitching stage writes the order of every chain, one instance a line
from ``scan_in`` to ``scan_out``, into ``scan_chains.txt`` beside its database.

=====  ==========  ======  =========
Chain  Clock       Flops   Inverts
=====  ==========  ======  =========
0      core_clk    2,440   no
1      core_clk    2,441   yes
2      core_clk    2,441   yes
3      core_clk    2,440   no
4      core_clk    2,441   yes
5      core_clk    2,441   yes
6      core_clk    2,441   yes
7      ring_clk    2,445   yes
=====  ==========  ======  =========

The lengths above are release 1.1's. Route-14's chains 0 to 6 hold 2,453 or
2,454 flops and chain 7 holds 2,445, and the shift simulation of its final
netlist passed on all eight chains.

Port budgets, drivers and loads
-------------------------------

Each budget is the time that the outside takes of the clock period, counted
from the mean clock arrival at the block's registers. The block meets its
paths in the rest of the period, and the top must deliver inputs and take
outputs within the budget. The minimum of every budget is 0 ps, so an input
may change at the mean arrival and an output must be held until then.

===================================  ======  ============  ==========  =========
Ports                                Mode    Budget        Driver      Load
===================================  ======  ============  ==========  =========
``ascan_*`` inputs                   func    376 ps        BUFx4       -
``ascan_ready``                      func    376 ps        -           5 fF
``vel_ready``                        func    470 ps        BUFx4       -
``vel_*`` outputs, ``irq``           func    470 ps        -           20 fF
``ring_in_*``                        both    4.5 ns        BUFx4       -
``ring_out_*``                       both    4.5 ns        -           10 fF
every port                           shift   4.5 ns        BUFx4       10 fF,
                                                                       20 fF on
                                                                       ``vel_*``
                                                                       and ``irq``
===================================  ======  ============  ==========  =========

The driver is the kit's ``BUFx4_ASAP7_75t_L`` at every input, the clocks
included. The ``ascan`` budgets are short because the FFT engine abuts the
west edge, and the velocity budgets allow for the channel between the east
edge and the DMA writer.

Timing models
-------------

The two timing models are of the functional mode, written by OpenROAD's
``write_timing_model`` in one session for each corner from the routed
database, its extracted parasitics and the functional constraints without
input drivers. A driver at an input would be counted into every arc of that
input, and with both corners in one session the fast model would take the
slow corner's clock-to-output. Their setup, hold and clock-to-output arcs
include the block's clock tree. The shift mode has no model, and the scan
ports are timed from the netlist, the parasitics and the shift constraints.

Time the models with propagated clocks. With an ideal clock OpenSTA takes the
tree's delay out of the arcs again (a ``macro clock tree delay`` line in the
path report). At SS the inputs' setup and the outputs' hold then read 420 ps
worse, the tree's shortest arc, and the inputs' hold and the outputs' setup
502 ps better, its longest. With both models loaded in one session and ideal
clocks, the fast corner also took the slow model's tree.

The seven SRAM macros (six ``fakeram_256x128`` and one ``fakeram7_2048x39``)
have only a typical view, which the block uses at SS and FF alike with a 10%
derate on its delays and checks. Every macro's inputs and read data are
registered beside its pins, so no port arc of the models passes a macro. The
block's internal paths to and from the macros, and the macros' power, rest on
the typical view and the assumed macro power, and are estimates.

Power at the workload
---------------------

Sign-off measures the power of the final netlist with its extracted
parasitics at TT, in the functional mode, with the activity of the bench's
sustained workload (114.6 us at 941 ps), here on release 1.1's build (run
eco-11). The activity
comes from a simulation without cell delays, so glitches are not counted.

Sign-off's macro figure is not the specification's. The specification gives
the SRAMs no power model and assumes 3 mW for each 256x128 macro and 4 mW for
the 2048x39 macro, 22 mW in all. Sign-off adds that assumed power to what the
fakeram Liberty's own power tables give for the same activity (about 21.0 mW),
so its macro share is 43.0 mW. Its internal, switching and leakage figures
(36.35, 7.64 and 1.10 mW on release 1.1, 45.09 mW in all) are the logic's power
and the macros' Liberty power, and leave the assumed 22 mW out. Both totals
are given below.

=========================  ================  ================
Figure                     Route-8 (1.0)     Eco-11 (1.1)
=========================  ================  ================
Clock network              10.56             7.55
Registers                  11.18             11.20
Combinational logic        5.60              5.33
Logic in all               27.35             24.09
Macros, assumed            22.00             22.00
Total, specification       49.35             46.09
Macros, sign-off           43.00             43.00
Total, sign-off            70.35             67.09
Leakage, logic and macros  1.11              1.10
=========================  ================  ================

The static drop above rests on sign-off's total (the drop analysis of both
rails reads a total power of 6.71e-02 W on release 1.1 and 7.03e-02 W on
route-8), so it counts the macros' Liberty power on top of the assumed power
and is pessimistic by about 21 mW of macro power.

Integration check
-----------------

``make integration-check`` tries the committed abstract and models as the top
level would. One OpenROAD session reads the kit's LEFs, the block's LEF and
both models (one library for each corner), and compares the pins of the
abstract and of the models with the ports of the RTL. It checks each pin's edge
and layer against the table above, the obstructions of M1 to M8 over the whole outline
and the supply pins on M9. It writes a top-level netlist with one instance of
the block and every port wired to a top port of its name, links it in a die of
400 by 400 um and places the block fixed, R0, at (103.68, 69.12) um. It then
checks the place against the grids, every signal pin against the top's
tracks, and the supply pins against the top's ``VDD`` and ``VSS`` after
``global_connect``. Last it times every port group against its budget at each
corner. The budgets, driver and loads come from the functional constraints,
and the outside registers are clocked at the middle of each model's tree range.
It prints a PASS or FAIL line for each item and a last line
``integration check: PASS`` or ``integration check: FAIL``, and exits non-zero
on any failure. ``make integration-check-bad`` runs it on a copy of the built
abstract with ``irq`` left out and ``ascan_valid`` moved to the east edge, and
passes only if the check fails on both, and on the link of ``irq``.

The check also holds the views against release 1.0, whose abstract and timing
models are kept unchanged in ``views/release_1_0``. The top places the block
and wires to its pins as that release has them, so the outline, every pin's
shapes with their layers and places, and the ``VDD`` and ``VSS`` straps on M9
must equal release 1.0's. The obstructions may differ. The port groups are then
timed a second time with the outside registers clocked at release 1.0's
insertion delay, taken from its models in the same way, as a top balanced to
that release clocks them. These slacks, and the change of each clock's
insertion delay from release 1.0 at each corner, are printed as ``REPORT``
lines and fail nothing, because a release with a new clock tree moves the
insertion delay and the top must rebalance its own tree to it. The check
fails only if this pass cannot be timed. ``make integration-check-bad-lef``
runs the check on release 1.0's abstract with ``ascan_offset[7]`` moved two
tracks up the west edge and one ``VDD`` strap narrowed to 1.2 um, and passes
only if the comparison with release 1.0 is the one item that fails.

On release 1.1's views every item passed, the comparison
with release 1.0 included: the abstract equals release 1.0's byte for byte.
The slacks at release 1.1's insertion rest on the timing models and are
estimates; those at release 1.0's insertion are given above.

======================  =========================  =========================
Ports                   Setup, hold at SS (ps)     Setup, hold at FF (ps)
======================  =========================  =========================
``ascan_*`` inputs      78.4, 80.3                 287.3, 45.1
``ascan_ready``         307.7, 219.8               399.7, 128.3
``vel_ready``           88.2, 126.1                239.2, 57.8
``vel_*`` outputs       31.9, 232.7                242.0, 125.2
``ring_in_*``           5,004.6, 104.0             5,093.4, 54.4
``ring_out_*``          5,055.6, 110.0             5,135.6, 48.1
======================  =========================  =========================
