Release 1.6 runs
================

Release 1.6 mends how a VT's pointer interpreter applies a justification when a
late J1 repeats the first columns of a frame. The change goes into the RTL, is
laid out anew from synthesis on the outline, pins and floorplan of the earlier
releases, and is closed again by ECO on the updated kit. The scripts of the
metal-only change of release 1.3 stay in ``patch/``, outside the build, and run
at commit 9e268a7.

The fault
---------

G.707 moves a VT pointer once, by one, for each increment or decrement that V1
and V2 signal. The interpreter set a pending flag at V2 and cleared it only at
the next V2. The decrement took effect at V3 and the increment at the byte
after V3, and both kept the flag. When an SPE runs k bytes longer than 783,
the bytes before the late J1 are taken as the first k bytes of the next frame,
and the late J1 brings row 1, columns 1 to k again. Where that frame holds V3,
a VT with a justification pending met its V3 (k of at least vt + 2) or its
byte after V3 (k of at least vt + 31) twice. Its pointer then moved by two,
`VT_STAT_HI` counted two events and the desynchronizer was stepped twice, and
the DS1 was read one byte off until three V2s carrying the transmitter's
pointer were accepted, about 1.5 ms later.

The RTL
-------

The pending flag is now cleared where the justification takes effect, the
decrement's at V3 and the increment's at the byte after V3 (two lines in
``vt_demap.sv``, no flop added). A V3 or byte after V3 that a late J1 repeats
after that is taken as in a superframe without one, and a count that wraps
more than once before its J1 is handled by the same rule. The specification's
Pointer interpretation states it in place of the weakness it listed.

The bench
---------

The bench is at its limit of twelve runs, so the case joins the ``burst`` run,
which already drives a late J1 on STS-1 3. On STS-1 2 the SPE of frame 1 runs
long twice, by copies of the first bytes of frame 2, which the late J1 then
repeats in place:

- superframe 1, 29 bytes (path overhead and the V3s), while VT 10 (tributary
  38, pointer 16) has a decrement pending;
- superframe 2, 31 bytes (up to the byte after V3 of VT 0), while VT 0
  (tributary 28, pointer 24) has an increment pending.

