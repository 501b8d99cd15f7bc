=========
Closure 6
=========

Closure 5 left both revisions routed to 0 markers but failing the sign-off
command on rtl, setup, slew and (revision B) clock-pin slew, and our own
clock-arrival check on the SRAM clock pins. This closure rebuilt both
revisions from synthesis with three changes made from closure 5's reports:
synthesis keeps every register bit, the clock tree stage places its capture
delay buffers at their registers and gives the SRAM pins a larger lead, and the
ECO stage repairs in rounds on the extraction of its own wiring.

Synthesis: register bits kept apart
===================================

Closure 5's rtl check left 72 registers of revision A (48 of B) unmatched,
all fed by ``exp2_q[9]`` of a float adder. The synthesis log names the step:

.. code-block:: text

   Removed top 1 bits (of 10) from FF cell colcal_fadd$colcal.u_engine.u_new11.$driver$exp2_q ($dff).

Word reduction (``wreduce`` in the coarse steps of ``synth``) saw that bit 9
of ``10'(signed'(exp_q)) + 10'sd1`` is a sign copy of bit 8 and dropped the
flop; on a small case the merge pass then folds two flops whose D inputs are
one net in the same way. The synthesis script now runs the coarse steps one
by one, marks every flop ``keep`` once enables and constant bits are settled,
runs word reduction on all other cells, and clears the mark after ``synth``
so that unread flops still go (9579a84). Revision A's netlist has 15 flops
more (the seven ``exp2_q[9]``, the four lanes' ``lane_sum[20]``, the
engine's ``gain_sum_q[18]``, ``offset_sum_q[18]``, ``lambda_setting_q[0]``
and ``valid_q[30]``) and 53,382 cells by unit against 53,423.

The rtl check alone (``signoff run --only rtl``) on the floorplan database
of each rebuilt revision, before placement went on:

.. code-block:: text

   revision A   PASS  rtl   7 of 7 items passed, 328 s
                note: not a full proof: 161 of 35461 compare points rest on
                20000 random cycles (u_lane0.l3_quad[0], ...)
   revision B   PASS  rtl   7 of 7 items passed, 356 s
                note: not a full proof: 162 of 36691 compare points rest on
                20000 random cycles

Clock tree
==========

- A capture delay buffer stands at the centre of the registers it drives.
  At the first register's place, one in revision B of closure 5
  (``capture_delay_011775``) drove a register 233 um away, at 209 ps of
  clock-pin slew at tt.
- The SRAM pin lead is 0.35 ns past the latest capture register at ss
  (``sram_clock_lead``), the capture registers' spread 0.15 ns
  (``capture_spread``), both in the flow settings. On closure 5's routed
  layouts the capture difference at ff was about 0.36 of that at ss, and
  the read-capture rule needs 0.10 to 0.11 ns of it at ff.

ECO stage in rounds
===================

Closure 5's ECO repaired on the extraction of the routed database and judged
every net it changed on estimates. A probe of the new stage on closure 5's
routed revision A (``route.odb`` of that closure) showed what is left after
one round on the extraction of the round's own wiring:

.. code-block:: text

   closure 5 revision A, probe    setup       hold      pins over a limit
   after round 1 (extraction)     -0.442 ns   +0.096    97
   after round 2 (extraction)     +0.038 ns   +0.053    92

The slew pins that the resizer never repaired are on nets held constant by
a tie cell: each ``clkbuf_1`` or ``buf_1`` behind a ``conb_1`` and an
inverter drives 10 to 17 pins at 1.2 to 1.4 ns. The resizer skips them, as
they carry no timing. Synthesis keeps the hierarchy until mapping, so a
constant that a unit receives from its parent is not propagated into the
unit's logic: revision A's netlist has one tie-low net on 289 input pins
(xnor2, nand2, maj3 and others). The stage now:

- pads or sheds SRAM clock delay cells on the extraction, in every round:
  a pin more than 0.52 ns (late edge to late edge) after its capture
  registers' mean loses the delay cell next to it where the 0.35 ns lead
  allows; a pin short of the lead gets a clkbuf_2 (about 0.21 ns at ss)
  while it stays within 0.50 ns of the mean. A cell is taken out by moving
  the pin to the cell's input net: ``remove_buffers`` stopped with GRT-0703
  in the router's incremental mode;
