Run route-10
============

Route-10 is the build of release 1.1: ``make signoff RECORD=--record`` on a
clean checkout of commit b51b817 (RTL c5a4050, flow of commits 5b32689 and
6ba3d8f) into an empty build folder, at the Makefile's default of twelve
threads, with nothing else on the machine but short reads of its logs.

Flow
----

Stage ends, from the files' times:

==================  =========  ==============================================
Stage               Minutes    Result
==================  =========  ==============================================
Synthesis           6          one yosys run
Floorplan to scan   3          floorplan, pins, grid, scan flops
Global placement    45         timing-driven
Placement           5          repair and legalization
Clock tree          28         the 1.1 tree, repair after the tree
Chains              2          eight chains stitched
Hold                10         7,433 hold cells (HB2xp67 and buffers), hold +13.5 ps
Global route        10         1,161,359 um, 0 overflow, setup -57.4 ps, hold +3.1 ps
Detailed route      85         0 violations, 921,180 um, 1,325,983 vias, peak 42.3 GB
ECO                 8          2,902 SLVT, 106 RVT, 0 back to LVT
Apply, GDS          2
Views, extraction   14         one after another
==================  =========  ==============================================

Synthesis to GDS took 3 hours 24 minutes and to the views 3 hours 38 minutes
(route-8: 4 hours 20 minutes to GDS). The largest resident set of the whole
make was 43.3 GB, in detailed routing.

The placed database is route-8's byte for byte (``placed.odb``, and
``global.odb`` before it), and the tree stage's database is route-9's byte for
byte, so the flow repeats from a clean checkout at twelve threads. The hold
stage gave the 7,433 hold cells of route-9's committed hold variant, and
global routing the same setup (-57.4 ps) and hold (+3.1 ps), although route-9
ran that stage at four threads.

.. code-block:: text

   [INFO RSZ-0032] Inserted 7433 hold buffers.
   [INFO GRT-0018] Total wirelength: 1161359 um
   worst slack max -57.4
   worst slack min 3.1
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:42:00, elapsed time = 01:16:46, memory = 37192.23 (MB), peak = 42294.90 (MB)
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -50.4
   worst slack min -7.1
   eco: 2902 cells to SLVT, 106 to RVT, 0 back to LVT, setup 11.0 ps, hold 5.1 ps

The ECO stage read -50.4 ps of setup and -7.1 ps of hold on the flow's
extraction of the routed database (route-8: -55.7 and -6.4 ps), and its
swaps left +11.0 and +5.1 ps. It swapped 2,902 cells to SLVT (route-8:
3,753) and 106 to RVT (route-8: 578).

.. image:: layout_route_10.png

The picture is route-10's final database, written by ``make picture
PICTURE_ODB=build/flow/final.odb`` (flow/scripts/picture.tcl), supply nets
hidden. The two spots of highest drop lie at (64.4, 186.0) um, the east end
of the channel between tile banks 3 and 2, and at (19.5, 213.8) um, on the
line buffer's east edge.

Views
-----

The abstract equals release 1.0's byte for byte; both timing models are new.
The built abstract and models were committed (commit 5cd920c) before
sign-off compared them.

Sign-off
--------

``make signoff``'s sign-off step was stopped as it started, the built views
were committed and pulled into the checkout, and the step then ran as the
recipe gives it, ``signoff run signoff/doppler_engine.toml -D
flow=build/flow --record`` (38 minutes), beside the own checks at ``-j3``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  clocks       16 of 16 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 1903 s
   PASS  routing      5 of 5 items passed, 2231 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=17427 wire_length_um=9.2118e+05 power_mw=67.103 period_ns=0.941 setup_slack_ns=0.010953 hold_slack_ns=0.004531 ...
   SIGNOFF PASS doppler_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

From the run's report:

.. code-block:: text

   setup/func/SS    0.010953 ns, u_unwrapper/c_room[1]$_DFFE_PP_/QN to u_unwrapper/queue_drops[1]$_SDFFE_PP0P_/D
   hold/func/FF     0.005817 ns, u_kasai_front/u_window_0.quad_im_1[13]$_DFF_P_/QN to u_kasai_front/u_window_0.quad_re_0[12]$_DFF_P_/SI
   hold/shift/FF    0.004531 ns, scan_in[4] to u_unwrapper/t_entry[0][14]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk  0.027911 ns (at most 0.04705), mean 0.3283; 0 of 239 port registers over
   slew/func/TT     51.055 ps (at most 60), u_queue.read_data[24]$_DFFE_PP_/CLK; 0 of 19530 pins over
   drop/VSS         1.0349 % (at most 2), 7.24 mV at u_kasai_front/u_line_buffer_control.u_delay_gate_1.u_icg (19.494, 213.84)
   drop/VDD         1.1237 % (at most 2), 7.87 mV at clkbuf_3_4__f_core_clk_regs (64.368, 186.03)
   clock_arrival_core_clk_func_SS_ns 0.3283   clock_arrival_ring_clk_func_SS_ns 0.2874
   clock_power_mw 7.554   power_mw 67.10

