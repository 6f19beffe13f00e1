Hand-off views of the slice
===========================

The slice is handed to chip integration as one hardened block, ``m13_slice``,
1990.08 um wide and 1254.96 um tall, with the seven SRAMs inside it. It is handed
off in two layouts. The frozen one is the routed layout of release 1.6 on the
installed kit. The ECO one is the same layout after the withdrawn cells were
replaced, routed and timed on the updated kit. Chip integration should take the
ECO views.

Views
-----

``make handoff`` writes both sets, and ``make handoff-frozen`` or
``make handoff-eco`` writes one. The views go to ``build/handoff/frozen/`` and
``build/handoff/eco/`` under the same file names.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - Layout
     - ``m13_slice.gds``
     - copy of the routed GDS
   * - Abstract
     - ``m13_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``m13_slice.v``
     - copy of the routed netlist, with fill, decap and antenna cells
   * - Timing models
     - ``m13_slice_slow.lib``, ``m13_slice_typ.lib``, ``m13_slice_fast.lib``
     - ``write_timing_model``, func mode, one corner a session
   * - Parasitics
     - ``m13_slice_slow.spef``, ``m13_slice_typ.spef``, ``m13_slice_fast.spef``
     - ``extract_parasitics`` with the kit's extraction rules
   * - Constraints
     - ``m13_slice_func.sdc``, ``m13_slice_shift.sdc``
     - ``write_sdc`` of each mode as read on the routed layout
   * - Scan chains
     - ``m13_slice_scan.txt``
     - traced in the routed database, see `Scan chains`_
   * - Spare cells
     - ``m13_slice_spares.csv``
     - every spare of the database, see `Spare cells`_

The ECO views are timed with the updated kit's cell Liberty and extracted with
its rules (``build/eco/kit``). The SRAM views are the installed ones in both
sets. The extraction rules hold a single process corner, so the three SPEF
files of a set carry the same wires, apart from rounding in the last digit.

The targets take the routed databases as they stand and never rebuild them.
A set is written again only when the content of its database, netlist, GDS,
constraints, kit copy or scripts changes. Each session runs on two threads and
takes about 20 s, and both sets take about 2.5 minutes.

Scan chains
~~~~~~~~~~~

The block has eight scan chains. ``m13_slice_scan.txt`` describes them as
traced in the routed database, from each ``scan_in`` port through buffers and
the inverter pairs of repair to the scan data pin (``SCD``) of each flop and the
data pin of each lockup latch, up to the ``scan_out`` port of the same index.
It is plain text with one record a line and fields separated by spaces. Lines
that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``block``
     - name
     - the block, ``m13_slice``
   * - ``constant``
     - port, value
     - a port held at that value during shift
   * - ``clock``
     - port
     - a shift clock
   * - ``chain``
     - number, ``in`` port, ``out`` port, ``length`` flops, ``lockups`` latches, ``segments`` list
     - the header of a chain, followed by its elements
   * - ``flop``
     - position, clock, instance
     - a scan flop
   * - ``lockup``
     - position, clock, instance
     - a lockup latch behind the flop at that position

During shift ``scan_mode``, ``scan_en``, ``rst_n`` and ``presetn`` are held at
1, and the tester pulses ``clk`` and ``pclk`` in phase. Every flop shifts on the
rising edge of its clock, and no link inverts the data.

The elements of a chain follow its header in shift order. The flop at position
0 takes ``scan_in`` and the flop at position ``length - 1`` drives ``scan_out``,
so a bit applied at ``scan_in`` reaches position p after p + 1 rising edges and
appears at ``scan_out`` after ``length`` edges. The segment list gives each run
of flops on one clock as clock and count (``clk:156,pclk:429,clk:635``). A
lockup latch sits at every change of clock. Its clock is that of the segment
before it, and the latch is open while that clock is low, so it takes no shift
cycle. Instance names are those of the netlist view without the Verilog escape.
Around the first lockup latch of chain 0 the frozen set reads::

    chain 0 in scan_in[0] out scan_out[0] length 1220 lockups 2 segments clk:156,pclk:429,clk:635
    flop 0 clk g_m12[15].u_m12.block_bit[0]$_DFF_PP0_
    ...
    flop 155 clk u_events.g_pending[82].flags[3]$_DFF_PP0_
    lockup 155 clk scan_lockup_0_0
    flop 156 pclk u_regs.u_rf.read_data[40]$_DFF_P_

