=========
Closure 9
=========

Closure 8 signed off both revisions with the sign-off command, but left two
items open: our clock-arrival check missed the read-capture rule at ff on
u_cov1 dout1 (revision A, -0.006 ns) and on u_cov0 and u_cov1 dout1
(revision B, -0.009 ns), and the build was not one ``make signoff`` at one
commit. This closure changed the clock tree stage at the cause of the first
(6332b36) and ran ``make -k -j2 signoff SIGNOFF_ARGS=--record`` once, from
an empty build folder, at that commit.

Read capture: the cause
=======================

Clock paths read on closure 8's revision A final database with the sign-off
command's ff extraction (late and early arrival of the rising edge at each
cell's output, one corner loaded), for u_cov1's clk1 and its worst capture
register ``u_cov1.rd_data[16]``:

.. code-block:: text

   shared        core_clk_root, clkbuf_0, clkbuf_1_0_0, clkbuf_leaf_3, the
                 tree builder's delaybuf_36 to delaybuf_54     2.224 / 2.012 ns
   register      clock gate _39556_ (sdlclkp_4)                2.571
                 6 balance buffers behind the gate (clkbuf_16) 3.062
                 the gate's own tree, 2 levels                 3.296 / 2.982
   macro pin     delaybuf_35, the tap (clkbuf_8)               2.600
                 11 clkbuf_2 and 1 clkbuf_1 delay cells        3.398 / 3.074

Macro pin and capture register part after ``delaybuf_54``, about 1.1 ns
before either clock pin at ff, and the 5% derates on both sides of that
part take margin: the check's s term is 0.137 ns here. Over the sixteen
ports of closure 8's revision A ff report it runs from 0.088 to 0.138 ns,
and the four largest (0.121 to 0.138 ns) are the dout1 ports of u_coef2,
u_cov0, u_cov1 and u_cov2, the four whose margin the change below raised. The balance buffers that bring a gated branch to the
free registers' mean arrival stood behind the gate (on its GCLK net),
where no macro pin may hang, so every macro pin whose capture registers sit
in a balanced gated branch parted from them above those buffers, and its
own delay cells had to make up the same delay: u_cov1 clk1 stopped at the
stage's 12 delay cells with 0.144 ns of lead at ss, against 0.35 ns.

The change (6332b36)
====================

The clock tree stage now puts each gate's balance buffers ahead of the gate,
driving the gate's clock input and the taps of the macro pins whose capture
registers are behind that gate. A macro pin and its capture registers then
share the balance buffers and part at the gate. Each round puts the
remaining lag of every branch into buffers (about 0.2 ns each at ss) and
times the tree again, for up to six rounds, since a buffer that drives one
gate is faster than one that drives the gate's branch.

The first try of the change (the stage alone on closure 8's scan database,
in a build folder of its own) gave two gates behind the engine's gate
(``_40996_``, ``_40997_``, 27 registers) 13 buffers each on top of the
engine gate's 13: their registers came out 2.8 ns late, and hold repair
stopped at -0.985 ns (``u_engine.offset_carry_q[27][7]/D``). The committed
stage balances outer gates first and an inner gate only in a later round,
once the outer gate's buffers are in and timed; the two inner gates then
took no buffer, 0.12 ns from the target.

Closure 8's own clock tree database (before) and the stage of 6332b36 run
alone on closure 8's scan database (after), each judged by the clock-arrival
script on placement estimates, one corner a session; read-capture margin in
ns:

.. code-block:: text

   port            ss before  ss after   tt before  tt after   ff before  ff after
   u_coef0 dout1     0.472     0.472       0.225     0.225       0.121     0.121
   u_coef0 dout0     0.385     0.385       0.171     0.171       0.068     0.068
   u_coef1 dout1     0.441     0.441       0.206     0.206       0.114     0.114
   u_coef1 dout0     0.531     0.531       0.254     0.254       0.139     0.139
   u_coef2 dout1     0.366     0.426       0.149     0.200       0.059     0.105
   u_coef2 dout0     0.329     0.329       0.140     0.140       0.058     0.058
   u_coef3 dout1     0.451     0.451       0.214     0.214       0.118     0.118
   u_coef3 dout0     0.402     0.402       0.175     0.175       0.099     0.099
   u_cov0 dout1      0.230     0.375       0.073     0.172       0.008     0.089
   u_cov0 dout0      0.458     0.458       0.220     0.220       0.120     0.120
   u_cov1 dout1      0.144     0.427       0.021     0.197      -0.023     0.108
   u_cov1 dout0      0.513     0.513       0.247     0.247       0.137     0.137
   u_cov2 dout1      0.389     0.427       0.164     0.200       0.071     0.105
   u_cov2 dout0      0.379     0.379       0.172     0.172       0.093     0.093
   u_cov3 dout1      0.484     0.414       0.220     0.190       0.118     0.104
   u_cov3 dout0      0.459     0.459       0.216     0.216       0.116     0.116

   SRAM delay cells                    111 -> 84
   balance buffers                      99 -> 99
   setup at the stage's end             -0.550 -> +0.007 ns (placement estimates)
   hold buffers of the stage's repair  610 -> 889
   hold at the stage's end              +0.050 -> +0.048 ns

