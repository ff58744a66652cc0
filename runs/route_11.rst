Run route-11
============

Route-11 is the build of release 1.1 with the tree stage that keeps clock
cells off the ends of rows: ``make signoff RECORD=--record`` at the
Makefile's default of twelve threads, into an empty build folder. The make
was started on a clean checkout of commit a2db7e7, and the checkout was
moved to commit fcbf2a7 before the tree stage began (its placed database was
written eleven minutes after the move). The two commits differ only in
flow/scripts/cts.tcl and flow/scripts/eco.tcl, which no stage before the
tree reads, and synthesis, the global and the placed databases are route-10's
byte for byte, so the build is that of a clean checkout of fcbf2a7. The
views were then committed (commit ab055de) and the sign-off step ran on the
checkout of that commit. Beside the build ran short experiments at the tree
stage (below) and reads of its logs.

What changed against route-10
-----------------------------

Route-10's static drop peaked on clock cells at the ends of rows beside the
macros, where the followpin rails are fed from one side only: 7.87 mV on
VDD at a third-level trunk buffer on its row's first site, while no cell
3 um or more from a row end dropped over 5.8 mV (runs/route_10.rst). Two
changes follow from that and from route-10's hold slack:

- The tree stage puts every tree buffer and clock gate at least 6 um (112
  sites) from the ends of its row, before it legalizes, so that an M5 strap
  (5.4 um pitch) lies between the cell and the row's end. A row segment too
  short for that gets the cell at its middle.
- The routed ECO's hold margin is 7 ps instead of 5 ps, since route-10 ended
  at +5.1 ps on the flow's extraction and read +4.5 ps at sign-off.

The change to the tree stage was tried first on route-10's placed database
at twelve threads: it put 1,093 clock cells on rows at the gap, setup stayed
met after the stage (+0.1 ps) and hold before repair read -49.0 ps
(route-10: +0.2 and -50.2 ps). A first version measured the gap from each
cell's unlegalized place and moved none, since the builder's new cells are
not yet on rows; the version committed takes the nearest row. A static drop
estimate of the flow's own (OpenROAD's ``analyze_power_grid`` on the tree
stage's database, with the tool's default activities at SS, which put
108 mW in the block) moved the worst clock cell from 9.15 to 7.16 mV on VDD
and from 10.25 to 7.90 mV on VSS; its figures do not compare with sign-off's,
whose activity is the workload's, and the run below is the measure.

Flow
----

Stage ends, from the files' times:

==================  =========  ==============================================
Stage               Minutes    Result
==================  =========  ==============================================
Synthesis           6          one yosys run
Floorplan to scan   4          floorplan, pins, grid, scan flops
Global placement    40         timing-driven
Placement           6          repair and legalization
Clock tree          26         1,093 clock cells at 6 um from row ends, 16 left nearer after legalizing
Chains              2          eight chains stitched
Hold                11         7,151 hold cells (HB2xp67 and buffers), hold +11.2 ps
Global route        10         1,160,989 um, 0 overflow, setup -48.7 ps, hold +3.3 ps
Detailed route      82         0 violations, peak 42.8 GB
ECO                 9          2,905 SLVT, 166 RVT, 0 back to LVT
Apply, GDS          2
Views, extraction   9          one after another
==================  =========  ==============================================

Synthesis to GDS took 3 hours 15 minutes and to the views 3 hours 24 minutes
(route-10: 3 hours 24 and 3 hours 38 minutes). The placed database and the
global one before it are route-10's (and route-8's) byte for byte.

.. code-block:: text

   1093 clock cells put on rows at least 6 um from their ends
   clock cells within 6 um of a row end after legalizing: 16
   [INFO RSZ-0032] Inserted 7151 hold buffers.
   [INFO GRT-0018] Total wirelength: 1160989 um
   worst slack max -48.7
   worst slack min 3.3
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:18:21, elapsed time = 01:14:16, memory = 35544.50 (MB), peak = 42847.36 (MB)
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -45.9
   worst slack min -3.6
   eco: 2905 cells to SLVT, 166 to RVT, 0 back to LVT, setup 7.7 ps, hold 7.1 ps

The count after legalizing leaves out row segments too short for the gap
(such as the strip between tile banks 0 and 1 and the queue, where the cells
stand at the middle); the 16 that it finds are cells that the legalizer
shifted back towards an end. Which cells these are was not read.
The ECO stage read -45.9 ps of setup and -3.6 ps of hold on the flow's
extraction of the routed database (route-10: -50.4 and -7.1 ps), and its
swaps left +7.7 and +7.1 ps.

.. image:: layout_route_11.png

The picture is route-11's final database, written by ``make picture
PICTURE_ODB=build/flow/final.odb`` (flow/scripts/picture.tcl), supply nets
hidden.

Views
-----

The abstract equals release 1.0's byte for byte; both timing models are new.
The built abstract and models were committed (commit ab055de) and pulled into
the checkout before sign-off compared them.

Sign-off
--------

