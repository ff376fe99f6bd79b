Mutant survivors of release 2.0
===============================

The full sign-off of release 2.0 (run ``integ-23``, ``signoff run
signoff/lensel_ldp.toml --record`` at commit f742a8e) passed its mutant check
with eight survivors::

    all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
    control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Six of them are the survivors of release 1.x under new numbers and lines (13,
14, 94, 99, 101 and 106 in *Mutant survivors of the testbench*), and their
reasoning carries over. Survivors 31 and 98 are new. We read the RTL around
each mutation, worked out what it changes at the ports, and then ran each one
in a short directed simulation against the unchanged RTL.

One survivor, 31, was a gap of the testbench. A register read that the
interface allows shows it at once, and since release 2.1 the ``registers`` run
makes that read and catches it. Of the other seven, one is equivalent to the
RTL, four change internal state that no port shows, one changes only the wait
of a bus access within the bound of the interface, and one acts only in a
simulation of a core reset that starts without a falling edge. They stay
survivors.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - number
     - mutant
     - what changes at the ports
     - verdict
   * - 15
     - ``rtl/ldp_core_pipe.sv:338``, ``u_pipe.in_reset`` stuck at 0
     - The core's clock gates stay closed in reset unless a unit is busy.
       Every register behind them has an asynchronous reset, which acts
       without a clock, so the ports differ only where a simulator sees a core
       reset without a falling edge and the gated registers get no edge in
       reset.
     - Not observable in hardware. Not seen in simulation either (see below).
   * - 16
     - ``rtl/ldp_sram.sv:51``, ``u_acc3.dout`` never reset
     - Nothing. The update slices take ``acc`` only in the difference stage,
       two cycles after an accumulator read, and that read reloads ``dout``.
       A core reset runs the clear sweep before any pass.
     - Not observable.
   * - 31
     - ``rtl/ldp_core_regs.sv:153``, ``write_strobe`` inverted in the enable
       of ``cfg_weight[15]``
     - WEIGHT[15] loads the core's held write data in every cycle in which
       the core's access register holds its address and no write is served.
       A read of WEIGHT[15] therefore sets it to the low half of the last core
       write. The read itself returns the old value, the next read the new
       one, and the next frame uses the new one for every pixel.
     - Gap of the testbench in release 2.0. Caught by the ``registers`` run
       since release 2.1 (see below).
   * - 94
     - ``rtl/ldp_result_fifo.sv:106``, ``store_last`` of store entry 26
       never reset
     - Nothing. Pointers and count reset, every entry is written before it is
       read, and TLAST is marked only on the newest entry of a full store,
       which has been written. No result is pushed in reset.
     - Not observable.
   * - 98
     - ``rtl/ldp_weighted_sum.sv:160``, the load condition of
       ``u_flux.u_sum.square`` stuck at 1
     - Nothing. ``square`` then follows ``entry_mean`` one cycle later in
       every cycle. ``entry_mean`` changes only when a frame pixel enters, and
       the step that follows loads the same value in the RTL, in the same
       cycle. Pixels enter at most once in eight cycles, so the two registers
       hold the same value in every reachable state.
     - Equivalent in every reachable state, by this reading. No proof was
       run.
   * - 99
     - ``rtl/ldp_link.sv:71``, ``u_pipe.u_link.arrive_sweep`` never reset
     - Nothing. The update clock runs in reset, so the flop takes
       ``sweep_run`` (reset to 0) at the first edge. ``sweep_addr`` and the
       accumulator requests are held in reset meanwhile.
     - Not observable.
   * - 101
     - ``rtl/ldp_core_regs.sv:69``, ``u_regs.core_ack`` never reset
     - A core reset that meets a raised acknowledge keeps it up until the core
       sees ``bus_req`` low, three ``clk`` edges after ``core_rst_n`` rises.
       The bus side raises no request while it sees the acknowledge, so the
       first core access after such a reset can wait one more ``hclk``
       cycle. Data, responses and ``irq`` are the same.
     - Timing only. *Lensel-LDP interface*, section Bus transfers, gives the
       wait of a core access as about 6 and at most 16 ``hclk`` cycles, so
       this is not a gap.
   * - 107
     - ``rtl/ldp_update.sv:105``, ``acc_wen`` of the ``u_acc6`` strip never
       reset
     - A core reset during a ``u_acc6`` write adds one write of zero data to
       row 0 at the first edge in reset (address and data are reset). The
       sweep that follows writes zero to that row before any read.
     - Not observable.

