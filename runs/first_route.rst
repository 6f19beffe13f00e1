First route
===========

Global routing uses Metal1 to Metal5 on tracks of 0.48 um across and 0.42 um
up, the cells' own grid. Antennas are repaired on the global routes, timing
is repaired on them in both modes and both corners, and the changed nets are
routed again before the detailed route. Filler cells (no decap) go in before
the detailed route.

Overflow beside the accumulator row
-----------------------------------

The first global route kept back 65% of Metal2, 50% of Metal3 and 15% above,
and then a flat 30%. Both overflowed, almost all of it on the vertical layers:

.. list-table::
   :header-rows: 1

   * - Capacity kept back
     - Gcell edges over
     - Tracks over
   * - 65% Metal2, 50% Metal3, 15% above
     - 989
     - 2356
   * - 30% on every layer
     - 443
     - 1312

Grouped by place, the overflow sat in the two outer margins and the central
channel between y = 800 and 950 um, which is the height of the two
accumulator macros at the top of each column. These are 784 um wide, as wide
as the column, and block Metal1 to Metal4, so every north-south wire between
the north band and the lane logic below crosses that row in the 40 um margins
or the central channel. Nets there were lane logic (``u_lane1._1654_``,
``u_lane1.restart[3]``) and the scan ports.

Two changes followed:

- the outer margins were widened from 40 to 60 um, which narrows the central
  channel from 310 to 270 um
- Metal4 and Metal5, which carry no cell pins, keep 5% and 10% back, Metal2
  15% for pin access, Metal1 and Metal3 30%

The global route then ends with 61 tracks over the adjusted capacity on 55
edges, 43 of them in the west margin, and the router still counts free tracks
on every one of them. The stage accepts up to 100 tracks. The detailed route
confirmed the choice: it finished with no violation.

Central channel
---------------

Demand is the global route's wire length in the box against the length of the
tracks that the box holds (``grt_channels.rpt``). The central channel runs from
x = 855 to 1125 um and from the south core edge to the north band (y = 916 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Central channel
     - Whole core
   * - Metal1
     - 0.6%
     - 1.0%
   * - Metal2
     - 20.5%
     - 12.7%
   * - Metal3
     - 18.0%
     - 16.1%
   * - Metal4
     - 30.1%
     - 15.0%
   * - Metal5
     - 18.9%
     - 17.9%
   * - Overflow
     - 2 tracks
     - 61 tracks

Timing
------

The first routed timing showed SRAM input hold at -0.375 ns and a ``clk``
latency of 1.04 ns. The extraction had not reached the timer, which then saw
no wires. With the extracted wires read back as SPEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func slow
     - Hold, worst scene
     - Overflow
     - Router violations
     - Cell area
   * - 7_cts (estimated)
     - +0.975 ns
     - +0.100 ns
     -
     -
     - 1,010,160 um2
   * - 8_grt, 40 um margins, flat 0.3
     - -1.778 ns
     - -0.084 ns
     - 1312
     -
     -
   * - 8_grt
     - +0.785 ns
     - +0.100 ns
     - 61
     -
     - 1,548,757 um2 with macros, 65%
   * - 9_route (extracted)
     - +0.872 ns
     - +0.053 ns
     -
     - 0
     - 1,548,790 um2 with macros, 65%

The -1.778 ns of the first global route came from one net that the router
detoured around the overflow (0.32 pF on a ``nor2_1``), which the repair on
global routes now buffers.

Stage times on eight threads: tree 50 s, global route 31 s, detailed route and
fill 48 s (the router itself 28 s).

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the first routed layout
passed slack (setup +0.726 ns, hold +0.055 ns) and clocks, and failed one
electrical item: 42 APB and scan ports met logic with no buffer between
(``paddr[10]``, ``prdata[0]``, ``scan_in[0]`` and more). The resize stage now
puts a buffer on every port (47 inputs, 70 outputs) ahead of its repair, and
the second layout passed all three checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup slack, func slow
     - +0.784 ns
     - +0.571 ns
   * - Hold slack, worst (func fast)
     - +0.027 ns
     - +0.092 ns
   * - ``clk`` / ``pclk`` mean latency, slow
     - 1.852 / 2.001 ns
     - 1.854 / 1.898 ns
   * - Register skew, ``clk``
     - 0.237 ns
     - 0.249 ns
   * - Port register skew, func slow
     - 0.084 ns (inputs)
     - 0.094 ns
   * - Clock slew at registers, typical
     -
     - 71 ps
   * - Router violations
     - 0
     -
   * - Hold buffers
     - 1,145 (8,682 um2, 0.86% of cells)
     -

Sign-off reads setup 0.2 ns worse than the flow, since it extracts the slow
corner with maximum RC. Its layout checks (placement, macros, grid, antenna
and routing) also passed on this layout, with 3,457,400 um of signal wire and
1,014,200 um2 of cells in a core of 2.399 mm2. DRC and LVS on the GDS, power
and IR drop were not run this round.
