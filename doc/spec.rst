==========================================
colcal: column calibration and correction
==========================================

colcal corrects the four taps of a 2,048-column TDI sensor and keeps every
column's gain and offset calibrated while the wafer is scanned. It sits between
the sensor deserializer on the west edge and the die-to-die differencing block
on the east edge, and is programmed over AXI4-Lite from the south. It is one
flat level in sky130hd, clocked at 80 MHz, with eight 512x32 SRAM macros.

Each of the four lanes corrects one tap of 512 columns at one pixel per cycle,
so the block moves four pixels per cycle and one line every 512 cycles. A
shared update engine runs a two-parameter recursive least-squares fit for each
column against the reference pixel that the differencing block returns, and
writes the new gain and offset while the lanes keep reading them.

The ports, registers and memory map are given in the interface description
(doc/interface.rst). This document gives the function, the arithmetic, the
pipelines, the clocks and resets, and the floorplan. The bit-exact reference
model in ``model/colcal_model.py`` implements every formula below and is the
arbiter where prose and model differ.

Normal operation
================

After power-up software does the following:

1. Waits until both resets have been released.
2. Programs the settings: pivots, quadratic coefficients, gain and offset
   limits, windows, forgetting factor, covariance ceiling.
3. Loads coefficients into the ``coef`` memories, or issues a fill that writes
   a programmed word to every column.
4. Issues a fill of the ``cov`` memories with the initial covariance P0.
5. Sets ``CTRL.RUN`` for every lane. Each lane starts correcting at its next
   line start.
6. Sets ``CTRL.UPD_EN``. Updates begin at the next die start.

While the wafer is scanned the lanes correct every pixel with a fixed latency
of 8 cycles, and the engine updates one column of the served lane per cycle
whenever the pixel lies in a window and a reference pixel is valid.

Pixel stream
============

Each lane k takes ``pix_data[12k+11:12k]``, ``pix_valid[k]``,
``pix_line_start[k]`` and ``pix_die_start[k]``. The flags are read only in a
cycle in which ``pix_valid[k]`` is high.

- ``pix_line_start`` marks column 0 of a line.
- ``pix_die_start`` marks line 0 of a die. It is honoured only together with
  ``pix_line_start``.
- Valid pixels may have gaps of any length, inside a line or between lines.

Each lane keeps its own column counter (0 to 511) and its own line counter
(lines since the last die start, 16 bits, held at 65,535). Skew between taps
therefore does not move the windows.

Malformed input is handled as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - line start before column 511 was reached (short line)
     - the new line starts at column 0; ``LINE_ERR.SHORT`` counts it and
       ``IRQ_STATUS.LINE`` is set
   * - valid pixel after column 511 without a line start (long line)
     - the pixel is dropped (no ``out_valid``); ``LINE_ERR.LONG`` counts it
       and ``IRQ_STATUS.LINE`` is set
   * - die start without line start
     - the flag is ignored and the pixel is handled as a normal pixel;
       ``LINE_ERR.DIE`` counts it and ``IRQ_STATUS.LINE`` is set
   * - valid pixel while the lane is not running
     - dropped, no count

A lane runs once ``CTRL.RUN[k]`` is set and a valid line start arrives; that
pixel is the first one corrected. Clearing ``CTRL.RUN[k]`` stops the lane at
once for new input, and pixels already inside the pipeline leave normally.
``core_rst_n`` clears ``CTRL.RUN``, so after a core reset no lane produces
output until software has restored the settings and set the bit again.

Correction
==========

For a pixel x (12 bits, unsigned) in column c of lane k the lane computes, in
units of 1/32 DN,

.. code-block:: text

   ux   = x - XC[k]                                  signed, 13 bits
   sq   = (x * x) >> 12                              0 to 4,094
   q32  = (QC[k] * sq) >>> 8                         QC signed 12 bits
   S32  = ((g * ux) >>> 8) + (XC[k] << 5) + o + q32  signed, 21 bits
   R    = (S32 + 16) >>> 5
   out  = 0 if R < 0, 4,095 if R > 4,095, else R
   clip = (R < 0) or (R > 4,095)

``>>>`` is an arithmetic shift (floor). g and o are the column's gain and
offset from the ``coef`` memory:

- g is unsigned Q1.13 (14 bits, 0 to 1.99988, unity is 8,192).
- o is signed 13 bits in units of 1/32 DN (-128 to +127.97 DN).

