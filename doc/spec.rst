Essence-M13 slice specification
===============================

The slice takes one STS-3 from the drop side of the chip's telecom-bus spine and
rebuilds its 84 VT1.5-mapped DS1s into three C-bit parity DS3s for the DS3
mapper. It demaps every VT1.5, writes the DS1 bits into an elastic store, reads
them out through a small bit buffer under the control of a desynchronizer, and
multiplexes them through 21 M12s and three M23s. Four slices cover the chip's
STS-12.

The block is one flat level in IHP SG13G2 with seven SRAM macros and 37,063
cells at synthesis, against the 30,000 that the plan estimated (see Size). The core clock ``clk`` runs at 136.08 MHz, seven times the
19.44 MHz SONET reference, and is closed at the slow corner (1.08 V, 125 C).
Configuration, alarms and counters sit behind a 32-bit APB3 port on ``pclk``
(50 MHz, asynchronous). Ports and registers are defined in the interface
specification (doc/interface.rst).

Standards cited as background:

- Telcordia GR-253-CORE, *SONET Transport Systems: Common Generic Criteria*,
  section 3 (frame, STS and VT pointers, VT1.5 asynchronous mapping).
- ITU-T G.707, *Network node interface for the synchronous digital hierarchy*,
  clause 8.2 (TU-1 pointer interpretation) and clause 10.1.4 (asynchronous
  mapping of 1544 kbit/s into VC-11).
- ANSI T1.107, *Digital Hierarchy - Formats Specifications*, sections on the
  DS2 M-frame, the DS3 M-frame and the C-bit parity application.

Rates and cycle budgets
-----------------------

Every figure below is in cycles of ``clk`` (7.348 ns).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rate
     - Cycles
   * - Drop byte (STS-3, 19.44 MB/s), one slot
     - one byte per slot
     - 7
   * - SONET frame (2,430 bytes, 125 us)
     - 8 kHz
     - 17,010
   * - VT superframe (4 frames, 500 us)
     - 2 kHz
     - 68,040
   * - Bytes of one VT1.5 in the drop stream
     - 108 per superframe
     - 630 on average, 87 slots (609 cycles) at the least
   * - DS1 bit
     - 1.544 Mb/s
     - 88.13
   * - DS2 bit in a C-bit parity DS3
     - 6.306272 Mb/s
     - 21.58
   * - DS3 byte on one port
     - 5.592 MB/s
     - 24.33 on average
   * - M12 frame (1,176 DS2 bits)
     - 186.48 us
     - 25,377
   * - DS3 M-frame (4,760 bits)
     - 106.40 us
     - 14,480

The DS2 rate follows from the C-bit parity format: every DS2 is stuffed in every
DS3 M-frame, so it gets 671 of the 4,760 bits, and 44.736 Mb/s x 671 / 4,760 is
6.306272 Mb/s. An M12 frame then lasts 1,176 / 6.306272 Mb/s = 186.48 us and
carries 288 bits of each DS1, or 287 when that DS1 is stuffed. The DS2 can
therefore carry a DS1 between 287 / 186.48 us = 1.539031 Mb/s and
288 / 186.48 us = 1.544393 Mb/s. That is +254.5 ppm above the nominal
1.544 Mb/s with a nominal DS3, and +234.6 ppm with the mapper's DS3 at -20 ppm.
A nominal DS1 is stuffed in 288 - 287.927 = 7.3% of its M12 frames.

A DS1 may be off by up to 130 ppm (GR-253-CORE, section on DS1 interfaces). At
+130 ppm on a DS3 at -20 ppm the stuffing headroom is
1.544393 Mb/s x (1 - 20 ppm) - 1.544 Mb/s x (1 + 130 ppm) = 161 b/s.

Drop receiver
-------------

The drop bus carries one byte of the byte-interleaved STS-3 in every slot:
``drop_valid`` is high for exactly one cycle in seven. The receiver registers the
bus at the pins, checks odd parity of ``drop_par`` over ``drop_data`` and counts
a parity error when it fails (the byte is still used).

Position tracking, for each STS-1 separately:

- ``drop_c1j1v1`` with ``drop_spe`` low marks the first C1 byte of the frame,
  which belongs to STS-1 number 1. From it the receiver numbers the STS-1s of
  successive valid bytes 1, 2, 3, 1, 2, 3 and so on.
- ``drop_spe`` is high on every SPE byte, so the STS pointer and its
  justifications are already resolved upstream. The receiver counts SPE bytes of
  each STS-1 in SPE columns 1 to 87 and rows 1 to 9.
- ``drop_c1j1v1`` with ``drop_spe`` high on an SPE byte whose previous SPE
  byte in the same STS-1 was unmarked marks J1: column and row restart at 1, wherever
  the count stood.
- ``drop_c1j1v1`` with ``drop_spe`` high in SPE column 2 of row 1, directly
  after J1, marks the V1 bytes: this frame is the first of the VT superframe.
  Without the marker, the superframe phase advances by one at each new SPE
  (below).
- A marker that directly follows another marker anywhere else is ignored.

