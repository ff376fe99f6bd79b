Clock gating share
==================

The specification's power section asks that at least 90% of the flops sit behind a clock
gate. The RTL places seven gates near the root (window and lanes, update, flux, buffer fill and
the three SRAM groups), and synthesis is meant to infer enable gates below them and on the
free-running clock. We count a flop as gated when its clock pin traces back, through buffers and
inverters, to the output of a clock gate cell. The count was made with a scratch script on
``build/synth/lensel_ldp.v`` of RTL 6959e8c (N_LAGS 30).

Cause
-----

The first netlist had 24 gates: the seven of the RTL and 17 inferred ones, which held 89 bits in
the bus interface and the stream input. 83.1% of the flops were gated. The result FIFO store,
the register file and the scheduler ran on the free clock, and no gate had been inferred below
the root gates either.

Synthesis keeps the enable multiplexer of a register whose asynchronous clear is neither timed
nor a reset. Every ``clk`` register clears on ``core_rst_n``, which the reset synchronizer takes
from ``rst_n`` directly in test mode. The constraints put a delay limit on every path from
``rst_n``, because it is asynchronous, and synthesis does not apply the case analysis of
``test_mode`` when it judges a clear. So the core reset counted as untimed, and only the enables
that came straight from a port or lay in the ``hclk`` domain (cleared by ``hresetn``, which has a
port budget) got gates. The trials below were made on scratch copies of the script and the
constraints.

=====================================================  ===========  =============  ===========
trial                                                  all gates    inferred bits  gated flops
=====================================================  ===========  =============  ===========
script and constraints of 6959e8c                      24           89             83.1%
without keeping equal and constant registers           24           89             83.1%
free register policy (registers not paired by name)    24           89             83.1%
``rst_n`` named as a reset input                       24           89             83.1%
constraints without the hold false path on ``rst_n``   24           89             83.1%
constraints without the delay limit on ``rst_n``       1,380        7,897          98.5%
=====================================================  ===========  =============  ===========

The register policy is not the cause, so the names that the sign-off's RTL and equivalence
checks pair stay as they are.

Fix
---

The synthesis script now lifts the path exceptions on ``rst_n`` after it reads the constraints.
This holds for synthesis alone, and the constraints and the sign-off's timing are unchanged.
``test_mode`` is 0 in the functional mode, so the clears come from the synchronizer, whose
output is timed to ``clk``. The netlist has the same 11,199 registers under the same names.
Synthesis now infers 1,373 gates, and 1,034 of them sit below the root gates. Every inferred
gate drives 3 to 6 flops, and its test enable is moved to ``scan_en`` as before.

A cleaner alternative is to narrow the delay limit in the constraints to the synchronizer's own
flops. That would make the script line unnecessary, but the constraints were not changed here.

Results
-------

Flops behind a gate, before and after, by module:

========================  =======  ==============  ==============
module                    flops    before          after
========================  =======  ==============  ==============
u_flux.u_fifo             1,074    0 (0.0%)        1,040 (96.8%)
u_regs                    651      0 (0.0%)        559 (85.9%)
u_pipe.u_scheduler        134      0 (0.0%)        122 (91.0%)
u_ahb                     101      76 (75.2%)      76 (75.2%)
u_pipe.u_stream           33       31 (93.9%)      31 (93.9%)
u_core_rst                2        0 (0.0%)        0 (0.0%)
u_pipe, the rest          7,020    7,020 (100%)    7,020 (100%)
u_flux, sum and dividers  1,468    1,468 (100%)    1,468 (100%)
SRAM wrappers             716      716 (100%)      716 (100%)
total                     11,199   9,311 (83.1%)   11,032 (98.5%)
========================  =======  ==============  ==============

A second, independent count of the same netlist, by the gating check then being written, gave
the same 11,032 of 11,199 (98.51%). The 167 flops left on the free clock are the synchronizers,
the FIFO's TLAST bits (which a dropped last pixel can also set), FRAME_COUNT and DROP_COUNT, the
core side's write data word and single-bit flags and states.

The enable multiplexers went with the gates, so the netlist shrank:

====================  ===========  ===========
figure                before       after
====================  ===========  ===========
cells                 77,088       63,546
logic cells           73,227       61,367
buffers and ties      3,861        2,179
flops                 11,199       11,199
clock gates           24           1,380
cell area (um2)       1,197,401.6  1,112,506.4
estimated slack       +0.18 ns     +0.24 ns
====================  ===========  ===========

The estimated slack is synthesis's estimate of the routed design at 9.009 ns. Its path report,
with ideal clocks, wire loads by fan-out and no repair, showed -2.13 ns on the update slices
before. It now shows -4.83 ns at the enables of the 83 gates of the weight registers in
``u_flux.u_sum``, because one NOR4 drives all 83 and buffering it is left to layout. tools/ holds
the log lines.

Checks
------

- ``make synth``: 1,373 of the 1,380 gates had their test enable moved to ``scan_en``.
- ``make equiv``: equivalent, exit 0, in 1 minute 7 seconds on 8 threads.
- Gate-level simulation (sign-off's gatesim check, ``-j 4``, bench of 6959e8c): 22 of 22 items
  passed in 427 s, each of the 11 runs from three random starts and from all ones, on the new
  netlist and on the layout's final netlist, which still comes from the earlier synthesis.
- Bench on the RTL (sign-off's bench check, ``-j 4``): 15 of 15 items passed with the bench of
  6959e8c. The RTL is unchanged, so this only confirms the baseline. The working tree's bench,
  which held uncommitted edits of the testbench at the time, failed its ``registers`` run on
  "STATUS in test mode". That run does not read the netlist.
- Lint (``verilator --lint-only -Wall``, with the SRAM model and the gate's simulation model):
  the RTL is unchanged, and the three warnings on project files are the ones it had before
  (``scan_in`` unused, ``core_rst_n`` flopped as both synchronous and asynchronous).

Not checked: the layout with this netlist. The capture registers of the SRAM wrappers now sit
behind inferred gates below the update and lane gates, which moves them against the early SRAM
clock branch. A trial that left the wrappers' registers out of inference kept the same 98.5%,
with 1,252 inferred gates, 65,181 cells and an estimated slack of +0.11 ns, and stays the
fallback if the SRAM clock lead can't be met. The clock tree now carries 1,380 gates, and the
SRAM clock lead, hold repair and the ``scan_en`` buffer tree need a new run through placement and
the clock tree.
