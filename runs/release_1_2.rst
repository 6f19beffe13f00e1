Release 1.2 runs
================

Release 1.2 puts spare cells into the base layers, so that a change of a few
dozen gates anywhere in the core can be made on Metal1 to Metal5 and their vias
alone. It also restores the setup margin that the clock gates of release 1.1
took, mends the timing model check, and reopens the bench. Outline, signal
pins and pin order are those of release 1.1.

make signoff from a clean checkout
----------------------------------

A fresh clone of main at 542e6f2, with ``build/`` a link to a new, empty
folder under /var/cache and the lock beside it, ran ``make signoff
SIGNOFF_FLAGS=--release`` once. It rebuilt both databases to GDS, the kit
update and the ECO included, and ran the whole sign-off of both
configurations side by side with the release bars. Both gave SIGNOFF PASS
(30 and 31 checks passed; not applicable: frozen for the frozen layout,
rebuilt, levels and faults), each with its record check 18 of 18 against
``runs/signoff.csv``, which runs of their own with ``--record`` had written on
the main checkout (542e6f2). The routed DEFs of the clone are byte for byte
those of the main checkout. CI ran on the machine at the same time for the
first 23 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 8 s
   * - Floorplan to repair, with clones and spares
     - 32 s
   * - Clock tree, global route, detailed route
     - 84 s, 43 s, 58 s
   * - GDS, kit update, ECO, ECO GDS, synthesis for the updated kit
     - about 100 s in all (ECO 45 s)
   * - Whole sign-off, frozen and ECO side by side
     - 34 min and 50 min (DRC 21 and 26 min, mutants 34 and 51 min)
   * - Own checks, bench at three depths, headroom run
     - 14 min
   * - Total to the scan chain description
     - 71 min

The run then stopped with status 2 at the hand-off scan chain description,
whose writer counted the 111 spare flops with the 9,726 chain flops. The
writer was mended (8670d71, ``flow/handoff.tcl`` only), and the remaining steps
of ``make signoff`` were run by hand in the same clone: the scan chain
descriptions (9,728 elements in place in each set), both power breakdowns
(equal to their ``power_mw``) and the timing model check, which passed within
-0.074 ns (frozen) and -0.063 ns (ECO) of sign-off against 0.147 ns. A whole
``make signoff`` ending with status 0 was not repeated.

Every own check passed: scan shift through all eight chains (9,726 flops,
spare flops off the count), four-state reset on the RTL and both netlists,
hold buffers 1,196 (0.88% of cell area), clock latency (``clk`` 1.613 ns
mean, port registers within 0.144 ns; ``pclk`` 1.670 ns, within 0.036 ns),
SRAM clock lead (0.687 to 0.796 ns slow, 0.290 to 0.361 ns fast), reset
domains, spare cells in both layouts, 27 bench runs at depths 8, 16 and 24,
and the headroom run (no slip, fill 44 to 233 bits of 256).

Setup margin and the gating checks
----------------------------------

Release 1.1's worst setup paths were gating checks. The restart gate of a lane
was clocked at 1.06 ns, while the register that launched its enable sat behind
another gate and was clocked at 1.93 ns, so 0.87 ns came off the enable's
cycle. The tree report showed the cause. A gate fed a whole bank, and banks of
per-DS1 flags spread across a lane: of the 584 gates, the median fed 8
registers over 100 um (width plus height), and 263 fed registers over more
than 200 um. The tree builder then built up to five levels below a gate and
placed the gate early enough to balance them. A second cause lay outside the
tree: sign-off times the slow corner at 1.12 times the extracted capacitance
and the fast one at 0.88, which the flow's estimates left out, so the flow read
the worst gating path of release 1.1 0.41 ns better than sign-off did and its
repair stopped short.

Three changes went into the flow (b5876d6, b79f371):

- Each gate is cloned after placement so that one copy feeds at most 8
  registers (one leaf cluster) within 200 um, placed at their centre. The 584
  gates became 1,649.
- The estimates of each timing scene are scaled as sign-off scales the
  capacitance of its corner. Repair keeps 0.3 ns in hand at the tree and
  0.6 ns on the global route, and repeats on the global route (up to three
  rounds) while the reroute leaves less than half of that.
- The scan stitch leaves the ``pclk`` block of its chain at a flop that is no
  synchronizer first stage. The new placement had left it at one, which
  sign-off's crossings check failed.

Depth of the tree below the gates, at the tree stage (slow corner, estimated
wires):

