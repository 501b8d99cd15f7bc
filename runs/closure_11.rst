==========
Closure 11
==========

Closure 11 lays out both revisions again after the port-0 mend of the SRAM
wrappers (specification, section "Memories"). It keeps the outline, pins,
macros, grid and planned clock tree of closure 10. Three things changed
ahead of the layout:

- ``colcal_memport`` and ``colcal_sram``. Write-backs and fills go in their
  own cycle, and a port-1 read of the address being written is not made at
  the macro but returns the written word. An AXI write waits at most one
  cycle. An AXI read that has waited 1,024 cycles stops its lane's updates.
  Each wrapper gains a 32-bit forwarded-word register and a 32-bit
  forwarded-data register, and synthesis gave 54,093 cells in revision A
  against closure 10's 53,374.
- The SRAM address and write-mask pins are held to 0.5 ns in the flow's
  run-time copy of the Liberty, in place of the kit's 40 ps. The sign-off
  configuration held them to the SDC's 1.0 ns.
- The ECO stage gives a register clock pin over 0.19 ns at ss a ``clkbuf_4``
  of its own when its ``clkbuf_16`` driver can't grow (closure 10's revision
  B miss).

The first build ran ``make -k -j2 signoff SIGNOFF_ARGS=--record`` from an
empty build folder. At d258485 it stopped at the clock tree stage with
``Error: cts.tcl, 41 u_coef0 dout1 reaches 0 capture registers``, because
the forwarded word was muxed ahead of the capture register. 7808d9f moved
the mux behind the capture registers, and the build ran again from an empty
folder.

First build, at 7808d9f
=======================

.. code-block:: text

   revision A, clock tree stage
   clock gate clones: 88
   branches: 232 buffers ahead of their roots in 3 rounds toward 3.356 ns at ss
   clock pins over 0.18 ns of slew at ss: 412, each given a buffer
   SRAM pins: 83 delay cells
   [INFO RSZ-0032] Inserted 485 hold buffers.

   revision B, clock tree stage
   clock gate clones: 84
   branches: 254 buffers ahead of their roots in 2 rounds toward 3.372 ns at ss
   clock pins over 0.18 ns of slew at ss: 786, each given a buffer
   SRAM pins: 85 delay cells
   [INFO RSZ-0032] Inserted 531 hold buffers.

Global routing ended with no overflow in either revision (revision A:
met1 37.8%, met2 26.0%, met3 21.4%), and detailed routing with no violation.
At placement on estimates the SRAM address and mask pins were at most
0.404 ns at ss (``u_cov2`` wmask0[3]).

The first sign-off of revision A gave ``SIGNOFF FAIL colcal: 27 passed;
failed: mutants, clocks``. Revision B's sign-off was killed by the kernel
for memory (11.9 GB resident, with revision A's sign-off and two other jobs
running), after these failures had printed:

.. code-block:: text

   A  fail port_skew/func/ss_100C_1v60/core_clk: 0.51037 ns (at most 0.5), u_engine.e_q[6][3]/CLK at 3.697, mean 3.187; 1 of 200 port registers over
   A  fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   B  fail slew/func/ss_100C_1v60: 4 pins over; worst u_cov3.u_macro/din0[28] 1.116 ns (at most 1), u_cov3.u_macro/din0[30] 1.082 ns (at most 1)

The three causes, and what changed:

- **Port skew.** The ECO stage's port-skew step judged its own set of
  registers within two cells of a port, 280 of both clocks against one mean.
  The command judges the registers that the functional mode times from an
  input or into an output port, through any logic, per clock (200 on
  ``core_clk``). ``u_engine.e_q[6][3]`` is the last flop of a scan chain,
  which the step had not counted. Since 725e511 the step collects the
  command's set, per clock, and found 200 and 97 registers, the same 200 as
  the command.
- **Mutants.** The bench of 7808d9f did not yet hold the port-0 tests. With
  the seven tests of f8645c5 and 512409f the command's mutant check passes:
  control 15 of 20, all 28 of 30.
- **din0 slew.** The port-0 staging registers of ``u_cov3`` sat north of the
  macro, whose data pins face south. The ECO's long-net split placed its
  buffer halfway between the driver and the macro's origin, which lay
  inside the macro, and legalizing moved it onto the north face. Each such
  buffer still drove about 1 mm of wire round the macro (0.279 pF and
  1.95 kOhm on ``round_4_split_114005``). Since 91d50e3 a macro load counts
  at its pin, and a halfway point inside a macro goes to the nearer side
  face when driver and loads lie beyond opposite faces.

ECO again, at 91d50e3 and 065e427
=================================

