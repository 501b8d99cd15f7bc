==========================================
colcal: column calibration and correction
==========================================

Version 1.1: revisions A and B.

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
6. Sets ``CTRL.UPD_EN``. Each lane's updates begin once it is armed (section
   "Update conditions"), at once if it already is.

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
     - the pixel is dropped (no ``out_valid``); ``LINE_ERR.LONG`` counts each
       dropped pixel and ``IRQ_STATUS.LINE`` is set
   * - die start without line start
     - the flag is ignored and the pixel is handled as a normal pixel;
       ``LINE_ERR.DIE`` counts it and ``IRQ_STATUS.LINE`` is set
   * - valid pixel while the lane is not running
     - dropped, no count

A lane runs once ``CTRL.RUN[k]`` is set and a valid line start arrives; that
pixel is the first one corrected. The line start that starts a lane is never
counted as a short line. A die start arms the lane, and the die-start pixel
itself can already update its column. Clearing ``CTRL.RUN[k]`` stops the lane at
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
       beside the macro; squarer; a pixel presented in cycle t is taken or
       dropped by ``CTRL.RUN`` of cycle t+1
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

``NUM_WINDOWS`` windows (4 in this revision, the smallest accepted count, chosen
at the first synthesis to come nearest the planned size) are rectangles in die
coordinates: die column 512k + c (11 bits) and line since die start (16 bits). Window w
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
more (modulo 4) after each further line start. Every valid line start of lane 0
counts, whether or not lane 0 is running. Before the first line start of lane 0
after a core reset the served lane is 0.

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
- no AXI read of lane k's memories had waited 1,024 cycles for port 0 when
  the pixel reached the engine's intake at t+8 (section "Memories");
- the sum was not clipped, x is neither 0 nor 4,095, and y is neither 0 nor
  4,095 (design review L5).

A candidate that fails only the last rule is counted in ``GUARD0.CLIP`` of its
lane.

Number format
-------------

The engine works in a small floating-point format F: a sign, a 15-bit
magnitude m and an 8-bit signed exponent x, with value (-1)^sign * m * 2^x. A
nonzero m has bit 14 set. Zero has m = 0, sign 0 and exponent 0. A result
whose exponent would be above +127 takes the largest magnitude (m = 0x7FFF,
x = 127) with its own sign, and one whose exponent would be below -128 is
zero. Every rounding in F is a truncation of the magnitude.

- ``fmul``: a zero operand gives zero. The 30-bit magnitude product lies in
  [2^28, 2^30). It is shifted right by 15 when bit 29 is set and by 14
  otherwise, and the exponent is x_a + x_b plus that shift. The sign is the
  XOR of the signs.
- ``fadd``: a zero operand returns the other one. Otherwise A is the operand
  with the larger pair (exponent, magnitude), the first operand on a tie, and
  B is the other. Both magnitudes get two guard bits (17 bits), and B's is
  shifted right by x_A - x_B, so a shift of 17 or more leaves 0. With equal
  signs the two are added, otherwise B is subtracted from A. The result has
  A's sign and the exponent x_A - 2, and is normalised by a leading-zero
  count and truncated to 15 bits. An exact cancellation gives zero.
  ``fsub`` flips the sign of its second operand and adds.
- ``fromint(v, p)``: the signed integer v read as v / 2^p, normalised and
  truncated.
- ``frecip``: with i = m bits 13:8, the table gives
  y0 = round(2^22 / (129 + 2i)), computed as (2^23 div (129 + 2i) + 1) >> 1
  (y0 is 1/f in Q0.15 for f = m / 2^14). Then t = (m * y0) >> 14,
  c = 2^16 - t and y1 = (y0 * c) >> 15. For every m, y1 lies in
  [2^14, 2^15 - 2], so the result (sign, y1, -x - 29) needs no normalisation.
  Its relative error is below 1.43 * 2^-14. Zero gives the largest positive
  magnitude. Since d is never below lambda, this happens only with
  ``LAMBDA`` = 0, and the gains then saturate at their limits.
- ``tofix(a, p)``: floor(a * 2^p), saturated to a signed 24-bit integer. A
  negative magnitude is negated before the shift, so the truncation is toward
  minus infinity.
- Comparisons (the sign of s, and s against 1 - lambda) are exact on the F
  values.

The inputs of an update are converted as follows:

.. list-table::
   :header-rows: 1

   * - value
     - conversion
   * - u1
     - ``fromint(x - XC[k], 12)``, or zero in offset-only mode
   * - e
     - ``fromint(32 y - S32, 5)``
   * - lambda, mu
     - ``fromint(LAMBDA, 16)``, ``fromint(MU, 16)``; mu is ``fromint(1, 0)``
       while the ceiling acts
   * - 1 - lambda
     - ``fromint(65,536 - LAMBDA, 16)``

Each line of the arithmetic below is one F operation on the values named, in
the order written: ``a1 = fadd(fmul(p11, u1), p12)``,
``s = fadd(fmul(u1, a1), a2)``, ``p11' = fmul(fsub(p11, fmul(k1, a1)), mu)``
and so on. The gain step is ``(tofix(k1 e, 9) + D) >> 8`` Q1.13 steps, since
one Q1.13 step of g is half a unit of G. The offset step is
``(tofix(k2 e, 13) + D) >> 8`` steps of 1/32 DN. D is the 8-bit dither, and
the shift is arithmetic. Each step is added to the stored value, and the sum
is limited to ``GLIM`` or ``OLIM``.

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

In ``GLIM`` and ``OLIM``, ``MIN`` must not exceed ``MAX``. Otherwise the
limited value is free.

The covariance hold keeps offset tracking alive over flat windows. With x equal
to the pivot nothing excites p11, which winds up past the ceiling; without the
hold, p22 would then fall like 1/n and offset drift would be corrected ever
more slowly (second review, case 1).

