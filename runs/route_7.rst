Run route-7
===========

Route-6's routed database (``build/run7/route.odb``: the frozen RTL c5a4050
through the flow of commit b4f3c28, detailed routing to 0 violations) with the
routed hold ECO done by flavor swaps instead of buffers, in ``build/run8``.
The database files up to ``route.odb`` are route-6's, linked, not rebuilt.
Four threads.

Why
---

Route-6's routed hold stage puts hold buffers into the routed block, and the
block then has to be routed again in detail: its incremental detailed route
stopped three times with DRT-1231 on pins that the repair had not touched
(runs/route_6.rst), and the whole-block reroute that does finish takes 100
minutes at twelve threads and 42.6 GB. With the timed half (about 20
minutes), the routed hold repair adds two hours to a flow of over six, which
then no longer fits one session beside a whole sign-off run. Route-6's hold
misses on the routed wires are small (-5.6 ps at FF, 49 endpoints, most of
them a register, one inverter and the next register of the line buffer's
delay chain, with no hold buffer on them), and ASAP7's RVT cells are the LVT
cells' layout with another implant, about a fifth slower. Slowing the cells of
a failing hold path by a flavor swap moves no pin and no wire, like the SLVT
swaps for setup that the same stage already makes.

What changed in the flow
------------------------

- ``flow/scripts/eco.tcl`` reads ``route.odb`` and times it in the scan-free
  constraints (the functional paths, the chains and the registers behind the
  clock gates at once, as the routed hold stage did), with the scan ports'
  setup left to the shift mode. Each round swaps the cells of setup paths
  within 5 ps of failing to SLVT (flops, clock gates, latches and hold buffers
  excluded, as before), takes SLVT cells on hold paths within 5 ps of failing
  back to LVT, and swaps the other cells of those hold paths to RVT: the
  launching register and every data cell, not the capturing register, not the
  clock tree, not clock gates or lockup latches, and no cell whose outputs
  already miss setup. The next round's setup swaps repair what a hold swap
  costs.
- RVT's Liberty files, LEF and GDS join the kit's lists; every resizer stage
  bars the RVT cells, so only the ECO's swaps use them. RVT fill joins the
  filler list. ``read_missing_libraries`` reads a library LEF that a database
  from before this change lacks (``route.odb`` here).
- The routed hold stage (its timed and its detailed-route halves) is gone from
  the flow; ``final.odb`` is ``route.odb`` with the swap list applied in a fresh
  session, as before.

The ECO stage
-------------

Five minutes; its log:

.. code-block:: text

   read_missing_libraries: asap7sc7p5t_28_R_1x_220121a
   worst slack max -55.7
   worst slack min -6.4
   tns max -12967.1
   eco round 1: 3677 cells to SLVT, 1 back to LVT, 571 to RVT, setup -1057.0 ps, hold 3.7 ps
   eco round 2: 77 cells to SLVT, 0 back to LVT, 7 to RVT, setup -1057.0 ps, hold 5.1 ps
   eco round 3: 0 cells to SLVT, 0 back to LVT, 0 to RVT, setup -1057.0 ps, hold 5.1 ps
   eco: 3753 cells to SLVT, 578 to RVT, 1 back to LVT, setup -1057.0 ps, hold 5.1 ps

The RVT cells: 244 SDFHx1 and 36 SDFHx2 (launching registers), 153 BUFx2, 91
INVx1, 16 NAND2x1, 12 AO32x1, 11 AO221x1 and 16 others.

The setup figure of -1057.0 ps after the first round is the ECO session's own
timer after its in-place swaps, and no fresh timer reads it: a new session on
``final.odb`` with the same extraction and constraints reads setup +6.0 ps
(``u_unwrapper/t_found[1]`` to ``u_cache.victim_line1[3]`` at SS) and hold
+5.1 ps (``u_cordic_0.iteration[4].u_stage.angle_out[1]`` to the next stage at
FF), TNS 0; a session that applied only the 578 RVT swaps to ``route.odb``
read -55.7 ps, the figure before any swap, so the RVT swaps alone do not cause
it. A later session on route-7's ``route.odb`` and the stage's own
extraction (``build/ecodiag``, the stage's script with a probe after the first
round) found the cause. The -1057.0 ps belongs to
``ascan_data[38]`` into ``u_ascan_input.input_data[38]``, whose input delay
counts from the clock pin of ``u_line_buffer_control.previous_digits[70]``,
the register that the A-scan budgets take as the mean arrival. That register
was one of the launching registers swapped to RVT in the first round, and
after the swap OpenSTA's incremental update left the endpoint's stored
required time at 0, so its slack read as minus the arrival. A path report to
the same endpoint in the same session recomputes it and reads +282.4 ps. The
probe's lines:

.. code-block:: text

   eco round 1: 3677 cells to SLVT, 1 back to LVT, 571 to RVT, setup -1057.0 ps, hold 3.7 ps
   diag: vertex worst path slack -1057.0
   diag: after arrivals_invalid setup -4.0 ps, hold 3.7 ps

With the arrivals invalidated the same session reads -4.0 ps, and
``find_timing_paths``, which picks the cells of the next round, listed the
same worst endpoints (-4.0 ps, -2.9 ps) without it, so the rounds worked from
the right figures and only the summary lines were wrong. The swap does not
move the reference register's clock arrival, so the budgets stay where they
were.