``make handoff`` traced the same chains in both sets:

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Lockup latches
     - Segments
   * - 0
     - 1,220
     - 2
     - ``clk`` 156, ``pclk`` 429, ``clk`` 635
   * - 1 to 7
     - 1,219
     - 0
     - ``clk``

``make check-scan-description`` holds each set's description against a shift
simulation of its netlist view. Every chain must carry a pseudo-random stream
from ``scan_in`` to ``scan_out`` after exactly its described length, and every
described flop and lockup latch must hold the bit of its position over the last
16 shift cycles. Both sets pass, with all 9,755 elements in place.
``make check-scan-description-fault`` must see the check fail on two edited
descriptions of the frozen set, one with two neighbouring flops of chain 3
traded and one with the last flop of chain 1 moved to the head of chain 2.

Supplies and pins
-----------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``drop_*``, ``ds3_*`` (42)
     - north
     - Metal2
   * - ``clk``, ``rst_n``, ``scan_*``, ``pclk``, ``presetn`` and the APB ports (104)
     - west
     - Metal3
   * - ``VDD``, ``VSS``
     - over the core
     - TopMetal1

The pin order follows the telecom-bus spine. Buses run from their most
significant bit, west to east on the north edge and north to south on the west
edge:

- north, from x = 407.5 um to 1,834.6 um: ``drop_data[7:0]``, ``drop_par``,
  ``drop_spe``, ``drop_c1j1v1``, ``drop_valid``, then for each DS3 port 1 to 3
  ``ds3_N_req``, ``ds3_N_strobe``, ``ds3_N_data[7:0]``;
- west, from y = 806.4 um down to 133.6 um: ``scan_mode``, ``scan_en``,
  ``scan_in[7:0]``, ``scan_out[7:0]``, ``clk``, ``rst_n``, ``pclk``,
  ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
  ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``.

The power grid uses Metal5 and TopMetal1. Signals stay on Metal1 to Metal5.

``VDD`` and ``VSS`` are the block's only supplies, at 1.2 V nominal. Their pins
are the vertical TopMetal1 straps, 4 um wide on a 60 um pitch, with ``VSS``
offset 30 um from ``VDD``. The SRAM array supply (``VDDARRAY!``) is joined to
``VDD`` inside the block. The top should reach the straps from TopMetal2 with
``add_pdn_connect``.

The signal pins of release 1.1 are those of release 1.0, in place and order.
Its ``VDD`` and ``VSS`` pins are release 1.0's full-height straps. Release 1.0
also had seven short ``VDD`` segments on the straps at x = 17.88 and 1,958.16 um,
over rows in the outer margins that the floorplan now removes, and three ``VSS``
straps of release 1.1 start 0.41 um higher. Releases 1.2, 1.4, 1.5 and 1.6 keep
release 1.1's outline and pins exactly: the pin section of the routed DEF of
release 1.4 equals that of release 1.2 byte for byte, that of release 1.5
equals release 1.4's, and the pin section of the floorplan DEF of release 1.6
equals release 1.5's.

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the top can
route across the block only on TopMetal2. The signal pins carry the block's
antenna values.

Clock latency
-------------

The port delays of the constraints are counted from a register whose clock
arrives at the mean latency of its clock (``at_mean_arrival``). The sign-off
runs of release 1.6 on commit c253201 measured these means at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Frozen (ns)
     - ECO (ns)
   * - ``clk``
     - 1.586
     - 1.655
   * - ``pclk``
     - 1.604
     - 1.666

The models carry the block's own tree as its clock tree path. The top's tree
must allow for this latency, so it reaches the block's clock pins that much
earlier than its own registers. The SRAM clock pins lead the block's registers
by design, by 0.665 to 0.843 ns at the slow corner on the frozen layout
(``make check-macro-lead`` on the extracted routed layout).

