==========================
Lensel-LDP specification
==========================

Lensel-LDP is the autocorrelation perfusion processor of a line-scan laser
Doppler imager. It takes 512-pixel sensor lines as an AXI4-Stream of 12-bit
samples, keeps for every pixel exponential averages of the sample mean and of
the autocorrelation at lags 0 to L, and on each frame sends two 16-bit results
per pixel, perfusion and concentration, on a second AXI4-Stream. Configuration
and status sit behind a 32-bit AHB-Lite slave.

The block is one flat hard macro in IHP SG13G2. The core clock ``clk`` runs at
125 MHz (8.000 ns) and the bus clock ``hclk`` at 50 MHz, asynchronous to it.
Releases 1.0 to 1.3 ran ``clk`` at 111 MHz (9.009 ns), and release 2.0 is the
125 MHz grade of the same block (see Release 2.0). It holds twelve
RM_IHPSG13_1P_1024x64_c2_bm_bist single-port SRAMs and 76,565 synthesized
cells (74,749 logic cells and 11,530 flops) in release 2.0, against about
63,500 in the netlist of releases 1.0 to 1.3. L is the package constant
``ldp_pkg::N_LAGS``, 30 in this design and legal from 8 to 30 (see Size and
lag count). Throughput does not depend on it, and nothing in the design or its
tests assumes a particular value.

What is seen at the ports and registers, with every ordering rule, is given in
*Lensel-LDP interface*. The Python reference model in ``model/`` defines every
result bit-exactly.

Data flow
=========

We count lines from the first TLAST after enable, and eight counted lines make
a block. Every counted line has exactly 512 beats, so a block takes at least
4096 cycles to fill at one sample a cycle. The units are:

- **Stream input.** Takes one beat a cycle, counts lines and drops the ones in
  error (see *Lensel-LDP interface*, section Sample stream).
- **Block buffer.** Samples of a block go to one of two buffer SRAMs
  (``u_buf0``, ``u_buf1``) while the other is read. Pixel p of line l sits in
  word {p, l[2]}, lane l[1:0] (16 bits, written through the bit mask).
- **Bank scheduler.** When a buffer is full it starts a pass over pixels 0 to
  511, one pixel every eight cycles, issues every SRAM access of the pass from
  one slot table, swaps the buffers and runs the clear sweep.
- **Sample window.** For each pixel it loads the 8 new samples and the L newest
  older ones from the history SRAMs (``u_hist0`` to ``u_hist2``, 192-bit rows
  of 16 samples, two rows a pixel), then shifts once a cycle for 8 cycles. The
  newest L samples go back to history in the same slot.
- **Correlator.** Lane k (0 to L) multiplies the current sample by the window
  tap k places older and accumulates. A mean lane adds the samples.
- **Accumulator update.** Seven SRAMs (``u_acc0`` to ``u_acc6``) form a 448-bit
  row. A pixel has two rows of 16 fields of 26 bits. In each row, 14 fields are
  packed into bits 0 to 363 of ``u_acc0`` to ``u_acc5`` and 2 fields lie whole
  in bits 0 to 51 of ``u_acc6``, so no field spans the two logic strips. Row 0
  holds the mean (field 0) and lags 0 to 14, row 1 holds lags 15 to 30. Field
  1+k is lag k, and the 32 fields cover the largest N_LAGS. Every field has its
  own update slice.
- **Flux unit.** On the pass that ends a frame it takes each pixel's updated
  fields and weights and forms the two results.
- **Result FIFO.** 32 entries, including the output register, feed ``m_axis``.

Arithmetic
==========

All arithmetic is exact integer arithmetic, and every width below is derived
from the largest input. A sample x is ``s_axis_tdata[11:0]``, unsigned, at most
4095. Within a block the samples of one pixel are x_0 to x_7, line 0 first.
Samples x_j with j < 0 are the pixel's older samples from history, which are
zero after a clear sweep. A dropped block does not reach the history.

Block sums
----------

For lag k = 0..L and the mean lane::

    S_k = sum over j = 0..7 of x_j * x_(j-k)
    S_m = sum over j = 0..7 of x_j

The largest product is 4095 x 4095 = 16,769,025, so S_k is at most
8 x 16,769,025 = 134,152,200, below 2^27 = 134,217,728. A lane therefore
keeps a 27-bit unsigned sum. S_m is at most 32,760 (15 bits).

Field update
------------

A field holds the average of S/8 with two fraction bits, so its target is
B = floor(S / 2). With SHIFT from 0 to 15::

    A' = A + ((B - A) >>> SHIFT)

The difference is 27-bit signed and the shift is arithmetic, so it truncates
toward minus infinity (for example, B - A = -1 gives -1 for every SHIFT).
A' always lies between A and B, so a field starting from zero never leaves
[0, max B]. B is at most 67,076,100, below 2^26, so a field is 26 bits
unsigned and B - A always fits 27 bits signed. The mean field M is at most
16,380 (4095 with two fraction bits).

Flux results
------------

From the updated fields of a pixel (mean field M, lag fields A_k) and the
weights w_k (WEIGHT[k], signed 16-bit with 12 fraction bits)::

    D      = M * M
    C_k    = 4 * A_k - D                     k = 0..L
    N_conc = w_0 * C_0
    N_perf = sum over k = 1..L of w_k * C_k
    result = 0                               if D = 0
           = clamp(floor((2N + D) / (2D)), 0, 65535)   otherwise

4 A_k and D both carry four fraction bits, so C_k / D is the normalized
autocovariance and, with the weights' 12 fraction bits, the quotient is the
unsigned 4.12 result. The division rounds half up. Negative quotients give 0
and quotients above 65535 give 65535.

============================  ===================================  ==========================
quantity                      largest magnitude                    width
============================  ===================================  ==========================
sample x                      4,095                                12 bits unsigned
lane sum S_k                  134,152,200                          27 bits unsigned
mean sum S_m                  32,760                               15 bits unsigned
difference B - A              67,076,100                           27 bits signed
field A                       67,076,100                           26 bits unsigned
mean field M                  16,380                               14 bits unsigned
D = M * M                     268,304,400                          28 bits unsigned
C_k                           268,304,400                          29 bits signed
w_k * C_k                     8,791,798,579,200 (below 2^43)       44 bits signed
N_perf, L = 30                263,753,957,376,000 (below 2^48)     49 bits signed
2N + D                        527,508,183,056,400 (below 2^49)     50 bits signed
2D                            536,608,800                          29 bits unsigned
result                        65,535                               16 bits, unsigned 4.12
============================  ===================================  ==========================

The reference model checks the lane and field bounds as it computes.

