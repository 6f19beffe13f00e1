Design review
=============

The plan was reviewed against the requirements alone, for normal operation,
limits, errors and mode changes, and against its own budgets. Each finding below
has its failing case, the fix now in the specification, and the bench run
(``+test=NAME`` of the top-level testbench) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stuff request changes every 196 cycles while C1 of a DS1 goes out
       4,316 cycles before its stuff slot, so C bits 0,0,1 can be sent and the
       slot then stuffed. The far end votes "no stuff", takes the stuff bit as
       data and the DS1 slips.
     - serious
     - The M12 samples the request once per M-frame, at the M bit ahead of the
       DS1's first C bit, and uses it for all three C bits and the slot.
     - Every run: the bench's M12 deframer checks that the three C bits agree
       and that the slot is used exactly when they say stuff, and the DS1
       checkers see any slip.
       ``workload`` also runs every M-frame of all 84 DS1s with stuffing.
   * - 2
     - Stuff headroom and leak rate were misstated. At +130 ppm on a DS3 at
       -20 ppm only about 160 b/s of headroom is left, so a leak faster than
       about 50 ms per 8-bit step holds the fill high.
     - minor
     - Figures recomputed in the specification (161 b/s). The leak takes
       107.9 ms per step.
     - ``workload``: DS1s at +130 ppm on the port at -20 ppm with pointer
       decrements, carried with no slip, over about 2 ms. The headroom run of
       the reference model loads the margin over 1.0 s (finding 25).
   * - 3
     - A 16-entry FIFO with both pointers at 13: ``presetn`` pulses, the read
       pointer jumps to 0 and the core side can see the FIFO full. The config
       handshake can load a half-cleared word.
     - serious
     - Each crossing is reset as a unit by either reset, its data registers
       have no reset, and the core ignores config transfers while the APB side
       is in reset.
     - ``reset_core`` and ``reset_apb``: each reset alone in mid-traffic with
       the FIFO part-full.
   * - 4
     - VT 40 in LOP-V: an APB reset clears its alarm word and no event follows,
       so software sees no alarm on a VT that sends AIS. Config words read zero
       while the core runs old values.
     - serious
     - Configuration belongs to the APB side and is replayed after the sweep.
       After the crossing leaves reset the core reports the alarm state of every
       VT.
     - ``reset_apb``: APB reset during LOP-V, the alarm bit read back set.
   * - 5
     - ``rst_n`` released while ``presetn`` is low misses a replay started on
       the core reset. A core reset mid-replay loses words already sent, and an
       APB write can be overtaken by an older copy from the replay.
     - serious
     - A core "shadow unloaded" level, synchronized to ``pclk``, restarts the
       replay; writes share the replay's queue, which reads the macro when it
       sends. The APB side of the crossing waits five cycles after reset so it
       sees the level before any last word can clear it.
     - ``reset_core``: a second core reset during the replay, then VT_CFG
       writes during the next replay, seen at the DS3 output (the re-enabled DS1
       relocks, the disabled one sends AIS).
   * - 6
     - In shift both clocks come in phase, but the deeper ``clk`` tree makes a
       ``pclk``-to-``clk`` link race (about -0.16 to -0.31 ns hold at the fast
       corner). Crossing exceptions kept in shift remove that check.
     - serious
     - A lockup latch at every clock change in both directions; crossing
       exceptions in ``func`` only; shift timed with related clocks.
     - The whole sign-off run times hold in ``shift`` at every corner on the
       routed layout, and the scan shift simulation passes a stream through
       all eight chains, across both lockup links of chain 0 (first full
       pass).
   * - 7
     - An event reads VT 12's counter (41), software clears it in the next
       cycle, and the write-back restores 42.
     - serious
     - An event update is one uninterrupted read-modify-write and an APB access
       to that word waits with ``pready`` low. The interface specification
       gives the outcome.
     - ``regs``: APB clears swept in 7-cycle steps across the event update of
       one VT, with 34 clears landing before the event and 47 after it.
   * - 8
     - The east column's pin channels are about 215 um. A lane's logic (about
       4,400 cells) would fill a 160 um channel to 83 to 91% at synthesis.
     - serious
     - Pin channels hold only the logic on the macro pins. Bit buffers and M12s
       go to the central channel and the wider west channels, and the demapper
       spreads over the north band.
     - Region density report at the first global placement (49.5% worst at
       synthesis) and the central channel's demand at the first global route
       (Metal2 20.2%, Metal3 17.7%, Metal4 29.8%, Metal5 19.0%, no overflow),
       in the run records.
   * - 9
     - DIN hold is 1.0 ns at the slow corner and 0.38 ns at the fast against
       about 0.3 ns of clock-to-output, so 550 to 800 macro inputs need delay
       cells, which the kit update withdraws.
     - serious
     - The macro clock pins run about 0.8 ns ahead of their registers at the
       slow corner. Remaining pads are counted and their room kept along the pin
       edges.
     - First clock tree: the macro clock pins lead their registers by 0.73 to
       0.81 ns at the slow corner, macro input hold +0.027 ns at worst and
       input setup at least 4.3 ns. The hold-buffer script counts 1,145
       buffers, 0.86% of cell area, on the routed layout.
   * - 10
     - Setting the bit-buffer depth to 24 only to reach 30,000 cells adds flops
       for size.
     - minor
     - None needed: the depth is chosen within 8 to 24 from the first synthesis
       and reported with the measured count.
     - First synthesis run record: depth 16, then the smallest that held the
       byte refill. The nibble refill holds every depth, and depth 8 ships
       with 37,063 cells (finding 19 and the specification's size section).
   * - 11
     - Each macro has ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4, and the
       64x64 macro's ``VDDARRAY!`` band is only 19 um tall, so coarse Metal5
       straps can miss it.
     - minor
     - ``VDD!`` and ``VDDARRAY!`` join ``VDD``, ``VSS!`` joins ``VSS``, and a
       Metal5 ``VDD`` strap crosses each band in either orientation.
     - The flow's supply-connection check at the floorplan, and sign-off's grid
       and macro checks, which pass on the routed layout.

Second review
-------------

A second reading of the plan against the requirements found the cases below.
Each held for the plan as written. Cases 2 and 3 also held for the design and
were fixed in the RTL. The others were already covered by the design, and each
now has its own test or check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A core reset alone during the replay clears the shadow, but the plan
       restarts the replay only on a rise of the shadow-unloaded level, which
       stays high. VTs already sent keep sending AIS while their registers read
       back enabled. A reset just after the last word can leave the level low
       for less than a ``pclk`` cycle, so all 84 words are lost.
     - serious
     - Every core reset holds the APB side of the crossings in reset for at
       least six ``pclk`` cycles, which takes the synchronized level low, so the
       register file always sees it rise and replays from the first word.
     - ``reset_core``: core resets alone right after the replay's last word
       (also as a pulse of two ``clk`` cycles) and half-way through a replay.
       The lane bits show on the DS3s, every VT_CFG and LANE_CFG reads back,
       and after the last reset every enabled DS1 locks with no bit error.
   * - 13
     - A DS1 in AIS or LOP writes no bits. Holding its stuff request off sends
       the all-ones DS1 at +254.7 ppm, and an empty store read as a low phase
       stuffs every M-frame, -3,218 ppm. Both lie outside the 130 ppm a DS1
       receiver locks to.
     - serious
     - An M12 stuffs a DS1 whose store is not running in M-frames 0, 14 and 27
       of every 41, +0.5 ppm. The accumulator word holds ``L = 0`` and
       ``S = fill`` until the store starts.
     - ``ais_rate``: every DS1 out of service with all three DS3 ports at the
       highest request rate, and each DS1's stuffing decoded at the DS3 over
       M-frames 0 to 42.
   * - 14
     - The reset synchronizers of the plan synchronize only the release. A
       reset of one domain alone clears the other domain's side of the
       crossings at any point in its clock cycle, while the event engine, the
       register-file macro or the core keep sampling it.
     - serious
     - Each side takes the other domain's reset as a level through a
       synchronizer, so it is asserted on its own clock edge. The core level is
       held 16 cycles, so the APB side sees every core reset and clears first,
       and pointers and toggles cross with one stage more than the reset level.
     - The reset-domain check (``make check-reset-domains``) on the synthesized
       and routed netlists, which failed on the earlier netlist with 461
       ``clk`` and 31 ``pclk`` reset pins reached from the other domain's reset.
       ``reset_core`` runs back-to-back APB transfers, checked, through core
       resets at six phases against ``pclk``, and ``reset_apb`` keeps the DS1s
       under bit-exact check through four APB resets at different phases.
       Simulation cannot show the hazard itself.
   * - 15
     - With aligned STS-1s the V2s of all 84 VTs fall in 84 consecutive slots,
       so a path failure gives 84 alarm events in 4.3 us, while nothing drains
       during the 5.1 us sweep. The plan gives the FIFO no depth or full
       behaviour, and 84 words of storage do not fit the crossings' budget.
     - serious
     - Already in the design: pending flags per VT and kind in the core,
       scanned into the FIFO only when it has room, with the VT's present
       alarm state in each word.
     - ``ais_rate``, with the V2s of all 84 VTs in one row: all 84 enter AIS-V
       between 55 and 636 cycles after ``presetn`` rises, inside the sweep that
       ends at cycle 714, then recover in one superframe and take one increment
       each in another, an increment on even VTs and a decrement on odd ones, so
       neighbouring words in the full FIFO differ. Every alarm bit and counter
       reads back exactly.
   * - 16
     - The plan sends every VT's alarm state only after an APB reset. After a
       core reset alone a VT whose AIS-V ended during the reset sees no change
       and sends no event, so its register reads AIS-V for good.
     - serious
     - Already in the design: the crossing is reset by either domain, and its
       pending alarm flags come out of reset set, so the state of every VT is
       sent after either reset, and every later change follows.
     - ``ais_rate``: all 84 VTs in AIS-V, then a core reset alone during which
       AIS-V ends. VT 5 first reads LOP-V 1 and AIS-V 0, and every VT reads
       both clear once its pointer is accepted.
   * - 17
     - The memory section puts the macro clock pins 0.8 ns ahead of their
       registers, while the clock-tree section balances them with the
       capturing flops. Built to the second rule, input hold needs delay-cell
       pads on over 350 macro inputs, which the kit update withdraws.
     - serious
     - Already in the design: the macro clock pins hang on branches of their
       own, built to the early-arrival target. The specification now states
       the one rule.
     - The SRAM lead report of the clock tree stage and ``make
       check-macro-lead``, before hold repair, at the slow and fast corners.


Implementation review
---------------------

A review of what had landed up to commit cae1ff8 (documents, run records,
constraints, configurations and the layout picture) found the items below.
Faults were first shown by a run, and that run stays in the bench. The bit-buffer
refill changed the microarchitecture after RTL freeze, so its new specification
section was reviewed as the plan was, by a reviewer who had only the
requirements and that section. Its findings are entries 20 to 22.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The floorplan sized its core from the netlist at 54% starting
       utilization, so every netlist change after RTL freeze moved the outline,
       the pins and the macros.
     - minor
     - The outline is fixed at 1,990.08 x 1,254.96 um, the one that RTL freeze
       gave (2,497,470 um2; the locked limits bound it at 2,500,000). The
       floorplan check fails a different die, and a netlist that fills the
       frozen core above 54%.
     - The floorplan check in CI (52.2% at the floorplan for the depth-8
       netlist), and sign-off's goal on ``die_area_um2``.
   * - 19
     - With ``BITBUF_DEPTH`` = 8 a bit buffer asked for a byte only when empty.
       Under DS3 requests in bursts 8 cycles apart, takes of one DS1 come 28
       cycles apart and the round-robin could leave a buffer dry: run ``burst``
       (seed 3) on the byte refill at depth 8 loses DS1 49 after 849 clean bits
       and counts one slip. ``workload`` and ``ais_rate`` pass at depth 8,
       since neither bursts with DS1s in service.
     - serious
     - Refills of 4 bits at every depth. A buffer asks with at least 4 bits
       left, which last 112 cycles, and a refill lands within 60. Every depth
       from 8 to 24 builds, and depth 8 ships as the one nearest the planned
       size.
     - ``burst`` at depths 8, 16 and 24 (``make bench-depths``; 16 and 24 also
       in CI), with the other runs at the three depths.
   * - 20
     - Review of the new section: a flush (a slip, LOP, AIS or disable) with a
       refill in flight, and a chunk written into the place of a nibble on its
       way, were not specified, so an implementation could load stale bits
       after a slip or send four wrong bits without a slip.
     - serious as written
     - Already in the design: a flush withdraws the request and the returning
       nibble is dropped, and the nibble is read from the macro before a chunk
       that counts its place as free can write there. The specification now
       states both.
     - ``slip`` and ``reset_core`` flush running DS1s, but no run aims a flush
       at a refill in flight; the rule rests on the design's own check of the
       in-flight flag.
   * - 21
     - Review of the new section: "only the start can differ" between depths
       was wrong. The first nibble lands 5 to 60 cycles after its request, so at
       another depth the first data bit can go out up to two takes later, and
       the DS1 then stays behind with a higher fill and may stuff differently.
     - minor
     - Specification corrected. The bench compares each depth with the model at
       that depth, not depths with each other.
     - ``make bench-depths``.
   * - 22
     - Review of the new section: port B loses up to two collision holds in 21
       cycles, not one, so 11 cycles in 21 are free, not 12.
     - minor
     - Budget recomputed: at least 29 free cycles in any 55, so the 28th read
       still goes out within 55 cycles and the 60-cycle bound stands.
     - The derivation in the specification.
   * - 23
     - The specification and the README gave about 30,000 cells, an estimate
       that synthesis had replaced.
     - minor
     - The measured count by unit against the plan, at depths 8, 16 and 24, and
       why the lanes and the register side came out larger.
     - ``make synth-depths``: 37,063 cells at depth 8.
   * - 24
     - Two of 30 mutants and three of 20 in control logic survived at cae1ff8,
       in the desynchronizer's pending flags, leak and write enable. A wrong
       stuff decision keeps the DS1 data intact, since the C bits tell the far
       end, and the bench checked only the data.
     - serious
     - Every run compares each DS3 byte with a cycle-level reference model that
       holds the desynchronizer, so one differing stuff decision fails the run.
       On the depth-8 RTL the draw changed: 26 of 30 and 16 of 20 before, 27 of
       30 and 19 of 20 after. Four survive and are listed in the run record
       with their reasons.
     - Every run, the kills mostly in ``workload``; sign-off's mutant check in
       the whole run.
   * - 25
     - Design review finding 2 was only partly covered: ``workload`` carries
       about 2 ms of DS1 time, far too short to load the 161 b/s of stuffing
       headroom.
     - minor
     - A run of the reference model alone over 1.0 s of DS1 time, with DS1s at
       +130 ppm on a DS3 at -20 ppm and at -130 ppm on +20 ppm, and pointer
       steps in bursts of ten at the fastest a line sends: the fill stays
       between 44 and 233 bits, the store at most 228 of 256, with no slip.
     - ``make model-headroom``, outside CI and in ``make signoff``; a run at
       1,000 ppm must slip (``make model-headroom-fault``).
   * - 26
     - ``pointer`` and ``ais_rate`` put a J1 on every SPE row, so pointer
       interpretation was tested only on frames that a line never sends.
     - minor
     - ``workload`` runs standard STS-1 frames (nine rows, one J1 per SPE, V1
       every fourth frame) and is the pointer run on them. The specification
       states what the receiver does with a shortened SPE.
     - ``workload``: ten VTs acquire from three equal pointers and then take an
       increment, a decrement or an NDF, with both pointer wraps; the short
       superframe rules now run in ``ais_rate``.
   * - 27
     - Found while stating the shortened SPE: a J1 part-way through a row, as
       after an upstream STS pointer move, was ignored, and so was every later
       marker. The STS-1 stayed misaligned until a core reset, all 28 DS1s lost
       their data, and seven VTs showed NORM on stray pointers.
     - serious
     - Every marker that follows an unmarked SPE byte is J1, wherever the count
       stands (RTL b514ea4).
     - ``burst`` moves the J1 of STS-1 1 to row 9, column 41. Every DS1 of that
       STS-1 locks again within 30,000 cycles and the other two STS-1s stay
       clean. The old receiver fails the run.
   * - 28
     - The ECO configuration had a ``[frozen]`` table but no targets of its own.
     - minor
     - A goal of at most 4,601 moved cells, 10% of the 46,018 frozen instances
       that the ECO keeps (derived in the hand-off note). The count of withdrawn
       cells left stays with the ECO script's own check.
     - The ECO's sign-off run (goals).
   * - 29
     - The SRAM macros' fast Liberty is characterized at -55 C, the cells' at
       -40 C, and no document said which model sign-off pairs at the fast
       corner.
     - minor
     - The hand-off note and the run record state the pairing, and mark the
       fast-corner hold figures through the macros as resting on the -55 C
       model.
     - Not covered by a run: the kit has no -40 C view of the macros.

Release 1.0 review
------------------

A review of release 1.0 (commit 02d9cfb) found the items below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The README called release 1.0 tagged, but a fresh clone of the
       repository shows no tag.
     - minor
     - The README gives a release table with each release's commit, verdicts
       and main figures, and claims no tag.
     - Not a run: the table names 02d9cfb for release 1.0.
   * - 31
     - Global route passed with 186 tracks over the adjusted capacity because
       its stage limit had been raised from 100 to 250. Of those tracks, 154
       were in the outer margins beside the macro columns.
     - major
     - Every overflowing edge was vertical beside the two accumulator macros.
       Each 60 um margin carried about 250 lane nets past that row and lost
       half its tracks to the via stacks of the rows left in it. The margins
       are now 90 um wide, their blockage reaches one halo past each macro,
       and the rows inside it are removed. The stage limit is back down to
       10 tracks.
     - The global-route stage of every layout run: 2 tracks on the 1.0
       netlist, 8 on the gated one. ``make congestion-picture`` draws the
       congestion map.
   * - 32
     - The hand-off note gave chip integration no power figure.
     - minor
     - The hand-off note gives the power of both databases by kind on the
       workload at the typical corner, from sign-off, and the leakage at each
       corner.
     - ``make handoff`` (leakage) and the whole sign-off runs (workload
       power).
   * - 33
     - Chip-level test had no description of the scan chains.
     - minor
     - ``make handoff`` writes each database's scan chain description: ports,
       length, ordered flops, lockup latches and the clock of each segment.
     - ``make check-scan-description`` shifts a pattern through every chain
       of the routed netlist and checks each element's place against the
       description. A description with two flops swapped, and one with a
       flop moved between chains, both fail it.
   * - 34
     - The hand-off note spoke as "we" where it should speak of the block.
     - minor
     - Reworded.
     - Not a run.
