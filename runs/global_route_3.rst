================
Global routing 3
================

Global routing of clock tree 4, on the widened gaps, with the layer
adjustments derived in ``flow/global_route.tcl`` (0.4, 0.3, 0.1 and 0.1 on
met1 to met4) and repair on the global routes for the first time.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            890812        279886           31.42%             0 /  1 /  1
   met2            961359        257947           26.83%             0 /  2 / 33
   met3            913788        251749           27.55%             2 /  0 / 82
   met4            619247         76392           12.34%             1 /  1 / 37
   Total          3385206        865974           25.58%             3 /  4 / 153
   worst slack max -3.246
   worst slack min -1.292
   tns max -62.883

Overflow fell from 847 (global routing 2) to 153 with higher adjustments
on every layer, so the widened gaps took the funnel away; the rest is not yet
placed on a map.

Three attempts at the repair stopped before it ran:

- An ``axi_clk`` alignment step inside incremental mode called
  ``estimate_parasitics -global_routing`` (EST-0005), and without it its
  ``insert_buffer`` stopped in the legalizer (floating-point exception in
  ``pointOffMacro``) until a detailed placement had set the legalizer up.
  After that it added one buffer (means 5.056 and 5.020 ns at ss on the
  routes) and ``repair_design`` stopped with EST-0104. The step was dropped:
  the trees were already within 0.4 ns on the global routes.
- ``repair_design`` in incremental mode then stopped with GRT-0232
  (congestion too high), because ``-start_incremental`` did not carry
  ``-allow_congestion``.

The fourth attempt ran:

.. code-block:: text

   [INFO RSZ-0034] Found 231 slew violations.
   [INFO RSZ-0036] Found 54 capacitance violations.
   [INFO RSZ-0037] Found 963 long wires.
   [INFO RSZ-0038] Inserted 1499 buffers in 1010 nets.
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [INFO RSZ-0051] Resized 43 instances: 43 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 462 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO GRT-0015] Inserted 5594 diodes.

The stage then stopped in its antenna repair, after legalizing the diodes of
the first round:

.. code-block:: text

   [INFO GRT-0015] Inserted 5594 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 58 GRT-0232

``repair_antennas`` reroutes the nets it changes and, like the incremental
start before it, refuses the remaining overflow unless told to accept it; it
now takes ``-allow_congestion``. So no repaired database was saved, and the
slack after repair, the hold at ff and detailed routing are not known. The
long-wire buffers did not cut the diodes: 5,594 against 5,733 in routing 1's
single round. Only 11 hold buffers for 462 endpoints is itself a question for
the next run (the 1.29 ns hold miss was not read by path). The repairs took
about 70 minutes, most in ``repair_design`` with 61,495 nets to check.