Bank schedule
=============

One pixel takes a slot of eight cycles, so a pass over 512 pixels takes 4096
cycles, as long as a block takes to fill at the full rate. Passes therefore run
back to back at the full rate and the stream never stalls. The table gives the
accesses of slot p, phases 0 to 7, for each SRAM group.

.. list-table::
   :header-rows: 1

   * - SRAM group
     - phase 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - buffer being read
     - read row 0
     - read row 1
     -
     -
     -
     -
     -
     -
   * - buffer being filled
     - write on each accepted beat
     -
     -
     -
     -
     -
     -
     -
   * - history (pixel p)
     - read row 0
     - read row 1
     -
     -
     - write row 0
     - write row 1
     -
     -
   * - accumulators (pixel p - 3)
     - write row 1 (pixel p - 4)
     -
     - read row 0
     - read row 1
     -
     -
     -
     - write row 0

The lane sums of pixel p are ready 12 cycles after its buffer read. The
accumulator reads trail by three slots, so the sums are waiting when the
fields arrive.

Passes on their own slot grid
-----------------------------

Each pass starts its own slot grid a fixed d cycles after the last fill write
of its buffer. d is a constant of the design, the same for every pass. We take
the cycle of buffer b's last fill write as 0.

- Slot 0 of the pass over b reads b at cycle d. The port is busy with the last
  fill write at cycle 0, so d is at least 1.
- At the full rate the next block fills the other buffer in cycles 1 to 4096,
  and the block after next can write b from cycle 4097 on.
- The pass's last buffer read is at 8 x 511 + 1 + d = 4089 + d, and must come
  before that write. We keep one cycle of margin for the fill path, so the
  read must be issued by cycle 4095 and d is at most 6.

A pass that started on a global slot boundary could be pushed up to 7 cycles
late by one idle cycle inside a block, which breaks this bound, so every pass
runs on its own grid. The wrapper of each SRAM asserts against a read and a
write in one cycle.

The two grids never collide on the other SRAMs either. Pixel 511's last
accumulator write of pass b is at 8 x 514 + 8 + d = 4120 + d, and the first
accumulator read of pass b+1 is at the earliest 4096 + 26 + d = 4122 + d. The
last history write of pass b is at 4093 + d, before the first history read of
pass b+1 at 4096 + d. Distinct pixels never share an address inside a pass and
a pixel comes back only in the next pass, so the schedule has no
read-after-write hazard.

Update pipeline
---------------

An accumulator row runs through these stages.

=====  ============================================  =========================
stage  work                                          row 0 / row 1 phase
=====  ============================================  =========================
e0     read issue                                    2 / 3
e1     DOUT captured in the SRAM wrapper's register  3 / 4
e2     B - A (27-bit)                                4 / 5
e3     A' = A + ((B - A) >>> SHIFT), tapped by the   5 / 6
       flux unit
e4     write data at the SRAM inputs                 6 / 7
e5     write issue                                   7 / 0 of the next slot
=====  ============================================  =========================

A row takes five cycles from read issue to write issue and a pixel six (phase
2 to phase 0 of the next slot), which meets the required bound of six. The
bound fixes the update at two arithmetic stages, and release 2.0 keeps these
stages and phases. In releases 1.0 to 1.3 the shift sat in e2. At 8.000 ns it
moves to e3, both additions go through carry-select adders of 9-bit pieces,
and every slice keeps its own copy of SHIFT. An assertion in
``ldp_core_pipe`` checks it on every accumulator write outside the clear sweep,
in every simulation of the RTL. The fields of both rows of a
pixel reach the flux unit as one bundle (``upd_valid`` once a pixel, fields
stable for eight cycles).

Configuration in force
======================

Registers can be written at any time, so every value that a pass or frame uses
is taken at a fixed point and held.

- **SHIFT** is taken when a pass issues its first accumulator read and held
  until its last accumulator write.
- **FRAME_BLOCKS** is taken at the start of each frame's first pass, and at
  every pass start while the value in force is 0. It is held until the frame
  ends. A frame ends with its FRAME_BLOCKS-th pass, the frame pass. 0 means no
  frame ever ends, and passes still update the accumulators. The pass that
  takes a non-zero value is the first pass of a frame.
- **WEIGHT[k]** is taken one cycle after pixel 0 of a frame pass enters the
  weighted sum and held until pixel 511 leaves it. A pixel's weights are read
  in the nine cycles after it enters, so with one-block frames at the full
  rate the weights of one frame are released before the next frame takes its
  own.

The windows in which these points fall, as seen from the stream, are given in
*Lensel-LDP interface*, section Ordering rules.

ENABLE
------

ENABLE = 0, from a write or a core reset, stops counting lines at once. The
block being filled is dropped, and so is a full block whose pass has not
started. A pass that has started runs to its end. The frame under way is
dropped, which restarts its block count, unless the running pass is its frame
pass, in which case the frame is sent whole. Accumulators and history keep
their contents. ENABLE changing from 0 to 1 counts lines from the first TLAST
after the write. Writing 1 while ENABLE is 1 changes nothing.

CLEAR and the clear sweep
-------------------------

A write of CLEAR = 1 stops further passes from starting and drops every block
whose pass has not started, full or not. The sweep starts after the running
pass's last accumulator and history write, or at once with no pass running. It
writes zero to all 1024 rows of the ten accumulator and history SRAMs, one row
a cycle in all ten at once, and takes 1024 cycles. Lines are dropped from the
write until the sweep ends, and counting restarts from the first TLAST after
it. The frame under way is dropped, except that a running frame pass is sent
whole. CLEAR_BUSY is 1 from the write until the sweep ends. A CLEAR written
while CLEAR_BUSY is 1 changes nothing. A core reset runs the same sweep.

At the full sample rate there is no gap between passes, which is why CLEAR
drops full blocks too. From the write, CLEAR_BUSY lasts at most the rest of a
pass (4121 + d cycles) and the sweep (1024 cycles).

Registers
=========

ID, IRQ_ENABLE, STATUS.CORE_RESET and STATUS.BUS_ERROR live on the bus side. Everything else
lives in the core domain and is reached through a four-phase handshake. Access
types, reset values and the bus error cases are given in *Lensel-LDP
interface*, section Registers.

=======  ==============  =========================================================
offset   register        contents
=======  ==============  =========================================================
0x000    ID              {16'h1D50, 8'h02, N_LAGS[7:0]}, bus side
0x004    CTRL            bit 0 ENABLE, bit 1 CLEAR (write 1, reads 0)
0x008    STATUS          bit 0 CLEAR_BUSY, bits 1 to 3 LINE_ERROR, RESULT_DROP,
                         FRAME_DONE (core side, write 1 to clear), bit 4 CORE_RESET
                         (bus side, write 1 to clear, reset value 1), bit 5
                         BUS_ERROR (bus side, write 1 to clear, reset value 0)
