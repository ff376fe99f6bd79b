Bench with the revision 2 register checks
=========================================

Revision 2 of the register interface reads 0x1D50021E from ID, answers a write to ID,
FRAME_COUNT or DROP_COUNT with ERROR at once, records every ERROR response in BUS_ERROR
(STATUS[5]) and adds its interrupt enable, IRQ_ENABLE[5]. The released bench in ``tb/`` and
``tests/cases/`` is locked, so the bench change is a patch, ``eco/revision2_tb.patch``.
``make bench-revision2`` copies the released bench into a fresh folder under the build folder,
applies the patch there with ``patch -p1`` and runs every run of the patched ``runs.txt`` from
that copy on the RTL in ``BENCH_RTL_DIR`` (``rtl/`` by default). The patch changes
``tb/ldp_tb_pkg.sv`` and ``tb/ldp_tb.sv`` only, and the bench keeps its twelve runs.

What the patch changes
----------------------

The shared scoreboard and bus monitor, which every run uses, now model revision 2:

- ID is expected as {16'h1D50, 8'h02, N_LAGS}.
- A write to ID, FRAME_COUNT or DROP_COUNT must get ERROR, and the response must start at once
  (one cycle with HREADYOUT low, then the second cycle), whatever the state of the core. Such a
  write cut by a bus reset no longer marks its register as unsure.
- BUS_ERROR is a sixth STATUS flag. The monitor sets it at the ``hclk`` edge that started each
  ERROR response it sees. A STATUS write that ends OKAY with bit 5 at 1 clears it at the edge
  that ends the write, and a bus reset clears it. The monitor sees a response one edge after it
  starts, so a set at the edge of a clear is entered after the clear and wins, as the interface
  requires. Every STATUS read is checked on bits 5:0 against this model and on bits 31:6 for 0.
- IRQ_ENABLE has six bits, and ``irq`` is expected from all six.

Expected values of other runs change only where revision 2 changes them. The ``registers`` run
reads IRQ_ENABLE back through mask 0x3F. The ``core_reset`` run provokes ERROR responses in core
reset, so four of its STATUS values now carry BUS_ERROR (0x30, or 0x10 if the access cut by the
reset got OKAY, then 0x20, 0x20 and 0x28).

The ``registers`` run goes on after a failure, up to 200 errors unless ``+max_errors`` is given,
so that it reports every revision 2 rule that differs. A wrong ``irq`` is reported once for each
stretch instead of at every edge, which keeps that log readable. Any failure still ends the run
with ``BENCH FAIL``, and the other runs stop at their first failure as before.

Revision 2 checks
-----------------

