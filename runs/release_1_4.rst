Release 1.4 runs
================

Release 1.4 mends two faults seen at the ports of release 1.3. Lane settings
could change inside a DS3 M-frame field, and ``STATUS`` bit 0 read "core
shadow loaded" during a core reset. Both go into one change of the RTL, laid
out anew from synthesis on the outline, pins and floorplan of the earlier
releases, and closed again by ECO on the updated kit. The metal-only change of
release 1.3 is not carried over. Its scripts stay in ``patch/``, outside the
build, and run at commit 9e268a7.

The faults
----------

The M23 read the lane's X, FEBE force, FEAC enable and FEAC code from the
shadow register as it built each bit, and the configuration crossing loads
that register in any ``clk`` cycle. A ``LANE_CFG`` load between X1 (bit 0 of an
M-frame) and X2 (bit 680) sent an M-frame with X1 different from X2, one
between the first FEBE bit (bit 2,210) and the last (bit 2,550) sent unequal
FEBE bits, and a code written while a code word was on the line sent bits of
two codes. A receiver following ANSI T1.107 ignores the X states 01 and 10.
After a core reset alone the replayed word arrived inside the first M-frame,
so that M-frame carried X1 = 1 and X2 = 0 whenever X = 0 was configured.

``STATUS`` bit 0 showed the APB side's copy of the shadow-unloaded level. A
core reset holds the APB side of the crossing in reset, which clears that
copy, so the bit read 1 for the whole reset and for the first accesses after
it, while every shadow word was unloaded.

The RTL
-------

Each M23 takes a copy of X and FEBE force as it builds the last bit of an
M-frame, and of FEAC enable and code at the end of M-frame 7 of the pattern,
and builds the whole field from the copy. The copies reset to the lane's reset
word, so the first M-frame after a core reset sends X = 1 and the replayed
value follows from the next M-frame. That is 9 flops a lane, 27 in all.

The crossing already holds its first transfer for five ``pclk`` cycles after
its reset, long enough for its copy of the level to show the core's. Bit 0 is
now the copy's complement gated by the end of that hold-off, so it reads 0 from
the crossing reset until the replay's last word has cleared the level and the
clear has crossed back. No flop is added, and the replay still restarts on the
rise of the level.

The bench
---------

