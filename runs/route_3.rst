route-3: the frozen RTL routed, repaired by flavor swaps, and signed off whole
=============================================================================

route-3 continues route-2's hold-repaired database (commit c5a4050's RTL) with
the stages of commit 932dbb0: global route without that stage's repair
(``REPAIR_TIMING=0``), detailed routing at twelve threads, the ECO stage at
eight, the GDS, the hand-off views and a whole ``signoff run`` in both modes.

Global route. Unchanged from route-2: no overflow, 1,178,068 um, and on the
global routes' parasitics -49.7 ps setup (TNS -10,073.9 ps, 677 endpoints)
and -2.6 ps hold. The worst setup path comes from ``ascan_bscan_start``
through five hold buffers (about 130 ps at SS, put there for the port's 0 ps
minimum budget) and seven gates into the A-scan offset register, whose clock
arrives 45 ps before the mean that the port budget counts from.

Detailed routing, first attempt. The router finished with two violations in
69 minutes (peak 43.4 GB of the 47 GB machine), and the stage then stopped
before writing anything:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The tree stage's setup repair had placed SLVT cells, and the fill list held
only LVT fill. The stage now saves the routes before filling, and the fill
list holds both flavors.

Detailed routing, second attempt. The same result, since the run repeats at a
fixed thread count, bounded at ten iterations (53 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33556.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 4209.    (1)
   [INFO DRT-0199]   Number of violations = 2717.    (2)
   [INFO DRT-0199]   Number of violations = 70.      (3)
   [INFO DRT-0199]   Number of violations = 2.       (6 to 10)
   violation type: Metal Spacing
     srcs: net:u_tile_bank2.macro_read_data\[0\] inst:u_tile_bank3.u_macro
     bbox = (62.3260, 185.4240) - (62.3500, 185.4720) on Layer M4
   violation type: Metal Spacing
     srcs: net:u_tile_bank0.macro_read_data\[0\] inst:u_tile_bank1.u_macro
     bbox = (132.9480, 185.4240) - (132.9720, 185.4720) on Layer M4

Both are the lowest read-data pin of an upper tile-bank macro, whose M4 wire
passes 24 nm from the obstruction of the bank below, where the two macros
meet at y = 185.42 um. The floorplan stacks the banks with no gap beyond the
1.08 um halo; the fix is a wider gap or a routing blockage there, which
changes the floorplan and was not run. Wire length is 934,518 um with
1,391,804 vias; M6 and M7 carry 9% of the wire.

ECO. Extracted, the routed database read -45.2 ps setup (TNS -8,404.1 ps) and
-6.8 ps hold in the functional mode. An ASAP7 cell and its SLVT twin differ
only in the implant layer, so the ECO stage swaps the cells of every failing
setup path to SLVT (flops, clock gates and hold buffers excepted), swaps back
those on paths that then fail hold, and moves no wire:

.. code-block:: text

   worst slack max -45.2
   worst slack min -6.8
   tns max -8404.1
   eco round 1: 2213 cells to SLVT, 25 back to LVT, setup 0.2 ps, hold -6.8 ps
   eco round 2: 0 cells to SLVT, 1 back to LVT, setup 0.2 ps, hold -6.8 ps

The worst hold path is the unwrapper's side address into tile bank 1's macro
address register (-6.8 ps at FF), which the swaps did not touch. Hold needs
buffers, and so a routed ECO, which was not run.

=====================  ==========  =========  =============  ===========
Stage                  Setup WNS   TNS        Hold WNS       SLVT cells
=====================  ==========  =========  =============  ===========
global route           -49.7 ps    -10,074    -2.6 ps        4 (tree)
routed, extracted      -45.2 ps    -8,404     -6.8 ps        4
after the ECO stage    +0.2 ps     0          -6.8 ps        2,191 (1.7%)
=====================  ==========  =========  =============  ===========

Clock tree on the final database (``make clock-report``): core_clk flops
412 to 534 ps at SS (127.7 ps register to register, over the project's own
94.1 ps) and 245 to 329 ps at FF (89.7 ps); ring_clk 79.8 ps at SS.

``make check-floorplan CHECK_ODB=...final.odb`` stops with a Tcl error at
scripts/check_floorplan.tcl line 239 on the routed database; the script was
written for the placed one, and this is a listed weakness. The SLVT share was
counted on the final database by a one-off query instead (2,191 of 126,607
cells).

Sign-off
--------

``signoff run signoff/doppler_engine.toml -D flow=build/run3 --record`` on
the final database and its GDS, in both modes. Passed: lock, size, structure,
design, bench, coverage, crossings, equiv, rtl, gatesim, mutants, macros,
grid, antenna (the kit has no antenna rules), placement, parasitics, corners,
power, ir, sdc, constrained and exceptions. Setup passes in every mode and
corner on sign-off's own extraction. The misses, each now a row of
signoff/pending:

.. code-block:: text

   fail hold/func/FF: -0.005341 ns (at least 0), u_unwrapper/side_address1[7]$_DFF_P_/QN
        to u_tile_bank1.macro_address[7]$_DFF_P_/D; 7 of 39948 endpoints miss
   fail hold/shift/SS: -0.019884 ns (at least 0), scan_in[5] to
        u_unwrapper/u_cache.write_back_data0[25]$_DFFE_PP_/SI; 3 of 39956 endpoints miss
   fail hold/shift/FF: -0.009713 ns (at least 0), scan_in[3] to
        u_unwrapper/u_cache.data[3][0]$_DFFE_PP_/SI; 11 of 39956 endpoints miss
   fail port_skew/func/SS/core_clk: 0.055631 ns (at most 0.04705),
        u_kasai_front/u_ascan_input.beat_index[6]$_SDFF_PP0_/CLK at 0.4824, mean 0.4267;
        33 of 239 port registers over
   fail slew/func/TT: 129.17 ps (at most 60), u_tile_store/u_cropper.held_data[33]$_DFF_P_/CLK;
        26 of 19530 pins over
   fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[4],
        scan_in[5], scan_out[0], scan_out[1], scan_out[2] and 5 more
   fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS:
        on M2 at 166.434 17.235 um, ...
   fail rule/V1.M2.EN.2: 31659 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 1578, rule/M6.W.2: 378, rule/M2.S.6: 341, rule/V1.S.3: 16,
        rule/M4.S.2: 2, rule/M2.S.2: 1

The deck ran on 107 of the die's 532 windows, as sign-off draws them. The
shift-mode hold misses start at scan inputs, whose 0 ns minimum budget meets
registers clocked later than the mean; the functional one is a macro address
register. The port-skew and slew misses come from the tree, whose gated
branches are balanced coarsely. The DRC markers cluster in one area
(x 115 to 124 um, y 164 to 171 um) that was not yet looked at in the layout.

Not done in this run: hold buffers by a routed ECO, a fix of the GDS stream,
buffers on the scan ports, and a tree with less spread at the port
registers. ``make scan-shift``, ``make reset-xcheck`` and ``make hist-report``
were not rerun here; their last results are route-2's and place-2's, on the
same RTL and stitched netlist.

The fresh routing check found 1,174, 6,573 and 2,702 corner-spacing markers
on M2, M3 and M4, where the router had left 2. The ECO stage had written the
final database after ``extract_parasitics``, which drops the router's patches
(236,324 patch shapes in the routed DEF, none in the ECO's), and the GDS was
streamed from that DEF, which explains at least part of the DRC and GDS
misses. The stage is now split: the timing session writes its swaps to a list
(``eco_swaps.txt``), and a fresh session applies them to the routed database.
For route-3 the list was taken from the difference between the routed and
the ECO's databases (2,187 cells, 20 of them clock-tree buffers, which the
timing session now leaves alone); the database written so keeps every patch,
and its GDS was streamed again. Sign-off has not yet been run on that pair.

The verdict line of the run was SIGNOFF FAIL because eleven pending rows had
become stale (their checks pass); they were removed after the run.

Routing, DRC and LVS on the final database with the patches
-----------------------------------------------------------

``signoff run signoff/doppler_engine.toml -D flow=build/run3 -D layout=final
--only routing,drc,lvs`` on the final database of 13:23 and its GDS of 13:37
(the swaps applied to the routed database in a fresh session):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 213 s
           fail pending/*: nothing fails under the pending row doppler_engine:lvs: remove the row
   OPEN  drc          3 of 4 items passed, 558 s
           fail rule/M6.W.2: 378 of 'Max. vertical width of M6 : 640nm' at (115.98, 165.08) ...
           note: 45080 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  routing      4 of 5 items passed, 1325 s
           fail rules/Metal_Spacing/M4: 2 ... inst:u_tile_bank1.u_macro and
                u_tile_bank0.macro_read_data[0] at 132.960 185.448 um, inst:u_tile_bank3.u_macro
                and u_tile_bank2.macro_read_data[0] at 62.338 185.448 um

With the patches kept, the GDS matches the database, the ~10,400 corner
markers are gone, and V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M4.S.2 and M2.S.2
are gone from the deck's windows. Two classes remain.

M6.W.2 is not confined to the window at x 115 to 124 um. Its 378 markers
spread over every window drawn, one at each M6 landing of the supply's via
stacks from the M5 straps to the M8 straps. The stack took one cut row for
each 0.114 um of the 1.6 um M8 strap, 14 rows, so its M6 landing was 1.536 um
tall, where M6 allows 0.64 um across its preferred direction. The grid's
M5-to-M8 connection now keeps four rows (``-max_rows 4``, an M6 landing of
0.396 um).

The two M4 markers are the ones that the router left, where the lowest
read-data pin of the upper tile bank of each column lies against the
obstruction of the bank below, which abutted it. The lower banks now stand
2.16 um lower, a channel that the two halos fill, so no row or cell enters
it.
