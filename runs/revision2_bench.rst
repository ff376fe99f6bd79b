Revision 2 testbench
====================

Revision 2 of the register interface reads 0x1D50021E from ID, answers a write to ID,
FRAME_COUNT or DROP_COUNT with ERROR at once, records every ERROR response in BUS_ERROR
(STATUS[5]) and adds its interrupt enable, IRQ_ENABLE[5]. The released bench in ``tb/`` and
``tests/cases/`` is locked, so the bench change is a patch, ``eco/revision2_tb.patch``.
``make bench-revision2`` copies the released bench into a fresh folder under the build folder,
applies the patch there with ``patch -p1`` and runs every run of the patched ``runs.txt`` from
that copy on the RTL in ``BENCH_RTL_DIR`` (``rtl/`` by default). The patch changes
``tb/ldp_tb_pkg.sv`` and ``tb/ldp_tb.sv`` only, and the bench keeps its twelve runs.

The first version of the patch was written before the interface gave the edge at which a write
to IRQ_ENABLE, or a STATUS write's clear of CORE_RESET or BUS_ERROR, takes effect. In a second
round we went through every rule of revision 2 against the code of each check, and added a check
wherever a rule had none or only part of one. A third round followed three clarifications of the
interface: BUS_ERROR is cleared only by a bus reset and a STATUS write, a read that follows a
bus-side write returns the new value, and a wrong size, alignment or address gets ERROR at once in
the first two cycles after ``hresetn`` releases too. This record gives the patch as it now stands.

What the patch changes
----------------------

The shared scoreboard and bus monitor, which every run uses, now model revision 2:

- ID is expected as {16'h1D50, 8'h02, N_LAGS}.
- A write to ID, FRAME_COUNT or DROP_COUNT must get ERROR, and the response must start at once
  (one cycle with HREADYOUT low, then the second cycle), whatever the state of the core. Such a
  write cut by a bus reset no longer marks its register as unsure.
- Every other ERROR decided in the address phase must start at once too: a wrong size, a
  misaligned or unmapped address, and a core register while the bus side surely sees the core in
  reset. The first two cycles after ``hresetn`` releases are left out for core registers, since
  such an access waits there instead.
- BUS_ERROR is a sixth STATUS flag. The monitor sets it at the ``hclk`` edge that started each
  ERROR response it sees. A STATUS write that ends OKAY with bit 5 at 1 clears it at the edge
  that ends the write, and a bus reset clears it. The monitor sees a response one edge after it
  starts, so a set at the edge of a clear is entered after the clear and wins, as the interface
  requires. Every STATUS read is checked on bits 5:0 against this model and on bits 31:6 for 0.
- CORE_RESET now keeps its value until the edge that ends a clearing STATUS write and is 0 from
  that edge, unless the set of a core reset that began less than four ``hclk`` cycles before may
  still land. Before, it was unknown from the start of the write to 40 ns after its end.
- CORE_RESET and BUS_ERROR are judged in a STATUS read as they stand from the edge that starts its
  data phase, so a read straight after a clearing write must return 0. The core flags (bits 3:0)
  cross a synchronizer and are still judged from two ``clk`` periods before that edge. A read that
  only the wider window accepts gets its own ``revision 2:`` line. An IRQ_ENABLE read was already
  judged from the edge that ends the write, and is unchanged.
- IRQ_ENABLE has six bits, and ``irq`` is expected from all six.

Expected values of other runs change only where revision 2 changes them. The ``registers`` run
reads IRQ_ENABLE back through mask 0x3F. The ``core_reset`` run provokes ERROR responses in core
reset, so four of its STATUS values now carry BUS_ERROR (0x30, or 0x10 if the access cut by the
reset got OKAY, then 0x20, 0x20 and 0x28).

The ``registers`` run goes on after a failure, up to 500 errors unless ``+max_errors`` is given,
so that it reports every revision 2 rule that differs. A wrong ``irq`` is reported once for each
stretch by the shared check instead of at every edge. Any failure still ends the run with
``BENCH FAIL``, and the other runs stop at their first failure as before.

Revision 2 checks
-----------------

