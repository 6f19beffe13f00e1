Release 1.5 runs
================

Release 1.5 mends the drop receiver's numbering of the VT superframe after an
SPE longer than 783 bytes. The change goes into the RTL, is laid out anew from
synthesis on the outline, pins and floorplan of the earlier releases, and is
closed again by ECO on the updated kit. The scripts of the metal-only change
of release 1.3 stay in ``patch/``, outside the build, and run at commit
9e268a7.

The fault
---------

G.707 advances the H4 multiframe sequence once per SPE. The receiver advanced
its superframe phase whenever a new position was row 1, column 1, which both a
wrap past row 9, column 87 and every J1 give. When upstream moved J1 k bytes
later (a pointer jump to a later position), the count wrapped after the 783rd
byte and the late J1 advanced the phase a second time. From that J1 to the
next V1 marker every VT byte of the STS-1 was taken for the position of the
next frame's, up to three frames and 2,184 VT bytes when the late J1 started
frame 1, and the DS1 bits of those frames left on the DS3 wrong.

A second fault showed up once the bench drove the shortest such SPE. With
k = 1 the late J1 stands at row 1, column 2 after the wrap, where the receiver
looked for the V1 marker, so it was taken for V1 and set phase 0 where the SPE
it starts is frame 1.

The RTL
-------

Each STS-1 keeps a flag that its count has wrapped since the last J1 (three
flops and one in the select stage). A wrap advances the phase and sets the
flag. A J1 restarts the count at row 1, column 1, advances the phase only with
the flag clear, and clears it. A count that wraps again before its J1 advances
at each wrap, and the J1 keeps the phase of the last one. V1 is now taken only
from a marker that follows a marked byte, which is J1, as the specification
always said. The specification's paragraph on the double advance is replaced
by the rule.

The bench
---------