V1 always directly follows J1, so it is never taken for J1. The receiver's
registers leave reset at edge 2 (cycle timing below), so the first drop byte
used is the one sampled at edge 3. Bytes sampled at edges 1 and 2 are not
checked for parity and their markers are not seen. After a core reset alone, a
parity error is counted in ``PARITY_COUNT`` and sets ``IRQ_STATUS`` bit 3 from
the byte sampled at edge 14: the event collector's parity count is held in the
crossing reset up to edge 18 (Resets, below), and an error that reaches it
before then is discarded. After reset the receiver has
seen no previous SPE byte, so a marker on the first SPE byte is not taken. When traffic starts just before a V1 row, J1 and V1 are both skipped,
and the next J1 is taken.

The superframe phase advances once for each SPE, as G.707's H4 sequence does.
A J1 that comes early, because upstream moved the STS pointer or cut an SPE
short, restarts the count at once, and the phase advances as after a full SPE.
The short superframes of the testbench (a J1 on every row) rely on this. The
VT bytes cut off are lost. When an SPE runs longer than 783 bytes, with no J1
after row 9, column 87 (as after a pointer jump to a later position), the count
wraps to row 1, column 1 and the phase advances there. The receiver keeps, for
each STS-1, whether its count has wrapped since the last J1. The late J1 ends
such a count: it restarts the count at row 1, column 1 and keeps the phase that
the wrap set, so the SPE that starts at the late J1 is the next frame of the
superframe. The bytes between the wrap and the late J1 are taken as the first
bytes of that frame, and a VT byte among them reaches its VT out of place; from
the late J1 on, every VT byte is in place. A count that wraps again before its
J1 advances the phase at each wrap, and the J1 keeps the phase of the last one.
Each VT's pointer interpreter treats a byte out of place as it treats any
other.

An STS-1 delivers VT bytes once both J1 and the V1 marker have been seen after
reset. The marked V1 byte is itself delivered, as V1 of VT 0. SPE column 1 carries the path overhead and columns 30 and 59 carry fixed
stuff. The other 84 columns hold the 28 VT1.5s, three columns each:

.. list-table::
   :header-rows: 1

   * - SPE column
     - VT number ``vt`` (0 to 27)
     - Block ``b``
   * - 2 to 29
     - column - 2
     - 0
   * - 31 to 58
     - column - 31
     - 1
   * - 60 to 87
     - column - 60
     - 2

The byte's position in the VT superframe is ``pos = 27 x frame + 3 x (row - 1) +
b``, with ``frame`` 0 to 3 from the superframe phase. Position 0 is V1, 27 is V2,
54 is V3 and 81 is V4. The tributary number is ``28 x sts + vt`` (0 to 83), with
``sts`` 0 to 2 for STS-1s 1 to 3.

VT demapper
-----------

The demapper handles one VT byte per slot and keeps about 40 bits of state for
each of the 84 VTs in clock-gated flops. Two bytes of one VT are at least 87
slots apart, so the read-modify-write of a VT's state never meets another for the
same VT.

Pointer interpretation
~~~~~~~~~~~~~~~~~~~~~~

V1 holds the new data flag (bits 7 to 4), the size bits (3 and 2, ``11`` for
VT1.5) and pointer bits 9 and 8. V2 holds pointer bits 7 to 0. The I bits are
pointer bits 9, 7, 5, 3 and 1, the D bits 8, 6, 4, 2 and 0. Each VT is in one of
three states, NORM, LOP (loss of pointer, LOP-V) and AIS (AIS-V). Reset puts every
VT in LOP. At V2 the received pair is classified:

.. list-table::
   :header-rows: 1

   * - Received V1 and V2
     - Outcome
   * - Both bytes 0xFF
     - AIS indication. Three in a row enter AIS from any state.
   * - NDF enabled (at least three of the four bits match 1001), size 11,
       pointer 0 to 103
     - The pointer is accepted at once (an NDF event) and the state becomes NORM.
   * - NDF normal (at least three bits match 0110), size 11, pointer equal to
       the active one, in NORM
     - No change.
   * - NDF normal, size 11, in NORM, at least three I bits inverted against
       the active pointer and at most two D bits
     - Increment: the byte after V3 carries no data in this superframe and
       the active pointer becomes one higher (103 wraps to 0) where the
       justification takes effect, below.
   * - NDF normal, size 11, in NORM, at least three D bits inverted and at most
       two I bits
     - Decrement: V3 carries data in this superframe and the active pointer
       becomes one lower (0 wraps to 103) where the justification takes
       effect, below.
   * - NDF normal, size 11, pointer 0 to 103 and different from the active one
       (in LOP or AIS no pointer is active, so every such pointer is a candidate)
     - A candidate. The same value three times in a row is accepted and the
       state becomes NORM.
   * - Anything else
     - Invalid.

Eight consecutive V2s that are neither the active pointer, a justification, an
accepted NDF nor an AIS indication put the VT in LOP. Accepting a pointer clears
the count. The spacing of justifications is not policed.

An increment or decrement classified at V2 takes effect later: an increment at
the byte after V3 and a decrement at V3, as below. A V2 that comes before then,
as when a late J1 repeats the first columns of a frame (Drop receiver, above),
is classified against the pointer as it stands, and its outcome replaces the
pending justification. A justification takes effect once: a V3 or byte after
V3 that a late J1 repeats after that is taken as in a superframe without one.

