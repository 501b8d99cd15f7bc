=========
Closure 8
=========

Closure 7 signed off both revisions' routed databases with the sign-off
command, but left three items open: our clock-arrival check missed the
read-capture rule at ff on two SRAM ports of each revision, revision B's
floorplan check missed one read-address driver, and a second build from an
empty build folder did not repeat the clock tree stage. This closure fixed
the clock tree stage's order (115926e) and the ECO stage's steps (15e435d,
c8f06aa, 8a79178, 5a41687), and built both revisions again from an empty
build folder.

The clock tree stage's order
============================

115926e: every list of instances that a stage orders is now taken by
instance name (``by_name`` in flow/session.tcl), not by database handle:
the SRAM capture registers of the clock tree stage and of the ECO stage,
the registers behind each port (placement, the floorplan check and the
clock-arrival check) and the clock-arrival check's capture registers. The
probes of closure 7 had shown the clock tree stage byte-identical across
build folders of different path lengths with that order.

This build's clock tree database (``build/colcal/cts.odb`` of a fresh clone
with an empty build folder) is byte-identical (``cmp``) to the two databases
of closure 7's probes with the name order, which ran the stage alone from
closure 7's second build's scan database in two other folders: 111 SRAM
delay cells and 610 hold buffers in each. Its synthesised netlist, scan
netlist, scan chains, pin order and placed DEF are byte-identical to closure
7's second build's. The stages after the clock tree were not built twice at
this commit, so their repeatability was not compared.

The ECO stage
=============

Read capture at ff
------------------

The stage aimed each macro clock pin 0.35 ns after its latest capture
register at ss, as a stand-in for the rule at ff, in steps of one clkbuf_2
(about 0.21 ns at ss). Closure 7's misses were ports where that step would
have passed the 0.5 ns bound on the pin's lead over its capture registers'
mean (u_cov1 dout1 of revision A) or where the ss lead was met and ff still
missed (u_cov0 dout1 of revision A).

15e435d: each round now runs the clock-arrival script itself at ff on the
round's database and ff extraction (a session of its own), reads the 16
read-capture margins, and stops if the log has no verdict or fewer than 16
lines. A port under 0.02 ns of margin gets one step a round, and the next
round's extraction judges it; a margin at or under 0 counts as a miss that
keeps the rounds going.

Figures read on closure 7's revision A final database with its sign-off
parasitics, from the late arrival at each macro clock pin, one corner a
session, before and after each change:

.. code-block:: text

   step, on one clk1 chain each                   ss late edge   ff late edge
   pin's cell clkbuf_2 -> clkbuf_1 (u_coef2)      +0.026 ns      +0.012 ns
   and two more chain cells (u_cov0)              +0.027 ns      +0.003 ns more
   and five more chain cells (u_cov1, alone)      +0.018 ns      -0.007 ns more
   clkbuf_1 ahead of the pin's cell (u_cov1)      +0.141 ns      +0.050 ns
   clkbuf_2 there                                 +0.152 ns      +0.055 ns
   clkbuf_4, clkbuf_8, clkbuf_16 there            +0.199 to +0.245 ns
   buf_1 to buf_16 there                          +0.141 to +0.257 ns

Every inserted cell moves the pin at ff by about a third of what it moves
it at ss, and none by less than 0.14 ns at ss; further up the chain a
clkbuf_1 adds nothing at ff. The only fine step is the pin's own cell.

The steps, as they stand at 5a41687: the pin's cell from clkbuf_2 to
clkbuf_1 for a shortfall of at most 0.010 ns; else a clkbuf_1 inserted
ahead of it if the pin has 0.20 ns of room at ss below the 0.50 ns bound
over its capture registers' mean, or a clkbuf_2 with 0.24 ns; else the
swap if no insertion fits. The allowances are above the 0.14 to 0.15 ns
read here, because in the first start below a clkbuf_1 on revision A's
u_cov1 clk1 moved the pin by 0.187 ns on the next extraction, past the
0.52 ns at which the stage's SRAM clock step takes a delay cell out again,
and the round after took one out.

Read so, a clkbuf_2 gains little more at ff than a clkbuf_1 for its extra
cost at ss; the step list still offers it for a shortfall over 0.05 ns with
0.24 ns of room, an allowance set from the clock tree stage's 0.21 ns
estimate. That choice was not revisited after the probe.