The pivot XC is added back after the gain multiply, so o holds only the
correction and keeps 5 fraction bits. The quadratic term q follows the
quadratic response-correction form of the reference thread "one DSP, two
multiplications" (squarer, then one coefficient multiply), at up to +/-1,023 DN
at full scale. The unrounded sum S32 and the flag clip go on to the engine.

Lane pipeline
=============

A pixel presented at the pins in cycle t leaves on ``out_*`` in cycle t+8, for
every pixel, whatever the gaps. The stages, counted by the clock edge that
loads them:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - contents
   * - t+1
     - L1 input
     - input registers near the west pins, no logic ahead of them
   * - t+2
     - L2 address
     - column and line counters; read address of ``coef_k`` in its wrapper,
       beside the macro; squarer
   * - t+3
     - L3 macro
     - the macro takes the address; quadratic coefficient multiply; window
       compare
   * - t+4
     - L4 capture
     - coefficient word captured at the macro face
   * - t+5
     - L5 multiply 1
     - first half of g * ux
   * - t+6
     - L6 multiply 2
     - second half of g * ux
   * - t+7
     - L7 sum
     - S32, rounding, clipping, clip flag
   * - t+8
     - L8 output
     - output registers near the east pins

For lanes 1 and 3, which sit at the east end, the wire from L1 to L2 crosses
the die. For lanes 0 and 2 the wire from L7 to L8 crosses it. While
``out_valid[k]`` is low, ``out_data``, ``out_line_start`` and
``out_die_start`` of that lane are 0.

Each lane's arithmetic stages (L2 to L7) sit behind a clock gate that is
enabled while the input register or any stage holds a valid pixel, so the last
pixels before a gap leave on time (design review O1).

Region qualifier
================

``NUM_WINDOWS`` windows (8 in this revision) are rectangles in die coordinates:
die column 512k + c (11 bits) and line since die start (16 bits). Window w
qualifies a pixel when ``WIN_EN`` of w is set and

.. code-block:: text

   WIN_COL_LO <= 512k + c <= WIN_COL_HI  and  WIN_LINE_LO <= line <= WIN_LINE_HI

A pixel is qualified when any window qualifies it. Every lane's pixel is tested
against every window in every cycle, at L2 to L3.

Update engine
=============

Service order
-------------

The engine serves one lane for a whole line. The served lane advances at each
line start of lane 0, and returns to lane 0 at each die start of lane 0:
counting lane 0's line starts up to and including the one presented in the same
cycle as a pixel, the served lane of that pixel is 0 after a die start and one
more (modulo 4) after each further line start. Before the first line start of
lane 0 after a core reset the served lane is 0.

Update conditions
-----------------

A pixel of lane k, presented in cycle t, updates its column when all of these
hold:

- ``CTRL.UPD_EN`` is set and no fill is running;
- lane k is the served lane of that pixel, lane k is running, and lane k has
  seen a die start since it started running (armed);
- the pixel is qualified;
- ``ref_valid[k]`` is high in cycle t+8, with the reference pixel y on
  ``ref_data[12k+11:12k]``;
- the sum was not clipped, x is neither 0 nor 4,095, and y is neither 0 nor
  4,095 (design review L5).

A candidate that fails only the last rule is counted in ``GUARD0.CLIP`` of its
lane.

Number format
-------------

The engine works in a small floating-point format F: a sign, a 15-bit
magnitude m and an 8-bit signed exponent x, with value (-1)^sign * m * 2^x.
A nonzero m has bit 14 set. Zero has m = 0. Exponents that would leave -128 to
+127 saturate: overflow gives the largest magnitude, underflow gives zero. The
operations are:

- ``fmul``: the 30-bit magnitude product, shifted right by 14 or 15 bits
  (truncated) to bring the leading one to bit 14.
- ``fadd``: the smaller operand is aligned to the larger one with two guard
  bits and truncation, the magnitudes are added or subtracted, and the result
  is normalised by a leading-zero count and truncated to 15 bits.
- ``fromint``: an integer with a given binary point, normalised and truncated.
- ``frecip``: the reciprocal of a positive operand. A table of 64 entries
  indexed by magnitude bits 13:8 gives y0 = round(2^22 / (129 + 2i)), and one
  Newton step y1 = y0 (2 - f y0) in 15-bit fixed point gives the result.
- ``tofix``: a value scaled to a fixed-point integer with 8 extra fraction
  bits, truncated toward minus infinity.

The model gives each operation bit by bit, and the RTL matches it exactly.

Arithmetic of one update
------------------------