The checks below run at the end of the ``registers`` run, after its older tests. A failing check
prints ``BENCH FAIL`` with ``revision 2:`` and its message. There are 100 check points in all, and
the last column gives what the revision 1 RTL does with each (run below).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - rule
     - message after ``revision 2:``
     - revision 1
   * - ID value
     - ``ID reads %08h, expected 1d50021e``
     - fails
   * - IRQ_ENABLE holds six bits, 31:6 read 0
     - ``IRQ_ENABLE reads %08h after a write of FFFFFFFF, expected 0000003F``
     - fails
   * - IRQ_ENABLE[5] is stored
     - ``IRQ_ENABLE reads %08h after a write of 00000020, IRQ_ENABLE[5] not stored``
     - fails
   * - read-only write gets ERROR (each of ID, FRAME_COUNT, DROP_COUNT, with 0 and FFFFFFFF,
       while a block streams in)
     - ``write of %08h to NAME got OKAY, expected ERROR``
     - fails, 6 lines
   * - its ERROR has no wait state
     - ``write to NAME got ERROR after %0d wait state(s), expected at once``
     - passes
   * - its register is left as it was
     - ``NAME reads %08h after a write of %08h, %08h before``
     - passes
   * - read-only write sets BUS_ERROR
     - ``BUS_ERROR not set by a write to NAME``
     - fails, 6 lines
   * - the core never sees it (configuration, counters, the frame under way)
     - ``CTRL``, ``SHIFT``, ``FRAME_BLOCKS``, ``WEIGHT[0]``, ``WEIGHT[30]`` ``reads %08h after writes
       to read-only registers``; ``FRAME_COUNT`` and ``DROP_COUNT`` ``reads %0d after writes to
       it``; ``%0d frame(s) after the writes to read-only registers, expected 1``
     - passes
   * - STATUS bits 31:6 read 0
     - ``STATUS reads %08h, bits 31:6 not 0``
     - passes
   * - W1C of bit 5 clears BUS_ERROR (before every cause)
     - ``BUS_ERROR not cleared by a W1C write of STATUS bit 5 WHERE``
     - passes
   * - hsize other than 32 bits sets it (sizes 0, 1, 3)
     - ``BUS_ERROR not set by an access with hsize %0d``
     - fails, 3 lines
   * - haddr[1:0] other than 0 sets it (1, 2, 3)
     - ``BUS_ERROR not set by a misaligned access (haddr[1:0] = %0d)``
     - fails, 3 lines
   * - an unmapped address sets it (0x020, 0x0FC, 0xFFC)
     - ``BUS_ERROR not set by an access to unmapped address %03h``
     - fails, 3 lines
   * - WEIGHT[k] with k > L sets it (read and write)
     - ``BUS_ERROR not set by a read of WEIGHT[31], beyond N_LAGS`` (and ``write``)
     - fails, 2 lines
   * - STATUS[5] read through the handshake, core running
     - ``STATUS[5] reads %0d through the handshake with BUS_ERROR set (waits %0d)``
     - fails
   * - a write of 0 to bit 5 keeps it
     - ``BUS_ERROR cleared by a STATUS write with bit 5 at 0``
     - fails
   * - an ERROR whose address phase is the last cycle of the clearing write's data phase sets
       it again (core running, core in reset, irq enabled)
     - ``BUS_ERROR cleared by a STATUS write that met a back-to-back ERROR, core running``, ``...
       back-to-back write to ID, core in reset``, ``... back-to-back ERROR, irq enabled``, and
       ``WHAT after the clearing STATUS write not answered with ERROR at once``
     - fails, 4 lines
   * - a core reset alone keeps it
     - ``BUS_ERROR lost by a core reset alone``
     - fails
   * - an access abandoned by a core reset sets it
     - ``BUS_ERROR not set by an access abandoned by a core reset``
     - fails
   * - STATUS[5] read on the bus side, core in reset
     - ``STATUS[5] reads %0d on the bus side in core reset with BUS_ERROR set (waits %0d)``
     - fails
   * - a core register access in core reset sets it
     - ``BUS_ERROR not set by a core register access in core reset``
     - fails
   * - read-only writes in core reset: ERROR at once, BUS_ERROR set
     - ``write to NAME in core reset not answered with ERROR at once (error %0d, waits %0d)``,
       ``BUS_ERROR not set by a write to NAME in core reset``
     - fails, 4 lines
   * - a bus reset clears it and IRQ_ENABLE[5]
     - ``BUS_ERROR kept through a bus reset``, ``IRQ_ENABLE reads %08h after a bus reset,
       expected 0``
     - passes
   * - write to FRAME_COUNT in the first cycle after a bus reset: ERROR at once, BUS_ERROR set
     - ``write to FRAME_COUNT in the first cycle after a bus reset not answered with ERROR at
       once (...)``, ``BUS_ERROR not set by a write to FRAME_COUNT in the first cycle after a bus
       reset``
     - fails, 2 lines
   * - both resets together clear it
     - ``BUS_ERROR kept through both resets``
     - passes
   * - no irq from BUS_ERROR while IRQ_ENABLE[5] is 0
     - ``irq raised by BUS_ERROR with IRQ_ENABLE[5] at 0``
     - passes
   * - irq from BUS_ERROR once IRQ_ENABLE[5] is set
     - ``irq not raised by BUS_ERROR when IRQ_ENABLE[5] was set``
     - fails
   * - irq falls at the edge after the one that ends the clearing write
     - ``irq %b in the cycle after the clearing STATUS write, expected 1 until the next edge``,
       ``irq %b from the edge after the one that ended the clearing STATUS write, expected 0``
     - first fails
   * - irq rises at the edge that ends the first cycle of the ERROR response
     - ``irq %b in the first cycle of the ERROR response, expected 0 until its end``, ``irq %b from
       the edge that ended the first cycle of the ERROR response, expected 1``
     - second fails
   * - irq stays high where a clearing write meets an ERROR
     - ``irq fell where a clearing STATUS write met a back-to-back ERROR``
     - fails

