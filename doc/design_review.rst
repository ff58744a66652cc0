Design review
=============

The plan was reviewed against the requirements before design work began, and a
second time later by reading the plan and the requirements. Each row gives the
failing case as found, its severity, the fix taken in the specification, the
test or run that covers it, and its state: resolved, with the run that shows
it, or open, with the reason. "Source checks" is the run of the sign-off design,
bench, coverage and mutant checks in the run record "Source checks", section
"Survivors answered", in which every bench run passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 22 19 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - The kit's SRAM models OR each write into the stored word, so a line-buffer
       word written 0x0F0 and then 0x10F reads 0x1FF, and queued marks of tile
       *t* survive into tile *t* + 2.
     - high
     - Whole-word models of both macros (tb/models) are used in every simulation
       and named as the macros' models in the sign-off configuration.
     - Bench run ``twice`` (one depth written with different data over three
       A-scans); the workload's several tiles per pair.
     - Resolved: ``twice`` and ``workload`` pass (source checks).
   * - DR-2
     - With one head a level the pop loop needs about 3.7 to 4 cycles a pixel,
       over the 3.5-cycle budget.
     - high
     - Two entries a level in flip-flops, a push eligible from the second pop
       after its own, forwarded queued marks, words fetched when an entry
       becomes head; sized from a cycle trace of the plan.
     - The unwrapper trace (3.2 cycles a pixel or fewer on a seeded and a
       speckled tile) and ``unwrap_cycles_per_pixel`` of the workload.
     - Resolved: the trace gives at most 3.134 cycles a pixel, the workload
       3.2351 (source checks), and each of its timed tiles matches the frozen
       RTL's count.
   * - DR-3
     - A 16-entry free-slot FIFO either deadlocks or loses slots, so the queue
       reports full near 1,060 live entries.
     - high
     - Free slots form a list linked through ``next``; a pop's first push reuses
       the popped slot.
     - Bench run ``queue``: a frontier that drains, refills and needs more than
       1,100 entries, then one that overflows 2,048.
     - Resolved: ``queue`` passes (source checks).
   * - DR-4
     - A short last tile lets the next B-scan's first column overwrite a pair
       still being unwrapped.
     - high
     - A free flag for each pair gates every cropper write; eight delay-buffer
       slots absorb the wait.
     - Bench run ``boundaries``: last tiles of one, three and eleven new columns,
       at the line rate and back to back.
     - Resolved: ``boundaries`` and ``boundaries_b2b`` pass (source checks).
   * - DR-5
     - A fully masked column leaves the next tile without a seed, and every
       later tile is masked.
     - high
     - A tile whose column 0 gives no seed is seeded from its best pixel.
     - Bench run ``darklayer`` (a fully masked A-scan inside a B-scan).
     - Resolved: ``darklayer`` passes (source checks).
   * - DR-6
     - Flops behind a closed clock gate miss the synchronous reset, leaving list
       state that can loop forever.
     - high
     - Every clock gate is open in reset; the histogram is cleared in reset.
     - Gate-level bench runs from random and all-ones starts; the four-state
       simulation after reset.
     - Resolved: every bench run passes from three random starts and from all
       ones on the synthesized and the final netlist (sign-off gatesim, runs
       route-3 and route-8), and ``make reset-xcheck`` passes in the RTL and its multiplexer
       form.
   * - DR-7
     - A reset of one domain alone creates or loses a configuration transfer,
       depending on toggle parity.
     - high
     - Resets cross as synchronized levels, handshakes realign in reset, the
       ring re-sends the committed set after a core reset.
     - Bench run ``resets``.
     - Resolved: ``resets`` passes (source checks).
   * - DR-8
     - The back end applies the next B-scan's settings to the last tile of the
       previous one.
     - medium
     - An entry copy per B-scan; each unit loads it when the B-scan's first tile
       reaches it.
     - Bench run ``boundaries`` (a commit between two B-scans that follow at
       once).
     - Resolved: ``boundaries`` passes (source checks).
   * - DR-9
     - One handshake per ring write cannot keep pace with the ring.
     - medium
     - Registers stay in the ring domain; one commit handshake moves the set.
     - Bench run ``ring`` (back-to-back writes, then a commit, read back).
     - Resolved: ``ring`` passes (source checks).
   * - DR-10
     - A 15-bit tile field cannot hold the turn range.
     - low
     - Store {1, k, phase}; clamp k to -4..3 and count.
     - Bench run ``darklayer`` (a phase ramp past four turns each way).
     - Resolved: ``darklayer`` passes with its clamp counts checked (source
       checks).
   * - DR-11
     - The queue does not fit its slot, and its pins have no room for port
       registers and hold buffers.
     - medium
     - A placement strip of about 10 um between the tile banks and the queue.
     - The floorplan check in CI and the macro and hold checks of sign-off.
     - Resolved: the floorplan check passes (runs place-2 and route-8), and
       the whole sign-off run of route-8 passes the macros, placement,
       routing and hold checks in both modes at every corner (hold +5.2 ps at
       FF).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 22 19 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R2-1
     - A commit between the unwrapper's load and the integrator's load gives one
       B-scan two settings.
     - medium
     - The entry copy is taken when the B-scan's first A-scan is accepted, and
       the next B-scan's first A-scan waits until both units have loaded it.
     - Bench run ``boundaries`` (a commit while the first tile of a B-scan is
       unwrapped).
     - Resolved: ``boundaries`` passes (source checks).
   * - R2-2
     - A dark layer across a tile leaves the pixels beyond it unqueued, and the
       loss repeats tile after tile.
     - high
     - When the queue empties, a scan in column order seeds the next unqueued
       pixel at or above the floor at k = 0, until the tile ends.
     - Bench run ``darklayer``.
     - Resolved: ``darklayer`` passes (source checks).
   * - R2-3
     - After a core reset in mid B-scan the input restarts at an arbitrary beat
       and the rest of the B-scan uses reset settings.
     - medium
     - After a core reset, beats are discarded until one with ``ascan_first`` and
       ``ascan_bscan_start``.
     - Bench run ``resets`` (a core reset in mid A-scan).
     - Resolved: ``resets`` passes (source checks).
   * - R2-4
     - An offset above 768 gives fewer than 256 band pixels and exposes stale
       delay-buffer words.
     - medium
     - Offsets above 768 are taken as 768 at the input.
     - Bench run ``malformed`` (offsets 768, 769 and 1,023).
     - Resolved: ``malformed`` passes (source checks).