The ss check at this stage fails the 0.5 ns balance bound on five macro
pins whose capture registers are on the free tree (u_coef1 clk0 and clk1,
u_coef3 clk0 and clk1, u_cov1 clk0, 0.500 to 0.557 ns) before and after
the change alike; the ECO stage's SRAM clock step judges them on the
extraction. The stage's hold repair reports 889 buffers inserted against
610, yet the database afterwards holds 2,422 buffers named ``hold*``
against 2,423 (counted by name, with the register input each chain ends
on: the same units within 11 buffers), and the design area is 3,230,121
against 3,230,321 um2; how the report's count comes about was not read
further.

The build from an empty build folder
====================================

A fresh clone of 6332b36, with ``build`` a link to an empty folder, ran
``make -k -j2 signoff SIGNOFF_ARGS=--record`` from 20:28. It ended at 22:47
with status 0 after 8,363 s (2 h 19 min) of wall time, with both revisions'
sign-offs and every one of our own checks passing. Nothing was started again
or by hand in that folder. Milestones of that run (file times):

.. code-block:: text

                         revision A    revision B
   routed (route.odb)    21:22         21:31
   ECO stage ended       21:55         22:05
   GDS written           21:56         22:08
   sign-off verdict      22:31         22:46

Its scan database has the size of closure 8's and differs from it in 1,127
bytes (``cmp -l``), which were not read. Its clock tree stage gave the same
figures as the stage's probe on closure 8's scan database (the lines of gated branches, SRAM delay cells, hold
buffers, slack and area are identical). Revision B's stage put 86 delay
cells on its SRAM pins (closure 8: 130) and 159 balance buffers, as before.
Detailed routing ended with 0 markers in both revisions.

The ECO stage
-------------

Figures of the stage's own extraction before each round's repair (setup at
ss / hold at ff) and the worst read-capture margin at ff that it reads with
the clock-arrival script:

.. code-block:: text

                      revision A                    revision B
   before the ECO     +0.057 / -0.087 ns            -0.434 / -0.016 ns
                      read capture +0.037 ns        +0.018 ns (u_coef2 dout0)
                      (u_coef2 dout0)
   round 1            clock net: 3 repeaters, 3     SRAM pins: 7 delay cells
                      diodes moved; SRAM pins: 8    out; 6 output buffers;
                      delay cells out; 7 output     antenna mend: 2 nets, 12
                      buffers; 2 read-address       diodes off, 5 repeaters
                      drivers held beside their
                      pins; antenna mend: 3 nets,
                      18 diodes off, 6 repeaters
   after round 1      +0.045 / +0.055 ns            -0.634 / +0.063 ns
                      +0.037 ns                     +0.060 ns
   round 2            slew and capacitance          useful skew: 13 delay cells
                                                    on 10 endpoints
   after round 2      +0.123 / -0.019 ns            -0.099 / +0.040 ns
   round 3            hold                          useful skew: 4 cells
   after round 3      +0.123 / +0.051 ns, no miss   -0.109 / +0.063 ns
   round 4                                          useful skew: 4 cells
   after round 4                                    +0.107 / +0.063 ns, no miss

No round took a read-capture step: every margin stayed above the stage's
0.02 ns aim on the round's extraction.

Sign-off
========

The whole sign-off command on each revision's final database, from that
make, with ``--record`` (runs/signoff.csv is that file, copied from the
clone):

