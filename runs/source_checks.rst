Source checks
=============

``signoff run signoff/doppler_engine.toml --only lock,design,bench,mutants,coverage``
on commit 85a8aa2:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 258 s
   figures: bench_ascan_samples_per_cycle=2 bench_unwrap_cycles_per_pixel=3.1992

The first mutant run, on commit 32fe4fa, stopped before drawing a mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload,case=workload of doppler_engine_tb
   does not pass on the RTL as Yosys reads it: BENCH FAIL watchdog: no progress for
   250000 cycles, case workload, input word 16897 of 49664

Yosys reported a driver conflict on the queue's level select, which it resolved
to the constant 7, so no pop ever took a lower level:

.. code-block:: text

   Warning: Driver-driver conflict for $procmux$10200_Y [0] between cell
   $procmux$10200.Y and constant 1'1 in doppler_engine: Resolved using constant.

The queue's ``chain_of`` function was static and was called from several
processes, and Yosys shares a static function's variables between them. Every
function in the RTL is now ``automatic``; the conflict is gone and the bench
passes on the RTL as Yosys reads it. The same fault would have been in the
synthesized netlist of place-1.

Mutant survivors on commit 85a8aa2, to be answered with better tests:
``magnitude_code.v`` (no case reaches code 15 in lane 1), ``unwrapper.v``
(``target0`` in the look-ahead find), ``sram_256x128.v`` (bank 2's enable stuck
at 1), ``mode_search.v`` (``four_valid`` clear), ``unwrapper.v`` (``t_to_l``),
``quality_queue.v`` (``spill_a`` in the write-slot choice), ``ascan_input.v``
(``head_emit`` in ``ascan_reserve``) and ``band_cropper.v`` (the column-1 settle
condition).

Source checks on commit c5a4050 (re-pipelined front end and unwrapper, the
bench with the flow-control checks):

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 251 s
   figures: bench_bscan_wait_cycles=0 bench_ascan_samples_per_cycle=2 bench_unwrap_cycles_per_pixel=3.2351

The cases added for the code-15 lane, the long B-scans and the open B-scan
caught three of the earlier survivors. Six survived on c5a4050, and a patch
added to ``samebin`` afterwards caught one of them (``quality_queue.v:258``, bit
3 of ``tail_entry``: the mutant gave chain 4, level 1, the tail of chain 12, so a
level 1 entry was lost; the case now has a quality 1 patch with a steep ramp,
whose next tile queues 45 level 1 entries). Five survived that run, and two of
their arguments rested only on a reading of the RTL.

Survivors answered
------------------

The bench now holds each timed tile of the workload to the frozen RTL's cycle
count (``tests/cases/workload/tiles.hex``, written by ``make tile-cycles``), and
``make mutant-proofs`` checks the other three survivors formally and with unit
tests. ``signoff run signoff/doppler_engine.toml --only
design,bench,coverage,mutants`` on the working tree after commit ac6c387 (the
RTL of c5a4050, unchanged):

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        14 of 14 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 386 s
         note: survivor 25 (all): rtl/sram_256x128.v:18: u_tile_bank2.macro_enable stuck at 1
         note: survivor 90 (control): rtl/quality_queue.v:223: '~need0 | buffer_one | room_one'
               stuck at 1 in 'write_room & (~need0 | buffer_one | room_one)', in the logic of
               u_unwrapper.u_queue.append_ready_one
         note: survivor 101 (control): rtl/mode_search.v:69: u_bulk_phase.u_mode_search.read_valid
               stuck at 1 in 'four_valid <= 1'b0;', in the logic of u_bulk_phase.u_mode_search.four_valid
   figures: bench_bscan_wait_cycles=0 bench_ascan_samples_per_cycle=2 bench_unwrap_cycles_per_pixel=3.2351