- steps up the driver of each net still over a slew or capacitance limit
  (slew mend), up to three sizes, clock nets aside;
- splits a long net that no size clears by a buf_8 halfway between the
  driver and the centre of its loads;
- repairs setup to a 0.10 ns margin from round 2 on;
- runs round 3 only if round 2's extraction still shows a miss.

Rebuild through the stages
==========================

``make`` from synthesis in empty build folders at 9579a84 to routing, then
the ECO stage; revision B in a build folder of its own on revision A's grid
database.

.. code-block:: text

                        revision A                  revision B
   synthesis            54,032 cells                56,440 cells
   placement            -0.340 ns, 44%              -0.314 ns, 44%
   clock tree           -0.550 / hold +0.050 ns     -0.866 / +0.038 ns
                        646 clock-pin buffers,      356, 130 SRAM delay
                        115 SRAM delay cells        cells
   global routing       0 overflow; -0.147 /        0 overflow; -1.065 /
                        +0.050 ns after repair      +0.050 ns after repair
   global routing       -0.024 / +0.032 ns,         -0.856 / -0.011 ns,
   repair               0 overflow                  0 overflow
   routing              42,138 markers in round 1,  46,992 in round 1, 0
                        0 after 10 rounds           after 13 rounds

ECO runs
========

The ECO stage ran four times on the same routed databases as it was
mended; each run starts again from ``route.odb``. Figures are the stage's
own extraction (OpenRCX, max and min rules), before each round's repair.

.. code-block:: text

   run, commit        revision A                     revision B
   before the ECO     +0.189 / hold -0.023 ns        -0.210 / -0.014 ns
   ECO 1, 485801a     after round 1 +0.186 / +0.083,  after round 1 -0.397 /
   (two rounds)       16 pins over a limit;           +0.094; after round 2
                      after round 2 (judged by a      (judged by a probe
                      probe extraction) +0.186 /      extraction) -0.302 /
                      +0.083, 16 pins                 +0.094, 19 pins
   ECO 2, f2f5c7c     after round 2 +0.183 / -0.015,  round 2 as in ECO 1,
   (rounds 2, 3)      0 pins; round 3 mended hold     -0.302 ns; round 3
                                                      claimed +0.098 ns
   ECO 3, 1a7c200     not run on revision A           stopped for ECO 4
   ECO 4, 9a337bf     stopped for ECO 5               after round 2 -0.053 /
                                                      +0.078 ns (useful skew
                                                      on 4 endpoints)
   ECO 5, c8c3d45     the final stage, below          the final stage, below

- The first start of the stage (d8562ff) stopped removing SRAM delay cells
  after its first insertion (GRT-0703 from ``remove_buffers`` in the router's
  incremental mode). It was stopped, and ECO 1 started again with the pin
  moved to the cell's input net instead (485801a).
- In ECO 1 the resizer repaired 24 nets for slew in round 2 but inserted no
  buffer: it only resizes routed nets. The 16 pins left were long nets behind
  a wire buffer or flop at its largest size. ECO 2 splits such nets; its
  round 2 extraction has none over a limit.
- In revision B the resizer's setup repair reads better in its own session
  than on the next extraction: round 2 of ECO 1 reached +0.076 ns in the
  session and -0.302 ns extracted. The path is the coefficient read into lane
  0's gain multiplier, ``u_coef0.rd_data[2]`` to
  ``u_lane0.u_gainmul.low_q[20]``, whose launch clock arrives at 9.294 ns
  and capture clock at 8.256 ns at ss: lane 0's gated branch
  (``u_lane0.u_gate``) is 1.04 ns ahead of the coefficient capture register.
  ECO 3 adds useful skew: a register short of setup on the extraction gets up
  to two clkbuf_2 ahead of its clock pin, where the paths it launches and its
  own hold have 0.2 ns per cell and 0.2 ns of margin. On ECO 1's final
  database and the probe extraction, this step put 5 cells on the 4 failing
  endpoints and took the worst slack from -0.302 to -0.026 ns in the session.
- Revision A's first whole sign-off (ECO 2's database) failed capacitance on
  one pin, ``u_coef0.u_macro/dout0[8]``, 27.58 fF at ss against the macro's
  27.56, which the stage's own extraction had under the limit. ECO 4 gives a
  read-data net over 90% of the limit a buf_8 at the pin: on ECO 2's final
  database with the sign-off extraction, 11 nets of revision A.