Counters are 16 bits, hold at 65,535, and are cleared by writing their
register.

Covariance word
---------------

P is stored packed in one 32-bit word of ``cov_k``. The diagonal elements
have their own exponents. p12 is stored against a reference exponent derived
from the two diagonal exponents, because a positive definite P keeps
the magnitude of p12 below sqrt(p11 p22).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - encoding
   * - 10:0
     - p11
     - exponent e (10:6), mantissa f (5:0); value (64 + f) / 64 * 2^(e - 20),
       2^-20 to 4,064
   * - 21:11
     - p22
     - as p11
   * - 31:22
     - p12
     - sign (31), r (30:27), mantissa f (26:22); value
       (-1)^sign * (32 + f) / 32 * 2^(R - r - 20), with
       R = ((e11 + e22) >> 1) + 1; r = 15 is zero

Unpacked to F, a diagonal code is (0, (64 + f) << 8, e - 34) and p12 is
(sign, (32 + f) << 9, R - r - 34), or zero.

A write-back packs each element from F (sign, m, x) with a dithered rounding.
The diagonal codes are packed first, and R is taken from them:

- Diagonal: zero or negative gives code 0, the smallest positive value.
  Otherwise q = (m + D) >> 8 with an 8-bit dither D, and q = 128 becomes 64
  with x one up. e = x + 34. e below 0 gives code 0, e above 31 gives 0x7FF,
  and otherwise the code is 64 e + q - 64.
- p12: zero gives the field 0x1E0. Otherwise q = (m + D) >> 9 with a 9-bit
  dither D, and q = 64 becomes 32 with x one up. r = R - (x + 34). r below 0
  gives r = 0 and f = 31 with the sign kept, r above 14 gives 0x1E0, and
  otherwise the field is 512 sign + 32 r + q - 32.

The dither is the LFSR value of the write-back, the same value that dithers
the gain and offset steps: bits 7:0 for p11, bits 15:8 for p22 and bits 12:4
for p12. The LFSR shifts right, and its new bit 15 is bit 0 XOR bit 2 XOR
bit 3 XOR bit 5. A write-back uses the value before its own step, so the
first write-back after a core reset uses 0xACE1. A held update writes the
word it read, unchanged.

The rounding is dithered because a stored mantissa has only 7 significant
bits. Rounded to nearest, P stops changing wherever one update moves an
element by less than half a step (0.4% of its value), while forgetting at
lambda 0.999 moves it by 0.1% per update. With the dither the stored P
follows double precision on average (see "Model runs").

The codes of p11 and p22 grow with the value, so the ceiling compares the
codes read from memory with ``CEIL``. The reset ceiling 0x5FF is 15.875, so
forgetting stops once an element reaches 16. Two fill words for reference:
P0 = diag(1, 1) is 0x78280500 and P0 = diag(0.5, 0.25) is 0x782404C0.

The format holds only while P is not close to singular. The correlation
p12 / sqrt(p11 p22) must stay within about +/-0.7, so the lane's pivot must
lie within about one standard deviation of the spread of x from its mean.
Beyond that the quantised P can become indefinite, the s clamp starts to act
and the fit fails (see "Model runs"). For the same reason, and whatever the
pivot, the diagonal elements of a fill's covariance must not exceed 64 (code
0x680). From a wider P0 the first update of a column leaves P nearly
singular, and its packed word can turn indefinite for good.

Engine pipeline
---------------

Each update carries its lane, column, write decision and the values it needs
to the write-back. The covariance read of the served lane is issued from the
lane's L5 stage, so the word is captured at the macro face at t+8 and reaches
the engine with the rest. The stages, counted from the edge that loads the
reference registers (E0 at t+9 for a pixel presented in cycle t):

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - intake (t+8)
     - the served lane's L7 data selected and registered
   * - E0
     - ``ref_*`` registers near the east pins, with no logic ahead; the
       offset-mode bit from ``CTRL.OFS_ONLY`` of the lane; x - XC, or 0 in
       offset-only mode; the served lane's ``cov`` word
   * - E1
     - integer residual 32 y - S32, clip rule, u1, covariance unpack, ceiling
       compare
   * - E2
     - write decision (update conditions), kept as its own stage for the
       revision B residual test; e converted to F; first stage of p11 u1 and
       p12 u1
   * - E3 to E11
     - a1, a2, u1 a1, s
   * - E12 to E14
     - d = lambda + s, s clamp, hold compare
   * - E15 to E19
     - r = 1/d
   * - E20 to E23
     - k1, k2, then k1 e, k2 e, k1 a1, k1 a2, k2 a2
   * - E24 to E28
     - gain and offset steps with dither and limits; P - k a^T, times mu
   * - E29 to E30
     - dithered pack, hold, write-back registers and counter pulses

``fmul`` takes two stages, ``fadd`` three and ``frecip`` five. The write-back
register is loaded at t+39 for every update, so the engine runs 30 stages
behind E0. The engine's clock gate is enabled while any stage holds an update.
A write-back reaches its macros at t+41. The lane's coefficient read of a
pixel presented at t+38 and the engine's covariance read of one presented at
t+34 reach them in the same cycle, and a read in the cycle of the write-back
returns the written word (section "Memories"). In lines of 38 pixels or more
an update made in line L is therefore used from line L+1 on. In lines of 34
to 37 pixels the next update of the column takes the new covariance word with
the old coefficients, and in shorter lines both words are old, so an update
of the line before is lost from its step. The model claims exact results
only for lines of 64 pixels or more.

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
every corner (second review, case 3). The same holds on port 0, whose read
data an AXI read captures in the outer band against ``clk0``. Both ports of
every macro are checked by the project's clock arrival script after the clock
tree is built and on the routed database. The clock tree stage sets each
macro clock pin 0.35 ns after its latest capture register at ss on estimated
wires; the ECO stage adds or removes clkbuf_2 delay cells at the pin on the
extraction of the routed wiring, so that the pin stays 0.35 ns after its
latest capture register and within 0.5 ns of their mean.

