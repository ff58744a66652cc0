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