The regressor is centred on the pivot and scaled so both components are of
order one: u = [u1, 1] with u1 = (x - XC[k]) / 4096. In offset-only mode
(``CTRL.OFS_ONLY[k]``) u1 is taken as 0. The residual is taken from the lane's
unrounded sum, e = (32 y - S32) / 32 DN. With the column's covariance P (p11,
p12, p22), the engine computes:

.. code-block:: text

   a1 = p11 u1 + p12              a2 = p12 u1 + p22
   s  = u1 a1 + a2                s is set to 0 when negative
   d  = lambda + s                r = 1 / d
   k1 = a1 r                      k2 = a2 r
   G += k1 e                      o += k2 e          (G = 4096 g)
   p11' = (p11 - k1 a1) mu        p12' = (p12 - k1 a2) mu
   p22' = (p22 - k2 a2) mu

lambda is ``LAMBDA`` / 65,536 and mu is ``MU`` / 65,536, so software programs
mu = 1/lambda. Each product and sum is one ``fmul`` or ``fadd``. The gain and
offset steps are converted by ``tofix`` to Q1.13 and 1/32 DN with 8 extra bits,
a dither value is added, and the 8 extra bits are dropped. The dither comes
from a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, seed 0xACE1 after core
reset) that steps once per write-back: bits 7:0 for the gain, bits 15:8 for the
offset. Without dither, a step smaller than half an LSB would always be lost;
with it the step is kept on average (second review, case 2).

Guards
------

.. list-table::
   :header-rows: 1

   * - guard
     - rule
     - counter
   * - s clamp
     - s below zero is taken as 0, so d is at least lambda
     - ``GUARD0.SCLAMP``
   * - covariance ceiling
     - while the stored p11 code is above ``CEIL.P11`` or the p22 code is
       above ``CEIL.P22``, mu is taken as 1
     - ``GUARD1.CEIL``
   * - covariance hold
     - while the ceiling acts and s <= 1 - lambda, P is written back unchanged
     - ``GUARD1.HOLD``
   * - gain limits
     - g is held to ``GLIM.MIN`` to ``GLIM.MAX``
     - ``GUARD2.GSAT``
   * - offset limits
     - o is held to ``OLIM.MIN`` to ``OLIM.MAX``
     - ``GUARD2.OSAT``
   * - offset-only mode
     - u1 = 0 and g is written back unchanged
     - none
   * - clipped input
     - no update (see above)
     - ``GUARD0.CLIP``

The covariance hold keeps offset tracking alive over flat windows. With x equal
to the pivot nothing excites p11, which winds up past the ceiling; without the
hold, p22 would then fall like 1/n and offset drift would be corrected ever
more slowly (second review, case 1).

Counters are 16 bits, hold at 65,535, and are cleared by writing their
register.

Covariance word
---------------

P is stored packed in one 32-bit word of ``cov_k``. The format is fixed by the
model's stability runs (see "Model runs" below):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - 10:0
     - p11
     - exponent 5 bits (10:6), mantissa 6 bits (5:0); value (64 + m) / 64 *
       2^(e - 20)
   * - 21:11
     - p22
     - as p11
   * - 31:22
     - p12
     - sign (31), exponent below the mean of the p11 and p22 exponents 4 bits
       (30:27), mantissa 5 bits (26:22); code 0x000 with exponent 15 is zero

A diagonal element that would be zero or negative is stored as code 0, the
smallest positive value. The codes of p11 and p22 grow with the value, so the
ceiling compares codes.

Engine pipeline
---------------

Each update carries its lane, column, write decision and the values it needs
to the write-back. The stages, from the edge that loads the reference register
(t+9 for a pixel presented in cycle t):

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - E0
     - reference registers near the east pins; lane data of L7 delayed to
       match; ``cov`` word captured at the macro face one cycle earlier
   * - E1
     - residual e, u1, covariance unpack
   * - E2
     - write decision (update conditions), kept as its own stage for the
       revision B residual test
   * - E3 onward
     - the arithmetic above as a chain of ``fmul``, ``fadd`` and ``frecip``
       stages, two stages each, then saturation, dither, pack
   * - last
     - write-back request to the lane's port-0 arbiter

The pipeline is 20 to 30 stages long. The engine's clock gate is enabled while
any stage holds an update. A column of a lane is updated at most once in four
lines (2,048 cycles), far more than the pipeline length, so write-back needs no
bypass. An update made in line L is used by the lane from line L+1 on.

Memories
========

Each lane k has two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, addressed by
column.