Against release 1.0 (route-8), from report.json and the project's checks:

================================================  ==============  ==============
Figure                                            Route-8 (1.0)   Route-10
================================================  ==============  ==============
core_clk mean clock arrival, SS / FF (ps)         479.7 / 295.6   328.3 / 212.5
ring_clk mean clock arrival, SS / FF (ps)         352.1 / 223.4   287.4 / 190.4
Clock network power, TT, workload (mW)            10.56           7.55
Registers, combinational (mW)                     11.18, 5.60     11.20, 5.35
Total power, TT, workload (mW)                    70.35           67.10
Hold cells (um2)                                  9,372 (683.2)   7,433 (541.9)
Register to register, scan hold cells             3,423, 1,388    3,621, 1,724
Port input, macro input hold cells                395, 4,166      141, 1,947
RVT swaps                                         578             106
SLVT cells                                        3,753           2,902
Static drop, VDD / VSS                            0.73% / 0.91%   1.12% / 1.03%
Setup at SS (ps)                                  +6.0            +11.0
Hold at FF, func / shift (ps)                     +5.2 / +5.2     +5.8 / +4.5
Worst port register from the mean, SS (ps)        33.8            27.9
Clock-pin slew at TT (ps)                         50.3            51.1
Register skew, SS / FF (ps), clock report         69.7 / 49.4     62.5 / 54.0
Tree buffers, core_clk and ring_clk               2,891           1,155
Cell area (um2)                                   17,820          17,427
Wire length (um)                                  929,197         921,181
================================================  ==============  ==============

Two of release 1.1's aims are missed on this build, although sign-off passes.

The static drop rose on both rails, to 1.12% on VDD and 1.03% on VSS, above
release 1.0's 0.73% and 0.91%, which set the share left to the top. The
drop is local. Eight instances on VDD and twelve on VSS lie over 7 mV, all at
two places where clock cells crowd at the ends of rows beside a macro, which
the rails feed from one side only. At (64.4, 186.0), at the east mouth of the
channel between tile banks 3 and 2, stand a third-level trunk buffer
(``clkbuf_3_4__f_core_clk_regs``, BUFx24, 40.3 uW), tile bank 3's own leaf
buffer (21.2 uW), a register leaf (18.8 uW) and a gated-branch buffer
(18.1 uW), 168 uW within 24 by 12 um. At (19.5, 213.8), at the line buffer's
east edge, two register leaves (20.9 and 20.7 uW) and the roots of the line
buffer control's gated clocks add up to 206 uW. Release 1.1's tree has fewer
and stronger buffers: its eight third-level trunk buffers take 34 to 54 uW
each, where release 1.0's strongest clock cell took 25.3 uW, and 76 cells take
over 20 uW against 22. Every instance's power is sign-off's, from the
drop analysis's own input.

The worst hold slack is 4.5 ps in the shift mode at FF, on the path from
``scan_in[4]`` through its buffers to a scan input, below the 5 ps margin
that release 1.0 kept (+5.2 ps). The ECO stage times the scan inputs' hold as
well (minimum input delay 0 in its scan-free constraints) and ended at
+5.1 ps on the flow's own extraction with its 5 ps margin, so this path sits
0.6 ps lower at sign-off than in the flow. Where that difference comes from
(the extraction, or the shift mode's reference pin for the port budgets) was
not read. The functional mode reads +5.8 ps.

Own checks on the final netlist and database, every one passing, and every
``-bad`` target failing on its bad input as required:

.. code-block:: text

   reset xcheck: PASS, no control output, reset register or clock-gate enable unknown after 100 ns of reset, in the RTL and in its multiplexer form
   mutant proofs: PASS, 7 of 7 checks as expected in 128 s
   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445
   clock report: PASS
   integration check: PASS
   floorplan check: all passed
   PASS vt_mix: 2902 of 119349 cells SLVT (2.4%, at most 25%), taps and fill left out

The floorplan check first failed its three scan items on this database,
since it passed scan links only through BUF cells and the hold stage now
inserts HB2xp67 as well; commit c8625ee lets it pass the kit's HB delay cells
too. The histogram file has 4,141 cells (714 registers) and 607.1 um2, with
+254.3 ps on its accumulate loop at SS.

The integration check on the committed views passed every item, the
comparison with release 1.0's abstract included. At release 1.0's insertion
its ``REPORT`` lines give -56.8 ps of setup on the A-scan inputs and -53.7 ps
on ``vel_ready`` at SS, and -5.6 ps of hold on the ring outputs at FF, the
change that doc/integration.rst asks the top to rebalance.

Not run on this build: ``signoff run --release``, since the two misses
above keep release 1.0 the release. The static drop needs the placement of
the tree's strong cells or the grid at the macros' edges changed, which means
a new tree stage and everything after it, more than the session left.
