==========
Closure 10
==========

Release 1.1 changes the clock tree of both revisions and keeps the RTL, pins,
outline, macros and power grid of 1.0. The clock tree stage builds the
planned tree of the specification (section "Clock tree"), whose probes are
in runs/clock_tree_5.rst, and the scan stage no longer follows the
checkout's path. This closure ran ``make -k -j2 signoff
SIGNOFF_ARGS=--record`` from an empty build folder at 2bb2ff7, found one
port-skew miss in revision A, added a step to the ECO stage (40d8b34) and
ran ``make -k -j2 signoff SIGNOFF_ARGS=--record`` again at 40d8b34 in the
same build folder, where only the ECO stage onward had new inputs. Revision
A's final database was also built in a second clone at a path of another
length, at both commits.

Repeatability
=============

A rebuild of 7a47675 (release 1.0) in a clone at a path of another length
gave other figures than closure 9 and failed the record check on revision B
(README, release 1.0). The stage outputs of two clones at paths of
different lengths were compared: synthesis, floorplan, power grid and
placement matched, and the scan database was the first to differ. The 17
instances that the scan stage creates after it removes its unused tie cells
(the 16 ``scan_in_buffer_*`` and ``scan_en_buffer``) had their database ids
in another order, while names, masters, places, nets and the DEF text were
the same. The stage destroyed the tie cells in the order of their handles,
and the buffers took over the freed ids in the reverse order. A handle is a
memory address written low byte first, so its string order follows the
length of every string that the process allocated before, paths and the
environment included; with one unused environment variable lengthened from
1 to 40 characters the order of those cells changed. Seeded with closure 9's
scan database, a clone at a longer path repeated every later database of
closure 9 byte for byte, and the changed ids alone moved detailed routing
from its first iteration (42,529 against 42,534 violations).

The stage now destroys the cells in name order (4299e85). In this closure's
two clones (checkout paths of 10 and 46 characters, build folders of 22 and 58), the
databases and netlists of revision A were compared with ``cmp`` stage by
stage, from the synthesised netlist to ``final.odb``, ``final.def`` and
``final.v``, and every one was byte-identical, at 2bb2ff7 and again at
40d8b34 (the second clone rebuilt only the ECO stage at 40d8b34, as the first did). Revision B was built in the first clone only.

The planned tree in the build
=============================

.. code-block:: text

   revision A (2bb2ff7)
   clock gate clones: 90
   root buffers taken out below free registers' inverters: 41
   gates joined the tap where the builder put them: 24
   branches: 220 buffers ahead of their roots in 3 rounds toward 3.340 ns at ss
   clock pins over 0.18 ns of slew at ss: 469, each given a buffer
   SRAM pins: 85 delay cells
   axi_clk aligned by 10 buffers: mean arrival at ss 3.361 ns, core_clk 3.297 ns
   [INFO RSZ-0032] Inserted 594 hold buffers.
   worst slack max -0.006
   worst slack min 0.025

   revision B (2bb2ff7)
   clock gate clones: 91
   gates joined the tap where the builder put them: 19
   branches: 255 buffers ahead of their roots in 2 rounds toward 3.375 ns at ss
   clock pins over 0.18 ns of slew at ss: 380, each given a buffer
   SRAM pins: 86 delay cells
   [INFO RSZ-0032] Inserted 715 hold buffers.
   worst slack max -0.107
   worst slack min 0.048

Global routing ended with no overflow in either revision (met2 at 25.7 and
27.0%, met3 at 22.0 and 24.4%), and detailed routing with no violation. The
ECO stage met setup, hold, slew, capacitance and antennas on the extraction
of its second round in both revisions, with no read-capture step in
revision A and one (``u_coef2`` dout0, its last delay cell from clkbuf_2 to
clkbuf_1) in revision B.

First sign-off, at 2bb2ff7
==========================

Revision B passed the whole command (SIGNOFF PASS, 30 passed) and every one
of our own checks. Revision A passed every check of the command but one:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 929 s
         fail port_skew/func/ss_100C_1v60/core_clk: 0.59168 ns (at most 0.5),
         u_engine.wb_addr[0]/CLK at 3.767, mean 3.175; 1 of 197 port registers over

``u_engine.wb_addr[0]`` is the last flop of scan chain 6 and drives
``scan_out[6]`` through two buffers, so it counts as a port register. It sits
behind an engine clone whose net the tree builder split into a register tree
and a gate tree, which put one ``clkbuf_16`` more (``clkbuf_regs_1_``, 0.30 ns
at ss) ahead of its registers:

.. code-block:: text

   clock_tap_4_1/Y (clkinv_16)                                 2.389
   u_engine.u_clkgate.u_cell_clone_4111/GCLK (sdlclkp_4)       2.948
   clkbuf_regs_1_/X (clkbuf_16)                                3.250
   clkbuf_0_u_engine.u_clkgate.u_cell_clone_4111_clk_regs/X    3.622
   clkbuf_3_5__f_u_engine.u_clkgate.u_cell_clone_4111_clk_regs/X 3.953
   u_engine.wb_addr[0]/CLK                                     3.955

