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
caught three of the earlier survivors. Six survive on this commit:

==========================  ===========================================================
Mutant                      State
==========================  ===========================================================
sram_256x128.v:18 (bank 2   argued equivalent: it adds reads only in idle cycles, and
enable stuck at 1)          both readers sample bank 2 three cycles after their own
                            request
mode_search.v:69            argued equivalent: ``mode_valid`` still needs group 3, which
(``four_valid``)            only a real search gives, and each search reloads from group 0
quality_queue.v:258 (bit 3  new with the re-pipelined queue; not yet analysed, needs a
of ``tail_entry``)          test or an argument
quality_queue.v:223         new; not yet analysed
(``append_ready_one``)
unwrapper.v:463             new; likely a rate-only difference (a head's word found
(``ready_head``)            later), which the bench bounds only by 3.5 cycles a pixel
unwrap_cache.v:220          new; not yet analysed
(``choice_first``)
==========================  ===========================================================

The two arguments were made by reading the RTL and the cases; neither is a
proof. The four unwrapper survivors are open weaknesses of the bench.

