First ECO on the updated kit
============================

The kit update withdraws the delay cells, XOR2, XNOR2 and the four-input AND,
NAND and NOR cells, and makes wires heavier. ``make kit-update`` writes the
updated copy to ``build/eco/kit``: the technology LEF with Metal1 to Metal5
capacitance (area and edge) times 1.15 and TopMetal1 and TopMetal2 times 1.08,
the extraction rules with coupling and fringe capacitance scaled by the same
factors, the layer RC of the estimates, and the slow, typical and fast Liberty
files without the ten withdrawn cells. Its check compares every scaled value
with the installed one, and ``make kit-check-fault`` shows that a copy with
Metal1 left unscaled and the fast Liberty restored fails it.

.. code-block:: text

   lef    Metal2         area      1.81e-05 ->   2.0815e-05  x1.150
   lef    TopMetal1      edge      5.08e-05 ->   5.4864e-05  x1.080
   rcx    Metal3         sum       0.012272 ->     0.014112  x1.150
   setRC  wire -signal   cap     0.00017307 ->   0.00019903  x1.150
   kit check: 0 faults

Replacements
------------

The frozen layout holds 2,856 withdrawn instances and no delay cell. Each is
replaced in place by two allowed cells, the second placed beside the first,
and only the new cells are legalized while every unchanged frozen cell is
locked. The fourth input (D) takes the short path.

.. list-table::
   :header-rows: 1

   * - Withdrawn cell
     - Instances
     - Replacement
   * - ``xor2_1``
     - 692
     - ``nor2_1`` into ``a21oi_1`` (A1 = A, A2 = B)
   * - ``xnor2_1``
     - 700
     - ``nand2_1`` into ``o21ai_1``
   * - ``nand4_1``
     - 988
     - ``and3_1`` into ``nand2_1``
   * - ``nor4_1``, ``nor4_2``
     - 272, 23
     - ``or3_1`` into ``nor2_1`` (``nor2_2``)
   * - ``and4_1``, ``and4_2``
     - 178, 3
     - ``and3_1`` into ``and2_1`` (``and2_2``)

Setup on the event FIFO
-----------------------

The first round repaired with the flow's setup margin of zero. Sign-off passed
slack, electrical and frozen, but setup at the slow corner fell from +0.571 ns
on the frozen layout to +0.034 ns, on the same path:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.03438 ns (at least 0),
     u_events.cap_vt[2]$_DFFE_PP_/Q to u_event_fifo.mem[2][1]$_DFFE_PP_/D

The path passes two replaced gates (``u_event_fifo._1641_``, a ``nor4_1``,
and ``_1651_``, a ``nand4_1``), each now two stages, and the heavier wires on
its high-fanout ``nor2_1`` and ``a22oi_1`` stages add the rest. The repair
never saw it, because the new nets between the stages had no global route
while the incremental session was open:

.. code-block:: text

   [WARNING GRT-1271] Nets without any route: 1675 of the 49450 that need a global route
   [INFO RSZ-0098] No setup violations found

We now close and reopen the incremental session after the new cells are
legalized, so the estimates see every new net, and repair setup to a margin of
0.4 ns, which covers the 0.2 ns that sign-off reads below the flow's own
extraction. The second round resized 623 cells and added 104 buffers in
repair_design and 4 hold buffers. Its worst setup path moved to the demapper
(``u_demap.s0_select[12]`` to ``u_demap.s1_lane_state[0][24]``).

Results
-------

Flow figures are the ECO script's own extraction with the updated rules.
Sign-off ran ``--only slack,electrical,frozen``, with the updated Liberty and
extraction rules at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (old kit)
     - ECO, margin 0
     - ECO, margin 0.4 ns
   * - Withdrawn instances
     - 2,856
     - 0
     - 0
   * - Kept frozen cells unmoved
     -
     - 47,614 of 47,680 (99.86%)
     - 47,460 of 47,678 (99.54%)
   * - Setup WNS, flow (func slow)
     - +0.784 ns
     - +0.412 ns
     - +0.717 ns
   * - TNS, flow
     - 0.00
     - 0.00
     - 0.00
   * - Hold, flow (func fast)
     - +0.027 ns
     - +0.071 ns
     - +0.070 ns
   * - Setup slack, sign-off
     - +0.571 ns
     - +0.034 ns
     - +0.439 ns
   * - Hold slack, sign-off (func fast)
     - +0.092 ns
     - +0.073 ns
     - +0.072 ns
   * - Router violations
     - 0
     - 0
     - 0
   * - Design area with macros
     - 1,547,601 um2
     - 1,563,532 um2
     - 1,564,720 um2

Sign-off's frozen check kept ports, pins, pin order, outline and the clock
tree with no change. Its figures for the second round are 5,820 cells added,
2,858 removed, 517 resized, 218 moved and 16,003 nets rerouted. Electrical
passed 19 of 19 items and slack 42 of 42.

On four threads the ECO script takes about a minute (the router 11 to 14 s), and
each sign-off run of the three groups took 3.3 to 3.8 minutes.

Not run
-------

- DRC and LVS on the ECO GDS, antennas, routing, placement, grid, power and IR
  drop in sign-off. The router's own antenna check found no violation.
- Equivalence of the ECO netlist with the synthesized netlist, and gate-level
  simulation.
- A clean before figure on the updated kit: the log's "frozen, new kit" line
  leaves out the arcs of the withdrawn cells, which the updated Liberty lacks.
