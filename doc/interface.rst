======================
colcal interface
======================

This is what an integrator or a testbench sees of colcal: the ports, their
timing, the registers, the memory map and the outcome wherever two requests
meet. Function and arithmetic are in the specification (doc/spec.rst).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - 80 MHz core clock
   * - ``axi_clk``
     - in
     - 1
     - 
     - south
     - 40 MHz, same source, rising edges on every second ``core_clk`` edge
   * - ``core_rst_n``
     - in
     - 1
     - any
     - south
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - any
     - south
     - AXI reset, active low
   * - ``pix_data``
     - in
     - 48
     - core
     - west
     - pixel of lane k in bits 12k+11:12k
   * - ``pix_valid``
     - in
     - 4
     - core
     - west
     - pixel valid, bit k for lane k
   * - ``pix_line_start``
     - in
     - 4
     - core
     - west
     - column 0 of a line
   * - ``pix_die_start``
     - in
     - 4
     - core
     - west
     - line 0 of a die, with ``pix_line_start``
   * - ``ref_data``
     - in
     - 48
     - core
     - east
     - reference pixel for the output of the same cycle
   * - ``ref_valid``
     - in
     - 4
     - core
     - east
     - reference valid
   * - ``out_data``
     - out
     - 48
     - core
     - east
     - corrected pixel, 0 while not valid
   * - ``out_valid``
     - out
     - 4
     - core
     - east
     - corrected pixel valid
   * - ``out_line_start``
     - out
     - 4
     - core
     - east
     - column 0 of a line, 0 while not valid
   * - ``out_die_start``
     - out
     - 4
     - core
     - east
     - line 0 of a die, 0 while not valid
   * - ``s_axi_*``
     - 
     - 
     - axi
     - south
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``AWPROT`` and
       ``ARPROT`` accepted and ignored
   * - ``irq``
     - out
     - 1
     - axi
     - south
     - level interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - core, axi
     - north
     - scan chains 0 to 13 on ``core_clk``, 14 and 15 on ``axi_clk``

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - left inside, at ss after 375 ps uncertainty
   * - ``pix_*``
     - input delay 5.6 ns
     - 6.5 ns to the input register
   * - ``ref_*``
     - input delay 8.1 ns
     - 4.0 ns to the reference register
   * - ``out_*``
     - output delay 8.1 ns
     - 4.0 ns from the output register
   * - ``s_axi_*``, ``irq``
     - 12.5 ns in and out on ``axi_clk``
     - 12.1 ns

Every port register is clocked near the mean clock arrival, and the delays
count from that arrival.

Pixel ports
-----------

A lane takes one pixel per cycle when ``pix_valid[k]`` is high and returns it
corrected on ``out_*`` exactly 8 cycles later, with the same
``line_start`` and ``die_start`` flags. A die start without a line start
leaves with ``out_die_start`` at 0. ``ref_data[12k+11:12k]`` and
``ref_valid[k]`` in that same output cycle carry the reference pixel of the
same position. A lane outputs nothing until ``CTRL.RUN[k]`` is set and a valid
line start has arrived; malformed lines are handled as in the specification
(section "Pixel stream").

AXI4-Lite
=========

One transaction at a time: the slave takes a write (address and data, in
either order or together) or a read, answers it, and only then takes the next.
While idle, the slave takes a read only when neither ``AWVALID`` nor
``WVALID`` is high and it holds no half of a write, so a write offered in the
same cycle as a read, or earlier, goes first.
Byte strobes apply to registers and memories. Addresses are byte addresses;
bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - response
     - when
   * - OKAY (0)
     - normal
   * - SLVERR (2)
     - access to a core register, a memory or a reserved address inside a
       register block while the core is in reset (only ``ID`` is served
       then); a refused memory access, fill or ``CTRL`` write
       (specification, section "Memories")
   * - DECERR (3)
     - address that maps to nothing

The register blocks are 0x0000 to 0x00FF (global), 0x0100 to 0x01FF (lanes)
and 0x0200 + 0x10 w for each window w below ``NUM_WINDOWS``. Writes to
read-only registers and to reserved addresses inside a block are ignored with
OKAY, and such addresses read 0.