0x00C    IRQ_ENABLE      bits 5:0 enable the STATUS bits of the same position
0x010    SHIFT           bits 3:0
0x014    FRAME_BLOCKS    bits 15:0
0x018    FRAME_COUNT     frames sent, 32 bits, wraps
0x01C    DROP_COUNT      results dropped, 32 bits, saturates
0x100    WEIGHT[k]       0x100 + 4k, k = 0..N_LAGS, signed 16-bit, 12 fraction bits
=======  ==============  =========================================================

The core's STATUS flags are sticky levels in the core domain, read and cleared
through the handshake. Each crosses to ``irq`` by a level synchronizer, so a
reset on either side cannot create a false event. ``irq`` is the OR of
STATUS & IRQ_ENABLE.

The registers are revision 2 of the interface, which releases 1.3 and 2.0
implement. BUS_ERROR records every ERROR response, and a write to ID,
FRAME_COUNT or DROP_COUNT gets ERROR on the bus side instead of an OKAY that
does nothing. Releases 1.0 to 1.2 are revision 1, and the differences are
listed in *Lensel-LDP interface*, section Revision 1.

Revision 2 lives in the bus side alone. BUS_ERROR and IRQ_ENABLE[5] are two
``hclk`` flops, reset by ``hresetn`` and on scan chain 15. A write to ID,
FRAME_COUNT or DROP_COUNT joins the other errors of the address phase, so it
never reaches the core. Every ERROR response, whatever its cause, enters the
slave's first error cycle, and that entry is the one term that sets BUS_ERROR.
A set wins over a clear in the same cycle, as for CORE_RESET.
Release 1.3 made revision 2 in metal on the release 1.2 layout, and release
2.0 has it in the RTL and testbench of record.

Clock domains and crossings
===========================

The AHB-Lite slave in the ``hclk`` domain passes each core access over a
four-phase request and acknowledge (``bus_req``, ``core_ack``). Address, write
data and read data sit in holding registers that have no reset and change only
while the other side is not sampling them. A core access takes about six
``hclk`` cycles of wait.

Every crossing goes through ``ldp_sync`` (two flops). The constraints bound the
crossings with set_max_delay -ignore_clock_latency of 8.0 ns, the shorter
period of the two clocks (9.0 ns in releases 1.0 to 1.3), and set_false_path
-hold, never with clock groups, so a wire that runs across the die between the
two domains still has a limit.

Resets
======

``rst_n`` is asserted asynchronously and released through ``ldp_reset_sync``,
two ``clk`` edges later. Its output ``core_rst_n`` resets every register of the
core domain. ``hresetn`` is used as AHB defines it, with its release timed
against ``hclk`` (recovery and removal), so the bus side serves a transfer in
the first cycle after the pin releases. In ``test_mode`` the reset synchronizer
is bypassed by the pin.

Core reset alone
----------------

The pipeline, the core registers (ENABLE included) and the result FIFO are
cleared, and the clear sweep runs. While ``core_rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low, so neither stream takes a
transfer. The bus side sets CORE_RESET on entry into core reset, which raises
``irq`` if enabled. While the bus side sees the core in reset it serves ID,
IRQ_ENABLE and STATUS itself (core flags read 0) and answers every other
address with ERROR, and a pending access whose core enters reset ends with
ERROR. The interrupt enables survive, and software must configure the core
again.

Bus reset alone
---------------

The bus side returns to idle with HREADYOUT high, IRQ_ENABLE at 0 and
CORE_RESET at its reset value 1, so software configures again. A pending access
is abandoned. The core completes it or ignores it according to whether its
synchronizer saw the request, and never samples a changing value. The core
keeps running with its configuration.

The synchronizer that shows the core's reset state to the bus side restarts
with ``hresetn``, so for two ``hclk`` cycles after the release the bus side
does not know that state. ID and IRQ_ENABLE are served at once. A STATUS or
core register access waits (HREADYOUT low) until the state is known, one or two
cycles, and then proceeds as usual. A core register access therefore gets no
ERROR in those cycles. It waits instead, and gets ERROR afterwards only if the
core is in reset.

Both resets
-----------

Everything takes its reset value. The bus side leaves reset first and sees the
core in reset until the release of ``core_rst_n`` has crossed, so core
registers answer ERROR for up to 3 ``clk`` plus 3 ``hclk`` cycles (about 85 ns)
after both pins release. An access in the cycle after the bus side first sees
the core out of reset waits one cycle more and then uses the handshake.

Minimum reset length
--------------------

Each reset must be held for at least 80 ns, four ``hclk`` cycles. The longest
chain is a core reset that meets a pending access. The bus side must see the
reset, end the access with ERROR and withdraw the request before the core
leaves reset, so that the core starts from an idle handshake.

=============================================  ===============================
step after ``rst_n`` falls                     time
=============================================  ===============================
``core_rst_n`` falls (asynchronous)            0
bus side sees the core in reset                3 ``hclk`` (60 ns) at the latest
bus side ends the access, drops ``bus_req``    4 ``hclk`` (80 ns) at the latest
``core_rst_n`` releases                        ``rst_n`` length + 8 ns at the
                                               earliest
=============================================  ===============================

The bus side's synchronizer has two flops, and the level can arrive up to one
``hclk`` period before the first of them samples it, hence three cycles.
``core_rst_n`` releases on the second ``clk`` edge after ``rst_n``, at the
earliest one ``clk`` period (8 ns) after the pin, so ``rst_n`` must be held for
at least 80 - 8 = 72 ns. We round up to four ``hclk`` cycles, 80 ns. ``core_rst_n``
is then low across four ``hclk`` edges, and the bus side sees the core in reset
for at least two cycles. One cycle is enough to set CORE_RESET, end a pending
access and drop ``bus_req``. As a second guard, the core takes a request only
after it has seen ``bus_req`` low since its own reset, so a request left from
before the reset is never performed. Its request synchronizer resets to 1 and
needs three ``clk`` edges (24 ns) to show ``bus_req`` low, while the bus side
counts the core as up only after two cycles of seeing it so, and raises
``bus_req`` no earlier than 60 ns after ``core_rst_n`` releases.

