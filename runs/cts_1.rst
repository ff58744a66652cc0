cts-1 to cts-3: the clock tree, the chains and hold
===================================================

All three start from the placed database of the flow's run of 22 December
(the RTL of commit 27dcb3b, setup repaired at placement, WNS -974 ps) and leave
setup unrepaired, so that only the tree, the chains and hold are compared.
They ran at four or eight threads.

cts-1. The chains were stitched by location before the tree, in serpentine
bands of 10 um, and the tree was built with ``clock_tree_synthesis`` on BUFx12
and the macros hung on the register tree afterwards. Hold was then repaired in
the functional constraints and again in shift mode.

.. code-block:: text

   0 |  0 |     0 | 0 | +0.0% | -121.136 | -108098.430 | u_tile_bank3.u_macro/wd_in[114]
   final | 0 | 18873 | 0 | +4.5% | -69.687 | -10493.347 | u_tile_bank3.u_macro/wd_in[101]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Two faults showed. Tile bank 3's macro was hung on the leaf of the nearest
flop to its origin, which was a front-end register on another leaf, so its
clock arrived 72 ps after its own port registers' and 9,345 endpoints started
with a hold miss. Shift mode also left every register behind a clock gate
untimed, because OpenSTA passes no edge through an ICG whose SE is held at 1,
and it flagged 23,064 unconstrained endpoints. The shift-mode repair then saw
only the ungated chains (2,834 more buffers). The scan_enable net reached all
19,321 flops from one BUFx4, because every stage before it held the port
constant.

cts-2 took the macro's leaf from its own wrapper's port register nearest to
its clock pin and added ``-balance_levels``. The tree was unchanged (the same
43 delay buffers at the root), and hold repair still needed 16,932 buffers.
Counting what the buffers drive showed 5,291 of the repaired endpoints on SI
pins: neighbours on a chain sat on different leaves, and on different gated
branches, whose arrival differs by up to 300 ps.

cts-3 is the flow as committed. The tree is built first, the chains are then
stitched leaf by leaf (leaves in serpentine order of their centres, each walked
nearest first), and hold is repaired once, in a constraint set that leaves
scan_enable free (``scan_free.sdc``), so that the functional paths, the chains
and the gated registers are all seen. ``repair_design`` in that stage builds the
scan_enable tree (342 buffers on 10 nets).

=====  ============================  ===========  ===============  ===================
Run    Chains                        Hold misses  Hold buffers     Design area (um2)
=====  ============================  ===========  ===============  ===================
cts-1  by location, before the tree  9,351        18,873 + 2,834   32,120 (65%)
cts-2  by location, before the tree  9,345        16,932           31,772 (64%)
cts-3  by leaf, after the tree       5,109        10,966           31,484 (64%)
=====  ============================  ===========  ===============  ===================

In cts-3 the repaired endpoints split into 810 SI pins, 1,188 D pins, 1,132
inverters on register-to-register copies, and the macros' inputs, whose Liberty
asks 50 ps of hold. Hold at FF ended at +7.2 ps with the 10 ps margin.

``make clock-report`` on cts-3's database (estimated wires) gives 3,510 buffers
on core_clk and 508 on ring_clk. The flops' insertion runs from 482 to 595 ps
at SS (skew 112.4 ps, over the project's limit of 94.1 ps) and from 307 to
400 ps at FF (93.6 ps), and the macros arrive within that range (526 to
571 ps at SS). The tree builder's balancing put six BUFx12 delay buffers at
the root of the ungated branch to meet the deeper gated branches.

Not judged here: setup (unrepaired in all three), and routing, which started
from cts-1's database (run route-1).
