=================================
Clock tree 3: the solved outline
=================================

``make cts`` (after ``make scan``) on placement 3, with the balancing steps of
clock tree 2 and ``clkbuf_2`` steps of about 0.1 ns on the SRAM pins.

.. code-block:: text

   gated branches: 56 buffers toward 6.137 ns at ss
   SRAM pins: 109 delay cells
   axi_clk aligned by 23 buffers: mean arrival at ss 5.778 ns, core_clk 5.782 ns
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 1719 hold buffers.
   worst slack max 0.242
   worst slack min 0.021
   Design area 3070294 um^2 43% utilization.

``make clock-arrival`` on ``cts.odb`` (placement-estimated wires) passes at all
three corners:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - core_clk skew over all flops (ns)
     - 0.968
     - 
     - 0.331
   * - port registers, worst from the mean (ns)
     - 0.134
     - 
     - 0.058
   * - axi_clk port registers from the mean (ns)
     - 0.068
     - 
     - 0.019
   * - worst read-capture margin (ns)
     - 0.244
     - 
     - 
   * - SRAM pins after their capture registers (ns)
     - 0.27 to 0.41
     - 
     - 

The tt column and the ff capture figures are in the script's reports of that
run and were not copied here. Utilization by ``scripts/utilization.tcl`` on
this database is 43.09% (taps 63,410), against the solve's 43.0%: the SRAM
delay cells and 90 more hold buffers than clock tree 2 came after the figures
that the outline was solved from.