For ``hresetn`` the request falls at once, and the bus side's acknowledge
synchronizer is held at 0 during the reset. The acknowledge must therefore be
low before ``hresetn`` releases, or a stale acknowledge would be taken for a
new one. The core lowers ``core_ack`` at most five ``clk`` edges after the
request falls (40 ns: two synchronizer stages, the capture and serve cycles of
a request that it had just seen, and the acknowledge falling), and the crossing
adds at most 8 ns, about 48 ns in all, inside the 80 ns. The core takes a
request within three ``clk`` edges (24 ns) or not at all, and the holding
registers stay still for longer, because the bus side raises no request during
its reset and the two cycles after it. We use the same 80 ns for both pins.

The ``clk`` times above are for 125 MHz. At the 111 MHz of releases 1.0 to 1.3
a ``clk`` cycle is about 1 ns longer, so ``rst_n`` needed 71 ns and the
acknowledge after a bus reset fell within about 54 ns, both inside the 80 ns.

Clocking
========

============  ===========  ============================  ============================
clock         mode func    mode shift                    uncertainty setup / hold
============  ===========  ============================  ============================
``clk``       8.000 ns     40 ns                         0.27 / 0.05 ns
``hclk``      20 ns        40 ns                         0.60 / 0.05 ns
============  ===========  ============================  ============================

The two clocks are asynchronous. ``clk`` was 9.009 ns in ``func`` in releases
1.0 to 1.3, and the other entries are unchanged since then. Mode ``shift``
holds ``scan_en`` and ``test_mode`` at 1, and ``func`` holds them at 0. The
tree must reach every sink within 3.0 ns at the slow corner (1.08 V, 125 C). After the tree of
``cts-10`` (third netlist) the insertion delay was 0.65 to 2.41 ns.

Clock gates
-----------

Idle power needs gating close to the root. The RTL places seven
``ldp_clock_gate`` instances (sg13g2_slgcp_1) near the root, one for each group
that a pass starts and stops: window and lanes, update, flux, buffer fill, and
the SRAM clocks of the buffer, history and accumulator groups. Synthesis infers
1,373 more gates from register enables, each driving 3 to 6 flops. 1,034 of
them sit below the root gates and the rest on the free-running clocks. In all,
11,032 of the 11,199 flops (98.5%) sit behind a gate, against the 90% required
(run record *Clock gating share*). The 167 flops left on the free clocks are
the synchronizers, the result FIFO's TLAST bits, FRAME_COUNT, DROP_COUNT and a
few single-bit flags and states.

Synthesis infers a gate only where it can time the register's clear. The
constraints bound every path from ``rst_n`` by a delay limit, which made the
core reset count as untimed, so the synthesis script lifts those exceptions
for its own run. ``test_mode`` is 0 in the functional mode, where the clears
come from the reset synchronizer. The constraints and the sign-off's timing
are unchanged.

Every gate opens on ``scan_en``. Synthesis ties the test enable of the gates
that it infers to 0, and a script after synthesis moves it to ``scan_en``, as
the RTL's own gates have it.

The layout runs recorded so far (run record *Third netlist through placement,
tree and routing* and its successors) carry the netlist from before gate
inference, with 24 gates and 83.1% of the flops gated.

Early SRAM clock branch
-----------------------

The SRAM clock pins hang on a branch that arrives 1.0 to 1.3 ns ahead of the
registers that feed and capture them (0.8 to 1.1 ns in releases 1.0 to 1.3).
The SRAM's hold is 1.03 to 1.06 ns on A_DIN and A_BM and 0.85 to 1.0 ns on
A_ADDR at the slow corner (0.41 ns at the fast one), and OCV on two branches
that split at the root takes about 0.2 ns of any offset. With an offset of
0.4 ns about 1,000 SRAM inputs would need a delay cell. The early branch also
gives the SRAM read path the time that it lacks at 8.000 ns (section Timing
budgets), which is why the window moved up by 0.2 ns for release 2.0. A larger
lead only adds to the SRAM input hold margin, and SRAM input setup keeps more
than 5 ns.

The lead is built and checked in three steps.

- Before the tree, the flow's constraints give every SRAM clock pin a negative
  latency at the bottom of the window (-1.0 ns, -0.95 ns in releases 1.0 to
  1.3). Repair at placement then neither pads the SRAM inputs for hold nor
  rebuilds the read paths, and the tree builder builds that latency into the
  tree. The registers follow the lead that the builder builds: built at
  1.15 ns, the latest register came out at 3.014 ns.
- After the tree, a hook (``flow/cts_post.tcl``) measures each SRAM's lead over
  the registers that feed and capture it. A lead under 1.08 ns moves the
  group's gate, then the SRAM pin, up its branch of the tree, never onto the
  gate's output or the clock port's net, and never to a level that makes the
  latest register more than 0.02 ns later. A lead near the top of the window gets a delay cell
  (sg13g2_buf_2) in front of the pin. The tree stage estimates wires from the
  kit's extraction rules, and on those the routed leads read up to 0.1 ns
  shorter and none more than a few ps longer, so in releases 1.1 to 1.3 the
  bound was 1.05 ns rather than 1.1 ns. Before release 1.1 the estimates read
  leads up to 0.09 ns short, and the bound was 1.0 ns.
- On the final layout the clock tree report (``flow/report_clock_tree.tcl``,
  ``make layout-clock-tree``) measures every lead on extracted wires and fails
  where one lies outside the window at the slow corner.

Before the hook measures the leads, it takes the tree's cells one size down to
save power (``flow/clock_power.tcl``, run record *Power recovery at full load*).
It takes back any step that would move a lead out of a narrower window (0.85
to 1.05 ns in releases 1.1 to 1.3), so the hook starts from leads inside the
window.

The leads recorded so far are those of releases 1.0 to 1.3:

=========================================  ==============================  ================
run                                        wires                           SRAM clock leads
=========================================  ==============================  ================
``cts-10``, third netlist, after the tree  estimated from the placement    0.933 to 0.992 ns
``route-7``, before the delay cells        extracted                       up to 1.122 ns
``route-8``, delay cells at four SRAMs     extracted                       0.911 to 1.023 ns
=========================================  ==============================  ================

The figures are from the run records *Third netlist through placement, tree
and routing* and *Hold at the SRAM inputs after routing*.

Timing budgets
==============

All figures are for release 2.0 at 8.000 ns, at the slow corner with 5% OCV
and the setup uncertainty above. The setup bar of +0.30 ns then leaves
8.000 - 0.27 - 0.30 = 7.43 ns for a path from register to register.

=====================  ===================================================================
path                   budget
=====================  ===================================================================
SRAM read              A_CLK to DOUT, then the capture flop: 8.000 - 0.27 - 7.36 x 1.05
                       - 0.30 setup = -0.30 ns before the early SRAM clock. The lead of
                       1.0 to 1.3 ns leaves 0.7 to 1.0 ns for wire, skew, the OCV of the
                       two branches (about 0.2 ns) and the setup bar, so the lead sits
                       near the top of its window.