c8f06aa had taken the swap out, since the clock-pin slew mend (0.19 ns at
ss) sized the cell back to clkbuf_2 in the next round (the trial below, on
u_cov3 dout1); the pin then has about 0.25 ns of slew at ss. 5a41687 leaves
the macros' clock pins out of that mend: the sign-off command's clock-pin
slew bar counts register clock pins only (11,579 of its 11,595 clock pins
in closure 7), and the macro's Liberty allows 0.5 ns.

Clock nets over the slew limit
------------------------------

The slew mend and the long-net split leave clock nets to the tree. In
closure 7's second build the balancing net ``delaynet_69_core_clk`` ran from
one clkbuf_16 at the core's centre to three leaf buffers up to 1.3 mm away
(1.43 ns at ss on ``clkbuf_leaf_10_core_clk/A``). 15e435d: a clock net with
an input over 0.8 ns at ss gets a clkbuf_16 halfway along each branch longer
than 300 um, outside the macros and their halos. On closure 7's second build
with its sign-off parasitics the step put 3 repeaters on that net.

15e435d also destroyed the net's far antenna diodes. In the first start of
this closure's ECO stage (below) revision A then crashed in the router's
antenna repair of round 1 (signal 11 in ``dbInst::getBBox``, under
``RepairAntennas::setDiodeLoc``). 8a79178 moves each far diode to the
repeated branch nearest to it instead; the cause of the crash inside the
router was not read further.

Long data nets
--------------

In the same second build, ``u_memport0.held_cov[18]``'s net stayed at 1.30
to 1.48 ns at ss through rounds 3 and 4: repair_design buffered it on its
own estimates ahead of the long-net split, which then no longer saw it.
15e435d runs the sizing mend and the split on the extraction first, and
repair_design after them.

Read-address drivers
--------------------