The sign-off step ran as ``make signoff``'s recipe gives it, ``signoff run
signoff/doppler_engine.toml -D flow=build/flow --record`` (35 minutes),
followed by the make's own checks.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  clocks       16 of 16 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  routing      5 of 5 items passed, 2047 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=17408 wire_length_um=9.2098e+05 power_mw=67.091 period_ns=0.941 setup_slack_ns=0.007693 hold_slack_ns=0.003272 ...
   SIGNOFF PASS doppler_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

From the run's report:

.. code-block:: text

   setup/func/SS    0.007693 ns, u_unwrapper/u_queue.return_chain[3][3]$_DFF_P_/QN to u_unwrapper/u_queue.lookahead_pixel0[10]$_DFF_P_/D
   hold/func/FF     0.003272 ns, u_kasai_front/u_window_0.quad_im_1[13]$_DFF_P_/QN to u_kasai_front/u_window_0.quad_re_0[12]$_DFF_P_/SI
   hold/shift/FF    0.003272 ns, the same path
   port_skew/func/SS/core_clk  0.022237 ns (at most 0.04705), mean 0.3283; 0 of 239 port registers over
   slew/func/TT     49.758 ps (at most 60), u_tile_bank2.read_data[2]$_DFFE_PP_/CLK; 0 of 19530 pins over
   drop/VSS         0.73171 % (at most 2), 5.12 mV at u_tile_bank0.u_macro (141.308, 227.328)
   drop/VDD         0.68443 % (at most 2), 4.79 mV at u_tile_bank0.u_macro (141.308, 227.328)
   clock_arrival_core_clk_func_SS_ns 0.3283   clock_arrival_ring_clk_func_SS_ns 0.2901
   clock_power_mw 7.554   power_mw 67.09

Against route-10 and release 1.0 (route-8), from report.json and the
project's checks:

================================================  ==============  ==============  ==============
Figure                                            Route-8 (1.0)   Route-10        Route-11
================================================  ==============  ==============  ==============
core_clk mean clock arrival, SS / FF (ps)         479.7 / 295.6   328.3 / 212.5   328.3 / 212.5
ring_clk mean clock arrival, SS / FF (ps)         352.1 / 223.4   287.4 / 190.4   290.1 / 192.7
Clock network power, TT, workload (mW)            10.56           7.55            7.55
Registers, combinational (mW)                     11.18, 5.60     11.20, 5.35     11.20, 5.33
Total power, TT, workload (mW)                    70.35           67.10           67.09
Hold cells (um2)                                  9,372 (683.2)   7,433 (541.9)   7,151 (521.3)
Register to register, scan hold cells             3,423, 1,388    3,621, 1,724    3,425, 1,766
Port input, macro input hold cells                395, 4,166      141, 1,947      143, 1,817
RVT swaps                                         578             106             166
SLVT cells                                        3,753           2,902           2,910
Static drop, VDD / VSS                            0.73% / 0.91%   1.12% / 1.03%   0.68% / 0.73%
Setup at SS (ps)                                  +6.0            +11.0           +7.7
Hold at FF, func / shift (ps)                     +5.2 / +5.2     +5.8 / +4.5     +3.3 / +3.3
Worst port register from the mean, SS (ps)        33.8            27.9            22.2
Clock-pin slew at TT (ps)                         50.3            51.1            49.8
Register skew, SS / FF (ps), clock report         69.7 / 49.4     62.5 / 54.0     63.0 / 56.8
Cell area (um2)                                   17,820          17,427          17,408
Wire length (um)                                  929,197         921,181         920,977
================================================  ==============  ==============  ==============

The static drop is now below release 1.0's on both rails, and its worst point
on each rail is a tile bank's macro (4.79 mV on VDD, 5.12 mV on VSS, both at
tile bank 0), where route-10 read 4.79 and 5.12 mV too. No clock cell is
among the worst: the largest drop at a clock cell is 4.47 mV on VSS, at the
third-level trunk buffer ``clkbuf_3_5__f_core_clk_regs`` (3.99 mV on VDD),
6.05 um from its row's start. ``clkbuf_3_4__f_core_clk_regs``, where
route-10 read 7.87 mV on VDD on its row's first site, now stands 6.05 um
into the row and reads 3.74 mV.

One aim is missed. The worst hold slack is 3.3 ps at FF in both modes (route-10:
+5.8 ps on the same path in func, +4.5 ps in shift on a scan input), under
the 5 ps that release 1.0 kept. The path is a scan link with no cell between
the two registers of window 0 in the Kasai front end, ``quad_im_1[13]``
QN to ``quad_re_0[12]`` SI. Its launching register hangs on the leaf
``clkbuf_4_12__f_u_kasai_front/u_window_0.shift_clock`` (17.0 ps) and its
capturing one on ``clkbuf_4_5__f_...`` (32.8 ps), so capture comes 16.0 ps
after launch at FF once the common path's pessimism (26.8 ps) is taken out.