update stage           every stage from e1 to e4 within 7.43 ns. The read-to-write bound
                       fixes the number of stages, so the difference stage (e1 to e2)
                       must fit 7.43 ns without a stage more.
flux products          each 29 x 16 product of the weighted sum is cut at the weight's
                       nibbles, with a register between the four partial products and
                       their sum. The field select, 4A - D, the sum of the four products
                       and the accumulate take a stage each. The unit takes a pixel
                       every eight cycles, so the added cycles cost no rate.
lane                   the 12 x 12 multiply and the 27-bit accumulate in one stage, as a
                       sum of full adders whose 6-bit pieces carry into the piece above
                       one cycle later. The pending carries are added once, when the
                       link takes the sum.
window to lanes        the current sample drives all L + 1 lanes, so it is replicated in
                       registers, one copy for four lanes (one for about eight in
                       releases 1.0 to 1.3)
S1 to S2 link          registered at both ends, up to 1.5 mm of wire in a cycle
sample stream in       3.6 ns outside, so 8.000 - 3.6 = 4.4 ns inside and 4.13 ns after
                       the uncertainty, to the first register. ``s_axis_tready`` comes
                       from a register.
result stream out      4.5 ns outside, so 3.5 ns inside and 3.23 ns after the
                       uncertainty, from registered outputs
AHB-Lite               9 ns outside, so 20 - 9 - 0.6 = 10.4 ns inside
scan ports in func     2.25 ns outside on ``clk``, so 8.000 - 2.25 - 0.27 = 5.48 ns
                       inside, and 5 ns outside on ``hclk``, so 14.4 ns inside
domain crossing        8.0 ns max delay, no hold check
=====================  ===================================================================

The SRAM's clock-to-DOUT of 7.36 ns is its slow-corner Liberty figure at the
expected clock slew and load. Over the whole table of the Liberty it runs
from 7.27 to 7.58 ns on a rising output. Anything deeper than about 21 gate
levels gets a register (25 at 9.009 ns), and every signal that crosses the die
(the link, the update bundle, both streams) is registered at the module
output.

The outside budgets are kept in ns, since the neighbours' delays do not shrink
with our period, so the inside shares of both streams shrink by the whole
1.009 ns. The scan ports keep the 2.25 ns that they had in releases 1.0 to
1.3, where it was a quarter of the period.

Release 1.3, read at 8.000 ns, misses in two classes of path. Its worst
setup paths, the flux unit's weighted-sum products (``factor`` to
``product_high`` and ``product_low``, +0.33 to +0.53 ns at 9.009 ns), come to
about -0.68 ns, and the path from the SRAM capture register to the update's
difference stage (``u_acc0.dout`` to ``step``, +0.57 ns) to about -0.44 ns.
The SRAM read path and the link lose 1.0 ns of margin each. The register stage
in the products and the reworked difference stage answer the two classes, and
the larger SRAM lead answers the read path. In releases 1.0 to 1.3 the
budgets were at 9.009 ns: 0.71 ns on the SRAM read before the lead, 8.7 ns
for a stage, 5.1 ns inside on the sample stream and 4.2 ns on the result
stream, and 9.0 ns on the crossings.

Size and lag count
==================

The plan sized the block at about 90,000 standard cells with N_LAGS = 28. We
synthesized the full RTL for ten values from 8 to 30 (run record *Synthesis
trials for N_LAGS*). At 28 lags the netlist had 74,480 cells, and each lag adds
about 1,200 logic cells near the top of the range, so even 30 lags gave only
77,088. Reaching 90,000 would take about 44 lags, outside the legal range, and
no logic is added to reach a size. N_LAGS is therefore 30, the legal value
nearest the planned size.

Clock gate inference later took out the enable multiplexers of about 7,900
register bits (run record *Clock gating share*). At N_LAGS = 30 synthesis now
gives 63,546 cells, 11,199 flops and 1,380 clock gates, with 1.11 mm2 of cell
area before scan, the clock tree and repair; the sign-off counts 61,367 logic
cells in it. The statement's 90,000 cells was an estimate. The planned size is
the measured count at N_LAGS = 30, the largest legal value, and the outline
follows its own cell area (see Outline). The size limit of the sign-off is a
ceiling of 125,000 cells, about twice that count.

The widths are derived for the largest N_LAGS (32 fields a pixel cover 30
lags), so the field layout and the schedule are the same for every legal
value. At 8 and 12 lags some accumulator SRAMs hold no field, and synthesis
drops them.
The testbench takes N_LAGS from the package, and the model vectors exist for
8, 28 and 30 lags.

Floorplan
=========

The SRAMs are 784.48 x 336.46 um with every pin on Metal2 along one long edge,
and they block Metal1 to Metal4. We keep them unrotated (R0 or MX) so that the
pins are reached from the vertical Metal2 tracks. Four rows of three face two
horizontal logic strips.

=======  ===========================  ===========  ==============================================
row      SRAMs, west to east          orientation  faces
=======  ===========================  ===========  ==============================================
R4       u_acc5, u_acc4, u_acc3       R0           pins down to S2, north edge, AHB pins in the gaps
S2       strip                                     update slices, flux and result FIFO (east), AHB
                                                   slave and registers (north middle)
R3       u_acc0, u_acc1, u_acc2       MX           pins up to S2
R2       u_hist0, u_hist1, u_hist2    R0           pins down to S1, back to back with R3
S1       strip                                     stream input (west), window and lanes (middle),
                                                   u_acc6 slices (east)
R1       u_buf0, u_buf1, u_acc6       MX           pins up to S1, south edge, test pins in the gaps
=======  ===========================  ===========  ==============================================

- R4 runs from u_acc5 in the west to u_acc3 in the east, so u_acc2 and u_acc3,
  which share a field, face each other across S2, as do the other neighbours.
- Halos are 15 um on every side of every SRAM and count as not free. R2 and R3
  stand 30 um apart with no pins between them.
- The outer SRAMs of each row sit flush with the west and east core edges, and
  the two gaps of a row are 60 um between macros (30 um between halos). The
  core width follows from them (see Outline).
- The middle band (R2 and R3) is crossed only through the gaps, so everything
  between S1 and S2 is registered on both sides. The lane sums cross as a link
  of about 120 wires, eight cycles a pixel, with u_acc6's two fields and the
  control.
- DOUT capture registers are placed by script in the rows beside the SRAM pins.

