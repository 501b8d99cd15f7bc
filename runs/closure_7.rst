=========
Closure 7
=========

Closure 6 left revision A failing the sign-off command on one antenna net and
revision B on slew at 4 pins, both made by the ECO stage. This closure
changed the ECO stage only (aeac464) and ran it again on closure 6's routed
databases, then the whole sign-off command on both revisions.

Revision A's antenna net
========================

``net9644`` (``u_axi.s_axi_bresp[0]`` and ``s_axi_rresp[0]``, one register)
runs from ``wire9740`` (clkbuf_8, x = 1,647 um) to ``output516`` beside it
and to ``output517`` 281 um east, in the south row. Its route in closure 6's
final DEF:

.. code-block:: text

   NEW met1 ( 1676700 11730 ) ( 1725000 * )
   NEW met1 ( 1725000 12410 ) ( 1779510 * )
   NEW met1 ( 1788710 12410 ) ( 1898190 * )
   NEW met1 ( 1898190 13090 ) ( 1928550 * )
   NEW met2 ( 1938670 13090 ) ( * 14110 )    <- the diodes' pieces join here
   NEW met1 ( 1938670 14110 ) ( 1940510 * )

253 um of met1 reach ``output517/A`` with no via up, a side-area ratio of
760 against 400. The net was over the rule from the routing stage on
(routing's antenna report 2, and every ECO antenna round of closure 6); each
round added diodes beside the pin, 12 in the end at x = 1,938 to 1,950 um,
and the router joined each of them through met2, so none was on the met1
piece that the rule judges at met1.

Fix (aeac464): after the diode rounds, a net still over the rule loses its
diodes and gets buf_4 repeaters on the straight line from its driver to each
violating pin, at most 100 um apart, and only the changed nets are routed
again. The path is an output port with 10.3 ns of setup slack at ss, and
0.52 ns of hold at ff (closure 6's sign-off extraction). On closure 6's
final database the step put 2 repeaters on ``net9644``, took 12 diodes off,
touched 3 nets, and the check then found 0 antenna nets.

Revision B's slew pins
======================

In closure 6 revision B's ECO stage ran its third round, rerouted 23 nets and
ended; sign-off then found ``wire16373`` driving ``u_lane3.l2_pixel[5]/D``
and two diodes at 1.136 ns at ss. The stage now extracts the wiring of every
round that it routes and judges it. Rounds 3 and 4 run while the extraction
of the round before shows a miss (setup, hold, slew or capacitance, or an
antenna net); after round 4 the extraction is only reported.

ECO stage, aeac464
==================

Each revision's ECO stage at aeac464 (``make eco``, ``make revb-eco``) in a
copy of closure 6's build folder, whose stage stamps match this commit's
inputs, so that only the ECO stage ran. Figures are the stage's own
extraction before each round's repair.

.. code-block:: text

                          revision A                 revision B
   before the ECO         +0.189 / hold -0.023 ns    -0.210 / -0.014 ns
   round 1                as in closure 6; antenna   as in closure 6
                          mend: 2 nets, 12 diodes
                          off, 5 repeaters, 7 nets
                          routed again
   after round 1          +0.186 / +0.083 ns,        -0.388 / +0.094 ns,
                          slew or capacitance        setup, slew or
                                                     capacitance
   round 2                1 SRAM output buffer,      useful skew: 6 clkbuf_2
                          5 long nets split          on 4 endpoints
   after round 2          +0.184 / -0.015 ns (hold)  -0.056 / +0.079 ns;
                                                     wire16373's net 1.26 ns
   round 3                hold repair                useful skew: 1 clkbuf_2;
                                                     repair_design: 2 sized,
                                                     1 buffer
   after round 3          +0.184 / +0.083 ns, none   +0.012 / +0.077 ns;
                                                     wire16373's net 1.14 ns
   round 4                not needed                 repair_design sized 1
                                                     cell (wire16373); 6 nets
                                                     routed again
   after round 4                                     +0.066 / +0.077 ns, none
   routing                0 markers, 0 antenna nets  0 markers, 0 antenna
                                                     nets

Round 3 of revision B inserted a buffer and sized two cells on the same
net in its own session, where it read the net as repaired; its extraction
still had 1.14 ns. Why the third round's repair did not hold on the
extraction was not read further; round 4 sized ``wire16373`` and its
extraction is clean.

Sign-off
========

Both revisions' whole sign-off command from the checkout at 0d04141 (whose
flow scripts equal aeac464's), with ``--record``, with no row of the
command's checks left in signoff/pending. Each GDS was streamed by ``make``
from its final DEF. Revision B's sign-off was started four times:
the first and third starts were killed by the kernel for memory (a 10 to 12
GB process) while other runs shared the machine; the second ended on paths
(below); the fourth gave the verdict.

.. code-block:: text

   SIGNOFF PASS colcal: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record

Revision A's figures (``report.json`` of that run):

.. code-block:: text

   setup  func ss  +0.184 ns  u_regs.fill_busy to _72883_/GATE
          func tt  +2.426 ns, ff +2.993 ns
   hold   func ss  +0.305 ns, tt +0.117 ns, ff +0.083 ns
          (u_engine.lambda_q[16] to u_engine.cov_q[21][5]/SCD)
   clocks port skew 0.442 ns (limit 0.5), clock-pin slew 122.6 ps at tt
   antenna, electrical, rtl, equiv, DRC, LVS, routing, IR, power, gatesim,
   crossings, mutants  pass
   record  18 figures written to runs/signoff.csv

.. code-block:: text

   SIGNOFF PASS colcal_revb: 30 passed; not applicable: rebuilt, levels,
     faults, record

Revision B's figures:

.. code-block:: text

   setup  func ss  +0.066 ns  u_coef0.rd_data[2] to u_lane0.u_gainmul.low_q[20]
          (closure 6: +0.012 ns); tt +2.066 ns, ff +2.746 ns
   hold   func ss  +0.335 ns, tt +0.138 ns, ff +0.077 ns
          (u_lane0.u_gainmul.low_q[17] to low_q[18]/SCD)
   slew   0 pins over at ss, tt and ff (closure 6: 4 at 1.136 ns at ss);
          worst u_cov3.u_macro/addr0[3] 0.771 ns at ss
   clocks port skew 0.370 ns (limit 0.5), clock-pin slew 118.9 ps at tt
   frozen pins, pin order and outline against revision A: 0 changes
   antenna, rtl, equiv, DRC, LVS, routing, IR, power, gatesim, mutants  pass
   record  18 figures written to runs/signoff.csv

Revision B's sign-off reads its sources through the paths of
build/revb/design.json, which the revision B make writes relative to the
checkout that ran it. The ECO ran from another worktree, so the file named
its sources by a path that did not resolve from the checkout, and the
sign-off's second start failed 10 checks on "there is no file"; the file was
written again from the checkout (the same content, paths only) before the
third start, and put back after it.

Our own checks
==============

On both final databases (``make`` targets from the checkout, the clock
arrival with each sign-off's extracted parasitics):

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
   views                        make views               make revb-views
   clock arrival (sign-off      ss, tt pass; ff FAIL     ss, tt pass; ff FAIL
   extraction)                  u_cov0 dout1 -0.003 ns,  u_cov0 dout1 -0.032,
                                u_cov1 dout1 -0.026 ns   u_cov1 dout1 -0.033

The clock-arrival misses at ff are closure 6's, unchanged, since the ECO
stage's SRAM steps made the same choices. A probe on revision A's final
database with the sign-off extraction measured a finer step than the stage's
clkbuf_2: the delay cell next to each pin taken from clkbuf_2 to clkbuf_1
moved the pin 0.021 to 0.024 ns later at ss and 0.009 to 0.011 ns at ff.
With both pins so changed, u_cov0 dout1 passed (+0.006 ns) and u_cov1 dout1
improved from -0.026 to -0.016 ns, with the balance at ss 0.379 and 0.324 ns
against 0.5. About three such steps on u_cov1 and four on revision B's pins
would meet the rule at ff within the bound; the ECO stage does not take such
steps yet.

Revision B's read-address miss: ``hold16146`` (dlygate4sd3_1) drives
``u_coef0.u_macro/addr1[7]``. The ECO stage moved it beside the pin in
rounds 2, 3 and 4, and each time legalizing, with every unchanged cell
locked, put it back 6 rows up: the rows above the macro's north face there
are about 47% cells and 40% fill in a 90 x 36 um window, with no gap of its
width near the pin.

Repeatability
=============

A second build of both revisions by ``make -k -j2 signoff`` from an empty
build folder in a fresh clone at 0d04141 had synthesis, floorplan, grid,
placement and scan identical (same synth.v, scan chains, pin order and
placed DEF), but its clock tree stage differed from closure 6's from the
SRAM pin report on: ``u_coef2.u_macro/clk1`` at 9.402 against 9.235 ns at
ss, 114 SRAM delay cells against 115, 602 hold buffers against 596. The
clock tree stage does not repeat exactly at 8 threads from the same inputs.
Read in flow/cts.tcl: the SRAM capture registers are collected with
``lsort -unique`` on database handles, whose text is a memory address, and
the leaf chosen for each SRAM tap among equal counts, the order of the
capture delay buffers and their names follow that order. Probes of the clock
tree stage alone, each by ``make cts`` from the second build's scan database
in a build folder of its own:

.. code-block:: text

   script                        build folder              SRAM delay   hold      cts.odb
                                                           cells        buffers
   as committed                  probe 1                   113          602       \ identical
   as committed                  probe 2                   113          602       /
   as committed                  probe 3, longer path      113          598       differs
   as committed (second build)   second build              114          602
   as committed (closure 6)      closure 6's build         115          596
   registers sorted by name      probe 4                   111          610       \
   registers sorted by name      probe 5                   111          610        identical
   registers sorted by name      probe 6, longer path      111          610       /

The stage as committed repeated in two folders whose paths have the same
length and changed with a longer path; the likely mechanism is that the
path's length shifts the heap and so the order of the handles. With
``capture_registers`` returning the registers sorted by instance name, the
database was byte-identical across those paths. The change is not
committed: it changes the clock tree stage, so every later stage would run
again, and neither revision could be rebuilt and signed off on it in this
closure.

The second build (``make -k -j2 signoff`` in the fresh clone, started at
08:35, with the ECO runs and sign-offs above beside it on the same machine):

.. code-block:: text

   stage                      revision A          revision B
   synthesis                  08:37               08:37
   placement                  08:51               08:51
   clock tree                 09:02               09:05
   routing                    09:54               10:17
   ECO stage                  10:47               10:54
   GDS                        10:49               10:57
   after the ECO stage        +0.204 / +0.058 ns; +0.088 / +0.087 ns,
   (its own extraction)       7 pins over the     no miss
                              slew limit
   own checks                 scan 16/16,         scan 16/16,
                              utilization and     utilization and
                              floorplan check     floorplan check pass
                              pass                (read_address 26.6 um)
   sign-off                   FAIL: electrical    killed by the kernel for
                              (7 pins over slew   memory during the run
                              at ss, worst
                              clkbuf_leaf_10_core_clk/A 1.43 ns);
                              antenna and rev B's electrical also failed
                              on signoff/pending rows of closure 6 that the
                              clone still held ("nothing fails under the
                              pending row")

``make -k -j2 signoff`` ended after 3 h 16 min with exit status 2.

Synthesis to both revisions' GDS took 2 h 22 min of wall time. The whole
command did not end in a verdict for revision B, so no wall time of a
complete ``make signoff`` is given. Revision A's slew misses are on a clock
net (``clkbuf_leaf_9`` and ``clkbuf_leaf_10`` of core_clk, with a diode) and
on ``u_memport0.held_cov[18]``; the ECO stage skips clock nets in its slew
mend, and its long-net split re-made the data net in each round without
clearing it.

The routed layouts are runs/routed_closure_7.png (revision A) and
runs/routed_closure_7_revb.png (revision B).
