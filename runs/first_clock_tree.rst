First clock tree
================

The tree stage builds one tree for ``clk`` (9,829 sinks) and one for ``pclk``
(420 sinks) with clusters of at most 8 sinks, the kit's fanout limit, and a
skew bound of 0.15 ns. The SRAM clock pins are taken off the clock nets first
and get branches of their own afterwards. Hold is then repaired in ``func`` and
``shift`` together, at the slow and the fast corner.

SRAM clock lead
---------------

We first hung each SRAM from the tree net nearest it whose arrival came
closest to 0.8 ns ahead of the registers. A long wire from a tree net near the
root loads the whole subtree below it, and the register latency rose from 1.80
to 2.17 ns while the leads came out between 0.33 and 1.40 ns::

    round 2, u_lane2.u_es.u_macro: from clknet_1_0_0_clk (0.522 ns, 697 um away), pin 1.122 ns
    round 2, u_lane3.u_es.u_macro: from clk (0.000 ns, 2050 um away), pin 0.774 ns

Each SRAM now has a branch of its own from the clock port: a buffer at the
port, repeaters every 800 um along a way through the central channel (east
column) or along its pin channel (west column), and a buffer at its pins. The
register tree stays as it was built, and buffers are added ahead of the SRAM's
own buffer until the pins come within half a buffer of the target.

Clock balance between the modes
-------------------------------

The first tree left ``pclk`` 0.89 ns earlier than ``clk``. In ``shift`` the
tester drives both in phase, and the reset and crossing paths then missed hold
(estimated wires)::

    shift  slow   hold -0.411 ns, 9 endpoints   (presetn to u_rst_cross_core.stage1, removal)
    shift  fast   hold -0.302 ns, 32 endpoints  (u_event_fifo.rd_gray to its synchronizer)

Five buffers at the ``pclk`` port now bring its registers to within 0.06 ns of
the ``clk`` mean, and hold repair sees both modes. The register file SRAM can
then lead its registers like the others.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Tree stage, estimated wires
     - Routed, extracted
   * - ``clk`` register latency, min / mean / max
     - 1.514 / 1.563 / 1.625 ns
     - 1.351 / 1.477 / 1.606 ns
   * - ``pclk`` register latency, min / mean / max
     - 1.498 / 1.508 / 1.519 ns
     - 1.449 / 1.458 / 1.483 ns
   * - ``clk`` port registers, spread
     - 0.067 ns
     - 0.115 ns
   * - ``pclk`` port registers, spread
     - 0.005 ns
     - 0.005 ns
   * - SRAM clock lead over the registers
     - 0.64 to 0.83 ns
     - 0.67 to 0.82 ns
   * - Worst SRAM input hold (either corner)
     - +0.100 ns
     - +0.053 ns
   * - Worst setup, func
     - +0.975 ns
     - +0.872 ns
   * - Worst hold, all modes and corners
     - +0.100 ns
     - +0.053 ns

Hold repair with a margin of 0.1 ns added 755 buffers (5,842 um2, 0.58% of
1,010,160 um2 of cells), well under the 8% budget, and global routing added
281 more. No delay cell was used.

Not checked here: clock slew at the typical corner and the tree's skew under
sign-off's own extraction, which the sign-off run reads.
