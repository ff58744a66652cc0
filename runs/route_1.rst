route-1 and netlist-1: first routing, and the sign-off netlist checks
=====================================================================

route-1 took cts-1's database (RTL of commit 27dcb3b, setup unrepaired, 22,000
hold buffers, 65% of the core) through ``make gds`` at eight threads, to learn
the routing's run time and memory before the re-pipelined RTL was ready.

Global routing on M2 to M7 ended without overflow after the extra iterations,
in about 25 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              673551        330531           49.07%             0 /  0 /  0
   M3             1222096        737797           60.37%             0 /  0 /  0
   M4             1136500        254556           22.40%             0 /  0 /  0
   M5             1254193        372608           29.71%             0 /  0 /  0
   M6             1034137         46276            4.47%             0 /  0 /  0
   M7             1064472         51898            4.88%             0 /  0 /  0
   Total          6384949       1793666           28.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1308365 um
   worst slack max -1080.5
   worst slack min -3.7

Detailed routing was stopped by hand in its second iteration, after 1 hour 10
minutes. The first iteration took 45 minutes and left 40,630 violations, and
the second ran at about 50 minutes an iteration. The router held 44 GB of the
machine's 47 GB, so nothing else could run beside it, and it could not end
within the session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40630.
   [INFO DRT-0267] cpu time = 05:21:49, elapsed time = 00:44:46, memory = 41844.37 (MB), peak = 43025.62 (MB)
   Completing 20% with 40630 violations.
   elapsed time = 00:10:02, memory = 43092.21 (MB).

Diagnosis. The demand sits on M2 and M3, and M6 and M7 carry under 5%, so the
violations crowd the lowest layers around the pins. The database also carried
twice the hold buffers of the committed flow (cts-3), and its setup was 1 ns
short, which is not a database worth routing. The next routing starts from the
re-pipelined RTL with setup near closure, after a global route that is judged
first. The adjustments on M2 and M3 are to be raised so that more of the
demand moves to M4 to M7, and detailed routing is to get an iteration limit,
so that a run that does not converge ends on its own.

netlist-1 ran sign-off's netlist checks on cts-3's database (tree built, chains
stitched, hold repaired, not routed), copied to the name that the
configuration reads, with ``-D flow=build/pass1c``:

=========  =======================================================================
Check      Result
=========  =======================================================================
structure  passes (no latch, loop, undriven net or multiple driver)
equiv      passes against that run's synthesized netlist, with scan_enable at 0
crossings  passes with the listed synchronizers, resets and qualified transfers
gatesim    all ten bench runs pass on the synthesized and on the final netlist,
           from three random starts and from all ones
rtl        fails, as expected: the RTL had been re-pipelined since that synthesis
=========  =======================================================================

Not run on a routed design: the timing groups with extracted parasitics,
placement, macros, grid, routing, antenna, power, IR drop, DRC and LVS.
