Synthesis trials for N_LAGS
===========================

The lag count sets the size of the correlator, the update slices and the flux unit, and may lie
anywhere from 8 to 30. We synthesized the full RTL once for each of ten values and took the one
whose cell count comes nearest 90,000.

Runs
----

Every run used the RTL of commit 72e46f4 with ``N_LAGS`` edited in a scratch copy of
``rtl/ldp_pkg.sv`` (the committed package stayed at 28). Each was made by ``make synth`` with
``SYNTH_FILES`` pointing at the scratch file list, so script, functional constraints, slow-corner
libraries and settings were those of the normal synthesis step. Cells are counted as the sign-off
size check counts them: macros aside, and logic cells also without buffers and ties. For
N_LAGS = 28 the size check itself (``signoff run signoff/lensel_ldp.toml --only size``) read 70,457
logic cells and 74,480 cells, the same as our count.

=======  ===========  ===========  =======  ==============  ======  ===================
N_LAGS   logic cells  synth cells  flops    cell area um2   SRAMs   estimated slack ns
=======  ===========  ===========  =======  ==============  ======  ===================
8        35,641       38,000       6,209    619,533         10      0.16
12       43,700       46,583       7,440    751,986         11      0.20
16       53,585       56,799       8,711    898,907         12      0.17
20       58,468       62,010       9,355    976,967         12      0.27
24       66,031       69,702       10,129   1,080,969       12      0.23
26       68,375       72,041       10,425   1,115,353       12      0.09
27       69,059       72,875       10,599   1,132,948       12      0.13
28       70,457       74,480       10,799   1,156,118       12      0.24
29       71,646       76,031       10,999   1,181,143       12      0.21
30       73,227       77,088       11,199   1,197,402       12      0.18
=======  ===========  ===========  =======  ==============  ======  ===================

The estimated slack is the synthesis estimate of the routed design (wires, clock tree and port
buffers) against 9.009 ns. The same netlists timed with wire loads by fan-out alone, ideal clocks
and no repair show a worst slack of -2.1 to -2.4 ns at every value. Those paths are the
accumulator update slices (``u_update_wide``, ``u_update_narrow``: base or step to updated) and the
lane accumulate (``u_correlator.g_lane[*].u_lane``: product to sum).

At 8 and 12 lags some SRAMs hold no field, and synthesis drops them with their logic.

Choice
------

Each lag adds about 1,200 logic cells near the top of the range. Even 30 lags give 73,227 logic
cells, 16,773 short of 90,000, so N_LAGS = 30 is the value nearest the planned size. Reaching
90,000 would take about 44 lags, outside the accepted range, and logic is not added to reach a
size. At 30 lags the standard cells take 1.20 mm2 before scan, clock tree and repair, against
the plan's 1.7 mm2 after placement.

Not checked
-----------

- No value other than 28 has been placed or routed, so the estimated slacks are synthesis figures.
- The RTL was still changing. An earlier commit (c7e0152) gave 71,172 logic cells at 28 and
  73,750 at 30, so later commits will move the counts by some hundreds of cells, which does not
  change the choice.
