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
reason. On the frozen database the gates of three reading flags (DS1 18 and
25 of lane 2, DS1 26 of lane 1) read the inverted copy, since those nets had
come out at 306 to 311 fF in the first try. On the ECO database the plan
counts an SRAM between a spare and a cell that it joins as 500 um of
distance (100 um to a reading flag's driver), and five reading-flag nets of
lane 1 are read through a spare copy beside their driver (below, Timing).
The full list of gates of each set, with spare, kind, nets and distance, is
in ``runs/release_1_3_patch_frozen.txt`` and ``runs/release_1_3_patch_eco.txt``,
as ``make patch`` printed them.

.. list-table::
   :header-rows: 1

   * - Spare cells used
     - AND2
     - OR2
     - NAND2
     - NOR2
     - Inverter
     - BUF4
     - Total
   * - Frozen
     - 10
     - 26
     - 55
     - 26
     - 26
     - 0
     - 143
   * - ECO
     - 10
     - 22
     - 62
     - 30
     - 33
     - 1
     - 158

Each gate stands within 300 um of its loads or of the gate that it feeds
(median 129 um in the frozen set, 151 um in the ECO set); the copies of the
ECO set stand beside their drivers and reach up to 488 um to the gates that
read them. Every spare that no gate uses keeps its tie; no gate was left
dead, since each substitution keeps the net that it reads.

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
     - 398
     - 27.2, 80.0
     - Metal1 to Metal5, Via1 to Via4
     - TopMetal1, TopMetal2, TopVia1, TopVia2
   * - ECO
     - 415
     - 27.9, 82.0
     - Metal1 to Metal5, Via1 to Via4
     - TopMetal1, TopMetal2, TopVia1, TopVia2

The touched nets grew threefold, because a net is routed whole round the held
wiring (each route took 4 to 5 minutes at 4 threads).

Timing
------

The patch stage times each database at the slow and fast corners in both
modes, from one extraction scaled by 1.12 and 0.88 as sign-off scales it, and
fails on any negative slack and on any pin over Liberty's slew, capacitance or
fanout limit (it checked timing alone in the first tries, which let two nets
over 300 fF through to sign-off). With every net held to 5 fF it fails, as it
must (``make patch-limits-fault-frozen``: 37,874 pins over the limit).

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Frozen, 1.2
     - Frozen, 1.3
     - ECO, 1.2
     - ECO, 1.3
   * - Setup, patch stage
     - +0.665
     - +0.174
     - +0.475
     - +0.186
   * - Hold, patch stage (slow, fast)
     - +0.042, +0.019
     - +0.042, +0.019
     - +0.160, +0.079
     - +0.162, +0.079
   * - Pins over a slew, capacitance or fanout limit, patch stage
     - 0
     - 0
     - 0
     - 0
   * - Setup, sign-off
     - +0.748
     - SIGNOFF_FROZEN_SETUP
     - +0.486
     - SIGNOFF_ECO_SETUP
   * - Hold, sign-off
     - +0.093
     - SIGNOFF_FROZEN_HOLD
     - +0.084
     - SIGNOFF_ECO_HOLD

The first ECO plans missed setup by 0.29 to 1.10 ns and broke the slew and
capacitance limits. The worst paths and the routed lengths showed why: lane
1's accumulator store (an SRAM 784 um wide and 64 um tall) lies between the
lane's reading flags and its fetch decode. The spares nearest the decode's
single-strength NAND2 gates lay above the store, so a net of 10 to 25 um
went round its west end and came out at 0.8 to 1.5 mm; and a patch gate
below the store that reads a reading flag gave that flag's net, which also
feeds the arbiter's ``fetch_ds1`` registers, a branch of the same length.
The ECO plan therefore counts a macro between a spare and a cell that it
joins as 500 um of distance (100 um for a reading flag's driver, whose path
to the patch gate has over 1.5 ns to spare), and the patch gates read five
reading-flag nets of lane 1 (DS1 18 and 19 and three inverted copies, each
on a single-strength driver) through a spare copy beside their driver, so
that those nets keep their own load. Tried on the way and left out: a spare
buffer pair driving every load of the weak NAND2 nets (-0.84 ns), the macro
rule alone (-0.41 to -0.53 ns), global routing without a capacity limit or
with a length bound per net (no shorter routes), and a router that keeps
the base wiring of a touched net and adds only a branch, which left shorts
and spacing faults at the kept pins that its router session saw as foreign
(not converged, not used).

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
     - 101
     - 253.6
   * - OR2
     - 111
     - 85
     - 375.0
     - 89
     - 338.5
   * - NAND2
     - 444
     - 389
     - 303.7
     - 382
     - 308.1
   * - NOR2
     - 222
     - 196
     - 311.4
     - 192
     - 312.9
   * - Inverter
     - 222
     - 196
     - 251.7
     - 189
     - 307.6
   * - BUF4
     - 111
     - 111
     - 134.2
     - 110
     - 178.1
   * - A22OI, O21AI, MUX2, flop, tie
     - 222, 111, 111, 111, 555
     - all
     - 130.1 to 133.8
     - all
     - 130.1 to 133.8

The patch took the spares nearest to the decode of each lane, so the next
change finds fewer gates of those kinds near the lanes' DS1 state; the other
kinds keep their reach of release 1.2. ``make check-spares`` measures the
same with its own sampling in the release run: every kind left within 374.8 um
(frozen) and 338.5 um (ECO) of every site.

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

On the main checkout, with ``make base`` and ``make patch`` built from
committed files, the frozen database's whole sign-off run (at 804b9be) passed
31 checks and failed electrical only on the pending row of the first try,
which no longer failed; the row was taken out. The ECO database's whole run
with ``--record`` (at b179831) gave SIGNOFF PASS m13_slice_eco, 30 checks,
and its figures went into ``runs/signoff.csv`` (83e0cd4).

The release run is ``make signoff SIGNOFF_FLAGS=--release``, run once from a
clean checkout of 83e0cd4 with an empty ``build/`` and the lock beside it.
It rebuilt release 1.2 from
542e6f2 and matched both databases to ``patch/base.sha256``, synthesized the
fixed RTL for both kits, made the patch on both databases (the same gates
and routes as above), and signed both off side by side, 113 minutes after
it started; the whole run ended with status 0 after 149 minutes:

.. code-block:: text

   SIGNOFF PASS m13_slice: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS m13_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 1.2
     - Frozen, 1.3
     - ECO, 1.2
     - ECO, 1.3
   * - Setup slack (ns)
     - +0.748
     - +0.399
     - +0.486
     - +0.228
   * - Hold slack (ns)
     - +0.093
     - +0.093
     - +0.084
     - +0.081
   * - Power (mW)
     - 21.75
     - 21.8
     - 22.34
     - 22.4
   * - Worst IR drop, VDD and VSS (mV)
     - ir passed; the figure was not kept
     - 0.43, 0.42 (0.04%)
     - ir passed; the figure was not kept
     - 0.46, 0.45 (0.04%)
   * - Synthesized cells
     - 35,418
     - 35,486
     - 37,608
     - 37,797
   * - Layout cells
     - release 1.2's
     - the same, 143 spares used
     - release 1.2's
     - the same, 158 spares used
   * - Spares left
     - 2,331
     - 2,188
     - 2,331
     - 2,173
   * - Nets routed again
     - 
     - 398
     - 
     - 415
   * - Wire (m)
     - 3.57
     - 3.62
     - 3.63
     - 3.68
   * - Masks changed
     - 
     - Metal1 to Metal5, Via1 to Via4
     - 
     - Metal1 to Metal5, Via1 to Via4
   * - Bench runs at depths 8, 16, 24
     - 9 runs, 27 passing; ``flush +slip_at_grant`` a listed miss
     - 11 runs, 33 passing
     - 
     - 
   * - Mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 
     - pass (2 of 2 items)
   * - Coverage
     - pass
     - pass (3 of 3)
     - 
     - pass (3 of 3)
   * - Bench time in sign-off (s)
     - 
     - 95
     - 
     - 95

The worst three setup and hold paths of each database, from the release
run's timing reports:

.. list-table:: Frozen
   :header-rows: 1

   * - Check
     - Slack (ns)
     - From
     - To
     - Mode, corner
   * - setup
     - +0.399
     - ``u_lane1.reading[26]$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[4]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - setup
     - +0.417
     - ``u_lane1.fetch_valid$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[0]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - setup
     - +0.516
     - ``u_lane1.reading[26]$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[1]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - hold
     - +0.093
     - ``u_demap.g_entry[16].state[24]$_DFF_PP0_``
     - ``u_demap.g_entry[17].state[9]$_DFF_PP0_``
     - func, fast_1p32V_m40C
   * - hold
     - +0.095
     - ``u_demap.g_entry[25].state[16]$_DFF_PP0_``
     - ``u_demap.g_entry[25].state[3]$_DFF_PP0_``
     - func, fast_1p32V_m40C
   * - hold
     - +0.098
     - ``u_lane1.u_desync.acc_addr[1]$_DFF_P_``
     - ``u_lane1.u_desync.acc_addr[0]$_DFF_P_``
     - func, fast_1p32V_m40C

.. list-table:: ECO
   :header-rows: 1

   * - Check
     - Slack (ns)
     - From
     - To
     - Mode, corner
   * - setup
     - +0.228
     - ``u_lane1.reading[23]$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[0]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - setup
     - +0.258
     - ``u_lane1.reading[23]$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[4]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - setup
     - +0.315
     - ``u_lane1.reading[23]$_DFF_PP0_``
     - ``u_lane1.fetch_ds1[3]$_DFFE_PP0P_``
     - func, slow_1p08V_125C
   * - hold
     - +0.081
     - ``u_demap.g_entry[25].state[16]$_DFF_PP0_``
     - ``u_demap.g_entry[25].state[3]$_DFF_PP0_``
     - func, fast_1p32V_m40C
   * - hold
     - +0.085
     - ``u_lane1.u_desync.acc_addr[1]$_DFF_P_``
     - ``u_lane1.u_desync.acc_addr[0]$_DFF_P_``
     - func, fast_1p32V_m40C
   * - hold
     - +0.090
     - ``u_demap.g_entry[17].state[8]$_DFF_PP0_``
     - ``u_demap.g_entry[17].state[3]$_DFF_PP0_``
     - func, fast_1p32V_m40C

The project's own checks of the release run: scan shift through all eight chains
(9,726 flops, every bit intact after its chain length, no spare flop used),
four-state reset on the RTL and the netlist, hold buffers (1,196, 0.88% of
cell area), clock latency (``clk`` 1.615 ns mean, ports within 0.147 ns;
``pclk`` 1.670 ns, ports within 0.036 ns), SRAM clock lead (0.695 to 0.807 ns
slow, 0.290 to 0.362 ns fast), reset domains on the synthesized and patched
netlists, and the spare cells of both layouts (143 and 158 used as listed,
every kind left within 374.8 and 338.5 um of every site) all pass, and so do the rest: all eleven bench runs at depths 8, 16 and 24
(33 passing), the headroom run (no slip, fill 44 to 233 bits of 256), both
scan chain descriptions against the shift simulation (9,728 elements in
place in each), both power breakdowns (21.786 mW in 50,680 instances and
22.384 mW in 54,004, equal to sign-off's reports), and the timing model check
of both hand-off view sets (model slack within -0.080 and -0.064 ns of
sign-off's, against 0.147). ``make handoff`` wrote both view sets; the spare
lists hold 2,188 (frozen) and 2,173 (ECO) spares, the used ones left out.
The run ended with status 0 after 149 minutes (8,933 s).

Not done
--------

- The patch routes each touched net whole; a router that keeps the wiring
  of a net and adds a branch was written and tried on both sets, and left
  out: in its router session a kept net holds only its new pins and one old
  pin, so its kept wiring met the other old pins as foreign shapes (over a
  thousand reports), and the router did not converge (170 to 200 faults of
  its own left after 20 passes). It would hold more masks.
