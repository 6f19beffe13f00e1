Release 1.3 runs
================

Release 1.3 mends the slip-at-grant fault of release 1.2 by a metal-only
change on the release 1.2 databases. The RTL changes, and both routed
databases of release 1.2, the frozen layout on the current kit and the ECO
layout on the updated kit, get the same change on spare cells, in Metal1 to
Metal5 and their vias alone. No instance is added, removed, moved or resized,
and outline, pins, pin order and every base layer stay those of release 1.2.

The fault
---------

The bench's ``flush`` run with ``+slip_at_grant`` aims an overflow slip at a
DS1 whose refill is granted in the slip cycle, or granted earlier and still
waiting for port B. In release 1.2 the read went out after the slip, the
fetch set the DS1's in-flight flag again and moved its read pointer, and the
old nibble loaded into the restarting DS1. It sent four stale bits instead of
AIS and, once those had gone, counted a second slip. The run failed at depth
8 with a DS3 byte that differed from the model's in bit 2.

The specification now states the rule for every flush: a refill granted in
the flush cycle, or waiting for its read across it, is withdrawn. Its read may
still go out, but the DS1's read pointer stays and the nibble is dropped, so
the DS1 restarts with AIS and one slip is counted. The reference model
follows the specification. It marks a refill withdrawn when a flush meets its
grant, and a grant made while another read waits is not taken, as in the
arbiter.

The RTL
-------

A fetch reaches a DS1 through ``fetch = last_grant & fetch_go``, whose bits
open the DS1's pointer gate and set its in-flight flag. A DS1 flushed since
its grant has its reading flag low, so the fix takes that flag into the
decode:

.. code-block:: systemverilog

   assign fetch = last_grant & reading & {VT_PER_STS{fetch_go}};

Two forms were synthesized and patched. The first took the lane's pick of
the reading flag once, ahead of the per-DS1 decode
(``{VT_PER_STS{fetch_go & pick_reading}}``, commit a9b1cb1). Its patch needs
13 spare gates, but the pick comes from the 28-way state multiplexer at 6.5
to 7.0 ns in the release 1.2 layout, and the pointer gates' enables check
against 7.9 ns after two more decode stages. Timed with sign-off's
capacitance scaling, it missed setup by 1.9 ns (frozen) and 1.9 ns (ECO).
A spare buffer on the pick and on seventeen weak drivers of long wires on
its paths brought that to -0.74 and -1.35 ns, and each repair exposed the
next wire of the multiplexer. The per-DS1 form takes a register output, so
its gates sit on the early side of the decode, where the slack is over
1.5 ns. It needs more gates (below), and it is the smallest form that meets
timing on these databases. Both forms give the same sequence of states from
reset, since ``last_grant`` is one-hot at ``fetch_ds1`` whenever
``fetch_go`` is high.

The registers whose next state changes are the same in both forms, by
simulation of both netlists from the same random register values:

.. list-table::
   :header-rows: 1

   * - Registers
     - Lane 1
     - Lane 2
     - Lane 3
   * - In-flight flags (``in_flight[d]``, D)
     - 28
     - 28
     - 28
   * - Pointer gates and their clones (``g_ptr[d].u_gate``, enable)
     - 85
     - 84
     - 71

The patch
---------

``patch/find_patch.py`` simulates the release 1.2 netlist and the resynthesized
one on 16,384 random values of every register, port and macro output, and
finds for each DS1 the nets of the changed registers' cones that, and-ed or
or-ed with that DS1's reading flag on the pins that lead only to changed
registers, give every end point the resynthesized function. It prefers nets at
most eight gates from the registers, and takes them one DS1 at a time until no
end point differs. Both sets need 91 substitutions (33, 30 and 28 by lane):
most are the DS1's ``fetch_valid`` and ``last_grant`` NAND or-ed with the
inverted reading flag, the rest a grant register's branch and-ed with it.
Equivalence, not the simulation, proves the result (below).

``patch/plan_patch.py`` maps them onto spare kinds and takes the nearest free
spares. A spare whose inputs the router could not reach in an earlier try, and
six reading-flag nets that could not be routed again at their own pins, are
left out (``PATCH_AVOID_*`` in ``patch/patch.mk``); one inverter's input stays
on its net and one neighbour net of a moved pin is routed again, for the same
reason. The full list of gates of each set, with spare, kind, nets and
distance, is in ``runs/release_1_3_patch_frozen.txt`` and
``runs/release_1_3_patch_eco.txt``.