.. list-table::
   :header-rows: 1

   * - Below a gate
     - 1.1
     - 1.2
   * - Gates
     - 584
     - 1,649
   * - Levels of buffers: 0, 1, 2, 3 or more
     - 32, 256, 249, 47
     - 221, 1,415, 5, 8
   * - Depth, median and largest
     - 0.488, 0.867 ns
     - 0.354, 0.627 ns
   * - Gate clock pin, median arrival
     - 1.399 ns
     - 1.407 ns

Each step was judged on the sign-off's slack check of its own layout, built at
four threads as ``make layout`` builds it, and the last ones with the ECO too.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup frozen / ECO (ns)
     - Worst class
     - Hold buffers
     - Power (mW)
   * - Release 1.1
     - +0.155 / +0.212
     - gating check
     - 1,611
     - 15.5
   * - Clones of at most 8 registers, no other change (8 threads)
     - +0.274 / -
     - gating check
     - -
     - -
   * - Clones within 200 um, estimates scaled, repair margins
     - +0.383 / +0.515
     - register to register
     - -
     - -
   * - The same, repair repeated on the global route
     - +0.618 / +0.457
     - gating check
     - 1,157
     - 20.99
   * - Clones only where the check had under 2.0 ns before the tree (39 gates)
     - +0.416 / -
     - gating check
     - 1,703
     - 15.41
   * - Clones of at most 16 registers
     - +0.581 / -
     - register to register
     - 1,266
     - 21.11
   * - Clones by spread alone, no register bound
     - +0.378 / -
     - gating check
     - 1,464
     - 21.23
   * - Clones within 100 um / within 140 um
     - +0.769 / +0.404, +0.736 / +0.089
     - register to register, gating check
     - 1,107, 1,206
     - -
   * - Release 1.2 (stitch mended, clones within 200 um)
     - +0.748 / +0.486
     - gating check
     - 1,196
     - 21.75

Cloning every gate costs about 6.3 mW on the workload. Each clone's clock pin,
and the buffers above it that once sat below a gate, now switch on every cycle:
tree buffers rose from 5.35 to 8.92 mW and gates from 1.30 to 3.87 mW.
Cloning only the 39 gates whose checks were short before the tree kept power
at 15.4 mW and setup at +0.416 ns, but left the gated branches unbalanced and
took 1,703 hold buffers. The release clones every gate, for the margin on both
databases and for hold buffers near release 1.0's 998.

Gating checks are still the worst class on both databases, by 0.18 ns
(frozen) and 0.29 ns (ECO). The limits are the enables themselves. The restart
and reading gates of a lane open on a change of any of 28 flags, a reduction
of flushes that come combinationally from the M12 multiplexers' bit takes, and
on the ECO database the pointer gates' enables drive 170 to 220 fF through
single-strength cells (slews of 1.4 to 1.5 ns) once the updated kit's wires
are 15% heavier. Opening the restart, reading and in-flight gates on any
flush, commit or fetch of the lane, a superset that needs no flag, was tried
in the RTL; its placement left 219 tracks of global-route overflow, 158 of them
in the east margin, so it was dropped.

Spare cells
-----------

Groups of 16 cells stand on a diamond lattice of 130 um over the rows, the
densest cover of a Manhattan reach (``flow/spares.tcl``, at the end of the
repair stage, after global placement and the scan stitch). A lattice point on a
macro, a halo or a blockage moves to the nearest place with room for a group's
three rows, and groups are added, farthest site first, until every sampled
site (every 5 um on every row) lies within 150 um less half a group and a
sample step of a group centre. The lattice gave 91 groups and the cover added
20 beside the macros and the margins. The mix is what a change of this
design's logic needs, in kinds that the kit update keeps. On the updated kit an
XOR is four NAND2 or an A22OI with two inverters, so NAND2 and A22OI take the
largest shares, for the parity and FEAC logic.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Farthest site, frozen (um)
   * - Inverter
     - ``sg13g2_inv_2``
     - 222
     - 1,611
     - 132.0
   * - NAND2
     - ``sg13g2_nand2_2``
     - 444
     - 4,834
     - 128.2
   * - NOR2
     - ``sg13g2_nor2_2``
     - 222
     - 2,417
     - 130.1
   * - AND2
     - ``sg13g2_and2_2``
     - 111
     - 1,208
     - 132.4
   * - OR2
     - ``sg13g2_or2_2``
     - 111
     - 1,208
     - 135.3
   * - A22OI
     - ``sg13g2_a22oi_1``
     - 222
     - 2,417
     - 130.2
   * - O21AI
     - ``sg13g2_o21ai_1``
     - 111
     - 1,007
     - 131.4
   * - MUX2
     - ``sg13g2_mux2_2``
     - 111
     - 2,215
     - 131.3
   * - Buffer
     - ``sg13g2_buf_4``
     - 111
     - 1,611
     - 133.9
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 111
     - 7,049
     - 133.6
   * - Tie low
     - ``sg13g2_tielo``
     - 555
     - 4,028
     -
   * - Total
     -
     - 2,331
     - 29,606
     - 135.3