.. list-table::
   :header-rows: 1

   * - macro
     - port 1 (read only)
     - port 0 (read and write)
   * - ``coef_k``
     - lane k reads the column of every pixel
     - engine write-back, AXI access, fill
   * - ``cov_k``
     - the engine reads the column of every candidate of lane k
     - engine write-back, AXI access, fill

Coefficient word: g in bits 13:0, o in bits 26:14, and bits 31:27 reserved for
revision B (consecutive-skip count in 30:27 and defect in 31). The engine
writes bits 31:27 back unchanged.

Each wrapper registers its port-1 read address beside the macro and captures
read data at the macro face one cycle after the macro takes the address. Read
data appears after the falling edge and is invalid again shortly after the next
rising edge, so the capture register's clock must arrive before the macro's
``clk1`` by more than the skew between them plus the register's hold time at
every corner (second review, case 3). This is checked by the project's clock
arrival script after the clock tree is built.

Port 0 is shared by three users, each macro through its lane's
``colcal_memport``:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - engine write-back and an AXI read in the same cycle
     - the write-back goes first; the AXI read waits for the first free cycle
       (at most one line, 512 cycles)
   * - port-0 write and port-1 read of the same address in the same cycle
     - the write is held one cycle; the read returns the old word
   * - AXI write to a memory while ``CTRL.UPD_EN`` is set, the engine holds an
     update, or a fill runs
     - refused with SLVERR, memory unchanged
   * - AXI read of a memory while a fill runs
     - refused with SLVERR
   * - fill requested while ``CTRL.UPD_EN`` is set or the engine holds an
     update
     - refused with SLVERR, nothing written (second review, case 6)
   * - ``CTRL`` write that sets ``UPD_EN`` while a fill runs
     - refused with SLVERR, ``CTRL`` unchanged

A fill writes ``FILL_COV`` to every column of every ``cov`` macro and, when
``FILL.COEF`` is set, ``FILL_COEF`` to every ``coef`` macro, at one column per
cycle in all lanes at once, so it takes 512 cycles plus any held cycles. It
sets ``IRQ_STATUS.FILL`` when done.

Memories keep their contents through either reset, and are deselected in test
mode.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 12.5 ns
     - reference
   * - ``axi_clk``
     - 25 ns
     - same source, rising edges on every second ``core_clk`` rising edge

Paths between the two clocks are timed as related clocks, with no exception.
Requests from the AXI side reach the core over a four-phase level handshake
(request, acknowledge), so no synchroniser is needed and no request is seen
twice. In scan shift both clocks run at 20 MHz.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are active low and may change at any time.
Each is sampled by a two-flop synchroniser in its own clock domain, and the
synchroniser output resets that domain synchronously, on both assertion and
release. An asynchronous assertion could otherwise reach the macro-facing
registers at different times in the cycle of a write and corrupt a column that
must survive the reset (second review, case 4). Clock gates are held open
while their domain is in reset. Data path registers have no reset; every
valid, state and control register does.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - lanes, qualifier, engine, settings (``CTRL``, pivots, windows and the
       rest) and the core side of the bridge return to their reset values.
       ``out_valid`` is low. Pixel and reference inputs are ignored. AXI
       accesses to core registers and memories end with SLVERR. After release
       every lane waits for ``CTRL.RUN`` and a line start, and the engine for
       ``CTRL.UPD_EN`` and a die start. Memory contents are kept.
   * - ``axi_rst_n``
     - the AXI slave and the AXI side of the bridge return to idle. The lanes
       and the engine go on as programmed and settings are kept. An access
       that the core has already taken completes inside the core and its
       response is dropped; one it has not taken is dropped. The first access
       after release is served normally.

Minimum lengths, long enough to pass the synchroniser, clear every pipeline
valid and realign the handshake:

- ``core_rst_n`` low for at least 8 ``core_clk`` cycles.
- ``axi_rst_n`` low for at least 4 ``axi_clk`` cycles (8 ``core_clk`` cycles).

Both clocks must run while a reset is low. Assertion takes effect 2 or 3 cycles
after the pin falls, and release 2 or 3 cycles after it rises.

Modes, scan and clock gating
============================

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 80 and 40 MHz
   * - ``shift``
     - 1
     - 1
     - both 20 MHz

Full scan uses 16 chains, 14 on ``core_clk`` and 2 on ``axi_clk``, stitched by
location and never crossing clocks, from ``scan_in[15:0]`` to
``scan_out[15:0]``. In test mode the reset synchronisers are bypassed, the
memories are deselected and every clock gate is enabled through its test pin.
Every clock gate, instantiated or inferred by synthesis, is
``sky130_fd_sc_hd__sdlclkp`` with its test pin driven by ``scan_en`` or
``test_mode`` (design review L3).