Pins
----

The sample stream, ``clk`` and ``rst_n`` are on the west edge in the span of
S1. The result stream is on the east edge in the span of S2. The AHB-Lite
signals, ``hclk``, ``hresetn`` and ``irq`` are on the north edge, and the test
ports on the south edge. Pins on the west and east edges are on Metal3, those
on the north and south edges on Metal2 and Metal4. Signals use Metal2 to Metal5
for routing, the grid uses Metal1, Metal5 and TopMetal1, and TopMetal2 belongs
to the chip.

Outline
-------

The outline is a rectangle that places the standard cells at 63% of the core
less the SRAMs and their halos. Until RTL freeze it follows the netlist's cell
area, and ``flow/outline.tcl`` draws it from the netlist at every floorplan.
At RTL freeze the core height was written into the flow's configuration
(``CORE_HEIGHT_UM`` = 2241.54 um), which fixes the outline. It must stay within
7 mm2 and an aspect ratio of 1.25.

- The core width is that of a row of three SRAMs and two 60 um gaps,
  3 x 784.48 + 2 x 60 = 2473.44 um, a whole number of 0.48 um sites.
- The cell area counts every flop at the scan flop's size. The flow's first
  sizing grows the cells, so the outline is drawn a second time after the scan
  swap and that sizing.
- The SRAMs take 12 x 784.48 x 336.46 um = 3.167 mm2. Their 15 um halos add
  0.298 mm2 inside the core. The halos of R1 and R4 and of the outer SRAMs lie
  partly outside the core, and those of R2 and R3 meet.
- The core height is (cell area / 0.63 + SRAMs + halos) / core width, rounded to
  the row height of 3.78 um.
- The strips share the core height less the four rows, their inner halos and
  the 30 um between R2 and R3, in proportion to the area of the units that each
  strip holds. A unit's area includes the logic that feeds its registers.
- The die adds a margin of 30.24 um on every side, a multiple of the row height
  and of both track pitches.

The netlist at RTL freeze (63,546 cells with inferred clock gates, 11,199
flops) gave these figures, which are now frozen (run record *Finish, power grid
and layout checks*, ``route-12``):

=====================================  ==========================================
item                                   value
=====================================  ==========================================
core                                   2473.44 x 2241.54 um
die                                    2533.92 x 2302.02 um, 5.833 mm2, aspect 1.101
free area (core less SRAMs and halos)  2.079 mm2
utilization by the rule                63.11% at the floorplan
strip S1                               359.10 um high
strip S2                               446.60 um high
=====================================  ==========================================

This replaces the plan's estimate of a 2.60 x 2.42 mm core, which rested on
1.7 mm2 of cells. The third netlist, before synthesis inferred clock gates,
gave a core 2473.44 x 2298.24 um by the same rule. At a core width
of 2473.44 um the 7 mm2 limit allows a core height of about 2700 um (aspect
1.09), which holds about 2.0 mm2 of cells.

Release 2.0 keeps this outline with more cells, so its utilization is
higher and is reported rather than held to 63%.

Power
=====

The grid is built by ``flow/pdn.tcl`` from the placed SRAMs.

- Metal1 rails (0.44 um) run along every standard-cell row.
- Vertical TopMetal1 straps, 4 um wide, stand in VDD/VSS pairs 4 um apart over
  the whole core. They are also the block's supply pins. The rails connect to
  them directly through via stacks.
- The rows in the gaps between SRAM columns reach the grid only through a
  TopMetal1 pair above them. The pair pitch therefore divides the 844.48 um
  between the centres of the two gaps of a row, and one pair is centred on each
  gap. The rails carry each row's current to the nearest pair, so the pitch is
  about half the kit's 75.6 um: 844.48 / 22 = 38.39 um, which gives 65 pairs
  across the core.
- Over each SRAM, horizontal Metal5 straps (2 um, in pairs every 40 um, VDD
  first at 10 um) cross the SRAM's upright Metal4 supply stripes and connect to
  TopMetal1. VDD! reaches only 38.8 um into the SRAM from its pin edge, and
  this pattern puts a VDD strap inside that band in R0 (at 10 um) and in MX
  (at 330 um) alike.
- No Metal5 straps run over the standard-cell strips. The first grid had them,
  and they cut the rails' via stacks to TopMetal1 in the gap rows, where the
  grid generator then left channels it could not repair (run record *Power
  grid channels and the scratch floorplan*).
- TopMetal2 is not used.

Release 2.0 keeps the TopMetal1 straps of release 1.3, since they are the
supply pins. Its Metal5 straps over the SRAMs, and TopVia1 with them, may
move.

Static IR drop must stay within 3% (36 mV at 1.2 V) on each rail, from the
chip's supply to any cell. The chip's drop down to the TopMetal1 pins and the
block's drop below them add, so we take half, 1.5% (18 mV) per rail, as the
block's own share, and leave the other half to the chip. The block's sign-off
judges its own drop, fed at the TopMetal1 pins, against the full 3%, so the
share is met when that figure reads 1.5% or less.

The flow's own analysis (slow corner, default activity, fed at the TopMetal1
pins, run record *Finish, power grid and layout checks*) found the worst drop
in the flux unit's rows of S2, halfway between two pairs:

===========  ===========  ================  ================
run          pair pitch   VDD               VSS
===========  ===========  ================  ================
``route-8``  76.77 um     11.7 mV, 0.98%    11.0 mV, 0.92%
``route-9``  38.39 um     5.9 mV, 0.49%     4.7 mV, 0.39%
===========  ===========  ================  ================

The drop with the workload's activity, which the sign-off uses, has not been
analysed in a recorded run.

===========================================  ===================================
target                                       limit
===========================================  ===================================
idle, clocks running, no lines               at most 15% of full load
half line rate (112.5 kHz)                   at most 65% of full load
full load                                    225 kHz lines, several frames
full-load energy per core cycle              at most 775 pJ (96.9 mW at 8.000 ns)
flops behind a clock gate                    at least 90%
static IR drop                               at most 3% per rail in all, 1.5% the
                                             block's own share
===========================================  ===================================

The three power figures are standard-cell power from the testbench's workload,
half_rate and idle runs, each with its own activity. At 225 kHz a line of 512
beats arrives every 555 cycles, so the core is busy 92% of the time. At half
rate it is idle half of the time, and the gates at the root stop the lanes,
window, update and SRAM clocks between passes. The testbench gives line
periods in cycles (555 for the workload, 1110 for half rate), so the same runs
are the full load and half rate of either grade, 200 and 100 kHz at 111 MHz.