The ECO stage ran again for both revisions from closure 11's routed
databases, in a copy of the build folder. Revision A's ECO met setup, hold,
slew, capacitance and antennas on the extraction of round 3 (u_engine's
late register moved one level up, 0.660 to 0.382 ns after its mean on the
stage's view). Revision B's round 4 crashed in the resizer's setup repair
with setup met on the round-3 extraction and one pin of slew left:

.. code-block:: text

   after round_3, on extracted parasitics:
   worst slack max 0.194
   u_cov3.u_macro/din0[24]                 1.00    1.00   -0.00 (VIOLATED)
   26# rsz::Resizer::stitchTrees(...)
   29# rsz::UnbufferMove::doMove(sta::Path const*, float)
   Segmentation fault

Since 065e427 round 4, the last, repairs setup and hold only where the
extraction before it misses them. Revision A's ECO reached no round 4, so
its final database from 91d50e3 stands for 065e427 and was not built again
(``make -o build/colcal/stamps/eco``). Revision B's ECO ran again at
065e427. The bench patch and documents had changed since the routed
databases were built, which changes revision B's source stamp, so these
makes also held revision B's synthesis stamp (``-o
build/revb/stamps/synth``); its patched RTL is the same as at 7808d9f.

Sign-off of the final databases
===============================

.. code-block:: text

   revision A (ECO at 91d50e3, sign-off at 065e427)
   misses after round_3: none
   round 4 not needed: setup, hold, slew, capacitance and antennas are met on the extraction of round_3
   SIGNOFF PASS colcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   port_skew/func/ss_100C_1v60/core_clk: 0.23983 ns (at most 0.5), u_engine.cov_q[25][18]/CLK at 3.427, mean 3.187
   slew/func/tt_025C_1v80: 119.05 ps (at most 150), u_lane2.l3_column[5]/CLK; 0 of 11955 pins over
   mutants: all 93.3 %, control 75 %
   SRAM address and mask pins: worst 0.344 ns at ss, 0.211 ns at tt, 0.154 ns at ff (u_coef2.u_macro/addr1[5])
   clock arrival: PASS at ss, tt and ff; least read-capture margin +0.055 ns at ff (u_coef2 dout1)
   crossing paths: axi_clk may arrive up to 0.114 ns after core_clk and up to 0.133 ns before it at ff_n40C_1v95

.. code-block:: text

   revision B (ECO at 065e427, sign-off at 065e427)
   misses after round_3: slew or capacitance
   misses after round_4: setup
   ECO: round 4 was the last, and misses remain
   SIGNOFF FAIL colcal_revb (not signed off): 29 passed; failed: clocks
   fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row colcal_revb:clocks:slew/*/tt_025C_1v80: remove the row
   second run: SIGNOFF PASS colcal_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   port_skew/func/ss_100C_1v60/core_clk: 0.21948 ns (at most 0.5), u_engine.u_r.first_sum_q[9]/CLK at 3.024, mean 3.243
   slew/func/tt_025C_1v80: 114.4 ps (at most 150), u_memport3.coef_rdata_q[7]/CLK; 0 of 12364 pins over
   setup +0.193482 ns, hold +0.096615 ns at ff; mutants: all 93.3 %, control 70 %
   SRAM address and mask pins: worst 0.361 ns at ss (u_cov3.u_macro/addr1[5]), 0.224 ns at tt, 0.160 ns at ff
   clock arrival: PASS at ss, tt and ff; least read-capture margin +0.033 ns at ff (u_coef3 dout0)
   crossing paths: axi_clk may arrive up to 0.108 ns after core_clk and up to 0.109 ns before it at ff_n40C_1v95

The ECO of revision B reported a setup miss of -2.590 ns on its own reading
of the round-4 extraction, after the resizer's design repair of that round
had stopped on RSZ-0074 (no tree from the global routes of one net). A fresh
session on the final database with the same extraction read +0.194 ns, and
the sign-off command read +0.193 ns. The cause of the ECO session's figure
was not found. Revision B's first sign-off failed only the check that each
pending row still has a failure under it: closure 10's row for revision B's
clock-pin slew. The row was removed and the command ran again on the same
database.


.. list-table::
   :header-rows: 1

   * - figure
     - closure 10, A / B
     - closure 11, A / B
   * - setup at ss
     - +0.391 / +0.085 ns
     - +0.137 / +0.193 ns
   * - hold at ff
     - +0.099 / +0.075 ns
     - +0.088 / +0.097 ns
   * - port skew at ss, ``core_clk``
     - 0.307 / 0.492 ns
     - 0.240 / 0.219 ns
   * - clock-pin slew at tt
     - 148.0 / 177.4 ps
     - 119.05 / 114.4 ps
   * - worst SRAM address or mask pin slew at ss
     - not read (closure 9: 0.866 ns)
     - 0.344 / 0.361 ns
   * - clock power
     - 20.03 / 21.40 mW
     - 21.04 / 22.06 mW
   * - total power
     - 91.84 / 94.13 mW
     - 93.25 / 95.20 mW
   * - hold buffers, final database
     - 963 / 1,153
     - 860 / 935
   * - SRAM delay cells
     - 82 / 81
     - 76 / 79

Revision A's clock power is 1 mW above closure 10's. Each SRAM wrapper now
has 64 forwarding registers and four control flops, and the arbiters lost
their held write-back entries; how much of the change comes from these was
not analysed.
