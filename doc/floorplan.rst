Floorplan, clocks and power
===========================

Outline
-------

The core is a rectangle 1.5 times as tall as it is wide, sized for a starting
utilization of 56%:

.. code-block:: text

   core area   = (standard-cell area at synthesis + macro area) / 0.56
   core width  = sqrt(core area / 1.5), on the 0.054 um site grid
   core height = 1.5 * core width, on the 0.27 um row grid

The macros take 11,814 um\ :sup:`2` (six fakeram_256x128 of 16.72 by 84 um and
one fakeram7_2048x39 of 20.33 by 166.6 um). The outline was fixed at RTL freeze
from the synthesis of that commit, 15,083 um\ :sup:`2` of cells, with a margin
of 1.08 um between die and core. The floorplan stage sets this core and stops
if the synthesized area fills more than 56.5% of it, the floorplan check's
bound, since repairs of the RTL after the freeze add cells to a fixed outline:

=====  ====================  ============
Box    Width x height (um)   Area (um2)
=====  ====================  ============
Die    181.116 x 270.540     49,000
Core   178.956 x 268.380     48,028
=====  ====================  ============

The planned size of about 50,000 cells and 6,500 um\ :sup:`2` did not hold. The
synthesis at freeze has 113,878 cells: the unwrapper with its word cache,
24 queue chains in flip-flops and write ring (6,182 um\ :sup:`2`), the
control unit with four copies of the 904-bit register set (4,002 um\ :sup:`2`),
and the two Kasai lanes with one CORDIC iteration a stage (2,406 um\ :sup:`2`).
``HIST_BINS`` is 32, the value within 32 to 64 that comes nearest the estimate.

Macro placement
---------------

Every macro is upright. The fakeram pins are on the macro's west edge, so a
macro whose logic lies to its east is mirrored (MY) and one whose logic lies to
its west is placed R0.

=================  ===========  =============================================
Macro              Orientation  Place
=================  ===========  =============================================
u_line_buffer      MY           north-west corner, pins facing the lanes
u_delay_buffer     MY           south-west corner, pins facing the lanes
u_tile_bank2, 3    MY           pair 1, a column east of the lanes
u_tile_bank0, 1    R0           pair 0, a column facing pair 1 across the
                                unwrapper
u_queue            R0           north-east corner, pins facing the back of
                                pair 0 across a 10 um placement strip
=================  ===========  =============================================

The lanes run north to south between the line buffer and the delay buffer, with
the histogram at their south end. The widths of the lanes' region and the
unwrapper's region between the bank columns are set in proportion to the
synthesized areas of the Kasai front end (with its two buffers' wrappers) and the
unwrapper. The tile banks fill the north 170 um of their columns, and the south
band below them holds the bulk-phase unit, the tile store, the control unit and
the output path to the east edge. The queue's strip of 10 um between pair 0 and
the queue holds its port registers and hold buffers.

The lower bank of each column stands 2.16 um below the upper one. Abutted, the
lowest read-data pin of the upper bank on M4 lies too close to the lower
bank's obstruction for the router to reach it cleanly. The two macro halos of
1.08 um fill the channel, so it holds no row and carries only wires.

Pins
----

================================  ======  =====================================
Ports                             Edge    Layer
================================  ======  =====================================
ascan\_\*                         west    M4
vel\_\*, irq                      east    M4
ring\_\*, scan\_\*                south   M5
core_clk, ring_clk, resets        north   M5
================================  ======  =====================================

Clocks
------

``core_clk`` (941 ps in func, 10 ns in shift) and ``ring_clk`` (10 ns) are
asynchronous. Each unit gates its own clock through the kit's integrated clock
gate behind ``clock_gate``. The gates are open in reset, and ``scan_enable``
drives their test enables.

The tree is built after placement. Each clock gate is first moved to the
centre of the registers that it drives, so that its branch starts among its
sinks. The macros' clock pins are taken off the clock before the builder runs,
since it would give them a tree of their own that arrives well before the port
registers beside them. The builder puts a BUFx24 at the root and BUFx12f in the
tree, with tree buffers 100 um apart, and gathers the registers into leaf
clusters of up to 30 sinks within 40 um, each behind a BUFx16f. It adds no
dummy loads, which would only burn clock power.

Each macro then gets a leaf buffer of its own, a BUFx16f beside its clock pin,
fed from the net that feeds the leaf of its wrapper's port register nearest
the pin, so that the macro is clocked with that register. On a shared leaf the
macro's 25 fF pin at the end of a long wire takes the leaf's slew up to about
90 ps at SS. Every tree buffer is then sized to its load, the macro pins
included: BUFx12f below 25 fF, BUFx16f below 45 fF and BUFx24 above. BUFx12f is
faster than BUFx24 on a small net and takes a fifth of its power.

Every tree buffer and clock gate is put at least 6 um from the ends of its row
before legalizing, or at the middle of a row segment too short for that. At a
row end the followpin rails are fed from one side only, and the gap puts an M5
strap between the cell and the end. The legalizer can shift a few cells back
towards an end, and the stage reports how many.

The builder balances the gated branches against the free one only coarsely.
A leaf whose clock-pin slew exceeds 65 ps at SS (about 50 ps at TT, against the
limit of 60 ps) is split into groups of at most four sinks behind a BUFx4 each.
Delay buffers (BUFx2, about 18 ps each at SS) go ahead of each early clock gate
and then ahead of each early leaf driver, until every leaf lies within 44 ps
under the latest 99.5% of sinks at SS. Last, each port register whose arrival
lies more than 2.5% of the period from the mean arrival at all registers is
moved to a leaf of the same gated branch within 40 um whose arrival is nearer
the mean, since the port budgets count from that mean.

Timing budget
-------------

At SS (0.63 V, 100 C) the 941 ps period leaves about 800 ps for logic after
clock-to-output, setup, the 28 ps setup uncertainty and the 5% derate. The
macros have only a typical view and carry a 10% derate. Every macro has its
inputs and outputs registered beside its pins. The A-scan inputs have 376 ps
outside the block and the velocity outputs 470 ps, each counted from the mean
clock arrival at the port registers.

Power
-----

The grid has followpin rails on M1 and M2, straps on M5, and a mesh on M8 and
M9, which carry nothing else. Signals route on M2 to M7. The via stacks from
the M5 straps to the M8 straps keep four cut rows, since a stack across the
whole 1.6 um strap leaves an M6 landing 1.536 um tall, where the M6 rules allow
0.64 um across the preferred direction. Static drop is held to 2% on each rail, with 3 mW for each 256x128
macro and 4 mW for the queue.