The flow did not see this. The ECO stage ended with +7.1 ps of hold on its
own extraction and its 7 ps margin, and its worst hold path was another. A
fresh OpenROAD session on the final database reads +3.27 ps on this path,
whether with the flow's extraction (``final.spef``) or with sign-off's FF
parasitics, with the functional or the scan-free constraints, and with one
corner loaded or both. So the figure that the ECO printed at its end is not
the final database's.

The cause is in the ECO stage's reading of its parasitics. It defines the
slow and the fast corner and read its SPEF once, without ``-corner``, and so
timed the fast corner's hold without the wires. A session on the routed
database that reads the SPEF as the stage did puts this path at +16.8 ps
(required 189.8 ps, arrival 206.5 ps at FF), while one that reads it for each
corner puts it at +3.27 ps, as sign-off does; the swaps do not touch the path.
Route-10's 0.6 ps step from the ECO's +5.1 ps to sign-off's +4.5 ps likely
has the same cause; it was not read. The ECO now reads the SPEF once for each corner (see Run eco-11
below).

Own checks on the final netlist and database, all run by ``make signoff``
after sign-off, every one passing, and every ``-bad`` target failing on its
bad input as required:

.. code-block:: text

   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445
   reset xcheck: PASS, no control output, reset register or clock-gate enable unknown after 100 ns of reset, in the RTL and in its multiplexer form
   mutant proofs: PASS, 7 of 7 checks as expected in 108 s
   clock report: PASS
   integration check: PASS
   floorplan check: all passed
   PASS vt_mix: 2910 of 119089 cells SLVT (2.4%, at most 25%), taps and fill left out

The floorplan check ran beside sign-off (``make check-floorplan
CHECK_ODB=build/flow/final.odb``). The clock report gives the hold repair
by class: register to register 3,425 buffers and 58 RVT swaps, scan 1,766
and 93, port inputs 143 and 3, macro inputs 1,817 and 12, in all 7,151
buffers (521.3 um2) and 166 RVT swaps; register skew 63.0 ps at SS and
56.8 ps at FF; 1,052 tree buffers on ``core_clk`` and 130 on ``ring_clk``.
The histogram file has 4,091 cells (714 registers) and 603.5 um2, with
+260.9 ps on its accumulate loop at SS.

The integration check on the committed views passed every item, the
comparison with release 1.0's abstract included. At release 1.0's insertion
its ``REPORT`` lines give -72.1 ps of setup on the A-scan inputs and
-62.3 ps on ``vel_ready`` at SS, and -5.4 ps of hold on the ring outputs at
FF (route-10: -56.8, -53.7 and -5.6 ps). The ``vel_*`` outputs' setup on the
models at SS is 31.9 ps (route-10: 63.5 ps, release 1.0: 122.4 ps); it meets
its budget, and why it keeps falling was not read.

Not run on this build: ``signoff run --release``, since the hold margin
keeps release 1.0 the release.

Run eco-11
----------

Run eco-11 is the ECO stage as the commit that adds this section has it,
reading the SPEF once for each corner, run again on route-11's routed database (``make
final.gds final.spef`` in a build folder of its own whose databases up to
``route.odb`` are route-11's, at twelve threads), then sign-off's slack
check alone on the result (``signoff run --only slack`` with its own
``--out``). Its ECO read the routed database at -45.9 ps of setup (as
route-11's) and +0.3 ps of hold (route-11's ECO: -3.6 ps, without wires at
FF), and swapped 2,905 cells to SLVT and 62 to RVT (route-11: 2,905 and
166):

.. code-block:: text

   eco round 1: 2851 cells to SLVT, 0 back to LVT, 62 to RVT, setup -17.3 ps, hold 7.1 ps
   eco round 2: 54 cells to SLVT, 0 back to LVT, 0 to RVT, setup 7.7 ps, hold 7.1 ps
   eco: 2905 cells to SLVT, 62 to RVT, 0 back to LVT, setup 7.7 ps, hold 7.1 ps

   PASS  slack        36 of 36 items passed, 745 s
   figures: period_ns=0.941 setup_slack_ns=0.007693 hold_slack_ns=0.007132
   hold/func/FF   0.007132 ns, u_bulk_phase/u_phase_histogram/bin[17].count[14]$_SDFF_PP0_/QN to u_bulk_phase/u_phase_histogram/search_counts[30]$_DFF_P_/D
   hold/shift/FF  0.007132 ns, the same path
   SIGNOFF PARTIAL doppler_engine (not signed off): 1 passed; not run: every other check

Sign-off's hold at FF now equals the ECO's own figure (+7.1 ps in both
modes), and setup is unchanged (+7.7 ps). The scan link that limited
route-11 reads +11.8 ps in a fresh session on this database. Only the slack
check was run on eco-11: its views, the other checks, the own checks and a
``--record`` run are not, so route-11 stays the recorded build, and
runs/signoff.csv is route-11's record. A ``make signoff`` from a clean
checkout of that commit should build route-11's databases up to the routed
one, since no script before the ECO changed, and eco-11's final database
from there; that build was not run.

The whole sign-off of eco-11 (``--record`` and ``--release``), its own
checks and its views came later, and eco-11 became release 1.1: see
runs/release_1_1.rst.
