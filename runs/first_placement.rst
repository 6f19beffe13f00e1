First placement
===============

The floorplan is sized from the synthesized cell area (874,000 um2) and the seven
macros (533,000 um2) at 54% utilization: a core of 2,041.9 by 1,277.6 um
(1.60:1). The north band under the pins is 320 um, the central channel 393 um,
and the pin channels 319 um in the west column and 268 um in the east.

Region densities
----------------

The region report at the first global placement reads the cell area of each
region at synthesis and again with the scan flops. No region is above the 60%
limit.

.. list-table::
   :header-rows: 1

   * - Region
     - At synthesis
     - With scan flops
   * - West channel above the register file
     - 42.8%
     - 50.1%
   * - West channel above the lane 1 store
     - 49.0%
     - 57.0%
   * - East channel above the lane 3 store
     - 48.1%
     - 55.3%
   * - East channel above the lane 2 store
     - 49.5%
     - 56.9%
   * - North band
     - 43.8%
     - 52.4%
   * - Central channel
     - 45.7%
     - 54.7%

Timing
------

After global placement, scan stitching and the first repair (slow corner, 5%
derate, 0.22 ns setup uncertainty, ideal clocks) every functional endpoint met,
the worst at +0.90 ns on the lane 1 store's write mask. Two endpoints failed,
both scan data pins behind the two lockup latches::

    The worst path runs from scan_lockup_0_1/GATE_N to
    u_lane3.g_ptr[23].read_q[4]/SCD, with slack -1.203.

The stitch had placed the latch beside the ``pclk`` flops and joined it to a
``clk`` flop 1.3 mm away, a half-cycle path inside ``clk``. The stitch now joins
the ``pclk`` block between the two ``clk`` flops nearest it (24.7 um of cross
links) and puts each lockup latch at the flop it feeds, and ``func`` bounds the
two clock-changing links like the other crossings.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (func)
     - TNS
     - Worst setup (shift)
   * - fb9bde7
     - -1.156 ns
     - -2.29 ns
     - not timed
   * - 1f9c0e9
     - +1.01 ns
     - 0
     - +19.1 ns

Not yet measured here: the clock tree, hold, and the central channel's routing
demand, which waits for the first global route.