The exact ``irq`` edges are read from a record of ``irq`` before each ``hclk`` edge, against
the edge at which the monitor saw the ERROR response start or the clearing write end.

Run on the revision 1 RTL
-------------------------

Command, at commit ``f91ac04`` on the released RTL::

    make bench-revision2

The whole target took 6.19 s of wall time (11.56 s user), patch and runs included, one run at
a time on 4 threads. It exits with 2.

=================  =======  =======
run                result   seconds
=================  =======  =======
workload           PASS     1.28
back_to_back       PASS     0.38
half_rate          PASS     0.74
idle               PASS     0.18
registers          FAIL     0.61
line_errors        PASS     0.50
core_reset         FAIL     0.37
bus_reset          FAIL     0.10
both_resets        FAIL     0.13
clear_during_pass  PASS     0.64
random, seed 1     FAIL     0.46
model_vectors      PASS     0.54
=================  =======  =======

``registers`` ends with ``BENCH FAIL 104 error(s) in test registers``. 46 of the lines are
revision 2 checks, and every check that revision 1 fails in the table above has its line. The
other 58 come from the shared scoreboard and the older checks of the run on the same
differences: 22 ``STATUS bit 5 reads 0, expected 1``, 12 writes to read-only registers with
``OKAY where ERROR is expected``, 21 ID and IRQ_ENABLE reads and 3 ``irq 0, expected 1``. The
revision 2 lines, as logged::

    BENCH FAIL at 98921.050 ns (clk cycle 10979): revision 2: ID reads 1d50011e, expected 1d50021e
    BENCH FAIL at 99041.050 ns (clk cycle 10992): revision 2: IRQ_ENABLE reads 0000001f after a write of FFFFFFFF, expected 0000003F
    BENCH FAIL at 99161.050 ns (clk cycle 11006): revision 2: IRQ_ENABLE reads 00000000 after a write of 00000020, IRQ_ENABLE[5] not stored
    BENCH FAIL at 186601.050 ns (clk cycle 20710): revision 2: write of 00000000 to ID got OKAY, expected ERROR
    BENCH FAIL at 186761.050 ns (clk cycle 20728): revision 2: BUS_ERROR not set by a write to ID
    BENCH FAIL at 187261.050 ns (clk cycle 20784): revision 2: write of ffffffff to ID got OKAY, expected ERROR
    BENCH FAIL at 187421.050 ns (clk cycle 20801): revision 2: BUS_ERROR not set by a write to ID
    BENCH FAIL at 188121.050 ns (clk cycle 20879): revision 2: write of 00000000 to FRAME_COUNT got OKAY, expected ERROR
    BENCH FAIL at 188281.050 ns (clk cycle 20897): revision 2: BUS_ERROR not set by a write to FRAME_COUNT
    BENCH FAIL at 189081.050 ns (clk cycle 20986): revision 2: write of ffffffff to FRAME_COUNT got OKAY, expected ERROR
    BENCH FAIL at 189241.050 ns (clk cycle 21003): revision 2: BUS_ERROR not set by a write to FRAME_COUNT
    BENCH FAIL at 190041.050 ns (clk cycle 21092): revision 2: write of 00000000 to DROP_COUNT got OKAY, expected ERROR
    BENCH FAIL at 190201.050 ns (clk cycle 21110): revision 2: BUS_ERROR not set by a write to DROP_COUNT
    BENCH FAIL at 191001.050 ns (clk cycle 21199): revision 2: write of ffffffff to DROP_COUNT got OKAY, expected ERROR
    BENCH FAIL at 191161.050 ns (clk cycle 21217): revision 2: BUS_ERROR not set by a write to DROP_COUNT
    BENCH FAIL at 258541.050 ns (clk cycle 28695): revision 2: BUS_ERROR not set by an access with hsize 0
    BENCH FAIL at 259101.050 ns (clk cycle 28757): revision 2: BUS_ERROR not set by an access with hsize 1
    BENCH FAIL at 259661.050 ns (clk cycle 28819): revision 2: BUS_ERROR not set by an access with hsize 3
    BENCH FAIL at 260221.050 ns (clk cycle 28881): revision 2: BUS_ERROR not set by a misaligned access (haddr[1:0] = 1)
    BENCH FAIL at 260781.050 ns (clk cycle 28944): revision 2: BUS_ERROR not set by a misaligned access (haddr[1:0] = 2)
    BENCH FAIL at 261341.050 ns (clk cycle 29006): revision 2: BUS_ERROR not set by a misaligned access (haddr[1:0] = 3)
    BENCH FAIL at 261901.050 ns (clk cycle 29068): revision 2: BUS_ERROR not set by an access to unmapped address 020
    BENCH FAIL at 262461.050 ns (clk cycle 29130): revision 2: BUS_ERROR not set by an access to unmapped address 0fc
    BENCH FAIL at 263021.050 ns (clk cycle 29192): revision 2: BUS_ERROR not set by an access to unmapped address ffc
    BENCH FAIL at 263581.050 ns (clk cycle 29254): revision 2: BUS_ERROR not set by a read of WEIGHT[31], beyond N_LAGS
    BENCH FAIL at 264141.050 ns (clk cycle 29316): revision 2: BUS_ERROR not set by a write of WEIGHT[31], beyond N_LAGS
    BENCH FAIL at 264301.050 ns (clk cycle 29334): revision 2: STATUS[5] reads 0 through the handshake with BUS_ERROR set (waits 5)
    BENCH FAIL at 264621.050 ns (clk cycle 29370): revision 2: BUS_ERROR cleared by a STATUS write with bit 5 at 0
    BENCH FAIL at 264981.050 ns (clk cycle 29410): revision 2: BUS_ERROR cleared by a STATUS write that met a back-to-back ERROR, core running
    BENCH FAIL at 265421.050 ns (clk cycle 29458): revision 2: BUS_ERROR lost by a core reset alone
    BENCH FAIL at 266061.050 ns (clk cycle 29530): revision 2: BUS_ERROR not set by an access abandoned by a core reset
    BENCH FAIL at 266121.050 ns (clk cycle 29536): revision 2: STATUS[5] reads 0 on the bus side in core reset with BUS_ERROR set (waits 0)
    BENCH FAIL at 266381.050 ns (clk cycle 29565): revision 2: BUS_ERROR not set by a core register access in core reset
    BENCH FAIL at 266561.050 ns (clk cycle 29585): revision 2: write to ID in core reset not answered with ERROR at once (error 0, waits 0)
    BENCH FAIL at 266621.050 ns (clk cycle 29592): revision 2: BUS_ERROR not set by a write to ID in core reset
    BENCH FAIL at 266881.050 ns (clk cycle 29621): revision 2: BUS_ERROR not set by a write to FRAME_COUNT in core reset
    BENCH FAIL at 267141.050 ns (clk cycle 29649): revision 2: BUS_ERROR not set by a write to DROP_COUNT in core reset
    BENCH FAIL at 267221.050 ns (clk cycle 29658): revision 2: a write to ID after the clearing STATUS write not answered with ERROR at once
    BENCH FAIL at 267281.050 ns (clk cycle 29665): revision 2: BUS_ERROR cleared by a STATUS write that met a back-to-back write to ID, core in reset
    BENCH FAIL at 268141.050 ns (clk cycle 29760): revision 2: write to FRAME_COUNT in the first cycle after a bus reset not answered with ERROR at once (error 0, waits 7)
    BENCH FAIL at 268301.050 ns (clk cycle 29778): revision 2: BUS_ERROR not set by a write to FRAME_COUNT in the first cycle after a bus reset
    BENCH FAIL at 278641.050 ns (clk cycle 30926): revision 2: irq not raised by BUS_ERROR when IRQ_ENABLE[5] was set
    BENCH FAIL at 278981.050 ns (clk cycle 30963): revision 2: irq 0 in the cycle after the clearing STATUS write, expected 1 until the next edge
    BENCH FAIL at 279181.050 ns (clk cycle 30986): revision 2: irq 0 from the edge that ended the first cycle of the ERROR response, expected 1
    BENCH FAIL at 279461.050 ns (clk cycle 31017): revision 2: irq fell where a clearing STATUS write met a back-to-back ERROR
    BENCH FAIL at 279621.050 ns (clk cycle 31035): revision 2: BUS_ERROR cleared by a STATUS write that met a back-to-back ERROR, irq enabled

