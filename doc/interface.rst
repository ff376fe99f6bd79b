======================
Lensel-LDP interface
======================

This document gives everything that is seen at the ports and registers of
``lensel_ldp``, in enough detail to verify the block from outside. The
arithmetic and the internal schedule are in *Lensel-LDP specification*, and the
Python reference model computes every expected value. L is N_LAGS, 30 in this
design and legal from 8 to 30, which software reads from ID.

This document gives revision 2 of the register interface, which adds the
bus error flag. Releases 1.3 and 2.0 implement revision 2, and its ID is
0x1D50021E in both. Releases 1.0 to 1.2 implement revision 1, and section
Revision 1 lists where it differs.

Ports
=====

=================  ====  =====  =======  ==================================================
port               dir   width  clock    use
=================  ====  =====  =======  ==================================================
clk                in    1               core clock, 125 MHz (111 MHz up to release 1.3)
rst_n              in    1      async    core reset, active low
s_axis_tdata       in    16     clk      sample in bits 11:0, bits 15:12 ignored
s_axis_tvalid      in    1      clk      beat valid
s_axis_tready      out   1      clk      1 whenever the core is out of reset
s_axis_tlast       in    1      clk      last beat of a line
m_axis_tdata       out   32     clk      {concentration, perfusion}
m_axis_tvalid      out   1      clk      result valid
m_axis_tready      in    1      clk      result taken
m_axis_tlast       out   1      clk      last beat of a frame
hclk               in    1               bus clock, 50 MHz, asynchronous to clk
hresetn            in    1      async    bus reset, active low, released on an hclk edge
hsel               in    1      hclk     AHB-Lite slave select
haddr              in    12     hclk     byte address
htrans             in    2      hclk     IDLE, BUSY, NONSEQ, SEQ
hwrite             in    1      hclk     1 for a write
hsize              in    3      hclk     only 3'b010 (32 bits) is legal
hburst             in    3      hclk     ignored
hprot              in    4      hclk     ignored
hmastlock          in    1      hclk     ignored
hwdata             in    32     hclk     write data
hready             in    1      hclk     bus ready
hreadyout          out   1      hclk     slave ready
hresp              out   1      hclk     0 OKAY, 1 ERROR
hrdata             out   32     hclk     read data
irq                out   1      hclk     level, OR of STATUS & IRQ_ENABLE
test_mode          in    1               0 in use
scan_en            in    1               0 in use
scan_in            in    16              scan chain inputs, chain 15 on hclk
scan_out           out   16              scan chain outputs
=================  ====  =====  =======  ==================================================

Sample stream
=============

``s_axis_tready`` is the core reset itself, taken from the last flop of the
reset synchronizer. It falls with ``rst_n`` and rises on the second ``clk``
edge after ``rst_n`` rises, as the core leaves reset (with ``test_mode`` at 1 it
follows ``rst_n``). Out of reset a beat is accepted at every ``clk`` edge with
``s_axis_tvalid`` high. The block never stalls the
sensor. It takes one sample every cycle for as long as lines arrive, back to
back or with gaps of any length anywhere.

A beat is dropped without any flag while ENABLE is 0, while CLEAR_BUSY is 1,
and from the moment the block is enabled or the sweep ends up to and including
the first beat with TLAST. From then on beats form lines.

================================  ==========================================================
line                              outcome
================================  ==========================================================
512 beats, TLAST on beat 511      counted
TLAST on beat 0 to 510            dropped and not counted, LINE_ERROR, and the next beat
                                  starts a line
beat 511 without TLAST            counted (beats 0 to 511), LINE_ERROR, and the beats up to
                                  and including the next TLAST are dropped
TLAST on every beat               every beat is a one-beat line in error, one LINE_ERROR
                                  event each
================================  ==========================================================

Eight counted lines make a block, whatever was dropped between them. A block's
pass starts within 8 cycles of its last beat. A frame is FRAME_BLOCKS passes,
and its last pass sends the frame's results.

ENABLE = 0 drops the lines of the block being filled and the block whose pass
has not started. It also drops the frame under way unless its last pass is
running. CLEAR does the same for every block whose pass has not started and
then zeroes the averages and the sample history. Neither cuts a running pass.