Revision B provisions
=====================

Revision A reserves what the revision B skip rule needs, so that revision B
keeps the pins, the macros, the outline and the placement:

- coefficient bits 31:27 (consecutive-skip count and defect bit), written back
  unchanged;
- register addresses for the threshold multiple, the per-lane skip counters and
  running mean absolute residual, and the defect status (they read 0);
- ``IRQ_STATUS.DEFECT``, which stays 0;
- the write decision in its own stage E2 right after the residual, with
  several nanoseconds of slack.

Known limitation of the die-to-die fit
======================================

The fit makes each die's output match the previous die's output. The reference
carries its own noise, so the least-squares gain is biased low by
var(s) / (var(s) + sigma^2), and the bias compounds from die to die (design
review O3). The fit is the required method and stays. The gain limits and the
offset-only mode bound the drift. The model's figures are given under "Model
runs".

Floorplan
=========

The outline is a 3:2 rectangle, long axis west to east. Until RTL freeze the
die is 3,120 x 2,080 um and the core 3,090 x 2,060 um; at freeze the outline is
solved again from revision A's routed figures and then kept for revision B.

.. code-block:: text

    north: test_mode, scan_en, scan_in, scan_out
   +--------------------------------------------------------------------+
   | band A: port-0 staging of coef0, cov0, cov1, coef1                 |
   | [coef0 MX]     [cov0 MX]      [cov1 MX]      [coef1 MX]            |
   | lane 0         engine between the four cov macros        lane 1    |
   W pix_*          qualifier                                  out_* ref_* E
   | lane 2                                                    lane 3    |
   | [coef2 R0]     [cov2 R0]      [cov3 R0]      [coef3 R0]            |
   | band C: port-0 staging of the lower row, AXI slave and registers   |
   +--------------------------------------------------------------------+
    south: s_axi_*, irq; core_clk, axi_clk and resets at the centre

Main sizes:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro row width
     - 4 x 683.1 um + 3 gaps of 70 um
     - 2,942 um
   * - end channels
     - (3,090 - 2,942) / 2
     - 74 um each
   * - band B
     - between the rows
     - 620 um
   * - bands A and C
     - (2,060 - 2 x 416.5 - 620) / 2
     - 303 um each
   * - macro area
     - 8 x 683.1 x 416.5 um
     - 2.28 mm2
   * - utilization at 0.46 mm2 of cells
     - (0.46 + 2.28) / (3.09 x 2.06)
     - 43%

The upper row is mirrored about the x axis (MX) and the lower row is in R0, so
every macro's top face, with ``dout1``, ``addr1[1:0]`` and ``clk1``, looks into
band B. The other read-address pins and ``csb1`` lie on the macro's right face
near its outer edge, and port 0 on its outer face, so each read-address
register is placed in the gap or end channel beside that corner, and port-0
staging in the outer band.

Utilization is the area of all placed standard cells (taps, scan flops, clock
tree and repair buffers included, fill and decap excluded) plus the macros,
over the core area, as ``signoff`` reports ``utilisation_pct``.

Power: met1 rails, met4 straps over the standard cells, and met5 straps across
the whole die as the block's supply pins. met5 crosses the macros and joins
their met4 rings. Signals stay on met1 to met4.

Budgets
=======

At ss, 1.60 V, 100 C, after 375 ps of setup uncertainty and with 5% OCV
(10% on the macros, whose only timing view is typical):

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - budget
   * - ``pix_*`` to input register
     - 12.5 - 5.6 - 0.375
     - 6.5 ns
   * - ``ref_*`` to reference register
     - 12.5 - 8.1 - 0.375
     - 4.0 ns
   * - output register to ``out_*``
     - 12.5 - 8.1 - 0.375
     - 4.0 ns
   * - ``s_axi_*`` and ``irq``
     - 25 - 12.5 - 0.375
     - 12.1 ns on ``axi_clk``
   * - macro read data to capture register
     - 6.25 (half cycle) - 0.53 access x 1.1 - 0.375 - setup
     - about 5 ns (estimate from the typical-only model)
   * - transport across the die (lane 0 and 2 output, lane 1 and 3 input)
     - about 2.9 mm on met3 and met4, buffered
     - one full cycle, register to register

The east budgets leave about a third of a cycle inside the block, because the
differencing block sums our output with its die-buffer read before its first
register. The east port registers are therefore placed within 100 um of their
pins and clocked near the mean arrival.