- Revision A's first whole sign-off also failed clock-pin slew at tt: 169.5
  ps against 150 on 19 pins, all behind two capture delay buffers
  (``capture_delay_110995`` drives 10 registers over 175 um). ECO 5 sizes up
  the clock buffer of a register clock pin over 0.19 ns at ss; on ECO 2's
  final database these were the two capture delay buffers and one clkbuf_16,
  and the tt extraction of that sign-off has no clock pin over 150 ps other
  than those 19.

ECO 5, the final stage
----------------------

Each revision's ECO stage at c8c3d45, from its routed database
(``make eco``; revision B ``make revb-eco``), in a copy of the build folder
with the same stamps:

.. code-block:: text

                          revision A                 revision B
   before the ECO         +0.189 / hold -0.023 ns    -0.210 / -0.014 ns
   round 1                3 clock buffers sized;     2 clock buffers sized;
                          SRAM pins: 11 delay cells  7 removed, 2 added;
                          removed, 1 added; 11 SRAM  7 SRAM output buffers;
                          output buffers; 17 size    8 size steps; 404 hold
                          steps; 522 hold buffers;   buffers; 948 nets
                          1,116 nets touched         touched
   after round 1          +0.186 / +0.083 ns         -0.388 / +0.094 ns
   round 2                1 SRAM output buffer; 5    useful skew: 6 clkbuf_2
                          long nets split            on 4 endpoints; 1 SRAM
                                                     output buffer
   after round 2          +0.184 / -0.015 ns,        -0.056 / +0.079 ns
                          0 pins over a limit
   round 3                1 hold buffer              useful skew: 1 clkbuf_2
                                                     (high_q[19], -0.056 ns)
   routing                0 markers; 1 antenna net   0 markers, 0 antenna
                          left in the stage's check  nets

Revision A's ECO 5 differs from ECO 2 by the clock buffer sizing and the
SRAM output buffers; useful skew found no endpoint short of setup in either
later round.

Sign-off
========

Both revisions' whole sign-off command ran at c8c3d45 from the checkout
(``signoff run signoff/colcal.toml -j 8 --record``, and the same for
``colcal_revb.toml`` with ``-D revb=build/revb``), with the rows of the
command's checks taken out of signoff/pending first. Each GDS was streamed by
``make`` from its final DEF.

.. code-block:: text

   SIGNOFF FAIL colcal (not signed off): 28 passed; failed: antenna;
     not applicable: frozen, rebuilt, levels, faults, record

Revision A's figures (``report.json`` of that run):