.. code-block:: text

   revision A   SIGNOFF PASS colcal: 29 passed; not applicable: frozen,
                rebuilt, levels, faults, record
   setup  func  ss +0.123 ns (u_regs.fill_busy to the clock gate _72883_/GATE),
                tt +2.399 ns, ff +2.977 ns
   hold   func  ss +0.287 ns, tt +0.103 ns, ff +0.051 ns
                (u_memport2.coef_rdata_q[16] to u_memport2.cov_rdata_q[16]/SCD)
   slew   0 pins over; worst u_coef1.u_macro/addr0[0] 0.866 ns at ss
   clocks port skew at ss 0.488 ns for core_clk (limit 0.5), 0.279 ns for
          axi_clk (0.75); clock-pin slew 120.3 ps at tt (11,579 pins)
   ir     0.042% on VDD, 0.055% on VSS
   rtl    11,558 of 11,721 next states proved, 0 differences in 64 random
          runs of 20,000 cycles; mutants 27 of 30 and 18 of 20 caught
   DRC, LVS, routing, antenna, grid, gatesim, crossings, power  pass

   revision B   SIGNOFF PASS colcal_revb: 30 passed; not applicable: rebuilt,
                levels, faults, record
   setup  func  ss +0.066 ns (ref_data[3] to u_engine.ref_data_q[3]/D),
                tt +2.066 ns, ff +2.748 ns
   hold   func  ss +0.324 ns, tt +0.097 ns, ff +0.063 ns
                (u_coef2.rd_data[24] to u_lane2.l5_coef[20]/SCD at ff)
   slew   0 pins over; worst u_coef1.u_macro/addr0[0] 0.784 ns at ss
   clocks port skew at ss 0.424 ns for core_clk, 0.264 ns for axi_clk;
          clock-pin slew 112.2 ps at tt (11,992 pins)
   frozen pins, pin order and outline against revision A: 0 changes
   ir     0.042% on VDD, 0.047% on VSS
   rtl    11,973 of 12,131 next states proved, 0 differences in 64 random
          runs; mutants 27 of 30 and 18 of 20 caught
   DRC, LVS, routing, antenna, grid, gatesim, crossings, power  pass

Revision A's worst setup path now ends on a clock gate's enable: the gate's
clock comes later than in closure 8, behind its balance buffers. Its port
skew at ss, 0.488 ns against 0.5, is the closest figure to a limit in this
sign-off (closure 8: 0.448 ns, ``u_lane3.out_die_start`` both times).

Our own checks
==============

From the same make, on each revision's final database (the clock arrival
with the sign-off command's extraction, one corner a session):

.. code-block:: text

                           revision A              revision B
   scan shift              16 of 16 chains         16 of 16 chains
   four-state simulation   pass                    pass
   utilization             45.36%                  45.92%
   floorplan check         pass; read-address      pass; 26.6 um
                           drivers within 25.1 um
                           of their pins (30)
   clock arrival, worst    ss +0.261, tt +0.103,   ss +0.290, tt +0.129,
   read-capture margin     ff +0.036 ns            ff +0.060 ns
                           (u_coef2 dout0)         (u_coef2 dout1)
   macro pin after its     ss 0.314 to 0.476 ns,   ss 0.321 to 0.486 ns,
   capture registers'      ff 0.106 to 0.175 ns    ff 0.116 to 0.174 ns
   mean (0 to 0.5 ns)
   clock arrival verdict   PASS at ss, tt and ff   PASS at ss, tt and ff
   revision comparison                             pass
   LEF comparison          identical (cmp)
   views                   built                   built

Closure 8's misses on u_cov0 and u_cov1 dout1 at ff (-0.006 and -0.009 ns)
are gone: these ports now read +0.086 and +0.113 ns (revision A) and
+0.100 and +0.070 ns (revision B) on the sign-off extraction. The worst
port is now u_coef2 dout0 in revision A, a port whose capture registers are
on the free tree, which the change did not touch.
SRAM figures are estimates from the macro's typical-only model.

A second build
==============

A second fresh clone, of c83ec7c (6332b36 with the ECO antenna-report
reader's test added to ``make ci``: its script, its two reports in
tests/cases, its make target and a README line; the flow's scripts,
settings, constraints, sources and sign-off configuration are unchanged),
ran the same make from an empty build folder, whose path has the same length
as the first's, from 22:48. It ended at 01:08 with status 0 after 8,445 s,
with SIGNOFF PASS for both revisions (29 and 30 passed) and every own check
passing. Compared with the first build by ``cmp``: the synthesised netlist,
the placed DEF, the scan and clock tree databases, both revisions' routed
and final databases, final netlists and GDS, and revision A's LEF are byte-
identical; the sign-off figures that each run printed and the
runs/signoff.csv that each wrote are identical, and the clock-arrival
reports differ only in their first line, which names the database's path.

The layout pictures of this build are runs/routed_closure_9.png (revision
A) and runs/routed_closure_9_revb.png (revision B).