Port 0 is shared by three users, each macro through its lane's
``colcal_memport``:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - engine write-back and an AXI read in the same cycle
     - the write-back goes first and the AXI read waits for a cycle without
       one; once it has waited 1,024 cycles the lane's pixels are not taken
       for updates until it is taken, so it waits at most 1,060 cycles
   * - write-back or fill and a port-1 read of the same address in the same
       cycle
     - the write goes; the macro's read is not made and the read returns the
       written word
   * - AXI write and a port-1 read of the same address in the same cycle
     - the write waits one cycle and the read returns the old word; if port 1
       reads that address again in the next cycle, the write goes and that
       read also returns the old word, without reading the macro
   * - AXI write to a memory while ``CTRL.UPD_EN`` is set, the engine holds
       an update, or a fill runs
     - refused with SLVERR, memory unchanged
   * - AXI read of a memory while a fill runs
     - refused with SLVERR
   * - fill requested while ``CTRL.UPD_EN`` is set or the engine holds
       an update
     - refused with SLVERR, nothing written (second review, case 6)
   * - ``CTRL`` write that sets ``UPD_EN`` while a fill runs
     - refused with SLVERR, ``CTRL`` unchanged

A fill writes ``FILL_COV`` to every column of every ``cov`` macro and, when
``FILL.COEF`` is set, ``FILL_COEF`` to every ``coef`` macro, at one column per
cycle in all lanes at once, from column 0 upward, so it takes 512 cycles. It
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
after the pin falls, and release 2 or 3 cycles after it rises. An AXI access
to a core register or memory issued within 3 core cycles after ``core_rst_n``
rises may still end with SLVERR, with no effect; from the fourth cycle on it is
served normally.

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

RTL freeze
==========

Revision A's RTL is frozen from the commit that adds this section. The first
full pass made no change of ``rtl/``: its timing and layout misses lie in the
unrepaired routing, and the sign-off command's register comparison against the
RTL is still open while the equivalence proof and the gate-level bench pass.
From freeze on, an RTL change needs a reason from a report, a review
or a failing test, and the run record that gives it. The outline below, the pin
order that the floorplan writes and the macro placement are kept for
revision B.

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

The outline is a 3:2 rectangle, long axis west to east, solved at RTL freeze
for 43% utilization and kept for revision B: the die is 3,312.57 x 2,208.38 um
(7.315 mm2) and the core 3,282.10 x 2,186.88 um, 15.18 um inside the die on the
west, 15.29 um on the east, 10.88 um on the south and 10.62 um on the north.
Positions below are die coordinates. The solve (``scripts/solve_outline.tcl``)
takes revision A's routed cell area, with the clock tree, hold, repair and
antenna cells, and scales the tap cells with the free row area.

.. code-block:: text

    north: test_mode, scan_en, scan_in, scan_out
   +--------------------------------------------------------------------+
   | band A: port-0 staging of coef0, cov0, cov1, coef1                 |
   | [coef0 MX]     [cov0 MX]      [cov1 MX]      [coef1 MX]            |
   | lane 0         engine between the four cov macros        lane 1    |
   W pix_*          qualifier                                  out_* ref_* E
   | lane 2                                                    lane 3    |
   | [coef2 R0]     [cov2 R0]      [cov3 R0]      [coef3 R0]            |
   | band C: port-0 staging of the lower row, AXI slave                 |
   +--------------------------------------------------------------------+
    south: s_axi_*, irq; core_clk, axi_clk and resets at the centre

Main sizes:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro row width
     - 4 x 683.1 um + 3 gaps of about 149 um, macros on the 0.46 um site grid
     - 3,179.06 um (gaps 149.04, 148.58 and 149.04 um)
   * - end channels
     - (3,282.10 - 3,179.06) / 2
     - 51.52 um each
   * - band B
     - between the rows (row tops at 628.40 and 1,994.60 um)
     - 949.7 um
   * - bands A and C
     - core top 2,197.76 less 1,994.60 um; 628.40 less the 416.54 um macro
       less the core bottom 10.88 um
     - 203.16 and 200.98 um
   * - macro area
     - 8 x 683.1 x 416.5 um
     - 2.28 mm2
   * - utilization at 0.81 mm2 of cells and taps
     - (0.81 + 2.28) / (3.282 x 2.187)
     - 43%

The upper row is mirrored about the x axis (MX) and the lower row is in R0, so
every macro's top face, with ``dout1``, ``addr1[1:0]`` and ``clk1``, looks into
band B. On the macro's right face, ``csb1`` sits 20 um from the band B face
and ``addr1[6:2]`` 68 to 97 um from the outer face, and ``addr1[8:7]`` lie on
the outer face. Port 0 has its data and mask pins on the outer face and its
controls (``csb0``, ``web0``, ``clk0``, ``addr0[8:2]``) on the left face. Each
read-address register is placed in the gap or end channel beside the
macro's right face, and port-0 staging in the outer band.

The macros block met1 to met4 over all but a few microns of their area, so
every net between band B and an outer band crosses a row in a gap or an end
channel. The engine's write-back and fill words and the AXI slave's requests
and memory accesses cross near the middle of the die, and the end channels see
little traffic. In routing 1, with 70 um gaps and 170 um end channels, each gap
carried 116 to 144 crossing nets on about 185 free vertical tracks (met2 and
met4, less the supply straps) and global routing overflowed at the gap mouths,
while the end channels carried 4 to 30 nets on about 480 tracks
(``scripts/row_crossings.tcl``). The end channels were therefore narrowed to
just over 50 um, which still holds the outer macros' left-face and right-face
pins, their registers and tap rows, and a VDD and a VSS strap each, and the
gaps take the rest. A 149 um gap has about 460 free vertical tracks.