The checks below run at the end of the ``registers`` run, after its older tests. A failing check
prints ``BENCH FAIL`` with ``revision 2:`` and its message. The run has 309 such check points,
against 257 after the second round and 100 in the first version. Two checks of the scoreboard
run in every run: that an address-phase ERROR starts at once, on every ERROR response, and that
CORE_RESET and BUS_ERROR read exactly, on every STATUS read. The exact ``irq`` edges are read
from a record of ``irq`` before each ``hclk`` edge, against the edge at which the monitor saw the ERROR
response start or the write end. The last column gives what the revision 1 RTL does (run below).

These checks come from the first version:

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
   * - irq from BUS_ERROR once IRQ_ENABLE[5] is set, within three edges
     - ``irq not raised by BUS_ERROR when IRQ_ENABLE[5] was set``
     - fails
   * - irq falls at the edge after the one that ends the clearing write (handshake)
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

These were added in the second round. WHAT names the access, for example ``a write of 008 with
hsize 1`` or ``an access cut by a core reset``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - rule
     - message after ``revision 2:``
     - revision 1
   * - every address-phase ERROR starts at once (scoreboard, every run)
     - ``read of %03h size %0d got ERROR after %0d wait state(s), expected at once for an error of
       its address phase`` (or ``write of``)
     - passes
   * - each ERROR cause, with IRQ_ENABLE = 0x20 and BUS_ERROR cleared first (33 causes: hsize 0,
       1 and 3 to 7, misaligned 1 to 3, unmapped 0x020, 0x0FC, 0xFFC, WEIGHT[31] read and write,
       the three read-only writes, all with the core running, then seven core registers, the three
       read-only writes, a size, an alignment and an address error in core reset, an access cut by
       a core reset, and SHIFT read in the second cycle after a bus reset with the core in reset)
     - ``WHAT not answered with ERROR at once (error %0d, waits %0d)`` (``not answered with
       ERROR`` where it may wait), ``BUS_ERROR reads %b in a STATUS read straight after WHAT``,
       ``irq %b then %b in the two cycles of the ERROR response to WHAT, expected 0 then 1``
     - first passes where revision 1 answers ERROR, the other two fail, 66 lines in all
   * - an IRQ_ENABLE write reaches irq at the edge after the one that ends it (bit 3 with
       FRAME_DONE set and bit 5 with BUS_ERROR set, on and off, bit 4 with CORE_RESET set, on)
     - ``irq %b then %b in the two cycles after the write of %08h to IRQ_ENABLE with FLAG set,
       expected %b then %b``
     - bits 3 and 4 pass, bit 5 fails, 2 lines
   * - a STATUS write's clear reaches irq at the edge after the one that ends it (BUS_ERROR with
       no wait, CORE_RESET with no wait and through the handshake)
     - ``irq %b then %b in the two cycles after the STATUS write of %08h that clears FLAG, core in
       reset`` (or ``through the handshake``)
     - CORE_RESET passes, BUS_ERROR fails
   * - a CLEAR keeps BUS_ERROR
     - ``BUS_ERROR cleared by a CLEAR and its sweep``
     - fails
   * - a core reset alone keeps IRQ_ENABLE[5], sets no BUS_ERROR and raises no irq from bit 5
     - ``IRQ_ENABLE reads %08h in a core reset alone, expected 00000020``, ``IRQ_ENABLE reads
       %08h after a core reset alone, expected 00000030``, ``BUS_ERROR set by a core reset alone
       without an ERROR response``, ``irq raised by a core reset alone with IRQ_ENABLE[5] set and
       no ERROR response``
     - the two reads fail
   * - a STATUS write of 0x30 with hsize 0 changes neither flag, an IRQ_ENABLE write with hsize 1
       changes nothing
     - ``STATUS reads %08h after a STATUS write of 00000030 that got ERROR, CORE_RESET and
       BUS_ERROR expected at 1``, ``irq not held at 1 across a STATUS write of 00000030 that got
       ERROR``, ``IRQ_ENABLE reads %08h after a write of 0000003F that got ERROR, expected
       00000020``
     - fail, 3 lines
   * - read-only writes in the first two cycles after a bus reset (DROP_COUNT in the second,
       core running; ID in the first and FRAME_COUNT in the second, core in reset)
     - ``write to NAME in the first (second) cycle after a bus reset[, core in reset,] not
       answered with ERROR at once (...)``, ``BUS_ERROR not set by a write to NAME in ...``
     - fail, 6 lines
   * - read-only writes during the sweep
     - ``write to NAME during the sweep not answered with ERROR at once (...)``, ``BUS_ERROR not
       set by writes to read-only registers during the sweep``
     - fail, 4 lines
   * - 36 read-only writes back to back while the core enters and leaves reset
     - ``%0d of %0d back-to-back writes to read-only registers across a core reset not answered
       with ERROR at once``
     - fails
   * - IRQ_ENABLE after both resets, irq after a bus reset and after both resets
     - ``IRQ_ENABLE reads %08h after both resets, expected 0``, ``irq raised after a bus reset
       (both resets) before IRQ_ENABLE was written``
     - passes

