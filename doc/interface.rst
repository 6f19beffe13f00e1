Essence-M13 slice interface
===========================

This is what the slice shows at its ports and registers. Every port is
synchronous to the clock named in its row, and every reset is active low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``drop_data[7:0]``
     - in
     - ``clk``
     - drop-bus byte of the STS-3
   * - ``drop_par``
     - in
     - ``clk``
     - odd parity over ``drop_data``
   * - ``drop_spe``
     - in
     - ``clk``
     - the byte belongs to an STS-1 SPE
   * - ``drop_c1j1v1``
     - in
     - ``clk``
     - C1 marker (``drop_spe`` low), J1 or V1 marker (``drop_spe`` high)
   * - ``drop_valid``
     - in
     - ``clk``
     - the byte is valid, one cycle in seven
   * - ``ds3_N_req`` (N = 1 to 3)
     - in
     - ``clk``
     - the mapper asks for the next byte of DS3 N
   * - ``ds3_N_strobe``
     - out
     - ``clk``
     - ``ds3_N_data`` holds the requested byte in this cycle
   * - ``ds3_N_data[7:0]``
     - out
     - ``clk``
     - DS3 byte, bit 7 sent first
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock (136.08 MHz) and reset
   * - ``pclk``, ``presetn``
     - in
     -
     - APB clock (50 MHz) and reset
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB3 response
   * - ``irq``
     - out
     - ``pclk``
     - interrupt, high while an enabled status bit is set
   * - ``scan_mode``, ``scan_en``
     - in
     -
     - test mode and scan shift enable, 0 in normal operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - eight scan chains

Drop bus
--------

``drop_valid`` is high for exactly one cycle in seven and every other input is
sampled only with it. The byte order and markers are those of the chip's
telecom-bus spine: the STS-3 frame row by row, byte-interleaved over the three
STS-1s, with ``drop_spe`` high on SPE bytes and ``drop_c1j1v1`` on the first C1
byte of each frame, on each J1, and on SPE column 2 of row 1 in the first frame
of each VT superframe. The specification gives the position rules. A byte with
bad parity is used as received and counted.

DS3 ports
---------

A request is a single-cycle pulse on ``ds3_N_req``. The slice answers two cycles
later: ``ds3_N_strobe`` is high for exactly one cycle and ``ds3_N_data`` holds the
next byte of the DS3 in that cycle. Requests on one port must be at least 8
cycles apart. The bytes of each port follow on from each other with no gap, and
the first byte after the core reset starts an M-frame with X1 in bit 7.

A port gives no strobe while the core is in reset. After ``rst_n`` rises the
port ignores requests until its first byte is ready. Counting the first rising
edge of ``clk`` after ``rst_n`` rises as edge 1, a request sampled at edge 10 or
later is answered and an earlier one is ignored. An ignored request gets no
strobe and consumes no byte.

APB
---

The slave follows AMBA APB3. Every access takes at least one wait state:
``pready`` is low in the first access cycle. An access to a word held in the
register-file macro can wait longer, and the sweep after an APB reset holds
``pready`` low on every access until it is done (about 260 cycles of ``pclk``).
``pslverr`` is high with ``pready`` on a read or write of an unmapped address
and on a write to ``ID`` or ``STATUS``. A write to ``PARITY_COUNT``,
``VT_STAT_LO`` or ``VT_STAT_HI`` clears and is no error. Reads of unmapped addresses return 0.
``paddr[1:0]`` is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D130100
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: core shadow loaded, 0 from a core reset until the last word of
       the replay has reached the core; bit 1: configuration words waiting to
       be sent
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0: alarm change; bit 1: pointer event; bit 2: elastic-store slip;
       bit 3: drop parity error
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable bit for each ``IRQ_STATUS`` bit
   * - 0x010
     - ``PARITY_COUNT``
     - RO, write clears
     - 0
     - drop-bus parity errors, 16 bits, saturating
   * - 0x040 + 4l (l = 0 to 2)
     - ``LANE_CFG``
     - RW
     - 0x001
     - DS3 ``l + 1``: bit 0 X bit, bit 1 FEAC enable, bits 7:2 FEAC code c5 to
       c0, bit 8 FEBE force
   * - 0x400 + 4t (t = 0 to 83)
     - ``VT_CFG``
     - RW
     - 0x001
     - tributary ``t``: bit 0 enable (0 sends DS1 AIS)
   * - 0x800 + 8t
     - ``VT_STAT_LO``
     - RO, write clears
     - 0
     - bit 0 LOP-V, bit 1 AIS-V, bits 15:8 NDF count, bits 31:16 slip count
   * - 0x804 + 8t
     - ``VT_STAT_HI``
     - RO, write clears
     - 0
     - bits 15:0 increment count, bits 31:16 decrement count