The rows were then moved out to about 200 um from the north and south edges
of the core. With band B 618 um tall, the placer put about a third of the
engine's, lanes' and register file's cells in the outer bands, and each net
between them and band B crossed a row. At global placement of closure 4, 600
nets crossed the lower row and 302 the upper. With band B 950 um tall these
cells stay between the rows, and at global placement of closure 5 358 and 261
nets cross (``scripts/row_crossings.tcl``, nets with pins on both sides of a
row). The
outer bands keep the port-0 staging, the AXI slave and the port registers.
The middle of band B, on which the west and east pins are centred, did not
move, so neither did any pin.

Utilization is the area of all placed standard cells (taps, scan flops, clock
tree and repair buffers included, fill and decap excluded) plus the macros,
over the core area, as ``signoff`` reports ``utilisation_pct``.

Power: met1 rails, met4 straps over the standard cells, and met5 straps across
the whole die as the block's supply pins, 3.2 um wide at a 54.4 um pitch, so
each outer band carries three or four straps of each net. met5 crosses the macros and joins
their met4 rings. Signals stay on met1 to met4.

Clock tree
==========

``core_clk`` enters at the middle of the south edge, and its registers are
spread over the whole core, 3.3 mm by 2.2 mm. The tree is planned in two
parts. A fixed tree of ``clkinv_16`` inverters carries the clock from the pin
to one tap in each of 32 regions, and the tree builder makes only the local
trees below the taps. Six inverters stand between the pin and every tap, so
every tap sees the clock in the pin's polarity.

The regions are eight columns of 410.26 um by four rows. The rows are the
south band with the lower macro row (core bottom to 628.40 um), the lower and
the upper half of band B (to 1,103.23 and 1,578.06 um), and the upper macro row
with the north band (to the core top). A region's tap row lies at 111.4,
865.8, 1,340.6 or 2,096.2 um.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - from, to
     - wire
   * - root
     - 1
     - beside the pin, to the centre of band B (1,656.2, 1,103.2 um) through
       the middle channel of the lower row
     - 1,100 um on met4
   * - spine
     - 2
     - centre, one to the west and one to the east channel of band B (x =
       836.0 and 2,476.4 um)
     - 820 um each on met3
   * - row feed, first stage
     - 6
     - in each channel, one each for the south, band and north feeds
     - local
   * - row feed
     - 6
     - down the channel to the lower row's middle (420 um), at band B's
       middle, and up to the upper row's middle (1,786 um)
     - 683 um on met4 for the outer rows
   * - rib
     - one a region
     - from the feed to the region's tap row (309 um further for the outer
       rows, 237 um for band B), then along the row
     - 205 or 615 um on met3 along the row
   * - tap
     - one a region with gates, one a quarter with free registers
     - at the region's centre, or at the centre of the quarter's free
       registers
     - to the loads

The chain is of inverters, since at ss a ``clkinv_16`` costs about a third of
a ``clkbuf_16`` stage at the same load. Where a node drives several branches,
each branch has its own inverter, so that no stage drives more than about
0.45 pF. Vertical levels are routed on met4 and horizontal ones on met3, the
layers that the flow gives every clock net.

Each clock gate with 100 sinks or more is cloned by placement. Its sinks are
grouped by quarter region (205 by about 240 um), a quarter with fewer than 16
sinks joins the nearest larger quarter, and every group gets a gate of its own
at its centre, the original gate taking the largest. Every clone has the
original's enable and test enable, so the netlist change is equivalent, and
the equivalence, RTL and scan-shift checks run on the result. The engine's
gate becomes 54 gates and each lane's 9 or 10. The gates of a region hang on
its tap directly, so gating happens at the tap. The free registers of each
quarter have an inverter of their own on the rib, in place of a tap.

The tree builder makes a tree below every gate and every free registers'
inverter, with sinks clustered by 20 within 60 um under ``clkbuf_8``
cluster buffers, ``clkbuf_16`` at its other levels, and no dummy loads. The
root buffer that it puts beside a free registers' inverter only adds a stage
and is taken out. Each gate and free inverter then roots a branch, and
buffers ahead of a branch's root bring its registers to the mean arrival of
all ``core_clk`` registers, about 0.2 ns a buffer at ss. A macro clock pin
hangs on the clock input of its capture registers' gate, or on their leaf net
where they are free, through a ``clkbuf_8`` beside the registers, with delay
cells at the pin until the read-capture rule holds (Memories). ``axi_clk``'s
tree is delayed at its root to ``core_clk``'s mean arrival.

Insertion on placement estimates, from the clock tree stage alone on
closure 9's scan database (runs/clock_tree_5.rst):

.. list-table::
   :header-rows: 1

   * - point
     - ss
     - tt
     - ff
   * - gate taps
     - 1.88 to 2.40 ns
     - 1.09 to 1.40 ns
     - 0.74 to 0.95 ns
   * - ``core_clk`` registers, mean (standard deviation)
     - 3.50 (0.17) ns
     - 2.00 (0.09) ns
     - 1.34 (0.06) ns

The sign-off figures of the routed design are in the README. Each figure at a
register includes the macro-pin, slew and balance buffers of the stage.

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
     - 3.6 to 4.2 mm on met3 and met4, buffered
     - one full cycle, register to register

The east budgets leave about a third of a cycle inside the block, because the
differencing block sums our output with its die-buffer read before its first
register. The east port registers are therefore placed within 100 um of their
pins and clocked near the mean arrival.

Model runs
==========

We ran the update of one column in the bit-exact model to fix the covariance
word and the guards. The runs are in the model's run script
(``model/runs.py``), and the model's tests hold every figure below. Each run
updates the column at every sample. The raw pixel is 1.05 s - 20 DN plus
Gaussian noise, the reference is s plus noise, and the pivot is the mean raw
level. P starts at diag(1, 1) and ``CEIL`` has its reset value. Every run is
repeated in double precision with the same guards, which we call the float
fit below. The block model applies an update to memory as soon as it is
computed, so its updates match the hardware only for lines of at least 64
pixels. Every generated testbench case keeps to that.