.. list-table::
   :header-rows: 1

   * - Spare cells used
     - AND2
     - OR2
     - NAND2
     - NOR2
     - Inverter
     - Total
   * - Frozen
     - 10
     - 25
     - 59
     - 24
     - 26
     - 144
   * - ECO
     - 8
     - 19
     - 63
     - 31
     - 33
     - 154

Each gate stands within 300 um of its loads (median 105 um in the frozen
set). Every spare that no gate uses keeps its tie; no gate was left dead, since
each substitution keeps the net that it reads.

The router (``make patch-route``) routes the touched nets up to Metal5 with
every other net held as fixed shapes, and then mends antennas with metal
bridges. Its report compares every shape with the base:

.. list-table::
   :header-rows: 1

   * - Set
     - Nets routed
     - Wire before, after (mm)
     - Layers changed
     - Layers unchanged
   * - Frozen
     - 388
     - 27.1, 80.7
     - Metal1 to Metal5, Via1 to Via4
     - TopMetal1, TopMetal2, TopVia1, TopVia2
   * - ECO
     - 394
     - 26.4, 83.8
     - Metal1 to Metal5, Via1 to Via4
     - TopMetal1, TopMetal2, TopVia1, TopVia2

The touched nets grew threefold, because a net is routed whole round the held
wiring; the reading flags and the NANDs feeding the arbiter took the longest
detours.

Timing
------

The patch stage times each database at the slow and fast corners in both
modes, from one extraction scaled by 1.12 and 0.88 as sign-off scales it, and
fails on any negative slack. Sign-off's figures follow.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Frozen, 1.2
     - Frozen, 1.3
     - ECO, 1.2
     - ECO, 1.3
   * - Setup, patch stage
     - +0.665
     - +0.123
     - +0.475
     - -0.296
   * - Hold, patch stage (slow, fast)
     - +0.042, +0.019
     - +0.042, +0.019
     - +0.160, +0.079
     - +0.162, +0.079
   * - Setup, sign-off
     - +0.748
     - +0.351
     - +0.486
     - -0.292
   * - Hold, sign-off
     - +0.093
     - +0.093
     - +0.084
     - +0.085

On the frozen database the worst setup path now runs through the decode of
lane 1's pointer gates, whose ``fetch_valid`` and ``last_grant`` NANDs carry the
new gates. On the ECO database setup fails by 0.29 ns: the NAND2 outputs
``u_lane1._0942_`` and ``u_lane1._0935_``, single-strength cells that also
feed the arbiter's ``fetch_ds1`` registers, took branches routed round the
held wiring to 1.1 mm and 0.6 mm, and the arbiter paths on the heavier wires
of the updated kit have under 0.5 ns to spare. Five plans were tried on this
set: placing a gate beside a weak driver, taking these two nets' spares
first, and moving the substitution off either net (which puts it on the late
side of the decode and misses by 1.1 to 3.4 ns). Each mended one of the two
nets and lengthened the other. A spare buffer beside each driver, or a router
that branches a net from its existing wiring, may mend both; neither was
tried in this release.

Hold is unchanged, so no hold repair was needed, and no spare buffer or
inverter pair went to one.

Spares left
-----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Left, frozen
     - Farthest site, frozen (um)
     - Left, ECO
     - Farthest site, ECO (um)
   * - AND2
     - 111
     - 101
     - 249.6
     - 103
     - 237.9
   * - OR2
     - 111
     - 86
     - 375.0
     - 92
     - 313.1
   * - NAND2
     - 444
     - 385
     - 303.7
     - 381
     - 308.1
   * - NOR2
     - 222
     - 198
     - 311.4
     - 191
     - 311.4
   * - Inverter
     - 222
     - 196
     - 251.7
     - 189
     - 307.6
   * - A22OI, O21AI, MUX2, BUF4, flop, tie
     - 222, 111, 111, 111, 111, 555
     - all
     - 130.1 to 134.2
     - all
     - 130.1 to 134.2

The patch took the spares nearest to the decode of each lane, so the next
change finds fewer gates of those kinds near the lanes' DS1 state; the other
kinds keep their reach of release 1.2. ``make check-spares`` found the same
figures (374.8 and 313.3 um) with its own sampling.

Bench, mutants, equivalence
---------------------------