A pointer accepted at V2 applies from the byte that follows V2. The 104 bytes
from the byte after V2 onwards (V3 and V4 excluded, V1 and V2 of the next
superframe excluded) are the VC-11 frame positions ``q`` = 0 to 103, and V5 sits
at ``q`` equal to the pointer. In a superframe with a decrement, V3 is the byte
that would otherwise have been ``q`` = 26 and the pointer drops by one from the
byte after V3. In a superframe with an increment, the byte after V3 is skipped and
the pointer rises by one from the byte after it. The byte's offset from V5 is
``r = (q - pointer) mod 104``.

A VT in LOP or AIS sends DS1 AIS and holds its elastic store empty.

DS1 extraction
~~~~~~~~~~~~~~

The VC-11 frame carries the DS1 in the asynchronous mapping (G.707, clause
10.1.4):

.. list-table::
   :header-rows: 1

   * - Offset ``r``
     - Content
     - DS1 bits taken
   * - 0
     - V5
     - none
   * - 1
     - fixed stuff
     - none
   * - 2 to 25, 28 to 51, 54 to 77, 80 to 103
     - information bytes
     - all 8
   * - 26, 52, 78
     - J2, N2 (Z6), K4 (Z7)
     - none
   * - 27 and 53
     - C1 C2 O O O O I R
     - the I bit
   * - 79
     - C1 C2 R R R I S1 S2
     - I, then S1 if data, then S2 if data

Bits are taken from the most significant end of each byte first. A VC-11 frame
therefore carries 771 DS1 bits plus S1 and S2. S1 is data when at most one of the
three C1 copies (bit 7 of offsets 27, 53 and 79) is set, and stuff otherwise. S2
follows the three C2 copies (bit 6) alike. The overhead bytes V5, J2, N2 and K4
and the O bits are not processed.

Each VT byte gives up to 8 bits (1 to 3 at offset 79), which the demapper hands
to the lane of that STS-1 together with the pointer events of the slot. An
increment goes with the byte after V3, a decrement with V3, and an NDF and an
alarm change with V2. The desynchronizer and the counters both take them from
that byte.

Elastic store and bit buffers
-----------------------------

Each lane (one DS3, one STS-1) has its own two-port 256x32 bank with 8 words for
each of its 28 DS1s. DS1 ``k`` owns words ``8k`` to ``8k + 7``, 256 bits, and
bit ``p`` (0 to 255) of its store is bit ``31 - p mod 32`` of word
``8k + p / 32``. Port A writes each chunk at a bit-granular write pointer using
the bit mask, so a chunk that straddles two words takes two writes on successive
cycles. The read pointer counts nibbles of four bits. Port B reads the word that
holds the nibble at the read pointer, and the lane's one refill register keeps
that nibble for one cycle, so up to four nibbles of different DS1s are on their
way at once. Port B never reads the word that port A writes in the same cycle: an
address comparator holds the read for one cycle, because the macro has no
collision handling. The read pointer moves on when the read goes out, and the
macro reads in the next cycle, while a chunk looked up in that cycle or later
writes two cycles after its lookup at the earliest. A nibble on its way is
therefore read before any chunk that counts its place as free can write there.

Each DS1 has an output bit buffer of ``BITBUF_DEPTH`` flops (8), and no other
flop of the DS1 holds its bits between the store and the M12. Every depth from 8
to 24 can be built, and any other depth stops elaboration with an error. The
buffer is refilled one nibble at a time. A DS1 asks for a refill when all of
these hold:

- its buffer has room for a nibble, that is, at most ``BITBUF_DEPTH`` - 4 bits
  held;
- it has no refill in flight;
- its store holds at least one whole nibble.

A flush (a slip, LOP, AIS or a disabled VT) withdraws the DS1's request, and a
nibble of the DS1 already on its way is dropped when it returns. A refill
granted in the cycle of the flush, or granted earlier and still waiting for its
read, is withdrawn in the same way. Its read may still go out, but the DS1's
read pointer stays where it was and the nibble is dropped, so the DS1 restarts
with AIS and a slip is counted once.
A lane's refills are arbitrated round-robin, one read per cycle. The nibble is
loaded four cycles after its read goes out (read enable register, macro, macro
output register, refill register). The buffer is a shift register that moves up
by four places on each load, so it takes a nibble at any fill, and its data flops
change only on loads, behind one clock gate. The M12 takes the oldest bit,
selected by the count of bits held.

The store of a DS1 is empty after reset, after a slip, and while its VT is in LOP
or AIS or disabled. An empty DS1 sends all ones (DS1 AIS). Once the store holds
``ES_CENTRE`` = 128 bits, at the commit of the chunk that reaches it, the DS1
is running: it asks for its first nibble and carries data from that nibble on.
A chunk that would take the store above 256 bits, or a bit taken from an empty
bit buffer after the DS1's first nibble has landed, is a slip: the DS1 is
emptied, a slip event is counted, and it restarts from the centre. A start
never slips while its first nibble waits. A chunk whose DS1 is flushed between
its lookup and its commit is dropped, not written into the emptied store. The limit of 256 bits counts the store
alone, so a DS1 holds up to 256 + ``BITBUF_DEPTH`` bits before it overflows, and
the fill at which a chunk overflows depends on the depth and on how full the
buffer is at that moment.