Stability over 20,000 updates
-----------------------------

Noise is 10 DN (2 DN in the L4 case). The gain is the mean over the second
half of the run, and the level error is the mean corrected output at each
level less the level, over the same half.

.. list-table::
   :header-rows: 1

   * - levels (DN)
     - lambda
     - d min
     - s clamp
     - ceiling / hold
     - gain, model / float / least squares
     - level error (DN)
   * - 2,000
     - 63/64
     - 0.998
     - 0
     - 19,814 / 19,805
     - 0.252 / 0.241 / none
     - 0.14
   * - 2,000, 2 DN noise
     - 0.99
     - 1.000
     - 0
     - 19,713 / 19,706
     - 0.945 / 0.943 / none
     - 0.02
   * - 2,000
     - 0.999
     - 0.9995
     - 0
     - 16,328 / 15,181
     - 0.291 / 0.291 / none
     - 0.35
   * - 1,900 and 2,100
     - 63/64
     - 0.999
     - 0
     - 6,432 / 4
     - 0.947 / 0.947 / 0.944
     - +0.52, -0.53
   * - 1,900 and 2,100
     - 0.999
     - 1.000
     - 0
     - 0 / 0
     - 0.947 / 0.947 / 0.944
     - +0.69, -0.45
   * - 1,000 and 3,000
     - 63/64
     - 1.014
     - 0
     - 0 / 0
     - 0.953 / 0.953 / 0.952
     - -0.30, +0.28
   * - 1,000 and 3,000
     - 0.999
     - 1.001
     - 0
     - 0 / 0
     - 0.953 / 0.953 / 0.952
     - -0.21, +0.43

d never fell below lambda and the s clamp never acted. The stored p11 and
p22 ended within 25% of the float fit in every run. The least-squares gain
includes the attenuation by the pixel's own noise.

At one level the gain is not observable. The float fit pulls it toward zero
as well, because the pixel's noise is uncorrelated with the reference, so a
flat window needs offset-only mode or tight gain limits.

Without the dither in the covariance rounding (rounded to nearest), P stops
where one update changes it by less than half a step:

.. list-table::
   :header-rows: 1

   * - levels (DN), lambda 0.999
     - p22, float fit
     - p22, dithered
     - p22, rounded to nearest
   * - 2,000
     - 0.00056
     - 0.00066
     - 0.0083
   * - 1,900 and 2,100
     - 0.00101
     - 0.00095
     - 0.0083
   * - 1,000 and 3,000
     - 0.00101
     - 0.00096
     - 0.0083

Pivot placement
---------------

A pivot away from the mean raw level correlates the elements of P. The packed
word then loses the small eigenvalue, and P can turn indefinite. We moved
the pivot below the mean raw level at lambda 63/64:

.. list-table::
   :header-rows: 1

   * - levels (DN)
     - pivot below mean
     - correlation of P
     - s clamp
     - level error (DN)
   * - 1,900 and 2,100
     - 100
     - -0.69
     - 0
     - +0.50, -0.55
   * - 1,900 and 2,100
     - 150
     - -0.82
     - 104
     - +3.3, -3.3
   * - 1,900 and 2,100
     - 250
     - -0.92
     - 352
     - +92, +312
   * - 1,000 and 3,000
     - 1,000
     - -0.69
     - 0
     - -0.30, +0.21
   * - 1,000 and 3,000
     - 1,500
     - -0.82
     - 150
     - -1.4, +2.1

The pivot of a lane must therefore lie within about one standard deviation
of the spread of its raw levels from their mean. In offset-only mode u1 is 0
and the pivot does not matter.

Chained dies
------------

Each die gives the column 250 updates at lambda 0.99 with 10 DN noise, and
the reference of die D is the corrected output of die D-1 at the same
position. The sensor is ideal (unity gain, zero offset), so every change is
the fit's own.

.. list-table::
   :header-rows: 1

   * - levels (DN)
     - mode
     - gain after 1 / 10 / 100 / 300 dies
     - level error after 300 dies (DN)
   * - 2,000
     - offset only
     - 1 / 1 / 1 / 1
     - +3.9
   * - 1,000 and 3,000
     - offset only
     - 1 / 1 / 1 / 1
     - +3.9, +3.9
   * - 1,900 and 2,100
     - both
     - 0.994 / 0.944 / 0.506 / 0.127
     - +89, -86
   * - 1,000 and 3,000
     - both
     - 0.999 / 1.001 / 0.990 / 0.978
     - +24, -19
   * - 1,900 and 2,100, ``GLIM`` 0.95 to 1.05
     - both
     - 0.956 after 100, 0.952 after 300
     - +7.3, -2.4

The offset-only run at one level starts with p12 = 0.3, as left by earlier
updates of both parameters, and the gain still never moves. The level errors
of the offset-only runs are a random walk of the reference noise from die to
die. With both parameters the gain falls as in the known limitation above,
and the gain limits stop the fall at the lower limit.

Offset step after a flat run
----------------------------

x sits at the pivot with 2 DN noise for 5,000 updates at lambda 0.99. The
ceiling acts from about update 290 on (4,713 of the 5,000 updates). The raw
level then steps by 20 DN, and we count updates until the block mean of the
output error falls below a fraction of the step.

.. list-table::
   :header-rows: 1

   * - covariance hold
     - to 1/e
     - to 5%
   * - on
     - 110 (1/(1 - lambda) = 100)
     - 320 (300)
   * - off
     - not within 1,500
     - not within 1,500

Without the hold, p22 keeps falling like 1/n once the ceiling acts, and it
ended the run at 0.0003, a thirtieth of 1 - lambda.

Slow offset drift
-----------------

