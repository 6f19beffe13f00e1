First whole sign-off
====================

The first whole sign-off run read the routed layout of commit 25f244b (stage
9_route, RTL of cb758b6) in both modes, at the slow, typical and fast corners,
in 55 minutes on ten cores. Every check that judged something passed except
``record``, which had no earlier row to compare with::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3296 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for m13_slice: run once with --record, and commit it
    SIGNOFF FAIL m13_slice (not signed off): 29 passed; failed: record

An earlier attempt on the layout of 3f2a795 stopped in the netlist reader. The
clock-branch buffers of the tree stage drove nets of their own names, so the
written netlist declared ``pclk_balance_0`` as a wire and as a cell, and every
check that reads the netlist ended with an error. The same names left 34 nets
without parasitics. The buffers now drive nets named with an ``_out`` suffix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.571 / +2.549 / +3.013 ns
   * - Hold slack, func, slow / typical / fast
     - +0.136 / +0.094 / +0.047 ns
   * - Setup and hold slack, shift, worst
     - +18.947 ns, +0.047 ns
   * - Clock latency and skew (clk, slow)
     - 1.854 ns mean, 0.252 ns skew, 0.122 ns at the port registers
   * - Clock slew at the registers, typical
     - 71 ps
   * - Static IR drop, worst rail
     - 0.43 mV (0.036%)
   * - Power, workload
     - 40.9 mW, of which 12.9 mW in the clock tree
   * - Cells at synthesis, placed
     - 37,906, 50,529
   * - Utilization after routing
     - 64.5%
   * - DRC markers, router violations
     - 0, 0
   * - Coverage, lines / branches
     - 99.7% / 99.0%
   * - Mutants caught, all / control
     - 28 of 30, 14 of 20

Notes the run printed, with what we make of them:

- The extraction rules of the kit are nominal only, so sign-off takes the
  maximum and minimum RC as 1.12 and 0.88 times their capacitance.
- The IR figure feeds the grid from every TopMetal1 strap, as the chip's
  TopMetal2 grid will. It is the block's own share of the 2.5% limit; the chip's
  drop comes on top.
- LVS takes the three SRAM macros as black boxes and compares their pins.
- The surviving mutants sit in the desynchronizer's leak and pending-event
  logic, which shows at the ports only through slow changes of a DS1's delay.

The figures that ``record`` compares were then written by
``signoff run signoff/m13_slice.toml --record`` with every check but the long
ones (DRC, LVS, gate simulation, mutants) into ``runs/signoff.csv``, which the
sign-off command generates and we commit as written.