The models are written from a copy of the constraints in which ``clk`` and
``pclk`` have no driving cell. The timer that writes them gives the same model
with and without the driver, but the top must give the clock ports its own
driver in either case. The data inputs keep the ``sg13g2_buf_4`` driver of the
constraints. Each corner is written in a session of its own, since with several
corners loaded every model takes the slow clock-to-output.

The timer adds nothing for the models' clock tree path arcs: the setup arcs
already hold the block's tree from the clock pin. ``make check-timing-model``
puts each set's slow model in a top of its own, drives ``clk`` and every input
with the cells of the set's sign-off run, counts the port budget from the
block's mean clock arrival, and times every drop-bus and request input. Against
the slack that the set's sign-off reads on the block, the models must agree
within 0.147 ns (2% of the period). For release 1.6 the frozen model differs
by -0.044 ns and the ECO model by -0.019 ns, against the ``--record`` sign-off
runs of commit c253201. Release 1.1's
check had left ``clk`` undriven at its top, which cost every input the
driver's 0.16 ns and failed the check.

Corners and SRAM models
-----------------------

Sign-off, the flow and the timing models pair the cell Liberty of each corner
with the SRAM Liberty that the kit ships for it. The kit characterizes the SRAM
macros at the fast corner only at -55 C, while the cells are at -40 C, so the
fast corner pairs the two temperatures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM macros
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``

Every fast-corner hold figure of a path that starts or ends at an SRAM pin rests
on the -55 C model, whose clock-to-output and setup and hold windows belong to a
corner 15 C colder than the cells'. The kit has no -40 C view of the macros to
compare against. Chip integration should read the
fast-corner hold slack at the macro pins in that light.

What the ECO changed
--------------------

The updated kit withdraws the delay cells, XOR2, XNOR2 and the four-input AND,
NAND and NOR, and raises wire capacitance by 15% on Metal1 to Metal5 and by 8%
on TopMetal1 and TopMetal2. The ECO replaced each withdrawn instance in place
by two allowed cells and repaired timing with the unchanged cells locked.

.. list-table::
   :header-rows: 1

   * - Withdrawn cell
     - Instances
     - Replaced by
   * - XOR2
     - 663
     - NOR2 and A21OI
   * - XNOR2
     - 831
     - NAND2 and O21AI
   * - NAND4
     - 1,137
     - AND3 and NAND2
   * - NOR4
     - 340
     - OR3 and NOR2
   * - AND4
     - 203
     - AND3 and AND2
   * - Total
     - 3,174
     -

No delay cell was in the frozen layout, so none was replaced. Every mode
holds ``scan_en`` and ``scan_mode`` constant, so slew and load are repaired
with both ports free of the case analysis. The repair on the global route
added 99 buffers in 97 nets and resized 23 cells for slew and load, resized
514 cells and swapped the pins of 15 for setup, and added 1 hold buffer. After detailed routing the ECO extracts the wires and repairs slew,
load and setup once more to the same margins, because a replaced gate or a
buffer tree can land on a longer wire than its global route. In release 1.6
that round found nothing to change. Sign-off counts 6,448 cells added, 3,174
removed, 485 resized and 153 moved, and 16,942 nets rerouted. Outline, pins, pin order, the clock tree and the 2,331 spare cells
are unchanged.

The ECO keeps 48,301 of the frozen instances (every instance of the frozen
layout but its fill cells and the withdrawn ones). At least 90% of them must
stay where they were placed, so at most 4,830 may move. The ECO
configuration holds 4,839 as its goal on ``cells_moved``, 10% of release
1.4's 48,392. The ECO moved 153, and 99.68% stayed in place.

On the updated kit, sign-off reads +0.507 ns of setup slack and +0.071 ns of
hold slack. The run records are ``runs/eco_first.rst`` and
``runs/release_1_6.rst``.

Spare cells
-----------