Four other runs fail, each at its first read of ID, where revision 2 does differ::

    core_reset:   BENCH FAIL at 133561.050 ns (clk cycle 14824): register 000 reads 1d50011e, expected 1d50021e
    bus_reset:    BENCH FAIL at 25001.050 ns (clk cycle 2775): register 000 reads 1d50011e, expected 1d50021e
    both_resets:  BENCH FAIL at 54121.050 ns (clk cycle 6007): register 000 reads 1d50011e, expected 1d50021e
    random:       BENCH FAIL at 316581.050 ns (clk cycle 35137): register 000 reads 1d50011e, expected 1d50021e

These stay as they are. Run by hand from the same copy with ``+max_errors=100``, ``bus_reset``,
``both_resets`` and ``random`` fail only on ID reads (1, 4 and 4 lines). ``core_reset`` also
fails on BUS_ERROR, which revision 1 never sets after the ERROR responses of that run: its four
changed STATUS values and 15 ``STATUS bit 5 reads 0, expected 1``, 21 lines in all.

Verilator
---------

The patched copy was built once in Verilator as ``make bench-verilator`` builds the bench, in a
scratch folder under the build folder (``--binary --timing -j 4``, 252 s). It gave the same nine
ZERODLY warnings as the released bench and no other. ``+test=registers`` on the released RTL
ended with ``BENCH FAIL 106 error(s) in test registers`` in 0.25 s. Its 46 revision 2 lines
carry the same messages as in the simulator. The two extra lines are ``STATUS bit 5 reads 0,
expected 1`` from the random transfers of the older part of the run, whose order differs
between the two simulators.