The bench is at its limit of twelve runs, so the case joins the ``burst`` run,
which already moves the SPE of STS-1 1 earlier. Once every DS1 has locked, the
SPE of STS-1 3 in frame 0 of a superframe is made one byte longer. The
generator sends the extra byte as unmarked SPE noise just before the J1 and
steps no VT mapper, so the late J1 starts frame 1 and the V1 marker keeps its
place. The receiver takes the extra byte as SPE column 1 (path overhead), so
nothing may be spoiled: every DS1 of STS-1 3 must stay bit-exact, each checker
must have passed the bits of frames 1 and 2 after the late J1, and every DS3
byte must equal the reference model's, which follows the specification. At
depth 8 (the bench's own build, not sign-off):

::

    [101024] SPE of STS-1 3 made 1 byte longer, the late J1 starts frame 1 of superframe 1
    [132921] STS-1 1 moved: 27 of its DS1s lost bits, 0 not locked again 30,000 cycles later
    [167956] STS-1 3: every DS1 checked past frame 2 after the late J1, the least by 223 bits
    BENCH PASS

On the release 1.4 RTL the run fails 12,300 cycles after the late J1:

::

    [113341] ERROR DS3 3 byte 4598 after the core reset: 0x11, the reference model's 0x19 (bits 00001000 differ)
      bit 4 is DS1 75's: ...

Two faults in sign-off's configuration restore each half of the old rule:
every J1 advancing the phase (the run fails at DS3 3 byte 4580), and a marker
at row 1, column 2 taken for V1 whatever precedes it (byte 4598). Each must
fail the bench.

Weaknesses of the run: the bits of frame 3 of that superframe leave the slice
after the run's last check, so frames 1 and 2 are judged; one insertion length
is driven, at one point of the superframe; and a larger k, whose extra bytes
land on V2 and data positions of the next frame, is not driven, since the VTs
would see those bytes as pointer changes and the run would have to allow for
them.

Layout
------

``make layout`` ran the flow of release 1.4 on the new netlist (35,901 cells
at synthesis by the synthesis tool's own count, 9,757 registers). Global route
left 1 track over the adjusted capacity, against 26 in release 1.4, and
detailed routing ended with no violation. The flow's own extracted slack after
routing is +0.736 ns.

The ECO on the updated kit replaced 3,281 withdrawn cells. Sign-off's
electrical check then failed on the updated kit: a ``scan_en`` buffer
(``sg13g2_buf_1`` on 0.39 pF across 800 um) reached 2.837 ns at its loads
against a limit of 2.507 ns. Every mode holds ``scan_en`` constant, so the
repair saw no slew on its buffer tree. The ECO now repairs slew and load with
``scan_en`` and ``scan_mode`` free of the case analysis, before routing and
again on the extracted wires, and the post-route round runs on design rules as
well as setup. The first repair then buffered 146 nets and resized 40 cells,
and the post-route round found nothing left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (f2c4734)
     - Release 1.5
   * - Cells at synthesis, registers
     - 35,399, 9,753
     - 35,901, 9,757
   * - Global route overflow
     - 26 tracks
     - 1 track, 0 router violations
   * - Hold buffers
     - 1,417 (1.04%)
     - 1,302 (0.95%)
   * - Withdrawn cells replaced
     - 3,143
     - 3,281
   * - Frozen setup / hold (sign-off)
     - +0.820 / +0.085 ns
     - +0.570 / +0.084 ns
   * - ECO setup / hold (sign-off)
     - +0.172 / +0.078 ns
     - +0.422 / +0.077 ns
   * - ECO cells kept, moved
     - 48,392, 302
     - 48,047, 192

Sign-off
--------

``--record`` runs of bench, size, placement, routing, constrained, exceptions,
slack and power wrote ``runs/signoff.csv`` on the main checkout (327189f).
The release run then came, as ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of 327189f with an empty ``build/`` and the lock beside it. It
rebuilt both databases from the RTL (each equal, DEF for DEF, to the main
checkout's), ran the whole sign-off runs side by side, then the own checks,
the bench at three depths and the hand-off views, and ended with status 0
after 7,886 s:

::

    PASS  faults       5 of 5 items passed, 1018 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS m13_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  mutants      2 of 2 items passed, 6486 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS m13_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.570 and +0.422 ns, hold +0.084 and +0.077 ns, 21.90 and
22.47 mW, IR drop 0.62 and 0.66 mV, no DRC violation, LVS 12 of 12 on each,
35,894 and 37,763 cells at synthesis. The ECO moved 192 of 48,047 kept cells.
The faults check planted the two faults of this release, the slip-at-grant
condition of release 1.2 and the two of release 1.3, and the bench failed on
each. Coverage: 99.7% of lines, 98.8% of branches.

Mutants: 30 of 30, and 20 of 20 in control logic, in both runs. The check set
aside mutants 11, 12, 13 and 17 by its own rule, without proof ("Each changes
only a RAM's idle pins, unused reads or order of words, or scan mode"), and
redrew them. Mutant 17 is the survivor of release 1.4, ``write`` stuck at 0 in
the register file's read-output flag.

Own checks in the release run, all passing:

::

    PASS scan shift: 8 chains, every bit intact after its chain length, 1732 cycles; 9757 flops, chain 0: 2 lockups (clk/pclk); 9_route.v, 6 s
    PASS hold buffers: 1302 hold buffers, 9863 um2, 0.95% of 1043510 um2 of standard cells (limit 8%) in 9_route.def
    PASS clock latency: clk 1.557 ns mean, skew 0.289 (ports 0.210); pclk 1.566 ns mean, skew 0.127 (ports 0.019) at the slow corner on 9_route.def
    PASS macro clock lead: slow 0.715 to 0.826 ns, fast 0.292 to 0.404 ns on 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.92% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.87% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in eco.def
    PASS headroom: no slip, fill from 44 to 233 bits of 256
    PASS power breakdown: 21.904 mW in 51,458 instances, 0.0000 % off report.json, 3.0 s
    PASS power breakdown: 22.473 mW in 54,854 instances, 0.0000 % off report.json, 3.3 s
    PASS timing model: 15 inputs, model slack within -0.062 ns of sign-off's (at most 0.147) in m13_slice_slow.lib
    PASS timing model: 15 inputs, model slack within -0.043 ns of sign-off's (at most 0.147) in m13_slice_slow.lib

The reset X, reset domain and scan chain description checks passed too, and
all twelve bench runs passed at depths 8, 16 and 24 (``make bench-depths``).

``.ci/run`` passed on a clean checkout of 871e75f in 2,426 s and of 2396e7d,
which adds the record and the redrawn pictures, in 2,836 s.

Not run: the frozen layout's scan_en and scan_mode trees are not repaired with
the case analysis lifted, as the ECO's are; sign-off's electrical check passes
on it as built.
