WEIGHT rewrites during one-block frames
=======================================

The clear-during-pass run (``+test=clear_during_pass``) now ends with six
one-block frames sent back to back (FRAME_BLOCKS = 1, no line gap, SHIFT = 1).
Six WEIGHT rewrites are made while these frames run. Each one writes w_0, w_1,
a random lag between them, w_(N_LAGS-1) and w_N_LAGS:

- 300 cycles after the block of frame 0, and 2000 cycles after that of frame 1;
- in the last slots of frames 2 and 3, ending 40 cycles before the next block
  (frame pixel about 500 in the weighted sum);
- twice during frame 4, early and late, so that only the second set reaches
  frame 5.

No write is open from 20 cycles before a block to 230 cycles after it, which
keeps every write out of the 64 cycles in which the order against the take is
free. The bench model gives each frame the set in force at its block's last
beat, and every result of every frame is compared bit-exactly with it. The bench
also checks that each new set changes at least a quarter of the frame's results
and at least one of pixels 502 to 511, so a mix would be seen. A mismatch that
equals the result of the set written during the frame is reported as such.

Fault shown
-----------

We copied ``rtl/ldp_weighted_sum.sv`` to
``build/bench_weight/fault/rtl/`` and gave the copy three faults, chosen by a
plusarg: ``live`` (register values used with no hold), ``pixel511`` (the
weights taken as pixel 511 enters instead of pixel 0) and ``early`` (taken
as pixel 0 and again as pixel 511 enters, so the next frame's take falls while
the current frame's pixel 511 is still in the sum). The bench was built with
Verilator 5.046 on a file list in which that copy replaced the original,
once from the bench as committed before this change and once from the new
bench::

    build/bench_weight/fault/build.sh build/bench_weight/fault/new2 tb
    build/bench_weight/fault/new2/Vldp_tb +test=clear_during_pass +weight_fault=early +period_ns=9.009

The new step stops the run at its first frame::

    BENCH FAIL at 989698.945 ns (clk cycle 109844): frame 10 pixel 511: result 06780116,
    expected 06662cc1 (conc 1656 perf 278, expected 1638 11457), the value with the
    weights written during the frame

.. list-table::
   :header-rows: 1

   * - fault
     - clear_during_pass, bench before
     - clear_during_pass, new bench
     - random seed 1 (both benches)
   * - none
     - pass
     - pass
     - pass
   * - live
     - fail, frame 2 pixel 373
     - fail, frame 2 pixel 373
     - fail, frame 1 pixel 309
   * - pixel511
     - fail, frame 0 pixel 1
     - fail, frame 0 pixel 1
     - fail, frame 0 pixel 1
   * - early
     - **pass**
     - fail, frame 10 pixel 511
     - fail, frame 1 pixel 511

The ``live`` and ``pixel511`` faults were already caught by earlier steps. With
``+max_errors=100000`` the new step alone also fails on both of them: 1133
mismatches in frames 10 to 15 for ``live``, and pixel 511 of frames 10 to 14
for ``pixel511``. The ``early`` fault is the case of the review's entry S4
and was missed by the clear-during-pass run before. The random run with seed 1
catches it because it happens to write a weight during a frame pass.

Sign-off
--------

``signoff run signoff/lensel_ldp.toml -j 4 --only bench,coverage --out
build/signoff/weight_bench`` passed: bench 16 of 16 items, all twelve runs
BENCH PASS, coverage 98.9 % of lines and 99.2 % of branches. The runs took
3.85 s of simulation time together (clear_during_pass 0.92 s, up from
0.79 s). Gate-level runs and mutants were not run here.