Register map
============

All registers are 32 bits. Bits not listed read 0. Reset values are after
``core_rst_n`` except ``ID``, which lives on the AXI side and is served during
a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x434C0001
     - block identifier and revision
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 3:0 ``RUN`` per lane; 4 ``UPD_EN``; 11:8 ``OFS_ONLY`` per lane
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - 0 ``ENGINE_BUSY`` (an update in flight); 1 ``FILL_BUSY``; 7:4 lane
       running; 11:8 lane armed; 13:12 served lane
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``FILL`` (fill done); 1 ``LINE`` (malformed line); 2 ``DEFECT``
       (revision B, reads 0)
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits, each an ordinary read-write bit (bit 2 holds a written 1
       although ``DEFECT`` stays 0); ``irq`` is high while any bit is set
       in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows them 2 or 3
       ``core_clk`` cycles later because the level is registered once on
       each clock
   * - 0x0014
     - ``FILL``
     - RW
     - 0
     - write 1 to bit 0 to start a fill; bit 1 ``COEF`` also fills the
       ``coef`` memories; bit 0 reads as busy, bit 1 reads the ``COEF`` choice
       of the last accepted write (a refused write or one during a fill leaves
       it unchanged)
   * - 0x0018
     - ``FILL_COV``
     - RW
     - 0
     - covariance word written by a fill
   * - 0x001C
     - ``FILL_COEF``
     - RW
     - 0x00002000
     - coefficient word written by a fill (unity gain, zero offset)
   * - 0x0020
     - ``LAMBDA``
     - RW
     - 0x0FD71 (0.99)
     - 16:0 forgetting factor times 65,536
   * - 0x0024
     - ``MU``
     - RW
     - 0x10296 (1/0.99)
     - 16:0 1/lambda times 65,536
   * - 0x0028
     - ``CEIL``
     - RW
     - 0x05FF05FF
     - 10:0 ``P11`` code ceiling; 26:16 ``P22`` code ceiling
   * - 0x002C
     - ``SKIP_MULT``
     - RO
     - 0
     - reserved for revision B
   * - 0x0030
     - ``PERF_CLEAR``
     - WO
     - 
     - any write clears ``CYCLES``, ``WB_COUNT``, ``WB_FIRST``, ``WB_LAST``;
       reads 0
   * - 0x0034
     - ``CYCLES``
     - RO
     - 0
     - core cycles since the last clear
   * - 0x0038
     - ``WB_COUNT``
     - RO
     - 0
     - engine write-backs since the last clear
   * - 0x003C
     - ``WB_FIRST``
     - RO
     - 0
     - ``CYCLES`` at the first write-back since the last clear
   * - 0x0040
     - ``WB_LAST``
     - RO
     - 0
     - ``CYCLES`` at the latest write-back

Lane registers
--------------

Lane k's block starts at 0x0100 + 0x40 k.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``XC``
     - RW
     - 0
     - 11:0 pivot
   * - 0x04
     - ``QC``
     - RW
     - 0
     - 11:0 quadratic coefficient, signed
   * - 0x08
     - ``GLIM``
     - RW
     - 0x3FFF0000
     - 13:0 ``MIN``, 29:16 ``MAX`` (Q1.13)
   * - 0x0C
     - ``OLIM``
     - RW
     - 0x0FFF1000
     - 12:0 ``MIN``, 28:16 ``MAX`` (signed, 1/32 DN)
   * - 0x10
     - ``UPDATES``
     - RO, write clears
     - 0
     - 15:0 write-backs of this lane
   * - 0x14
     - ``GUARD0``
     - RO, write clears
     - 0
     - 15:0 ``CLIP``; 31:16 ``SCLAMP``
   * - 0x18
     - ``GUARD1``
     - RO, write clears
     - 0
     - 15:0 ``CEIL``; 31:16 ``HOLD``
   * - 0x1C
     - ``GUARD2``
     - RO, write clears
     - 0
     - 15:0 ``GSAT``; 31:16 ``OSAT``
   * - 0x20
     - ``LINE_ERR``
     - RO, write clears
     - 0
     - 7:0 ``SHORT``; 15:8 ``LONG``; 23:16 ``DIE`` (each held at 255)
   * - 0x24
     - ``SKIPS``
     - RO
     - 0
     - reserved for revision B
   * - 0x28
     - ``MEAN_ABS``
     - RO
     - 0
     - reserved for revision B