The fill of a DS1 is the number of its bits in the store, in flight to the bit
buffer and in the bit buffer, which is the number of bits committed less the
number taken. A running DS1 whose first nibble lands before the same take gets
the same stuffing decisions and sends the same DS3 bits at every depth. The
first nibble lands 5 to 60 cycles after its request, and its read competes with
the other refills of the lane, so at another depth the first data bit can go
out up to two takes later. The DS1 then stays one or two bits behind, its fill
is as much higher, and its stuffing decisions can differ from those at the first
depth.

Refill latency
~~~~~~~~~~~~~~

The M23 steps at most one DS3 bit per cycle, every DS2 gets one bit in seven
steps and every DS1 one bit in four DS2 bits, so takes of one DS1 are at least
28 cycles apart. That rate is reached while the mapper requests every 8 cycles.
A running DS1 asks for a nibble while it still holds at least 4 bits, unless its
store has run dry. The first nibble of a start leaves it 4 bits, a take leaves it
``BITBUF_DEPTH`` - 4, and a nibble that lands within the bound below comes after
at most three takes and leaves it at least 5. The take that needs the new nibble
therefore comes at least 4 x 28 = 112 cycles after the request.

Port B is not free for refills in every cycle. In any three slots (21 cycles) it
loses:

- the two fill-sample cycles of each slot, 6 cycles;
- the lookup and the commit of the lane's one chunk, 2 cycles;
- reads held for an address collision, 2 cycles, since the second write of a
  chunk that straddles two words and the first write of the next chunk can both
  fall in the window.

At least 11 cycles in any 21 are therefore free. In any 55 cycles port B loses
at most 16 fill-sample cycles, 6 cycles of three chunks and 4 collision holds,
so at least 29 are free. The round-robin serves every waiting DS1 before any DS1
a second time, so a request waits for at most the 27 other DS1s of its lane.
Reads can go from the cycle after the grant, so the 28th read goes out within
55 cycles. With the cycle of the grant and the four cycles of the read, the
nibble is loaded at most 60 cycles after the request, which leaves 52 of the
112 cycles. Neither
figure depends on the depth, because a deeper buffer only asks with more bits
left, so the refill holds at every depth from 8 to 24.

The load on port B is light. At one take per 28 cycles each DS1 needs a nibble
every 112 cycles, so the 28 DS1s of a lane use at most a quarter of the cycles.

Desynchronizer
--------------

Each lane keeps, for each DS1, a leak accumulator ``L`` and a smoothed phase
``S`` in one 64-bit word of its 64x64 macro. Both are fixed point with 16
fraction bits, so one unit is 1/65,536 bit. An update of a running DS1 goes in
this order:

- An increment removes one byte from the VT, so the fill drops by 8 bits: ``L``
  falls by 8 bits. A decrement raises ``L`` by 8 bits. With both pending, or
  neither, ``L`` stays.
- ``L`` is held to plus and minus 64 bits and then moves towards zero by the
  leak step of 7 units. A value from -7 to 7 units becomes 0.
- The phase is ``fill - L``, and ``S`` follows it through a first-order low-pass
  filter. In units, with ``F`` = 65,536 x fill and ``L`` the value just found,
  the new ``S`` is ``S + floor((F - L - S) / 1024)``, rounded towards minus
  infinity.
- The stuff request flop of the DS1 is set when the new ``S`` is below 128 bits
  and cleared otherwise.

A DS1 that is not running (empty, or filling towards the centre after a start)
gets ``L = 0`` and ``S = F`` and its request is cleared, and a pointer event
taken by that update is lost.

A lane starts one update per slot of seven cycles, round-robin over its 28 DS1s,
so each DS1 is updated every 196 cycles (1.4403 us). The update reads the word at
cycle 0, captures it from the macro at the end of cycle 1, computes in cycles 2
and 3 and writes it back at cycle 4, inside the limit of five cycles. The next
read of the macro is at cycle 7, so a write always lands before the next read.
Pointer events of a DS1 wait in pending flags until its update. The macro is
swept to zero after the core reset.

The leak rate is set by the stuffing headroom. At the headroom corner above only
161 b/s of stuffing is spare, so an 8-bit step must leak out in no less than
8 / 161 = 50 ms or the fill is held away from the centre. With a step of
7/65,536 bit every 1.4403 us an 8-bit step takes
8 x 65,536 / 7 x 1.4403 us = 107.9 ms, twice that bound. The filter's time
constant is 1,024 updates, 1.47 ms, which smooths the byte-wise arrival of the
DS1 bits and the VT overhead gaps (about 16 bits peak to peak) while keeping the
fill within about 10 bits of the centre.

Cycle timing
~~~~~~~~~~~~

