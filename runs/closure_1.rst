=========
Closure 1
=========

The first full run of revision A on the present floorplan (commits 99f4d86 to
4babb37): synthesis that keeps register and state names, macro rows 0.5 um
above the routing grid, met3 and met4 blocked over the macros, and a second
global routing of the repaired netlist. Threads are pinned at 8; slack is at
ss with 5% OCV and 375 ps uncertainty, hold at ff, on the parasitics of the
stage named.

Placement 5 and clock tree 5
============================

Synthesis gave 53,805 cells (53,637 before the name-keeping change).

.. code-block:: text

   placement:  [INFO RSZ-0038] Inserted 2788 buffers in 1896 nets.
               worst slack max 0.048      Design area 3019438 um^2 42% utilization.
   scan:       16 chains of 814 or 815 flops; [INFO RSZ-0038] Inserted 164 buffers in 53 nets.
   clock tree: gated branches: 45 buffers toward 5.251 ns at ss
               axi_clk aligned by 19 buffers: mean arrival at ss 4.975 ns, core_clk 4.992 ns
               [INFO RSZ-0032] Inserted 1206 hold buffers.
               worst slack max 0.019  worst slack min 0.048  Design area 3085386 um^2 43% utilization.

Global routing 4
================

Global routing of clock tree 5 ended with no overflow, as the probes had
shown (runs/global_route_probes.rst). Its repair did not hold:

.. code-block:: text

   before repair at global routing:   worst slack max -4.961  worst slack min -0.333
   [INFO RSZ-0038] Inserted 1489 buffers in 1006 nets.
   repair_timing -setup: WNS -1.332 -> -0.320 (RSZ-0062, one endpoint left)
   [INFO GRT-0015] Inserted 9017 diodes.      (and 532, 67 and 10 in later iterations)
   [WARNING GRT-0115] Global routing finished with congestion.
   after repair at global routing:    worst slack max -1.954  worst slack min -0.206

The worst path before repair ran through a ``nand2_1`` whose 405 um net had
been routed on about 1.9 mm of met1 and 1.6 mm of met2 guides, a detour
round congestion that the probes' final solution no longer had; after repair
the worst paths ran through a ``buf_4`` driving 473 fF (1.9 ns slew) and the
reset nets reached 3.6 ns of slew. The incremental reroutes of the repair and
of the antenna rounds have no congestion iterations of their own, so they
left overflow, and the nets round it detoured.

Fix: a global routing repair stage (``flow/global_route_repair.tcl``) routes
the repaired netlist with its diodes again from scratch and repairs once more.

Global routing repair 1
=======================

.. code-block:: text

   Total          3398354        853565           25.12%             0 /  0 /  0
   before repair on the new routes:   worst slack max -0.213  worst slack min -0.129
   [INFO RSZ-0038] Inserted 407 buffers in 438 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   after repair on the new routes:    worst slack max -0.003  worst slack min 0.007
   Design area 3138826 um^2 44% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - global routing 3 (clock tree 4)
     - global routing 4
     - global routing repair 1
   * - overflow
     - 153
     - 0 (overflow again after its reroutes)
     - 0
   * - WNS after repair (ns)
     - not reached
     - -1.954
     - -0.003
   * - hold after repair (ns)
     - not reached
     - -0.206
     - +0.007
   * - diodes
     - 5,594 (stopped)
     - 9,626
     - 9,626

Left for the ECO stage: the ``test_mode`` net (3.74 ns slew, 25 loads), which
repair passes over because the mode holds it constant, and one read-data pin
of u_cov2 over its fanout and capacitance limits (SRAM figures are estimates
from the typical-only model). Detailed routing started from this database.

Routing 2
=========

Detailed routing of global routing repair 1 converged without a cut in its
rounds, at 8 threads, in ten rounds and 38 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49595.     (round 0)
   [INFO DRT-0199]   Number of violations = 20844.
   [INFO DRT-0199]   Number of violations = 18890.
   [INFO DRT-0199]   Number of violations = 2041.
   [INFO DRT-0199]   Number of violations = 125.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6017062 um.

The antenna rounds then found 957 nets over a rule, gave them 2,319 diodes,
and routed again to 0 markers; the second and third rounds took 46 and 5 nets
(58 and 6 diodes), and one net was left over a rule after the third. Routing 1
had stopped at 74,173 markers after two rounds.

Extraction
==========

The ECO stage extracted the routed database at ss and ff (OpenRCX with the
kit's calibre-derived rules) and found what global routing had not:

.. code-block:: text

   before the ECO, on extracted parasitics:
   worst slack max -7.983
   worst slack min -0.965
   tns max -6009.879
   [INFO RSZ-0034] Found 2767 slew violations.

Global routing repair 1 had estimated -0.003 ns on the same wires. A fit of
extracted capacitance and resistance to routed length per layer, over every
tenth signal net (6,150 nets; ``scripts/wire_lengths.tcl`` and
``scripts/fit_layer_rc.py``), gives the cause: the estimates used the tech
LEF's layer values, which are about half of the extracted ones.

.. list-table::
   :header-rows: 1

   * - layer
     - tech LEF (fF/um, ohm/um)
     - extracted at ss
     - extracted at tt
     - extracted at ff
   * - met1
     - 0.085, 0.89
     - 0.188, 1.65
     - 0.179, 1.23
     - 0.158, 0.92
   * - met2
     - 0.078, 0.89
     - 0.179, 1.63
     - 0.156, 1.20
     - 0.141, 0.90
   * - met3
     - 0.086, 0.16
     - 0.225, 0.18
     - 0.215, 0.12
     - 0.187, 0.07
   * - met4
     - 0.076, 0.16
     - 0.200, 0.18
     - 0.184, 0.12
     - 0.168, 0.08

The fits hold within 8% in capacitance and 4% in resistance per net; vias come
to about 6.7 ohm each. Every stage from placement to global routing had
therefore repaired against wires of about half their load, and every figure
of placement 5 to global routing repair 1 above is optimistic by that much.
Fix: the fitted values are set for each corner before every estimate
(``flow/settings.tcl``, "LAYER RC"); on clock tree 5's database they turn the
placement estimate from +0.019 to -5.479 ns.

Sign-off of closure 1
=====================

The ECO stage's repair on extracted wires reached -1.535 ns, but its
incremental reroute of 8,787 nets was still in maze routing after 40 minutes
and was stopped. The routed database was then judged as routed
(``make ECO_REPAIR=0 eco``) by the whole ``signoff`` run in 58 minutes:

.. code-block:: text

   PASS  routing / lvs / drc / rtl   (each failed only on its pending row, now removed)
   OPEN  slack        setup -7.9834 ns at ss, 1676 of 23434 endpoints; hold -0.965 (ss), -0.408 (ff)
   OPEN  electrical   16275 pins over 1 ns slew at ss
   OPEN  clocks       port skew 1.2365 ns at ss; clock-pin slew 562.51 ps at tt
   OPEN  antenna      1 net (clknet_2_0_0__30811_, ratio 636 against 400)
   SIGNOFF FAIL colcal (not signed off): 21 passed; failed: rtl, routing, drc, lvs; open: antenna, slack, clocks, electrical, record

Own checks on the same run: scan shift 16 of 16 chains, four-state check
pass, utilization 43.81% beside 43.0% at freeze (outline equal to the frozen
one), clock arrival pass at ss, tt and ff on clock tree 5's estimated wires
(read-capture margin at least 0.048 ns at ff, an estimate from the SRAM's
typical-only model), floorplan check fails read_address only (hold4176,
31.3 um from addr1 against 30).