Result stream
=============

A frame pass sends one result per pixel, pixels 0 to 511 in order, at most one
every 8 ``clk`` cycles, so a frame takes 4096 cycles. Pixel k of a frame pass
arrives at the FIFO, and with the FIFO empty shows on ``m_axis``, 8k + 59 + S
``clk`` cycles after the edge that takes the last beat of the frame's last
block, where S = ceil((N_LAGS + 1) / M) and M = ceil((N_LAGS + 1) / 8) are the
weighted sum's steps and multipliers: 8k + 67 at N_LAGS = 30, 8k + 64 at
N_LAGS = 8. The latency is fixed for each N_LAGS, and four cycles less in
releases 1.0 to 1.3 (*Lensel-LDP specification*, section Release 2.0). A beat
carries the pixel's concentration in ``m_axis_tdata[31:16]`` and perfusion in
bits 15:0, unsigned 4.12. Pixel 511 carries ``m_axis_tlast``. Once
``m_axis_tvalid`` is 1 it stays 1 with stable data until the beat is taken, as
AXI4-Stream requires.

Results pass through a 32-entry FIFO, whose output register counts as one
entry. Nothing is lost while the sink keeps the FIFO below 32 entries. A sink
that is ready at least once in every 8 cycles loses nothing, and from an empty
FIFO a stall of up to about 31 x 8 = 248 cycles loses nothing.

- A result that arrives while the FIFO holds 32 entries is dropped, even if a
  beat leaves at the same edge, because fullness is judged on the entries held
  at the start of the cycle. RESULT_DROP is set and DROP_COUNT counts it.
- If the dropped result is pixel 511, ``m_axis_tlast`` is set on the newest
  entry in the FIFO, so every frame still ends with TLAST. If every result of
  a frame was dropped, that entry is the previous frame's last beat, and the
  two frames end with one TLAST.
- FRAME_DONE is set and FRAME_COUNT increments when a beat with TLAST is
  transferred.
- In core reset the FIFO is emptied and ``m_axis_tvalid`` is 0, even if a beat
  was waiting. ``m_axis_tdata`` and ``m_axis_tlast`` are 0 after a core reset.
- While ``m_axis_tvalid`` is 0, ``m_axis_tdata`` and ``m_axis_tlast`` hold the
  last beat sent (0 if none was sent since the core reset).

Registers
=========

Addresses are byte offsets in ``haddr[11:0]``. Every register is 32 bits. The
side column says where the register lives, which decides its reset and wait.

=======  ================  ======  ============  ===========  ======================================
offset   register, bits    access  reset         side         contents
=======  ================  ======  ============  ===========  ======================================
0x000    ID                RO      0x1D5002xx    bus          {16'h1D50, 8'h02, N_LAGS[7:0]},
                                                              0x1D50021E for 30
0x004    CTRL[0]           RW      0             core         ENABLE
0x004    CTRL[1]           W1      0             core         CLEAR, reads 0
0x008    STATUS[0]         RO      see below     core         CLEAR_BUSY, level
0x008    STATUS[1]         W1C     0             core         LINE_ERROR
0x008    STATUS[2]         W1C     0             core         RESULT_DROP
0x008    STATUS[3]         W1C     0             core         FRAME_DONE
0x008    STATUS[4]         W1C     1             bus          CORE_RESET
0x008    STATUS[5]         W1C     0             bus          BUS_ERROR
0x00C    IRQ_ENABLE[5:0]   RW      0             bus          enables of STATUS[5:0]
0x010    SHIFT[3:0]        RW      0             core         averaging shift, 0 to 15
0x014    FRAME_BLOCKS      RW      0             core         blocks per frame, 0 = results off
         [15:0]
0x018    FRAME_COUNT       RO      0             core         frames sent, wraps
0x01C    DROP_COUNT        RO      0             core         results dropped, saturates at
                                                              0xFFFFFFFF