Trial on a revision 2 stand-in
------------------------------

No revision 2 RTL exists yet, so the checks have not passed on one. To see that they do not
fail a design that keeps the rules, we wrote a port-level stand-in of revision 2 from the
interface and wrapped it around the released core, in the build folder only and not committed.
It answers read-only writes itself, keeps BUS_ERROR and IRQ_ENABLE[5], puts the ID revision
byte and STATUS[5] into ``hrdata`` and adds ``irq`` from bit 5. It sets BUS_ERROR at the start
of the response for every address-phase error, but one edge late for the errors of a core
reset, which it cannot foresee.

- On the stand-in all twelve runs pass in the simulator, ``registers`` also with seeds 1 to 40,
  and ``core_reset``, ``bus_reset``, ``both_resets``, ``random``, ``line_errors``,
  ``clear_during_pass`` and ``workload`` with seeds 1 to 12. ``registers`` passes in Verilator.
- On the released RTL, seeds 1 to 40 of ``registers`` print the same 46 revision 2 messages and
  no ``bench schedule`` failure.
- The four faults to be planted later, each built into the stand-in, fail ``registers``. The
  table gives the run's count of failure lines.

==================================================  =====  ==========================================
fault in the stand-in                               fails  revision 2 checks that fail
==================================================  =====  ==========================================
BUS_ERROR not set by a read-only write              40     the ten read-only write set checks and the
                                                           back-to-back write to ID in core reset
clear wins over a set in the same cycle             8      the three back-to-back checks and the irq
                                                           check of the same case
IRQ_ENABLE[5] not stored                            15     both IRQ_ENABLE read-backs and all four
                                                           irq checks that need the enable
ID revision byte left at 0x01                       16     the ID check, and every ID read of the run
==================================================  =====  ==========================================

Five more faults were tried the same way and each failed ``registers``: BUS_ERROR set one edge
late, a write of 0 to bit 5 clearing it, a core reset clearing it, and ``irq`` one edge late or
one edge early.

Not run or checked
------------------

- The bench has not run on revision 2 RTL, which does not exist yet, only on the stand-in above.
- ``make bench-revision2`` runs seed 1 only, like the sign-off. The seed sweeps above were run
  by hand.
- Verilator ran ``registers`` only, on the released RTL and on the stand-in.
- The sign-off's bench, mutant and coverage checks still run the locked bench and were not run
  on the patched one. ``signoff lock`` printed ``LOCK PASS`` after the commits.
- ``irq`` after a change of IRQ_ENABLE[5] is checked within three ``hclk`` edges, not at one,
  because the interface does not give the edge at which a zero-wait IRQ_ENABLE write takes
  effect. ``irq`` after the ERROR of a core reset is checked only by the scoreboard's window.
- A STATUS read that meets a change of BUS_ERROR accepts either value, as for the other flags.
- That an ERROR for size, alignment or address starts at once is a revision 1 rule as well, and
  the scoreboard still does not check it. Only the back-to-back cases require it.
- A read-only write in the second cycle after a bus reset is not tried, only in the first.

Rules and checks
----------------