These were added in the third round. STATE is ``core in reset`` or ``core running``, FLAG is
CORE_RESET or BUS_ERROR, and WHERE is ``through the handshake`` or ``on the bus side, core in
reset``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - rule
     - message after ``revision 2:``
     - revision 1
   * - a size, alignment or address error in the first or second cycle after ``hresetn`` starts at
       once and sets BUS_ERROR, core in reset and running (12 accesses: a read of STATUS with hsize
       1, a misaligned write of 012 and a read of 020 in the first cycle, a write of SHIFT with
       hsize 0, a misaligned read of 009 and a write of 0FC in the second)
     - ``WHAT in the first (second) cycle after a bus reset, STATE not answered with ERROR at once
       (error %0d, waits %0d)``, ``BUS_ERROR reads %b in a STATUS read straight after WHAT ...``,
       ``irq %b then %b in the two cycles of the ERROR response to WHAT ...``, expected 0 then 0 in
       the first cycle (IRQ_ENABLE still 0) and 0 then 1 in the second (IRQ_ENABLE[5] written in
       the first)
     - ERROR at once passes, BUS_ERROR fails 12 lines, ``irq`` fails the 6 of the second cycle
   * - an IRQ_ENABLE read straight after its write returns the new value (writes of 0x15, 0x0A,
       0x1F, 0x00, 0x20, 0x3F, 0x0A, 0x00)
     - ``IRQ_ENABLE reads %08h straight after a write of %08h``
     - bits 4:0 pass, 0x20 and 0x3F fail, 2 lines
   * - a STATUS read straight after a write that clears CORE_RESET or BUS_ERROR returns 0, through
       the handshake and on the bus side
     - ``FLAG not set before the STATUS write that clears it, WHERE``, ``FLAG reads %b in a STATUS
       read straight after the write that clears it, WHERE``
     - CORE_RESET passes; BUS_ERROR never sets, so the first fails (2 lines) and the second passes
   * - CORE_RESET and BUS_ERROR in every STATUS read (scoreboard, every run)
     - ``STATUS bit %0d reads %0d, expected %0d as the bus-side flag stands from the edge that
       started the read's data phase``
     - passes

Run on the revision 1 RTL
-------------------------

Command, at commit ``ceed694`` (third round) on the released RTL::

    make bench-revision2

The whole target took 5.04 s of wall time (10.26 s user), patch and runs included, one run at
a time on 4 threads. It exits with 2. The patch applied without fuzz or offset.

=================  =======  =======  ===========================  ===========================
run                result   seconds  second round, ``c6dd018``    first version, ``f91ac04``
=================  =======  =======  ===========================  ===========================
workload           PASS     0.58     PASS                         PASS
back_to_back       PASS     0.42     PASS                         PASS
half_rate          PASS     0.52     PASS                         PASS
idle               PASS     0.18     PASS                         PASS
registers          FAIL     0.47     FAIL                         FAIL
line_errors        PASS     0.33     PASS                         PASS
core_reset         FAIL     0.28     FAIL                         FAIL
bus_reset          FAIL     0.11     FAIL                         FAIL
both_resets        FAIL     0.13     FAIL                         FAIL
clear_during_pass  PASS     0.71     PASS                         PASS
random, seed 1     FAIL     0.42     FAIL                         FAIL
model_vectors      PASS     0.59     PASS                         PASS
=================  =======  =======  ===========================  ===========================

``registers`` ends with ``BENCH FAIL 344 error(s) in test registers``:

========================================  =============  ============  ===========
lines of ``registers``, seed 1            first version  second round  third round
========================================  =============  ============  ===========
``revision 2:`` checks                    46             132           154
``STATUS bit 5 reads 0, expected 1``      \-             53            67
read-only writes with OKAY or late ERROR  \-             57            57
ID and IRQ_ENABLE reads                   \-             25            27
``irq 0, expected 1``                     \-             33            39
in all                                    104            300           344
========================================  =============  ============  ===========

Every check that the tables give as failing on revision 1 has its line. The 22 new ``revision
2:`` lines are the 12 BUS_ERROR reads and 6 ``irq`` steps after the errors right after
``hresetn``, the IRQ_ENABLE reads after the writes of 0x20 and 0x3F, and BUS_ERROR not set before
its two clearing writes. The other 22 new lines come from the scoreboard on the same accesses. No
line of the second round went away. The errors right after ``hresetn`` all got ERROR at once, the
six IRQ_ENABLE reads of bits 4:0 and both CORE_RESET reads straight after a clear returned the
new value, and neither the scoreboard's exact reading of CORE_RESET and BUS_ERROR nor its
address-phase check gave a line in any run. Some of the new lines, as logged::

    BENCH FAIL at 299861.050 ns (clk cycle 33281): revision 2: BUS_ERROR reads 0 in a STATUS read straight after a read of 009 with hsize 2 in the second cycle after a bus reset, core in reset
    BENCH FAIL at 299921.050 ns (clk cycle 33288): revision 2: irq 0 then 0 in the two cycles of the ERROR response to a read of 009 with hsize 2 in the second cycle after a bus reset, core in reset, expected 0 then 1
    BENCH FAIL at 300741.050 ns (clk cycle 33379): revision 2: BUS_ERROR reads 0 in a STATUS read straight after a read of 008 with hsize 1 in the first cycle after a bus reset, core running
    BENCH FAIL at 325281.050 ns (clk cycle 36102): revision 2: IRQ_ENABLE reads 00000000 straight after a write of 00000020
    BENCH FAIL at 326041.050 ns (clk cycle 36187): revision 2: BUS_ERROR not set before the STATUS write that clears it, through the handshake

Four other runs fail, each at its first read of ID, where revision 2 does differ. The lines
are the same as in the earlier rounds::

    core_reset:   BENCH FAIL at 133561.050 ns (clk cycle 14824): register 000 reads 1d50011e, expected 1d50021e
    bus_reset:    BENCH FAIL at 25001.050 ns (clk cycle 2775): register 000 reads 1d50011e, expected 1d50021e
    both_resets:  BENCH FAIL at 54121.050 ns (clk cycle 6007): register 000 reads 1d50011e, expected 1d50021e
    random:       BENCH FAIL at 316581.050 ns (clk cycle 35137): register 000 reads 1d50011e, expected 1d50021e

Because the scoreboard changed, we ran every run other than ``registers`` by hand with
``+max_errors=100``, seeds 1 to 4 (``model_vectors`` seed 1 only), from this patch and from the
patch of the second round. All 41 gave the same ``BENCH`` lines from both: ``bus_reset``,
``both_resets`` and ``random`` fail only on ID reads, and ``core_reset`` also on BUS_ERROR (21
lines, as before).

``registers`` with seeds 2 to 6 gave the same 154 revision 2 messages in the same order as seed
1, between 343 and 350 failure lines in all, and no ``bench schedule`` line. Against the patch of
the second round each seed kept every line and gained the same 44.

Verilator
---------

The patched copy was built once in Verilator as ``make bench-verilator`` builds the bench, in a
scratch folder under the build folder (``--binary --timing -j 6``, 646 s). It gave the same nine
ZERODLY warnings as the released bench and no other. ``+test=registers`` on the released RTL
ended with ``BENCH FAIL 346 error(s) in test registers`` in 0.39 s. Its 154 revision 2 lines carry
the same messages, in the same order, as in the simulator. The two extra lines are ``STATUS bit 5
reads 0, expected 1`` from the random transfers of the older part of the run, whose order differs
between the two simulators, as in the second round. A first build printed ``first`` with a
leading space in six messages, because Verilator pads a string chosen by ``?:`` inside
``$sformatf``. The patch now picks such words with ``if``.

Trial on a revision 2 stand-in
------------------------------