The ECO stage's ``slack_summary`` now invalidates the arrivals before it
reads the worst slacks, after the release. The stage ran
again with it on route-8's routed database at twelve threads (8 minutes, in
a scratch build folder), and its swap list equals route-8's byte for byte,
so the final database and the release stand. Its lines:

.. code-block:: text

   eco round 1: 3677 cells to SLVT, 1 back to LVT, 571 to RVT, setup -4.0 ps, hold 3.7 ps
   eco round 2: 77 cells to SLVT, 0 back to LVT, 7 to RVT, setup 6.0 ps, hold 5.1 ps
   eco round 3: 0 cells to SLVT, 0 back to LVT, 0 to RVT, setup 6.0 ps, hold 5.1 ps
   eco: 3753 cells to SLVT, 578 to RVT, 1 back to LVT, setup 6.0 ps, hold 5.1 ps
   worst slack max 6.0
   worst slack min 5.1
   tns max 0.0

The report after the rounds read -1057.0 ps and a TNS of -74,716.7 ps before,
and now reads as a fresh session on ``final.odb`` does.

While writing this stage, the hold swap's guard on setup slack read the
``slack_max`` property as seconds where OpenSTA gives it in the user's unit
(ps); it therefore held back only cells whose outputs missed setup. The
committed script converts the unit and keeps that threshold (0 ps), so it
decides as the run did.

Sign-off
--------

The swap list applied in a fresh session (``final.odb``: 3,753 SLVT and 578
RVT cells), streamed to GDS with the RVT cells' layouts, extracted, and the
views written. ``signoff run -D flow=build/run8 -j 5 --out
build/signoff/run8_whole`` (112 minutes, beside route-6's runs and the
project's own checks), run from a checkout whose ``signoff/pending`` and
``runs/signoff.csv`` were still those of commit acd68a6:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6432 s
   PASS  lvs          7 of 7 items passed, 967 s
   PASS  clocks       16 of 16 items passed, 3160 s
   PASS  electrical   13 of 13 items passed, 1809 s
   PASS  gatesim      20 of 20 items passed, 5389 s
   PASS  ir           2 of 2 items passed, 4070 s
   FAIL  slack        36 of 37 items passed, 1827 s
           fail pending/*: nothing fails under the pending row doppler_engine:slack: remove the row
   OPEN  record       18 of 19 items passed, 0 s
           fail hold_slack_ns: 0.005162, recorded as -0.019884 (within 0.0188) [open: runs/signoff.csv holds the whole run of route-3; ...]
   figures: ... cell_area_um2=17820 wire_length_um=9.292e+05 power_mw=70.35 period_ns=0.941 setup_slack_ns=0.005958 hold_slack_ns=0.005162 timed_endpoints=80044 ...
   SIGNOFF FAIL doppler_engine (not signed off): 28 passed; failed: slack; open: record; not applicable: frozen, antenna, levels, faults

Every check passes. Slack failed only on the stale pending row, and record
compared the run with route-3's figures, which that checkout still held;
neither is a miss of the design. From the run's report:

.. code-block:: text

   setup/func/SS   0.005958 ns, u_unwrapper/t_found[1]$_SDFF_PP0_/QN to u_unwrapper/u_cache.victim_line1[3]$_SDFF_PP0_/D
   hold/func/FF    0.005162 ns, u_kasai_front/u_cordic_0.code[0]$_DFF_P_/QN to u_bulk_phase/pair_code0[0]$_DFF_P_/D
   hold/shift/SS   0.014905 ns, u_unwrapper/u_cache.data[6][2]$_DFFE_PP_/QN to u_kasai_front/u_window_1.pair_last_im[3]$_DFF_P_/SI
   hold/func/TT    0.012623 ns, u_tile_store/u_readout.slot[3].entry_data[41]$_DFF_P_/QN to u_tile_store/u_readout.slot[2].entry_data[41]$_DFF_P_/SI
   port_skew/func/SS/core_clk  0.033795 ns (at most 0.04705); 0 of 239 port registers over
   slew/func/TT    50.336 ps (at most 60); 0 of 19530 pins over
   drop/VSS        0.90671 % (at most 2)
   drop/VDD        0.72829 % (at most 2)
   deck            ran 258 rules; markers in .../drc/violations.txt

Sign-off's setup (+6.0 ps) and hold (+5.2 ps) equal the fresh session's
figures on the flow's extraction to 0.1 ps. The RVT cells pass the deck
beside LVT and SLVT cells, and the gate-level simulation and the equivalence
checks read them.

Compared with route-6, on the same routed database: setup +6.0 ps against
+5.6 ps, hold +5.2 ps against +5.7 ps, 302 fewer hold buffers, no second
detailed route (two hours less), and wire length 929,197 um, the detailed
route's own (route-6's reroute: 929,586 um).

Not run on route-7: the project's own checks other than the scan shift
simulation below (the clock tree is route-6's routed tree, unchanged by
swaps; hist-report, clock-report, reset-xcheck and the integration check were
run on route-6), and a whole run of the flow from a clean checkout, which is
the next step: with this flow it takes about four and a half hours to GDS,
added up from route-6's stages without the routed hold stage.

``make scan-shift`` on route-7's final netlist, whose scan flops include 280
RVT launching registers (cell functions from the slow corner's LVT, SLVT and
RVT Liberty files):

.. code-block:: text

   scan shift: PASS, 8 chains of lengths 2440 2441 2441 2440 2441 2441 2441 2445