The stuff decisions depend on the exact cycle of every fill sample, so we give
the instants here. Edges are counted as in the interface specification: edge 1
is the first rising edge of ``clk`` after ``rst_n`` rises, and cycle ``n`` is
the cycle that follows edge ``n``. The core's registers leave reset at edge 2,
so cycle 2 is the first in which they compute. ``E`` is the edge at which a drop
byte is sampled.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Slot cycle ``k`` (0 to 6) of slot ``j`` (0, 1, 2 and so on)
     - 2 + 7j + k
   * - DS1 updated in slot ``j``
     - DS1 ``j`` mod 28. Slots 0 to 27 sweep the macro and read nothing.
   * - Fill and running state used by the update of slot ``j`` + 1
     - as they stand in slot cycle 6 of slot ``j``, or in slot cycle 5 when
       the lane's chunk lookup or commit takes slot cycle 6. Every VT byte of
       the lane's STS-1 has a lookup at E + 9. Only a chunk that writes bits to
       the store (it carries bits, its DS1 is in service and it does not
       overflow) has a commit, at E + 11
   * - Pointer event taken by the update of slot ``j``
     - its chunk in slot cycle 0 of slot ``j`` or earlier; one in slot cycle 1
       waits for the next update
   * - New stuff request of that DS1
     - from slot cycle 5 of slot ``j``
   * - Chunk of the drop byte in its lane: lookup, pointer event, and the VT's
       NORM, LOP or AIS state as the store sees it
     - E + 9. A DS1 whose VT enters LOP or AIS with that byte is empty from
       E + 10, and a take in E + 9 still takes a data bit
   * - The chunk's bits in the fill, or the DS1 emptied by its overflow
     - from E + 12
   * - DS3 bit built by the M23
     - every cycle in which its queue holds fewer than two whole bytes. An
       answered byte counts as queued until the edge that raises its strobe,
       so with two bytes queued the M23 builds no bit in the cycle after the
       edge that samples the request
   * - Next bit built by an M12
     - the cycle after the M23 took its last bit; every M12 builds its first
       bit in cycle 2
   * - DS1 bit taken by the M12
     - its build cycle, out of the fill from the next cycle; a take from an
       empty bit buffer sends a 1 and removes nothing
   * - Stuff decision of DS1 #i
     - request and running state in the build cycle of the M bit of subframe
       ``i``
   * - Refill grant
     - the cycle of the request, round robin from the DS1 after the one granted
       last
   * - Refill read
     - the first cycle after the grant with no chunk lookup, no commit, no fill
       sample (slot cycles 5 and 6) and no port A write due to the same word;
       the grant waits with it

The reference model follows these instants, and every bench run compares each
DS3 byte with it bit for bit, except bits that depend on a configuration word
that may still be crossing from the APB side.

What the ports show of this: the delay of a running DS1 through the slice,
counted in DS1 bits between the bit leaving in a DS3 byte and the newest bit of
that DS1 sent on the drop bus, is its fill plus up to 8 bits in flight. From
the first bit after its store started, and with no pointer activity, it stays
between 100 and 160 bits. A pointer step moves it by about 8 bits, which then
leak out at the leak rate. The fill takes several milliseconds to settle after a
start, so the step is not visible in a run of a few milliseconds. ``S`` starts
from the last fill before the start, up to one chunk below the centre, and trails
the fill while stuffing lifts it by about one bit per M-frame, so a DS1 is stuffed
in a run of M-frames after its start. The first M-frame after a start can be
left unstuffed when its stuff decision falls between the start and the DS1's
first running update, since the request is then still the one that the last
update before the start cleared. A pointer event in that time shows at the
ports only through the M-frame in which the stuffing first stops.

Headroom run
~~~~~~~~~~~~

The headroom run (``make model-headroom``) drives the reference model alone
through 2,000 superframes, 1.0 s of DS1 time, at both corners of the stuffing
range. DS3 1 runs at -20 ppm with its DS1s at +130 ppm, DS3 3 at +20 ppm with
its DS1s at -130 ppm, and DS3 2 is nominal with its DS1s spread over +-130 ppm.
From superframe 20 on, every DS1 takes bursts of ten pointer steps, one every
fourth superframe, with 400 quiet superframes between bursts. That is the
fastest a line steps, since after an increment or decrement the pointer must
stay for at least three frames (ITU-T G.707, clause 8, pointer generation),
which for a VT is three superframes. Ten steps are two more than ``L`` holds.
Decrements raise the fill and increments lower it, so the fast DS1s take
decrements and the slow ones increments, except every fourth DS1, which takes
the other direction. The fill is read at the desynchronizer's samples while the
DS1 runs, and the store alone after each commit.

.. list-table::
   :header-rows: 1

   * - DS1s
     - Steps
     - Lowest fill
     - Highest fill
     - Highest store
     - Slips
   * - 21 at +130 ppm on DS3 1
     - decrements
     - 106
     - 233
     - 228
     - 0
   * - 7 at +130 ppm on DS3 1
     - increments
     - 44
     - 149
     - 144
     - 0
   * - 28 over +-130 ppm on DS3 2
     - both
     - 44
     - 232
     - 226
     - 0
   * - 21 at -130 ppm on DS3 3
     - increments
     - 44
     - 149
     - 144
     - 0
   * - 7 at -130 ppm on DS3 3
     - decrements
     - 107
     - 232
     - 227
     - 0

No DS1 slipped. A burst of decrements raises the fill by up to 105 bits above
the centre and a burst of increments lowers it by up to 84, at either rate
corner, so the store keeps 28 bits in hand at the top and the fill 44 at the
bottom. The run takes about 70 s. With DS1s at +1,000 ppm, beyond what a DS2
carries, the same run slips within 300 superframes, and
``make model-headroom-fault`` requires that.

M12 multiplexer
---------------

Seven M12s per lane each multiplex four DS1s into a DS2. DS2 ``n`` (0 to 6) of a
lane carries DS1s ``4n`` to ``4n + 3`` as its DS1 #1 to #4. The 1,176-bit
M-frame has four subframes of six 49-bit blocks, and each block starts with an
overhead bit followed by 48 information bits that take DS1 #1, #2, #3 and #4 in
turn:

.. list-table::
   :header-rows: 1

   * - Block of subframe ``i``
     - Overhead bit
   * - 1
     - M bit: 0, 1, 1, 1 in subframes 1 to 4
   * - 2
     - C bit of DS1 #i
   * - 3
     - F0 = 0
   * - 4
     - C bit of DS1 #i
   * - 5
     - C bit of DS1 #i
   * - 6
     - F1 = 1

The M12 samples the stuff request of DS1 #i once, at the M bit of subframe
``i``, ahead of that DS1's first C bit. The one sample sets all three C bits
(111 for stuff, 000 for none) and the use of the stuff slot, the first DS1 #i
position after F1 in subframe ``i``. A stuffed slot carries 0 on the line, for
DS1 #2 and #4 as well, and takes no DS1 bit. The data bits of DS1 #2 and #4
are inverted. A DS1 thus gives 288 bits per M-frame, or 287
when stuffed.

Because the request flop can change every 196 cycles while C1 of a DS1 is sent
about 4,300 cycles before its stuff slot, a request sampled later than the first
C bit could disagree with C bits already sent. Sampling once prevents that.

A DS1 whose store is not running (empty, or filling towards the centre after a
start) sends all ones, and its request has no fill to follow. Holding the
request off would send the all-ones DS1 at 288 bits per M-frame, 254.7 ppm
fast, and an empty store read as a low phase would stuff every M-frame, 3,218
ppm slow. Both lie outside the 130 ppm that equipment downstream locks to. The
M12 therefore takes the decision of such a DS1 from a fixed pattern: it is
stuffed in the M-frames whose number modulo 41 is 0, 14 or 27, counting the
M12's M-frames from the core reset with the first as number 0. The all-ones
DS1 then leaves at (288 - 3/41) bits per 186.481 us, 1.544001 Mb/s (+0.5 ppm).
When the store starts, its accumulator word already holds ``L = 0`` and
``S = fill``, so the request takes over from the centre.

M23 multiplexer
---------------

One M23 per lane multiplexes its seven DS2s into a C-bit parity DS3. The
4,760-bit M-frame has seven subframes of eight 85-bit blocks. Each block starts
with an overhead bit followed by 84 information bits that take DS2 1 to 7 in
turn. The overhead bits of subframe ``s`` in order are X, F1, C, F2, C, F3, C, F4
for subframes 1 and 2, with P in place of X in subframes 3 and 4 and M in
subframes 5 to 7. The values sent:

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
   * - X1, X2
     - the lane's X bit (1, or 0 to send RDI), both from one copy
   * - P1, P2
     - parity of all 4,704 information bits of the previous M-frame, 1 when
       odd; 0 in the first M-frame after reset
   * - M1, M2, M3
     - 0, 1, 0
   * - F1, F2, F3, F4
     - 1, 0, 0, 1
   * - C bits of subframe 1
     - AIC = 1, Na = 1, FEAC
   * - C bits of subframe 2
     - 1, 1, 1
   * - C bits of subframe 3
     - CP bits, equal to P
   * - C bits of subframe 4
     - FEBE: 1, 1, 1, or 0, 0, 0 when the lane's FEBE force bit is set
   * - C bits of subframes 5 to 7
     - 1, 1, 1 (the data link is idle)

C-bit parity stuffs at every opportunity: the first DS2 ``j`` position after F4
in subframe ``j`` carries 0 and takes no DS2 bit in every M-frame, so each DS2
gives 671 bits per M-frame.

FEAC: with the lane's FEAC enable bit clear, the FEAC bit is 1. With it set,
successive M-frames send the 16-bit pattern 1, 1, 1, 1, 1, 1, 1, 1, 0, c0, c1,
c2, c3, c4, c5, 0 over and over, where c5 to c0 is the lane's FEAC code. The
pattern position is a count of M-frames from the core reset, so the first
pattern bit goes out in M-frames whose number is a multiple of 16.

The lane's settings reach the core's shadow register in any cycle, so the M23
takes a copy of them where each field starts and builds the whole field from
it. X and FEBE force are copied as the last bit of an M-frame is built and
apply to the next M-frame. FEAC enable and code are copied in the same way at
the end of M-frame 7 of the pattern and apply from the code word (M-frames 8 to
15) to the end of the pattern. A changed setting therefore takes effect from the
next M-frame (X, FEBE) or the next code word (FEAC). After a core reset the
copies hold the lane's reset value (X = 1, FEAC and FEBE force off) until the
first such copy is taken.

The M23 builds its DS3 one bit per cycle into a queue of two bytes and answers
each request with the byte at the head of the queue. Bit 7 of each byte is sent
first, and the first byte after reset starts the first M-frame with X1.

Register file and crossings
---------------------------

The register file on ``pclk`` holds the per-VT configuration, alarms and
counters in one 256x64 macro (word map in the interface specification).

- Events: the core keeps a pending flag of each kind (increment, decrement, NDF,
  slip, alarm change) for every VT and a drop parity flag. A scanner takes the
  pending flags of one VT at a time into an event word with the VT's present
  alarm state, and writes it to a 16-entry asynchronous FIFO with Gray-coded
  pointers. The register file pops one word at a time and applies it to the VT's
  status word as one uninterrupted read-modify-write.