No revision 2 RTL exists yet. For the first version of the patch, a port-level stand-in of
revision 2 was written from the interface around the released core, in the build folder only.
All twelve runs passed on it, and the four faults to be planted later each failed
``registers`` (BUS_ERROR not set by a read-only write, 40 lines; a clear winning over a set, 8;
IRQ_ENABLE[5] not stored, 15; the ID revision byte left at 0x01, 16). That stand-in set
BUS_ERROR one edge late for the errors of a core reset, which the exact check of the second round
reports. The checks of the second and third rounds have not run on it or on any other revision 2
design. Those that revision 1 shares with revision 2 pass on the released RTL.

To see that the read-after-write checks can fail, we ran ``registers`` once from a scratch copy of
the patched bench whose monitor replaced what it took from ``hrdata`` in a read straight after a
write of the same register: bits 5:4 of STATUS and bits 5:0 of IRQ_ENABLE took their values from
before the write. That copy failed the four ``FLAG reads 1 in a STATUS read straight after the
write that clears it`` checks, all eight IRQ_ENABLE reads, and four exact STATUS readings of the
scoreboard (``STATUS bit 4`` twice and ``bit 5`` twice). The scoreboard's older IRQ_ENABLE check
(``register 00c reads``) failed on the same reads.

A second stand-in was made for the final patch (``ceed694``): a copy of the released RTL in the
build folder whose bus slave alone was changed for revision 2, with BUS_ERROR set from the
start of each ERROR response and a clear that loses to a set. It is not committed and is not the
revision 2 change, which is made and signed off on its own. On it, ``make bench-revision2
BENCH_RTL_DIR=...`` passed all twelve runs, ``registers``, ``random``, ``core_reset``,
``bus_reset`` and ``both_resets`` passed with seeds 2 to 6, and all twelve runs passed in a
Verilator build of the patched bench (715 s on 4 threads). Each of 14 faults planted one at a
time in its slave failed ``registers``, the four that the change's sign-off is to plant among
them:

=================================================================  ==========================================  =================
fault in the stand-in's slave                                      runs that failed                            ``revision 2:``
                                                                                                               lines in registers
=================================================================  ==========================================  =================
BUS_ERROR not set by a read-only write                             registers                                   28
a clear wins over a set in the same cycle                          registers                                   5
IRQ_ENABLE[5] not stored                                           registers                                   54
ID revision byte left at 0x01                                      registers, core_reset, bus_reset,           1
                                                                   both_resets, random