Stimulus for survivor 31
------------------------

Write WEIGHT[15] (0x13C) as 0x0123, write SHIFT (0x010) as 2, then read
WEIGHT[15] twice. Both accesses are legal in every state of the core, and
*Lensel-LDP interface*, section Registers, makes WEIGHT[15] read back the value
written. With the mutant the second read returns the SHIFT data (lines of the
scratch log, times in ps)::

    14793000 BUS R 13c data 00000123 resp 0 waits 5     RTL and survivor 31
    14953000 BUS R 13c data 00000002 resp 0 waits 5     survivor 31 (00000123 on the RTL)

The same holds through the result stream. We wrote WEIGHT[15] as 0x0123 and
CTRL as 1, read WEIGHT[15] once, and sent one block with FRAME_BLOCKS = 1. The
frame used 0x0001 for WEIGHT[15], so all 512 perfusion values differ from the
RTL's and the concentration values do not::

    51532000 BEAT 0 data 32541b78 last 0                survivor 31 (32541a56 on the RTL)

The locked testbench passed with this mutant in ``integ-23``, so none of its
checks followed such a read before WEIGHT[15] was written again. Its
``registers`` run reads each WEIGHT once after writing all of them, and the
next round writes them again.

Checks added in release 2.1
---------------------------

The bench is the project's again in release 2.1 and gained these checks in the
``registers`` run (commit c61eb70), after the reads that follow a write to the
same register and before the test mode resets:

- WEIGHT[15] is written as 0x0123 and SHIFT as 2, then WEIGHT[15] is read
  twice and both reads must return 0x0123. This is the stimulus above.
- Every WEIGHT[k] is written as 0x0123 + k * 0x0405, SHIFT as 2, and then
  each WEIGHT is read twice.
- SHIFT (9), FRAME_BLOCKS (0x1234) and CTRL (0) are written, then WEIGHT[0] as
  0x0007, and each of the three is read twice.

The data of the last core write differs from every register value under test
in the bits that the register holds, so the same fault in the enable of any of
these registers fails the second read. Each read is also judged by the shared
checker, which is why one fault gives two lines. No run, check or tolerance was
dropped, and the bench keeps its twelve runs.

The check was run on the unchanged RTL and on a copy of the RTL with survivor
31 applied by hand (line 153 of ``ldp_core_regs.sv`` with ``!write_strobe`` for
k = 15 only), in the project's simulator and in Verilator as ``make
bench-verilator`` builds it. On the RTL the ``registers`` run passes::

    checks 17833, frames 2, results 544, dropped 480, lines 16, line errors 1
    BENCH PASS

