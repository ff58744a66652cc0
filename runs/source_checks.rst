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
added to ``samebin`` afterwards catches one of them (the run of
``--only design,bench,coverage,mutants`` with it passes, and five survive):

==========================  ===========================================================
Mutant                      State
==========================  ===========================================================
sram_256x128.v:18 (bank 2   argued equivalent: it adds reads only in idle cycles, and
enable stuck at 1)          both readers sample bank 2 three cycles after their own
                            request
mode_search.v:69            argued equivalent: ``mode_valid`` still needs group 3, which
(``four_valid``)            only a real search gives, and each search reloads from group 0
quality_queue.v:258 (bit 3  caught by ``samebin``: the mutant gives chain 4 (level 1) the
of ``tail_entry``)          tail of chain 12, so a level 1 entry is lost and its pixel
                            keeps a zero turn count. The case now has a quality 1 patch
                            with a steep ramp, whose next tile queues 45 level 1 entries.
quality_queue.v:223         argued equivalent: a seed is appended only in the seed phase,
(``append_ready_one``)      when the queue holds at most the 256 seeds since the tile's
                            clear, or in the scan phase, when the queue is empty, so
                            ``~need0 | room_one`` is always true when it is used
unwrapper.v:463             argued rate-only: the head goes to the line stage one cycle
(``ready_head``)            later, from the registered copy of the same found lines,
                            which are protected meanwhile. The workload's figure rises
                            from 3.2351 to 3.2959 cycles a pixel, within the budget.
unwrap_cache.v:220          argued rate-only: with no open line at or above the pointer,
(``choice_first``)          line 0 is chosen, open or not. A victim is checked against
                            protected, pending and hit lines in the cycle of its use and
                            a closed one waits, so only the replacement order changes.
                            The workload's figure goes from 3.2351 to 3.2302.
==========================  ===========================================================

The arguments were made by reading the RTL and the cases; none is a proof. The
figures of the two rate-only mutants come from the workload run of the mutant
bench. The bench holds the unwrapper's rate only to 3.5 cycles a pixel, so
neither can fail it.

