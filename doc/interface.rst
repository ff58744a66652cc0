Interface
=========

This document gives what is seen at the ports and the ring registers of
``doppler_engine``. The processing that relates inputs to outputs is in the
specification. Times are in core_clk cycles unless stated.

Ports
-----

===================  ====  =====  ========  =====================================================
Port                 Dir   Width  Clock     Description
===================  ====  =====  ========  =====================================================
core_clk             in    1      -         core clock, 941 ps
ring_clk             in    1      -         ring clock, 10 ns
core_reset_n         in    1      async     core reset, active low, at least 100 ns
ring_reset_n         in    1      async     ring reset, active low, at least 100 ns
ascan_valid          in    1      core      beat valid
ascan_ready          out   1      core      beat accepted when both are high
ascan_data           in    48     core      {Q1, I1, Q0, I0}, 12-bit signed each
ascan_first          in    1      core      beat 0 of an A-scan
ascan_offset         in    10     core      band offset, with ascan_first
ascan_bscan_start    in    1      core      first A-scan of a B-scan, with ascan_first
ascan_bscan_end      in    1      core      last A-scan of a B-scan, with ascan_first
vel_valid            out   1      core      output beat valid
vel_ready            in    1      core      output beat taken when both are high
vel_phase            out   32     core      two unwrapped phases, 16-bit signed
vel_mask             out   2      core      mask bit of each phase
vel_first            out   1      core      first beat of a B-scan
vel_last             out   1      core      last beat of a B-scan
irq                  out   1      core      flow table ready, level
ring_in_valid        in    1      ring      ring word valid
ring_in_data         in    16     ring      ring word
ring_out_valid       out   1      ring      ring word valid
ring_out_data        out   16     ring      ring word
scan_enable          in    1      -         scan shift, and clock-gate test enable
scan_in              in    8      -         scan chain inputs
scan_out             out   8      -         scan chain outputs, 0 while scan_enable is low
===================  ====  =====  ========  =====================================================

Both streams follow the usual valid/ready rule: a transfer happens on a rising
edge where both are high, valid does not wait for ready, and the data holds while
valid is high and ready is low. No port accepts a transfer while its domain is in
reset.

``ascan_ready`` stays high within an A-scan, except after an early
``ascan_first``. When and for how long it is low between A-scans, and which
B-scan lengths never hold it at the line rate, are given in the specification
under Input stream, Flow control.

Register ring
-------------

The ring carries 16-bit words at ring_clk, with no back-pressure. A frame is two
valid words, a header and a data word. ``ring_in_valid`` may be low between frames
and between the two words of a frame. After a ring reset the first valid word is a
header. It comes at least three ring_clk periods after ``ring_reset_n`` rises,
and an earlier word may be dropped.

=======  ===============================================
Bits     Header field
=======  ===============================================
15:14    op: 0 write, 1 read, 2 read response, 3 write acknowledge
13:8     node
7:0      register address
=======  ===============================================

The engine is node 1. Every word goes out on ``ring_out_*`` exactly two ring_clk
cycles after it came in. A write or read frame for node 1 is changed on its way
through: a write updates the register and leaves as a write acknowledge with its
data unchanged, and a read leaves as a read response whose data word is the
register's value. The acknowledge or response keeps the node and address of the
header, and only op changes. Every other frame, and every response or
acknowledge, passes unchanged. A write to a read-only or unused address, and a
read of an unused address, is acknowledged or answered with data 0 and changes
nothing.

Registers
---------

=============  ====================  ======  ==========  =================================================
Address        Name                  Access  Reset       Description
=============  ====================  ======  ==========  =================================================
0x00           ID                    R       0x0D01      block identity and version
0x01           COMMIT                R/W     0           write: commit the set; read bit 0: commit busy
0x02           IRQ                   R/W     0           read bit 0: irq; write bit 0 = 1: clear irq
0x03           STATUS                R       0           bit 0 queue full seen, bit 1 clamp seen,
                                                         bit 2 input error seen (as last published)
0x04           FLOW_SEQUENCE         R       0           flow tables completed by the core, as last published
0x05           QUEUE_DROPS           R       0           as last published
0x06           CLAMP_COUNT           R       0           as last published
0x07           INPUT_ERRORS          R       0           as last published
0x08           QUALITY_FLOOR         R/W     1           bits 2:0
0x09           SPAN_COUNT            R/W     0           bits 4:0, 0 to 16; above 16 is taken as 16
0x10 + i       SPAN_COL_FIRST[i]     R/W     0           bits 11:0
0x20 + i       SPAN_COL_LAST[i]      R/W     0           bits 11:0
0x30 + i       SPAN_DEPTHS[i]        R/W     0           bits 7:0 first depth, bits 15:8 last depth
0x40 + i       SPAN_FACTOR[i]        R/W     0x4000      unsigned 2.14
0x80 + 2i      FLOW_HIGH[i]          R       0           bits 31:16 of flow[i]
0x81 + 2i      FLOW_LOW[i]           R       0           bits 15:0 of flow[i]
=============  ====================  ======  ==========  =================================================

Bit 0 of ``COMMIT`` reads 1 while a commit is held or in flight, and from a core
reset until the committed set has been sent to the core again, which follows
every core reset. Writable registers read back the value written, with unused
bits 0. The published registers (0x03 to 0x07 and the flow table) change
together, in one ring_clk cycle, when a flow table arrives from the core.