With the mutant it fails on both second reads (project's simulator)::

    BENCH FAIL at 82781.050 ns (clk cycle 10348): register 13c reads 00000002, expected 00000123
    BENCH FAIL at 82801.050 ns (clk cycle 10350): WEIGHT[15] second read after a SHIFT write: 13c reads 00000002, expected 00000123
    BENCH FAIL at 93021.050 ns (clk cycle 11628): register 13c reads 00000002, expected 00003d6e
    BENCH FAIL at 93041.050 ns (clk cycle 11630): WEIGHT[15] read twice: 13c reads 00000002, expected 00003d6e
    BENCH FAIL 4 error(s) in test registers

In Verilator the same four lines come 200 ns earlier (82581.050 ns for the
first), and the other eleven runs pass with the mutant, as they did in
``integ-23``. The sign-off's own mutated netlist gave the same four lines for
mutant 31 in run ``so_20`` below (``test=registers`` with
``+signoff_mutant=31``).

Draw before and after
---------------------

The draw comes from the RTL's text, which release 2.1 leaves as it is, so both
runs drew the same 64 mutants under the same numbers. ``so_20`` and
``so_portrait`` are ``signoff run CONFIG -j 4 --only bench,mutants,coverage``
on the new bench, with ``signoff/lensel_ldp.toml`` and
``signoff/lensel_ldp_portrait.toml`` as CONFIG. Both passed bench (twelve runs),
coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - run
     - all
     - control
     - survivors
   * - ``integ-23`` (release 2.0)
     - 27 of 30 (90 %)
     - 15 of 20 (75 %)
     - 15, 16, 31 and 94, 98, 99, 101, 107
   * - ``so_20``
     - 28 of 30 (93.3 %)
     - 15 of 20 (75 %)
     - 15, 16 and 94, 98, 99, 101, 107
   * - ``so_portrait``
     - 28 of 30 (93.3 %)
     - 15 of 20 (75 %)
     - 15, 16 and 94, 98, 99, 101, 107

In every run 3 mutants of the first draw and 2 of the control draw were proved
equivalent, and one of the first draw was set aside and redrawn. Line and
branch coverage were 99.673 % (914 of 917) and 99.762 % (419 of 420) in both
runs, with lines 238 to 240 of ``ldp_ahb_slave.sv`` not reached. The sign-off
lines of ``so_20``::

    PASS  bench        16 of 16 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 525 s
    all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

``so_portrait`` gave the same verdict for every mutant, by the same run, and
caught 31 with the same lines::

    PASS  bench        16 of 16 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 484 s
    all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
    control  75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Both ended ``SIGNOFF PARTIAL``, since ``--only`` left the other checks out.

Survivors that stay
-------------------

We went through the seven others again with the new bench. None of them changes
a value, response or wait beyond the interface's bounds at a port under a legal
stimulus, so none gets a check:

- 16, 94, 99 and 107 lose the reset of a register that is reloaded after
  every core reset before anything uses it (``u_acc3.dout``, FIFO entry 26's
  TLAST, the sweep's arrival flag, and a write enable whose one extra write of
  zero the sweep overwrites).
- 15 closes the core's clock gates in reset, which matters only for a register
  that gets no falling reset edge. A real flop with an asynchronous reset needs
  no clock, and the bench's resets all fall after time 0.
- 101 keeps a raised acknowledge through a core reset and can add one
  ``hclk`` cycle to the first core access after it, within the interface's
  bound of 16.
- 98 is equivalent in every state reached from reset. ``square`` then loads
  ``entry_mean * entry_mean`` in every cycle, and in the RTL it loads that
  product in the cycle after every ``start``, which is the only cycle in which
  ``entry_mean`` has changed since the last load. So ``square`` (and
  ``select_last``) hold the same value in both at every edge, whatever the
  spacing of the pixels. A proof of the module alone against its mutant, with
  abc pdr from a start of zeros, had not finished after 15 minutes and was
  stopped. The sign-off did not decide it within its own limit either.

What was run for release 2.0
----------------------------

Each mutation was applied by hand to its own scratch copy of the RTL, in the
form the sign-off gives it in its mutated netlist. A register that is never
reset keeps its next-state logic and loses only the reset, so it is still
clocked in reset. Survivor 31 acts on WEIGHT[15] alone and 94 on store entry 26
alone, the cells that the sign-off changed. The repository's ``rtl/`` and
``tb/`` were not edited.

A scratch testbench drove the ports at 8.0 ns on ``clk`` and 20 ns on ``hclk``
and logged every change of ``m_axis``, ``s_axis_tready`` and ``irq`` and every
bus transfer with its data, response and wait cycles. We compared each
mutant's log with that of the unchanged RTL under the same stimulus. At every
core reset the testbench also printed the state that the mutants change, to
show that the stimulus reached it. The runs used the project's simulator on 4
threads with the kit's SRAM model and the testbench's clock gate model, and the
runs with random initial values used Verilator as ``make bench-verilator``
builds it. Each run took at most about 5 s, and the whole set took 6 minutes
with the two Verilator builds.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - stimulus
     - result
   * - ``traffic``
     - One-block frames at 555 cycles a line, 16,005 result beats, sink
       stalls that fill the FIFO and drop pixel 511, and 12 core resets of
       80 ns: with the FIFO full and TLAST marked on entry 26, in each of the
       eight cycles of a slot in the fourth pass after a start, in a pass, in
       the sweep after a reset, and in the sweep of a CLEAR.
     - Port logs of all eight mutants equal to the RTL's. At the resets
       ``u_acc3.dout`` was non-zero 9 times, the ``u_acc6`` ``acc_wen`` high
       5 times, ``arrive_sweep`` high twice, and entry 26 held TLAST once.
   * - ``traffic`` with every register starting at 0
     - The same, for survivor 107.
     - Port log equal to the RTL's, and no check reports.
   * - ``traffic`` with ``rst_n`` low from time 0
     - The same, for survivor 15, once from unknown values and once with
       every register starting at 0.
     - Port logs equal to the RTL's.
   * - ``traffic`` in Verilator, ``rst_n`` low from time 0, random initial
       values, seeds 1 to 30
     - The same.
     - Port logs of 15 equal to the RTL's for every seed. In 13 seeds
       ``core_rst_n`` started low and never fell.
   * - ``weight_read``
     - The stimulus for survivor 31 above.
     - Survivor 31 differs as shown. Only survivor 31 was run.
   * - ``ack_reset``
     - A read of SHIFT, then a core reset of 80 ns from 0 to 87.5 ns after
       ``core_ack`` rises, then 0 to 5 idle ``hclk`` cycles and reads of
       SHIFT until one is served. 216 trials for each of ten ``hclk`` phases.
     - 1,740 of the 2,160 resets met ``core_ack`` high in survivor 101. 56
       trials differ, each by one more wait cycle (6 instead of 5) on the
       first read after the reset. Responses and data are equal.

For survivor 15 we printed the gate enables and some registers of the gated
groups at 1 ns, and the same registers before the release. In the 13 seeds
without a falling edge the registers held random values at 1 ns. The random
start of the scheduler held the lane, update and accumulator gates open at the
first edge in all 13 seeds, so those groups were cleared by clock edges in reset.
The fill gate started closed in 3 of the 13 seeds. In one of them (seed 19) the
stream input kept a random beat count through the reset, the first beat after
the enable cleared it, and the ports were still equal. We did not construct a
start in which every gate stays closed. A real flop with an asynchronous reset
needs no clock, so we left it at that.

In a four-state start the ``acc_wen`` of survivor 107 stays unknown until the
first sweep write, because its load condition is unknown as well. The core
pipeline's check that every SRAM request meets an open clock then reports twice
in the first cycles after the release. The ports show nothing. With every
register starting at 0 the check stays silent, and a flop that starts at 1 is
cleared at the first edge in reset.

Not checked
-----------

- No run was made on a netlist. The bench, coverage and mutant checks above
  read the RTL only.
- Survivor 98 rests on the reading above. Its proof did not finish.
- The release 2.1 checks were run with seed 1 in the sign-off and with seeds 1
  to 4 (``make bench`` with ``BENCH_SEEDS="2 3 4"``, 27 runs, all passed) in the
  project's simulator. Only survivor 31 was run by hand against them.
- The ``ack_reset`` trials cover ten ``hclk`` phases in steps of 2 ns and
  reset delays in steps of 2.5 ns, not every alignment. The bound of one extra
  wait cycle for survivor 101 rests on the reading of the RTL above.
- The scratch testbench has no reference model. It checks the mutants against
  the RTL, and the RTL itself only as far as ``integ-23`` did.