The energy figure is the sign-off's power at the workload's activity, SRAMs
included, times the period. It compares the grades at the same work per line,
because at a faster clock the same activity draws about proportionally more
power. Release 1.3 gave 81.97 mW at 9.009 ns, 738.5 pJ, and release 2.0 may
use at most 5% more.

Portrait derivative
===================

A second SoC places the block in a slot at most 2.30 mm wide. The portrait
derivative (``signoff/lensel_ldp_portrait.toml``) is release 2.0's RTL,
testbench, clocks, modes, ports and bars on an outline and floorplan of its
own. Its layout settings are ``flow/portrait.mk``, which takes release 2.0's
and changes only the outline, the SRAM arrangement, the pins and the grid
(``flow/portrait/``). ``make portrait-gds`` builds it from release 2.0's
netlist in ``build/portrait``.

Three SRAMs abreast need 3 x 784.48 um and two gaps, more than the slot, so
the SRAMs are turned 90 degrees and stand in four columns of three, flush with
the north core edge. The floorplan trial compared this with six rows of two
(run record *Floorplan trial of the portrait derivative*).

=========  ===========================  ===========  ================================
column     SRAMs, south to north        orientation  faces
=========  ===========================  ===========  ================================
0 (west)   u_buf0, u_buf1, u_acc6       R90          pins east to strip W
W          strip                                     stream input, window and lanes
1          u_hist0, u_hist1, u_hist2    R270         pins west to strip W
2          u_acc0, u_acc1, u_acc2       R90          pins east to strip E, back to
                                                     back with column 1
E          strip                                     update slices, flux and result
                                                     FIFO, AHB slave and registers
3 (east)   u_acc5, u_acc4, u_acc3       R270         pins west to strip E
=========  ===========================  ===========  ================================

- Turned, the SRAM is 336.46 um wide and 784.48 um high, and its pins stand on
  a vertical edge. In R90 they face east with bit 0 at the south end, in R270
  west with bit 0 at the north end. The accumulator row (bits 0 to 383 of
  ``u_acc0`` to ``u_acc5``) thus runs up column 2 and down column 3, so every
  field that spans two SRAMs has its halves next to each other in one column,
  or facing each other across strip E at the top (field 7).
- A band along the south edge, below the columns, joins the two strips.
  Signals between the strips also cross the columns on Metal5, which the grid
  leaves free over turned SRAMs.
- Halos, the 30 um between back-to-back SRAMs, and the DOUT capture bands are
  as in release 2.0. The capture registers stand in two columns beside the
  pins.

Outline of the derivative
-------------------------

The outline follows the same rule as release 2.0's: the netlist's cells, with
plain flops at the scan flop's size, at 63% of the core less the SRAMs and
their halos.

- The core is 4,665 sites wide, 2,239.20 um, so that with the 30.24 um margins
  the die is 2,299.68 um wide, inside the slot.
- The columns take 4 x 336.46 = 1,345.84 um of it, the back-to-back pair 30 um
  and the four halos that face the strips 60 um. The strips share the other
  803.36 um as release 2.0's strips share their height (0.446 to strip W):
  strip W 358.08 um and strip E 445.28 um wide.
- The SRAMs take 3.167 mm2, and their halos 0.319 mm2 inside the core. The
  cells count 1.451 mm2 by the rule, so the core height is
  (1.451 / 0.63 + 3.167 + 0.319) mm2 / 2,239.20 um, rounded to the 3.78 um row
  height: 2,585.52 um.
- A column of three SRAMs with the two 30 um gaps between them is 2,413.44 um
  high. Flush with the north edge, it leaves a south band of 157.08 um, less
  the 15 um halo below the columns.

The outline was computed at the floorplan trial of the chosen arrangement
(``trial-B``) and is frozen in the configuration (``CORE_HEIGHT_UM``):

=====================================  ==========================================
item                                   value
=====================================  ==========================================
core                                   2239.20 x 2585.52 um
die                                    2299.68 x 2646.00 um, 6.085 mm2, aspect 1.151
free area (core less SRAMs and halos)  2.303 mm2
utilization by the rule                63.01% at the floorplan
strip W, strip E                       358.08 um, 445.28 um wide
south band                             142.08 um high below the halos
=====================================  ==========================================

Pins and grid of the derivative
-------------------------------

The pins keep release 2.0's edges, in an order of the derivative's own that
the pin placer sets by the cells each pin reaches. The sample stream, ``clk``
and ``rst_n`` may stand anywhere along the west edge, and the result stream
along the east edge, since column 0 and column 3 cover those edges above the
south band. The AHB-Lite pins are on the north edge above strip E, the test
ports on the south edge, chains 0 to 7 in its west half.

The grid is release 2.0's with two changes. The TopMetal1 pairs keep the
37.8 um pitch, and their offset puts a VDD strap wholly inside each turned
SRAM's VDD! band, the 38.8 um along its pin edge where the SRAM's Metal4 VDD!
stripes run. Turned, the SRAMs' Metal4 stripes run east to west like Metal5,
so the TopMetal1 straps cross them and join them through Metal5 vias. A Metal5
strap over an SRAM would only run beside the stripe it feeds, so none is drawn
there, and as in release 2.0 none runs over the standard-cell strips. Metal5
over the SRAM columns is left to the signals between the strips: the sample
and result streams and the link cross the columns on it. With this grid the
sign-off's worst static drop was 0.03% per rail in ``signoff-portrait``,
against the block's share of 1.5%.

Clock tree and hold of the derivative
-------------------------------------

The tree stage builds the SRAM clock leads as in release 2.0, with three
settings of the derivative's own. The window strip's SRAMs read about 0.05 ns
shorter once routed than the tree stage estimates, so their leads are judged
0.05 ns shorter. A lead over 1.23 ns first has the cell that drives the SRAM's
clock pin alone sized down, and gets a delay cell only where that is not
enough, since one delay cell takes 0.13 to 0.19 ns. The floor is 1.10 ns. The
routed leads of ``portrait-5`` are 1.112 to 1.248 ns.

A spare module's clock gate is a leaf of the ``clk`` tree, so a spare flop can
be clocked up to 0.14 ns later or earlier than its scan neighbours, with no
cell between them on the stitch. The routed ECO therefore pads the scan data
pins to 0.08 ns of hold, where every other end keeps 0.06 ns. A cell in front
of a scan data pin delays shift paths only.

Test and scan
=============

