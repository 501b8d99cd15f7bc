=======================================
Placement 3: the outline solved at 43%
=======================================

``make place`` with the outline solved by ``scripts/solve_outline.tcl`` from
the figures of clock tree 2 (cells 707,547 um2 without taps, 2,276,308 um2 of
macros, 47.95% of the trial core): die 3,300.33 x 2,200.22 um, core 3,270.14 x
2,178.72 um, macro rows with their top edges at 1,829.30 and 794.30 um (0.8 um
above a multiple of 6.9 um), end channels of 163.9 um. Global placement ran at
a density of 0.45, routability-driven, against the 0.55 of placement 2, so that
the logic fills band B (global routing 1).

.. code-block:: text

   macros: 683.10 x 416.54 um, end channels 163.87 um, gaps 70.00 um
   anchored registers: 603
   channel keep-outs: 18
   [INFO GPL-1012] Total routability artificial inflation: 60392.67 (+9.51%)
   [INFO RSZ-0038] Inserted 1326 buffers in 1806 nets.
   worst slack max 0.114
   Design area 3004887 um^2 42% utilization.

Worst setup slack by class at ss, ideal clocks, placement-estimated wires
(SRAM figures are estimates from the typical-only model):

.. list-table::
   :header-rows: 1

   * - class
     - placement 2 (ns)
     - placement 3 (ns)
   * - in_to_reg
     - 5.516
     - 5.514
   * - reg_to_out
     - 10.642
     - 10.640
   * - sram_read
     - 4.221
     - 4.022
   * - sram_inputs
     - 10.21
     - 10.385
   * - engine
     - 0.491
     - 0.114
   * - lanes
     - 0.98
     - 1.596
   * - control
     - 5.516
     - 5.514

Spreading cost the engine 0.38 ns, which clock tree 3 more than recovered.
The run took 56 minutes, most of it in ``repair_design``.