Window registers
----------------

Window w's block starts at 0x0200 + 0x10 w, for w below ``NUM_WINDOWS``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0
     - ``WIN_COL``
     - RW
     - 0
     - 10:0 ``LO``; 26:16 ``HI`` (die column, inclusive)
   * - 0x4
     - ``WIN_LINE``
     - RW
     - 0
     - 15:0 ``LO``; 31:16 ``HI`` (line since die start, inclusive)
   * - 0x8
     - ``WIN_EN``
     - RW
     - 0
     - 0 enable

Memory map
==========

.. list-table::
   :header-rows: 1

   * - address
     - memory
     - word
   * - 0x1000 + 0x800 k
     - ``coef_k``, 512 words, column = address bits 10:2
     - g 13:0, o 26:14, revision B 31:27
   * - 0x3000 + 0x800 k
     - ``cov_k``, 512 words
     - packed covariance (specification, section "Covariance word")

Addresses from 0x5000 up, 0x0300 to 0x0FFF, and window blocks at or above
``NUM_WINDOWS`` answer DECERR.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - write and read offered together while the slave is idle
     - the write is served first
   * - ``FILL`` written while a fill runs
     - ignored, OKAY; the running fill keeps its ``COEF`` choice
   * - ``FILL_COV`` or ``FILL_COEF`` written while a fill runs
     - columns not yet written take the new word
   * - counter register written in the cycle of a counted event
     - the clear wins and the event is not counted; any write clears the
       whole register, whatever its strobes
   * - interrupt event in the cycle of its W1C write
     - the event wins and the bit stays set
   * - ``XC``, ``QC``, a window, ``GLIM``, ``OLIM``, ``LAMBDA``, ``MU`` or
       ``CEIL`` written while pixels or updates are in flight
     - a pixel or update in flight may take the old or the new value at each
       stage that reads it (``XC`` is read at L3 and again at E0)
   * - ``CYCLES`` and ``WB_COUNT`` at 2^32 - 1
     - they wrap
   * - ``axi_rst_n`` while the core executes a bridge access
     - the access completes inside the core (a write takes effect) and its
       response is dropped; the slave starts no new access until the core
       has dropped its acknowledge, so the first access after the reset can
       wait as long as a memory read still in the core (up to 1,070
       ``core_clk`` cycles)
   * - ``core_rst_n`` while an access waits for the core
     - the slave answers SLVERR; a memory write that had already reached its
       port-0 arbiter may still be written
   * - AXI write to a ``coef`` or ``cov`` word in the cycle that port 1
       reads it
     - the write waits one cycle, and goes in the next even if port 1 reads
       the word again; both reads return the old word, later reads the new
       one, and the write is answered as any other
   * - engine write-back or fill in the cycle that port 1 reads its word
     - the read returns the written word
   * - AXI read of a memory while the engine writes back to that lane on
       every cycle
     - the read waits for a cycle without a write-back; after 1,024 cycles
       of waiting the lane's pixels make no updates until it is taken, so
       ``RVALID`` comes within 1,070 ``core_clk`` cycles of the address
       handshake, against 12 with no write-back

Revision B
==========

