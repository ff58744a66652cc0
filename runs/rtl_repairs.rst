Repairs of the frozen RTL
=========================

Four faults of the RTL of commit c5a4050 broke rules of the specification at
the ports. Each has a case of the top-level bench that fails on that RTL and
passes on the repaired one. The bench was built with Verilator as in ``make
tile-cycles`` and run with the plusargs of design.json; the repaired RTL also
passes ``signoff run signoff/doppler_engine.toml --only design,bench`` (design
14 of 14, bench 16 of 16 items, 12 runs).

COMMIT during a core reset
--------------------------

``config_commit`` held a ``COMMIT`` while the core was in reset and copied
the writable registers into the committed copy only when the handshake
started, after the reset. Writes made in between landed in the committed set.
The committed copy now loads at the ``COMMIT`` write, or, where a transfer is
in flight, on the edge after its acknowledge returns, also during a core
reset. Only the request toggle waits for the reset to end. The copy still
holds from each toggle until its acknowledge returns, as the crossing needs.
At the rated clocks a transfer ends within three ring_clk edges of its start,
which is no later than the data word of the next write frame, so every
``COMMIT`` takes the registers as they stood at its write. With core_clk much
slower than rated, a write frame could land before the copy of a ``COMMIT``
held behind a transfer. A held copy of the set would close that case, but its
904 flip-flops filled the fixed core to 56.8% at synthesis.

Case ``reset_commit`` on c5a4050 (set A committed 200 ns into a 360 ns core
reset, then ``QUALITY_FLOOR`` 0 and ``SPAN_COUNT`` 2 before the reset ends):

.. code-block:: text

   beat 0 (B-scan 0 ...) expected ... mask 11 ..., got phase ffdaffda mask 00

Set after a core reset
----------------------

``config_core`` let a B-scan enter as soon as the core reset ended, while the
pending copy still held the reset values, about 25 core cycles before the
committed set came back. A new ``set_wait`` holds ``entry_ok`` low from the
core reset until the pending copy loads, or until a ring reset reaches the
core. The ring domain now sends the set again after every core reset, with the
reset values where no ``COMMIT`` has been made since the ring reset, so the
wait always ends. The second part of ``reset_commit`` times a core reset in
the flush of an A-scan, so that the next B-scan's beat 0 waits at the port
and is taken two cycles after the release. On c5a4050 that B-scan came out
with floor 1 and no spans (``mask 00`` where the model masks).

Unwrap rate
-----------

See runs/unwrap_rate.rst. Case ``full_queue`` on c5a4050:

.. code-block:: text

   B-scan 0 tile 0 took 14897 cycles from its last input beat to its first output beat, limit 14486
   ascan_ready low 14348 cycles at the start of B-scan 1, limit 14000

Close of a B-scan without a column
----------------------------------

A B-scan of one A-scan sent a close marker down the front end, where it
waited in bulk_removal behind the columns of earlier B-scans, and the band
cropper's ``bscan_empty`` raised ``entry_ok`` only when the marker reached it.
Such a B-scan now sends no marker. When a new start ends it, the new A-scan is
admitted with its first beat, since the wait still open is the empty B-scan's
own. When it ends by its own ``ascan_bscan_end``, the front end pulses
``bscan_empty`` in that A-scan's flush. Only B-scans with a column now send
closes, and at most two of them can wait in bulk_removal's event queue with at
most eight columns, ten entries of its fifteen. Cases ``full_queue`` and
``close_held`` on c5a4050:

.. code-block:: text

   ascan_ready low 30 cycles at the start of B-scan 3, which may wait only for held output (0 cycles)
   close_held: ascan_ready low 4089 cycles at the start of B-scan 2, which may wait only for held output (3191 cycles)

On the repaired RTL both waits are 0 cycles (2 of them with an output beat
held in ``close_held``).

Area
----

The repairs add cells to the outline fixed at the freeze. The floorplan stage
stopped at its former bound of 0.1% over the 56% start: the held commit copy
gave 56.8% and a 14-line word cache 57.1%. It now stops at the floorplan
check's bound of 56.5%.