Closure 7's ``hold16146`` was moved beside ``u_coef0.u_macro/addr1[7]`` in
three rounds, and legalizing among locked cells put it back 35.6 um from
the pin each time (the rows above the macro's north face are full there).
15e435d holds a moved driver on the nearest free site beside its pin,
clear of taps, clock cells and the macro's halo by the padding, locked while
legalizing, and leaves the signal cells within 12 um of it free to make
room. On closure 7's revision B final database, with the other cells
locked, this put ``hold16146`` at (681.26, 1,999.20) um, beside the pin at
x = 683 um, and legalizing moved 6 neighbours by up to 24.5 um.

Trial on closure 7's revision B
-------------------------------

The ECO stage of 15e435d on a copy of closure 7's revision B build folder
(its routed database), from a worktree, at 8 threads beside the build
below. It was stopped during its fill, after round 4's extraction.

.. code-block:: text

                        setup / hold at ss and ff    read capture at ff (u_cov0, u_cov1 dout1)
   before the ECO       -0.210 / -0.014 ns           -0.093, -0.098 ns (round 1 removes
                                                     delay cells, then judges next round)
   after round 1        -0.388 / +0.094 ns           -0.032, -0.033 ns
   after round 2        -0.079 / +0.067 ns           +0.020, +0.023 ns (a clkbuf_1 each)
   after round 3        -0.010 / +0.067 ns           +0.020, +0.023 ns
   after round 4        +0.085 / +0.067 ns           +0.020, +0.023 ns

The read-address driver was held beside its pin in round 2 and no round
after it had to move it again.

The build from an empty build folder
====================================

A fresh clone of 115926e, with ``build`` a link to an empty folder, ran
``make -k -j2 signoff`` from 13:50. Synthesis to routing of both revisions
took 81 minutes of wall time (routing ended at 14:52 for revision A and
15:11 for revision B), with 0 markers after detailed routing in both and 4
and 2 antenna nets left to the ECO stage. The ECO stage was then still being
changed, so each revision's ECO was stopped as it began, and the make ended
there.

The clone was then moved on to each later commit and ``make -k -j2 signoff
SIGNOFF_ARGS=--record`` started again in the same folder. Only the ECO
stamps changed (flow/eco.tcl, and the clock-arrival script, which the ECO
stage now runs), so every stage up to routing stood, and each start ran the
ECO stage and what follows it:

.. code-block:: text

   start   commit    end
   15:12   15e435d   revision A's ECO stopped with status 1 after a detailed
                     route; its log was written over by the first start's
                     ECO processes, which the stop had not ended (only the
                     shell above them was stopped), so both wrote one folder;
                     all were stopped
   15:36   c8f06aa   revision A: signal 11 in the router's antenna repair of
                     round 1, after the clock-net step destroyed two diodes
   15:52   8a79178   revision A: round 4 stopped on RSZ-0074 in repair_design;
                     revision B's rounds ended with u_cov0 and u_cov1 dout1 at
                     -0.024 and -0.026 ns at ff, with 0.153 and 0.165 ns of
                     room, under the clkbuf_1 step's allowance; stopped
   16:34   5a41687   revision B: the ECO stage below, then views; its
                     sign-off waits on revision A's final database, so the
                     make ended there. Revision A: round 4 ran for read
                     capture alone, with no step fitting, and its resizer
                     stopped on RSZ-0074 (caught) and then crashed (signal 11
                     in repair_timing's unbuffer move)
   17:24   6e341a6   revision A only, from a second clone of 6e341a6 whose
                     build link names the same folder: the ECO stage below,
                     GDS, sign-off, own checks and views

Revision B's final database is therefore 5a41687's ECO stage, and revision
A's is 6e341a6's. The two commits differ in one place: 6e341a6 skips a
round whose only misses are read-capture ports with no step that fits. Run
at 6e341a6, revision B's ECO would have ended after round 3 instead of 4;
its round 4 changed pins on 5 instances and the slack from +0.044 to +0.100
ns. Revision B's sign-off, clock arrival and revision comparison ran from the
clone of 5a41687 by the commands that its make targets run, once revision
A's final database was written.

ECO stage, figures of its own extraction before each round's repair
(setup at ss / hold at ff, and the read-capture margin at ff that the
stage reads with the clock-arrival script):

.. code-block:: text

                      revision A (6e341a6)          revision B (5a41687)
   before the ECO     +0.299 / -0.124 ns            -0.524 / -0.018 ns
                      u_cov1 dout1 -0.021 ns        u_cov0, u_cov1 dout1
                                                    -0.085, -0.087 ns
   round 1            clock net: 3 repeaters, 2     SRAM pins: 10 delay cells
                      diodes moved; SRAM pins: 9    out, 2 in; 382 hold
                      delay cells out; 2 pin cells  buffers
                      to clkbuf_1; 3 read-address
                      drivers held beside their
                      pins; antenna mend: 2 nets,
                      12 diodes off, 5 repeaters
   after round 1      -0.099 / +0.066 ns            -0.556 / +0.074 ns
                      u_cov1 -0.006                 -0.024, -0.026
   round 2            1 pin cell to clkbuf_1,       5 read-capture steps,
                      useful skew 13, 10 long nets  useful skew 15, 4 long
                      split                         nets split
   after round 2      +0.280 / -0.015 ns            -0.187 / +0.074 ns
                      u_cov1 -0.006                 -0.009, -0.009
   round 3            hold and slew                 useful skew 6, 1 hold
                                                    buffer
   after round 3      +0.280 / +0.063 ns            +0.044 / +0.074 ns
                      u_cov1 -0.006; round 4 not    -0.009, -0.009
                      needed (no step fits)
   round 4                                          pin swaps on 5 instances
   after round 4                                    +0.100 / +0.074 ns
                                                    -0.009, -0.009

Revision A's first sign-off (6e341a6)
=====================================

The whole sign-off command on revision A's final database of 6e341a6, with
``--record``:

.. code-block:: text

   SIGNOFF FAIL colcal: grid, routing, drc, lvs fail; ir ends in error
   setup  func ss  +0.280 ns; tt +2.427 ns, ff +2.993 ns
   hold   func ss  +0.198 ns, tt +0.062 ns, ff +0.063 ns
   clocks port skew 0.448 ns (limit 0.5), clock-pin slew 119.5 ps at tt
   electrical, antenna, slack, equiv, rtl, bench, coverage, mutants,
   gatesim, crossings, power  pass
   grid   hold12938, hold11606, hold13403: VPWR and VGND cut off
   routing  1 short, VDD to VSS on met1 at (683.10, 204.00) um
   drc    hvtp.1 (6), nwell.1 (12), nwell.2a (6) at the same cells
   lvs    2 opens, 2 shorts on VDD and VSS at the same cells
   ir     VDD and VSS not in one piece

All of it comes from one fault of 15e435d's read-address step: the three
drivers held on sites beside their pins kept the orientation of the rows
they came from, which differed from that of their new rows, so their rails
lay on the wrong supply. check_placement did not report it. fa587ad gives a
held driver its row's orientation and stops if the driver's box is not on
its site; on closure 7's revision B database the held ``hold16146`` then had
its row's orientation, MX. Revision B held no driver in this build.

Revision A's ECO stage, GDS, sign-off and own checks ran again at fa587ad
(from 18:26), from the second clone, in the same build folder. The ECO
stage gave the same figures round by round (+0.280 / +0.063 ns after round
3, u_cov1 dout1 -0.006 ns, round 4 not needed), with the three drivers in
their rows' orientation:

.. code-block:: text

   SIGNOFF PASS colcal: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record
   setup  func ss  +0.280 ns  u_regs.xc[36] to u_lane3.l3_centred[12]
          tt +2.427 ns, ff +2.993 ns
   hold   func ss  +0.198 ns, tt +0.062 ns, ff +0.063 ns
          (u_engine.wb_coef[5] to u_memport2.held_coef[5])
   slew   0 pins over; worst u_cov0.u_macro/wmask0[2] 0.913 ns at ss
   clocks port skew 0.448 ns (limit 0.5), clock-pin slew 119.5 ps at tt
   grid, routing, DRC, LVS  pass; IR 0.042% on VDD, 0.056% on VSS
   mutants 27 of 30 and 18 of 20 caught; rtl 161 of 11,721 registers on
          random cycles, no difference
   record 18 figures written to runs/signoff.csv
   wall time about 33 min

Own checks on that database: scan shift 16 of 16 chains, the utilization
check, and the clock arrival with the sign-off extraction (ss and tt pass;
ff fails on u_cov1 dout1, margin -0.006 ns), by its make; the floorplan
check passes (read-address drivers at most 25.1 um from their pins,
utilization 45.36%), run by its script directly, since a new make in that
folder would have started the ECO stage again on the stamp that the stray
start above wrote. Its views were built by that make (``make views``).
The LEF comparison ran by hand as the recipe of ``make lef-compare`` runs it,
``cmp`` of the two revisions' views_out/colcal.lef: identical.

The layout pictures are runs/routed_closure_8.png (revision A; the picture
that the ECO stage of 6e341a6 wrote is byte-identical to fa587ad's, whose
change set only three cells' orientation) and runs/routed_closure_8_revb.png
(revision B).

Revision B's sign-off (5a41687)
===============================

The whole sign-off command on revision B's final database of 5a41687, from
the clone of that commit, with ``--record``, started once revision A's final
database of 6e341a6 was written (its [frozen] table compares with it):

.. code-block:: text

   SIGNOFF PASS colcal_revb: 30 passed; not applicable: rebuilt, levels,
     faults, record
   setup  func ss  +0.100 ns  u_coef0.rd_data[1] to u_lane0.u_gainmul.low_q[19]
          tt +2.107 ns, ff +2.770 ns
   hold   func ss  +0.268 ns, tt +0.115 ns, ff +0.074 ns
          (u_coef3.rd_data[0] to u_lane3.l4_terms[0]/SCD at ff)
   slew   0 pins over; worst u_coef2.u_macro/addr1[7] 0.809 ns at ss
   clocks port skew 0.384 ns (limit 0.5), clock-pin slew 119.5 ps at tt
          (11,992 register clock pins)
   frozen pins, pin order and outline against revision A: 0 changes
   ir     0.042% on VDD, 0.048% on VSS
   mutants 27 of 30 and 18 of 20 caught
   rtl    160 of 12,131 registers rest on random cycles, no difference
   antenna, DRC, LVS, routing, gatesim, crossings, power  pass
   record 18 figures written to runs/signoff.csv
   wall time 32 min, beside revision A's sign-off

Our own checks
==============

On revision B's final database of 5a41687 (``make`` targets from its
clone; the clock arrival with the sign-off command's extracted parasitics):

.. code-block:: text

   scan shift                  16 of 16 chains
   four-state simulation       pass (both revisions, at 5a41687)
   utilization                 45.92%
   floorplan check (final)     pass; read-address drivers at most 25.2 um
                               from their pins (30), read-capture registers
                               29.1 um (100), port registers 51.7 um (100)
   clock arrival               ss, tt pass; ff FAIL: u_cov0 dout1 -0.009 ns,
                               u_cov1 dout1 -0.009 ns
   revision comparison         pass against revision A's database of 6e341a6
                               (333 pins, 8 macros, die)
   views                       built by make revb-views
   LEF                         byte-identical (cmp) to closure 7's revision A
                               LEF, and to revision A's of fa587ad (below)

The revision comparison and the clock arrival ran from the clone of
5a41687 by their make targets; revision B's make of the comparison first
started revision A's ECO stage of 5a41687 again (its prerequisite, whose
stamp differed from 6e341a6's), in the build folder where revision A's run
at fa587ad was going on. It was stopped after about two minutes, and the
comparison ran by its recipe's own target, which reads both databases
only. That start wrote revision A's ECO stamp, its round-1 extraction files
and the head of its log while the fa587ad run had them open.