The base layers hold spare cells for a change of a few dozen gates made on
Metal1 to Metal5 and their vias alone. They stand in 111 groups of 16 cells,
on a diamond lattice of 130 um over the rows, with groups moved off the macros,
halos and blockages and added where a site was still too far. Every placement
site lies within 150 um (Manhattan) of each kind, and within 135.3 um in both
databases (``make check-spares``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - In the block
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - 222
   * - NAND2
     - ``sg13g2_nand2_2``
     - 4
     - 444
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
     - 222
   * - AND2, OR2
     - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - 111 each
   * - AND-OR-invert
     - ``sg13g2_a22oi_1``
     - 2
     - 222
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - 111
   * - Multiplexer
     - ``sg13g2_mux2_2``
     - 1
     - 111
   * - Buffer
     - ``sg13g2_buf_4``
     - 1
     - 111
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 111
   * - Tie low (inputs)
     - ``sg13g2_tielo``
     - 5
     - 555

Every kind is one that the kit update keeps. An XOR, which the updated kit no
longer has, is built from four NAND2, or from one A22OI with two inverters,
which is what the parity and FEAC logic would need. The 2,331 cells take
29,606 um2, 2.9% of the other standard cells. The distance bound, not an area
share, sets their number.

Each input is tied low through a tie cell of its group, at most eight inputs a
tie, and each output is open. The flop's clock and reset are tied too, so it is
no clock sink, sits on no scan chain and is left free of ``dont_touch``. The
gates and ties carry ``dont_touch``, and every spare is placed ``FIXED``. The
kit update and ECO replaced and moved none of them. Spares are named
``spare_gCC_RR_KIND_N`` by their lattice column and row, and their ties
``spare_gCC_RR_tie_N`` on the nets ``spare_gCC_RR_zero_N``.

A metal-only change is made in the steps that release 1.3 took on the
release 1.2 databases, and sign-off is then run again with its
frozen-placement and equivalence checks. The base layers stay as they are
because no instance is added, removed, moved or resized: the spares and their
ties are already in place, a tie left with fewer loads stays, and the fill
cells stay. Only wires and vias from Metal1 up change.

The scripts of that change stay in ``patch/`` (with ``flow/patch_route.tcl``),
outside the build, and run as they stand at commit 9e268a7, where ``make
base`` rebuilds release 1.2 and ``make patch`` connects the spares, routes
the touched nets alone and times the result by corner. Release 1.6 is a new
layout of the RTL, so its databases carry no used spare. A change on them
starts from ``build/flow/9_route.db`` and ``build/eco/eco.db``, with the
substitutions, spare plan and lists of nets to avoid or copy made anew for
that change. The figures of the release 1.3 change are in
``runs/release_1_3.rst``.

Power
-----

The block's power on the workload (the bench's ``workload`` run, all 84 DS1s
at full STS-3 load, in ``func`` mode at the typical corner, 1.20 V and 25 C)
comes from the sign-off runs of release 1.6 on commit c253201 (the
``--record`` runs), with the activity of a gate-level simulation and extracted
parasitics. Glitch power is not counted. ``make power-breakdown`` splits it:

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Frozen
     - ECO
   * - Registers
     - 5.44
     - 5.46
   * - Clock tree and clock gates
     - 13.50
     - 13.90
   * - Logic
     - 1.71
     - 1.90
   * - SRAM macros
     - 1.86
     - 1.86
   * - Total
     - 22.51
     - 23.13
   * - Internal, switching
     - 15.71, 6.79
     - 15.73, 7.38

Leakage is small at every corner. ``make handoff`` reports it for each corner
from the views' own session:

.. list-table::
   :header-rows: 1

   * - Leakage (mW)
     - Frozen
     - ECO
   * - slow, 1.08 V, 125 C
     - 0.0632
     - 0.0643
   * - typical, 1.20 V, 25 C
     - 0.0138
     - 0.0141
   * - fast, 1.32 V, -40 C
     - 0.0306
     - 0.0312

The chip budgets 30.0 mW for the slice on this workload. Both supplies enter
on the TopMetal1 pins, and sign-off reads a static drop of 0.046% (frozen, 0.55 mV) and
0.050% (ECO, 0.60 mV) at this power.

Caveats
-------

- ``write_timing_model`` leaves out path exceptions with ``-through`` or
  ``-to``, so the models can be tighter than the block.
- The models cover func mode only. Shift is timed at the top from the netlist,
  SPEF and ``m13_slice_shift.sdc``.
- The views were written by ``make handoff`` on the main checkout of commit
  c253201, whose sign-off runs are recorded in ``runs/release_1_6.rst``.