0x100    WEIGHT[k][15:0]   RW      0             core         at 0x100 + 4k, k = 0..L, signed
                                                              16-bit, 12 fraction bits, read back
                                                              zero-extended
=======  ================  ======  ============  ===========  ======================================

- Unused bits read 0 and writes to them are ignored. A write to ID,
  FRAME_COUNT or DROP_COUNT gets ERROR and has no effect. Reads of them are
  served as usual.
- Core registers take their reset value on a core reset, bus registers (ID,
  IRQ_ENABLE, CORE_RESET and BUS_ERROR) on a bus reset. CORE_RESET is also set
  on every entry into core reset. BUS_ERROR is cleared only by a bus reset
  and by a STATUS write, so a core reset alone and CLEAR leave it as it is.
- Each core flag is set, and FRAME_COUNT or DROP_COUNT steps, at most two
  ``clk`` edges after its event at the ports (the beat in error, the arrival
  of a dropped result, the transfer of a beat with TLAST).
- CLEAR_BUSY is 1 during the sweep that follows every core reset (1024
  ``clk`` cycles), and from a CLEAR write until its sweep ends.
- BUS_ERROR is set by every ERROR response, whatever its cause (see Bus
  transfers). It is set at the ``hclk`` edge that starts the response (after
  which ``hresp`` is 1 and ``hreadyout`` 0), so any access that follows the
  response, back to back or later, sees it at 1 until software clears it.
- A STATUS write clears each W1C bit written as 1. A STATUS read returns the
  core flags, CORE_RESET and BUS_ERROR together, whether it is served on the
  bus side (core in reset) or through the handshake (core running).
  CORE_RESET and BUS_ERROR are those of the last cycle of the data phase, or
  of the cycle before it when the read is served through the handshake.
- A write to IRQ_ENABLE, and a STATUS write's clear of CORE_RESET or
  BUS_ERROR, take effect at the ``hclk`` edge that ends the write's data
  phase, whether or not it waited for the handshake. A read that follows the
  write, back to back or later, returns the new value.
- ``irq`` = OR of (STATUS & IRQ_ENABLE). CORE_RESET, BUS_ERROR and
  IRQ_ENABLE reach it at the next ``hclk`` edge after they change, so with
  IRQ_ENABLE[5] at 1 ``irq`` is 1 from the edge that ends the first cycle of
  an ERROR response, and it falls at the edge after the one that ends the
  clearing STATUS write.
  The core flags reach it through level synchronizers, two or three ``hclk``
  edges after they change.

Bus transfers
=============

The slave samples a transfer in its address phase when ``hsel``, ``hready``
and ``htrans[1]`` are 1. SEQ is served like NONSEQ. IDLE and BUSY transfers
get a zero-wait OKAY, and ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

- ID, IRQ_ENABLE, and STATUS while the core is in reset, answer with no wait.
  An access that gets ERROR from its address phase alone (size, alignment,
  address, a write to a read-only register, or a core register while the bus
  side sees the core in reset) starts its ERROR response at once.
- Every other access, STATUS included while the core runs, waits for the
  handshake with the core, with ``hreadyout`` low. The wait is about 6 ``hclk``
  cycles and never more than 16. The core has performed a write by the time
  its data phase ends.
- The bus side learns the core's reset state through a synchronizer, which
  restarts with ``hresetn``. For the first two cycles after ``hresetn``
  releases, and in the cycle after the bus side first sees the core out of
  reset, that state is not settled. A STATUS or core register access then
  waits one or two cycles more, with ``hreadyout`` low, and is served as the
  state turns out: STATUS on the bus side or through the handshake, a core
  register through the handshake or with ERROR. ID and IRQ_ENABLE are still
  served with no wait. An access with a wrong size, alignment or address, and
  a write to ID, FRAME_COUNT or DROP_COUNT, get ERROR at once in those cycles
  too.
- An ERROR response takes two cycles as AHB defines it (``hresp`` 1 with
  ``hreadyout`` low, then with ``hreadyout`` high). ``hrdata`` carries no data
  with it, and a write that gets ERROR has no effect other than setting
  BUS_ERROR.

An access gets ERROR when:

- ``hsize`` is not 32 bits;
- ``haddr[1:0]`` is not 0;
- the address is not in the map, WEIGHT[k] with k > L included;
- it is a write to ID, FRAME_COUNT or DROP_COUNT, decided on the bus side
  without the handshake, whatever the core's state;
- it is for a core register (not ID, IRQ_ENABLE or STATUS) while the bus side
  sees the core in reset (in the first two cycles after ``hresetn`` releases it
  waits instead, see above);
- it is waiting for the core when the core enters reset, including the case
  where the acknowledge and the entry into reset are seen in the same cycle.

Every ERROR response sets BUS_ERROR. A STATUS write that ends with ERROR has
no other effect, so it clears neither CORE_RESET nor BUS_ERROR.

Ordering rules
==============

Where two requests meet on one register or resource the outcome is fixed as
below. The core takes configuration at fixed points in a pass, which lie in a
window after the last beat of the pass's block. Writes whose data phase ends
before that last beat is accepted are always in force, and writes whose
address phase starts after the window are never in force for that pass. In
between, the order is free and a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - SHIFT written during a pass
     - The pass uses the value at its first accumulator read, within 64
       ``clk`` cycles after its block's last beat. A later write applies from
       the next pass.
   * - WEIGHT[k] written during a frame
     - The frame uses the values as pixel 0 of its frame pass enters the
       weighted sum, within 64 ``clk`` cycles after the last beat of the
       frame's last block, and holds them for all 512 pixels. A later write
       applies from the next frame.
   * - FRAME_BLOCKS written during a frame
     - The value is taken at the start of a frame's first pass (within 8
       cycles after its block's last beat) and held until the frame ends. A new
       value applies from the next frame. While the value in force is 0 it is
       taken at every pass start, and the pass that takes a non-zero value is
       the first of a frame.
   * - ENABLE = 0 during a pass
     - The pass runs to its end. A frame pass is sent whole with TLAST.
       Otherwise the frame under way is dropped and the next pass after
       ENABLE = 1 starts a new frame. Averages and history are kept.
   * - ENABLE = 0 near a full block
     - The block is dropped if the core performs the write before the block's
       pass starts, else the pass runs. Order free.
   * - CLEAR during a pass
     - The pass runs to its end (a frame pass is sent whole), no later pass
       starts, then the sweep. CLEAR_BUSY is 1 until the sweep ends, at most
       about 5,200 ``clk`` cycles after the core takes the write.
   * - CLEAR while CLEAR_BUSY is 1
     - No effect.
   * - ENABLE and CLEAR in one CTRL write
     - Both act. With ENABLE = 1 counting starts at the first TLAST after the
       sweep.
   * - ENABLE written 1 during the sweep
     - ENABLE is 1, and counting starts at the first TLAST after the sweep.
   * - a beat in the cycle where ENABLE or CLEAR_BUSY changes
     - The beat is handled with the state after the change. The bus cannot
       place the edge where the core performs a write, so for ENABLE and CLEAR
       the order is free.
   * - result against a full FIFO
     - Dropped, even if a beat leaves at the same edge (see Result stream).
   * - status event and its W1C clear in one cycle
     - The set wins and the flag stays 1.
   * - ERROR response and a STATUS write that clears BUS_ERROR
     - The set wins. They meet when the address phase of an access that gets
       ERROR at once is the last cycle of the clearing write's data phase, and
       BUS_ERROR then stays 1.
   * - status event and a STATUS read in one cycle
     - The read returns the flag as before the event. The next read shows it.
   * - counter increment and a read in one cycle
     - The read returns the value before the increment.
   * - core reset against a pending access
     - ERROR, or OKAY if the bus side saw the acknowledge in an earlier cycle
       than the entry into reset. Seen in the same cycle, the access gets
       ERROR. Either way the core registers end at their reset values.
   * - CORE_RESET cleared in the cycle of entry into core reset
     - CORE_RESET stays 1.
   * - write to ID, FRAME_COUNT or DROP_COUNT
     - ERROR with no wait, in every state of the core and in the first two
       cycles after ``hresetn`` releases. The core never sees it.
   * - bus reset against a pending access
     - The access is abandoned. A write is performed in the core or not,
       according to whether its request had crossed. The core never takes a
       half-written value.
   * - both resets together
     - Every register takes its reset value, CORE_RESET reads 1 and
       BUS_ERROR 0.
   * - access in the first cycle after ``hresetn`` releases
     - ID and IRQ_ENABLE are served with no wait. STATUS and core registers
       wait one or two cycles while the bus side learns the core's state, then
       are served as usual (a core register gets ERROR if the core is in
       reset). A core access that follows a bus reset during a handshake may
       wait longer while the old handshake returns to idle.
   * - access in the first cycle after ``rst_n`` releases
     - The bus side sees the core in reset for up to 3 ``clk`` plus 3 ``hclk``
       cycles after the release, so a core register gets ERROR in that time.
       ID, IRQ_ENABLE and STATUS are served. An access in the cycle after the
       bus side first sees the core out of reset waits one cycle more, then
       uses the handshake.

