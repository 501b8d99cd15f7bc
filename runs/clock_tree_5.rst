============
Clock tree 5
============

The planned tree of release 1.1, judged at the clock tree stage alone on
closure 9's scan database of revision A, with placement estimates. Closure 9
signed off with a mean ``core_clk`` arrival of 8.36 ns at ss. Its clock tree
stage had one clock gate in front of the engine's 5,874 registers, nine levels
of ``clkbuf_16`` below it, and 16 delay buffers at the free registers' root to
match them (runs/closure_3.rst, runs/closure_9.rst).

The stage now clones every gate with 100 sinks or more by quarter region,
builds a fixed inverter tree from the pin to 32 regional taps, hangs the gates
on the taps, and lets the tree builder make only the trees below each gate and
each quarter's free registers (doc/spec.rst, Clock tree). Seven probes led
there. Each ran the whole stage in a folder of its own, and figures are at
ss unless marked.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - taps (ns)
     - registers, mean (ns)
     - outcome
   * - 1
     - ``clkbuf_16`` planned tree, 8 x 4 taps, clones by region, tree
       builder below each tap
     - 3.68 to 4.15
     - 5.96
     - a ``clkbuf_16`` stage took 0.43 to 0.80 ns at ss on 90 to 370 fF; the
       engine enable, now fanned out to 19 clones, read -67 ns before
       repair, so the stage repairs the enable nets after cloning
   * - 2
     - ``clkinv_16`` stages, ``clkbuf_16`` taps
     - 2.52 to 2.91
     - 4.74
     - the builder's three levels below each tap took 1.4 ns
   * - 3
     - no trunk repeater, inverter taps driving the gates and one buffer for
       the free registers
     - 2.44 to 2.86
     - 4.36
     - the free registers' buffers now lagged: 140 balance buffers ahead of
       the gates
   * - 4
     - clones by quarter region, the builder's root buffer below a free
       registers' buffer taken out
     - 
     - 4.15
     - free registers in regions of up to 529 still had three levels
   * - 5
     - free registers by quarter too, each on an inverter on the rib
     - 
     - 4.03
     - stage loads up to 0.73 ns of slew on the ribs
   * - 6
     - one inverter for each branch at every node, one rib for each region
     - 1.88 to 2.40
     - 3.38 (sd 0.41)
     - free registers 0.6 ns ahead of gated ones; 305 hold buffers, setup
       -0.199 ns at the stage's end
   * - 7
     - buffers ahead of every branch root toward the mean of all
       ``core_clk`` registers
     - 1.88 to 2.40
     - 3.50 (sd 0.17)
     - committed (4299e85)

Probe 7's stage log:

.. code-block:: text

   gate u_engine.u_clkgate.u_cell: 5885 sinks in 54 regions, 53 clones
   gate u_lane0.u_gate.u_cell: 461 sinks in 10 regions, 9 clones
   clock gate clones: 90
   root buffers taken out below free registers' inverters: 41
   branches: 216 buffers ahead of their roots in 2 rounds toward 3.362 ns at ss
   clock pins over 0.18 ns of slew at ss: 300, each given a buffer
   SRAM pins: 85 delay cells
   axi_clk aligned by 10 buffers: mean arrival at ss 3.358 ns, core_clk 3.322 ns
   [INFO RSZ-0032] Inserted 526 hold buffers.
   worst slack max 0.007
   worst slack min 0.047
   Design area 3208601 um^2 45% utilization.

.. list-table::
   :header-rows: 1

   * - figure, placement estimates
     - closure 9's stage
     - probe 7
   * - ``core_clk`` mean register arrival, ss / tt / ff (ns)
     - about 8.8 at ss (the stage's balance target)
     - 3.50 / 2.00 / 1.34
   * - register arrival spread at ss, standard deviation (ns)
     - not measured
     - 0.17
   * - hold buffers in the stage's database
     - 2,422
     - 526
   * - SRAM delay cells
     - 84
     - 85
   * - ``axi_clk`` alignment buffers
     - 36
     - 10
   * - setup and hold at the stage's end (ns)
     - +0.007, +0.048
     - +0.007, +0.047

Register arrival comes from an OpenSTA session of our own on the stage's
database with one corner loaded at a time; the hold-buffer count is the
number of ``hold*`` instances in the database, since the repair's log line
counts only the buffers inserted after the last one that it undid.

The cloned netlist was put through the command's ``equiv``, ``structure``
and ``crossings`` checks with probe 7's tree database standing in for the
final one, and all three passed. The first netlist tried, probe 5's, named
each clone's output net as the clone, and Yosys refused it (``Cannot add cell
... because a signal with the same name was already created``), so every net
that the stage creates now takes a suffix. The command's ``rtl`` check on the
same netlist is reported in the release record.

Three more probes then looked at clock power, each with one change to the
tree builder's arguments. Probes 8 and 10 also had the step by which a gate
joins the tap of the region where the builder put it, without the
legalization ahead of it that f50f463 added; probe 9 ran without that
step. Power is
OpenSTA's clock group at tt on placement estimates, with closure 9's
workload activity from its sign-off run annotated on every pin whose name
is unchanged and each clone given its gate's activity. On closure 9's own
clock tree database this estimate reads 28.0 mW, against the 27.1 mW that
closure 9's sign-off measured on the routed design.

.. list-table::
   :header-rows: 1

   * - probe
     - tree builder
     - clock power (mW)
     - register clock pins over 0.18 ns at ss
     - registers, mean and sd at ss (ns)
   * - closure 9's stage
     - ``clkbuf_16``, dummy loads
     - 28.0
     - 646
     - 
   * - 7
     - ``clkbuf_16``, 995 dummy loads
     - 25.6
     - 300
     - 3.50, 0.17
   * - 8
     - every buffer ``clkbuf_8``, no dummy loads
     - not measured
     - 2,716
     - 
   * - 9
     - cluster buffers ``clkbuf_8``, no dummy loads
     - 21.4
     - 483
     - 3.49, 0.17
   * - 10
     - clusters of 40 within 100 um, no dummy loads
     - 21.6
     - 890
     - 3.47, 0.20

Probe 8 was stopped once the slew step had counted its clock pins. Probe 9's
arguments are committed (2bb2ff7). In probe 9 the builder's 1,260
``clkbuf_16`` tree buffers draw 12.1 mW, and the 114 ``clkinv_16`` of the
planned tree with its taps 5.3 mW, most of it the switching of their wires
and of the inverters' 38 fF inputs; these are the next places to look. The
setup and hold figures of probes 8 to 10 were not taken, since the runs
were stopped before their repair ended.

Not changed by this run: the macro pins still need about five ``clkbuf_2``
each to come 0.35 ns after their capture registers, since those registers
sit below a gate and a local tree that the macro pin does not pass; and the
300 clock pins over 0.18 ns of slew each still get a buffer. The balance
buffers ahead of gates were ``clkbuf_16`` in probe 7 and are ``clkbuf_4``
where the gate drives no macro tap from probe 8 on.