After 5,000 flat updates at lambda 0.999 in offset-only mode, the raw level
falls steadily for 20,000 updates with 1 DN noise. The table gives the mean
output error over the last quarter. The expected lag is the drift rate over
1 - lambda.

.. list-table::
   :header-rows: 1

   * - drift (DN per update)
     - expected lag (DN)
     - with dither
     - rounded to nearest
   * - 0.0005
     - 0.5
     - -0.77
     - -8.8
   * - 0.001
     - 1.0
     - -1.23
     - -12.9
   * - 0.002
     - 2.0
     - -2.28
     - -13.4

Rounded to nearest, an offset step below 1/64 DN is lost, so the offset
stalls until the lag reaches about 15 DN.

Revision B: skip rule and defect bit
====================================

Revision B makes the engine skip an update whose residual is far larger than
the recent residuals of its lane, and marks a column as a defect once it has
been skipped eight times in a row. Revision A's pins, macros, outline,
placement, lane pipeline and engine stages are kept. The new and changed
registers are given in the interface description, section "Revision B". With
``SKIP_MULT.EN`` clear and bits 31:27 of every coefficient word at 0,
revision B writes the same memory words as revision A.

Skip rule
---------

A decided update is one that meets every update condition of revision A,
the clip rule included, so it is exactly an update that revision A would write
back. For each decided update of lane k the engine compares the magnitude of
the integer residual with the running mean M of lane k:

.. code-block:: text

   r    = |32 y - S32|                      1/32 DN, 21 bits (the E1 residual)
   skip = SKIP_MULT.EN and settled and 4 r > MULT * M
                                            MULT = SKIP_MULT.MULT, 4 to 32

MULT counts quarters, so the threshold runs from 1 to 8 times the mean in
steps of 0.25. A residual equal to the threshold is accepted. The product and
the comparison are exact integers. A lane is settled except in the first
updates after a fill (section "Settling after a fill").

A skipped update changes nothing of the fit. Gain, offset and covariance keep
the values read, and only the skip field of the coefficient word is written.
The engine computes the update as usual and discards it at the write-back.

Running mean
------------

Each lane has a 22-bit unsigned accumulator A, which holds 64 times the mean
in 1/32 DN. Every decided update of a column whose defect bit is clear steps
it once:

.. code-block:: text

   a  = min(r, 65,535)
   A' = A - (A >> 6) + a                    >> truncates
   M  = A >> 6                              16 bits, 1/32 DN

The comparison uses A before the update's own step. A never overflows: with
A = 64q + s (s below 64) and a at most 65,535, A' = 63q + s + a, which is at
most 2^22 - 1 for q up to 65,535.

- Every decided update of a column without the defect bit steps the mean of
  its lane, skipped or accepted, and whether ``SKIP_MULT.EN`` is set or not.
  Updates of a column whose coefficient word has D set, candidates dropped by
  the clip rule and pixels that are not candidates leave it.
- After ``core_rst_n`` and while a fill runs, every A is held at its start
  value 2^22 - 1 (M = 65,535, 2,047.97 DN). At this value and a multiple of 1,
  only residuals above 2,047.97 DN are skipped.
- While the residuals are small, M falls by a factor e every 64 decided
  updates. From the start value it reaches a mean of 3 DN after about 420
  updates, within the lane's first served line.
- Below A = 64, M is 0. A zero residual is then accepted and every other one
  is skipped. With zero residuals A stops at a value below 64. A sensor's
  residuals always carry noise, so this needs a noise-free stimulus and is
  not met in use.

We let a skipped residual step the mean because a mean that left them out
could only fall. At a multiple of 1, or after a change that raises every
residual of a lane (illumination, focus), every column would then end as a
defect. The cost is that one outlier raises M by up to 1,024 (32 DN), which
decays with a time constant of 64 updates. A milder outlier in the next
hundred or so columns of the same line can then be accepted, so a weak defect
that follows a strong one that closely can stay hidden. A column already
marked as a defect leaves the mean for that reason, because it would otherwise
raise it on every line. A 1,000 DN defect would then hide a 20 DN outlier 30
columns after it at three times the mean, on every line.

Settling after a fill
---------------------

A fill writes covariance words, and usually coefficients, that the fit has
not seen yet. A column whose filled coefficients are far off would be skipped
from its first visit and never corrected, so the rule is off in each lane
until the fits have had time to settle:

- A fill clears the settling count of every lane. Each decided update of the
  lane counts, and the lane is not settled while the count is below 1,024.
  The 1,024th decided update after the fill is the last one that can't be
  skipped, and the count then stays at 1,024.
- An update decided while the lane settles is written like one with
  ``SKIP_MULT.EN`` clear, so it is accepted and clears the count of its
  column. It steps the mean as any other decided update.
- ``core_rst_n`` sets every count to 1,024, because a reset leaves the memory
  words and their fits as they were.

With windows that pass all 512 columns of a lane, settling gives every column
two accepted updates and the mean 16 of its time constants. Two updates bring
a column's residual close to its noise only if the fill's covariance is in
proportion to the error of the fill's coefficients. With a small covariance a
column that starts 100 DN off keeps most of that error after two updates and
can still be marked later. Software should therefore fill with a covariance
that matches how well it knows the coefficients, within the bound of 64 on
each diagonal element (section "Covariance word"), or leave ``SKIP_MULT.EN``
clear until ``MEAN_ABS`` and the columns have settled.

Skip field
----------

Bits 31:27 of the coefficient word hold the skip field: the defect bit D in
bit 31 and the consecutive-skip count C in bits 30:27. Each decided update
writes the field back as follows.

.. list-table::
   :header-rows: 1

   * - update
     - C written
     - D written
     - gain, offset and covariance
   * - accepted, D = 0
     - 0
     - 0
     - updated as in revision A
   * - accepted, D = 1
     - 0
     - 1
     - updated as in offset-only mode, so the gain is written back unchanged
   * - skipped
     - min(C + 1, 8)
     - 1 when the new C is 8, otherwise D
     - unchanged