Revision B's port skew was 0.491 ns, inside the limit but worse than 1.0's
0.424 ns. Because make stops the later checks of a revision whose sign-off
target failed, revision A's clock-arrival check did not run in this sign-off.

The ECO step (40d8b34)
======================

The ECO stage now takes every register within two cells of a port (the scan
ports' within buffers), reads its clock arrival at ss before its first
round, and moves the clock pin of each register more than 0.4 ns after their
mean up its own branch, one buffer at a time, until it is within 0.4 ns;
gates and the planned tree's inverters end the climb. Its set has 278
registers, the command's 197, so the means differ a little.

.. code-block:: text

   revision A
   port skew: u_axi.s_axi_awready$_SDFF_PN0_ 0.467 ns after the mean of 278 port registers at ss, 1 levels up, now 0.192
   port skew: u_axi.s_axi_bresp\[0\] 0.457 ns after the mean of 278 port registers at ss, 1 levels up, now 0.189
   port skew: u_axi.s_axi_rdata\[27\] 0.459 ns after the mean of 278 port registers at ss, 1 levels up, now 0.190
   port skew: u_axi.s_axi_rdata\[28\] 0.463 ns after the mean of 278 port registers at ss, 1 levels up, now 0.190
   port skew: u_axi_rst.sync_q\[0\] 0.458 ns after the mean of 278 port registers at ss, 1 levels up, now 0.189
   port skew: u_engine.wb_addr\[0\] 0.648 ns after the mean of 278 port registers at ss, 1 levels up, now 0.320
   port skew round_1: 6 registers moved up their branch
   worst slack max 0.391
   worst slack min 0.099
   round 3 not needed: setup, hold, slew, capacitance and antennas are met on the extraction of round_2

   revision B: seven registers moved one level up, five in the AXI slave
   and the first flops of the two reset synchronisers

Second sign-off, at 40d8b34
===========================

Revision A passed the whole command (SIGNOFF PASS, 29 passed), with port
skew 0.307 ns at ss (``u_engine.gain_saturated_q[28]``), setup +0.391 ns and
hold +0.099 ns at ff. Its clock-pin slew at tt is 148.0 ps, at
``u_engine.wb_addr[0]``, the register that the step moved onto a level net.
Our own checks pass on revision A: scan shift (16 of 16 chains), four-state
simulation, utilization (44.87%), the floorplan check, and clock arrival at
ss, tt and ff on the sign-off extraction, whose worst read-capture margin at
ff is +0.060 ns (``u_coef0`` dout0, an estimate from the typical-only
model).

Revision B passed every check of the command but one (SIGNOFF FAIL, 29
passed):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 781 s
         fail slew/func/tt_025C_1v80: 177.37 ps (at most 150), u_core_rst.sync_q[0]/CLK; 1 of 11992 pins over

The step had moved that register's clock pin one level up its branch
(0.408 ns after the mean of its own set), onto the net of the tree buffer
``clkbuf_1_1__f_clock_free_3000_net``, whose far end the pin now is. The
round-2 clock-pin slew mend found that driver over the limit but could not
size it up, since it is already a ``clkbuf_16``
(``left: ... clkbuf_1_1__f_clock_free_3000_net (sky130_fd_sc_hd__clkbuf_16)``).
Revision A's moved register, ``u_engine.wb_addr[0]``, is in the same state
at 148.0 ps, just inside the limit. A buffer beside a moved pin, as the
clock tree stage gives each slow clock pin, is the fix; it was not written.
The step's own set of port registers (278) is not the command's (197 to
200), so it moved registers that the command did not count as late and left
revision B's worst, ``u_engine.a1_carry_q[10][18]``. Its port skew is 0.492 ns and its worst read-capture
margin at ff +0.036 ns (``u_coef0`` dout0), both within their limits and
both worse than 1.0's 0.424 and +0.060 ns. Make skips revision B's
clock-arrival check when its sign-off fails, so that check was run by hand
afterwards (``make revb-clock-arrival-final``) and passes at ss, tt and ff.
Its scan shift, four-state simulation, utilization (45.42%), floorplan check,
the revision compare and the LEF compare pass; its LEF, like revision A's,
is byte-identical to closure 9's.

The first make of this run at 40d8b34 kept revision A's GDS from 2bb2ff7,
because the GDS rule read the DEF's date from before the ECO stage, and that
sign-off failed LVS (757 shapes of the database missing from the GDS, 17
cells differing). It was stopped; a28cacf names the database as a
prerequisite of the GDS, and the sign-offs above ran at a28cacf.

What was not run or is open
===========================

- Revision B's clock-pin slew at tt (pending row): a moved clock pin needs a
  buffer beside it. Not written or built.
- Clock power is 26% below 1.0's in revision A, against a target of a third
  (pending row, runs/clock_tree_5.rst).
- Revision B's clock-arrival check on its sign-off extraction was run by hand
  after the make, since make skips it when that revision's sign-off fails.
- Revision B was built in one clone only; its repeatability across checkout
  paths rests on revision A's and on the shared flow.
- The record check was not exercised: both sign-offs wrote runs/signoff.csv
  with ``--record``.
