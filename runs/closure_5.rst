=========
Closure 5
=========

Closure 4 missed setup by 3.7 ns behind nets that the global router sent
round the lower macro row. This closure cut the number of nets that cross the
rows, first by placement alone, which failed at global routing, then by
moving the rows out. Threads are pinned at 8; slack is at ss with 5% OCV and
375 ps uncertainty, hold at ff unless named. Figures on SRAM paths are
estimates from the macro's typical-only model.

What crossed the lower row
==========================

Read on closure 4's global placement (``place_global.odb``, a query of this
record): of the cells, by the name of the module that their registers carry,
the register file had 35,200 um2 south of the lower row and 4,300 um2
between the rows, and the engine 15,700 um2 south of it. The register file
sat by the AXI slave, and every setting crossed the row to the lanes and the
engine that read it. Band B between the rows was 618 um tall, 2.03 mm2, for
about 0.9 of the 0.95 mm2 of placed cells that belong there; at a target
density of 0.30 it held 0.61 mm2, and the rest went to the outer bands.

``scripts/row_crossings.tcl`` now also counts, before any route exists, the
nets with pins on both sides of each row:

.. code-block:: text

   closure 4, global placement     row     nets  upward  downward
                                   upper    302     145       157
                                   lower    600     204       396

Placement alone (failed)
========================

The first attempt kept the rows and changed placement (220f4bd): target
density 0.40, and a second global placement with each register of the file
held at the centre of its readers between the rows (367 of 1,507 registers).
At global placement the lower row's crossings fell from 600 to 418 and the
upper row's from 302 to 283, and the placer's own congestion figure from
1.195 to 1.156. Placement ended at -0.283 ns and the clock tree at -0.001 /
+0.031 ns after repair, but global routing did not hold:

.. code-block:: text

   before repair at global routing:
   worst slack max -17.583
   worst slack min -2.624
   tns max -1694.971
   _76341_/C2     1.00   11.32  -10.32 (VIOLATED)    33 overflow

   worst path of the route below without failing-net precedence (-17.264 ns):
   u_engine.lane_limit[0] -> u_engine.gain_carry_q[27][6]
     _40520_/X   buf_6     1.071 pF   2.012 ns
     _40521_/X   clkbuf_8  0.111 pF   7.049 ns
     wire3789/X  buf_12    0.101 pF   8.100 ns

In that route the net of wire3790 has two pins 467 um apart on one row of band B and 9.6 mm
of guides, 171 on met1 and 57 on met2 and none on met3; the net of _40520_
has pins within 747 um and 8.5 mm of guides. With a third more cells between
the rows, band B's horizontal routes ran out and the router sent long nets
along met1 round it. A route of the same clock tree database without the
change below (failing nets first) gave -17.264 ns and 38 overflow, so that
change was not the cause. Revision B on the same placement gave -9.703 ns and
270 overflow. Both runs were stopped in the repair of the global routing
stage.

Rows moved out
==============

Band B must hold its logic at a density that its routes can carry. The rows
were moved out to about 200 um from the north and south core edges (4681eec):
row tops at 628.40 and 1,994.60 um, band B 949.7 um, bands A and C 203.16 and
200.98 um. The middle of band B, on which the west and east pins centre, is
1,103.23 um before and after, so no pin moved. The outer bands keep the port-0
staging, the AXI slave and the port registers. Density went back to 0.30 and
the register-file anchoring was removed; with the new rows it raised the lower
row's crossings (413 against 316).

.. code-block:: text

   global placement                row     nets  upward  downward
   closure 4                       upper    302     145       157
                                   lower    600     204       396
   rows moved out, trial           upper    234     133       101
                                   lower    316      63       253
   rows moved out, closure 5       upper    261     151       110
                                   lower    358      64       294

The trial ran the floorplan, grid and global placement stages with these rows
in a folder of its own, on the synthesized netlist of the first attempt, and
ran global placement twice, the second from the first's result. The stage
runs it once, and its figures are the last two lines. The settings' comment
quotes the trial.

The changed floorplan was reviewed once more (doc/design_review.rst, second
floorplan review, F6 to F10).

Other changes
=============

- Global routing gives failing nets, up to 5% of all nets, precedence in its
  congestion rounds (``-critical_nets_percentage 5``). On closure 4's global
  routing database, a fresh route with it gave -1.689 ns and 61 overflow
  against -2.263 ns and 57 without it.
- The ECO stage repairs hold with a 0.10 ns margin, since closure 4's sign-off
  found two endpoints 0.08 ns short of the ECO's own view.