.. code-block:: text

   setup  func ss  +0.184 ns  u_regs.fill_busy to _72883_/GATE
          func tt  +2.426 ns, ff +2.993 ns
   hold   func ss  +0.305 ns, tt +0.117 ns, ff +0.083 ns
          (u_engine.lambda_q[16] to u_engine.cov_q[21][5]/SCD)
   slew   0 pins over at ss, tt and ff; worst u_cov0.u_macro/wmask0[2]
          0.909 ns at ss (a listed macro pin held to the SDC's 1 ns)
   clock-pin slew at tt  122.6 ps worst, 0 of 11,579 over 150
   antenna  net9644 on met1 at output517/A, ratio 760.17 against 400
   rtl, equiv, DRC, LVS, routing, IR, power, gatesim, crossings  pass
   mutants  pass; survivors 10, 20, 23 (all) and 96, 111 (control) listed

The record check was not applicable, since ``--record`` wrote the run's
figures to runs/signoff.csv; as the run failed, that file is not committed.

The antenna net: ``wire9740`` (clkbuf_8) drives ``output516`` beside it and
``output517`` 280 um east along the south edge. The met1 piece at
``output517/A`` has a side-area ratio of 760 against 400. The ECO stage's
antenna rounds added diodes on the net (``ANTENNA_5382`` and others near
``output517``) without changing the ratio of that piece, and its own check
ended with this one net; ECO 1 had left it too, ECO 2 had not.

.. code-block:: text

   SIGNOFF FAIL colcal_revb (not signed off): 29 passed; failed: electrical;
     not applicable: rebuilt, levels, faults, record

Revision B's figures:

.. code-block:: text

   setup  func ss  +0.012 ns  u_coef0.rd_data[2] to u_lane0.u_gainmul.low_q[20]
          (closure 5: -0.058 ns)
   hold   func ss  +0.335 ns, tt +0.138 ns, ff +0.077 ns
   slew   4 pins over 1 ns at ss (ANTENNA_5514/DIODE and u_lane3.l2_pixel[5]/D,
          1.136 ns), none at tt or ff; capacitance clean
   clock-pin slew at tt  118.9 ps worst, 0 of 11,992 over 150
   frozen (pins, pin order, outline against revision A's final database),
   antenna, rtl, equiv, DRC, LVS, routing, IR, power, gatesim  pass

The slew pins are on nets that the ECO stage's third round rerouted (23
nets) after its last extraction; no round judged that wiring. The lane 0
path that decided revision B's setup through closure 6 passes by 0.012 ns
after useful skew put 7 clkbuf_2 cells ahead of the clock pins of
``u_lane0.u_gainmul.low_q[18..20]``, ``high_q[19]`` and
``u_regs.br_rdata[15]`` (6 in round 2, 1 in round 3). The defect
decision's slacks were not read on this extraction.

Our own checks
==============

On both final databases (``make`` targets from the checkout):

.. code-block:: text

   check                        revision A               revision B
   scan shift                   16 of 16 chains          16 of 16 chains
   four-state simulation        pass                     pass
   utilization                  45.37%                   45.93%
   floorplan check (final)      pass                     FAIL read_address:
                                                         hold16146 35.6 um
                                                         from its pin (30)
   revision comparison                                   pass (die, pins,
                                                         macros)
   LEF comparison                                        identical
   views                        make views, 4 min 20 s   make revb-views
   clock arrival (sign-off      ss, tt pass; ff FAIL     ss, tt pass; ff FAIL
   extraction)                  u_cov0 dout1 -0.003 ns,  u_cov0 dout1 -0.032,
                                u_cov1 dout1 -0.026 ns   u_cov1 dout1 -0.033

In closure 5 clock arrival failed 5 items of revision A (to -0.109 ns) and
16 of revision B (to -0.205 ns). The pins left are those whose clk1 stops
short of the 0.35 ns lead, held by the 0.5 ns bound on their capture
registers' mean: in ECO 2 of revision A, ``u_cov1.u_macro/clk1`` stood
0.304 ns after its latest capture register at ss, and a clkbuf_2 more would
have put it 0.53 ns after their mean.

Not run
=======

- A further ECO round for revision A's antenna net and revision B's 4 slew
  pins; the next change is a buffer of its own beside ``output517`` and an
  extraction after the last round that reroutes.
- A change to the capture registers' spread, which would let the two cov
  ports reach the lead at ff.
- ``make signoff`` as one command from an empty build folder: the stages ran
  by ``make`` from synthesis in empty build folders, and the ECO stage of
  c8c3d45 ran by ``make eco`` and ``make revb-eco`` in copies of those folders
  (revision A's own copy was made to run the ECO again at the committed
  script). The wall time from synthesis to both sign-offs was about 4 h 40
  min with the ECO mended four times on the way; a clean run was not timed.
- The defect decision's slacks of revision B on this extraction.
- The views were built; only their LEF was compared and their contents were
  not read.

The routed layouts are runs/routed_closure_6.png (revision A) and
runs/routed_closure_6_revb.png (revision B).

After the sign-off
==================

A reading of the change after the runs shared two copies of one loop in the
ECO stage (the nets behind the pins over a limit, in the slew mend and the
long-net split) as one procedure, and replaced the clock buffer step's
next-size expression by a table lookup. Their output on saved databases is
unchanged: on revision A's routed database with its round 1 extraction the
slew mend made 18 size steps with 24 pins left and the split 7 buffers, and
on ECO 2's final database with that sign-off's extraction the clock buffer
step sized 2 of 3 drivers and left the clkbuf_16, as before the change. The
ECO stage was not run again, so closure 6's figures name c8c3d45, and a make
in closure 6's build folders would run the ECO stage again, since its script's
content changed.

Left as found: the ECO stage's ``capture_registers`` repeats the clock tree
stage's, with delay cells followed too, since hold repair may put them on
read data. Sharing it would mean changing flow/session.tcl, which every stage
hashes, so every stage would run again.