- Configuration: a config word reaches the core through a request and
  acknowledge handshake into shadow flops. Each transfer carries the word's
  address, 9 data bits and a flag for the last word of a full replay.

The FIFO is not sized for bursts. With the three STS-1s aligned, the V2s of all
84 VTs fall in 84 consecutive slots, so a path failure or recovery raises 84
alarm changes within 4.3 us, and nothing drains during the 5.1 us sweep after an
APB reset. These wait in the pending flags, one of each kind per VT, while the
FIFO is full, and the scanner sends each VT's present alarm state once there is
room. A VT has at most one pointer justification per 500 us superframe, far
longer than any stall of the scanner, so no counted event merges with another.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted
asynchronously and released by a reset synchronizer of its own domain. Each
crossing (the event FIFO and the configuration handshake) is reset as a unit,
and its data registers have no reset. Each side of a crossing is reset:

- by its own domain's reset, asserted at once;
- by the other domain's reset, which arrives as a level through a two-flop
  synchronizer and is therefore asserted and released on an edge of this side's
  own clock.

The second rule keeps a reset of one domain from clearing a register of the
other domain between that domain's clock edges, where the event engine, the
register-file macro or the core could capture a half-changed value. The core's
level stays low for 16 ``clk`` cycles (118 ns) after the core reset ends, so the
APB side sees even the shortest core reset, and it has cleared its side of the
crossings within three ``pclk`` edges (60 ns), before the core side leaves
reset. The APB level stays low for two ``pclk`` cycles after the APB reset
ends, which is five ``clk`` cycles. Pointers, toggles and the shadow-unloaded
level pass a synchronizer and one more register on the way across, one stage
more than the reset level, so after a reset of one side the clear of the other
side always arrives before a pointer or toggle that the reset has changed.

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - Core reset alone
     - The drop bus is ignored and the DS3 ports give no strobe. Every VT starts
       in LOP, every store is empty and every shadow word is unloaded, so every
       DS1 sends AIS. The core's shadow-unloaded level is set. The APB side keeps
       running. Its side of the crossings is held in reset for at least six
       ``pclk`` cycles, which takes its copy of the level low, so it always sees
       the level rise again and replays every configuration word from the
       first. The last word of the replay clears the level. ``STATUS`` bit 0
       reads 0 from the crossing reset until that clear has crossed back,
       because the APB side counts the shadow as unloaded until its five-cycle
       hold-off after the crossing reset has ended. After the crossing
       leaves reset the core reports the alarm state of every VT (LOP, since
       every VT restarts there), and every later change, so the alarm bits are
       true again once the pointers are accepted.
   * - APB reset alone
     - No APB transfer is accepted. The core keeps running on its shadow values
       and discards its pending events. When the reset ends, the register file
       sweeps its macro to the reset values with ``pready`` low, replays every
       configuration word, and the core reports the alarm state of every VT, so
       the alarm bits read back true. Counters restart from zero.
   * - Core reset during a replay, or just after its last word
     - Words already sent are lost with the shadow. The APB side of the
       crossings is reset as above, sees the level rise again and replays from
       the first word.
   * - Events during a crossing reset
     - Pending events and words in the FIFO are discarded. The alarm state of
       every VT is sent again after the reset, and counters lose at most the
       events of the reset itself.
   * - APB write during a replay
     - The write marks its word for sending. The sender reads the macro when it
       sends, so a newer value is never overtaken by an older one.

After the crossing leaves reset its APB side waits five cycles before the first
transfer, so the register file always sees the level rise before a replay's last
word can clear it.

Modes, clocks and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Clocks
   * - ``func``
     - 0, 0
     - ``clk`` 7.348 ns, ``pclk`` 20 ns, asynchronous
   * - ``shift``
     - 1, 1
     - both 40 ns from the tester, in phase

- ``clk`` and ``pclk`` each have one tree from their pin. Every register bank
  that loads on fewer than half the cycles sits behind a clock gate
  (``sg13g2_slgcp_1`` behind ``clock_gate``), whose enable is the bank's own
  load condition, so the bank loads on every edge of its gated clock.
  ``scan_en`` drives the test enable and opens every gate in shift. Resets stay
  asynchronous and act with the gate closed. The banks left on the free clock
  load on most cycles (valid flags, the slot counter of each desynchronizer,
  the event scanner), sample a port every cycle (drop bus, DS3 requests), or
  belong to a synchronizer or a reset synchronizer.
- The macro clock pins run about 0.8 ns ahead of the registers that drive and
  capture them at the slow corner. The clock tree balances the registers alone,
  and each macro's clock pins hang on a branch of their own, built to that lead
  after the tree. The lead is checked at the slow and fast corners after clock
  tree synthesis, before hold repair. The macros sample their inputs about 1 ns
  after the clock pin (input hold 1.0 ns at the slow corner, 0.38 ns at the
  fast), so an early macro clock meets input hold without delay-cell pads, which
  the kit update withdraws. The read path pays the same 0.8 ns: data leaves the
  macro 5.15 to 5.4 ns after its clock and goes straight to a capture flop, which
  leaves about 1 ns after uncertainty and derates.
- Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold`` in ``func`` only. In ``shift`` the two clocks are
  timed as related, with hold on every chain link.