All eleven bench runs pass at depths 8, 16 and 24 (``make bench-depths``),
``flush +slip_at_grant`` among them. A new run, ``leak``, steers DS1 7 of
DS3 1 through its takes alone so that its stuffing accumulator lands on
exactly 128 bits at a stuff decision (77,957 cycles), which kills the last
surviving mutant, the leak's lower branch always taken in ``desync.sv``. The
mutant check gives 30 of 30 and 20 of 20 in control logic. The release 1.2
condition, restored by ``tests/faults/slip_at_grant_restored.patch``, fails
the flush run with a DS3 byte that differs from the model's; sign-off plants it
as a fault.

Sign-off's ``equiv`` and ``rtl`` checks prove each patched netlist equal to
the fixed RTL synthesized for its kit and to the RTL itself, and ``frozen``
finds base layers, ports, pins, pin order, outline and clock tree equal to
release 1.2's, with ``cells_moved`` 0.

Sign-off and own checks
-----------------------

Sign-off ran on the main checkout at 06223c1, with ``make base`` and ``make
patch`` built from committed files (the ECO set's patch was built in a
folder of its own by the same make rule and settings, and copied), first for
the frozen database with ``--only`` and ``--record`` (size, placement, slack,
bench, exceptions, constrained, routing, power), then whole for both. The
frozen record gives setup +0.351 ns, hold +0.093 ns, power 21.79 mW (release
1.2: 21.75), 35,486 synthesized cells and 3.62 m of wire (3.57).

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - frozen (base layers, ports, pins, pin order, outline, clock tree)
     - pass, 10 of 10
     - pass, 10 of 10
   * - equiv, structure, crossings, grid, placement
     - pass
     - pass
   * - lvs, antenna, routing
     - pass (12 of 12 LVS items)
     - pass
   * - slack
     - pass, +0.351 / +0.093 ns
     - fail, -0.292 ns, 5 endpoints (``fetch_valid`` to ``fetch_ds1[0]``)
   * - electrical
     - fail: ``u_lane2.reading[18]`` 310.8 fF and ``u_lane1.reading[26]``
       306 fF, against 300 fF
     - fail: 9 pins over the slew limit (2.70 ns against 2.51 at
       ``spare_g03_07_nand2_3``), ``u_lane2.reading[25]`` 310.3 fF and
       ``u_lane1._3009_`` 307.4 fF
   * - drc, ir, gatesim, power, clocks, macros
     - pass
     - clocks pass; drc stopped, the rest not reached
   * - rtl, bench, coverage, sdc, constrained, exceptions, parasitics, corners
     - pass
     - bench, sdc, constrained, exceptions, parasitics and corners pass
   * - mutants, faults, goals, levels, record
     - not ended
     - not reached

The capacitance and slew faults come from the same cause as the ECO setup
miss: whole nets routed again round held wiring. The patch stage checks
timing but not slew or capacitance, so it passed them. The frozen run had
not ended its mutants, faults, goals, levels and record checks when the
session closed, and the ECO run was stopped in its DRC, since its verdict
could not be a pass; no verdict is claimed for either. The unmet items stand
in ``signoff/pending``.

The project's own checks passed on the patched databases, run as ``make
signoff`` runs them: scan shift through all eight chains (9,726 flops, chains
unchanged, no spare flop used), four-state reset on the RTL and the netlist,
hold buffers 1,196 (0.88% of cell area), clock latency (``clk`` 1.615 ns
mean, port registers within 0.145 ns; ``pclk`` 1.670 ns, within 0.036 ns),
SRAM clock lead (0.694 to 0.807 ns slow, 0.290 to 0.361 ns fast), reset
domains, spare cells in both layouts with the used ones listed, both scan
chain descriptions against the shift simulation (9,728 elements in place in
each), and the headroom run (no slip, fill 44 to 233 bits of 256). ``make
handoff`` wrote both view sets, and the spare lists hold 2,187 (frozen) and
2,177 (ECO) spares, the used ones left out.

A whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout was
not run: the patch took the session, and with the ECO database failing setup
it could not have ended in SIGNOFF PASS.

Not done
--------

- The ECO database's setup, and both databases' capacitance and the ECO's
  slew limits (above).
- The frozen run's mutants, faults, goals, levels and record checks, and the
  ECO run's DRC and later checks, which did not end.
- The clean-checkout release run, and so a release commit signed off in both
  configurations.
- The patch routes each touched net whole; a router that keeps the wiring of
  a net that only gains a pin would change fewer shapes, and might have held
  Metal4 and Metal5.