The spares take 2.9% of the other standard cells, against the 2% aimed at.
The reach sets their number: 111 groups of 267 um2 each, which no smaller mix
of the kinds above brings to 2%. ``make check-spares`` measures the distances
from 89,686 points on the centre lines of the rows, every 5 um, outside the
placement blockages. ``doc/spares.png`` shows them on the routed layout.

Inputs go to tie cells, at most eight to a tie. The flop's clock and reset are
tied too, so the tree builder never sees it and it stays off the scan chains
(still eight, of 1,216 and 1,215 flops). The gates and ties carry
``dont_touch``, every spare is placed ``FIXED`` before the logic is legalized
round it, and the ECO leaves ``FIRM`` cells as they are. The kit update and ECO
report 2,331 spares before and 2,331 after, none replaced or moved. The ECO's
``cells_moved`` bound was derived again for the 47,449 kept instances (at most
4,744). Equivalence, structure, LVS, DRC, IR and power passed with the spares
in, and no check of sign-off needed an entry for them. The floorplan and scan
check and the scan shift check know a spare flop by its name and by a clock on
its group's tie net, and fail either without the other.

Timing models
-------------

``make check-timing-model`` failed in release 1.1: each slow model read every
drop-bus and request input 0.190 to 0.206 ns less slack than the block's own
sign-off. The models were sound. The check counted the input budget from
sign-off's mean clock arrival, which starts at the input of the
``sg13g2_buf_4`` that the constraints put on ``clk``, while the check's top
left ``clk`` undriven. That driver is worth 0.161 ns on every input at the
slow corner, 0.093 ns of delay and 0.068 ns from its slew on the setup arcs,
whatever the register's own arrival. The check's top now drives ``clk`` and
each input with the cell of the sign-off run (f6e4ca1). On the release 1.1
databases the difference fell to -0.043 ns (frozen) and -0.027 ns (ECO),
against the unchanged tolerance of 0.147 ns. A model whose clock reaches every
register 0.20 ns early is a new bad input and fails. The port register skew of
0.161 ns in release 1.1 was a separate matter: its extremes were gated flops
at the scan chain ends, and the drop-bus and request registers spanned
0.082 ns.

Bench
-----

The bench files may change again, and ``signoff/pending`` is again the
project's one pending list. The ``workload`` run's stimulus is unchanged: its
log, cycle count (279,867), strobes and bytes are those of release 1.1, so
power stays comparable. Two runs were added (75f58b8).

- ``underflow`` drives DS3 1 and 2 at three times their rate until every DS1 of
  DS3 1 has run its store dry and slipped once and every DS1 of DS3 2 twice,
  and compares every DS3 byte and each slip count with the model.
- ``flush`` holds a lane's port and releases it a request at a time, so the
  model can tell which M23 step takes a given DS1, and aims AIS-V, LOP-V, a
  ``VT_CFG`` disable and overflow slips at a DS1 whose refill is granted in the
  flush cycle or whose nibble is on its way. The model counts each flush that
  met a refill and fails when a refill granted before a flush is loaded after
  it. At depths 8, 16 and 24 it met slips 2 times, LOP 3, AIS 3 and disables 2.
  The disable is placed by the crossing delay of the configuration (12 to 13
  cycles after its access), so that count is the model's estimate.

``reset_core`` now reads its forced requests by index, since the simulator
empties the whole queue of an array of queues on one ``pop_front``, and its
second forced request on DS3 1 and 3 had never been sent.

Each survivor of release 1.1 was given a test, checked first on a copy of the
mutated RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - First miss
   * - Pending increment cleared in the wrong slots (rtl/desync.sv line 141)
     - ``flush``
     - DS1 13 not stuffed where the model stuffs it, cycle 79,774
   * - Underflow count (rtl/bitbuf.sv line 40)
     - ``underflow``
     - DS1 21, cycle 42,743
   * - Head-bit count (rtl/bitbuf.sv line 38)
     - ``underflow``, second dry spell
     - DS1 43, cycle 60,103
   * - ``s4_valid`` inverted in a VT entry's write enable (rtl/vt_demap.sv line 585)
     - ``flush``
     - DS1 6, taken on a 0 bit the cycle after its LOP flush, sends 0 for 1, cycle 64,702
   * - Leak's lower branch always taken (rtl/desync.sv line 206)
     - not caught
     - leaves the leak 7 to 14 units (about 0.0002 bit) from zero

