Second whole sign-off, and the ECO's
====================================

The frozen layout (commit 25f244b) was run again in full with the figures
recorded after the first run (commit 8b8efa7). Every check passed again, with
the same figures, except ``record``::

    PASS  drc          3 of 3 items passed
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): wire_length_um
    SIGNOFF FAIL m13_slice (not signed off): 29 passed; failed: record

The recording run had left out the routing check, which gives the wire length,
to save time, so one figure had no recorded value. A run of the routing check
with ``--record`` then added it for both configurations. The next whole run
decides the verdict; none has run since.

ECO layout
----------

The first whole run of the ECO layout on the updated kit failed two checks,
both from its inputs rather than from the layout:

- ``size`` found six withdrawn cells in the reference netlist, because the ECO
  took the frozen synthesized netlist as its reference. It now takes the same RTL
  synthesized without the withdrawn cells (40,117 cells).
- ``lvs`` found 937,750 shapes of the database missing from the GDS. The stream
  resolves LEF paths from the DEF's folder, so the updated technology LEF,
  named by a relative path, was not found and every wire was dropped. It is now
  named by its full path, and LVS passes (12 of 12).

In the second whole run of the ECO layout, 28 checks had passed when this record
was written (equivalence with the new reference, frozen, slack, LVS, gate
simulation, routing, IR, power and the mutants among them); DRC was still
running, and ``record`` will miss the wire length as the frozen run did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, old kit
     - ECO, updated kit
   * - Setup slack, slow corner
     - +0.571 ns
     - +0.439 ns
   * - Hold slack, worst
     - +0.047 ns
     - +0.072 ns
   * - Cell area
     - 1,014,153 um2
     - 1,031,270 um2
   * - Power, workload
     - 40.9 mW
     - 41.5 mW
   * - Withdrawn cells
     - 2,856
     - 0
   * - Kept frozen cells unmoved
     -
     - 99.54%