Of all mutants 29 of 30 are caught and one was proved equivalent by sign-off,
and 18 of 20 control mutants are caught. The bench took 40 s against 28 s
before, with a detailed route running beside it. The workload now fails on both
rate-only mutants, each on every one of its six timed tiles but one:

====================  ======  ======  ======  ======  ======  ======
Tile (B-scan, tile)   0, 0    0, 1    1, 0    1, 1    2, 0    2, 1
====================  ======  ======  ======  ======  ======  ======
Frozen RTL            12,732  10,193  11,713  9,868   13,251  10,360
``ready_head``        12,910  11,531  12,115  10,041  13,500  11,655
``choice_first``      12,759  10,213  11,711  9,900   13,231  10,356
====================  ======  ======  ======  ======  ======  ======

The ``choice_first`` mutant is faster on three tiles and slower on three, so no
bound on the rate could catch it. As drawn, it marks a victim line found when no
line at all is open, and line 0 is then taken.

``make mutant-proofs`` (88 s, the queue's structural check the longest) and
``make mutant-proofs-bad`` (2 s):

.. code-block:: text

   mode_search_four_valid: equivalent (smtbmc yices, 2 s), as expected
   sram_256x128_enable_read: equivalent (smtbmc yices, 6 s), as expected
   sram_256x128_enable_hold: not equivalent (smtbmc yices, 2 s), as expected
   sram_256x128_enable_unit: original passes, mutant fails (0 s), as expected
   quality_queue_ready_one_structure: 6158 of 6159 signals proven equal from one start state,
     unproven: append_ready_one (88 s), as expected
   quality_queue_ready_one_seed: equivalent (smtbmc yices, 11 s), as expected
   quality_queue_ready_one_unit: original passes, mutant fails (4 s), as expected
   mutant proofs: PASS, 7 of 7 checks as expected in 88 s

   mode_search_early_valid: not equivalent (smtbmc yices, 1 s), expected equivalent
     failed: output_mode_valid

The first version of the ``mode_search`` miter had no lemmas. k-induction could
not close it, because a start held high keeps every group after the first
valid and lets the two copies' running best differ for ever in an unreachable
state. ``abc pdr`` proved it once in 165 s and ran past the script's 1,200 s
limit in a later run. Lemmas on the copies' pipeline registers now close it in 2 s.

==========================  ===========================================================
Mutant                      State
==========================  ===========================================================
sram_256x128.v:18 (bank 2   Not equivalent at the wrapper's output, and a listed miss of
enable stuck at 1)          the bench. The macro reads in every idle cycle, so read data
                            follows the address presented there instead of holding
                            until the next read returns, as the specification says
                            (proof ``sram_256x128_enable_hold``). The unit test
                            ``tb/unit/sram_256x128_hold_tb.v`` kills it. Read data
                            three cycles after every read is equal (proof
                            ``sram_256x128_enable_read``), and that is the only cycle
                            in which the readout and the unwrapper take a bank's data,
                            as read from their RTL, so no bench run can see it and
                            sign-off still lists it.
mode_search.v:69            Equivalent as its reader sees it (proof
(``four_valid``)            ``mode_search_four_valid``). ``search_select``, ``clear``
                            and ``mode_valid`` are equal in every cycle and ``mode``
                            whenever ``mode_valid`` is high. ``mode`` has no reset and its only
                            reader loads it on ``mode_valid``. Sign-off did not prove it,
                            so it stays a survivor.
quality_queue.v:223         Not equivalent at the queue's output, and a listed miss of
(``append_ready_one``)      the bench. With all 2,048 slots drawn and none returned, the
                            mutant is ready for one more entry, and the unit test
                            ``tb/unit/quality_queue_full_tb.v`` kills it. Every other
                            register and output is proved equal, and
                            ``append_ready_one`` is proved equal in every cycle in which
                            the unwrapper reads it, under the seed conditions that its
                            RTL gives (read, not proved), so no bench run can see it.
unwrapper.v:463             Caught by ``workload`` (tile times).
(``ready_head``)
unwrap_cache.v:220          Caught by ``workload`` (tile times).
(``choice_first``)
==========================  ===========================================================

The two listed misses stay survivors of the sign-off mutant check, which runs
only the top-level bench, and the bars pass with them. Not run here: the
sign-off gate-level runs with the new tile check, on the synthesized and the
final netlists.

Best pixel in each place of a word
----------------------------------

The band cropper finds the best pixel of each eight-pixel word with a tree: the
better pixel of each pair of places (``quality01`` to ``quality67`` in
``band_cropper.v``), then of each half, then of the word. With ``quality23``
declared ``[2:1]`` instead of ``[2:0]`` (line 237), the pair of places 2 and 3
loses the top bit of its quality. On commit a864b3b that fault passed all twelve
bench runs. Bench run ``twice`` now plays, after its first B-scan, eight
one-column B-scans whose best pixel is in place 0 to 7 of its word in turn
(Verification, Runs). ``model/make_cases.py`` checks, as it writes the case,
that each best pixel is where it is meant to be, that a tree which reads that
pixel's pair without its top bit picks another pixel, and that a seed there
changes the U of every pixel of the column. That check failed, as it must, on a
copy of the generator that put every B-scan's pixel in place 0, and on one
without the phase ramp.

Each fault below was built alone into the bench (Verilator, with sign-off's
options) and run with the twelve runs, on the cases of a864b3b and on ``twice``
as it is now:

====================  ===================================  =====================================
Fault in              a864b3b's cases                      ``twice`` now
``band_cropper.v``
====================  ===================================  =====================================
line 236,             the twelve runs pass                 fails: B-scan 1 (place 0), beat 0
``quality01 [2:1]``                                        expected 0074004c, got e074e04c
line 237,             the twelve runs pass                 fails: B-scan 3 (place 2), beat 0
``quality23 [2:1]``                                        expected 0074004c, got e074e04c
line 238,             the twelve runs pass                 fails: B-scan 5 (place 4), beat 0
``quality45 [2:1]``                                        expected 0074004c, got e074e04c
line 239,             ``workload`` fails on three tile     fails: B-scan 7 (place 6), beat 0
``quality67 [2:1]``   times, ``close_held`` on two beats   expected 0074004c, got e074e04c
                      and a flow table
====================  ===================================  =====================================

In each failing B-scan every U of the column is two turns (8,192) lower: the
seed moved from the pixel at band depth 40 + place to the quality 7 pixels at
depths 187 to 193. The other eleven runs' cases are those of a864b3b.

``signoff run signoff/doppler_engine.toml --only lock,design,bench,mutants,coverage``
on the working tree with the new ``twice`` (RTL unchanged since a864b3b):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 262 s
         note: survivor 24 (all): rtl/sram_256x128.v:18: u_tile_bank2.macro_enable stuck at 1
         note: survivor 90 (control): rtl/quality_queue.v:223: '~need0 | buffer_one | room_one'
               stuck at 1 in 'write_room & (~need0 | buffer_one | room_one)', in the logic of
               u_unwrapper.u_queue.append_ready_one
         note: survivor 101 (control): rtl/mode_search.v:69: u_bulk_phase.u_mode_search.read_valid
               stuck at 1 in 'four_valid <= 1'b0;', in the logic of u_bulk_phase.u_mode_search.four_valid
   figures: ... rtl_simulation_s=15.929 lines_percent=99.712 branches_percent=99.112
            mutants_percent=96.667 control_mutants_percent=90

``twice`` takes 65,807 cycles (49,590 before) and 0.7 s under Verilator. The
longest wait at a B-scan start over all runs is now 17,311 cycles, in
``twice``, where the first one-column B-scan follows a B-scan of 46 columns;
the bench holds it to the flow-control limits and it passes.

Not run with the new ``twice``: sign-off's gatesim check, which repeats every
run on the synthesis and final netlists (it needs a laid-out build; none was
made here).