The mutant check gives 29 of 30 and 20 of 20 in control logic (26 and 19 in
release 1.1). The last survivor can change a stuff decision only when the
store sits within that distance of 128 bits at the update before an M bit,
which takes milliseconds of DS1 time, longer than any run.

The ``flush`` run found a fault in the RTL. A slip does not withdraw a refill
granted in the slip cycle, or whose read waits for the store's second port
across it. The slip is a one-cycle flush, so the read goes out after it, the
in-flight flag is set again, and the old nibble loads into the restarting DS1,
which sends four stale bits instead of AIS and counts a second slip. With
``+slip_at_grant`` the run aims slips at the grant and fails (DS3 3, DS1 21).
The fault stays as a listed miss: setting the in-flight flag only for a DS1
that is still reading, with the same condition in the model, passed
``underflow``, ``flush``, ``flush +slip_at_grant`` and ``slip`` in a private
copy, but it changes the RTL and the layout and waits for the next release.

Bench time was measured run by run (quiet machine, seconds):

.. list-table::
   :header-rows: 1

   * - Run
     - With the kit's gate model, as sign-off runs it
     - With the project's gate model
   * - ``workload``
     - 14.6
     - 7.6
   * - ``slip``
     - 6.6
     - 2.7
   * - ``reset_core``
     - 6.9
     - 2.8
   * - ``reset_apb``
     - 3.5
     - 2.0
   * - ``regs``
     - 4.8
     - 2.4
   * - ``ais_rate``
     - 17.9
     - 10.9
   * - ``burst``
     - 8.8
     - 4.3
   * - ``underflow``
     - 4.7
     - 2.5
   * - ``flush``
     - 4.6
     - 2.5
   * - Total
     - 73
     - 38

The seven runs of release 1.1 took 85 s side by side before the new runs and
80 s after, within the machine's variation. The time goes to the model of the
clock gate that sign-off builds from the kit's Liberty: each time step takes two
active-region passes over 599 triggers (268 in the ungated release 1.0 RTL)
and 40,600 combinational nodes. The project's latch model of the same gate
(``scripts/clock_gate_model.v``) has 33,300 nodes, and with it the design runs
about as fast as the ungated RTL; bench and model take about 9% of the time.
Sign-off simulates its own model of the kit cell, so the cure is not applied,
and no run can be shortened without losing its checks (``ais_rate`` needs its
43 full-rate M12 frames). The bench stays over the 40 s guidance.

Other findings of release 1.1
-----------------------------

- The channel report now reads the congestion report line by line and stops
  on any line it cannot read. ``tests/cases/grt_congestion_unreadable.rpt``,
  with line 8 cut short, must stop it, which ``make ci`` checks (76dffe8).
- The placed-stage floorplan check reports the spare cells' share of the core
  (1.22%), so the floorplan's 51.9% is 53.1% with them, against the starting
  54%.

Before and after
----------------

