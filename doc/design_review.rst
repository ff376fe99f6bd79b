============================
Lensel-LDP design review
============================

The design was reviewed twice before any RTL. The first review (R1 to R11)
was made by readers who had only the statement of work and the design, and the
second (S1 to S4) went over the fixed design again. A third reading (L1 to L3)
went over the signed-off layout of ``route-12`` and its records, a fourth (L4 to L9) over
the layout work of release 1.1, and a fifth (M1 to M11) over the plan and the layout work of
release 1.2; M12 to M16 came out of the runs that closed release 1.2. A sixth reading (T1 to
T5) went over the plan of revision 2 of the interface, to be made in metal on the release 1.2
layout, against the bus slave's RTL, the spare cells' records and constraints, and E1 to E6
came out of the runs that made it. A seventh reading (G1 to G5) went over the plan of release
2.0, the 125 MHz grade. Each worked concrete cases
through it and reported only faults that they could show. Each entry gives the
failing case, its severity, the fix now in *Lensel-LDP specification* and
*Lensel-LDP interface*, and the test or run that covers it. Testbench runs are
named by their ``+test=`` argument.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 11 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lines back to back. The block after next writes buffer b from 4096
       cycles after b filled, but a pass that waited for a global slot
       boundary after one idle cycle still reads b then. One port, two
       accesses.
     - blocks a requirement
     - Every pass runs on its own slot grid, started d cycles after its
       buffer filled, with d from 1 to 6.
     - back_to_back (four blocks back to back, one idle cycle inside the
       second, every result checked, FIGURE samples_per_kcycle); the SRAM
       wrapper's assertion against a read and a write in one cycle, active in
       every run
   * - R2
     - An early TLAST, or TLAST stuck high, completes a block in fewer than
       4096 cycles and overwrites the buffer under read. Padding the line with
       zeros needs writes that the port does not have.
     - blocks a requirement
     - A short line is dropped whole and not counted. Beat 511 without TLAST
       ends the line, and the beats up to the next TLAST are dropped.
     - line_errors (early, missing and stuck TLAST back to back, and with
       result back-pressure); random (short and long lines among the blocks);
       model tests of the stream front end
   * - R3
     - With 17 fields a row, lag 13 spans u_acc5 (strip S2) and u_acc6 (strip
       S1). Crossing the middle band both ways takes that row 7 cycles from
       read to write, against the bound of 6.
     - blocks a requirement
     - 16 fields a row, 14 in u_acc0 to u_acc5 and 2 whole in u_acc6. 32
       fields cover N_LAGS up to 30.
     - the assertion in ``ldp_core_pipe`` that a pixel's accumulator writes
       come at most 6 cycles after its first read, active in every run;
       routed timing with the update stages met (run records *Third netlist
       through placement, tree and routing* and *Hold at the SRAM inputs
       after routing*)
   * - R4
     - SHIFT written during a pass at the full rate. Pixels 509 to 511 of the
       old pass are updated after the next pass started, so one input gives
       two results depending on line timing. WEIGHT and FRAME_BLOCKS have the
       same fault.
     - minor
     - SHIFT is held from a pass's first accumulator read to its last write.
       WEIGHT and FRAME_BLOCKS are held over a frame (see S2 and S4).
     - random (SHIFT, WEIGHT and FRAME_BLOCKS written during passes, some
       blocks back to back); clear_during_pass (the same three written in the
       middle of passes and frames); model tests of the frame rules. The bench
       writes at points where no block completes nearby, so the windows in
       which the order is free are not exercised.
   * - R5
     - ``hresetn`` releases and a NONSEQ write follows in the next cycle. A
       bus side still held by a reset synchronizer drops it with OKAY.
     - blocks a requirement
     - ``hresetn`` is used as AHB defines it, its release timed by recovery
       and removal. HREADYOUT is high in reset.
     - bus_reset (ID or FRAME_COUNT read in the first cycle after the
       release, and a bus reset of 80 ns started in each cycle of a core
       transfer); both_resets (ID or STATUS read as ``hresetn`` releases)
   * - R6
     - Core reset alone cleared the interrupt enables, which lived in the
       core, so CORE_RESET raised no ``irq`` and the block stayed off
       silently. Both resets together left CORE_RESET at 0.
     - serious
     - Interrupt enables and CORE_RESET live on the bus side, and CORE_RESET
       resets to 1.
     - core_reset (in mid-traffic, with CORE_RESET enabled and ``irq``
       checked); both_resets (CORE_RESET read 1 after each of twelve resets)
   * - R7
     - CLEAR or disable during a frame pass cut it after some results had
       left, so that frame never got TLAST and the next one was shifted.
     - costs a target
     - A pass that has started always runs to its end. Only a core reset cuts
       a frame.
     - clear_during_pass (CLEAR and ENABLE = 0 during a frame pass, frames
       counted and every beat with its TLAST checked)
   * - R8
     - Toggle synchronizers for status events. A reset of one side alone,
       after an odd number of events, makes a false FRAME_DONE, LINE_ERROR or
       RESULT_DROP.
     - minor
     - Status flags are sticky levels in the core, read and cleared through
       the handshake, and reach ``irq`` by level synchronizers.
     - core_reset (after one LINE_ERROR and one frame, STATUS and ``irq``
       checked); bus_reset (one LINE_ERROR kept through every bus reset,
       ``irq`` checked). No run resets after an odd number of RESULT_DROP
       events.
   * - R9
     - SRAM input hold is 1.03 to 1.06 ns on A_DIN and A_BM at the slow
       corner. With the SRAM clock only 0.4 ns early and OCV on two branches,
       about 1,000 pins miss hold by about 0.55 ns.
     - minor
     - The SRAM clock branch arrives 0.8 to 1.1 ns ahead of its registers,
       which also gives the read path about 1 ns.
     - the clock tree report of the final layout (``make
       layout-clock-tree``, leads 0.8 to 1.1 ns at the slow corner on
       extracted wires); routed timing, hold met at both corners after the
       routed ECO (run record *Hold at the SRAM inputs after routing*,
       ``route-7`` to ``route-9``)
   * - R10
     - A core of 2.60 x 2.39 mm leaves 2.63 mm2 free, so 1.7 mm2 of cells is
       at 64.6%, not 63%, and the strips run near 70%.
     - minor
     - The outline is derived from the free area after halos, strip heights
       follow their units' areas, and the outer SRAMs sit flush with the west
       and east core edges.
     - floorplan check ``scripts/check_floorplan.py`` (utilization by the
       specification's rule, 62.91% in the third netlist's run)
   * - R11
     - With R4 ordered u_acc3 to u_acc5 from the west, the field shared by
       u_acc2 and u_acc3 runs across 2.3 mm.
     - minor
     - R4 runs u_acc5, u_acc4, u_acc3 from the west.
     - floorplan check ``scripts/check_floorplan.py`` (macro order and
       orientation, seen to fail on a swapped and on a turned SRAM, run
       record *Floorplan check on bad inputs*)
   * - S1
     - The core-reset interrupt cannot be read, cleared or masked while the
       core is held in reset, because every access then got ERROR. ``irq``
       stays high until the core leaves reset.
     - serious
     - While the bus side sees the core in reset it serves ID, IRQ_ENABLE and
       STATUS itself, with core flags at 0. CORE_RESET is set only on entry
       into core reset and cleared by writing 1.
     - core_reset (ID, STATUS and IRQ_ENABLE read, IRQ_ENABLE written,
       CORE_RESET cleared and every core register answered with ERROR while
       ``rst_n`` is held low)
   * - S2
     - A new FRAME_BLOCKS value was taken only at a frame's end. With 0 in
       force no frame ever ends, so a later non-zero value is never taken.
     - serious
     - FRAME_BLOCKS is taken at the start of each frame's first pass, and at
       every pass start while the value in force is 0.
     - clear_during_pass (FRAME_BLOCKS raised from 0 to 2 during a pass, then
       set to 1); random (FRAME_BLOCKS 0 at times, then 1 to 3); model tests
       of the frame rules
   * - S3
     - At the full sample rate passes run back to back, so a CLEAR that waits
       for a gap never acts, and the fate of a full block waiting for its
       pass was open.
     - blocks a requirement
     - CLEAR stops further passes, drops every block whose pass has not
       started, full or not, and sweeps after the running pass.
     - clear_during_pass (CLEAR written during a frame pass with lines back
       to back)
   * - S4
     - With one-block frames at the full rate, the next frame takes its
       weights while the current one still holds them, so a WEIGHT write
       lands in one or the other.
     - minor
     - WEIGHT is taken as pixel 0 of a frame pass enters the weighted sum and
       held until pixel 511 leaves it. Each pixel's sum finishes within its
       own slot, so the hold ends before the next take.
     - clear_during_pass (six one-block frames back to back with six
       WEIGHT rewrites, late ones near pixel 500 of the sum; seen to fail on a
       flux unit that takes the weights again at pixel 511, run record
       *WEIGHT rewrites during one-block frames*); random (WEIGHT written during
       frames of one to three blocks)
   * - L1
     - The routed hold ECO added about 1,400 hold buffers, and 1,004 of the
       layout's 2,252 served scan inputs alone (335 more served a scan input
       and a functional pin). Neighbours in a chain sat on clock branches up to
       0.1 ns apart at the fast corner, and 647 links had their capturing flop
       clocked more than 0.02 ns after the launching one.
     - minor
     - After the clock tree each chain is ordered again by clock arrival and
       distance, so that the chain steps from late branches to early ones and
       neighbours share a leaf (*Lensel-LDP specification*, section Test and
       scan).
     - ``route-14``: 270 scan-shift hold buffers, 1,638 in all, scan shift
       simulation and chain trace pass (run record *Hold buffers by class*)
   * - L2
     - The traced gate-level power runs and the scan shift simulation had been
       tried only in Verilator, which stops with an internal error when it
       traces the routed netlist, so the three power figures rested on the
       sign-off's power check alone.
     - minor
     - Both run in the team's simulator on the routed netlist, four-state from
       X, with cell models from the kit's Liberty for the power runs.
     - ``make scan-check`` and ``make power-figures`` on ``route-12`` and
       ``route-14`` (run record *Gate-level runs in the team's simulator*)
   * - L3
     - No antenna diode stood at the block's inputs, and the abstract LEF
       carried no antenna figures, so the chip's wires to our input pins were
       checked against gates alone. The kit's antenna deck also counts a diode
       that only a higher metal joins.
     - minor
     - A diode (sg13g2_antennanp) goes beside the first gate of every input
       that a gate reads, before global routing, and the abstract LEF gives
       every signal pin its gate and diffusion areas. The stricter reading of
       the deck runs once on the final GDS (``make antenna-strict``).
     - ``route-14`` (72 port diodes, the sign-off's antenna check);
       ``make views`` (antenna figures on every pin, run record *Hand-off
       views of the final layout*); run record *Strict antenna reading*
   * - L4
     - The weight load (``u_regs.cfg_weight`` to ``u_flux.u_sum.weight``) has
       no logic, and its clock branches part near the root. The tree stage's
       estimates read the weights 0.052 ns early and the extraction 0.038 ns
       late, so repair padded about 490 of the 496 bits after routing.
     - minor
     - The tree stage and the repair after global routing estimate wires
       from the kit's extraction rules, and shared delay cells in front of
       the register file's weight write gates keep the load 0.05 ns beyond
       the hold margin. The fix is judged on the routed, extracted layout.
     - ``route-20``: no hold cell on the weight load, worst slack +0.172 ns
       fast and +0.489 ns slow on extracted wires, 32 clock delay cells (run
       record *Weight load and the clock tree's wire model*)
   * - L5
     - The routed ECO's ``remove_fillers`` also removes decap cells, which
       share the fill cells' LEF class, so decap placed before routing would
       be gone from the final layout.
     - major
     - The ECO removes only the masters of ``FILL_CELLS`` and locks every
       other spacer cell while it places its own cells.
     - A planted test in *Routed hold ECO* (22 decap cells kept, none with
       ``remove_fillers``); the final DEF of ``route-20`` holds all 35,522
       decap cells placed before routing
   * - L6
     - The routed ECO padded ends with chains of ``buf_1`` (548 of 1,687 hold
       cells drove another) and touched three ends for every short one,
       timed against a copy of the constraints from the tree stage.
     - minor
     - One sized cell per short end, chains cut, spare hold cells removed
       where 0.02 ns beyond the margin remains, constraints read again with
       the tree. The margins stay 0.1 ns at the tree stage and global route
       and 0.08 ns in the ECO, whose cells aim at 0.09 ns.
     - ``route-20``: 269 hold-repair cells, 3 driving another; hold +0.074
       ns on the flow's final extraction and the sign-off's hold in the run
       table (run record *Routed hold ECO*)
   * - L7
     - The changes to the tree (delay cells, smaller tree cells) and the
       routed ECO must leave every register on its clock and edge, since the
       sign-off's equivalence compares them.
     - minor
     - Only non-inverting buffers go in front of gates, and the tree pass
       swaps buffers for buffers and inverters for inverters of the same
       function.
     - The sign-off's equiv and rtl checks and ``make equiv-layout`` on
       ``route-20`` (run table, Release 1.1 layout)
   * - L8
     - Setup repair at the tree stage rebuilt the reset fan-out in its
       buffering step, and on ``route-17`` left ``s_axis_tready`` behind 36
       buffers: -0.052 ns in ``shift``.
     - major
     - The repair there adds and removes no buffers. The repair after global routing
       meets the clock gate enables that it leaves short.
     - ``route-18`` to ``route-20`` (run table, Release 1.1 layout)
   * - L9
     - Release bars and job targets differ. A missed power, hold-cell or area
       target must not hold back a release that passes every bar, and a bar
       missed must stop it.
     - minor
     - The README gives the bars (every check of the release run, setup at
       least +0.20 ns, hold at least 0) apart from the targets, with release
       1.0 and 1.1 side by side.
     - README, Status and Targets and results
   * - M1
     - Power had 0.58 mW left in release 1.1, and a tree held near 2.8 ns
       had cost +0.3 to +1.0 mW in the power recovery runs. Clocked spare
       flops would add about 0.4 mW, so the power target could fail while
       every margin is met.
     - major
     - The latency limit's price is measured at the tree stage before a full
       run, and the power recovery after global routing pays for it. Spare
       flops sit behind shut spare gates, so they draw no clock power in
       function.
     - Run record *Clock tree reading and the latency limit* (price of the limit
       at the tree stage, clock-9); power check of the release 1.2 layout
       (README, Targets and results)
   * - M2
     - Spares inserted after global placement with every input tied are on
       no scan chain, so the floorplan check fails them, and a spare that
       turns functional later breaks full scan.
     - major
     - Spare flops are stitched into the chains of their clock when they are
       placed, and the chains are cut again to equal length.
     - ``make floorplan-check`` in CI; ``make scan-check`` on the final
       netlist (run record *Spare cells in the base layers*)
   * - M3
     - A spare flop with its clock or reset tied off cannot be joined in
       metal, because the tree's leaves and the reset tree sit at the kit's
       fanout limit of 8. Without a delay cell in the mix a new short path
       cannot be mended in metal.
     - major
     - Each module's two flops sit behind their own spare clock gate on the
       module's clock, with resets on the reset tree. A delay cell and a
       ``buf_1`` are in the mix.
     - ``make spares`` on the final DEF; *Lensel-LDP integration notes*,
       section Spare cells
   * - M4
     - Rows are cut only under the SRAMs and their halos, so the 30 um
       channels hold port and repair logic up to 366 um from either strip,
       beyond a 150 um reach counted over the strips alone.
     - minor
     - Each channel that holds logic gets modules of its own, against its
       west side, clear of the wires that cross it.
     - ``make spares`` (distance of each channel's farthest site)
   * - M5
     - The routed hold ECO read on the sign-off's parasitics before the ECO
       no longer matches the layout after it, and its setup floor of 0.25 ns
       lay under the new +0.30 ns setup bar.
     - minor
     - The ECO runs in rounds, each on the sign-off's extraction of the
       round's DEF, until the sign-off's own reading meets +0.05 ns. The
       setup floor is 0.35 ns, and ends under it are sized up first.
     - Run record *Routed hold ECO on the sign-off's parasitics*; hold in
       the release 1.2 sign-off
   * - M6
     - The flow's extraction took a via's resistance from the cut layers,
       where the flow's RC settings leave 2 ohms against the kit's 20. The
       routed ECO thus read the worst scan link 0.074 ns higher than the
       sign-off, and the clock tree report read the latest register early.
     - major
     - The flow's extraction and the tree stage's estimates use the kit's
       via resistance.
     - Run records *Routed hold ECO on the sign-off's parasitics* and *Clock
       tree reading and the latency limit*
   * - M7
     - The tree's cells were downsized up to 2.6 ns on the tree stage's
       reading and the sign-off found 2.98 ns: the limit was checked only on
       the pin that was latest before the pass, the weight launch delay went
       in after it, and the estimates missed via and upper-tree wire
       resistance.
     - major
     - Every register below a cell is judged, the weight launch delay goes in
       first under the same limit, the estimates take the kit's vias, and the
       limit (2.70 ns) covers the gap still measured to the routed report.
     - Run record *Clock tree reading and the latency limit*; ``make
       layout-clock-tree`` on the release 1.2 layout
   * - M8
     - Repair before and after the tree cut the reset nets into chains of up
       to 29 buffers, against coupling on long nets, and one such chain fed
       ``s_axis_tready``.
     - minor
     - The core and bus resets are built as balanced buffer trees before the
       resize stage's repair and kept from later repairs;
       ``s_axis_tready`` has its own branch beside the root.
     - ``make layout-reset-tree`` (run record *Reset trees*); recovery and
       removal slack in the release 1.2 sign-off
   * - M9
     - Spare clock gates on the ungated clock made the tree builder reach 109
       extra sinks with clusters of their own, 0.6 mW of clock power.
     - minor
     - The gates go in groups of up to six modules; only each group's head
       is on the clock, and the others take the head's gated clock.
     - Run record *Spare cells in the base layers* (spares-5, spares-6)
   * - M10
     - The timer reads a ``sg13g2_slgcp_1`` whose enable pin is tied as shut
       in every mode, its test enable notwithstanding. Spare flops then had
       no clock in shift, their chain links got no hold repair, and the
       sign-off found 103 unconstrained scan inputs in each mode.
     - major
     - The spare gate's enable pin takes ``scan_en`` and its test enable is
       tied low, the same latch function. In the functional constraints each
       spare flop's output holds its reset value by case analysis.
     - The sign-off's constrained check on ``spares-7`` and on the release
       1.2 layout
   * - M11
     - The strict antenna reading stalled on the release 1.1 GDS. That GDS
       had been merged in a copied build folder whose technology file no
       longer found the cell views, so mirrored rows lay a cell height low.
     - minor
     - The reading first holds the GDS against the DEF and stops after two
       hours, and the GDS step writes the technology file again and fails on
       a cell view that the merge missed.
     - Run record *Strict antenna reading of the final layout*
   * - M12
     - The routed ECO kept an earlier hold cell wherever 0.10 ns was not
       left without it. On the sign-off's own parasitics 565 of 668 cells of
       ``integ-11`` were not needed for +0.05 ns, and 528 functional cells
       stood against the target of 300.
     - minor
     - The ECO's margin is 0.06 ns and a cell stays only where less than
       0.072 ns remains without it; the rounds still run until the
       sign-off's reading meets +0.05 ns.
     - Run record *Routed hold ECO on the sign-off's parasitics* (eco-10,
       integ-13); ``make hold-buffers`` on the release 1.2 layout
   * - M13
     - The ECO read the constraints before the sign-off's parasitics, so
       the port budgets counted from a register chosen on wires of no
       length: it read the hold from ``m_axis_tready`` at +0.137 ns where
       the sign-off read +0.028 ns, and its rounds stopped under the bar.
     - major
     - The ECO reads the constraints after both SPEFs.
     - Run record *Routed hold ECO on the sign-off's parasitics*
       (power-21); hold in the release 1.2 sign-off
   * - M14
     - A hold cell for an output port went next to the port buffer, which
       is ``dont_touch``, and the resizer stopped the ECO.
     - minor
     - The cell goes in front of the port buffer, with ``dont_touch``
       lifted for that step.
     - Run record *Routed hold ECO on the sign-off's parasitics* (power-20)
   * - M15
     - The detailed router now and then took a clock net far round (a leaf
       net of 1,872 um for 443 um, a trunk net of 2,257 um for 1,314 um),
       which set the latest register and broke the clock slew limit.
       ``clock-6`` had lost its tree to such a detour; whether the other
       early-read branches of the 1.2 runs were detours was not checked.
     - major
     - The routed ECO routes again any clock net longer than twice the
       spread of its pins and 100 um.
     - Run record *Routed hold ECO on the sign-off's parasitics*
       (integ-12); ``make layout-clock-tree`` on the release 1.2 layout
   * - M16
     - The tree downsizing took each cell one size down at most, so the
       latency limit cost almost nothing and the tree drew 0.59 mW more than
       in release 1.1; taken further, it also took down the weight capture
       branches, which made the weight load's hold worse for no power.
     - minor
     - The downsizing repeats up to three passes within the same limits,
       and cells whose registers all capture the weight load keep their
       size.
     - Run record *Clock tree reading and the latency limit* (clock-11,
       integ-12, integ-13); power in the release 1.2 sign-off
   * - T1
     - The functional constraints hold every spare flop's ``Q`` at 0 by
       case analysis, and the integration notes opened a used spare flop's
       gate by its test enable while ``GATE`` stayed on ``scan_en``. The timer
       reads that gate as shut in ``func``, so the two new flops of revision
       2 would have no clock there, their ``D`` pins would leave the timed
       paths, and a likely hold miss into IRQ_ENABLE[5] through two gate
       levels (about 0.25 ns each) would pass unseen.
     - blocks the release
     - Both flops come from the head module of the ``hclk`` group beside the
       slave, whose ``GATE`` is tied to 1 from a spare inverter on a tie
       cell. The change's own functional constraints leave the two flops
       out of the case analysis, and release 1.2's constraints stay as
       released. The integration notes (section Spare cells) now open a gate
       by ``GATE``.
     - The change's sign-off (``signoff/lensel_ldp_rev2.toml``): slack and
       constrained checks in ``func`` at both corners, with the two flops'
       ``D`` pins timed and no note on them; run record *Revision 2 in
       metal*.
   * - T2
     - If the testbench change were a patch written together with the RTL
       patch and nothing locked it, an RTL patch that answers an ID write
       with OKAY would pass the bench, coverage, equivalence and the lock,
       with the bench patch edited to expect OKAY.
     - blocks the release
     - The testbench change is written first, from *Lensel-LDP interface*,
       by an author other than the RTL patch's, and is locked beside the
       released testbench before the RTL patch is made. It must fail on the
       revision 1 RTL where revision 2 differs.
     - Run record *Revision 2 testbench* (``make bench-revision2`` on the
       revision 1 RTL); ``signoff lock`` with the patch locked; the bench of
       the change's sign-off on the patched RTL and on the ECO's netlists.
   * - T3
     - The sign-off draws 30 mutants over all modules by a hash of each
       expression, so none may land in the few new expressions of the
       slave. The bench already has twelve runs, the design check's
       maximum, so a separate revision 2 run would fail that check.
     - costs a target
     - The revision 2 checks go into the ``registers`` run. The change's
       configuration plants faults in the new logic (BUS_ERROR not set by a
       read-only write, a clear winning over a set, IRQ_ENABLE[5] not
       stored, the ID byte left at 0x01), each of which must fail the bench.
       The interface sets BUS_ERROR at the edge that starts the ERROR
       response, so a clearing STATUS write and a back-to-back ERROR meet in
       one cycle and the second fault can be seen.
     - The ``registers`` run of the testbench change (run record *Revision 2
       testbench*), and the four ``[[fault]]`` entries of the change's
       sign-off, each failing its bench.
   * - T4
     - CI takes 21.6 minutes. A second synthesis, the ECO route, one or two
       extractions with timing, two equivalence proofs and a GDS merge add
       an estimated 9 to 13 minutes, past the 30-minute limit.
     - costs a target
     - The ECO stage is timed once before CI's steps are fixed. CI runs the
       ECO stage, one timing run on the sign-off's extraction and one proof
       against the patched RTL, and leaves the mending round and the second
       proof to ``make signoff``.
     - The ECO stage takes about 30 s (run record *Revision 2 in metal*), so
       CI runs it with one timing run, the spare check, one proof and the
       mask change list; CI on a fresh clone took 15 min 48 s (README).
   * - T5
     - If one part of revision 2 were left open, the patched RTL, the
       locked bench and the interface would still carry it, so the bench and
       equivalence would fail and no release run could pass with nothing
       pending.
     - minor
     - If a part cannot be made in metal, no release 1.3 is cut, and the
       record gives the failing case and the base-layer change it needs.
     - The closing record of the change: every part of revision 2 was made
       in metal, so release 1.3 is cut.
   * - E1
     - ``hreadyout`` resets to 1 and the layout keeps it as an inverted
       store, so the D pin of its flop carries ``!ready_next``. The first
       mapping took that net for ``ready_next``, and BUS_ERROR would have
       set on OKAY cycles and missed the ERROR responses. The bench on the
       RTL cannot see a mapping fault.
     - blocks the release
     - The ECO script checks the register's kind and that the port hangs
       on its ``Q_N`` before it takes the net.
     - ``equiv`` and ``rtl`` of the change's sign-off, which named
       ``u_ahb.bus_error`` on the first mapping; gate-level bench.
   * - E2
     - Under their spare names the two flops had no partner in the
       equivalence check: it paired IRQ_ENABLE[5] by its function but not
       BUS_ERROR, so ``irq``, ``read_data[5]`` and ``hrdata[5]`` failed too.
     - blocks the release
     - The ECO renames both flops to the names that synthesis gives the
       new registers. ``[frozen]`` then counts two cells added and two
       removed by name, while ``base_layers``, which compares masters and
       places, passes; the spare table keeps the spare names.
     - ``equiv``, ``rtl`` and ``frozen`` of the change's sign-off;
       ``make spares`` with the spare table.
   * - E3
     - The first mapping put two new loads on ``data_status/Q``, which then
       drove nine pins against the Liberty's fanout limit of 8.
     - costs a target
     - The term ``data_status & BUS_ERROR`` takes the flop's ``Q_N``
       through a spare NOR.
     - ``electrical`` of the change's sign-off.
   * - E4
     - The new wires run up the channel to the bus pins beside a net of the
       weighted sum (``_055974_``, between ``remap18898`` and ``_106927_``),
       whose capacitance in the sign-off's slow-corner extraction rose from
       15.4 to 19.6 fF. That net lies on the ECO's worst ``func`` setup path
       (``factor[56]`` to ``product_high[143]``), and the worst setup slack
       moved from +0.356 to +0.331 ns. The bar of +0.30 ns holds with 31 ps
       left.
     - minor
     - None in this change; a later metal change near the bus pins should
       keep its wires off that channel or mend the path.
     - ``slack`` of the change's sign-off against the release 1.2 slack
       check at the same commit; run record *Revision 2 in metal*.
   * - E5
     - The router also moved the wires of two nets that the change did not
       touch, ``clknet_1_1__f_hclk`` of the ``hclk`` tree and
       ``clknet_leaf_0__002005_``, the leaf of the bus address registers'
       clock gate, so they take part in the changed masks too.
     - minor
     - Accepted and counted: the record lists them, and the clock checks
       of the change's sign-off time them.
     - ``make eco-nets`` (run record *Revision 2 in metal*); ``clocks`` and
       ``slack`` of the change's sign-off.
   * - E6
     - A fresh checkout gives the committed files new dates. The flow's copy
       of its constraints followed the date of ``flow/constraints.sdc``, so a
       build folder carried over to a new checkout restarted the release 1.2
       flow from synthesis.
     - minor
     - The copies of the netlist and the constraints restart the flow only
       when their content differs.
     - ``make`` on a new checkout with the earlier build folder.

Release 2.0 plan
================

The plan of release 2.0, a new layout of revision 2 at 125 MHz on the outline
of release 1.3, was read against the statement of work, the limits as they
would be locked, the records of release 1.3, the constraints, the power grid
script and the SRAM's Liberty. Each fault was checked against those files
before the plan was changed. The checks named in the last column belong to the
2.0 layout and to the rebuild of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 11 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The limits and constraints of the grade (``clk`` and the crossings at
       8.0 ns) and the testbench with revision 2 folded in replace the files
       of release 1.3 at the same paths. Rebuilt inside the current checkout,
       release 1.3 is then signed off against them and fails at 9.009 ns.
       Once the patches in ``eco/`` are folded in, nothing committed builds
       release 1.3's final DEF either, and that DEF is the start of the check
       that 2.0 is a drop-in.
     - blocks the release
     - Every earlier release is rebuilt and signed off from a clone of its
       own commit, with the limits, constraints and testbench committed
       there. The start DEF of the drop-in check comes from the release 1.3
       commit in a work tree of its own.
     - ``make rebuild-1.3``, which rebuilds a46e60e in a clone and compares
       the final DEF's SHA-256 with the released one (847ad247...); the 2.0
       sign-off's frozen check, which starts from that DEF
   * - G2
     - A grade offered for 240 kHz lines needs lines of 521 cycles, but the
       workload run has lines of 555. Full load at that rate is about 6%
       heavier than the bench measures, and on unchanged logic the energy
       comes to about 784 pJ a cycle, over the limit of 775 pJ before any
       cell is added.
     - blocks a requirement
     - The grade keeps the 555-cycle line of releases 1.0 to 1.3 and is
       offered for lines up to 225 kHz. The workload, half_rate and idle
       runs are then its full load, half rate and idle, and the energy limit
       compares the same work per line.
     - the 2.0 sign-off's power check at 8.000 ns on the workload run, with
       its energy goal; ``make power-ratios`` on the 2.0 layout
   * - G3
     - The plan took +0.20 ns as the setup bar, which is release 1.1's. A
       2.0 layout at +0.21 ns would pass while it misses release 1.2's
       +0.30 ns, the margin that a later change in metal needs.
     - costs a target
     - The setup bar is +0.30 ns, kept in ns as headroom for a change in
       metal (revision 2 took 25 ps of it). The update and flux stages are
       budgeted at 7.43 ns.
     - the 2.0 sign-off's setup in ``func`` at the slow corner;
       ``scripts/hold_bar.py`` holding that report's setup to +0.30 ns
   * - G4
     - The constraints gave the scan ports a quarter of the period in
       ``func``, 2.0 ns at 8.0 ns, while the sign-off's configuration asks
       for 2.25 ns. Its constraint check would fail on every scan port.
     - blocks the release
     - The functional budget of the scan ports stays 2.25 ns, written in ns
       in the functional mode's constraints.
     - the 2.0 sign-off's constraint check in ``func``
   * - G5
     - The plan froze TopVia1 together with TopMetal1 but let the Metal5
       straps move. TopVia1 joins those straps to TopMetal1, so the frozen
       check would fail as soon as a Metal5 strap over an SRAM moved.
     - minor
     - Only TopMetal1 is frozen. TopVia1 follows the Metal5 straps below it.
     - the 2.0 sign-off's frozen check (layer TopMetal1 only)

Also worked through and found sound: the SRAM read budget at 8.000 ns with
the lead of 1.0 to 1.3 ns, SRAM input setup and hold with the larger lead,
the slacks derived at 8.0 ns, the bank schedule in cycles, the register stage
added inside the weighted-sum products, the 8.0 ns bound on the crossings, and
the minimum reset length of 80 ns.

Release 2.0 findings
--------------------

The trials and layout runs of release 2.0 found these faults in the flow and
the plan (records *Trial at 8.000 ns*, *Clock tree and drop-in of the 125 MHz
grade* and *Runs*, section Release 2.0 layout).

.. list-table::
   :header-rows: 1
   :widths: 5 35 11 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Synthesis timed the SRAM read without the SRAM clock's lead, so the
       read path set the aim of every path, and the layout's scan flops
       have 0.3 to 0.4 ns more setup than the flop that synthesis maps. The
       trial placed at -0.663 ns in four classes that synthesis had met.
     - blocks a target
     - Synthesis gives the SRAM clock pins the lead and aims at 92% of the
       period. The weighted sum, the update and the lanes were reworked
       where they still lacked margin.
     - ``trial-2`` (+0.657 ns placed); the 2.0 sign-off's setup and
       ``make timing-bars``
   * - H2
     - The pin placer placed the pins by the new netlist, and the floorplan
       sized S1 by its units' area, one row more than in release 1.3. 108
       pins moved, and the SRAM grid's vias to TopMetal1 moved by 3.78 um,
       which the frozen check counts as TopMetal1.
     - blocks the release
     - The pins are placed from release 1.3's final DEF, and S1 keeps
       release 1.3's height.
     - the 2.0 sign-off's frozen check (pins, pin order, outline,
       TopMetal1)
   * - H3
     - The tree builder built the 1.15 ns SRAM lead by delaying every
       register behind the SRAM branch: latest register 3.014 ns, over the
       3.0 ns insertion limit.
     - blocks the release
     - The builder builds 1.0 ns, and the hook moves each SRAM gate up its
       branch to at least 1.08 ns, weighing the latest register and leaving
       the clock port's net out.
     - ``make layout-clock-tree`` on the final layout
   * - H4
     - Routing added up to 0.21 ns to small leaves below inferred gates
       (latest register 2.857 ns), and the north strip's SRAM leads read up
       to 0.11 ns longer than at the tree stage (1.317 ns).
     - costs a target
     - Tree downsizing stops at 2.55 ns. Fixes in the routed ECO were tried
       and taken out, since its extraction reads the clock 0.1 ns later
       than the clock tree report.
     - ``make layout-clock-tree`` (latest 2.758 ns, leads 1.074 to
       1.297 ns on ``integ-23``)
   * - H5
     - At 8.0 ns synthesis fed the core reset through an inverter pair and
       fed three loads from its inverse, and the reset tree script stopped
       on both.
     - blocks the flow
     - Inverter pairs are rebuilt as buffers, and inverted loads get a
       branch behind one inverter.
     - every layout run of the grade; the reset tree report
   * - H6
     - A hold cell's output on paths of two groups stopped the routed ECO
       (STA-2204).
     - blocks the flow
     - The ECO takes the worst path of all groups.
     - ``grade-2``; every later routed ECO


Portrait derivative findings
----------------------------

The plan of the portrait derivative (release 2.0 on an outline at most 2.30 mm
wide) was read against the requirements, the limits, the outline script, the
floorplan check and the SRAM's LEF before the work began. Its faults and the
runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 5 35 11 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The free area was sized on release 2.0's routed cell area (1.61 mm2),
       while the outline's rule counts the netlist's cells at the floorplan
       (1.451 mm2). The estimated core then read 58 to 59% by the rule, and a
       2,240 um core with its margins is a die over 2,300 um.
     - costs a target
     - The outline is sized on the rule's cells (2.30 mm2 free at 63%), on a
       core of 4,665 sites (2,239.20 um), a die of 2,299.68 um.
     - ``trial-B`` (63.01% at the floorplan); ``make portrait-floorplan-check``;
       the die width goal of ``signoff-portrait``
   * - D2
     - Once fixed, the outline is only bounded by the limits (width, aspect,
       area), and the floorplan check only reports utilization on a fixed
       outline, so a core grown by 120 um would pass every check.
     - blocks a requirement
     - The outline is frozen in the configuration, and the floorplan check
       holds the core to it exactly. Its width, height and area are in the
       locked limits with a minimum and a maximum.
     - the locked outline goals (die width 2,299.67 to 2,299.69 um, height
       2,645.99 to 2,646.01 um, area 6,084,800 to 6,085,100 um2) in
       ``record-portrait-2`` and ``release-2.1``;
       ``make portrait-floorplan-check`` (fails on a core one site wider inside
       the same die, *Layout settings from make, the frozen outline and the shared
       floorplan procedures*)
   * - D3
     - The limits allowed 3% of static drop, while the block's share is 1.5%
       per rail, so a derivative at 2.5% would have passed.
     - minor
     - The derivative's limits hold 1.5%.
     - the IR drop check of ``signoff-portrait``
   * - D4
     - Arrangement A has four SRAMs to a strip, while the window reads five
       and the six wide accumulator SRAMs need two strips, so A always has two
       crossings that the trial would not have recorded.
     - minor
     - The trial records the slack and wire length of every field that spans
       two SRAMs, the window's reads and write-backs, and the link, in both
       arrangements.
     - ``trial-A`` and ``trial-B`` (*Floorplan trial of the portrait
       derivative*)

Coverage
========

Every entry has a test or run. T1 to T5 and E1 to E6 are covered by the change's sign-off
and its record. G1 to G5 are covered by checks of the release 2.0 sign-off and by
``make rebuild-1.3``, and no run of them is recorded yet. D1, D3 and D4 are covered by the
derivative's floorplan trial and its sign-offs (``signoff-portrait``, ``record-portrait``,
``record-portrait-2``), and D2 by the outline goals of the locked limits and by the
floorplan check. The testbench's twelve runs (``+test=``
workload, back_to_back, half_rate, idle, registers, line_errors, core_reset,
bus_reset, both_resets, clear_during_pass, random and model_vectors) check
every result beat, STATUS, the counters and ``irq``, and the assertions in the
RTL are active in every run. Whether they pass at present is given with the
sign-off status in the README.

Still missing:

- writes placed inside the windows in which the order is free (R4, S4). The
  interface leaves the outcome open there, so the bench keeps its writes out
  of those windows and no run judges them;
- a reset after an odd number of RESULT_DROP events (R8).

The read-to-write assertion is seen to fail on a schedule that breaks the bound
(``make rw-bound-check``), and the scan shift simulation runs on the final
netlist (``make scan-check``); both are in *Own checks on the final layout*.

The layout figures quoted for R3, R9 and R10 come from the netlist before
clock gate inference. The final netlist, with inferred gates, went through
``route-10`` and ``route-12`` and the full sign-off (run table in ``runs/``).