Tributary ``t`` is VT ``t mod 28`` of STS-1 ``t / 28 + 1`` and DS1 ``t mod 28``
of DS3 ``t / 28 + 1``. All counters saturate. A write of any value to
``VT_STAT_LO`` or ``VT_STAT_HI`` clears all four counters of the tributary and
keeps its alarm bits. Bits that the table does not list read 0.

``IRQ_STATUS`` bit 0 is set by an alarm report that changes the VT's stored
alarm bits, the report of every VT after either reset included. Bit 1 is set by
an increment, a decrement or an NDF. A pointer accepted from three candidates
is no pointer event. Bit 2 is set by a slip and bit 3 by a drop parity error.

Macro words: ``VT_CFG`` t is word t, ``LANE_CFG`` l is word 84 + l, and the
status of tributary t is word 128 + t (``VT_STAT_HI`` in bits 63:32).

A written configuration word is sent to the core when the sender reaches it.
The sender steps through the 87 configuration words one per ``pclk`` cycle, so
a single write with no other word waiting reaches the core within one pass of
the sender (about 90 ``pclk`` cycles) and a few cycles of each clock to cross.
Each word waiting ahead of it adds its own transfer. A ``VT_CFG`` word takes
effect when it arrives. ``LANE_CFG`` settings take effect from the next M-frame
(X bit, FEBE force) or the next FEAC code word, M-frames 8 to 15 of the 16-frame
pattern (FEAC enable and code), so every M-frame carries one X value and equal
FEBE bits and every code word one code. Until its word has arrived after a core
reset, a tributary sends AIS. A lane sends X = 1 with FEBE force off until the
M-frame after its word has arrived, and FEAC off until the code word after it.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Elastic-store word
     - port A writes the word that port B is about to read
     - the read waits one cycle and returns the written data
   * - Accumulator word
     - update of a DS1 and the next update
     - never meet: one update per slot, each written back at cycle 4 of 7
   * - Accumulator word
     - pointer event for a DS1 during its update
     - the event waits in its pending flag for the next update of that DS1
   * - Status word
     - event update and APB read of that word
     - the read waits with ``pready`` low until the write-back and returns the
       updated value
   * - Status word
     - event update and APB clear of that word
     - order of arrival. A clear that arrives during the update waits for its
       write-back and then clears, so that event's counts are cleared too. An
       event that arrives after the clear counts from zero.
   * - Config word
     - APB write and the send of that word to the core
     - the sender reads the word when it sends, so the core always ends with the
       last value written
   * - Config word
     - APB write while a replay runs
     - the word is marked for sending. Its order against other words is free;
       the core ends with the last written value of every word.
   * - Register-file macro
     - APB access and an event or a sweep
     - the sweep and an event update already started go first; the APB access
       waits with ``pready`` low
   * - Event FIFO
     - full FIFO and new events
     - events wait in their pending flags; several events of one kind on one VT
       before its scan are counted once
   * - ``IRQ_STATUS``
     - W1C write and a new event setting the same bit
     - the bit stays set

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
   * - ``rst_n`` low
     - drop bus ignored, no DS3 strobe; APB keeps working and shows the last
       alarm state and counts, with ``STATUS`` bit 0 at 0
   * - ``rst_n`` released
     - DS3 requests ignored up to edge 9 of ``clk``; every DS1 sends AIS until its
       VT pointer is accepted, its configuration word has arrived and its store
       has filled to the centre; every configuration word is replayed from the
       first, each VT's alarm bits read LOP-V until its pointer is accepted,
       and ``STATUS`` bit 0 reads 0 until the replay's last word has reached
       the core
   * - ``presetn`` low
     - no APB transfer is accepted (``pready`` low); DS3 ports keep running
   * - ``presetn`` released
     - APB accesses wait with ``pready`` low until the sweep is done; alarm bits
       read true once the core's report has arrived; counters start at zero
