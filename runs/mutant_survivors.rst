Mutant survivors of the testbench
=================================

The sign-off's mutant check passed with seven survivors (run ``mutcov``,
``--only mutants,coverage``)::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control  80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

We read the RTL around each survivor to find what it changes at the ports, and
then looked in the specification for a legal stimulus that shows it. One of the
seven is now caught. Of the other six, four change nothing that a port shows,
one changes only a wait count that the specification leaves open, and one acts
only in a simulation of a core reset that starts without a falling edge.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - number
     - mutant
     - what changes at the ports
     - verdict
   * - 13
     - ``rtl/ldp_core_pipe.sv:337``, ``u_pipe.in_reset`` stuck at 0
     - The core's clock gates stay closed in reset unless a unit is busy. The
       core's flops have an asynchronous reset, which acts without a clock, so
       the ports differ only where the simulator sees a reset without a
       falling edge (core held in reset from time 0, from a random start).
     - Not caught. See below.
   * - 14
     - ``rtl/ldp_sram.sv:51``, ``u_acc3.dout`` never reset
     - Nothing. The update slice takes ``acc`` only in its difference stage,
       which follows an accumulator read by two cycles, and that read reloads
       ``dout``. A core reset runs the clear sweep before any pass.
     - Not observable.
   * - 27
     - ``rtl/ldp_scheduler.sv:131``, ``blocks_now[6]`` stuck at 0
     - FRAME_BLOCKS from 64 up loses 64, so 0x0041 gives one-block frames
       and the stream carries results where none are due.
     - Caught by ``test=clear_during_pass``.
   * - 94
     - ``rtl/ldp_result_fifo.sv:106``, ``store_last`` never reset
     - Nothing. Pointers and count reset, every store entry is written
       before it is read, and TLAST is marked only on the newest entry of a
       full store, which has been written. No result is pushed in reset.
     - Not observable.
   * - 99
     - ``rtl/ldp_link.sv:71``, ``arrive_sweep`` never reset
     - Nothing. The update clock runs in reset, so the flop takes the
       scheduler's ``sweep_run`` (reset to 0) at the first edge.
       ``sweep_addr`` and the accumulator requests are reset meanwhile.
     - Not observable.
   * - 101
     - ``rtl/ldp_core_regs.sv:69``, ``core_ack`` never reset
     - A core reset that meets a raised acknowledge keeps it up until the core
       sees ``bus_req`` low, three ``clk`` edges after ``core_rst_n`` rises. The
       bus side raises no request while it sees the acknowledge, so the first
       core access after such a reset can wait at most one more ``hclk`` cycle.
       Data, responses and ``irq`` are the same.
     - Not caught. The specification gives the wait of a core access only as
       about six ``hclk`` cycles.
   * - 106
     - ``rtl/ldp_update.sv:110``, ``acc_wen`` of the ``u_acc6`` slices never
       reset
     - A core reset during a ``u_acc6`` write adds one write of zero data to
       row 0, on the first edge in reset (address and data are reset). The
       sweep that follows the reset writes zero to that row before any read.
     - Not observable.

Stimulus added
--------------

``test=clear_during_pass`` already checked a frame longer than the run with
FRAME_BLOCKS = 0x8002. After that check it now disables the stream, writes
FRAME_BLOCKS = 0x0041, enables again, sends two blocks and waits one pass more.
No result beat may appear, and the bench's model expects none. With the mutant
the scheduler takes one block as the frame length and the first pass sends a
frame::

    BENCH FAIL at 690972.395 ns (clk cycle 76689): m_axis_tvalid with no frame pending (tdata 00000000)

This was repeated with the sign-off's mutant bench build command, pointed at
the new testbench, with ``+signoff_mutant=27``. The same build without a mutant
passes. The run grew from 88,971 to 101,597 ``clk`` cycles.

Reset without a falling edge
----------------------------

For survivor 13 we tried the one case where the term matters in simulation.
The registers run was changed to start with ``rst_n`` low and ``test_mode`` high
from time 0, so that ``core_rst_n`` never falls and the core's flops see their
reset only on clock edges. With the mutant and random initial values, that run
passed for Verilator seeds 1 to 9. The gate enables of busy units open their
own clocks, and the sweep after reset clocks the lane and update groups, which
clears the state that the closed gates kept. Because a real flop with an
asynchronous reset does not need a clock, that change was kept out of the
testbench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run ``survivors_bench``
   * - mutants caught, all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - line coverage
     - 98.86%
     - 98.86%
   * - branch coverage
     - 99.20%
     - 99.20%
   * - twelve runs in the simulator
     - 3.90 s
     - 3.95 s

The run ``survivors_bench`` is ``signoff run signoff/lensel_ldp.toml -j 6 --only
bench,mutants,coverage``, and it passed all three checks. The mutant and
coverage figures before come from run ``mutcov``, the simulation time before
from run ``bench`` (the sign-off's ``rtl_simulation_s``). The same mutants were
drawn in both runs. The bench was not run on the netlists here, so the added
stimulus has not been through gate-level simulation yet.