- The ECO stage moves a read-address or ``csb1`` driver that is over 30 um
  from its macro pin (closure 4's hold12657, 33.7 um) beside the pin before
  legalizing. Tried on closure 4's final database: 1 moved, legalized 8 um
  away.
- The floorplan check reports the routed database's utilization beside the
  freeze figure instead of holding it to 43.0%, since the outline was fixed
  at RTL freeze; placed and earlier stages are still held to it.
- Revision B's skip decision is split over E2 and E3 (67980fe).

Rebuild through the stages
==========================

``make`` from synthesis in an empty build folder at 4681eec, to global
routing, then ``make eco`` (ECO_REPAIR=1, the default); the ECO stage was
restarted at 95d0b8c after the antenna change below. Revision B ran beside
it in a build folder of its own on revision A's grid database.

.. code-block:: text

   synthesis            54,073 cells
   placement            -0.125 ns after repair (lanes), 44%
   clock tree           47 gates upsized; 143 branch buffers toward
                        8.939 ns at ss; 768 clock-pin buffers; 110 SRAM pin
                        delay cells; axi_clk aligned by 36 buffers (mean
                        8.526 ns against core_clk's 8.612)
                        before repair -6.439 / hold -0.796 ns
                        after repair  -0.937 / hold +0.049 ns, 45%
   global routing       0 overflow; before repair -1.280 / -0.185 ns,
                        after -0.515 / +0.050 ns
   global routing       fresh route 0 overflow, -0.504 / +0.027 ns before
   repair                 repair; -0.207 / +0.002 ns on the final route
   routing              43,212 -> 16,510 -> 13,431 -> 1,262 -> 181 -> 32
                        -> 15 -> 5 -> 5 -> 0 markers; antennas 269 nets
                        (291 diodes) -> 17 -> 1 -> 0, each round routed to
                        0 markers

Against closure 4 at the same points: global routing overflow 50 -> 0,
before repair -1.958 -> -1.280 ns; the repair stage's fresh route 57 -> 0
overflow and -2.263 -> -0.504 ns; after its final route -4.795 -> -0.207 ns.

The worst paths left at global routing are logic, not wire: the lanes' gain
multiplier from the coefficient capture (``u_coef2.rd_data[4]`` to
``u_lane2.u_gainmul.low_q[20]``, about 10 ns of cells) and the engine's
clock gate enable from the core reset synchroniser (``u_core_rst.sync_q[1]``
to ``u_engine.u_clkgate.u_cell``), whose register sits at the end of the
free tree (8.9 ns at ss) while the gate takes its clock near the root
(1.7 ns).

Crossings on the routes
-----------------------

``scripts/row_crossings.tcl`` on the final routes of the global routing
repair stage, against closure 4's:

.. code-block:: text

   row    channel   free   closure 4   closure 5
   upper  end0       142          16          31
   upper  gap1       426         165         148
   upper  gap2       423         209         178
   upper  gap3       425         139         135
   upper  end4       139           8           6
   lower  end0       142          99           0
   lower  gap1       426         282          81
   lower  gap2       423         273         273
   lower  gap3       425         279          51
   lower  end4       139          12           7

The lower row's west end channel, round which closure 4's detours went,
carries nothing, and its outer gaps a fifth of what they did. The middle gap
of the lower row still carries 273 nets, 65% of its free tracks, with the
core clock's trunk (second floorplan review, F9); it ended without overflow.

ECO
===

On the ECO stage's own extraction of the routed database, before its repair,
setup was met (+0.037 ns) and hold was -0.116 ns. The repair inserted 4
buffers for slew and 580 hold buffers at the 0.10 ns margin, rerouted 583
nets, and ended at 0 markers after one antenna round (9 nets, 13 diodes).
No read-address driver was over 30 um from its pin.

The first ECO run of revision B stopped in its antenna round:
``repair_antennas`` routed the diodes' nets again without
``-allow_congestion``, the router marked the guides congested where the
ECO's own global route had left overflow after 544 hold buffers, and the
detailed router refused them (``[ERROR DRT-0352] Input route guides are
congested``). The antenna repair now allows congestion, as in the global
routing repair stage (95d0b8c), and both revisions' ECO stages ran again
from their routed databases.

Sign-off
========

Both revisions' whole sign-off command ran on 043f979 (the stages of 4681eec
and the ECO of 95d0b8c), with no rows of the command's checks in
signoff/pending, so that every miss shows:

.. code-block:: text

   SIGNOFF FAIL colcal (not signed off): 25 passed; failed: rtl, slack,
     electrical, record
   SIGNOFF FAIL colcal_revb (not signed off): 25 passed; failed: rtl, slack,
     clocks, electrical, record

Revision A against closure 4:

.. code-block:: text

   check        closure 4                          closure 5
   setup, ss    -3.668 ns, 9 endpoints             -0.442 ns, 4 of 23,560
   hold         -0.045 tt, -0.060 ff               met at ss, tt and ff
   slew         1,601 pins at ss                   97 pins at ss, 0 at tt, ff
   capacitance  9 pins at ss                       0
   clocks       port skew 0.503, 27 clock pins     pass
                over 150 ps
   routing, DRC, LVS, antenna, IR, power           pass              pass
   rtl          pass                               72 registers (below)

The setup miss is one hold buffer. The ECO's hold repair put
``hold14490`` (dlygate4sd3_1) on the output of the coefficient capture
register ``u_coef1.rd_data[0]``, ahead of the wire buffer that also feeds
lane 1's gain multiplier. On the sign-off extraction it drives 70 fF at
1.05 ns of slew with 1.89 ns of delay:

.. code-block:: text

   u_coef1.rd_data[0]/Q (sdfxtp_4)           0.836    9.466
   hold14490/X (dlygate4sd3_1)   70.3 fF     1.889   11.355
   wire7565/X (buf_16)                       0.569   11.924
   ...
   u_lane1.u_gainmul.high_q[19]/D                    20.695
   slack (VIOLATED)                                  -0.442

The ECO judged the buffer on its estimate of the new net, before the reroute.
The 97 slew pins at ss are of the same kind, long nets whose drivers the
ECO's reroute left weak (worst ``wire8853/A``, 1.507 ns). A second ECO round
on the extraction of the rerouted database, repairing slew and setup with hold
held, is the next step; it was not run.

Revision B: setup -0.058 ns on 3 of 24,394 endpoints
(``u_regs.top_select[14]`` to ``u_regs.br_rdata[8]``, the read answer); slew
at ss on 93 pins, worst two antenna diodes at 3.69 ns on one net, and 8 at tt;
one pin over capacitance (``load_slew15472/X``, 199.8 fF at ss); clock-pin
slew at tt 209 ps on 14 of 11,977 pins (``u_memport2.coef_rdata_q[19]``). Its
frozen check (pins, pin order, outline) passes against revision A's final
database, and so do DRC, LVS and routing.

The rtl check
-------------

In both revisions the rtl check found registers whose next state it could
not match, all fed by bit 9 of a float adder's ``exp2_q``, which synthesis
had merged into bit 8 (closure 4's run of a netlist with the same merge passed, with 160 points
on random runs). In ``colcal_fadd`` ``exp2_q`` takes the 8-bit exponent, sign-extended,
plus one, which lies in -127 to 128, so bits 9 and 8 are always equal. These
seven registers were listed as merged in both configurations (527974d) and
each revision's check was run again alone (``signoff run --only rtl``); both
stopped the same way (revision B on ``u_engine.u_a1.sum`` and 47 more):

.. code-block:: text

   ERROR rtl   0 of 1 items passed, 379 s
     error run: nothing behind [[retimed]] changed in the random cycles
     (u_engine.u_new11.sum[0], u_engine.u_new11.sum[10], ... and 69 more)

The random runs never move the update adders, so the listing was taken out
again (fcf461d) and the miss stays in signoff/pending. Keeping the registers'
names through synthesis is the fix, which needs a rebuild from synthesis.

Revision B
==========

Revision B's patch on revision A's grid database of this closure, in its own
build folder (``make revb-final``), with its skip decision over E2 and E3:

.. code-block:: text

   synthesis            55,734 cells
   placement            -0.358 ns after repair (lanes), engine -0.06 ns
   clock tree           -0.877 / hold +0.028 ns after repair
   global routing       0 overflow; before repair -1.367 / -0.285 ns,
                        after -0.357 / +0.050 ns
   global routing       -0.443 ns on the fresh route, -0.354 / +0.029 ns on
   repair                 the final route; 0 overflow
   routing              46,296 markers in the first round, 0 after the
                        antenna rounds
   ECO                  before: -0.361 / -0.074 ns on extraction; 544 hold
                        buffers; 0 markers, 0 antenna nets

On the sign-off command's ss extraction of revision B's final database (a
query of this record), the defect decision's registers have these setup
slacks: ``u_engine.compare_carry_q`` +1.556 ns and ``compare_sum_q`` +1.742 ns
(E2), ``mean_sum`` +3.611 ns (the running mean's loop), ``new_defect_q``
+4.346 ns, ``skip_q`` +5.999 ns. On closure 4's floorplan the single-stage
decision was -4.941 ns at global routing.

Our own checks
==============

``make -k`` of the own checks on both final databases: scan shift 16 of 16
chains (both), four-state simulation, utilization (45.43% and 45.93%), the
floorplan check and the views pass; the revision comparison (die, pins,
macros) passes and revision B's LEF abstract is identical to revision A's.
Clock arrival on the routed databases with the sign-off extraction
(``make clock-arrival-final``, ``make revb-clock-arrival-final``) fails:

.. code-block:: text

   revision A  ss  capture/u_cov2/dout1  margin -0.079 ns
                   balance/u_cov3/clk1   0.546 ns after the mean
               tt  capture/u_cov2/dout1  margin -0.104 ns
               ff  capture/u_cov2/dout1  margin -0.109 ns
                   balance/u_cov2/clk1   -0.009 ns
   revision B  ss  3 items, worst capture/u_coef2/dout0 margin -0.205 ns
               tt  4 items
               ff  9 items

The clock tree stage pads each macro pin to 0.25 ns past its latest capture
register in clkbuf_2 steps on estimated wires; on the routed wires some pins
land outside the 0 to 0.5 ns window. Not changed in this closure.

Not run
=======

- A second ECO round on the extraction of the rerouted database, which the
  setup and slew misses of revision A call for.
- A change to the SRAM pin padding of the clock tree stage.
- The views of both revisions were built by ``make views`` and ``make
  revb-views``; their contents were not read beyond the LEF comparison.

The routed layouts are runs/routed_closure_5.png (revision A) and
runs/routed_closure_5_revb.png (revision B).