Every flop is a scan flop (sg13g2_sdfrbp_1), swapped in by the layout. There
are 16 chains: 0 to 14 in the ``clk`` domain, balanced in length (739 or 740
flops in the third netlist's run), and 15 in the ``hclk`` domain (101 flops),
so no chain crosses a domain and none needs a lockup latch. After global
placement the ``clk`` flops are given to chains by location, S1 before S2, in
columns from west to east. Once the clock tree is built, each chain keeps its
flops and its first flop and is ordered again: from each flop the next is the
nearest one, with 5 um added for every picosecond by which it is clocked later
than the current flop beyond 5 ps. Neighbours in a chain then mostly share a
clock leaf, and the chain steps from late branches to early ones, so shift
paths need few hold buffers (run record *Hold buffers by class*).
``scan_in[i]`` and ``scan_out[i]`` are chain i. ``scan_out`` is tied low in the
RTL and the chains are stitched in the layout.

In ``test_mode``:

- the reset synchronizer is bypassed, so ``rst_n`` reaches every core flop
  directly;
- every SRAM's A_MEN is held low, so shifting cannot disturb the memories;
- the clock gates open on ``scan_en``.

A scan shift simulation (``make scan-check``) pushes a pattern through every
chain of the final netlist in mode ``shift``.

Release 2.0
===========

Release 2.0 is the 125 MHz grade, for scanners that sweep lines at up to
225 kHz. It keeps the line budget of 555 cycles, which is 200 kHz at 111 MHz
and 225 kHz at 125 MHz. Lines can still arrive back to back (512 cycles,
244 kHz at 125 MHz), and the 555-cycle line is the full load at which power is
judged. The grade is a new layout of the revision 2 function on the outline of
release 1.3, and it replaces release 1.3 in the chip's floorplan with nothing
changed there.

These are the same as in release 1.3:

- the function, with register interface revision 2 (ID 0x1D50021E), the
  data path and its results, the bank schedule, N_LAGS = 30, the ports and
  the register map;
- ``hclk`` at 20 ns, mode ``shift`` at 40 ns on both clocks, the clock
  uncertainties, 5% OCV and the insertion delay limit of 3.0 ns;
- the port budgets outside the block, given in ns, and the 2.25 ns of the
  scan ports in ``func``;
- the die, the core, the pins (shapes, layers and order), the TopMetal1 straps
  and the four rows of SRAMs;
- the power ratios, the share of gated flops and the IR drop limit (section
  Power).

These change:

- ``clk`` is 8.000 ns in ``func`` (section Clocking), and the crossings and
  the path from ``rst_n`` to its synchronizer are bounded at 8.0 ns.
- The flux unit's weighted sum has four register stages more than in
  releases 1.0 to 1.3, and the dividers' range check one, so a result leaves
  the flux unit four cycles later. Results, the latency at the ports in
  frames, and the throughput are unchanged.
- The lanes multiply and accumulate in one stage with deferred carries, and
  the window loads at offset 9 instead of 8, so the sums are final at offset
  18 as before and the bank schedule keeps its cycles.
- The update keeps its stages, so read to write stays at most 6 cycles, and
  its difference stage is made to fit the 7.43 ns of a stage at 8.000 ns
  (section Timing budgets).
- The SRAM clock branch leads its registers by 0.2 ns more (section Early
  SRAM clock branch).
- Inside the outline the layout is new: logic placement, the capture
  registers, the Metal5 straps, TopVia1 (which follows the Metal5 straps) and
  the clock tree. Utilization rises with the added cells (section Outline).
- Full-load energy per core cycle gets a limit of its own (section Power).

The sign-off of release 2.0 holds the ports, the pins and their order, the
outline and TopMetal1 to release 1.3's final DEF, which is built from the
release 1.3 commit in a work tree of its own. Releases 1.0 to 1.3 stay as
released. Each is rebuilt and signed off from its own commit, with the limits,
constraints and testbench committed there, since those of the project are now
release 2.0's. ``make rebuild-1.3`` rebuilds release 1.3 from its commit
(a46e60e) and compares the final DEF with the released one by its SHA-256.

The layout of release 2.0 must meet these bars as well as every limit of the
sign-off:

========================================  ======================================
figure                                    bar
========================================  ======================================
setup in ``func``, slow corner            at least +0.30 ns
hold, both modes, slow and fast corners   at least +0.05 ns
latest ``clk`` register, slow corner      at most 2.85 ns
port skew on ``clk``                      at most 0.40 ns
SRAM clock lead                           1.0 to 1.3 ns
hold-repair cells                         at most 300 functional, 700 in all
spare modules                             1% to 3% of the cell area, every
                                          logic cell within 150 um of one
========================================  ======================================

The setup bar is kept in ns rather than as a share of the period, because it
is the headroom for a later change in metal. The revision 2 change in metal
cost 25 ps of it.

Verification
============

The testbench is self-checking and written from this specification and
*Lensel-LDP interface*. It checks every result beat, STATUS, the counters and
``irq`` against the reference model. Its runs are named by ``+test=NAME``:
workload, back_to_back, half_rate, idle, registers, line_errors, core_reset,
bus_reset, both_resets, clear_during_pass, random and model_vectors. The
model_vectors run replays stimulus and expected beats that the reference model
wrote for the package's N_LAGS (``tests/cases``). The back_to_back run
prints ``FIGURE samples_per_kcycle N``, 1000 times the samples taken over the
cycles from its first to its last sample, rounded down, which must be at least
1000. The faults found in the review of this design and the runs that cover
them are listed in *Lensel-LDP design review*.

The revision 2 checks are in the ``registers`` run, and the shared checker of
every run models BUS_ERROR, IRQ_ENABLE[5] and the new ERROR cases. They were
written first as a patch for release 1.3, and on the revision 1 RTL they
failed where revision 2 differs (run record *Revision 2 testbench*). The sign-off
also plants four faults in the bus side's revision 2 logic (BUS_ERROR not set
by a write to a read-only register, a clear winning over a set, IRQ_ENABLE[5]
not stored, the ID's revision byte left at 0x01), and the testbench must fail
on each of them. The testbench runs ``clk`` at 8.0 ns, and ``make bench``
with ``BENCH_SEEDS`` repeats the reset, register and random runs with more
seeds.

The ``registers`` run also reads WEIGHT, SHIFT, FRAME_BLOCKS and CTRL twice
after a write to another register with other data. A read that disturbed the
register, for example by loading the core's held write data, would still
return the old value and shows only on the second read.

The reference model is ``model/ldp_model.py`` with its tests in
``model/tests`` (``python3 -m pytest -q model/tests``). It computes block sums,
field updates, flux results, the line and block rules of the stream and the
frame rules, with N_LAGS as a parameter. ``python3 -m model.ldp_model CASE``
writes the expected result beats of a described case, and ``--stimulus`` the
matching sample beats.