Release 1.1's figures are those of its record (f34b1eb), release 1.2's those
of the clean-checkout run above, frozen / ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack, slow corner
     - +0.155 / +0.212 ns
     - +0.748 / +0.486 ns
   * - Worst gating check, slow corner
     - +0.155 / +0.513 ns
     - +0.748 / +0.486 ns
   * - Worst other setup path
     - +0.349 / +0.212 ns
     - +0.923 / +0.778 ns
   * - Hold slack, fast corner
     - +0.079 / +0.065 ns
     - +0.093 / +0.084 ns
   * - Power on the workload
     - 15.456 / 15.996 mW
     - 21.749 / 22.342 mW
   * - Registers
     - 5.385 / 5.395 mW
     - 5.387 / 5.407 mW
   * - Clock tree buffers
     - 5.354 / 5.651 mW
     - 8.922 / 9.305 mW
   * - Clock gates
     - 1.301 / 1.301 mW
     - 3.866 / 3.868 mW
   * - Logic
     - 1.553 / 1.787 mW
     - 1.712 / 1.899 mW
   * - SRAM macros
     - 1.862 / 1.863 mW
     - 1.862 / 1.863 mW
   * - Cells at synthesis
     - 35,418 / 37,608
     - 35,418 / 37,608
   * - Instances in the power report
     - 46,810 / -
     - 50,680 / 54,004
   * - Clock gates in the layout
     - 584
     - 1,649
   * - Spare cells
     - none
     - 2,331 in 111 groups, 29,606 um2
   * - Cell area
     - 964,882 / 989,686 um2
     - 1,035,030 / 1,054,520 um2
   * - Utilization, floorplan and routed
     - 51.9%, 61.7% / -
     - 51.9% (53.1% with spares), 64.6% / 65.4%
   * - Hold buffers
     - 1,611 (1.27%)
     - 1,196 (0.88%)
   * - Global route overflow
     - 8 tracks
     - 2 tracks
   * - ``clk`` buffers, leaf buffers, sinks per leaf
     - 2,269, 1,671, 5.5
     - 1,819, 1,473, 6.0
   * - Clock power, buffers and gates
     - 6.66 mW
     - 12.79 mW
   * - Mean ``clk`` latency, slow corner
     - 1.844 / 1.952 ns
     - 1.635 / 1.710 ns
   * - Skew (sign-off's figure)
     - 0.308 / 0.359 ns
     - 0.275 / 0.336 ns
   * - Port register skew (``clk``)
     - 0.161 ns
     - 0.144 ns
   * - SRAM clock lead, slow and fast
     - 0.750 to 0.868, 0.313 to 0.351 ns
     - 0.687 to 0.796, 0.290 to 0.361 ns
   * - ECO: withdrawn cells replaced
     - 3,231
     - 3,231
   * - ECO: kept instances moved (bound)
     - 614 of 43,382 (4,338)
     - 193 of 47,449 (4,744)
   * - ECO: spares before, after, changed
     - -
     - 2,331, 2,331, 0
   * - Bench, all runs
     - 69 s alone, 73 to 92 s in sign-off (7 runs)
     - 73 s alone, 85 and 90 s in sign-off (9 runs)
   * - Mutants
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20

The SRAM clock lead fell by 0.06 to 0.07 ns, since the registers' mean latency
fell with the shallower gated branches while the SRAM branches were set at the
tree stage. It stays inside the check's window of 0.5 to 1.1 ns.

Worst paths
-----------

Frozen database, func mode:

.. code-block:: text

    setup, slow  +0.748  u_lane2.result_ds1[3] -> u_lane2.u_restart_gate.u_cell_clone2 (gating check)
                 +0.860  u_lane2.result_ds1[3] -> u_lane2.u_restart_gate.u_cell (gating check)
                 +0.923  u_lane1.u_acc.u_macro -> u_lane1.u_acc.read_data[33]
    hold, fast   +0.093  u_demap.g_entry[16].state[24] -> u_demap.g_entry[17].state[9]
                 +0.095  u_demap.g_entry[25].state[16] -> u_demap.g_entry[25].state[3]
                 +0.098  u_lane1.u_desync.acc_addr[1] -> u_lane1.u_desync.acc_addr[0]

ECO database, func mode:

.. code-block:: text

    setup, slow  +0.486  u_lane1.commit_valid -> u_lane1.g_ptr[22].u_gate.u_cell (gating check)
                 +0.512  u_lane1.commit_valid -> u_lane1.g_ptr[22].u_gate.u_cell_clone1 (gating check)
                 +0.584  u_lane1.commit_valid -> u_lane1.g_ptr[22].u_gate.u_cell_clone2 (gating check)
    hold, fast   +0.084  u_lane1.u_desync.acc_addr[1] -> u_lane1.u_desync.acc_addr[0]
                 +0.087  u_demap.g_entry[25].state[16] -> u_demap.g_entry[25].state[3]
                 +0.090  u_demap.g_entry[16].state[24] -> u_demap.g_entry[17].state[9]

Not run or not met
------------------

- The ``flush`` run with ``+slip_at_grant`` fails on the RTL, as described
  under Bench, and stays as a listed miss outside the sign-off's run list.
- One mutant survives.
- The bench stays over the 40 s guidance.
- Gating checks remain the worst setup class on both databases.
- Cloning every gate costs about 6.3 mW on the workload (21.7 mW, within the
  30.0 mW budget).
- The spare cells take 2.9% of the other cells, over the 2% aimed at.
- The flow's own routed timing report reads extraction at nominal
  capacitance; only its repair estimates are scaled per corner.
- Bus holding and area recovery by downsizing were not tried.