- Full scan in eight chains balanced to within one flop, stitched by placement.
  Every change of clock along a chain gets a lockup latch, and no chain ends on a
  synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers.

Size
----

Synthesis at the slow corner counts the cells by unit. The figures below come
from ``make synth-depths`` at commit 32fc0a6, which synthesizes the same RTL at
each ``BITBUF_DEPTH``. Units stay modules in synthesis, but logic is optimized
across their borders, so the head multiplexer of the bit buffers is partly
counted in the M12s and at the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Depth 8
     - Depth 16
     - Depth 24
   * - ``drop_rx``
     - 800
     - 549
     - 553
     - 554
   * - ``vt_demap``
     - 10,500
     - 6,721
     - 6,733
     - 6,669
   * - ``es_lane`` (x3)
     - 3,300
     - 11,124
     - 11,306
     - 11,437
   * - ``bitbuf`` (x84)
     - 4,620
     - 2,428
     - 3,609
     - 4,340
   * - ``desync`` (x3)
     - 2,400
     - 4,961
     - 4,990
     - 5,125
   * - ``m12_mux`` (x21)
     - 2,940
     - 3,102
     - 3,837
     - 4,701
   * - ``m23_mux`` (x3)
     - 2,400
     - 710
     - 703
     - 707
   * - ``apb_regs``
     - 2,500
     - 1,740
     - 1,772
     - 1,799
   * - ``event_collect``
     - in ``apb_regs``
     - 2,469
     - 2,458
     - 2,433
   * - ``cdc_event_fifo``, ``cdc_config``
     - 900
     - 2,023
     - 2,037
     - 2,033
   * - resets and top level
     -
     - 1,236
     - 1,472
     - 1,563
   * - Total
     - 30,360
     - 37,063
     - 39,470
     - 41,361

The totals count the seven macros, so sign-off, which counts standard cells,
reads 37,056 at depth 8. Depth 12 gives 37,991 cells and depth 20 gives 40,110. A step of 8 in the depth
moves about 2,200 cells, not the 1,700 the plan expected. We ship
``BITBUF_DEPTH = 8``, which comes nearest the planned size.

The table is that of the RTL of release 1.0. With the clock gates of every
rarely loaded bank (584 at every depth), ``make synth-depths`` at commit
b06da44 gives 35,425, 36,319, 37,617, 38,855 and 39,819 cells at depths 8, 12,
16, 20 and 24, and sign-off reads 35,418 at depth 8. A gated bank needs no
multiplexer to hold its value, so the count fell by 1,638 at depth 8 although
331 gates were added.

Two parts came out larger than planned:

- The lanes. The plan counted the 28 pairs of pointers and little else. Each
  lane also holds, for every DS1, the restart, reading and in-flight flags, the
  refill request with its pointer comparison, the slip flag and the clock gate of
  its pointers. The state lookup is a 28-way multiplexer of about 20 bits, the
  round-robin arbiter spans 28 requests, and the write alignment builds a 32-bit
  mask. The desynchronizer's update works on 24- and 26-bit values with
  saturation and a three-input sum, and it keeps two pending event flags and a
  stuff request for each DS1.
- The register side. The event path that the plan put inside ``apb_regs`` holds
  a pending flag for each of the 84 VTs and each event kind, with a scan that
  picks the next VT, and the event FIFO keeps its words in flops. With the
  configuration crossing this is 6,232 cells against the plan's 3,400.

The demapper and the M23s came out smaller than planned, and nothing was added
or taken out to move the count.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with its long edge north. The drop bus
and the three DS3 byte ports sit on the north edge in the spine's order, and the
APB, scan, clock and reset pins on the west edge. The macros block Metal1 to
Metal4 and have their pins on the long south edge, so they are placed R0 (pins
south) or MX (pins north), facing the logic they serve, in two columns with a
central channel. The north band stays free of macros for the drop receiver, the
demapper and the three M23s under their pins.

.. list-table::
   :header-rows: 1

   * - Rows from the south
     - West column
     - East column
   * - south edge
     - register file, MX
     - lane 3 store, MX
   * - pin channel
     - APB and crossings
     - lane 3 store and accumulator control
   * -
     -
     - lane 3 accumulators, R0
   * -
     - lane 1 store, MX
     - lane 2 store, MX
   * - pin channel
     - lane 1 store and accumulator control
     - lane 2 store and accumulator control
   * -
     - lane 1 accumulators, R0
     - lane 2 accumulators, R0
   * - north band
     - drop receiver and demapper across the band
     - M23 1 to 3 under their pins

A pin channel holds only the logic on the macro pins. The bit buffers and M12s
stand in the central channel and the wider west channels. The core is sized from
the synthesized cell area and the macro area at 54% starting utilization.

Power
-----

Supplies are ``VDD`` and ``VSS``: Metal1 rails, TopMetal1 straps over the whole
core carrying the block pins, and Metal5 straps over the macros crossing their
Metal4 supply pins. ``VDD!`` and ``VDDARRAY!`` of each macro join ``VDD`` and
``VSS!`` joins ``VSS``. The ``VDDARRAY!`` band of the 64x64 macro is only 19 um
tall, so a Metal5 ``VDD`` strap crosses it in either orientation. TopMetal2 is
left to the chip. The static IR limit of 2.5% per rail is 30 mV at the typical
corner (1.20 V).