Resets
======

Each reset must be held low for at least 80 ns. The derivation is in
*Lensel-LDP specification*, section Resets. After ``hresetn`` alone the core's
acknowledge falls within five ``clk`` edges plus the crossing (about 48 ns at
125 MHz), so an 80 ns bus reset never leaves a stale acknowledge behind.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - seen at
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - ``s_axis_tready``
     - 0 from ``rst_n`` falling, 1 from the second ``clk`` edge after ``rst_n``
       rises
     - unchanged
   * - ``m_axis``
     - ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` 0, FIFO
       emptied, frame under way lost
     - unchanged, results keep flowing
   * - stream state
     - ENABLE 0, lines and blocks dropped, the sweep zeroes averages and history
     - unchanged
   * - core registers
     - reset values (SHIFT, FRAME_BLOCKS, WEIGHT, counters and flags 0)
     - unchanged, except that a pending write may or may not have been
       performed
   * - CORE_RESET
     - set on entry into core reset
     - 1 (reset value)
   * - BUS_ERROR
     - unchanged, then set by each access that gets ERROR because of the
       reset
     - 0 (reset value)
   * - IRQ_ENABLE
     - unchanged
     - 0, all six bits
   * - bus
     - ID, IRQ_ENABLE, STATUS served, other addresses ERROR, pending access
       ERROR unless already acknowledged
     - ``hreadyout`` 1, ``hresp`` OKAY, pending access abandoned, STATUS and
       core accesses in the first two cycles after the release wait
   * - ``irq``
     - rises if IRQ_ENABLE[4] is 1, or if IRQ_ENABLE[5] is 1 and an access
       gets ERROR
     - 0 until software enables interrupts

After both resets together every register takes its reset value and the
sweep runs. A core reset never creates a false LINE_ERROR, RESULT_DROP or
FRAME_DONE on the bus side, and a bus reset never loses or repeats one, since
the flags are levels held in the core.

Test mode
=========

``test_mode`` and ``scan_en`` are 0 in use. With ``test_mode`` at 1 the reset
pins act on every flop directly and the SRAMs are disabled. With ``scan_en``
at 1 every clock gate is open and the flops shift ``scan_in[i]`` to
``scan_out[i]`` along chain i.

Revision 1
==========

Releases 1.0 to 1.2 implement revision 1, which differs from revision 2 as
follows:

- ID reads 0x1D50011E, with 0x01 in bits 15:8.
- A write to ID, FRAME_COUNT or DROP_COUNT gets OKAY and has no effect. A
  write to ID is served with no wait, and a write to FRAME_COUNT or DROP_COUNT
  waits for the handshake like any core register (or gets ERROR while the
  core is in reset).
- STATUS[5] reads 0 and writes to it are ignored. Nothing records an ERROR
  response.
- IRQ_ENABLE has bits 4:0. Bit 5 reads 0 and writes to it are ignored.

Software tells the two apart by ID bits 15:8, the revision (0x01 or 0x02),
and uses BUS_ERROR and IRQ_ENABLE[5] only on revision 2. Everything else at
the ports and registers is the same in both.