BUS_ERROR set one edge late (end of the response's first cycle)    registers, core_reset                       130
BUS_ERROR left out of ``irq``                                      registers                                   47
BUS_ERROR cleared on entry into core reset                         registers, core_reset                       5
BUS_ERROR left out of the handshake's STATUS read                  registers, core_reset                       51
BUS_ERROR left out of the bus-side STATUS read                     registers, core_reset                       32
a write to FRAME_COUNT answered OKAY                               registers                                   11
any STATUS write clears BUS_ERROR, bit 5 or not                    registers, core_reset                       1
BUS_ERROR cleared by bit 4 of the write                            registers, core_reset                       91
set only by errors of the address phase                            registers, core_reset                       6
set only by errors after a wait                                    registers                                   124
=================================================================  ==========================================  =================

The stand-in gives one implementation only, and a pass on it says nothing of the change's own
RTL. The sign-off's bench, mutant and coverage checks have not run on the patched bench.

Rules and checks
----------------

Each rule of revision 2 is given once, split into statements that can be checked on their own,
with the section of *Lensel-LDP interface* that states it. A check in the ``registers`` run is
named by its message after ``revision 2:``, and a check of the shared scoreboard by its message
and the runs it covers. The last column gives what the second round added, and after *Third
round* what the third added.

.. list-table::
   :header-rows: 1
   :widths: 26 40 10 24

   * - rule (section)
     - check (message, place)
     - cover
     - added in later rounds
   * - ID reads {16'h1D50, 8'h02, N_LAGS}, 0x1D50021E for 30 (Registers)
     - ``ID reads %08h, expected 1d50021e`` (registers), ``register 000 reads`` on every ID read
       (scoreboard, every run)
     - full
     -
   * - IRQ_ENABLE stores bits 5:0, bits 31:6 read 0 (Registers)
     - ``IRQ_ENABLE reads %08h after a write of FFFFFFFF``, ``... IRQ_ENABLE[5] not stored``
       (registers), pattern test through mask 0x3F
     - full
     -
   * - STATUS[5] is BUS_ERROR and bits 31:6 read 0 (Registers)
     - ``STATUS reads %08h, unused bits set`` on every STATUS read (scoreboard), ``STATUS reads
       %08h, bits 31:6 not 0`` (registers)
     - full
     -
   * - a write to ID, FRAME_COUNT or DROP_COUNT gets ERROR (Registers, Bus transfers)
     - ``OKAY where ERROR is expected`` (scoreboard, every run), ``write of %08h to NAME got
       OKAY`` (registers)
     - full
     -
   * - that write has no effect, the core never sees it (Registers, Ordering rules)
     - ``NAME reads %08h after a write``, configuration, counters and frame after the writes
       (registers)
     - full
     -
   * - reads of ID, FRAME_COUNT and DROP_COUNT are served as usual (Registers)
     - ``ERROR where OKAY is expected`` and the counter checks (scoreboard, every run)
     - full
     -
   * - BUS_ERROR resets to 0 on a bus reset (Registers, Resets)
     - ``BUS_ERROR kept through a bus reset`` (registers), model cleared at ``hresetn`` (scoreboard)
     - full
     -
   * - IRQ_ENABLE, all six bits, resets to 0 on a bus reset (Registers, Resets)
     - ``IRQ_ENABLE reads %08h after a bus reset``, ``... after both resets, expected 0``
       (registers, from 0x20 and 0x3F), bits 4:0 in ``bus_reset``
     - full
     - the read after both resets from 0x3F
   * - BUS_ERROR is cleared only by a bus reset and a STATUS write, so a core reset alone leaves
       it as it is, at 1 and at 0 (Registers, Resets)
     - ``BUS_ERROR lost by a core reset alone``, ``BUS_ERROR set by a core reset alone without an
       ERROR response`` (registers)
     - full
     - the case at 0 (was partial). *Third round*: nothing, the checks already hold the clarified
       rule
   * - the same for a CLEAR (Registers)
     - ``BUS_ERROR cleared by a CLEAR and its sweep`` (registers), model untouched by CLEAR
       (scoreboard)
     - full
     - the check (was none). *Third round*: nothing
   * - every ERROR response sets BUS_ERROR, whatever its cause (Registers, Bus transfers)
     - BUS_ERROR model set by each response seen and checked at every STATUS read (scoreboard,
       every run), ``BUS_ERROR not set by ...`` and ``BUS_ERROR reads %b in a STATUS read straight
       after WHAT`` for 33 causes (registers)
     - full
     - every hsize, core registers, misaligned and unmapped in core reset, a core register that
       waited after a bus reset. *Third round*: size, alignment and address errors in the first
       two cycles after ``hresetn``
   * - BUS_ERROR is set at the edge that starts the response, so the access straight after it
       sees 1 (Registers)
     - ``BUS_ERROR reads %b in a STATUS read straight after WHAT``, ``irq %b then %b in the two
       cycles of the ERROR response to WHAT`` (registers, 33 causes), set-wins checks
     - full
     - back-to-back reads and exact edges for every cause, the ERROR of a core reset among them
       (was partial, one cause, and an 80 ns window for core reset errors)
   * - a STATUS write clears BUS_ERROR where bit 5 is 1 and keeps it where it is 0 (Registers)
     - ``BUS_ERROR not cleared by a W1C write of STATUS bit 5 WHERE``, ``BUS_ERROR cleared by a
       STATUS write with bit 5 at 0`` (registers)
     - full
     -
   * - a STATUS read returns BUS_ERROR on the bus side and through the handshake (Registers)
     - ``STATUS[5] reads %0d on the bus side ...``, ``... through the handshake ...`` (registers)
     - full
     -
   * - a write to IRQ_ENABLE takes effect at the edge that ends it, and reaches ``irq`` at the
       next edge (Registers)
     - ``irq %b then %b in the two cycles after the write of %08h to IRQ_ENABLE with FLAG set``
       for bits 3, 4 and 5, on and off (registers)
     - full
     - the exact edge (was within three edges)
   * - a read that follows an IRQ_ENABLE write, back to back or later, returns the new value
       (Registers)
     - ``IRQ_ENABLE reads %08h straight after a write of %08h`` (registers), ``register 00c
       reads`` judged from the edge that ends the write (scoreboard, every run)
     - full
     - *Third round*: the reads straight after eight writes (was the scoreboard alone)
   * - a STATUS write's clear of BUS_ERROR takes effect at the edge that ends it, with or without
       the handshake, and ``irq`` falls at the next edge (Registers)
     - ``irq %b in the cycle after the clearing STATUS write`` (handshake), ``irq %b then %b in
       the two cycles after the STATUS write of 00000020 that clears BUS_ERROR, core in reset``
       (registers)
     - full
     - the case with no wait (was partial)
   * - the same for CORE_RESET (Registers)
     - ``irq %b then %b in the two cycles after the STATUS write of 00000010 that clears
       CORE_RESET, core in reset`` and ``... through the handshake`` (registers), CORE_RESET
       model exact at the end of the write (scoreboard, every run)
     - full
     - both checks (was none, the model allowed 40 ns)
   * - a STATUS read that follows a clearing write, back to back or later, returns CORE_RESET and
       BUS_ERROR cleared, on the bus side and through the handshake (Registers)
     - ``FLAG reads %b in a STATUS read straight after the write that clears it, WHERE`` and
       ``FLAG not set before ...`` (registers), ``STATUS bit %0d reads %0d, expected %0d as the
       bus-side flag stands from the edge that started the read's data phase`` (scoreboard, every
       run)
     - full
     - *Third round*: both checks (was either value in a read straight after the write)
   * - ``irq`` is the OR of STATUS & IRQ_ENABLE over six bits (Registers)
     - ``irq %b, expected %0d`` at every edge outside an 80 ns window (scoreboard, every run),
       ``irq raised by BUS_ERROR with IRQ_ENABLE[5] at 0`` (registers)
     - full
     - *Third round*: ``irq 0 then 0`` for six errors in the first cycle after ``hresetn``
   * - with IRQ_ENABLE[5] at 1, ``irq`` is 1 from the edge that ends the first cycle of an ERROR
       response (Registers, Resets)
     - ``irq %b then %b in the two cycles of the ERROR response to WHAT`` (registers, 33 causes)
     - full
     - every cause (was one misaligned read). *Third round*: six errors in the second cycle after
       ``hresetn``
   * - CORE_RESET set on entry into core reset reaches ``irq`` at the next edge (Registers)
     - ``irq %b, expected %0d`` within the 80 ns window (scoreboard)
     - partial
     - nothing, see below
   * - an ERROR decided in the address phase starts at once: size, alignment, address, in every
       cycle, the first two after ``hresetn`` included (Bus transfers)
     - ``... got ERROR after %0d wait state(s), expected at once for an error of its address
       phase`` (scoreboard, every run, every cycle), ``WHAT not answered with ERROR at once``
       (registers)
     - full
     - both checks (was none). *Third round*: 12 accesses in the first and second cycle after
       ``hresetn``, core in reset and running; the scoreboard already took these causes there
   * - the same for a write to a read-only register (Bus transfers)
     - ``write of %03h: ERROR after %0d wait state(s), expected at once`` (scoreboard),
       ``... not answered with ERROR at once`` (registers)
     - full
     -
   * - the same for a core register while the bus side sees the core in reset (Bus transfers)
     - the scoreboard's address-phase check outside the first two cycles after ``hresetn``,
       ``WHAT in core reset not answered with ERROR at once`` (registers)
     - full
     - both checks (was none)
   * - a write that gets ERROR has no effect other than setting BUS_ERROR (Bus transfers)
     - ``SHIFT after failed writes`` (older), ``IRQ_ENABLE reads %08h after a write of 0000003F
       that got ERROR`` (registers)
     - full
     - IRQ_ENABLE (was core registers only)
   * - a STATUS write that ends with ERROR clears neither CORE_RESET nor BUS_ERROR (Bus
       transfers)
     - ``STATUS reads %08h after a STATUS write of 00000030 that got ERROR``, ``irq not held at 1
       across ...`` (registers)
     - full
     - the check (was none)
   * - an ERROR response and a STATUS write that clears BUS_ERROR meet, the set wins (Ordering
       rules)
     - ``BUS_ERROR cleared by a STATUS write that met a back-to-back ...`` in three cases, ``irq
       fell where ...`` (registers), model order (scoreboard)
     - full
     -
   * - a write to ID, FRAME_COUNT or DROP_COUNT gets ERROR with no wait in every state of the
       core (Ordering rules, Bus transfers)
     - ``write of %03h: ERROR after ...`` (scoreboard, every run), ``... not answered with ERROR
       at once`` while streaming, in core reset, ``during the sweep``, and ``... across a core
       reset`` (registers)
     - full
     - the sweep and the train across entry into and release of core reset (was partial)
   * - the same in the first two cycles after ``hresetn`` releases (Ordering rules, Bus
       transfers)
     - ``write to NAME in the first (second) cycle after a bus reset ...`` with the core running
       and in reset (registers)
     - full
     - the second cycle and the core in reset (was the first cycle, core running)
   * - both resets: every register at its reset value, CORE_RESET 1, BUS_ERROR 0 (Ordering
       rules, Resets)
     - ``BUS_ERROR kept through both resets``, ``IRQ_ENABLE reads %08h after both resets``
       (registers), ``both_resets`` run
     - full
     - IRQ_ENABLE[5]
   * - a pending access cut by a core reset gets ERROR and sets BUS_ERROR (Ordering rules,
       Resets)
     - ``BUS_ERROR not set by an access abandoned by a core reset``, the cut access among the
       33 causes (registers), scoreboard in ``core_reset``
     - full
     - back-to-back read and exact ``irq``
   * - a core reset alone keeps IRQ_ENABLE, all six bits (Resets)
     - ``IRQ_ENABLE reads %08h in a core reset alone``, ``... after a core reset alone``
       (registers), bits 4:0 in ``core_reset``
     - full
     - bit 5 (was none)
   * - ``irq`` in a core reset alone rises from bit 5 only if an access gets ERROR (Resets)
     - ``irq raised by a core reset alone with IRQ_ENABLE[5] set and no ERROR response`` and the
       ERROR causes in core reset (registers)
     - full
     - both halves (was the scoreboard window)
   * - ``irq`` after ``hresetn`` is 0 until software enables interrupts (Resets)
     - ``irq raised after a bus reset before IRQ_ENABLE was written``, ``... after both
       resets ...`` (registers), ``irq in bus reset`` (scoreboard)
     - full
     - the cycles after the release, which the scoreboard skips for 80 ns
   * - revision 1 differs only in the ID byte, the read-only writes, STATUS[5] and
       IRQ_ENABLE[5] (Revision 1)
     - the runs above on the revision 1 RTL: seven pass, four fail on ID and ``core_reset`` also
       on BUS_ERROR, and the checks of rules that both revisions share pass
     - full
     -