- The eighth skip in a row of a column sets D in the same write-back. That
  write-back also counts in ``SKIPS.DEFECT`` of the lane and sets
  ``IRQ_STATUS.DEFECT``. A skip of a column whose D is already set counts
  only in ``SKIPS.SKIP``.
- C counts decided updates only. A candidate dropped by the clip rule, a pixel
  outside every window and a line in which the lane is not served leave C
  as it is, so a run is broken only by an accepted update.
- The engine never writes C above 8. A value of 9 to 15 loaded by software
  becomes 8 at the next skip, which also sets D.
- D is acted on whether the rule is enabled or not. With ``SKIP_MULT.EN``
  clear no update is skipped, so every decided update clears C.

While D is set the gain of the column is frozen. The engine updates the column
as in offset-only mode (u1 = 0, g written back unchanged), so the offset keeps
tracking through the one-parameter fit within ``OLIM``, the covariance follows
that fit, and the skip rule still applies. D stays set until software writes
the word.

The defect bit marks only columns that are decided. A column stuck at 0 or
4,095 fails the clip rule on every visit, so it is never decided, never
skipped and never marked. It shows in ``GUARD0.CLIP`` of its lane instead.

Each decided update reads the skip field of the word that the lane read when
the pixel arrived (t), and its own field is written from the write-back
register loaded at t+39. A lane whose lines are 37 pixels or shorter can
decide the same column again in one line of lane 0 that serves it, before
that write, and the second update then starts from the old count and defect
bit. The rule is exact only for longer lines, which the model's limit of 64
pixels already requires.

Counting
--------

- ``SKIPS.SKIP`` of a lane counts its skipped updates, and ``SKIPS.DEFECT``
  counts the write-backs that set a D that was clear.
- ``UPDATES`` counts accepted updates only, and the guard counters
  (``SCLAMP``, ``CEIL``, ``HOLD``, ``GSAT``, ``OSAT``) count only at accepted
  updates. ``GUARD0.CLIP`` is unchanged.
- ``WB_COUNT``, ``WB_FIRST`` and ``WB_LAST`` count every write-back, skipped
  ones included.
- The dither LFSR steps once per write-back, skipped ones included, so the
  dither of an accepted update does not depend on the threshold.

Reading and clearing a defect
-----------------------------

Software learns of a new defect from ``IRQ_STATUS.DEFECT`` (and ``irq`` when
``IRQ_ENABLE.DEFECT`` is set). ``SKIPS.DEFECT`` tells which lanes have new
defects, and a read of that lane's ``coef`` memory shows which columns have
bit 31 set. AXI reads of the memory are served while updates run.

``SKIPS`` has no atomic read and clear. A defect counted between software's
read of ``SKIPS`` and its write is lost to the counter, because the clear wins.
``IRQ_STATUS.DEFECT`` is set again by that defect, so software that scans the
``coef`` memory of every lane on each interrupt still finds every marked column.

To clear a defect, software does the following:

1. Clears ``CTRL.UPD_EN`` and waits until ``STATUS.ENGINE_BUSY`` reads 0.
2. Writes the coefficient word with bits 31:27 at 0 and the gain and offset
   it wants.
3. Writes 0x4 to ``IRQ_STATUS`` and any value to the lane's ``SKIPS``, which
   clears both of its fields.
4. Sets ``CTRL.UPD_EN`` again.

A cleared column is judged against the lane's mean from its next update on,
with no settling. Unless the written gain and offset already bring its residual
within the threshold, it is skipped again and marked again after eight visits.

Memory writes are refused with SLVERR while ``CTRL.UPD_EN`` is set or the
engine holds an update, as in revision A, because an update in flight would
otherwise write the old word back over the new one. A fill with ``FILL.COEF`` writes ``FILL_COEF`` whole, bits 31:27 included, so
it clears every count and defect or loads a chosen field. A fill without
``FILL.COEF`` keeps every count and defect bit.

Pipeline, write enable and latency
----------------------------------

The rule uses revision A's stages and adds none.

.. list-table::
   :header-rows: 1

   * - stage
     - revision B addition
   * - E0 (t+9)
     - D of the coefficient word that the lane read joins ``CTRL.OFS_ONLY``
       of the lane in the offset-mode bit, so a defective column is updated
       with u1 = 0
   * - E2 (t+11)
     - MULT * M - 4 r in carry-save form, from the E1 residual and M of the
       update's lane, registered with ``SKIP_MULT.EN`` and the settling state
       of that lane; A of the lane steps at the same edge unless the word
       read has D set, and the settling count counts
   * - E3 (t+12)
     - skip bit from the sign of the registered difference; the new skip
       field is formed from bits 31:27 of the word read and the skip bit
   * - E4 to E29
     - the skip bit and the new skip field travel with the update
   * - E24 to E28
     - at the limits, a skipped update takes the gain and offset read, with
       no saturation flags
   * - write-back (t+39)
     - coefficient word with the new skip field; covariance write enable;
       counter pulses, with ``UPDATES`` and the guards masked by the skip
       bit

The decision is a 6 x 16 bit product and a 24-bit comparison, split over E2,
the stage that revision A kept free for it, and E3. At E2 the mean of the
update's lane is selected by a lane decoded at E1, one AND-OR level, and
multiplied by MULT. The product stays in carry-save form, a row of full adders
folds -4r into it, and the two rows are registered. At E3 one carry chain
gives the sign of MULT * M - 4r, and the skip bit, the defect and the new
skip field follow from it. Beside the product at E2 run a 22-bit
add-subtract for the mean and the 11-bit settling counter. Each accumulator
closes a loop of one cycle, because the updates of a lane can arrive on
consecutive cycles.