Revision B keeps every port, its timing and the memory map. It adds the skip
rule of the specification (section "Revision B: skip rule and defect bit"),
whose settings, counters and interrupt are below. Rows not listed here are
as in revision A.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x434C0002
     - block identifier and revision
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``FILL``; 1 ``LINE``; 2 ``DEFECT``, set by a write-back that sets
       the defect bit of a coefficient word
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; bit 2 enables ``DEFECT``
   * - 0x002C
     - ``SKIP_MULT``
     - RW
     - 0x00000020
     - 5:0 ``MULT``, threshold in quarters of the mean, 4 to 32 (1 to 8); 8
       ``EN``, skip rule on
   * - 0x0100 + 0x40 k + 0x10
     - ``UPDATES``
     - RO, write clears
     - 0
     - 15:0 accepted updates of lane k
   * - 0x0100 + 0x40 k + 0x24
     - ``SKIPS``
     - RO, write clears
     - 0
     - 15:0 ``SKIP``, skipped updates of lane k; 31:16 ``DEFECT``, defect
       bits set in lane k; each held at 65,535
   * - 0x0100 + 0x40 k + 0x28
     - ``MEAN_ABS``
     - RO
     - 0x0000FFFF
     - 15:0 running mean absolute residual of lane k, 1/32 DN

A write of ``MULT`` below 4 stores 4 and one above 32 stores 32, so the field
always reads the multiple in use. Bits 7:6 of ``SKIP_MULT`` are ignored and
read 0. ``MEAN_ABS`` also returns to 0xFFFF while a fill runs, and writes to
it are ignored with OKAY. A write to ``SKIPS`` clears both fields, whatever
its strobes.

Coefficient word
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by the engine
   * - 13:0
     - g, gain, unsigned Q1.13
     - accepted update, except in offset-only mode or while D is set
   * - 26:14
     - o, offset, signed, 1/32 DN
     - accepted update
   * - 30:27
     - C, consecutive skips, 0 to 8
     - every write-back: C + 1 (at most 8) when skipped, 0 when accepted
   * - 31
     - D, defect
     - set by the eighth skip in a row, never cleared

Software and a fill write the whole word, the skip field included. The lanes
use only bits 26:0.

Interrupt
---------

``irq`` is high while any of bits 2:0 is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``.
``IRQ_STATUS.DEFECT`` is set at the edge after the write-back register of the
update that sets a defect bit is loaded, t+40 for a pixel presented at t. It
then stays set until a write of 1 to bit 2 clears it. A skip of a column whose
defect bit is already set does not raise it again.

Resets
------

``SKIP_MULT``, ``SKIPS``, ``MEAN_ABS``, ``IRQ_STATUS`` and ``IRQ_ENABLE``
live on the core side and take their reset values on ``core_rst_n``, with the
rule then off. ``axi_rst_n`` alone keeps them, and the engine goes on
skipping and counting. The skip field of every coefficient word survives both
resets.

A fill also turns the rule off in each lane until that lane has settled, as
the specification gives in section "Settling after a fill". While a lane
settles its ``SKIPS`` does not count, whatever ``SKIP_MULT`` holds.
``core_rst_n`` ends the settling of every lane.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - AXI read of a coefficient word and the engine's write-back of that
       word at port 0 in the same cycle
     - the write-back goes first and the read returns the word as last
       written before the read is taken, with its skip field
   * - AXI read that the macro has taken before the engine's write-back of
       that word
     - the read returns the word before the write-back; a read never returns
       a mix of two words
   * - AXI write of a coefficient word while ``CTRL.UPD_EN`` is set or the
       engine holds an update
     - refused with SLVERR, memory unchanged, as in revision A; an AXI write
       and an engine write-back of one word therefore never meet
   * - ``SKIP_MULT`` written while updates run
     - the new value acts on every update decided at E2 after the write takes
       effect; updates past E2 keep their decision
   * - ``CTRL.UPD_EN`` cleared while updates run
     - updates past E2 are written, skipped or accepted; later candidates are
       not decided and leave the skip field and the mean
   * - ``MEAN_ABS`` read while updates of the lane run
     - returns the mean of one cycle of the access; which one is free
   * - ``SKIPS`` written in the cycle of a counted skip or defect
     - the clear wins and the event is not counted, as for every counter
   * - ``IRQ_STATUS`` bit 2 written with 1 in the cycle of a new defect
     - the event wins and the bit stays set
   * - the lane's port-1 read of a coefficient word in the cycle of its
       write-back
     - as in revision A, the lane reads the written word with its new skip
       field, for a skipped update too