The ``mframe_fields`` run (the bench's twelfth, the most that sign-off's
design check allows) holds every DS3 port at half rate over a core reset with
X = 0, FEBE force and FEAC code 0x2A configured. It reads ``STATUS`` back to
back from the fall of ``rst_n``: bit 0 must stay 0 until bit 1 has shown the
replay and for at least 87 ``pclk`` edges after the rise. It then aims 13
``LANE_CFG`` loads inside the fields, each load window checked against the
model's bit count, and decodes every M-frame of every lane at the ports. At
depth 8 (the bench's own build, not sign-off):

::

    [9965] first STATUS read after rst_n rose, 3 pclk edges after it: 0x00000000
    [11884] STATUS: 29 reads during the reset, the first sampled 4 pclk edges after rst_n fell
    [11884] STATUS: bit 1 set in 137 reads after rst_n rose and clear from 703 pclk edges, bit 0 set from 708
    [26516] DS3 1 M-frame 3: LANE_CFG 0x000 loaded while bits 641 to 666 were built, X1 to X2
    [142104] DS3 3 M-frame 27: LANE_CFG 0x057 loaded while bits 1990 to 2015 were built, FEAC bits c2 to c3 of the code word
    [236103] DS3 1: X, FEBE and FEAC fields of 48 M-frames and 3 code words as expected

Weaknesses of the run: the allowance of four ``pclk`` edges for the reset to
reach ``STATUS`` was probed at one phase of ``rst_n`` against ``pclk``; the
load window of 237 to 261 cycles was measured on this RTL for a write that
follows a send of the same word, so a change of the sender makes the aimed
writes miss (and fail, not pass); and the last replayed word reaches no M-frame
copy near it, so a ``STATUS`` that rose slightly early would be seen through
bit 1 only. The run takes 9 to 10 s, since three FEAC patterns need 48
M-frames.

Two faults in sign-off's configuration restore the old reads: the M23 reading
the shadow bit by bit, and ``STATUS`` bit 0 from the copy alone. Each must fail
the bench.

Layout
------

``make layout`` ran the flow of release 1.2 on the new netlist (35,399 cells
at synthesis against 35,418, 9,753 registers). Global placement moved M23 1
and 2 and five M12s below the accumulator row, where release 1.2 had them in
the north band, and global route left 26 tracks over the adjusted capacity
against 2: 19 at the mouth of the east margin beside lane 2's accumulator
store, 2 in the north band, the rest in single gcells. Every entry is one or
two tracks over. Detailed routing cleared them with no violation in 51 s, so
the global-route stage's limit went from 10 to 30. An inclusive region for
each M23 under its DS3 pins was tried at placement and left out: the placer
treats such a region as a fence, took the three regions' area from the rest
and raised its target density from 0.58 to 0.61.

The ECO on the updated kit replaced 3,143 withdrawn cells and repaired the
global route to +0.683 ns, but one replaced NAND4 left its NAND2_1 on a wire of
191 fF (slew 1.77 ns, 1.38 ns of delay) once routed, and sign-off read
-0.181 ns on ``fetch_valid`` of lane 2. The ECO now repairs setup once more on
its extracted wires after detailed routing, to the same 0.4 ns margin, with
unchanged cells locked, and routes the changed cells' nets again. One resize
and three nets took the flow's extracted slack from +0.130 to +0.505 ns and
sign-off's to +0.172 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (542e6f2)
     - Release 1.4
   * - Cells at synthesis, registers
     - 35,418, 9,726
     - 35,399, 9,753
   * - Global route overflow
     - 2 tracks
     - 26 tracks, 0 router violations
   * - Hold buffers
     - 1,196 (0.88%)
     - 1,417 (1.04%)
   * - Frozen setup / hold (sign-off)
     - +0.748 / +0.093 ns
     - +0.820 / +0.085 ns
   * - ECO setup / hold (sign-off)
     - +0.486 / +0.084 ns
     - +0.172 / +0.078 ns
   * - ECO cells kept, moved
     - 47,449, 193
     - 48,392, 302

Sign-off
--------

``--record`` runs of the checks that carry recorded figures (bench, size,
placement, routing, constraints, slack, gate-level simulation and power) wrote
``runs/signoff.csv`` on the main checkout (f2c4734). ``--release`` takes no
``--record``, so the release run came after them, as
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2813d7b with
an empty ``build/``. It rebuilt both databases from the RTL, ran the whole
sign-off runs side by side, then the own checks, the bench at three depths and
the hand-off views, and ended with status 0 after 6,112 s:

::

    PASS  drc          3 of 3 items passed, 1493 s
    PASS  faults       3 of 3 items passed, 589 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS m13_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  mutants      2 of 2 items passed, 4995 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS m13_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the rebuilt databases equals the record's: setup +0.820 and
+0.172 ns, hold +0.085 and +0.078 ns, 21.44 and 21.98 mW, IR drop 0.40 and
0.42 mV, no DRC violation, LVS 12 of 12 on each. The faults check planted the
slip-at-grant condition of release 1.2 and the two faults of release 1.3 (the
M23 reading the shadow bit by bit, ``STATUS`` bit 0 from the copy alone), and
the bench failed on each.

Mutants: 29 of 30, and 20 of 20 in control logic, in both sign-off runs of the release run (coverage 99.7% of lines, 98.8% of branches). The survivor makes the register file's
read-output flag ``enable & ~write`` read ``enable``, so the read data register
also loads on a write cycle. The macro drives ``A_DOUT`` from its output
register, which only a read (``A_REN``) changes, so the register loads the word
that it already holds and no test at the ports can see the change. It is listed
as a miss, not removed.

Own checks in the release run (``make own-checks``, ``make
check-scan-description``, ``make model-headroom``, ``make check-timing-model``
against the sign-off runs' timing reports, ``make power-breakdown`` of both
runs), all passing:

::

    PASS scan shift: 8 chains, every bit intact after its chain length, 1732 cycles; 9753 flops, chain 0: 2 lockups (clk/pclk); 9_route.v, 4 s
    PASS hold buffers: 1417 hold buffers, 10952 um2, 1.04% of 1050496 um2 of standard cells (limit 8%) in 9_route.def
    PASS clock latency: clk 1.411 ns mean, skew 0.293 (ports 0.047); pclk 1.414 ns mean, skew 0.162 (ports 0.019) at the slow corner on 9_route.def
    PASS macro clock lead: slow 0.556 to 0.743 ns, fast 0.257 to 0.344 ns on 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.90% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.85% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in eco.def
    PASS headroom: no slip, fill from 44 to 233 bits of 256
    PASS power breakdown: 21.437 mW in 51,650 instances, 0.0000 % off report.json, 3.0 s
    PASS power breakdown: 21.983 mW in 54,874 instances, 0.0000 % off report.json, 3.1 s
    PASS timing model: 15 inputs, model slack within -0.076 ns of sign-off's (at most 0.147) in m13_slice_slow.lib
    PASS timing model: 15 inputs, model slack within -0.036 ns of sign-off's (at most 0.147) in m13_slice_slow.lib

The four-state reset simulation passed on the RTL and the synthesized netlist,
and the reset domains on the synthesized and routed netlists. Both scan chain
descriptions passed with 9,755 elements in place.

The bench ran at depth 8 in sign-off and at depths 8, 16 and 24 in ``make
bench-depths``: all twelve runs pass at each depth.

CI (``.ci/run`` on a clean checkout of 2813d7b with an empty HOME) passed in
49 minutes.
