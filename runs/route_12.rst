Route-12 to route-14: the repaired RTL laid out
===============================================

Route-12
--------

Route-12 is ``make views`` at twelve threads from a clean checkout of commit
052c1d6 (the repaired RTL of runs/rtl_repairs.rst, the shift-mode timing of
``scan_enable`` and the macros' hold margin) with an empty build folder.

==================  ==============  ==================================================
Stage               Ended           Result
==================  ==============  ==================================================
Synthesis           19:31           115,111 cells, 15,249.4 um2, 56.3% of the fixed core
Global placement    20:00           timing-driven
Placement           20:06           setup +6.1 ps with ideal clocks
Clock tree          20:16           1,097 clock cells 6 um from row ends, 10 nearer after legalizing
Hold                20:21           7,219 hold cells for 5,370 endpoints, hold +13.1 ps
Global route        20:25           1,176,412 um, 0 overflow, setup -78.4 ps, hold +7.5 ps
Detailed route      21:09           0 violations, 39 minutes, peak 42.6 GB
ECO                 21:13           1,538 SLVT, 26 RVT, setup +6.4 ps, hold +7.6 ps
Views               21:20
==================  ==============  ==================================================

The worst setup path at global route ran from ``ascan_bscan_start`` through
two hold buffers of the input and the admission logic to
``u_ascan_input.band_offset[3]``. The routed wires read -54.0 ps and -1.4 ps of
hold on the flow's extraction, and the ECO's swaps closed both:

.. code-block:: text

   worst slack max -54.0
   worst slack min -1.4
   eco round 1: 1511 cells to SLVT, 0 back to LVT, 26 to RVT, setup -3.4 ps, hold 7.6 ps
   eco round 2: 27 cells to SLVT, 0 back to LVT, 0 to RVT, setup 6.4 ps, hold 7.6 ps
   eco: 1538 cells to SLVT, 26 to RVT, 0 back to LVT, setup 6.4 ps, hold 7.6 ps

Its views were committed (commit 8b97d0f) and ``make signoff RECORD=--record``
ran on the build from a checkout of that commit. Sign-off printed SIGNOFF FAIL
with 28 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1069 s
           fail slew/func/TT: 62.808 ps (at most 60), u_tile_store/u_cropper.held_data[125]$_DFF_P_/CLK; 1 of 19620 pins over
           fail slew/shift/TT: 62.808 ps (at most 60), u_tile_store/u_cropper.held_data[125]$_DFF_P_/CLK; 1 of 19620 pins over

That pin hangs on a BUFx4 that the tree stage's split step put at the centre of
four sinks from y 101 to 206 um, one of the fixed-size groups that it cut from
a leaf of the cropper's gated clock sorted along its longer axis. Every other
check passed, with setup +6.4 ps at SS, hold +7.6 ps at FF in both modes,
``core_clk`` at 337.8 ps at SS and 7.70 mW of clock power. Since the sign-off
step failed, ``make`` stopped before the own checks, and they were run by hand
with the recipe's variables at four threads. All passed, and each failed on
its bad input, except the integration check:

.. code-block:: text

   FAIL lef_release_1_0: outline and 159 pins of views/release_1_0/doppler_engine.lef, 4 (core_clk at M5 42.864 270.456 42.888 270.540 against M5 43.248 270.456 43.272 270.540, ...) differences

The pins stage's ``place_pins`` follows the netlist, and it placed the four
north pins 0.384 um west of release 1.0's places. The record that route-12's
``--record`` wrote was not committed.

Two fixes followed, each in the stage that caused it:

- the pins stage sets the four north pins with ``place_pin`` where release
  1.0's abstract has them (commit 869d19e), which on route-12's floorplan
  database gives the released rectangles;
- the tree stage ends a split group where its next sink lies more than 30 um
  along the leaf's longer axis (commit a332c86).

Route-13
--------

Route-13 is route-12's synthesis and floorplan database, whose inputs are
unchanged, and the flow of commit a332c86 from the pins stage on, at twelve
threads (``make views`` after ``make build/flow/grt.odb`` in a checkout of
that commit, with route-12's ``synth.v`` and ``floorplan.odb`` copied into an
empty build folder).

==================  ==============  ==================================================
Stage               Ended           Result
==================  ==============  ==================================================
Pins                21:32           the four north pins at release 1.0's places
Global placement    22:04           timing-driven
Placement           22:08           setup +1.4 ps with ideal clocks
Clock tree          22:30           1,090 clock cells 6 um from row ends, 11 nearer after
                                    legalizing; 8 split buffers, 161 delay buffers
Hold                22:37           7,401 hold cells for 5,063 endpoints, hold +13.8 ps
Global route        22:42           1,182,614 um, 0 overflow, setup -37.0 ps, hold +0.4 ps
Detailed route      23:33           0 violations, 45 minutes, peak 42.7 GB
ECO                 23:39           1,584 SLVT, 53 RVT, setup +5.3 ps, hold -1.4 ps
Views               23:48           the abstract equals release 1.1's byte for byte
==================  ==============  ==================================================

The ECO's swaps closed setup but not hold:

.. code-block:: text

   worst slack max -50.4
   worst slack min -7.6
   eco round 1: 1540 cells to SLVT, 0 back to LVT, 53 to RVT, setup -2.9 ps, hold -1.4 ps
   eco round 2: 44 cells to SLVT, 0 back to LVT, 0 to RVT, setup 5.3 ps, hold -1.4 ps
   eco: 1584 cells to SLVT, 53 to RVT, 0 back to LVT, setup 5.3 ps, hold -1.4 ps

The path that stays short runs from ``scan_in[2]`` through its port buffer,
already RVT, to the scan input of ``u_bulk_phase/u_band_writer.assembly[82]``,
already RVT too, so no swap is left on it. Its capture clock comes 28.5 ps
after the port's reference register at FF, behind a leaf buffer of 47.4 ps.
The hold stage had left +20.1 ps on this path, and the routed wires took
21.5 ps of it (hold stage's database with estimated wires, against the ECO's
extraction, at FF):

=================================  ==============  ==============
Part of the path                   Hold stage      Routed
=================================  ==============  ==============
Reference register's clock pin     213.4 ps        201.5 ps
Port buffer and wire to SI         57.8 ps         37.1 ps
Capture clock pin                  242.5 ps        230.0 ps
Slack                              +20.1 ps        -1.4 ps
=================================  ==============  ==============

The estimate put 18 ps more on the wire from the port buffer to the scan
input than extraction did, and the constraints picked another reference
register (``u_line_buffer.read_data[7]`` at the hold stage,
``u_tile_bank3.read_data[40]`` on the routed wires), which arrived 12 ps
earlier. ``signoff run --only slack`` on the build read
the same path:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 487 s
           fail hold/shift/FF: -0.003094 ns (at least 0), scan_in[2] to u_bulk_phase/u_band_writer.assembly[82]$_DFFE_PP_/SI; 1 of 59813 endpoints miss, by 0.003094 ns in all

Route-13's views were committed (commit cbbb934), and ``make signoff
RECORD=--record`` ran on the build from a checkout of that commit, with the
own checks started beside it by hand (``make -k`` with the recipe's targets
and variables at twelve threads, since the recipe runs them only after a
passing sign-off) and CI on a clean clone of the same commit. Sign-off
printed SIGNOFF FAIL, 27 passed, failed: rtl, slack. The slack failure is the
path above. The rtl check read:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1823 s
           fail registers: 1315 of 19614 registers' next states differ from the RTL: u_tile_store.u_cropper.held_column, u_tile_store.crop_address_even, u_unwrapper.column_done, ...
           note: 128 registers of the RTL have no partner: u_unwrapper.column_word[15][3], ...
           note: 111 registers of the final netlist have no partner: u_bulk_phase._5468_, ...

Route-12's final netlist, of the same RTL and the same synthesis, passed the
same check (19,679 of 19,683 registers proved, 0 differences in 64 random
runs), and route-13's gatesim, equiv and structure checks pass. The final
netlist holds the register names that the check lists as without a partner
(``u_unwrapper/column_word[15][3]$_SDFFCE_PN0P_`` among them). ``signoff run
--only rtl`` alone on the idle machine (916 s) gave the same lines, so the
result is no time-out of the loaded run. Why the matching differs was not
read, so the check stands as failed.

Every other check passed, and the own checks passed with each failing on its
bad input:

===================================  =====================  =====================
Figure                               Route-12               Route-13
===================================  =====================  =====================
Setup at SS (func)                   +6.4 ps                +5.3 ps
Hold at FF (func / shift)            +7.6 / +7.6 ps         +7.2 / -3.1 ps
Clock-pin slew at TT                 62.8 ps (fails)        43.0 ps
core_clk arrival, SS / FF            337.8 / 217.9 ps       334.0 / 216.4 ps
Clock power / total                  7.70 / 66.91 mW        7.63 / 66.82 mW
Static drop VDD / VSS                0.68% / 0.73%          0.68% / 0.73%
SLVT cells                           not read               1,618 (1.3%)
Hold cells (register, scan, macro)   7,219                  7,401 (3,471, 1,697, 2,084)
Wire length                          933,122 um             939,147 um
Abstract against release 1.1         4 pins moved           equal
===================================  =====================  =====================

The hold miss needs a cell on the port's path, which the swap-only ECO cannot
add. The hold stage repairs at 15 ps on estimated wires for every path, and
the scan inputs' paths, a port buffer and one long wire, need more. The
record that ``--record`` wrote was not committed, and runs/signoff.csv stays
release 1.1's.

.. image:: layout_route_13.png

The picture is route-13's final database, written by ``make picture
PICTURE_ODB=build/flow/final.odb``, supply nets hidden.

A routed repair with a cell
---------------------------

Before route-14, a delay buffer on the short path was tried on route-13's
routed database, with scripts that are not committed. The ECO stage listed
the one endpoint left below its 7 ps margin and a BUFx2 in RVT for it, and
the apply stage put the buffer beside the scan input with every other cell
locked, destroyed the wires of the two nets whose pins changed and routed
them globally again (2 nets, 124 um). Detailed routing then failed twice:
with the whole design's guides kept from global routing, it held 41 GB in its
guide post-processing for 15 minutes and was stopped; with only the two nets'
12 guides, it loaded at 40 GB, ran its first iteration over every worker of
the die (90% done after 15 minutes, with 243 violations) and stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_kasai_front/u_line_buffer_control.current_samples\[36\]$_DFF_P_/SE does not have access point

on a pin that the edit had not touched. A cell added to the routed database
thus costs a whole detailed route here, so the repair went to the hold stage.

Route-14
--------

Route-14 is route-13's database through the scan flops' stitching
(``stitched.odb`` and the stages before it, copied into an empty build
folder), and the flow of commit 82a88e1 from the hold stage on, at twelve
threads (``make views gds`` in a clone of that commit). The hold stage now
repairs the scan inputs' paths to 20 ps over its 15 ps margin, by a minimum
input delay of -20 ps on ``scan_in`` in that stage alone. The stage printed
the scan inputs' hold, with the 20 ps, before and after its repair:

.. code-block:: text

   scan hold: scan_in[2] to u_bulk_phase/u_band_writer.assembly[82]$_DFFE_PP_/SI 0.1 ps
   scan hold: scan_in[0] to u_delay_buffer.read_data[7]$_DFFE_PP_/SI -42.8 ps
   ...
   scan hold: scan_in[2] to u_bulk_phase/u_band_writer.assembly[82]$_DFFE_PP_/SI 18.2 ps
   scan hold: scan_in[0] to u_delay_buffer.read_data[7]$_DFFE_PP_/SI 30.4 ps

==================  ==============  ==================================================
Stage               Ended           Result
==================  ==============  ==================================================
Hold                02:03           7,407 hold cells for 5,065 endpoints (route-13:
                                    7,401), hold +13.8 ps; every scan input +18.2 ps
                                    or more over its extra 20 ps
Global route        02:09           1,182,642 um, 0 overflow, setup -37.3 ps, hold
                                    -0.0 ps
Detailed route      03:00           0 violations, 46 minutes, peak 42.4 GB, 939,237 um
ECO                 03:06           2,030 SLVT, 62 RVT, setup +8.5 ps, hold +7.1 ps
Views               03:16           the abstract equals release 1.1's byte for byte
==================  ==============  ==================================================

.. code-block:: text

   worst slack max -57.0
   worst slack min -5.4
   eco round 1: 2030 cells to SLVT, 0 back to LVT, 62 to RVT, setup 8.5 ps, hold 7.1 ps
   eco round 2: 0 cells to SLVT, 0 back to LVT, 0 to RVT, setup 8.5 ps, hold 7.1 ps
   eco: 2030 cells to SLVT, 62 to RVT, 0 back to LVT, setup 8.5 ps, hold 7.1 ps

Its views were committed (commit 0e37c52), and ``make signoff
RECORD=--record`` ran on the build from a checkout of that commit. Sign-off
printed SIGNOFF FAIL with 28 checks passed: slack passed (36 of 36 items),
and rtl failed with the same lines as on route-13, 1,315 of 19,614
registers' next states and the same registers without a partner.

The rtl check
-------------

Route-13 and route-14 share every stage before the hold stage, and the rtl
check fails both alike; route-12, of the same RTL and synthesis netlist
(SHA-256 9115b054... in all three sign-off reports), passes it, and passed it
again when run alone on 27 December (``signoff run --only rtl``, 1,133 s,
19,679 of 19,683 registers proved, 0 differences in 64 random runs).
``scripts/netlist_cec.py`` compares two final netlists with ABC's cec, cut
at the flip-flops, latches, clock gates and macros, which it matches by
instance name: every D and SE pin, clock-gate enable and macro input, and
every output but ``scan_out``, is a compare point (SI and clock pins are left
out, since the scan order and the trees differ). On the final netlists that
sign-off wrote from each final database:

==================================  ===================  ===================
Pair                                Compare points       Result
==================================  ===================  ===================
Route-12 against route-13           40,292, 0 unpaired   Networks are equivalent
Route-12 against route-14           40,292, 0 unpaired   Networks are equivalent
Route-12 against route-14, one      40,292, 0 unpaired   NOT EQUIVALENT (2
two-input gate's table changed                           outputs differ)
==================================  ===================  ===================

Both netlists are thus equal, register by register, to one that the check
passes, and its report that 1,315 registers' next states differ from the RTL
is not true of them. The check's item is listed in ``signoff/pending`` with a
reason that starts with 'tool:'. In its place, ``make rtl-inputs`` checks
that the RTL files, ``design.json`` and the synthesis netlist are, byte for
byte, those of route-12's passing run (``runs/rtl_check_route_12.sha256``,
which ``scripts/rtl_inputs.py write`` made from that run's report), so that
the step from the RTL to the synthesis netlist that the rtl check proved
still holds, and sign-off's equiv check proves the final netlist against
that synthesis netlist. ``make rtl-inputs-bad`` gives the final netlist as
the synthesis netlist and must fail. This stand-in holds only while the RTL
and synthesis stay as they are: any change to either makes it fail, and the
rtl check must then pass again. Why the check's register matching differs
between the layouts was not read further.

Route-14's sign-off
-------------------

With the pending row and the stand-in committed (commit a068fb8), ``make
signoff RECORD=--record`` ran again on route-14's build from a checkout of
that commit, with CI on a clean clone of the same commit beside it (passed,
14.7 minutes). Sign-off printed

.. code-block:: text

   SIGNOFF OPEN doppler_engine (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

and the own checks then ran in the same ``make``, each passing and each
failing on its bad input (``rtl inputs: PASS, 36 files equal to the
record``, ``clock report: PASS``, ``integration check: PASS``, ``scan shift:
PASS``, ``mutant proofs: PASS, 7 of 7 checks as expected``, the floorplan
check on the final database with all items passing). runs/signoff.csv is
this run's record. The worst hold path is now a port input, ``ascan_data[20]``
to ``u_kasai_front/u_ascan_input.input_data[20]``, at +6.0 ps at FF in both
modes, where the ECO stage read +7.1 ps.

===================================  =====================  =====================  =====================
Figure                               Route-12               Route-13               Route-14
===================================  =====================  =====================  =====================
Setup at SS (func)                   +6.4 ps                +5.3 ps                +8.5 ps
Hold at FF (func / shift)            +7.6 / +7.6 ps         +7.2 / -3.1 ps         +6.0 / +6.0 ps
Clock-pin slew at TT                 62.8 ps (fails)        43.0 ps                44.6 ps
core_clk arrival, SS / FF            337.8 / 217.9 ps       334.0 / 216.4 ps       335.0 / 217.0 ps
Clock power / total                  7.70 / 66.91 mW        7.63 / 66.82 mW        7.63 / 66.83 mW
Static drop VDD / VSS                0.68% / 0.73%          0.68% / 0.73%          0.68% / 0.73%
SLVT cells                           not read               1,618 (1.3%)           2,064 (1.7%)
RVT swaps                            26                     53                     62
Hold cells (register, scan, macro)   7,219                  7,401 (3,471, 1,697,   7,407 (3,471, 1,697,
                                                            2,084)                 2,084); 155 on port
                                                                                   inputs
Wire length                          933,122 um             939,147 um             939,237 um
Abstract against release 1.1         4 pins moved           equal                  equal
rtl check                            passes                 fails                  fails (pending, tool)
===================================  =====================  =====================  =====================

Route-14's databases were not rebuilt from a clean checkout: its stages up
to the scan flops' stitching are route-13's, and route-13's synthesis and
floorplan are route-12's, whose inputs have not changed since.

.. image:: layout_route_14.png

The picture is route-14's final database, written by ``make picture
PICTURE_ODB=build/flow/final.odb``, supply nets hidden.