Every input of the decision is taken at E2. The mean of the lane steps at the
edge that registers the update's difference, so the update of the next cycle
already meets the stepped mean at E2 while the earlier one finishes at E3 on
the mean from before its step. The skip bit is therefore the one that a
decision taken whole at E2 would give, and ``SKIP_MULT`` acts on the same
updates. The step of the mean never depends on the skip bit, so no bypass is
needed.

The write enable of the read-modify-write changes as follows. In revision A
every write-back writes both macros of its lane. In revision B the engine
sends a second enable with each write-back, the covariance write enable,
which is low for a skipped update. The port-0 arbiter then selects only the
coefficient macro, and the covariance word stays as it is. The coefficient
macro is written at every write-back, as before. Both enables leave the engine
from registers loaded at t+39 from a bit decided at E3, so the only logic
added between the engine and the eight macros is one AND gate in each arbiter,
ahead of the covariance chip-select staging register, and one on its
forwarding of the covariance read. A write-back returns its written word to a
same-address port-1 read of each macro that it writes. A skipped update leaves
the covariance macro alone, so a covariance read of that column in the same
cycle reads the macro.

The rule adds no latency. The decision's inputs are taken at t+11 and the
skip bit is registered at t+12. The words are written from the write-back
register loaded at t+39 as in revision A, and ``SKIPS``, ``UPDATES`` and
``IRQ_STATUS.DEFECT`` change at the edge after it. The lane uses the new word
from the next line on, and the skip field does not reach the lane's
arithmetic.

Resets and fills in a skip run
------------------------------

- ``core_rst_n`` alone. ``SKIP_MULT`` returns to 0x20, so the rule is off
  until software enables it again. Every A returns to its start value, and
  ``SKIPS``, ``IRQ_STATUS.DEFECT`` and ``IRQ_ENABLE`` to 0. The memories keep
  every C and D. An update in flight when the reset takes effect is either
  written or lost, and its coefficient word is written whole, so a column
  holds the count from before that update or the one after it. Settling after
  a fill ends. Once the rule is enabled again, the mean restarts from its start
  value, so an outlier decided in the lane's first few hundred updates after
  the reset is accepted and clears its column's count. Only a residual above
  2,047.97 DN, or one decided after the mean has fallen, continues a run.
- ``axi_rst_n`` alone. Nothing of the rule is on the AXI side. The engine goes
  on skipping, counting and setting defects, and ``SKIP_MULT`` and the
  counters are kept. ``irq`` is low while the AXI side is in reset and
  follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again after release, so a defect
  raised during the reset is still signalled.
- A fill can only start while ``CTRL.UPD_EN`` is clear and the engine is idle,
  so it never meets a decided update. It restarts every mean and the settling
  of every lane. It keeps each C and D unless ``FILL.COEF`` is set, in which
  case every field takes bits 31:27 of ``FILL_COEF``. Every column decided
  while its lane settles has its count cleared, so a loaded count lasts only
  in columns that the windows do not pass during settling.

The minimum reset lengths are those of revision A, because the new state is
set in one cycle.

Choice of the multiple
----------------------

For residuals of normal columns with a Gaussian distribution, the mean
absolute residual is 0.80 sigma. The table gives the chance p that one update
of a normal column is skipped, and the expected number of runs of eight,
(1 - p) p^8 per update, that mark a normal column as a defect. It is derived
from the Gaussian form, not from a run.

.. list-table::
   :header-rows: 1

   * - multiple
     - p
     - false defects per 10^9 updates
   * - 1
     - 0.42
     - 6.1 x 10^5
   * - 1.5
     - 0.23
     - 6.3 x 10^3
   * - 2
     - 0.11
     - 20
   * - 2.5
     - 0.046
     - 0.02
   * - 3
     - 0.017
     - 6 x 10^-6

At one update per cycle the engine makes 10^9 updates in 12.5 s. A multiple
of 2 then marks a normal column every second or so and 2.5 about once in ten
minutes. Real residuals have heavier tails than a Gaussian, so we expect the
usable multiples to start higher. ``MEAN_ABS`` gives the mean of each lane
before the rule is enabled.

The table holds only when every column that a lane's windows pass has the
same noise, because the lane has one mean. The windows of a lane must
therefore pass areas of one noise level. With windows at 1 and 5 DN in one
lane, the columns of the noisier area are skipped far more often than the
table gives, most of all just past the edge from the quieter area, where the
mean is still near the low level. They can then be marked at a multiple of 3
or more.

Model of revision B
-------------------

Revision B's model is revision A's with the model patch of the ECO applied.
``make revb-src`` applies it to a copy of the sources and ``make revb-model``
runs its tests there. They hold the rule as written here: the threshold at 1,
8 and a quarter step between, the mean at both ends of its range, the
counters of each lane, a run of eight, a run broken at seven, a defect on the
last column of a line, the frozen gain and the offset-only update that
follows, the interrupt, clearing by software, a fill and a core reset in a
run, the rule switched off, settling after a fill up to its last update, a
marked column that leaves the mean, stuck columns that are never decided, and
two noise levels in the windows of one lane. The generated testbench case
``defect`` exercises the rule on all four lanes. It writes every memory word
instead of filling, so that the rule acts from its first line, and revision
A's cases are unchanged.

Revision B's testbench is revision A's with the bench patch applied. It keeps
every revision A run. The four short cases of revision A run one after another
in the run ``cases``, with both resets between them. The runs ``defect``,
``skip_rule`` and ``skip_resets`` cover the rule. ``skip_rule`` holds the
threshold at 1, 8 and 3.25 times the mean, the counters of each lane, runs of
eight to a defect with the frozen gain and the interrupt, a run broken at
seven, clearing a defect, settling after a fill, loaded counts and the rule
switched off, and compares ``MEAN_ABS`` with the bench's own mean after every
step. ``skip_resets`` applies each reset alone, and both together, in the
middle of a skip run.