Clock-tree plan of release 1.1
------------------------------

The plan for release 1.1 rebuilds the clock trees of release 1.0 with the RTL,
outline, macro places, pins and constraints unchanged. A review of that plan
by reading found the five faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 22 19 21

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - CT-1
     - A top whose tree was balanced to release 1.0's insertion clocks the
       block's neighbours about 100 ps late for a shorter tree at SS, which
       takes most of the slack of the A-scan inputs (94.3 ps) and of
       ``vel_ready`` (85.8 ps), and the ring outputs' hold at FF (27.9 ps) if
       the ring tree moves.
     - high
     - The integration check also times the new models with the outside
       registers at release 1.0's insertion and reports those slacks, and the
       integration notes state the change that the top must rebalance.
     - ``make integration-check`` on the release's views.
     - Closed on route-10's views: at release 1.0's insertion the A-scan
       inputs read -56.8 ps and ``vel_ready`` -53.7 ps of setup at SS, and the
       ring outputs -5.6 ps of hold at FF; the integration notes give the
       change of insertion at SS and FF that the top must follow. On release
       1.1's views (run eco-11): -72.1 ps, -62.3 ps and -5.4 ps.
   * - CT-2
     - Most hold buffers serve the macros' 50 ps hold, which no tree changes,
       so a hold target on all buffers cannot be met by the tree alone.
     - medium
     - The hold repair is read by class (register to register, scan, port
       inputs, macro inputs), and the target on register and scan paths is
       judged apart from the macro inputs.
     - The reading of release 1.0's tree (run record clock-reading-1.0) and
       ``make clock-report`` on the new build.
     - Open. The reading found 4,166 of route-8's 9,372 hold buffers on macro
       inputs, 4.67 a pin. The constraints now set the macros' 10% check
       derate early as well as late, so their 50 ps hold check reads 55 ps;
       route-13 and route-14 take 2,084 hold cells on macro inputs for it. Route-10: 1,947 hold cells on macro inputs, 3,621
       register to register and 1,724 on scan (``make clock-report``).
       Release 1.1 (run eco-11): 1,817 on macro inputs, 3,425 register to
       register and 1,766 on scan; the register and scan target of at most
       2,405 stays open.
   * - CT-3
     - Route-8 read +7.7 ps of hold after repair with a 10 ps margin and
       -6.4 ps on the routed wires, a step of about 14 ps; a smaller margin
       for a shorter tree moves more of the repair to the routed ECO.
     - medium
     - The hold margin is set from that step and never below it.
     - Hold repair in all (buffers and RVT swaps) from ``make clock-report`` and
       the ECO stage.
     - Closed for the hold repair in all, open for the margin. The hold stage
       repairs at 15 ps (commit 6ba3d8f). On route-10 it read +13.5 ps, the
       routed wires -7.1 ps before the ECO (a step of about 21 ps), which 106
       RVT swaps closed (route-8: 578). Sign-off then read +4.5 ps in the shift
       mode at FF, under release 1.0's +5.2 ps. Route-11 (ECO margin 7 ps)
       ended the ECO at +7.1 ps, but sign-off and a fresh session on its final
       database read +3.3 ps at FF on one scan link, because the ECO read
       its parasitics once for two corners and timed the fast corner without
       wires. Closed on run eco-11, release 1.1's build: the ECO reads its
       parasitics once for each corner (commit 445eb42), and rerun on
       route-11's routed database it swapped 62 cells to RVT and ended at
       +7.1 ps; the whole sign-off of that build (``--record`` and
       ``--release``) reads +7.1 ps of hold at FF in both modes
       (runs/release_1_1.rst). Route-13 missed by 3.1 ps in the shift mode
       on ``scan_in[2]``, whose path is a port buffer and one long wire: it
       read +20.1 ps at the hold stage and lost 21.5 ps to the routed wires,
       and no swap was left on it. The hold stage now repairs the scan
       inputs' paths to 20 ps over its margin (commit 82a88e1); route-14
       reads +6.0 ps at FF in both modes (runs/route_12.rst).
   * - CT-4
     - Leaves sized to the slew limit fail once a macro's 25 fF clock pin is
       hung on them after the tree is built.
     - high
     - The macros' leaves are sized with the macro pin counted.
     - Sign-off's clocks check on the final database (clock-pin slew at TT).
     - Open. Hung on a leaf of 30 sinks, a macro took that leaf to 88 ps at
       SS whatever its driver, so each macro now has a leaf buffer of its own
       beside its pin (run tree-1.1, t17: every clock pin under 47 ps at SS on
       the estimates). Closed: sign-off's clocks check passes on route-10,
       worst clock-pin slew 51.1 ps at TT, 0 of 19,530 pins over.
   * - CT-5
     - A rise of the block's static drop eats the share left to the top, which
       was set from release 1.0's figures.
     - medium
     - The static drop is held at or below release 1.0's on each rail.
     - Sign-off's ir check, func at TT, against VDD 0.73% and VSS 0.91%.
     - Failed on route-10: VDD 1.12%, VSS 1.03%. Clock cells of up to 40 uW
       crowd at row ends beside two macros, which the rails feed from one
       side. Closed on route-11, whose tree stage keeps every tree buffer and
       clock gate at least 6 um from the ends of its row (commit fcbf2a7):
       VDD 0.68%, VSS 0.73%, worst at a tile bank's macro on both rails.