With the rule of this release nothing among the repeated bytes is taken as
data twice: a V3 without a decrement pending carries none, and the second byte
after V3 of VT 0 falls on offset 1 under the new pointer, which carries no DS1
bit. So the run requires one count in ``VT_STAT_HI`` for each justification,
read 2,500 cycles after each late J1, and every DS1 of STS-1 2 bit-exact until
its checker has passed the bits mapped three superframes after the second late
J1. Every DS3 byte is also compared with the reference model, which now clears
a justification where it takes effect. The run grew from 167,956 to 402,458
cycles. At depth 8 (the bench's own build, not sign-off):

::

    [110824] SPE of STS-1 2 made 29 bytes longer by the first bytes of the next frame, the late J1 starts frame 2 of superframe 1
    [113367] tributary 38: 0 increments and 1 decrements counted after the late J1
    [179473] SPE of STS-1 2 made 31 bytes longer by the first bytes of the next frame, the late J1 starts frame 2 of superframe 2
    [182015] tributary 28: 1 increments and 0 decrements counted after the late J1
    [402458] STS-1 2: every DS1 bit-exact three superframes past the second late J1, the least by 61 bits
    BENCH PASS

On the release 1.5 RTL the run fails at depths 8 and 24 at the first count:

::

    [113367] tributary 38: 0 increments and 2 decrements counted after the late J1
    [113411] ERROR tributary 38: decrement count is 2, expected 1
    BENCH FAIL

The other eleven runs pass on that RTL, and their output at depth 8 is the
same as before the change apart from the simulator's statistics. Three
variants were built outside the project to see the other checks fail once: an
RTL that clears only the decrement's flag fails at the increment count
(tributary 28, 2 increments), the release 1.5 RTL with the count check taken
out fails the DS3 comparison at cycle 123,299 (DS3 2 byte 4980, a bit of DS1
38), and the old model rule on the reference model alone (``+loopback``)
fails the DS1 checkers (DS1s 28 and 38, 12 hits each). The release 1.5 rule is
planted in sign-off's configuration as a fault that the bench must fail.

Weaknesses of the run: one seed and two VTs are driven, and the repeated byte
carries no DS1 bit, so no run drives a repeated data byte, a repeated V2 with
a justification pending, a count that wraps twice before its J1 or a late J1 on
a VT in LOP or AIS. On the release 1.5 RTL the run stops at the decrement's
count, so its increment half was seen to fail only on the variant above. A
second step of the desynchronizer is seen only through the DS3 comparison.

Layout
------

``make layout`` ran the flow of release 1.5 on the new netlist (35,821 cells
at synthesis by the synthesis tool's own count, 9,757 registers). Global route
left 3 tracks over the adjusted capacity, against 1 in release 1.5, and
detailed routing ended with no violation. The flow's own extracted slack after
routing is +1.034 ns. The ECO on the updated kit replaced 3,174 withdrawn
cells, and its post-route round found nothing left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (327189f)
     - Release 1.6
   * - Cells at synthesis (sign-off's count), registers
     - 35,894, 9,757
     - 35,814, 9,757
   * - Global route overflow
     - 1 track
     - 3 tracks, 0 router violations
   * - Hold buffers
     - 1,302 (0.95%)
     - 1,109 (0.82%)
   * - Withdrawn cells replaced
     - 3,281
     - 3,174
   * - Frozen setup / hold (sign-off)
     - +0.570 / +0.084 ns
     - +0.675 / +0.083 ns
   * - ECO setup / hold (sign-off)
     - +0.422 / +0.077 ns
     - +0.507 / +0.071 ns
   * - Power, frozen / ECO
     - 21.90 / 22.47 mW
     - 22.51 / 23.13 mW
   * - ECO cells kept, moved
     - 48,047, 192
     - 48,301, 153

Sign-off
--------

``--record`` runs of size, placement, routing, constrained, exceptions, slack
and power wrote ``runs/signoff.csv`` on the main checkout (c253201). The bench
rows stay those of release 1.5, since the workload run is unchanged (279,867
cycles, 84 DS1s clean, request latency 2), and the release run's record check
compared them. The release run then came, as ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of c253201 with an empty
``build/``. It rebuilt both databases (each equal, DEF for DEF, to the main
checkout's) and ran the two whole sign-off runs side by side:

::

    PASS  faults       6 of 6 items passed, 1376 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS m13_slice: 31 passed; not applicable: frozen, rebuilt, levels

The faults check planted the fault of this release and the five earlier ones,
and the bench failed on each (the new one in the ``burst`` run). Coverage:
99.7% of lines, 98.8% of branches. Mutants: 30 of 30, and 20 of 20 in
control logic. The check again set aside mutants 11, 12, 13 and 17 by its own
rule, without proof, and redrew them.

The ECO run was slower, since the bench grew and the ECO run has fewer
threads. After about 2 h 50 min it had passed lock, design, size, structure,
frozen, equiv, rtl, crossings, macros, placement, grid, routing, antenna, parasitics,
corners, slack, electrical, clocks, sdc, constrained, exceptions, power, drc,
lvs, bench and coverage, and was in gatesim and mutants, with ir, goals and
record still to come, when the run was stopped. So the ECO configuration has no verdict in this release run, and the
project's own checks, bench depths, headroom run and hand-off views of the
release run did not run. An earlier ``--only`` run of every layout check on
the main checkout's ECO database (the same DEF) passed all but goals, which
needs the bench figures that run did not measure:

::

    figures: synth_cells=37800 ... power_mw=23.125 timed_endpoints=57592
    SIGNOFF FAIL m13_slice_eco (not signed off): 21 passed; failed: goals

Own checks on the main checkout, all passing:

::

    PASS hold buffers: 1109 hold buffers, 8591 um2, 0.82% of 1048770 um2 of standard cells (limit 8%) in 9_route.def
    PASS clock latency: clk 1.600 ns mean, skew 0.236 (ports 0.152); pclk 1.646 ns mean, skew 0.136 (ports 0.057) at the slow corner on 9_route.def
    PASS macro clock lead: slow 0.665 to 0.843 ns, fast 0.270 to 0.352 ns on 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.90% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in 9_route.def
    PASS spare cells: 2331 spares in 111 groups, 0 used, 2.85% of standard-cell area, every kind left unused within 135.3 um of every site (limit 150.0 um) in eco.def
    PASS headroom: no slip, fill from 44 to 233 bits of 256
    PASS power breakdown: 22.514 mW in 51,475 instances, 0.0000 % off report.json, 8.0 s
    PASS power breakdown: 23.125 mW in 54,749 instances, 0.0000 % off report.json, 8.8 s
    PASS timing model: 15 inputs, model slack within -0.044 ns of sign-off's (at most 0.147) in m13_slice_slow.lib
    PASS timing model: 15 inputs, model slack within -0.019 ns of sign-off's (at most 0.147) in m13_slice_slow.lib

The scan shift, reset X, reset domain and scan chain description checks
passed too. All twelve bench runs passed at depths 8, 16 and 24 in the
bench's own builds. ``.ci/run`` passed on a clean checkout of c253201 in
4,635 s.

Power rose by 0.61 mW (frozen) against release 1.5, most of it in the clock
tree (13.50 against 12.72 mW with the clock gates). The clock tree was built
anew on the new placement, and its cause was not studied further.

Not run: the ECO database's ``--release`` run to its end; the frozen layout's
scan_en and scan_mode trees are not repaired with the case analysis lifted,
as the ECO's are.
