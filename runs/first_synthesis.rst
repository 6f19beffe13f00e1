First synthesis and the bit-buffer depth
========================================

The first synthesis of the whole RTL (slow corner, registers kept, clock gates
kept, delay cells barred) counted 47,689 cells with 10,616 registers, against
about 30,000 cells and 8,300 flops in the plan. The count is inside the limit of
the sign-off configuration (60,000 planned, 1.5 times that in the synthesized
netlist), so nothing was cut for the limit. The lanes were the largest surprise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis
     - After the lane rework (c4324fb)
   * - ``vt_demap``
     - 10,500
     - 6,562
     - 6,706
   * - ``es_lane`` with bit buffers and desynchronizer, each
     - 4,400
     - 10,038
     - 6,530
   * - 21 ``m12_mux``
     - 2,940
     - 3,005
     - 3,135
   * - 3 ``m23_mux``
     - 2,400
     - 700
     - 685
   * - register file, event collector and crossings
     - 3,400
     - 6,208
     - 6,221
   * - Total cells (registers)
     -
     - 47,689 (10,616)
     - 38,019 (10,247)

The lane rework put each DS1's store pointers behind a clock gate opened by its
write commit or refill fetch, shared one read-pointer incrementer and one lookup
multiplexer over the 28 DS1s, and shifted the bit buffer by whole bytes. That
took a lane from 10,038 to 6,530 cells at the same timing.

Bit-buffer depth
----------------

A step of 8 in ``BITBUF_DEPTH`` now moves about 8 cells per DS1, 700 cells on the
chip, not the 1,700 the plan expected. Depth 8 would come nearest 30,000 cells,
but it cannot hold the refill latency. At depth 8 a buffer asks for a byte only
when it is empty, and with all 28 DS1s of a lane asking at once the last one
waits up to 28 cycles for the round-robin, plus 3 cycles of read and up to 3 for
the shared lookup. Takes of one DS1 can come every 28 cycles, so it could run dry
and slip. At depth 16 a buffer asks with 8 bits left, which is at least 224
cycles of takes. We keep ``BITBUF_DEPTH = 16``, the smallest depth that holds
the refill in every case, with 38,019 cells at commit c4324fb.