What stays unchecked
--------------------

- The edge at which CORE_RESET is set on entry into core reset is internal to the bus side's
  synchronizer, so ``irq`` after it is still judged within the scoreboard's 80 ns window.
- A pending access whose acknowledge and entry into reset are seen in the same cycle cannot be
  placed from the ports. The scoreboard accepts ERROR or OKAY and follows BUS_ERROR from the
  response it sees. The same holds for an ERROR of a core reset that meets a clearing write.
- The scoreboard still skips a STATUS read made while the bus side's view of the core reset is
  unsettled (near an edge of ``rst_n``), CORE_RESET and BUS_ERROR included. The registers run
  places its reads straight after a clear away from those times.
- On revision 1 BUS_ERROR never sets, so its reads straight after a clear pass there. Only the
  trial copy above has shown them failing.
- The checks of the second and third rounds have passed only on the stand-in above, since no
  revision 2 RTL exists yet.
- ``make bench-revision2`` runs seed 1 only, like the sign-off. The seed sweeps above were run by
  hand.
- IRQ_ENABLE reads straight after a write were tried with the core running only.
- Verilator ran ``registers`` only on the released RTL, and all twelve runs on the stand-in.
- The sign-off's bench, mutant and coverage checks still run the locked bench and were not run
  on the patched one. ``signoff lock`` printed ``LOCK PASS`` after the commits.

The patch changes nothing that the build or CI runs. ``.ci/run`` on a fresh clone of commit
``1b7b4f8``, with an empty HOME, passed all 11 steps in 22.0 minutes, and its final DEF has the
sha256 of release 1.2 (``5cfdcf45...``).
